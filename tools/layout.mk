# Layout rules

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VIEWER ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/mtse.v
LAYOUT_AREA ?= build/synth/area.txt
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_VIEWS_DIR ?= build/views
LAYOUT_CELLS_DIR ?= build/cells
CLOCK_CORNERS ?= slow typical fast
PICTURE_DEF ?= $(LAYOUT_DIR)/place.def
# The stage that the sign-off judges: the routed layout after the timing ECO on the sign-off's parasitics
SIGNED_STAGE ?= eco

LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
GDS_TOOL ?= klayout
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
LAYOUT_TECH_LEF ?= $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
LAYOUT_CELL_LEF ?= $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
LAYOUT_CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYOUT_MACRO_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
LAYOUT_LAYER_MAP ?= $(LAYOUT_PLATFORM)/sky130hd.lyt

LAYOUT_ENV = SHIFT_SDC_FILE=$(LAYOUT_SHIFT_SDC) NETLIST=$(LAYOUT_NETLIST) AREA_REPORT=$(LAYOUT_AREA) SDC_FILE=$(LAYOUT_SDC) VIEWS_DIR=$(LAYOUT_VIEWS_DIR) \
	CELLS_DIR=$(LAYOUT_CELLS_DIR) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) ECO_PARASITICS=$(ECO_INPUT_DIR)/parasitics \
	EXTRACTION_SETUP=tools/extraction.tcl ROUTER_SETUP=tools/router.tcl
LAYOUT_VIEWS = $(LAYOUT_VIEWS_DIR)/sky130_fd_sc_hd_merged.lef \
	$(LAYOUT_VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(LAYOUT_VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(LAYOUT_VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(LAYOUT_VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LAYOUT_COMMON = flow/settings.tcl flow/common.tcl flow/wire_rc.tcl tools/extraction.tcl $(LAYOUT_SDC) $(LAYOUT_VIEWS) $(LAYOUT_CELLS_DIR)/approved.txt

# Run one stage; on failure show the end of its log
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1; then \
		echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# The area report comes with the netlist
$(LAYOUT_AREA): $(LAYOUT_NETLIST) ;

$(LAYOUT_DIR)/floorplan.odb: $(call content,flow/floorplan.tcl flow/scan_cells.tcl flow/regions.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_AREA))
	$(call layout_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/pdn.odb: $(call content,flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON))
	$(call layout_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/taps.odb: $(call content,flow/taps.tcl $(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON))
	$(call layout_stage,taps,flow/taps.tcl)

$(LAYOUT_DIR)/scan_swap.odb: $(call content,flow/scan_swap.tcl flow/scan_cells.tcl $(LAYOUT_DIR)/taps.odb $(LAYOUT_COMMON))
	$(call layout_stage,scan_swap,flow/scan_swap.tcl)

$(LAYOUT_DIR)/spares.odb: $(call content,flow/spares.tcl flow/regions.tcl $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_COMMON))
	$(call layout_stage,spares,flow/spares.tcl)

$(LAYOUT_DIR)/global_place.odb: $(call content,flow/global_place.tcl flow/pin_registers.tcl flow/regions.tcl $(LAYOUT_DIR)/spares.odb $(LAYOUT_COMMON))
	$(call layout_stage,global_place,flow/global_place.tcl)

$(LAYOUT_DIR)/scan_stitch.odb: $(call content,flow/scan_stitch.tcl flow/scan_chains.tcl flow/scan_cells.tcl $(LAYOUT_DIR)/global_place.odb $(LAYOUT_COMMON))
	$(call layout_stage,scan_stitch,flow/scan_stitch.tcl)

$(LAYOUT_DIR)/place.odb: $(call content,flow/place.tcl $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_COMMON))
	$(call layout_stage,place,flow/place.tcl)

$(LAYOUT_DIR)/reports/place_summary.txt: $(call content,flow/place_report.tcl flow/regions.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON))
	$(call layout_stage,place_report,flow/place_report.tcl)

# Setup paths of the placement before timing repair, grouped into classes (the speed grade's path list)
$(LAYOUT_DIR)/reports/speed_classes.txt: $(call content,scripts/speed_paths.tcl scripts/speed_classes.py $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON))
	$(call layout_stage,speed_paths,scripts/speed_paths.tcl)
	python3 scripts/speed_classes.py $(LAYOUT_DIR)/reports/speed_paths.rpt > $@ || { rm -f $@; exit 1; }
	@head -n 2 $@

