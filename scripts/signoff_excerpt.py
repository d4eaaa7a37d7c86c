# ============================================================================
# signoff_excerpt.py  Verdict and report excerpts of one sign-off run
# ============================================================================
# Run as: python3 scripts/signoff_excerpt.py REPORT.json RUN COMMIT OUT.txt

import json
import sys

EXCERPTS = ("slack", "clocks", "ir", "drc", "lvs")

report_path, run, commit, out_path = sys.argv[1:5]
with open(report_path) as stream:
    report = json.load(stream)
checks = report.get("checks")
if not isinstance(checks, dict) or not checks:
    sys.exit(f"signoff_excerpt: {report_path} holds no checks")
missing = [name for name in EXCERPTS if name not in checks]
if missing:
    sys.exit(f"signoff_excerpt: {report_path} lacks the checks {', '.join(missing)}")

lines = [
    f"Written by scripts/signoff_excerpt.py from the sign-off report of run {run} (commit {commit}).",
    "",
    "Verdict",
    "",
]
for name, check in checks.items():
    status = check.get("status", "?").upper()
    if status == "NA":
        status = "N/A"
    passed = sum(1 for item in check.get("items", []) if item.get("status") == "pass")
    lines.append(f"{status:<5} {name:<12} {passed} of {len(check.get('items', []))} items passed")
lines += ["", f"SIGNOFF {str(report.get('verdict', '?')).upper()} {report.get('name', '')}", ""]

for name in EXCERPTS:
    lines += [f"Check {name}", ""]
    for item in checks[name].get("items", []):
        lines.append(f"  {item.get('status', '?'):<5} {item.get('name', '')}: {item.get('text', '')}")
    for note in checks[name].get("notes", []):
        lines.append(f"  note: {note}")
    lines.append("")

with open(out_path, "w") as stream:
    stream.write("\n".join(lines))
print(f"signoff_excerpt: {len(checks)} checks, excerpts of {', '.join(EXCERPTS)} written to {out_path}")
