# Low-power flag exception check

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_exceptions.tcl")
CASE = os.path.join(ROOT, "tests", "cases", "flow", "lowpower_flag.v")
LOWPOWER_SDC = os.path.join(ROOT, "constraints", "lowpower.sdc")
THREADS = 4

EXTRA_FLOP = """  wire spare_n;
  wire spare_core_n;
  DFFHQNx1_ASAP7_75t_SL \\u_clock_mux.u_lp_spare  (.CLK(clk_lp), .D(lp_enable), .QN(spare_n));
  DFFHQNx1_ASAP7_75t_SL \\u_output.spare_q  (.CLK(clk_core), .D(spare_n), .QN(spare_core_n));
"""

FLAG_COPY = """  wire copy_n;
  DFFHQNx1_ASAP7_75t_SL \\u_output.lp_active_copy_q  (.CLK(clk_core), .D(pwr_lp_active), .QN(copy_n));
"""

SYNC_INPUT = ".D(pwr_lp_active), .QN(lp_active_first_n)"


def layout_command():
    """Return the layout command of the make include in tools/."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "show",
                             f"FLOW_THREADS={THREADS}"],
                            input="show:\n\t@echo '$(LAYOUT_CMD)'\n", capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), "the layout command can't be read: " + result.stderr
    return result.stdout.split()


def run_check(tmp_path, netlist, sdc=LOWPOWER_SDC):
    environment = dict(os.environ, FLOW_NETLIST=str(netlist), FLOW_SDC=sdc, FLOW_OUT_DIR=str(tmp_path / "flow"),
                       FLOW_THREADS=str(THREADS))
    environment.pop("FLOW_STAGE", None)
    environment.pop("FLOW_IN_DB", None)
    print("running check_exceptions.tcl on %s with %s" % (os.path.basename(netlist), os.path.basename(sdc)),
          flush=True)
    result = subprocess.run(layout_command() + [CHECK], capture_output=True, text=True, cwd=ROOT, env=environment,
                            timeout=600)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result


def variant(tmp_path, name, text):
    netlist = tmp_path / name
    netlist.write_text(text)
    return netlist


def case_text():
    with open(CASE) as source:
        return source.read()


def test_flag_path_alone_passes(tmp_path):
    result = run_check(tmp_path, CASE)
    assert result.returncode == 0
    assert re.search(r"^\s+u_clock_mux\.u_lp_active\s+u_lp_active_sync\.u_first/D\s+\S+ max_delay\s+none$",
                     result.stdout, re.M)
    assert "pass the flag's path is the only one from clk_lp to clk_core" in result.stdout
    assert "FAIL" not in result.stdout


def test_extra_clk_lp_flop_fails(tmp_path):
    netlist = variant(tmp_path, "extra_flop.v", case_text().replace("endmodule", EXTRA_FLOP + "endmodule"))
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert re.search(r"^\s+u_clock_mux\.u_lp_spare\s+u_output\.spare_q/D\s+\S+ setup\s+\S+ hold$", result.stdout, re.M)
    assert "FAIL path from u_clock_mux.u_lp_spare to u_output.spare_q/D lies outside" in result.stdout


def test_second_reader_of_the_flag_fails(tmp_path):
    netlist = variant(tmp_path, "flag_copy.v", case_text().replace("endmodule", FLAG_COPY + "endmodule"))
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL path from u_clock_mux.u_lp_active to u_output.lp_active_copy_q/D lies outside" in result.stdout


def test_missing_flag_path_fails(tmp_path):
    text = case_text()
    assert SYNC_INPUT in text
    text = text.replace(SYNC_INPUT, ".D(tie), .QN(lp_active_first_n)").replace("endmodule", FLAG_COPY + "endmodule")
    result = run_check(tmp_path, variant(tmp_path, "no_sync.v", text))
    assert result.returncode == 1
    assert "FAIL 0 paths from u_clock_mux.u_lp_active to u_lp_active_sync.u_first, not one" in result.stdout


def test_unread_flag_stops_the_constraints(tmp_path):
    text = case_text().replace(SYNC_INPUT, ".D(tie), .QN(lp_active_first_n)")
    result = run_check(tmp_path, variant(tmp_path, "unread_flag.v", text))
    assert result.returncode != 0
    assert "no clk_core register reads u_clock_mux.u_lp_active" in result.stdout + result.stderr


def test_other_mode_fails(tmp_path):
    result = run_check(tmp_path, CASE, sdc=os.path.join(ROOT, "constraints", "wide.sdc"))
    assert result.returncode == 1
    assert "FAIL wide.sdc does not run clk_core from clk_lp" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path, tmp_path / "absent.v")
    assert result.returncode != 0
    assert "pass" not in result.stdout
