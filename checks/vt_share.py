#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"CHECK vt_share FAIL {message}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        fail(f"COMPONENTS declares {declared} instances, {len(masters)} parsed")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if not modules:
        fail("no module in the netlist")
    masters = []
    for master, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master in ("module", "assign", "input", "output", "inout", "wire"):
            continue
        if master not in modules:
            masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a mapped Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.design}: {error.strerror}")

    if args.design.endswith(".def") or text.lstrip().startswith("VERSION"):
        masters = def_masters(text)
    else:
        masters = verilog_masters(text)

    # COUNT BY THRESHOLD
    flavours = Counter()
    skipped = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            skipped["macro or block"] += 1
        elif PHYSICAL_ONLY.match(master):
            skipped["tap, fill or decap"] += 1
        else:
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cell found in {args.design}")

    for flavour in ("L", "R", "SL"):
        print(f"cells _{flavour:<3} {flavours[flavour]:8d}  {100.0 * flavours[flavour] / total:5.1f}%")
    for kind, count in sorted(skipped.items()):
        print(f"not counted ({kind}) {count}")

    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share {verdict} {share:.1f}% of {total} cells (limit {args.limit:g}%)")
    if verdict == "FAIL":
        print(f"CHECK vt_share FAIL SLVT share {share:.1f}% over {args.limit:g}%")
        sys.exit(1)
    print("CHECK vt_share PASS")


if __name__ == "__main__":
    main()
