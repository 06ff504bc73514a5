import argparse
import math
import os
import re
import sys

import odb

# Utilization is 53% on the final layout. A placed database still lacks the clock tree, the hold
# buffers (about five on each SRAM input) and later repair, for which the outline leaves 15% of
# the cell area, 4 points here. So it may read down to 49%, and up to 3 points over the target.
UTILIZATION_BAND = (49.0, 56.0)
CHAIN_BALANCE = 0.05
TOP_LAYER = "M6"
LOOP_PORTS = ("flip_", "cand_", "ctl_", "load_")
PASS_THROUGH = ("BUF", "INV", "HB")

# Top floorplan, from the specification's Floorplan section: each copy faces the spine with its
# north edge and the die centre with its east end
PARTITION_MASTER = "anc_partition"
PARTITION_CORNERS = {
    "u_part0": ("north", "west", "MX"),
    "u_part1": ("north", "east", "R180"),
    "u_part2": ("south", "west", "R0"),
    "u_part3": ("south", "east", "MY"),
}
TOP_CHANNEL_MAX = 12.0
TOP_ASPECT = 1.6
TOP_SPINE_MIN = 46.0

# The top routes signals up to M7; M8 and M9 carry power, and the bumps land on the M9 supply pins
TOP_ROUTING_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
SIDES = ("north", "south", "east", "west")

items = []
failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    items.append(item)
    if not ok:
        failures.append(item)


# A grade's settings include release 1.0's from the project root, two folders above their own,
# and then set their own values
def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path))))
    with open(path) as lines:
        for line in lines:
            included = re.match(r"^\s*include\s+\$\([A-Z_]*ROOT\)/(\S+)\s*$", line)
            if included:
                read_settings(os.path.join(root, included.group(1)), settings)
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise KeyError(f"{name} is not set in the settings file")
    return settings[name]


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise KeyError(f"no layer {name} in the technology")
    return layer.getRoutingLevel()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(block, macros, target):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_BAND
    report("utilization", low <= percent <= high and low <= target <= high,
           f"{percent:.1f}% of the core (band {low:.0f} to {high:.0f}, target {target:.0f})")


def check_keepouts(block, macros, halo_x, halo_y, kind="SRAMs"):
    core = block.getCoreArea()
    problems = []
    for macro in macros:
        box = macro.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{macro.getName()} leaves the core")
        for other in macros:
            if other is not macro and other.getId() > macro.getId():
                other_box = other.getBBox()
                if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                        and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                    problems.append(f"{macro.getName()} overlaps {other.getName()}")
    keepouts = [(m.getBBox().xMin() - halo_x, m.getBBox().yMin() - halo_y,
                 m.getBBox().xMax() + halo_x, m.getBBox().yMax() + halo_y) for m in macros]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                break
    if intruders:
        problems.append(f"{intruders} cells inside a keep-out")
    report("macro keep-outs", not problems,
           "; ".join(problems) if problems else
           f"{len(macros)} {kind} inside the core, apart, no cell within "
           f"{microns(block, halo_x):.1f} x {microns(block, halo_y):.1f} um of them")


def pin_box(bterm):
    box = bterm.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    off_edge = []
    loop_west = []
    loop_count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            off_edge.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = pin_box(bterm)
        if y1 != die.yMax():
            off_edge.append(name)
        if name.startswith(LOOP_PORTS):
            loop_count += 1
            if (x0 + x1) / 2 < middle:
                loop_west.append(name)
    report("pin sides", not off_edge,
           f"{len(off_edge)} signal pins off the north edge, e.g. {off_edge[:3]}" if off_edge else
           "every signal pin on the north edge")
    report("loop pins", loop_count > 0 and not loop_west,
           f"{len(loop_west)} of {loop_count} loop pins in the west half, e.g. {loop_west[:3]}" if loop_west else
           f"{loop_count} loop pins (flip_, cand_, ctl_, load_) in the east half of the north edge")


def pin_edge(macro):
    xs = []
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    box = macro.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    if all(x > centre for x in xs):
        return "east"
    if all(x < centre for x in xs):
        return "west"
    return "mixed"


def pin_pitch(macro):
    for iterm in macro.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    return box.getTechLayer().getPitch()
    return 1


