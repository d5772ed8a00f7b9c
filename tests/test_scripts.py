"""Own checks' parsers, each on a good input and on a bad one that must fail."""
import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "scripts" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_settings_reader_takes_values_over_several_lines(tmp_path):
    ir_estimate = load("ir_estimate")
    path = tmp_path / "settings.tcl"
    path.write_text("set die_width 1100.0\nset groups {\n    a {^x\\[} 0.5 north\n}\nset layers {M2 M3}\n")
    values = ir_estimate.read_tcl_settings(path)
    assert values["die_width"] == 1100.0
    assert values["layers"] == ["M2", "M3"]
    assert "0.5 north" in values["groups"]


def test_settings_reader_fails_on_an_open_brace(tmp_path):
    ir_estimate = load("ir_estimate")
    path = tmp_path / "settings.tcl"
    path.write_text("set groups {\n    a b\n")
    with pytest.raises(SystemExit, match="no closing brace"):
        ir_estimate.read_tcl_settings(path)


def test_settings_reader_fails_on_a_line_it_cannot_read(tmp_path):
    ir_estimate = load("ir_estimate")
    path = tmp_path / "settings.tcl"
    path.write_text("puts hello\n")
    with pytest.raises(SystemExit, match="cannot read"):
        ir_estimate.read_tcl_settings(path)
