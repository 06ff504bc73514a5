import argparse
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

items = []
failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    items.append(item)
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as lines:
        for line in lines:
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


def check_keepouts(block, macros, halo_x, halo_y):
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
           f"{len(macros)} SRAMs inside the core, apart, no cell within "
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


def next_scan_pins(net, seen):
    """Scan inputs and ports reached from a net, through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        found.append(("port", bterm))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif master.startswith(PASS_THROUGH) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found.extend(next_scan_pins(output.getNet(), seen))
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


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed partition and its flow settings to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        target = float(setting(settings, "PARTITION_UTILIZATION"))
        lane_channel = float(setting(settings, "PARTITION_LANE_CHANNEL"))
        halo = (float(setting(settings, "MACRO_ROWS_HALO_X")), float(setting(settings, "MACRO_ROWS_HALO_Y")))
        chains = int(setting(settings, "SCAN_CHAINS"))
    except (OSError, KeyError, ValueError) as error:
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

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    dbu = block.getDbUnitsPerMicron()
    check_utilization(block, macros, target)
    check_keepouts(block, macros, round(halo[0] * dbu), round(halo[1] * dbu))
    check_pins(block)
    check_macros(block, macros, lane_channel)
    check_chains(block, chains)
    check_layers(block, tech, settings)

    print(f"{'FAIL' if failures else 'PASS'} floorplan check: {len(failures)} of {len(items)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
