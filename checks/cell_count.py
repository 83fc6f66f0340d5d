#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("place", "scan", "cts", "route", "final")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")

# STEPS
# Repair and tree steps name the cells they add with these prefixes. Scan stitching and the clock tree
# stage's SRAM buffers are named by the flow's own scripts.
STEP_PREFIXES = (
    ("design repair", r"load_slew|max_length|max_cap|max_fanout|fanout|wire|input|output"),
    ("setup repair", r"rebuffer|split|remap|clone|gate_clone|sizeup|swap"),
    ("hold repair", r"hold"),
    ("clock trees", r"clkbuf|clkload|clkgate|u_bank\d_sram_clock"),
    ("scan stitching", r"scan_in_buffer|scan_out_buffer|scan_lockup"),
)
STEP_PATTERN = [(step, re.compile(rf"^({prefixes})_?\d*")) for step, prefixes in STEP_PREFIXES]
STEPS = ("synthesis",) + tuple(step for step, _ in STEP_PREFIXES) + ("tie cells", "other")

# NET GROUPS
# Instances of the top by their place in rob_top.sv. The top's own link registers carry the name of
# their link.
GROUP_RULES = (
    ("bitmap", r"u_scheduler/u_bitmap/|bitmap_clear"),
    ("scheduler", r"u_scheduler/|u_command_pipe/"),
    ("ingress spine", r"u_replicator/"),
    ("gather buses", r"u_gather/"),
    ("banks and write data", r"u_bank\d"),
    ("egress", r"u_egress\d/"),
    ("announcement and credit links", r"announce_|credit_link|resend_credit_link|next_expected_link|rx_next_seq"),
    ("settings and status links", r"link_|column_|port_|status_|east_|middle_"),
    ("register block", r"u_regs/|u_ahb/"),
    ("clocks and resets", r"u_core_clk_mux/|u_fab_clk_mux/|u_core_rst_sync/|u_fab_rst_sync/|u_reset_tree/"),
    ("scan and test", r"scan_"),
)
GROUP_PATTERN = [(group, re.compile(rf"^({pattern})")) for group, pattern in GROUP_RULES]

# Macro output pins and top ports that drive a net, by name.
PIN_GROUPS = (
    ("ingress spine", r"ing_|txf_data|txf_valid|txf_resend$"),
    ("banks and write data", r"wr_data|wr_pop"),
    ("announcement and credit links", r"wr_valid|wr_seq|txf_credit|txf_resend_credit"),
    ("settings and status links", r"sts_|cfg_"),
    ("gather buses", r"rd_out"),
    ("egress", r"egr\d_"),
    ("register block", r"ahb_"),
    ("PHY", r"p\d_|tx_|rx_"),
    ("clocks and resets", r"core_clk|fab_clk|core_rst|fab_rst"),
    ("scan and test", r"scan_|test_"),
)
PIN_PATTERN = [(group, re.compile(rf"^({pattern})")) for group, pattern in PIN_GROUPS]
GROUPS = tuple(group for group, _ in GROUP_RULES) + ("PHY", "unclassified")
SCAN_PINS = {"SI", "SE"}
GENERIC = {"clocks and resets", "scan and test", "PHY", "unclassified", None}
GROUP_STEPS = ("synthesis", "design repair", "setup repair", "hold repair", "clock trees", "scan and ties")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
# Signal pin directions of every master.
def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = directions.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro[pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return directions


# DEF
# Statements of a section, each joined into one line, with the count that the section declares.
def section_statements(handle, path, name):
    for line in handle:
        if line.startswith(name + " "):
            match = re.match(rf"^{name}\s+(\d+)\s*;", line)
            if not match:
                raise ParseError(f"{path}: unreadable section header '{line.strip()}'")
            declared = int(match.group(1))
            break
    else:
        raise ParseError(f"{path}: no {name} section")
    statements = []
    current = None
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + name):
            if current is not None:
                raise ParseError(f"{path}: {name} statement not ended: {current[:80]}")
            break
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise ParseError(f"{path}: unparsed line in {name}: '{stripped[:80]}'")
            current = stripped
        else:
            current += " " + stripped
        if current.endswith(";"):
            statements.append(current)
            current = None
    else:
        raise ParseError(f"{path}: no END {name}")
    if len(statements) != declared:
        raise ParseError(f"{path}: {name} declares {declared}, {len(statements)} parsed")
    return statements


COMPONENT = re.compile(r"^- (\S+) (\S+)(?: |;)")


