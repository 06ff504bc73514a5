import collections
import os
import re
import subprocess

import netlist

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:R|L|SL)$")
CHAIN_IN = re.compile(r"^scan_in\[(\d+)\]$")
CHAIN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class ChainError(Exception):
    pass


def kit_base(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


def step_through(cell, pin):
    """For a kit cell entered at pin, gives (output pin, inverts, flops) when the chain passes
    it, else None."""
    base = kit_base(cell)
    if base is None:
        return None
    if base.startswith("SDF") and pin == "SI":
        return "QN", True, 1
    if base.startswith(("BUF", "HB")) and pin == "A":
        return "Y", False, 0
    if base.startswith("INV") and pin == "A":
        return "Y", True, 0
    if base.startswith(("DLL", "DHL")) and pin == "D":
        return "Q", False, 0
    return None


class Level:
    """Connectivity of one module: for every net, the instance pins and output ports it feeds."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.outputs = {port for port, direction in module.directions.items() if direction == "output"}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    for bit, port in zip(bits, child.ports_of(pin)):
                        if child.directions.get(port) == "input":
                            self.loads[bit].append((name, port))
                elif len(bits) == 1:
                    self.loads[bits[0]].append((name, pin))
        for target, source in module.assigns:
            self.loads[source].append((None, target))
        self.drivers = {}
        for cell, name, pins in module.instances:
            if cell not in modules and len(pins.get("Y", [])) == 1:
                self.drivers[pins["Y"][0]] = (cell, pins)

    def held_by_port(self, net, port):
        """True when net is the port itself or the port through buffers."""
        for _ in range(32):
            if net == port:
                return True
            driver = self.drivers.get(net)
            if driver is None or not (kit_base(driver[0]) or "").startswith("BUF"):
                return False
            net = driver[1].get("A", [None])[0]
        return False


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.segments = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def child_net(self, level, instance, port):
        cell, pins = level.instances[instance]
        child = self.modules[cell]
        name = port.split("[")[0]
        for bit, child_port in zip(pins.get(name, []), child.ports_of(name)):
            if child_port == port:
                return bit
        raise ChainError(f"{level.module.name}: pin {port} of {instance} is not connected")

    def segment(self, module_name, port):
        """Follows a chain from input port to its scan_out port. Returns (output port, inverts,
        flops by level, flop instances)."""
        key = (module_name, port)
        if key in self.segments:
            return self.segments[key]
        level = self.level(module_name)
        net = port
        inverts = False
        flops = collections.Counter()
        members = []
        seen = set()
        while True:
            endpoints = self.next_stage(level, net)
            if len(endpoints) != 1:
                where = f"{module_name}: after {members[-1] if members else port}"
                if not endpoints:
                    raise ChainError(f"{where} the chain reaches no scan flop or scan_out port")
                raise ChainError(f"{where} the chain forks to {len(endpoints)} ends")
            kind, target, extra_inverts, instance = endpoints[0]
            inverts ^= extra_inverts
            if kind == "output":
                result = (target, inverts, flops, members)
                self.segments[key] = result
                return result
            if kind == "flop":
                if instance in seen:
                    raise ChainError(f"{module_name}: the chain loops at {instance}")
                seen.add(instance)
                flops[""] += 1
                members.append(instance)
                net = target
            else:
                cell = level.instances[instance][0]
                out_port, child_inverts, child_flops, child_members = self.segment(cell, target)
                inverts ^= child_inverts
                for name, count in child_flops.items():
                    flops[f"{instance}/{name}" if name else instance] += count
                members += [f"{instance}/{member}" for member in child_members]
                net = self.child_net(level, instance, out_port)

    def next_stage(self, level, start):
        """Searches forward from a net through buffers and inverters for the next scan flop,
        scan_out port or scan_in pin of a child block."""
        found = []
        queue = [(start, False)]
        visited = {start}
        while queue:
            net, inverts = queue.pop()
            if CHAIN_OUT.match(net) and net in level.outputs:
                found.append(("output", net, inverts, None))
            for instance, pin in level.loads.get(net, []):
                if instance is None:
                    if pin not in visited:
                        visited.add(pin)
                        queue.append((pin, inverts))
                    continue
                cell, pins = level.instances[instance]
                if cell in self.modules:
                    if CHAIN_IN.match(pin):
                        found.append(("block", pin, inverts, instance))
                    continue
                passage = step_through(cell, pin)
                # scan_out is held low outside test mode by an AND with test_mode
                if passage is None and (kit_base(cell) or "").startswith("AND2") and pin in ("A", "B"):
                    other = pins.get("B" if pin == "A" else "A", [None])[0]
                    if level.held_by_port(other, "test_mode"):
                        passage = ("Y", False, 0)
                if passage is None:
                    continue
                out_pin, step_inverts, flops = passage
                out_net = pins.get(out_pin, [None])[0]
                if flops:
                    found.append(("flop", out_net, inverts ^ step_inverts, instance))
                elif out_net is not None and out_net not in visited:
                    visited.add(out_net)
                    queue.append((out_net, inverts ^ step_inverts))
        return found

    def flop_names(self, module_name, kinds):
        names = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                names += [f"{name}/{inner}" for inner in self.flop_names(cell, kinds)]
            elif (kit_base(cell) or "").startswith(kinds):
                names.append(name)
        return names


def write_netlist(odb, folder, index=0, openroad="openroad"):
    os.makedirs(folder, exist_ok=True)
    stem = f"{index}_{os.path.splitext(os.path.basename(odb))[0]}"
    verilog = os.path.join(folder, f"{stem}.v")
    script = os.path.join(folder, f"{stem}.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {os.path.abspath(odb)}\nwrite_verilog {verilog}\n")
    subprocess.run([openroad, "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                   check=True, capture_output=True, text=True)
    return verilog


def netlists(paths, folder):
    """The given netlists, with a netlist written for each .odb among them."""
    return [write_netlist(path, folder, index) if path.endswith(".odb") else path
            for index, path in enumerate(paths)]


def find_top(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ChainError(f"no single top module among {', '.join(tops)}")
    return tops[0]


def trace_all(modules, top):
    """Traces every scan_in port of the top. Returns ({chain: (length, inverts, flops by
    level, members)}, {chain: error}, scan flop count, names of the other flops)."""
    tracer = Tracer(modules)
    chains = {}
    errors = {}
    indices = sorted(int(CHAIN_IN.match(port).group(1)) for port in modules[top].ports if CHAIN_IN.match(port))
    owner = {}
    for k in indices:
        try:
            out_port, inverts, flops, members = tracer.segment(top, f"scan_in[{k}]")
            if out_port != f"scan_out[{k}]":
                raise ChainError(f"scan_in[{k}] arrives at {out_port}")
            for member in members:
                if owner.setdefault(member, k) != k:
                    raise ChainError(f"{member} is on chain {owner[member]} too")
            chains[k] = (len(members), inverts, flops, members)
        except ChainError as error:
            errors[k] = str(error)
    return chains, errors, len(tracer.flop_names(top, "SDF")), tracer.flop_names(top, "DFF")
