"""Writes a local round's list from a routing check of the ECO database.

Reads the routing check's violations.txt (lines 'RULE/LAYER: A and B at X Y um') and prints both
nets that each violation names, without escapes, each with the first violation that names it as
a comment. Fails on a line it cannot read, on a violation that names no signal net, and on a
report with no violation.
    python3 flow/scripts/eco_round_from_violations.py VIOLATIONS RUN
"""
import re
import sys

LINE = re.compile(r"^(.+?)/(\S+): (\S+) and (\S+) at ([-0-9.]+) ([-0-9.]+) um$")
SUPPLIES = {"VDD", "VSS"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    violations, run = sys.argv[1:]
    found = {}
    count = 0
    with open(violations) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit("eco_round_from_violations: %s:%d unread: %s" % (violations, number, line))
            rule, layer, first, second, x, y = match.groups()
            count += 1
            nets = [net for net in (first, second) if not net.startswith("inst:") and net not in SUPPLIES]
            if not nets:
                sys.exit("eco_round_from_violations: %s:%d names no signal net" % (violations, number))
            for net, other in ((first, second), (second, first)):
                name = net.replace("\\", "")
                if net in nets and name not in found:
                    found[name] = "%s %s with %s at %s %s (%s)" % (rule, layer, other.replace("\\", ""), x, y, run)
    if not count:
        sys.exit("eco_round_from_violations: no violation in " + violations)
    for name in sorted(found):
        print("%-44s # %s" % (name, found[name]))


main()
