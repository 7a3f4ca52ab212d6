package meq_pkg;

  // Taps of each MIMO FIR, the sizing parameter. Twelve snapshots of
  // 8 x 4 x NTAPS taps must fit one 256-word SRAM, so only 2 or 3 are legal.
  localparam int NTAPS = 2;

endpackage
