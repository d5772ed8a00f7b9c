"""Own checks' parsers, each on a good input and on a bad one that must fail."""
import importlib.util
import sys
from pathlib import Path

import numpy as np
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


# IR ESTIMATE
def tile_lef(path):
    rects = {"VDD": [], "VSS": []}
    for k in range(12):
        rects["VDD"].append(f"        RECT 1.08 {1.833 + 5.4 * k:.3f} 126.36 {2.121 + 5.4 * k:.3f} ;")
        rects["VSS"].append(f"        RECT 1.08 {2.217 + 5.4 * k:.3f} 126.36 {2.505 + 5.4 * k:.3f} ;")
    pins = "".join(f"  PIN {net}\n    PORT\n      LAYER M6 ;\n" + "\n".join(lines) + f"\n    END\n  END {net}\n"
                   for net, lines in rects.items())
    path.write_text(f"MACRO kkr_tile\n  CLASS BLOCK ;\n  SIZE 127.44 BY 63.72 ;\n{pins}END kkr_tile\n")
    return path


def small_lane(ir_estimate):
    settings = ir_estimate.read_tcl_settings(ROOT / "flow" / "lane" / "settings.tcl")
    settings.update({"die_width": 300.0, "tile_count": 2.0, "m9_strap_pairs": 2.0})
    landings = ir_estimate.read_tcl_settings(ROOT / "flow" / "lane" / "m7_landings.tcl")
    return settings, landings


def estimate(ir_estimate, tmp_path, rail, model, cells=None):
    settings, landings = small_lane(ir_estimate)
    tile = ir_estimate.read_tile_lef(tile_lef(tmp_path / "tile.lef"), "kkr_tile")
    mesh, fixed, sinks, tile_nodes, rail_nodes, detail = ir_estimate.build(
        rail, settings, landings, tile, 26.875, 5.0, 0.7, model, cells)
    drop = ir_estimate.solve(len(mesh.index), mesh.edges, fixed, sinks)
    return drop, sinks, tile_nodes, rail_nodes, detail


def test_estimate_counts_the_cuts_of_the_built_arrays():
    ir_estimate = load("ir_estimate")
    assert ir_estimate.cuts("V6", 0.288, 0.544, 0.078) == 28
    assert ir_estimate.cuts("V7", 0.544, 1.9, 0.078) == 168
    assert ir_estimate.cuts("V8", 1.9, 1.9, 0.114) == 272


def test_estimate_draws_a_tile_at_its_terminal_as_signoff_does(tmp_path):
    ir_estimate = load("ir_estimate")
    centre, sinks, tile_nodes, _, detail = estimate(ir_estimate, tmp_path, "VDD", "centre")
    assert detail["landings_per_tile"] == 144
    assert all(len(nodes) == 1 for nodes in tile_nodes)
    assert sinks[tile_nodes[0][0]] == pytest.approx(26.875e-3 / 0.7)
    spread, _, spread_nodes, _, _ = estimate(ir_estimate, tmp_path, "VDD", "landings")
    assert all(len(nodes) == 144 for nodes in spread_nodes)
    worst_centre = max(centre[nodes[0]] for nodes in tile_nodes)
    worst_spread = max(spread[node] for nodes in spread_nodes for node in nodes)
    assert worst_centre > 2 * worst_spread


def test_estimate_puts_the_top_cells_on_their_rails(tmp_path):
    ir_estimate = load("ir_estimate")
    cells = np.array([[150.0, 147.285, 1.0]])
    drop, sinks, _, rail_nodes, _ = estimate(ir_estimate, tmp_path, "VSS", "centre", cells)
    loaded = [node for node in rail_nodes if sinks.get(node, 0) > 0]
    assert len(loaded) == 1
    assert drop[loaded[0]] == max(drop[node] for node in rail_nodes)


