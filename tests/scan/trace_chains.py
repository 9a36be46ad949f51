#!/usr/bin/env python3
# Scan chains of a netlist, traced from scan_in to scan_out

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_cells import NetlistError, read_netlist  # noqa: E402
from check_hold_buffers import read_lef  # noqa: E402

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s[e]?df[a-z]*_[0-9]+$")
SPARE_NAME = re.compile(r"^spare_[0-9]+_[a-z0-9_]+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df[a-z]*_[0-9]+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl[a-z]*_[0-9]+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf)_[0-9]+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)_[0-9]+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__[s]?dlclkp_[0-9]+$")
# The SRAM port clock gates, whose test enable is test_mode so that they stay open through the whole
# of test mode, capture cycles included (Telluride-MTSE specification, Port clocks)
PORT_GATE = re.compile(r"\.u_port[0-9]+_gate\.u_gate$")
# The memory wrappers' register clock gates, which feed the port gates and stay open in test mode too.
# The flow puts a copy at a clock tap and names it after the tap.
REGISTER_GATE = re.compile(r"\.u_register_gate\.u_gate(_[a-z0-9_]+)?$")


class Design:
    def __init__(self, module, masters):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        for instance in module.instances:
            master = masters.get(instance.cell)
            if master is None:
                raise NetlistError("%s (%s) has no LEF view" % (instance.name, instance.cell))
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                net = self.net(bits[0])
                direction = master.pins.get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right

    # Scan successors of a net, through buffers and inverters: a flop's SCD, a latch's D or a port
    def successors(self, net, ports):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", ports[net], inversions))
            for instance, pin in self.loads.get(net, []):
                if pin == "SCD" and SCAN_FLOP.match(instance.cell):
                    found.append(("flop", instance, inversions))
                elif pin == "D" and LATCH.match(instance.cell):
                    found.append(("latch", instance, inversions))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    for out_pin in ("X", "Y"):
                        if out_pin in instance.pins and len(instance.pins[out_pin]) == 1:
                            step = 1 if out_pin == "Y" else 0
                            pending.append((self.net(instance.pins[out_pin][0]), inversions + step))
        return found

    # Follow a pin back through buffers and inverters to a port, and tell whether it arrives inverted
    def source_port(self, instance, pin):
        inversions = 0
        for _ in range(256):
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                return None, inversions
            net = self.net(bits[0])
            if net in self.module.ports and self.module.ports[net] == "input":
                return net, inversions % 2
            if net not in self.driver:
                return None, inversions
            instance, out_pin = self.driver[net]
            if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                return None, inversions
            inversions += out_pin == "Y"
            pin = "A"
        return None, inversions


def trace(design, count):
    if design.module.ports.get("scan_in") != "input" or design.module.ports.get("scan_out") != "output":
        raise NetlistError("the netlist has no input scan_in or no output scan_out")
    ports = {design.net("scan_out[%d]" % index): "scan_out[%d]" % index for index in range(count)}
    chains = []
    for index in range(count):
        net = design.net("scan_in[%d]" % index)
        elements = []
        visited = set()
        while True:
            found = design.successors(net, ports)
            if len(found) != 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                raise NetlistError("chain %d: %d scan successors after %d elements (%s)"
                                   % (index, len(found), len(elements), names or "none"))
            kind, item, inversions = found[0]
            if kind == "port":
                if item != "scan_out[%d]" % index:
                    raise NetlistError("chain %d ends at %s" % (index, item))
                break
            if item.name in visited:
                raise NetlistError("chain %d runs in a loop at %s" % (index, item.name))
            visited.add(item.name)
            elements.append((kind, item, inversions))
            out = item.pins.get("Q", [])
            if len(out) != 1:
                raise NetlistError("chain %d stops at %s, whose Q is open" % (index, item.name))
            net = design.net(out[0])
        chains.append(elements)
    return chains


