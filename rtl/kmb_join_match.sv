// Join match array

module kmb_join_match
  import kmb_pkg::*;
  import kmb_join_pkg::*;
#(
  parameter int LANES = JOIN_LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES*STREAM_BITS-1:0]  stream_window,
  input  logic [LANES*LIST_BITS-1:0]    list_window,
  input  logic                          state_valid,
  input  logic [CODE_BITS-1:0]          code,
  input  logic                          chunk_end,
  output logic                          mt_valid,
  output logic [LANES-1:0]              mt_hit,
  output logic [LANES*INDEX_BITS-1:0]   mt_out_index,
  output logic [LANES*INDEX_BITS-1:0]   mt_in_index,
  output logic [CODE_BITS-1:0]          mt_code,
  output logic                          mt_end
);

  logic [LANES-1:0]            hit;
  logic [LANES*INDEX_BITS-1:0] out_index;
  logic [LANES*INDEX_BITS-1:0] in_index;
  logic                        index_clk;

  // Compare every stream lane with every list lane; the lowest list lane wins
  for (genvar i = 0; i < LANES; i++) begin : g_stream
    logic [STREAM_BITS-1:0] stream_entry;
    logic                   stream_live;
    logic [LANES-1:0]       equal;
    logic [LANES-1:0]       first;

    assign stream_entry = stream_window[STREAM_BITS*i +: STREAM_BITS];
    assign stream_live = state_valid & stream_entry[STREAM_BITS-1] & ~stream_entry[STREAM_BITS-2];

    for (genvar j = 0; j < LANES; j++) begin : g_list
      logic [LIST_BITS-1:0] list_entry;

      assign list_entry = list_window[LIST_BITS*j +: LIST_BITS];
      assign equal[j] = stream_live & list_entry[LIST_BITS-1]
                      & (stream_entry[INDEX_BITS +: SHIFT_BITS] == {2'b01, list_entry[INDEX_BITS +: KEY_BITS]});
    end

    assign first = equal & ~(equal - LANES'(1));
    assign hit[i] = |equal;

    always_comb begin
      in_index[INDEX_BITS*i +: INDEX_BITS] = '0;
      for (int j = 0; j < LANES; j++) begin
        in_index[INDEX_BITS*i +: INDEX_BITS] = in_index[INDEX_BITS*i +: INDEX_BITS]
          | ({INDEX_BITS{first[j]}} & list_window[LIST_BITS*j +: INDEX_BITS]);
      end
    end

    assign out_index[INDEX_BITS*i +: INDEX_BITS] = {INDEX_BITS{hit[i]}} & stream_entry[INDEX_BITS-1:0];
  end

  // Register the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid <= 1'b0;
      mt_hit <= '0;
      mt_end <= 1'b0;
    end else begin
      mt_valid <= state_valid;
      mt_hit <= hit;
      mt_end <= chunk_end;
    end
  end

  kmb_clock_gate u_index_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (state_valid),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    mt_out_index <= out_index;
    mt_in_index <= in_index;
    mt_code <= code;
  end

endmodule
