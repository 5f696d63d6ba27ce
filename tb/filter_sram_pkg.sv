package filter_sram;

  int      enables = 0;           // enabled clock edges of all history SRAMs
  int      overlaps = 0;          // edges with two or more of them enabled
  realtime last_edge = -1.0;
  logic    level [string];        // A_MEN of each history SRAM, by instance

endpackage
