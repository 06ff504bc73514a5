"""Tests of compare_views.py on copies of tests/cases/handoff/all_modes.lib."""
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE / "compare_views.py"
CASE = HERE.parent.parent / "tests" / "cases" / "handoff" / "all_modes.lib"


def folder(path, size="10 BY 20", hold="-100.0"):
    (path / "lef").mkdir(parents=True)
    (path / "lib").mkdir()
    (path / "lef" / "core.lef").write_text(f"MACRO core\n  SIZE {size} ;\nEND core\n")
    (path / "core.pins.rst").write_text("port  side\nclk   west\n")
    (path / "lib" / "core_fast.lib").write_text(CASE.read_text().replace('values("-100.0")', f'values("{hold}")'))
    return path


def run(base, other):
    return subprocess.run([sys.executable, str(SCRIPT), str(base), str(other), "--design", "core"],
                          capture_output=True, text=True)


def row(text):
    return next(line.split() for line in text.splitlines() if line.startswith("core_fast.lib"))


def test_same_views_pass(tmp_path):
    result = run(folder(tmp_path / "a"), folder(tmp_path / "b"))
    assert result.returncode == 0, result.stdout
    assert row(result.stdout) == ["core_fast.lib", "4", "4", "0", "0", "0", "0.000", "-"]


def test_changed_arc_is_tabulated(tmp_path):
    result = run(folder(tmp_path / "a"), folder(tmp_path / "b", hold="-85.5"))
    assert result.returncode == 0, result.stdout
    assert row(result.stdout) == ["core_fast.lib", "4", "4", "0", "0", "1", "14.500", "data_in", "setup_rising", "clk",
                                  "rise_constraint"]


def test_changed_lef_fails(tmp_path):
    result = run(folder(tmp_path / "a"), folder(tmp_path / "b", size="10 BY 21"))
    assert result.returncode == 1
    assert "+  SIZE 10 BY 21 ;" in result.stdout
    assert "FAIL compare lef/core.lef" in result.stdout
