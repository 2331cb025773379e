-- Output queue of one output port, one rule firing per clk edge

-- SPEEDUP 2 with BANKS = SPEEDUP + 1 is the smallest legal configuration.
-- Three requesters then outnumber the write ports in normal traffic, and a
-- bank of depth 2 can hold a cell under read while another waits. The three
-- edge rules below are written out for SPEEDUP 2. All four inputs may
-- request, although the own direction only does so after a route select
-- fault. A credit limit of 3 lets the read pick, the bank read and the
-- output link register all hold a cell at once.
const
  INPUTS : 4;
  SPEEDUP : 2;
  BANKS : 3;
  DEPTH : 2;
  ORDER_DEPTH : 6;
  LIMIT : 3;
  CELLS : 8;

type
  input_t : 0..INPUTS-1;
  bank_t : scalarset(BANKS);
  winner_t : 0..SPEEDUP-1;
  slot_t : 0..DEPTH-1;
  order_t : 0..ORDER_DEPTH-1;
  number_t : 0..255;

  cell_t : record
    valid : boolean;
    tracked : boolean;
  end;

  capture_t : record
    valid : boolean;
    bank : bank_t;
    tracked : boolean;
  end;

  pick_t : record
    valid : boolean;
    bank : bank_t;
  end;

  choice_t : array [winner_t] of bank_t;

var
  -- request flops at the top
  request : array [input_t] of boolean;

  -- crossbar and bank writer
  pointer : input_t;
  capture : array [winner_t] of capture_t;
  bank_used : array [bank_t] of 0..DEPTH;
  order : array [order_t] of bank_t;
  order_count : 0..ORDER_DEPTH;

  -- Banks and the order FIFO are kept as queues with the head at index 0,
  -- so the pointer wrap of the circular buffers is not modelled.
  bank_cell : array [bank_t] of array [slot_t] of cell_t;

  -- output arbiter and link
  read_pick : pick_t;
  read_data : cell_t;
  link : cell_t;
  outstanding : 0..LIMIT;

  -- Cells past the link register and not yet credited. Wide, so that too
  -- many shows up as a failed invariant and not as a range error.
  downstream : number_t;

  -- Picks of the coming cycle. They are functions of the flops above and
  -- are kept in the state only so that the rule guards stay cheap.
  next_read : pick_t;
  next_writable : array [bank_t] of boolean;
  next_winners : 0..SPEEDUP;
  next_winner : array [winner_t] of input_t;
  next_granted : array [input_t] of boolean;

  -- Checker state. At most one winner is tracked, and ahead counts the cells
  -- granted before it that have not reached the link register.
  tracking : boolean;
  ahead : 0..CELLS;
  waited : 0..INPUTS-1;
  starved : 0..DEPTH;
  read_idle : 0..1;

-- Counts

function flag(condition : boolean) : number_t;
begin
  if condition then
    return 1;
  end;
  return 0;
end;

function captured(bank : bank_t) : number_t;
var
  count : number_t;
begin
  count := 0;
  for position : winner_t do
    if capture[position].valid & capture[position].bank = bank then
      count := count + 1;
    end;
  end;
  return count;
end;

function stored(bank : bank_t) : number_t;
var
  count : number_t;
begin
  count := 0;
  for slot : slot_t do
    if bank_cell[bank][slot].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function order_entries(bank : bank_t) : number_t;
var
  count : number_t;
begin
  count := 0;
  for index : order_t do
    if index < order_count & order[index] = bank then
      count := count + 1;
    end;
  end;
  return count;
end;

function tracked_cells() : number_t;
var
  count : number_t;
begin
  count := flag(read_data.valid & read_data.tracked);
  for position : winner_t do
    count := count + flag(capture[position].valid & capture[position].tracked);
  end;
  for bank : bank_t do
    for slot : slot_t do
      count := count + flag(bank_cell[bank][slot].valid & bank_cell[bank][slot].tracked);
    end;
  end;
  return count;
end;

function arrival(arrivals : number_t; input : input_t) : boolean;
var
  rest : number_t;
begin
  rest := arrivals;
  for step : input_t do
    if step < input then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

-- A new request can only come from an input whose request flop is free
function arrivals_fit(arrivals : number_t) : boolean;
begin
  for input : input_t do
    if arrival(arrivals, input) & request[input] & !next_granted[input] then
      return false;
    end;
  end;
  return true;
end;

-- Read pick and write pick from the flops

procedure plan();
var
  banks : number_t;
  requests : number_t;
  seen : number_t;
  index : input_t;
