#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py   static IR drop of both levels against the rail budget
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9]+(?:\.[0-9]+)?) %")


def rail_drops(path):
    """Worst static drop of each rail in a sign-off report, in % of supply."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise ValueError("%s: %s" % (path, error))
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not ir.get("items"):
        raise ValueError("%s: no ir check with items" % path)
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        match = DROP.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise ValueError("%s: ir item not understood: %s %s" % (path, name, item.get("text")))
        rail = name[len("drop/"):]
        drops[rail] = max(drops.get(rail, 0.0), float(match.group(1)))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of both levels for each rail.")
    parser.add_argument("--partition", default="build/signoff/tile_seq/report.json")
    parser.add_argument("--top", default="build/signoff/kanun_seq/report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="rail budget, percent of supply")
    arguments = parser.parse_args()

    levels = {}
    failed = False
    for level, path in (("partition", arguments.partition), ("top", arguments.top)):
        try:
            levels[level] = rail_drops(path)
            print("PASS %s drop read from %s" % (level, path))
        except ValueError as error:
            print("FAIL %s drop not read: %s" % (level, error))
            failed = True
    if failed:
        return 1

    # ---------------------------------------------------------------- sum by rail
    rails = sorted(set(levels["partition"]) | set(levels["top"]))
    print("%-6s %10s %8s %8s %8s" % ("rail", "partition", "top", "sum", "limit"))
    verdicts = []
    for rail in rails:
        if rail not in levels["partition"] or rail not in levels["top"]:
            verdicts.append((False, "rail %s is reported by one level only" % rail))
            continue
        partition = levels["partition"][rail]
        top = levels["top"][rail]
        total = partition + top
        print("%-6s %9.3f%% %7.3f%% %7.3f%% %7.2f%%" % (rail, partition, top, total, arguments.limit))
        verdicts.append((total <= arguments.limit,
                         "rail %s drops %.3f%% in all, limit %.2f%%" % (rail, total, arguments.limit)))

    for ok, text in verdicts:
        print("%s %s" % ("PASS" if ok else "FAIL", text))
    passed = sum(1 for ok, _ in verdicts if ok)
    print("%d passed, %d failed" % (passed, len(verdicts) - passed))
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
