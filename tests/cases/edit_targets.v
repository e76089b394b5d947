// Reset flops named as synthesis names them, for the lookup of the routed edits

module edit_targets_all (input clk, input rst_n, input set_n, input d, output [5:0] q);
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[0]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[0]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[1]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[1]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[0].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[2]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[1].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[3]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[2].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[4]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[3].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[5]), .RESETN(rst_n), .SETN(set_n));
endmodule

// The port reset copies under other names, as after a renaming in synthesis
module edit_targets_renamed (input clk, input rst_n, input set_n, input d, output [5:0] q);
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[0]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[0]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[1]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[1]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[0].u_port_reset.copy_reg  (.CLK(clk), .D(d), .QN(q[2]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[1].u_port_reset.copy_reg  (.CLK(clk), .D(d), .QN(q[3]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[2].u_port_reset.copy_reg  (.CLK(clk), .D(d), .QN(q[4]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[3].u_port_reset.copy_reg  (.CLK(clk), .D(d), .QN(q[5]), .RESETN(rst_n), .SETN(set_n));
endmodule

// One port reset copy short of four
module edit_targets_short (input clk, input rst_n, input set_n, input d, output [4:0] q);
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[0]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[0]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_q[1]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[1]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[0].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[2]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[1].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[3]), .RESETN(rst_n), .SETN(set_n));
  DFFASRHQNx1_ASAP7_75t_R \g_port_reset[2].u_port_reset.copy_q$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q[4]), .RESETN(rst_n), .SETN(set_n));
endmodule
