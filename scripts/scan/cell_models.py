import glob
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")

# The kit's models exist in RVT alone, and the other flavours share their function
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(?:R|L|SL)\b")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Output delay of every flop and latch in ns. The clock tree and the clock gates have no delay,
# so a flop whose clock passes more gates would otherwise take its neighbour's new value.
CLOCK_TO_OUTPUT = 0.010


def kit_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    files.append(os.path.join(KIT_MODELS, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise FileNotFoundError(f"kit cell models not found in {KIT_MODELS}")
    return files


def kit_ports():
    ports = {}
    module = None
    for path in kit_files():
        with open(path) as text:
            for line in text:
                start = re.match(r"\s*module\s+(\w+)", line)
                if start:
                    module = start.group(1)
                    ports[module] = []
                    continue
                declaration = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
                if module and declaration:
                    for name in declaration.group(2).split(","):
                        ports[module].append((declaration.group(1), name.strip()))
                if re.match(r"\s*endmodule", line):
                    module = None
    return ports


def delayed_name(base):
    return f"{base}_ASAP7_75t_delayed"


def write_wrappers(bases, path):
    ports = kit_ports()
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for base in sorted(bases):
            cell = f"{base}_ASAP7_75t_R"
            if cell not in ports:
                raise KeyError(f"no kit model for {cell}")
            names = [name for _, name in ports[cell]]
            out.write(f"module {delayed_name(base)} ({', '.join(names)});\n")
            connections = []
            for direction, name in ports[cell]:
                if direction == "input":
                    out.write(f"  input {name};\n")
                    connections.append(f".{name}({name})")
                else:
                    out.write(f"  output {name};\n  wire model_{name};\n")
                    out.write(f"  assign #{CLOCK_TO_OUTPUT} {name} = model_{name};\n")
                    connections.append(f".{name}(model_{name})")
            out.write(f"  {cell} model ({', '.join(connections)});\n")
            out.write("endmodule\n")


def prepare(netlists, folder):
    """Copies the netlists into folder with every kit cell renamed to its RVT model, and every
    flop and latch to a wrapper that delays its output. Returns the files to compile."""
    os.makedirs(folder, exist_ok=True)
    sequential = set()

    def rename(match):
        base = match.group(1)
        if SEQUENTIAL.match(base):
            sequential.add(base)
            return delayed_name(base)
        return f"{base}_ASAP7_75t_R"

    copies = []
    for index, netlist in enumerate(netlists):
        with open(netlist) as text:
            source = text.read()
        renamed = CELL.sub(rename, source)
        if renamed == source:
            copies.append(netlist)
            continue
        copy = os.path.join(folder, f"{index}_{os.path.basename(netlist)}")
        with open(copy, "w") as out:
            out.write(renamed)
        copies.append(copy)

    wrappers = os.path.join(folder, "delayed_cells.v")
    write_wrappers(sequential, wrappers)
    return copies + [wrappers] + kit_files()
