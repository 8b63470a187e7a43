# RTL fix ECO on the handed-over database: step registers and the fabric's core-reset synchronizer

FIX_BUILD := $(FLOW_BUILD)/qdm_slice_fix
FIX_PATCH := eco/rtl_fix.patch
FIX_DESIGN := $(FIX_BUILD)/design.json
FIX_SYNTH := $(FIX_BUILD)/1_synth.v
FIX_ROUND_1 := $(FIX_BUILD)/fix_eco_1.odb
FIX_DB := $(FIX_BUILD)/fix_eco.odb
FIX_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_DESIGN))

FIX_TARGETS := fix-rtl fix-synth fix-eco fix-check fix-check-faults fix-signoff fix-hold-share fix-banned-cells \
  fix-scan-shift fix-loops fix-xcheck fix-tests fix-tests-faults $(FIX_DESIGN) $(FIX_SYNTH) $(FIX_ROUND_1) $(FIX_DB)
$(FIX_TARGETS): SHELL := /bin/bash
$(FIX_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: fix-rtl fix-synth fix-eco fix-check fix-check-faults fix-signoff fix-hold-share fix-banned-cells \
  fix-scan-shift fix-loops fix-xcheck fix-tests fix-tests-faults

# Patched copy of the frozen RTL, with its own design description
INPUTS_fix_rtl = eco/patch_rtl.py $(FIX_PATCH) $(DESIGN_JSON) $(RTL_FILES)
fix-rtl: $(FIX_DESIGN)
$(FIX_DESIGN): $(FLOW_STAMPS)/fix_rtl.md5
	$(PYTHON) eco/patch_rtl.py --design $(DESIGN_JSON) --patch $(FIX_PATCH) --out $(FIX_BUILD)

# Synthesis of the patched copy by the flow's script, for sign-off's equivalence and gate simulation
INPUTS_fix_synth = $(FLOW_COMMON) $(FLOW_SCRIPTS)/synth.tcl $(FIX_DESIGN) $(FIX_RTL) $(CELL_LIBERTY) \
  $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lib
$(FLOW_STAMPS)/fix_synth.md5: $(FIX_DESIGN) $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef
fix-synth: $(FIX_SYNTH)
$(FIX_SYNTH): $(FLOW_STAMPS)/fix_synth.md5
	@mkdir -p $(FIX_BUILD)/logs
	DESIGN_JSON=$(FIX_DESIGN) SYNTH_RESULTS=$(FIX_BUILD) $(YOSYS) -l $(FIX_BUILD)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl

# ECO in two rounds on the kit-update ECO's database: round 1 makes the netlist changes and repairs on that
# database's extraction, round 2 repairs round 1's database on its own extraction. Each round starts again while its
# detailed route meets pins without access point (DRT-1231).
FIX_SCRIPTS := eco/fix_eco.tcl flow/lib/eco_round.tcl flow/lib/route_access.tcl flow/lib/kept_wires.tcl flow/lib/openroad.tcl \
  $(FLOW_COMMON) \
  $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_VIEWS)/$(SRAM).lib $(FLOW_VIEWS)/$(SRAM).second.lib $(FLOW_BUILD)/flow/dont_use.txt \
  $(KIT_UPDATE)/kit_update.txt $(KIT_UPDATE)/dont_use.txt $(KIT_UPDATE)/setRC.tcl $(FLOW_RESULTS)/reports/scan_chains.txt
define fix_round
	rm -f $(FIX_BUILD)/reports/round_$(1)/access.txt
	for attempt in 1 2 3 4; do \
	  rm -f $(FIX_BUILD)/reports/round_$(1)/status.txt; \
	  ECO_ROUND=$(1) $(OPENROAD) eco/fix_eco.tcl 2>&1 | tee $(FIX_BUILD)/fix_eco_round_$(1).log; \
	  test "$${PIPESTATUS[0]}" = 0 || exit 1; \
	  grep -qx access $(FIX_BUILD)/reports/round_$(1)/status.txt 2>/dev/null || exit 0; \
	  echo "fix-eco: round $(1), attempt $$attempt met pins without access point, starting again"; \
	done; exit 1
endef
INPUTS_fix_round_1 = $(FIX_SCRIPTS) $(ECO_DB) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/timing/$(corner).spef)
$(FLOW_STAMPS)/fix_round_1.md5: $(KIT_UPDATE)/kit_update.txt $(ECO_DB) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/timing/$(corner).spef)
$(FIX_ROUND_1): $(FLOW_STAMPS)/fix_round_1.md5
	@mkdir -p $(FIX_BUILD)
	$(call fix_round,1)
