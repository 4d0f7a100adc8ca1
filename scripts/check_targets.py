#!/usr/bin/env python3
# ============================================================================
# check_targets.py : static IR drop per rail, summed over the levels
# ============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import sys

LIMIT_PCT = 3.0
RAILS     = ("VDD", "VSS")
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %")

results = {"PASS": 0, "FAIL": 0}


def verdict(passed, name, detail):
    word = "PASS" if passed else "FAIL"
    results[word] += 1
    print(f"{word}  {name:<24} {detail}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# The drop of each supply net, in percent of its supply, from the items of
# the sign-off ir check. None when the report can't give them.
def level_drops(level, path):
    name = f"ir_result/{level}"
    report_path = pathlib.Path(path)
    if not report_path.is_file():
        verdict(False, name, f"{path} is missing: {level} has no sign-off IR result yet")
        return None
    try:
        report = json.loads(report_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        verdict(False, name, f"{path} can't be read: {error}")
        return None
    if report.get("name") != level:
        verdict(False, name, f"{path} is the report of {report.get('name')!r}, not {level}")
        return None

    # The drop is only the database's in place if the report was made on it.
    stale = []
    for input_path, input_digest in report.get("inputs", {}).items():
        if not input_path.startswith("build/"):
            continue
        if not pathlib.Path(input_path).is_file():
            stale.append(f"{input_path} is gone")
        elif digest(input_path) != input_digest:
            stale.append(f"{input_path} has changed")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
        status = check.get("status") if isinstance(check, dict) else "not run"
        verdict(False, name, f"{path}: the ir check gave no result ({status})")
        return None
    drops = {}
    for item in check.get("items", []):
        net = DROP_ITEM.match(item.get("name", ""))
        if not net:
            continue
        figure = DROP_TEXT.match(item.get("text", ""))
        if not figure:
            verdict(False, name, f"{path}: item {item.get('name')} has no drop: {item.get('text')!r}")
            return None
        drops[net.group(1)] = float(figure.group(1))
    if not drops:
        verdict(False, name, f"{path}: the ir check has no drop/NET item")
        return None

    if stale:
        verdict(False, name, f"{path} was made on other inputs: {'; '.join(stale)}")
    else:
        nets = ", ".join(f"{net} {drop:.3f}%" for net, drop in sorted(drops.items()))
        verdict(True, name, f"{nets}, on the inputs in place")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail over both levels")
    parser.add_argument("--part-report", default="build/signoff/corvus_part/report.json")
    parser.add_argument("--top-report", default="build/signoff/corvus_sf/report.json")
    arguments = parser.parse_args()

    part = level_drops("corvus_part", arguments.part_report)
    top  = level_drops("corvus_sf", arguments.top_report)

    # Both levels are analysed at the same 0.7 V supply, so their percentages add.
    rails = list(RAILS) + sorted(set(part or {}).union(top or {}) - set(RAILS))
    for rail in rails:
        missing = [level for level, drops in (("corvus_part", part), ("corvus_sf", top))
                   if drops is None or rail not in drops]
        if missing:
            verdict(False, f"ir_drop/{rail}", f"no figure of {' and '.join(missing)}")
            continue
        total = part[rail] + top[rail]
        verdict(total <= LIMIT_PCT + 1e-9, f"ir_drop/{rail}",
                f"{total:.3f}% ({part[rail]:.3f}% partition + {top[rail]:.3f}% top), "
                f"limit {LIMIT_PCT:.0f}%")

    print(f"targets: {results['PASS']} passed, {results['FAIL']} failed")
    return 1 if results["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