def test_estimate_fails_on_a_power_map_line_it_cannot_read(tmp_path):
    ir_estimate = load("ir_estimate")
    path = tmp_path / "power.csv"
    path.write_text("x_um,y_um,mw\n1.0,2.0,0.5\n1.0;2.0;0.5\n")
    with pytest.raises(ir_estimate.InputError, match=":3: cannot read"):
        ir_estimate.read_power_map(path)
    with pytest.raises(ir_estimate.InputError, match="no file"):
        ir_estimate.read_power_map(tmp_path / "missing.csv")


def test_estimate_fails_on_an_unknown_setting(monkeypatch, capsys):
    ir_estimate = load("ir_estimate")
    monkeypatch.setattr(sys, "argv", ["ir_estimate.py", "--tile-lef", "none.lef", "--set", "m10_strap_pitch=3"])
    with pytest.raises(SystemExit, match="no setting m10_strap_pitch"):
        ir_estimate.main()


# IR BREAKDOWN
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                  "Node1 Y location,Current\n")


def test_breakdown_reads_a_current_file(tmp_path):
    ir_breakdown = load("ir_breakdown")
    path = tmp_path / "VDD.current.csv"
    path.write_text(CURRENT_HEADER + "M1,1.0980,1.3500,M1,1.3140,1.3500,6.202e-10\n"
                    "M8,17.9380,2.1750,M9,17.9380,2.1750,4.723e-07\n")
    layers, points, amps = ir_breakdown.read_currents(path)
    assert layers.tolist() == [[1, 1], [8, 9]]
    assert points[0].tolist() == [1098, 1350, 1314, 1350]
    assert amps[1] == pytest.approx(4.723e-07)


def test_breakdown_fails_on_a_current_line_it_cannot_read(tmp_path):
    ir_breakdown = load("ir_breakdown")
    path = tmp_path / "VDD.current.csv"
    path.write_text(CURRENT_HEADER + "M1,1.0980,1.3500,M1,1.3140,1.3500,6.202e-10\nM1,1.0980,1.3500,M1\n")
    with pytest.raises(ir_breakdown.InputError, match=":3: cannot read"):
        ir_breakdown.read_currents(path)
    with pytest.raises(ir_breakdown.InputError, match="no file"):
        ir_breakdown.read_currents(tmp_path / "VSS.current.csv")


def test_breakdown_reads_the_signoff_ir_script(tmp_path):
    ir_breakdown = load("ir_breakdown")
    path = tmp_path / "VDD.tcl"
    path.write_text('set ::so::net "VDD"\nset ::so::volts "0.7"\n'
                    'set ::so::watts [list "u_a\\$_DFF_P_" "1e-6" "u_tile0" "0.02"]\n'
                    'set ::so::ohms [list "M1" "1.268" "V1" "17.2"]\n'
                    'set ::so::sources [list [list "M9" [list "17900" "18050" "19800" "19950"]]]\n')
    script = ir_breakdown.read_ir_script(path)
    assert script["watts"] == {"u_a$_DFF_P_": 1e-6, "u_tile0": 0.02}
    assert script["ohms"]["V1"] == 17.2
    assert script["sources"] == [("M9", 17900, 18050, 19800, 19950)]
    path.write_text(path.read_text().replace("set ::so::sources", "set ::so::feeds"))
    with pytest.raises(ir_breakdown.InputError, match="no ::so::sources"):
        ir_breakdown.read_ir_script(path)


def test_breakdown_counts_the_kits_long_cuts():
    ir_breakdown = load("ir_breakdown")
    classes = {"V5": {(24, 32): 1, (24, 288): 8}}
    text = ("    - via5_6_90_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  "
            "+ CUTSPACING 34 34  + ENCLOSURE 0 0 0 0  + ROWCOL 1 2  ;\n")
    name, via = ir_breakdown.read_via(text, 1.0, classes)
    assert name == "via5_6_90_288_1_2_58_322"
    assert via["cut"] == "V5" and via["cuts"] == 16


