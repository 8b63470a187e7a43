# Garmisch-QDM slice sign-off after the kit-update ECO
include = "signoff/qdm_slice.limits.toml"
design = "design.json"
patience = 4

# The ECO's layout, checked against the synthesized netlist of the frozen run
[files]
synth = "build/qdm_slice_eco/frozen_synth.v"
odb = "build/qdm_slice_eco/kit_eco.odb"
gds = "build/qdm_slice_eco/kit_eco.gds"

# Extraction rules of the kit update, met1 to met3 capacitance raised by 10%
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules.openrcx.sky130A.max.calibre"
[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules.openrcx.sky130A.nom.calibre"
[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules.openrcx.sky130A.min.calibre"

# Ports, pins and outline of the frozen database
[frozen]
start = "build/qdm_slice_eco/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# At most 5% of the frozen database's 141,904 standard cells, fill aside, moved or removed (run g3's final database, counted by make eco-check)
[[goal]]
figure = "frozen_cells_displaced_pct"
value = "100.0 * (cells_moved + cells_removed) / 141904"
max = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdm_slice.shift.sdc"]

# State store macro, with the run-time LEF that gives its inputs an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM pins whose 0.04 ns slew limit no cell meets
[[timing.macro_pin]]
name = ["u_state_store.g_macro*.u_sram.u_macro/addr0*", "u_state_store.g_macro*.u_sram.u_macro/addr1*",
        "u_state_store.g_macro*.u_sram.u_macro/wmask0*"]
reason = "the SRAM Liberty limits its address and mask pins to 0.04 ns, below the output slew of every kit cell at any load, so they are held to the SDC's 1.5 ns instead"

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.xfer_req", "u_ahb_slave.u_ack_sync.d", "core_reset_flag", "core_reset_seen",
        "fabric_reset_flag", "fabric_reset_seen"]
reason = "request and acknowledge toggles of the register handshake, and the reset flags of each domain, each through a qdm_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.xfer_index", "u_ahb_slave.xfer_write", "u_ahb_slave.xfer_wdata"]
reason = "held by the fabric half from the request toggle until the acknowledge returns, and taken by the core half only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.xfer_rdata"]
reason = "read word held by the core half before it toggles the acknowledge, and taken into ahb_hrdata only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous at the port, asserted at once and released through u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_core_reset_sync, so the tester drives the core reset directly and holds it released while the chains shift"

# Inputs that the register slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ start a transfer alike, so only htrans[1] is decoded, and every register field lies in the low 24 bits of a write"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL leaves scan_in unread and ties scan_out low"

