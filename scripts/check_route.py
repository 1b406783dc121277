#!/usr/bin/env python3
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

level = sys.argv[1]
build = Path(sys.argv[2] if len(sys.argv) > 2 else "build") / level
reports = build / "reports"
failures = []

# PENDING ROWS
pending = []
pending_file = Path("signoff/pending")
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def is_pending(key):
    return any(fnmatch.fnmatchcase(key, row) for row in pending)


# UNREAD INPUTS
# Inputs that the sign-off configuration allows to be unread have no endpoint.
config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
unread = set()
for entry in config.get("allow", []):
    if entry.get("what") == "unread_input":
        unread.update(entry.get("names", []))

# FINDINGS OF THE ROUTE STAGE
checks = reports / "final_checks.tsv"
if not checks.exists():
    failures.append(f"no findings file {checks}")
else:
    for line in checks.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("setup", "hold"):
            corner, endpoint, slack = fields[1], fields[2], fields[3]
            key = f"{level}:slack:{kind}/func/{corner}"
            if not is_pending(key):
                failures.append(f"{kind} {slack} ps at {endpoint} ({corner}), not in signoff/pending as {key}")
        else:
            failures.append(f"{kind}: {' '.join(fields[1:])}")

# UNCONSTRAINED ENDPOINTS
setup_report = reports / "final_check_setup.rpt"
if not setup_report.exists():
    failures.append(f"no report {setup_report}")
else:
    listing = False
    for line in setup_report.read_text().splitlines():
        if line.startswith("Warning:"):
            listing = "unconstrained endpoints" in line
        elif listing and line.strip() and line.strip() not in unread:
            failures.append(f"unconstrained endpoint {line.strip()}")

# CONSTRAINTS THAT MATCH NOTHING
for stage in ("4_cts", "5_route"):
    log = build / "logs" / f"{stage}.log"
    if not log.exists():
        failures.append(f"no log {log}")
        continue
    text = log.read_text(errors="replace")
    for match in re.finditer(r"^\[WARNING STA-\d+\] .*(not found|matches nothing).*$", text, re.M):
        failures.append(f"{stage}: {match.group(0)}")
    if re.search(r"^Error", text, re.M):
        failures.append(f"{stage} stopped on an error")
if not (build / "final.odb").exists():
    failures.append("no routed database")

for failure in failures:
    print(f"FAIL {level}: {failure}")
print(f"check_route {level}: {len(failures)} findings")
sys.exit(1 if failures else 0)
