# Checks that CI runs on every landing

.PHONY: ci ci-function ci-layout ci-own tools-present

SIGNOFF_CONFIG := signoff/mtse.toml
LAYOUT_DIR ?= build/layout
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Netlist of the placed design for the equivalence check
$(LAYOUT_DIR)/place.v: $(call content,$(LAYOUT_DIR)/place.odb flow/write_netlist.tcl)
	$(LAYOUT_ENV) STAGE=place laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/write_netlist.tcl \
		> $(LAYOUT_DIR)/logs/write_netlist.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/write_netlist.log; exit 1; }

# Function: the RTL with its testbench, coverage and mutants
ci-function:
	@echo "ci: function checks $(CI_FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function -j 4

# Layout: synthesis through placement, the clock tree on the placement, equivalence, early sign-off, floorplan check
ci-layout:
	@echo "ci: layout through placement"
	$(MAKE) --no-print-directory cells views synth
	$(MAKE) --no-print-directory place place-report
	$(MAKE) --no-print-directory clock-cts
	$(MAKE) --no-print-directory check-floorplan check-floorplan-faults
	$(MAKE) --no-print-directory $(LAYOUT_DIR)/place.v
	$(MAKE) --no-print-directory eqcheck NETLIST=$(LAYOUT_DIR)/place.v
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def --out build/signoff/ci-early

# Own checks: model, unit benches, and each own check failing on a bad input
ci-own:
	@echo "ci: model and unit benches"
	python3 model/selftest.py
	python3 model/mtse_model.py tests/cases/*
	bash tests/unit/run_control.sh
	bash tests/unit/run_engine.sh
	bash tests/unit/run_weighting.sh
	$(MAKE) --no-print-directory gating-sim
	bash tests/check_own_faults.sh
	bash tests/capture_assertions.sh
	bash tests/weighting_assertions.sh
	bash tests/mutants/run.sh

# Stop at once if a tool of the flow is missing
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do \
		command -v $$tool >/dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done

ci: tools-present
	@$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function ci-layout ci-own
	@echo "ci: every check passed"