$(LAYOUT_DIR)/cts_trial.odb: $(call content,flow/cts_trial.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON))
	$(call layout_stage,cts_trial,flow/cts_trial.tcl)

# Judge the trial tree at every corner, each in a session of its own
$(LAYOUT_DIR)/reports/clock_cts_trial.done: $(call content,scripts/clock_report.tcl $(LAYOUT_DIR)/cts_trial.odb)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		echo "clock report: $$corner"; \
		$(LAYOUT_ENV) CLOCK_STAGE=cts_trial CLOCK_CORNER=$$corner $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
			scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_$$corner.log 2>&1 || status=1; \
		grep -E '^(insertion|skew|capture|PASS|FAIL|Error)' $(LAYOUT_DIR)/logs/clock_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock report: failed"; exit 1; fi
	@touch $@

$(LAYOUT_DIR)/cts.odb: $(call content,flow/cts.tcl flow/scan_cells.tcl flow/regions.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON))
	$(call layout_stage,cts,flow/cts.tcl)

$(LAYOUT_DIR)/post_cts.odb: $(call content,flow/post_cts.tcl $(LAYOUT_DIR)/cts.odb $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC))
	$(call layout_stage,post_cts,flow/post_cts.tcl)

$(LAYOUT_DIR)/route.odb: $(call content,flow/route.tcl tools/router.tcl $(LAYOUT_DIR)/post_cts.odb $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC))
	$(call layout_stage,route,flow/route.tcl)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v &: $(call content,flow/finish.tcl $(LAYOUT_DIR)/route.odb $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC))
	$(call layout_stage,finish,flow/finish.tcl)

$(LAYOUT_DIR)/%.gds: $(call content,scripts/stream_gds.py $(LAYOUT_DIR)/%.odb)
	@echo "layout: gds"
	@$(GDS_TOOL) -b -r scripts/stream_gds.py -rd def_file=$(LAYOUT_DIR)/$*.def -rd gds_file=$@ \
		-rd tech_lef=$(LAYOUT_TECH_LEF) -rd cell_lef=$(LAYOUT_CELL_LEF) -rd macro_lefs="$(wildcard $(LAYOUT_VIEWS_DIR)/sky130_sram_*.lef)" \
		-rd cell_gds=$(LAYOUT_CELL_GDS) -rd macro_gds="$(LAYOUT_MACRO_GDS)" -rd layer_map=$(LAYOUT_LAYER_MAP) \
		> $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/gds.log; echo "layout: gds failed, see $(LAYOUT_DIR)/logs/gds.log"; exit 1; }
	@grep -E '^stream_gds:' $(LAYOUT_DIR)/logs/gds.log

# The ECO's input: the sign-off's parasitics of the finished layout, from a run of the timing checks
# alone. That run fails where the ECO has work to do, so its verdict is shown and only a run that
# could not extract (no parasitics, or an error in the configuration) stops the build.
ECO_INPUT_DIR ?= build/signoff/eco-input
ECO_SPEFS = $(ECO_INPUT_DIR)/parasitics/ss_100C_1v60.spef $(ECO_INPUT_DIR)/parasitics/ff_n40C_1v95.spef
$(ECO_SPEFS) &: $(call content,$(LAYOUT_DIR)/final.odb signoff/mtse.toml $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))
	@mkdir -p $(dir $(ECO_INPUT_DIR))
	@echo "eco: timing the finished layout on the sign-off's parasitics, log in $(ECO_INPUT_DIR).log"
	@signoff run signoff/mtse.toml --only slack,electrical,clocks -D layout=final --out $(ECO_INPUT_DIR) -j 4 \
		> $(ECO_INPUT_DIR).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF' $(ECO_INPUT_DIR).log; \
	if [ $$status -gt 1 ]; then echo "eco: the timing run ended with exit $$status"; exit 1; fi
	@for spef in $(ECO_SPEFS); do test -s $$spef || { echo "eco: no parasitics in $$spef"; exit 1; }; done