def check_macros(block, macros, lane_channel):
    core = block.getCoreArea()
    ordered = sorted(macros, key=lambda m: m.getBBox().xMin())
    problems = []
    gaps = []
    if len(ordered) % 2:
        problems.append(f"{len(ordered)} SRAMs do not pair")
    for west, east in zip(ordered[0::2], ordered[1::2]):
        names = f"{west.getName()} / {east.getName()}"
        if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
            problems.append(f"{names} are {west.getOrient()} / {east.getOrient()}, not MY / R0")
        if (pin_edge(west), pin_edge(east)) != ("east", "west"):
            problems.append(f"{names} have pins on the {pin_edge(west)} / {pin_edge(east)} sides, not facing")
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        gaps.append(gap)
        if gap < lane_channel - 0.01:
            problems.append(f"{names} leave a {gap:.2f} um channel, under {lane_channel:.2f}")
        # place_macro lifts an SRAM onto the track grid of its pins, by less than one pitch
        for macro in (west, east):
            lift = macro.getBBox().yMin() - core.yMin()
            if not 0 <= lift < pin_pitch(macro):
                problems.append(f"{macro.getName()} is {microns(block, lift):.3f} um off the south edge")
    report("macro orientation", not problems,
           "; ".join(problems) if problems else
           f"{len(ordered) // 2} pairs MY / R0 on the south edge, pins facing channels of "
           f"{min(gaps, default=0.0):.2f} um (at least {lane_channel:.1f})")


def held_by_port(net, port):
    """True when the net is the port's own or the port's through buffers."""
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def next_scan_pins(net, seen, gate=None):
    """Scan inputs, partition chain inputs and ports reached from a net, through buffers and
    inverters, and through an AND2 whose other input is the port named gate."""
    found = []
    for bterm in net.getBTerms():
        found.append(("port", bterm))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master == PARTITION_MASTER and iterm.getMTerm().getName().startswith("scan_in["):
            found.append(("partition", iterm))
        elif master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif inst.getId() not in seen and (master.startswith(PASS_THROUGH) or (
                gate and master.startswith("AND2") and iterm.getMTerm().getName() in ("A", "B")
                and held_by_port(inst.findITerm("B" if iterm.getMTerm().getName() == "A" else "A").getNet(), gate))):
            seen.add(inst.getId())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found.extend(next_scan_pins(output.getNet(), seen, gate))
    return found


def check_chains(block, chains):
    flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    lengths = []
    problems = []
    covered = set()
    for k in range(chains):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{k}] missing")
            continue
        net = scan_in.getNet()
        length = 0
        end = None
        while True:
            reached = next_scan_pins(net, set())
            flops_reached = [inst for kind, inst in reached if kind == "flop"]
            ports = [b.getName() for kind, b in reached if kind == "port" and b.getName().startswith("scan_out")]
            if len(flops_reached) == 1 and flops_reached[0].getId() not in covered:
                flop = flops_reached[0]
                covered.add(flop.getId())
                length += 1
                net = flop.findITerm("QN").getNet()
                if net is None:
                    break
            else:
                end = ports[0] if len(ports) == 1 and not flops_reached else None
                break
        if end != f"scan_out[{k}]":
            problems.append(f"chain {k} ends at {end or 'no port'} after {length} flops")
        lengths.append(length)
    unchained = len(flops - covered)
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE:
            problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    report("scan chains", not problems and len(lengths) == chains,
           "; ".join(problems) if problems else
           f"{chains} chains from scan_in to scan_out, {min(lengths)} to {max(lengths)} flops, "
           f"{len(covered)} flops in all")


