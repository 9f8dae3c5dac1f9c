// Reset of unknown state

`timescale 1ps/1ps

// Top level: both clocks run, both resets held low, data inputs unknown
module reset_x_top_tb;
  localparam int CORE_HALF_PS = 455;
  localparam int FABRIC_HALF_PS = 1250;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ingest_tvalid = 1'b0;
  logic [127:0] ingest_tdata = 'x;
  logic [15:0] ingest_tkeep = 'x;
  logic ingest_tlast = 'x;
  logic egress_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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

  int core_samples = 0;
  int fabric_samples = 0;
  int faults [string];
  bit core_in_reset = 1'b0;
  bit core_after_reset = 1'b0;
  bit fabric_in_reset = 1'b0;
  bit fabric_after_reset = 1'b0;

  // Count one output's faults: unknown, or off the value that the reset sets
  function automatic void sample(string name, logic value, logic expected);
    if (!faults.exists(name)) faults[name] = 0;
    if ($isunknown(value) || (expected !== 1'bx && value !== expected)) begin
      if (faults[name] < 3) $display("reset: %s is %b at %0t ps", name, value, $time);
      faults[name]++;
    end
  endfunction

  // Sample core outputs at each falling edge: ingest_tready and
  // egress_tvalid low while the core logic is in reset, all known after it
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      core_samples++;
      sample("ingest_tready", ingest_tready, 1'b0);
      sample("egress_tvalid", egress_tvalid, 1'b0);
    end
    if (core_after_reset) begin
      core_samples++;
      sample("ingest_tready", ingest_tready, 1'bx);
      sample("egress_tvalid", egress_tvalid, 1'bx);
      sample("egress_tlast", egress_tlast, 1'bx);
    end
  end

  // Sample fabric outputs at each falling edge: the reset values while the
  // fabric reset is low, all known after it
  always @(negedge fabric_clk) begin
    if (fabric_in_reset) begin
      fabric_samples++;
      sample("ahb_hreadyout", ahb_hreadyout, 1'b1);
      sample("ahb_hresp", ahb_hresp, 1'b0);
      sample("irq", irq, 1'b0);
    end
    if (fabric_after_reset) begin
      fabric_samples++;
      sample("ahb_hreadyout", ahb_hreadyout, 1'bx);
      sample("ahb_hresp", ahb_hresp, 1'bx);
      sample("irq", irq, 1'bx);
    end
  end

  initial begin
    $display("reset: both resets low for %0d core cycles, then %0d cycles of each clock checked", RESET_CYCLES,
             CHECK_CYCLES);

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
    core_in_reset = 1'b0;
    core_after_reset = 1'b1;
    fork
      repeat (CHECK_CYCLES) @(posedge core_clk);
      repeat (CHECK_CYCLES) @(posedge fabric_clk);
    join
    report();
  end

  // Print each output's count and the closing line
  task automatic report();
    int passed = 0;
    int failed = 0;
    foreach (faults[name]) begin
      $display("reset: %s %0d faulty samples: %s", name, faults[name], faults[name] ? "FAIL" : "PASS");
      if (faults[name]) failed++;
      else passed++;
    end
    if (faults.size() != 6 || core_samples < CHECK_CYCLES || fabric_samples < CHECK_CYCLES) begin
      $display("reset: only %0d outputs, %0d core and %0d fabric samples", faults.size(), core_samples,
               fabric_samples);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $error("reset: control outputs unknown after reset");
    $finish;
  endtask

  initial begin
    #2_000_000;
    $error("reset: watchdog expired");
    $finish;
  end
endmodule

// Partition: core reset held low, broadcast data unknown
module reset_x_join_tb;
  localparam int CORE_HALF_PS = 455;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic bcast_valid = 1'b0;
  logic bcast_last = 'x;
  logic [11:0] bcast_length = 'x;
  logic [383:0] bcast_row = 'x;
  logic pair_ready = 1'b1;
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

  int samples = 0;
  int unknown_valid = 0;
  int unknown_done = 0;
  bit checking = 1'b0;

  // Sample at each falling edge once the reset has acted
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(pair_valid)) begin
        if (unknown_valid < 3) $display("reset: pair_valid is %b at %0t ps", pair_valid, $time);
        unknown_valid++;
      end
      if ($isunknown(stat_join_done)) begin
        if (unknown_done < 3) $display("reset: stat_join_done is %b at %0t ps", stat_join_done, $time);
        unknown_done++;
      end
    end
  end

  initial begin
    automatic int failed = 0;
    $display("reset: core reset low for %0d cycles, then %0d cycles checked", RESET_CYCLES, CHECK_CYCLES);
    @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("reset: pair_valid      unknown in %0d of %0d samples: %s", unknown_valid, samples,
             unknown_valid ? "FAIL" : "PASS");
    $display("reset: stat_join_done  unknown in %0d of %0d samples: %s", unknown_done, samples,
             unknown_done ? "FAIL" : "PASS");
    failed = (unknown_valid != 0) + (unknown_done != 0);
    $display("%0d passed, %0d failed", 2 - failed, failed);
    if (failed) $error("reset: control outputs unknown after reset");
    $finish;
  end

  initial begin
    #1_000_000;
    $error("reset: watchdog expired");
    $finish;
  end
endmodule