$(eval $(call ECO_TIMING_SET,$(FIX_BUILD)/round_1,$(FIX_ROUND_1),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,fix_rc_round_1))
INPUTS_fix_round_2 = $(FIX_SCRIPTS) $(FIX_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(FIX_BUILD)/round_1/$(corner).spef)
$(FLOW_STAMPS)/fix_round_2.md5: $(KIT_UPDATE)/kit_update.txt $(FIX_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(FIX_BUILD)/round_1/$(corner).spef)
$(FIX_DB): $(FLOW_STAMPS)/fix_round_2.md5
	$(call fix_round,2)
$(eval $(call ECO_TIMING_SET,$(FIX_BUILD)/timing,$(FIX_DB),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,fix_rc_final))

fix-eco: $(call eco_summaries,$(FIX_BUILD)/timing) $(call eco_summaries,$(FIX_BUILD)/round_1) $(call eco_summaries,$(ECO_BUILD)/timing)
	$(PYTHON) eco/cost_table.py $(ECO_BUILD)/timing $(FIX_BUILD)/round_1 | tee $(FIX_BUILD)/timing_round_1.txt
	$(PYTHON) eco/cost_table.py $(ECO_BUILD)/timing $(FIX_BUILD)/timing | tee $(FIX_BUILD)/timing.txt

# Own targets against the handed-over database, and their planted faults
$(FIX_BUILD)/%.placements.tsv: $(FIX_BUILD)/%.odb eco/placements.tcl
	PLACEMENTS_DATABASE=$< PLACEMENTS_OUT=$@ $(OPENROAD) eco/placements.tcl
$(eval $(call placement_targets,fix-check,$(ECO_BUILD)/kit_eco.placements.tsv,$(FIX_BUILD)/fix_eco.placements.tsv,$(FIX_BUILD)/faults))

# Hold-buffer share and banned cells on the fix ECO's database, by the checks of the main flow
fix-hold-share: $(FIX_DB)
	CHECK_DB=$(FIX_DB) $(OPENROAD) scripts/check_hold_share.tcl
fix-banned-cells: $(FIX_DB)
	CHECK_DB=$(FIX_DB) $(OPENROAD) scripts/check_banned_cells.tcl

# Scan shift through every chain of the new netlist, with the chain report that round 1 writes
fix-scan-shift: $(FIX_DB)
	SCAN_SHIFT_OUT=$(FIX_BUILD)/scan_shift scripts/check_scan_shift.sh $(FIX_BUILD)/fix_eco.v $(FIX_BUILD)/reports/scan_chains.txt

# Loop latencies and the four-state reset check of the patched RTL
fix-loops: $(FIX_DESIGN)
	LOOPS_OUT=$(FIX_BUILD)/measure_loops scripts/measure_loops.sh $(FIX_BUILD)/source/rtl
fix-xcheck: $(FIX_DESIGN)
	scripts/xcheck.sh $(FIX_BUILD)/source/rtl

# Tests of the two mended defects: they pass on the patched RTL and fail on the frozen RTL
fix-tests: $(FIX_DESIGN)
	FIX_TESTS_OUT=$(FIX_BUILD)/fix_tests scripts/fix_tests.sh $(FIX_BUILD)/source/rtl
fix-tests-faults:
	@mkdir -p $(FIX_BUILD)/fix_tests_frozen
	if FIX_TESTS_OUT=$(FIX_BUILD)/fix_tests_frozen scripts/fix_tests.sh rtl > $(FIX_BUILD)/fix_tests_frozen.log 2>&1; then \
	  cat $(FIX_BUILD)/fix_tests_frozen.log; echo "fix-tests-faults: the tests passed the frozen RTL"; exit 1; fi
	grep '^fix_tests: step_write: FAIL: blind, STEPS 0x0505 landing at +14 equals neither reference' $(FIX_BUILD)/fix_tests_frozen.log
	grep -q '^fix_tests: step_write FAIL (see' $(FIX_BUILD)/fix_tests_frozen.log
	grep '^fix_tests: reset_order: FAIL: delay 6, read at edge 1: ERROR' $(FIX_BUILD)/fix_tests_frozen.log
	grep -q '^fix_tests: reset_order FAIL (see' $(FIX_BUILD)/fix_tests_frozen.log
	@echo "fix-tests-faults: both tests fail on the frozen RTL by their own comparisons"

# Sign-off of the fix ECO, then its own checks, each run whatever the others gave
FIX_SIGNOFF_FLAGS ?=
FIX_OWN_CHECKS := fix-check fix-check-faults fix-hold-share fix-banned-cells fix-scan-shift fix-loops fix-xcheck \
  fix-tests fix-tests-faults own-faults
fix-signoff: fix-eco $(FIX_SYNTH) $(ECO_BUILD)/kit_eco.placements.tsv $(FIX_BUILD)/fix_eco.placements.tsv
	status=0; \
	signoff run signoff/qdm_slice_fix.toml -j 4 $(FIX_SIGNOFF_FLAGS) --out $(FIX_BUILD)/signoff || status=1; \
	for check in $(FIX_OWN_CHECKS); do \
	  echo "fix-signoff: running $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "fix-signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
