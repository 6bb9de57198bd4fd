"""scripts/power_units.py on a small written netlist and power table: units
found through the nearest register, and tables it cannot read."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_units.py"

NETLIST = """module dfb (clk, a, y);
 input clk;
 input a;
 output y;
 sky130_fd_sc_hd__dfxtp_1 \\u_solver.r$_DFF_P_  (.CLK(clk_net), .D(n1), .Q(n2));
 sky130_fd_sc_hd__nand2_1 _10_ (.A(a), .B(n2), .Y(n1));
 sky130_fd_sc_hd__buf_2 place5 (.A(n2), .X(n3));
 sky130_fd_sc_hd__dfxtp_1 \\u_cov_est.s$_DFF_P_  (.CLK(clk_net), .D(n3), .Q(y));
 sky130_fd_sc_hd__clkbuf_16 clk_tap_1 (.A(clk), .X(clk_net));
 sky130_fd_sc_hd__clkbuf_16 ring_clk_trunk (.A(ring_clk), .X(ring_net));
 sky130_fd_sc_hd__dfxtp_1 \\u_cfg_xfer.r$_DFF_P_  (.CLK(ring_net), .D(a), .Q());
endmodule
"""

FIGURES = {"figures": {"power_mw": 10.0, "macro_power_mw": 6.0, "clock_power_mw": 2.0,
                       "sequential_power_mw": 1.0, "combinational_power_mw": 1.0}}

ROWS = [
    ("u_solver.r$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", 1e-3),
    ("_10_", "sky130_fd_sc_hd__nand2_1", 2e-3),
    ("place5", "sky130_fd_sc_hd__buf_2", 4e-3),
    ("u_cov_est.s$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", 8e-3),
    ("clk_tap_1", "sky130_fd_sc_hd__clkbuf_16", 16e-3),
    ("ring_clk_trunk", "sky130_fd_sc_hd__clkbuf_16", 32e-3),
    ("u_cfg_xfer.r$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", 0.0),
    ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1", 0.0),
    ("cov0.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 1.0),
]


def write_case(folder, rows):
    (folder / "dfb.v").write_text(NETLIST)
    (folder / "report.json").write_text(json.dumps(FIGURES))
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t0\t0\t0\t{total}" for name, cell, total in rows]
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), str(folder / "report.json"),
                           str(folder / "dfb.v")], capture_output=True, text=True)


def test_units_through_nearest_register(tmp_path):
    write_case(tmp_path, ROWS)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = {line.split("|")[1].strip(): line.split("|")[2:4] for line in result.stdout.splitlines()
            if line.startswith("| ")}
    assert rows["clock network"][0].strip() == "2.0"
    assert [field.strip() for field in rows["u_solver"]] == ["3", "7.00"]
    assert [field.strip() for field in rows["u_cov_est"]] == ["1", "8.00"]
    # ring_clk's trunk driver is a clock tree cell, not its register's unit
    assert [field.strip() for field in rows["clock tree"]] == ["2", "48.00"]
    assert "cov0" not in rows


def test_instance_missing_from_netlist_fails(tmp_path):
    write_case(tmp_path, ROWS + [("hold7", "sky130_fd_sc_hd__dlygate4sd3_1", 1e-3)])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "not in the netlist" in result.stderr


def test_unparsed_line_fails(tmp_path):
    write_case(tmp_path, ROWS)
    with open(tmp_path / "instances.tsv", "a") as handle:
        handle.write("broken line\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
