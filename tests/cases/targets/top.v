// Small top with two partitions in a row

module tiny_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire in_q;
  wire first_valid;
  wire first_busy;
  wire second_valid;
  wire second_busy;
  wire out_d;
  wire out_q;

  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(core_clk), .D(data_in), .QN(in_q));
  kmb_join u_join0 (.core_clk(core_clk), .bcast_valid(in_q), .pair_ready(in_q), .pair_valid(first_valid), .stat_busy(first_busy));
  kmb_join u_join1 (.core_clk(core_clk), .bcast_valid(first_valid), .pair_ready(first_busy), .pair_valid(second_valid), .stat_busy(second_busy));
  AND2x2_ASAP7_75t_R out_and (.A(second_valid), .B(second_busy), .Y(out_d));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(core_clk), .D(out_d), .QN(out_q));
  BUFx2_ASAP7_75t_R out_buf (.A(out_q), .Y(data_out));
endmodule
