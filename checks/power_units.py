import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import defaultdict

# PLACEMENT RULES
# Every leaf instance of sign-off's power table gets one class and one unit, or the script fails.
# The class comes from the cell, then from the clock network (every buffer, inverter and mux that
# carries a clock to a clock pin or a clock output), then from the name. The unit comes from the
# instance name through the level's unit table, where the first match wins. Cells that the flow
# names without hierarchy (_12345_, rebuffer123, clkbuf_...) are placed by connectivity in the
# routed netlist:
# - a logic, tie, repair, hold or port buffer cell goes to the unit of the registers, macro pins and
#   ports that its output reaches first, forward through such cells
# - where that is no unit or several, it goes to the unit of the registers and ports that drive it,
#   backward through such cells, and where that is several too, to the shared logic row
# - a clock cell goes to the unit of the clock sinks it drives through further clock cells, or to
#   the shared clock row when they lie in several units
# - an antenna diode goes to the unit of its net's driver
# A partition's pins at the top count as no unit in these walks, so a top cell next to a partition
# goes to the top unit on its other side. Cells between two partitions form a row of their own.

CLASSES = ["clock", "registers", "logic", "SRAM", "hold", "repair", "port buffers", "antenna", "tie",
           "spare", "fill and tap", "partition"]

# Cell families of the kit and the macros
FILL_CELLS = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_\w*tap\w*")
ANTENNA_CELLS = re.compile(r"sg13g2_antenna\w*")
TIE_CELLS = re.compile(r"sg13g2_tie(hi|lo)")
SRAM_CELLS = re.compile(r"RM_IHPSG13_\w+")
PARTITION_CELLS = re.compile(r"rop_partition")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+")
DELAY_CELLS = re.compile(r"sg13g2_dlygate\w+")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+|sg13g2_dlygate\w+")
MUX_CELLS = re.compile(r"sg13g2_mux2_\d+")
STANDARD_CELLS = re.compile(r"sg13g2_\w+")

# Register cell and its clock pin
REGISTER_CELLS = [
    (re.compile(r"sg13g2_s?dfr\w+|sg13g2_sdfbb\w+"), "CLK"),
    (re.compile(r"sg13g2_dll\w+"), "GATE_N"),
    (re.compile(r"sg13g2_dlh\w+"), "GATE"),
]

# Clock pins of gates and macros, without the tied BIST clocks
MACRO_CLOCK_PINS = [
    (CLOCK_GATE_CELLS, {"CLK"}),
    (re.compile(r"RM_IHPSG13_2P_\w+"), {"A_CLK", "B_CLK"}),
    (re.compile(r"RM_IHPSG13_1P_\w+"), {"A_CLK"}),
    (PARTITION_CELLS, {"clk_core"}),
]

# Pins through which a clock passes a clock cell
CLOCK_THROUGH_PINS = {"A", "A0", "A1"}

STANDARD_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STANDARD_INPUTS = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "A_N", "B_N", "C_N",
                   "D_N", "S", "S0", "S1", "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N",
                   "TE_B"}

# Flow names by class
# Spare cells and their ties are one class and one unit, used or not, so that they stand apart.
SPARE_NAMES = re.compile(r"spare_(tie_)?[a-z]+\d*_\d+_\d+")
CLOCK_NAMES = re.compile(r"clkbuf_\S+|clkload\d+|clock_balance\S*")
HOLD_NAMES = re.compile(r"hold\d+")
REPAIR_NAMES = re.compile(r"(rebuffer|fanout|load_slew|remap|max_length|max_cap|split)\d+")
PORT_BUFFER_NAMES = re.compile(r"(input|output)\d+|port_buffer\S*|drain_buffer\d+")

# Names that carry no hierarchy and are placed by connectivity
FLAT_NAMES = re.compile(r"_\d+_|(rebuffer|hold|fanout|load_slew|remap|input|output|split|max_length|max_cap)\d+"
                        r"|clkbuf_\S+|clkload\d+|clock_(balance|trunk|quarter|partition|east|west|divider|axi)\S*"
                        r"|ANTENNA_\d+|partition_antenna_\d+|FILLER_\S+|TAP_\S+|port_buffer\d+")

# UNIT TABLES
# Instance name (full match) to unit, in table order, and port name to unit.
PARTITION_UNITS = [
    ("drain port", r"g_drain\[\d+\]\..*"),
    ("region writer", r"g_region\[\d+\]\.u_writer\..*"),
    ("region buffer SRAM", r"g_region\[\d+\]\.u_buffer\..*"),
    ("clusterer", r"g_region\[\d+\]\.u_clusterer\..*"),
    ("encoder", r"g_region\[\d+\]\.u_encoder\..*"),
    ("merge node", r"u_node\..*"),
    ("counters and registers", r"u_counters\..*|u_reset_gate\..*|reset_(tree|repeater)_?\d+"
     r"|(bx_now|hold_ts|mask|run|window|rec_empty|reset_sample)(\[\d+\])?\$\w+"),
    ("scan lockups and scan ports", r"g_scan\[\d+\]\.u_lockup\..*"),
    ("spare cells", r"spare_(tie_)?[a-z]+\d*_\d+_\d+"),
]

