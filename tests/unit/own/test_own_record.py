# ---------------------------------------------------------------------------
# test_own_record.py
# Run record of the own checks, both steppings
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "scripts" / "signoff" / "own_record.py"

SUMMARY = """slvt_share       pass
      level        copies    cells  verdict
    slvt_share: pass
clock_transition {verdict}
    clock_transition: tlb_bank, corner slow, limit 80 ps
"""


def summary(own, folder, verdict, database):
    (own / folder / "db").mkdir(parents=True)
    (own / folder / "summary.txt").write_text(SUMMARY.format(verdict=verdict))
    (own / folder / "db" / "source.txt").write_text(f"database   {database}\nparasitics extracted\n")


def run(own, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--own", str(own), "--levels", "tlb_bank",
                           "--commit", "0000000", "--out", str(out)], capture_output=True, text=True)


def test_a_section_for_each_stepping(tmp_path):
    own = tmp_path / "own"
    summary(own, "tlb_bank", "pass", "/work/build/pnr/tlb_bank/results/6_final.odb")
    summary(own, "tlb_bank_a1", "FAIL", "/work/build/eco/tlb_bank/final.odb")
    out = tmp_path / "own_checks.rst"
    result = run(own, out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "A0       tlb_bank     clock_transition   pass" in text
    assert "A1       tlb_bank     clock_transition   FAIL" in text
    assert "1. A0\n=====" in text and "2. A1\n=====" in text
    assert "2.1 tlb_bank\n------------" in text
    assert "Database: ``build/eco/tlb_bank/final.odb``." in text
    assert "1 checks not passed" in result.stdout


def test_missing_stepping_stops(tmp_path):
    own = tmp_path / "own"
    summary(own, "tlb_bank", "pass", "/work/build/pnr/tlb_bank/results/6_final.odb")
    result = run(own, tmp_path / "own_checks.rst")
    assert result.returncode == 2
    assert "tlb_bank_a1" in result.stderr


def test_unparsed_line_stops(tmp_path):
    own = tmp_path / "own"
    summary(own, "tlb_bank", "pass", "/work/build/pnr/tlb_bank/results/6_final.odb")
    summary(own, "tlb_bank_a1", "pass", "/work/build/eco/tlb_bank/final.odb")
    with open(own / "tlb_bank_a1" / "summary.txt", "a") as stream:
        stream.write("Segmentation fault\n")
    result = run(own, tmp_path / "own_checks.rst")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr
