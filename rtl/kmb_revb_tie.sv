// Revision B enable tie

module kmb_revb_tie (
  output logic tie
);

  // Kept tie-low cell: the revision B metal change moves this net to a spare tie-high
  TIELOx1_ASAP7_75t_R u_tie (
    .L (tie)
  );

endmodule
