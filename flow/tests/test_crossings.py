# ============================================================================
# test_crossings.py    Bounds of the crossing rules
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import crossings  # noqa: E402

FREQUENCIES = {"rx_clk": 140.0, "dec_clk": 75.0, "tx_clk": 140.0, "ctl_clk": 50.0}


def pointer(bits, launch, capture, skew):
    """A Gray pointer of BITS sinks whose last bit arrives SKEW ns after the first."""
    members, arrivals = [], {}
    for bit in range(bits):
        sink = f"fifo.read_pointer_sync[{bit}]"
        members.append({"sink": sink, "port": "M", "domain": capture,
                        "launches": [(f"fifo.write_pointer[{bit}]", "Q", launch, False)]})
        arrival = 0.5 + (skew if bit == bits - 1 else 0.0)
        arrivals[(sink, "M")] = [(capture, arrival, arrival)]
    return members, arrivals


def row(rule, launch, capture, skew):
    members, arrivals = pointer(4, launch, capture, skew)
    return crossings.judge(rule, "fifo", capture, members, arrivals, FREQUENCIES)


# fast launch, slow capture
def test_gray_pointer_bounded_by_launch_period():
    result = row("gray pointer", "rx_clk", "dec_clk", 9.0)
    assert result["verdict"] == "FAIL"
    assert abs(result["bound"] - 1000.0 / 140.0) < 1e-9
    assert "skew 9.00 ns over 7.14 ns" in result["note"]


def test_gray_pointer_inside_both_periods():
    result = row("gray pointer", "rx_clk", "dec_clk", 0.8)
    assert result["verdict"] == "PASS"


# slow launch, fast capture
def test_gray_pointer_bounded_by_capture_period():
    result = row("gray pointer", "dec_clk", "tx_clk", 7.5)
    assert result["verdict"] == "FAIL"
    assert abs(result["bound"] - 1000.0 / 140.0) < 1e-9


def test_synchronizer_keeps_capture_period():
    result = row("synchronizer", "rx_clk", "dec_clk", 0.0)
    assert result["verdict"] == "PASS"
    assert abs(result["bound"] - 1000.0 / 75.0) < 1e-9


def test_unknown_launch_frequency_fails():
    result = row("gray pointer", "spare_clk", "dec_clk", 0.1)
    assert result["verdict"] == "FAIL"
    assert "no frequency for spare_clk" in result["note"]
