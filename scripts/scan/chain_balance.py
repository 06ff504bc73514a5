import argparse
import collections
import fnmatch
import os
import subprocess
import sys
import time

import chains
import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# The requirements' balance limit: the longest chain at most 5% above the shortest
BALANCE = 0.05

# The specification keeps the shift rotation counter and the reset synchronizers out of the chains
OUTSIDE = ["*u_shift_rotation/*", "*_reset*_sync/*"]


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain and checks their balance")
    parser.add_argument("design", nargs="+",
                        help="netlists or .odb files; the top's first, then those of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--outside", nargs="*", default=OUTSIDE,
                        help="patterns of the flops that may stay out of the chains")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "balance"))
    arguments = parser.parse_args()

    started = time.time()
    missing = [path for path in arguments.design if not os.path.isfile(path)]
    if missing:
        print(f"CHAINS FAIL: missing {' '.join(missing)}")
        return 1
    try:
        modules = netlist.read(chains.netlists(arguments.design, arguments.work))
        top = arguments.top or chains.find_top(modules)
        found, errors, scan_flops, plain_flops = chains.trace_all(modules, top)
    except (OSError, SyntaxError, KeyError, chains.ChainError, subprocess.CalledProcessError) as error:
        print(f"CHAINS FAIL: {type(error).__name__}: {error}")
        return 1

    if not found and not errors:
        print(f"CHAINS FAIL: {top} has no scan_in ports")
        return 1

    failed = False
    for k in sorted(set(found) | set(errors)):
        if k in errors:
            print(f"chain {k}: BROKEN {errors[k]}")
            failed = True
            continue
        length, inverts, by_level, _ = found[k]
        levels = ", ".join(f"{name or top} {count}" for name, count in sorted(by_level.items()))
        print(f"chain {k}: {length} flops, {'inverting' if inverts else 'non-inverting'} ({levels})")

    chained = sum(length for length, _, _, _ in found.values())
    if not errors and chained != scan_flops:
        print(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")
        failed = True

    allowed = [name for name in plain_flops if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern)
                                                   for pattern in arguments.outside)]
    if allowed:
        print(f"{len(allowed)} flops stay out of the chains as the specification asks")
    if len(plain_flops) > len(allowed):
        groups = collections.Counter(name.lstrip("\\").split("/")[0] for name in plain_flops if name not in allowed)
        listed = ", ".join(f"{group} {count}" for group, count in groups.most_common())
        print(f"{len(plain_flops) - len(allowed)} flops have no scan: {listed}")
        failed = True

    if found:
        lengths = [length for length, _, _, _ in found.values()]
        shortest = min(lengths)
        longest = max(lengths)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        print(f"{len(found)} chains, {chained} flops, shortest {shortest}, longest {longest}, "
              f"spread {100 * spread:.1f}% (limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            failed = True
    print(f"time {time.time() - started:.0f} s")
    print("CHAINS FAIL" if failed else "CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
