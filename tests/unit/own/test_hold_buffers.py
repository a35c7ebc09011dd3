# ---------------------------------------------------------------------------
# test_hold_buffers.py
# Hold buffer share on small layouts
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "scripts" / "signoff" / "hold_buffers.py"

LEF = """MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END BUFx2_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END NAND2x1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_R
"""


def layout(tmp_path, names):
    components = [f"- {name} {master} + PLACED ( 0 0 ) N ;" for name, master in names]
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "level.def").write_text(
        f"DESIGN level ;\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
    return tmp_path


def run(folder, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", f"tlb_test={folder / 'level.def'}",
                             "--lef", str(folder / "cells.lef"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def logic(count):
    return [(f"u_logic_{index}", "NAND2x1_ASAP7_75t_R") for index in range(count)]


# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

def test_both_repairs_count(tmp_path):
    folder = layout(tmp_path, logic(96) + [("hold12", "BUFx2_ASAP7_75t_R"), ("hold_eco7", "BUFx2_ASAP7_75t_R"),
                                           ("TAP_1", "TAPCELL_ASAP7_75t_R")])
    code, text = run(folder)
    assert code == 0, text
    row = next(line for line in text.splitlines() if line.strip().startswith("tlb_test"))
    assert row.split()[1:6] == ["98.0", "2.0", "1", "1", "2.04"]


def test_eco_buffers_over_the_limit_fail(tmp_path):
    planted = [(f"hold_eco{index}", "BUFx2_ASAP7_75t_R") for index in range(12)]
    folder = layout(tmp_path, logic(88) + [("hold3", "BUFx2_ASAP7_75t_R")] + planted)
    code, text = run(folder)
    assert code == 1, text
    assert "MISS" in text


# ---------------------------------------------------------------------------
# Names that no pattern takes
# ---------------------------------------------------------------------------

def test_pattern_without_the_eco_stops(tmp_path):
    folder = layout(tmp_path, logic(10) + [("hold4", "BUFx2_ASAP7_75t_R"), ("hold_eco9", "BUFx2_ASAP7_75t_R")])
    code, text = run(folder, "--pattern", r"repair=hold\d+")
    assert code == 2, text
    assert "hold_eco9" in text


def test_renamed_pattern_stops(tmp_path):
    folder = layout(tmp_path, logic(10) + [("hold4", "BUFx2_ASAP7_75t_R")])
    code, text = run(folder, "--pattern", r"repair=hld\d+")
    assert code == 2, text


def test_unknown_hold_name_stops(tmp_path):
    folder = layout(tmp_path, logic(10) + [("hold_fix2", "BUFx2_ASAP7_75t_R")])
    code, text = run(folder)
    assert code == 2, text
