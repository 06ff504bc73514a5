# Where an ECO's detailed route changed wires that the patch did not ask to change. Reads the start
# and the final database of the ECO, compares every net's pins and wire shapes, and prints two
# tables: the neighbours (nets with unchanged pins whose wires changed), with their distance to the
# nearest patch cell or patch wire, their layers and their kind; and the patch's new cells, with the
# start's wire shapes of other nets that lie over each. Fails when a database is missing or empty.
#   openroad -python -exit flow/scripts/eco_cause.py START.odb ECO.odb
import collections
import sys

import odb

SPACERS = ("FILLER", "DECAP", "TAPCELL")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or len(block.getInsts()) == 0:
        sys.exit("eco_cause: no block in " + path)
    return block


def shapes(net):
    """Every wire and via box of a net, as (layer, xmin, ymin, xmax, ymax)."""
    result = set()
    wire = net.getWire()
    if wire is None:
        return result
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            s = pshape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                bbox = via.getBBox()
                ox = s.xMin() - bbox.xMin()
                oy = s.yMin() - bbox.yMin()
                for box in via.getBoxes():
                    result.add((box.getTechLayer().getName(), box.xMin() + ox, box.yMin() + oy,
                                box.xMax() + ox, box.yMax() + oy))
            else:
                result.add((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    return result


def pins(net):
    return sorted(it.getInst().getName() + "/" + it.getMTerm().getName() for it in net.getITerms()) + \
        sorted(bt.getName() for bt in net.getBTerms())


def distance(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


class Grid:
    """Boxes bucketed by 10 um tiles, for nearest-box queries."""

    def __init__(self, tile):
        self.tile = tile
        self.cells = collections.defaultdict(list)

    def add(self, box, tag):
        t = self.tile
        for i in range(box[0] // t, box[2] // t + 1):
            for j in range(box[1] // t, box[3] // t + 1):
                self.cells[(i, j)].append((box, tag))

    def near(self, box, reach):
        t = self.tile
        found = []
        for i in range((box[0] - reach) // t, (box[2] + reach) // t + 1):
            for j in range((box[1] - reach) // t, (box[3] + reach) // t + 1):
                found.extend(self.cells.get((i, j), ()))
        return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_cause.py START.odb ECO.odb")
    start, eco = load(sys.argv[1]), load(sys.argv[2])
    dbu = eco.getDbUnitsPerMicron()
    start_insts = {i.getName() for i in start.getInsts()}
    new_cells = [i for i in eco.getInsts() if i.getName() not in start_insts
                 and not i.getMaster().getName().startswith(SPACERS)]
    touched, neighbours = [], []
    for net in eco.getNets():
        if net.isSpecial():
            continue
        old = start.findNet(net.getName())
        if old is None or pins(old) != pins(net):
            touched.append(net)
            continue
        before, after = shapes(old), shapes(net)
        if before != after:
            neighbours.append((net, before, after))
    print("new cells %d, patch nets %d (new or with changed pins), neighbours %d (pins unchanged, wires changed)"
          % (len(new_cells), len(touched), len(neighbours)))

    grid = Grid(10 * dbu)
    for inst in new_cells:
        b = inst.getBBox()
        grid.add((b.xMin(), b.yMin(), b.xMax(), b.yMax()), "cell")
    for net in touched:
        for s in shapes(net):
            grid.add(s[1:], "wire")

    bins = [(0, "0 (touching)"), (0.5, "up to 0.5 um"), (2, "0.5 to 2 um"), (5, "2 to 5 um"),
            (20, "5 to 20 um"), (float("inf"), "over 20 um")]
    counts = collections.Counter()
    by_kind = collections.Counter()
    by_layer = collections.Counter()
    nearest_kind = collections.Counter()
    for net, before, after in neighbours:
        changed = before ^ after
        best, tag = float("inf"), "none within 20 um"
        for s in changed:
            for box, t in grid.near(s[1:], 20 * dbu):
                d = distance(s[1:], box)
                if d < best:
                    best, tag = d, t
        um = best / dbu
        for limit, label in bins:
            if um <= limit:
                counts[label] += 1
                break
        nearest_kind[tag] += 1
        by_kind[net.getSigType()] += 1
        for layer in sorted({s[0] for s in changed}):
            by_layer[layer] += 1
    print("\nneighbours by distance from their changed shapes to the nearest patch cell or patch wire")
    for _, label in bins:
        print("  %-14s %5d" % (label, counts[label]))
    print("nearest patch object: " + ", ".join("%s %d" % kv for kv in sorted(nearest_kind.items())))
    print("neighbours by kind: " + ", ".join("%s %d" % kv for kv in sorted(by_kind.items())))
    print("neighbours by layer changed (a net counts once a layer): " +
          ", ".join("%s %d" % kv for kv in sorted(by_layer.items())))

    # The start's wires over each new cell
    touched_names = {n.getName() for n in touched}
    start_grid = Grid(5 * dbu)
    for net in start.getNets():
        if net.isSpecial() or net.getName() in touched_names:
            continue
        for s in shapes(net):
            if s[0] in ("M1", "V1", "M2"):
                start_grid.add(s[1:], (s[0], net.getName()))
    print("\nnew cells with the start's M1, V1 or M2 shapes of untouched nets over them")
    over = collections.Counter()
    crowded = 0
    for inst in sorted(new_cells, key=lambda i: i.getName()):
        b = inst.getBBox()
        cell = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        layers = collections.Counter()
        nets = set()
        for box, (layer, name) in start_grid.near(cell, 0):
            if distance(box, cell) == 0 and (box[0] < cell[2] and box[2] > cell[0]
                                              and box[1] < cell[3] and box[3] > cell[1]):
                layers[layer] += 1
                nets.add(name)
        if nets:
            crowded += 1
        over[len(nets)] += 1
    print("  cells with no such shape: %d; with shapes of 1, 2, 3 or more nets: %d, %d, %d"
          % (over[0], over[1], over[2], sum(v for k, v in over.items() if k >= 3)))
    print("  cells with shapes over them: %d of %d" % (crowded, len(new_cells)))


main()