def test_breakdown_traces_a_drop_back_to_its_source():
    ir_breakdown = load("ir_breakdown")
    # from the source at M9 (0, 0) to node B at M8 (1000, 0) over M9 and a via or over a via alone,
    # 2 ohm either way, then 2 ohm of M8 to the sink of 1 A at (2000, 0)
    layers = np.array([[9, 9], [9, 8], [9, 8], [8, 8]])
    points = np.array([[0, 0, 1000, 0], [1000, 0, 1000, 0], [0, 0, 1000, 0], [1000, 0, 2000, 0]])
    network = ir_breakdown.Network(layers, points, np.zeros(4))
    graph = ir_breakdown.Graph(network, np.array([1.0, 1.0, 0.5, 0.5]))
    source = network.node_of(9, 0, 0)
    sink = network.node_of(8, 2000, 0)
    sinks = np.zeros(network.size)
    sinks[sink] = 1.0
    drop = ir_breakdown.solve(graph, np.array([source]), sinks)
    assert drop[sink] == pytest.approx(3.0)
    classes = ir_breakdown.edge_classes(network, {})
    by_class, delivered = ir_breakdown.trace(graph, drop, classes, [(sink, 1.0)])
    assert by_class == pytest.approx({"M8": 2.0, "V8": 0.75, "M9": 0.25})
    assert delivered == pytest.approx({graph.group[source]: 1.0})


def test_breakdown_sorts_the_tops_power():
    ir_breakdown = load("ir_breakdown")
    clock = {"clkbuf_1_0_0_clk"}
    assert ir_breakdown.kind_of("clkbuf_1_0_0_clk", "BUFx12f", clock) == "clock tree"
    assert ir_breakdown.kind_of("u_a.q_reg", "SDFHx1", clock) == "registers"
    assert ir_breakdown.kind_of("hold12", "HB1xp67", clock) == "hold cells (HB)"
    assert ir_breakdown.kind_of("rebuffer3", "BUFx2", clock) == "repeaters and port buffers"
    assert ir_breakdown.kind_of("TAP_1", "TAPCELL", clock) == "taps, fill and other"
    assert ir_breakdown.kind_of("u_a._12_", "NAND2x1", clock) == "combinational"


def test_breakdown_fails_on_a_power_line_it_cannot_read(tmp_path):
    ir_breakdown = load("ir_breakdown")
    path = tmp_path / "instances.tsv"
    path.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tBUFx2\t1e-6\t1e-6\tx\t2e-6\n")
    with pytest.raises(ir_breakdown.InputError, match=":2: cannot read"):
        ir_breakdown.power_table(path, {}, set())


def test_breakdown_judges_the_drop_with_tiles_at_their_landings():
    ir_breakdown = load("ir_breakdown")
    results = {"VDD": {"spread": {"tile_worst_mv": 5.21, "cell_worst_mv": 10.12}},
               "VSS": {"spread": {"tile_worst_mv": 4.96, "cell_worst_mv": 9.65}}}
    lines, failed = ir_breakdown.landing_verdicts(results, 0.7, 2.0)
    assert not failed and lines[0].startswith("tiles at their landings PASS: VDD 1.45 %")
    lines, failed = ir_breakdown.landing_verdicts(results, 0.7, 1.4)
    assert failed and lines[0].startswith("tiles at their landings FAIL: VDD")
    with pytest.raises(ir_breakdown.InputError, match="no drop at the landings for VSS"):
        ir_breakdown.landing_verdicts({"VDD": results["VDD"]}, 0.7, 2.0)


SPEF_NETS = """*SPEF "IEEE 1481-1998"
*C_UNIT 1 PF
*R_UNIT 1 OHM

*D_NET *1 0.004
*CONN
*P out O
*I *10:Y O *D INVx1_ASAP7_75t_R
*CAP
1 out 0.0004
2 *1:2 0.0006
3 out *2:3 0.0016
4 *3:4 *1:2 0.0014
*RES
1 *10:Y *1:2 17.2
2 *1:2 out 179.7
*END

*D_NET *2 0.002
*CONN
*P next O
*CAP
1 *2:3 0.0004
2 *2:3 out 0.0016
*RES
1 *2:3 next 20.0
*END
"""