$(LAYOUT_DIR)/eco.odb: $(call content,flow/eco.tcl tools/router.tcl $(LAYOUT_DIR)/final.odb $(ECO_SPEFS) $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC))
	$(call layout_stage,eco,flow/eco.tcl)

# The netlist of the signed-off layout, without fill, decap and tap cells
$(LAYOUT_DIR)/eco.v: $(call content,$(LAYOUT_DIR)/eco.odb flow/write_netlist.tcl)
	@$(LAYOUT_ENV) STAGE=eco NETLIST_PHYSICAL=0 $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/write_netlist.tcl \
		> $(LAYOUT_DIR)/logs/write_eco_netlist.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/write_eco_netlist.log; exit 1; }
	@grep '^netlist:' $(LAYOUT_DIR)/logs/write_eco_netlist.log

# Judge a stage's clock tree at every corner, each in a session of its own; CLOCK_JUDGE=report only
# reports a tree stage before routing, whose ends the ECO stage evens out
CLOCK_JUDGE ?= limits
$(LAYOUT_DIR)/reports/clock_%.done: $(call content,scripts/clock_report.tcl $(LAYOUT_DIR)/%.odb)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		echo "clock report of $*: $$corner"; \
		$(LAYOUT_ENV) CLOCK_STAGE=$* CLOCK_CORNER=$$corner CLOCK_JUDGE=$(CLOCK_JUDGE) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
			-no_splash -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_$*_$$corner.log 2>&1 || status=1; \
		grep -E '^(insertion|skew|capture|PASS|FAIL|REPORT|Error)' $(LAYOUT_DIR)/logs/clock_$*_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock report of $*: failed"; exit 1; fi
	@touch $@

.PHONY: floorplan spares global-place place place-report speed-report cts-trial check-floorplan check-floorplan-faults picture early \
	cts post-cts route final eco gds clock-cts clock-final
cts: $(LAYOUT_DIR)/cts.odb
post-cts: $(LAYOUT_DIR)/post_cts.odb
route: $(LAYOUT_DIR)/route.odb
final: $(LAYOUT_DIR)/final.odb
eco: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.v
gds: $(LAYOUT_DIR)/$(SIGNED_STAGE).gds
clock-cts: $(LAYOUT_DIR)/reports/clock_cts.done
clock-final: $(LAYOUT_DIR)/reports/clock_$(SIGNED_STAGE).done
floorplan: $(LAYOUT_DIR)/floorplan.odb
spares: $(LAYOUT_DIR)/spares.odb
global-place: $(LAYOUT_DIR)/global_place.odb
place: $(LAYOUT_DIR)/place.odb
place-report: $(LAYOUT_DIR)/reports/place_summary.txt
speed-report: $(LAYOUT_DIR)/reports/speed_classes.txt
cts-trial: $(LAYOUT_DIR)/reports/clock_cts_trial.done

check-floorplan: $(LAYOUT_DIR)/place.odb scripts/check_floorplan.tcl
	$(LAYOUT_ENV) FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(LAYOUT_DIR)/place.def \
		$(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-faults: $(LAYOUT_DIR)/place.odb scripts/check_floorplan.tcl tests/check_floorplan_faults.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) tclsh tests/check_floorplan_faults.tcl

picture: $(PICTURE_DEF) scripts/layout_picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(LAYOUT_DIR)/reports/layout.png \
		$(LAYOUT_VIEWER) -no_init -exit scripts/layout_picture.tcl

