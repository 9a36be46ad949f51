#!/usr/bin/env python3
# Wire RC from the sign-off's extraction

import argparse
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

# Keep numpy to one thread in each worker: the flow's make runs this beside other jobs
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
CUT_NEIGHBOURS = {"mcon": ["via"], "via": ["mcon", "via2"], "via2": ["via", "via3"],
                  "via3": ["via2", "via4"], "via4": ["via3"]}
LAYER_NEIGHBOURS = {"li1": ["met1"], "met1": ["li1", "met2"], "met2": ["met1", "met3"],
                    "met3": ["met2", "met4"], "met4": ["met3", "met5"], "met5": ["met4"]}
CORNER_ROLES = ("slow", "typical", "fast")


class InputError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def shown_path(path):
    """A path as the generated file names it: relative to the checkout, under a kit variable, or
    by its last two parts"""
    full = os.path.abspath(path)
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable)
        if root and full.startswith(os.path.abspath(root) + os.sep):
            return "$%s/%s" % (variable, os.path.relpath(full, root))
    relative = os.path.relpath(full)
    if not relative.startswith(".."):
        return relative
    return os.path.join(*full.split(os.sep)[-2:])


# Read the cut layer and cut count of every fixed via in the technology LEF
def read_lef_vias(path):
    vias = {}
    name = None
    layer = None
    cuts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer, cuts = words[1], None, {}
            elif name and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name and words[0] in ("RECT", "POLYGON") and layer in CUT_LAYERS:
                cuts[layer] = cuts.get(layer, 0) + 1
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if len(cuts) == 1:
                    vias[name] = next(iter(cuts.items()))
                name = None
    if not vias:
        raise InputError("%s defines no via with one cut layer" % path)
    return vias


def read_def(path, lef_vias):
    """Routed length per layer and cut counts per via layer of every regular net, its use, its
    non-default rule, and the connections that the clock trace follows"""
    vias = dict(lef_vias)
    nets = {}
    masters = {}
    units = None
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if statement:
                    raise InputError("%s line %d: %s ends inside a statement" % (path, number, section))
                section = None
                continue
            if not stripped:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                read_def_via(text, vias, path, number)
            elif section == "COMPONENTS":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[plain_name(words[1])] = words[2]
            else:
                net = read_def_net(text, vias, path, number)
                nets[net["name"]] = net
    if section is not None or statement:
        raise InputError("%s ends inside its %s section (truncated?)" % (path, section or "last"))
    if units is None:
        raise InputError("%s has no UNITS DISTANCE MICRONS line" % path)
    if not nets:
        raise InputError("%s has no regular nets" % path)
    for net in nets.values():
        net["length"] = [value / units for value in net["length"]]
    return nets, masters


def read_def_via(text, vias, path, number):
    words = text.split()
    name = words[1]
    if "+ VIARULE" in text:
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if not match:
            raise InputError("%s line %d: via %s has no LAYERS" % (path, number, name))
        count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
        vias[name] = (match.group(2), count)
    else:
        cuts = {}
        for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
            if layer in CUT_LAYERS:
                cuts[layer] = cuts.get(layer, 0) + 1
        if len(cuts) == 1:
            vias[name] = next(iter(cuts.items()))


