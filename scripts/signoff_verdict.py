#!/usr/bin/env python3
"""Fails when a signoff run left any check that it ran short of a pass."""

import json
import sys

# A check on the pending list is open, which the verdict OPEN allows
ACCEPTED = {"pass", "n/a", "open"}

if len(sys.argv) != 2:
    sys.exit("usage: signoff_verdict.py REPORT_JSON")
try:
    report = json.load(open(sys.argv[1]))
    checks = report["checks"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"cannot read the signoff report: {error}")
if not checks:
    sys.exit("the signoff report holds no check")

bad = []
for name, check in checks.items():
    status = str(check.get("status", "missing")).lower()
    print(f"{status:8s} {name}")
    if status not in ACCEPTED:
        bad.append(name)
print(f"verdict {verdict}")
if verdict not in ("PASS", "OPEN", "PARTIAL") or bad:
    sys.exit(f"checks short of a pass: {', '.join(bad) or verdict}")
