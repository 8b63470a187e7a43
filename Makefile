# Garmisch-QDM slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := test

CONFIG := signoff/qdm_slice.toml

include flow/flow.mk
include flow/views.mk

.PHONY: test bench functional xcheck loops sincos check-floorplan power-sources

# Continuous integration: function, own checks and the flow through placement
test:
	scripts/ci_test.sh

# Testbench on the RTL through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

# Testbench, coverage and mutants
functional:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_functional

# Four-state reset check and loop latencies
xcheck:
	scripts/xcheck.sh

loops:
	scripts/measure_loops.sh

# Generated sine table, rewritten and compared with the committed copy
sincos:
	python3 scripts/gen_sincos.py
	git diff --exit-code -- rtl/qdm_sincos_rom.sv model/qdm_sincos_table.svh

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
# Feed points of the power grid for the sign-off configurations, printed for pasting into signoff/*.toml
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl

# Net-by-net route comparison on a small written case, and its stop on a DEF cut inside the NETS section
.PHONY: route-compare-test
route-compare-test:
	@mkdir -p build/ci
	python3 scripts/compare_routes.py tests/cases/routes/start.def tests/cases/routes/final.def | tee build/ci/route_compare.txt
	grep -qx 'kept 1, removed 0, added 1, reconnected 1, rerouted with the same pins 1' build/ci/route_compare.txt
	grep -q '<=20: 1,' build/ci/route_compare.txt
	if python3 scripts/compare_routes.py tests/cases/routes/start.def tests/cases/routes/broken.def; then \
	  echo "route-compare-test: the comparison read a DEF cut inside its NETS section"; exit 1; fi
	@echo "route-compare-test: pass"

include eco/eco.mk
include eco/fix.mk
include eco/gating.mk
