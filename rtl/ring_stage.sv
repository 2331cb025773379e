// One register stage of the register ring, used by both kinds of node. Every
// word on ring_in leaves on ring_out one ring_clk later. A header with the
// reply flag clear has its hop count decremented, and at zero the frame is
// served here by setting the reply and error flags, replacing the data words
// of a read, or raising write_strobe at the third word of a write. The word
// position restarts on every idle cycle and comes out of reset past the end of
// a frame, which keeps a header from being taken before an idle cycle is seen.
module ring_stage (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [7:0]  header_address,
  output logic        header_write,
  input  logic        header_refused,
  output logic [7:0]  access_address,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [31:0] write_data
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] DATA_LOW = 2'd1;
  localparam logic [1:0] DATA_HIGH = 2'd2;
  localparam logic [1:0] BEYOND = 2'd3;

  logic [1:0]  position;
  logic [2:0]  hop_count;
  logic        reply;
  logic        header_valid;
  logic        addressed;
  logic        refused;
  logic        reading;
  logic        writing;
  logic        data_low_valid;
  logic        data_high_valid;
  logic [15:0] held_word;
  logic [15:0] next_word;

  // Header fields
  assign hop_count = ring_in_data[15:13];
  assign header_write = ring_in_data[12];
  assign reply = ring_in_data[11];
  assign header_address = ring_in_data[7:0];

  assign header_valid = ring_in_valid && position == HEADER;
  assign data_low_valid = ring_in_valid && position == DATA_LOW;
  assign data_high_valid = ring_in_valid && position == DATA_HIGH;
  assign addressed = header_valid && !reply && hop_count == 3'd0;
  assign refused = header_refused || ring_in_data[9:8] != 2'b00;

  // Word position
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      position <= BEYOND;
    else if (!ring_in_valid)
      position <= HEADER;
    else if (position != BEYOND)
      position <= position + 2'd1;
  end

  // Access taken at the header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
    end else if (header_valid) begin
      reading <= addressed && !header_write && !refused;
      writing <= addressed && header_write && !refused;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_valid)
      access_address <= header_address;
  end

  // Low word of a write, or high half of the value being read
  always_ff @(posedge ring_clk) begin
    if (data_low_valid)
      held_word <= reading ? read_data[31:16] : ring_in_data;
  end

  assign write_strobe = writing && data_high_valid;
  assign write_data = {ring_in_data, held_word};

  // Outgoing word
  always_comb begin
    next_word = ring_in_data;
    if (header_valid && !reply) begin
      if (hop_count != 3'd0) begin
        next_word[15:13] = hop_count - 3'd1;
      end else begin
        next_word[11] = 1'b1;
        next_word[10] = refused;
      end
    end else if (reading && data_low_valid) begin
      next_word = read_data[15:0];
    end else if (reading && data_high_valid) begin
      next_word = held_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_word;
  end

endmodule
