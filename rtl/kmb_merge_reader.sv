// Merge run reader

module kmb_merge_reader #(
  parameter int RUN = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic [1:0] pass,
  input  logic [9:0] word_total,
  input  logic [1:0] length_tail,

  input  logic       issue,
  output logic       pending,
  output logic       req_end,
  output logic [7:0] req_row,
  output logic [1:0] req_macro,
  output logic [5:0] req_tag,
  output logic [3:0] req_invalid
);

  // Run RUN of each group of four runs; a run is 4, 16, 64 or 256 words
  logic [10:0] start_addr;
  logic [9:0]  start_row;
  logic [1:0]  start_macro;
  logic [7:0]  run_last;
  logic [9:0]  run_rows;
  logic [10:0] jump;

  always_comb begin
    case (pass)
      2'd0: begin
        start_addr = 11'(RUN * 4);
        start_row = 10'((RUN * 4) / 3);
        start_macro = 2'((RUN * 4) % 3);
        run_last = 8'd3;
        run_rows = 10'd4;
        jump = 11'(3 * 4 + 1);
      end
      2'd1: begin
        start_addr = 11'(RUN * 16);
        start_row = 10'((RUN * 16) / 3);
        start_macro = 2'((RUN * 16) % 3);
        run_last = 8'd15;
        run_rows = 10'd16;
        jump = 11'(3 * 16 + 1);
      end
      2'd2: begin
        start_addr = 11'(RUN * 64);
        start_row = 10'((RUN * 64) / 3);
        start_macro = 2'((RUN * 64) % 3);
        run_last = 8'd63;
        run_rows = 10'd64;
        jump = 11'(3 * 64 + 1);
      end
      default: begin
        start_addr = 11'(RUN * 256);
        start_row = 10'((RUN * 256) / 3);
        start_macro = 2'((RUN * 256) % 3);
        run_last = 8'd255;
        run_rows = 10'd256;
        jump = 11'(3 * 256 + 1);
      end
    endcase
  end

  logic [10:0] addr_q;
  logic [9:0]  row_q;
  logic [1:0]  macro_q;
  logic [7:0]  offset_q;
  logic [5:0]  tag_q;
  logic        finished_q;

  // Request the next word, or the end marker once the run is past the chunk
  logic       last_word;
  logic [9:0] step_row;
  logic [1:0] step_macro;

  assign pending = ~finished_q;
  assign req_end = addr_q >= {1'b0, word_total};
  assign req_row = row_q[7:0];
  assign req_macro = macro_q;
  assign req_tag = tag_q;
  assign last_word = addr_q == ({1'b0, word_total} - 11'd1);
  assign step_row = (macro_q == 2'd2) ? row_q + 10'd1 : row_q;
  assign step_macro = (macro_q == 2'd2) ? 2'd0 : macro_q + 2'd1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      req_invalid[l] = last_word & (length_tail != 2'd0) & (2'(l) >= length_tail);
    end
  end

  logic gclk;

  kmb_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (issue | clear),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Step to the next word, or jump over the other three runs at a run's end
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      finished_q <= 1'b1;
      addr_q <= '0;
      row_q <= '0;
      macro_q <= '0;
      offset_q <= '0;
      tag_q <= '0;
    end else if (clear) begin
      finished_q <= 1'b0;
      addr_q <= start_addr;
      row_q <= start_row;
      macro_q <= start_macro;
      offset_q <= '0;
      tag_q <= '0;
    end else if (req_end) begin
      finished_q <= 1'b1;
    end else if (offset_q == run_last) begin
      addr_q <= addr_q + jump;
      row_q <= step_row + run_rows;
      macro_q <= step_macro;
      offset_q <= '0;
      tag_q <= tag_q + 6'd1;
    end else begin
      addr_q <= addr_q + 11'd1;
      row_q <= step_row;
      macro_q <= step_macro;
      offset_q <= offset_q + 8'd1;
    end
  end

endmodule
