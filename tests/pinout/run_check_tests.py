#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "tools", "check_pinout.py")
LPF = os.path.join(REPOSITORY, "constraints", "mbes.lpf")
CASES = os.path.join(REPOSITORY, "tests", "cases", "pinout")
PIN_TABLE = os.path.join(REPOSITORY, "doc", "parts", "interface_pins_table.rst")

# Each bad case is laid over the real LPF unless it stands alone, and must fail with its message
BAD_CASES = [
    ("missing_ports.lpf", True, [], "port eth_clk_25m has no LOCATE"),
    ("pin_not_in_package.lpf", False, [], "is not a bonded pin"),
    ("bank_vccio_conflict.lpf", False, [], "bank 4 mixes I/O standards"),
    ("bank_declared_wrong.lpf", False, [], "bank 1 is declared at 2.5 V"),
    ("lvds_input_on_top.lpf", False, [], "LVDS needs a left or right bank"),
    ("lvds_output_on_cd_pair.lpf", False, [], "true LVDS outputs need an A/B pair"),
    ("lvds_complement_taken.lpf", False, [], "needs M1, which carries ref_clk_24m"),
    ("link_clock_not_pclk.lpf", False, [], "fe_c_clk is on E23 (no clock function), but it needs a PCLKT pin"),
    ("rxc_not_pclk.lpf", False, [], "rgmii_rxc is on B4 (no clock function), but it needs a PCLKT pin"),
    ("reference_on_pll_complement.lpf", False, [], "ref_clk_24m is on W3 (LLC_GPLL0C_IN), but it needs a PLL input"),
    ("boards_in_separate_banks.lpf", False, [], "boards on the left side receive in different banks"),
    ("flash_on_wrong_pin.lpf", False, [], "needs the MOSI configuration pin"),
    ("unknown_port.lpf", False, [], "fe_e_clk, which is not a top-level port"),
    ("unparsed_statement.lpf", False, [], "unparsed statement"),
    (None, False, ["--database", "/nonexistent/iodb.json"], "cannot read Trellis database"),
]


def run(arguments):
    result = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0

    def report(name, good, detail=""):
        nonlocal passed, failed
        if good:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}{': ' + detail if detail else ''}")

    # real pinout
    code, output = run([LPF])
    report("mbes.lpf passes", code == 0, output.strip())

    # deliberately bad pinouts
    for case, alone, extra, expected in BAD_CASES:
        files = [] if case is None else [os.path.join(CASES, case)]
        if not alone:
            files = [LPF] + files
        code, output = run(files + extra)
        name = case or " ".join(extra)
        if code == 0:
            report(name, False, "check passed a bad pinout")
        elif expected not in output:
            report(name, False, f"expected '{expected}', got:\n{output}")
        else:
            report(name, True)
            print("     " + next(line for line in output.splitlines() if expected in line))

    # committed pin table matches the LPF
    with tempfile.TemporaryDirectory() as scratch:
        generated = os.path.join(scratch, "table.rst")
        code, output = run([LPF, "--table", generated])
        try:
            with open(generated) as handle, open(PIN_TABLE) as committed:
                same = code == 0 and handle.read() == committed.read()
        except OSError as error:
            same = False
            output += str(error)
        report("interface_pins_table.rst is current", same, output.strip())

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
