// Egress arbiter and output slice

module kmb_egress
  import kmb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [3:0]                            pair_valid,
  output logic [3:0]                            pair_ready,
  input  logic [3:0][BEAT_BITS-1:0]             pair_data,
  input  logic [3:0][BACKLOG_BITS-1:0]          stat_backlog,

  output logic                                  egress_tvalid,
  input  logic                                  egress_tready,
  output logic [BEAT_BITS-1:0]                  egress_tdata,
  output logic [BEAT_BITS/8-1:0]                egress_tkeep,
  output logic                                  egress_tlast,

  output logic                                  chunk_done
);

  localparam int SLOT_BITS = BEAT_BITS / BEAT_PAIRS;
  localparam int HEAD_BITS = BEAT_BITS + 1;
  localparam int OUT_BITS = BEAT_BITS + BEAT_BITS / 8 + 1;
  localparam int VALID_BIT = PAIR_BITS;
  localparam int END_BIT = PAIR_BITS + 1;

  logic [3:0][HEAD_BITS-1:0]    slice_in;
  logic [3:0][HEAD_BITS-1:0]    head_data;
  logic [3:0]                   head_valid;
  logic [3:0]                   head_end;
  logic [3:0]                   head_pairs;
  logic [3:0]                   pop;

  logic [3:0][BACKLOG_BITS-1:0] backlog;
  logic [3:0][3:0]              prefer;
  logic [3:0][3:0]              wins;

  logic [3:0]                   ended;
  logic [3:0]                   ended_next;
  logic [3:0]                   others_ended;
  logic [3:0]                   eligible;
  logic [3:0]                   final_record;
  logic [3:0]                   droppable;
  logic [3:0]                   sendable;
  logic [3:0]                   candidate;
  logic [3:0]                   grant;

  logic                         select_valid;
  logic                         select_last;
  logic [BEAT_BITS-1:0]         select_data;
  logic                         up_valid;
  logic                         up_ready;
  logic [OUT_BITS-1:0]          up_beat;
  logic [BEAT_BITS-1:0]         up_data;
  logic [BEAT_BITS/8-1:0]       up_keep;

  logic                         out_valid;
  logic [OUT_BITS-1:0]          out_beat;

  // Mark beats that carry pairs before they enter the slices
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic any_pair;
      any_pair = 1'b0;
      for (int s = 0; s < BEAT_PAIRS; s++) begin
        any_pair = any_pair | pair_data[p][SLOT_BITS*s+VALID_BIT];
      end
      slice_in[p] = {any_pair, pair_data[p]};
    end
  end

  // Register every partition boundary. Like the output slice, the input
  // slices take their enables on the data path: the arbiter's pop reaches
  // them late in the cycle, and their gated branches had left the egress
  // registers up to 190 ps after the rest of the tree.
  for (genvar p = 0; p < 4; p++) begin : g_input
    kmb_egress_slice #(
      .WIDTH      (HEAD_BITS),
      .RESET_DATA (1'b0),
      .GATED      (1'b0),
      .GROUP_BITS (32)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (pair_valid[p]),
      .in_ready  (pair_ready[p]),
      .in_data   (slice_in[p]),
      .out_valid (head_valid[p]),
      .out_ready (pop[p]),
      .out_data  (head_data[p])
    );

    assign head_pairs[p] = head_data[p][BEAT_BITS];
    assign head_end[p] = head_data[p][END_BIT];
  end

  // Register the backlogs and rank them a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      prefer <= '0;
    end else begin
      backlog <= stat_backlog;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          prefer[p][q] <= backlog[p] >= backlog[q];
        end
      end
    end
  end

  // Break ties toward the lower partition number
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p < q) begin
          wins[p][q] = prefer[p][q];
        end else if (p > q) begin
          wins[p][q] = ~prefer[q][p];
        end else begin
          wins[p][q] = 1'b1;
        end
      end
    end
  end

  // Classify the head beats
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      others_ended[p] = &(ended | (4'b0001 << p));
    end
  end

  assign eligible = head_valid & ~ended;
  assign final_record = head_end & others_ended;
  assign droppable = eligible & ~head_pairs & ~final_record;
  assign sendable = eligible & ~droppable;

  // Send beats ahead of dropping empty end records
  assign candidate = (|sendable) ? sendable : droppable;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = candidate[p];
      for (int q = 0; q < 4; q++) begin
        if (candidate[q] && !wins[p][q]) begin
          grant[p] = 1'b0;
        end
      end
    end
  end

  assign pop = grant & (droppable | {4{up_ready}});

  // Hold back every partition that has ended until all four have
  always_comb begin
    ended_next = ended;
    for (int p = 0; p < 4; p++) begin
      if (pop[p] && head_end[p]) begin
        if (others_ended[p]) begin
          ended_next = '0;
        end else begin
          ended_next[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
    end else begin
      ended <= ended_next;
    end
  end

  // Select the granted beat
  always_comb begin
    select_data = '0;
    for (int p = 0; p < 4; p++) begin
      select_data = select_data | ({BEAT_BITS{grant[p]}} & head_data[p][BEAT_BITS-1:0]);
    end
  end

  assign select_valid = |(grant & sendable);
  assign select_last = |(grant & final_record);

  // Format the slots and derive the byte qualifiers
  always_comb begin
    for (int s = 0; s < BEAT_PAIRS; s++) begin
      logic slot_valid;
      slot_valid = select_data[SLOT_BITS*s+VALID_BIT];
      up_data[SLOT_BITS*s +: SLOT_BITS] = '0;
      up_data[SLOT_BITS*s +: PAIR_BITS] = {PAIR_BITS{slot_valid}} & select_data[SLOT_BITS*s +: PAIR_BITS];
      up_keep[4*s +: 4] = {4{slot_valid}};
    end
  end

  assign up_valid = select_valid;
  assign up_beat = {select_last, up_keep, up_data};

  // Drive the pins from the output slice. Its registers take their
  // enables on the data path, because egress_tready reaches them 291 ps
  // after the mean clock and a clock gate would need it earlier still.
  // Each 32 bits have their own copy of the slice's occupancy, so that
  // egress_tready drives ten small enable trees.
  kmb_egress_slice #(
    .WIDTH      (OUT_BITS),
    .RESET_DATA (1'b1),
    .GATED      (1'b0),
    .GROUP_BITS (32)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (up_valid),
    .in_ready  (up_ready),
    .in_data   (up_beat),
    .out_valid (out_valid),
    .out_ready (egress_tready),
    .out_data  (out_beat)
  );

  // Gate the valid with the synchronized reset, which also comes from a flop,
  // so that it falls in the first cycle of a core reset
  assign egress_tvalid = out_valid & rst_n;
  assign egress_tdata = out_beat[BEAT_BITS-1:0];
  assign egress_tkeep = out_beat[BEAT_BITS +: BEAT_BITS/8];
  assign egress_tlast = out_beat[OUT_BITS-1];

  // Report each chunk taken by the consumer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= out_valid & egress_tready & out_beat[OUT_BITS-1];
    end
  end

endmodule
