import re
import sys

# One budget changed in a copy of a standalone file, on the maximum delay of the first drain_ready
# group. loosen lowers it by 0.01 ns. tighten raises it by 0.01 ns more than the largest credit
# that the file's header says was left out. overload raises it by 2 ns, past the port's slack.
mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
line = re.search(r"^set_output_delay -clock \S+ -max (-?[0-9.]+) \[get_ports \{\{drain_ready\[", text, re.M)
credit = re.search(r"credit left out up to (-?[0-9.]+) ns", text)
if not line or not credit:
    print(f"STANDALONE SDC FAIL: no maximum drain_ready delay or no credit figure in {source}")
    sys.exit(1)

if mode == "loosen":
    change = -0.01
elif mode == "tighten":
    change = float(credit.group(1)) + 0.01
elif mode == "overload":
    change = 2.0
else:
    print(f"STANDALONE SDC FAIL: mode {mode} is not loosen, tighten or overload")
    sys.exit(1)

start, end = line.span(1)
value = float(line.group(1))
open(target, "w").write(text[:start] + f"{value + change:.4f}" + text[end:])
print(f"drain_ready maximum output delay {value:.4f} ns changed to {value + change:.4f} ns ({mode})")
