// Join control

module kmb_join_ctrl
  import kmb_pkg::*;
  import kmb_join_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    part_index,
  input  logic                          chunk_ready,
  input  logic [LENGTH_BITS-1:0]        chunk_length,
  input  logic                          finished,
  input  logic                          cp_hold,
  output logic                          clear,
  output logic                          run,
  output logic [CODE_BITS-1:0]          code,
  output logic [OFFSET_BITS-1:0]        delta,
  output logic [1:0]                    dx,
  output logic [1:0]                    dy,
  output logic [1:0]                    dz,
  output logic                          join_done
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    EMPTY
  } state_t;

  state_t                 state;
  logic [CODE_BITS-1:0]   first_code;
  logic [CODE_BITS-1:0]   last_code;
  logic [CODE_BITS-1:0]   next_code;
  logic                   start;
  logic                   advance;
  logic                   empty;
  logic                   empty_done;
  logic [1:0]             next_dx;
  logic [1:0]             next_dy;
  logic [1:0]             next_dz;
  logic [OFFSET_BITS-1:0] next_delta;

  // Pick the offset codes of this partition
  always_comb begin
    case (part_index)
      2'd0: first_code = 5'd14;
      2'd1: first_code = 5'd18;
      2'd2: first_code = 5'd21;
      default: first_code = 5'd24;
    endcase
  end

  assign last_code = (part_index == 2'd0) ? 5'd17 : first_code + 5'd2;

  // Sequence the offsets of each chunk
  assign empty = chunk_length == '0;
  assign start = (state == IDLE) & chunk_ready & ~empty;
  assign advance = (state == RUN) & finished & (code != last_code);
  assign next_code = start ? first_code : code + 5'd1;

  // Close an empty chunk only once compaction has room for its end beat
  assign empty_done = ((state == IDLE) & chunk_ready & empty & ~cp_hold) | ((state == EMPTY) & ~cp_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end else if (chunk_ready & empty & cp_hold) begin
            state <= EMPTY;
          end
        end
        CLEAR: begin
          state <= RUN;
        end
        EMPTY: begin
          if (!cp_hold) begin
            state <= IDLE;
          end
        end
        default: begin
          if (finished) begin
            state <= (code == last_code) ? IDLE : CLEAR;
          end
        end
      endcase
    end
  end

  assign clear = state == CLEAR;
  assign run = state == RUN;

  // Split the next code into its offset, code = 9*(dx+1) + 3*(dy+1) + (dz+1)
  assign next_dx = 2'(next_code / 5'd9) - 2'd1;
  assign next_dy = 2'((next_code / 5'd3) % 5'd3) - 2'd1;
  assign next_dz = 2'(next_code % 5'd3) - 2'd1;

  // Form the key offset dx*8192 + dy*64 + dz in two's complement
  assign next_delta = {next_dx, 13'd0} + {{7{next_dy[1]}}, next_dy, 6'd0} + {{13{next_dz[1]}}, next_dz};

  // Load the offset for each new pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= '0;
      dx <= '0;
      dy <= '0;
      dz <= '0;
      delta <= '0;
    end else if (start | advance) begin
      code <= next_code;
      dx <= next_dx;
      dy <= next_dy;
      dz <= next_dz;
      delta <= next_delta;
    end
  end

  // Pulse once per chunk, also for an empty one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_done <= 1'b0;
    end else begin
      join_done <= empty_done | ((state == RUN) & finished & (code == last_code));
    end
  end

endmodule
