// Each reset pin synchronized into both clock domains
module reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_sync_n,
  output logic core_rst_ring_n,
  output logic ring_rst_sync_n,
  output logic ring_rst_core_n
);

  // Core reset
  reset_sync u_core_into_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_core_into_ring (
    .clk(ring_clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_ring_n)
  );

  // Ring reset
  reset_sync u_ring_into_ring (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  reset_sync u_ring_into_core (
    .clk(clk),
    .rst_in_n(ring_rst_n),
    .rst_out_n(ring_rst_core_n)
  );

endmodule
