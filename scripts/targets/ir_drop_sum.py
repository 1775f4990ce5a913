#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%.*?,\s*([-+0-9.eE]+)\s*mV")


def worst_drops(path):
    """Worst drop of each rail from the ir check of one sign-off report, as (percent, mV)."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"ir check is {check.get('status')}, so it gave no figure")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise ValueError(f"no drop/{rail} item in the ir check")
        match = DROP.match(text)
        if not match:
            raise ValueError(f"drop/{rail} reads '{text}'")
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    return report.get("top"), drops, changed_inputs(report)


def changed_inputs(report):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        if os.path.isfile(path):
            with open(path, "rb") as input_file:
                if hashlib.sha256(input_file.read()).hexdigest() != digest:
                    changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    levels = {}
    for level, path in (("partition", arguments.partition), ("top", arguments.top)):
        try:
            levels[level] = worst_drops(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {'ir_drop/' + level:<26} {path}: {error}")
            continue
        name, drops, changed = levels[level]
        print(f"     {level}: {name} from {path}")
        if changed:
            print(f"     {level}: changed since the report: {', '.join(changed)}")
    if len(levels) < 2:
        return 1
    if levels["partition"][0] == levels["top"][0]:
        print(f"FAIL {'ir_drop':<26} both reports are of {levels['top'][0]}")
        return 1

    failed = 0
    for rail in RAILS:
        partition_pct, partition_mv = levels["partition"][1][rail]
        top_pct, top_mv = levels["top"][1][rail]
        total_pct = partition_pct + top_pct
        ok = total_pct <= LIMIT_PCT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {'ir_drop/' + rail:<26} {total_pct:.4f}% (at most {LIMIT_PCT}%), "
              f"{partition_mv + top_mv:.3f} mV: partition {partition_pct:.4f}% ({partition_mv:.3f} mV), "
              f"top {top_pct:.4f}% ({top_mv:.3f} mV)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
