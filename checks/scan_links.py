#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import latency


def fail(message, code=1):
    print(f"CHECK scan_links FAIL {message}")
    sys.exit(code)


# The netlist and Liberty readers report their own faults under this check's name.
latency.fail = fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of rob_port")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file or glob (default: the kit's slow corner)")
    parser.add_argument("--chains", type=int, default=12)
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"cannot run: no netlist {args.netlist}", 2)
    lib_patterns = args.lib
    if not lib_patterns:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        lib_patterns = [os.path.join(platform, f"*{vt}_SS*") for vt in ("RVT", "LVT", "SLVT")]
    lib_files = sorted({path for pattern in lib_patterns for path in glob.glob(pattern)})
    if not lib_files:
        fail("cannot run: no Liberty file found", 2)
    cells = latency.read_liberty(lib_files)
    top, instances = latency.read_netlist(args.netlist)
    print(f"netlist {args.netlist}: module {top}, {len(instances)} instances")

    # CONNECTIVITY
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        if master == "assign":
            loads[pins["A"][0]].append((name, "A"))
            driver[pins["Y"][0]] = (name, "A")
            continue
        cell = cells.get(master)
        if cell is None:
            if pins:
                fail(f"cannot run: {name} is a {master}, which no Liberty file describes")
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in cell["inputs"]:
                    loads[net].append((name, pin))
                elif pin in cell["outputs"]:
                    driver[net] = (name, pin)

    def is_repeater(name):
        master = instances[name][0]
        return master == "assign" or re.match(r"(BUF|INV)", master) is not None

    def inverts(name):
        return instances[name][0].startswith("INV")

    def output_net(name):
        master, pins = instances[name]
        if master == "assign":
            return pins["Y"][0]
        return pins[next(iter(cells[master]["outputs"]))][0]

    def input_net(name):
        master, pins = instances[name]
        if master == "assign":
            return pins["A"][0]
        return pins[next(iter(cells[master]["inputs"]))][0]

    # The scan enable of a flop must come from the scan_en port through repeaters, without inversion.
    def enable_source(net):
        inversions = 0
        for _ in range(64):
            if net == "scan_en":
                return inversions % 2 == 0
            if net not in driver:
                return False
            name, _pin = driver[net]
            if not is_repeater(name):
                return False
            inversions += inverts(name)
            net = input_net(name)
        return False

    # SCAN INPUTS
    # Each scan_in port may reach only SI pins of scan flops, through repeaters. With the scan enable low
    # the flop takes D, so nothing on the link reaches a register in functional mode.
    failures = 0
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        if not loads.get(port):
            print(f"{port:<13} FAIL no load")
            failures += 1
            continue
        pending = [port]
        flops = []
        faults = []
        while pending:
            net = pending.pop()
            for name, pin in loads[net]:
                if is_repeater(name):
                    pending.append(output_net(name))
                elif re.match(r"SDF", instances[name][0]) and pin == "SI":
                    flops.append(name)
                else:
                    faults.append(f"{name}/{pin}")
        for name in flops:
            enable = instances[name][1].get("SE", [None])[0]
            if enable is None or not enable_source(enable):
                faults.append(f"{name}/SE not driven by scan_en")
        if faults or not flops:
            print(f"{port:<13} FAIL reaches {', '.join(faults[:3]) or 'no scan flop'}")
            failures += 1
        else:
            print(f"{port:<13} PASS {len(flops)} scan input(s), enable from scan_en")

    if failures:
        fail(f"{failures} of {args.chains} scan inputs reach more than a scan input")
    print("CHECK scan_links PASS")


if __name__ == "__main__":
    main()
