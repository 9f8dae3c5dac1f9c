// Small partition whose broadcast register is clocked late

module kmb_join (core_clk, bcast_valid, pair_ready, pair_valid, stat_busy);
  input core_clk;
  input bcast_valid;
  input pair_ready;
  output pair_valid;
  output stat_busy;
  wire late_clk1;
  wire late_clk2;
  wire late_clk3;
  wire late_clk4;
  wire in_q;
  wire chain1;
  wire chain2;
  wire mid_d;
  wire mid_q;
  wire out_d;
  wire out_q;

  BUFx2_ASAP7_75t_R clk_buf1 (.A(core_clk), .Y(late_clk1));
  BUFx2_ASAP7_75t_R clk_buf2 (.A(late_clk1), .Y(late_clk2));
  BUFx2_ASAP7_75t_R clk_buf3 (.A(late_clk2), .Y(late_clk3));
  BUFx2_ASAP7_75t_R clk_buf4 (.A(late_clk3), .Y(late_clk4));
  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(late_clk4), .D(bcast_valid), .QN(in_q));
  INVx1_ASAP7_75t_R chain_inv1 (.A(in_q), .Y(chain1));
  INVx1_ASAP7_75t_R chain_inv2 (.A(chain1), .Y(chain2));
  INVx1_ASAP7_75t_R chain_inv3 (.A(chain2), .Y(mid_d));
  DFFHQNx1_ASAP7_75t_R mid_reg (.CLK(core_clk), .D(mid_d), .QN(mid_q));
  AND2x2_ASAP7_75t_R busy_and (.A(mid_q), .B(pair_ready), .Y(stat_busy));
  INVx1_ASAP7_75t_R out_inv (.A(mid_q), .Y(out_d));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(core_clk), .D(out_d), .QN(out_q));
  BUFx2_ASAP7_75t_R out_buf (.A(out_q), .Y(pair_valid));
endmodule
