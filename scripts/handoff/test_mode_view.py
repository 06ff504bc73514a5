"""Tests of mode_view.py on tests/cases/handoff/all_modes.lib."""
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE / "mode_view.py"
CASE = HERE.parent.parent / "tests" / "cases" / "handoff" / "all_modes.lib"


def run(target, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASE), str(target), *arguments],
                          capture_output=True, text=True)


def test_func_view_keeps_its_clocks(tmp_path):
    target = tmp_path / "func.lib"
    result = run(target, "--library", "core_fast_func", "--keep", "clk", "--keep", "reg_clk", "--drop", "scan_clk")
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert 'related_pin : "scan_clk"' not in text
    assert text.count('related_pin : "clk"') == 1
    assert text.count('related_pin : "reg_clk"') == 1
    assert "min_clock_tree_path" in text
    assert "library (core_fast_func) {" in text
    assert text.count("{") == text.count("}")


def test_test_view_keeps_scan_clock(tmp_path):
    target = tmp_path / "test.lib"
    result = run(target, "--library", "core_fast_test", "--keep", "scan_clk", "--drop", "clk", "--drop", "reg_clk")
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert 'related_pin : "scan_clk"' in text
    assert 'related_pin : "clk"' not in text and 'related_pin : "reg_clk"' not in text


def test_fails_on_a_clock_with_no_group(tmp_path):
    result = run(tmp_path / "bad.lib", "--library", "x", "--drop", "test_clk")
    assert result.returncode == 1
    assert "MODE VIEW FAIL" in result.stdout
    assert not (tmp_path / "bad.lib").exists()


def test_fails_when_a_kept_clock_loses_every_group(tmp_path):
    result = run(tmp_path / "bad.lib", "--library", "x", "--keep", "scan_clk", "--drop", "scan_clk")
    assert result.returncode == 1
    assert "no timing group related to scan_clk remains" in result.stdout
