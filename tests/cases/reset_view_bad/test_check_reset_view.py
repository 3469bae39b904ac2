#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_reset_view.py")

HEADER = """// reset view test netlist
module block (clk_a, clk_b, rst_a_n, rst_b_n, test_mode, data_in, data_out);
  input clk_a;
  input clk_b;
  input rst_a_n;
  input rst_b_n;
  input test_mode;
  input [1:0] data_in;
  output data_out;
  wire [1:0] bus;
  wire \\a_sync.stage ;
  wire \\a_sync.q ;
"""

RESETS = """
  sg13g2_buf_2 rst_buffer (.A(rst_a_n), .X(rst_a_buffered));
  sg13g2_dlygate4sd3_1 rst_delay (.A(rst_a_buffered), .X(rst_a_late));
  sg13g2_dfrbpq_1 \\a_sync.u_sync.stage$_DFF_PN0_  (.Q(\\a_sync.stage ), .CLK(clk_b), .D(one), .RESET_B(rst_a_late));
  sg13g2_sdfrbpq_1 \\a_sync.u_sync.q$_DFF_PN0_  (.Q(\\a_sync.q ), .CLK(clk_b), .D(\\a_sync.stage ),
    .RESET_B(rst_a_late), .SCD(zero), .SCE(zero));
  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));
  sg13g2_mux2_1 a_bypass (.A0(\\a_sync.q ), .A1(rst_a_n), .S(test_mode), .X(a_active));
  sg13g2_mux2_2 a_tree_bypass (.A0(\\a_sync.q ), .A1(rst_a_n), .S(test_mode), .X(a_tree));
  sg13g2_inv_2 a_tree_inverter (.A(a_tree), .Y(a_tree_low));
  sg13g2_inv_4 a_tree_leaf (.A(a_tree_low), .Y(a_tree_leaf_net));
  sg13g2_dfrbpq_2 \\domain.flop[0]$_DFF_PP0_  (.Q(bus[0]), .CLK(clk_a), .D(data_in[0]), .RESET_B(a_tree_leaf_net));
  sg13g2_dfrbpq_1 \\domain.flop[1]$_DFF_PP0_  (.Q(bus[1]), .CLK(clk_a), .D(data_in[1]), .RESET_B(a_tree_leaf_net));
  sg13g2_buf_1 b_buffer (.A(rst_b_n), .X(rst_b_buffered));
  sg13g2_fill_2 filler_1 ();
  sg13g2_decap_8 decap_1 ();
  sg13g2_antennanp antenna_1 (.A(a_active));
  sg13g2_sdfrbpq_1 spare_flop (.Q(), .CLK(zero), .D(zero), .RESET_B(one), .SCD(zero), .SCE(zero));
  sg13g2_nand2_1 spare_nand (.A(zero), .B(zero), .Y());
  sg13g2_and2_1 output_gate (.A(bus[0]), .B(bus[1]), .X(data_out));
"""

VIEW = """
  assign a_view = a_active;
  sg13g2_dfrbpq_1 \\a_view_sync.stage$_DFF_PP0_  (.Q(view_stage), .CLK(clk_b), .D(a_view), .RESET_B(rst_b_buffered));
  sg13g2_dfrbpq_1 \\a_view_sync.q$_DFF_PP0_  (.Q(view_q), .CLK(clk_b), .D(view_stage), .RESET_B(rst_b_buffered));
  sg13g2_nor2_1 endpoint_logic (.A(view_q), .B(data_in[0]), .Y(endpoint_next));
  sg13g2_dfrbpq_1 \\endpoint.state$_DFF_PP0_  (.Q(endpoint_state), .CLK(clk_b), .D(endpoint_next), .RESET_B(rst_b_buffered));
"""

FAULT = """
  sg13g2_nor2_1 endpoint_logic (.A(a_active), .B(data_in[0]), .Y(endpoint_next));
  sg13g2_dfrbpq_1 \\endpoint.state$_DFF_PP0_  (.Q(endpoint_state), .CLK(clk_b), .D(endpoint_next), .RESET_B(rst_b_buffered));
"""

FOOTER = "endmodule\n"