PARTITION_PORTS = {
    "drain port": ["drain_valid", "drain_hit", "drain_ready"],
    "counters and registers": ["bx_strobe", "bx_bcid", "cfg_run", "cfg_window", "cfg_mask", "rec_hold_ts",
                               "rst_n", "rec_empty", "cnt_overflow", "cnt_late"],
    "merge node": ["rec_valid", "rec_ready", "rec_ts", "rec_addr", "rec_map", "rec_map_len", "rec_tot",
                   "rec_hits", "rec_done_ts"],
    "scan lockups and scan ports": ["scan_in", "scan_out", "scan_en", "test_mode"],
}

TOP_UNITS = [
    ("u_node_l1_0", r"u_node_l1_0\..*"),
    ("u_node_l1_1", r"u_node_l1_1\..*"),
    ("u_node_l2", r"u_node_l2\..*"),
    ("framer", r"u_framer\..*"),
    ("lane FIFOs and lane logic", r"g_lane\[\d+\]\..*"),
    ("AXI slave", r"u_reg_block\.u_axi_slave\..*"),
    ("register file", r"u_reg_block\.u_register_file\..*"),
    ("register block pipelines", r"u_reg_block\..*"),
    ("BX counter and pipelines", r"u_bx_counter\..*"),
    ("hold pipelines", r"g_hold\[\d+\]\..*"),
    ("reset pipeline", r"u_reset_pipe\..*"),
    ("clock divider and mux", r"u_clock_divider\..*|u_clock_mux\..*"),
    ("port buffers", r"drain_buffer\d+|port_buffer_\S+"),
    ("spare cells", r"spare_(tie_)?[a-z]+\d*_\d+_\d+"),
    ("partitions", r"u_part\d+"),
]

# Every top port has a buffer of its own, so a walk that reaches one has passed that buffer.
TOP_PORTS = {"port buffers": ["*"]}

# Output ports that carry a clock out, so their buffers are clock cells
TOP_CLOCK_OUTPUTS = {"axi_aclk"}

LEVELS = {
    "rop_partition": (PARTITION_UNITS, PARTITION_PORTS, set()),
    "rop_top": (TOP_UNITS, TOP_PORTS, TOP_CLOCK_OUTPUTS),
}

CLOCK_PORTS = {"clk_core"}

SHARED_CLOCK = "clock tree, shared"
PARTITION_CLOCK = "clock tree to partitions"
SHARED_LOGIC = "logic, shared"
PARTITION_LINKS = "links between partitions"
FILL_UNIT = "fill and tap (no unit)"

NOTES = [
    "Power is sign-off's, at the typical corner on the workload run, from power/instances.tsv. "
    "Every leaf instance is in exactly one row and one column, and the total is checked against the "
    "sum of total_w.",
    "The clock class holds the clock gates, the cells named clkbuf, clkload and clock_balance, and every "
    "buffer, inverter or mux that carries a clock to a clock pin or a clock output port. Registers are "
    "flip-flops and latches. Hold holds the cells named hold and every delay cell. Repair holds the "
    "rebuffer, fanout, load_slew, remap, max_length, max_cap and split cells. Port buffers are the "
    "flow's input, output and port buffers. Logic is every other standard cell, the partition's "
    "reset tree (reset_tree) included, which counts with the reset gate in counters and registers.",
    "The unit comes from the instance name where it has hierarchy. A flat logic, tie, repair, hold or "
    "port buffer cell belongs to the unit of the registers, macro pins and ports that its output reaches "
    "first, forward through such cells. Where that is no unit or several, the unit of the registers and "
    "ports that drive it decides, backward through such cells, and where that is several too, the cell "
    "goes to the row logic, shared.",
    "A flat clock cell belongs to the unit of the clock sinks it drives through further clock cells, "
    "or to the row clock tree, shared when they lie in several units. An antenna diode belongs to the "
    "unit of its net's driver.",
    "A partition's pins at the top count as no unit in these walks, so a top cell next to a partition "
    "belongs to the top unit on its other side. Cells between two partitions (the scan chain) form the "
    "row links between partitions, and the top's buffers that clock only partitions the row clock tree "
    "to partitions.",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# SIGN-OFF POWER TABLE
def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power of {name} is not a number")
            if any(value != value or abs(value) == float("inf") for value in values):
                fail(f"{path} line {number}: a power of {name} is not finite")
            if name in rows:
                fail(f"{path} line {number}: instance {name} appears twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY_LINE.match(line)
            if found is None:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path} line {number}: the activity of {name} is not a number")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# LIBERTY OF THE MACROS
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|(\})', re.S)


def read_macro_pins(paths):
    """Direction of each pin and bus of every cell in the macros' Liberty files."""
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        stack = []
        for token in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value, close = token.groups()
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell":
                    cells.setdefault(stack[-1][1], {})
            elif close:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            elif attribute == "direction" and len(stack) >= 2 and stack[-1][0] in ("pin", "bus"):
                cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
                if cell is None:
                    fail(f"{path}: a pin outside any cell")
                pin = stack[-1][1]
                if stack[-2][0] == "bus":
                    continue
                cells[cell][re.sub(r"\[\d+\]$", "", pin)] = value.strip().strip('"')
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


# ROUTED NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|(.)", re.S)


