"""Hand-off scripts, each on the small block in tests/cases/handoff and on a bad input that must fail."""
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"
COMPARE = ROOT / "scripts" / "handoff_compare.py"
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LAYER_MAP = "layer_map('DIEAREA : 235/0';" + ";".join(
    f"'{metal} : {number}/0';'{metal}.LABEL : {number}/2';'{metal}.PIN : {number}/251'" for metal, number in METALS.items()) + ")"

sys.path.insert(0, str(ROOT / "scripts"))
import handoff_compare  # noqa: E402


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True)


# LAYOUT
# The GDS is drawn here from the LEF, as the stream-out writes it: pin shapes and labels in the
# top cell, the outline on its own layer, and drawing on every obstructed metal.
def write_gds(path, lef_path, move_pin=None, drop_label=None, drawn=("M1", "M2", "M9")):
    import klayout.db as db

    lef = handoff_compare.read_lef(lef_path)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(lef["name"])
    scale = 1 / (layout.dbu * 1000)

    def box(rect, shift=0):
        return db.Box(round((rect[0] + shift) * scale), round(rect[1] * scale),
                      round((rect[2] + shift) * scale), round(rect[3] * scale))

    width, height = lef["size"]
    top.shapes(layout.layer(235, 0)).insert(box((0, 0, width, height)))
    for metal in drawn:
        top.shapes(layout.layer(METALS[metal], 0)).insert(box((100, 100, 300, 300)))
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            shift = 48 if name == move_pin else 0
            top.shapes(layout.layer(METALS[layer], 251)).insert(box(rect, shift))
            if name != drop_label:
                x, y = (rect[0] + rect[2]) / 2 + shift, (rect[1] + rect[3]) / 2
                top.shapes(layout.layer(METALS[layer], 2)).insert(db.Text(name, round(x * scale), round(y * scale)))
    layout.write(str(path))


@pytest.fixture
def layer_map(tmp_path):
    path = tmp_path / "map.lyt"
    path.write_text(f"<technology><layer-map>{LAYER_MAP}</layer-map></technology>\n")
    return path


def test_lef_and_gds_of_the_same_block_agree(tmp_path, layer_map):
    write_gds(tmp_path / "blk.gds", CASES / "blk.lef")
    result = run(COMPARE, "--report", tmp_path / "layout.rpt", "layout", "--lef", CASES / "blk.lef",
                 "--gds", tmp_path / "blk.gds", "--layer-map", layer_map)
    assert result.returncode == 0, result.stdout
    assert "handoff layout PASS" in result.stdout
    assert re.search(r"metals obstructed / drawn\s+M1 M2 M9\s+M1 M2 M9\s+ok", result.stdout)
    assert re.search(r"signal pins, south edge, M5\s+3", result.stdout)


@pytest.mark.parametrize("change, message", [
    ({"move_pin": "a[1]"}, "GDS pin shape on M5"),
    ({"drop_label": "y[0]"}, "pin y[0] has no label in the GDS"),
    ({"drawn": ("M1", "M2", "M4", "M9")}, "obstructions on"),
])
def test_layout_mismatch_fails(tmp_path, layer_map, change, message):
    write_gds(tmp_path / "blk.gds", CASES / "blk.lef", **change)
    result = run(COMPARE, "--report", tmp_path / "layout.rpt", "layout", "--lef", CASES / "blk.lef",
                 "--gds", tmp_path / "blk.gds", "--layer-map", layer_map)
    assert result.returncode == 1
    assert message in result.stdout
    assert "handoff layout FAIL" in (tmp_path / "layout.rpt").read_text()


def test_layout_without_a_gds_fails(tmp_path, layer_map):
    result = run(COMPARE, "--report", tmp_path / "layout.rpt", "layout", "--lef", CASES / "blk.lef",
                 "--gds", tmp_path / "missing.gds", "--layer-map", layer_map)
    assert result.returncode == 1
    assert "no GDS" in result.stdout


def test_lef_reader_fails_on_a_statement_it_does_not_know(tmp_path):
    text = (CASES / "blk.lef").read_text().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  DENSITY M1 ;")
    (tmp_path / "blk.lef").write_text(text)
    with pytest.raises(handoff_compare.Mismatch, match="cannot read: DENSITY M1"):
        handoff_compare.read_lef(tmp_path / "blk.lef")


# TIMING
def compare_figures(tmp_path, netlist, model):
    return run(COMPARE, "--report", tmp_path / "timing.rpt", "timing", "--pair", "ss", netlist, model)


