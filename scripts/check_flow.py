"""Reads the logs of check_flow.tcl at the slow and the fast corner and the
router's DRC report, and fails on every finding that signoff/pending does
not list under the key printed."""
import re
import sys
from pathlib import Path

slow_path, fast_path, drc_path, pending_path = sys.argv[1:5]
log_path = slow_path
log = Path(slow_path).read_text(errors="replace")
fast_log = Path(fast_path).read_text(errors="replace")


def section(name):
    found = re.search(rf"^{name} begin\n(.*?)^{name} end", log, re.S | re.M)
    if not found:
        raise SystemExit(f"check_flow: no section {name} in {log_path}")
    return found.group(1)


findings = []

# constraints that match nothing, and anything else the reader warned about
for line in section("FLOW-SDC").splitlines():
    if re.search(r"\b(WARNING|ERROR)\b", line):
        findings.append(("flow_sdc", line.strip()))

# unconstrained endpoints, unclocked registers, loops
for line in section("FLOW-CHECK-SETUP").splitlines():
    if line.strip() and not line.startswith("["):
        findings.append(("flow_constrained", line.strip()))

for line in re.findall(r"^FLOW macro .*$", log, re.M):
    findings.append(("flow_macros", line[5:]))

counts = dict(re.findall(r"^FLOW-COUNT (\S+) (\d+)$", log, re.M))
for key in ("unconnected_supply_pins", "unrouted_nets"):
    if key not in counts:
        raise SystemExit(f"check_flow: no count {key} in {log_path}")
    if int(counts[key]) != 0:
        findings.append((f"flow_{key}", f"{counts[key]} {key.replace('_', ' ')}"))

slacks = dict(re.findall(r"^FLOW-SLACK (\S+_slow) (\S+)$", log, re.M))
slacks.update(re.findall(r"^FLOW-SLACK (\S+_fast) (\S+)$", fast_log, re.M))
for name in ("setup_slow", "hold_fast", "setup_fast", "hold_slow"):
    if name not in slacks:
        raise SystemExit(f"check_flow: no worst slack for {name} in {slow_path} or {fast_path}")
    slack = float(slacks[name])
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

unlisted = 0
for key, text in findings:
    mark = "listed" if key in listed else "FAIL"
    unlisted += key not in listed
    print(f"{mark:6} {key}: {text}")

if unlisted:
    print(f"FLOW FAIL: {unlisted} findings not listed in {pending_path}")
    sys.exit(1)
print("FLOW PASS")
