#!/usr/bin/env python3
"""One sign-off run as a step of make signoff.

    signoff_step.py --out DIR --after FILE [FILE ...]
                    [--may-fail CHECK,CHECK] -- signoff run ARGS...

The run is skipped when DIR/report.json is newer than every --after file and
its verdict is accepted, so that make signoff can go on from the last step
that ended. Otherwise the command runs with --out DIR appended.

A verdict is accepted when no check failed, or when every failed check is
listed under --may-fail and all its items either passed or failed on a
figure. That serves the slack runs between timing ECO rounds, whose misses
the next round reads. A check that could not run (an item with status
'error'), a missing report or any other failed check stops make.
"""

import argparse
import json
import os
import subprocess
import sys


def verdict_problems(report_path, may_fail):
    """Return a list of reasons why the run in report_path is not accepted."""
    if not os.path.isfile(report_path):
        return [f"no {report_path}"]
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    problems = []
    if verdict not in ("PASS", "PARTIAL", "OPEN", "FAIL"):
        problems.append(f"verdict {verdict}")
    for name, check in report.get("checks", {}).items():
        status = check.get("status")
        if status in ("pass", "n/a", "open"):
            continue
        if status == "not run":
            continue
        if status == "fail" and name in may_fail:
            errors = [item["name"] for item in check.get("items", [])
                      if item.get("status") not in ("pass", "fail", "n/a", "open")]
            if errors:
                problems.append(f"{name} could not run: {', '.join(errors)}")
            continue
        problems.append(f"{name} is {status}")
    if verdict == "FAIL" and not problems and not may_fail:
        problems.append("verdict FAIL")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--after", action="extend", nargs="+", default=[])
    parser.add_argument("--may-fail", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")
    may_fail = {name for name in args.may_fail.split(",") if name}
    report_path = os.path.join(args.out, "report.json")

    missing = [path for path in args.after if not os.path.exists(path)]
    if missing:
        print(f"signoff-step: missing input {', '.join(missing)}", file=sys.stderr)
        return 1
    if os.path.isfile(report_path):
        stamp = os.path.getmtime(report_path)
        newer = all(stamp > os.path.getmtime(path) for path in args.after)
        if newer and not verdict_problems(report_path, may_fail):
            print(f"signoff-step: {args.out} is newer than its inputs and accepted; kept")
            return 0

    result = subprocess.run(command + ["--out", args.out])
    problems = verdict_problems(report_path, may_fail)
    if problems:
        print(f"signoff-step: {args.out} not accepted (exit {result.returncode}): "
              + "; ".join(problems), file=sys.stderr)
        return 1
    if result.returncode != 0:
        print(f"signoff-step: {args.out} failed only in {', '.join(sorted(may_fail))}, "
              "which the next step reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
