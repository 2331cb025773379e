// Order FIFO of the output queue. It keeps the bank number of every queued
// cell in arrival order, takes up to SPEEDUP entries a cycle one cycle after
// the write pick, and gives one a cycle to the read pick. The two oldest
// entries are held in one-hot head and second registers in front of the
// storage, so the head for the next cycle never waits for a storage read and
// the write pick's next grant table sees it early.
module order_fifo #(
  parameter int SPEEDUP = routing_unit_pkg::SPEEDUP,
  parameter int BANKS = SPEEDUP + 1,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int PUSH_BITS = $clog2(SPEEDUP + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [PUSH_BITS-1:0]              push_count,
  input  logic [SPEEDUP-1:0][BANK_BITS-1:0] push_bank,
  input  logic                              pop,
  output logic                              head_valid,
  output logic [BANKS-1:0]                  head_select,
  output logic [BANKS-1:0]                  head_select_next
);

  localparam int DEPTH = BANKS * 64;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [PUSH_BITS-1:0]              push_count_q;
  logic [SPEEDUP-1:0][BANK_BITS-1:0] push_bank_q;
  logic [BANK_BITS-1:0]              entry_q [DEPTH];
  logic [POINTER_BITS-1:0]           write_pointer_q;
  logic [POINTER_BITS-1:0]           read_pointer_q;
  logic                              second_valid;
  logic [BANKS-1:0]                  second_select;

  logic                              stored;
  logic                              head_kept;
  logic [1:0]                        kept;
  logic [BANKS-1:0]                  stream_first;
  logic                              head_valid_next;
  logic                              second_valid_next;
  logic [BANKS-1:0]                  second_select_next;
  logic [1:0]                        taken;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= DEPTH)
      sum = sum - DEPTH;
    return POINTER_BITS'(sum);
  endfunction

  function automatic logic [BANKS-1:0] decode(input logic [BANK_BITS-1:0] bank);
    logic [BANKS-1:0] select;
    for (int b = 0; b < BANKS; b++) begin
      select[b] = bank == BANK_BITS'(b);
    end
    return select;
  endfunction

  // Entries from the write pick
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_count_q <= '0;
    else
      push_count_q <= push_count;
  end

  always_ff @(posedge clk) begin
    push_bank_q <= push_bank;
  end

  // Storage
  // Every entry is written, including those copied into the head or second
  // register in the same cycle, so the write decode does not depend on them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SPEEDUP; k++) begin
      if (k < int'(push_count_q))
        entry_q[advance(write_pointer_q, k)] <= push_bank_q[k];
    end
  end

  // Head and second registers
  // The storage holds entries only while the second register is valid, and
  // the second only while the head is. So when both registers empty in one
  // cycle, their new entries come from this cycle's pushes alone.
  assign stored = read_pointer_q != write_pointer_q;
  assign head_kept = head_valid && !pop;
  assign kept = 2'(head_kept) + 2'(second_valid);
  assign stream_first = decode(stored ? entry_q[read_pointer_q] : push_bank_q[0]);

  always_comb begin
    head_valid_next = head_valid;
    head_select_next = head_select;
    second_valid_next = second_valid;
    second_select_next = second_select;
    taken = '0;
    if (!rst_n) begin
      head_valid_next = 1'b0;
      head_select_next = '0;
      second_valid_next = 1'b0;
      second_select_next = '0;
    end else if (kept == 2'd1) begin
      head_valid_next = 1'b1;
      head_select_next = head_kept ? head_select : second_select;
      second_valid_next = stored || push_count_q != '0;
      second_select_next = second_valid_next ? stream_first : '0;
      taken = 2'(second_valid_next);
    end else if (kept == 2'd0) begin
      head_valid_next = push_count_q != '0;
      head_select_next = head_valid_next ? decode(push_bank_q[0]) : '0;
      second_valid_next = int'(push_count_q) > 1;
      second_select_next = second_valid_next ? decode(push_bank_q[1]) : '0;
      taken = 2'(head_valid_next) + 2'(second_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
    head_select <= head_select_next;
    second_valid <= second_valid_next;
    second_select <= second_select_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_q <= advance(write_pointer_q, int'(push_count_q));
      read_pointer_q <= advance(read_pointer_q, int'(taken));
    end
  end

endmodule
