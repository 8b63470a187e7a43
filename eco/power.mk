# Power ECO on the handed-over database: state store clock gating

POWER_BUILD := $(FLOW_BUILD)/qdm_slice_power
POWER_PATCH := eco/state_store_gating.patch
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_SYNTH := $(POWER_BUILD)/1_synth.v
POWER_ROUND_1 := $(POWER_BUILD)/power_eco_1.odb
POWER_DB := $(POWER_BUILD)/power_eco.odb
POWER_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_DESIGN))

POWER_TARGETS := power-rtl power-synth power-eco power-check power-check-faults power-signoff power-hold-share \
  power-banned-cells power-scan-shift power-loops $(POWER_DESIGN) $(POWER_SYNTH) $(POWER_ROUND_1) $(POWER_DB)
$(POWER_TARGETS): SHELL := /bin/bash
$(POWER_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: power-rtl power-synth power-eco power-check power-check-faults power-signoff power-hold-share \
  power-banned-cells power-scan-shift power-loops

# Patched copy of the frozen RTL, with its own design description
INPUTS_power_rtl = eco/patch_rtl.py $(POWER_PATCH) $(DESIGN_JSON) $(RTL_FILES)
power-rtl: $(POWER_DESIGN)
$(POWER_DESIGN): $(FLOW_STAMPS)/power_rtl.md5
	$(PYTHON) eco/patch_rtl.py --design $(DESIGN_JSON) --patch $(POWER_PATCH) --out $(POWER_BUILD)

# Synthesis of the patched copy by the flow's script, for sign-off's equivalence and gate simulation
INPUTS_power_synth = $(FLOW_COMMON) $(FLOW_SCRIPTS)/synth.tcl $(POWER_DESIGN) $(POWER_RTL) $(CELL_LIBERTY) \
  $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lib
$(FLOW_STAMPS)/power_synth.md5: $(POWER_DESIGN) $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef
power-synth: $(POWER_SYNTH)
$(POWER_SYNTH): $(FLOW_STAMPS)/power_synth.md5
	@mkdir -p $(POWER_BUILD)/logs
	DESIGN_JSON=$(POWER_DESIGN) SYNTH_RESULTS=$(POWER_BUILD) $(YOSYS) -l $(POWER_BUILD)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl

# ECO in two rounds on the kit-update ECO's database: round 1 gates the macro clocks and repairs on that database's
# extraction, round 2 repairs round 1's database on its own extraction. Each round starts again while its detailed
# route meets pins without access point (DRT-1231).
POWER_SCRIPTS := eco/power_eco.tcl flow/lib/eco_round.tcl flow/lib/route_access.tcl flow/lib/kept_wires.tcl flow/lib/openroad.tcl \
  $(FLOW_COMMON) \
  $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_VIEWS)/$(SRAM).lib $(FLOW_VIEWS)/$(SRAM).second.lib $(FLOW_BUILD)/flow/dont_use.txt \
  $(KIT_UPDATE)/kit_update.txt $(KIT_UPDATE)/dont_use.txt $(KIT_UPDATE)/setRC.tcl $(FLOW_RESULTS)/reports/scan_chains.txt
define power_round
	rm -f $(POWER_BUILD)/reports/round_$(1)/access.txt
	for attempt in 1 2 3 4; do \
	  rm -f $(POWER_BUILD)/reports/round_$(1)/status.txt; \
	  ECO_ROUND=$(1) $(OPENROAD) eco/power_eco.tcl 2>&1 | tee $(POWER_BUILD)/power_eco_round_$(1).log; \
	  test "$${PIPESTATUS[0]}" = 0 || exit 1; \
	  grep -qx access $(POWER_BUILD)/reports/round_$(1)/status.txt 2>/dev/null || exit 0; \
	  echo "power-eco: round $(1), attempt $$attempt met pins without access point, starting again"; \
	done; exit 1
endef
INPUTS_power_round_1 = $(POWER_SCRIPTS) $(ECO_DB) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/timing/$(corner).spef)
$(FLOW_STAMPS)/power_round_1.md5: $(KIT_UPDATE)/kit_update.txt $(ECO_DB) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/timing/$(corner).spef)
$(POWER_ROUND_1): $(FLOW_STAMPS)/power_round_1.md5
	@mkdir -p $(POWER_BUILD)
	$(call power_round,1)
$(eval $(call ECO_TIMING_SET,$(POWER_BUILD)/round_1,$(POWER_ROUND_1),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,power_rc_round_1))
INPUTS_power_round_2 = $(POWER_SCRIPTS) $(POWER_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(POWER_BUILD)/round_1/$(corner).spef)
$(FLOW_STAMPS)/power_round_2.md5: $(KIT_UPDATE)/kit_update.txt $(POWER_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(POWER_BUILD)/round_1/$(corner).spef)
$(POWER_DB): $(FLOW_STAMPS)/power_round_2.md5
	$(call power_round,2)
$(eval $(call ECO_TIMING_SET,$(POWER_BUILD)/timing,$(POWER_DB),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,power_rc_final))

