#!/usr/bin/env python3
"""Writes a design file whose RTL and bench paths point into an ECO's copy of the sources."""
import argparse
import json


def rebase(value, prefix):
    if isinstance(value, str) and value.startswith(("rtl/", "tb/", "sim/")):
        return prefix + value
    if isinstance(value, list):
        return [rebase(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: rebase(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("sources", help="the copy's folder, from the project's root")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.design) as source:
        design = json.load(source)
    with open(args.out, "w") as out:
        json.dump(rebase(design, args.sources.rstrip("/") + "/"), out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
