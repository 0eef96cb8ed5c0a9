#!/usr/bin/env python3
"""Verdicts of the bench's release latency tests that miss 13 cycles, against signoff/pending.

Usage: check_latency_runs.py PENDING TEST:LOG:KEY ...

A test passes with BENCH PASS and no pending row. A run whose only errors are
release latencies over 13 cycles is OPEN when signoff/pending lists its key,
and fails otherwise. Any other error, a missing verdict or a pass with a
pending row fails.
"""
import re
import sys

LATE = [
    re.compile(r"^ERROR at .*: latency case .* across a key load: \d+ of \d+ TLPs above 13 cycles"),
    re.compile(r"^ERROR at .*: (?P<test>\w+): \d+ of \d+ TLPs over 13 cycles"),
]


def judge(test, log_path, key, listed):
    try:
        log = open(log_path).read().splitlines()
    except FileNotFoundError:
        return "FAIL", "no log %s" % log_path
    passed = any(line.startswith("BENCH PASS") for line in log)
    failed = any(line.startswith("BENCH FAIL") for line in log)
    errors = [line for line in log if line.startswith("ERROR ")]
    if passed == failed:
        return "FAIL", "the run did not end with one verdict (%s)" % log_path
    if passed:
        if listed:
            return "FAIL", "passes, yet signoff/pending lists %s" % key
        return "PASS", "every measured TLP within 13 cycles"
    late = [line for line in errors if any(pattern.match(line) for pattern in LATE)]
    other = [line for line in errors if line not in late]
    if other or not late:
        return "FAIL", other[0] if other else "failed without a latency error"
    summary = "; ".join(line.split(": ", 1)[1] for line in late)
    if not listed:
        return "FAIL", summary
    return "OPEN", "%s (signoff/pending: %s)" % (summary, key)


def main():
    if len(sys.argv) < 3:
        print("FAIL latency runs: usage: check_latency_runs.py PENDING TEST:LOG:KEY ...")
        return 1
    try:
        keys = {line.split()[0] for line in open(sys.argv[1]) if line.strip()}
    except FileNotFoundError:
        keys = set()
    status = 0
    for argument in sys.argv[2:]:
        parts = argument.split(":")
        if len(parts) != 3:
            print("FAIL latency runs: bad argument %s" % argument)
            status = 1
            continue
        test, log_path, key = parts
        verdict, text = judge(test, log_path, key, key in keys)
        print("%s %s: %s" % (verdict, test, text))
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
