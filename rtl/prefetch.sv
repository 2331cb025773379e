// Prefetch of three cells between the FIFO read and the head register.
// Each cell is routed as it comes out of the register file and is stored with its
// request, so a pop needs no routing in its own cycle. When the prefetch is empty the
// arriving read data is offered to the head register directly, and that is what lets
// three entries carry one pop a cycle.
module prefetch
  import routing_unit_pkg::*;
#(
  parameter int DIRECTION = EAST
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CELL_BITS-1:0] read_data,
  input  logic read_valid,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,
  input  logic adaptive_enable,
  input  logic [3:0][CREDIT_BITS-1:0] credit_level,
  input  logic take,
  output logic [CELL_BITS-1:0] next_cell,
  output logic [3:0] next_request,
  output logic next_uturn,
  output logic next_valid,
  output logic [1:0] count
);

  // Route of the arriving cell
  logic [3:0] arrival_request;
  logic arrival_uturn;

  route_select #(
    .DIRECTION(DIRECTION)
  ) u_route_select (
    .header(read_data[10:0]),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .request(arrival_request),
    .uturn(arrival_uturn)
  );

  // Entries
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [CELL_BITS-1:0] entry_cell [3];
  logic [3:0] entry_request [3];
  logic entry_uturn [3];

  // Arriving data is written into the free entry whether or not the head takes it,
  // so that the entry clocks do not depend on the grant.
  for (genvar entry = 0; entry < 3; entry++) begin : entries
    logic entry_clk;
    logic [CELL_BITS-1:0] stored_cell;
    logic [3:0] stored_request;
    logic stored_uturn;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_valid && (write_index == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_cell <= read_data;
      stored_request <= arrival_request;
      stored_uturn <= arrival_uturn;
    end

    assign entry_cell[entry] = stored_cell;
    assign entry_request[entry] = stored_request;
    assign entry_uturn[entry] = stored_uturn;
  end

  // Candidate for the head
  logic empty;

  assign empty = count == 2'd0;
  assign next_valid = !empty || read_valid;
  assign next_cell = empty ? read_data : entry_cell[read_index];
  assign next_request = empty ? (read_valid ? arrival_request : 4'b0000) : entry_request[read_index];
  assign next_uturn = empty ? (read_valid && arrival_uturn) : entry_uturn[read_index];

  // Pointer updates, with and without a take by the head
  logic [1:0] read_index_step;
  logic [1:0] write_index_step;
  logic [1:0] count_held;
  logic [1:0] count_taken;
  logic [1:0] write_index_held;
  logic [1:0] write_index_taken;
  logic [1:0] read_index_taken;

  assign read_index_step = (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
  assign write_index_step = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;

  assign count_held = count + 2'(read_valid);
  assign write_index_held = read_valid ? write_index_step : write_index;

  assign count_taken = empty ? 2'd0 : count - 2'd1 + 2'(read_valid);
  assign write_index_taken = (read_valid && !empty) ? write_index_step : write_index;
  assign read_index_taken = empty ? read_index : read_index_step;

  // The take arrives late in the cycle and only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_index <= 2'd0;
      write_index <= 2'd0;
    end else begin
      count <= take ? count_taken : count_held;
      read_index <= take ? read_index_taken : read_index;
      write_index <= take ? write_index_taken : write_index_held;
    end
  end

endmodule
