-- Credit loop of one output link, from the outstanding count to the downstream input FIFO

-- The design has a 64-cell input FIFO, a CREDIT_LIMIT reset value of 64 and a
-- 7-bit limit (127). We scale to a FIFO of 2 and a 2-bit limit, which keeps
-- one limit value above the capacity.
const
  CAPACITY : 2;
  LIMIT_RESET : 2;
  LIMIT_MAX : 3;

-- Counts are wider than the registers so that a count past its width shows
-- up as a failed invariant and not as a range error.
type
  count_t : 0..7;
  limit_t : 0..LIMIT_MAX;

var
  -- output
  limit : limit_t;
  outstanding : count_t;

  -- link, in flight
  cells_on_link : count_t;
  credits_on_link : count_t;

  -- downstream input FIFO
  held : count_t;

  -- both ends
  in_reset : boolean;
  traffic_stopped : boolean;
  excess_seen : boolean;

  -- checker state
  sent_above_capacity : boolean;
  lost : count_t;

startstate "after reset"
begin
  limit := LIMIT_RESET;
  outstanding := 0;
  cells_on_link := 0;
  credits_on_link := 0;
  held := 0;
  in_reset := false;
  traffic_stopped := false;
  excess_seen := false;
  sent_above_capacity := false;
  lost := 0;
end;

-- Output

rule "send cell"
  !in_reset & !traffic_stopped & outstanding < limit
==>
begin
  if outstanding >= CAPACITY then
    sent_above_capacity := true;
  end;
  outstanding := outstanding + 1;
  cells_on_link := cells_on_link + 1;
end;

rule "credit arrives"
  credits_on_link > 0
==>
begin
  credits_on_link := credits_on_link - 1;
  if !in_reset then
    assert outstanding > 0 "credit arrived with no cell outstanding";
    outstanding := outstanding - 1;
  end;
end;

-- A pulse that the downstream did not send. It is injected only where the
-- count is zero, because a pulse at any other count looks like a real credit.
rule "excess credit arrives"
  !in_reset & !traffic_stopped & outstanding = 0 & !excess_seen
==>
begin
  excess_seen := true;
end;

-- Ring writes to CREDIT_LIMIT

ruleset value : limit_t do
  rule "ring writes limit"
    !in_reset & limit != value
  ==>
  begin
    limit := value;
  end;
end;

-- Downstream input

rule "cell arrives"
  cells_on_link > 0
==>
begin
  cells_on_link := cells_on_link - 1;
  if !in_reset then
    if held < CAPACITY then
      held := held + 1;
    else
      assert sent_above_capacity "input overflow with the limit never above the capacity";
      lost := lost + 1;
    end;
  end;
end;

rule "cell leaves input"
  !in_reset & held > 0
==>
begin
  held := held - 1;
  credits_on_link := credits_on_link + 1;
end;

-- Core reset at both ends

rule "reset asserted"
  !in_reset & !traffic_stopped
==>
begin
  in_reset := true;
  limit := LIMIT_RESET;
  outstanding := 0;
  held := 0;
  excess_seen := false;
  sent_above_capacity := false;
  lost := 0;
end;

-- The minimum reset length is far longer than the flight time of the link,
-- so release waits until both directions are empty.
rule "reset released"
  in_reset & cells_on_link = 0 & credits_on_link = 0
==>
begin
  in_reset := false;
end;

-- From here on no cell is sent, no fault is injected and no reset comes.
rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;

-- Properties

invariant "outstanding count within its width"
  outstanding <= LIMIT_MAX;

invariant "downstream FIFO within capacity"
  held <= CAPACITY;

invariant "credit conservation"
  in_reset | outstanding = cells_on_link + held + credits_on_link + lost;

invariant "credit lost only after a send above capacity"
  lost > 0 -> sent_above_capacity;

liveness "every credit comes home once traffic stops"
  traffic_stopped & !in_reset
  & cells_on_link = 0 & held = 0 & credits_on_link = 0
  & outstanding = lost & limit = LIMIT_RESET;
