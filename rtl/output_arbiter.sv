// Read pick and credit counter of the output link. The head of the order FIFO
// is sent in a cycle in which the outstanding count, as registered, is below
// the credit limit, and the same condition enables the write pick. A cell is
// counted when the read pick takes it, and a credit one cycle after its pulse
// at the pin. A pulse that finds the count at zero is an excess credit and is
// dropped.
module output_arbiter #(
  parameter int BANKS = routing_unit_pkg::BANKS,
  localparam int CREDIT_BITS = routing_unit_pkg::CREDIT_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_valid,
  input  logic [BANKS-1:0]       head_select,
  input  logic                   link_credit,
  input  logic [CREDIT_BITS-1:0] credit_limit,
  output logic                   pick_enable,
  output logic                   read_valid,
  output logic [BANKS-1:0]       read_select,
  output logic [CREDIT_BITS-1:0] credit_level,
  output logic                   excess_credit_event,
  output logic                   stall_event
);

  logic                   credit_q;
  logic [CREDIT_BITS-1:0] outstanding_q;
  logic [CREDIT_BITS-1:0] outstanding_next;
  logic                   credit_held_q;
  logic                   credit_taken;

  // Credit capture at the link pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= link_credit;
  end

  // Read pick
  assign pick_enable = rst_n && credit_held_q;
  assign read_valid = pick_enable && head_valid;
  assign read_select = head_select;

  // Outstanding count
  assign excess_credit_event = credit_q && outstanding_q == '0;
  assign credit_taken = credit_q && !excess_credit_event;
  assign outstanding_next = outstanding_q + CREDIT_BITS'(read_valid) - CREDIT_BITS'(credit_taken);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_next;
  end

  // The compare is registered to keep it off the grant path, so a new credit
  // limit takes effect one cycle after it reaches the partition. In reset the
  // count is zero, and a credit is held whenever the limit is above zero.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_held_q <= credit_limit != '0;
    else
      credit_held_q <= outstanding_next < credit_limit;
  end

  // Credit level for route select
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_level <= '0;
    else if (credit_limit > outstanding_next)
      credit_level <= credit_limit - outstanding_next;
    else
      credit_level <= '0;
  end

  assign stall_event = head_valid && !credit_held_q;

endmodule
