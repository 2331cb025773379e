// Cell FIFO of one input, 64 cells deep in four register files of one 64-bit slice each.
// Every accepted cell is written at the write pointer. Reads are issued from flops and
// their data is on read_data in the cycle in which read_valid is high, two edges later.
// We issue a read only while the prefetch and head register can take it together with
// every read already in flight.
module input_fifo
  import routing_unit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [CELL_BITS-1:0] write_data,
  input  logic [2:0] buffered,
  output logic [CELL_BITS-1:0] read_data,
  output logic read_valid
);

  // Pointers carry a wrap bit so that 64 stored cells differ from none
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [5:0] read_address;
  logic read_enable;

  // Read issue
  logic available;
  logic [2:0] committed;
  logic issue;

  assign available = write_enable || (write_pointer != read_pointer);

  // The head register and the prefetch hold four cells. The pops of the next two
  // edges are not known yet, so the cells held and both reads in flight must leave
  // room for this one.
  assign committed = buffered + 3'(read_enable) + 3'(read_valid);
  assign issue = available && (committed <= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(write_enable);
      read_pointer <= read_pointer + 7'(issue);
      read_enable <= issue;
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= read_pointer[5:0];
    end
  end

  // Register files, one slice each
  regfile_64x64 u_regfile_0 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[5:0]),
    .write_data(write_data[63:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:0])
  );

  regfile_64x64 u_regfile_1 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[5:0]),
    .write_data(write_data[127:64]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[127:64])
  );

  regfile_64x64 u_regfile_2 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[5:0]),
    .write_data(write_data[191:128]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[191:128])
  );

  regfile_64x64 u_regfile_3 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[5:0]),
    .write_data(write_data[255:192]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[255:192])
  );

endmodule
