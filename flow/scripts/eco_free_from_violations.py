"""Lists the 1.0 nets that a routing check of an ECO database names against the patch.

Reads the routing check's violations.txt (lines 'RULE/LAYER: A and B at X Y um') and the ECO's
lists of patch nets and freed nets, and prints, for every net of 1.0 that is neither, one line
for eco/free_nets.txt: the net's name without escapes and, as a comment, the first violation that names it. Fails
on a line it cannot read, or when the lists are missing or empty.
    python3 flow/scripts/eco_free_from_violations.py VIOLATIONS PATCH_NETS FREE_NETS RUN
"""
import re
import sys

LINE = re.compile(r"^(.+?)/(\S+): (\S+) and (\S+) at ([-0-9.]+) ([-0-9.]+) um$")


def names(path):
    with open(path) as file:
        result = {line.strip().replace("\\", "") for line in file if line.strip()}
    return result


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    violations, patch_path, free_path, run = sys.argv[1:]
    patch = names(patch_path)
    if not patch:
        sys.exit("eco_free_from_violations: no patch nets in " + patch_path)
    free = names(free_path)
    found = {}
    with open(violations) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit("eco_free_from_violations: %s:%d unread: %s" % (violations, number, line))
            rule, layer, a, b, x, y = match.groups()
            for net, other in ((a, b), (b, a)):
                if net.startswith("inst:") or net in patch or net in free or net in found:
                    continue
                found[net] = "%s %s on %s with %s at %s %s (%s)" % (rule, layer, net, other, x, y, run)
    for net in sorted(found):
        print("%-44s # %s" % (net, found[net].split(" on ", 1)[0] + " with " + found[net].split(" with ", 1)[1]))


main()
