#!/usr/bin/env python3
# =============================================================================
# equivalence_report.py : one line of verdict from an eqcheck report
# =============================================================================
#
# Usage: equivalence_report.py STEP REPORT_JSON EXIT_CODE
#
# Prints one line for the step: the verdict, eqcheck's exit code, wall
# time, peak memory and threads from report.json, and on anything but a
# proof the reason that eqcheck gives. A missing or unreadable report is
# told as such: eqcheck then crashed, was killed or never started.
#
# Exits 0 only for a proof: eqcheck's exit code 0 and the verdict
# EQUIVALENT in the report. Any other end exits 1.

import json
import sys

# eqcheck's exit codes (eqcheck --help)
EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer (undecided or out of budget)",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
    124: "stopped by the outer time limit",
    137: "killed (signal 9, often memory)",
}


def meaning(code):
    return EXIT_MEANING.get(code, "ended abnormally")


def read_report(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError):
        return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equivalence_report.py STEP REPORT_JSON EXIT_CODE")
    step, path, code = sys.argv[1], sys.argv[2], int(sys.argv[3])

    report = read_report(path)
    if report is None:
        print(f"{step}: FAIL, exit {code} ({meaning(code)}), no report written")
        sys.exit(1)

    verdict = report.get("verdict", "none")
    resources = report.get("resources", {})
    wall = resources.get("wall_s", 0.0)
    peak_mb = resources.get("peak_rss_mb", 0)
    threads = resources.get("hardware_threads", 0)
    figures = f"{wall:.1f} s, peak {peak_mb} MB, {threads} threads"

    if code == 0 and verdict == "EQUIVALENT":
        print(f"{step}: PROOF, exit 0, {figures}")
        sys.exit(0)

    why = report.get("why") or "no reason given"
    print(f"{step}: FAIL, exit {code} ({meaning(code)}), verdict {verdict}, "
          f"{figures}: {why}")
    sys.exit(1)


if __name__ == "__main__":
    main()
