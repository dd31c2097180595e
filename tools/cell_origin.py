#!/usr/bin/env python3
# ============================================================================
# cell_origin.py : cells added by the layout, by stage and rule
# ============================================================================
"""Usage: cell_origin.py --netlist V --stages DEF... [--logs LOG...] --lef LEF...

The stage DEFs go in flow order; the last one is the layout judged. Exits 2
when an input can't be read or a repair line of a log is not understood."""

import argparse
import collections
import math
import os
import re
import sys

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
BUFFER_OR_INVERTER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "fanout", "split", "max_cap", "max_length", "wire", "remap")
REPAIR = re.compile(r"^(%s)\d+$" % "|".join(REPAIR_PREFIXES))

# Kind of an added cell, instance name and cell name patterns; the first
# match decides
KINDS = [
    ("ECO logic",               r"^eco_\d+$", ""),
    ("ECO buffer trees",        r"^eco_tree_", ""),
    ("ECO split buffers",       r"^eco_split_", ""),
    ("ECO ties",                r"^eco_tie_", ""),
    ("ECO diodes",              r"^eco_diode_", ""),
    ("ECO other",               r"^eco", ""),
    ("clock tree",              r"^(clkbuf|clkload|clock_trunk)", ""),
    ("reset and scan trees",    r"^tree_", ""),
    ("hold",                    r"^hold\d", ""),
] + [("repair " + prefix,       r"^%s\d+$" % prefix, "") for prefix in REPAIR_PREFIXES] + [
    ("lock-up latches",         r"^scan_lockup_", r"^sg13g2_dl"),
    ("ties",                    r"", TIE.pattern),
    ("antenna diodes",          r"", r"^sg13g2_antenna"),
]
EARLIER_SYNTHESIS = "synthesized, not in this netlist"

FANOUT_BANDS = [("0", 0, 0), ("1-8", 1, 8), ("9-16", 9, 16), ("17-64", 17, 64), ("65+", 65, math.inf)]
LENGTH_BANDS = [("< 200 um", 0, 200), ("200-600 um", 200, 600), ("600-1500 um", 600, 1500),
                ("> 1500 um", 1500, math.inf)]
DRIVER_KINDS = ("register", "clock gate", "logic gate", "tie", "macro pin", "pad/port", "ECO cell",
                "no driver")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun("%s: %s" % (path, getattr(error, "strerror", None) or error))


