# Release 1.0 layout

.PHONY: release-1.0 check-release-1.0

RELEASE_1_0_COMMIT := 4ac85e3f80d478f6b05118345a7a1251c1acd2ca
RELEASE_1_0_DIR ?= build/release-1.0
RELEASE_1_0_SUMS ?= flow/release_1_0.sha256
RELEASE_1_0_CHECKED ?= build/release-1.0.checked
START_LAYOUT_DIR ?= $(RELEASE_1_0_DIR)/build/layout
RELEASE_1_0_FILES := eco.def eco.gds
RELEASE_1_0_LAYOUT := $(RELEASE_1_0_DIR)/build/layout
RELEASE_1_0_OUTPUTS := $(addprefix $(RELEASE_1_0_LAYOUT)/,eco.odb eco.def eco.v eco.gds)

# Extract the 1.0 tree when it is missing or of another commit. Its build folder is kept, since the
# 1.0 flow's content stamps redo only the stages whose inputs differ.
$(RELEASE_1_0_DIR).commit: FORCE
	@if [ ! -f $(RELEASE_1_0_DIR)/Makefile ] || [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_0_COMMIT)" ]; then \
		git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || { \
			echo "release-1.0: commit $(RELEASE_1_0_COMMIT) is not in this repository's history"; \
			echo "release-1.0: a shallow clone lacks it, so fetch it first (git fetch --unshallow)"; exit 1; }; \
		echo "release-1.0: extracting $(RELEASE_1_0_COMMIT) into $(RELEASE_1_0_DIR)"; \
		rm -f $@ && mkdir -p $(RELEASE_1_0_DIR) && \
		find $(RELEASE_1_0_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + && \
		git archive -o $(RELEASE_1_0_DIR).tar $(RELEASE_1_0_COMMIT) && \
		tar -x -f $(RELEASE_1_0_DIR).tar -C $(RELEASE_1_0_DIR) && rm -f $(RELEASE_1_0_DIR).tar || { \
			echo "release-1.0: extracting $(RELEASE_1_0_COMMIT) failed"; exit 1; }; \
		echo $(RELEASE_1_0_COMMIT) > $@; \
	fi

# Build the judged 1.0 layout by the 1.0 flow, in the environment of the release run (PATH, HOME
# and the kit's folders alone). Variables of this make's command line would otherwise reach the
# nested build and could change its layout.
RELEASE_1_0_MAKE = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR) THREADS=$(THREADS) LAYOUT_THREADS=$(LAYOUT_THREADS)
$(RELEASE_1_0_OUTPUTS) &: $(RELEASE_1_0_DIR).commit
	@echo "release-1.0: building the 1.0 layout in $(RELEASE_1_0_DIR) on $(THREADS) and $(LAYOUT_THREADS) threads"
	@start=$$(date +%s); \
	$(RELEASE_1_0_MAKE) cells views synth && $(RELEASE_1_0_MAKE) eco gds || { \
		echo "release-1.0: the 1.0 build failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "release-1.0: built in $$(( $$(date +%s) - start )) s"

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
		if [ ! -r $(START_LAYOUT_DIR)/$$file ]; then :; \
		elif [ "$${file%.gds}" != "$$file" ]; then \
			built=$$($(call gds_sha256,$(START_LAYOUT_DIR)/$$file)) || built=unreadable; \
			note=", with its write dates set to the release's"; \
		else built=$$(sha256sum < $(START_LAYOUT_DIR)/$$file | cut -d' ' -f1); fi; \
		if [ -n "$$recorded" ] && [ "$$recorded" = "$$built" ]; then \
			echo "release-1.0: $$file matches, sha256 $$built$$note"; \
		else \
			echo "release-1.0: $$file differs"; \
			echo "  recorded $${recorded:-none} ($(RELEASE_1_0_SUMS))"; \
			echo "  built    $$built ($(START_LAYOUT_DIR)/$$file$$note)"; \
			failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release-1.0: FAIL, $(START_LAYOUT_DIR) is not the released layout"; exit 1; fi
endef

# The stamp that the ECO's stage depends on
$(RELEASE_1_0_CHECKED): $(call content,tools/release.mk $(RELEASE_1_0_SUMS) $(START_LAYOUT_DIR)/eco.def $(START_LAYOUT_DIR)/eco.gds)
	$(release_1_0_compare)
	@mkdir -p $(@D) && touch $@

release-1.0: $(RELEASE_1_0_CHECKED)
	@echo "release-1.0: $(START_LAYOUT_DIR) holds the released layout of commit $(RELEASE_1_0_COMMIT)"

# The comparison alone, on whatever START_LAYOUT_DIR holds
check-release-1.0:
	$(release_1_0_compare)

# The release 1.0 abstract and pin order, written by the 1.0 flow, which those of a metal-only
# change must equal: no pin or strap moves. Antenna figures of a pin may differ.
RELEASE_1_0_VIEWS := $(RELEASE_1_0_DIR)/build/handoff/mtse.lef $(RELEASE_1_0_DIR)/build/handoff/mtse_pins.csv
$(RELEASE_1_0_VIEWS) &: $(RELEASE_1_0_CHECKED)
	@echo "release-1.0: writing the 1.0 abstract and pin order in $(RELEASE_1_0_DIR)"
	@$(RELEASE_1_0_MAKE) build/handoff/mtse.lef build/handoff/mtse_pins.csv > $(RELEASE_1_0_DIR).views.log 2>&1 || { \
		tail -n 20 $(RELEASE_1_0_DIR).views.log; echo "release-1.0: the 1.0 views failed"; exit 1; }

VIEW_LEF ?= $(HANDOFF_DIR)/mtse.lef
VIEW_PINS ?= $(HANDOFF_DIR)/mtse_pins.csv
.PHONY: check-release-1.0-views
check-release-1.0-views: $(RELEASE_1_0_VIEWS) $(VIEW_LEF) $(VIEW_PINS)
	@if cmp -s $(RELEASE_1_0_DIR)/build/handoff/mtse_pins.csv $(VIEW_PINS); then \
		echo "check-release-1.0-views: $(VIEW_PINS) equals the release 1.0 pin order"; \
	else \
		diff $(RELEASE_1_0_DIR)/build/handoff/mtse_pins.csv $(VIEW_PINS) | head -n 6; \
		echo "check-release-1.0-views: FAIL, $(VIEW_PINS) differs from the release 1.0 pin order"; exit 1; \
	fi
	@python3 scripts/compare_abstracts.py --reference $(RELEASE_1_0_DIR)/build/handoff/mtse.lef --lef $(VIEW_LEF)