def check_layers(block, tech, settings):
    top = layer_level(tech, TOP_LAYER)
    problems = []
    setting_top = setting(settings, "MAX_ROUTING_LAYER")
    if layer_level(tech, setting_top) > top:
        problems.append(f"MAX_ROUTING_LAYER is {setting_top}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if level > top or (supply and box.getTechLayer().getName() != TOP_LAYER):
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                problems.append(f"net {net.getName()} on {layer.getName()}")
                break
    report("routing layers", not problems,
           "; ".join(problems[:5]) if problems else
           f"settings and signal pins and wires at {TOP_LAYER} or below, supply pins on {TOP_LAYER}")


def read_pin_table(path):
    """Port name to (width, edge) from the Ports table of the interface document."""
    with open(path) as text:
        lines = text.read().splitlines()
    starts = [n for n in range(len(lines) - 1)
              if lines[n].strip() == "Ports" and re.fullmatch(r"-+", lines[n + 1].strip())]
    if not starts:
        raise ValueError(f"{path} has no Ports section")
    rules = [n for n in range(starts[0] + 2, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[n])]
    if len(rules) < 3:
        raise ValueError(f"{path}: the Ports section holds no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    spans[-1] = (spans[-1][0], None)

    def fields(line):
        return [line[start:end].strip() for start, end in spans]

    header = fields(lines[rules[0] + 1])
    if not {"port", "width", "edge"} <= set(header):
        raise ValueError(f"{path}: the Ports table has no port, width and edge columns")
    port, width, edge = header.index("port"), header.index("width"), header.index("edge")
    table = {}
    for number in range(rules[1] + 1, rules[2]):
        row = fields(lines[number])
        if not row[port] and not any(row[:-1]):
            continue
        if (not re.fullmatch(r"[a-z_][a-z0-9_]*", row[port]) or row[port] in table
                or not row[width].isdigit() or row[edge] not in SIDES):
            raise ValueError(f"{path}, line {number + 1}: unparsed row {lines[number].strip()!r}")
        table[row[port]] = (int(row[width]), row[edge])
    if not table:
        raise ValueError(f"{path}: the Ports table is empty")
    return table


def find_partitions(block):
    partitions = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName() == PARTITION_MASTER}
    if sorted(partitions) != sorted(PARTITION_CORNERS):
        return None, f"the top needs {', '.join(PARTITION_CORNERS)} of {PARTITION_MASTER}, found {sorted(partitions)}"
    return partitions, ""


def corner(partitions, row, column):
    return next(partitions[name] for name, place in PARTITION_CORNERS.items() if place[:2] == (row, column))


def spine_band(partitions):
    south = max(corner(partitions, "south", column).getBBox().yMax() for column in ("west", "east"))
    north = min(corner(partitions, "north", column).getBBox().yMin() for column in ("west", "east"))
    return south, north


def check_aspect(block, site, aspect):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    # The outline makes the width whole sites and the height whole rows, so it may miss the ratio
    # by a site in width and a row in height
    tolerance = site[0] + TOP_ASPECT * site[1]
    off = width - TOP_ASPECT * height
    problems = []
    if aspect != TOP_ASPECT:
        problems.append(f"TOP_ASPECT is {aspect}, not {TOP_ASPECT}")
    if abs(off) > tolerance:
        problems.append(f"width less {TOP_ASPECT} x height is {microns(block, off):.3f} um, "
                        f"beyond {microns(block, tolerance):.3f} um")
    report("die aspect", not problems,
           ("; ".join(problems) + "; " if problems else "") +
           f"die {microns(block, width):.3f} x {microns(block, height):.3f} um, {width / height:.4f}:1 "
           f"(band {TOP_ASPECT} +/- {tolerance / height:.4f}, one site in width and one row in height)")


def check_channel(block, partitions, site, channel, track_pitch):
    dbu = block.getDbUnitsPerMicron()
    limit = round(channel * dbu)
    pitch = round(track_pitch * dbu)
    # The outline rounds the width down to whole sites, then a site at a time until the mirrored
    # column's pins land on the M5 tracks, so the channel is under its limit by less than this
    rounding = site[0] * pitch // math.gcd(site[0], pitch)
    problems = []
    if channel > TOP_CHANNEL_MAX:
        problems.append(f"TOP_CHANNEL is {channel}, above {TOP_CHANNEL_MAX}")
    gaps = {}
    for row in ("north", "south"):
        west = corner(partitions, row, "west")
        east = corner(partitions, row, "east")
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        gaps[row] = gap
        if not limit - rounding < gap <= limit:
            problems.append(f"{row} channel {west.getName()} to {east.getName()} is {microns(block, gap):.3f} um")

    # plain: no macro between the columns beside the partition rows
    west_edge = max(corner(partitions, row, "west").getBBox().xMax() for row in ("north", "south"))
    east_edge = min(corner(partitions, row, "east").getBBox().xMin() for row in ("north", "south"))
    south, north = spine_band(partitions)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or inst.getName() in partitions:
            continue
        box = inst.getBBox()
        if box.xMin() < east_edge and west_edge < box.xMax() and (box.yMin() < south or north < box.yMax()):
            problems.append(f"{inst.getName()} stands in a channel")
    limits = f"over {microns(block, limit - rounding):.3f} and at most {channel:.3f} um"
    report("column channel", not problems,
           "; ".join(problems + [f"channels {limits}"]) if problems else
           f"north {microns(block, gaps['north']):.3f} um, south {microns(block, gaps['south']):.3f} um "
           f"({limits}), no macro in them")


def check_corners(block, partitions):
    core = block.getCoreArea()
    die = block.getDieArea()
    problems = []
    if (core.xMin(), core.yMin(), core.xMax(), core.yMax()) != (die.xMin(), die.yMin(), die.xMax(), die.yMax()):
        problems.append("the core does not fill the die")
    for name, (row, column, orientation) in PARTITION_CORNERS.items():
        box = partitions[name].getBBox()
        dx = box.xMin() - core.xMin() if column == "west" else core.xMax() - box.xMax()
        dy = box.yMin() - core.yMin() if row == "south" else core.yMax() - box.yMax()
        if dx or dy:
            problems.append(f"{name} is {microns(block, dx):.3f} um from the {column} and "
                            f"{microns(block, dy):.3f} um from the {row} edge of the core")
    report("partition corners", not problems,
           "; ".join(problems) if problems else "the core fills the die, and the four partitions sit flush in its corners")


def check_spine(block, partitions, spine_min):
    south, north = spine_band(partitions)
    spine = microns(block, north - south)
    problems = []
    if spine_min < TOP_SPINE_MIN:
        problems.append(f"TOP_SPINE_MIN is {spine_min}, below {TOP_SPINE_MIN}")
    if spine < spine_min:
        problems.append(f"the spine is {spine:.3f} um")
    report("spine", not problems,
           "; ".join(problems) if problems else f"{spine:.3f} um between the rows (at least {spine_min:.1f})")


def check_orientations(partitions):
    problems = [f"{name} is {partitions[name].getOrient()}, not {orientation}"
                for name, (row, column, orientation) in PARTITION_CORNERS.items()
                if partitions[name].getOrient() != orientation]
    report("partition orientation", not problems,
           "; ".join(problems) if problems else
           ", ".join(f"{name} {place[2]} {place[0]}-{place[1]}" for name, place in PARTITION_CORNERS.items()))


def check_top_utilization(block, density):
    core = block.getCoreArea()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        if inst.getMaster().isBlock():
            macro_area += area
        elif inst.getMaster().getType() != "CORE_SPACER":
            # filler and decap cells fill what placement left, so a final database reads as placed
            cell_area += area
    free = core.dx() * core.dy() - macro_area
    share = cell_area / free if free > 0 else float("inf")
    report("utilization", 0 < density <= 1 and share <= density,
           f"standard cells take {100 * share:.1f}% of the core outside the macros "
           f"(at most PLACE_DENSITY {100 * density:g}%)")


def check_top_pins(block, table):
    die = block.getDieArea()
    counts = {}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        port = re.sub(r"\[[0-9]+\]$", "", name)
        if port not in table:
            problems.append(f"{name} is not in the pin table")
            continue
        counts[port] = counts.get(port, 0) + 1
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                sides.update(side for side, touches in (
                    ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                    ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax())) if touches)
        edge = table[port][1]
        if sides != {edge}:
            problems.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {edge}")
    for port, (width, edge) in table.items():
        if counts.get(port, 0) != width:
            problems.append(f"{port} has {counts.get(port, 0)} of {width} bits")
    per_side = {side: sum(width for width, edge in table.values() if edge == side) for side in SIDES}
    report("pin sides", not problems,
           "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "") if problems else
           f"{sum(per_side.values())} signal pins on the sides of the pin table: " +
           ", ".join(f"{count} {side}" for side, count in per_side.items() if count))