def read_def_net(text, vias, path, number):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError("%s line %d: not understood: %s" % (path, number, text[:80]))
    net = {"name": plain_name(words[1]), "use": "SIGNAL", "rule": None, "pins": [],
           "length": [0.0] * len(ROUTING_LAYERS), "cuts": [0.0] * len(CUT_LAYERS),
           "routed": False}
    index = 2
    count = len(words)

    # Connections up to the first option
    while index < count and words[index] == "(":
        if index + 3 >= count or words[index + 3] != ")":
            raise InputError("%s line %d: net %s: bad connection" % (path, number, net["name"]))
        net["pins"].append((plain_name(words[index + 1]), words[index + 2]))
        index += 4

    # Options, and the routing of ROUTED, FIXED and COVER
    while index < count:
        word = words[index]
        if word == ";":
            break
        if word != "+":
            raise InputError("%s line %d: net %s: not understood at '%s'" % (path, number, net["name"], word))
        keyword = words[index + 1]
        index += 2
        if keyword == "USE":
            net["use"] = words[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            net["rule"] = words[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            net["routed"] = True
            index = read_routing(words, index, net, vias, path, number)
        else:
            while index < count and words[index] not in ("+", ";"):
                index += 1
    return net


def read_routing(words, index, net, vias, path, number):
    layer = None
    previous = None
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("+", ";"):
            return index
        if word == "NEW":
            layer = None
            previous = None
            index += 1
            continue
        if layer is None:
            layer = word
            if layer not in ROUTING_LAYERS:
                raise InputError("%s line %d: net %s: unknown routing layer %s" % (path, number, net["name"], layer))
            index += 1
            continue
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            previous = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                net["length"][ROUTING_LAYERS.index(layer)] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        elif word in vias:
            cut, cuts = vias[word]
            net["cuts"][CUT_LAYERS.index(cut)] += 1.0 / cuts
            index += 1
            if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise InputError("%s line %d: net %s: unknown via or word '%s'" % (path, number, net["name"], word))
    return index


def read_spef(path):
    """Total capacitance (pF), coupling share, and total resistance (kOhm) of every D_NET"""
    scale = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}
    ohms = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}
    cap_unit = None
    res_unit = None
    names = {}
    nets = {}
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if current is not None:
                if head == "*END":
                    if current["res"] is None:
                        raise InputError("%s line %d: net %s has no *RES section" % (path, number, current["name"]))
                    nets[current["name"]] = current
                    current = None
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                    current["res"] = 0.0
                elif head in ("*CONN", "*I", "*P", "*N"):
                    section = None
                elif head.startswith("*"):
                    raise InputError("%s line %d: '%s' inside net %s" % (path, number, head, current["name"]))
                elif section == "cap":
                    if len(words) == 3:
                        current["ground"] += float(words[2])
                    elif len(words) == 4:
                        current["coupling"] += float(words[3])
                    else:
                        raise InputError("%s line %d: not understood: %s" % (path, number, line.strip()))
                elif section == "res":
                    if len(words) != 4:
                        raise InputError("%s line %d: not understood: %s" % (path, number, line.strip()))
                    current["res"] += float(words[3])
                continue
            if head == "*D_NET":
                name = names.get(words[1], words[1])
                current = {"name": plain_name(name), "total": float(words[2]), "ground": 0.0,
                           "coupling": 0.0, "res": None}
                section = None
            elif head == "*C_UNIT":
                cap_unit = float(words[1]) * scale[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * ohms[words[2].upper()]
            elif head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
            elif head == "*R_NET":
                raise InputError("%s line %d: reduced net %s, a D_NET is needed" % (path, number, words[1]))
    if current is not None:
        raise InputError("%s ends inside net %s (truncated?)" % (path, current["name"]))
    if cap_unit is None or res_unit is None:
        raise InputError("%s has no *C_UNIT or *R_UNIT line" % path)
    if not nets:
        raise InputError("%s has no D_NET" % path)
    bad = [net["name"] for net in nets.values()
           if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 * net["total"] + 1e-9]
    if bad:
        raise InputError("%s: %d nets whose capacitances do not add up to their total, such as %s"
                         % (path, len(bad), bad[0]))
    for net in nets.values():
        for key in ("total", "ground", "coupling"):
            net[key] *= cap_unit
        net["res"] *= res_unit
    return nets


def read_stock(path):
    """The platform's set_layer_rc values, in its own units (pF and kOhm per micron, kOhm per via)"""
    stock = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        name = options.get("-layer") or options.get("-via")
        stock[name] = {"c": float(options.get("-capacitance", "nan")), "r": float(options["-resistance"])}
    missing = [name for name in ROUTING_LAYERS + CUT_LAYERS if name not in stock]
    if missing:
        raise InputError("%s lacks values for %s" % (path, " ".join(missing)))
    return stock


# Clock nets: those the DEF marks USE CLOCK, and those reached from the clock ports through
# buffers, inverters and clock gates
PASS_THROUGH = [(re.compile(r"__(clk)?(buf|inv|invlp|bufbuf|bufinv|dlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$"), "A", ("X", "Y")),
                (re.compile(r"__s?dlclkp_\d+$"), "CLK", ("GCLK",))]


def clock_nets(nets, masters, ports):
    net_of = {}
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                net_of[(instance, pin)] = net["name"]
    frontier = [net["name"] for net in nets.values()
                if any(instance == "PIN" and pin in ports for instance, pin in net["pins"])]
    found = set(frontier)
    while frontier:
        following = []
        for name in frontier:
            for instance, pin in nets[name]["pins"]:
                master = masters.get(instance, "")
                for pattern, input_pin, outputs in PASS_THROUGH:
                    if pin == input_pin and pattern.search(master):
                        for output in outputs:
                            target = net_of.get((instance, output))
                            if target and target not in found:
                                found.add(target)
                                following.append(target)
        frontier = following
    marked = {net["name"] for net in nets.values() if net["use"] == "CLOCK"}
    return found, marked


def weighted_fit(features, measured, weights, columns, fixed):
    """Least squares of measured against the chosen columns, with the fixed columns' part taken off
    first; rows weighted by weights"""
    target = measured - features[:, list(fixed)] @ numpy.array(list(fixed.values())) if fixed else measured
    matrix = features[:, columns] * weights[:, None]
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target * weights, rcond=None)
    if rank < len(columns):
        raise InputError("the fit is singular (rank %d of %d)" % (rank, len(columns)))
    return solution


