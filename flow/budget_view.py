import argparse
import re
import sys

# The uncertainty that the top's constraints add to every setup and hold check (ns), and the
# variation derate that they put on every cell arc. A clock-to-output arc is divided by its derate,
# so that the top times it at the budget.
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{[^}]*\}")


def read_budgets(path):
    period = mean = None
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "period":
                period = float(words[1])
            elif words[0] == "mean":
                mean = float(words[1])
            elif words[0] == "port" and len(words) == 5:
                ports[words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                sys.exit(f"budget_view: cannot read '{line.strip()}' in {path}")
    if period is None or mean is None or not ports:
        sys.exit(f"budget_view: {path} lacks the period, the mean arrival or the ports")
    return period, mean, ports


def arc_value(timing_type, early, budget, period, mean):
    """The scalar that the budget gives one arc, in ns."""
    direction, maximum, minimum = budget
    if timing_type == "setup_rising" and direction == "input":
        return period - SETUP_UNCERTAINTY - mean - maximum
    if timing_type == "hold_rising" and direction == "input":
        return mean + minimum - HOLD_UNCERTAINTY
    if timing_type in ("rising_edge", "falling_edge") and direction == "output":
        # A falling-edge arc counts from the clock's fall, half a period after its rise.
        offset = period / 2 if timing_type == "falling_edge" else 0.0
        if early:
            return (mean + HOLD_UNCERTAINTY - minimum - offset) / EARLY_DERATE
        return (mean + period - SETUP_UNCERTAINTY - maximum - offset) / LATE_DERATE
    return None


def rewrite_group(text, pin, budgets, period, mean, counts):
    found = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    if found is None:
        sys.exit(f"budget_view: a timing group of {pin} has no timing_type")
    timing_type = found.group(1)
    early = "sdf_cond" in text
    if pin not in budgets:
        sys.exit(f"budget_view: {pin} has a {timing_type} arc and no budget")
    value = arc_value(timing_type, early, budgets[pin], period, mean)
    if value is None:
        sys.exit(f"budget_view: {pin} has a {timing_type} arc that no budget describes")
    counts[timing_type] = counts.get(timing_type, 0) + 1
    scalar = f'{{\n          values("{value:.5f}");\n        }}'
    return TABLE.sub(lambda table: f"{table.group(1)}(scalar) {scalar}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the partition's timing view at one corner")
    parser.add_argument("--budgets", required=True, help="period, mean arrival and port budgets")
    parser.add_argument("--library", required=True, help="library name of the budget view")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    period, mean, budgets = read_budgets(arguments.budgets)
    with open(arguments.view) as handle:
        lines = handle.read().split("\n")

    output = []
    counts = {}
    pin = None
    group = None
    depth = 0
    for line in lines:
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                output.append(rewrite_group("\n".join(group), pin, budgets, period, mean, counts))
                group = None
            continue
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        if pin != "clk_core" and re.match(r"\s*timing\(\)\s*\{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if re.match(r"\s*library\s*\(", line):
            line = f"library ({arguments.library}) {{"
        output.append(line)
    if group is not None:
        sys.exit("budget_view: the view ends inside a timing group")
    if not counts:
        sys.exit("budget_view: no arc was rewritten")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    print(f"budget_view: {arguments.out}: mean arrival {mean:.3f} ns, period {period:.3f} ns, {summary}")


if __name__ == "__main__":
    main()
