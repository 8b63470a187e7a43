# Garmisch-QDM slice sign-off configuration
include = "signoff/qdm_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/qdm_slice/1_synth.v"
odb = "build/qdm_slice/6_final.odb"
gds = "build/qdm_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdm_slice.shift.sdc"]

# State store macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"