def fit_quantity(label, features, measured, names, stock_values, neighbours, groups, min_share, clip):
    """Fit per-column coefficients of one quantity with rejection of outliers. Returns the
    coefficients, the mask of nets kept, each column's share of its group (lengths or cuts), and
    notes on columns left to the kit's value."""
    sums = features.sum(axis=0)
    share = numpy.zeros(len(sums))
    for group in groups:
        share[group] = sums[group] / max(sums[group].sum(), 1e-30)
    fitted = [column for column in range(features.shape[1]) if share[column] >= min_share]
    unfitted = [column for column in range(features.shape[1]) if column not in fitted]
    if not fitted:
        raise InputError("%s: no column has enough share to fit" % label)
    keep = numpy.ones(len(measured), dtype=bool)
    weights = 1.0 / numpy.sqrt(measured)
    fixed = {column: stock_values[column] for column in unfitted}
    notes = []
    for _ in range(8):
        solution = weighted_fit(features[keep], measured[keep], weights[keep], fitted, fixed)
        coefficients = numpy.array([fixed.get(column, 0.0) for column in range(features.shape[1])])
        coefficients[fitted] = solution
        predicted = features @ coefficients
        relative = measured / numpy.maximum(predicted, 1e-30) - 1.0
        centre = numpy.median(relative[keep])
        spread = 1.4826 * numpy.median(numpy.abs(relative[keep] - centre))
        again = numpy.abs(relative - centre) <= clip * spread
        scaled = {}
        for column in unfitted:
            ratios = [coefficients[other] / stock_values[other] for other in neighbours[column] if other in fitted]
            if not ratios:
                raise InputError("%s: %s has too little use to fit and no fitted neighbour" % (label, names[column]))
            scaled[column] = stock_values[column] * float(numpy.mean(ratios))
        if numpy.array_equal(again, keep) and all(abs(scaled[c] - fixed[c]) <= 1e-9 * abs(fixed[c]) for c in unfitted):
            break
        keep = again
        fixed = scaled
    for column in unfitted:
        ratios = [(names[other], coefficients[other] / stock_values[other]) for other in neighbours[column] if other in fitted]
        notes.append("%s: %s holds %.3f%% of the length or cuts, under %.3f%%: the kit's value times %.3f, the fitted ratio of %s"
                     % (label, names[column], 100 * share[column], 100 * min_share,
                        float(numpy.mean([ratio for _, ratio in ratios])), " and ".join(name for name, _ in ratios)))
    bad = [names[column] for column in fitted if coefficients[column] <= 0]
    if bad:
        raise InputError("%s: the fit gives no positive value for %s" % (label, " ".join(bad)))
    return coefficients, keep, share, notes


