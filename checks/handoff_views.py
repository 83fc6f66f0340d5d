#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from bisect import bisect_right

ARC_TOLERANCE = 3.0  # ps
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock")


class CheckError(Exception):
    pass


def cannot_run(message):
    print(f"CHECK handoff_views FAIL cannot run: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LIBERTY
# A group is (name, arguments, attributes, subgroups). Complex attributes such as values(...) keep their
# arguments as a list.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
            continue
        if following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end >= count:
                raise CheckError(f"{path}: unclosed argument list of {name}")
            end += 1
            if end < count and tokens[end] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                position = end
            continue
        raise CheckError(f"{path}: unparsed token {token!r} after {tokens[max(0, position - 3):position]}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.path = path
        self.templates = {}
        for group in library[3]:
            if group[0] == "lu_table_template":
                variables = [group[2].get(f"variable_{axis}") for axis in (1, 2)]
                indexes = [numbers(group[2][f"index_{axis}"][0]) if f"index_{axis}" in group[2] else None
                           for axis in (1, 2)]
                self.templates[group[1][0]] = (variables, indexes)
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            raise CheckError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0][1][0]
        self.pins = {}
        self.clocks = []
        groups = [group for group in cells[0][3] if group[0] == "pin"]
        groups += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
        for group in groups:
            pin = group[1][0]
            self.pins[pin] = group
            if group[2].get("clock") == "true":
                self.clocks.append(pin)
        if not self.pins:
            raise CheckError(f"{path}: no pins in cell {self.cell}")

    def arcs(self, pin):
        for group in self.pins[pin][3]:
            if group[0] == "timing":
                yield group

    def table(self, timing, name, point):
        tables = [group for group in timing[3] if group[0] == name]
        if len(tables) != 1:
            return None
        table = tables[0]
        template = table[1][0] if table[1] else "scalar"
        values = numbers(table[2]["values"][0]) if "values" in table[2] else []
        if template == "scalar":
            return values[0]
        variables, indexes = self.templates[template]
        indexes = [numbers(table[2][f"index_{axis}"][0]) if f"index_{axis}" in table[2] else indexes[axis - 1]
                   for axis in (1, 2)]
        if variables[1] is None:
            return interpolate(indexes[0], values, point[variables[0]])
        width = len(indexes[1])
        rows = [values[row * width:(row + 1) * width] for row in range(len(indexes[0]))]
        column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
        return interpolate(indexes[0], column, point[variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect_right(index, at) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (at - low) / (high - low)


# MODEL FIGURES
# Every figure is read at zero slew on the clock and data pins, since the views are written without port
# drivers. An output is read at the SDC's load plus the pin's own capacitance, which the reader adds to the
# net as well: at a port with no buffer that is the whole wire inside the level. Early figures stand in the
# groups with an sdf_cond.
def model_figures(model, load):
    figures = {}
    for pin in model.pins:
        own = float(model.pins[pin][2].get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + own}
        for timing in model.arcs(pin):
            kind = timing[2].get("timing_type")
            related = timing[2].get("related_pin", pin)
            early = "sdf_cond" in timing[2]
            if kind == "setup_rising":
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    figures[("setup", pin, related, edge, "max")] = model.table(timing, table, point)
            elif kind == "rising_edge":
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    figures[("output", pin, related, edge, "min" if early else "max")] = \
                        model.table(timing, table, point)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    figures[("insertion", pin, pin, edge, kind[:3])] = model.table(timing, table, point)
    return {key: value for key, value in figures.items() if value is not None}


# SELECTION
# For each clock, the inputs with the largest setup and the outputs with the latest clock to output, and
# a few more spread over the pin names. Ports under a path exception of their own are skipped, since the
# model leaves exceptions with -to out.
def select(model, load, skip, per_clock):
    figures = model_figures(model, load)
    chosen = []
    for kind in ("setup", "output"):
        for clock in sorted(model.clocks):
            values = {}
            for (arc_kind, pin, related, edge, side), value in figures.items():
                if arc_kind != kind or related != clock or side != "max" or pin in model.clocks:
                    continue
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in skip):
                    continue
                values[pin] = max(value, values.get(pin, value))
            if not values:
                continue
            worst = sorted(values, key=lambda pin: (-values[pin], pin))[:per_clock]
            rest = sorted(set(values) - set(worst))
            step = max(1, len(rest) // per_clock)
            spread = rest[::step][:per_clock]
            chosen += [(kind, pin, clock) for pin in worst + spread]
    chosen += [("insertion", clock, clock) for clock in sorted(model.clocks)]
    return chosen


def output_load(sdc_path):
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", read_text(sdc_path), re.M)
    if len(loads) != 1:
        raise CheckError(f"{sdc_path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


# LEF AGAINST DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def lef_pins(path, dbu):
    pins = {}
    macro = None
    pin = None
    layer = None
    size = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: more than one MACRO")
            macro = words[1]
        elif keyword == "SIZE" and pin is None:
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": set()}
        elif keyword == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER" and pin is not None:
            layer = words[1]
        elif keyword == "RECT" and pin is not None:
            values = [float(word) for word in words[1:5]]
            pins[pin]["shapes"].add((layer,) + tuple(round(value * dbu) for value in values))
        elif keyword in ("POLYGON", "VIA") and pin is not None:
            raise CheckError(f"{path}:{number}: {keyword} in pin {pin} is not read")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            pin = "OBS"
            pins[pin] = {"use": "OBS", "shapes": set()}
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    return macro, size, pins


def def_pins(path):
    dbu = None
    origin = None
    size = None
    section = []
    with open(path) as handle:
        reading = False
        for line in handle:
            if reading:
                if line.startswith("END PINS"):
                    break
                section.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(corners) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                origin = (corners[0], corners[1])
                size = (corners[2] - corners[0], corners[3] - corners[1])
            elif line.startswith("PINS"):
                reading = True
                declared = int(line.split()[1])
        else:
            raise CheckError(f"{path}: no PINS section")
    if dbu is None or origin is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    pins = {}
    for statement in " ".join(section).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin statement {' '.join(words[:6])}")
        name = words[1]
        use = "SIGNAL"
        ports = []
        shapes = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] == "PORT":
                if shapes:
                    raise CheckError(f"{path}: pin {name} has shapes without a placement")
                position += 2
            elif word == "+" and words[position + 1] == "USE":
                use = words[position + 2]
                position += 3
            elif word == "+" and words[position + 1] == "LAYER":
                layer = words[position + 2]
                position += 3
                while words[position] != "(":
                    position += 2  # MASK, SPACING or DESIGNRULEWIDTH and its value
                x1, y1 = int(words[position + 1]), int(words[position + 2])
                x2, y2 = int(words[position + 5]), int(words[position + 6])
                shapes.append((layer, x1, y1, x2, y2))
                position += 8
            elif word == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 3]), int(words[position + 4])
                ports.append(((x, y), words[position + 6], shapes))
                shapes = []
                position += 7
            elif word == "+" and words[position + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: {words[position + 1]} in pin {name} is not read")
            else:
                position += 1
        if shapes:
            raise CheckError(f"{path}: pin {name} has shapes without a placement")
        placed = pins.setdefault(name, {"use": use, "shapes": set()})
        for (x, y), orientation, port_shapes in ports:
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port_shapes:
                a = turn(x1, y1)
                b = turn(x2, y2)
                placed["shapes"].add((layer, min(a[0], b[0]) + x - origin[0], min(a[1], b[1]) + y - origin[1],
                                      max(a[0], b[0]) + x - origin[0], max(a[1], b[1]) + y - origin[1]))
    if len(pins) != declared:
        raise CheckError(f"{path}: PINS declares {declared}, {len(pins)} parsed")
    return dbu, size, pins


def compare_pins(lef_path, def_path, lines):
    dbu, die, placed = def_pins(def_path)
    macro, size, abstract = lef_pins(lef_path, dbu)
    failures = 0

    # Every pin and obstruction shape of the abstract must lie inside its outline.
    outside = sorted({name for name, pin in abstract.items() for layer, x1, y1, x2, y2 in pin["shapes"]
                      if size is None or x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1]})
    if outside:
        failures += 1
        worst = min(min(x1, y1, size[0] - x2, size[1] - y2) for name in outside
                    for layer, x1, y1, x2, y2 in abstract[name]["shapes"])
        lines.append(f"outline         FAIL  shapes of {len(outside)} pins or obstructions reach {-worst / dbu:.3f} um "
                     f"outside the outline: {', '.join(outside[:8])}")
    else:
        lines.append("outline         PASS  every pin and obstruction shape inside the outline")
    abstract.pop("OBS", None)
    if size != die:
        lines.append(f"size            FAIL  LEF {size}, DEF die {die} (database units)")
        failures += 1
    else:
        lines.append(f"size            PASS  {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um in LEF and DEF")
    missing = sorted(set(placed) - set(abstract))
    extra = sorted(set(abstract) - set(placed))
    differ = sorted(name for name in set(placed) & set(abstract)
                    if placed[name]["shapes"] != abstract[name]["shapes"] or placed[name]["use"] != abstract[name]["use"])
    layers = {}
    for name in placed:
        for shape in placed[name]["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    for label, names in (("missing", missing), ("extra", extra), ("shape", differ)):
        if names:
            failures += 1
            lines.append(f"pins_{label:<10} FAIL  {len(names)}: {', '.join(names[:8])}")
            for name in differ[:4] if label == "shape" else []:
                only_def = sorted(placed[name]["shapes"] - abstract[name]["shapes"])[:2]
                only_lef = sorted(abstract[name]["shapes"] - placed[name]["shapes"])[:2]
                lines.append(f"  {name}: DEF only {only_def}, LEF only {only_lef}")
        else:
            lines.append(f"pins_{label:<10} PASS  0")
    supplies = sorted(name for name in placed if placed[name]["use"] in ("POWER", "GROUND"))
    lines.append(f"pins            {len(placed)} in DEF ({len(supplies)} supply: {', '.join(supplies)}), "
                 f"{len(abstract)} in LEF macro {macro}; shapes by layer {dict(sorted(layers.items()))}")
    return failures


# SDC REASONS
# Every exception needs a written reason: a comment line in its own paragraph that is more than a heading in
# capitals, or a comment at the end of its line.
def sdc_reasons(path, lines):
    paragraphs = re.split(r"\n\s*\n", read_text(path))
    bare = []
    total = 0
    for paragraph in paragraphs:
        rows = paragraph.splitlines()
        reasons = [row for row in rows if row.strip().startswith("#") and
                   re.search(r"[a-z]", row.strip().lstrip("#"))]
        for row in rows:
            command = row.strip().split(" ")[0]
            if command in EXCEPTIONS:
                total += 1
                if not reasons and "#" not in row:
                    bare.append(row.strip()[:70])
    status = "FAIL" if bare else "PASS"
    lines.append(f"sdc_reasons     {status}  {os.path.basename(path)}: {total} exceptions, {len(bare)} without a reason")
    for row in bare[:5]:
        lines.append(f"  {row}")
    return 1 if bare else 0


# COMMANDS
def command_select(args):
    model = Model(args.lib)
    chosen = select(model, output_load(args.sdc), args.skip, args.per_clock)
    with open(args.out, "w") as out:
        for kind, pin, clock in chosen:
            out.write(f"{kind}\t{pin}\t{clock}\n")
    print(f"selected {len(chosen)} arcs of {model.cell} from {args.lib}")


def command_compare(args):
    lines = []
    failures = 0
    rows = []
    worst = {}
    for entry in args.corner:
        corner, files = entry.split("=", 1)
        lib, flat = files.split(",")
        model = Model(lib)
        figures = model_figures(model, output_load(args.sdc))
        measured = 0
        corner_failures = 0
        for row in read_text(flat).splitlines():
            fields = row.split("\t")
            if len(fields) != 6:
                raise CheckError(f"{flat}: unparsed line {row!r}")
            kind, pin, clock, edge, side, value = fields
            key = (kind, pin, clock, edge, side)
            measured += 1
            label = f"{corner:<8} {kind:<9} {pin:<24} {clock:<14} {edge:<4} {side:<3}"
            if value == "none":
                status, text = "FAIL", f"{label} {'-':>9} {'-':>9} {'-':>7} FAIL no timed path"
            elif key not in figures:
                status, text = "FAIL", f"{label} {'-':>9} {float(value):9.2f} {'-':>7} FAIL no arc in the model"
            else:
                difference = figures[key] - float(value)
                status = "PASS" if abs(difference) <= ARC_TOLERANCE else "FAIL"
                text = f"{label} {figures[key]:9.2f} {float(value):9.2f} {difference:7.2f} {status}"
                group = (corner, kind)
                if group not in worst or abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, text)
            corner_failures += status == "FAIL"
            rows.append((status, text))
        if not measured:
            raise CheckError(f"{flat}: no measured arcs")
        failures += corner_failures
        lines.append(f"arcs_{corner:<10} {'FAIL' if corner_failures else 'PASS'}  {measured} arcs of "
                     f"{os.path.basename(lib)}, {corner_failures} off by more than {ARC_TOLERANCE:.0f} ps")
    header = (f"{'corner':<8} {'arc':<9} {'pin':<24} {'clock':<14} {'edge':<4} {'end':<3} {'model':>9} "
              f"{'level':>9} {'diff':>7}")
    lines += ["", "Largest difference of each kind of arc (ps):", header]
    lines += [worst[group][1] for group in sorted(worst, key=lambda group: (group[0], group[1]))]
    failing = [text for status, text in rows if status == "FAIL"]
    if failing:
        lines += ["", f"Arcs off by more than {ARC_TOLERANCE:.0f} ps ({len(failing)}):", header] + failing[:40]
    if args.arcs_report:
        with open(args.arcs_report, "w") as out:
            out.write("\n".join([header] + [text for status, text in rows]) + "\n")
        lines.append(f"every arc: {args.arcs_report}")
    lines.append("")
    if args.lef:
        failures += compare_pins(args.lef, args.def_file, lines)
        lines.append("")
    for sdc in args.sdc_view:
        failures += sdc_reasons(sdc, lines)
    if args.views:
        lines += ["", "Views:"]
        for view in args.views:
            if not os.path.exists(view):
                failures += 1
                lines.append(f"  {os.path.basename(view):<28} FAIL missing")
            else:
                lines.append(f"  {os.path.basename(view):<28} {os.path.getsize(view):>13,} bytes")
    lines.append("")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"CHECK handoff_views {verdict}" + (f" {failures} items" if failures else ""))
    notes = ["Model arcs are read at zero slew on the clock and data pins, and outputs at the SDC's load plus the pin's own.",
             "Setup arcs are compared with the SDC's derates, which the model folds into its checks, and",
             "clock to output and insertion without them, since the model leaves those to the level that reads it."]
    text = "\n".join([args.title, ""] + notes + [""] + lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("select", help="choose the arcs to compare from a timing model")
    choose.add_argument("--lib", required=True)
    choose.add_argument("--sdc", required=True, help="the constraints the model was written with")
    choose.add_argument("--skip", nargs="*", default=[], help="port patterns left out")
    choose.add_argument("--per-clock", type=int, default=4)
    choose.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare model arcs with the level's own timing")
    check.add_argument("--corner", action="append", required=True, help="CORNER=MODEL.lib,MEASURED.tsv")
    check.add_argument("--sdc", required=True)
    check.add_argument("--lef")
    check.add_argument("--def", dest="def_file")
    check.add_argument("--sdc-view", nargs="*", default=[])
    check.add_argument("--views", nargs="*", default=[], help="view files that must exist")
    check.add_argument("--arcs-report", help="file for every compared arc")
    check.add_argument("--title", default="Hand-off views")
    check.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "select":
            command_select(args)
        else:
            if bool(args.lef) != bool(args.def_file):
                raise CheckError("--lef and --def go together")
            command_compare(args)
    except CheckError as error:
        cannot_run(str(error))
    except (KeyError, ValueError, IndexError) as error:
        cannot_run(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
