#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from mbes_model import ddc  # noqa: E402
from mbes_model.numerics import to_hex  # noqa: E402

SOURCES = ["sector_ddc.v", "ddc_lane.v", "ddc_combine.v", "ddc_fir.v"]
COMMON = [ROOT / "rtl/common/mult18_pipe.v"]
SAMPLES = 2800          # 70 output periods, and past the n mod 2560 wrap
BUS_OFFSET = 5          # clock of the sample period that carries slot 0

# Reset cases: (name, reset period, reset clock, release period, release clock).
# The DDC starts on the first burst whose slot 0 it sees, so the model restarts
# in the release period if slot 0 comes at or after the release clock, and in
# the next period otherwise.
# Other FIR lengths, run on sector 0's stimulus with the RTL built against a
# coefficient file of their own: (taps, shift, kind). The model's file is 40
# taps, and these cover a frame padded to 14 clocks (13), an odd length that
# needs a sixth staging block (41), and the largest length with full-range
# coefficients and a 44-bit sum (64).
TAP_CASES = [(13, 18, "lowpass"), (41, 18, "lowpass"), (64, 21, "full_range")]

RESETS = [
    ("reset_in_burst", 1213, 30, 1217, BUS_OFFSET + 20),
    ("reset_before_output_period", 1590, 60, 1599, 70),
    ("reset_slot0_first", 2001, 44, 2003, BUS_OFFSET),
]


def run(command, log, **kwargs):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **kwargs).returncode


def read_params(path):
    params = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split()
        params[name] = int(value)
    return params


def read_bus(path):
    words = np.array([int(word, 16) for word in Path(path).read_text().split()], dtype=np.int64)
    words = np.where(words >= 1 << 15, words - (1 << 16), words)
    samples = words.size // 96
    pairs = words.reshape(samples, 48, 2)
    return np.concatenate([pairs[:, :, 0].T, pairs[:, :, 1].T])


def write_restart(x, sector, n0, out):
    result = ddc.ddc(x[:, n0:], sector, n0)
    with open(out, "w") as handle:
        for m in range(result.y_i.shape[1]):
            handle.write("".join("%s %s\n" % pair for pair in zip(to_hex(result.y_i[:, m], 18),
                                                                 to_hex(result.y_q[:, m], 18))))
    return result.m0, result.y_i.shape[1], result.saturations


