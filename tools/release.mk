# Release 1.0 layout, rebuilt from this checkout and compared with the released files

.PHONY: check-release-1.0 check-release-1.0-views

RELEASE_1_0_SUMS ?= flow/release_1_0.sha256
RELEASE_1_0_CHECKED ?= build/release-1.0.checked
RELEASE_1_0_LAYOUT ?= $(LAYOUT_DIR)
RELEASE_1_0_FILES := eco.def eco.gds

# The GDS writer stamps the library and every structure with the time of writing, so a rebuilt GDS
# is summed with those dates set to the released file's (year, month, day, hour, minute, second).
RELEASE_1_0_GDS_DATE := 2026 12 25 17 55 6
gds_sha256 = perl -MDigest::SHA=sha256_hex -e 'local $$/; open my $$in, "<:raw", $$ARGV[0] or die "release-1.0: $$ARGV[0]: $$!\n"; \
	my $$data = <$$in>; my $$date = pack "n12", (split / /, $$ARGV[1]) x 2; my ($$at, $$dates, $$end) = (0, 0, 0); \
	while ($$at + 4 <= length $$data) { my ($$size, $$type) = unpack "nC", substr $$data, $$at, 3; \
	die "release-1.0: $$ARGV[0]: record of $$size bytes at byte $$at\n" if $$size < 4; \
	if ($$type == 1 || $$type == 5) { substr($$data, $$at + 4, 24) = $$date; $$dates++ } \
	if ($$type == 4) { $$end = 1; last } $$at += $$size } \
	die "release-1.0: $$ARGV[0]: no end of library or no dates\n" unless $$end && $$dates; print sha256_hex($$data), "\n"' $(1) "$(RELEASE_1_0_GDS_DATE)"

# Compare each file's sha256 with the recorded one, skipping the sums file's comment lines
define release_1_0_compare
	@test -r $(RELEASE_1_0_SUMS) || { echo "release-1.0: cannot read $(RELEASE_1_0_SUMS)"; exit 1; }
	@awk '/^#/ { next } NF != 2 || length($$1) != 64 || $$1 ~ /[^0-9a-f]/ { \
		print "release-1.0: $(RELEASE_1_0_SUMS) line " NR " not understood: " $$0; bad = 1 } END { exit bad }' $(RELEASE_1_0_SUMS)
	@failed=0; for file in $(RELEASE_1_0_FILES); do \
		recorded=$$(awk -v name=$$file '!/^#/ && $$2 == name { print $$1 }' $(RELEASE_1_0_SUMS)); \
		built=missing; note=; \
		if [ ! -r $(RELEASE_1_0_LAYOUT)/$$file ]; then :; \
		elif [ "$${file%.gds}" != "$$file" ]; then \
			built=$$($(call gds_sha256,$(RELEASE_1_0_LAYOUT)/$$file)) || built=unreadable; \
			note=", with its write dates set to the release's"; \
		else built=$$(sha256sum < $(RELEASE_1_0_LAYOUT)/$$file | cut -d' ' -f1); fi; \
		if [ -n "$$recorded" ] && [ "$$recorded" = "$$built" ]; then \
			echo "release-1.0: $$file matches, sha256 $$built$$note"; \
		else \
			echo "release-1.0: $$file differs"; \
			echo "  recorded $${recorded:-none} ($(RELEASE_1_0_SUMS))"; \
			echo "  built    $$built ($(RELEASE_1_0_LAYOUT)/$$file$$note)"; \
			failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release-1.0: FAIL, $(RELEASE_1_0_LAYOUT) is not the released layout"; exit 1; fi
endef

# The stamp that the ECO's stage depends on
$(RELEASE_1_0_CHECKED): $(call content,tools/release.mk $(RELEASE_1_0_SUMS) $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.gds)
	$(release_1_0_compare)
	@mkdir -p $(@D) && touch $@

# The comparison alone, on whatever RELEASE_1_0_LAYOUT holds, which writes no stamp
check-release-1.0:
	$(release_1_0_compare)

# The release 1.0 abstract and pin order, written from the release 1.0 layout, which those of a
# metal-only change must equal: no pin or strap moves. Antenna figures of a pin may differ.
RELEASE_1_0_HANDOFF ?= build/handoff-1.0
RELEASE_1_0_VIEWS := $(RELEASE_1_0_HANDOFF)/mtse.lef $(RELEASE_1_0_HANDOFF)/mtse_pins.csv
$(RELEASE_1_0_HANDOFF)/mtse.lef: $(RELEASE_1_0_CHECKED) $(call content,flow/views.tcl $(LAYOUT_COMMON))
	@mkdir -p $(RELEASE_1_0_HANDOFF) $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) VIEW=lef VIEW_STAGE=eco VIEW_DIR=$(RELEASE_1_0_HANDOFF) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
		-no_splash -exit flow/views.tcl > $(LAYOUT_DIR)/logs/view_lef_1_0.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/view_lef_1_0.log; echo "release-1.0: LEF failed"; exit 1; }
	@grep '^views:' $(LAYOUT_DIR)/logs/view_lef_1_0.log

$(RELEASE_1_0_HANDOFF)/mtse_pins.csv: $(RELEASE_1_0_CHECKED) $(call content,scripts/write_pin_order.py doc/interface.rst doc/integration.rst)
	@mkdir -p $(RELEASE_1_0_HANDOFF)
	@python3 scripts/write_pin_order.py --def $(LAYOUT_DIR)/eco.def --interface doc/interface.rst \
		--integration doc/integration.rst --out $@ > $(RELEASE_1_0_HANDOFF)/pin_order.log 2>&1 \
		|| { tail -n 20 $(RELEASE_1_0_HANDOFF)/pin_order.log; echo "release-1.0: pin order failed"; exit 1; }
	@tail -n 1 $(RELEASE_1_0_HANDOFF)/pin_order.log

VIEW_LEF ?= $(HANDOFF_DIR)/mtse.lef
VIEW_PINS ?= $(HANDOFF_DIR)/mtse_pins.csv
check-release-1.0-views: $(RELEASE_1_0_VIEWS) $(VIEW_LEF) $(VIEW_PINS)
	@if cmp -s $(RELEASE_1_0_HANDOFF)/mtse_pins.csv $(VIEW_PINS); then \
		echo "check-release-1.0-views: $(VIEW_PINS) equals the release 1.0 pin order"; \
	else \
		diff $(RELEASE_1_0_HANDOFF)/mtse_pins.csv $(VIEW_PINS) | head -n 6; \
		echo "check-release-1.0-views: FAIL, $(VIEW_PINS) differs from the release 1.0 pin order"; exit 1; \
	fi
	@python3 scripts/compare_abstracts.py --reference $(RELEASE_1_0_HANDOFF)/mtse.lef --lef $(VIEW_LEF)
