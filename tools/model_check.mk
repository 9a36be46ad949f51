# Timing model check

.PHONY: check-models model-check-inputs model-faults

MODEL_CHECK_TOOL ?= openroad
MODEL_CHECK_THREADS ?= 2
MODEL_CHECK_TIMEOUT_S ?= 1800
MODEL_CHECK_DIR ?= build/checks/models
MODEL_CHECK_FLAT_DIR ?= $(MODEL_CHECK_DIR)
MODEL_CHECK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODEL_CHECK_NETLIST ?= $(HANDOFF_DIR)/mtse.v
MODEL_CHECK_LEF ?= $(HANDOFF_DIR)/mtse.lef
MODEL_CHECK_SPEF_DIR ?= $(HANDOFF_DIR)
MODEL_CHECK_LIB_DIR ?= $(HANDOFF_DIR)
MODEL_CHECK_SDC ?= $(LAYOUT_SDC)
MODEL_CHECK_SHIFT_SDC ?= $(LAYOUT_SHIFT_SDC)
MODEL_CHECK_KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MODEL_CHECK_MACRO_LEFS ?= $(filter $(LAYOUT_VIEWS_DIR)/sky130_sram_%.lef,$(LAYOUT_VIEWS))
MODEL_CHECK_MACRO_LIBS ?= $(filter %.lib,$(LAYOUT_VIEWS))

# $(1) step, $(2) corner
model_check_env = MODEL_STEP=$(1) MODEL_CORNER=$(2) MODEL_TOP=mtse \
	MODEL_FLAT=$(MODEL_CHECK_FLAT_DIR)/$(2) MODEL_OUT=$(MODEL_CHECK_DIR)/$(2) \
	MODEL_TECH_LEF=$(LAYOUT_TECH_LEF) MODEL_CELL_LEF=$(LAYOUT_CELL_LEF) MODEL_MACRO_LEFS='$(MODEL_CHECK_MACRO_LEFS)' \
	MODEL_CELL_LIB=$(MODEL_CHECK_KIT_LIB_DIR)/sky130_fd_sc_hd__$(2).lib MODEL_MACRO_LIBS='$(MODEL_CHECK_MACRO_LIBS)' \
	MODEL_NETLIST=$(MODEL_CHECK_NETLIST) MODEL_SPEF=$(MODEL_CHECK_SPEF_DIR)/mtse_$(2).spef \
	MODEL_LIB=$(MODEL_CHECK_LIB_DIR)/mtse_$(2).lib MODEL_LEF=$(MODEL_CHECK_LEF) \
	MODEL_SDC=$(MODEL_CHECK_SDC) MODEL_SHIFT_SDC=$(MODEL_CHECK_SHIFT_SDC)

# $(1) step, $(2) corner, $(3) log
define model_check_run
	$(call model_check_env,$(1),$(2)) timeout $(MODEL_CHECK_TIMEOUT_S) \
		$(MODEL_CHECK_TOOL) -no_splash -no_init -threads $(MODEL_CHECK_THREADS) -exit scripts/check_timing_model.tcl > $(3) 2>&1
endef

# Flat timing of the routed netlist at one corner, with the wrapper for its model
$(MODEL_CHECK_FLAT_DIR)/%/flat.txt: $(call content,scripts/check_timing_model.tcl $(MODEL_CHECK_NETLIST) \
		$(MODEL_CHECK_SPEF_DIR)/mtse_%.spef $(MODEL_CHECK_KIT_LIB_DIR)/sky130_fd_sc_hd__%.lib $(MODEL_CHECK_SDC) $(LAYOUT_VIEWS))
	@mkdir -p $(@D) && rm -f $(MODEL_CHECK_DIR)/$*/passed $(MODEL_CHECK_DIR)/$*/report.txt
	@echo "check-models: flat timing at $*, log in $(@D)/flat.log"
	@$(call model_check_run,flat,$*,$(@D)/flat.log) || { tail -n 20 $(@D)/flat.log; rm -f $@; echo "check-models: flat timing at $* failed"; exit 1; }

.PRECIOUS: $(MODEL_CHECK_FLAT_DIR)/%/flat.txt

# The model against it. The pass mark is written only when the check passes, so that a failing
# check runs again every time.
$(MODEL_CHECK_DIR)/%/passed: $(MODEL_CHECK_FLAT_DIR)/%/flat.txt $(call content,scripts/check_timing_model.tcl \
		$(MODEL_CHECK_LIB_DIR)/mtse_%.lib $(MODEL_CHECK_LEF) $(MODEL_CHECK_SDC) $(MODEL_CHECK_SHIFT_SDC))
	@mkdir -p $(@D) && rm -f $@ $(@D)/report.txt
	@echo "check-models: model at $*, log in $(@D)/model.log"
	@$(call model_check_run,model,$*,$(@D)/model.log); status=$$?; \
	grep -E '^(Class|setup|hold|input bound|output |clock insertion|PESSIMISTIC|FAIL|model check)' $(@D)/model.log; \
	if [ $$status -ne 0 ]; then echo "check-models: $* failed (exit $$status)"; exit 1; fi
	@touch $@

# The inputs of one corner's check, for the fault test
model-check-inputs:
	@echo "netlist $(MODEL_CHECK_NETLIST)"
	@echo "lef $(MODEL_CHECK_LEF)"
	@echo "lib_dir $(MODEL_CHECK_LIB_DIR)"
	@echo "spef_dir $(MODEL_CHECK_SPEF_DIR)"
	@echo "shift_sdc $(MODEL_CHECK_SHIFT_SDC)"

# Every corner, each in sessions of its own, then the summary
check-models:
	@mkdir -p $(MODEL_CHECK_DIR) && rm -f $(MODEL_CHECK_DIR)/summary.txt
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
		report=$(MODEL_CHECK_DIR)/$$corner/report.txt; \
		if $(MAKE) --no-print-directory $(MODEL_CHECK_DIR)/$$corner/passed; then \
			tail -n 1 $$report >> $(MODEL_CHECK_DIR)/summary.txt; \
		else \
			status=1; \
			line=$$(tail -n 1 $$report 2>/dev/null | grep '^model check .*: FAIL'); \
			echo "$${line:-model check $$corner: FAIL, no report, see the logs in $(MODEL_CHECK_DIR)/$$corner}" >> $(MODEL_CHECK_DIR)/summary.txt; \
		fi; \
	done; \
	echo "check-models: summary"; cat $(MODEL_CHECK_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "check-models: FAILED"; exit 1; fi; \
	echo "check-models: every corner passed"

# The check failing on bad models
model-faults:
	@bash tests/model_faults.sh
