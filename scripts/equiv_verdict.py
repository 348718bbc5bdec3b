#!/usr/bin/env python3
"""Print the verdict of an equivalence run from its JSON report, and fail
unless the proof passed with exit status 0."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_verdict.py REPORT.json EXIT_STATUS")
    report_path, status = sys.argv[1], int(sys.argv[2])

    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"equivalence: FAIL, no readable report ({error}), exit status {status}")

    verdict = report.get("verdict", "none")
    print(f"equivalence: verdict {verdict}, exit status {status}")
    if report.get("claim"):
        print(f"equivalence: claim: {report['claim']}")
    if report.get("hints"):
        print(f"equivalence: hints: {report['hints'][:400]}")
    for key in ("why", "budget"):
        if report.get(key):
            print(f"equivalence: {key}: {report[key]}")
    for reason in report.get("reasons") or []:
        print(f"equivalence: reason: {reason}")

    # an undecided proof is a failure, as is any status but 0
    if status != 0 or verdict != "EQUIVALENT":
        sys.exit("equivalence: FAIL")
    print("equivalence: PASS")


if __name__ == "__main__":
    main()