def verilog_tokens(text):
    tokens = []
    for found in VERILOG_TOKEN.finditer(text):
        escaped, name, constant, number, symbol = found.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}  # bit name to direction
        self.instances = {}  # name to (cell, [(pin, net)])
        self.ranges = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = verilog_tokens(text)
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind} at '{token[1]}' (token {position})")
        position += 1
        return token[1]

    def bits(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def net_reference():
        token = peek()
        if token[0] == "constant":
            take()
            return [None]
        name = take("name")
        if peek() == ("symbol", "["):
            take("symbol", "[")
            index = take("number")
            if peek() == ("symbol", ":"):
                fail(f"{path}: part select of {name} in a connection is not read")
            take("symbol", "]")
            return [f"{name}[{index}]"]
        return bits(name)

    def expression():
        if peek() == ("symbol", "{"):
            take("symbol", "{")
            nets = net_reference()
            while peek() == ("symbol", ","):
                take("symbol", ",")
                nets += net_reference()
            take("symbol", "}")
            return nets
        if peek() == ("symbol", ")"):
            return []
        return net_reference()

    def declaration(direction):
        span = None
        if peek() == ("symbol", "["):
            take("symbol", "[")
            high = int(take("number"))
            take("symbol", ":")
            low = int(take("number"))
            take("symbol", "]")
            span = (high, low)
        while True:
            name = take("name")
            if span:
                netlist.ranges[name] = span
            if direction:
                for bit in bits(name):
                    netlist.ports[bit] = direction
            if peek() == ("symbol", ","):
                take("symbol", ",")
                continue
            take("symbol", ";")
            break

    take("name", "module")
    netlist.module = take("name")
    take("symbol", "(")
    while peek() != ("symbol", ")"):
        take()
    take("symbol", ")")
    take("symbol", ";")
    while True:
        keyword = take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout"):
            declaration(keyword)
        elif keyword == "wire":
            declaration(None)
        elif keyword == "assign":
            left = net_reference()
            take("symbol", "=")
            right = net_reference()
            take("symbol", ";")
            if len(left) != len(right):
                fail(f"{path}: an assign of {len(left)} bits from {len(right)}")
            for target, source in zip(left, right):
                if target is None:
                    fail(f"{path}: an assign to a constant")
                if source is None:
                    fail(f"{path}: {target} is assigned a constant, which no cell drives")
                target, source = netlist.net(target), netlist.net(source)
                if target != source:
                    netlist.aliases[target] = source
        elif keyword in ("module", "reg", "parameter"):
            fail(f"{path}: '{keyword}' statements are not read; the netlist must be flat cells only")
        else:
            cell = keyword
            name = take("name")
            take("symbol", "(")
            connections = []
            while peek() != ("symbol", ")"):
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                nets = expression()
                take("symbol", ")")
                for net in nets:
                    if net is not None:
                        connections.append((pin, net))
                if peek() == ("symbol", ","):
                    take("symbol", ",")
            take("symbol", ")")
            take("symbol", ";")
            if name in netlist.instances:
                fail(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (cell, connections)
    if peek()[0] != "end":
        fail(f"{path}: more than one module")
    return netlist


# LEVEL MODEL
class Level:
    def __init__(self, name, folder, partition_report):
        self.name = name
        self.folder = folder
        self.unit_rules, port_rules, self.clock_outputs = LEVELS[name]
        self.unit_patterns = [(unit, re.compile(pattern)) for unit, pattern in self.unit_rules]
        self.port_units = {}
        for unit, ports in port_rules.items():
            for port in ports:
                self.port_units[port] = unit

        self.power = read_power(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.netlist = read_netlist(os.path.join(folder, "layout", "final.v"))
        self.macros = read_macro_pins(sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))))
        self.report = read_report(os.path.join(folder, "report.json"))
        self.partition_report = partition_report

        self.instances = self.netlist.instances
        self.cell_of = {name: cell for name, (cell, _) in self.instances.items()}
        for name, (cell, _) in self.power.items():
            self.cell_of.setdefault(name, cell)
        self.check_same_instances()
        self.connect()

    def check_same_instances(self):
        for name, (cell, _) in self.power.items():
            if name in self.instances:
                if self.instances[name][0] != cell:
                    fail(f"instance {name} is {cell} in the power table and {self.instances[name][0]} "
                         f"in the netlist")
            elif not FILL_CELLS.fullmatch(cell):
                fail(f"instance {name} ({cell}) has power but is not in the netlist")
        for name in self.instances:
            if name not in self.power:
                fail(f"instance {name} is in the netlist but has no power")

    def direction(self, name, cell, pin):
        if STANDARD_CELLS.fullmatch(cell):
            if pin in STANDARD_OUTPUTS:
                return "output"
            if pin in STANDARD_INPUTS:
                return "input"
            fail(f"instance {name}: pin {pin} of {cell} is in no pin table")
        if cell not in self.macros:
            fail(f"instance {name}: cell {cell} has no Liberty in the power folder")
        direction = self.macros[cell].get(pin)
        if direction not in ("input", "output"):
            fail(f"instance {name}: pin {pin} of {cell} has direction {direction}")
        return direction

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for bit, direction in self.netlist.ports.items():
            net = self.netlist.net(bit)
            if direction == "input":
                if net in self.driver:
                    fail(f"net {net} has two drivers, {self.driver[net]} and port {bit}")
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.loads[net].append(("port", bit))
            else:
                fail(f"port {bit} is {direction}")
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections:
                net = self.netlist.net(net)
                if self.direction(name, cell, pin) == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))

    def unit_of_name(self, name):
        for unit, pattern in self.unit_patterns:
            if pattern.fullmatch(name):
                return unit
        return None

    def unit_of_port(self, bit):
        base = re.sub(r"\[\d+\]$", "", bit)
        if base in CLOCK_PORTS:
            return None
        unit = self.port_units.get(base, self.port_units.get("*"))
        if unit is None:
            fail(f"port {bit} is in no port table of {self.name}")
        return unit


