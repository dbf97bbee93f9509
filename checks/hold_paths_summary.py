import csv
import re
import statistics
import sys

UNITS = ["u_node_l1_0", "u_node_l1_1", "u_node_l2", "u_framer", "u_reg_block"]
SAMPLE_PER_UNIT = 5


def load(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"HOLD PATHS FAIL: {path} holds no paths")
    return rows


def number(text):
    return None if text in ("NA", "") else float(text)


def register_name(endpoint):
    # Registers with and without an enable get different suffixes from synthesis.
    return re.sub(r"\$.*", "", endpoint)


def launch_kind(row):
    if "/" in row["startpoint"]:
        return "partition"
    if row["launch_clock"] == "NA":
        return "port"
    return "gated" if row["launch_gated"] == "1" else "free"


def unit(row):
    return row["endpoint"].split(".")[0]


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.mean(values):.3f}" if values else "-"


def skew(row):
    launch = number(row["launch_clock"])
    return None if launch is None else number(row["capture_clock"]) - launch


def unshared(row, side):
    clock = number(row[f"{side}_clock"])
    parting = number(row[f"parting_{side}"])
    return None if clock is None or parting is None else clock - parting


def data_without_hold(row):
    delay = number(row["data_delay"])
    return None if delay is None else delay - float(row["hold_delay"])


report = load(sys.argv[1])
reference = {}
if len(sys.argv) > 2:
    reference = {register_name(row["endpoint"]): row for row in load(sys.argv[2])}

# GROUPS
# Registers with hold buffers on their earliest path, by unit, capture clock and launch.
groups = {}
for row in report:
    if int(row["hold_cells"]) == 0:
        continue
    capture = "gated" if row["capture_gated"] == "1" else "free"
    groups.setdefault((unit(row), capture, launch_kind(row)), []).append(row)

print("unit\tcapture\tlaunch\tregisters\thold cells\tskew\tlaunch unshared\tcapture unshared\tcrpr"
      "\tdata without hold\thold delay\tslack\treference registers\treference data\treference hold cells"
      "\treference slack")
for key in sorted(groups):
    rows = groups[key]
    matched = [reference[register_name(row["endpoint"])] for row in rows
               if register_name(row["endpoint"]) in reference]
    print("\t".join([*key, str(len(rows)), str(sum(int(row["hold_cells"]) for row in rows)),
                     mean(skew(row) for row in rows), mean(unshared(row, "launch") for row in rows),
                     mean(unshared(row, "capture") for row in rows), mean(number(row["crpr"]) for row in rows),
                     mean(data_without_hold(row) for row in rows), mean(float(row["hold_delay"]) for row in rows),
                     mean(float(row["slack"]) for row in rows), str(len(matched)),
                     mean(data_without_hold(row) for row in matched),
                     str(sum(int(row["hold_cells"]) for row in matched)), mean(float(row["slack"]) for row in matched)]))

# SAMPLE
# The first gated registers with hold buffers of each unit, in name order.
print()
print("endpoint\tstartpoint\tlaunch\tcapture\tparting pin\tcrpr\tdata without hold\thold cells\thold delay"
      "\tslack\treference launch\treference capture\treference crpr\treference data\treference hold cells"
      "\treference slack")
for name in UNITS:
    rows = [row for row in report if unit(row) == name and row["capture_gated"] == "1" and int(row["hold_cells"]) > 0]
    for row in sorted(rows, key=lambda row: row["endpoint"])[:SAMPLE_PER_UNIT]:
        other = reference.get(register_name(row["endpoint"]))
        fields = [row["endpoint"], row["startpoint"], row["launch_clock"], row["capture_clock"], row["parting_pin"],
                  row["crpr"], mean([data_without_hold(row)]), row["hold_cells"], row["hold_delay"], row["slack"]]
        if other:
            fields += [other["launch_clock"], other["capture_clock"], other["crpr"], mean([data_without_hold(other)]),
                       other["hold_cells"], other["slack"]]
        print("\t".join(fields))
