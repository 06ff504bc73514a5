import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Fail unless a merged GDS holds its top cell and, placed in it, each hardened block with layout.")
    parser.add_argument("gds", help="the merged GDS")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--block", action="append", default=[], help="a hardened block that must carry layout")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL gds: cannot read {args.gds}: {error}")
        return 2

    failures = 0
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL gds: no cell {args.top} in {args.gds}")
        return 1
    print(f"{'PASS' if not top.is_empty() else 'FAIL'} gds top {args.top}: "
          f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
    failures += int(top.is_empty())

    # Own shapes only: a block merged from its LEF alone is an empty cell or holds only its children
    for name in args.block:
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL gds block {name}: no such cell")
            failures += 1
            continue
        copies = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        layers = sum(1 for layer in layout.layer_indexes() if cell.shapes(layer).size())
        failed = copies == 0 or shapes == 0
        print(f"{'FAIL' if failed else 'PASS'} gds block {name}: {copies} placed in {args.top}, "
              f"{shapes} shapes of its own on {layers} layers")
        failures += int(failed)

    # The kit's fakeram macros have no layout, so they stay empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        print(f"note gds: empty cells {', '.join(empty)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
