// Capture registers of the four source buses and the data mux of each bank
module crossbar #(
  parameter int BANKS = routing_unit_pkg::BANKS,
  localparam int CELL_BITS = routing_unit_pkg::CELL_BITS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [3:0][CELL_BITS-1:0]       source_cell,
  input  logic [3:0]                      grant,
  input  logic [BANKS-1:0][3:0]           bank_source,
  output logic [BANKS-1:0][CELL_BITS-1:0] write_data
);

  logic [3:0][CELL_BITS-1:0] capture;
  logic [BANKS-1:0][3:0]     select_q;

  // Capture registers
  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic                 capture_clk;
    logic [CELL_BITS-1:0] cell_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(grant[i]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      cell_q <= source_cell[i];
    end

    assign capture[i] = cell_q;
  end

  // Bank data select
  always_ff @(posedge clk) begin
    if (!rst_n)
      select_q <= '0;
    else
      select_q <= bank_source;
  end

  // Bank data mux
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0]           select;
      logic [CELL_BITS-1:0] data;
      select = select_q[b];
      data = '0;
      for (int i = 0; i < 4; i++) begin
        data = data | ({CELL_BITS{select[i]}} & capture[i]);
      end
      write_data[b] = data;
    end
  end

endmodule