def test_model_and_netlist_within_tolerance_pass(tmp_path):
    result = compare_figures(tmp_path, CASES / "netlist.figures", CASES / "model.figures")
    assert result.returncode == 0, result.stdout
    assert re.search(r"ss\s+y\s+clock to output, max\s+2\s+359.70\s+360.00\s+0.30\s+ok", result.stdout)


@pytest.mark.parametrize("old, new, message", [
    ("port y[1] output clk 1000.00 641.30", "port y[1] output clk 1000.00 633.30", "y[1] clock to output, max"),
    ("port a[1] input clk 1000.00 1038.50 -161.40\n", "", "port a[1] is timed on one side only"),
    ("port a[0] input clk 1000.00 1039.60 -160.10", "port a[0] input clk 1000.00 1039.60 INF",
     "a[0] hold is unconstrained on one side only"),
    ("worst hold -161.50", "worst hold -161.50 ps", "cannot read: worst hold"),
])
def test_model_mismatch_fails(tmp_path, old, new, message):
    text = (CASES / "model.figures").read_text()
    assert old in text
    (tmp_path / "model.figures").write_text(text.replace(old, new))
    result = compare_figures(tmp_path, CASES / "netlist.figures", tmp_path / "model.figures")
    assert result.returncode == 1
    assert message in result.stdout
    assert result.stdout.rstrip().endswith("handoff timing FAIL")


# A hold time 6 ps higher in the model than in the netlist on a[0].
def allowance_case(tmp_path, hold, bound):
    text = (CASES / "model.figures").read_text()
    old = "port a[0] input clk 1000.00 1039.60 -160.10"
    assert old in text
    (tmp_path / "model.figures").write_text(text.replace(old, f"port a[0] input clk 1000.00 1039.60 {-hold:.2f}"))
    (tmp_path / "allowances.txt").write_text(f"# joint inputs\nss a hold {bound}\n")
    return run(COMPARE, "--report", tmp_path / "timing.rpt", "timing", "--pair", "ss", CASES / "netlist.figures",
               tmp_path / "model.figures", "--allow", tmp_path / "allowances.txt")


def test_listed_pessimistic_difference_is_allowed(tmp_path):
    result = allowance_case(tmp_path, 166.10, 8)
    assert result.returncode == 0, result.stdout
    assert re.search(r"ss\s+a\s+hold\s+2 .* allowed", result.stdout)
    assert "allowed: ss a hold up to 8 ps" in result.stdout


@pytest.mark.parametrize("hold, bound", [(170.10, 8), (150.10, 8)])
def test_difference_beyond_the_bound_or_optimistic_fails(tmp_path, hold, bound):
    result = allowance_case(tmp_path, hold, bound)
    assert result.returncode == 1
    assert "a[0] hold" in result.stdout


def test_allowance_line_that_cannot_be_read_fails(tmp_path):
    result = allowance_case(tmp_path, 166.10, "eight")
    assert result.returncode == 1
    assert "cannot read: ss a hold eight" in result.stdout


def test_missing_figures_fail(tmp_path):
    result = compare_figures(tmp_path, CASES / "netlist.figures", tmp_path / "model.figures")
    assert result.returncode == 1
    assert "no figures" in result.stdout


