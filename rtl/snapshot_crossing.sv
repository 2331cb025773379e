// Free-running copy of clk-domain values into the ring domain. The ring side
// toggles a request, and the clk side loads a snapshot whenever the
// synchronized request differs from its acknowledge, which then follows the
// request. When the synchronized acknowledge equals the request, the ring side
// loads its copy from the held snapshot and toggles again. A new copy lands
// every three ring_clk periods.
module snapshot_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_core_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_rst_ring_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] live_value,
  output logic [WIDTH-1:0] copy_value,
  output logic             copy_valid
);

  logic core_side_rst_n;
  logic ring_side_rst_n;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic snapshot_load;
  logic snapshot_clk;
  logic [WIDTH-1:0] snapshot;
  logic copy_load;
  logic copy_clk;

  // Handshake held in reset by either domain
  assign core_side_rst_n = rst_n && ring_rst_core_n;
  assign ring_side_rst_n = ring_rst_n && core_rst_ring_n;

  // Clock side
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(core_side_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_side_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  assign snapshot_load = core_side_rst_n && (request_sync != acknowledge);

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= live_value;
  end

  // Ring side
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_side_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign copy_load = acknowledge_sync == request;

  // The request leaves reset at one. A snapshot is then taken as soon as the
  // clk side runs, which saves a round trip before the first copy.
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n)
      request <= 1'b1;
    else if (copy_load)
      request <= !request;
  end

  // Cleared by either reset. A copy kept through a long ring reset would be
  // older than the read age bound allows.
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n)
      copy_valid <= 1'b0;
    else if (copy_load)
      copy_valid <= 1'b1;
  end

  clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(copy_load),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_value <= snapshot;
  end

endmodule
