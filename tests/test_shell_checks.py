import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SHELL = ROOT / "scripts" / "check_shell.py"


# SHELL COMPARISON
def run_shell(routed_b="shell_b.json", lpf_b="shell_b.lpf", log_b="shell_b_preplace.txt",
              routed_a="shell_a.json", lpf_a="shell_a.lpf", preplace_b="shell_preplace.py"):
    arguments = [sys.executable, str(SHELL),
                 "--routed-a", str(CASES / routed_a), "--routed-b", str(CASES / routed_b),
                 "--lpf-a", str(CASES / lpf_a), "--lpf-b", str(CASES / lpf_b),
                 "--preplace-a", str(CASES / "shell_preplace.py"), "--preplace-b", str(CASES / preplace_b),
                 "--log-a", str(CASES / "shell_a_preplace.txt"), "--log-b", str(CASES / log_b)]
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "shell_cases.py"), str(tmp_path)], check=True)
    for made in sorted(tmp_path.glob("shell_*.json")):
        assert made.read_text() == (CASES / made.name).read_text(), made.name


def test_same_shell_passes():
    status, output = run_shell()
    assert status == 0, output
    assert "PASS check_shell" in output
    assert "variant clock     g_slot[6].g_link.u_link_io.g_global.u_dcca" in output
    assert "variant pin       link_d_out[6]" in output


def test_moved_pin_fails():
    status, output = run_shell(routed_b="shell_b_pin.json", lpf_b="shell_b_pin.lpf")
    assert status == 1, output
    assert "DIFF    lpf       LOCATE sram_a[1]" in output
    assert "DIFF    pin       sram_a[1]" in output
    assert "LOC E18/F18" in output
    assert "FAIL check_shell" in output


def test_moved_pll_fails():
    status, output = run_shell(routed_b="shell_b_pll.json")
    assert status == 1, output
    assert "DIFF    clock     u_clkrst.u_pll_core" in output
    assert "site X1/Y4/EHXPLL_UL/X2/Y94/EHXPLL_LL" in output


def test_same_shell_covers_both_plls_and_their_pins():
    status, output = run_shell()
    assert status == 0, output
    assert "same    pin       clk_osc_link" in output
    assert "H2 X0/Y47/PIOC LVCMOS25 INPUT" in output
    assert "same    lpf       LOCATE clk_osc_link" in output
    assert "EHXPLLL at X1/Y4/EHXPLL_UL from clk_osc" in output
    assert "EHXPLLL at X2/Y94/EHXPLL_LL from clk_osc_link" in output


def test_pll_on_another_reference_fails():
    status, output = run_shell(routed_b="shell_b_reference.json")
    assert status == 1, output
    assert "DIFF    clock     u_clkrst.u_pll_link" in output
    assert "CLKI clk_osc_link/clk_osc" in output


def test_image_routed_under_another_pin_file_fails():
    status, output = run_shell(routed_b="shell_b_pin.json")
    assert status == 1, output
    assert "B: sram_a[1] at F18, pin file E18" in output


def test_missing_input_fails():
    status, output = run_shell(log_b="shell_missing_preplace.txt")
    assert status == 1, output
    assert "FAIL check_shell: cannot read floorplan log" in output


def copy_case(tmp_path, name, edit):
    target = tmp_path / name
    shutil.copy(CASES / name, target)
    target.write_text(edit(target.read_text()))
    return target


def test_unparsed_pin_file_line_fails(tmp_path):
    lpf = copy_case(tmp_path, "shell_b.lpf", lambda text: text + "BLOCK RESETPATHS;\n")
    status, output = run_shell(lpf_b=lpf)
    assert status == 1, output
    assert "unparsed LPF line: BLOCK RESETPATHS;" in output


def test_unparsed_floorplan_line_fails(tmp_path):
    log = copy_case(tmp_path, "shell_b_preplace.txt", lambda text: text + "preplace: region core is full\n")
    status, output = run_shell(log_b=log)
    assert status == 1, output
    assert "unparsed floorplan line" in output