def read_record(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chains: ([0-9 ]+) flops", line)
            if match:
                return [int(word) for word in match.group(1).split()]
    raise NetlistError("%s has no line of chain lengths" % path)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and write their lengths as plusargs")
    parser.add_argument("--netlist", default="build/layout/eco.v")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--record", help="the stitch stage's log, whose chain lengths must match")
    parser.add_argument("--out", required=True, help="plusargs file for the shift testbench")
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        masters = read_lef(arguments.lef)
        modules = read_netlist(arguments.netlist)
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules, not one flat module" % (arguments.netlist, len(modules)))
        design = Design(next(iter(modules.values())), masters)
        chains = trace(design, arguments.chains)
        faults = []

        # Each chain flop and clock gate takes its scan enable from scan_en, but the SRAM port gates and
        # the wrappers' register gates, which take it from test_mode
        enabled_elsewhere = []
        for elements in chains:
            for kind, item, _ in elements:
                if kind == "flop":
                    enabled_elsewhere.append(item)
        clock_gates = [instance for instance in design.module.instances if CLOCK_GATE.match(instance.cell)]
        port_gates = [instance for instance in clock_gates if PORT_GATE.search(instance.name)]
        register_gates = [instance for instance in clock_gates if REGISTER_GATE.search(instance.name)]
        enabled_elsewhere += [instance for instance in clock_gates
                              if not PORT_GATE.search(instance.name) and not REGISTER_GATE.search(instance.name)]
        enabled_elsewhere = [item for item in enabled_elsewhere if design.source_port(item, "SCE") != ("scan_en", 0)]
        if enabled_elsewhere:
            faults.append("%d chain flops and clock gates take SCE from elsewhere than scan_en, such as %s"
                          % (len(enabled_elsewhere), ", ".join(item.name for item in enabled_elsewhere[:3])))
        if not port_gates:
            faults.append("no SRAM port clock gate found, where the design has one on each gated port")
        port_gates_elsewhere = [item for item in port_gates if design.source_port(item, "SCE") != ("test_mode", 0)]
        if port_gates_elsewhere:
            faults.append("%d of %d SRAM port clock gates take SCE from elsewhere than test_mode, such as %s"
                          % (len(port_gates_elsewhere), len(port_gates),
                             ", ".join(item.name for item in port_gates_elsewhere[:3])))
        if not register_gates:
            faults.append("no wrapper register clock gate found, where the design has one in each gated wrapper")
        register_gates_elsewhere = [item for item in register_gates
                                    if design.source_port(item, "SCE") != ("test_mode", 0)]
        if register_gates_elsewhere:
            faults.append("%d of %d wrapper register clock gates take SCE from elsewhere than test_mode, such as %s"
                          % (len(register_gates_elsewhere), len(register_gates),
                             ", ".join(item.name for item in register_gates_elsewhere[:3])))

        # Every flop is a scan flop on a chain, but the spare flops, whose clock and inputs are tied off
        on_chains = {item.name for elements in chains for kind, item, _ in elements if kind == "flop"}
        spare_flops = [instance.name for instance in design.module.instances
                       if SCAN_FLOP.match(instance.cell) and SPARE_NAME.match(instance.name)]
        scan_flops = [instance.name for instance in design.module.instances
                      if SCAN_FLOP.match(instance.cell) and not SPARE_NAME.match(instance.name)]
        on_spares = [name for name in spare_flops if name in on_chains]
        if on_spares:
            faults.append("%d spare flops are on a chain, such as %s" % (len(on_spares), ", ".join(on_spares[:3])))
        plain_flops = [instance.name for instance in design.module.instances if PLAIN_FLOP.match(instance.cell)]
        left_out = [name for name in scan_flops if name not in on_chains]
        if left_out:
            faults.append("%d scan flops are on no chain, such as %s" % (len(left_out), ", ".join(left_out[:3])))
        if plain_flops:
            faults.append("%d flops have no scan input, such as %s" % (len(plain_flops), ", ".join(plain_flops[:3])))

        # A lock-up latch passes its data while its launching clock is low, so only flops add a shift
        lengths = []
        for index, elements in enumerate(chains):
            flops = [item for kind, item, _ in elements if kind == "flop"]
            latches = [item for kind, item, _ in elements if kind == "latch"]
            lengths.append(len(flops))
            print("trace_chains: chain %d: %d flops, %d lock-up latches, from %s to %s"
                  % (index, len(flops), len(latches), flops[0].name if flops else "-", flops[-1].name if flops else "-"))
            if not flops:
                faults.append("chain %d holds no flop" % index)
        print("trace_chains: %d SRAM port clock gates and %d wrapper register clock gates, their SCE checked "
              "against test_mode" % (len(port_gates), len(register_gates)))
        print("trace_chains: %d of %d scan flops on %d chains, %d spare flops left out"
              % (len(on_chains), len(scan_flops), len(chains), len(spare_flops)))

        # The stitch stage's own count must agree
        if arguments.record:
            recorded = read_record(arguments.record)
            if recorded != lengths:
                faults.append("the chains trace to %s flops, the stitch stage recorded %s"
                              % (" ".join(map(str, lengths)), " ".join(map(str, recorded))))
            else:
                print("trace_chains: lengths agree with %s" % arguments.record)
    except (OSError, NetlistError) as error:
        print("trace_chains: cannot trace: %s" % error)
        print("trace_chains: FAIL")
        return 1

    if faults:
        for fault in faults:
            print("trace_chains: %s" % fault)
        print("trace_chains: FAIL")
        return 1
    with open(arguments.out, "w") as handle:
        for index, length in enumerate(lengths):
            handle.write("+chain_length%d=%d\n" % (index, length))
    print("trace_chains: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
