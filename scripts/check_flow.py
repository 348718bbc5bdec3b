"""Reads the logs of check_flow.tcl, one for each mode and corner, and the
router's DRC report, and fails on every finding that signoff/pending does
not list under the key printed."""
import re
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]

*log_paths, drc_path, pending_path = sys.argv[1:]
if not log_paths:
    raise SystemExit("check_flow: no session logs given")


def section(log, log_path, name):
    found = re.search(rf"^{name} begin\n(.*?)^{name} end$", log, re.S | re.M)
    if not found:
        raise SystemExit(f"check_flow: no section {name} in {log_path}")
    return found.group(1)


# each session once, and every line it owes
logs = {}
for log_path in log_paths:
    if not Path(log_path).exists():
        raise SystemExit(f"check_flow: no log {log_path}")
    log = Path(log_path).read_text(errors="replace")
    found = re.search(r"^FLOW-SESSION (\S+) (\S+)$", log, re.M)
    if not found:
        raise SystemExit(f"check_flow: no session line in {log_path}")
    session = found.groups()
    if session not in SESSIONS or session in logs:
        raise SystemExit(f"check_flow: unexpected or repeated session {' '.join(session)} in {log_path}")
    if not re.search(r"^FLOW-END$", log, re.M):
        raise SystemExit(f"check_flow: {log_path} stops before its end")
    logs[session] = (log_path, log)
missing = [f"{mode} {corner}" for mode, corner in SESSIONS if (mode, corner) not in logs]
if missing:
    raise SystemExit(f"check_flow: no log of the sessions {', '.join(missing)}")

findings = []
slacks = []
layout_logs = []
for (mode, corner), (log_path, log) in logs.items():

    # constraints that match nothing, and anything else the reader warned about
    for line in section(log, log_path, "FLOW-SDC").splitlines():
        if re.search(r"\b(WARNING|ERROR)\b", line):
            findings.append(("flow_sdc", f"{mode}: {line.strip()}"))

    # unconstrained endpoints, unclocked registers, loops
    for line in section(log, log_path, "FLOW-CHECK-SETUP").splitlines():
        if line.strip() and not line.startswith("["):
            findings.append(("flow_constrained", f"{mode}: {line.strip()}"))

    for check in ("setup", "hold"):
        name = f"{check}_{mode}_{corner}"
        found = re.search(rf"^FLOW-SLACK {name} (\S+)$", log, re.M)
        if not found:
            raise SystemExit(f"check_flow: no worst slack for {name} in {log_path}")
        slacks.append((name, float(found.group(1))))

    if re.search(r"^FLOW-LAYOUT begin$", log, re.M):
        layout_logs.append((log_path, section(log, log_path, "FLOW-LAYOUT")))

# macros, supplies and routes, checked in one session
if len(layout_logs) != 1:
    raise SystemExit(f"check_flow: layout checks in {len(layout_logs)} session logs, not one")
log_path, layout = layout_logs[0]
for line in re.findall(r"^FLOW macro .*$", layout, re.M):
    findings.append(("flow_macros", line[5:]))
counts = dict(re.findall(r"^FLOW-COUNT (\S+) (\d+)$", layout, re.M))
for key in ("unconnected_supply_pins", "unrouted_nets"):
    if key not in counts:
        raise SystemExit(f"check_flow: no count {key} in {log_path}")
    if int(counts[key]) != 0:
        findings.append((f"flow_{key}", f"{counts[key]} {key.replace('_', ' ')}"))

for name, slack in slacks:
    print(f"{name} worst slack {slack:.1f} ps")
    if slack < 0:
        findings.append((f"flow_{name}", f"worst slack {slack:.1f} ps"))

drc = Path(drc_path)
if not drc.exists():
    raise SystemExit(f"check_flow: no router DRC report {drc_path}")
violations = len(re.findall(r"^\s*violation type", drc.read_text(errors="replace"), re.M | re.I))
print(f"router DRC violations {violations}")
if violations:
    findings.append(("flow_router_drc", f"{violations} router DRC violations"))

listed = set()
pending = Path(pending_path)
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

# a constraint finding of one mode is printed once, not at both corners
unlisted = 0
for key, text in dict.fromkeys(findings):
    mark = "listed" if key in listed else "FAIL"
    unlisted += key not in listed
    print(f"{mark:6} {key}: {text}")

if unlisted:
    print(f"FLOW FAIL: {unlisted} findings not listed in {pending_path}")
    sys.exit(1)
print("FLOW PASS")