def test_changed_region_fails(tmp_path):
    script = copy_case(tmp_path, "shell_preplace.py", lambda text: text.replace("(30, 1, 95, 41)", "(30, 1, 95, 44)"))
    status, output = run_shell(preplace_b=script)
    assert status == 1, output
    assert "DIFF    region    core" in output


def test_shell_ram_outside_its_region_fails(tmp_path):
    def move(text):
        design = json.loads(text)
        design["modules"]["top"]["cells"]["u_sched.u_table.mem.0.0"]["attributes"]["NEXTPNR_BEL"] = "X40/Y63/DP16KD"
        return json.dumps(design)
    routed = copy_case(tmp_path, "shell_b.json", move)
    status, output = run_shell(routed_b=routed)
    assert status == 1, output
    assert "u_sched.u_table.mem.0.0" in output and "outside region core" in output



def moved_flop(text):
    design = json.loads(text)
    design["modules"]["top"]["cells"]["u_sram.u_core.word_q[0]"]["attributes"]["NEXTPNR_BEL"] = "X110/Y20/SLICEA.FF0"
    return json.dumps(design)


def test_shell_flop_outside_its_region_fails(tmp_path):
    routed = copy_case(tmp_path, "shell_b.json", moved_flop)
    status, output = run_shell(routed_b=routed)
    assert status == 1, output
    assert "u_sram.u_core.word_q[0]" in output and "outside region core" in output


def test_flop_of_a_free_prefix_may_leave_the_region(tmp_path):
    routed = copy_case(tmp_path, "shell_b.json", moved_flop)
    rule = ("\n\ndef region_of(name):\n"
            "    return None if name.startswith(\"u_sram.u_core.\") else \"core\"\n")
    script = copy_case(tmp_path, "shell_preplace.py", lambda text: text + rule)
    status, output = run_shell(routed_b=routed, preplace_b=script)
    assert status == 0, output


def test_bound_flop_found_in_the_routed_image(tmp_path):
    line = "preplace: u_sram.u_core.word_q[0] at X50/Y20/SLICEA.FF0\n"
    log = copy_case(tmp_path, "shell_b_preplace.txt", lambda text: text + line)
    status, output = run_shell(log_b=log)
    assert "log of B binds X50/Y20/SLICEA.FF0" not in output, output
    moved = copy_case(tmp_path, "shell_b_preplace.txt", lambda text: text + line.replace("X50", "X51"))
    status, output = run_shell(log_b=moved)
    assert status == 1 and "log of B binds X51/Y20/SLICEA.FF0, routed image has X50/Y20/SLICEA.FF0" in output, output


# DOWNLINK OUTPUT TIMING
DL_TIMING = ROOT / "scripts" / "check_dl_timing.py"


def placed_cell(kind, connections, outputs, parameters=None):
    return {"type": kind, "parameters": parameters or {},
            "port_directions": {port: "output" if port in outputs else "input" for port in connections},
            "connections": {port: [net] for port, net in connections.items()}}


