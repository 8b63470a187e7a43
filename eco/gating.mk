# State store clock gating bench

GATING_BUILD ?= build
GATING_COPY := $(GATING_BUILD)/qdm_slice_power
GATING_PATCH := eco/state_store_gating.patch
GATING_OUT := $(GATING_BUILD)/gating_bench
GATING_FAULTS := tests/cases/gating

GATING_TARGETS := gating-bench gating-bench-faults
$(GATING_TARGETS): SHELL := /bin/bash
$(GATING_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: $(GATING_TARGETS)

# Bench on the patched copy
gating-bench: $(POWER_DESIGN)
	scripts/gating_bench.sh $(GATING_COPY)/source/rtl --out $(GATING_OUT)

# The bench fails on each planted fault and names the miss
gating-bench-faults:
	@mkdir -p $(GATING_OUT)/faults
	@for case in "gate_left_open:macro 5 port 1 \(clk1\) at core edge [0-9]+: clocked while the port is closed" \
	    "no_closing_edge:port 0 \(clk0\) at core edge [0-9]+: no closing edge after the last selected edge"; do \
	  IFS=: read -r name message <<< "$$case"; \
	  copy=$(GATING_OUT)/faults/$$name; \
	  echo "gating-bench-faults: $$name"; \
	  rm -rf $$copy; \
	  python3 eco/patch_rtl.py --patch $(GATING_PATCH) --out $$copy > $$copy.log 2>&1 \
	    || { cat $$copy.log; echo "gating-bench-faults: no patched copy for $$name"; exit 1; }; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy/source -i $(CURDIR)/$(GATING_FAULTS)/$$name.patch >> $$copy.log 2>&1 \
	    || { cat $$copy.log; echo "gating-bench-faults: $$name.patch does not apply"; exit 1; }; \
	  if scripts/gating_bench.sh $$copy/source/rtl --out $$copy/bench > $$copy/bench.log 2>&1; then \
	    echo "gating-bench-faults: the bench passed the $$name fault"; exit 1; fi; \
	  grep -E "^gating_bench: FAIL: .*$$message" $$copy/bench.log | tail -n 1 \
	    || { tail -n 20 $$copy/bench.log; echo "gating-bench-faults: no '$$message' for $$name"; exit 1; }; \
	done
	@echo "gating-bench-faults: the bench fails on every planted fault"
