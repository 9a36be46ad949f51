# Equivalence of the metal-only ECO

.PHONY: eco-eqcheck

# Patched copy of the design
ECO_DIR ?= build/eco/01_test_mode_deselect
ECO_DESIGN_JSON ?= $(ECO_DIR)/design.json
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth

# Netlist under check and its folder
ECO_EQ_NETLIST ?= build/layout/metal_eco.v
ECO_EQ_DIR = build/eqcheck/$(basename $(notdir $(ECO_EQ_NETLIST)))
EQCHECK_WALL_S ?= 3600

# Read the patched design's sources when the recipe runs, because its design.json may be written by
# an earlier rule of the same make call
eco_design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
	value = [value] if isinstance(value, str) else [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
	print(" ".join(map(str, value)))' $(ECO_DESIGN_JSON) $(1))
ECO_TOP = $(call eco_design_field,top)
ECO_FILES = $(call eco_design_field,files)
ECO_INCLUDE = $(call eco_design_field,inc)
ECO_DEFINES = $(call eco_design_field,defines)

# The netlist is no prerequisite, since its rule would rebuild the release 1.0 layout and the ECO.
# A missing netlist fails the check instead.
eco-eqcheck: $(ECO_DESIGN_JSON) $(ECO_SYNTH_DIR)/mtse.v tools/eqcheck/eco_job.yaml tools/eqcheck/strip_ports.py
	@test -r "$(ECO_EQ_NETLIST)" || { echo "eco-eqcheck: FAILED, cannot read the netlist $(ECO_EQ_NETLIST) (make metal-eco)"; exit 1; }
	@test -r $(ECO_SYNTH_DIR)/stages/hints.lec || { echo "eco-eqcheck: FAILED, no synthesis stages in $(ECO_SYNTH_DIR)/stages"; exit 1; }
	@test -n "$(ECO_TOP)" -a -n "$(ECO_FILES)" || { echo "eco-eqcheck: FAILED, no top or sources in $(ECO_DESIGN_JSON)"; exit 1; }
	@for library in $(SLOW_LIB) $(SRAM_LIBS); do \
		test -r $$library || { echo "eco-eqcheck: FAILED, cannot read $$library (make views)"; exit 1; }; \
	done
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in

# Reference of the patched RTL
	@echo "eco-eqcheck: reference of $(ECO_TOP) from $(words $(ECO_FILES)) files of $(ECO_DESIGN_JSON), without scan_out"
	@gatesyn ref --top $(ECO_TOP) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
		$(ECO_INCLUDE:%=-I %) $(ECO_DEFINES:%=-D %) --threads $(THREADS) \
		--findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_FILES) \
		> $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/ref.log; echo "eco-eqcheck: FAILED, no reference"; exit 1; }

# Netlist without scan_out, the stages and the job
	@python3 tools/eqcheck/strip_ports.py --top $(ECO_TOP) --port scan_out $(ECO_EQ_NETLIST) $(ECO_EQ_DIR)/in/net.v \
		|| { echo "eco-eqcheck: FAILED, cannot take scan_out off the netlist"; exit 1; }
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	@libraries="'$$(realpath $(SLOW_LIB))'"; for library in $(SRAM_LIBS); do libraries="$$libraries, '$$(realpath $$library)'"; done; \
		sed -e 's|@TOP@|$(ECO_TOP)|' -e "s|@LIBERTY@|$$libraries|" -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck/eco_job.yaml > $(ECO_EQ_DIR)/job.yaml

# Proof, passed on exit 0 alone
	@echo "eco-eqcheck: $(ECO_EQ_NETLIST) against the patched RTL with scan_en at 0 and test_mode free, $(THREADS) threads," \
		"at most $(EQCHECK_WALL_S) s, log in $(ECO_EQ_DIR)/eqcheck.log"
	@cd "$$(realpath $(ECO_EQ_DIR))" && start=$$(date +%s); \
		eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		tail -n 5 eqcheck.log; \
		sed -n 's/.*Found difference for PO: \([^ ]*\).*/eco-eqcheck: differs at \1/p' eqcheck.log; \
		if [ $$status -ne 0 ] && [ -r eqcheck.json ]; then \
			python3 -c 'import json, sys; print("eco-eqcheck: reason:", json.load(open(sys.argv[1])).get("why") or "none given")' eqcheck.json; \
		fi; \
		case $$status in \
		0) if grep -q 'Verdict: EQUIVALENT' eqcheck.log; then echo "eco-eqcheck: PASSED in $$seconds s"; exit 0; fi; \
		   echo "eco-eqcheck: FAILED, exit 0 after $$seconds s but no verdict of equivalence in the log";; \
		1) echo "eco-eqcheck: FAILED, not equivalent (exit 1) after $$seconds s";; \
		2) echo "eco-eqcheck: FAILED, undecided: no answer (exit 2) after $$seconds s of at most $(EQCHECK_WALL_S) s";; \
		3) echo "eco-eqcheck: FAILED, the netlist was refused (exit 3)";; \
		4) echo "eco-eqcheck: FAILED, the job, a library or the reference was refused (exit 4)";; \
		*) echo "eco-eqcheck: FAILED, the checker did not run to an end (exit $$status)";; \
		esac; \
		exit 1