def open_lines(path):
    try:
        return open(path)
    except OSError as error:
        raise CannotRun("%s: %s" % (path, error.strerror))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subkind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def is_standard(self):
        return self.kind == "CORE" and self.subkind != "SPACER"

    def inputs(self):
        return [pin for pin, (direction, use, point) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_info = None
        in_obstruction = False
        in_properties = False
        with open_lines(path) as stream:
            for line in stream:
                words = line.replace(";", " ;").split()
                if not words:
                    continue
                key = words[0]
                if master is None:
                    if key == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                        in_properties = False
                    elif key == "MACRO" and not in_properties:
                        master = Master(words[1])
                    continue
                if in_obstruction:
                    if key == "END" and len(words) == 1:
                        in_obstruction = False
                elif pin is not None:
                    if key == "DIRECTION":
                        pin_info[0] = words[1]
                    elif key == "USE":
                        pin_info[1] = words[1]
                    elif key == "RECT" and pin_info[2] is None:
                        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                        x0, y0, x1, y1 = numbers[-4:]
                        pin_info[2] = ((x0 + x1) / 2, (y0 + y1) / 2)
                    elif key == "END" and words[1:2] == [pin]:
                        master.pins[pin] = tuple(pin_info)
                        pin = None
                elif key == "CLASS":
                    master.kind = words[1]
                    master.subkind = words[2] if len(words) > 2 and words[2] != ";" else ""
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    pin_info = ["", "SIGNAL", None]
                elif key == "OBS":
                    in_obstruction = True
                elif key == "END" and words[1:2] == [master.name]:
                    masters[master.name] = master
                    master = None
    if not masters:
        raise CannotRun("no cells in the LEFs")
    return masters


def master_of(masters, name, where):
    if name not in masters:
        raise CannotRun("%s: cell %s is in none of the LEFs" % (where, name))
    return masters[name]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    if not text or "'" in text:
        return None
    return plain(text.lstrip("\\")) if text.startswith("\\") else text


def read_netlist(path):
    text = read_text(path)
    cells = {}
    connections = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = plain(name.lstrip("\\"))
        cells[name] = master
        pins = {}
        for pin, value in CONNECTION.findall(body):
            if value.startswith("{"):
                parts = value.strip("{}").split(",")
                for index, part in enumerate(parts):
                    pins["%s[%d]" % (pin, len(parts) - 1 - index)] = net_name(part)
            else:
                pins[pin] = net_name(value)
        connections[name] = pins
    if not cells:
        raise CannotRun("%s: no cells" % path)
    return cells, connections


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.components = {}
        self.ports = {}
        self.nets = {}


def statements(lines):
    """Joins each '- ...' statement of a section up to its ';'."""
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            statement = [stripped]
        elif statement:
            statement.append(stripped)
        if statement and stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, with_nets):
    layout = Layout(path)
    found = set()
    section = None
    buffer = []
    net = None
    with open_lines(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = float(line.split()[3])
            elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                found.add(section)
                buffer = []
            elif line.startswith("END ") and line.split()[1] == section:
                found.add("END " + section)
                if section == "COMPONENTS":
                    for statement in statements(buffer):
                        words = statement.split()
                        placement = PLACEMENT.search(statement)
                        x, y, orient = (int(placement.group(2)), int(placement.group(3)),
                                        placement.group(4)) if placement else (0, 0, "N")
                        layout.components[plain(words[1])] = (words[2], x, y, orient)
                elif section == "PINS":
                    for statement in statements(buffer):
                        placement = PLACEMENT.search(statement)
                        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
                        layout.ports[plain(statement.split()[1])] = (
                            int(placement.group(2)) if placement else 0,
                            int(placement.group(3)) if placement else 0,
                            direction.group(1) if direction else "")
                section = None
                buffer = []
            elif section in ("COMPONENTS", "PINS"):
                buffer.append(line)
            elif section == "NETS" and with_nets:
                # Pins come before the first '+' of a net; its wiring is skipped
                stripped = line.strip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = plain(words[1])
                    layout.nets[net] = []
                    text = " ".join(words[2:])
                elif net is not None:
                    text = stripped
                else:
                    continue
                words = text.split()
                ended = "+" in words or stripped.endswith(";")
                head = " ".join(words[:words.index("+")] if "+" in words else words)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst == "PIN":
                        layout.nets[net].append((None, plain(pin)))
                    elif inst != "*":
                        layout.nets[net].append((plain(inst), plain(pin)))
                if ended:
                    net = None
    for key in ("COMPONENTS", "NETS"):
        if key not in found:
            raise CannotRun("%s has no %s section" % (path, key))
        if "END " + key not in found:
            raise CannotRun("%s: the %s section is cut off" % (path, key))
    return layout


# ----------------------------------------------------------------------------
# Connectivity of the layout
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT" or (inst is None and direction == "INPUT"):
                    self.driver.setdefault(net, (inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return master_of(self.masters, self.layout.components[inst][0], self.layout.path)

    def direction(self, inst, pin):
        if inst is None:
            return self.layout.ports.get(pin, (0, 0, ""))[2]
        if inst not in self.layout.components:
            raise CannotRun("%s: net pin of unknown cell %s" % (self.layout.path, inst))
        return self.master(inst).pins.get(pin, ("", "", None))[0]

    def is_repeater(self, inst):
        return inst is not None and bool(REPEATER.match(self.layout.components[inst][0]))

    def point(self, inst, pin):
        """Pin position in um: the pin's first shape, or the cell origin."""
        if inst is None:
            x, y, _ = self.layout.ports.get(pin, (0, 0, ""))
            return x / self.layout.units, y / self.layout.units
        _, x, y, orient = self.layout.components[inst]
        master = self.master(inst)
        x /= self.layout.units
        y /= self.layout.units
        offset = master.pins.get(pin, (None, None, None))[2]
        if offset is None:
            return x, y
        px, py = offset
        width, height = master.width, master.height
        turned = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }
        dx, dy = turned.get(orient, (px, py))
        return x + dx, y + dy

    def output_pin(self, inst):
        return next((pin for pin, info in self.master(inst).pins.items() if info[0] == "OUTPUT"), None)

    def input_net(self, inst):
        for pin in self.master(inst).inputs():
            net = self.pin_net.get((inst, pin))
            if net is not None:
                return net
        return None

    def output_nets(self, inst):
        return [self.pin_net[(inst, pin)] for pin, info in self.master(inst).pins.items()
                if info[0] == "OUTPUT" and (inst, pin) in self.pin_net]

    def root(self, inst):
        """First driver above a cell that is not a repeater."""
        seen = set()
        while inst not in seen:
            seen.add(inst)
            net = self.input_net(inst)
            driver = self.driver.get(net) if net else None
            if driver is None:
                return None
            if not self.is_repeater(driver[0]):
                return driver
            inst = driver[0]
        return None

    def tree(self, root):
        """Repeaters and sink pins below a driver pin."""
        repeaters = []
        sinks = []
        start = self.pin_net.get(root)
        pending = [start] if start else []
        seen = set(pending)
        while pending:
            net = pending.pop()
            for inst, pin in self.loads[net]:
                if self.is_repeater(inst) and pin in self.master(inst).inputs():
                    repeaters.append(inst)
                    for below in self.output_nets(inst):
                        if below not in seen:
                            seen.add(below)
                            pending.append(below)
                else:
                    sinks.append((inst, pin))
        return repeaters, sinks


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def kind_of(name, master, first_stage, stages):
    for kind, name_pattern, master_pattern in KINDS:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return kind
    if first_stage == stages[0]:
        return EARLIER_SYNTHESIS
    prefix = re.match(r"^[A-Za-z_]*?(?=_?\d|$)", name).group(0) or name[:12]
    return "other: " + prefix


def driver_kind(graph, netlist_cells, root):
    if root is None:
        return "no driver"
    inst, pin = root
    if inst is None:
        return "pad/port"
    master = graph.master(inst)
    if inst.startswith("eco") and inst not in netlist_cells:
        return "ECO cell"
    if master.kind == "PAD":
        return "pad/port"
    if master.kind == "BLOCK":
        return "macro pin"
    if TIE.match(master.name):
        return "tie"
    if CLOCK_GATE.match(master.name):
        return "clock gate"
    if REGISTER.match(master.name):
        return "register"
    return "logic gate"


def fanout_minimum(sinks):
    return math.ceil((sinks - 8) / 7) if sinks > 8 else 0


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

# Repair messages: what each states and the pattern of its numbers. Any other
# repair message stops the run, so that no finding goes unread.
REPAIR_MESSAGES = {
    "RSZ-0026": ("buffers removed by hand", r"Removed (\d+) buffers\.$"),
    "RSZ-0032": ("hold buffers inserted", r"Inserted (\d+) hold buffers\.$"),
    "RSZ-0034": ("slew violations", r"Found (\d+) slew violations\.$"),
    "RSZ-0035": ("fanout violations", r"Found (\d+) fanout violations\.$"),
    "RSZ-0036": ("capacitance violations", r"Found (\d+) capacitance violations\.$"),
    "RSZ-0037": ("long wire violations", r"Found (\d+) long wires\.$"),
    "RSZ-0038": ("buffers inserted, nets", r"Inserted (\d+) buffers in (\d+) nets\.$"),
    "RSZ-0039": ("cells resized", r"Resized (\d+) instances\.$"),
    "RSZ-0040": ("buffers inserted", r"Inserted (\d+) buffers\.$"),
    "RSZ-0043": ("pins swapped", r"Swapped pins on (\d+) instances"),
    "RSZ-0046": ("hold violations, endpoints", r"Found (\d+) endpoints with hold violations\.$"),
    "RSZ-0051": ("cells resized: up, up match, down, VT",
                 r"Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down, (\d+) VT"),
    "RSZ-0059": ("buffers removed", r"Removed (\d+) buffers\.$"),
    "RSZ-0062": ("repair short of its margin", r"Unable to repair all (setup) violations\.$"),
    "RSZ-0094": ("setup violations, endpoints", r"Found (\d+) endpoints with setup violations\.$"),
    "RSZ-0098": ("setup violations, endpoints", r"No setup violations found()"),
    "RSZ-0099": ("endpoints repaired of violating", r"Repairing (\d+) out of (\d+)"),
    "RSZ-0132": ("cells resized for hold", r"Resized (\d+) instances\.$"),
    "RSZ-9430": ("drivers still over the slew limit",
                 r"The slew limit, less the margin, is still not met at (\d+) driver"),
    "RSZ-9903": ("logic cones rebuilt", r"Rebuilt (\d+) cones of logic"),
    "RSZ-9905": ("logic kept in its form by setup repair", r"With -skip_pin_swap the logic keeps its form too()"),
    "RSZ-9910": ("tie cells removed", r"Removed (\d+) tie cells"),
    "RSZ-9912": ("tie cells added, moved; buffers behind them removed",
                 r"Tie cells held too many pins or too much wire: "
                 r"added (\d+), moved (\d+), removed (\d+) buffers"),
    "RSZ-9914": ("nets close to their limits", r"^(\d+) nets meet their limits too narrowly"),
    "RSZ-9933": ("free area, um2 and % of the cells, when setup repair stopped",
                 r"Room was not short \((\d+) um\^2 free, ([\d.]+) % of the cells\)"),
    "RSZ-9950": ("a mode met before misses again and is repaired",
                 r"A mode that was met misses now, and is repaired\.()$"),
    "RSZ-9951": ("pins over limits on mode-dependent clocks", r"Limits are missed at (\d+) pin\(s\)"),
    "RSZ-9969": ("all cells sized together before routing",
                 r"Before detailed routing all cells are sized together()"),
    "RSZ-9970": ("nets open to noise at set/reset or block pins",
                 r"Found (\d+) net\(s\) ahead of set or reset"),
    "RSZ-9971": ("nets open to noise at set/reset pins", r"Switching neighbours could flip (\d+) net\(s\)"),
    "RSZ-9972": ("nets into blocks that need sharp edges", r"Found (\d+) net\(s\) into or over blocks"),
    "RSZ-9973": ("block inputs at risk of their slew limit",
                 r"Switching neighbours could put (\d+) input\(s\)"),
    "RSZ-9982": ("output ports without buffer or slew limit", r"^(\d+) output port\(s\) have no buffer"),
    "RSZ-9984": ("ties and kept buffers moved", r"Moved tie cells, .*: (\d+) moves"),
    "GPL-0107": ("timing-driven repair area, um2 and %",
                 r"Timing-driven: repair_design delta area: ([\d.]+) um\^2 \(([+-]?[\d.]+)%\)"),
    "GPL-1013": ("timing-driven area in all, um2 and %",
                 r"Total timing-driven delta area: ([\d.]+) \(([+-]?[\d.]+)%\)"),
    "CTS-0018": ("clock buffers created", r"Created (\d+) clock buffers"),
    "GRT-0012": ("antenna violations", r"Found (\d+) antenna violations"),
    "GRT-0015": ("antenna diodes inserted", r"Inserted (\d+) diodes"),
}
CHECKED_FAMILIES = ("RSZ",)
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR)\s+([A-Z]+-\d+)\]\s*(.*)$")

