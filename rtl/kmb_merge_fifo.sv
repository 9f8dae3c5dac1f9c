// Merge block FIFO with registered head and next entry

module kmb_merge_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 156,
  parameter int KEY_WIDTH = 39
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,

  output logic [WIDTH-1:0]     head,
  output logic [KEY_WIDTH-1:0] next_key,
  output logic                 ready,
  output logic                 deep
);

  // Slot s holds the entry s places behind the head, and fill_q is a
  // thermometer of the fill, so the head, the next key and both flags
  // leave straight from flops and no pointer lies on the merge loops.
  logic [WIDTH-1:0] slot_q [DEPTH];
  logic [DEPTH-1:0] fill_q;
  logic [DEPTH-1:0] fill_next;
  logic [DEPTH:0]   occupied_q;

  assign occupied_q = {1'b0, fill_q};
  assign head = slot_q[0];
  assign next_key = slot_q[1][KEY_WIDTH-1:0];
  assign ready = occupied_q[0];
  assign deep = occupied_q[1];

  // Shift toward the head on a pop, append a push behind the last entry
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic             tail;
    logic             load;
    logic             gclk;
    logic [WIDTH-1:0] data_q;

    if (s == 0) begin : g_first
      assign tail = 1'b1;
    end else begin : g_rest
      assign tail = occupied_q[s-1];
    end

    assign load = pop ? (occupied_q[s+1] | (push & occupied_q[s])) : (push & ~occupied_q[s] & tail);
    assign fill_next[s] = pop ? (occupied_q[s+1] | (push & occupied_q[s])) : (occupied_q[s] | (push & tail));

    kmb_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Select by the fill alone: a slot whose successor is empty only ever takes the push
    always_ff @(posedge gclk) begin
      data_q <= occupied_q[s+1] ? slot_q[(s+1) % DEPTH] : push_data;
    end

    assign slot_q[s] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_q <= '0;
    end else begin
      fill_q <= fill_next;
    end
  end

`ifndef SYNTHESIS
  // Check only once a reset has been seen, since every flop may start at
  // any value and the synchronized reset takes a few cycles to assert
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !clear && push && !pop && occupied_q[DEPTH-1]) begin
      $error("merge FIFO: push into a full FIFO");
    end
    if (reset_seen && rst_n && !clear && pop && !occupied_q[0]) begin
      $error("merge FIFO: pop from an empty FIFO");
    end
  end
`endif

endmodule
