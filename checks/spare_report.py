import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from fractions import Fraction


class CheckError(Exception):
    pass


# NAMES OF THE FLOW
SPARE = re.compile(r"spare_([A-Za-z][A-Za-z0-9]*)_(\d+)_(\d+)")
SPARE_TIE = re.compile(r"spare_tie_([A-Za-z][A-Za-z0-9]*)_(\d+)_(\d+)")


# CELL PINS
def read_pin_directions(paths):
    directions = {}
    for path in paths:
        try:
            with open(path) as file:
                lines = file.read().split("\n")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                directions[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE" and len(words) > 1:
                directions[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = pin = None
    return directions


# DEF
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')


def section(text, name, path):
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        raise CheckError(f"{path}: no {name} section")
    end = text.find(f"END {name}", header.end())
    if end < 0:
        raise CheckError(f"{path}: {name} section has no END")
    return int(header.group(1)), header.end(), end


def read_def(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS statement")

    # Components
    count, start, end = section(text, "COMPONENTS", path)
    components = {}
    statement = []
    for token in TOKEN.findall(text, start, end):
        if token != ";":
            statement.append(token)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise CheckError(f"{path}: component statement not understood: {' '.join(statement[:8])}")
        location = orientation = None
        for index in range(3, len(statement) - 5):
            if statement[index] == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                try:
                    location = (int(statement[index + 3]), int(statement[index + 4]))
                except ValueError:
                    raise CheckError(f"{path}: location of {statement[1]} not understood")
                orientation = statement[index + 6]
        components[statement[1]] = (statement[2], location, orientation)
        statement = []
    if len(components) != count:
        raise CheckError(f"{path}: COMPONENTS gives {count}, the section holds {len(components)}")

    # Block pins
    count, start, end = section(text, "PINS", path)
    pins = {}
    for body in text[start:end].split(";"):
        words = body.split()
        if len(words) >= 2 and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            pins[words[1]] = direction
    if len(pins) != count:
        raise CheckError(f"{path}: PINS gives {count}, the section holds {len(pins)}")

    # Nets, their connections only: the routing follows the first + outside parentheses.
    count, start, end = section(text, "NETS", path)
    nets = {}
    for body in text[start:end].split(";"):
        head = body
        position = 0
        while True:
            plus = re.compile(r"\s\+\s").search(body, position)
            if not plus:
                break
            if body.count("(", 0, plus.start()) == body.count(")", 0, plus.start()):
                head = body[:plus.start()]
                break
            position = plus.end()
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: net statement not understood: {' '.join(words[:8])}")
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(":
                raise CheckError(f"{path}: connection of net {words[1]} not understood")
            close = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        nets[words[1]] = connections
    if len(nets) != count:
        raise CheckError(f"{path}: NETS gives {count}, the section holds {len(nets)}")
    return int(units.group(1)), components, pins, nets


# REPORT
def report(arguments):
    directions = read_pin_directions(arguments.lef)
    units, components, pins, nets = read_def(arguments.def_file)

    spares = {}
    ties = {}
    faults = []
    for name, (master, location, orientation) in components.items():
        if SPARE_TIE.fullmatch(name):
            ties[name] = master
        elif match := SPARE.fullmatch(name):
            spares[name] = (master, location, orientation, match.group(1), int(match.group(2)), int(match.group(3)))
        elif name.startswith("spare_"):
            faults.append(f"{name}: named like a spare, but not spare_<region>_<cluster>_<n> or spare_tie_...")
    if not spares:
        raise CheckError(f"{arguments.def_file}: no spare cells")

    pin_nets = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares or instance in ties:
                pin_nets[instance][pin] = net

    def role(instance, pin):
        if instance == "PIN":
            return {"INPUT": "driver", "OUTPUT": "load"}.get(pins.get(pin), "both")
        if instance not in components:
            raise CheckError(f"a net connects {instance}/{pin}, and the DEF has no such component")
        master = components[instance][0]
        if master not in directions or pin not in directions[master]:
            raise CheckError(f"no pin direction for {instance}/{pin} ({master}) in the LEF files")
        return {"INPUT": "load", "OUTPUT": "driver"}.get(directions[master][pin][0], "both")

    def drivers(net, instance, pin):
        return [(other, other_pin) for other, other_pin in nets[net]
                if (other, other_pin) != (instance, pin) and role(other, other_pin) != "load"]

    def loads(net, instance, pin):
        return [(other, other_pin) for other, other_pin in nets[net]
                if (other, other_pin) != (instance, pin) and role(other, other_pin) != "driver"]

    def cell_pins(instance, master, direction):
        if master not in directions:
            raise CheckError(f"no LEF macro {master} for {instance}")
        return [pin for pin, (pin_direction, use) in directions[master].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    # Spare ties
    tie_nets = set()
    unloaded_ties = []
    for name, master in sorted(ties.items()):
        tie_loads = []
        for pin in cell_pins(name, master, "OUTPUT"):
            net = pin_nets[name].get(pin)
            if net is None:
                continue
            tie_nets.add(net)
            tie_loads += loads(net, name, pin)
            for other in drivers(net, name, pin):
                faults.append(f"{name}: its net {net} has another driver {other[0]}/{other[1]}")
        if not tie_loads:
            unloaded_ties.append(name)
        for instance, pin in tie_loads:
            if instance not in spares:
                faults.append(f"{name}: spare tie drives {instance}/{pin}, which is no spare")

    # Spares
    rows = []
    for name, (master, location, orientation, region, cluster, number) in sorted(spares.items()):
        inputs = cell_pins(name, master, "INPUT")
        outputs = cell_pins(name, master, "OUTPUT")
        floating = [pin for pin in inputs if pin not in pin_nets[name]]
        functional_inputs = [pin for pin in inputs if pin in pin_nets[name] and pin_nets[name][pin] not in tie_nets]
        loaded_outputs = [pin for pin in outputs if pin in pin_nets[name] and loads(pin_nets[name][pin], name, pin)]
        used = bool(functional_inputs or loaded_outputs)
        for pin in floating:
            faults.append(f"{name}: input {pin} is on no net")
        for pin in outputs:
            if pin in pin_nets[name]:
                for other in drivers(pin_nets[name][pin], name, pin):
                    faults.append(f"{name}: output {pin} is on net {pin_nets[name][pin]}, which has another "
                                  f"driver {other[0]}/{other[1]}")
        if loaded_outputs and inputs and not functional_inputs:
            faults.append(f"{name}: output {' '.join(loaded_outputs)} drives loads while every input is tied")

        # A left spare must hold every input on a spare tie net and drive nothing.
        if not used:
            for pin in inputs:
                if pin_nets[name].get(pin) not in tie_nets:
                    faults.append(f"{name}: left, but input {pin} is not on a spare tie net")
            for pin in outputs:
                if pin in pin_nets[name] and loads(pin_nets[name][pin], name, pin):
                    faults.append(f"{name}: left, but output {pin} has a load")

        connections = " ".join(f"{pin}={pin_nets[name][pin]}" for pin in inputs + outputs
                               if pin in pin_nets[name] and pin_nets[name][pin] not in tie_nets)
        x, y = (float(Fraction(value, units)) for value in location) if location else ("", "")
        rows.append([master, name, x, y, orientation or "", region, cluster, number,
                     "used" if used else "left", connections])

    # A tie loses its last load only when an ECO takes every spare input on it, so a tie without loads
    # is a fault unless a spare of its own cluster is used.
    used_clusters = {(row[5], row[6]) for row in rows if row[8] == "used"}
    for name in unloaded_ties:
        region, cluster, _ = SPARE_TIE.fullmatch(name).groups()
        if (region, int(cluster)) not in used_clusters and (region, cluster) not in used_clusters:
            faults.append(f"{name}: spare tie without loads")

    # OUTPUT
    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["master", "instance", "x_um", "y_um", "orientation", "region", "cluster", "number",
                         "state", "functional_pins"])
        writer.writerows(rows)

    def table(title, key):
        counts = defaultdict(Counter)
        for row in rows:
            counts[row[key]][row[8]] += 1
        width = max(len(title), *(len(str(value)) for value in counts))
        rule = f"{'=' * width}  =====  ====  ===="
        lines = [rule, f"{title:<{width}}  cells  used  left", rule]
        for value in sorted(counts):
            used, left = counts[value]["used"], counts[value]["left"]
            lines.append(f"{value:<{width}}  {used + left:>5}  {used:>4}  {left:>4}")
        total_used = sum(counts[value]["used"] for value in counts)
        lines += [rule.replace("=", "-"), f"{'total':<{width}}  {len(rows):>5}  {total_used:>4}  "
                                          f"{len(rows) - total_used:>4}", rule]
        return lines

    used_count = sum(row[8] == "used" for row in rows)
    summary = [f"Spare cells of {arguments.level}: {len(rows)} cells, {used_count} used and "
               f"{len(rows) - used_count} left, held by {len(ties)} spare tie cells, of which "
               f"{len(unloaded_ties)} lost their last load to used spares.", ""]
    summary += table("cell", 0) + [""] + table("region", 5)
    with open(arguments.summary, "w") as file:
        file.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"wrote {arguments.csv} and {arguments.summary}")
    return faults, len(rows), used_count, len(ties)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--limit", type=int, default=20)
arguments = parser.parse_args()
try:
    faults, spare_count, used_count, tie_count = report(arguments)
except CheckError as error:
    print(f"SPARE REPORT FAIL: {error}")
    sys.exit(1)
for line in faults[:arguments.limit]:
    print(f"  {line}")
if len(faults) > arguments.limit:
    print(f"  ... and {len(faults) - arguments.limit} more")
if faults:
    print(f"SPARE REPORT FAIL: {len(faults)} faults")
    sys.exit(1)
print(f"SPARE REPORT PASS: {spare_count} spares, {used_count} used, {spare_count - used_count} left, {tie_count} ties")
