// 32-bit event counter, cleared by the core reset
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse,
  output logic [31:0] count
);

  // No clock gate here. A gate held open through reset let the zero-delay
  // models count the release edge, because the gated edge saw the reset
  // already released.
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (pulse)
      count <= count + 32'd1;
  end

endmodule
