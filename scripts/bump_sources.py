import argparse
import os
import sys

import odb

PITCH = 50.0
PAD = 16.0
LAYER = "M9"
NETS = ("VDD", "VSS")

# Feed points along each strap under a pad, from the pad's centre (um)
ALONG = (-6.0, 0.0, 6.0)


def straps(block, net_name):
    """Centre line x and y span of each M9 strap of a supply net, in um."""
    net = block.findNet(net_name)
    if net is None:
        raise KeyError(f"no net {net_name}")
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale))
    if not found:
        raise KeyError(f"{net_name} has no {LAYER} straps")
    return found


def bumps(width, height):
    """Bump centres on the pitch grid, centred on the die, and the net of each."""
    columns = int(width // PITCH)
    rows = int(height // PITCH)
    x0 = (width - (columns - 1) * PITCH) / 2
    y0 = (height - (rows - 1) * PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            yield x0 + column * PITCH, y0 + row * PITCH, NETS[(row + column) % 2]


def sources(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    by_net = {net: straps(block, net) for net in NETS}
    points = {net: [] for net in NETS}
    for x, y, net in bumps(die.dx() / scale, die.dy() / scale):
        under = sorted((sx, low, high) for sx, low, high in by_net[net] if abs(sx - x) <= PAD / 2)
        pad_points = [(sx, y + d) for sx, low, high in under for d in ALONG if low <= y + d <= high]
        if not pad_points:
            raise KeyError(f"no {net} strap under the bump at {x:.1f}, {y:.1f}")
        points[net].append(pad_points)
    return points


def table_lines(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for pad_points in points[net]:
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in pad_points) + ",")
        lines.append("]")
    return lines


def rewrite(config, lines):
    """Replaces the sources entries of the [power] table, keeping its other keys."""
    with open(config) as text:
        old = text.read().split("\n")
    start = old.index("[power]")
    end = next((i for i in range(start + 1, len(old)) if old[i].startswith("[")), len(old))
    kept = []
    skipping = False
    for line in old[start + 1:end]:
        if line.startswith("sources."):
            skipping = not line.rstrip().endswith("]") or line.rstrip().endswith("= [")
            continue
        if skipping:
            skipping = line != "]"
            continue
        kept.append(line)
    while kept and kept[-1] == "":
        kept.pop()
    tail = [""] if end < len(old) else []
    new = old[:start + 1] + kept + lines + tail + old[end:]
    with open(config, "w") as text:
        text.write("\n".join(new).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the bumps as supply feed points into a sign-off configuration")
    parser.add_argument("database", help="a placed or routed .odb of the top")
    parser.add_argument("--config", default="signoff/anc_core.common.toml")
    args = parser.parse_args()

    # odb.read_db aborts the process on a missing file, so test it first
    for path in (args.database, args.config):
        if not os.path.isfile(path):
            print(f"BUMPS FAIL: no {path}")
            return 1
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    block = db.getChip().getBlock()
    try:
        points = sources(block)
        rewrite(args.config, table_lines(points))
    except (KeyError, ValueError) as error:
        print(f"BUMPS FAIL: {error}")
        return 1
    for net in NETS:
        count = sum(len(pad_points) for pad_points in points[net])
        print(f"{net}: {len(points[net])} bumps, {count} feed points on {LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