# The placed DEF holds the stitched scan ports that the constraints name
early: $(LAYOUT_DIR)/place.odb
	signoff run signoff/mtse.toml --early $(LAYOUT_DIR)/place.def

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# Hand-off views of the signed-off layout. The timing models and SPEF rest on the sign-off's own
# parasitics of that layout, from a run of its timing checks alone; each corner's model is written
# in a session of its own.
HANDOFF_DIR ?= build/handoff
HANDOFF_INPUT_DIR ?= build/signoff/handoff-input
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_INPUT_DIR)/parasitics/%.spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/mtse.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/mtse_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/mtse_%.spef) $(HANDOFF_DIR)/mtse.v $(HANDOFF_DIR)/mtse.gds \
	$(HANDOFF_DIR)/mtse_func.sdc $(HANDOFF_DIR)/mtse_shift.sdc

$(HANDOFF_SPEFS) &: $(call content,$(LAYOUT_DIR)/$(SIGNED_STAGE).odb signoff/mtse.toml $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))
	@mkdir -p $(dir $(HANDOFF_INPUT_DIR))
	@echo "handoff: timing the signed-off layout on the sign-off's parasitics, log in $(HANDOFF_INPUT_DIR).log"
	@signoff run signoff/mtse.toml --only slack,electrical -D layout=$(SIGNED_STAGE) --out $(HANDOFF_INPUT_DIR) -j 4 \
		> $(HANDOFF_INPUT_DIR).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|OPEN) |^ +fail |^SIGNOFF' $(HANDOFF_INPUT_DIR).log; \
	if [ $$status -ne 0 ]; then echo "handoff: the signed-off layout fails its timing checks (exit $$status)"; exit 1; fi
	@for spef in $(HANDOFF_SPEFS); do test -s $$spef || { echo "handoff: no parasitics in $$spef"; exit 1; }; done

$(HANDOFF_DIR)/mtse.lef: $(call content,$(LAYOUT_DIR)/$(SIGNED_STAGE).odb flow/views.tcl $(LAYOUT_COMMON))
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) VIEW=lef VIEW_STAGE=$(SIGNED_STAGE) VIEW_DIR=$(HANDOFF_DIR) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
		-no_splash -exit flow/views.tcl > $(LAYOUT_DIR)/logs/view_lef.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/view_lef.log; echo "handoff: LEF failed"; exit 1; }
	@grep '^views:' $(LAYOUT_DIR)/logs/view_lef.log

$(HANDOFF_DIR)/mtse_%.lib: $(call content,$(LAYOUT_DIR)/$(SIGNED_STAGE).odb $(HANDOFF_INPUT_DIR)/parasitics/%.spef flow/views.tcl $(LAYOUT_COMMON))
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) VIEW=$* VIEW_STAGE=$(SIGNED_STAGE) VIEW_DIR=$(HANDOFF_DIR) VIEW_PARASITICS=$(HANDOFF_INPUT_DIR)/parasitics \
		$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/views.tcl > $(LAYOUT_DIR)/logs/view_$*.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/view_$*.log; echo "handoff: Liberty at $* failed"; exit 1; }
	@grep '^views:' $(LAYOUT_DIR)/logs/view_$*.log

$(HANDOFF_DIR)/mtse_%.spef: $(HANDOFF_INPUT_DIR)/parasitics/%.spef
	@mkdir -p $(HANDOFF_DIR) && cp $< $@

$(HANDOFF_DIR)/mtse.v: $(LAYOUT_DIR)/$(SIGNED_STAGE).v
	@mkdir -p $(HANDOFF_DIR) && cp $< $@

$(HANDOFF_DIR)/mtse.gds: $(LAYOUT_DIR)/$(SIGNED_STAGE).gds
	@mkdir -p $(HANDOFF_DIR) && cp $< $@

$(HANDOFF_DIR)/mtse_func.sdc: $(LAYOUT_SDC)
	@mkdir -p $(HANDOFF_DIR) && cp $< $@

$(HANDOFF_DIR)/mtse_shift.sdc: $(LAYOUT_SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR) && cp $< $@

.PHONY: handoff lef lib spef
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/mtse_pins.csv $(HANDOFF_DIR)/mtse_approved_cells.txt $(HANDOFF_DIR)/approved_cells.py
	@echo "handoff: views of the $(SIGNED_STAGE) layout in $(HANDOFF_DIR)"
lef: $(HANDOFF_DIR)/mtse.lef
lib: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/mtse_%.lib)
spef: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/mtse_%.spef)
