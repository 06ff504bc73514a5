"""Tests of build_time.py on small GDS, SPEF and text files written here."""
import pathlib
import struct
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "build_time.py"
STAMP = (2026, 12, 22, 13, 3, 10) * 2


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(stamp):
    dates = struct.pack(">12h", *stamp)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, dates),
        record(0x0206, b"LIB\0"),
        record(0x0502, dates),
        record(0x0606, b"TOP\0"),
        record(0x0700),
        record(0x0400)])


SPEF = '*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*DATE "13:00:33 Tuesday December 22, 2026"\n*VENDOR "x"\n\n*D_NET *1 0.5\n*END\n'


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_gds_time_is_fixed(tmp_path):
    source = tmp_path / "dated.gds"
    source.write_bytes(gds(STAMP))
    target = tmp_path / "fixed.gds"
    assert run("fix", source, target).returncode == 0
    assert target.read_bytes() == gds((0,) * 12)
    assert run("check", target).returncode == 0


def test_dated_gds_fails(tmp_path):
    source = tmp_path / "dated.gds"
    source.write_bytes(gds(STAMP))
    result = run("check", source)
    assert result.returncode == 1
    assert "BGNLIB" in result.stdout and "BGNSTR" in result.stdout


def test_spef_date_is_fixed(tmp_path):
    source = tmp_path / "dated.spef"
    source.write_text(SPEF)
    assert "December 22, 2026" in run("check", source).stdout
    target = tmp_path / "fixed.spef"
    assert run("fix", source, target).returncode == 0
    assert target.read_text() == SPEF.replace('"13:00:33 Tuesday December 22, 2026"', '""')
    assert run("check", target).returncode == 0


def test_dated_text_fails(tmp_path):
    (tmp_path / "clean.v").write_text("module top (a);\n  input a;\nendmodule\n")
    (tmp_path / "dated.lib").write_text('library (top) {\n  date : "Tue Dec 22 13:03:10 2026";\n}\n')
    result = run("check", tmp_path)
    assert result.returncode == 1
    assert "PASS build time" in result.stdout and "dated.lib: line 2" in result.stdout
