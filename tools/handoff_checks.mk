# Checks of the hand-off views

# This file is read before layout.mk, so the folders that name targets get layout.mk's defaults here
HANDOFF_DIR ?= build/handoff
LAYOUT_DIR ?= build/layout
SIGNED_STAGE ?= eco
LAYOUT_CELLS_DIR ?= build/cells
HANDOFF_CELLS_WORK ?= build/checks/handoff-cells
HANDOFF_FAULTS_DIR ?= build/handoff-faults

HANDOFF_DEF = $(LAYOUT_DIR)/$(SIGNED_STAGE).def
HANDOFF_LIBRARY_LEFS = $(LAYOUT_CELL_LEF) $(LAYOUT_VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(LAYOUT_VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
HANDOFF_CHECKS = pin-order check-abstract check-handoff-cells check-abstract-1.1.1

.PHONY: $(HANDOFF_CHECKS) handoff-faults

# Only stamps name the DEF, so make takes it for an intermediate file and can delete it after a run
.PRECIOUS: $(HANDOFF_DEF)

# Pin order and supply straps of the signed-off layout, written only if the pins follow the interface description
$(HANDOFF_DIR)/mtse_pins.csv: $(call content,scripts/write_pin_order.py scripts/check_abstract.py doc/interface.rst \
		doc/integration.rst $(HANDOFF_DEF))
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/write_pin_order.py --def $(HANDOFF_DEF) --interface doc/interface.rst \
		--integration doc/integration.rst --out $@
pin-order: $(HANDOFF_DIR)/mtse_pins.csv

# LEF abstract against the signed-off layout
check-abstract: $(call content,scripts/check_abstract.py $(HANDOFF_DIR)/mtse.lef $(HANDOFF_DEF))
	@python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/mtse.lef --def $(HANDOFF_DEF) --tech-lef $(LAYOUT_TECH_LEF) \
		$(HANDOFF_LIBRARY_LEFS:%=--library-lef %)

# Outline and pins of the abstract against the listing of release 1.1.1's, so that the chip can take this
# release in its place. Obstructions and antenna figures may differ.
ABSTRACT_1_1_1_LISTING ?= flow/abstract_release_1_1_1.txt
ABSTRACT_1_1_1_LEF ?= $(HANDOFF_DIR)/mtse.lef
check-abstract-1.1.1: $(ABSTRACT_1_1_1_LEF) $(ABSTRACT_1_1_1_LISTING) scripts/abstract_listing.py
	@python3 scripts/abstract_listing.py $(ABSTRACT_1_1_1_LEF) --reference $(ABSTRACT_1_1_1_LISTING)

# Approved list and the script that derives it
$(HANDOFF_DIR)/mtse_approved_cells.txt: $(call content,$(LAYOUT_CELLS_DIR)/approved.txt)
	@mkdir -p $(HANDOFF_DIR) && cp $(LAYOUT_CELLS_DIR)/approved.txt $@

$(HANDOFF_DIR)/approved_cells.py: $(call content,scripts/approved_cells.py)
	@mkdir -p $(HANDOFF_DIR) && cp scripts/approved_cells.py $@

# Off-list cells in the hand-off netlist, then the hand-off's script run from elsewhere must write the hand-off's list
check-handoff-cells: $(call content,$(HANDOFF_DIR)/mtse.v $(HANDOFF_DIR)/mtse_approved_cells.txt $(HANDOFF_DIR)/approved_cells.py)
	@python3 scripts/check_cells.py --approved $(HANDOFF_DIR)/mtse_approved_cells.txt --netlist $(HANDOFF_DIR)/mtse.v
	@rm -rf $(HANDOFF_CELLS_WORK) && mkdir -p $(HANDOFF_CELLS_WORK)
	@echo "check-handoff-cells: deriving the list again with $(HANDOFF_DIR)/approved_cells.py"
	@(cd $(HANDOFF_CELLS_WORK) && python3 $(abspath $(HANDOFF_DIR))/approved_cells.py --out . > approved_cells.log 2>&1) \
		|| { tail -n 5 $(HANDOFF_CELLS_WORK)/approved_cells.log; echo "check-handoff-cells: FAIL, the script did not run"; exit 1; }
	@if cmp -s $(HANDOFF_CELLS_WORK)/approved.txt $(HANDOFF_DIR)/mtse_approved_cells.txt; then \
		echo "check-handoff-cells: PASS, the script writes the same $$(wc -l < $(HANDOFF_CELLS_WORK)/approved.txt) cells"; \
	else \
		diff $(HANDOFF_DIR)/mtse_approved_cells.txt $(HANDOFF_CELLS_WORK)/approved.txt | head -n 10; \
		echo "check-handoff-cells: FAIL, the script writes another list than $(HANDOFF_DIR)/mtse_approved_cells.txt"; exit 1; \
	fi

# Each hand-off check failing on a bad input
handoff-faults: $(HANDOFF_DEF) $(HANDOFF_DIR)/mtse.lef $(HANDOFF_DIR)/mtse.v $(HANDOFF_DIR)/mtse_approved_cells.txt \
		$(HANDOFF_DIR)/approved_cells.py
	@LAYOUT_DIR=$(LAYOUT_DIR) SIGNED_STAGE=$(SIGNED_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(LAYOUT_VIEWS_DIR) \
		TECH_LEF=$(LAYOUT_TECH_LEF) CELL_LEF=$(LAYOUT_CELL_LEF) FAULTS_DIR=$(HANDOFF_FAULTS_DIR) bash tests/handoff_faults.sh
