// One input link of the routing unit, from the link pins to the head register.
// A cell is registered at the edge, written into the FIFO unless 64 cells are already
// held, read back into the prefetch where it is routed, and requested from the head.
// Every cell that leaves, granted or dropped as a U-turn, returns one credit.
module input_port
  import routing_unit_pkg::*;
#(
  parameter int DIRECTION = EAST
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CELL_BITS-1:0] in_cell,
  input  logic in_valid,
  output logic in_credit,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,
  input  logic adaptive_enable,
  input  logic [3:0][CREDIT_BITS-1:0] credit_level,
  input  logic [3:0] grant,
  output logic [CELL_BITS-1:0] head_cell,
  output logic [3:0] request,
  output logic rx_event,
  output logic drop_event,
  output logic overflow_event
);

  // Link input register
  logic link_valid;
  logic [CELL_BITS-1:0] link_cell;
  logic link_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= in_valid;
    end
  end

  clock_gate u_link_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_cell <= in_cell;
  end

  // Cells held, from acceptance to pop
  logic [6:0] held;
  logic full;
  logic accept;
  logic pop;
  logic [6:0] held_accepted;
  logic [6:0] held_popped;

  assign full = held[6];
  assign accept = link_valid && !full;
  assign held_accepted = held + 7'(accept);
  assign held_popped = held_accepted - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= pop ? held_popped : held_accepted;
    end
  end

  // FIFO
  logic [CELL_BITS-1:0] read_data;
  logic read_valid;
  logic [2:0] buffered;
  logic [1:0] prefetch_count;
  logic head_valid;

  assign buffered = 3'(prefetch_count) + 3'(head_valid);

  input_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(accept),
    .write_data(link_cell),
    .buffered(buffered),
    .read_data(read_data),
    .read_valid(read_valid)
  );

  // Prefetch and route select
  logic take;
  logic [CELL_BITS-1:0] next_cell;
  logic [3:0] next_request;
  logic next_uturn;
  logic next_valid;

  prefetch #(
    .DIRECTION(DIRECTION)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_data(read_data),
    .read_valid(read_valid),
    .node_x(node_x),
    .node_y(node_y),
    .adaptive_enable(adaptive_enable),
    .credit_level(credit_level),
    .take(take),
    .next_cell(next_cell),
    .next_request(next_request),
    .next_uturn(next_uturn),
    .next_valid(next_valid),
    .count(prefetch_count)
  );

  // Head register and request flops
  head_stage u_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant(grant),
    .next_cell(next_cell),
    .next_request(next_request),
    .next_uturn(next_uturn),
    .next_valid(next_valid),
    .take(take),
    .pop(pop),
    .head_cell(head_cell),
    .request(request),
    .head_valid(head_valid),
    .drop(drop_event)
  );

  // Credit return. The pop is registered beside the grant logic and again at the
  // link edge, because the grant comes too late to cross the arm in its own cycle.
  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      popped <= pop;
      in_credit <= popped;
    end
  end

  // Counter events
  assign rx_event = link_valid;
  assign overflow_event = link_valid && full;

endmodule
