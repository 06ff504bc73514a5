#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CASE_FILES = ("couplings.hex", "bias.hex", "schedule.hex", "config.hex", "expected.hex", "best_iter.hex")

# Every line that the testbench and Verilator's runtime may print
START = re.compile(r"LONG START (\S+): (\d+) evaluations at clk cycle (\d+)$")
RUN = re.compile(r"LONG RUN (\d+) clk cycles$")
BEST_ITER = re.compile(r"LONG BEST_ITER expected 0x([0-9a-f]+), seen 0x([0-9a-f]+)$")
MISMATCH = re.compile(r"LONG MISMATCH (\w+): expected 0x([0-9a-f]+), seen 0x([0-9a-f]+)$")
FAIL = re.compile(r"LONG FAIL (.+)$")
PASS = re.compile(r"LONG PASS$")
RUNTIME = [re.compile(pattern) for pattern in (
    r"- \S+:\d+: Verilog \$finish$",
    r"- S i m u l a t i o n   R e p o r t: .*",
    r"- Verilator: .*",
    r"\[\d+\] %Fatal: best_iter_long_tb\.sv:\d+: Assertion failed in best_iter_long_tb\.fail$",
    r"%Error: \S+:\d+: Verilog \$stop$",
    r"Aborting\.\.\.$")]


def main():
    parser = argparse.ArgumentParser(description="Runs one long BEST_ITER case on a built testbench")
    parser.add_argument("binary", help="the Verilator build of tests/long/best_iter_long_tb.sv")
    parser.add_argument("case", help="a folder of tests/cases/best_iter_long")
    parser.add_argument("--timeout", type=float, required=True, help="seconds of wall time")
    parser.add_argument("--expect-mismatch", nargs="+", metavar="REGISTER",
                        help="pass only when the run fails on exactly these registers (a mutant)")
    arguments = parser.parse_args()
    name = os.path.basename(os.path.normpath(arguments.case))

    missing = [path for path in [arguments.binary] + [os.path.join(arguments.case, file) for file in CASE_FILES]
               if not os.path.isfile(path)]
    if missing:
        print("LONG CHECK FAIL %s: missing %s" % (name, " ".join(missing)))
        return 1

    started = time.monotonic()
    try:
        run = subprocess.run([arguments.binary, "+case=" + arguments.case], capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print("LONG CHECK FAIL %s: no end within %.0f s" % (name, arguments.timeout))
        return 1
    elapsed = time.monotonic() - started

    evaluations = None
    cycles = None
    passed = False
    failures = []
    mismatches = []
    unparsed = []
    for line in (run.stdout + run.stderr).splitlines():
        text = line.strip()
        if not text:
            continue
        match = START.match(text)
        if match:
            evaluations = int(match.group(2))
            continue
        match = RUN.match(text)
        if match:
            cycles = int(match.group(1))
            continue
        match = MISMATCH.match(text)
        if match:
            mismatches.append(match.group(1))
            continue
        match = FAIL.match(text)
        if match:
            failures.append(match.group(1))
            continue
        if PASS.match(text):
            passed = True
            continue
        if BEST_ITER.match(text) or any(pattern.match(text) for pattern in RUNTIME):
            continue
        unparsed.append(text)
    for text in [line for line in run.stdout.splitlines() if line.startswith("LONG ")]:
        print(text)

    if unparsed:
        print("LONG CHECK FAIL %s: unparsed line: %s" % (name, unparsed[0]))
        return 1
    if evaluations is not None and cycles is not None:
        print("LONG RATE %s: %d evaluations, %d clk cycles (%.2f an evaluation), %.0f s, %.0f evaluations/s"
              % (name, evaluations, cycles, cycles / max(evaluations, 1), elapsed, evaluations / elapsed))

    if arguments.expect_mismatch:
        if passed or run.returncode == 0 or sorted(mismatches) != sorted(arguments.expect_mismatch) or cycles is None:
            print("LONG CHECK FAIL %s: expected a failure on %s alone, seen exit %d, mismatches %s"
                  % (name, " ".join(arguments.expect_mismatch), run.returncode, " ".join(mismatches) or "none"))
            return 1
        print("LONG CHECK PASS %s: the run failed on %s, as expected" % (name, " ".join(mismatches)))
        return 0

    if run.returncode != 0 or not passed or failures or mismatches or cycles is None:
        print("LONG CHECK FAIL %s: exit %d, %s" % (name, run.returncode, failures[0] if failures else "no LONG PASS"))
        return 1
    print("LONG CHECK PASS %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