def check_top_srams(block, partitions):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in partitions),
                   key=lambda inst: inst.getBBox().xMin())
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    south, north = spine_band(partitions)
    problems = []
    if len(srams) != 2:
        problems.append(f"{len(srams)} SRAMs in the top, not 2")
    else:
        for inst, orientation, side in zip(srams, ("R0", "MY"), ("west", "east")):
            box = inst.getBBox()
            if inst.getOrient() != orientation:
                problems.append(f"{inst.getName()} is {inst.getOrient()}, not {orientation}")
            if pin_edge(inst) != side:
                problems.append(f"{inst.getName()} has its pins on the {pin_edge(inst)} side, not the {side}")
            if box.yMin() < south or north < box.yMax():
                problems.append(f"{inst.getName()} leaves the spine")
        if not srams[0].getBBox().xMax() <= middle <= srams[1].getBBox().xMin():
            problems.append("the SRAMs do not stand on either side of the die centre")
    report("macro orientation", not problems,
           "; ".join(problems) if problems else
           f"{srams[0].getName()} R0 west and {srams[1].getName()} MY east of the die centre, in the spine, pins outward")


def check_top_chains(block, chains):
    flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    per_partition = chains // len(PARTITION_CORNERS)
    lengths = []
    problems = []
    covered = set()
    for k in range(chains):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{k}] missing")
            continue
        net = scan_in.getNet()
        length = 0

        # top segment
        while True:
            reached = next_scan_pins(net, set())
            flops_reached = [inst for kind, inst in reached if kind == "flop"]
            entries = [iterm for kind, iterm in reached if kind == "partition"]
            if len(flops_reached) == 1 and not entries and flops_reached[0].getId() not in covered:
                covered.add(flops_reached[0].getId())
                length += 1
                net = flops_reached[0].findITerm("QN").getNet()
                if net is None:
                    break
            else:
                break
        lengths.append(length)
        if net is None or len(entries) != 1 or flops_reached:
            problems.append(f"chain {k} reaches no single partition chain after {length} flops")
            continue

        # partition chain, then the port
        entry = entries[0]
        expected = (f"u_part{k // per_partition}", f"scan_in[{k % per_partition}]")
        entered = (entry.getInst().getName(), entry.getMTerm().getName())
        if entered != expected:
            problems.append(f"chain {k} enters {'/'.join(entered)}, not {'/'.join(expected)}")
        # scan_out is held low outside test mode by an AND with test_mode
        exit_pin = entry.getInst().findITerm(entered[1].replace("scan_in", "scan_out"))
        reached = next_scan_pins(exit_pin.getNet(), set(), "test_mode") if exit_pin and exit_pin.getNet() else []
        ends = [item.getName() for kind, item in reached if kind == "port"]
        if ends != [f"scan_out[{k}]"] or len(reached) != 1:
            problems.append(f"chain {k} leaves {entered[0]} to {ends or 'no port'}"
                            f"{' and more' if len(reached) > len(ends) else ''}")
    unchained = len(flops - covered)
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE:
            problems.append(f"segments of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%")
    report("scan chains", not problems and len(lengths) == chains,
           "; ".join(problems[:5]) if problems else
           f"{chains} chains from scan_in through a top segment of {min(lengths)} to {max(lengths)} flops "
           f"and chain k mod {per_partition} of u_part(k/{per_partition}) to scan_out, {len(covered)} top flops in all")