def read_report(path):
    """Sign-off's power figures of one level, in mW."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"cannot read {path}: not JSON")
    figures = {}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        try:
            figures[name] = float(report["figures"][name])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} holds no figure {name}")
    return figures


def register_clock_pin(cell):
    for pattern, pin in REGISTER_CELLS:
        if pattern.fullmatch(cell):
            return pin
    return None


def clock_pins(cell):
    pin = register_clock_pin(cell)
    if pin:
        return {pin}
    for pattern, pins in MACRO_CLOCK_PINS:
        if pattern.fullmatch(cell):
            return pins
    return set()


# CLASSES
def find_clock_cells(level):
    """Buffers, inverters and muxes that carry a clock to a clock pin, found backward from the pins."""
    clock_cells = set()
    pending = []
    for name, (cell, _) in level.instances.items():
        for pin, net in level.inputs[name]:
            if pin in clock_pins(cell):
                pending.append(net)
    for bit, direction in level.netlist.ports.items():
        if direction == "output" and re.sub(r"\[\d+\]$", "", bit) in level.clock_outputs:
            pending.append(level.netlist.net(bit))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        name = driver[0]
        if name == "port":
            continue
        cell = level.instances[name][0]
        if BUFFER_CELLS.fullmatch(cell) or MUX_CELLS.fullmatch(cell):
            clock_cells.add(name)
            for pin, input_net in level.inputs[name]:
                if pin in CLOCK_THROUGH_PINS:
                    pending.append(input_net)
    return clock_cells


def classify(level, clock_cells):
    classes = {}
    for name, cell in level.cell_of.items():
        if SPARE_NAMES.fullmatch(name):
            kind = "spare"
        elif FILL_CELLS.fullmatch(cell):
            kind = "fill and tap"
        elif ANTENNA_CELLS.fullmatch(cell):
            kind = "antenna"
        elif TIE_CELLS.fullmatch(cell):
            kind = "tie"
        elif SRAM_CELLS.fullmatch(cell):
            kind = "SRAM"
        elif PARTITION_CELLS.fullmatch(cell):
            kind = "partition"
        elif register_clock_pin(cell):
            kind = "registers"
        elif CLOCK_GATE_CELLS.fullmatch(cell) or CLOCK_NAMES.fullmatch(name) or name in clock_cells:
            kind = "clock"
        elif HOLD_NAMES.fullmatch(name) or DELAY_CELLS.fullmatch(cell):
            kind = "hold"
        elif REPAIR_NAMES.fullmatch(name):
            kind = "repair"
        elif PORT_BUFFER_NAMES.fullmatch(name):
            kind = "port buffers"
        elif STANDARD_CELLS.fullmatch(cell):
            kind = "logic"
        else:
            fail(f"instance {name}: cell {cell} is in no class")
        classes[name] = kind
    return classes


# WALKS
BOUNDARY = "\0boundary"
CLOCK = "\0clock"


def walk(start, step, memo):
    """Labels reached from start. step gives the next flat instances and the labels of one instance."""
    stack = [(start, False)]
    active = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        if not expanded:
            if name in active:
                fail(f"instance {name} lies on a loop of flat cells")
            active.add(name)
            following, labels = step(name)
            stack.append((name, True))
            for other in following:
                if other not in memo:
                    stack.append((other, False))
            continue
        following, labels = step(name)
        reach = set(labels)
        for other in following:
            reach |= memo[other]
        memo[name] = frozenset(reach)
        active.discard(name)
    return memo[start]


class Placer:
    def __init__(self, level, classes):
        self.level = level
        self.classes = classes
        self.units = {}
        self.rules = {}
        self.forward_memo = {}
        self.backward_memo = {}
        self.clock_memo = {}
        self.flat = {}
        for name in level.cell_of:
            if level.unit_of_name(name) is not None:
                self.flat[name] = False
            elif FLAT_NAMES.fullmatch(name):
                self.flat[name] = True
            else:
                fail(f"cannot place instance {name} ({level.cell_of[name]}): no rule of {level.name} "
                     f"matches its name")

    def passes(self, name):
        """A flat cell that a data walk goes through."""
        return self.flat[name] and self.classes[name] in ("logic", "hold", "repair", "port buffers", "tie")

    def endpoint_unit(self, name):
        kind = self.classes[name]
        if kind == "antenna":
            return None
        if kind == "partition":
            return BOUNDARY
        if self.flat[name]:
            if kind == "clock":
                return CLOCK
            fail(f"instance {name} is flat and no walk passes it")
        return self.level.unit_of_name(name)

    def forward_step(self, name):
        following, labels = [], []
        for net in self.level.outputs[name]:
            for load, pin in self.level.loads[net]:
                if load == "port":
                    labels.append(self.level.unit_of_port(pin) or CLOCK)
                elif self.passes(load):
                    following.append(load)
                else:
                    unit = self.endpoint_unit(load)
                    if unit is not None:
                        labels.append(unit)
        return following, labels

    def backward_step(self, name):
        following, labels = [], []
        for pin, net in self.level.inputs[name]:
            driver = self.level.driver.get(net)
            if driver is None:
                fail(f"net {net} at {name}.{pin} has no driver")
            source = driver[0]
            if source == "port":
                labels.append(self.level.unit_of_port(driver[1]) or CLOCK)
            elif self.passes(source):
                following.append(source)
            else:
                unit = self.endpoint_unit(source)
                if unit is not None:
                    labels.append(unit)
        return following, labels

    def forward(self, name):
        return walk(name, self.forward_step, self.forward_memo)

    def backward(self, name):
        return walk(name, self.backward_step, self.backward_memo)

    def place(self):
        level = self.level
        for name in level.cell_of:
            if not self.flat[name]:
                self.units[name] = level.unit_of_name(name)
                self.rules[name] = "name"
        for name in level.cell_of:
            if self.flat[name] and self.classes[name] == "fill and tap":
                self.units[name] = FILL_UNIT
                self.rules[name] = "fill"
        for name in level.cell_of:
            if self.flat[name] and self.passes(name):
                self.place_data(name)
        for name in level.cell_of:
            if self.flat[name] and self.classes[name] == "clock":
                self.place_clock(name)
        for name in level.cell_of:
            if self.flat[name] and self.classes[name] == "antenna":
                self.place_antenna(name)
        for name in level.cell_of:
            if name not in self.units:
                fail(f"cannot place instance {name} ({level.cell_of[name]}, class {self.classes[name]})")

    def place_data(self, name):
        forward = {unit for unit in self.forward(name) if not unit.startswith("\0")}
        if len(forward) == 1:
            self.units[name] = forward.pop()
            self.rules[name] = "forward"
            return
        backward = {unit for unit in self.backward(name) if not unit.startswith("\0")}
        if len(backward) == 1:
            self.units[name] = backward.pop()
            self.rules[name] = "driver side"
            return
        if forward or backward:
            self.units[name] = SHARED_LOGIC
            self.rules[name] = "shared"
            return
        if BOUNDARY in self.forward(name) and BOUNDARY in self.backward(name):
            self.units[name] = PARTITION_LINKS
            self.rules[name] = "partition to partition"
            return
        fail(f"cannot place instance {name} ({self.level.cell_of[name]}): its output reaches no unit "
             f"and no unit drives it")

    def clock_sinks(self, name, memo):
        def step(current):
            following, labels = [], []
            for net in self.level.outputs[current]:
                for load, pin in self.level.loads[net]:
                    if load == "port":
                        labels.append(self.level.unit_of_port(pin) or CLOCK)
                    elif (self.flat[load] and self.classes[load] == "clock"
                          and not CLOCK_GATE_CELLS.fullmatch(self.level.cell_of[load])
                          and pin in CLOCK_THROUGH_PINS):
                        following.append(load)
                    elif self.classes[load] == "partition":
                        labels.append(PARTITION_CLOCK)
                    elif self.classes[load] != "antenna":
                        unit = self.units.get(load)
                        if unit is None:
                            fail(f"clock cell {current} drives {load}, which is not placed")
                        labels.append(unit)
            return following, labels
        return walk(name, step, memo)

    def place_clock(self, name):
        sinks = {unit for unit in self.clock_sinks(name, self.clock_memo) if not unit.startswith("\0")}
        if not sinks:
            fail(f"cannot place clock instance {name}: it drives no clock sink")
        if len(sinks) == 1:
            self.units[name] = sinks.pop()
            self.rules[name] = "clock sinks"
        else:
            self.units[name] = SHARED_CLOCK
            self.rules[name] = "clock sinks in several units"

    def place_antenna(self, name):
        nets = [net for _, net in self.level.inputs[name]]
        if len(nets) != 1:
            fail(f"cannot place antenna {name}: it sits on {len(nets)} nets")
        driver = self.level.driver.get(nets[0])
        if driver is None:
            fail(f"cannot place antenna {name}: net {nets[0]} has no driver")
        if driver[0] == "port":
            unit = self.level.unit_of_port(driver[1])
        elif self.classes[driver[0]] == "partition":
            loads = {self.units.get(load) for load, _ in self.level.loads[nets[0]]
                     if load != "port" and self.classes[load] != "antenna"}
            unit = loads.pop() if len(loads) == 1 else None
        else:
            unit = self.units.get(driver[0])
        if unit is None:
            fail(f"cannot place antenna {name}: the driver of net {nets[0]} has no unit")
        self.units[name] = unit
        self.rules[name] = "antenna net driver"


# CLOCK GATING
def gating(level, classes):
    """The gate that clocks each register, or None, and each gate's share of open cycles."""
    gate_of = {}
    for name, cell in level.cell_of.items():
        if classes[name] != "registers":
            continue
        pin = register_clock_pin(cell)
        nets = [net for input_pin, net in level.inputs[name] if input_pin == pin]
        if len(nets) != 1:
            fail(f"register {name} has no clock net on {pin}")
        net = nets[0]
        gate = None
        for _ in range(1000):
            driver = level.driver.get(net)
            if driver is None:
                fail(f"clock net {net} of {name} has no driver")
            if driver[0] == "port":
                break
            driver_cell = level.cell_of[driver[0]]
            if CLOCK_GATE_CELLS.fullmatch(driver_cell):
                gate = driver[0]
                break
            if not BUFFER_CELLS.fullmatch(driver_cell):
                break
            net = [input_net for input_pin, input_net in level.inputs[driver[0]] if input_pin == "A"][0]
        else:
            fail(f"the clock of {name} loops")
        gate_of[name] = gate
    open_share = {}
    for name, cell in level.cell_of.items():
        if not CLOCK_GATE_CELLS.fullmatch(cell):
            continue
        rates = []
        for pin in ("CLK", "GCLK"):
            key = f"{name}.{pin}"
            if key not in level.activity:
                fail(f"clock gate {name} has no activity on {pin}")
            rates.append(level.activity[key][0])
        if rates[0] <= 0:
            fail(f"clock gate {name} has no toggles on CLK")
        open_share[name] = rates[1] / rates[0]
    return gate_of, open_share


