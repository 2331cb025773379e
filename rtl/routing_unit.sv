// Top level of the fabric routing unit: four input ports, four output partitions and the ring
module routing_unit
  import routing_unit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [CELL_BITS-1:0] east_in_cell,
  input  logic east_in_valid,
  output logic east_in_credit,
  output logic [CELL_BITS-1:0] east_out_cell,
  output logic east_out_valid,
  input  logic east_out_credit,
  input  logic [CELL_BITS-1:0] west_in_cell,
  input  logic west_in_valid,
  output logic west_in_credit,
  output logic [CELL_BITS-1:0] west_out_cell,
  output logic west_out_valid,
  input  logic west_out_credit,
  input  logic [CELL_BITS-1:0] north_in_cell,
  input  logic north_in_valid,
  output logic north_in_credit,
  output logic [CELL_BITS-1:0] north_out_cell,
  output logic north_out_valid,
  input  logic north_out_credit,
  input  logic [CELL_BITS-1:0] south_in_cell,
  input  logic south_in_valid,
  output logic south_in_credit,
  output logic [CELL_BITS-1:0] south_out_cell,
  output logic south_out_valid,
  input  logic south_out_credit,
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic [15:0] scan_in_top,
  output logic [15:0] scan_out_top
);

  // Resets
  logic core_rst_sync_n;
  logic core_rst_ring_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_n;

  reset_control u_reset_control (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .ring_rst_core_n(ring_rst_core_n)
  );

  // Source buses, indexed by input and then by output
  logic [3:0][CELL_BITS-1:0] head_cell;
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;
  logic [3:0][CREDIT_BITS-1:0] credit_level;

  // Configuration and counter events
  logic adaptive_enable;
  logic [3:0] node_x;
  logic [3:0] node_y;
  logic [3:0] rx_event;
  logic [3:0] drop_event;
  logic [3:0] overflow_event;

  // Ring segments
  logic ring_to_east_valid;
  logic [RING_BITS-1:0] ring_to_east_data;
  logic ring_to_north_valid;
  logic [RING_BITS-1:0] ring_to_north_data;
  logic ring_to_west_valid;
  logic [RING_BITS-1:0] ring_to_west_data;
  logic ring_to_south_valid;
  logic [RING_BITS-1:0] ring_to_south_data;

  // Register ring node of the top
  ring_node_top u_ring_node (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_to_east_valid),
    .ring_out_data(ring_to_east_data),
    .adaptive_enable(adaptive_enable),
    .node_x(node_x),
    .node_y(node_y),
    .rx_event(rx_event),
    .drop_event(drop_event),
    .overflow_event(overflow_event)
  );

  // Input ports. They take the synchronized core reset without the register stage
  // that the partitions add, so that cells are taken from the third clk edge after
  // rst_n rises.
  input_port #(
    .DIRECTION(EAST)
  ) u_input_east (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_cell(east_in_cell),
    .in_valid(east_in_valid),
    .in_credit(east_in_credit),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .grant(grant[EAST]),
    .head_cell(head_cell[EAST]),
    .request(request[EAST]),
    .rx_event(rx_event[EAST]),
    .drop_event(drop_event[EAST]),
    .overflow_event(overflow_event[EAST])
  );

  input_port #(
    .DIRECTION(WEST)
  ) u_input_west (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_cell(west_in_cell),
    .in_valid(west_in_valid),
    .in_credit(west_in_credit),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .grant(grant[WEST]),
    .head_cell(head_cell[WEST]),
    .request(request[WEST]),
    .rx_event(rx_event[WEST]),
    .drop_event(drop_event[WEST]),
    .overflow_event(overflow_event[WEST])
  );

  input_port #(
    .DIRECTION(NORTH)
  ) u_input_north (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_cell(north_in_cell),
    .in_valid(north_in_valid),
    .in_credit(north_in_credit),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .grant(grant[NORTH]),
    .head_cell(head_cell[NORTH]),
    .request(request[NORTH]),
    .rx_event(rx_event[NORTH]),
    .drop_event(drop_event[NORTH]),
    .overflow_event(overflow_event[NORTH])
  );

  input_port #(
    .DIRECTION(SOUTH)
  ) u_input_south (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_cell(south_in_cell),
    .in_valid(south_in_valid),
    .in_credit(south_in_credit),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .grant(grant[SOUTH]),
    .head_cell(head_cell[SOUTH]),
    .request(request[SOUTH]),
    .rx_event(rx_event[SOUTH]),
    .drop_event(drop_event[SOUTH]),
    .overflow_event(overflow_event[SOUTH])
  );

  // Output partitions, ring order east, north, west, south
  output_port u_port_east (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n),
    .src_east_cell(head_cell[EAST]),
    .src_east_request(request[EAST][EAST]),
    .src_east_grant(grant[EAST][EAST]),
    .src_west_cell(head_cell[WEST]),
    .src_west_request(request[WEST][EAST]),
    .src_west_grant(grant[WEST][EAST]),
    .src_north_cell(head_cell[NORTH]),
    .src_north_request(request[NORTH][EAST]),
    .src_north_grant(grant[NORTH][EAST]),
    .src_south_cell(head_cell[SOUTH]),
    .src_south_request(request[SOUTH][EAST]),
    .src_south_grant(grant[SOUTH][EAST]),
    .link_cell(east_out_cell),
    .link_valid(east_out_valid),
    .link_credit(east_out_credit),
    .credit_level(credit_level[EAST]),
    .ring_in_valid(ring_to_east_valid),
    .ring_in_data(ring_to_east_data),
    .ring_out_valid(ring_to_north_valid),
    .ring_out_data(ring_to_north_data),
    .scan_en(scan_en),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0])
  );

  output_port u_port_west (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n),
    .src_east_cell(head_cell[EAST]),
    .src_east_request(request[EAST][WEST]),
    .src_east_grant(grant[EAST][WEST]),
    .src_west_cell(head_cell[WEST]),
    .src_west_request(request[WEST][WEST]),
    .src_west_grant(grant[WEST][WEST]),
    .src_north_cell(head_cell[NORTH]),
    .src_north_request(request[NORTH][WEST]),
    .src_north_grant(grant[NORTH][WEST]),
    .src_south_cell(head_cell[SOUTH]),
    .src_south_request(request[SOUTH][WEST]),
    .src_south_grant(grant[SOUTH][WEST]),
    .link_cell(west_out_cell),
    .link_valid(west_out_valid),
    .link_credit(west_out_credit),
    .credit_level(credit_level[WEST]),
    .ring_in_valid(ring_to_west_valid),
    .ring_in_data(ring_to_west_data),
    .ring_out_valid(ring_to_south_valid),
    .ring_out_data(ring_to_south_data),
    .scan_en(scan_en),
    .scan_in(scan_in[23:12]),
    .scan_out(scan_out[23:12])
  );

  output_port u_port_north (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n),
    .src_east_cell(head_cell[EAST]),
    .src_east_request(request[EAST][NORTH]),
    .src_east_grant(grant[EAST][NORTH]),
    .src_west_cell(head_cell[WEST]),
    .src_west_request(request[WEST][NORTH]),
    .src_west_grant(grant[WEST][NORTH]),
    .src_north_cell(head_cell[NORTH]),
    .src_north_request(request[NORTH][NORTH]),
    .src_north_grant(grant[NORTH][NORTH]),
    .src_south_cell(head_cell[SOUTH]),
    .src_south_request(request[SOUTH][NORTH]),
    .src_south_grant(grant[SOUTH][NORTH]),
    .link_cell(north_out_cell),
    .link_valid(north_out_valid),
    .link_credit(north_out_credit),
    .credit_level(credit_level[NORTH]),
    .ring_in_valid(ring_to_north_valid),
    .ring_in_data(ring_to_north_data),
    .ring_out_valid(ring_to_west_valid),
    .ring_out_data(ring_to_west_data),
    .scan_en(scan_en),
    .scan_in(scan_in[35:24]),
    .scan_out(scan_out[35:24])
  );

  output_port u_port_south (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n),
    .src_east_cell(head_cell[EAST]),
    .src_east_request(request[EAST][SOUTH]),
    .src_east_grant(grant[EAST][SOUTH]),
    .src_west_cell(head_cell[WEST]),
    .src_west_request(request[WEST][SOUTH]),
    .src_west_grant(grant[WEST][SOUTH]),
    .src_north_cell(head_cell[NORTH]),
    .src_north_request(request[NORTH][SOUTH]),
    .src_north_grant(grant[NORTH][SOUTH]),
    .src_south_cell(head_cell[SOUTH]),
    .src_south_request(request[SOUTH][SOUTH]),
    .src_south_grant(grant[SOUTH][SOUTH]),
    .link_cell(south_out_cell),
    .link_valid(south_out_valid),
    .link_credit(south_out_credit),
    .credit_level(credit_level[SOUTH]),
    .ring_in_valid(ring_to_south_valid),
    .ring_in_data(ring_to_south_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in[47:36]),
    .scan_out(scan_out[47:36])
  );

  // Chains of our own flops are stitched in the layout, which drives scan_out_top
  assign scan_out_top = '0;

endmodule
