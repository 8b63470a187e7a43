# qdm_slice flow rules

FLOW_DESIGN := qdm_slice
FLOW_BUILD := build
FLOW_RESULTS := $(FLOW_BUILD)/$(FLOW_DESIGN)
FLOW_LOGS := $(FLOW_RESULTS)/logs
FLOW_STAMPS := $(FLOW_BUILD)/flow/stamps
FLOW_VIEWS := $(FLOW_BUILD)/flow/views
FLOW_SCRIPTS := flow/$(FLOW_DESIGN)
DESIGN_JSON ?= design.json
export DESIGN_JSON

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
SIGNOFF_CONFIG ?= $(firstword $(wildcard signoff/$(FLOW_DESIGN).toml) $(FLOW_BUILD)/flow/$(FLOW_DESIGN).toml)

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Inputs of each stage, hashed so that a stage reruns when their content changes, not their dates
FLOW_COMMON := $(FLOW_SCRIPTS)/setup.tcl flow/lib/util.tcl
FLOW_OPENROAD := $(FLOW_COMMON) flow/lib/openroad.tcl $(PLATFORM_VIEWS) $(FLOW_BUILD)/flow/dont_use.txt \
  $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_VIEWS)/$(SRAM).lib $(FLOW_VIEWS)/$(SRAM).second.lib
RTL_FILES = $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

INPUTS_dont_use := scripts/dont_use.tcl $(CELL_LIBERTY)
INPUTS_views := scripts/sram_views.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef
INPUTS_synth = $(FLOW_COMMON) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_BUILD)/flow/synth_keys.txt $(RTL_FILES) $(CELL_LIBERTY) \
  $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lib
INPUTS_floorplan := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_RESULTS)/1_synth.v
INPUTS_pins := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/pins.tcl scripts/pin_order.tcl $(FLOW_RESULTS)/2_1_floorplan.odb
INPUTS_power := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/power.tcl $(FLOW_RESULTS)/2_2_pins.odb
INPUTS_global := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/global.tcl flow/lib/clock.tcl flow/lib/sram_interface.tcl \
  constraints/$(FLOW_DESIGN).func.sdc $(FLOW_RESULTS)/2_floorplan.odb
INPUTS_place := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan.tcl \
  constraints/$(FLOW_DESIGN).func.sdc constraints/$(FLOW_DESIGN).shift.sdc $(FLOW_RESULTS)/3_1_global.odb

FLOW_TARGETS := flow-views synth floorplan place flow-early flow-clean \
  $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_RESULTS)/1_synth.v \
  $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_pins.odb $(FLOW_RESULTS)/2_floorplan.odb \
  $(FLOW_RESULTS)/3_1_global.odb $(FLOW_RESULTS)/3_place.odb
$(FLOW_TARGETS): SHELL := /bin/bash
$(FLOW_TARGETS): .SHELLFLAGS := -o pipefail -ec

.PHONY: flow-views synth floorplan place flow-early flow-clean flow-force
flow-force: ;

flow-views: $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef
synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Rewrite a stage's hash only when it differs, so that its date moves only then
# The new hash has a name of its own in each make, since the sign-offs' own checks run side by side.
$(FLOW_STAMPS)/%.md5: flow-force
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@new=$@.$$$$.new; md5sum $(INPUTS_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_STAMPS)/synth.md5: $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef $(FLOW_BUILD)/flow/synth_keys.txt

# Keys of design.json that synthesis reads, so that a change to the bench list leaves the layout alone
SYNTH_KEYS := import json, sys; design = json.load(open(sys.argv[1])); print(json.dumps({key: design.get(key) for key in ("top", "files", "inc", "defines")}, indent=1))
$(FLOW_BUILD)/flow/synth_keys.txt: flow-force
	@mkdir -p $(@D)
	@new=$@.$$$$.new; $(or $(PYTHON_EXE),python3) -c '$(SYNTH_KEYS)' $(DESIGN_JSON) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(FLOW_STAMPS)/floorplan.md5: $(FLOW_RESULTS)/1_synth.v $(FLOW_BUILD)/flow/dont_use.txt $(FLOW_VIEWS)/$(SRAM).lef
