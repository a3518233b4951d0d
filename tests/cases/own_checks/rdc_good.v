// Reset-domain check, passing twin of rdc_bad.v: a pclk flop samples the synchronizer before the port register
module rdc_good (clk, pclk, rst_n, presetn, d, q);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input d;
  output q;
  wire first_n, first, held_n, held, sampled_n, sampled, gated, clear, port_n, own_n, pclk_own_n;

  // rst_n into pclk
  DFFASRHQNx1_ASAP7_75t_R \u_sync.first_stage$_DFF_PN0_  (.CLK(pclk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(first_n));
  INVx1_ASAP7_75t_R first_inv (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_R \u_sync.sync_rst_n$_DFF_PN0_  (.CLK(pclk), .D(first), .RESETN(rst_n), .SETN(1'b1), .QN(held_n));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held));
  DFFHQNx1_ASAP7_75t_R \rst_in_pclk_n$_DFF_P_  (.CLK(pclk), .D(held), .QN(sampled_n));
  INVx1_ASAP7_75t_R sampled_inv (.A(sampled_n), .Y(sampled));

  // port register behind a clock gate, cleared by the sampled synchronizer
  ICGx1_ASAP7_75t_R gate (.CLK(pclk), .ENA(d), .SE(1'b0), .GCLK(gated));
  AND2x2_ASAP7_75t_R mix (.A(sampled), .B(d), .Y(clear));
  DFFHQNx1_ASAP7_75t_R \port_q$_DFF_P_  (.CLK(gated), .D(clear), .QN(port_n));
  INVx1_ASAP7_75t_R out (.A(port_n), .Y(q));

  // each domain's own pin
  DFFASRHQNx1_ASAP7_75t_R \own_clk$_DFF_PN0_  (.CLK(clk), .D(d), .RESETN(rst_n), .SETN(1'b1), .QN(own_n));
  DFFASRHQNx1_ASAP7_75t_R \own_pclk$_DFF_PN0_  (.CLK(pclk), .D(d), .RESETN(presetn), .SETN(1'b1), .QN(pclk_own_n));
endmodule
