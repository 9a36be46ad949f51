# ECO 01: SRAM selects held high in test mode, on the release 1.0 layout

.PHONY: eco-tree eco-synth metal-eco eco-picture eco-unit

# This file is read before handoff_checks.mk and layout.mk, so that the hand-off views and the own checks
# take the ECO's layout, which is the one shipped. SIGNED_STAGE=eco names the release 1.0 layout.
SIGNED_STAGE ?= metal_eco
LAYOUT_DIR ?= build/layout

# Prerequisites written with $$ are expanded once every include is read, since they name the layout's,
# synthesis' and release 1.0 files that later includes define
.SECONDEXPANSION:

ECO_NAME := 01_test_mode_deselect
ECO_SOURCE := eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_DIR ?= build/eco/$(ECO_NAME)
ECO_TREE = $(ECO_DIR)/tree
ECO_DESIGN_JSON = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/mtse.v
ECO_CONFIG := signoff/mtse_eco1.toml

# Patched copy of the checkout, and a design description that names the copy's files
ECO_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v tests/bench/*.json tests/unit/*.sv constraints/*.sdc)
$(ECO_DIR)/tree.sum $(ECO_DESIGN_JSON) &: $(call content,scripts/eco_tree.sh $(ECO_PATCHES) $(ECO_COPIED))
	@mkdir -p $(ECO_DIR)
	@bash scripts/eco_tree.sh $(ECO_SOURCE) $(ECO_DIR)
eco-tree: $(ECO_DIR)/tree.sum

# Synthesis of the patched RTL, the ECO's files.synth, by the release 1.0 synthesis script
$(ECO_NETLIST): $$(call content,$(ECO_DIR)/tree.sum tools/synth.tcl constraints/func.sdc build/cells/dont_use.txt $$(SRAM_LEFS) $$(SRAM_LIBS))
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON)); \
	echo "synth: patched mtse on $(THREADS) threads, log in $(ECO_SYNTH_DIR)/synth.log"; \
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=mtse SYNTH_FILES="$$files" SYNTH_INCLUDE= SYNTH_DEFINES= \
		SYNTH_SDC=constraints/func.sdc SYNTH_CELL_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS='$(SRAM_LEFS)' SYNTH_DONT_USE=build/cells/dont_use.txt \
		gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(ECO_SYNTH_DIR)/synth.log; echo "synth: FAILED"; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
eco-synth: $(ECO_NETLIST)

# Metal-only change of the release 1.0 layout: spare cells rewired and the touched nets routed in a copy
# where every other wire is held, then those routes spliced into the patched layout and checked
$(LAYOUT_DIR)/metal_eco.odb $(LAYOUT_DIR)/metal_eco.def: private LAYOUT_ENV += START_DB=$(LAYOUT_DIR)/eco.odb ECO_ROUTER_SETUP=tools/metal_eco.tcl
$(LAYOUT_DIR)/metal_eco.odb $(LAYOUT_DIR)/metal_eco.def &: $$(RELEASE_1_0_CHECKED) $$(call content,flow/metal_eco.tcl \
		flow/metal_eco_finish.tcl flow/metal_eco_common.tcl tools/metal_eco.tcl scripts/splice_routes.py $$(LAYOUT_COMMON) $$(LAYOUT_SHIFT_SDC))
	$(call layout_stage,metal_eco,flow/metal_eco.tcl)
	@python3 scripts/splice_routes.py --base $(LAYOUT_DIR)/metal_eco_base.def --routes $(LAYOUT_DIR)/metal_eco_routes.def \
		--nets $(LAYOUT_DIR)/metal_eco_nets.txt --out $(LAYOUT_DIR)/metal_eco_spliced.def
	$(call layout_stage,metal_eco_finish,flow/metal_eco_finish.tcl)
	@grep -E '^metal eco: [0-9]+ (spare|nets|slew|wiring)|^metal eco result: (slow|fast|shift)' $(LAYOUT_DIR)/logs/metal_eco*.log

$(LAYOUT_DIR)/metal_eco.v: $(call content,$(LAYOUT_DIR)/metal_eco.odb flow/write_netlist.tcl)
	@$(LAYOUT_ENV) STAGE=metal_eco NETLIST_PHYSICAL=0 $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/write_netlist.tcl \
		> $(LAYOUT_DIR)/logs/write_metal_eco_netlist.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/write_metal_eco_netlist.log; exit 1; }
	@grep '^netlist:' $(LAYOUT_DIR)/logs/write_metal_eco_netlist.log
metal-eco: $(LAYOUT_DIR)/metal_eco.odb $(LAYOUT_DIR)/metal_eco.v

# The nets that the ECO routed, over the macros, with the spare cells on them
eco-picture: $(LAYOUT_DIR)/metal_eco.def scripts/net_picture.py
	@$(GDS_TOOL) -zz -r scripts/net_picture.py -rd def_file=$(LAYOUT_DIR)/metal_eco.def -rd nets=$(LAYOUT_DIR)/metal_eco_nets.txt \
		-rd lefs="$(wildcard $(LAYOUT_VIEWS_DIR)/sky130_sram_*.lef)" -rd png=$(LAYOUT_DIR)/reports/metal_eco_nets.png

# Unit testbenches of the patched copy, each in the copy's own build folder
eco-unit: $(ECO_DIR)/tree.sum
	@echo "eco-unit: unit testbenches of $(ECO_TREE)"
	cd $(ECO_TREE) && bash tests/unit/run_control.sh && bash tests/unit/run_engine.sh && bash tests/unit/run_weighting.sh
