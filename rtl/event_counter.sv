// 32-bit event counter on a gated clock, cleared by the core reset
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pulse,
  output logic [31:0] count
);

  logic count_enable;
  logic count_clk;

  // The gate is held open during reset for the synchronous clear
  assign count_enable = pulse || !rst_n;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