begin
  undefine next_read;
  next_read.valid := order_count > 0 & outstanding < LIMIT;
  if next_read.valid then
    next_read.bank := order[0];
  end;

  banks := 0;
  for bank : bank_t do
    next_writable[bank] := bank_used[bank] < DEPTH & !(next_read.valid & next_read.bank = bank);
    banks := banks + flag(next_writable[bank]);
  end;

  requests := 0;
  for input : input_t do
    requests := requests + flag(request[input]);
  end;
  if banks < requests then
    requests := banks;
  end;
  if SPEEDUP < requests then
    requests := SPEEDUP;
  end;
  if outstanding = LIMIT then
    requests := 0;
  end;
  next_winners := requests;

  undefine next_winner;
  seen := 0;
  for step : input_t do
    index := (pointer + step) % INPUTS;
    next_granted[index] := false;
    if request[index] & seen < next_winners then
      next_winner[seen] := index;
      next_granted[index] := true;
      seen := seen + 1;
    end;
  end;
end;

-- One clk edge

procedure edge(arrivals : number_t; chosen : choice_t; mark : number_t; credit : number_t);
var
  read_now : boolean;
  read_bank : bank_t;
  winners : number_t;
  credit_held : boolean;
  pending : boolean;
  queued : boolean;
  waiting_zero : boolean;
  next_capture : array [winner_t] of capture_t;
  next_data : cell_t;
  bank : bank_t;
  slot : number_t;
begin
  read_now := next_read.valid;
  if read_now then
    read_bank := next_read.bank;
  end;
  winners := next_winners;
  credit_held := outstanding < LIMIT;
  assert winners = 0 | credit_held "grant while no credit is held";

  pending := false;
  for input : input_t do
    pending := pending | request[input];
  end;
  queued := order_count > 0 | capture[0].valid;

  -- winners into the capture registers
  for position : winner_t do
    undefine next_capture[position];
    next_capture[position].valid := false;
    if position < winners then
      next_capture[position].valid := true;
      next_capture[position].bank := chosen[position];
      next_capture[position].tracked := mark = position + 1;
    end;
  end;

  -- bank read for the pick of the previous cycle
  undefine next_data;
  next_data.valid := false;
  if read_pick.valid then
    bank := read_pick.bank;
    assert bank_cell[bank][0].valid "bank read while empty";
    next_data := bank_cell[bank][0];
    for position : slot_t do
      if position < DEPTH - 1 then
        bank_cell[bank][position] := bank_cell[bank][position + 1];
      end;
    end;
    undefine bank_cell[bank][DEPTH - 1];
    bank_cell[bank][DEPTH - 1].valid := false;
  end;

  -- order FIFO pop for the new read pick
  if read_now then
    for index : order_t do
      if index + 1 < order_count then
        order[index] := order[index + 1];
      else
        undefine order[index];
      end;
    end;
    order_count := order_count - 1;
    bank_used[read_bank] := bank_used[read_bank] - 1;
  end;

  -- bank writes from the capture registers, order FIFO push in the same order
  for position : winner_t do
    if capture[position].valid then
      bank := capture[position].bank;
      assert !(read_pick.valid & read_pick.bank = bank) "bank written and read in one cycle";
      slot := stored(bank);
      assert slot < DEPTH "bank written while full";
      bank_cell[bank][slot].valid := true;
      bank_cell[bank][slot].tracked := capture[position].tracked;
      assert order_count < ORDER_DEPTH "order FIFO overflow";
      order[order_count] := bank;
      order_count := order_count + 1;
    end;
  end;

  -- bank space taken by the new winners
  for position : winner_t do
    if next_capture[position].valid then
      bank := next_capture[position].bank;
      assert bank_used[bank] < DEPTH "bank space overrun";
      bank_used[bank] := bank_used[bank] + 1;
    end;
  end;
  capture := next_capture;

  read_pick := next_read;

  -- output link register
  if read_data.valid & tracking then
    if read_data.tracked then
      assert ahead = 0 "tracked cell left before a cell granted ahead of it";
      tracking := false;
      undefine ahead;
    else
      assert ahead > 0 "cell granted after the tracked cell left first";
      ahead := ahead - 1;
    end;
  end;
  if link.valid then
    downstream := downstream + 1;
  end;
  link := read_data;
  read_data := next_data;

  -- credits
  if credit = 1 then
    downstream := downstream - 1;
    outstanding := outstanding - 1;
  end;
  if read_now then
    outstanding := outstanding + 1;
  end;

  -- round-robin pointer and request flops
  if winners > 0 then
    pointer := (next_winner[0] + 1) % INPUTS;
  end;
  waiting_zero := request[0] & !next_granted[0];
  for input : input_t do
    request[input] := (request[input] & !next_granted[input]) | arrival(arrivals, input);
  end;

  -- Cells ahead of a newly tracked cell are its earlier winners and every
  -- cell still in the banks or the read stage.
  if mark > 0 then
    tracking := true;
    ahead := mark - 1 + flag(read_data.valid);
    for bank : bank_t do
      ahead := ahead + stored(bank);
    end;
  end;

  -- wait of input 0 in cycles that granted someone else
  if waiting_zero & winners > 0 then
    assert waited < INPUTS - 1 "input 0 passed over more than once per other input";
    waited := waited + 1;
  elsif !waiting_zero then
    waited := 0;
  end;

  -- Cycles without progress are counted only while a credit is held, and a
  -- cycle without a credit does not clear the count.
  if credit_held & pending & winners = 0 then
    assert starved < DEPTH "requests held off for more than DEPTH cycles with a credit held";
    starved := starved + 1;
  elsif winners > 0 | !pending then
    starved := 0;
  end;

  if credit_held & queued & !read_now then
    assert read_idle < 1 "queued cell not picked for reading with a credit held";
    read_idle := read_idle + 1;
  elsif read_now | !queued then
    read_idle := 0;
  end;

  plan();
