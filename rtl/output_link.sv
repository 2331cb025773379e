// Bank read pipeline, read mux and output link register
module output_link #(
  parameter int BANKS = routing_unit_pkg::BANKS,
  localparam int CELL_BITS = routing_unit_pkg::CELL_BITS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            read_valid,
  input  logic [BANKS-1:0]                read_select,
  input  logic [BANKS-1:0][CELL_BITS-1:0] read_data,
  output logic [CELL_BITS-1:0]            link_cell,
  output logic                            link_valid,
  output logic                            tx_event
);

  logic                 issue_valid_q;
  logic [BANKS-1:0]     issue_select_q;
  logic                 data_valid_q;
  logic [BANKS-1:0]     data_select_q;
  logic [CELL_BITS-1:0] link_data;
  logic                 link_clk;

  // Bank read in flight, then data on the bank outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_select_q <= '0;
      data_valid_q <= 1'b0;
      data_select_q <= '0;
      link_valid <= 1'b0;
    end else begin
      issue_valid_q <= read_valid;
      issue_select_q <= read_valid ? read_select : '0;
      data_valid_q <= issue_valid_q;
      data_select_q <= issue_select_q;
      link_valid <= data_valid_q;
    end
  end

  // Read mux
  always_comb begin
    link_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_data = link_data | ({CELL_BITS{data_select_q[b]}} & read_data[b]);
    end
  end

  // Output link register
  clock_gate u_link_gate (
    .clk(clk),
    .enable(data_valid_q),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_cell <= link_data;
  end

  // Counted in the cycle before the cell reaches the pins
  assign tx_event = data_valid_q;

endmodule