def bank_name(name):
    name = re.sub(r"\$\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# HOLD PATH GROUPS
def hold_groups(level, classes, placer):
    """Hold cells by the unit on each side, past any further buffers."""
    def describe(endpoint, pin, side):
        if endpoint == "port":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        if classes[endpoint] == "partition":
            return f"{endpoint} {side}"
        if placer.units[endpoint] == "port buffers":
            return re.sub(r"_?\d+$", "", endpoint)
        return placer.units[endpoint]

    def through(name):
        return (placer.flat[name] and classes[name] != "clock"
                and BUFFER_CELLS.fullmatch(level.cell_of[name]) is not None)

    def ends(start, forward):
        found = set()
        seen = set()
        pending = [start]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if forward:
                pairs = [(load, pin) for net in level.outputs[current] for load, pin in level.loads[net]]
            else:
                pairs = []
                for _, net in level.inputs[current]:
                    if net not in level.driver:
                        fail(f"net {net} at {current} has no driver")
                    pairs.append(level.driver[net])
            for other, pin in pairs:
                if other != "port" and classes[other] == "antenna":
                    continue
                if other != "port" and through(other):
                    pending.append(other)
                else:
                    found.add(describe(other, pin, "inputs" if forward else "outputs"))
        if len(found) > 3:
            return f"several ({len(found)})"
        return ", ".join(sorted(found)) or "nothing"

    groups = defaultdict(lambda: [0, 0.0])
    for name, kind in classes.items():
        if kind != "hold":
            continue
        key = (ends(name, False), ends(name, True))
        groups[key][0] += 1
        groups[key][1] += level.power[name][1][3]
    return groups


def hold_sinks(level, classes, placer, gate_of):
    """Hold cells by the kind of pin that their output reaches, past further data cells."""
    def kind(load):
        if load == "port":
            return "output ports"
        found = classes[load]
        if found == "registers":
            return "gated registers" if gate_of.get(load) else "free registers"
        if found == "partition":
            return "partition inputs"
        if found == "port buffers":
            return "port buffers"
        if found == "clock":
            return "clock gate enables"
        return found

    kinds = defaultdict(lambda: [0, 0.0])
    for name, found in classes.items():
        if found != "hold":
            continue
        reached = set()
        seen = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in level.outputs[current]:
                for load, _ in level.loads[net]:
                    if load != "port" and classes[load] == "antenna":
                        continue
                    if load != "port" and placer.passes(load) and classes[load] != "port buffers":
                        pending.append(load)
                    else:
                        reached.add(kind(load))
        if not reached:
            fail(f"hold cell {name} reaches no pin")
        key = ", ".join(sorted(reached))
        kinds[key][0] += 1
        kinds[key][1] += level.power[name][1][3]
    return kinds


# TABLES
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent_range(shares):
    if not shares:
        return ["", ""]
    return [f"{100 * sum(shares) / len(shares):.2f}", f"{100 * min(shares):.2f} to {100 * max(shares):.2f}"]


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for number, row in enumerate([header] + rows):
        lines.append(("   " + "  ".join(str(text).ljust(width) for text, width in zip(row, widths))).rstrip())
        if number == 0:
            lines.append(rule)
    return lines + [rule, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


class Tables:
    def __init__(self, level, classes, placer, gate_of, open_share):
        self.level = level
        self.classes = classes
        self.placer = placer
        self.units = placer.units
        self.gate_of = gate_of
        self.open_share = open_share
        self.power = level.power

        self.unit_order = [unit for unit, _ in level.unit_rules]
        for extra in (SHARED_LOGIC, PARTITION_LINKS, SHARED_CLOCK, PARTITION_CLOCK, FILL_UNIT):
            if extra in self.units.values():
                self.unit_order.append(extra)
        unknown = set(self.units.values()) - set(self.unit_order)
        if unknown:
            fail(f"units outside the table: {sorted(unknown)}")
        self.class_order = [kind for kind in CLASSES if kind in classes.values()]

        self.table = defaultdict(float)
        self.counts = defaultdict(int)
        for name, unit in self.units.items():
            self.table[unit, classes[name]] += self.power[name][1][3]
            self.counts[unit, classes[name]] += 1

    def power_table(self):
        level = self.level
        table_total = sum(self.table.values())
        listed_total = sum(values[3] for _, values in self.power.values())
        print(f"{level.name}: table total {table_total * 1e3:.6f} mW, sum of total_w {listed_total * 1e3:.6f} mW")
        if abs(table_total - listed_total) > 1e-9 * abs(listed_total) + 1e-12:
            fail(f"{level.name}: the table total differs from the sum of total_w")
        if sum(self.counts.values()) != len(self.power):
            fail(f"{level.name}: {sum(self.counts.values())} instances in the table, {len(self.power)} "
                 f"in the power table")

        rows = []
        for unit in self.unit_order + ["total"]:
            units = self.unit_order if unit == "total" else [unit]
            values = [sum(self.table[each, kind] for each in units) for kind in self.class_order]
            cells = sum(self.counts[each, kind] for each in units for kind in self.class_order)
            rows.append([unit, str(cells)] + [milliwatts(value) for value in values]
                        + [milliwatts(sum(values)), f"{100 * sum(values) / listed_total:.1f}"])
        lines = simple_table(f"Power of {level.name} by unit and class (mW)",
                             ["unit", "cells"] + self.class_order + ["total", "share %"], rows)

        report = level.report
        text = (f"The table total is {table_total * 1e3:.4f} mW and the sum of total_w is "
                f"{listed_total * 1e3:.4f} mW. Sign-off's power_mw is {report['power_mw']:.4f} mW.")
        partitions = sorted(name for name, kind in self.classes.items() if kind == "partition")
        partition_power = 0.0
        if partitions:
            rest = report["power_mw"] - listed_total * 1e3
            partition_power = len(partitions) * level.partition_report["power_mw"]
            text += (f" The {len(partitions)} partitions ({', '.join(partitions)}) are 0 W here, because "
                     f"sign-off counts each at its own run's power. Sign-off's total less this table leaves "
                     f"{rest:.4f} mW, {rest / len(partitions):.4f} mW for each partition, against "
                     f"{level.partition_report['power_mw']:.4f} mW in the partition's own run.")
        lines += [text, ""]

        # Sign-off's own groups
        by_class = defaultdict(float)
        for (_, kind), value in self.table.items():
            by_class[kind] += value * 1e3
        # Sign-off counts the spare flops as sequential, so they join the registers here.
        spare_flops = sum(self.power[name][1][3] * 1e3 for name, kind in self.classes.items()
                          if kind == "spare" and register_clock_pin(level.cell_of[name]))
        other = sum(value for kind, value in by_class.items() if kind not in ("clock", "registers", "SRAM"))
        other -= spare_flops
        split = [
            ("clock", by_class["clock"], report["clock_power_mw"]),
            ("registers and spare flops", by_class["registers"] + spare_flops, report["sequential_power_mw"]),
            ("SRAM and partitions", by_class["SRAM"] + partition_power, report["macro_power_mw"]),
            ("all other classes", other, report["combinational_power_mw"]),
        ]
        for name, ours, theirs in split:
            print(f"{level.name}: {name} {ours:.6f} mW, sign-off {theirs:.6f} mW")
            if abs(ours - theirs) > 1e-6 * max(1.0, abs(theirs)):
                fail(f"{level.name}: the classes {name} give {ours:.6f} mW and sign-off's group {theirs:.6f} mW")
        lines += simple_table(f"Classes of {level.name} against sign-off's groups (mW)",
                              ["classes", "this table", "sign-off"],
                              [[name, f"{ours:.4f}", f"{theirs:.4f}"] for name, ours, theirs in split])
        lines += ["Sign-off's groups are the clock, sequential, macro and combinational power of its report.", ""]

        rules = defaultdict(int)
        for rule in self.placer.rules.values():
            rules[rule] += 1
        lines += ["Instances by the rule that placed them: "
                  + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) + ".", ""]
        return lines + [f"* {note}" for note in NOTES] + [""]

    def gating_table(self):
        rows = []
        every = {"registers": [], "gated": [], "gates": []}
        for unit in self.unit_order + ["total"]:
            if unit == "total":
                registers, gated, gates = every["registers"], every["gated"], every["gates"]
            else:
                registers = [name for name in self.units
                             if self.units[name] == unit and self.classes[name] == "registers"]
                gated = [name for name in registers if self.gate_of[name]]
                gates = [name for name in self.units
                         if self.units[name] == unit and CLOCK_GATE_CELLS.fullmatch(self.level.cell_of[name])]
                if not registers and not gates:
                    continue
                every["registers"] += registers
                every["gated"] += gated
                every["gates"] += gates
            gated_power = sum(self.power[name][1][3] for name in gated)
            ungated_power = sum(self.power[name][1][3] for name in registers if not self.gate_of[name])
            rows.append([unit, str(len(registers)), str(len(gated)),
                         f"{100 * len(gated) / len(registers):.1f}" if registers else "", str(len(gates))]
                        + percent_range([self.open_share[gate] for gate in gates])
                        + [milliwatts(gated_power), milliwatts(ungated_power)])
        lines = simple_table(f"Clock gating of {self.level.name} by unit",
                             ["unit", "registers", "gated", "gated %", "gates", "open % mean", "open % range",
                              "gated registers mW", "ungated registers mW"], rows)
        return lines + ["A register is gated when a clock gate's output drives its clock pin through buffers. "
                        "A gate's open share is its GCLK toggle rate over its CLK toggle rate in the activity "
                        "file. The registers' power is their own total_w, without their clock tree.", ""]

    def bank_table(self):
        banks = defaultdict(lambda: [0, 0.0])
        for name, unit in self.units.items():
            if self.classes[name] == "registers" and not self.gate_of[name]:
                bank = banks[unit, bank_name(name)]
                bank[0] += 1
                bank[1] += self.power[name][1][3]
        rows = []
        for unit in self.unit_order:
            unit_banks = sorted(((key[1], value) for key, value in banks.items() if key[0] == unit),
                                key=lambda item: (-item[1][1], item[0]))
            for bank, (count, bank_power) in unit_banks:
                rows.append([unit, f"``{bank}``", str(count), milliwatts(bank_power)])
        if not rows:
            return [f"{self.level.name} has no ungated register.", ""]
        lines = simple_table(f"Ungated register banks of {self.level.name} by unit, by power",
                             ["unit", "bank", "registers", "mW"], rows)
        return lines + ["A bank is the registers whose names differ only in their indices.", ""]

    def hold_table(self, groups):
        if not groups:
            return [f"{self.level.name} has no hold buffer.", ""]
        ordered = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
        rows = [[driver, sink, str(count), milliwatts(group_power)]
                for (driver, sink), (count, group_power) in ordered]
        rows.append(["total", "", str(sum(count for count, _ in groups.values())),
                     milliwatts(sum(group_power for _, group_power in groups.values()))])
        lines = simple_table(f"Hold buffers of {self.level.name} by path",
                             ["driver side", "sink side", "cells", "mW"], rows)
        return lines + ["The driver side is the unit of the cell that drives the hold buffer and the sink "
                        "side the unit of the cells that its output reaches, past further flat buffers, "
                        "inverters and delay cells in both directions. Port buffers are named by their kind "
                        "and partitions by their pins. Several (N) stands for N units, ports or "
                        "partitions.", ""]

    def hold_sink_table(self, kinds):
        if not kinds:
            return [f"{self.level.name} has no hold buffer.", ""]
        ordered = sorted(kinds.items(), key=lambda item: (-item[1][0], item[0]))
        rows = [[key, str(count), milliwatts(kind_power)] for key, (count, kind_power) in ordered]
        rows.append(["total", str(sum(count for count, _ in kinds.values())),
                     milliwatts(sum(kind_power for _, kind_power in kinds.values()))])
        lines = simple_table(f"Hold buffers of {self.level.name} by what they feed",
                             ["pins reached", "cells", "mW"], rows)
        return lines + ["Each hold buffer is walked forward through logic, tie, repair and hold cells to "
                        "the pins that it reaches. A register is gated when a clock gate drives its clock "
                        "pin through buffers.", ""]

    def write(self, groups, out, command, kinds):
        level = self.level
        title = f"Power of {level.name} by unit"
        lines = heading(title, "=")
        lines += [f"Written by ``{command}`` from ``{os.path.abspath(level.folder)}``.", ""]
        lines += heading("Power by unit and class", "-") + self.power_table()
        lines += heading("Clock gating", "-") + self.gating_table()
        lines += heading("Ungated register banks", "-") + self.bank_table()
        lines += heading("Hold buffers by path", "-") + self.hold_table(groups)
        lines += heading("Hold buffers by what they feed", "-") + self.hold_sink_table(kinds)
        with open(os.path.join(out, f"{level.name}.rst"), "w") as handle:
            handle.write("\n".join(lines))

        with open(os.path.join(out, f"{level.name}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "class", "cells", "total_w"])
            for unit in self.unit_order:
                for kind in self.class_order:
                    if self.counts[unit, kind]:
                        writer.writerow([unit, kind, self.counts[unit, kind], f"{self.table[unit, kind]:.6e}"])

        with open(os.path.join(out, f"{level.name}_instances.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "class", "unit", "rule", "clock_gate", "open_share",
                             "internal_w", "switching_w", "leakage_w", "total_w"])
            for name in sorted(self.units):
                cell, values = self.power[name]
                share = f"{self.open_share[name]:.6f}" if name in self.open_share else ""
                writer.writerow([name, cell, self.classes[name], self.units[name], self.placer.rules[name],
                                 self.gate_of.get(name) or "", share] + [f"{value:.6e}" for value in values])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--partition-signoff", help="sign-off's output folder of the partition, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    command = " ".join(["python3", "checks/power_units.py"] + sys.argv[1:])

    try:
        partition_report = None
        if arguments.partition_signoff:
            partition_report = read_report(os.path.join(arguments.partition_signoff, "report.json"))
        level = Level(arguments.level, arguments.signoff, partition_report)
        clock_cells = find_clock_cells(level)
        classes = classify(level, clock_cells)
        placer = Placer(level, classes)
        placer.place()
        if any(kind == "partition" for kind in classes.values()) and partition_report is None:
            fail(f"{level.name} holds partitions: give --partition-signoff")
        gate_of, open_share = gating(level, classes)
        groups = hold_groups(level, classes, placer)
        kinds = hold_sinks(level, classes, placer, gate_of)
        os.makedirs(arguments.out, exist_ok=True)
        Tables(level, classes, placer, gate_of, open_share).write(groups, arguments.out, command, kinds)
    except Failure as failure:
        print(f"POWER UNITS FAIL {arguments.level}: {failure}")
        sys.exit(1)
    print(f"POWER UNITS PASS {arguments.level}: {os.path.join(arguments.out, arguments.level + '.rst')}")


if __name__ == "__main__":
    main()
