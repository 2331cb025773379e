// Output queue of BANKS single-port banks, each a circular FIFO of 64 cells.
// A bank is booked by the write pick or by the read pick, and its chip
// enable, write enable and address are registered at that edge, so the macro
// pins are driven straight from flops in the access cycle. The count of a
// bank includes cells booked and not yet written, so a full bank is never
// picked for writing.
module output_queue #(
  parameter int BANKS = routing_unit_pkg::BANKS,
  localparam int CELL_BITS = routing_unit_pkg::CELL_BITS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [BANKS-1:0]                bank_write,
  input  logic                            read_valid,
  input  logic [BANKS-1:0]                read_select,
  input  logic [BANKS-1:0][CELL_BITS-1:0] write_data,
  output logic [BANKS-1:0]                bank_full,
  output logic [BANKS-1:0]                bank_full_kept,
  output logic [BANKS-1:0]                bank_almost_full,
  output logic [BANKS-1:0][CELL_BITS-1:0] read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_hit;
    logic [6:0] count_q;
    logic [5:0] write_pointer_q;
    logic [5:0] read_pointer_q;
    logic       enable_q;
    logic       write_q;
    logic [5:0] address_q;

    assign read_hit = read_valid && read_select[b];

    // Pointers and count
    // A bank is never written and read in one cycle, so one branch serves
    // each and the late write decision only selects a precomputed count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
        write_pointer_q <= '0;
        read_pointer_q <= '0;
      end else begin
        if (bank_write[b]) begin
          count_q <= count_q + 1'b1;
          write_pointer_q <= write_pointer_q + 1'b1;
        end else if (read_hit) begin
          count_q <= count_q - 1'b1;
          read_pointer_q <= read_pointer_q + 1'b1;
        end
      end
    end

    // The count never passes 64, so bit 6 alone marks a full bank. The bank
    // is full in the next cycle if it stays full or if it is written now with
    // one free entry, which the write pick resolves itself.
    assign bank_full[b] = count_q[6];
    assign bank_full_kept[b] = rst_n && bank_full[b] && !read_hit;
    assign bank_almost_full[b] = rst_n && count_q == 7'd63;

    // Macro control for the next cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        address_q <= '0;
      end else begin
        enable_q <= bank_write[b] || read_hit;
        write_q <= bank_write[b];
        address_q <= bank_write[b] ? write_pointer_q : read_pointer_q;
      end
    end

    bank_64x256 u_bank (
      .clk(clk),
      .chip_enable(enable_q),
      .write_enable(write_q),
      .address(address_q),
      .write_data(write_data[b]),
      .read_data(read_data[b])
    );
  end

endmodule
