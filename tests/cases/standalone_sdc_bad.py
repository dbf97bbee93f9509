import re
import sys

# One budget changed in a copy of a standalone file: the maximum delay of the first drain_valid
# group rises by 0.1 ns.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = re.search(r"^set_input_delay -clock \S+ -max (-?[0-9.]+) \[get_ports \{\{drain_valid\[", text, re.M)
if not line:
    print(f"STANDALONE SDC FAIL: no maximum drain_valid delay in {source}")
    sys.exit(1)
start, end = line.span(1)
value = float(line.group(1))
open(target, "w").write(text[:start] + f"{value + 0.1:.4f}" + text[end:])
print(f"drain_valid maximum input delay {value:.4f} ns raised to {value + 0.1:.4f} ns")
