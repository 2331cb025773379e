package routing_unit_pkg;

  // Crossbar speedup: queue writes per output and cycle
  localparam int SPEEDUP = 3;
  localparam int BANKS = SPEEDUP + 1;

  localparam int CELL_BITS = 256;
  localparam int CREDIT_BITS = 7;
  localparam int RING_BITS = 16;

  // Scan chains of one partition: 0 to 10 on clk, 11 on ring_clk
  localparam int PORT_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 4 * PORT_SCAN_CHAINS;

  // Directions, also the index of inputs, outputs and partitions
  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int NORTH = 2;
  localparam int SOUTH = 3;

endpackage
