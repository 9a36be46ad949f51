# Synthesis, run-time views and equivalence

.PHONY: cells views synth eqcheck

CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(SRAMS:%=build/views/%.lef)
SRAM_LIBS := $(SRAMS:%=build/views/%_TT_1p8V_25C.lib)
PLATFORM_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
RUNTIME_CELL_LEF := build/views/sky130_fd_sc_hd_merged.lef

# Approved cells
CELL_LISTS := build/cells/approved.txt build/cells/dont_use.txt
$(CELL_LISTS) &: $(call content,scripts/approved_cells.py)
	python3 scripts/approved_cells.py --out build/cells
cells: $(CELL_LISTS)

# Run-time SRAM views, and the cell LEF that layout reads
$(SRAM_LEFS) $(SRAM_LIBS) $(RUNTIME_CELL_LEF) &: $(call content,scripts/make_views.py)
	python3 scripts/make_views.py --out build/views --cell-lef $(PLATFORM_CELL_LEF)
views: $(SRAM_LEFS) $(SRAM_LIBS) $(RUNTIME_CELL_LEF)

# Design sources, from design.json once it exists
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; value = [value] if isinstance(value, str) else value; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(map(str, value)))' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_TOP := $(call design_field,top)
DESIGN_FILES := $(call design_field,files)
DESIGN_INCLUDE := $(call design_field,inc)
DESIGN_DEFINES := $(call design_field,defines)
else
DESIGN_TOP := mtse
DESIGN_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Synthesis
SYNTH_NETLIST := build/synth/mtse.v
$(SYNTH_NETLIST): $(call content,tools/synth.tcl constraints/func.sdc $(DESIGN_FILES) $(wildcard $(DESIGN_JSON)) \
		build/cells/dont_use.txt $(SRAM_LEFS) $(SRAM_LIBS))
	@test -n "$(DESIGN_TOP)" -a -n "$(DESIGN_FILES)" || { echo "synth: no top or sources in $(DESIGN_JSON)"; exit 1; }
	@rm -rf build/synth/stages && mkdir -p build/synth
	@echo "synth: $(DESIGN_TOP) from $(words $(DESIGN_FILES)) files on $(THREADS) threads, log in build/synth/synth.log"
	@SYNTH_OUT=build/synth SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(DESIGN_TOP)' SYNTH_FILES='$(DESIGN_FILES)' \
		SYNTH_INCLUDE='$(DESIGN_INCLUDE)' SYNTH_DEFINES='$(DESIGN_DEFINES)' SYNTH_SDC=constraints/func.sdc \
		SYNTH_CELL_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS='$(SRAM_LEFS)' SYNTH_DONT_USE=build/cells/dont_use.txt \
		gatesyn tools/synth.tcl > build/synth/synth.log 2>&1 \
		|| { rm -f $@; tail -n 40 build/synth/synth.log; echo "synth: FAILED"; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' build/synth/synth.log
synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = build/eqcheck/$(basename $(notdir $(NETLIST)))
EQCHECK_WALL_S ?= 3600
eqcheck: $(NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml tools/eqcheck/strip_ports.py
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference of $(DESIGN_TOP) from $(words $(DESIGN_FILES)) files"
	@gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
		$(DESIGN_INCLUDE:%=-I %) $(DESIGN_DEFINES:%=-D %) --threads $(THREADS) \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(DESIGN_FILES) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; echo "eqcheck: FAILED"; exit 1; }
	@python3 tools/eqcheck/strip_ports.py --top $(DESIGN_TOP) --port scan_out $(NETLIST) $(EQCHECK_DIR)/in/net.v
	@cp -r build/synth/stages $(EQCHECK_DIR)/in/stages
	@libraries="'$$(realpath $(SLOW_LIB))'"; for library in $(SRAM_LIBS); do libraries="$$libraries, '$$(realpath $$library)'"; done; \
		sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBERTY@|$$libraries|" -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: $(NETLIST) against the RTL, log in $(EQCHECK_DIR)/eqcheck.log"
	@cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -n 5 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck: FAILED with exit $$status"; exit 1; fi; \
		echo "eqcheck: PASSED"