def test_spef_ground_moves_each_coupling_capacitor_to_its_own_net():
    spef_ground = load("spef_ground")
    counts = {}
    lines = list(spef_ground.ground(SPEF_NETS.splitlines(keepends=True), counts))
    text = "".join(lines)
    assert "3 out 0.0016\n" in text
    assert "4 *1:2 0.0014\n" in text
    assert "2 *2:3 0.0016\n" in text
    assert counts == {"nets": 2, "grounded": 3}
    assert text.count("\n") == SPEF_NETS.count("\n")


def test_spef_ground_fails_on_a_capacitor_of_two_other_nets():
    spef_ground = load("spef_ground")
    bad = SPEF_NETS.replace("3 out *2:3 0.0016", "3 *4:1 *2:3 0.0016")
    with pytest.raises(spef_ground.SpefError, match="neither node"):
        list(spef_ground.ground(bad.splitlines(keepends=True), {}))


def test_spef_ground_fails_on_a_net_without_end():
    spef_ground = load("spef_ground")
    bad = SPEF_NETS.replace("*END\n\n*D_NET *2", "\n*D_NET *2", 1)
    with pytest.raises(spef_ground.SpefError, match="has no \\*END"):
        list(spef_ground.ground(bad.splitlines(keepends=True), {}))


