import argparse
import re
import sys


# Bad inputs for the hand-off constraint checks, each a copy of a generated func SDC with one
# fault: on each, the Liberty check or the comparison with the source constraints must fail.
STREAM_INPUT = re.compile(r"^(set_input_delay -clock clk -max )(-?[0-9.]+)( \[get_ports stream_in_\*\])$")
STREAM_OUTPUT = re.compile(r"^set_output_delay .*\[get_ports stream_out_\*\]$")
SRAM_GUARD = re.compile(r"^if \{\[llength \[get_lib_cells -quiet (\S+)\]\]\} \{$")


def sign_off_call(lines):
    """The source's call to the sign-off procedure, left in."""
    index = next(i for i, line in enumerate(lines) if line.startswith("set_input_delay -clock clk"))
    return lines[:index] + ["set stream_clock [at_mean_arrival clk]"] + lines[index:]


def sram_derate(lines):
    """The SRAM derate without its guard, naming a cell that the core's Liberty view holds inside."""
    index = next(i for i, line in enumerate(lines) if SRAM_GUARD.match(line))
    end = lines.index("}", index)
    body = [line.strip() for line in lines[index + 1:end]]
    return lines[:index] + body + lines[end + 1:]


def unconstrained_output(lines):
    """The stream outputs without their output delays."""
    kept = [line for line in lines if not STREAM_OUTPUT.match(line)]
    if len(kept) == len(lines):
        raise StopIteration
    return kept


def shifted_input(lines):
    """The stream's setup input delay 10 ps later than its source."""
    for index, line in enumerate(lines):
        match = STREAM_INPUT.match(line)
        if match:
            value = float(match.group(2)) + 10.0
            return lines[:index] + [f"{match.group(1)}{value:.3f}{match.group(3)}"] + lines[index + 1:]
    raise StopIteration


def ideal_clock(lines):
    """The clocks left ideal, so that the view's arcs lose the core's clock latency."""
    kept = [line for line in lines if line.strip() != "set_propagated_clock [all_clocks]"]
    if len(kept) == len(lines):
        raise StopIteration
    return kept


CASES = {
    "sign_off_call": sign_off_call,
    "sram_derate": sram_derate,
    "unconstrained_output": unconstrained_output,
    "shifted_input": shifted_input,
    "ideal_clock": ideal_clock,
}


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a generated func SDC.")
    parser.add_argument("source", help="a func SDC written by flow/scripts/handoff_sdc.tcl")
    parser.add_argument("folder", help="where to write CASE.sdc for each case")
    args = parser.parse_args()

    with open(args.source) as text:
        lines = text.read().split("\n")
    for name, fault in CASES.items():
        try:
            bad = fault(lines)
        except (StopIteration, ValueError):
            print(f"{args.source}: no place for the fault {name}")
            return 1
        target = f"{args.folder}/{name}.sdc"
        with open(target, "w") as text:
            text.write("\n".join(bad))
        print(f"{target}: {fault.__doc__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
