# qdm_slice hand-off views and pin orders

# The signed database, and the run that made it: give HANDOFF_RUN anew with each new database
HANDOFF_RUN ?= g3
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v

# The kit-update ECO database and its extraction rules
ECO_RESULTS ?= $(FLOW_BUILD)/qdm_slice_eco
ECO_ODB ?= $(ECO_RESULTS)/kit_eco.odb
ECO_GDS ?= $(ECO_RESULTS)/kit_eco.gds
ECO_NETLIST ?= $(ECO_RESULTS)/kit_eco.v
ECO_RULES ?= $(FLOW_BUILD)/kit_update/rules.openrcx.sky130A

# The power ECO database, under the same rules
POWER_RESULTS ?= $(FLOW_BUILD)/qdm_slice_power
POWER_ODB ?= $(POWER_RESULTS)/power_eco.odb
POWER_GDS ?= $(POWER_RESULTS)/power_eco.gds
POWER_NETLIST ?= $(POWER_RESULTS)/power_eco.v

# The RTL fix ECO database, the one handed over, under the same rules
FIX_RESULTS ?= $(FLOW_BUILD)/qdm_slice_fix
FIX_ODB ?= $(FIX_RESULTS)/fix_eco.odb
FIX_GDS ?= $(FIX_RESULTS)/fix_eco.gds
FIX_NETLIST ?= $(FIX_RESULTS)/fix_eco.v

VIEWS_KIT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_DIR := $(FLOW_BUILD)/views
HANDOFF_DIR := $(FLOW_BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
VIEWS_SCRIPT := scripts/write_views.tcl

.PHONY: pin-orders views views-main views-eco views-power views-fix clock-insertion views-timing views-timing-main

# Pin orders of the west and east edges, written into doc/
pin-orders:
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_SDC=constraints/$(FLOW_DESIGN).func.sdc \
	  PINS_OUT=doc PINS_WORK=$(HANDOFF_DIR)/pins $(OPENROAD) scripts/pin_orders.tcl 2>&1 | tee $(HANDOFF_DIR)/pin_orders.log
	@echo "pin-orders: written; git diff --exit-code -- doc/pins_resampler.rst doc/pins_fec.rst tells whether they were current"

# Inputs are named by their absolute paths, so that no flow stage reruns to make them.
# A missing input stops its view set with a message, and nothing is skipped.
define missing_input
$(1):
	@echo "views: $(1) is missing; $(2)"; exit 1
endef

# One view set: name, database, GDS, netlist, prefix of the extraction rules
define view_set
$(1)_DIR := $(VIEWS_DIR)/$(1)
$(1)_WORK := $(HANDOFF_DIR)/$(1)
$(1)_INPUTS := $(abspath $(2) $(3) $(4))
$(1)_SPEFS := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(1)_$$(corner).spef)
$(1)_LIBS := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(1)_$$(corner).lib $$($(1)_DIR)/$(1)_shift_$$(corner).lib)
$(1)_SDCS := $$(foreach mode,$(VIEW_MODES),$$($(1)_DIR)/$(1).$$(mode).sdc)
$(1)_VIEWS := $$($(1)_DIR)/$(1).gds $$($(1)_DIR)/$(1).v $$($(1)_DIR)/$(1).lef $$($(1)_SPEFS) $$($(1)_LIBS) $$($(1)_SDCS)

$$(foreach input,$$($(1)_INPUTS),$$(eval $$(call missing_input,$$(input),$(5))))

$$($(1)_DIR)/$(1).gds: $(abspath $(3))
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$$($(1)_DIR)/$(1).v: $(abspath $(4))
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$$($(1)_DIR)/$(1).lef: $(abspath $(2)) $(VIEWS_SCRIPT)
	@mkdir -p $$(@D) $$($(1)_WORK)
	VIEW_STEP=lef VIEW_ODB=$(2) VIEW_LEF=$$@ $(OPENROAD) $(VIEWS_SCRIPT) 2>&1 | tee $$($(1)_WORK)/lef.log

$$($(1)_DIR)/$(1)_%.spef: $(abspath $(2)) $(VIEWS_SCRIPT)
	@mkdir -p $$(@D) $$($(1)_WORK)
	test -f $(6).$$(RC_$$*).calibre || { echo "views: no extraction rules $(6).$$(RC_$$*).calibre for $$*"; exit 1; }
	VIEW_STEP=extract VIEW_ODB=$(2) VIEW_RULES=$(6).$$(RC_$$*).calibre VIEW_SPEF=$$@ \
	  $(OPENROAD) $(VIEWS_SCRIPT) 2>&1 | tee $$($(1)_WORK)/extract_$$*.log

$$($(1)_DIR)/$(1).%.sdc: $(abspath $(2)) $$($(1)_SPEFS) constraints/$(FLOW_DESIGN).%.sdc $(VIEWS_SCRIPT)
	VIEW_STEP=sdc VIEW_ODB=$(2) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEFS="$$($(1)_SPEFS)" \
	  VIEW_SOURCE_SDC=constraints/$(FLOW_DESIGN).$$*.sdc VIEW_SDC=$$@ VIEW_MODEL_SDC=$$($(1)_WORK)/$(1).$$*.model.sdc \
	  $(OPENROAD) $(VIEWS_SCRIPT) 2>&1 | tee $$($(1)_WORK)/sdc_$$*.log

