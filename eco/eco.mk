# Kit update and its ECO on the frozen database

FLOW_BUILD ?= build
FLOW_RESULTS ?= $(FLOW_BUILD)/qdm_slice
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_UPDATE := $(FLOW_BUILD)/kit_update
KIT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_INPUTS := scripts/kit_update.py $(KIT_RULES).min.calibre $(KIT_RULES).nom.calibre $(KIT_RULES).max.calibre \
  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)

ECO_TARGETS := kit-update kit-update-faults kit-cost eco eco-check eco-check-faults eco-signoff eco-hold-share eco-banned-cells \
  $(KIT_UPDATE)/kit_update.txt
$(ECO_TARGETS): SHELL := /bin/bash
$(ECO_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: kit-update kit-update-faults kit-cost eco eco-check eco-check-faults eco-signoff eco-hold-share eco-banned-cells eco-scan-shift

# Kit update views, written from the installed kit
INPUTS_kit_update = $(KIT_INPUTS)
kit-update: $(KIT_UPDATE)/kit_update.txt
$(KIT_UPDATE)/kit_update.txt: $(FLOW_STAMPS)/kit_update.md5
	$(PYTHON) scripts/kit_update.py --out $(KIT_UPDATE)

# The update script stops on each planted bad input
KIT_BAD := tests/cases/kit_update
kit-update-faults:
	@mkdir -p $(KIT_UPDATE)/faults
	@for case in "liberty:--liberty $(KIT_BAD)/no_2111.lib:no cell of the a2111oi function" \
	    "layer-rc:--layer-rc $(KIT_BAD)/no_met2_rc.tcl:no set_layer_rc capacitance for met2" \
	    "rules:--rules $(KIT_BAD)/no_met3.max.calibre $(KIT_RULES).nom.calibre $(KIT_RULES).min.calibre:no capacitance rows for met3"; do \
	  IFS=: read -r name options message <<< "$$case"; \
	  echo "kit-update-faults: $$name"; \
	  if $(PYTHON) scripts/kit_update.py --out $(KIT_UPDATE)/faults/$$name $$options > $(KIT_UPDATE)/faults/$$name.log 2>&1; then \
	    echo "kit-update-faults: the update passed the bad $$name input"; exit 1; fi; \
	  grep -F "$$message" $(KIT_UPDATE)/faults/$$name.log || { echo "kit-update-faults: no '$$message' for $$name"; exit 1; }; \
	done
	@echo "kit-update-faults: the update stops on every planted bad input"

# Frozen database and its synthesized netlist, copied once so that a later run of the main flow leaves them alone
ECO_BUILD := $(FLOW_BUILD)/qdm_slice_eco
ECO_FROZEN := $(ECO_BUILD)/frozen.odb
ECO_SOURCE ?= $(FLOW_RESULTS)
$(ECO_FROZEN): SOURCE := $(ECO_SOURCE)/6_final.odb
$(ECO_BUILD)/frozen_synth.v: SOURCE := $(ECO_SOURCE)/1_synth.v
$(ECO_FROZEN) $(ECO_BUILD)/frozen_synth.v:
	@mkdir -p $(@D)
	@test -f $(SOURCE) || { echo "eco: no frozen $(SOURCE)"; exit 1; }
	cp -p $(SOURCE) $@.tmp
	mv $@.tmp $@

# Parasitics and timing of one database, one session for each corner and for each mode at that corner
# Each corner reruns when the content of its inputs changes: the database, the rules, the scripts and the
# constraints, hashed into a stamp named after the set (the fifth argument).
ECO_RC_ss_100C_1v60 := max
ECO_RC_tt_025C_1v80 := nom
ECO_RC_ff_n40C_1v95 := min
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_MODES := func shift
KIT_UPDATED_RULES := $(KIT_UPDATE)/rules.openrcx.sky130A
eco_summaries = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(1)/$(mode)_$(corner).txt))
ECO_TIMING_SCRIPTS := eco/parasitics.tcl eco/corner_timing.tcl constraints/qdm_slice.func.sdc constraints/qdm_slice.shift.sdc

