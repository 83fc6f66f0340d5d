#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

EGRESSES = 2


SCAN_PINS = {"SI", "SE"}


def fail(message, code=1):
    print(f"CHECK latency FAIL {message}")
    sys.exit(code)


# LIBERTY
# Pin directions and clock pins of every cell, and whether it stores (ff, latch or a macro with a clock).
def read_liberty(paths):
    cells = {}
    cell = pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": set(),
                                                             "clocks": set(), "storage": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                stripped = line.strip()
                if re.match(r"(ff|latch|ff_bank|latch_bank|memory)\s*\(", stripped):
                    cell["storage"] = True
                elif pin and stripped.startswith("direction"):
                    direction = stripped.split(":")[1].strip(' ";')
                    cell["outputs" if direction == "output" else "inputs"].add(pin)
                elif pin and re.match(r"clock\s*:\s*true", stripped):
                    cell["clocks"].add(pin)
    return cells


# NETLIST
# Flat netlist: each instance's pins with the nets on them (every bit of a bus pin counts as that pin).
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not modules:
        fail(f"no module in {path}", 2)
    top = max(modules, key=lambda module: len(module[2]))
    body = top[2]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(rf"assign\s+({NET})\s*=\s*({NET})\s*$", statement)
            if not match:
                fail(f"unparsed assign: {statement[:80]}", 2)
            name = f"assign:{len(instances)}"
            instances[name] = ("assign", {"A": [match.group(2)], "Y": [match.group(1)]})
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}", 2)
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            nets = re.findall(NET, expression.strip("{}"))
            pins[pin] = [re.sub(r"\s+", "", net) if not net.startswith("\\") else net for net in nets]
        instances[name.lstrip("\\")] = (master, pins)
    return top[0], instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized or final netlist of rob_top")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file or glob (default: the kit's slow corner and fakeram7_256x256)")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--stages", type=int, default=5, help="register stages the design has")
    parser.add_argument("--limit", type=int, default=5, help="most register stages allowed")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}", 2)
    lib_patterns = args.lib
    if not lib_patterns:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        lib_patterns = [os.path.join(platform, "*RVT_SS*"), os.path.join(platform, "*LVT_SS*"),
                        os.path.join(platform, "*SLVT_SS*"), os.path.join(platform, "fakeram7_256x256.lib")]
    lib_files = sorted({path for pattern in lib_patterns for path in glob.glob(pattern)})
    if not lib_files:
        fail("no Liberty file found", 2)
    cells = read_liberty(lib_files)
    top, instances = read_netlist(args.netlist)
    print(f"netlist {args.netlist}: module {top}, {len(instances)} instances, {len(lib_files)} Liberty files")

    # CONNECTIVITY
    loads = defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        if master == "assign":
            loads[pins["A"][0]].append((name, "A"))
            continue
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, nets in pins.items():
            if pin in cell["inputs"]:
                for net in nets:
                    loads[net].append((name, pin))

    def outputs(name):
        master, pins = instances[name]
        if master == "assign":
            return pins["Y"]
        return [net for pin in cells[master]["outputs"] for net in pins.get(pin, [])]

    def stores(name):
        master = instances[name][0]
        return master != "assign" and (cells[master]["storage"] or bool(cells[master]["clocks"]))

    # Registers reached from a register's outputs through logic, entering at a data pin. Clock gates and
    # unknown blocks (the partitions) end a path. A scan flop's scan input and enable are not data pins:
    # through the stitched chains a read word would otherwise reach the egress a stage early.
    def next_registers(register):
        found = set()
        seen = set()
        queue = list(outputs(register))
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, ()):
                master = instances[name][0]
                if master != "assign" and master.startswith("ICG"):
                    continue
                if stores(name):
                    if pin not in cells[master]["clocks"] and pin not in SCAN_PINS:
                        found.add(name)
                else:
                    queue.extend(outputs(name))
        return found

    # STAGES PER BANK
    # Stage 1 must be the bank's own SRAM, so that the count follows the read data, not the read flags.
    failures = []
    for bank in range(args.banks):
        starts = sorted(name for name in instances if name.startswith(f"u_bank{bank}/req_") and stores(name))
        if not starts:
            failures.append(f"bank{bank}")
            print(f"u_bank{bank:<2} FAIL  no request register u_bank{bank}/req_*")
            continue
        parent = {name: None for name in starts}
        frontier = set(starts)
        reached = {}
        stage = 0
        while frontier and len(reached) < EGRESSES and stage < args.limit + 4:
            stage += 1
            following = set()
            for register in sorted(frontier):
                for name in next_registers(register):
                    if stage == 1 and not name.startswith(f"u_bank{bank}/u_sram_"):
                        continue
                    if name not in parent:
                        parent[name] = register
                        following.add(name)
            for name in sorted(following):
                match = re.match(r"u_egress(\d)/", name)
                if match and int(match.group(1)) not in reached:
                    reached[int(match.group(1))] = (stage, name)
            frontier = following
        if not reached:
            failures.append(f"bank{bank}")
            print(f"u_bank{bank:<2} FAIL  no egress register reached within {stage} stages")
            continue
        counts = {egress: reached[egress][0] for egress in sorted(reached)}
        missing = [egress for egress in range(EGRESSES) if egress not in reached]
        ok = not missing and all(count == args.stages and count <= args.limit for count in counts.values())
        if not ok:
            failures.append(f"bank{bank}")
        path = []
        name = reached[min(reached)][1]
        while name is not None:
            path.append(re.sub(r"\$.*$", "", name))
            name = parent[name]
        stage_text = ", ".join(f"egress{egress} {count}" for egress, count in counts.items())
        if missing:
            stage_text += ", " + ", ".join(f"egress{egress} not reached" for egress in missing)
        print(f"u_bank{bank:<2} {'PASS' if ok else 'FAIL'}  {stage_text} stages "
              f"(design {args.stages}, limit {args.limit}): {' > '.join(reversed(path))}")

    if unknown:
        print(f"not traced through: {', '.join(sorted(unknown))}")
    if failures:
        fail(f"{len(failures)} banks: {', '.join(failures)}")
    print("CHECK latency PASS")


if __name__ == "__main__":
    main()