def check_top_layers(block, tech, settings):
    top = layer_level(tech, TOP_ROUTING_LAYER)
    lowest_name = setting(settings, "MIN_ROUTING_LAYER")
    highest_name = setting(settings, "MAX_ROUTING_LAYER")
    lowest = layer_level(tech, lowest_name)
    highest = layer_level(tech, highest_name)
    problems = []
    if highest > top:
        problems.append(f"MAX_ROUTING_LAYER is {highest_name}, above {TOP_ROUTING_LAYER}")
    if not 1 <= lowest <= highest:
        problems.append(f"MIN_ROUTING_LAYER {lowest_name} is not between M1 and {highest_name}")
    supplies = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() == TOP_SUPPLY_LAYER:
                    supplies.add(bterm.getSigType())
                # The grid also leaves supply pins where its lower straps meet the die edge
                if not supply and not lowest <= layer.getRoutingLevel() <= min(highest, top):
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    if supplies != {"POWER", "GROUND"}:
        problems.append(f"supply pins on {TOP_SUPPLY_LAYER} for {sorted(supplies) or 'no net'} only")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > min(highest, top):
                problems.append(f"net {net.getName()} on {layer.getName()}")
                break
    report("routing layers", not problems,
           "; ".join(problems[:5]) if problems else
           f"settings {lowest_name} to {highest_name}, signal pins and wires within them and at "
           f"{TOP_ROUTING_LAYER} or below, both supplies with pins on {TOP_SUPPLY_LAYER}")


