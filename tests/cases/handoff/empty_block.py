import argparse
import sys

import klayout.db as kdb


# Bad input for scripts/handoff/check_gds.py: a copy of a merged GDS in which one cell keeps its
# place and name but loses its layout, as ORFS leaves a block whose GDS it was not given.
def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one cell emptied.")
    parser.add_argument("source", help="the merged GDS")
    parser.add_argument("target", help="the copy to write")
    parser.add_argument("--cell", required=True, help="the cell to empty")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"no cell {args.cell} in {args.source}")
        return 1
    cell.clear()
    layout.write(args.target)
    print(f"{args.target}: {args.cell} emptied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