# Power at the workload's activity, fed where the chip continues each met5 strap, at both die edges
[power]
workload = "test=workload"
sources.VDD = [
  ["met5", 1.60, 2034.56],
  ["met5", 3099.26, 2034.56],
  ["met5", 1.60, 1980.16],
  ["met5", 3099.26, 1980.16],
  ["met5", 1.60, 1925.76],
  ["met5", 3099.26, 1925.76],
  ["met5", 1.60, 1871.36],
  ["met5", 3099.26, 1871.36],
  ["met5", 1.60, 1816.96],
  ["met5", 3099.26, 1816.96],
  ["met5", 1.60, 1762.56],
  ["met5", 3099.26, 1762.56],
  ["met5", 1.60, 1708.16],
  ["met5", 3099.26, 1708.16],
  ["met5", 1.60, 1653.76],
  ["met5", 3099.26, 1653.76],
  ["met5", 1.60, 1599.36],
  ["met5", 3099.26, 1599.36],
  ["met5", 1.60, 1544.96],
  ["met5", 3099.26, 1544.96],
  ["met5", 1.60, 1490.56],
  ["met5", 3099.26, 1490.56],
  ["met5", 1.60, 1436.16],
  ["met5", 3099.26, 1436.16],
  ["met5", 1.60, 1381.76],
  ["met5", 3099.26, 1381.76],
  ["met5", 1.60, 1327.36],
  ["met5", 3099.26, 1327.36],
  ["met5", 1.60, 1272.96],
  ["met5", 3099.26, 1272.96],
  ["met5", 1.60, 1218.56],
  ["met5", 3099.26, 1218.56],
  ["met5", 1.60, 1164.16],
  ["met5", 3099.26, 1164.16],
  ["met5", 1.60, 1109.76],
  ["met5", 3099.26, 1109.76],
  ["met5", 1.60, 1055.36],
  ["met5", 3099.26, 1055.36],
  ["met5", 1.60, 1000.96],
  ["met5", 3099.26, 1000.96],
  ["met5", 1.60, 946.56],
  ["met5", 3099.26, 946.56],
  ["met5", 1.60, 892.16],
  ["met5", 3099.26, 892.16],
  ["met5", 1.60, 837.76],
  ["met5", 3099.26, 837.76],
  ["met5", 1.60, 783.36],
  ["met5", 3099.26, 783.36],
  ["met5", 1.60, 728.96],
  ["met5", 3099.26, 728.96],
  ["met5", 1.60, 674.56],
  ["met5", 3099.26, 674.56],
  ["met5", 1.60, 620.16],
  ["met5", 3099.26, 620.16],
  ["met5", 1.60, 565.76],
  ["met5", 3099.26, 565.76],
  ["met5", 1.60, 511.36],
  ["met5", 3099.26, 511.36],
  ["met5", 1.60, 456.96],
  ["met5", 3099.26, 456.96],
  ["met5", 1.60, 402.56],
  ["met5", 3099.26, 402.56],
  ["met5", 1.60, 348.16],
  ["met5", 3099.26, 348.16],
  ["met5", 1.60, 293.76],
  ["met5", 3099.26, 293.76],
  ["met5", 1.60, 239.36],
  ["met5", 3099.26, 239.36],
  ["met5", 1.60, 184.96],
  ["met5", 3099.26, 184.96],
  ["met5", 1.60, 130.56],
  ["met5", 3099.26, 130.56],
  ["met5", 1.60, 76.16],
  ["met5", 3099.26, 76.16],
]
sources.VSS = [
  ["met5", 1.60, 2007.36],
  ["met5", 3099.26, 2007.36],
  ["met5", 1.60, 1952.96],
  ["met5", 3099.26, 1952.96],
  ["met5", 1.60, 1898.56],
  ["met5", 3099.26, 1898.56],
  ["met5", 1.60, 1844.16],
  ["met5", 3099.26, 1844.16],
  ["met5", 1.60, 1789.76],
  ["met5", 3099.26, 1789.76],
  ["met5", 1.60, 1735.36],
  ["met5", 3099.26, 1735.36],
  ["met5", 1.60, 1680.96],
  ["met5", 3099.26, 1680.96],
  ["met5", 1.60, 1626.56],
  ["met5", 3099.26, 1626.56],
  ["met5", 1.60, 1572.16],
  ["met5", 3099.26, 1572.16],
  ["met5", 1.60, 1517.76],
  ["met5", 3099.26, 1517.76],
  ["met5", 1.60, 1463.36],
  ["met5", 3099.26, 1463.36],
  ["met5", 1.60, 1408.96],
  ["met5", 3099.26, 1408.96],
  ["met5", 1.60, 1354.56],
  ["met5", 3099.26, 1354.56],
  ["met5", 1.60, 1300.16],
  ["met5", 3099.26, 1300.16],
  ["met5", 1.60, 1245.76],
  ["met5", 3099.26, 1245.76],
  ["met5", 1.60, 1191.36],
  ["met5", 3099.26, 1191.36],
  ["met5", 1.60, 1136.96],
  ["met5", 3099.26, 1136.96],
  ["met5", 1.60, 1082.56],
  ["met5", 3099.26, 1082.56],
  ["met5", 1.60, 1028.16],
  ["met5", 3099.26, 1028.16],
  ["met5", 1.60, 973.76],
  ["met5", 3099.26, 973.76],
  ["met5", 1.60, 919.36],
  ["met5", 3099.26, 919.36],
  ["met5", 1.60, 864.96],
  ["met5", 3099.26, 864.96],
  ["met5", 1.60, 810.56],
  ["met5", 3099.26, 810.56],
  ["met5", 1.60, 756.16],
  ["met5", 3099.26, 756.16],
  ["met5", 1.60, 701.76],
  ["met5", 3099.26, 701.76],
  ["met5", 1.60, 647.36],
  ["met5", 3099.26, 647.36],
  ["met5", 1.60, 592.96],
  ["met5", 3099.26, 592.96],
  ["met5", 1.60, 538.56],
  ["met5", 3099.26, 538.56],
  ["met5", 1.60, 484.16],
  ["met5", 3099.26, 484.16],
  ["met5", 1.60, 429.76],
  ["met5", 3099.26, 429.76],
  ["met5", 1.60, 375.36],
  ["met5", 3099.26, 375.36],
  ["met5", 1.60, 320.96],
  ["met5", 3099.26, 320.96],
  ["met5", 1.60, 266.56],
  ["met5", 3099.26, 266.56],
  ["met5", 1.60, 212.16],
  ["met5", 3099.26, 212.16],
  ["met5", 1.60, 157.76],
  ["met5", 3099.26, 157.76],
  ["met5", 1.60, 103.36],
  ["met5", 3099.26, 103.36],
  ["met5", 1.60, 48.96],
  ["met5", 3099.26, 48.96],
]