# POWER BREAKDOWN
def instance_table(path, rows):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for instance, cell, internal, switching, leakage in rows:
        lines.append(f"{instance}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_power_breakdown_groups_cells_and_counts_blocks(tmp_path):
    breakdown = load("power_breakdown")
    tile = instance_table(tmp_path / "tile.tsv", [
        ("clkbuf_leaf_3_clk", "BUFx4_ASAP7_75t_R", 1e-4, 2e-4, 0.0),
        ("u_window.u_icg", "ICGx1_ASAP7_75t_R", 1e-4, 0.0, 0.0),
        ("hold12", "HB1xp67_ASAP7_75t_R", 1e-5, 1e-5, 0.0),
        ("rebuffer7", "BUFx2_ASAP7_75t_R", 2e-5, 2e-5, 0.0),
        ("u_pass_through.frm_stage_west[3]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 3e-5, 1e-5, 0.0),
        ("g_fir[1].u_hilbert.t0_q[2]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 4e-5, 1e-5, 1e-6),
        ("g_fir[1].u_hilbert._123_", "XOR2x2_ASAP7_75t_L", 0.0, 5e-5, 0.0),
        ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ])
    lane = instance_table(tmp_path / "lane.tsv", [
        ("u_tile0", "kkr_tile", 0.0, 0.0, 0.0),
        ("u_tile1", "kkr_tile", 0.0, 0.0, 0.0),
        ("u_decimator._5_", "NAND2xp5_ASAP7_75t_R", 1e-4, 0.0, 0.0),
    ])
    result = breakdown.summarize(lane, {"kkr_tile": tile})
    tile_groups = result["blocks"]["kkr_tile"]["groups_mw"]
    assert tile_groups["clock network"] == pytest.approx(0.4)
    assert tile_groups["hold cells"] == pytest.approx(0.02)
    assert tile_groups["repeaters and buffers"] == pytest.approx(0.04)
    assert tile_groups["pass-through"] == pytest.approx(0.04)
    assert tile_groups["flop internal"] == pytest.approx(0.04)
    assert tile_groups["datapath logic"] == pytest.approx(0.061)
    assert result["own_mw"] == pytest.approx(0.1)
    assert result["total_mw"] == pytest.approx(0.1 + 2 * 0.601)
    assert result["blocks"]["kkr_tile"]["instances"] == 2
    assert breakdown.summarize(tile, {})["units_mw"]["g_fir"] == pytest.approx(0.101)


def test_power_breakdown_fails_on_a_block_without_power(tmp_path):
    breakdown = load("power_breakdown")
    lane = instance_table(tmp_path / "lane.tsv", [("u_tile0", "kkr_tile", 0.0, 0.0, 0.0)])
    with pytest.raises(SystemExit, match="no power here"):
        breakdown.summarize(lane, {})


def test_power_breakdown_fails_on_a_line_it_cannot_read(tmp_path):
    breakdown = load("power_breakdown")
    path = instance_table(tmp_path / "tile.tsv", [("hold1", "HB1xp67_ASAP7_75t_R", 1e-5, 0.0, 0.0)])
    path.write_text(path.read_text() + "broken line\n")
    with pytest.raises(SystemExit, match="cannot read"):
        breakdown.summarize(path, {})


# POWER BOUND
def power_run(path, power_mw):
    path.mkdir()
    (path / "report.json").write_text(f'{{"figures": {{"power_mw": {power_mw}}}}}')
    return str(path)


def test_power_bound_passes_when_the_virus_is_highest(tmp_path, capsys):
    bound = load("power_bound")
    virus = power_run(tmp_path / "virus", 28.0)
    assert bound.main(["--virus", virus, power_run(tmp_path / "typical", 27.2)]) == 0
    assert "power bound PASS" in capsys.readouterr().out


def test_power_bound_fails_when_a_workload_draws_more(tmp_path, capsys):
    bound = load("power_bound")
    virus = power_run(tmp_path / "virus", 26.9)
    assert bound.main(["--virus", virus, power_run(tmp_path / "typical", 27.2)]) == 1
    assert "typical above the virus" in capsys.readouterr().out


def test_power_bound_fails_on_a_run_without_power(tmp_path):
    bound = load("power_bound")
    virus = power_run(tmp_path / "virus", 26.9)
    (tmp_path / "empty").mkdir()
    with pytest.raises(SystemExit, match="no report.json"):
        bound.main(["--virus", virus, str(tmp_path / "empty")])


# SPARE REACH
SPARE_CASE = ROOT / "tests" / "cases" / "spares" / "two_clusters.def"
SPARE_KINDS = ",".join(f"{kind}_ASAP7_75t_R" for kind in
                       "INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO21x1 OA21x2 AO22x1 "
                       "XOR2x1 XNOR2x1 TIEHIx1 TIELOx1".split())


def spare_reach(def_path, reach=25):
    import os
    import subprocess
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    command = [sys.executable, str(ROOT / "scripts" / "spare_reach.py"), "--def", str(def_path),
               "--lef", str(platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"), "--regions", "core",
               "--reach", str(reach), "--kinds", SPARE_KINDS]
    return subprocess.run(command, capture_output=True, text=True)


def test_spare_reach_passes_two_whole_clusters():
    result = spare_reach(SPARE_CASE)
    assert result.returncode == 0, result.stderr
    assert '"worst_um": 19.05' in result.stdout


def test_spare_reach_fails_beyond_its_reach():
    result = spare_reach(SPARE_CASE, reach=15)
    assert result.returncode == 1
    assert "from a whole cluster" in result.stderr


def test_spare_reach_fails_on_a_missing_kind(tmp_path):
    text = SPARE_CASE.read_text().replace("- spare_c01_XOR2x1_0 XOR2x1_ASAP7_75t_R", "- other_cell XOR2x1_ASAP7_75t_R")
    path = tmp_path / "missing.def"
    path.write_text(text)
    result = spare_reach(path)
    assert result.returncode == 1
    assert "cluster c01 lacks XOR2x1_ASAP7_75t_R" in result.stderr


def test_spare_reach_fails_on_a_used_spare(tmp_path):
    text = SPARE_CASE.read_text().replace("( spare_c00_NOR2x1_1 B )", "( spare_c00_NOR2x1_1 B ) ( spare_c00_XOR2x1_0 Y )")
    path = tmp_path / "used.def"
    path.write_text(text)
    result = spare_reach(path)
    assert result.returncode == 1
    assert "spare_c00_XOR2x1_0/Y drives spare_c00_tie_lo" in result.stderr


def test_spare_reach_fails_on_an_unparsed_component(tmp_path):
    text = SPARE_CASE.read_text().replace("- spare_c00_tie TIELOx1_ASAP7_75t_R + PLACED", "- spare_c00_tie TIELOx1_ASAP7_75t_R + UNPLACED")
    path = tmp_path / "unparsed.def"
    path.write_text(text)
    result = spare_reach(path)
    assert result.returncode == 1
    assert "unparsed component" in result.stderr


# CLOCK POWER
def power_groups(sequential, clock, data_switching=0.0):
    groups = {"Sequential": (sequential, data_switching, 2e-6), "Combinational": (0.0, 0.0, 5e-6),
              "Clock": (clock[0], clock[1], 1e-6), "Macro": (0.0, 0.0, 0.0), "Pad": (0.0, 0.0, 0.0)}
    totals = [sum(values[column] for values in groups.values()) for column in range(3)]
    lines = ["Group                    Internal    Switching      Leakage        Total",
             "                            Power        Power        Power        Power (Watts)",
             "-" * 72]
    for name, (internal, switching, leakage) in list(groups.items()) + [("Total", totals)]:
        if name == "Total":
            lines.append("-" * 72)
        lines.append(f"{name:<20} {internal:e} {switching:e} {leakage:e} {internal + switching + leakage:e}  50.0%")
    lines.append("                            75.9%        24.0%         0.1%")
    return lines


def power_instances(section, rows):
    lines = [f"== {section}", "     Internal    Switching      Leakage        Total",
             "        Power        Power        Power        Power (Watts)", "-" * 52]
    for name, internal in rows:
        lines.append(f" {internal:e} {0.0:e} {0.0:e} {internal:e} {name}")
    return lines


def clock_power_report(path, design, clocks, blocks=(), pass_through=(), **groups):
    lines = [f"design {design}"] + [f"clock {name} period {period:f}" for name, period in clocks]
    lines += ["parasitics unannotated_drivers 122 with_loads 0",
              f"instances blocks {len(blocks)} pass_through_registers {len(pass_through)}", "== design"]
    lines += power_groups(**groups)
    if blocks:
        lines += power_instances("blocks", [(name, 0.0) for name in blocks])
    if pass_through:
        lines += power_instances("pass_through_registers", pass_through)
    path.write_text("\n".join(lines) + "\n")
    return path


def clock_power_pair(tmp_path):
    tile = clock_power_report(tmp_path / "tile.rpt", "kkr_tile", [("clk", 941.0)],
                              pass_through=[(f"u_pass_through.frm_stage_east\\[{bit}\\]$_DFF_P_", 1.2e-6) for bit in range(4)],
                              sequential=6e-3, clock=(1.6e-3, 2.4e-3))
    lane = clock_power_report(tmp_path / "lane.rpt", "kkr_lane", [("clk", 941.0), ("pclk", 10000.0)],
                              blocks=[f"u_tile{index}" for index in range(8)], sequential=7.6e-3, clock=(2.3e-3, 3.6e-3))
    return tile, lane


def test_clock_power_counts_eight_tiles_and_the_top(tmp_path):
    clock_power = load("clock_power")
    tile, lane = clock_power_pair(tmp_path)
    result = clock_power.summarize(tile, lane, 8)
    parts = result["levels"]["lane"]["parts_mw"]
    assert parts["clock network"]["total"] == pytest.approx(8 * 4.001 + 5.901)
    assert parts["pass-through registers"]["total"] == pytest.approx(8 * 4 * 1.2e-3)
    assert parts["registers"]["total"] == pytest.approx(8 * (6.002 - 4.8e-3) + 7.602)
    assert parts["rest"]["total"] == pytest.approx(9 * 5e-3)
    assert result["levels"]["lane"]["total_mw"]["total"] == pytest.approx(8 * 10.008 + 13.508)
    assert result["clock_periods_ps"] == {"clk": 941.0, "pclk": 10000.0}


def test_clock_power_fails_on_a_report_without_group_lines(tmp_path):
    clock_power = load("clock_power")
    tile, lane = clock_power_pair(tmp_path)
    text = tile.read_text().splitlines()
    tile.write_text("\n".join(line for line in text if not line.startswith(("Sequential", "Clock "))) + "\n")
    with pytest.raises(SystemExit, match="no group line for Sequential, Clock"):
        clock_power.summarize(tile, lane, 8)


def test_clock_power_fails_on_a_line_it_cannot_read(tmp_path):
    clock_power = load("clock_power")
    tile, lane = clock_power_pair(tmp_path)
    lane.write_text(lane.read_text().replace("== blocks", "Warning: 3 pins are not annotated\n== blocks"))
    with pytest.raises(SystemExit, match="cannot read: 'Warning: 3 pins are not annotated'"):
        clock_power.summarize(tile, lane, 8)


def test_clock_power_fails_on_a_missing_report(tmp_path):
    clock_power = load("clock_power")
    tile, _ = clock_power_pair(tmp_path)
    with pytest.raises(SystemExit, match="no report"):
        clock_power.summarize(tile, tmp_path / "absent.rpt", 8)


def test_clock_power_fails_when_data_nets_switch_or_tiles_are_missing(tmp_path):
    clock_power = load("clock_power")
    tile, lane = clock_power_pair(tmp_path)
    with pytest.raises(SystemExit, match="7 tile instances, not 8"):
        clock_power.summarize(tile, clock_power_report(tmp_path / "seven.rpt", "kkr_lane", [("clk", 941.0)],
                                                       blocks=[f"u_tile{index}" for index in range(7)],
                                                       sequential=7.6e-3, clock=(2.3e-3, 3.6e-3)), 8)
    busy = clock_power_report(tmp_path / "busy.rpt", "kkr_tile", [("clk", 941.0)], sequential=6e-3,
                              clock=(1.6e-3, 2.4e-3), data_switching=1e-4)
    with pytest.raises(SystemExit, match="data nets switch"):
        clock_power.summarize(busy, lane, 8)


# ECO PATHS
ECO_REPORT = """corner ss mode func
endpoint spare_s06_SDFHx1_clk_3/D setup_ps 21.5 hold_ps 30.2
through_patch setup_ps 21.5 hold_ps 12.0
endpoints 1
"""


def test_eco_paths_pass_on_positive_slack(tmp_path):
    eco_paths = load("eco_paths")
    path = tmp_path / "func_ss.rpt"
    path.write_text(ECO_REPORT)
    report = eco_paths.read_report(path)
    assert report["through"] == (21.5, 12.0)
    assert report["endpoints"]["spare_s06_SDFHx1_clk_3/D"] == (21.5, 30.2)


def test_eco_paths_fail_on_negative_slack(tmp_path, monkeypatch):
    eco_paths = load("eco_paths")
    path = tmp_path / "func_ff.rpt"
    path.write_text(ECO_REPORT.replace("hold_ps 12.0", "hold_ps -0.4"))
    monkeypatch.setattr(sys, "argv", ["eco_paths.py", f"func_ff={path}"])
    with pytest.raises(SystemExit, match="negative slack in func_ff"):
        eco_paths.main()


def test_eco_paths_fail_on_an_incomplete_report(tmp_path):
    eco_paths = load("eco_paths")
    path = tmp_path / "shift_tt.rpt"
    path.write_text(ECO_REPORT.replace("endpoints 1\n", ""))
    with pytest.raises(SystemExit, match="incomplete"):
        eco_paths.read_report(path)


def test_eco_paths_fail_on_an_unparsed_line(tmp_path):
    eco_paths = load("eco_paths")
    path = tmp_path / "shift_ss.rpt"
    path.write_text(ECO_REPORT + "slack (VIOLATED)\n")
    with pytest.raises(SystemExit, match="unparsed line"):
        eco_paths.read_report(path)
