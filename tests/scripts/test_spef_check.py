"""scripts/spef_check.py on small written SPEF files: a whole net, a net cut
apart, and files it cannot read."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "spef_check.py"

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 u1
*3 u2
*4 u3

"""

WHOLE = """*D_NET *1 0.01
*CONN
*I *2:X O *D buf
*I *3:A I *D buf
*I *4:A I *D buf
*CAP
1 *1:1 0.005
*RES
1 *2:X *1:1 10
2 *1:1 *3:A 10
3 *1:1 *4:A 10
*END

"""

# The driver reaches u2 but not u3, whose pin hangs on a wire of its own
CUT = """*D_NET *1 0.01
*CONN
*I *2:X O *D buf
*I *3:A I *D buf
*I *4:A I *D buf
*CAP
1 *1:1 0.005
2 *1:2 0.005
*RES
1 *2:X *1:1 10
2 *1:1 *3:A 10
3 *1:2 *4:A 10
*END

"""


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def check(tmp_path, text):
    spef = tmp_path / "case.spef"
    spef.write_text(text)
    return run(spef)


def test_whole_net_passes(tmp_path):
    result = check(tmp_path, HEADER + WHOLE)
    assert result.returncode == 0, result.stdout
    assert "SPEF CHECK PASSED" in result.stdout


def test_cut_net_fails_and_is_named(tmp_path):
    result = check(tmp_path, HEADER + CUT)
    assert result.returncode == 1, result.stdout
    assert "n1: 2 pin groups" in result.stdout


def test_file_without_nets_fails(tmp_path):
    assert check(tmp_path, HEADER).returncode == 2


def test_missing_file_fails(tmp_path):
    assert run(tmp_path / "absent.spef").returncode == 2


def test_unparsed_resistor_line_fails(tmp_path):
    assert check(tmp_path, HEADER + WHOLE.replace("2 *1:1 *3:A 10", "2 *1:1")).returncode == 2