# Fillers are only counted, since the routed top has millions of them.
def read_components(handle, path):
    components = {}
    fills = 0
    for statement in section_statements(handle, path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise ParseError(f"{path}: unparsed component '{statement[:80]}'")
        if FILL.match(match.group(2)):
            fills += 1
        else:
            components[plain(match.group(1))] = match.group(2)
    return components, fills


def read_def(path, with_nets):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        components, fills = read_components(handle, path)
        nets = read_nets(handle, path) if with_nets else None
    return components, fills, nets


# Connections of each net, up to its first option.
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(handle, path):
    nets = {}
    name = None
    for line in handle:
        if line.startswith("NETS "):
            match = re.match(r"^NETS\s+(\d+)\s*;", line)
            if not match:
                raise ParseError(f"{path}: unreadable section header '{line.strip()}'")
            declared = int(match.group(1))
            break
    else:
        raise ParseError(f"{path}: no NETS section")
    count = 0
    in_options = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if in_options:
            if stripped.endswith(";"):
                in_options = False
            continue
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            if len(words) < 2:
                raise ParseError(f"{path}: unparsed net '{stripped[:80]}'")
            name = plain(words[1])
            nets[name] = []
            count += 1
            rest = words[2] if len(words) > 2 else ""
        elif name is not None:
            rest = stripped
        else:
            raise ParseError(f"{path}: unparsed line in NETS: '{stripped[:80]}'")
        head, plus, _ = rest.partition("+")
        body = head.rstrip().rstrip(";")
        for inst, pin in CONNECTION.findall(body):
            nets[name].append((plain(inst), plain(pin)))
        leftover = CONNECTION.sub("", body).strip()
        if leftover:
            raise ParseError(f"{path}: unparsed connection in net {name}: '{leftover[:80]}'")
        ended = rest.rstrip().endswith(";")
        if plus and not ended:
            in_options = True
        if ended:
            name = None
    else:
        raise ParseError(f"{path}: no END NETS")
    if count != declared:
        raise ParseError(f"{path}: NETS declares {declared}, {count} parsed")
    return nets


# VERILOG
# Instance names of a flat mapped netlist.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read netlist {path}: {error.strerror}")
    names = set()
    modules = 0
    with handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                names.add(plain(match.group(2)))
    if not modules or not names:
        raise ParseError(f"{path}: no module with instances")
    return names


# CLASSIFICATION
def step_of(name, master, synthesized):
    if name in synthesized:
        return "synthesis", "synthesis"
    for step, pattern in STEP_PATTERN:
        match = pattern.match(name)
        if match:
            return step, re.sub(r"\d", "N", match.group(1))
    if master.startswith("TIE"):
        return "tie cells", "tie cells"
    return "other", "other"


def group_of_name(name):
    for group, pattern in GROUP_PATTERN:
        if pattern.match(name):
            return group
    return None


def group_of_pin(pin):
    for group, pattern in PIN_PATTERN:
        if pattern.match(pin):
            return group
    return "unclassified"


def majority(groups):
    groups = list(groups)
    counts = Counter(group for group in groups if group not in GENERIC)
    if counts:
        return counts.most_common(1)[0][0]
    counts = Counter(group for group in groups if group is not None)
    return counts.most_common(1)[0][0] if counts else None


class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    # A top input port drives its net where no cell does.
                    continue
                master = components.get(inst)
                if master is None:
                    raise ParseError(f"net {net} names {inst}, which is no component")
                pins = directions.get(master)
                if pins is None:
                    raise ParseError(f"no LEF for master {master} of {inst}")
                direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    continue
                if direction == "output":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
            if net not in self.driver:
                ports = [pin for inst, pin in connections if inst == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])
        self.named = {}
        self.source_memo = {}
        self.load_memo = {}

    def is_macro(self, inst):
        master = self.components[inst]
        return not master.endswith(("_L", "_R", "_SL"))

    def own_group(self, inst):
        if inst not in self.named:
            self.named[inst] = group_of_name(inst)
        return self.named[inst]

    # Group of where a net's signal comes from, through cells without a group of their own.
    def source_group(self, net, depth=0):
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = None
        driver = self.driver.get(net)
        group = None
        if driver is None:
            group = None
        elif driver[0] == "PIN" or self.is_macro(driver[0]):
            group = group_of_pin(driver[1])
        elif self.own_group(driver[0]):
            group = self.own_group(driver[0])
        elif depth < 64:
            group = majority(self.source_group(input_net, depth + 1) for input_net in self.inputs[driver[0]])
        self.source_memo[net] = group
        return group

    # Group of where a net's signal goes, through cells without a group of their own.
    def load_group(self, net, depth=0):
        if net in self.load_memo:
            return self.load_memo[net]
        self.load_memo[net] = None
        groups = []
        for inst, pin in self.loads.get(net, []):
            if pin in SCAN_PINS and not self.is_macro(inst):
                groups.append("scan and test")
            elif self.is_macro(inst):
                groups.append(group_of_pin(pin))
            elif self.own_group(inst):
                groups.append(self.own_group(inst))
            elif depth < 64:
                groups.extend(self.load_group(output, depth + 1) for output in self.outputs[inst])
        group = majority(groups)
        self.load_memo[net] = group
        return group

    # A cell named by a module or link keeps that group. A cell whose loads are all scan inputs belongs to
    # the scan chains. Any other cell takes the group of the signal it passes on, so clock and reset
    # buffers stay with the clocks and resets, and a cell with no known source takes its loads' group.
    def group(self, inst):
        own = self.own_group(inst)
        if own:
            return own
        loads = majority(self.load_group(net) for net in self.outputs[inst])
        if loads == "scan and test":
            return loads
        source = majority(self.source_group(net) for net in self.inputs[inst])
        if source in (None, "unclassified"):
            source = loads
        return source or "unclassified"