def downlink_design(folder, slots=(6, 7), clock_route=(0, 0), data_from_fabric=False, second_clock=False,
                    drop=None, link=False):
    """PLL, global buffer, and per slot two output DDR registers driving the data and clock pads."""
    cells = {
        "u_clkrst.u_pll_link": placed_cell("EHXPLLL", {"CLKI": 1, "CLKOP": 2}, ("CLKOP",)),
        "u_clkrst.u_pll_core": placed_cell("EHXPLLL", {"CLKI": 1, "CLKOP": 4}, ("CLKOP",)),
        "$gbuf$clk_link": placed_cell("DCCA", {"CLKI": 2, "CLKO": 3}, ("CLKO",)),
        "$gbuf$clk_core": placed_cell("DCCA", {"CLKI": 4, "CLKO": 5}, ("CLKO",)),
    }
    wires = {}
    net = 100
    for slot in slots:
        for signal in ("d", "s"):
            pad = "link_%s_out[%d]$tr_io" % (signal, slot)
            register = pad + "$IOL"
            clock = 5 if (second_clock and signal == "s") else 3
            buffer = "$gbuf$clk_core" if clock == 5 else "$gbuf$clk_link"
            if data_from_fabric and signal == "d":
                cells["fabric_d[%d]" % slot] = placed_cell("TRELLIS_FF", {"CLK": clock, "Q": net}, ("Q",))
                cells[pad] = placed_cell("TRELLIS_IO", {"I": net}, ("O",), {"DIR": "OUTPUT"})
                wires[("fabric_d[%d]" % slot, "Q", pad, "I")] = (900, 1200)
            else:
                source = "g_slot[%d].%s.u_hdlc.tx_%s" % (slot, "g_link" if link else "g_downlink", signal)
                cells[source] = placed_cell("TRELLIS_FF", {"CLK": clock, "Q": net + 50}, ("Q",))
                cells[register] = placed_cell("IOLOGIC", {"CLK": clock, "TXDATA0": net + 50, "TXDATA1": net + 50,
                                                          "IOLDO": net}, ("IOLDO",), {"MODE": "IDDRX1_ODDRX1"})
                cells[pad] = placed_cell("TRELLIS_IO", {"IOLDO": net}, ("O",), {"DIR": "OUTPUT"})
                route = clock_route if signal == "s" else (0, 0)
                wires[(buffer, "CLKO", register, "CLK")] = route
                wires[(register, "IOLDO", pad, "IOLDO")] = (100, 100)
            net += 1
    if drop:
        del wires[drop]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    escape = lambda name: name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
    lines = ["(DELAYFILE", "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for (source, source_pin, sink, sink_pin), (low, high) in wires.items():
        lines.append("        (INTERCONNECT %s/%s %s/%s (%d:%d:%d) (%d:%d:%d))" % (
            escape(source), source_pin, escape(sink), sink_pin, low, (low + high) // 2, high,
            low, (low + high) // 2, high))
    lines += ["      )", "    )", "  )", ")"]
    (folder / "routed.sdf").write_text("\n".join(lines) + "\n")
    return folder


def run_dl(folder, *extra):
    result = subprocess.run([sys.executable, str(DL_TIMING), "--routed", str(folder / "routed.json"),
                             "--sdf", str(folder / "routed.sdf")] + list(extra),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_downlink_budget_passes(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "good"))
    assert status == 0, output
    assert "downlink 0 (slot 6): data 0.10 to 0.10 ns, clock 0.10 to 0.10 ns reported, " \
           "setup 38.50 ns, hold 38.50 ns" in output
    assert "PASS check_dl_timing: 2 downlinks, 0 negative" in output


def test_late_forwarded_clock_fails_hold(tmp_path):
    folder = downlink_design(tmp_path / "late", clock_route=(2000, 3000))
    status, output = run_dl(folder, "--modulator-hold-ns", "47")
    assert status == 1, output
    assert "setup 40.50 ns, hold -1.50 ns FAIL" in output
    assert "FAIL check_dl_timing: 2 downlinks, 2 negative" in output


def test_setup_beyond_half_period_fails(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "setup"), "--modulator-setup-ns", "49")
    assert status == 1, output
    assert "setup -0.50 ns" in output


def test_clock_from_another_clock_fails(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "clock", second_clock=True))
    assert status == 1, output
    assert "different clock nets" in output


def test_data_register_in_fabric_fails(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "fabric", data_from_fabric=True))
    assert status == 1, output
    assert "not driven from its I/O cell register" in output


def test_missing_delay_fails(tmp_path):
    drop = ("$gbuf$clk_link", "CLKO", "link_s_out[7]$tr_io$IOL", "CLK")
    status, output = run_dl(downlink_design(tmp_path / "missing", drop=drop))
    assert status == 1, output
    assert "no routed delay $gbuf$clk_link/CLKO -> link_s_out[7]$tr_io$IOL/CLK" in output


def test_wrong_downlink_count_fails(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "one", slots=(6,)))
    assert status == 1, output
    assert "found 1 downlink pad pairs, expected 2" in output


def test_link_slot_is_not_a_downlink(tmp_path):
    status, output = run_dl(downlink_design(tmp_path / "link", link=True))
    assert status == 1, output
    assert "slot 6 is not a downlink: link_d_out[6]$tr_io$IOL is fed from g_slot[6].g_link.u_hdlc.tx_d" in output


