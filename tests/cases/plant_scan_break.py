# Planted scan chain break

import re
import sys

netlist, report, output = sys.argv[1:4]

# Pick the middle flop of chain 3 from the chain report
chains = {}
chain = None
for line in open(report):
    fields = line.split()
    if fields and fields[0] == "chain":
        chain = int(fields[1])
        chains[chain] = []
    elif fields and chain is not None:
        chains[chain].append(fields[0])
flop = chains[3][len(chains[3]) // 2].replace("\\", "")
print(f"plant_scan_break: tying the scan input of {flop} low")

# Rewrite its SCD connection, which follows the instance name within the same statement
text = open(netlist).read()
start = text.find("\\" + flop + " ")
if start < 0:
    sys.exit(f"plant_scan_break: {flop} is not in {netlist}")
end = text.find(";", start)
statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"plant_scan_break: {flop} has {count} SCD connections")
open(output, "w").write(text[:start] + statement + text[end:])
print(f"plant_scan_break: wrote {output}")