# STAND-ALONE SDC
def write_sdc(tmp_path, variant, corner="ss", sdc=CASES / "blk.func.sdc"):
    out = tmp_path / f"blk.{variant}.sdc"
    environment = dict(os.environ, HANDOFF_VARIANT=variant, HANDOFF_SDC=str(sdc),
                       HANDOFF_DESIGN="blk", HANDOFF_CORNER=corner, HANDOFF_OUT=str(out),
                       HANDOFF_REFERENCES=f"ss {CASES / 'blk.ss.references'} ff {CASES / 'blk.ff.references'}")
    result = subprocess.run(["tclsh", "flow/handoff/write_sdc.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    return result, out


def test_budgets_are_resolved_against_the_corner_references(tmp_path):
    result, out = write_sdc(tmp_path, "standalone")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.startswith("# Written by flow/handoff/write_sdc.tcl")
    assert "# clk: mean arrival 200.00 ps at SS, 100.00 ps at FF." in text
    assert "set_input_delay -clock clk -max 860 [get_ports {a[0] a[1]}]" in text
    assert "set_input_delay -clock clk -min 205 [get_ports {a[0] a[1]}]" in text
    assert "set_output_delay -clock clk -max 190 [get_ports y*]" in text
    assert "set_output_delay -clock clk -min -190 [get_ports y*]" in text
    assert "set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]" in text
    assert "source" not in text and "at_mean_arrival" not in text and "reference_pin" not in text


def test_measuring_sdc_has_no_budgets_drive_or_port_exceptions(tmp_path):
    result, out = write_sdc(tmp_path, "measure")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "set_input_delay 0 -clock clk [get_ports {a[0] a[1]}]" in text
    assert "set_driving_cell" not in text and "set_clock_uncertainty" not in text
    assert "set_max_delay" not in text
    assert "set_timing_derate -late -cell_delay 1.05" in text


def test_sdc_without_references_for_the_corner_fails(tmp_path):
    result, _ = write_sdc(tmp_path, "standalone", corner="tt")
    assert result.returncode != 0
    assert "no references for the corner tt" in result.stderr


def test_sdc_command_without_a_stand_alone_form_fails(tmp_path):
    bad = tmp_path / "blk.func.sdc"
    bad.write_text((CASES / "blk.func.sdc").read_text()
                   + "set_input_delay [mean_clock_arrival clk] -clock clk [get_ports rst_n]\n")
    result, _ = write_sdc(tmp_path, "standalone", sdc=bad)
    assert result.returncode != 0
    assert "mean_clock_arrival has no stand-alone form" in result.stderr


# PIN TABLE AND WRAPPER
# The block's tracks and its netlist's header, written here.
TRACKS = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 112 STEP 48 LAYER M5 ;
TRACKS X 45 DO 300 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 112 STEP 48 LAYER M4 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
"""
HEADER = """module blk (clk,
    rst_n,
    a,
    y);
 input clk;
 input rst_n;
 input [1:0] a;
 output [1:0] y;

 wire _0_;
endmodule
"""


@pytest.fixture
def tracks(tmp_path):
    path = tmp_path / "blk.def"
    path.write_text(TRACKS)
    return path


def test_pin_table_groups_pins_by_edge_layer_and_track(tmp_path, tracks):
    out = tmp_path / "pins.rst"
    result = run(ROOT / "scripts" / "handoff_pin_table.py", "--lef", CASES / "blk.lef", "--def", tracks,
                 "--out", out)
    assert result.returncode == 0, result.stderr
    rows = out.read_text()
    assert rows.startswith(".. Generated by scripts/handoff_pin_table.py")
    assert "``a[0:1]``\n     - south\n     - M5\n     - 2\n     - 25 to 27\n     - 1.212 to 1.308" in rows
    assert "``y[0:1]``\n     - east\n     - M4\n     - 2\n     - 100 to 102\n     - 4.812 to 4.908" in rows


def test_pin_off_its_track_fails(tmp_path, tracks):
    lef = (CASES / "blk.lef").read_text().replace("RECT  1.2 0 1.224 0.3", "RECT  1.21 0 1.234 0.3")
    (tmp_path / "blk.lef").write_text(lef)
    result = run(ROOT / "scripts" / "handoff_pin_table.py", "--lef", tmp_path / "blk.lef", "--def", tracks,
                 "--out", tmp_path / "pins.rst")
    assert result.returncode != 0
    assert "pin a[0] at 1.222 um is on no M5 track" in result.stderr


def test_wrapper_keeps_the_block_ports(tmp_path):
    netlist = tmp_path / "blk.v"
    netlist.write_text(HEADER)
    out = tmp_path / "wrapper.v"
    result = run(ROOT / "scripts" / "handoff_wrapper.py", "--netlist", netlist, "--top", "blk",
                 "--wrapper", "blk_model", "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "module blk_model (clk, rst_n, a, y);" in text
    assert "  input [1:0] a;" in text and "  output [1:0] y;" in text
    assert "    .a(a),\n    .y(y));" in text


def test_wrapper_fails_when_a_port_is_not_declared(tmp_path):
    netlist = tmp_path / "blk.v"
    netlist.write_text(HEADER.replace(" output [1:0] y;\n", ""))
    result = run(ROOT / "scripts" / "handoff_wrapper.py", "--netlist", netlist, "--top", "blk",
                 "--wrapper", "blk_model", "--out", tmp_path / "wrapper.v")
    assert result.returncode != 0
    assert "blk declares 3 ports and lists 4" in result.stderr
