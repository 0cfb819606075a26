#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile

root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
cases_dir = os.path.join(root, "tests", "cases", "flow_settings")
checker = os.path.join(root, "tools", "check_flow.py")

cases = sorted(name for name in os.listdir(cases_dir) if os.path.isdir(os.path.join(cases_dir, name)))
if not cases:
    sys.exit("no flow settings cases found")

failures = 0
for name in cases:
    case = os.path.join(cases_dir, name)
    expected = {}
    for line in open(os.path.join(case, "expected.txt")):
        key, _, value = line.strip().partition(" ")
        expected[key] = value
    if "exit" not in expected:
        sys.exit(f"{name}: expected.txt has no exit line")

    # Project flow files with the case's own files laid over them
    with tempfile.TemporaryDirectory() as work:
        shutil.copytree(os.path.join(root, "flow"), os.path.join(work, "flow"))
        shutil.copy(os.path.join(root, "Makefile"), work)
        for folder, _, files in os.walk(case):
            for file in files:
                if file == "expected.txt":
                    continue
                source = os.path.join(folder, file)
                target = os.path.join(work, os.path.relpath(source, case))
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy(source, target)
        result = subprocess.run([sys.executable, checker], cwd=work, capture_output=True, text=True, timeout=60)

    problems = []
    if result.returncode != int(expected["exit"]):
        problems.append(f"exit {result.returncode}, expected {expected['exit']}")
    if "message" in expected and expected["message"] not in result.stdout + result.stderr:
        problems.append(f"message '{expected['message']}' not in: {(result.stdout + result.stderr).strip()}")

    if problems:
        failures += 1
        print(f"FAIL {name}: " + "; ".join(problems))
    else:
        print(f"PASS {name}")

print(f"{len(cases) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
