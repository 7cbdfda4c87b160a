#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# record_check.py
# Recorded figures of each level against runs/signoff.csv
# -----------------------------------------------------------------------------
"""Each sign-off run with --record rewrites runs/signoff.csv at its end, so
runs of several levels that end together can lose one another's rows. This
compares every recorded figure of each level's report with the file, and
names the checks to run again with --record for a level that was lost."""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="runs/signoff.csv")
    parser.add_argument("reports", nargs="+", help="report.json of each level's run")
    parser.add_argument("--rerun", help="file to write 'LEVEL CHECK,CHECK' lines to, for levels that differ")
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            rows = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        print("RECORD CHECK FAIL: %s" % error)
        return 1

    failed = False
    reruns = []
    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            print("RECORD CHECK FAIL: %s: %s" % (path, error))
            failed = True
            continue
        level = report["name"]
        figures, differ, checks = 0, [], set()
        for check, result in report["checks"].items():
            for figure, entry in result.get("figures", {}).items():
                if not entry.get("recorded"):
                    continue
                figures += 1
                checks.add(check)
                recorded = rows.get((level, figure))
                value = entry["value"]
                if recorded is None or abs(float(recorded) - float(value)) > 1e-5 * max(1.0, abs(float(value))):
                    differ.append("%s %s, file %s" % (figure, value, recorded))
        if not figures:
            print("RECORD CHECK FAIL: %s has no recorded figures in %s" % (level, path))
            failed = True
        elif differ:
            print("RECORD CHECK FAIL: %s: %d of %d figures differ from %s: %s"
                  % (level, len(differ), figures, args.record, "; ".join(differ)))
            reruns.append("%s %s" % (level, ",".join(sorted(checks))))
            failed = True
        else:
            print("record: %s: %d figures equal those of %s" % (level, figures, args.record))

    if args.rerun:
        with open(args.rerun, "w") as out:
            out.writelines(line + "\n" for line in reruns)
    print("RECORD CHECK %s: %d levels" % ("FAIL" if failed else "PASS", len(args.reports)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