def quality(measured, predicted, keep):
    residual = measured[keep] - predicted[keep]
    total = ((measured[keep] - measured[keep].mean()) ** 2).sum()
    relative = measured[keep] / predicted[keep] - 1.0
    return {"r2": 1.0 - (residual ** 2).sum() / total,
            "median": float(numpy.median(relative)),
            "p05": float(numpy.percentile(relative, 5)),
            "p95": float(numpy.percentile(relative, 95)),
            "sum_ratio": float(measured.sum() / predicted.sum())}


LAYOUT = {}


def derive_corner(role, spef_path, stock, min_length, min_share, clip, long_net):
    started = time.time()
    extracted = read_spef(spef_path)
    names = LAYOUT["names"]
    missing = [name for name in names if name not in extracted]
    extra = sorted(set(extracted) - LAYOUT["all"])
    if missing or extra:
        examples = missing[:3] + extra[:3]
        raise InputError("%s: %d routed nets of the DEF have no D_NET and %d D_NETs name no net of the DEF, such as %s"
                         % (spef_path, len(missing), len(extra), " ".join(examples)))
    length = LAYOUT["length"]
    cuts = LAYOUT["cuts"]
    is_clock = LAYOUT["clock"]
    capacitance = numpy.array([extracted[name]["total"] for name in names])
    coupling = numpy.array([extracted[name]["coupling"] for name in names])
    resistance = numpy.array([extracted[name]["res"] for name in names])
    total_length = length.sum(axis=1)

    # Fit signal nets of some length; shorter ones are mostly pin access
    usable = (~is_clock) & (total_length >= min_length) & (capacitance > 0) & (resistance > 0)
    if usable.sum() < 100:
        raise InputError("%s: only %d nets to fit" % (spef_path, usable.sum()))
    stock_c = numpy.array([stock[layer]["c"] for layer in ROUTING_LAYERS])
    stock_r = numpy.array([stock[layer]["r"] for layer in ROUTING_LAYERS] + [stock[cut]["r"] for cut in CUT_LAYERS])
    offset = len(ROUTING_LAYERS)
    layer_neighbours = {ROUTING_LAYERS.index(layer): [ROUTING_LAYERS.index(other) for other in others]
                        for layer, others in LAYER_NEIGHBOURS.items()}
    all_neighbours = dict(layer_neighbours)
    for cut, others in CUT_NEIGHBOURS.items():
        all_neighbours[offset + CUT_LAYERS.index(cut)] = [offset + CUT_LAYERS.index(other) for other in others]
    c_values, c_keep, c_share, c_notes = fit_quantity(
        "%s capacitance" % role, length[usable], capacitance[usable], ROUTING_LAYERS, stock_c, layer_neighbours,
        [list(range(offset))], min_share, clip)
    r_features = numpy.hstack([length, cuts])
    r_values, r_keep, r_share, r_notes = fit_quantity(
        "%s resistance" % role, r_features[usable], resistance[usable], ROUTING_LAYERS + CUT_LAYERS, stock_r,
        all_neighbours, [list(range(offset)), list(range(offset, offset + len(CUT_LAYERS)))], min_share, clip)
    c_predicted = length @ c_values
    r_predicted = r_features @ r_values
    rejected = [names[index] for index in numpy.flatnonzero(usable)[~(c_keep & r_keep)]]

    # Means over the layers that each kind of net uses. Clock nets scale the capacitance by the
    # ratio of their own sums, since the tree's non-default spacing lowers their coupling.
    clock_fit = is_clock & (total_length >= min_length)
    clock_scale = float(capacitance[clock_fit].sum() / c_predicted[clock_fit].sum()) if clock_fit.any() else 1.0
    means = {}
    for kind, mask, scale in (("signal", ~is_clock, 1.0), ("clock", is_clock, clock_scale)):
        layers = length[mask].sum(axis=0)
        if layers.sum() <= 0:
            raise InputError("%s: no routed %s nets" % (spef_path, kind))

        # Add the vias of long nets per micron. The placement estimate has no vias along a wire and
        # puts one met1-met2 via at each pin, so those are taken off.
        long = mask & (total_length >= long_net)
        if not long.any():
            raise InputError("%s: no %s net of %g um or more" % (spef_path, kind, long_net))
        via_resistance = cuts[long] @ r_values[offset:] - LAYOUT["pins"][long] * r_values[offset + CUT_LAYERS.index("via")]
        via_per_length = max(0.0, float(via_resistance.sum() / total_length[long].sum()))
        wire = float(layers @ r_values[:offset] / layers.sum())
        means[kind] = {
            "c": scale * float(layers @ c_values / layers.sum()),
            "r": wire + via_per_length,
            "r_wire": wire,
            "long": int(long.sum()),
            "c_measured": float(capacitance[mask].sum() / layers.sum()),
            "r_measured": float(resistance[mask].sum() / layers.sum()),
            "via_share": float((cuts[mask] @ r_values[offset:]).sum() / resistance[mask].sum()),
            "share": layers / layers.sum(),
            "nets": int(mask.sum()),
        }
    return {
        "role": role, "spef": spef_path, "c": c_values, "r": r_values, "stock_c": stock_c, "stock_r": stock_r,
        "c_quality": quality(capacitance[usable], c_predicted[usable], c_keep),
        "r_quality": quality(resistance[usable], r_predicted[usable], r_keep),
        "c_share": c_share, "r_share": r_share, "notes": c_notes + r_notes, "clock_scale": clock_scale,
        "fitted": int(usable.sum()), "short": int(((~is_clock) & (total_length < min_length)).sum()),
        "rejected": rejected, "means": means, "coupling_share": float(coupling.sum() / capacitance.sum()),
        "seconds": time.time() - started, "nets": len(names),
        "library": os.path.splitext(os.path.basename(spef_path))[0],
    }


