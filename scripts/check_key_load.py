#!/usr/bin/env python3
"""Verdict of the bench's key_load run against signoff/pending (row latency_key_load)."""
import re
import sys

log_path, pending_path = sys.argv[1], sys.argv[2]
log = open(log_path).read().splitlines()
try:
    listed = any(line.split()[:1] == ["latency_key_load"] for line in open(pending_path))
except FileNotFoundError:
    listed = False

cases = [line for line in log if line.startswith("latency case ")]
errors = [line for line in log if line.startswith("ERROR ")]
passed = any(line.startswith("BENCH PASS") for line in log)
failed = any(line.startswith("BENCH FAIL") for line in log)
for line in cases:
    print(line)

late = re.compile(r"^ERROR at .*: latency case (reads|reads and writes) across a key load: \d+ of \d+ TLPs above 13 cycles")
if len(cases) != 2 or passed == failed:
    print("FAIL key_load: the run did not finish with both cases and one verdict (%s)" % log_path)
    sys.exit(1)
if passed:
    if listed:
        print("FAIL key_load: passes, yet signoff/pending lists latency_key_load")
        sys.exit(1)
    print("PASS key_load")
    sys.exit(0)
other = [line for line in errors if not late.match(line)]
if other or not errors:
    print("FAIL key_load: %s" % (other[0] if other else "failed without a latency error"))
    sys.exit(1)
if not listed:
    print("FAIL key_load: %d latency cases above 13 cycles" % len(errors))
    sys.exit(1)
print("OPEN key_load: %d latency cases above 13 cycles (signoff/pending: latency_key_load)" % len(errors))