define ECO_TIMING_SET
$(foreach corner,$(ECO_CORNERS),$(eval INPUTS_$(5)_$(corner) = $(ECO_TIMING_SCRIPTS) $(2) $(3).$(ECO_RC_$(corner)).calibre $(4)))
$(foreach corner,$(ECO_CORNERS),$(FLOW_STAMPS)/$(5)_$(corner).md5): $(2) $(4)
$(1)/%.spef: $(FLOW_STAMPS)/$(5)_%.md5
	@mkdir -p $$(@D)
	RC_DATABASE=$(2) RC_RULES=$(3).$$(ECO_RC_$$*).calibre RC_SPEF=$$@ $$(OPENROAD) eco/parasitics.tcl > $$(@:.spef=.log) 2>&1
	for mode in $(ECO_MODES); do \
	  TIMING_DATABASE=$(2) TIMING_SPEF=$$@ TIMING_CORNER=$$* TIMING_MODE=$$$$mode TIMING_OUT=$(1)/$$$${mode}_$$*.txt \
	    $$(OPENROAD) eco/corner_timing.tcl > $(1)/$$$${mode}_$$*.log 2>&1; \
	done
$(1)/func_%.txt $(1)/shift_%.txt: $(1)/%.spef
	@test -f $$@ || { echo "eco: $$@ was not written"; exit 1; }
.SECONDARY: $(foreach corner,$(ECO_CORNERS),$(1)/$(corner).spef)
endef

# Cost of the update on the frozen database, with the kit's and the updated rules
KIT_COST := $(KIT_UPDATE)/cost
$(eval $(call ECO_TIMING_SET,$(KIT_COST)/kit,$(ECO_FROZEN),$(KIT_RULES),,eco_rc_cost_kit))
$(eval $(call ECO_TIMING_SET,$(KIT_COST)/update,$(ECO_FROZEN),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,eco_rc_cost_update))
kit-cost: $(call eco_summaries,$(KIT_COST)/kit) $(call eco_summaries,$(KIT_COST)/update)
	$(PYTHON) eco/cost_table.py $(KIT_COST)/kit $(KIT_COST)/update | tee $(KIT_COST)/cost.txt

# ECO on the frozen database in two rounds: round 2 repairs round 1's database on its own extraction with the updated
# rules. Each round starts again while its detailed route meets pins without access point (DRT-1231).
ECO_DB := $(ECO_BUILD)/kit_eco.odb
ECO_ROUND_1 := $(ECO_BUILD)/kit_eco_1.odb
ECO_ANTENNA_ROUNDS ?= 2
ECO_SCRIPTS := eco/kit_eco.tcl flow/lib/eco_round.tcl flow/lib/route_access.tcl flow/lib/kept_wires.tcl flow/lib/openroad.tcl \
  $(FLOW_COMMON) \
  $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_VIEWS)/$(SRAM).lib $(FLOW_VIEWS)/$(SRAM).second.lib $(FLOW_BUILD)/flow/dont_use.txt \
  $(KIT_UPDATE)/kit_update.txt $(KIT_UPDATE)/dont_use.txt $(KIT_UPDATE)/setRC.tcl
define eco_round
	rm -f $(ECO_BUILD)/reports/round_$(1)/access.txt
	for attempt in 1 2 3 4; do \
	  rm -f $(ECO_BUILD)/reports/round_$(1)/status.txt; \
	  ECO_ROUND=$(1) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(OPENROAD) eco/kit_eco.tcl 2>&1 | tee $(ECO_BUILD)/kit_eco_round_$(1).log; \
	  test "$${PIPESTATUS[0]}" = 0 || exit 1; \
	  grep -qx access $(ECO_BUILD)/reports/round_$(1)/status.txt 2>/dev/null || exit 0; \
	  echo "eco: round $(1), attempt $$attempt met pins without access point, starting again"; \
	done; exit 1
endef
INPUTS_eco_round_1 = $(ECO_SCRIPTS) $(ECO_FROZEN) $(foreach corner,$(ECO_CORNERS),$(KIT_COST)/update/$(corner).spef)
$(FLOW_STAMPS)/eco_round_1.md5: $(KIT_UPDATE)/kit_update.txt $(ECO_FROZEN) $(foreach corner,$(ECO_CORNERS),$(KIT_COST)/update/$(corner).spef)
$(ECO_ROUND_1): $(FLOW_STAMPS)/eco_round_1.md5
	$(call eco_round,1)
