# Verdicts of the hold-buffer class table on small session outputs

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_buffers.py"

LIB = """library(small) {
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,10,20");
  }
  cell(rxv_slice) {
    pin("clk") {
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("100,110,120");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("140,150,160");
        }
      }
    }
    pin("res_data") {
      direction : output;
    }
  }
}
"""

PATH_HEADER = ("buffer\tstartpoint\tstart_master\tendpoint\tend_master\tsource_clock\ttarget_clock\t"
               "slack_ps\tlaunch_pin\tlaunch_early_ps\tcapture_pin\tcapture_late_ps\n")


def write_runs(folder, buffers=("hold1", "hold2"), routed_end=True, path_line=None):
    routed = folder / "routed"
    unbuffered = folder / "unbuffered"
    routed.mkdir()
    unbuffered.mkdir()
    for run in (routed, unbuffered):
        (run / "status").write_text("0\n")
    (routed / "summary.txt").write_text(
        "step routed\nodb small.odb\nspef small.spef\nsdc small.sdc\n"
        f"hold_buffers {len(buffers)}\nuntimed_buffers 0\nrouted_cells 100\nworst_hold_ps 3.00\n"
        + ("end\n" if routed_end else ""))
    (routed / "buffers.tsv").write_text("buffer\tmaster\tarea_um2\tx_um\ty_um\n" + "".join(
        f"{name}\tBUFx2_ASAP7_75t_R\t0.07290\t1.000\t2.000\n" for name in buffers))
    lines = PATH_HEADER
    if "hold1" in buffers:
        lines += ("hold1\tu_slice1/res_data[0]\trxv_slice\tg_capture[1].out[0]$_DFFE_PP_/D\tSDFHx1_ASAP7_75t_R\t"
                  "core_clk\tcore_clk\t20.00\tu_slice1/clk\t130.00\tg_capture[1].out[0]$_DFFE_PP_/CLK\t340.00\n")
    if "hold2" in buffers:
        lines += ("hold2\tscan_en\tport\tu_sleep.state$_DFF_P_/SE\tSDFHx1_ASAP7_75t_R\t"
                  "core_clk\tcore_clk\t8.00\t-\t-\tu_sleep.state$_DFF_P_/CLK\t345.00\n")
    if path_line:
        lines += path_line
    (routed / "paths.tsv").write_text(lines)
    (routed / "partitions.tsv").write_text(
        "instance\tmaster\tclock_pin\tclock\tearly_ps\tlate_ps\tslew_min_rise_ps\n"
        "u_slice1\trxv_slice\tu_slice1/clk\tcore_clk\t130.00\t140.00\t15.00\n")
    (unbuffered / "summary.txt").write_text(
        "step unbuffered\nodb small.odb\nlisted x\nwires placement estimate, clock wires on M5\n"
        f"listed_buffers {len(buffers)}\nremoved_cells {len(buffers)}\ncut_by_hand 0\nhold_buffers_left 0\n"
        "worst_hold_ps -12.00\nend\n")
    (unbuffered / "endpoints.tsv").write_text(
        "endpoint\tslack_ps\tstartpoint\n"
        "g_capture[1].out[0]$_DFFE_PP_/D\t-12.00\tu_slice1/res_data[0]\n"
        "u_sleep.state$_DFF_P_/SE\t-3.00\tscan_en\n")
    lib = folder / "rxv_slice_FF.lib"
    lib.write_text(LIB)
    return subprocess.run([sys.executable, SCRIPT, "--routed", routed, "--unbuffered", unbuffered,
                           "--lib", f"rxv_slice={lib}", "--classes", folder / "classes.tsv"],
                          capture_output=True, text=True, cwd=ROOT)


def test_small_passes(tmp_path):
    result = write_runs(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "slice result to g_capture        1" in result.stdout
    assert "u_slice1/clk      130.0" in result.stdout
    assert "115.0" in result.stdout
    classes = (tmp_path / "classes.tsv").read_text()
    assert "hold1\tslice_capture" in classes
    assert "hold2\tscan\tscan,ports" in classes


def test_no_buffer_fails(tmp_path):
    result = write_runs(tmp_path, buffers=())
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL  no hold buffer found in small.odb")


def test_unparsed_line_fails(tmp_path):
    result = write_runs(tmp_path, path_line="hold1\tonly three\tfields\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_missing_end_fails(tmp_path):
    result = write_runs(tmp_path, routed_end=False)
    assert result.returncode == 1
    assert "no end line" in result.stdout
