// Write pick of the crossbar. Up to SPEEDUP of the four requesting inputs are
// granted in one cycle, the first ones in round-robin order, and the k-th
// winner is written into the k-th writable bank counted from a rotating bank
// pointer. A grant table is registered one cycle ahead from the next state of
// the banks, the order FIFO head and the round-robin pointer, so on the way to
// its grant a request only selects a table entry and meets the credit enable.
module write_pick #(
  parameter int SPEEDUP = routing_unit_pkg::SPEEDUP,
  parameter int BANKS = SPEEDUP + 1,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int PUSH_BITS = $clog2(SPEEDUP + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        request,
  input  logic                              pick_enable,
  input  logic [BANKS-1:0]                  bank_full,
  input  logic [BANKS-1:0]                  head_select,
  input  logic [BANKS-1:0]                  bank_full_kept,
  input  logic [BANKS-1:0]                  bank_almost_full,
  input  logic [BANKS-1:0]                  head_select_next,
  output logic [3:0]                        grant,
  output logic [BANKS-1:0]                  bank_write,
  output logic [BANKS-1:0][3:0]             bank_source,
  output logic [PUSH_BITS-1:0]              push_count,
  output logic [SPEEDUP-1:0][BANK_BITS-1:0] push_bank
);

  localparam int INPUTS = 4;

  logic [1:0]                       first_q;
  logic [BANK_BITS-1:0]             bank_start_q;
  logic [INPUTS-1:0][7:0]           grant_table_q;

  logic [INPUTS-1:0][1:0]           position;
  logic [INPUTS-1:0][1:0]           ahead_count;
  logic [BANKS-1:0]                 writable;
  logic [2:0]                       slot_count;
  logic [INPUTS-1:0][BANK_BITS-1:0] slot_bank;
  logic [INPUTS-1:0]                slot_used;
  logic [INPUTS-1:0]                leading;
  logic [INPUTS-1:0]                first_select_next;
  logic [1:0]                       first_next;
  logic [BANK_BITS-1:0]             bank_start_next;
  logic [SPEEDUP:0][INPUTS-1:0]     slot_ready_after;
  logic [INPUTS-1:0]                slot_ready_next;
  logic [INPUTS-1:0][7:0]           grant_table_next;

  function automatic logic [BANK_BITS-1:0] rotate(input logic [BANK_BITS-1:0] bank, input int offset);
    int sum;
    sum = int'(bank) + offset;
    if (sum >= BANKS)
      sum = sum - BANKS;
    return BANK_BITS'(sum);
  endfunction

  // True when at least count of the low width bits are set, as a sum of products
  function automatic logic at_least(input logic [7:0] bits, input int width, input int count);
    logic result;
    result = 1'b0;
    for (int subset = 0; subset < (1 << width); subset++) begin
      int size;
      logic all;
      size = 0;
      all = 1'b1;
      for (int n = 0; n < width; n++) begin
        if (subset[n]) begin
          size = size + 1;
          all = all && bits[n];
        end
      end
      if (size == count)
        result = result || all;
    end
    return result;
  endfunction

  // Grants
  // Row i of the table holds, for each pattern of the other three requests,
  // whether input i wins.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      logic [2:0] pattern;
      logic [7:0] row;
      for (int n = 0; n < 3; n++) begin
        pattern[n] = request[n < i ? n : n + 1];
      end
      row = grant_table_q[i];
      grant[i] = pick_enable && request[i] && row[pattern];
    end
  end

  // Rank of each request in round-robin order
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      position[i] = 2'(i) - first_q;
    end
    for (int i = 0; i < INPUTS; i++) begin
      ahead_count[i] = '0;
      for (int j = 0; j < INPUTS; j++) begin
        if (request[j] && position[j] < position[i])
          ahead_count[i] = ahead_count[i] + 1'b1;
      end
    end
  end

  // Slot table
  always_comb begin
    slot_count = '0;
    slot_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      writable[b] = !bank_full[b] && !head_select[b];
    end
    for (int offset = 0; offset < BANKS; offset++) begin
      if (writable[rotate(bank_start_q, offset)] && int'(slot_count) < SPEEDUP) begin
        slot_bank[slot_count] = rotate(bank_start_q, offset);
        slot_count = slot_count + 1'b1;
      end
    end
  end

  // Slots used in this cycle
  // Winners take slots 0 to n-1, so the bank writes follow from the number of
  // requests without waiting for the grants. This keeps the path into the
  // next grant table short.
  always_comb begin
    push_count = '0;
    for (int k = 0; k < INPUTS; k++) begin
      slot_used[k] = pick_enable && k < SPEEDUP && at_least(8'(writable), BANKS, k + 1) && at_least(8'(request), INPUTS, k + 1);
      push_count = push_count + PUSH_BITS'(slot_used[k]);
    end
    for (int k = 0; k < SPEEDUP; k++) begin
      push_bank[k] = slot_bank[k];
    end
  end

  // Bank writes and data select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [INPUTS-1:0] source;
      bank_write[b] = 1'b0;
      for (int k = 0; k < SPEEDUP; k++) begin
        if (slot_used[k] && slot_bank[k] == BANK_BITS'(b))
          bank_write[b] = 1'b1;
      end
      for (int i = 0; i < INPUTS; i++) begin
        source[i] = grant[i] && slot_bank[ahead_count[i]] == BANK_BITS'(b);
      end
      bank_source[b] = source;
    end
  end

  // Round-robin and bank pointers
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      leading[i] = request[i];
      for (int j = 0; j < INPUTS; j++) begin
        if (request[j] && position[j] < position[i])
          leading[i] = 1'b0;
      end
    end
    first_next = first_q;
    bank_start_next = bank_start_q;
    if (!rst_n) begin
      first_next = '0;
      bank_start_next = '0;
    end else if (slot_used[0]) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (leading[i])
          first_next = 2'(i + 1);
      end
      bank_start_next = rotate(slot_bank[push_count - 1'b1], 1);
    end
    for (int m = 0; m < INPUTS; m++) begin
      first_select_next[m] = first_next == 2'(m);
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first_next;
    bank_start_q <= bank_start_next;
  end

  // Grant table for the next cycle
  // The usable slots are worked out from flops for every possible number of
  // grants, and the grant count only selects one set, to keep the requests
  // off most of this path. The head bank is left out whenever the head is
  // valid. Without a credit the pick is disabled anyway, so this matches the
  // bank that the read pick takes.
  always_comb begin
    for (int g = 0; g <= SPEEDUP; g++) begin
      logic [BANKS-1:0]  filled;
      logic [BANKS-1:0]  writable_after;
      logic [INPUTS-1:0] ready;
      filled = bank_full_kept;
      for (int k = 0; k < SPEEDUP; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (k < g && bank_almost_full[b] && slot_bank[k] == BANK_BITS'(b))
            filled[b] = 1'b1;
        end
      end
      writable_after = ~filled & ~head_select_next;
      for (int k = 0; k < INPUTS; k++) begin
        ready[k] = k < SPEEDUP && at_least(8'(writable_after), BANKS, k + 1);
      end
      slot_ready_after[g] = ready;
    end
    slot_ready_next = slot_ready_after[push_count];
    for (int i = 0; i < INPUTS; i++) begin
      logic [7:0] row;
      for (int pattern = 0; pattern < 8; pattern++) begin
        row[pattern] = 1'b0;
        for (int first = 0; first < INPUTS; first++) begin
          int ahead;
          ahead = 0;
          for (int n = 0; n < 3; n++) begin
            int j;
            j = n < i ? n : n + 1;
            if (pattern[n] && ((j - first) & 3) < ((i - first) & 3))
              ahead = ahead + 1;
          end
          if (first_select_next[first] && slot_ready_next[ahead])
            row[pattern] = 1'b1;
        end
      end
      grant_table_next[i] = row;
    end
  end

  always_ff @(posedge clk) begin
    grant_table_q <= grant_table_next;
  end

endmodule