$(eval $(call ECO_TIMING_SET,$(ECO_BUILD)/round_1,$(ECO_ROUND_1),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,eco_rc_round_1))
INPUTS_eco_round_2 = $(ECO_SCRIPTS) $(ECO_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/round_1/$(corner).spef)
$(FLOW_STAMPS)/eco_round_2.md5: $(KIT_UPDATE)/kit_update.txt $(ECO_ROUND_1) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/round_1/$(corner).spef)
$(ECO_DB): $(FLOW_STAMPS)/eco_round_2.md5
	$(call eco_round,2)
$(eval $(call ECO_TIMING_SET,$(ECO_BUILD)/timing,$(ECO_DB),$(KIT_UPDATED_RULES),$(KIT_UPDATE)/kit_update.txt,eco_rc_final))
eco: $(call eco_summaries,$(ECO_BUILD)/timing) $(call eco_summaries,$(ECO_BUILD)/round_1) $(call eco_summaries,$(KIT_COST)/update)
	$(PYTHON) eco/cost_table.py $(KIT_COST)/update $(ECO_BUILD)/round_1 | tee $(ECO_BUILD)/timing_round_1.txt
	$(PYTHON) eco/cost_table.py $(KIT_COST)/update $(ECO_BUILD)/timing | tee $(ECO_BUILD)/timing.txt

# Own targets of an ECO against its start: no banned instance, every macro where it was, 95% of the start's standard
# cells where they were; and the same targets on a planted copy of the ECO's placements, where each must fail.
# Arguments: target name, the start's and the ECO's placements, the folder for the planted copy.
define placement_targets
$(1): $(2) $(3)
	$$(PYTHON) eco/check_kept.py $$^ --banned $$(KIT_UPDATE)/dont_use.txt
$(1)-faults: $(2) $(3)
	@mkdir -p $(4)
	$$(PYTHON) tests/cases/plant_eco_moves.py $(3) $(4)/$$(notdir $(3))
	if $$(PYTHON) eco/check_kept.py $(2) $(4)/$$(notdir $(3)) --banned $$(KIT_UPDATE)/dont_use.txt > $(4)/check_kept.log 2>&1; then \
	  echo "$(1)-faults: the placement targets passed planted faults"; exit 1; fi
	grep 'check_kept: FAIL: 1 instances of banned cells' $(4)/check_kept.log
	grep 'check_kept: FAIL: 1 macros moved' $(4)/check_kept.log
	grep 'check_kept: FAIL: .* below 95.0%' $(4)/check_kept.log
	@echo "$(1)-faults: the placement targets fail on every planted fault"
endef
$(ECO_BUILD)/%.placements.tsv: $(ECO_BUILD)/%.odb eco/placements.tcl
	PLACEMENTS_DATABASE=$< PLACEMENTS_OUT=$@ $(OPENROAD) eco/placements.tcl
$(eval $(call placement_targets,eco-check,$(ECO_BUILD)/frozen.placements.tsv,$(ECO_BUILD)/kit_eco.placements.tsv,$(ECO_BUILD)/faults))

# Hold-buffer share and banned cells on the ECO database, by the checks of the main flow
eco-hold-share: $(ECO_DB)
	CHECK_DB=$(ECO_DB) $(OPENROAD) scripts/check_hold_share.tcl
eco-banned-cells: $(ECO_DB)
	CHECK_DB=$(ECO_DB) $(OPENROAD) scripts/check_banned_cells.tcl

# Sign-off of the ECO, then its own checks, each run whatever the others gave
ECO_SIGNOFF_FLAGS ?=
eco-signoff: eco $(ECO_BUILD)/frozen_synth.v $(ECO_BUILD)/frozen.placements.tsv $(ECO_BUILD)/kit_eco.placements.tsv
	status=0; \
	signoff run signoff/qdm_slice_eco.toml -j 4 $(ECO_SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff || status=1; \
	for check in kit-update-faults eco-check eco-check-faults eco-hold-share eco-banned-cells eco-scan-shift; do \
	  echo "eco-signoff: running $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "eco-signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Scan shift through every chain on the ECO's netlist, with the frozen run's chain report (the ECO adds no flop)
eco-scan-shift: $(ECO_DB)
	SCAN_SHIFT_OUT=$(ECO_BUILD)/scan_shift scripts/check_scan_shift.sh $(ECO_BUILD)/kit_eco.v $(FLOW_RESULTS)/reports/scan_chains.txt
