#!/usr/bin/env python3
import argparse
import importlib.util
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOP_GENERATOR = HERE.parent / "top" / "generate.py"

spec = importlib.util.spec_from_file_location("top_cases", TOP_GENERATOR)
top = importlib.util.module_from_spec(spec)
spec.loader.exec_module(top)
top.COMMAND = "python3 tests/cases/full_rate/generate.py"


# CASES
# Full-length pings at the default period, with the top-level cases' tones, tables, offsets
# and shifts. Each compares pings 1 and 2, so the ping store holds two complete pings at the end.

def full_window():
    config = top.base_case(50, ping_period=14400, window=14000, pings=3, compare=[1, 2])
    config.events = [top.resend(2, 8000, (1, 3, 0, 14000)),
                     top.resend(2, 568000, (1, 0, 13995, 5), (2, 3, 13995, 5))]
    notes = ["A 14,000-sample window (350 m) in pings of 14,400 output periods, four sectors staggered",
             "by 0 to 144,000 clocks. The whole of ping 1 sector 3 (2,800 packets) is resent beside",
             "ping 2's live beams, and once ping 2's window has ended the last packets of ping 1 and",
             "ping 2 are resent, which shows both pings held in the store."]
    return config, top.TONES, notes, {p: 0x00 for p in (1, 2)}


def full_slot_range():
    config = top.base_case(51, ping_period=16464, window=16384, pings=3, compare=[1, 2])
    config.events = [top.resend(2, 8000, (1, 1, 16370, 14), (1, 2, 0, 10))]
    notes = ["A window of 16,384 range samples, the rows of a whole slot, in the shortest legal ping",
             "period for it (tx_lead + base_lag + window + 3, rounded up to a multiple of 4). The",
             "last rows of ping 1, up to the slot's last row, and its first rows are resent in ping 2."]
    return config, top.TONES, notes, {p: 0x00 for p in (1, 2)}


CASES = [full_window, full_slot_range]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(HERE))
    parser.add_argument("--beams", action="store_true", help="keep expected.bin, which is not committed")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args()
    chosen = [c for c in CASES if not args.cases or c.__name__ in args.cases]
    if len(chosen) != len(set(args.cases)):
        sys.exit("unknown case in %s" % " ".join(args.cases))
    for case in chosen:
        top.build(case, Path(args.out))
        if not args.beams:
            (Path(args.out) / case.__name__ / "expected.bin").unlink()


if __name__ == "__main__":
    main()
