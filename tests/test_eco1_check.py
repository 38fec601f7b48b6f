"""eco/eco1_check.py: markers of the ECO's rule check that the released
database lacks. Synthetic reports in the format of drt::check_drc."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "eco" / "eco1_check.py"

RELEASED = """violation type: Lef58EolKeepOut
\tsrcs: net:_020887_
\tbbox = (8.1950, 67.8240) - (8.2030, 67.8420) on Layer M2
violation type: Corner Spacing
\tsrcs: net:_003498_ net:_021194_
\tbbox = (11.9700, 68.2430) - (11.9880, 68.2510) on Layer M3
"""

CORNER = """violation type: Corner Spacing
\tsrcs: net:_000028_ net:_020899_
\tbbox = (7.6190, 72.4500) - (7.6220, 72.4680) on Layer M2
"""

ONE_NET = """violation type: Lef58EolKeepOut
\tsrcs: net:eco1_net_7
\tbbox = (9.0000, 71.0000) - (9.0180, 71.0250) on Layer M3
"""


def run(tmp_path, released, eco):
    (tmp_path / "released.rpt").write_text(released)
    (tmp_path / "eco.rpt").write_text(eco)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "released.rpt"), str(tmp_path / "eco.rpt")],
                          capture_output=True, text=True)


def test_released_markers_only_pass(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED)
    assert result.returncode == 0, result.stdout
    assert "0 new between nets, 0 new on one net" in result.stdout


def test_new_corner_fault_fails(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED + CORNER)
    assert result.returncode == 1, result.stdout
    assert "fault: Corner Spacing on M2 at 7.6190 72.4500 7.6220 72.4680 um: _000028_ _020899_" in result.stdout


def test_new_marker_on_one_net_is_listed_not_counted(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED + ONE_NET)
    assert result.returncode == 0, result.stdout
    assert "one net: Lef58EolKeepOut on M3" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED + "violation type: Short\n\tbbox = garbage\n")
    assert result.returncode == 2, result.stdout
    assert "unparsed line" in result.stdout


def test_marker_without_box_fails(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED + "violation type: Short\n\tsrcs: net:a net:b\n")
    assert result.returncode == 2, result.stdout


def test_missing_report_fails(tmp_path):
    (tmp_path / "released.rpt").write_text(RELEASED)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "released.rpt"), str(tmp_path / "none.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 2, result.stdout
