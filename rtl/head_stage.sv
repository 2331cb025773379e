// Head register and request flops of one input.
// The head cell drives the source bus of all four partitions and its one-hot request
// stays asserted until one of them grants it. The grant arrives late, so the next cell
// and request are prepared from flops and the grant only selects them. A U-turn cell
// sits in the head for one cycle without a request and is then dropped.
module head_stage
  import routing_unit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] grant,
  input  logic [CELL_BITS-1:0] next_cell,
  input  logic [3:0] next_request,
  input  logic next_uturn,
  input  logic next_valid,
  output logic take,
  output logic pop,
  output logic [CELL_BITS-1:0] head_cell,
  output logic [3:0] request,
  output logic head_valid,
  output logic drop
);

  logic head_uturn;
  logic granted;
  logic free;

  // Late select
  assign granted = |grant;
  assign free = !head_valid || head_uturn;
  assign take = granted || free;
  assign pop = granted || head_uturn;
  assign drop = head_uturn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_uturn <= 1'b0;
      request <= 4'b0000;
    end else begin
      head_valid <= take ? next_valid : head_valid;
      head_uturn <= take ? next_uturn : head_uturn;
      request <= take ? next_request : request;
    end
  end

  // Head cell, clocked only while a next cell exists
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(next_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_cell <= take ? next_cell : head_cell;
  end

endmodule