end;

-- Reset state

startstate "after reset"
begin
  for input : input_t do
    request[input] := false;
  end;
  pointer := 0;

  undefine capture;
  for position : winner_t do
    capture[position].valid := false;
  end;

  undefine bank_cell;
  for bank : bank_t do
    bank_used[bank] := 0;
    for slot : slot_t do
      bank_cell[bank][slot].valid := false;
    end;
  end;

  undefine order;
  order_count := 0;

  undefine read_pick;
  read_pick.valid := false;
  undefine read_data;
  read_data.valid := false;
  undefine link;
  link.valid := false;
  outstanding := 0;
  downstream := 0;

  tracking := false;
  undefine ahead;
  waited := 0;
  starved := 0;
  read_idle := 0;

  plan();
end;

-- The environment picks new requests and whether a credit returns. The
-- rules pick the banks of the winners among the writable ones in every
-- way, and may start tracking one winner.

ruleset arrivals : 0..15; credit : 0..1 do
  rule "edge without grant"
    next_winners = 0 & arrivals_fit(arrivals) & (credit = 0 | downstream > 0)
  ==>
  var
    chosen : choice_t;
  begin
    undefine chosen;
    edge(arrivals, chosen, 0, credit);
  end;
end;

ruleset arrivals : 0..15; first : bank_t; mark : 0..1; credit : 0..1 do
  rule "edge with one grant"
    next_winners = 1 & next_writable[first]
    & arrivals_fit(arrivals) & (mark = 0 | !tracking) & (credit = 0 | downstream > 0)
  ==>
  var
    chosen : choice_t;
  begin
    undefine chosen;
    chosen[0] := first;
    edge(arrivals, chosen, mark, credit);
  end;
end;

ruleset arrivals : 0..15; first : bank_t; second : bank_t; mark : 0..2; credit : 0..1 do
  rule "edge with two grants"
    next_winners = 2 & next_writable[first] & next_writable[second] & first != second
    & arrivals_fit(arrivals) & (mark = 0 | !tracking) & (credit = 0 | downstream > 0)
  ==>
  var
    chosen : choice_t;
  begin
    chosen[0] := first;
    chosen[1] := second;
    edge(arrivals, chosen, mark, credit);
  end;
end;

-- Tables agree

invariant "bank space counts captured and queued cells"
  forall bank : bank_t do
    bank_used[bank] = captured(bank) + order_entries(bank)
  end;

invariant "each stored cell has an order entry or the read pick"
  forall bank : bank_t do
    stored(bank) = order_entries(bank) + flag(read_pick.valid & read_pick.bank = bank)
  end;

invariant "credit count covers every cell from the read pick on"
  outstanding = flag(read_pick.valid) + flag(read_data.valid) + flag(link.valid) + downstream;

-- Credits

invariant "cells from the read pick on stay within the credit limit"
  flag(read_pick.valid) + flag(read_data.valid) + flag(link.valid) + downstream <= LIMIT;

-- Data

invariant "tracked cell neither lost nor duplicated"
  tracked_cells() = flag(tracking);
