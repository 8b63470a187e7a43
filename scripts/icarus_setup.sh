# Icarus set-up for the four-state and loop simulations

fail() {
    echo "$name: FAIL: $*"
    exit 1
}

# find the simulator and the kit's models
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
version=$(iverilog -V 2>&1 || true)
version=${version%%$'\n'*}
[[ $version == *"version 13."* ]] || fail "Icarus 13 is needed, found: $version"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    [[ -f $model ]] || fail "missing $model"
done

# Icarus needs the SRAM model's memory declared before its first use, so a copy
# with the declaration moved up is simulated; VERBOSE is cleared to keep the log short.
mkdir -p "$out"
awk '
    /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
    { print }
    /^  output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$sram" | sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > "$out/sram.v"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v") == 1 ]] || fail "could not move the memory declaration in $sram"
grep -q 'parameter VERBOSE = 0 ;' "$out/sram.v" || fail "could not clear VERBOSE in $sram"
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram.v")

# list the RTL in design.json order, from another tree if one is given
mapfile -t sources < <(python3 - "$root/design.json" "$rtl" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(sys.argv[2] + "/" + name[len("rtl/"):] if name.startswith("rtl/") else name)
PY
)
[[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no RTL"
for source in "${sources[@]}"; do
    [[ -f $source ]] || fail "missing $source"
done
