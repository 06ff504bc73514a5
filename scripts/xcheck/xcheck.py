import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan"))
import cell_models  # noqa: E402
import chains  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "anc_core_xcheck_tb.v")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.v", "fakeram7_256x32.v")]


def design_files():
    with open(os.path.join(ROOT, "designs", "anc_core.json")) as text:
        return [os.path.join(ROOT, name) for name in json.load(text)["files"]]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of anc_core in Icarus Verilog")
    parser.add_argument("design", nargs="*",
                        help="netlists or .odb files (the top's and the partition's), or an RTL copy; "
                             "default: the design's RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--bench", default=BENCH,
                        help="the bench, by default tb/anc_core_xcheck_tb.v (a release's patched copy can be named)")
    arguments = parser.parse_args()
    bench = os.path.abspath(arguments.bench)
    work = os.path.abspath(arguments.work)

    sources = arguments.design or design_files()
    missing = [path for path in sources + MEMORY_MODELS + [bench] if not os.path.isfile(path)]
    if missing:
        print(f"XCHECK FAIL: missing {' '.join(missing)}")
        return 1

    started = time.time()
    try:
        sources = chains.netlists(sources, work)
        files = cell_models.prepare(sources, os.path.join(work, "cells"))
    except (OSError, KeyError, subprocess.CalledProcessError) as error:
        print(f"XCHECK FAIL: {error}")
        return 1

    # Icarus answers the kit models' edge-sensitive ifnone paths with 'sorry' and goes on, since
    # specify blocks are not simulated here
    image = os.path.join(work, "xcheck.vvp")
    compile_command = ["iverilog", "-g2005", "-s", "anc_core_xcheck_tb", "-o", image, bench] + files + MEMORY_MODELS
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode != 0 or not os.path.isfile(image):
        print("\n".join(errors[-20:]))
        print("XCHECK FAIL: iverilog could not build the simulation")
        return 1

    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=work)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    print(f"XCHECK time {time.time() - started:.0f} s for {len(sources)} design files")
    passed = run.returncode == 0 and lines and lines[-1] == "XCHECK PASS" and not any("FAIL" in line for line in lines)
    if not passed:
        if not lines:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print("XCHECK FAIL: the simulation printed no result")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