def tap_coefficients(taps, shift, kind):
    rng = np.random.default_rng(taps)
    half = (taps + 1) // 2
    if kind == "full_range":
        values = rng.integers(-(1 << 17), 1 << 17, half)
        values[0], values[-1] = -(1 << 17), (1 << 17) - 1
    else:
        t = np.arange(taps) - (taps - 1) / 2
        window = np.sinc(t / 4) * np.hamming(taps)
        values = np.round(window / window.sum() * 1.5 * (1 << shift)).astype(np.int64)[:half]
    return np.concatenate([values, values[:taps // 2][::-1]])


def write_tap_sources(taps, shift, coefficients, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for name in SOURCES + ["lo_tables.vh"]:
        (directory / name).write_text((ROOT / "rtl/ddc" / name).read_text())
    words = ["    18'h%05x" % (int(value) & 0x3FFFF) for value in reversed(coefficients)]
    (directory / "fir_coefficients.vh").write_text(
        "// Test coefficients written by tests/unit/ddc/run.py, not the model's.\n"
        "localparam integer FIR_TAPS = %d;\nlocalparam integer FIR_SHIFT = %d;\n"
        "localparam [18*%d-1:0] FIR_COEFFICIENTS = {\n%s\n};\n" % (taps, shift, taps, ",\n".join(words)))


def lint(k, work):
    log = work / ("lint_k%d.log" % k)
    code = run(["verilator", "--lint-only", "-Wall", "-I" + str(ROOT / "rtl/ddc"), "-GK=%d" % k,
                "--top-module", "sector_ddc", str(ROOT / "rtl/ddc/lint.vlt")]
               + [str(ROOT / "rtl/ddc" / name) for name in SOURCES] + [str(path) for path in COMMON], log)
    warnings = log.read_text().count("%Warning") + log.read_text().count("%Error")
    return code == 0 and warnings == 0, log


def build(k, work, variant="", sources=ROOT / "rtl/ddc"):
    name = "k%d%s" % (k, variant)
    log = work / ("build_%s.log" % name)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-I" + str(sources), "--top-module", "tb_sector_ddc", "-GK=%d" % k,
               "-Mdir", str(work / ("obj_" + name)), "-o", "tb", str(HERE / "tb_sector_ddc.v")]
    command += [str(sources / source) for source in SOURCES] + [str(path) for path in COMMON]
    return run(command, log) == 0, log


def build_icarus(k, work):
    log = work / ("build_icarus_k%d.log" % k)
    command = ["iverilog", "-g2005", "-I" + str(ROOT / "rtl/ddc"), "-Ptb_sector_ddc.K=%d" % k,
               "-s", "tb_sector_ddc", "-o", str(work / ("tb_icarus_k%d.vvp" % k)), str(HERE / "tb_sector_ddc.v")]
    command += [str(ROOT / "rtl/ddc" / name) for name in SOURCES] + [str(path) for path in COMMON]
    return run(command, log) == 0, log


def structure(k, work):
    log = work / ("structure_k%d.log" % k)
    code = run([sys.executable, str(HERE / "structure.py"), "--k", str(k),
                "--work", str(work / ("structure_k%d" % k))], log)
    found = re.findall(r"^(\d+) structure problems$", log.read_text(), re.MULTILINE)
    return code == 0 and found == ["0"], log


def simulate(k, work, name, plusargs, icarus=False, variant=""):
    log = work / ("%s_k%d.log" % (name, k))
    if icarus:
        # Icarus starts every register and memory word at X, so any state read
        # before it was written would reach the ring words.
        arguments = ["vvp", "-n", str(work / ("tb_icarus_k%d.vvp" % k))]
    else:
        # Verilator starts them random, so state left by a missing reset shows.
        arguments = [str(work / ("obj_k%d%s" % (k, variant)) / "tb"), "+verilator+rand+reset+2",
                     "+verilator+seed+%d" % (k * 7 + len(name))]
    arguments += ["+%s=%s" % item for item in plusargs.items()]
    try:
        code = run(arguments, log, timeout=600)
    except subprocess.TimeoutExpired:
        return 0, 1, "timed out", log
    found = re.findall(r"^(\d+) passed, (\d+) failed$", log.read_text(), re.MULTILINE)
    if code != 0 or len(found) != 1:
        return 0, 1, "exit %d, %d summary lines" % (code, len(found)), log
    passed, failed = (int(value) for value in found[0])
    return passed, failed, "", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sectors", type=int, nargs="*", default=[0, 1, 2, 3])
    arguments = parser.parse_args()

    work = Path(os.environ.get("BUILD", ROOT / "build")) / "ddc" / "unit"
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    passed = failed = 0

    def record(label, ok_passed, ok_failed, note, log):
        nonlocal passed, failed
        passed += ok_passed
        failed += ok_failed
        verdict = "PASS" if ok_failed == 0 and ok_passed > 0 else "FAIL"
        print("%-4s %-40s %6d passed %4d failed  %s%s" % (verdict, label, ok_passed, ok_failed, log,
                                                         ("  (" + note + ")") if note else ""), flush=True)

    # VECTORS
    cases = []
    tap_cases = []
    for sector in arguments.sectors:
        k = ddc.SECTOR_K[sector]
        vectors = work / ("vectors_s%d" % sector)
        log = work / ("vectors_s%d.log" % sector)
        code = run([sys.executable, "-m", "mbes_model", "ddc-vectors", "--sector", str(sector),
                    "--samples", str(SAMPLES), "--seed", str(sector + 1), "--out", str(vectors)],
                   log, cwd=ROOT, env=environment)
        if code != 0:
            record("model vectors, sector %d" % sector, 0, 1, "exit %d" % code, log)
            continue
        params = read_params(vectors / "params.txt")
        clean = {"bus": vectors / "bus.hex", "expect": vectors / "ddc_out.hex",
                 "samples": params["samples"], "outputs": params["outputs"],
                 "first_output": params["first_output"], "saturations": params["saturations"],
                 "bus_offset": BUS_OFFSET}
        cases.append((k, "clean", clean))
        if sector == arguments.sectors[0]:
            cases.append((k, "clean_late_bus", dict(clean, bus_offset=32)))
            cases.append((k, "clean_icarus", clean))

        x = read_bus(vectors / "bus.hex")
        if sector == arguments.sectors[0]:
            for taps, shift, kind in TAP_CASES:
                coefficients = tap_coefficients(taps, shift, kind)
                variant = "_taps%d" % taps
                write_tap_sources(taps, shift, coefficients, work / ("sources" + variant))
                result = ddc.ddc(x, sector, 0, coefficients, shift)
                expect = vectors / ("taps%d.hex" % taps)
                with open(expect, "w") as handle:
                    for m in range(result.y_i.shape[1]):
                        handle.write("".join("%s %s\n" % pair for pair in zip(
                            to_hex(result.y_i[:, m], 18), to_hex(result.y_q[:, m], 18))))
                tap_cases.append((k, "taps%d" % taps, variant, dict(
                    clean, expect=expect, outputs=result.y_i.shape[1], first_output=result.m0,
                    saturations=result.saturations)))
        for name, reset_period, reset_clock, release_period, release_clock in RESETS:
            expect = vectors / ("%s.hex" % name)
            n0 = release_period if release_clock <= BUS_OFFSET else release_period + 1
            first, outputs, saturations = write_restart(x, sector, n0, expect)
            cases.append((k, name, {
                "bus": vectors / "bus.hex", "expect": expect, "samples": params["samples"],
                "outputs": outputs, "first_output": first, "saturations": saturations,
                "reset_period": reset_period, "reset_clock": reset_clock,
                "release_period": release_period, "release_clock": release_clock,
                "bus_offset": BUS_OFFSET}))

    # LINT AND BUILD
    ks = sorted({case[0] for case in cases})
    with concurrent.futures.ThreadPoolExecutor(max(1, 3 * len(ks))) as pool:
        structures = {k: pool.submit(structure, k, work) for k in ks}
        lints = {k: pool.submit(lint, k, work) for k in ks}
        builds = {k: pool.submit(build, k, work) for k in ks}
        icarus_k = cases[0][0] if cases else None
        icarus_build = pool.submit(build_icarus, icarus_k, work) if cases else None
        tap_builds = {variant: pool.submit(build, k, work, variant, work / ("sources" + variant))
                      for k, _, variant, _ in tap_cases}
        built = {}
        for k in ks:
            ok, log = lints[k].result()
            record("RTL lint, K = %d" % k, int(ok), int(not ok), "", log)
            ok, log = builds[k].result()
            built[k] = ok
            if not ok:
                record("testbench build, K = %d" % k, 0, 1, "", log)
        for k in ks:
            ok, log = structures[k].result()
            record("netlist structure, K = %d" % k, int(ok), int(not ok), "", log)
        if icarus_build:
            icarus_built, log = icarus_build.result()
            if not icarus_built:
                record("Icarus build, K = %d" % icarus_k, 0, 1, "", log)
        for variant, job in tap_builds.items():
            ok, log = job.result()
            built[variant] = ok
            if not ok:
                record("testbench build%s" % variant, 0, 1, "", log)

    # SIMULATION
    with concurrent.futures.ThreadPoolExecutor(os.cpu_count() or 4) as pool:
        jobs = []
        for k, name, plusargs in cases:
            icarus = name.endswith("_icarus")
            if (icarus_built if icarus else built.get(k)):
                jobs.append((k, name, pool.submit(simulate, k, work, name, plusargs, icarus)))
            else:
                record("%s, K = %d" % (name, k), 0, 1, "not built", "-")
        for k, name, variant, plusargs in tap_cases:
            if built.get(variant):
                jobs.append((k, name, pool.submit(simulate, k, work, name, plusargs, False, variant)))
            else:
                record("%s, K = %d" % (name, k), 0, 1, "not built", "-")
        for k, name, job in jobs:
            record("%s, K = %d" % (name, k), *job.result())

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
