// Full-rate register slice

module kmb_egress_slice #(
  parameter int WIDTH = 256,
  parameter bit RESET_DATA = 1'b0,
  parameter bit GATED = 1'b1,
  parameter int GROUP_BITS = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_stall;
  logic             main_enable;
  logic             skid_enable;
  logic [WIDTH-1:0] main_next;

  assign in_fire = in_valid & in_ready;
  assign out_stall = out_valid & ~out_ready;
  assign skid_valid_next = (skid_valid | in_fire) & out_stall;

  // Track occupancy and register the upstream ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= skid_valid | in_fire | out_stall;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Capture into the skid register whenever it is empty, and load the
  // main register unless its beat is held. The downstream ready reaches
  // only the main register's load enables, one for each group below, and
  // the three state flops above.
  assign skid_enable = ~skid_valid & in_valid;
  assign main_enable = ~out_stall & (skid_valid | in_valid);
  assign main_next = skid_valid ? skid_data : in_data;

  // Gate the registers in groups of GROUP_BITS. Where the enables arrive
  // too late for a gate, which is clocked ahead of its flops, the registers
  // take their enables on the data path instead (GATED = 0), each group
  // with its own copy of the occupancy.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < WIDTH) ? LOW + GROUP_BITS - 1 : WIDTH - 1;

    logic              skid_clk;
    logic              main_clk;
    logic              skid_load;
    logic              main_load;
    logic [HIGH-LOW:0] skid_q;
    logic [HIGH-LOW:0] main_q;
    logic [HIGH-LOW:0] group_next;

    if (GATED) begin : g_gated
      kmb_clock_gate u_skid_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (skid_enable),
        .scan_en (scan_en),
        .gclk    (skid_clk)
      );

      kmb_clock_gate u_main_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (main_enable),
        .scan_en (scan_en),
        .gclk    (main_clk)
      );

      assign skid_load = 1'b1;
      assign main_load = 1'b1;
      assign group_next = main_next[HIGH:LOW];
    end else begin : g_plain
      logic group_out_valid;
      logic group_skid_valid;

      // Copy the occupancy flops into every group, so that the downstream
      // ready and the skid select each drive only this group's bits. The
      // registers load whenever they are free: what they take while the
      // slice is empty is never shown as valid.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_out_valid <= 1'b0;
          group_skid_valid <= 1'b0;
        end else begin
          group_out_valid <= skid_valid | in_fire | out_stall;
          group_skid_valid <= skid_valid_next;
        end
      end

      assign skid_clk = clk;
      assign main_clk = clk;
      assign skid_load = ~group_skid_valid;
      assign main_load = ~group_out_valid | out_ready;
      assign group_next = group_skid_valid ? skid_q : in_data[HIGH:LOW];
    end

    always_ff @(posedge skid_clk) begin
      if (skid_load) begin
        skid_q <= in_data[HIGH:LOW];
      end
    end

    assign skid_data[HIGH:LOW] = skid_q;

    if (RESET_DATA) begin : g_reset_data
      always_ff @(posedge main_clk) begin
        if (!rst_n) begin
          main_q <= '0;
        end else if (main_load) begin
          main_q <= group_next;
        end
      end
    end else begin : g_plain_data
      always_ff @(posedge main_clk) begin
        if (main_load) begin
          main_q <= group_next;
        end
      end
    end

    assign out_data[HIGH:LOW] = main_q;
  end

endmodule
