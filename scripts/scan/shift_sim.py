import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import cell_models
import chains
import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.v")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.v", "fakeram7_256x32.v")]
LEVELS = {"anc_core": (1, 32), "anc_partition": (0, 8)}


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation with the staggered clocks")
    parser.add_argument("design", nargs="+",
                        help="netlists or .odb files; the top's first, then those of its hardened blocks")
    parser.add_argument("--random-steps", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", help="dump the random phase here, for shift power")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "shift"))
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)

    started = time.time()
    missing = [path for path in arguments.design + MEMORY_MODELS + [BENCH] if not os.path.isfile(path)]
    if missing:
        print(f"SCAN FAIL: missing {' '.join(missing)}")
        return 1

    # CHAINS FROM THE NETLIST
    try:
        netlists = chains.netlists(arguments.design, work)
        modules = netlist.read(netlists)
        top = chains.find_top(modules)
        traced, broken, scan_flops, _ = chains.trace_all(modules, top)
        files = cell_models.prepare(netlists, os.path.join(work, "cells"))
    except (OSError, SyntaxError, KeyError, chains.ChainError, subprocess.CalledProcessError) as error:
        print(f"SCAN FAIL: {type(error).__name__}: {error}")
        return 1
    if top not in LEVELS:
        print(f"SCAN FAIL: top module {top} is neither anc_core nor anc_partition")
        return 1
    top_level, chain_count = LEVELS[top]
    for k, reason in sorted(broken.items()):
        print(f"SCAN netlist chain {k}: {reason}")
    lengths = [length for length, _, _, _ in traced.values()]
    max_length = max(lengths) + 16 if lengths and not broken else 2 * scan_flops // chain_count + 16

    # SIMULATION
    image = os.path.join(work, "shift.vvp")
    parameters = {"TOP_LEVEL": top_level, "CHAINS": chain_count, "MAX_LENGTH": max_length,
                  "RANDOM_STEPS": arguments.random_steps, "SEED": arguments.seed}
    compile_command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", image]
    compile_command += [f"-Pscan_shift_tb.{name}={value}" for name, value in parameters.items()]
    compile_command += [BENCH] + files + MEMORY_MODELS
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[-20:]))
        print("SCAN FAIL: iverilog could not build the simulation")
        return 1
    built = time.time()

    # The bench takes a file name of 32 characters at most, so the dump goes to the work folder first
    command = ["vvp", "-n", image]
    dump = os.path.join(work, "random.vcd")
    if arguments.vcd:
        command.append(f"+vcd={os.path.basename(dump)}")
        for old in (dump, arguments.vcd):
            if os.path.exists(old):
                os.remove(old)
    run = subprocess.run(command, capture_output=True, text=True, cwd=work)
    if arguments.vcd and os.path.isfile(dump):
        shutil.move(dump, os.path.abspath(arguments.vcd))
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines))

    # SIMULATION AGAINST NETLIST
    failed = run.returncode != 0 or not lines or lines[-1] != "SCAN PASS" or bool(broken)
    if arguments.vcd and not os.path.isfile(arguments.vcd):
        print(f"SCAN FAIL: no VCD written to {arguments.vcd}")
        failed = True
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+)\s+(\S+)", line)
        if not match or int(match.group(1)) not in traced:
            continue
        k = int(match.group(1))
        length, inverts, _, _ = traced[k]
        simulated = (int(match.group(2)), match.group(3) == "inverting")
        if simulated != (length, inverts):
            print(f"SCAN FAIL chain {k}: the netlist gives {length} flops, {'inverting' if inverts else 'non-inverting'}")
            failed = True
    if not lines:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    print(f"SCAN time {built - started:.0f} s to build, {time.time() - built:.0f} s to simulate")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
