# Small netlist with the block's ports

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 12
FLOPS = 3

HEADER = """module ammolite_fdr(clk_sys, clk_lp, clk_fe, clk_ring, clk_test, rst_core_n, rst_fe_n, rst_ring_n,
    pwr_lp_sel, pwr_lp_active, test_mode, scan_en, scan_in, scan_out, fe_i, fe_q, fe_valid, out_i, out_q,
    out_band, out_valid, out_epoch, clk_core_out, ring_in_valid, ring_in_sop, ring_in_data, ring_out_valid,
    ring_out_sop, ring_out_data);
  input clk_sys, clk_lp, clk_fe, clk_ring, clk_test, rst_core_n, rst_fe_n, rst_ring_n, pwr_lp_sel;
  input test_mode, scan_en, ring_in_valid, ring_in_sop;
  input [11:0] scan_in;
  input [95:0] fe_i;
  input [95:0] fe_q;
  input [7:0] fe_valid;
  input [7:0] ring_in_data;
  output pwr_lp_active, out_valid, out_epoch, clk_core_out, ring_out_valid, ring_out_sop;
  output [11:0] scan_out;
  output [13:0] out_i;
  output [13:0] out_q;
  output [2:0] out_band;
  output [7:0] ring_out_data;
  wire tie, test_mode_n, sys_clock_n, test_clock_n, valid_next, ring_valid_n;
"""


def netlist_text(unclocked_chain=None, bypassed_chain=None, valid_without_reset=False, muxed_chain=None,
                 mux_enable="scan_en"):
    """Return a small netlist with twelve three-flop chains and a few control registers.

    Chain 0 has a buffer after scan_in, chain 1 an inverter before scan_out and chain 2 a lockup latch. A muxed
    chain has a plain flop behind an AO22 scan multiplexer after its first flop, as a metal ECO stitches a spare flop.
    """
    lines = [HEADER]

    # Ties and the test clock mux
    lines.append("  TIELOx1_ASAP7_75t_L u_tie (.L(tie));")
    lines.append("  INVx1_ASAP7_75t_SL u_test_inv (.A(test_mode), .Y(test_mode_n));")
    lines.append("  NAND2x2_ASAP7_75t_SL u_sys_gate (.A(clk_sys), .B(test_mode_n), .Y(sys_clock_n));")
    lines.append("  NAND2x2_ASAP7_75t_SL u_test_gate (.A(clk_test), .B(test_mode), .Y(test_clock_n));")
    lines.append("  NAND2x2_ASAP7_75t_SL u_merge (.A(sys_clock_n), .B(test_clock_n), .Y(clk_core_out));")

    # Chains
    for chain in range(CHAINS):
        shift = f"scan_in[{chain}]"
        if chain == 0:
            lines.append(f"  wire chain_0_in;\n  BUFx2_ASAP7_75t_R u_chain_0_buffer (.A({shift}), .Y(chain_0_in));")
            shift = "chain_0_in"
        outputs = [f"chain_{chain}_q{flop}" for flop in range(FLOPS)]
        lines.append(f"  wire {', '.join(outputs)};")
        for flop in range(FLOPS):
            clock = "clk_fe" if chain == unclocked_chain and flop == 1 else "clk_core_out"
            if chain == bypassed_chain and flop == 2:
                shift = outputs[0]
            lines.append(f"  SDFHx1_ASAP7_75t_L \\chain_{chain}.flop_{flop}  (.CLK({clock}), .D(tie), .SE(scan_en), "
                         f".SI({shift}), .QN({outputs[flop]}));")
            shift = outputs[flop]
            if chain == muxed_chain and flop == 0:
                lines.append(f"  wire chain_{chain}_mux, chain_{chain}_spare_q, scan_en_n;")
                lines.append("  INVx1_ASAP7_75t_L u_scan_en_inv (.A(scan_en), .Y(scan_en_n));")
                lines.append(f"  AO22x1_ASAP7_75t_L u_spare_mux (.A1({mux_enable}), .A2({shift}), .B1(scan_en_n), "
                             f".B2(tie), .Y(chain_{chain}_mux));")
                lines.append(f"  DFFHQNx1_ASAP7_75t_L \\chain_{chain}.spare  (.CLK(clk_core_out), .D(chain_{chain}_mux), "
                             f".QN(chain_{chain}_spare_q));")
                shift = f"chain_{chain}_spare_q"
            if chain == 2 and flop == 0:
                lines.append("  wire scan_lockup_2_0_q;")
                lines.append(f"  DLLx1_ASAP7_75t_L scan_lockup_2_0 (.CLK(clk_core_out), .D({shift}), "
                             ".Q(scan_lockup_2_0_q));")
                shift = "scan_lockup_2_0_q"
        if chain == 1:
            lines.append(f"  INVx1_ASAP7_75t_R u_chain_1_inverter (.A({shift}), .Y(scan_out[1]));")
        else:
            lines.append(f"  assign scan_out[{chain}] = {shift};")

    # Control registers
    # out_valid toggles once the core reset is released, or never settles without the reset.
    reset = "out_valid" if valid_without_reset else "rst_core_n"
    lines.append(f"  AND2x2_ASAP7_75t_L u_valid_and (.A(out_valid), .B({reset}), .Y(valid_next));")
    lines.append("  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk_core_out), .D(valid_next), .QN(out_valid));")
    lines.append("  DFFHQNx1_ASAP7_75t_L u_ring_valid (.CLK(clk_ring), .D(rst_ring_n), .QN(ring_valid_n));")
    lines.append("  INVx1_ASAP7_75t_L u_ring_valid_inv (.A(ring_valid_n), .Y(ring_out_valid));")
    lines.append("  DFFHQx4_ASAP7_75t_SL u_lp_active (.CLK(clk_lp), .D(pwr_lp_sel), .Q(pwr_lp_active));")
    for port in ["out_epoch", "ring_out_sop"] + [f"out_band[{bit}]" for bit in range(3)] + \
            [f"out_i[{bit}]" for bit in range(14)] + [f"out_q[{bit}]" for bit in range(14)] + \
            [f"ring_out_data[{bit}]" for bit in range(8)]:
        lines.append(f"  assign {port} = tie;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_list_text():
    lines = []
    for chain in range(CHAINS):
        lines.append(f"chain {chain} {FLOPS}")
        lines += [f"  chain_{chain}.flop_{flop}" for flop in range(FLOPS)]
    return "\n".join(lines) + "\n"


def simulator_command():
    """Return the netlist simulation command of the make include in tools/."""
    command = os.environ.get("SIM_NETLIST_CMD")
    if command:
        return command
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "show"],
                            input="show:\n\t@echo '$(SIM_NETLIST_CMD)'\n", capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), "the simulator command can't be read: " + result.stderr
    return result.stdout.strip()


def run(*words):
    print("running", " ".join(os.path.basename(str(word)) for word in words), flush=True)
    result = subprocess.run(["python3", *map(str, words)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout[-6000:], result.stderr[-2000:])
    return result
