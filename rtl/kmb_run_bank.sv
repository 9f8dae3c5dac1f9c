// Run bank, 768 words over three SRAMs

module kmb_run_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  input  logic [1:0]   rd_macro,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [7:0]   wr_row,
  input  logic [1:0]   wr_macro,
  input  logic [127:0] wr_data
);

  // Word w lies in macro w mod 3 at row w div 3
  logic [2:0][127:0] macro_data;
  logic [1:0]        rd_macro_q;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic read_hit;
    logic write_hit;

    assign read_hit = rd_en & (rd_macro == 2'(m));
    assign write_hit = wr_en & (wr_macro == 2'(m));

    kmb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read_hit | write_hit),
      .we    (write_hit),
      .addr  (write_hit ? wr_row : rd_row),
      .wdata (wr_data),
      .rdata (macro_data[m])
    );

`ifndef SYNTHESIS
    // Check only once a reset has been seen, since every flop may start at
    // any value and the synchronized reset takes a few cycles to assert
    logic reset_seen = 1'b0;

    // A read and a write never meet in one macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && rst_n && read_hit && write_hit) begin
        $error("run bank: read and write in macro %0d in one cycle", m);
      end
    end
`endif
  end

  // Select the macro that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_macro_q <= 2'd0;
    end else if (rd_en) begin
      rd_macro_q <= rd_macro;
    end
  end

  always_comb begin
    case (rd_macro_q)
      2'd1: rd_data = macro_data[1];
      2'd2: rd_data = macro_data[2];
      default: rd_data = macro_data[0];
    endcase
  end

endmodule