def check_top(block, tech, settings, table, site):
    channel = float(setting(settings, "TOP_CHANNEL"))
    track_pitch = float(setting(settings, "TOP_PIN_TRACKS").split()[1])
    aspect = float(setting(settings, "TOP_ASPECT"))
    spine_min = float(setting(settings, "TOP_SPINE_MIN"))
    density = float(setting(settings, "PLACE_DENSITY"))
    halo = (float(setting(settings, "MACRO_ROWS_HALO_X")), float(setting(settings, "MACRO_ROWS_HALO_Y")))
    # an unknown layer stops the check before its first item
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer_level(tech, setting(settings, name))

    partitions, missing = find_partitions(block)
    dbu = block.getDbUnitsPerMicron()
    check_aspect(block, site, aspect)
    if partitions:
        check_channel(block, partitions, site, channel, track_pitch)
        check_corners(block, partitions)
        check_spine(block, partitions, spine_min)
        check_orientations(partitions)
    else:
        for item in ("column channel", "partition corners", "spine", "partition orientation"):
            report(item, False, missing)
    check_top_utilization(block, density)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_keepouts(block, macros, round(halo[0] * dbu), round(halo[1] * dbu), "macros")
    check_top_pins(block, table)
    if partitions:
        check_top_srams(block, partitions)
    else:
        report("macro orientation", False, missing)
    check_top_chains(block, table["scan_in"][0])
    check_top_layers(block, tech, settings)


def check_partition(block, tech, settings):
    target = float(setting(settings, "PARTITION_UTILIZATION"))
    lane_channel = float(setting(settings, "PARTITION_LANE_CHANNEL"))
    halo = (float(setting(settings, "MACRO_ROWS_HALO_X")), float(setting(settings, "MACRO_ROWS_HALO_Y")))
    chains = int(setting(settings, "SCAN_CHAINS"))

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    dbu = block.getDbUnitsPerMicron()
    check_utilization(block, macros, target)
    check_keepouts(block, macros, round(halo[0] * dbu), round(halo[1] * dbu))
    check_pins(block)
    check_macros(block, macros, lane_channel)
    check_chains(block, chains)
    check_layers(block, tech, settings)


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed partition or top and its flow settings to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", default=os.path.join(os.path.dirname(os.path.abspath(sys.argv[0])),
                                                            os.pardir, "doc", "interface.rst"),
                        help="the interface document, whose pin table gives the top's pin sides")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
    except OSError as error:
        print(f"FAIL settings: {args.settings}: {error}")
        return 2

    # odb.read_db aborts the process on a missing file, so test it first
    if not os.access(args.database, os.R_OK):
        print(f"FAIL database: {args.database} cannot be read")
        return 2
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL database: {args.database} holds no design")
        return 2
    block = db.getChip().getBlock()
    tech = db.getTech()

    # The level follows from the top block's name
    level = block.getName()
    if level not in (PARTITION_MASTER, "anc_core"):
        print(f"FAIL database: {args.database} holds {level}, neither {PARTITION_MASTER} nor anc_core")
        return 2
    if level == "anc_core":
        try:
            table = read_pin_table(args.interface)
            if "scan_in" not in table:
                raise ValueError("the pin table has no scan_in")
        except (OSError, ValueError) as error:
            print(f"FAIL interface: {args.interface}: {error}")
            return 2
        if not block.getRows():
            print(f"FAIL database: {args.database} has no rows, so no site")
            return 2
        site = block.getRows()[0].getSite()

    try:
        if level == PARTITION_MASTER:
            check_partition(block, tech, settings)
        else:
            check_top(block, tech, settings, table, (site.getWidth(), site.getHeight()))
    except (KeyError, ValueError, IndexError) as error:
        print(f"FAIL settings: {args.settings}: {error}")
        return 2

    print(f"{'FAIL' if failures else 'PASS'} floorplan check: {len(failures)} of {len(items)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