def run(text, *options):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "block.v")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run(
            [sys.executable, SCRIPT, path, "--port", "rst_a_n", *options],
            capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


class ResetView(unittest.TestCase):

    # PASSING DESIGNS
    def test_view_through_second_synchronizer(self):
        code, out, _ = run(HEADER + RESETS + VIEW + FOOTER)
        self.assertEqual(code, 0, out)
        self.assertTrue(out.startswith("PASS rst_a_n: 2 flops cleared directly, 4 flops"), out)
        self.assertIn("1 at synchronizer first stages", out)

    def test_gate_in_domain(self):
        gate = """
  sg13g2_and2_1 enable_logic (.A(a_tree), .B(data_in[1]), .X(enable));
  sg13g2_slgcp_1 domain_gate (.GATE(enable), .SCE(test_mode), .CLK(clk_a), .GCLK(gated));
  sg13g2_buf_8 gated_leaf (.A(gated), .X(gated_leaf_net));
  sg13g2_dfrbpq_1 \\domain.gated$_DFF_PP0_  (.Q(), .CLK(gated_leaf_net), .D(data_in[1]), .RESET_B(a_tree));
"""
        code, out, _ = run(HEADER + RESETS + VIEW + gate + FOOTER)
        self.assertEqual(code, 0, out)

    # FAULTS
    def test_fault_of_release(self):
        code, out, _ = run(HEADER + RESETS + FAULT + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("FAIL a_sync.u_sync.q$_DFF_PN0_ reaches endpoint.state$_DFF_PP0_/D\n", out)
        self.assertIn("1 of 2 sequential inputs reached are outside the reset domain", out)

    def test_synchronizer_behind_logic(self):
        view = VIEW.replace("assign a_view = a_active;",
                            "sg13g2_and2_1 view_logic (.A(a_active), .B(data_in[1]), .X(a_view));")
        code, out, _ = run(HEADER + RESETS + view + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("reaches a_view_sync.stage$_DFF_PP0_/D", out)

    def test_synchronizer_behind_mux_select(self):
        view = VIEW.replace("assign a_view = a_active;",
                            "sg13g2_mux2_1 view_mux (.A0(data_in[0]), .A1(data_in[1]), .S(a_active), .X(a_view));")
        code, out, _ = run(HEADER + RESETS + view + FOOTER)
        self.assertEqual(code, 1)

    def test_sram_input(self):
        sram = """
  RM_IHPSG13_1P_64x64_c2_bm_bist memory (.A_CLK(clk_b), .A_MEN(a_active), .A_ADDR({bus[1], bus[0], 4'b0000}),
    .A_DOUT({memory_out[1], memory_out[0]}));
"""
        code, out, _ = run(HEADER + RESETS + VIEW + sram + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("reaches memory/A_MEN", out)

    def test_gate_outside_domain(self):
        gate = """
  sg13g2_lgcp_1 other_gate (.GATE(a_active), .CLK(clk_b), .GCLK(other_clock));
  sg13g2_dfrbpq_1 \\other.flop$_DFF_PP0_  (.Q(), .CLK(other_clock), .D(data_in[1]), .RESET_B(rst_b_buffered));
"""
        code, out, _ = run(HEADER + RESETS + VIEW + gate + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("reaches other_gate/GATE", out)

    def test_clock_pin(self):
        clocked = "  sg13g2_dfrbpq_1 clocked (.Q(), .CLK(a_active), .D(data_in[1]), .RESET_B(a_tree));\n"
        code, out, _ = run(HEADER + RESETS + VIEW + clocked + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("reaches clocked/CLK", out)

    # CHECKS THAT CANNOT RUN
    def test_missing_port(self):
        code, out, err = run(HEADER + RESETS + VIEW + FOOTER, "--port", "rst_c_n")
        self.assertEqual(code, 1)
        self.assertIn("no input port rst_c_n", err)

    def test_truncated_netlist(self):
        text = HEADER + RESETS + VIEW + FOOTER
        code, out, err = run(text[:len(text) // 2])
        self.assertEqual(code, 1)
        self.assertIn("ERROR", err)

    def test_empty_file(self):
        code, out, err = run("")
        self.assertEqual(code, 1)
        self.assertIn("holds no module", err)

    def test_unknown_cell(self):
        latch = "  sg13g2_dlhq_1 latch (.D(a_active), .GATE(clk_b), .Q(latched));\n"
        code, out, err = run(HEADER + RESETS + VIEW + latch + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("unknown cell type sg13g2_dlhq_1", err)

    def test_unknown_pin(self):
        text = (HEADER + RESETS + VIEW + FOOTER).replace(".RESET_B(rst_b_buffered));", ".RESET(rst_b_buffered));", 1)
        code, out, err = run(text)
        self.assertEqual(code, 1)
        self.assertIn("pin RESET is not known", err)

    def test_no_cleared_flop(self):
        code, out, err = run(HEADER + RESETS + VIEW + FOOTER, "--port", "test_mode")
        self.assertEqual(code, 1)
        self.assertIn("no flop is cleared from test_mode", err)

    def test_two_drivers(self):
        extra = "  sg13g2_inv_1 second_driver (.A(data_in[0]), .Y(a_tree));\n"
        code, out, err = run(HEADER + RESETS + VIEW + extra + FOOTER)
        self.assertEqual(code, 1)
        self.assertIn("two drivers", err)


if __name__ == "__main__":
    unittest.main()