$(FLOW_STAMPS)/pins.md5: $(FLOW_RESULTS)/2_1_floorplan.odb
$(FLOW_STAMPS)/power.md5: $(FLOW_RESULTS)/2_2_pins.odb
$(FLOW_STAMPS)/global.md5: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_STAMPS)/place.md5: $(FLOW_RESULTS)/3_1_global.odb

# Kit views for the flow, written at build time
$(FLOW_BUILD)/flow/dont_use.txt: $(FLOW_STAMPS)/dont_use.md5
	DONT_USE_LIBERTY=$(CELL_LIBERTY) DONT_USE_OUTPUT=$@ $(OPENROAD) scripts/dont_use.tcl 2>&1 | tee $(FLOW_LOGS)/dont_use.log

$(FLOW_VIEWS)/$(SRAM).lef: $(FLOW_STAMPS)/views.md5
	tclsh scripts/sram_views.tcl $(SRAM) $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef $(FLOW_VIEWS)
$(FLOW_VIEWS)/$(SRAM).third.lib: $(FLOW_VIEWS)/$(SRAM).lef
	test -f $@ || tclsh scripts/sram_views.tcl $(SRAM) $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef $(FLOW_VIEWS)

# Stages
$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	$(YOSYS) -l $(FLOW_LOGS)/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log

$(FLOW_RESULTS)/2_2_pins.odb: $(FLOW_STAMPS)/pins.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/pins.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_pins.log

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/power.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/power.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_power.log

$(FLOW_RESULTS)/3_1_global.odb: $(FLOW_STAMPS)/global.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/global.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_global.log

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log

# Early sign-off of constraints and taps on the placed database
flow-early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_BUILD)/signoff_early -j 8

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_STAMPS) $(FLOW_VIEWS) $(FLOW_BUILD)/flow/dont_use.txt

# Clock tree, routing and finish
FLOW_BACKEND := flow/lib/reports.tcl
FLOW_TYPICAL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

INPUTS_cts := $(FLOW_OPENROAD) $(FLOW_BACKEND) flow/lib/clock.tcl $(FLOW_SCRIPTS)/cts.tcl \
  constraints/$(FLOW_DESIGN).func.sdc $(FLOW_RESULTS)/3_place.odb
INPUTS_grt := $(FLOW_OPENROAD) $(FLOW_BACKEND) $(FLOW_SCRIPTS)/grt.tcl constraints/$(FLOW_DESIGN).func.sdc \
  $(FLOW_RESULTS)/4_cts.odb
INPUTS_route := $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/route.tcl $(FLOW_RESULTS)/5_1_grt.odb
INPUTS_repair := $(FLOW_OPENROAD) $(FLOW_BACKEND) flow/lib/extract.tcl flow/lib/clock.tcl flow/lib/clock_repair.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/repair.sh \
  $(FLOW_SCRIPTS)/repair.tcl flow/lib/kept_wires.tcl flow/lib/route_access.tcl $(FLOW_SCRIPTS)/repair_report.tcl \
  constraints/$(FLOW_DESIGN).func.sdc $(FLOW_VIEWS)/$(SRAM).third.lib $(FLOW_TYPICAL_LIBERTY) \
  $(FLOW_RESULTS)/5_route.odb
INPUTS_finish := $(FLOW_OPENROAD) $(FLOW_BACKEND) flow/lib/extract.tcl flow/lib/stream_gds.py $(FLOW_SCRIPTS)/finish.tcl \
  constraints/$(FLOW_DESIGN).func.sdc $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(CELL_GDS) $(SRAM_GDS) \
  $(FLOW_RESULTS)/5_repair.odb

BACKEND_TARGETS := cts grt route repair finish signoff main-signoff own-faults hold-share banned-cells scan-shift \
  $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_repair.odb $(FLOW_RESULTS)/6_final.odb
$(BACKEND_TARGETS): SHELL := /bin/bash
$(BACKEND_TARGETS): .SHELLFLAGS := -o pipefail -ec

