#!/usr/bin/env python3
# Planted ECO placement faults

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
rows = [line.split("\t") for line in lines if line and not line.startswith("#")]

# Move the first macro by 10 um
macro = next(row for row in rows if row[2] == "BLOCK")
macro[3] = str(int(macro[3]) + 10000)

# Shift every sixteenth standard cell by one site, 6.25% of them
cells = [row for row in rows if row[2] not in ("BLOCK", "CORE_SPACER")]
for row in cells[::16]:
    row[3] = str(int(row[3]) + 460)

# Give one buffer a banned drive-1 clock buffer
buffer = next(row for row in cells if row[1] == "sky130_fd_sc_hd__buf_2")
buffer[1] = "sky130_fd_sc_hd__clkbuf_1"

with open(target, "w") as handle:
    handle.write("# deliberate test bug: a moved macro, 6.25% of the cells moved, one banned cell\n")
    handle.write("\n".join("\t".join(row) for row in rows) + "\n")
print(f"plant_eco_moves: {macro[0]} moved, {len(cells[::16])} cells moved, {buffer[0]} made a clkbuf_1")
