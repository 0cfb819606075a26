#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
cases_dir = os.path.join(root, "tests", "cases", "crossings")
check = os.path.join(root, "tools", "check_crossings.py")
build = os.path.join(root, os.environ.get("CROSSINGS_BUILD", "build/crossing_cases"))

DEFINES = {"clean": [], "unlisted": ["-DPLANT_UNLISTED"], "logic": ["-DPLANT_LOGIC"],
           "reset_source": ["-DPLANT_RESET_SOURCE"]}
SOURCES = ["rtl/common/sync_bit.v", "rtl/common/pulse_sync.v", "rtl/common/reset_sync.v",
           "tests/cases/crossings/pair.v"]


def run(command):
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        sys.exit(f"failed: {' '.join(command)}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


# ROUTED TEST DESIGNS

for variant, defines in DEFINES.items():
    folder = os.path.join(build, variant)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    netlist = os.path.join(folder, "pair.json")
    run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p",
         f"read_verilog {' '.join(defines)} {' '.join(SOURCES)}; synth_ecp5 -top crossing_pair -json {netlist}"])
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
         "--json", netlist, "--lpf", os.path.join(cases_dir, "pair.lpf"),
         "--write", os.path.join(folder, "routed.json"), "--sdf", os.path.join(folder, "routed.sdf"),
         "--log", os.path.join(folder, "nextpnr.log")])

no_sdf = os.path.join(build, "no_sdf")
shutil.rmtree(no_sdf, ignore_errors=True)
os.makedirs(no_sdf)
shutil.copy(os.path.join(build, "clean", "routed.json"), no_sdf)

# The clean design with the global network of clk_b taken out, as nextpnr leaves a clock it skips
clock_unrouted = os.path.join(build, "clock_unrouted")
shutil.rmtree(clock_unrouted, ignore_errors=True)
os.makedirs(clock_unrouted)
shutil.copy(os.path.join(build, "clean", "routed.sdf"), clock_unrouted)
with open(os.path.join(build, "clean", "routed.json")) as handle:
    design = json.load(handle)
nets = next(iter(design["modules"].values()))["netnames"]
if "$glbnet$clk_b$TRELLIS_IO_IN" not in nets:
    sys.exit("the clean test design has no global net for clk_b")
nets["$glbnet$clk_b$TRELLIS_IO_IN"]["attributes"]["ROUTING"] = " "
with open(os.path.join(clock_unrouted, "routed.json"), "w") as handle:
    json.dump(design, handle)

# CASES

cases = []
for number, line in enumerate(open(os.path.join(cases_dir, "cases.txt")), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.split("|")]
    if len(fields) != 6 or not fields[4].isdigit():
        sys.exit(f"cases.txt:{number}: unparsed line")
    cases.append(fields)
if not cases:
    sys.exit("no crossing cases listed")

failures = 0
for name, variant, clocks, crossings, expected_exit, expected_text in cases:
    result = subprocess.run([sys.executable, check, os.path.join(build, variant),
                             "--clocks", os.path.join(cases_dir, clocks),
                             "--crossings", os.path.join(cases_dir, crossings)],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    problems = []
    if result.returncode != int(expected_exit):
        problems.append(f"exit {result.returncode}, expected {expected_exit}")
    if expected_text not in output:
        problems.append(f"'{expected_text}' not in the output")
    if problems:
        failures += 1
        print(f"FAIL {name}: " + "; ".join(problems))
        print(output)
    else:
        print(f"PASS {name}")

print(f"{len(cases) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
