import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Let detailed routing start only from a global route without overflow and near timing.")
    parser.add_argument("logs", help="the flow's log folder of the design")
    parser.add_argument("--floor", type=float, required=True, help="least setup and hold slack in ps")
    args = parser.parse_args()

    log = os.path.join(args.logs, "5_1_grt.log")
    metrics = os.path.join(args.logs, "5_1_grt.json")
    try:
        with open(log) as lines:
            totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", lines.read(), re.M)
        with open(metrics) as data:
            figures = json.load(data)
        setup = float(figures["globalroute__timing__setup__ws"])
        hold = float(figures["globalroute__timing__hold__ws"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL global route: {error}")
        return 2
    if not totals:
        print(f"FAIL global route: no congestion report in {log}")
        return 2

    overflow = int(totals[-1][2])
    failed = overflow > 0 or setup < args.floor or hold < args.floor
    print(f"{'FAIL' if failed else 'PASS'} global route: overflow {overflow}, setup {setup:.1f} ps, "
          f"hold {hold:.1f} ps (floor {args.floor:.0f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
