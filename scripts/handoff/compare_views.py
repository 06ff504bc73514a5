import argparse
import difflib
import pathlib
import re
import sys

# LIBERTY GROUPS
TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>[A-Za-z_][\w.]*)\s*\((?P<arguments>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>(?:[^()"]|"[^"]*")*)\)\s*;
  | (?P<space>\s+|\\)
""", re.VERBOSE | re.DOTALL)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def parse(text, name):
    """The root group as (kind, arguments, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{name}: cannot read line {line}")
        position = match.end()
        if match.group("open"):
            group = (match.group("open"), match.group("arguments").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{name}: unbalanced braces")
        elif match.group("attribute"):
            stack[-1][2][match.group("attribute")] = match.group("value").strip('"')
        elif match.group("complex"):
            stack[-1][2][match.group("complex")] = match.group("values")
    if len(stack) != 1:
        raise ValueError(f"{name}: {len(stack) - 1} groups not closed")
    return root


def arcs(path):
    """Every timing table of the view by pin, related pin, timing type and table, with its values."""
    tables = {}

    def walk(group, pins):
        kind, arguments, attributes, children = group
        if kind in ("pin", "bus", "bundle"):
            pins = pins + [arguments]
        if kind == "timing":
            key = "/".join(pins[-1:]), attributes.get("related_pin", ""), attributes.get("timing_type", "combinational")
            for table in children:
                if key + (table[0],) in tables:
                    raise ValueError(f"{path.name}: two {table[0]} tables of {' '.join(key)}")
                values = [float(number) for number in NUMBER.findall(table[2].get("values", ""))]
                tables[key + (table[0],)] = values
            return
        for child in children:
            walk(child, pins)

    walk(parse(path.read_text(), path.name), [])
    return tables


def compare_liberty(base, other):
    """One row per view: arcs in each, arcs in one only, changed tables and the largest change."""
    base_arcs = arcs(base)
    other_arcs = arcs(other)
    common = base_arcs.keys() & other_arcs.keys()
    changed = 0
    largest = 0.0
    where = "-"
    for key in sorted(common):
        old = base_arcs[key]
        new = other_arcs[key]
        if len(old) != len(new):
            changed += 1
            where = f"{key[0]} {key[3]} (table size)"
            continue
        step = max((abs(a - b) for a, b in zip(old, new)), default=0.0)
        if step > 0:
            changed += 1
        if step > largest:
            largest = step
            where = f"{key[0]} {key[2]} {key[1]} {key[3]}"
    return [base.name, len({key[:3] for key in base_arcs}), len({key[:3] for key in other_arcs}),
            len({key[:3] for key in base_arcs.keys() - common}), len({key[:3] for key in other_arcs.keys() - common}),
            changed, f"{largest:.3f}", where]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(
        description="Fails unless two hand-off folders have the same LEF and pin table, and tabulates "
                    "how their Liberty views differ.")
    parser.add_argument("base", help="the earlier release's hand-off folder")
    parser.add_argument("other", help="the hand-off folder compared with it")
    parser.add_argument("--design", required=True, help="the hand-off's level")
    args = parser.parse_args()
    base = pathlib.Path(args.base)
    other = pathlib.Path(args.other)

    # LEF AND PIN TABLE
    failures = 0
    for name in (f"lef/{args.design}.lef", f"{args.design}.pins.rst"):
        if not (base / name).is_file() or not (other / name).is_file():
            print(f"FAIL compare {name}: missing in {base if not (base / name).is_file() else other}")
            failures += 1
            continue
        old = (base / name).read_text().splitlines(keepends=True)
        new = (other / name).read_text().splitlines(keepends=True)
        difference = list(difflib.unified_diff(old, new, str(base / name), str(other / name)))
        sys.stdout.writelines(difference)
        print(f"{'FAIL' if difference else 'PASS'} compare {name}: "
              f"{sum(1 for line in difference[2:] if line[:1] in '+-')} lines differ")
        failures += int(bool(difference))

    # LIBERTY VIEWS
    names = sorted({path.name for folder in (base, other) for path in (folder / "lib").glob("*.lib")})
    rows = []
    for name in names:
        if not (base / "lib" / name).is_file() or not (other / "lib" / name).is_file():
            rows.append([name, "-", "-", "-", "-", "-", "-", f"only in {other if (other / 'lib' / name).is_file() else base}"])
            continue
        try:
            rows.append(compare_liberty(base / "lib" / name, other / "lib" / name))
        except ValueError as error:
            print(f"FAIL compare {error}")
            failures += 1
    if rows:
        print()
        print(f"Liberty views, {other} against {base}: timing groups by pin, related pin and type, "
              "changed tables, and the largest change of a table value in the view's time unit")
        print()
        print(table(["view", "groups before", "groups after", "removed", "added", "tables changed", "largest change",
                     "at"], rows))
    else:
        print(f"FAIL compare: no Liberty view in {base} or {other}")
        failures += 1
    print(f"HANDOFF COMPARE {'FAIL' if failures else 'PASS'}: {other} against {base}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
