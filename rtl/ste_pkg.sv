package ste_pkg;

  // lanes per engine, one of 3, 4 and 6
  parameter int LANES = 4;

  parameter int POSITIONS = 12;
  parameter int PASSES = POSITIONS / LANES;
  parameter int PASS_CYCLES = 16;

endpackage