def print_corner(result):
    role = result["role"]
    print("%s: %d nets, %d fitted, %d shorter than the length limit, %d rejected as outliers (%.1f s)"
          % (role, result["nets"], result["fitted"], result["short"], len(result["rejected"]), result["seconds"]))
    if result["rejected"]:
        print("%s: rejected, such as %s" % (role, " ".join(result["rejected"][:5])))
    print("%s: coupling is %.1f%% of the total capacitance, counted as ground" % (role, 100 * result["coupling_share"]))
    for label, key in (("capacitance", "c_quality"), ("resistance", "r_quality")):
        fit = result[key]
        print("%s: %s R^2 %.4f, measured/fitted per net median %+.1f%%, 5%% to 95%% %+.1f%% to %+.1f%%, sum ratio %.4f"
              % (role, label, fit["r2"], 100 * fit["median"], 100 * fit["p05"], 100 * fit["p95"], fit["sum_ratio"]))
    print("%s: %-6s %7s %11s %7s %11s %7s" % (role, "layer", "share", "pF/um", "/stock", "kOhm/um", "/stock"))
    for index, layer in enumerate(ROUTING_LAYERS):
        print("%s: %-6s %6.2f%% %11.4e %7.3f %11.4e %7.3f" % (
            role, layer, 100 * result["c_share"][index], result["c"][index], result["c"][index] / result["stock_c"][index],
            result["r"][index], result["r"][index] / result["stock_r"][index]))
    offset = len(ROUTING_LAYERS)
    for index, cut in enumerate(CUT_LAYERS):
        column = offset + index
        print("%s: %-6s %6.2f%% %11s %7s %11.4e %7.3f kOhm per via" % (
            role, cut, 100 * result["r_share"][column], "", "", result["r"][column], result["r"][column] / result["stock_r"][column]))
    for kind, mean in result["means"].items():
        shares = " ".join("%s %.1f%%" % (layer, 100 * share) for layer, share in zip(ROUTING_LAYERS, mean["share"]) if share >= 0.0005)
        print("%s: %s nets (%d): %.4e pF/um, %.4e kOhm/um (wire %.4e, vias of the %d nets over the long-net limit %.4e); "
              "extracted sums over length %.4e pF/um, %.4e kOhm/um, vias %.0f%% of it; %s"
              % (role, kind, mean["nets"], mean["c"], mean["r"], mean["r_wire"], mean["long"], mean["r"] - mean["r_wire"],
                 mean["c_measured"], mean["r_measured"], 100 * mean["via_share"], shares))
    print("%s: clock nets read %.3f times the capacitance of the signal fit" % (role, result["clock_scale"]))
    for note in result["notes"]:
        print(note)


