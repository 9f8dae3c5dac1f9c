/* Small flat netlist with hierarchical flop names */
module case_top(clk, data_in, data_out, spare_out);
  input clk;
  input [1:0] data_in;
  output data_out;
  output spare_out;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  DFFHQNx1_ASAP7_75t_R \u_front.u_ingest.word_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(data_in[0]),
    .QN(_001_)
  );
  INVx1_ASAP7_75t_R _101_ (
    .A(_001_),
    .Y(_002_)
  );
  BUFx2_ASAP7_75t_R _102_ (
    .A(data_in[1]),
    .Y(_003_)
  );
  assign _004_ = _002_ & _003_;
  AND2x2_ASAP7_75t_R _103_ (
    .A(_002_),
    .B(_003_),
    .Y(_004_)
  );
  DFFHQNx1_ASAP7_75t_R \u_regs.flag_q$_DFF_P_  (
    .CLK(clk),
    .D(_004_),
    .QN(_005_)
  );
  INVx1_ASAP7_75t_R _104_ (
    .A(_005_),
    .Y(data_out)
  );
  TIELOx1_ASAP7_75t_R _105_ (
    .L(spare_out)
  );
  NOR2x1_ASAP7_75t_R _106_ (
    .A(_002_),
    .B(_003_),
    .Y(_006_)
  );
endmodule
