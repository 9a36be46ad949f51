# SRAM port clock gates in the workload run

.PHONY: gating-sim gating-sim-final gate-use

GATING_SOURCE ?= .
GATING_NETLIST ?= $(LAYOUT_DIR)/$(SIGNED_STAGE).v
GATING_RTL_DIR ?= build/checks/gating-rtl
GATING_FINAL_DIR ?= build/checks/gating-final
GATING_RUN ?= +test=workload +seed=1
GATING_THREADS ?= $(THREADS)
GATING_TIMEOUT_S ?= 3600
GATING_KIT ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATING_BENCH := tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	tb/mtse_tb.sv tests/gating/port_clock_watch.sv
# The squarer input and wrapper register clock watches bind to modules of the RTL, which the flat
# netlist does not keep
GATING_RTL_WATCHES := tests/gating/power_input_watch.sv tests/gating/register_clock_watch.sv
GATING_SIM = timeout $(GATING_TIMEOUT_S) poppy sim --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) \
	--timescale 1ns/1ps --top mtse_tb

# Run the workload with the watch bound to every macro. It passes on exit 0 with the bench's pass line,
# the single verdict line GATING PASS and any further verdict line that $(3) names.
# $(1) log folder, $(2) design sources and options, $(3) further verdict lines
define gating_run
	@mkdir -p $(1)
	@echo "gating: simulating $(GATING_RUN), log in $(1)/sim.log"
	@start=$$(date +%s); \
	$(GATING_SIM) $(2) $(GATING_BENCH) $(GATING_RUN) > $(1)/sim.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(gating:|isolation:|registers:|BENCH|GATING|ISOLATION|REGISTERS)' $(1)/sim.log; \
	verdicts=ok; \
	for verdict in $(3); do \
		[ "$$(grep -E "^$$verdict " $(1)/sim.log)" = "$$verdict PASS" ] || verdicts=bad; \
	done; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(1)/sim.log || [ $$verdicts != ok ] \
			|| [ "$$(grep -E '^GATING ' $(1)/sim.log)" != "GATING PASS" ]; then \
		grep -m 5 -E '^(ERROR|poppy: error)|: error: ' $(1)/sim.log; \
		echo "gating: FAIL (exit $$status) after $$seconds s"; exit 1; \
	fi; \
	echo "gating: PASS in $$seconds s"
endef

# RTL of design.json, read from GATING_SOURCE, with the bench's cell models
gating-sim:
	@mkdir -p $(GATING_RTL_DIR)
	@python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[1], name) for name in json.load(open("design.json"))["files"]))' \
		$(GATING_SOURCE) > $(GATING_RTL_DIR)/rtl.f
	@echo "gating: RTL from $(GATING_SOURCE)"
	$(call gating_run,$(GATING_RTL_DIR),-f $(GATING_RTL_DIR)/rtl.f $(wildcard tests/bench/cells/*.sv) $(GATING_RTL_WATCHES),ISOLATION REGISTERS)

# Flat netlist with the kit's cell models, from an unknown state
gating-sim-final:
	@test -r $(GATING_NETLIST) || { echo "gating: cannot read $(GATING_NETLIST)"; exit 1; }
	@echo "gating: netlist $(GATING_NETLIST)"
	$(call gating_run,$(GATING_FINAL_DIR),-D FUNCTIONAL -D UNIT_DELAY=\#1 -nospecify \
		$(GATING_KIT)/primitives.v $(GATING_KIT)/sky130_fd_sc_hd.v $(GATING_NETLIST))

# How long each unit clock gate is open in the workload, against the cycles in which one of its
# registers changes, on the flat netlist with a watch bound to every scan register cell
GATE_USE_DIR ?= build/checks/gate-use
gate-use:
	@test -r $(GATING_NETLIST) || { echo "gate use: cannot read $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_USE_DIR)
	python3 tests/gating/tag_registers.py $(GATING_NETLIST) $(GATE_USE_DIR)/tagged.v
	@registers=$$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' $(GATING_NETLIST)); \
	echo "gate use: $$registers registers in $(GATING_NETLIST), log in $(GATE_USE_DIR)/sim.log"; \
	$(GATING_SIM) -D FUNCTIONAL -D UNIT_DELAY=\#1 -nospecify $(GATING_KIT)/primitives.v $(GATING_KIT)/sky130_fd_sc_hd.v \
		$(GATE_USE_DIR)/tagged.v $(GATING_BENCH) tests/gating/gate_use_watch.sv $(GATING_RUN) +registers=$$registers \
		> $(GATE_USE_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(gate use:|BENCH|GATE USE)' $(GATE_USE_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(GATE_USE_DIR)/sim.log \
			|| [ "$$(grep -E '^GATE USE ' $(GATE_USE_DIR)/sim.log)" != "GATE USE REPORTED" ]; then \
		grep -m 5 -E '^(ERROR|poppy: error)|: error: ' $(GATE_USE_DIR)/sim.log; \
		echo "gate use: FAIL (exit $$status)"; exit 1; \
	fi
