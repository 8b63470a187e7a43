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

ECO_TARGETS := kit-update kit-update-faults kit-cost eco eco-signoff $(KIT_UPDATE)/kit_update.txt
$(ECO_TARGETS): SHELL := /bin/bash
$(ECO_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: kit-update kit-update-faults kit-cost eco eco-signoff

# Kit update views, written from the installed kit
kit-update: $(KIT_UPDATE)/kit_update.txt
$(KIT_UPDATE)/kit_update.txt: $(KIT_INPUTS)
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

# Cost of the update on the frozen database: parasitics with the kit's and the updated rules, then timing
COST := $(KIT_UPDATE)/cost
COST_DB ?= $(FLOW_RESULTS)/6_final.odb
RC_OF_ss_100C_1v60 := max
RC_OF_tt_025C_1v80 := nom
RC_OF_ff_n40C_1v95 := min
COST_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
COST_MODES := func shift
COST_SUMMARIES := $(foreach rules,kit update,$(foreach mode,$(COST_MODES),$(foreach corner,$(COST_CORNERS),$(COST)/$(rules)/$(mode)_$(corner).txt)))

$(COST)/kit/%.spef: eco/parasitics.tcl
	@mkdir -p $(@D)
	RC_DATABASE=$(COST_DB) RC_RULES=$(KIT_RULES).$(RC_OF_$*).calibre RC_SPEF=$@ $(OPENROAD) eco/parasitics.tcl > $(@:.spef=.log) 2>&1
$(COST)/update/%.spef: eco/parasitics.tcl $(KIT_UPDATE)/kit_update.txt
	@mkdir -p $(@D)
	RC_DATABASE=$(COST_DB) RC_RULES=$(KIT_UPDATE)/rules.openrcx.sky130A.$(RC_OF_$*).calibre RC_SPEF=$@ $(OPENROAD) eco/parasitics.tcl > $(@:.spef=.log) 2>&1

# Time one mode at one corner on its parasitics
define COST_TIMING
$(COST)/%/$(1)_$(2).txt: eco/corner_timing.tcl $(COST)/%/$(2).spef
	TIMING_DATABASE=$(COST_DB) TIMING_SPEF=$$(word 2,$$^) TIMING_CORNER=$(2) TIMING_MODE=$(1) TIMING_OUT=$$@ \
	  $(OPENROAD) eco/corner_timing.tcl > $$(@:.txt=.log) 2>&1
endef
$(foreach mode,$(COST_MODES),$(foreach corner,$(COST_CORNERS),$(eval $(call COST_TIMING,$(mode),$(corner)))))
.SECONDARY: $(foreach rules,kit update,$(foreach corner,$(COST_CORNERS),$(COST)/$(rules)/$(corner).spef))

kit-cost: $(COST_SUMMARIES)
	$(PYTHON) eco/cost_table.py $(COST) | tee $(COST)/cost.txt