# Timing models, functional mode under the plain name and shift mode beside it
$$($(1)_DIR)/$(1)_%.lib: $$($(1)_DIR)/$(1)_%.spef $$($(1)_DIR)/$(1).func.sdc $(VIEWS_SCRIPT)
	VIEW_STEP=model VIEW_ODB=$(2) VIEW_CORNER=$$* VIEW_SPEF=$$< VIEW_MODEL_SDC=$$($(1)_WORK)/$(1).func.model.sdc \
	  VIEW_LIB=$$@ $(OPENROAD) $(VIEWS_SCRIPT) 2>&1 | tee $$($(1)_WORK)/model_$$*.log

$$($(1)_DIR)/$(1)_shift_%.lib: $$($(1)_DIR)/$(1)_%.spef $$($(1)_DIR)/$(1).shift.sdc $(VIEWS_SCRIPT)
	VIEW_STEP=model VIEW_ODB=$(2) VIEW_CORNER=$$* VIEW_SPEF=$$< VIEW_MODEL_SDC=$$($(1)_WORK)/$(1).shift.model.sdc \
	  VIEW_LIB=$$@ $(OPENROAD) $(VIEWS_SCRIPT) 2>&1 | tee $$($(1)_WORK)/model_shift_$$*.log
endef

$(eval $(call view_set,qdm_slice,$(HANDOFF_ODB),$(HANDOFF_GDS),$(HANDOFF_NETLIST),the signed database comes from make finish,$(VIEWS_KIT_RULES)))
$(eval $(call view_set,qdm_slice_eco,$(ECO_ODB),$(ECO_GDS),$(ECO_NETLIST),the kit-update ECO has not written it (set ECO_ODB ECO_GDS ECO_NETLIST to its files),$(ECO_RULES)))
$(eval $(call view_set,qdm_slice_power,$(POWER_ODB),$(POWER_GDS),$(POWER_NETLIST),the power ECO has not written it (make power-eco),$(ECO_RULES)))
$(eval $(call view_set,qdm_slice_fix,$(FIX_ODB),$(FIX_GDS),$(FIX_NETLIST),the RTL fix ECO has not written it (make fix-eco),$(ECO_RULES)))
VIEW_SETS := qdm_slice qdm_slice_eco qdm_slice_fix

# The main set is built first; each ECO's set then stops with a message while its database is missing
views: views-main views-eco views-fix
views-main: $(qdm_slice_VIEWS)
views-eco: $(qdm_slice_eco_INPUTS) $(qdm_slice_eco_VIEWS)
views-power: $(qdm_slice_power_INPUTS) $(qdm_slice_power_VIEWS)
views-fix: $(qdm_slice_fix_INPUTS) $(qdm_slice_fix_VIEWS)

# Clock insertion delay of each database at each corner, on its own views' parasitics
clock-insertion: $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(set)/insertion_$(corner).txt))

define clock_insertion_rule
$(HANDOFF_DIR)/$(1)/insertion_%.txt: $(VIEWS_DIR)/$(1)/$(1)_%.spef scripts/clock_insertion.tcl
	@mkdir -p $$(@D)
	HANDOFF_ODB=$(2) HANDOFF_SPEF=$$< HANDOFF_CORNER=$$* HANDOFF_SDC=constraints/$(FLOW_DESIGN).func.sdc \
	  INSERTION_REPORT=$$@ $(OPENROAD) scripts/clock_insertion.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/insertion_$$*.log
endef
$(eval $(call clock_insertion_rule,qdm_slice,$(HANDOFF_ODB)))
$(eval $(call clock_insertion_rule,qdm_slice_eco,$(ECO_ODB)))
$(eval $(call clock_insertion_rule,qdm_slice_power,$(POWER_ODB)))
$(eval $(call clock_insertion_rule,qdm_slice_fix,$(FIX_ODB)))

# Worst setup and hold of each view set, read from the views alone, one corner a session
views-timing: $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(set)/views_timing_$(corner).txt))
views-timing-main: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/qdm_slice/views_timing_$(corner).txt)

define views_timing_rule
$(HANDOFF_DIR)/$(1)/views_timing_%.txt: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_%.spef $(VIEWS_DIR)/$(1)/$(1).func.sdc scripts/views_timing.tcl
	@mkdir -p $$(@D)
	VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$$*.spef VIEWS_SDC=$(VIEWS_DIR)/$(1)/$(1).func.sdc \
	  VIEWS_CORNER=$$* VIEWS_REPORT=$$@ sta -no_init -no_splash -threads 1 -exit scripts/views_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/views_timing_$$*.log
endef
$(foreach set,$(VIEW_SETS),$(eval $(call views_timing_rule,$(set))))

# Slew at the SRAM address and mask pins of the handed-over views, against the kit's own SRAM view
.PHONY: sram-pin-slew
sram-pin-slew: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/qdm_slice_fix/sram_pin_slew_$(corner).txt)
$(HANDOFF_DIR)/qdm_slice_fix/sram_pin_slew_%.txt: $(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix.v $(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix_%.spef \
  $(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix.func.sdc scripts/sram_pin_slew.tcl
	@mkdir -p $(@D)
	VIEWS_NETLIST=$(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix.v VIEWS_SPEF=$(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix_$*.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/qdm_slice_fix/qdm_slice_fix.func.sdc VIEWS_CORNER=$* VIEWS_REPORT=$@ \
	  sta -no_init -no_splash -threads 1 -exit scripts/sram_pin_slew.tcl 2>&1 | tee $(@:.txt=.log)
