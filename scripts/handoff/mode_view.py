"""Writes one mode's Liberty view of the core from its view of all modes.

write_timing_model writes the core's view with the test pins free, so the view holds arcs
against clk, reg_clk and scan_clk alike: the clock muxes are inside the cell, where a chip
session's case analysis on the core's pins cannot reach them. Holding the test pins by case
analysis in the view's own session does not serve: with scan_en or test_mode held, the
writer leaves out nearly every arc (on the run of record's top, 10 of about 1,200 timing
groups at FF). This script therefore keeps the timing groups of the clocks that a mode uses
and drops those whose related pin is another clock. Every other group and attribute, and
the clock pins' own clock tree groups, stay as written.

The hand-off's SDC check then times each mode's constraints against its view and compares
every port's slack with the layout's, which is what shows that the groups kept are the
mode's.
"""
import argparse
import re
import sys

TIMING = re.compile(r"^(\s*)timing\s*\(\s*\)\s*\{\s*$")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
LIBRARY = re.compile(r"^(\s*library\s*\()([^)]*)(\)\s*\{\s*)$")


def group_end(lines, start):
    """The index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"the group opened on line {start + 1} is not closed")


def split(lines, drop, library):
    """The lines without the timing groups related to a clock in drop, and the counts."""
    kept = []
    dropped = {name: 0 for name in drop}
    remaining = {}
    renamed = False
    index = 0
    while index < len(lines):
        line = lines[index]
        match = LIBRARY.match(line)
        if match and not renamed:
            kept.append(f"{match.group(1)}{library}{match.group(3)}")
            renamed = True
            index += 1
            continue
        if TIMING.match(line):
            end = group_end(lines, index)
            related = [RELATED.match(text) for text in lines[index:end + 1]]
            names = {match.group(1) for match in related if match}
            if len(names) > 1:
                raise ValueError(f"the timing group on line {index + 1} names {len(names)} related pins")
            name = names.pop() if names else None
            if name in dropped:
                dropped[name] += 1
            else:
                kept.extend(lines[index:end + 1])
                if name is not None:
                    remaining[name] = remaining.get(name, 0) + 1
            index = end + 1
            continue
        kept.append(line)
        index += 1
    if not renamed:
        raise ValueError("no library group to rename")
    return kept, dropped, remaining


def main():
    parser = argparse.ArgumentParser(description="Writes one mode's Liberty view from the view of all modes.")
    parser.add_argument("source", help="the view that write_timing_model wrote")
    parser.add_argument("target", help="the mode's view")
    parser.add_argument("--library", required=True, help="the library name of the mode's view")
    parser.add_argument("--drop", action="append", default=[], help="a clock whose timing groups are left out")
    parser.add_argument("--keep", action="append", default=[], help="a clock whose timing groups must remain")
    args = parser.parse_args()

    with open(args.source) as text:
        lines = text.read().split("\n")
    try:
        kept, dropped, remaining = split(lines, args.drop, args.library)
    except ValueError as error:
        print(f"MODE VIEW FAIL: {args.source}: {error}")
        return 1
    failures = []
    for name in args.drop:
        if dropped[name] == 0:
            failures.append(f"no timing group is related to {name}, so the view is not the one of all modes")
    for name in args.keep:
        if remaining.get(name, 0) == 0:
            failures.append(f"no timing group related to {name} remains")
    for failure in failures:
        print(f"MODE VIEW FAIL: {args.source}: {failure}")
    if failures:
        return 1
    with open(args.target, "w") as text:
        text.write("\n".join(kept))
    summary = ", ".join(f"{count} against {name}" for name, count in sorted(remaining.items()))
    left_out = ", ".join(f"{count} against {name}" for name, count in sorted(dropped.items()))
    print(f"MODE VIEW: {args.target}: kept {summary}; left out {left_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
