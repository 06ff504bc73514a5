"""The GDS writer stamps BGNLIB and BGNSTR with the time of writing, and the SPEF writer its *DATE
line, so two hand-off builds from the same databases would differ. "fix" copies such a file with
every GDS date field zero, as KLayout writes them with its time stamps off, or with *DATE "", and
every other byte unchanged. "check" fails on any other build time in a view.
"""
import argparse
import pathlib
import re
import struct
import sys

GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
GDS_FIXED = bytes(24)
SPEF_DATE = re.compile(rb'^\*DATE\b.*$', re.MULTILINE)
SPEF_FIXED = b'*DATE ""'
MONTHS = (rb"January|February|March|April|May|June|July|August|September|October|November|December|"
          rb"Jan|Feb|Mar|Apr|Jun|Jul|Aug|Sep|Sept|Oct|Nov|Dec")
DATES = re.compile(
    rb"\b[0-2]?\d:[0-5]\d:[0-5]\d\b"
    rb"|\b(?:19|20)\d\d[-/](?:0[1-9]|1[0-2])[-/](?:0[1-9]|[12]\d|3[01])\b"
    rb"|\b(?:" + MONTHS + rb")\.? +(?:0?[1-9]|[12]\d|3[01]),? +(?:19|20)\d\d\b")
# The header ends where the name map or the first net begins
SPEF_HEADER = 64 * 1024


def gds_records(data):
    """Offset, type and length of every record, up to ENDLIB."""
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {offset}")
        yield offset, kind, length
        if kind == 0x0400:
            return
        offset += length
    raise ValueError("no ENDLIB record")


def fix_gds(data):
    data = bytearray(data)
    count = 0
    for offset, kind, length in gds_records(data):
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f"{GDS_DATED[kind]} of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = GDS_FIXED
            count += 1
    return bytes(data), count


def fix_spef(data):
    head = data[:SPEF_HEADER]
    match = SPEF_DATE.search(head)
    if match is None:
        raise ValueError("no *DATE line in the header")
    return data[:match.start()] + SPEF_FIXED + data[match.end():], 1


def check_gds(data):
    problems = []
    for offset, kind, length in gds_records(data):
        if kind in GDS_DATED and data[offset + 4:offset + length] != GDS_FIXED:
            fields = struct.unpack_from(">12h", data, offset + 4) if length == 28 else ()
            problems.append(f"{GDS_DATED[kind]} at byte {offset} carries {fields}")
    return problems


def check_text(data, spef):
    problems = []
    if spef:
        dates = [match.group(0) for match in SPEF_DATE.finditer(data[:SPEF_HEADER])]
        problems += [f"{line.decode(errors='replace')}" for line in dates if line != SPEF_FIXED]
        if not dates:
            problems.append("no *DATE line in the header")
    for match in DATES.finditer(data):
        line = data.count(b"\n", 0, match.start()) + 1
        problems.append(f"line {line}: {match.group(0).decode(errors='replace')}")
    return problems


def fix(source, target):
    data = source.read_bytes()
    if source.suffix == ".gds":
        data, count = fix_gds(data)
    elif source.suffix == ".spef":
        data, count = fix_spef(data)
    else:
        raise ValueError("neither a GDS nor a SPEF file")
    target.write_bytes(data)
    print(f"BUILD TIME: {target}: {count} dates fixed from {source}")


def check(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        problems = check_gds(data)
    else:
        problems = check_text(data, path.suffix == ".spef")
    for problem in problems[:5]:
        print(f"FAIL build time {path}: {problem}")
    if len(problems) > 5:
        print(f"FAIL build time {path}: {len(problems) - 5} more")
    if not problems:
        print(f"PASS build time {path}")
    return len(problems)


def main():
    parser = argparse.ArgumentParser(description="Fixes or checks the build times of hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)
    fixing = commands.add_parser("fix", help="copy a GDS or SPEF file with the fixed time")
    fixing.add_argument("source")
    fixing.add_argument("target")
    checking = commands.add_parser("check", help="fail on any file, or file under a folder, with a build time")
    checking.add_argument("paths", nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "fix":
            fix(pathlib.Path(args.source), pathlib.Path(args.target))
            return 0
        files = []
        for name in args.paths:
            path = pathlib.Path(name)
            files += sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]
        if not files:
            print(f"FAIL build time: no file in {' '.join(args.paths)}")
            return 1
        failed = sum(1 for path in files if check(path))
    except (OSError, ValueError) as error:
        print(f"FAIL build time: {error}")
        return 1
    print(f"BUILD TIME {'FAIL' if failed else 'PASS'}: {failed} of {len(files)} files carry a build time")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
