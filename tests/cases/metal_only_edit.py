import re
import sys

# An ECO that is not metal-only, made from a copy of a base DEF. "add" puts an inverter on the site
# of the first fill cell, "move" shifts the first placed inverter, buffer, NAND or NOR by ten sites.
edit, base_file, edited_file = sys.argv[1:4]
with open(base_file) as file:
    lines = file.read().split("\n")

units = next(int(match.group(1)) for line in lines
             for match in [re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)] if match)
header = next(number for number, line in enumerate(lines) if re.match(r"\s*COMPONENTS\s+\d+\s*;", line))
end = next(number for number in range(header, len(lines)) if lines[number].strip() == "END COMPONENTS")
placed = re.compile(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+) \) (\S+)(.*;)$")

if edit == "add":
    for number in range(header + 1, end):
        match = placed.match(lines[number])
        if match and re.fullmatch(r"sg13g2_fill_\d+", match.group(3)):
            break
    else:
        sys.exit("metal_only_edit: no fill cell to add a cell on")
    location = f"( {match.group(4)} {match.group(5)} ) {match.group(6)}"
    count = int(lines[header].split()[1])
    lines[header] = f"COMPONENTS {count + 1} ;"
    lines.insert(header + 1, f"    - metal_only_added_inverter sg13g2_inv_1 + PLACED {location} ;")
    print(f"metal_only_edit: added metal_only_added_inverter at the site of {match.group(2)}")
elif edit == "move":
    for number in range(header + 1, end):
        match = placed.match(lines[number])
        if match and re.fullmatch(r"sg13g2_(inv|buf|nand2|nor2)_\d+", match.group(3)):
            break
    else:
        sys.exit("metal_only_edit: no cell to move")
    shift = round(4.8 * units)
    x = int(match.group(4)) + shift
    lines[number] = f"{match.group(1)}{x} {match.group(5)} ) {match.group(6)}{match.group(7)}"
    print(f"metal_only_edit: moved {match.group(2)} ({match.group(3)}) by {shift / units:g} um in x")
else:
    sys.exit(f"metal_only_edit: no edit {edit}")

with open(edited_file, "w") as file:
    file.write("\n".join(lines))