# REPORT
def table(rows, columns, title, first_width=30):
    widths = [max(9, len(column) + 2) for column in columns]
    lines = [title, f"{'':<{first_width}}" + "".join(f"{column:>{width}}" for column, width in zip(columns, widths))]
    for name, values in rows:
        lines.append(f"{name:<{first_width}}" + "".join(f"{value:>{width}}" for value, width in zip(values, widths)))
    return lines



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="a level's build folder with synth.v and the stage DEFs")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--report", help="file that gets the tables as well")
    args = parser.parse_args()

    lines = []
    try:
        synthesized = read_netlist(os.path.join(args.build, "synth.v"))
        directions = read_lef(args.lef)
        # A cell counts at the first stage whose DEF holds its name. A repair step that takes again the name
        # of a cell removed earlier is counted at the earlier stage.
        first_stage = {}
        for stage in STAGES:
            components, fills, nets = read_def(os.path.join(args.build, f"{stage}.def"), stage == "final")
            for name in components:
                first_stage.setdefault(name, stage)
        netlist = Netlist(components, nets, directions)
    except ParseError as error:
        print(f"CHECK cell_count FAIL cannot run: {error}")
        sys.exit(2)

    # COUNTS
    taps = 0
    macros = Counter()
    by_step = defaultdict(Counter)
    by_prefix = defaultdict(Counter)
    prefix_step = {}
    by_group = defaultdict(Counter)
    unknown = []
    for name, master in components.items():
        if TAP.match(master):
            taps += 1
            continue
        if netlist.is_macro(name):
            macros[master] += 1
            continue
        step, prefix = step_of(name, master, synthesized)
        stage = "synthesis" if step == "synthesis" else first_stage[name]
        by_step[step][stage] += 1
        by_prefix[prefix][stage] += 1
        prefix_step[prefix] = step
        if step == "other":
            unknown.append(name)
        group_step = step if step in GROUP_STEPS else "scan and ties"
        by_group[netlist.group(name)][group_step] += 1

    cells = sum(sum(counter.values()) for counter in by_step.values())
    parts = [f"{cells} standard cells", f"{taps} taps", f"{fills} fillers"]
    parts += [f"{count} {master}" for master, count in sorted(macros.items())]
    lines.append(f"cells of {os.path.join(args.build, 'final.def')}: {', '.join(parts)}")
    lines.append(f"synthesized netlist: {len(synthesized)} instances, "
                 f"{by_step['synthesis']['synthesis']} of them in the routed top")
    lines.append("")

    columns = ("synthesis",) + STAGES + ("total",)
    rows = []
    for step in STEPS:
        counter = by_step.get(step, Counter())
        rows.append((step, [counter[column] for column in columns[:-1]] + [sum(counter.values())]))
    totals = [sum(by_step[step][column] for step in STEPS) for column in columns[:-1]]
    rows.append(("all", totals + [cells]))
    lines += table(rows, columns, "BY STEP AND THE STAGE THAT FIRST HOLDS THEM")
    lines.append("")

    rows = []
    for prefix in sorted(by_prefix, key=lambda prefix: (STEPS.index(prefix_step[prefix]), prefix)):
        if prefix_step[prefix] in ("synthesis", "tie cells", "other"):
            continue
        counter = by_prefix[prefix]
        rows.append((f"{prefix_step[prefix]}, {prefix}", [counter[column] for column in STAGES]
                     + [sum(counter.values())]))
    lines += table(rows, STAGES + ("total",), "INSERTED CELLS BY NAME PREFIX", 36)
    lines.append("")

    columns = GROUP_STEPS + ("inserted", "total")
    rows = []
    for group in GROUPS:
        counter = by_group.get(group, Counter())
        inserted = sum(counter.values()) - counter["synthesis"]
        rows.append((group, [counter[column] for column in GROUP_STEPS] + [inserted, sum(counter.values())]))
    lines += table(rows, columns, "BY NET GROUP")
    lines.append(f"{'taps':<30}{taps:>10}")
    lines.append(f"{'fillers':<30}{fills:>10}")
    if unknown:
        lines.append("")
        lines.append(f"other: {len(unknown)} cells with no known step prefix, such as {', '.join(sorted(unknown)[:5])}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    print("CHECK cell_count PASS")


if __name__ == "__main__":
    main()
