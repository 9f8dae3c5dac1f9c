// Core-side status and chunk events

module kmb_status (
  input  logic clk,
  input  logic rst_n,

  input  logic chunk_start,
  input  logic chunk_done,
  input  logic halted,

  output logic status_busy,
  output logic status_halted,

  output logic chunk_request,
  input  logic chunk_acknowledge
);

  localparam int COUNT_BITS = 4;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] held_next;
  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] pending_next;
  logic                  launch;
  logic                  request_next;

  // Count chunks between their first ingest beat and their last egress beat
  always_comb begin
    held_next = held;
    if (chunk_start && !chunk_done && held != COUNT_MAX) begin
      held_next = held + 1'b1;
    end else if (chunk_done && !chunk_start && held != '0) begin
      held_next = held - 1'b1;
    end
  end

  // Start a handshake only once the previous one has fully returned to idle
  assign launch = ~chunk_request & ~chunk_acknowledge & (pending != '0);

  always_comb begin
    pending_next = pending;
    if (chunk_done && !launch && pending != COUNT_MAX) begin
      pending_next = pending + 1'b1;
    end else if (launch && !chunk_done) begin
      pending_next = pending - 1'b1;
    end
  end

  always_comb begin
    request_next = chunk_request;
    if (chunk_request && chunk_acknowledge) begin
      request_next = 1'b0;
    end else if (launch) begin
      request_next = 1'b1;
    end
  end

  // Hold the crossing levels in flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      pending <= '0;
      chunk_request <= 1'b0;
      status_busy <= 1'b0;
      status_halted <= 1'b0;
    end else begin
      held <= held_next;
      pending <= pending_next;
      chunk_request <= request_next;
      status_busy <= held_next != '0;
      status_halted <= halted;
    end
  end

endmodule
