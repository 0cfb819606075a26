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

# CLOCKS, last report wins (post-route)
clocks = {}
for line in log:
    found = re.search(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
    if found:
        clocks[found.group(1)] = (float(found.group(2)), found.group(3), float(found.group(4)))
routed = any("Routing complete" in line or "Router2 time" in line for line in log)

print(f"nextpnr exit status: {status}")
bitstream = os.path.join(run_dir, "mbes.bit")
print(f"bitstream packed: {'yes, %d bytes' % os.path.getsize(bitstream) if os.path.isfile(bitstream) else 'no'}")
print(f"routing finished: {'yes' if routed else 'no'}")
print("\nutilization")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "ALU54B", "TRELLIS_IO", "EHXPLLL", "IDDRX2F", "ECLKSYNCB", "CLKDIVF", "DCCA"):
    if name in utilization:
        used, total = utilization[name]
        print(f"  {name:<14} {used:>7} / {total:<7} {100.0 * used / total:5.1f} %")
print("\nclocks")
if not clocks:
    print("  no clock report found")
for name, (reached, verdict, target) in sorted(clocks.items()):
    print(f"  {name:<48} {reached:8.2f} MHz  target {target:7.2f}  {verdict}")
if not clocks:
    sys.exit(1)
