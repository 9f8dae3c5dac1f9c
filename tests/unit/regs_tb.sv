// Register file and status crossing testbench

`timescale 1ns / 1ps

module regs_tb;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] CHUNKS_ADDR = 12'h00C;

  localparam realtime FABRIC_PERIOD = 2.5;
  localparam int COUNT_LAG = 16;

  // Core reset lengths in core cycles (zero for a pulse shorter than a
  // cycle), and the core cycles from a completion to each fall of
  // core_rst_n. The core logic enters reset two cycles after the fall.
  localparam int RESET_LENGTHS[6] = '{0, 1, 3, 6, 17, 40};
  localparam int RESET_GAPS[6] = '{16, 40, 1, 4, 10, 2};

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        rst_n;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic        chunk_start;
  logic        chunk_done;
  logic        halted;
  logic        halt;

  logic        ctrl_halt;
  logic        core_busy;
  logic        core_halted;
  logic        fabric_busy;
  logic        fabric_halted;
  logic [15:0] core_done_gray;
  logic [15:0] fabric_done_gray;
  logic        core_reset_flag;
  logic        fabric_core_reset;

  int          errors;
  logic        reset_edge_seen = 1'b0;
  int          completions;

  // Same wiring as the top level
  kmb_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  kmb_status u_status (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .chunk_start   (chunk_start),
    .chunk_done    (chunk_done),
    .halted        (halted),
    .status_busy   (core_busy),
    .status_halted (core_halted),
    .done_gray     (core_done_gray),
    .reset_flag    (core_reset_flag)
  );

  kmb_sync #(.WIDTH(1), .RESETTABLE(1'b0)) u_sync_halt (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (ctrl_halt),
    .q     (halt)
  );

  kmb_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_sync_status (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     ({core_halted, core_busy}),
    .q     ({fabric_halted, fabric_busy})
  );

  kmb_sync #(.WIDTH(16), .RESETTABLE(1'b0)) u_sync_done (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_done_gray),
    .q     (fabric_done_gray)
  );

  kmb_sync #(.WIDTH(1), .RESETTABLE(1'b0)) u_sync_core_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_flag),
    .q     (fabric_core_reset)
  );

  kmb_regs u_regs (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .ctrl_halt     (ctrl_halt),
    .status_busy   (fabric_busy),
    .status_halted (fabric_halted),
    .done_gray     (fabric_done_gray),
    .core_reset    (fabric_core_reset)
  );

  // Unrelated clocks
  // Vary the phase between the clocks with the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    core_clk = 1'b0;
    #((phase_seed * 37 % 900) / 1000.0);
    forever #0.4545 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Stop a run that hangs or floods the log
  string step_name = "power-up";

  initial begin
    #20000;
    $error("time-out in step: %s", step_name);
    $display("FAIL regs_tb: time-out");
    $fatal(1, "regs_tb timed out");
  end

  always @(errors) begin
    if (errors >= 200) begin
      $display("FAIL regs_tb: %0d errors, stopped", errors);
      $fatal(1, "regs_tb stopped after %0d errors", errors);
    end
  end

  task automatic begin_step(string name);
    step_name = name;
    $display("step: %s", name);
  endtask

  function automatic logic [15:0] gray_count(logic [15:0] gray);
    logic [15:0] count;
    for (int i = 0; i < 16; i++) begin
      count[i] = ^(gray >> i);
    end
    return count;
  endfunction

  // Each monitor reports the first cycle of a failure and stays quiet
  // until the failure ends, so that one fault does not flood the log

  // Check the bus response and the interrupt every fabric cycle
  logic response_quiet = 1'b0;
  logic irq_quiet = 1'b0;
  logic irq_reset_quiet = 1'b0;

  always @(posedge fabric_clk) begin
    logic response_bad;
    logic irq_bad;
    logic irq_reset_bad;
    response_bad = ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0;
    if (response_bad && !response_quiet) begin
      $error("hreadyout or hresp wrong at %0.3f ns", $realtime);
      errors++;
    end
    response_quiet <= response_bad;
    irq_bad = irq !== (u_regs.status_done & u_regs.ctrl_irq_enable);
    if (irq_bad && !irq_quiet) begin
      $error("irq %b does not follow done %b and enable %b at %0.3f ns", irq, u_regs.status_done, u_regs.ctrl_irq_enable, $realtime);
      errors++;
    end
    irq_quiet <= irq_bad;
    // The reset is synchronous, so irq is low from the first edge that sees it
    irq_reset_bad = !fabric_rst_n && reset_edge_seen && irq !== 1'b0;
    if (irq_reset_bad && !irq_reset_quiet) begin
      $error("irq high in fabric reset at %0.3f ns", $realtime);
      errors++;
    end
    irq_reset_quiet <= irq_reset_bad;
    reset_edge_seen <= !fabric_rst_n;
  end

  // Check the Gray count every core cycle. Outside a core reset it steps
  // by one in exactly one bit. The clear in a core reset may change many
  // bits, but only to zero and only once the reset flag has been up for
  // three core cycles, longer than a fabric cycle, so that the fabric sees
  // the flag first.
  logic        gray_watch = 1'b0;
  logic        gray_primed = 1'b0;
  logic        gray_unknown_quiet = 1'b0;
  logic [15:0] gray_last;
  int          flag_age = 0;
  int          gray_clears = 0;

  always @(posedge core_clk) begin
    logic gray_unknown;
    gray_unknown = gray_watch && $isunknown({core_done_gray, core_reset_flag});
    if (gray_unknown && !gray_unknown_quiet) begin
      $error("done_gray %h or reset_flag %b unknown at %0.3f ns", core_done_gray, core_reset_flag, $realtime);
      errors++;
    end
    gray_unknown_quiet <= gray_unknown;
    if (gray_watch && !gray_unknown && gray_primed && core_done_gray !== gray_last) begin
      if (core_done_gray == '0 && flag_age >= 3) begin
        gray_clears++;
      end else if ($countones(core_done_gray ^ gray_last) > 1) begin
        $error("done_gray changed in %0d bits in one core cycle, %h to %h, reset flag up for %0d cycles, at %0.3f ns",
               $countones(core_done_gray ^ gray_last), gray_last, core_done_gray, flag_age, $realtime);
        errors++;
      end else if (gray_count(core_done_gray) != gray_count(gray_last) + 16'd1) begin
        $error("done_gray stepped from count %0d to %0d at %0.3f ns", gray_count(gray_last), gray_count(core_done_gray), $realtime);
        errors++;
      end
    end
    gray_primed <= gray_watch & ~$isunknown(core_done_gray);
    gray_last <= core_done_gray;
    flag_age <= (core_reset_flag === 1'b1) ? flag_age + 1 : 0;
  end

  // Check CHUNKS against the completions given since a known value. Every
  // completion must be counted within 16 fabric cycles of the core edge
  // that took it, and nothing more.
  logic        count_watch = 1'b0;
  logic        count_quiet = 1'b0;
  logic [15:0] count_base;
  realtime     stamps [$];
  int          counted;
  realtime     longest_lag;
  int          largest_step;
  logic [15:0] chunks_last;
  realtime     fabric_last_edge = 0.0;

  always @(posedge fabric_clk) begin
    int seen;
    int due;
    logic count_bad;
    count_bad = 1'b0;
    if (count_watch) begin
      seen = int'(16'(u_regs.chunks - count_base));
      due = 0;
      foreach (stamps[i]) begin
        if (stamps[i] <= fabric_last_edge - COUNT_LAG * FABRIC_PERIOD) begin
          due++;
        end
      end
      count_bad = $isunknown(u_regs.chunks) || seen < due || seen > stamps.size();
      if (count_bad && !count_quiet) begin
        if ($isunknown(u_regs.chunks)) begin
          $error("CHUNKS unknown at %0.3f ns", $realtime);
        end else if (seen < due) begin
          $error("CHUNKS counted %0d of %0d completions that ended %0d fabric cycles ago or more, at %0.3f ns",
                 seen, due, COUNT_LAG, $realtime);
        end else begin
          $error("CHUNKS counted %0d completions where %0d were given, at %0.3f ns", seen, stamps.size(), $realtime);
        end
        errors++;
      end
      while (counted < seen && counted < stamps.size()) begin
        if (fabric_last_edge - stamps[counted] > longest_lag) begin
          longest_lag = fabric_last_edge - stamps[counted];
        end
        counted++;
      end
      if (int'(16'(u_regs.chunks - chunks_last)) > largest_step) begin
        largest_step = int'(16'(u_regs.chunks - chunks_last));
      end
    end
    count_quiet <= count_bad;
    chunks_last <= u_regs.chunks;
    fabric_last_edge = $realtime;
  end

  // Check that STATUS.busy and STATUS.halted are low from four fabric
  // cycles after the core logic enters reset until it leaves
  realtime core_entry = -1.0;
  logic    status_quiet = 1'b0;

  always @(rst_n) begin
    core_entry = (rst_n === 1'b0) ? $realtime : -1.0;
  end

  always @(posedge fabric_clk) begin
    logic status_bad;
    status_bad = core_entry >= 0.0 && $realtime - core_entry > 4 * FABRIC_PERIOD && (fabric_busy !== 1'b0 || fabric_halted !== 1'b0);
    if (status_bad && !status_quiet) begin
      $error("STATUS.busy %b or halted %b still set %0.1f fabric cycles into a core reset",
             fabric_busy, fabric_halted, ($realtime - core_entry) / FABRIC_PERIOD);
      errors++;
    end
    status_quiet <= status_bad;
  end

  // Check the core's halt against the control while asked to
  logic halt_watch = 1'b0;
  logic halt_quiet = 1'b0;
  logic halt_expected;

  always @(posedge core_clk) begin
    logic halt_bad;
    halt_bad = halt_watch && halt !== halt_expected;
    if (halt_bad && !halt_quiet) begin
      $error("halt in the core %b, expected %b, core reset %b, at %0.3f ns", halt, halt_expected, ~rst_n, $realtime);
      errors++;
    end
    halt_quiet <= halt_bad;
  end

  // Bus tasks: drive just after an edge, sample just before the next
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
    ahb_hready = 1'b1;
  endtask

  task automatic address_phase(logic [11:0] addr, logic write, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = addr;
    ahb_hready = 1'b1;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
    @(posedge fabric_clk);
    #0.1;
    address_phase(addr, 1'b1, size);
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    ahb_hwdata = data;
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    @(posedge fabric_clk);
    #0.1;
    address_phase(addr, 1'b0, 3'b010);
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    ahb_hwdata = $urandom;
    #2.2;
    data = ahb_hrdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== value) begin
      $error("%s: read %h from %h, expected %h under mask %h at %0.3f ns", what, data, addr, value, mask, $realtime);
      errors++;
    end
  endtask

  // Write, then read the same register in the very next transfer
  task automatic write_then_read(logic [11:0] addr, logic [31:0] data, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] result;
    @(posedge fabric_clk);
    #0.1;
    address_phase(addr, 1'b1, 3'b010);
    @(posedge fabric_clk);
    #0.1;
    ahb_hwdata = data;
    address_phase(addr, 1'b0, 3'b010);
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    #2.2;
    result = ahb_hrdata;
    if ((result & mask) !== value) begin
      $error("%s: read %h right after the write, expected %h under mask %h", what, result, value, mask);
      errors++;
    end
  endtask

  task automatic chunks_expect(int count, string what);
    expect_read(CHUNKS_ADDR, 32'hFFFF_FFFF, 32'(count & 16'hFFFF), what);
  endtask

  function automatic int chunks_now();
    return int'(u_regs.chunks);
  endfunction

  // Restart the CHUNKS check from the count as it stands
  task automatic count_restart();
    count_base = u_regs.chunks;
    stamps.delete();
    counted = 0;
    longest_lag = 0.0;
    largest_step = 0;
    count_watch = 1'b1;
  endtask

  // Start chunks in consecutive core cycles
  int held_model = 0;

  task automatic start_chunks(int count);
    @(posedge core_clk);
    #0.05;
    chunk_start = 1'b1;
    repeat (count) @(posedge core_clk);
    held_model += count;
    #0.05;
    chunk_start = 1'b0;
  endtask

  // Complete chunks in the core, one every spacing core cycles. Every
  // completion ends a chunk held, so chunks are started ahead where none
  // is held, and with a spacing of two or more one new chunk starts with
  // each completion that would leave none held.
  task automatic complete_chunks(int count, int spacing = 1);
    int ahead;
    ahead = (spacing == 1) ? count : 1;
    if (held_model < ahead) begin
      start_chunks(ahead - held_model);
    end
    @(posedge core_clk);
    #0.05;
    for (int i = 0; i < count; i++) begin
      chunk_done = 1'b1;
      chunk_start = (spacing > 1) && (i < count - 1) && (held_model == 1);
      @(posedge core_clk);
      completions++;
      stamps.push_back($realtime);
      held_model += int'(chunk_start) - 1;
      #0.05;
      chunk_done = 1'b0;
      chunk_start = 1'b0;
      if (i < count - 1 && spacing > 1) begin
        repeat (spacing - 1) @(posedge core_clk);
        #0.05;
      end
    end
  endtask

  task automatic complete_chunk();
    complete_chunks(1);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
    #0.05;
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(posedge fabric_clk);
    #0.1;
  endtask

  // Wait up to 20 fabric cycles for a new count in the first stage of the
  // fabric's synchronizer, or for CHUNKS to move from a value
  task automatic wait_count_crossing(string what);
    int waited;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      #0.1;
      waited++;
    end while (u_sync_done.sync_stage1 === u_sync_done.sync_stage2 && waited < 20);
    if (u_sync_done.sync_stage1 === u_sync_done.sync_stage2) begin
      $error("%s: no new count reached the fabric's synchronizer within 20 fabric cycles", what);
      errors++;
    end
  endtask

  task automatic wait_chunks_change(int from, string what);
    int waited;
    waited = 0;
    while (chunks_now() == from && waited < 20) begin
      @(posedge fabric_clk);
      waited++;
    end
    #0.1;
    if (chunks_now() == from) begin
      $error("%s: CHUNKS still %0d 20 fabric cycles later", what, from);
      errors++;
    end
  endtask

  // Wait for the core logic to enter reset, then for the first core edge
  // that takes rst_n high
  task automatic core_leaves_reset();
    wait (rst_n === 1'b0);
    do begin
      @(posedge core_clk);
    end while (rst_n !== 1'b1);
  endtask

  // Release both resets as the interface asks at power-up, the fabric's
  // at least eight fabric cycles after the core logic enters reset
  task automatic reset_both();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(12);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_cycles(20);
  endtask

  // Assert the core reset for some core cycles, or for 0.3 ns with zero
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    held_model = 0;
    if (cycles == 0) begin
      #0.3;
    end else begin
      core_cycles(cycles);
    end
    core_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    int seed;
    int base;
    int count_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    completions = 0;
    chunk_start = 1'b0;
    chunk_done = 1'b0;
    halted = 1'b0;
    ahb_hwdata = '0;
    bus_idle();
    reset_both();
    gray_watch = 1'b1;
    count_restart();

    begin_step("reset values");
    expect_read(ID_ADDR, 32'hFFFF_FFFF, 32'h4B4D_4201, "ID");
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    expect_read(STATUS_ADDR, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_read(CHUNKS_ADDR, 32'hFFFF_FFFF, 32'h0, "CHUNKS after reset");
    expect_read(12'h010, 32'hFFFF_FFFF, 32'h0, "unmapped 0x010");
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");

    begin_step("writes that must be ignored");
    write(ID_ADDR, 32'hFFFF_FFFF);
    expect_read(ID_ADDR, 32'hFFFF_FFFF, 32'h4B4D_4201, "ID after a write");
    write(CTRL_ADDR, 32'h3, 3'b001);
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after a halfword write");
    write(CTRL_ADDR, 32'h3, 3'b000);
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after a byte write");
    @(posedge fabric_clk);
    #0.1;
    address_phase(CTRL_ADDR, 1'b1, 3'b010);
    ahb_htrans = 2'b01;
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    ahb_hwdata = 32'h3;
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after a BUSY transfer");
    @(posedge fabric_clk);
    #0.1;
    address_phase(CTRL_ADDR, 1'b1, 3'b010);
    ahb_hsel = 1'b0;
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    ahb_hwdata = 32'h3;
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after an unselected write");
    @(posedge fabric_clk);
    #0.1;
    address_phase(CTRL_ADDR, 1'b1, 3'b010);
    ahb_hready = 1'b0;
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    ahb_hwdata = 32'h3;
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after a write with hready low");
    write(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'hFFFF_FFFF, 32'h0, "unmapped after a write");
    write(CHUNKS_ADDR, 32'hFFFF);
    expect_read(CHUNKS_ADDR, 32'hFFFF_FFFF, 32'h0, "CHUNKS after a write");
    write(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_read(STATUS_ADDR, 32'hFFFF_FFFF, 32'h0, "STATUS after writing ones");

    begin_step("read after write");
    write_then_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3, "CTRL");
    write_then_read(CTRL_ADDR, 32'h2, 32'hFFFF_FFFF, 32'h2, "CTRL");
    write_then_read(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, 32'h1, "CTRL");

    begin_step("halt reaches the core");
    core_cycles(4);
    if (halt !== 1'b1) begin
      $error("CTRL.halt not in the core within four core cycles");
      errors++;
    end
    write(CTRL_ADDR, 32'h0);
    fabric_cycles(1);
    core_cycles(4);
    if (halt !== 1'b0) begin
      $error("CTRL.halt clear not in the core within four core cycles");
      errors++;
    end

    begin_step("busy and halted");
    halted = 1'b1;
    start_chunks(1);
    fabric_cycles(4);
    expect_read(STATUS_ADDR, 32'h7, 32'h3, "busy and halted set");
    @(posedge core_clk);
    #0.05;
    halted = 1'b0;
    complete_chunk();
    fabric_cycles(16);
    expect_read(STATUS_ADDR, 32'h7, 32'h4, "busy clear and done set");
    chunks_expect(1, "first chunk counted");

    begin_step("done is write-one-to-clear, irq follows it");
    write_then_read(STATUS_ADDR, 32'h3, 32'h4, 32'h4, "done kept by a write of zero");
    write_then_read(CTRL_ADDR, 32'h2, 32'h3, 32'h2, "irq enable");
    fabric_cycles(2);
    if (irq !== 1'b1) begin
      $error("irq low with done and its enable set");
      errors++;
    end
    write_then_read(STATUS_ADDR, 32'h4, 32'h4, 32'h0, "done cleared and read at once");
    fabric_cycles(1);
    if (irq !== 1'b0) begin
      $error("irq high after done was cleared");
      errors++;
    end

    begin_step("completions ten core cycles apart");
    base = chunks_now();
    complete_chunks(6, 10);
    fabric_cycles(16);
    chunks_expect(base + 6, "six close completions");
    expect_read(STATUS_ADDR, 32'hFFFF_FFFF, 32'h4, "STATUS holds only done, bit 3 reads 0");
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h2, "CTRL holds only the enable");
    for (int a = 16; a < 4096; a += 4 * $urandom_range(1, 40)) begin
      expect_read(12'(a), 32'hFFFF_FFFF, 32'h0, "unmapped address with registers set");
    end
    expect_read(12'h804, 32'hFFFF_FFFF, 32'h0, "alias of CTRL");
    expect_read(12'h408, 32'hFFFF_FFFF, 32'h0, "alias of STATUS");
    expect_read(12'h01C, 32'hFFFF_FFFF, 32'h0, "alias of CHUNKS");
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "top address");
    if (irq !== 1'b1) begin
      $error("irq low after completions with the enable set");
      errors++;
    end

    begin_step("CHUNKS within 16 fabric cycles of one completion");
    write(STATUS_ADDR, 32'h4);
    fabric_cycles(2);
    base = chunks_now();
    complete_chunk();
    fabric_cycles(13);
    chunks_expect(base + 1, "one completion, 16 fabric cycles");

    begin_step("completions four core cycles apart");
    write(STATUS_ADDR, 32'h4);
    count_restart();
    base = chunks_now();
    complete_chunks(60, 4);
    fabric_cycles(13);
    chunks_expect(base + 60, "60 completions four core cycles apart, 16 fabric cycles after the last");
    expect_read(STATUS_ADDR, 32'h4, 32'h4, "done after completions four core cycles apart");
    $display("completions four core cycles apart: longest lag %0.1f fabric cycles", longest_lag / FABRIC_PERIOD);

    begin_step("completions in consecutive core cycles");
    count_restart();
    base = chunks_now();
    complete_chunks(7, 1);
    fabric_cycles(13);
    chunks_expect(base + 7, "seven completions in consecutive core cycles");
    $display("completions in consecutive core cycles: longest lag %0.1f fabric cycles, largest step %0d",
             longest_lag / FABRIC_PERIOD, largest_step);
    if (largest_step < 2) begin
      $error("completions in one fabric cycle were not counted in one step: largest step %0d", largest_step);
      errors++;
    end

    begin_step("a write of one to done in the cycle of a new completion");
    for (int trial = 0; trial < 3; trial++) begin
      write(STATUS_ADDR, 32'h4);
      fabric_cycles(2);
      base = chunks_now();
      fork
        complete_chunk();
      join_none
      // Start the address phase when the new count has passed the first stage
      wait_count_crossing("completion against a clearing write");
      address_phase(STATUS_ADDR, 1'b1, 3'b010);
      @(posedge fabric_clk);
      #0.1;
      bus_idle();
      ahb_hwdata = 32'h4;
      if (!u_regs.chunk_event || !u_regs.status_write_strobe) begin
        $error("the clearing write and the completion did not meet");
        errors++;
      end
      fabric_cycles(1);
      expect_read(STATUS_ADDR, 32'h4, 32'h4, "done set by a completion against a clearing write");
      chunks_expect(base + 1, "completion counted against a clearing write");
    end

    begin_step("more chunks held than four bits count");
    start_chunks(16 - held_model);
    fabric_cycles(8);
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "busy with 16 chunks held");

    // Start eight more, four of them in the cycle of a completion
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #0.05;
      chunk_start = 1'b1;
      chunk_done = i % 2;
      @(posedge core_clk);
      held_model += 1 - int'(chunk_done);
      if (chunk_done) begin
        completions++;
        stamps.push_back($realtime);
      end
      #0.05;
      chunk_start = 1'b0;
      chunk_done = 1'b0;
    end
    fabric_cycles(8);
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "busy with 20 chunks held");
    complete_chunks(held_model - 1, 4);
    fabric_cycles(8);
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "busy with one chunk held");
    complete_chunk();
    fabric_cycles(8);
    expect_read(STATUS_ADDR, 32'h1, 32'h0, "busy clear once every chunk held has ended");

    begin_step("first transfer after a fabric reset");
    count_watch = 1'b0;
    write(CTRL_ADDR, 32'h1);
    fabric_cycles(2);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    halt_expected = 1'b0;
    fork
      begin
        @(posedge fabric_clk);
        core_cycles(4);
        halt_watch = 1'b1;
      end
    join_none
    fabric_cycles(3);
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL in fabric reset");
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    address_phase(CTRL_ADDR, 1'b1, 3'b010);
    @(posedge fabric_clk);
    #0.1;
    ahb_hwdata = 32'h2;
    address_phase(CTRL_ADDR, 1'b0, 3'b010);
    @(posedge fabric_clk);
    #0.1;
    bus_idle();
    #2.2;
    if (ahb_hrdata !== 32'h2) begin
      $error("write in the first cycle after fabric reset lost: read %h", ahb_hrdata);
      errors++;
    end
    halt_watch = 1'b0;
    chunks_expect(0, "CHUNKS cleared by fabric reset");
    expect_read(STATUS_ADDR, 32'h4, 32'h0, "done cleared by fabric reset");
    count_restart();

    begin_step("fabric reset holds the count seen");
    complete_chunks(3, 6);
    fabric_cycles(20);
    chunks_expect(3, "three completions before the fabric reset");
    count_watch = 1'b0;
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    fabric_cycles(2);
    complete_chunk();
    fabric_cycles(8);
    complete_chunks(2, 4);
    fabric_cycles(10);
    expect_read(CHUNKS_ADDR, 32'hFFFF_FFFF, 32'h0, "CHUNKS in fabric reset");
    fabric_cycles(10);
    complete_chunk();
    // End one chunk in the last fabric cycle of the reset
    @(posedge fabric_clk);
    #0.1;
    complete_chunk();
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    fabric_cycles(13);
    chunks_expect(5, "five chunks ended in the fabric reset, 16 fabric cycles after it");
    expect_read(STATUS_ADDR, 32'h4, 32'h4, "done set by chunks ended in the fabric reset");
    fabric_cycles(20);
    chunks_expect(5, "chunks ended in the fabric reset counted once");

    begin_step("fabric reset just after a completion");
    write(STATUS_ADDR, 32'h4);
    complete_chunk();
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    for (int i = 0; i < 2; i++) begin
      complete_chunk();
      core_cycles(10);
    end
    fabric_cycles(8);
    fabric_rst_n = 1'b1;
    fabric_cycles(16);
    read(CHUNKS_ADDR, data);
    $display("three completions around a fabric reset counted %0d", data);
    if (data < 2 || data > 3) begin
      $error("fabric reset: CHUNKS %0d, expected the two completions in reset and perhaps the one just before", data);
      errors++;
    end
    expect_read(STATUS_ADDR, 32'h4, 32'h4, "done set by completions in fabric reset");

    begin_step("fabric reset once a completion is counted");
    for (int trial = 0; trial < 2; trial++) begin
      count_before = chunks_now();
      complete_chunk();
      wait_chunks_change(count_before, "completion before a fabric reset");
      fabric_rst_n = 1'b0;
      fabric_cycles(trial == 0 ? 4 : 1);
      fabric_rst_n = 1'b1;
      fabric_cycles(20);
      chunks_expect(0, "no recount after a fabric reset that follows the count");
      expect_read(STATUS_ADDR, 32'h4, 32'h0, "done clear after a fabric reset that follows the count");
    end

    begin_step("one-cycle fabric reset while a count crosses");
    fork
      complete_chunk();
    join_none
    wait_count_crossing("completion crossing a one-cycle fabric reset");
    fabric_rst_n = 1'b0;
    fabric_cycles(1);
    fabric_rst_n = 1'b1;
    fabric_cycles(20);
    read(CHUNKS_ADDR, data);
    $display("completion crossing a one-cycle fabric reset counted %0d times", data);
    if (data > 1) begin
      $error("one-cycle fabric reset while a count crosses: CHUNKS %0d, expected 0 or 1", data);
      errors++;
    end
    count_restart();
    complete_chunks(3, 9);
    fabric_cycles(20);
    chunks_expect(int'(data) + 3, "completions after a one-cycle fabric reset");

    begin_step("core reset restarts from the count without counting the jump");
    write(CTRL_ADDR, 32'h2);
    foreach (RESET_LENGTHS[trial]) begin
      int entry_gap;
      logic may_lose;
      logic halt_set;
      halt_set = trial % 2;
      entry_gap = RESET_GAPS[trial];
      may_lose = entry_gap + 2 < 16;
      write(CTRL_ADDR, {30'd0, 1'b1, halt_set});
      fabric_cycles(2);
      if (gray_count(core_done_gray) < 3) begin
        $error("core reset trial %0d starts from a count of %0d, too small to show a jump", trial, gray_count(core_done_gray));
        errors++;
      end

      // Hold two chunks and show halted, then end one some cycles before the reset
      halted = 1'b1;
      start_chunks(2);
      fabric_cycles(6);
      write(STATUS_ADDR, 32'h4);
      fabric_cycles(2);
      count_before = chunks_now();
      count_watch = 1'b0;
      halt_expected = halt_set;
      halt_watch = 1'b1;
      complete_chunk();
      core_cycles(entry_gap - 1);
      core_reset(RESET_LENGTHS[trial]);
      halted = 1'b0;
      core_leaves_reset();
      fabric_cycles(30);
      halt_watch = 1'b0;
      if (core_done_gray !== '0) begin
        $error("done_gray %h not cleared by a core reset of %0d cycles", core_done_gray, RESET_LENGTHS[trial]);
        errors++;
      end
      read(CHUNKS_ADDR, data);
      $display("core reset of %0d cycles, %0d core cycles after a completion: %0d counted",
               RESET_LENGTHS[trial], entry_gap, int'(data) - count_before);
      if (int'(data) - count_before != 1 && !(may_lose && int'(data) == count_before)) begin
        $error("core reset of %0d cycles after a completion %0d cycles before: CHUNKS %0d, expected %0d%s",
               RESET_LENGTHS[trial], entry_gap, data, count_before + 1, may_lose ? " or one less" : "");
        errors++;
      end
      if (int'(data) == count_before) begin
        expect_read(STATUS_ADDR, 32'h7, 32'h0, "STATUS after a core reset that lost the completion");
      end else begin
        expect_read(STATUS_ADDR, 32'h7, 32'h4, "STATUS after a core reset");
      end
      expect_read(CTRL_ADDR, 32'hFFFF_FFFF, {30'd0, 1'b1, halt_set}, "CTRL kept through a core reset");

      // Reset again and end a chunk in the first core cycle after the
      // reset flag's window, which must be counted
      write(STATUS_ADDR, 32'h4);
      fabric_cycles(2);
      base = chunks_now();
      core_reset(RESET_LENGTHS[trial]);
      core_leaves_reset();
      count_restart();
      start_chunks(1);
      core_cycles(8);
      complete_chunk();
      fabric_cycles(13);
      chunks_expect(base + 1, "completion in the 13th core cycle after a core reset");
      expect_read(STATUS_ADDR, 32'h4, 32'h4, "done after a completion following a core reset");
      if (irq !== 1'b1) begin
        $error("irq low after a completion following a core reset");
        errors++;
      end
      complete_chunks(4, 4);
      fabric_cycles(16);
      chunks_expect(base + 5, "completions after a core reset");
    end
    write(CTRL_ADDR, 32'h0);

    begin_step("core reset with no completion between");
    write(STATUS_ADDR, 32'h4);
    fabric_cycles(20);
    count_before = chunks_now();
    count_watch = 1'b0;
    for (int i = 0; i < 3; i++) begin
      core_reset(i * i);
      core_leaves_reset();
      core_cycles(5);
    end
    fabric_cycles(30);
    chunks_expect(count_before, "CHUNKS unchanged by core resets alone");
    expect_read(STATUS_ADDR, 32'h4, 32'h0, "done unchanged by core resets alone");
    count_restart();

    begin_step("core reset inside a fabric reset");
    complete_chunks(3, 6);
    fabric_cycles(20);
    count_before = gray_count(core_done_gray);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    count_watch = 1'b0;
    fabric_cycles(2);
    complete_chunks(3, 5);
    fabric_cycles(4);
    core_reset(10);
    core_leaves_reset();
    fabric_cycles(10);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    fabric_cycles(20);
    chunks_expect(0, "chunks ended in a fabric reset before a core reset in it");
    if (count_before == 0) begin
      $error("the core's count was zero before the fabric reset, so the count seen there could not show");
      errors++;
    end
    expect_read(STATUS_ADDR, 32'h4, 32'h0, "done after a core reset inside a fabric reset");
    count_restart();
    complete_chunks(2, 7);
    fabric_cycles(16);
    chunks_expect(2, "completions after a core reset inside a fabric reset");

    begin_step("CHUNKS wraps at 2^16");
    count_watch = 1'b0;
    force u_regs.chunks = 16'hFFFE;
    fabric_cycles(1);
    release u_regs.chunks;
    count_restart();
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(16'hFFFF, "CHUNKS at the top");
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(0, "CHUNKS wrapped");

    fabric_cycles(4);
    $display("regs_tb: %0d completions given, done_gray cleared %0d times, %0.1f ns", completions, gray_clears, $realtime);
    if (gray_clears == 0) begin
      $error("the Gray check never saw the count cleared by a core reset");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

endmodule