def write_tcl(path, command, results, write_roles):
    lines = ["# Generated by %s" % command, ""]
    lines.append("# Resistance and capacitance per micron, and resistance per via, in kOhm and pF")
    lines.append("set wire_rc_corners {")
    for role in write_roles:
        result = results[role]
        lines.append("    %s {" % role)
        lines.append("        library %s" % result["library"])
        for index, layer in enumerate(ROUTING_LAYERS):
            lines.append("        %-6s {%.4e %.4e}" % (layer, result["r"][index], result["c"][index]))
        offset = len(ROUTING_LAYERS)
        for index, cut in enumerate(CUT_LAYERS):
            lines.append("        %-6s %.4e" % (cut, result["r"][offset + index]))
        for kind in ("signal", "clock"):
            mean = result["means"][kind]
            lines.append("        %-6s {%.4e %.4e}" % (kind, mean["r"], mean["c"]))
        lines.append("    }")
    lines.append("}")
    lines.append(TCL_BODY)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


TCL_BODY = r"""
# Set one corner's values, for one scene or for all
proc wire_rc_apply {values args} {
    foreach layer {li1 met1 met2 met3 met4 met5} {
        lassign [dict get $values $layer] resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$args
    }
    foreach cut {mcon via via2 via3 via4} {
        set_layer_rc -via $cut -resistance [dict get $values $cut] {*}$args
    }
    foreach kind {signal clock} {
        lassign [dict get $values $kind] resistance capacitance
        set_wire_rc -$kind -resistance $resistance -capacitance $capacitance {*}$args
    }
}

# Find the corner whose cell library a session of one scene reads
proc wire_rc_library_role {} {
    set found {}
    dict for {role values} $::wire_rc_corners {
        if {[llength [get_libs -quiet *[dict get $values library]]]} { lappend found $role }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "slow"}]
}

# Set the slow values for every scene, then each scene's own. A scene is named after its corner,
# with the mode in front (shift_fast); a session without define_corners has one scene, default.
wire_rc_apply [dict get $wire_rc_corners slow]
foreach wire_rc_scene [lmap scene [get_scenes] { get_name $scene }] {
    set wire_rc_role [lindex [split $wire_rc_scene _] end]
    if {![dict exists $wire_rc_corners $wire_rc_role]} { set wire_rc_role [wire_rc_library_role] }
    wire_rc_apply [dict get $wire_rc_corners $wire_rc_role] -corner $wire_rc_scene
    puts "wire rc: scene $wire_rc_scene takes the $wire_rc_role values"
}
"""


def shown_command(args, spefs, write_roles):
    words = ["scripts/derive_wire_rc.py", "--def", shown_path(args.def_path), "--tech-lef", shown_path(args.tech_lef)]
    for role, path in spefs.items():
        words += ["--spef", "%s=%s" % (role, shown_path(path))]
    words += ["--stock", shown_path(args.stock), "--out", shown_path(args.out)]
    if write_roles != list(spefs):
        words += ["--write-corners", " ".join(write_roles)]
    for port in args.clock_port:
        words += ["--clock-port", port]
    for option, value in (("--min-length", args.min_length), ("--long-net", args.long_net), ("--min-share", args.min_share), ("--clip", args.clip),
                          ("--min-r2", args.min_r2), ("--max-sum-error", args.max_sum_error)):
        if value != DEFAULTS[option]:
            words += [option, "%g" % value]
    return " ".join('"%s"' % word if " " in word else word for word in words)


