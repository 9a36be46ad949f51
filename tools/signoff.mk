# Sign-off and the project's own checks of the final layout

.PHONY: signoff signoff-run area-report wire-rc check-cells check-hold scan-sim deselect-sim xcheck own-faults

SIGNOFF_RUN_CONFIG ?= signoff/mtse.toml
SIGNOFF_RUN_DIR = build/signoff/$(notdir $(basename $(SIGNOFF_RUN_CONFIG)))
CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(SIGNED_STAGE).v
CHECK_DEF ?= $(LAYOUT_DIR)/$(SIGNED_STAGE).def
CHECK_LEFS ?= $(LAYOUT_CELL_LEF) $(LAYOUT_VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(LAYOUT_VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
HOLD_LOGS ?= $(LAYOUT_DIR)/logs/post_cts.log $(LAYOUT_DIR)/logs/route.log \
	$(if $(filter eco,$(SIGNED_STAGE)),$(LAYOUT_DIR)/logs/eco.log)
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_RECORD ?= $(LAYOUT_DIR)/logs/scan_stitch.log
SCAN_CHAINS ?= 8
DESELECT_NETLIST ?= $(CHECK_NETLIST)
DESELECT_RECORD ?= $(SCAN_RECORD)
DESELECT_SEED ?= 1
DESELECT_ROUNDS ?= 4
XCHECK_NETLIST ?= $(CHECK_NETLIST)

# Four-state gate-level simulation with the kit's models. Every kit flop and latch gets a unit delay, so that
# no ordering of events within one time step can carry data through two stages at one clock edge.
SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT_S ?= 600
KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_SIM = timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ns/1ps -D FUNCTIONAL -D UNIT_DELAY=\#1 -nospecify $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Run a simulation, which passes on exit 0 with the bench's pass line and no fail line
# $(1) name, $(2) arguments, $(3) bench's word (SCAN, DESELECT, XCHECK), $(4) lines to show
define gate_sim
	@mkdir -p $(CHECK_DIR)/$(1)
	@echo "$(1): simulating, log in $(CHECK_DIR)/$(1)/sim.log"
	@start=$$(date +%s.%N); \
	$(GATE_SIM) $(2) > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '$(4)' $(CHECK_DIR)/$(1)/sim.log; \
	if [ $$status -ne 0 ] || grep -q '^$(3) FAIL' $(CHECK_DIR)/$(1)/sim.log || ! grep -q '^$(3) PASS$$' $(CHECK_DIR)/$(1)/sim.log; then \
		grep -m 5 -E '^(ERROR|poppy: error)' $(CHECK_DIR)/$(1)/sim.log; \
		printf '$(1): FAIL (exit %d) after %.1f s\n' $$status $$seconds; exit 1; \
	fi; \
	printf '$(1): PASS in %.1f s\n' $$seconds
endef

# Cells outside the approved list, in the netlist and among the layout's fill, decap and taps
check-cells:
	@python3 scripts/check_cells.py --approved $(LAYOUT_CELLS_DIR)/approved.txt --netlist $(CHECK_NETLIST) --def $(CHECK_DEF)

# Hold buffers against the cell area, with the count that hold repair reports in each stage's log
check-hold:
	@for log in $(HOLD_LOGS); do \
		test -r $$log || { echo "check-hold: cannot read $$log"; exit 1; }; \
	done; true
	@inserted=$$(sed -n 's/.*RSZ-0032\] Inserted \([0-9]*\) hold buffers.*/\1/p' /dev/null $(HOLD_LOGS) | awk '{ sum += $$1 } END { print sum + 0 }'); \
	python3 scripts/check_hold_buffers.py --netlist $(CHECK_NETLIST) $(CHECK_LEFS:%=--lef %) \
		$(if $(strip $(HOLD_LOGS)),--inserted $$inserted)

# Shift a pattern through every chain, each as long as the netlist's tracing gives
scan-sim:
	@mkdir -p $(CHECK_DIR)/scan-sim
	@python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) $(CHECK_LEFS:%=--lef %) --chains $(SCAN_CHAINS) \
		$(if $(SCAN_RECORD),--record $(SCAN_RECORD)) --out $(CHECK_DIR)/scan-sim/chains.args
	$(call gate_sim,scan-sim,$(SCAN_NETLIST) tests/scan/mtse_scan_tb.sv --top mtse_scan_tb $$(cat $(CHECK_DIR)/scan-sim/chains.args),SCAN,^(scan: chain|SCAN))

# Shift and capture in test mode with random data, every SRAM select held high and every memory unchanged
deselect-sim:
	@mkdir -p $(CHECK_DIR)/deselect-sim
	@python3 tests/scan/trace_chains.py --netlist $(DESELECT_NETLIST) $(CHECK_LEFS:%=--lef %) --chains $(SCAN_CHAINS) \
		$(if $(DESELECT_RECORD),--record $(DESELECT_RECORD)) --out $(CHECK_DIR)/deselect-sim/chains.args
	$(call gate_sim,deselect-sim,$(DESELECT_NETLIST) tests/scan/mtse_deselect_tb.sv --top mtse_deselect_tb \
		$$(cat $(CHECK_DIR)/deselect-sim/chains.args) +seed=$(DESELECT_SEED) +rounds=$(DESELECT_ROUNDS),DESELECT,^(deselect: .*(edges checked|words changed)|DESELECT))

# Both resets at their minimum length from an unknown start, then register reads
xcheck:
	$(call gate_sim,xcheck,$(XCHECK_NETLIST) tests/xcheck/mtse_xcheck_tb.sv --top mtse_xcheck_tb,XCHECK,^(xcheck:|XCHECK))

# Each own check failing on a bad input, the layout's checks included
own-faults:
	@REQUIRE_LAYOUT=1 SIGNED_STAGE=$(SIGNED_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) AREA_STAGES="$(strip $(AREA_STAGES))" \
		SYNTH_AREA=$(LAYOUT_AREA) WIRE_RC_PARASITICS=$(SIGNOFF_RUN_DIR)/parasitics bash tests/check_own_faults.sh

# Standard-cell area by cause, from synthesis to the sign-off's count, over the stages up to the judged one
AREA_STAGES ?= floorplan pdn taps scan_swap spares global_place scan_stitch place cts post_cts route final \
	$(filter eco,$(SIGNED_STAGE))
comma := ,
area-report:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/area_breakdown.py --layout $(LAYOUT_DIR) --stages $(subst $(eval) ,$(comma),$(strip $(AREA_STAGES))) \
		--synth-area $(LAYOUT_AREA) --views $(LAYOUT_VIEWS_DIR) \
		--report $(SIGNOFF_RUN_DIR)/report.json --csv $(CHECK_DIR)/area.csv

# Fit the flow's wire RC to the sign-off's extraction of the signed layout, from the last whole run
wire-rc:
	python3 scripts/derive_wire_rc.py --def $(CHECK_DEF) --tech-lef $(LAYOUT_TECH_LEF) \
		--spef slow=$(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef --spef typical=$(SIGNOFF_RUN_DIR)/parasitics/tt_025C_1v80.spef \
		--spef fast=$(SIGNOFF_RUN_DIR)/parasitics/ff_n40C_1v95.spef --stock $(LAYOUT_PLATFORM)/setRC.tcl --out flow/wire_rc.tcl

# A whole sign-off run, with the release bars
SIGNOFF_RUN_FLAGS ?= --release
SIGNOFF_JOBS ?= 8
signoff-run:
	signoff run $(SIGNOFF_RUN_CONFIG) $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_JOBS)

# The own checks of the signed-off layout and its hand-off views, after the whole sign-off run.
# gating-sim-final, gate-use and power-report come from their own make includes.
SIGNOFF_CHECKS := signoff-run area-report check-cells check-hold check-floorplan scan-sim deselect-sim xcheck clock-final \
	pin-order check-abstract check-handoff-cells check-models check-abstract-1.1.1 gating-sim-final gate-use power-report power-faults own-faults

# Build the layout to GDS and the hand-off views from a clean checkout, then run the sign-off command and
# every own check, and fail if any failed
signoff:
	@$(MAKE) --no-print-directory cells views synth
	@$(MAKE) --no-print-directory eco gds
	@$(MAKE) --no-print-directory handoff
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run and every own check passed"
