# Period check of the hand-off views, on the cut constraints files in
# tests/cases/views_period. It runs without a routed layout.

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402

CASES = ROOT / "tests" / "cases" / "views_period"


class Collect:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)


def faults(func, shift, views, expected):
    report = Collect()
    check_views.check_periods(report, (CASES / func).read_text(), (CASES / shift).read_text(),
                              (CASES / views).read_text(), expected)
    return report.faults


def test_grade_views_at_the_grade_period_pass():
    assert faults("func_1111.sdc", "shift_10000.sdc", "views_1111.sdc", 1111) == []


def test_base_views_at_the_base_period_pass():
    assert faults("func_1250.sdc", "shift_10000.sdc", "views_default.sdc", 1250) == []


def test_grade_views_written_at_1250_fail():
    found = faults("func_1250.sdc", "shift_10000.sdc", "views_default.sdc", 1111)
    assert len(found) == 2
    assert "func constraints give clk a period of 1250 ps, expected 1111 ps" in found
    assert "timing views' constraints give clk a period of 1250 ps, expected 1111 ps" in found


def test_timing_views_alone_at_the_wrong_period_fail():
    found = faults("func_1111.sdc", "shift_10000.sdc", "views_default.sdc", 1111)
    assert found == ["timing views' constraints give clk a period of 1250 ps, expected 1111 ps"]


def test_shift_at_the_functional_period_fails():
    found = faults("func_1111.sdc", "func_1111.sdc", "views_1111.sdc", 1111)
    assert found == ["shift constraints give clk a period of 1111 ps, expected 10000 ps"]


def test_missing_clock_fails():
    found = faults("no_clock.sdc", "shift_10000.sdc", "views_1111.sdc", 1111)
    assert found == ["func constraints give no period of clk"]


@pytest.mark.parametrize("period", [1111, 1250])
def test_period_parsers(period):
    text = (CASES / f"func_{period}.sdc").read_text()
    assert check_views.clock_period(text) == float(period)
