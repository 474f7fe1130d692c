import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent / "cases"
SCRIPT = Path(__file__).parent.parent / "flow" / "abstract_pins.py"


def run(tmp_path, text):
    source = tmp_path / "in.lef"
    source.write_text(text)
    target = tmp_path / "out.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--edge", "2.0", str(source), str(target)],
                            capture_output=True, text=True)
    return result, target


def section(text, start, end):
    return text[text.index(start):text.index(end, text.index(start))]


def test_own_metal_moves_into_pins(tmp_path):
    result, target = run(tmp_path, (CASES / "abstract_small.lef").read_text())
    assert result.returncode == 0, result.stderr
    assert "2 blockage shapes moved into 2 pins" in result.stdout
    text = target.read_text()
    # The stub under pin a overlaps it, and the wire beyond pin c abuts it.
    assert "RECT  5.0 9.881 5.024 10.0" in section(text, "PIN a", "END a")
    assert "RECT  0.084 5.0 0.5 5.024" in section(text, "PIN c", "END c")
    blockages = section(text, "OBS", "END\n")
    assert "5.0 9.881" not in blockages and "0.084 5.0" not in blockages
    # A shape that touches two pins, one that touches none, the closed interior and the
    # supply's own metal stay blockages.
    for kept in ("5.0 9.7 5.12 9.916", "5.2 9.9 5.224 10.0", "2 2 18 8", "0.0 1.0 20.0 1.5"):
        assert kept in blockages


def test_unparsed_line_fails(tmp_path):
    text = (CASES / "abstract_small.lef").read_text().replace("RECT  2 2 18 8 ;", "POLYGON 2 2 18 8 2 8 ;")
    result, target = run(tmp_path, text)
    assert result.returncode == 1
    assert "unparsed line" in result.stderr
    assert not target.exists()


def test_abstract_without_blockages_fails(tmp_path):
    text = (CASES / "abstract_small.lef").read_text()
    text = text[:text.index("  OBS")] + text[text.index("END small"):]
    result, _ = run(tmp_path, text)
    assert result.returncode == 1
    assert "no blockages" in result.stderr
