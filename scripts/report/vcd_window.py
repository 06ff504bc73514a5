import argparse
import re
import sys

CHAIN_LENGTH = re.compile(r"^SCAN chain \d+ length (\d+)")
BENCH_SCOPE = "scan_shift_tb"
CLOCK = "scan_clk"
CYCLES_PER_STEP = 5
MARGIN_STEPS = 8
CHUNK = 1 << 24
SCALAR = {b"0", b"1", b"x", b"z", b"X", b"Z"}
VECTOR = {b"b", b"B", b"r", b"R"}


class WindowError(Exception):
    pass


def longest_chain(log):
    with open(log) as text:
        lengths = [int(match.group(1)) for match in map(CHAIN_LENGTH.match, text) if match]
    if not lengths:
        raise WindowError(f"{log} gives no chain length")
    return max(lengths)


def read_header(source):
    """The header lines up to $enddefinitions, the time unit and the id of the bench's scan clock."""
    header = []
    words = []
    while not header or b"$enddefinitions" not in header[-1]:
        line = source.readline()
        if not line:
            raise WindowError("no $enddefinitions in the VCD")
        header.append(line)
        words.extend(line.split())
    scopes = []
    clock = None
    unit = None
    for index, word in enumerate(words):
        if word == b"$scope":
            scopes.append(words[index + 2].decode())
        elif word == b"$upscope":
            scopes.pop()
        elif word == b"$var" and scopes == [BENCH_SCOPE] and words[index + 4].decode() == CLOCK:
            clock = words[index + 3]
        elif word == b"$timescale":
            unit = b"".join(words[index + 1:words.index(b"$end", index)]).decode()
    if clock is None or unit is None:
        raise WindowError(f"no {CLOCK} in scope {BENCH_SCOPE}, or no time unit")
    return header, unit, clock


def chunks(source):
    """The rest of the file in pieces of whole lines."""
    rest = b""
    while True:
        block = source.read(CHUNK)
        if not block:
            if rest:
                yield rest + b"\n"
            return
        block = rest + block
        end = block.rfind(b"\n") + 1
        rest = block[end:]
        yield block[:end]


def remember(values, text):
    """The last value line of every signal in text."""
    lines = text.split(b"\n")
    values.update((line[1:], line) for line in lines if line[:1] in SCALAR)
    values.update((line.split(b" ")[1], line) for line in lines if line[:1] in VECTOR)


def cut(source, target, skip):
    """Copies the changes after the end of step 'skip' of the dump into a VCD that opens with the
    state at that time. Gives the start and end of the window and the time of one step."""
    header, unit, clock = read_header(source)
    events = re.compile(rb"^(?:#(\d+)|([01])" + re.escape(clock) + rb")$", re.M)
    pieces = chunks(source)
    values = {}
    first = None
    time = None
    clock_high = False
    falls = 0
    start = None

    # FILL
    # Up to the first time stamp after the last falling edge of step 'skip', changes only update the state
    for text in pieces:
        for event in events.finditer(text):
            if event.group(1) is not None:
                time = int(event.group(1))
                first = time if first is None else first
                if start is not None:
                    remember(values, text[:event.start()])
                    text = text[event.start():]
                    break
            elif event.group(2) == b"1":
                clock_high = True
            elif clock_high:
                clock_high = False
                falls += 1
                if falls == skip * CYCLES_PER_STEP:
                    start = time
        else:
            remember(values, text)
            continue
        break
    else:
        raise WindowError(f"the dump holds {falls // CYCLES_PER_STEP} steps, no more than the {skip} that fill the chains")

    # WINDOW
    step = (start - first) / skip
    target.writelines(header[:-1])
    target.write(b"$comment window from %d %s, after the first %d shift steps of %g %s $end\n"
                 % (start, unit.encode(), skip, step, unit.encode()))
    target.write(header[-1])
    target.write(b"#%d\n$dumpvars\n" % start)
    target.write(b"\n".join(values.values()) + b"\n")
    target.write(b"$end\n")
    end = start
    stamp = re.compile(rb"^#(\d+)$", re.M)
    while text:
        stop = text.find(b"$dumpoff")
        if stop >= 0:
            text = text[:stop]
        stamps = stamp.findall(text)
        end = int(stamps[-1]) if stamps else end
        target.write(text)
        if stop >= 0:
            break
        text = next(pieces, b"")
    return start, end, unit, step


def main():
    parser = argparse.ArgumentParser(description="Cuts the random phase of a shift simulation VCD to the steps after the chains are full")
    parser.add_argument("vcd", help="a VCD from scripts/scan/shift_sim.py --vcd")
    parser.add_argument("output")
    parser.add_argument("--log", required=True, help="that run's output, for the chain lengths")
    parser.add_argument("--min-steps", type=int, default=100)
    arguments = parser.parse_args()

    # The chains are full of random bits once the longest has shifted through
    try:
        skip = longest_chain(arguments.log) + MARGIN_STEPS
        with open(arguments.vcd, "rb") as source, open(arguments.output, "wb") as target:
            start, end, unit, step = cut(source, target, skip)
    except (OSError, ValueError, IndexError, WindowError) as error:
        print(f"WINDOW FAIL: {error}")
        return 1
    steps = round((end - start) / step)
    print(f"WINDOW {start} to {end} {unit}, {steps} shift steps of {step:g} {unit} after the first {skip}")
    if steps < arguments.min_steps:
        print(f"WINDOW FAIL: {steps} steps, fewer than {arguments.min_steps}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