DEFAULTS = {"--min-length": 10.0, "--long-net": 100.0, "--min-share": 0.005, "--clip": 5.0, "--min-r2": 0.95, "--max-sum-error": 0.05}


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire and via RC to the sign-off's extraction of a routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the fixed vias")
    parser.add_argument("--spef", action="append", required=True, metavar="ROLE=FILE",
                        help="the sign-off's SPEF of one corner, ROLE one of %s; the file is named after the corner" % ", ".join(CORNER_ROLES))
    parser.add_argument("--stock", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--out", help="Tcl file to write")
    parser.add_argument("--write-corners", help="roles written to the Tcl file; default all given, slow among them")
    parser.add_argument("--clock-port", action="append", default=[], help="clock port; default the ports on USE CLOCK nets")
    parser.add_argument("--min-length", type=float, default=DEFAULTS["--min-length"], help="shortest net in the fit, um")
    parser.add_argument("--long-net", type=float, default=DEFAULTS["--long-net"], help="shortest net whose vias go into set_wire_rc, um")
    parser.add_argument("--min-share", type=float, default=DEFAULTS["--min-share"],
                        help="least share of the length (of the cuts, for a via layer) to fit a layer")
    parser.add_argument("--clip", type=float, default=DEFAULTS["--clip"], help="outlier limit, in robust standard deviations")
    parser.add_argument("--min-r2", type=float, default=DEFAULTS["--min-r2"], help="least R^2 of a fit")
    parser.add_argument("--max-sum-error", type=float, default=DEFAULTS["--max-sum-error"],
                        help="largest error of the fitted sum over the fitted nets")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    started = time.time()
    spefs = {}
    for item in args.spef:
        role, _, path = item.partition("=")
        if role not in CORNER_ROLES or not path or role in spefs:
            parser.error("--spef takes ROLE=FILE once for each ROLE, one of %s: %s" % (", ".join(CORNER_ROLES), item))
        spefs[role] = path
    write_roles = args.write_corners.split() if args.write_corners else list(spefs)
    if args.out and ("slow" not in write_roles or any(role not in spefs for role in write_roles)):
        parser.error("--write-corners must name slow and only roles given by --spef")

    try:
        # Read the layout
        stock = read_stock(args.stock)
        vias = read_lef_vias(args.tech_lef)
        nets, masters = read_def(args.def_path, vias)
        names = sorted(name for name, net in nets.items() if net["routed"])
        print("def: %d nets, %d routed, %d components (%.1f s)" % (len(nets), len(names), len(masters), time.time() - started),
              flush=True)

        # Find the clock nets
        ports = args.clock_port or sorted({pin for net in nets.values() if net["use"] == "CLOCK"
                                            for instance, pin in net["pins"] if instance == "PIN"})
        if not ports:
            raise InputError("no clock port given and no USE CLOCK net reaches a port")
        traced, marked = clock_nets(nets, masters, set(ports))
        clocks = traced | marked
        print("clock: ports %s; %d nets marked USE CLOCK, %d traced from the ports, %d marked only, %d traced only"
              % (" ".join(ports), len(marked), len(traced), len(marked - traced), len(traced - marked)), flush=True)
        for name in sorted(traced ^ marked)[:5]:
            print("clock: %s is %s" % (name, "marked only" if name in marked else "traced only"))

        # Fit each corner, the layout shared with the workers as they fork
        LAYOUT.update({"names": names, "all": set(nets), "clock": numpy.array([name in clocks for name in names]),
                       "length": numpy.array([nets[name]["length"] for name in names]),
                       "cuts": numpy.array([nets[name]["cuts"] for name in names]),
                       "pins": numpy.array([len(nets[name]["pins"]) for name in names])})
        del nets, masters
        results = {}
        with ProcessPoolExecutor(max_workers=max(1, min(args.threads, len(spefs)))) as pool:
            jobs = {role: pool.submit(derive_corner, role, path, stock, args.min_length, args.min_share, args.clip,
                                      args.long_net)
                    for role, path in spefs.items()}
            for role in CORNER_ROLES:
                if role in jobs:
                    results[role] = jobs[role].result()
                    print_corner(results[role])
                    sys.stdout.flush()

        # Stop on a fit too poor to use
        faults = []
        for role, result in results.items():
            for label, key in (("capacitance", "c_quality"), ("resistance", "r_quality")):
                fit = result[key]
                if not fit["r2"] >= args.min_r2:
                    faults.append("%s %s: R^2 %.4f is under %.3f" % (role, label, fit["r2"], args.min_r2))
                if not abs(fit["sum_ratio"] - 1.0) <= args.max_sum_error:
                    faults.append("%s %s: the fitted nets' sum is off by %+.1f%%" % (role, label, 100 * (fit["sum_ratio"] - 1)))
        if faults:
            raise InputError("; ".join(faults))

        if args.out:
            write_tcl(args.out, shown_command(args, spefs, write_roles), results, write_roles)
            print("wrote %s" % args.out)
    except InputError as error:
        print("derive_wire_rc: FAIL: %s" % error, file=sys.stderr)
        return 1
    print("derive_wire_rc: done in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
