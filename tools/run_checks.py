#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import signal
import subprocess
import sys
import time


def parse(path):
    checks = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if "|" not in line:
            sys.exit(f"{path}:{number}: expected 'name | timeout | command'")
        name, timeout, command = (part.strip() for part in line.split("|", 2))
        if not name or not timeout.isdigit() or not command:
            sys.exit(f"{path}:{number}: unparsed check line")
        checks.append((name, int(timeout), command))
    if not checks:
        sys.exit(f"{path}: no checks listed")
    return checks


def run(check, log_dir):
    name, timeout, command = check
    log_path = os.path.join(log_dir, name + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
            verdict = "PASS" if returncode == 0 else f"FAIL (exit {returncode})"
        except subprocess.TimeoutExpired:
            # the whole session goes, so no simulation of a stopped check runs on into the others
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            verdict = f"FAIL (timed out after {timeout} s)"
    return name, verdict, time.monotonic() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    checks = parse(arguments.list)
    if arguments.only:
        unknown = set(arguments.only) - {name for name, _, _ in checks}
        if unknown:
            sys.exit(f"unknown checks: {' '.join(sorted(unknown))}")
        checks = [check for check in checks if check[0] in arguments.only]
    os.makedirs(arguments.logs, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, check, arguments.logs) for check in checks]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, seconds, log_path = future.result()
            print(f"{verdict:<28} {name:<32} {seconds:7.1f} s  {log_path}", flush=True)
            results.append((name, verdict, log_path))

    failed = [result for result in results if result[1] != "PASS"]
    for name, verdict, log_path in sorted(failed):
        print(f"\n==== {name}: {verdict}, last lines of {log_path}")
        lines = open(log_path, errors="replace").read().splitlines()
        print("\n".join(lines[-25:]))
    print(f"\n{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
