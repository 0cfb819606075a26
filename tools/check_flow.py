#!/usr/bin/env python3
import re
import sys

errors = []


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"check_flow: cannot read {path}: {error.strerror}")


# PLACE AND ROUTE SETTINGS
pnr = read("flow/pnr.sh")
command = re.search(r"nextpnr-ecp5(.*?)--log", pnr, flags=re.S)
if not command:
    sys.exit("check_flow: no nextpnr-ecp5 command in flow/pnr.sh")
options = command.group(1)
for required in ("--85k", "--package CABGA554", "--speed 7", "--lpf constraints/mbes.lpf",
                 '--seed "$seed"', "--report", "--write"):
    if required not in options:
        errors.append(f"flow/pnr.sh: nextpnr lacks {required}")
for forbidden in ("--timing-allow-fail", "--lpf-allow-unconstrained", "--out-of-context",
                  "--ignore-loops", "--no-tmdriv", "--freq"):
    if forbidden in pnr:
        errors.append(f"flow/pnr.sh: {forbidden} is not allowed in the full-device run")

# TIME LIMIT
# Router2 with timing-driven rip-up does not stop by itself, so nextpnr runs
# under timeout. The figure is derived in flow/pnr.sh and may only come down.
TIME_LIMIT = 3600
limit = re.search(r"^\s*timeout((?:\s+-\S+)*)\s+(\d+)s?\s+nextpnr-ecp5\b", pnr, flags=re.M)
if not limit:
    errors.append("flow/pnr.sh: nextpnr-ecp5 is not run under timeout with a limit in seconds")
elif int(limit.group(2)) > TIME_LIMIT:
    errors.append(f"flow/pnr.sh: time limit {limit.group(2)} s is above {TIME_LIMIT} s")
elif "--kill-after" not in limit.group(1):
    errors.append("flow/pnr.sh: timeout needs --kill-after in case nextpnr ignores the first signal")
if sum(1 for line in pnr.splitlines() if "nextpnr-ecp5" in line.split("#")[0]) != 1:
    errors.append("flow/pnr.sh: exactly one nextpnr-ecp5 command expected")

# SEED
seed = read("flow/seed").strip()
if not seed.isdigit():
    errors.append(f"flow/seed: not a whole number: {seed!r}")

# SYNTHESIS SETTINGS
synth = read("flow/synth.tcl")
if not re.search(r"synth_ecp5\s+-top mbes_top\s+-nowidelut\s+-json", synth):
    errors.append("flow/synth.tcl: synth_ecp5 must run on mbes_top with -nowidelut and write JSON")
if "-DSYNTHESIS" not in synth:
    errors.append("flow/synth.tcl: sources must be read with SYNTHESIS defined")
sources = read("flow/sources.f").split()
if "rtl/top/mbes_top.v" not in sources:
    errors.append("flow/sources.f: the top level is missing")
if any("sim" in source.split("/")[-1] for source in sources):
    errors.append("flow/sources.f: simulation-only file listed")

# PACK SETTINGS
makefile = read("Makefile")
pack = re.search(r"\n\$\(BUILD\)/pack/packed\.ok:.*?\n\n", makefile, flags=re.S)
if not pack:
    errors.append("Makefile: no pack rule")
else:
    for required in ("--85k", "--package CABGA554", "--speed 7", "--lpf constraints/mbes.lpf", "--pack-only"):
        if required not in pack.group(0):
            errors.append(f"Makefile: pack lacks {required}")
    if "allow" in pack.group(0):
        errors.append("Makefile: pack must not allow failures or unconstrained pins")

for error in errors:
    print(f"check_flow: error: {error}")
print(f"check_flow: {'FAILED' if errors else 'flow settings as required'}")
sys.exit(1 if errors else 0)
