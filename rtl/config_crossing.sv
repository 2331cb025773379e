// A configuration register in the clk domain, written from the ring. The
// ring side loads the held value and raises the request for one ring_clk
// period. The clk side synchronizes the request and loads the register from
// the held value on its rising edge. No acknowledge is needed because the
// pulse lasts ten clk periods and frames are at least four ring periods apart.
module config_crossing #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_rst_ring_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_value,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_core_n,
  output logic [WIDTH-1:0] value
);

  logic ring_side_rst_n;
  logic core_side_rst_n;
  logic request;
  logic [WIDTH-1:0] held_value;
  logic request_sync;
  logic request_seen;
  logic load;

  // Handshake held in reset by either domain
  assign ring_side_rst_n = ring_rst_n && core_rst_ring_n;
  assign core_side_rst_n = rst_n && ring_rst_core_n;

  // Ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n)
      request <= 1'b0;
    else
      request <= write;
  end

  always_ff @(posedge ring_clk) begin
    if (write)
      held_value <= write_value;
  end

  // Clock side
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(core_side_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_side_rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= request_sync;
  end

  assign load = core_side_rst_n && request_sync && !request_seen;

  // Register
  always_ff @(posedge clk) begin
    if (!rst_n)
      value <= RESET_VALUE;
    else if (load)
      value <= held_value;
  end

endmodule
