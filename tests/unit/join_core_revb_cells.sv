// Kit cell models with the revision B tie

// The revision B metal change moves the tie net to a tie-high cell, so the
// tie-low model drives 1 here to simulate revision B.
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b1;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
