// Join row reader

module kmb_join_stream
  import kmb_pkg::*;
  import kmb_join_pkg::*;
#(
  parameter bit SHIFT = 1'b1,
  parameter int BITS = SHIFT ? STREAM_BITS : LIST_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        run,
  input  logic [LENGTH_BITS-1:0]      length,
  input  logic [OFFSET_BITS-1:0]      delta,
  input  logic [1:0]                  dx,
  input  logic [1:0]                  dy,
  input  logic [1:0]                  dz,
  input  logic                        room,
  output logic                        ce,
  output logic [7:0]                  address,
  input  logic [ROW_BITS-1:0]         rdata,
  output logic                        row_valid,
  output logic [ROW_ENTRIES*BITS-1:0] row
);

  // Add as a parallel-prefix tree, because the sum follows the SRAM's read
  // data in the same cycle and a ripple adder leaves too little slack there
  function automatic logic [SHIFT_BITS-1:0] prefix_sum(input logic [SHIFT_BITS-1:0] a, input logic [SHIFT_BITS-1:0] b);
    logic [SHIFT_BITS-1:0] generate_bits;
    logic [SHIFT_BITS-1:0] propagate_bits;
    logic [SHIFT_BITS-1:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < SHIFT_BITS; span = span * 2) begin
      for (int i = SHIFT_BITS - 1; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[SHIFT_BITS-2:0], 1'b0};
  endfunction

  logic [LENGTH_BITS-1:0] remaining;
  logic [LENGTH_BITS-1:0] take;
  logic                   issue;
  logic                   pending;
  logic                   pending_real;
  logic [3:0]             pending_count;
  logic [SHIFT_BITS-1:0]  addend;
  logic [5:0]             edge_select;

  // Issue a row when the prefetch has room for it; past the last row, issue empty rows
  assign issue = run & room;
  assign ce = issue & (remaining != '0);
  assign take = (remaining > LENGTH_BITS'(ROW_ENTRIES)) ? LENGTH_BITS'(ROW_ENTRIES) : remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      address <= '0;
      pending <= 1'b0;
      pending_real <= 1'b0;
      pending_count <= '0;
    end else if (clear) begin
      remaining <= length;
      address <= '0;
      pending <= 1'b0;
      pending_real <= 1'b0;
      pending_count <= '0;
    end else begin
      pending <= issue;
      pending_real <= ce;
      pending_count <= take[3:0];
      if (ce) begin
        remaining <= remaining - take;
        address <= address + 8'd1;
      end
    end
  end

  assign row_valid = pending;

  // Copy the offset beside the adders while the pass is cleared, because the
  // control's offset registers sit far from the rows and feed every entry
  if (SHIFT) begin : g_offset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addend <= '0;
        edge_select <= '0;
      end else if (clear) begin
        addend <= {{(SHIFT_BITS-OFFSET_BITS){delta[OFFSET_BITS-1]}}, delta};
        edge_select <= {dx == 2'b01, dx == 2'b11, dy == 2'b01, dy == 2'b11, dz == 2'b01, dz == 2'b11};
      end
    end
  end else begin : g_no_copy
    assign addend = '0;
    assign edge_select = '0;
  end

  // Mark entries past the chunk length invalid and clear their fields
  for (genvar e = 0; e < ROW_ENTRIES; e++) begin : g_entry
    logic                  valid;
    logic [KEY_BITS-1:0]   key;
    logic [INDEX_BITS-1:0] index;

    assign valid = pending_real & (pending_count > 4'(e));
    assign key = rdata[ENTRY_BITS*e + INDEX_BITS +: KEY_BITS];
    assign index = rdata[ENTRY_BITS*e +: INDEX_BITS];

    if (SHIFT) begin : g_shift
      logic [6:0]            x;
      logic [6:0]            y;
      logic [5:0]            z;
      logic                  edge_x;
      logic                  edge_y;
      logic                  edge_z;
      logic [SHIFT_BITS-1:0] shifted;

      assign x = key[19:13];
      assign y = key[12:6];
      assign z = key[5:0];

      // Flag coordinates that the offset moves out of the tile
      assign edge_x = (edge_select[5] & (x == 7'd127)) | (edge_select[4] & (x == 7'd0));
      assign edge_y = (edge_select[3] & (y == 7'd127)) | (edge_select[2] & (y == 7'd0));
      assign edge_z = (edge_select[1] & (z == 6'd63)) | (edge_select[0] & (z == 6'd0));

      // Add the offset to the biased key
      assign shifted = prefix_sum({2'b01, key}, addend);

      assign row[BITS*e +: BITS] = valid ? {1'b1, edge_x | edge_y | edge_z, shifted, index} : '0;
    end else begin : g_plain
      assign row[BITS*e +: BITS] = valid ? {1'b1, key, index} : '0;
    end
  end

  // The list copy is read without an offset
  if (!SHIFT) begin : g_no_offset
    logic unused_offset;

    assign unused_offset = ^{delta, dx, dy, dz, addend, edge_select};
  end

endmodule