def test_free_flip_flop_outside_its_region_is_no_difference(tmp_path):
    def move(text):
        design = json.loads(text)
        design["modules"]["top"]["cells"]["u_sram.u_core.word_q[0]"]["attributes"]["NEXTPNR_BEL"] = "X27/Y20/SLICEA.FF0"
        return json.dumps(design)
    routed = copy_case(tmp_path, "shell_b.json", move)
    status, output = run_shell(routed_b=routed)
    assert status == 1, output
    assert "DIFF    flop      u_sram.u_core.word_q[0]" in output
    free = "preplace: 1 flip-flops left free, their connections name other regions\n" \
           "preplace: free u_sram.u_core.word_q[0] (core, connected to slot0)\n"
    log = copy_case(tmp_path, "shell_b_preplace.txt", lambda text: text + free)
    status, output = run_shell(routed_b=routed, log_b=log)
    assert status == 0, output
    assert "info    floorplan flip-flops left free                             A 0, B 1" in output


def test_flip_flop_of_an_unpaired_control_set_is_free(tmp_path):
    def move(text):
        design = json.loads(text)
        design["modules"]["top"]["cells"]["u_sram.u_core.word_q[0]"]["attributes"]["NEXTPNR_BEL"] = "X27/Y20/SLICEA.FF0"
        return json.dumps(design)
    routed = copy_case(tmp_path, "shell_b.json", move)
    free = "preplace: 1 flip-flops left free, their control sets have few LUT-FF pairs\n" \
           "preplace: free u_sram.u_core.word_q[0] (core, control set of 90 flip-flops with 4 pairs)\n"
    log = copy_case(tmp_path, "shell_b_preplace.txt", lambda text: text + free)
    status, output = run_shell(routed_b=routed, log_b=log)
    assert status == 0, output
    assert "info    floorplan flip-flops left free                             A 0, B 1" in output


def test_bound_flip_flop_near_the_edge_is_listed_only(tmp_path):
    def move(text):
        design = json.loads(text)
        design["modules"]["top"]["cells"]["u_sram.u_core.word_q[0]"]["attributes"]["NEXTPNR_BEL"] = "X29/Y20/SLICEA.FF0"
        return json.dumps(design)
    routed = copy_case(tmp_path, "shell_b.json", move)
    status, output = run_shell(routed_b=routed)
    assert status == 0, output
    assert "edge    flop      u_sram.u_core.word_q[0]" in output


# RECEIVE CELLS
def with_receive_cell(tmp_path, name, bel):
    data = json.loads((CASES / name).read_text())
    data["modules"]["top"]["cells"]["g_slot[2].g_link.u_link_io.g_sample.sample_rise_TRELLIS_FF_Q"] = {
        "attributes": {"NEXTPNR_BEL": bel}, "connections": {}, "parameters": {}, "port_directions": {},
        "type": "TRELLIS_FF"}
    path = tmp_path / name
    path.write_text(json.dumps(data))
    return path


def test_receive_cells_on_one_bel_pass(tmp_path):
    a = with_receive_cell(tmp_path, "shell_a.json", "X7/Y71/SLICEB.FF0")
    b = with_receive_cell(tmp_path, "shell_b.json", "X7/Y71/SLICEB.FF0")
    status, output = run_shell(routed_a=str(a), routed_b=str(b))
    assert status == 0, output
    assert "same    floorplan receive cells of link 2 placed" in output


def test_moved_receive_cell_fails(tmp_path):
    a = with_receive_cell(tmp_path, "shell_a.json", "X7/Y71/SLICEB.FF0")
    b = with_receive_cell(tmp_path, "shell_b.json", "X7/Y72/SLICEB.FF0")
    status, output = run_shell(routed_a=str(a), routed_b=str(b))
    assert status == 1, output
    assert "DIFF    floorplan receive cells of link 2 placed" in output
    assert "A X7/Y71/SLICEB.FF0, B X7/Y72/SLICEB.FF0" in output
