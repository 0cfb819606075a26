import argparse
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m mbes_model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("fir-design", help="design the DDC FIR and write its coefficient files")

    report = commands.add_parser("report", help="compute the model results and write doc/model_results.rst")
    report.add_argument("--out", default="doc/model_results.rst")
    report.add_argument("--quick", action="store_true", help="shorter noise runs, for tests")

    ddc = commands.add_parser("ddc-vectors", help="write DDC unit test vectors")
    ddc.add_argument("--sector", type=int, required=True)
    ddc.add_argument("--samples", type=int, required=True)
    ddc.add_argument("--seed", type=int, default=1)
    ddc.add_argument("--out", required=True)

    beam = commands.add_parser("beam-vectors", help="write ring and beamformer unit test vectors")
    beam.add_argument("--sector", type=int, required=True)
    beam.add_argument("--ranges", type=int, default=64)
    beam.add_argument("--seed", type=int, default=1)
    beam.add_argument("--out", required=True)

    args = parser.parse_args(argv)
    if args.command == "fir-design":
        from . import fir_design
        fir_design.main()
    elif args.command == "report":
        from . import report
        report.main(args.out, quick=args.quick)
    elif args.command == "ddc-vectors":
        from . import vectors
        vectors.write_ddc_vectors(args.sector, args.samples, args.seed, args.out)
    elif args.command == "beam-vectors":
        from . import vectors
        vectors.write_beam_vectors(args.sector, args.ranges, args.seed, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
