# ============================================================================
# test_faults.py    Planting of fault table rows
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import faults  # noqa: E402

SOURCE = """module probe;
  assign a = !b;
  assign c = d;
endmodule
"""


def row(line, original, mutated):
    return {"id": "F900", "file": "probe.sv", "line": str(line), "operator": "drop-negation",
            "original": original, "mutated": mutated}


def test_row_at_its_line(tmp_path):
    (tmp_path / "probe.sv").write_text(SOURCE)
    assert faults.plant(row(2, "assign a = !b;", "assign a = b;"), str(tmp_path)) is None
    assert (tmp_path / "probe.sv").read_text().split("\n")[1] == "  assign a = b;"


# lines added above the row
def test_row_moved_down(tmp_path):
    (tmp_path / "probe.sv").write_text(SOURCE.replace("module probe;\n", "module probe;\n  wire x;\n  wire y;\n"))
    assert faults.plant(row(2, "assign a = !b;", "assign a = b;"), str(tmp_path)) is None
    lines = (tmp_path / "probe.sv").read_text().split("\n")
    assert lines[3] == "  assign a = b;"
    assert "!b" not in "\n".join(lines)


def test_nearest_of_two_copies(tmp_path):
    (tmp_path / "probe.sv").write_text(SOURCE + "  assign a = !b;\n")
    assert faults.plant(row(5, "assign a = !b;", "assign a = b;"), str(tmp_path)) is None
    lines = (tmp_path / "probe.sv").read_text().split("\n")
    assert lines[1] == "  assign a = !b;" and lines[4] == "  assign a = b;"


def test_text_absent_is_gone(tmp_path):
    (tmp_path / "probe.sv").write_text(SOURCE.replace("!b", "~b"))
    assert faults.plant(row(2, "assign a = !b;", "assign a = b;"), str(tmp_path)) == "line gone"
