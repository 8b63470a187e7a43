# State store clock gating bench

GATING_BUILD ?= build
# The gating patch applies on top of the RTL fix, as release 1.1 will take it
GATING_PATCH := eco/state_store_gating.patch
GATING_PATCHES := --patch eco/rtl_fix.patch --patch $(GATING_PATCH)
GATING_COPY := $(GATING_BUILD)/gating_copy
GATING_OUT := $(GATING_BUILD)/gating_bench
GATING_FAULTS := tests/cases/gating

GATING_TARGETS := gating-bench gating-bench-faults
$(GATING_TARGETS): SHELL := /bin/bash
$(GATING_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: $(GATING_TARGETS)

# Bench on the patched copy
$(GATING_COPY)/design.json: eco/patch_rtl.py eco/rtl_fix.patch $(GATING_PATCH) design.json $(RTL_FILES)
	python3 eco/patch_rtl.py $(GATING_PATCHES) --out $(GATING_COPY)
gating-bench: $(GATING_COPY)/design.json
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
	  python3 eco/patch_rtl.py $(GATING_PATCHES) --out $$copy > $$copy.log 2>&1 \
	    || { cat $$copy.log; echo "gating-bench-faults: no patched copy for $$name"; exit 1; }; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy/source -i $(CURDIR)/$(GATING_FAULTS)/$$name.patch >> $$copy.log 2>&1 \
	    || { cat $$copy.log; echo "gating-bench-faults: $$name.patch does not apply"; exit 1; }; \
	  if scripts/gating_bench.sh $$copy/source/rtl --out $$copy/bench > $$copy/bench.log 2>&1; then \
	    echo "gating-bench-faults: the bench passed the $$name fault"; exit 1; fi; \
	  grep -E "^gating_bench: FAIL: .*$$message" $$copy/bench.log | tail -n 1 \
	    || { tail -n 20 $$copy/bench.log; echo "gating-bench-faults: no '$$message' for $$name"; exit 1; }; \
	done
	@echo "gating-bench-faults: the bench fails on every planted fault"

# Formal proof of the gating at the macro pins, on its own patched copy
GATING_PROOF := $(GATING_BUILD)/gating_proof

GATING_PROOF_TARGETS := gating-proof gating-proof-faults
$(GATING_PROOF_TARGETS): SHELL := /bin/bash
$(GATING_PROOF_TARGETS): .SHELLFLAGS := -o pipefail -ec
.PHONY: $(GATING_PROOF_TARGETS)

gating-proof:
	@mkdir -p $(GATING_PROOF)
	@echo "gating-proof: patching a copy of the RTL in $(GATING_PROOF)/copy"
	@python3 eco/patch_rtl.py $(GATING_PATCHES) --out $(GATING_PROOF)/copy > $(GATING_PROOF)/copy.log 2>&1 \
	  || { cat $(GATING_PROOF)/copy.log; echo "gating-proof: no patched copy"; exit 1; }
	tb/formal/gating_proof.sh $(GATING_PROOF)/copy/source/rtl --out $(GATING_PROOF)/proof

# The proof fails on each planted fault, and only at the expected pins
gating-proof-faults:
	@mkdir -p $(GATING_PROOF)/faults
	@for case in "gate_left_open:macro 5 port 1 \(clk1\): idle_edge, " \
	    "no_closing_edge:macro [0-7] port 0 \(clk0\): closing_edge, "; do \
	  IFS=: read -r name message <<< "$$case"; \
	  copy=$(GATING_PROOF)/faults/$$name; \
	  echo "gating-proof-faults: $$name"; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  python3 eco/patch_rtl.py $(GATING_PATCHES) --out $$copy > $$copy/copy.log 2>&1 \
	    || { cat $$copy/copy.log; echo "gating-proof-faults: no patched copy for $$name"; exit 1; }; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy/source -i $(CURDIR)/$(GATING_FAULTS)/$$name.patch >> $$copy/copy.log 2>&1 \
	    || { cat $$copy/copy.log; echo "gating-proof-faults: $$name.patch does not apply"; exit 1; }; \
	  if tb/formal/gating_proof.sh $$copy/source/rtl --out $$copy/proof > $$copy/proof.log 2>&1; then \
	    echo "gating-proof-faults: the proof passed the $$name fault"; exit 1; fi; \
	  misses=$$(grep -E '^gating_proof: FAIL: macro ' $$copy/proof.log || true); \
	  [[ -n $$misses ]] || { tail -n 20 $$copy/proof.log; echo "gating-proof-faults: no failed property for $$name"; exit 1; }; \
	  if grep -Ev "$$message" <<< "$$misses"; then \
	    echo "gating-proof-faults: $$name failed other properties than '$$message'"; exit 1; fi; \
	  echo "$$misses"; \
	done
	@echo "gating-proof-faults: the proof fails on every planted fault"
