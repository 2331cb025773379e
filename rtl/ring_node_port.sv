// Ring node of an output port: CREDIT_LIMIT and the output counters
module ring_node_port (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        ring_rst_core_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [6:0]  credit_limit,
  input  logic        tx_event,
  input  logic        excess_credit_event,
  input  logic        stall_event
);

  localparam logic [31:0] NODE_ID = 32'h4F500001;
  localparam int COUNTERS = 3;
  localparam int COPY_BITS = 32 * COUNTERS + 7;

  logic [7:0]  header_address;
  logic        header_write;
  logic        header_refused;
  logic [7:0]  access_address;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [31:0] write_data;
  logic [31:0] scratch;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COPY_BITS-1:0] live_value;
  logic [COPY_BITS-1:0] copy_value;
  logic        copy_valid;
  logic [COUNTERS-1:0][31:0] counter_copy;
  logic [6:0]  credit_limit_copy;

  ring_stage u_stage (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .header_address(header_address),
    .header_write(header_write),
    .header_refused(header_refused),
    .access_address(access_address),
    .read_data(read_data),
    .write_strobe(write_strobe),
    .write_data(write_data)
  );

  // Address check
  logic implemented;
  logic read_only;
  logic core_domain;

  always_comb begin
    implemented = 1'b0;
    read_only = 1'b0;
    core_domain = 1'b0;
    if (header_address <= 8'h02) begin
      implemented = 1'b1;
      read_only = header_address == 8'h00;
      core_domain = header_address[1];
    end else if (header_address >= 8'h10 && header_address <= 8'h12) begin
      implemented = 1'b1;
      read_only = 1'b1;
      core_domain = 1'b1;
    end
  end

  assign header_refused = !implemented || (header_write && read_only) || (core_domain && !copy_valid);

  // Read value
  assign counter_copy = copy_value[32*COUNTERS-1:0];
  assign credit_limit_copy = copy_value[32*COUNTERS+6:32*COUNTERS];

  // The decode is partial because refused addresses never reach it
  always_comb begin
    if (access_address[4]) begin
      case (access_address[1:0])
        2'd0: read_data = counter_copy[0];
        2'd1: read_data = counter_copy[1];
        default: read_data = counter_copy[2];
      endcase
    end else begin
      case (access_address[1:0])
        2'd0: read_data = NODE_ID;
        2'd1: read_data = scratch;
        default: read_data = {25'd0, credit_limit_copy};
      endcase
    end
  end

  // Scratch
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      scratch <= '0;
    else if (write_strobe && access_address[1:0] == 2'd1)
      scratch <= write_data;
  end

  // Configuration
  config_crossing #(
    .WIDTH(7),
    .RESET_VALUE(7'd64)
  ) u_credit_limit (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .write(write_strobe && access_address[1:0] == 2'd2),
    .write_value(write_data[6:0]),
    .clk(clk),
    .rst_n(rst_n),
    .ring_rst_core_n(ring_rst_core_n),
    .value(credit_limit)
  );

  // Counters
  assign counter_event = {stall_event, excess_credit_event, tx_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    event_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .pulse(counter_event[i]),
      .count(counter[i])
    );
  end

  // Copy into the ring domain
  assign live_value = {credit_limit, counter};

  snapshot_crossing #(
    .WIDTH(COPY_BITS)
  ) u_snapshot (
    .clk(clk),
    .rst_n(rst_n),
    .ring_rst_core_n(ring_rst_core_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .scan_en(scan_en),
    .live_value(live_value),
    .copy_value(copy_value),
    .copy_valid(copy_valid)
  );

endmodule
