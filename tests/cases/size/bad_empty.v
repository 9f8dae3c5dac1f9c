/* A module that holds no cells */
module case_top(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
endmodule