.PHONY: cts grt route repair finish signoff own-faults hold-share banned-cells scan-shift
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
repair: $(FLOW_RESULTS)/5_repair.odb
finish: $(FLOW_RESULTS)/6_final.odb

$(FLOW_STAMPS)/cts.md5: $(FLOW_RESULTS)/3_place.odb
$(FLOW_STAMPS)/grt.md5: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_STAMPS)/route.md5: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_STAMPS)/repair.md5: $(FLOW_RESULTS)/5_route.odb $(FLOW_VIEWS)/$(SRAM).third.lib
$(FLOW_STAMPS)/finish.md5: $(FLOW_RESULTS)/5_repair.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt.log

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_route.log

# The repair stage also saves, for each round N, 5_repair_N.odb
$(FLOW_RESULTS)/5_repair.odb: $(FLOW_STAMPS)/repair.md5
	$(FLOW_SCRIPTS)/repair.sh 2>&1 | tee $(FLOW_LOGS)/5_3_repair.log

# The finish stage also writes 6_final.gds, .def, .v and a SPEF for each corner, and saves the database last
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.md5
	$(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl 2>&1 | tee $(FLOW_LOGS)/6_final.log

# Own checks on the final layout
hold-share: $(FLOW_RESULTS)/6_final.odb
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD) scripts/check_hold_share.tcl

banned-cells: $(FLOW_RESULTS)/6_final.odb
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD) scripts/check_banned_cells.tcl

scan-shift: $(FLOW_RESULTS)/6_final.odb
	scripts/check_scan_shift.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/reports/scan_chains.txt

# Own checks fail on planted faults
FLOW_FAULTS := $(FLOW_BUILD)/backend/faults
own-faults: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(FLOW_FAULTS)
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_BAD_DIR=$(FLOW_FAULTS) $(OPENROAD) tests/cases/plant_layout_faults.tcl
	if CHECK_DB=$(FLOW_FAULTS)/hold_buffers.odb $(OPENROAD) scripts/check_hold_share.tcl > $(FLOW_FAULTS)/hold_share.log 2>&1; then \
	  echo "own-faults: the hold-share check passed planted hold buffers"; exit 1; fi
	grep 'hold_share: FAIL: hold buffers take' $(FLOW_FAULTS)/hold_share.log
	if CHECK_DB=$(FLOW_FAULTS)/banned_cell.odb $(OPENROAD) scripts/check_banned_cells.tcl > $(FLOW_FAULTS)/banned_cells.log 2>&1; then \
	  echo "own-faults: the banned-cell check passed a planted delay gate"; exit 1; fi
	grep 'banned_cells: FAIL: 1 instances' $(FLOW_FAULTS)/banned_cells.log
	python3 tests/cases/plant_scan_break.py $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/reports/scan_chains.txt $(FLOW_FAULTS)/6_final.v
	if SCAN_SHIFT_OUT=$(FLOW_FAULTS)/scan_shift scripts/check_scan_shift.sh $(FLOW_FAULTS)/6_final.v \
	    $(FLOW_RESULTS)/reports/scan_chains.txt > $(FLOW_FAULTS)/scan_shift.log 2>&1; then \
	  echo "own-faults: the scan shift simulation passed a broken chain"; exit 1; fi
	grep 'scan_shift: FAIL, 1 chains' $(FLOW_FAULTS)/scan_shift.log
	@echo "own-faults: every own check fails on its planted fault"

# Sign-off of the database handed over, the RTL fix ECO's (eco/fix.mk): the command in full, then its own checks
# whatever the command gave. The frozen database and the kit-update ECO are built on the way. Their own sign-offs
# of release 1.0 stay as make main-signoff and make eco-signoff. A sign-off of this block holds up to 20 GB, so
# no two run side by side. Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the
# main figures.
OWN_CHECKS := xcheck loops check-floorplan hold-share banned-cells scan-shift own-faults
SIGNOFF_FLAGS ?=
signoff: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory FIX_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" fix-signoff

.PHONY: main-signoff
main-signoff: $(FLOW_RESULTS)/6_final.odb
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(FLOW_BUILD)/signoff/$(FLOW_DESIGN) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "main-signoff: running $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "main-signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
