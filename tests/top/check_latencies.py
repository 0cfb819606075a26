#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NUMBERS = {"one": 1, "two": 2, "three": 3, "first": 1, "second": 2, "third": 3}

# constant | pattern in the specification whose group gives the figure
RULES = [
    ("PPS_PIN_STAGES", r"PPS into ``clk_dsp``: a (\w+)-flop synchronizer"),
    ("PPS_TIMER_STAGES", r"Registered once more inside, so an edge counts (\w+) clock after ``pps`` rises"),
    ("RESET_PIN_EDGES", r"external reset into ``clk_dsp``: a reset synchronizer, asserted at once and released on its (\w+) edge"),
    ("UNIT_RESET_EDGES", r"external reset into ``clk_dsp``: a reset synchronizer, asserted at once and released on its (\w+) edge, "
                         r"and one more such synchronizer per unit behind it"),
    ("HOST_PART_RESET_EDGES", r"Every part of the unit takes ``rst`` through a synchronizer of its own and leaves reset (\w+) clocks after ``rst`` is released"),
    ("SAMPLE_CLOCK_PIN_STAGES", r"``sample_clock``, ``ping_sync``\s+- ``clk_dsp``\s+- registered in the (output cell) of their pin"),
]
OUTPUT_CELL = {"output cell": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--header", default=str(ROOT / "tests/top/pps.h"))
    args = parser.parse_args()

    constants = {name: int(value) for name, value in
                 re.findall(r"constexpr int (\w+) = (\d+);", pathlib.Path(args.header).read_text())}
    text = " ".join(path.read_text() for path in sorted((ROOT / "doc").rglob("*.rst")))
    text = re.sub(r"[ \t]+", " ", text)

    failed = 0
    for name, pattern in RULES:
        found = re.search(pattern, text)
        if name not in constants:
            print(f"MISS {name}: not in {args.header}")
            failed += 1
        elif not found:
            print(f"MISS {name}: the specification's figure was not found")
            failed += 1
        else:
            figure = NUMBERS.get(found.group(1), OUTPUT_CELL.get(found.group(1)))
            if figure != constants[name]:
                print(f"MISS {name} = {constants[name]}, the specification gives {figure}")
                failed += 1
            else:
                print(f"ok   {name} = {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
