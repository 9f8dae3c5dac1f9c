// Reset of unknown state

`timescale 1ps/1ps

// Top level, one copy from an unknown state. In functional mode both
// resets are held for 16 core cycles through the synchronizer. In test
// mode the synchronizer is bypassed and each reset is low for a single
// edge of its clock, which every register with a synchronous reset obeys,
// while a register that lost its reset keeps an unknown state.
// The downstream ready is unknown throughout, and the ingest valid until
// the reset ends, so that a valid register that lost its reset cannot be
// cleared by whatever the stream peers happen to drive.
module reset_x_top_run #(
  parameter bit TEST_MODE = 1'b0
) (
  output int faults [6],
  output int core_samples,
  output int fabric_samples,
  output bit done
);
  localparam int CORE_HALF_PS = 455;
  localparam int FABRIC_HALF_PS = 1250;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;
  localparam string RUN = TEST_MODE ? "test-mode reset of one edge" : "functional reset";
  localparam string NAMES [6] = '{"ingest_tready", "egress_tvalid", "egress_tlast", "ahb_hreadyout", "ahb_hresp", "irq"};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ingest_tvalid = 'x;
  logic [127:0] ingest_tdata = 'x;
  logic [15:0] ingest_tkeep = 'x;
  logic ingest_tlast = 'x;
  logic egress_tready = 'x;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = TEST_MODE;
  logic [15:0] scan_in = 'x;
  wire ingest_tready;
  wire egress_tvalid;
  wire [255:0] egress_tdata;
  wire [31:0] egress_tkeep;
  wire egress_tlast;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [15:0] scan_out;

  kmb_top dut (.*);

  initial forever #CORE_HALF_PS core_clk = ~core_clk;
  initial begin
    #300;
    forever #FABRIC_HALF_PS fabric_clk = ~fabric_clk;
  end

  bit core_in_reset = 1'b0;
  bit core_after_reset = 1'b0;
  bit fabric_in_reset = 1'b0;
  bit fabric_after_reset = 1'b0;

  initial faults = '{default: 0};

  // Count one output's faults: unknown, or off the value that the reset sets
  function automatic void sample(int index, logic value, logic expected);
    if ($isunknown(value) || (expected !== 1'bx && value !== expected)) begin
      if (faults[index] < 3) $display("reset: %s is %b at %0t ps (%s)", NAMES[index], value, $time, RUN);
      faults[index]++;
    end
  endfunction

  // Sample core outputs at each falling edge: ingest_tready and
  // egress_tvalid low while the core logic is in reset, all known after it
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      core_samples++;
      sample(0, ingest_tready, 1'b0);
      sample(1, egress_tvalid, 1'b0);
    end
    if (core_after_reset) begin
      core_samples++;
      sample(0, ingest_tready, 1'bx);
      sample(1, egress_tvalid, 1'bx);
      sample(2, egress_tlast, 1'bx);
    end
  end

  // Sample fabric outputs at each falling edge: the reset values while the
  // fabric reset is low, all known after it
  always @(negedge fabric_clk) begin
    if (fabric_in_reset) begin
      fabric_samples++;
      sample(3, ahb_hreadyout, 1'b1);
      sample(4, ahb_hresp, 1'b0);
      sample(5, irq, 1'b0);
    end
    if (fabric_after_reset) begin
      fabric_samples++;
      sample(3, ahb_hreadyout, 1'bx);
      sample(4, ahb_hresp, 1'bx);
      sample(5, irq, 1'bx);
    end
  end

  // Give the fabric reset its first fabric edge. The core runs on from its
  // unknown state until four edges later, because its port handshake reads
  // CTRL.halt through a synchronizer, and then gets its single reset edge.
  if (TEST_MODE) begin : g_short
    initial begin
      core_rst_n = 1'b1;
      @(posedge fabric_clk);
      fabric_rst_n <= 1'b1;
      #100;
      fabric_after_reset = 1'b1;
      repeat (4) @(posedge core_clk);
      #100;
      core_rst_n = 1'b0;
      @(posedge core_clk);
      #100;
      core_rst_n = 1'b1;
      ingest_tvalid = 1'b0;
      core_after_reset = 1'b1;
      fork
        repeat (CHECK_CYCLES) @(posedge core_clk);
        repeat (CHECK_CYCLES) @(posedge fabric_clk);
      join
      done = 1'b1;
    end
  end else begin : g_long
    initial begin
      // Hold both resets, start checking once each domain's reset has acted.
      // The core logic enters reset at the second core edge, and its
      // registers take their values at the third.
      fork
        begin
          repeat (3) @(posedge core_clk);
          core_in_reset = 1'b1;
        end
        begin
          @(posedge fabric_clk);
          fabric_in_reset = 1'b1;
        end
      join
      repeat (RESET_CYCLES) @(posedge core_clk);

      // Release the fabric reset on its clock edge and the core reset freely
      @(posedge fabric_clk);
      fabric_rst_n <= 1'b1;
      #100;
      fabric_in_reset = 1'b0;
      fabric_after_reset = 1'b1;
      core_rst_n = 1'b1;
      ingest_tvalid = 1'b0;
      core_in_reset = 1'b0;
      core_after_reset = 1'b1;
      fork
        repeat (CHECK_CYCLES) @(posedge core_clk);
        repeat (CHECK_CYCLES) @(posedge fabric_clk);
      join
      done = 1'b1;
    end
  end
endmodule

module reset_x_top_tb;
  localparam int CHECK_CYCLES = 64;
  localparam string NAMES [6] = '{"ingest_tready", "egress_tvalid", "egress_tlast", "ahb_hreadyout", "ahb_hresp", "irq"};

  int long_faults [6];
  int short_faults [6];
  int long_core_samples;
  int long_fabric_samples;
  int short_core_samples;
  int short_fabric_samples;
  bit long_done;
  bit short_done;

  reset_x_top_run #(.TEST_MODE(1'b0)) long_run (
    .faults         (long_faults),
    .core_samples   (long_core_samples),
    .fabric_samples (long_fabric_samples),
    .done           (long_done)
  );

  reset_x_top_run #(.TEST_MODE(1'b1)) short_run (
    .faults         (short_faults),
    .core_samples   (short_core_samples),
    .fabric_samples (short_fabric_samples),
    .done           (short_done)
  );

  // Print each output's faults over both runs, then the closing line
  initial begin
    int passed;
    int failed;
    $display("reset: two copies, one with both resets low for 16 core cycles, one in test mode with one edge of each reset, then %0d cycles of each clock checked",
             CHECK_CYCLES);
    wait (long_done && short_done);
    passed = 0;
    failed = 0;
    foreach (NAMES[index]) begin
      $display("reset: %s %0d faulty samples in the functional reset, %0d in the test-mode reset: %s", NAMES[index],
               long_faults[index], short_faults[index], long_faults[index] + short_faults[index] ? "FAIL" : "PASS");
      if (long_faults[index] + short_faults[index]) failed++;
      else passed++;
    end
    if (long_core_samples < CHECK_CYCLES || long_fabric_samples < CHECK_CYCLES ||
        short_core_samples < CHECK_CYCLES || short_fabric_samples < CHECK_CYCLES) begin
      $display("reset: too few samples, %0d and %0d core, %0d and %0d fabric", long_core_samples, short_core_samples,
               long_fabric_samples, short_fabric_samples);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $error("reset: control outputs unknown after reset");
    $finish;
  end

  initial begin
    #2_000_000;
    $error("reset: watchdog expired");
    $finish;
  end
endmodule

// Partition, one copy from an unknown state. In the first the core reset
// is low for 16 cycles, in the second for a single edge, as the top gives
// it in test mode. The pair ready is unknown throughout.
module reset_x_join_run #(
  parameter bit SHORT = 1'b0
) (
  output int faults [3],
  output int samples,
  output bit done
);
  localparam int CORE_HALF_PS = 455;
  localparam int RESET_CYCLES = SHORT ? 1 : 16;
  localparam int CHECK_CYCLES = 64;
  localparam string RUN = SHORT ? "reset of one edge" : "reset of 16 cycles";

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic bcast_valid = 1'b0;
  logic bcast_last = 'x;
  logic [11:0] bcast_length = 'x;
  logic [383:0] bcast_row = 'x;
  logic pair_ready = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  wire pair_valid;
  wire [255:0] pair_data;
  wire stat_join_done;
  wire [9:0] stat_backlog;
  wire [15:0] scan_out;

  kmb_join dut (.*);

  initial forever #CORE_HALF_PS core_clk = ~core_clk;

  bit checking = 1'b0;

  initial faults = '{default: 0};

  // Count one output's unknown samples
  function automatic void sample(int index, string name, logic [9:0] value, int width);
    string text;
    if ($isunknown(value)) begin
      text = $sformatf("%b", value);
      if (faults[index] < 3) $display("reset: %s is %s at %0t ps (%s)", name, text.substr(10 - width, 9), $time, RUN);
      faults[index]++;
    end
  endfunction

  // Sample at each falling edge once the reset has acted
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      sample(0, "pair_valid", 10'(pair_valid), 1);
      sample(1, "stat_join_done", 10'(stat_join_done), 1);
      sample(2, "stat_backlog", stat_backlog, 10);
    end
  end

  initial begin
    @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    done = 1'b1;
  end
endmodule

module reset_x_join_tb;
  localparam int CHECK_CYCLES = 64;
  localparam string NAMES [3] = '{"pair_valid", "stat_join_done", "stat_backlog"};

  int long_faults [3];
  int short_faults [3];
  int long_samples;
  int short_samples;
  bit long_done;
  bit short_done;

  reset_x_join_run #(.SHORT(1'b0)) long_run (
    .faults  (long_faults),
    .samples (long_samples),
    .done    (long_done)
  );

  reset_x_join_run #(.SHORT(1'b1)) short_run (
    .faults  (short_faults),
    .samples (short_samples),
    .done    (short_done)
  );

  // Print each output, then one verdict for the pair port and one for the
  // status outputs
  initial begin
    int port_faults [2];
    int passed;
    int failed;
    $display("reset: two copies, one with the core reset low for 16 cycles, one for a single edge, then %0d cycles checked",
             CHECK_CYCLES);
    wait (long_done && short_done);
    foreach (NAMES[index]) begin
      $display("reset: %s unknown in %0d of %0d samples after a reset of 16 cycles, %0d of %0d after one edge",
               NAMES[index], long_faults[index], long_samples, short_faults[index], short_samples);
    end
    port_faults[0] = long_faults[0] + short_faults[0];
    port_faults[1] = long_faults[1] + short_faults[1] + long_faults[2] + short_faults[2];
    $display("reset: pair port (pair_valid): %s", port_faults[0] ? "FAIL" : "PASS");
    $display("reset: status (stat_join_done, stat_backlog): %s", port_faults[1] ? "FAIL" : "PASS");
    passed = (port_faults[0] == 0) + (port_faults[1] == 0);
    failed = 2 - passed;
    if (long_samples < CHECK_CYCLES || short_samples < CHECK_CYCLES) begin
      $display("reset: too few samples, %0d and %0d", long_samples, short_samples);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $error("reset: control outputs unknown after reset");
    $finish;
  end

  initial begin
    #1_000_000;
    $error("reset: watchdog expired");
    $finish;
  end
endmodule
