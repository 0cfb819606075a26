#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pnr_summary.py RUN_DIR")
run_dir = sys.argv[1]
log_path = os.path.join(run_dir, "nextpnr.log")
if not os.path.isfile(log_path):
    sys.exit(f"pnr_summary: no log at {log_path}")
log = open(log_path, errors="replace").read().splitlines()

status_path = os.path.join(run_dir, "nextpnr.status")
status = open(status_path).read().strip() if os.path.isfile(status_path) else "unknown"

# TIME LIMIT
# flow/pnr.sh runs nextpnr under timeout, which returns 124, or 137 when the
# process had to be killed. The log then ends mid-run and says nothing of it.
if status in ("124", "137"):
    print(f"nextpnr exit status: {status}")
    print("bitstream packed: no")
    print("routing finished: no, stopped at the flow's time limit")
    sys.exit("pnr_summary: nextpnr was stopped at the time limit, seed failed")

# UTILIZATION
utilization = {}
start = None
for index, line in enumerate(log):
    if "Device utilisation:" in line:
        start = index
if start is None:
    sys.exit("pnr_summary: no utilisation section in the log")
for line in log[start + 1:]:
    found = re.search(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
    if not found:
        break
    utilization[found.group(1)] = (int(found.group(2)), int(found.group(3)))
if not utilization:
    sys.exit("pnr_summary: utilisation section could not be parsed")

# POST-ROUTE TIMING
# nextpnr prints its final timing report after "Routing complete.": critical paths, then a
# hold block only when there are violations ("N Hold/min time violations"), then the Max
# frequency lines. No hold line after a complete report therefore means zero violations.
routed_at = None
for index, line in enumerate(log):
    if "Routing complete." in line:
        routed_at = index
if routed_at is None:
    sys.exit("pnr_summary: routing did not complete, no post-route timing section")
timing = log[routed_at + 1:]

clocks = {}
for line in timing:
    if "Max frequency for clock" not in line:
        continue
    found = re.search(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
    if not found:
        sys.exit(f"pnr_summary: unparsed clock line: {line.strip()}")
    clocks[found.group(1)] = (float(found.group(2)), found.group(3), float(found.group(4)))
if not clocks:
    sys.exit("pnr_summary: post-route timing section has no clock report")

hold_violations = 0
for line in timing:
    if "Hold/min time violations" not in line:
        continue
    found = re.search(r"Info:\s+(\d+) Hold/min time violations", line)
    if not found:
        sys.exit(f"pnr_summary: unparsed hold line: {line.strip()}")
    hold_violations = int(found.group(1))
hold_paths = sum(1 for line in timing if "Hold/min time violation for" in line)
if hold_paths and not hold_violations:
    sys.exit("pnr_summary: hold violation paths listed without their count")

print(f"nextpnr exit status: {status}")
bitstream = os.path.join(run_dir, "mbes.bit")
print(f"bitstream packed: {'yes, %d bytes' % os.path.getsize(bitstream) if os.path.isfile(bitstream) else 'no'}")
print("routing finished: yes")
print("\nutilization")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "ALU54B", "TRELLIS_IO", "EHXPLLL", "IDDRX2F", "ECLKSYNCB", "CLKDIVF", "DCCA"):
    if name in utilization:
        used, total = utilization[name]
        print(f"  {name:<14} {used:>7} / {total:<7} {100.0 * used / total:5.1f} %")
print("\nclocks after routing")
for name, (reached, verdict, target) in sorted(clocks.items()):
    print(f"  {name:<48} {reached:8.2f} MHz  target {target:7.2f}  {verdict}")
print(f"\nhold (min delay) violations after routing: {hold_violations}")

failed = [name for name, (_, verdict, _) in clocks.items() if verdict != "PASS"]
if failed or hold_violations:
    sys.exit(1)