# Lines of the flow's own scripts about cells they add or take out
FLOW_LINES = [
    ("buffers and inverters taken out of a net", r"^(\S+): (\d+) buffers and inverters taken out$"),
    ("tree built: buffers, levels", r"^(\S+): (\d+) buffers in (\d+) levels$"),
    ("clock trunk buffers", r"^clock trunk: (\d+) buffers"),
    ("patch: cells removed, added, registers", r"^eco: (\d+) cells removed, (\d+) added \((\d+) registers\)"),
    ("patch: tree buffers, trees", r"^eco: (\d+) buffers in (\d+) trees"),
    ("cells added, diodes, resized", r"^eco: (\d+) cells added \((\d+) diodes\), (\d+) resized"),
    ("scan links delayed for hold", r"^eco: (\d+) new scan links delayed"),
]

# Repair tables, by the header and by the field count of their final row
TABLES = [
    ("design repair", r"^Iteration \|\s+Area\s+\|\s+Resized\s+\|\s+Buffers\s+\|\s+Nets repaired", 6,
     ("area", "resized", "buffers", "nets", "left")),
    ("setup repair", r"^\s+Iter\s+\|\s+Removed\s+\|\s+Resized\s+\|\s+Inserted", 11,
     ("removed", "resized", "inserted", "cloned", "pin swaps", "area", "WNS", "TNS", "violating")),
    ("hold repair", r"^Iteration \|\s+Resized\s+\|\s+Buffers\s+\|\s+Cloned Gates", 8,
     ("resized", "buffers", "cloned", "area", "WNS", "TNS")),
]