# Gating check of the sixteen port gates on the final extraction, at ss
POWER_GATING := $(POWER_BUILD)/timing/gating_ss_100C_1v60.txt
INPUTS_power_gating = eco/gating_check.tcl constraints/qdm_slice.func.sdc $(POWER_DB) $(POWER_BUILD)/timing/ss_100C_1v60.spef
$(FLOW_STAMPS)/power_gating.md5: $(POWER_DB) $(POWER_BUILD)/timing/ss_100C_1v60.spef
$(POWER_GATING): $(FLOW_STAMPS)/power_gating.md5
	GATING_DATABASE=$(POWER_DB) GATING_SPEF=$(POWER_BUILD)/timing/ss_100C_1v60.spef GATING_CORNER=ss_100C_1v60 \
	  GATING_OUT=$@ $(OPENROAD) eco/gating_check.tcl > $(@:.txt=.log) 2>&1

power-eco: $(call eco_summaries,$(POWER_BUILD)/timing) $(call eco_summaries,$(POWER_BUILD)/round_1) $(call eco_summaries,$(ECO_BUILD)/timing) \
  $(POWER_GATING)
	$(PYTHON) eco/cost_table.py $(ECO_BUILD)/timing $(POWER_BUILD)/round_1 | tee $(POWER_BUILD)/timing_round_1.txt
	$(PYTHON) eco/cost_table.py $(ECO_BUILD)/timing $(POWER_BUILD)/timing | tee $(POWER_BUILD)/timing.txt
	cat $(POWER_GATING)

# Own targets against the handed-over database, and their planted faults
$(POWER_BUILD)/%.placements.tsv: $(POWER_BUILD)/%.odb eco/placements.tcl
	PLACEMENTS_DATABASE=$< PLACEMENTS_OUT=$@ $(OPENROAD) eco/placements.tcl
$(eval $(call placement_targets,power-check,$(ECO_BUILD)/kit_eco.placements.tsv,$(POWER_BUILD)/power_eco.placements.tsv,$(POWER_BUILD)/faults))

# Hold-buffer share and banned cells on the power ECO's database, by the checks of the main flow
power-hold-share: $(POWER_DB)
	CHECK_DB=$(POWER_DB) $(OPENROAD) scripts/check_hold_share.tcl
power-banned-cells: $(POWER_DB)
	CHECK_DB=$(POWER_DB) $(OPENROAD) scripts/check_banned_cells.tcl

# Scan shift through every chain of the new netlist, with the chain report that round 1 writes (one flop added)
power-scan-shift: $(POWER_DB)
	SCAN_SHIFT_OUT=$(POWER_BUILD)/scan_shift scripts/check_scan_shift.sh $(POWER_BUILD)/power_eco.v $(POWER_BUILD)/reports/scan_chains.txt

# Restore and carrier loop latencies of the patched RTL
power-loops: $(POWER_DESIGN)
	LOOPS_OUT=$(POWER_BUILD)/measure_loops scripts/measure_loops.sh $(POWER_BUILD)/source/rtl

# Sign-off of the power ECO, then its own checks, each run whatever the others gave
POWER_SIGNOFF_FLAGS ?=
POWER_OWN_CHECKS := power-check power-check-faults power-hold-share power-banned-cells power-scan-shift power-loops \
  gating-bench gating-bench-faults
power-signoff: power-eco $(POWER_SYNTH) $(ECO_BUILD)/kit_eco.placements.tsv $(POWER_BUILD)/power_eco.placements.tsv
	status=0; \
	signoff run signoff/qdm_slice_power.toml -j 4 $(POWER_SIGNOFF_FLAGS) --out $(POWER_BUILD)/signoff || status=1; \
	for check in $(POWER_OWN_CHECKS); do \
	  echo "power-signoff: running $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "power-signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Signal routes of the handed-over and the power ECO databases compared net by net, on the DEF files that
# sign-off's frozen check writes (run power-signoff first): which nets the ECO added or reconnected, which kept
# their pins but were routed again, and how far those lie from the ECO's own nets
POWER_ROUTES := $(POWER_BUILD)/signoff/frozen
power-route-compare:
	python3 scripts/compare_routes.py $(POWER_ROUTES)/start.def $(POWER_ROUTES)/final.def | tee $(POWER_BUILD)/route_compare.txt

# The comparison on a small written case, and its stop on a DEF cut inside the NETS section
route-compare-test:
	@mkdir -p build/ci
	python3 scripts/compare_routes.py tests/cases/routes/start.def tests/cases/routes/final.def | tee build/ci/route_compare.txt
	grep -qx 'kept 1, removed 0, added 1, reconnected 1, rerouted with the same pins 1' build/ci/route_compare.txt
	grep -q '<=20: 1,' build/ci/route_compare.txt
	if python3 scripts/compare_routes.py tests/cases/routes/start.def tests/cases/routes/broken.def; then \
	  echo "route-compare-test: the comparison read a DEF cut inside its NETS section"; exit 1; fi
	@echo "route-compare-test: pass"
.PHONY: power-route-compare route-compare-test
