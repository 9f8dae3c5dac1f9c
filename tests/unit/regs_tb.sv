// Register file and status crossing testbench

`timescale 1ns / 1ps

module regs_tb;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] CHUNKS_ADDR = 12'h00C;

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
  logic        core_request;
  logic        fabric_request;
  logic        fabric_acknowledge;
  logic        core_acknowledge;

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
    .clk               (core_clk),
    .rst_n             (rst_n),
    .chunk_start       (chunk_start),
    .chunk_done        (chunk_done),
    .halted            (halted),
    .status_busy       (core_busy),
    .status_halted     (core_halted),
    .chunk_request     (core_request),
    .chunk_acknowledge (core_acknowledge)
  );

  kmb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_halt (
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

  kmb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_request),
    .q     (fabric_request)
  );

  kmb_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (fabric_acknowledge),
    .q     (core_acknowledge)
  );

  kmb_regs u_regs (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n),
    .scan_en           (1'b0),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .ctrl_halt         (ctrl_halt),
    .status_busy       (fabric_busy),
    .status_halted     (fabric_halted),
    .chunk_request     (fabric_request),
    .chunk_acknowledge (fabric_acknowledge)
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

  // Check the bus response and the interrupt every fabric cycle
  always @(posedge fabric_clk) begin
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("hreadyout or hresp wrong at %0.3f ns", $realtime);
      errors++;
    end
    if (irq !== (u_regs.status_done & u_regs.ctrl_irq_enable)) begin
      $error("irq %b does not follow done %b and enable %b at %0.3f ns", irq, u_regs.status_done, u_regs.ctrl_irq_enable, $realtime);
      errors++;
    end
    // The reset is synchronous, so irq is low from the first edge that sees it
    if (!fabric_rst_n && !reset_edge_seen) begin
      reset_edge_seen <= 1'b1;
    end else if (!fabric_rst_n && irq !== 1'b0) begin
      $error("irq high in fabric reset at %0.3f ns", $realtime);
      errors++;
    end
    if (fabric_rst_n) begin
      reset_edge_seen <= 1'b0;
    end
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

  // Pulse one completion in the core
  task automatic complete_chunk();
    @(posedge core_clk);
    #0.05;
    chunk_done = 1'b1;
    @(posedge core_clk);
    #0.05;
    chunk_done = 1'b0;
    completions++;
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
    #0.05;
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(posedge fabric_clk);
    #0.1;
  endtask

  // Release both resets as the interface asks
  task automatic reset_both();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(6);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_cycles(6);
  endtask

  initial begin
    logic [31:0] data;
    int seed;
    int base;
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

    $display("step: reset values");
    expect_read(ID_ADDR, 32'hFFFF_FFFF, 32'h4B4D_4201, "ID");
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    expect_read(STATUS_ADDR, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_read(CHUNKS_ADDR, 32'hFFFF_FFFF, 32'h0, "CHUNKS after reset");
    expect_read(12'h010, 32'hFFFF_FFFF, 32'h0, "unmapped 0x010");
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");

    $display("step: writes that must be ignored");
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

    $display("step: read after write");
    write_then_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3, "CTRL");
    write_then_read(CTRL_ADDR, 32'h2, 32'hFFFF_FFFF, 32'h2, "CTRL");
    write_then_read(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, 32'h1, "CTRL");

    $display("step: halt reaches the core");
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

    $display("step: busy and halted");
    @(posedge core_clk);
    #0.05;
    chunk_start = 1'b1;
    halted = 1'b1;
    @(posedge core_clk);
    #0.05;
    chunk_start = 1'b0;
    fabric_cycles(4);
    expect_read(STATUS_ADDR, 32'h7, 32'h3, "busy and halted set");
    @(posedge core_clk);
    #0.05;
    halted = 1'b0;
    complete_chunk();
    fabric_cycles(16);
    expect_read(STATUS_ADDR, 32'h7, 32'h4, "busy clear and done set");
    chunks_expect(1, "first chunk counted");

    $display("step: done is write-one-to-clear, irq follows it");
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

    $display("step: completions ten core cycles apart");
    base = completions;
    for (int i = 0; i < 6; i++) begin
      complete_chunk();
      core_cycles(8);
    end
    fabric_cycles(16 * 6);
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

    $display("step: CHUNKS within 16 fabric cycles of one completion");
    write(STATUS_ADDR, 32'h4);
    fabric_cycles(2);
    complete_chunk();
    fabric_cycles(13);
    chunks_expect(completions, "one completion, 16 fabric cycles");

    $display("step: a write of one to done in the cycle of a new completion");
    for (int trial = 0; trial < 3; trial++) begin
      logic hit;
      write(STATUS_ADDR, 32'h4);
      fabric_cycles(2);
      hit = 1'b0;
      fork
        complete_chunk();
      join_none
      // Start the address phase when the request has passed the first stage
      while (!hit) begin
        @(posedge fabric_clk);
        #0.1;
        if (u_sync_request.sync_stage1 && !u_sync_request.sync_stage2 && !fabric_acknowledge) begin
          hit = 1'b1;
        end
      end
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
      chunks_expect(completions, "completion counted against a clearing write");
    end

    $display("step: first transfer after a fabric reset");
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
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
    chunks_expect(0, "CHUNKS cleared by fabric reset");
    expect_read(STATUS_ADDR, 32'h4, 32'h0, "done cleared by fabric reset");
    completions = 0;

    $display("step: core reset alone before the fabric sees the request");
    complete_chunk();
    while (!core_request) begin
      @(posedge core_clk);
    end
    #0.05;
    core_rst_n = 1'b0;
    core_cycles(12);
    expect_read(STATUS_ADDR, 32'h3, 32'h0, "busy and halted in core reset");
    expect_read(CTRL_ADDR, 32'hFFFF_FFFF, 32'h2, "CTRL kept through core reset");
    core_rst_n = 1'b1;
    core_cycles(8);
    fabric_cycles(20);
    read(CHUNKS_ADDR, data);
    $display("chunk interrupted by core reset counted %0d times", data);
    if (data > 1) begin
      $error("core reset created a completion: CHUNKS %0d", data);
      errors++;
    end
    completions = int'(data);
    for (int i = 0; i < 3; i++) begin
      complete_chunk();
      core_cycles(10);
    end
    fabric_cycles(40);
    chunks_expect(completions, "completions after core reset");

    $display("step: core reset alone during the acknowledge");
    complete_chunk();
    while (!core_acknowledge || !core_request) begin
      @(posedge core_clk);
    end
    #0.05;
    core_rst_n = 1'b0;
    core_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(8);
    fabric_cycles(20);
    chunks_expect(completions, "no extra count after core reset in the acknowledge");
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(completions, "completion after core reset in the acknowledge");

    $display("step: completion just after a short core reset during the acknowledge");
    for (int trial = 0; trial < 12; trial++) begin
      complete_chunk();
      while (!core_acknowledge || !core_request) begin
        @(posedge core_clk);
      end
      #0.05;
      core_rst_n = 1'b0;
      #0.3;
      core_rst_n = 1'b1;
      while (rst_n) begin
        @(posedge core_clk);
      end
      while (!rst_n) begin
        @(posedge core_clk);
      end
      repeat (trial % 4) @(posedge core_clk);
      #0.05;
      chunk_done = 1'b1;
      @(posedge core_clk);
      #0.05;
      chunk_done = 1'b0;
      completions++;
      fabric_cycles(20);
      chunks_expect(completions, "completion just after a short core reset in the acknowledge");
    end

    $display("step: core reset alone with completions waiting");
    for (int i = 0; i < 4; i++) begin
      complete_chunk();
    end
    #0.05;
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(8);
    fabric_cycles(40);
    read(CHUNKS_ADDR, data);
    $display("four completions just before core reset counted %0d", int'(data) - (completions - 4));
    if (int'(data) > completions || int'(data) < completions - 4) begin
      $error("core reset with waiting completions gave CHUNKS %0d, expected %0d to %0d", data, completions - 4, completions);
      errors++;
    end
    completions = int'(data);
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(completions, "completion after core reset with waiting completions");

    $display("step: fabric reset alone before the request is counted");
    write(STATUS_ADDR, 32'h4);
    complete_chunk();
    @(posedge fabric_clk);
    #0.1;
    $display("fabric reset with the request %0s", fabric_acknowledge ? "already counted" : "not yet counted");
    fabric_rst_n = 1'b0;
    for (int i = 0; i < 2; i++) begin
      complete_chunk();
      core_cycles(10);
    end
    fabric_cycles(8);
    fabric_rst_n = 1'b1;
    fabric_cycles(16 * 3);
    read(CHUNKS_ADDR, data);
    $display("three completions around a fabric reset counted %0d", data);
    if (data < 2 || data > 3) begin
      $error("fabric reset: CHUNKS %0d, expected the two completions in reset and perhaps the one just before", data);
      errors++;
    end
    expect_read(STATUS_ADDR, 32'h4, 32'h4, "done set by completions in fabric reset");
    completions = int'(data);

    $display("step: fabric reset alone during the acknowledge");
    write(STATUS_ADDR, 32'h4);
    complete_chunk();
    while (!fabric_acknowledge) begin
      @(posedge fabric_clk);
    end
    #0.1;
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    fabric_rst_n = 1'b1;
    fabric_cycles(20);
    chunks_expect(0, "no recount after fabric reset in the acknowledge");
    expect_read(STATUS_ADDR, 32'h4, 32'h0, "done clear after fabric reset in the acknowledge");
    completions = 0;
    for (int i = 0; i < 3; i++) begin
      complete_chunk();
      core_cycles(10);
    end
    fabric_cycles(40);
    chunks_expect(completions, "completions after fabric reset in the acknowledge");

    $display("step: one-cycle fabric reset during the acknowledge");
    complete_chunk();
    while (!fabric_acknowledge) begin
      @(posedge fabric_clk);
    end
    #0.1;
    fabric_rst_n = 1'b0;
    fabric_cycles(1);
    fabric_rst_n = 1'b1;
    fabric_cycles(20);
    chunks_expect(0, "no recount after a one-cycle fabric reset in the acknowledge");

    $display("step: CHUNKS wraps at 2^16");
    force u_regs.chunks = 16'hFFFE;
    fabric_cycles(1);
    release u_regs.chunks;
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(16'hFFFF, "CHUNKS at the top");
    complete_chunk();
    fabric_cycles(20);
    chunks_expect(0, "CHUNKS wrapped");

    fabric_cycles(4);
    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

endmodule
