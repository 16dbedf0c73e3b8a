// ============================================================================
// slvt_heavy.v    Netlist with 40% SLVT cells, over the 35% limit
// ============================================================================
module slvt_heavy (clk, in_data, out_data);
 input clk;
 input in_data;
 output out_data;

 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;

 TAPCELL_ASAP7_75t_R tap_0 ();
 INVx1_ASAP7_75t_SL u_inv_0 (.A(in_data),
    .Y(stage_1));
 INVx1_ASAP7_75t_SL u_inv_1 (.A(stage_1),
    .Y(stage_2));
 BUFx2_ASAP7_75t_R u_buf_0 (.A(stage_2),
    .Y(stage_3));
 NAND2x1_ASAP7_75t_L u_nand_0 (.A(stage_3),
    .B(stage_1),
    .Y(stage_4));
 DFFHQNx1_ASAP7_75t_L u_reg_0 (.CLK(clk),
    .D(stage_4),
    .QN(out_data));
endmodule
