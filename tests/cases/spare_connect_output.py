import re
import sys

# A spare inverter with its input on a spare tie is added to a copy of a DEF (the left file). The
# bad file then joins the spare's output to the first net that a cell drives, beside its driver.
base_file, left_file, bad_file = sys.argv[1:4]
with open(base_file) as file:
    lines = file.read().split("\n")

components = next(number for number, line in enumerate(lines) if re.match(r"COMPONENTS \d+ ;", line))
nets = next(number for number, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
fill = next(re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line) for line in lines[components:nets]
            if re.match(r"\s*- \S+ sg13g2_fill_\d+ ", line))
spare = "spare_channel_90_0"
tie = "spare_tie_channel_90_0"

lines[components] = f"COMPONENTS {int(lines[components].split()[1]) + 2} ;"
lines[nets] = f"NETS {int(lines[nets].split()[1]) + 1} ;"
lines.insert(nets + 1, f"    - spare_tie_net_channel_90 ( {tie} L_LO ) ( {spare} A ) + USE SIGNAL ;")
location = f"( {fill.group(1)} {fill.group(2)} ) {fill.group(3)}"
lines.insert(components + 1, f"    - {tie} sg13g2_tielo + PLACED {location} ;")
lines.insert(components + 1, f"    - {spare} sg13g2_inv_1 + PLACED {location} ;")
with open(left_file, "w") as file:
    file.write("\n".join(lines))

for number in range(nets + 3, len(lines)):
    head = lines[number].split(" + ")[0]
    if re.match(r"\s*- \S+ \( _\d+_ \S+ \)", head) and " + USE SIGNAL" in lines[number] and "PIN" not in head:
        lines[number] = lines[number].replace(head, f"{head} ( {spare} Y )", 1)
        print(f"spare_connect_output: {spare} Y joins net {head.split()[1]}")
        break
else:
    sys.exit("spare_connect_output: no net to join")
with open(bad_file, "w") as file:
    file.write("\n".join(lines))
