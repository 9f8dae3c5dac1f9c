// AHB-Lite register file

module kmb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        ctrl_halt,
  input  logic        status_busy,
  input  logic        status_halted,
  input  logic [15:0] done_gray,
  input  logic        core_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4B4D_4201;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CHUNKS_WORD = 10'h003;

  logic        transfer;
  logic        word_write;
  logic        read_id;
  logic        read_ctrl;
  logic        read_chunks;
  logic        write_ctrl;
  logic        ctrl_irq_enable;
  logic        ctrl_halt_next;
  logic        ctrl_irq_enable_next;
  logic        status_done;
  logic        status_done_next;
  logic [15:0] done_count;
  logic [15:0] done_seen;
  logic [15:0] done_new;
  logic        chunk_event;
  logic        chunks_clk;
  logic [15:0] chunks;

  // Kept for the revision B metal change, which adds the overflow bit
  (* keep *) logic status_read_select;
  (* keep *) logic status_write_strobe;

  // Answer every transfer at once
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_write = transfer & ahb_hwrite & (ahb_hsize == 3'b010);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      status_read_select <= 1'b0;
      read_chunks <= 1'b0;
      write_ctrl <= 1'b0;
      status_write_strobe <= 1'b0;
    end else begin
      read_id <= transfer & ~ahb_hwrite & (ahb_haddr[11:2] == ID_WORD);
      read_ctrl <= transfer & ~ahb_hwrite & (ahb_haddr[11:2] == CTRL_WORD);
      status_read_select <= transfer & ~ahb_hwrite & (ahb_haddr[11:2] == STATUS_WORD);
      read_chunks <= transfer & ~ahb_hwrite & (ahb_haddr[11:2] == CHUNKS_WORD);
      write_ctrl <= word_write & (ahb_haddr[11:2] == CTRL_WORD);
      status_write_strobe <= word_write & (ahb_haddr[11:2] == STATUS_WORD);
    end
  end

  // Write the control bits in the data phase
  assign ctrl_halt_next = write_ctrl ? ahb_hwdata[0] : ctrl_halt;
  assign ctrl_irq_enable_next = write_ctrl ? ahb_hwdata[1] : ctrl_irq_enable;

  // Decode the core's completion count
  for (genvar i = 0; i < 16; i++) begin : g_decode
    assign done_count[i] = ^done_gray[15:i];
  end

  // Take the completions since the last cycle. A fabric reset holds the
  // last count seen, so chunks that end in the reset are counted after it.
  // While the core's reset flag is up the count is taken as the new start,
  // since a core reset clears it.
  assign done_new = done_count - done_seen;
  assign chunk_event = ~core_reset & (done_new != '0);

  always_ff @(posedge clk) begin
    if (rst_n || core_reset) begin
      done_seen <= done_count;
    end
  end

  // Let a new completion win over a write of one in the same cycle
  assign status_done_next = chunk_event | (status_done & ~(status_write_strobe & ahb_hwdata[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_halt <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      status_done <= 1'b0;
      irq <= 1'b0;
    end else begin
      ctrl_halt <= ctrl_halt_next;
      ctrl_irq_enable <= ctrl_irq_enable_next;
      status_done <= status_done_next;
      irq <= status_done_next & ctrl_irq_enable_next;
    end
  end

  // Count completed chunks
  kmb_clock_gate u_chunks_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (chunk_event),
    .scan_en (scan_en),
    .gclk    (chunks_clk)
  );

  always_ff @(posedge chunks_clk) begin
    if (!rst_n) begin
      chunks <= '0;
    end else begin
      chunks <= chunks + done_new;
    end
  end

  // Return read data in the data phase, from the registers as they stand
  always_comb begin
    ahb_hrdata = '0;
    if (read_id) begin
      ahb_hrdata = ID_VALUE;
    end
    if (read_ctrl) begin
      ahb_hrdata[1:0] = {ctrl_irq_enable, ctrl_halt};
    end
    if (status_read_select) begin
      ahb_hrdata[2:0] = {status_done, status_halted, status_busy};
    end
    if (read_chunks) begin
      ahb_hrdata[15:0] = chunks;
    end
  end

endmodule
