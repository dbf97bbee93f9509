import re
import sys

# One chain link cut in a copy of the top's netlist: the scan input of the middle scan flop is tied low.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
links = list(re.finditer(r"sg13g2_sdfrbpq_\d+\s+(\\\S+ |\S+)\s*\([^;]*?\.SCD\(([^()]*?)\)", text))
if not links:
    print(f"SCAN CUT FAIL: no scan flop with a scan input in {source}")
    sys.exit(1)
link = links[len(links) // 2]
start, end = link.span(2)
open(target, "w").write(text[:start] + "1'b0" + text[end:])
print(f"scan input of {link.group(1).strip()} tied low (was {link.group(2).strip()})")