def read_log(path):
    rows = []
    pending = []
    run = None
    with open_lines(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            message = MESSAGE.match(line)
            if message:
                tag, text = message.group(2), message.group(3)
                if tag in REPAIR_MESSAGES:
                    what, pattern = REPAIR_MESSAGES[tag]
                    found = re.match(pattern, text)
                    if not found:
                        raise CannotRun("%s:%d: %s line not understood: %s" % (path, number, tag, text))
                    rows.append((number, tag, what, ", ".join(found.groups()) or "0"))
                elif tag.split("-")[0] in CHECKED_FAMILIES:
                    raise CannotRun("%s:%d: repair message %s not known: %s" % (path, number, tag, text))
                continue
            for kind, header, fields, names in TABLES:
                if re.match(header, line):
                    pending.append((kind, fields, names, number))
            if re.match(r"^\s*final\s*\|", line):
                values = [value.strip() for value in line.split("|")]
                table = next((entry for entry in reversed(pending) if entry[1] == len(values)), None)
                if table is None:
                    raise CannotRun("%s:%d: final row of no known repair table: %s" % (path, number, line))
                pending.remove(table)
                kind, _, names, _ = table
                rows.append((number, "table", kind, ", ".join(
                    "%s %s" % (name, value) for name, value in zip(names, values[1:]) if value)))
                continue
            for what, pattern in FLOW_LINES:
                found = re.match(pattern, line)
                if not found:
                    continue
                # A run of lines about single nets becomes one row
                per_net = pattern.startswith(r"^(\S+):")
                if per_net and run and run["what"] == what and run["end"] == number - 1:
                    run["end"] = number
                    run["nets"] += 1
                    run["buffers"] += int(found.group(2))
                    rows[-1] = (run["start"], "flow", what,
                                "%d nets, %d buffers" % (run["nets"], run["buffers"]))
                else:
                    run = {"what": what, "start": number, "end": number, "nets": 1,
                           "buffers": int(found.group(2)) if per_net else 0}
                    rows.append((number, "flow", what, ", ".join(found.groups())))
    if pending:
        raise CannotRun("%s:%d: %s table has no final row" % (path, pending[0][3], pending[0][0]))
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rule(title):
    print()
    print(title)
    print("-" * 100)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--logs", nargs="*", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except CannotRun as error:
        print("cell_origin: cannot run: %s" % error)
        return 2
    return 0


def report(args):
    masters = read_lefs(args.lef)
    netlist_cells, netlist_pins = read_netlist(args.netlist)
    stages = [stage_name(path) for path in args.stages]
    layouts = [read_def(path, path == args.stages[-1]) for path in args.stages]
    logs = [(stage_name(path), read_log(path)) for path in args.logs]
    last = layouts[-1]
    graph = Graph(last, masters)

    def standard(cells, where):
        kept = {}
        for name, master in cells.items():
            if name.startswith("FILL_"):
                continue
            if master_of(masters, master, where).is_standard():
                kept[name] = master
        return kept

    synthesized = standard(netlist_cells, args.netlist)
    placed = standard({name: entry[0] for name, entry in last.components.items()}, last.path)
    first_seen = {}
    first_master = {}
    for stage, layout in zip(stages, layouts):
        for name, entry in layout.components.items():
            if name not in first_seen:
                first_seen[name] = stage
                first_master[name] = entry[0]

    def area(names, cells):
        return sum(masters[cells[name]].area for name in names)

    print("Cells of the layout %s against the netlist %s" % (args.stages[-1], args.netlist))

    # Standard cells
    rule("a. Standard cells (fill, pads, corners, pad fillers, bond pads and macros left out)")
    kept = [name for name in placed if name in synthesized]
    added = [name for name in placed if name not in synthesized]
    removed = [name for name in synthesized if name not in placed]
    print("%-52s %10s %14s" % ("", "cells", "area (um2)"))
    print("%-52s %10d %14.1f" % ("synthesized netlist", len(synthesized), area(synthesized, synthesized)))
    print("%-52s %10d %14.1f" % ("layout " + stages[-1], len(placed), area(placed, placed)))
    print("%-52s %10d %14.1f" % ("  kept from the netlist, cells as placed", len(kept), area(kept, placed)))
    print("%-52s %10s %14.1f" % ("  the same, cells as synthesized", "", area(kept, synthesized)))
    print("%-52s %10d %14.1f" % ("  added by the layout", len(added), area(added, placed)))
    print("%-52s %10d %14.1f" % ("netlist cells not in the layout", len(removed), area(removed, synthesized)))

    def function(master):
        return re.sub(r"_\d+$", "", master).replace("sg13g2_sdf", "sg13g2_df")

    resized = sum(1 for name in kept if placed[name] != synthesized[name])
    reused = sum(1 for name in kept if function(placed[name]) != function(synthesized[name]))
    print("%-52s %10d" % ("kept cells with another cell (sizes, scan flops)", resized))
    print("%-52s %10d" % ("  of which another function (name reused)", reused))

    # Added cells
    kinds = {name: kind_of(name, placed[name], first_seen[name], stages) for name in added}
    by_stage = collections.defaultdict(lambda: [0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for name in added:
        cell_area = masters[placed[name]].area
        for table, key in ((by_stage, (first_seen[name], kinds[name])), (by_kind, kinds[name]),
                           (by_master, (kinds[name], placed[name]))):
            table[key][0] += 1
            table[key][1] += cell_area

    # Cells that a stage added and a later one took out again
    appeared = collections.Counter()
    for name, stage in first_seen.items():
        master = first_master[name]
        if name in synthesized or name.startswith("FILL_"):
            continue
        if master_of(masters, master, stage).is_standard():
            appeared[(stage, kind_of(name, master, stage, stages))] += 1
    kind_order = [kind for kind, _, _ in KINDS] + [EARLIER_SYNTHESIS]
    kind_order += sorted({kind for _, kind in appeared} - set(kind_order))

    rule("b. Cells of the layout not in the netlist, by the stage DEF of their first appearance and kind")
    print("'appeared' counts every cell new in that stage DEF; the others count those still in the layout.")
    print()
    print("%-16s %-36s %10s %10s %14s" % ("stage", "kind", "appeared", "cells", "area (um2)"))
    for stage in stages:
        keys = [kind for kind in kind_order if (stage, kind) in appeared]
        for kind in keys:
            print("%-16s %-36s %10d %10d %14.1f" % (stage, kind, appeared[(stage, kind)],
                                                    *by_stage[(stage, kind)]))
        if keys:
            print("%-16s %-36s %10d %10d %14.1f" % (
                stage, "all", sum(appeared[(stage, kind)] for kind in keys),
                sum(by_stage[(stage, kind)][0] for kind in keys),
                sum(by_stage[(stage, kind)][1] for kind in keys)))
    print()
    print("%-53s %10s %14s" % ("kind, all stages", "cells", "area (um2)"))
    for kind in kind_order:
        if kind in by_kind:
            print("%-53s %10d %14.1f" % (kind, *by_kind[kind]))
    print("%-53s %10d %14.1f" % ("all", len(added), area(added, placed)))
    print()
    print("%-36s %-16s %10s %14s" % ("kind", "cell", "cells", "area (um2)"))
    for kind in kind_order:
        for (row_kind, master), (count, cell_area) in sorted(by_master.items()):
            if row_kind == kind:
                print("%-36s %-16s %10d %14.1f" % (kind, master[len("sg13g2_"):], count, cell_area))

    # Removed cells
    rule("c. Netlist cells not in the layout, by cell family")

    def family(master):
        if BUFFER_OR_INVERTER.match(master):
            return "buffers and inverters"
        return "ties" if TIE.match(master) else "other"

    first_cells = layouts[0].components
    print("%-24s %10s %14s %16s %14s" % ("family", "removed", "area (um2)", "never in stages", "area (um2)"))
    for group in ("buffers and inverters", "ties", "other"):
        gone = [name for name in removed if family(synthesized[name]) == group and name in first_cells]
        never = [name for name in removed if family(synthesized[name]) == group and name not in first_cells]
        print("%-24s %10d %14.1f %16d %14.1f" % (group, len(gone), area(gone, synthesized),
                                                 len(never), area(never, synthesized)))
    print("'removed' cells are in the first stage DEF and not in the last; 'never in stages' are in none.")

    # Loads of the removed synthesis buffers, through removed buffers to the
    # loads that the layout kept, then their drivers up through repeaters
    removed_buffers = {name for name in removed
                       if family(synthesized[name]) == "buffers and inverters" and name in first_cells}
    net_loads = collections.defaultdict(list)
    for name, pins in netlist_pins.items():
        master = masters.get(netlist_cells[name])
        for pin, net in pins.items():
            if net and master and master.pins.get(pin, ("",))[0] == "INPUT":
                net_loads[net].append((name, pin))

    def output_net(name):
        master = masters[netlist_cells[name]]
        for pin, net in netlist_pins[name].items():
            if master.pins.get(pin, ("",))[0] == "OUTPUT":
                return net
        return None

    surviving = set()
    for name in removed_buffers:
        pending = [output_net(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in net_loads[net]:
                if load in removed_buffers:
                    pending.append(output_net(load))
                elif load in last.components:
                    surviving.add((load, pin))
    rebuilt = set()
    for load, pin in surviving:
        net = graph.pin_net.get((load, pin))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None or not graph.is_repeater(driver[0]):
                break
            if driver[0] not in netlist_cells:
                rebuilt.add(driver[0])
            net = graph.input_net(driver[0])
    print()
    print("%-60s %10d" % ("synthesis buffers and inverters removed", len(removed_buffers)))
    print("%-60s %10d" % ("their loads kept in the layout (through removed buffers)", len(surviving)))
    print("%-60s %10d" % ("added repeaters that now drive those loads", len(rebuilt)))
    rebuilt_kinds = collections.Counter(kinds[name] for name in rebuilt)
    for kind in kind_order:
        if kind in rebuilt_kinds:
            print("%-60s %10d" % ("  " + kind, rebuilt_kinds[kind]))

    # Trees of the repair cells
    rule("d. Repair cells by the buffer tree they belong to")
    repair_cells = [name for name in added if REPAIR.match(name)]
    trees = {}
    membership = {}
    gates = 0
    for name in repair_cells:
        if not graph.is_repeater(name):
            gates += 1
            continue
        root = graph.root(name)
        key = root or ("undriven", name)
        if key not in trees:
            # An undriven repeater heads its own tree
            start = root or (name, graph.output_pin(name))
            repeaters, sinks = graph.tree(start)
            if root is None:
                repeaters.append(name)
            points = [graph.point(*pin) for pin in sinks]
            if root is not None:
                points.append(graph.point(*root))
            xs = [point[0] for point in points] or [0]
            ys = [point[1] for point in points] or [0]
            repair = sum(1 for inst in repeaters if REPAIR.match(inst) and inst not in netlist_cells)
            trees[key] = {
                "sinks": len(sinks),
                "length": max(xs) - min(xs) + max(ys) - min(ys),
                "driver": driver_kind(graph, netlist_cells, root),
                "repair": repair,
                "other": len(repeaters) - repair,
                "minimum": fanout_minimum(len(sinks)),
                "start": start,
            }
        membership[name] = key
    print("%-60s %10d" % ("repair cells", len(repair_cells)))
    print("%-60s %10d" % ("  repeaters, grouped into trees", len(membership)))
    print("%-60s %10d" % ("  logic gates (remapped logic, no tree)", gates))
    print("%-60s %10d" % ("trees that hold repair repeaters", len(trees)))
    counted = sum(tree["repair"] for tree in trees.values())
    if counted != len(membership):
        raise CannotRun("%d repair repeaters grouped, %d counted in their trees" % (len(membership), counted))
    print("Repeaters are buffers, inverters and delay cells. 'other' counts the trees' other repeaters;")
    print("fanout 8 needs ceil((N - 8) / 7) repeaters for N sinks. 'excess' is the repair repeaters beyond")
    print("what fanout 8 leaves to them once the other repeaters are counted, tree by tree.")

    def excess(tree):
        return tree["repair"] - min(tree["repair"], max(0, tree["minimum"] - tree["other"]))

    def table(title, key_of, order):
        rows = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0])
        for tree in trees.values():
            row = rows[key_of(tree)]
            for index, value in enumerate((1, tree["sinks"], tree["repair"], tree["other"], tree["minimum"],
                                           excess(tree))):
                row[index] += value
        print()
        print("%-14s %8s %10s %10s %10s %12s %10s" % (title, "trees", "sinks", "repair", "other",
                                                      "fanout 8", "excess"))
        for key in order:
            if key in rows:
                print("%-14s %8d %10d %10d %10d %12d %10d" % (key, *rows[key]))
        total = [sum(row[index] for row in rows.values()) for index in range(6)]
        print("%-14s %8d %10d %10d %10d %12d %10d" % ("all", *total))

    def fanout_band(tree):
        return next(label for label, low, high in FANOUT_BANDS if low <= tree["sinks"] <= high)

    def length_band(tree):
        return next(label for label, low, high in LENGTH_BANDS if low <= tree["length"] < high)

    table("sinks N", fanout_band, [entry[0] for entry in FANOUT_BANDS])
    table("length", length_band, [entry[0] for entry in LENGTH_BANDS])
    table("driver", lambda tree: tree["driver"], DRIVER_KINDS)

    def crossed(title, row_of, rows, column_of, columns):
        counts = collections.Counter()
        for name, key in membership.items():
            counts[(row_of(name, trees[key]), column_of(trees[key]))] += 1
        print()
        print("%-20s" % title + "".join("%13s" % column for column in columns) + "%10s" % "all")
        for row in rows:
            values = [counts[(row, column)] for column in columns]
            if sum(values):
                print("%-20s" % row + "".join("%13d" % value for value in values) + "%10d" % sum(values))

    fanout_labels = [entry[0] for entry in FANOUT_BANDS]
    length_labels = [entry[0] for entry in LENGTH_BANDS]
    crossed("repair repeaters", lambda name, tree: REPAIR.match(name).group(1), REPAIR_PREFIXES,
            fanout_band, fanout_labels)
    crossed("sinks N by length", lambda name, tree: fanout_band(tree), fanout_labels,
            length_band, length_labels)

    print()
    print("Every tree, most repair repeaters first")
    print("%-72s %-10s %7s %9s %7s %7s %9s" % ("root driver pin", "driver", "sinks", "HPWL um", "repair",
                                               "other", "fanout 8"))
    for tree in sorted(trees.values(), key=lambda tree: (-tree["repair"], -tree["sinks"])):
        inst, pin = tree["start"]
        label = ("PIN " + pin) if inst is None else "%s/%s" % (inst, pin)
        print("%-72s %-10s %7d %9.0f %7d %7d %9d" % (label, tree["driver"], tree["sinks"], tree["length"],
                                                      tree["repair"], tree["other"], tree["minimum"]))

    # Logs
    rule("e. Repair findings and actions from the logs")
    if not logs:
        print("no logs given")
    print("%-16s %6s %-9s %-52s %s" % ("stage", "line", "message", "finding or action", "values"))
    for stage, rows in logs:
        for number, tag, what, values in rows:
            print("%-16s %6d %-9s %-52s %s" % (stage, number, tag, what, values))


if __name__ == "__main__":
    sys.exit(main())
