// Output port partition: crossbar and bank writer, output queue with its order
// FIFO, output arbiter and link, and the ring node of one output. A granted
// cell is captured at the end of the arbitration cycle, written into its bank
// in the next cycle, read-picked in the cycle after, read from the bank and
// muxed into the output link register, which it reaches four edges after
// capture.
module output_port #(
  parameter int SPEEDUP = routing_unit_pkg::SPEEDUP
) (
  input  logic                                          clk,
  input  logic                                          ring_clk,
  input  logic                                          rst_n,
  input  logic                                          ring_rst_n,
  input  logic                                          core_rst_ring_n,
  input  logic                                          ring_rst_core_n,

  input  logic [routing_unit_pkg::CELL_BITS-1:0]        src_east_cell,
  input  logic                                          src_east_request,
  output logic                                          src_east_grant,
  input  logic [routing_unit_pkg::CELL_BITS-1:0]        src_west_cell,
  input  logic                                          src_west_request,
  output logic                                          src_west_grant,
  input  logic [routing_unit_pkg::CELL_BITS-1:0]        src_north_cell,
  input  logic                                          src_north_request,
  output logic                                          src_north_grant,
  input  logic [routing_unit_pkg::CELL_BITS-1:0]        src_south_cell,
  input  logic                                          src_south_request,
  output logic                                          src_south_grant,

  output logic [routing_unit_pkg::CELL_BITS-1:0]        link_cell,
  output logic                                          link_valid,
  input  logic                                          link_credit,
  output logic [routing_unit_pkg::CREDIT_BITS-1:0]      credit_level,

  input  logic                                          ring_in_valid,
  input  logic [routing_unit_pkg::RING_BITS-1:0]        ring_in_data,
  output logic                                          ring_out_valid,
  output logic [routing_unit_pkg::RING_BITS-1:0]        ring_out_data,

  input  logic                                          scan_en,
  input  logic [routing_unit_pkg::PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [routing_unit_pkg::PORT_SCAN_CHAINS-1:0] scan_out
);

  import routing_unit_pkg::CELL_BITS;
  import routing_unit_pkg::CREDIT_BITS;
  import routing_unit_pkg::EAST;
  import routing_unit_pkg::WEST;
  import routing_unit_pkg::NORTH;
  import routing_unit_pkg::SOUTH;

  localparam int BANKS = SPEEDUP + 1;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int PUSH_BITS = $clog2(SPEEDUP + 1);

  logic                              rst_local_n;
  logic                              ring_rst_core_local_n;
  logic                              ring_rst_local_n;
  logic                              core_rst_ring_local_n;

  logic [3:0][CELL_BITS-1:0]         source_cell;
  logic [3:0]                        request;
  logic [3:0]                        grant;

  logic                              pick_enable;
  logic [BANKS-1:0]                  bank_full;
  logic [BANKS-1:0]                  bank_full_kept;
  logic [BANKS-1:0]                  bank_almost_full;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][3:0]             bank_source;
  logic [PUSH_BITS-1:0]              push_count;
  logic [SPEEDUP-1:0][BANK_BITS-1:0] push_bank;
  logic [BANKS-1:0][CELL_BITS-1:0]   write_data;
  logic [BANKS-1:0][CELL_BITS-1:0]   read_data;

  logic                              head_valid;
  logic [BANKS-1:0]                  head_select;
  logic [BANKS-1:0]                  head_select_next;
  logic                              read_valid;
  logic [BANKS-1:0]                  read_select;

  logic [CREDIT_BITS-1:0]            credit_limit;
  logic                              tx_event;
  logic                              excess_credit_event;
  logic                              stall_event;

  // Reset register stage
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
    ring_rst_core_local_n <= ring_rst_core_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_local_n <= ring_rst_n;
    core_rst_ring_local_n <= core_rst_ring_n;
  end

  // Source buses
  assign source_cell[EAST] = src_east_cell;
  assign source_cell[WEST] = src_west_cell;
  assign source_cell[NORTH] = src_north_cell;
  assign source_cell[SOUTH] = src_south_cell;

  assign request[EAST] = src_east_request;
  assign request[WEST] = src_west_request;
  assign request[NORTH] = src_north_request;
  assign request[SOUTH] = src_south_request;

  assign src_east_grant = grant[EAST];
  assign src_west_grant = grant[WEST];
  assign src_north_grant = grant[NORTH];
  assign src_south_grant = grant[SOUTH];

  // Crossbar and bank writer
  write_pick #(
    .SPEEDUP(SPEEDUP),
    .BANKS(BANKS)
  ) u_write_pick (
    .clk(clk),
    .rst_n(rst_local_n),
    .request(request),
    .pick_enable(pick_enable),
    .bank_full(bank_full),
    .head_select(head_select),
    .bank_full_kept(bank_full_kept),
    .bank_almost_full(bank_almost_full),
    .head_select_next(head_select_next),
    .grant(grant),
    .bank_write(bank_write),
    .bank_source(bank_source),
    .push_count(push_count),
    .push_bank(push_bank)
  );

  crossbar #(
    .BANKS(BANKS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .source_cell(source_cell),
    .grant(grant),
    .bank_source(bank_source),
    .write_data(write_data)
  );

  // Output queue
  output_queue #(
    .BANKS(BANKS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_local_n),
    .bank_write(bank_write),
    .read_valid(read_valid),
    .read_select(read_select),
    .write_data(write_data),
    .bank_full(bank_full),
    .bank_full_kept(bank_full_kept),
    .bank_almost_full(bank_almost_full),
    .read_data(read_data)
  );

  order_fifo #(
    .SPEEDUP(SPEEDUP),
    .BANKS(BANKS)
  ) u_order_fifo (
    .clk(clk),
    .rst_n(rst_local_n),
    .push_count(push_count),
    .push_bank(push_bank),
    .pop(read_valid),
    .head_valid(head_valid),
    .head_select(head_select),
    .head_select_next(head_select_next)
  );

  // Output arbiter and link
  output_arbiter #(
    .BANKS(BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_local_n),
    .head_valid(head_valid),
    .head_select(head_select),
    .link_credit(link_credit),
    .credit_limit(credit_limit),
    .pick_enable(pick_enable),
    .read_valid(read_valid),
    .read_select(read_select),
    .credit_level(credit_level),
    .excess_credit_event(excess_credit_event),
    .stall_event(stall_event)
  );

  output_link #(
    .BANKS(BANKS)
  ) u_link (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_select(read_select),
    .read_data(read_data),
    .link_cell(link_cell),
    .link_valid(link_valid),
    .tx_event(tx_event)
  );

  // Ring node
  ring_node_port u_ring_node (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_local_n),
    .ring_rst_n(ring_rst_local_n),
    .core_rst_ring_n(core_rst_ring_local_n),
    .ring_rst_core_n(ring_rst_core_local_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .credit_limit(credit_limit),
    .tx_event(tx_event),
    .excess_credit_event(excess_credit_event),
    .stall_event(stall_event)
  );

  // Scan chains are stitched in the layout, which drives scan_out
  assign scan_out = '0;

endmodule
