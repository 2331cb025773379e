`timescale 1ns/1ps

// Cell-level reference model of the routing unit, used as the testbench scoreboard
package routing_unit_model_pkg;

  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int NORTH = 2;
  localparam int SOUTH = 3;
  localparam int DIRECTIONS = 4;
  localparam int NODES = 5;

  // Five register stages: a word sampled at ring_in at ring edge k is on ring_out from edge k + 4
  localparam int RING_LATENCY = NODES - 1;

  localparam int INPUT_CELLS = 64;
  localparam int QUEUE_CELLS = routing_unit_pkg::BANKS * 64;
  localparam int CREDIT_LIMIT_RESET = 64;

  // Ring access bounds, in ring_clk periods
  localparam int WRITE_SETTLE_PERIODS = 8;
  localparam int READ_AGE_BEFORE_PERIODS = 12;
  localparam int READ_AGE_AFTER_PERIODS = 6;

  // The node sees the core reset from its second ring edge after rst_n falls
  localparam int CORE_RESET_SEEN_PERIODS = 3;

  // Ring edges after the release of either reset from which clk-domain frames are served
  localparam int RING_READY_PERIODS = 6;

  // Runs wait this long after a core reset before their own register accesses
  localparam int CORE_READY_PERIODS = 24;

  // A counter register may lead or lag its pin event by a few clk cycles
  localparam int COUNTER_SLACK_CYCLES = 16;

  // Stall cycles per episode that the bench cannot place exactly
  localparam int STALL_TOLERANCE_CYCLES = 8;

  // Cells between the read pick and the output register may already count as using a
  // credit, so outside a timed episode we leave STALL_CYCLES open this close below the limit
  localparam int STALL_LEAD_CELLS = 4;

  // Register addresses
  localparam logic [7:0] ADDRESS_NODE_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_ROUTE_MODE = 8'h02;
  localparam logic [7:0] ADDRESS_NODE_POSITION = 8'h03;
  localparam logic [7:0] ADDRESS_CREDIT_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_RX_CELLS = 8'h10;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h14;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h18;
  localparam logic [7:0] ADDRESS_TX_CELLS = 8'h10;
  localparam logic [7:0] ADDRESS_EXCESS_CREDITS = 8'h11;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h12;

  localparam logic [31:0] TOP_NODE_ID = 32'h5255_0001;
  localparam logic [31:0] PORT_NODE_ID = 32'h4F50_0001;

  typedef logic [255:0] cell_t;
  typedef logic [15:0] ring_word_t;

  typedef struct packed {
    logic [2:0] hop;
    logic write;
    logic reply;
    logic error;
    logic [1:0] reserved;
    logic [7:0] address;
  } ring_header_t;

  typedef struct packed {
    logic [3:0] outputs;
    logic discard;
    logic may_discard;
  } route_t;

  typedef enum int {
    HEADER_ANY,
    HEADER_XY,
    HEADER_EXIT,
    HEADER_CHOICE
  } header_kind_t;

  typedef enum int {
    ACCESS_REFUSED,
    ACCESS_SERVED,
    ACCESS_EITHER
  } access_t;

  typedef struct packed {
    logic implemented;
    logic writable;
    logic clk_domain;
    logic [31:0] mask;
  } register_info_t;

  // Error reporting
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string direction_name(int direction);
    case (direction)
      EAST: return "east";
      WEST: return "west";
      NORTH: return "north";
      SOUTH: return "south";
      default: return "none";
    endcase
  endfunction

  // Ring order after the top node: east, north, west, south
  function automatic int port_of_node(int node);
    case (node)
      1: return EAST;
      2: return NORTH;
      3: return WEST;
      4: return SOUTH;
      default: return -1;
    endcase
  endfunction

  function automatic int node_of_port(int port);
    case (port)
      EAST: return 1;
      NORTH: return 2;
      WEST: return 3;
      SOUTH: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic string access_name(bit write, bit refused);
    string name;
    name = "read";
    if (write)
      name = "write";
    else if (refused)
      name = "refused read";
    return name;
  endfunction

  function automatic string register_name(int node, logic [7:0] address);
    string place;
    place = "top";
    if (node != 0)
      place = direction_name(port_of_node(node));
    return $sformatf("%s 0x%02h", place, address);
  endfunction

  // Cell tag in the payload: source [12:11], sequence number [44:13]
  function automatic int tag_source(cell_t data);
    return int'(data[12:11]);
  endfunction

  function automatic int unsigned tag_sequence(cell_t data);
    return data[44:13];
  endfunction

  function automatic logic [10:0] make_header(int dest_x, int dest_y, int exit_side, bit adaptive);
    logic [10:0] header;
    header[3:0] = 4'(dest_x);
    header[7:4] = 4'(dest_y);
    header[9:8] = 2'(exit_side);
    header[10] = adaptive;
    return header;
  endfunction

  // Route select, one rule after the other
  function automatic route_t route(cell_t data, int source, logic [3:0] x, logic [3:0] y, logic adaptive_enable);
    logic [3:0] dest_x;
    logic [3:0] dest_y;
    int first;
    int second;
    route_t result;

    dest_x = data[3:0];
    dest_y = data[7:4];
    second = -1;
    result = '0;

    if (dest_x == x && dest_y == y) begin
      first = int'(data[9:8]);
    end else begin
      if (dest_x > x)
        first = EAST;
      else if (dest_x < x)
        first = WEST;
      else if (dest_y > y)
        first = NORTH;
      else
        first = SOUTH;
      if (data[10] && adaptive_enable && dest_x != x && dest_y < y)
        second = SOUTH;
    end

    if (second < 0) begin
      if (first == source)
        result.discard = 1'b1;
      else
        result.outputs[first] = 1'b1;
    end else begin
      if (first == source)
        result.may_discard = 1'b1;
      else
        result.outputs[first] = 1'b1;
      if (second == source)
        result.may_discard = 1'b1;
      else
        result.outputs[second] = 1'b1;
    end
    return result;
  endfunction

  // Larger credit_level wins, the X direction on a tie
  function automatic int adaptive_choice(int x_output, int level_x, int level_south);
    return (level_south > level_x) ? SOUTH : x_output;
  endfunction

  // Register map
  function automatic register_info_t register_info(int node, logic [7:0] address);
    register_info_t info;
    info = '0;
    if (address == ADDRESS_NODE_ID) begin
      info.implemented = 1'b1;
      info.mask = '1;
    end else if (address == ADDRESS_SCRATCH) begin
      info.implemented = 1'b1;
      info.writable = 1'b1;
      info.mask = '1;
    end else if (node == 0) begin
      if (address == ADDRESS_ROUTE_MODE) begin
        info = '{1'b1, 1'b1, 1'b1, 32'h1};
      end else if (address == ADDRESS_NODE_POSITION) begin
        info = '{1'b1, 1'b1, 1'b1, 32'hFF};
      end else if (address >= ADDRESS_RX_CELLS && address <= 8'h1B) begin
        info = '{1'b1, 1'b0, 1'b1, 32'hFFFF_FFFF};
      end
    end else begin
      if (address == ADDRESS_CREDIT_LIMIT) begin
        info = '{1'b1, 1'b1, 1'b1, 32'h7F};
      end else if (address >= ADDRESS_TX_CELLS && address <= ADDRESS_STALL_CYCLES) begin
        info = '{1'b1, 1'b0, 1'b1, 32'hFFFF_FFFF};
      end
    end
    return info;
  endfunction

  // Pseudo-random numbers of our own, so that RTL and netlist runs see the same stimulus
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int count);
      if (count <= 1)
        return 0;
      return int'(word() % count);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function cell_t cell_value();
      cell_t value;
      for (int i = 0; i < 8; i++)
        value[i*32 +: 32] = word();
      return value;
    endfunction
  endclass

  // Header for a cell that must leave on target, from node (x, y).
  // A target equal to the source gives a U-turn.
  function automatic logic [10:0] header_for(prng random, int target, int x, int y, header_kind_t kind);
    bit xy_allowed;
    bit use_exit;
    int dest_x;
    int dest_y;
    bit adaptive;

    case (target)
      EAST: xy_allowed = x < 15;
      WEST: xy_allowed = x > 0;
      NORTH: xy_allowed = y < 15;
      default: xy_allowed = y > 0;
    endcase

    if (kind == HEADER_CHOICE) begin
      // Both the X direction and south are productive
      dest_x = (target == EAST) ? random.between(x + 1, 15) : random.between(0, x - 1);
      dest_y = random.between(0, y - 1);
      return make_header(dest_x, dest_y, random.below(4), 1'b1);
    end

    if (kind == HEADER_EXIT)
      use_exit = 1'b1;
    else if (kind == HEADER_XY)
      use_exit = !xy_allowed;
    else
      use_exit = !xy_allowed || random.chance(25);

    adaptive = random.chance(50);
    if (use_exit)
      return make_header(x, y, target, adaptive);

    case (target)
      EAST: begin
        dest_x = random.between(x + 1, 15);
        dest_y = random.between(0, 15);
      end
      WEST: begin
        dest_x = random.between(0, x - 1);
        dest_y = random.between(0, 15);
      end
      NORTH: begin
        dest_x = x;
        dest_y = random.between(y + 1, 15);
      end
      default: begin
        dest_x = x;
        dest_y = random.between(0, y - 1);
      end
    endcase
    // No choice may arise, so the output stays exact
    if ((target == EAST || target == WEST) && dest_y < y)
      adaptive = 1'b0;
    return make_header(dest_x, dest_y, random.below(4), adaptive);
  endfunction

  // Cells in flight, per input, with the outputs each may still take
  typedef struct {
    cell_t data;
    logic [3:0] outputs;
    logic may_discard;
    longint taken;
  } pending_cell_t;

  class cell_scoreboard;
    pending_cell_t pending [DIRECTIONS][int unsigned];
    int unsigned flows [DIRECTIONS][DIRECTIONS][$];
    int unsigned next_sequence [DIRECTIONS];
    int waiting [DIRECTIONS];
    longint latency_count;
    int latency_max;
    int latency_min;

    function new();
      for (int d = 0; d < DIRECTIONS; d++) begin
        next_sequence[d] = 0;
        waiting[d] = 0;
      end
      latency_count = 0;
      latency_max = 0;
      latency_min = 1 << 30;
    endfunction

    function cell_t tag(cell_t data, int source);
      cell_t marked;
      marked = data;
      marked[12:11] = 2'(source);
      marked[44:13] = next_sequence[source];
      next_sequence[source]++;
      return marked;
    endfunction

    function void add(int source, cell_t data, route_t routed, longint taken);
      pending_cell_t entry;
      int unsigned number;
      number = tag_sequence(data);
      entry.data = data;
      entry.outputs = routed.outputs;
      entry.may_discard = routed.may_discard;
      entry.taken = taken;
      pending[source][number] = entry;
      for (int o = 0; o < DIRECTIONS; o++) begin
        if (routed.outputs[o]) begin
          flows[source][o].push_back(number);
          waiting[o]++;
        end
      end
    endfunction

    function void drop_outputs(int source, int unsigned number, logic [3:0] outputs);
      for (int o = 0; o < DIRECTIONS; o++)
        if (outputs[o] && pending[source][number].outputs[o])
          waiting[o]--;
      pending[source][number].outputs &= ~outputs;
    endfunction

    function void remove(int source, int unsigned number);
      drop_outputs(source, number, 4'hF);
      pending[source].delete(number);
    endfunction

    function void receive(int port, cell_t data, longint loaded);
      int source;
      int unsigned number;
      int unsigned earlier;
      pending_cell_t entry;
      int latency;

      source = tag_source(data);
      number = tag_sequence(data);
      if (!pending[source].exists(number)) begin
        report_error($sformatf("%s output: unexpected cell, tag %s #%0d, header 0x%03h (lost tag, duplicate, stale or U-turn)",
                               direction_name(port), direction_name(source), number, data[10:0]));
        return;
      end
      entry = pending[source][number];
      if (entry.data !== data)
        report_error($sformatf("%s output: cell %s #%0d corrupted, bits differ 0x%064h",
                               direction_name(port), direction_name(source), number, entry.data ^ data));
      if (!entry.outputs[port]) begin
        report_error($sformatf("%s output: cell %s #%0d header 0x%03h belongs on outputs %b",
                               direction_name(port), direction_name(source), number, data[10:0], entry.outputs));
        remove(source, number);
        return;
      end

      // Earlier cells of this input that could still come here are overtaken
      while (flows[source][port].size() > 0) begin
        earlier = flows[source][port].pop_front();
        if (earlier == number)
          break;
        if (!pending[source].exists(earlier))
          continue;
        if (!pending[source][earlier].outputs[port])
          continue;
        drop_outputs(source, earlier, 4'(1 << port));
        if (pending[source][earlier].outputs == 0 && !pending[source][earlier].may_discard) begin
          report_error($sformatf("%s output: cell %s #%0d overtaken by #%0d of the same flow",
                                 direction_name(port), direction_name(source), earlier, number));
          remove(source, earlier);
        end
      end

      remove(source, number);
      latency = int'(loaded - entry.taken);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int s = 0; s < DIRECTIONS; s++)
        total += pending[s].num();
      return total;
    endfunction

    // Cells whose only possible fate left is a U-turn discard
    function void settle_discards();
      int unsigned number;
      for (int s = 0; s < DIRECTIONS; s++) begin
        if (pending[s].first(number)) begin
          do begin
            if (pending[s][number].outputs == 0 && pending[s][number].may_discard)
              pending[s].delete(number);
          end while (pending[s].next(number));
        end
      end
    endfunction

    function void report_lost(string when);
      int unsigned number;
      int shown;
      shown = 0;
      for (int s = 0; s < DIRECTIONS; s++) begin
        if (pending[s].first(number)) begin
          do begin
            if (shown < 8)
              report_error($sformatf("%s: cell %s #%0d header 0x%03h for outputs %b never left",
                                     when, direction_name(s), number, pending[s][number].data[10:0],
                                     pending[s][number].outputs));
            shown++;
          end while (pending[s].next(number));
        end
      end
      if (shown > 8)
        report_error($sformatf("%s: %0d cells lost in all", when, shown));
    endfunction

    function void flush();
      for (int s = 0; s < DIRECTIONS; s++) begin
        pending[s].delete();
        for (int o = 0; o < DIRECTIONS; o++)
          flows[s][o].delete();
      end
      for (int o = 0; o < DIRECTIONS; o++)
        waiting[o] = 0;
    endfunction
  endclass

  // Credits held by the upstream partner of one input
  class input_link_model;
    int direction;
    int credits;
    bit uturn_queue[$];

    function new(int direction);
      this.direction = direction;
      reset_link();
    endfunction

    function void reset_link();
      credits = INPUT_CELLS;
      uturn_queue.delete();
    endfunction

    function void send(bit uturn);
      credits--;
      uturn_queue.push_back(uturn);
    endfunction

    // Cells leave an input in arrival order, so the n-th credit is for the n-th cell
    function bit credit_returned();
      bit uturn;
      if (uturn_queue.size() == 0) begin
        report_error($sformatf("%s input: credit returned with no cell held", direction_name(direction)));
        return 1'b0;
      end
      credits++;
      uturn = uturn_queue.pop_front();
      return uturn;
    endfunction
  endclass

  // Outstanding count of one output link, as the unit must hold it
  class output_link_model;
    int direction;
    int outstanding;
    int outstanding_peak;
    int limit;
    int limit_high;
    realtime high_until;

    function new(int direction);
      this.direction = direction;
      limit = CREDIT_LIMIT_RESET;
      limit_high = CREDIT_LIMIT_RESET;
      high_until = 0;
      reset_link();
    endfunction

    function void reset_link();
      outstanding = 0;
      outstanding_peak = 0;
    endfunction

    function int limit_now(realtime now);
      if (now <= high_until && limit_high > limit)
        return limit_high;
      return limit;
    endfunction

    // From the moment a write is sent until it has settled, the higher of the
    // old and the new limit may be in effect
    function void write_issued(int value, realtime now);
      int current;
      current = limit_now(now);
      limit_high = (current > value) ? current : value;
      high_until = 1.0e18;
    endfunction

    function void write_settled(int value, realtime settle);
      limit = value;
      high_until = settle;
    endfunction

    function void write_refused(realtime now);
      high_until = now;
    endfunction

    function void force_limit(int value, realtime now);
      limit = value;
      limit_high = value;
      high_until = now;
    endfunction

    function int level();
      return (limit > outstanding) ? limit - outstanding : 0;
    endfunction

    // One clk edge: credit sampled and cell loaded at it. Returns 1 for an excess credit.
    function bit edge_update(bit credit, bit sent, realtime now);
      bit excess;
      if (sent && outstanding >= limit_now(now))
        report_error($sformatf("%s output: cell sent with %0d outstanding at a limit of %0d",
                               direction_name(direction), outstanding, limit_now(now)));
      excess = credit && outstanding == 0;
      outstanding = outstanding + int'(sent) - int'(credit && !excess);
      if (outstanding > outstanding_peak)
        outstanding_peak = outstanding;
      return excess;
    endfunction
  endclass

  // Values a register may have held over time, for reads from the ring-domain copy
  typedef struct {
    realtime earliest;
    realtime latest;
    longint unsigned value;
    longint unsigned alternative;
    bit has_alternative;
  } history_entry_t;

  class value_history;
    string name;
    history_entry_t entries[$];
    longint unsigned value;
    longint tolerance;
    realtime keep;
    realtime slack;

    function new(string name, longint unsigned initial_value, realtime keep, realtime slack);
      history_entry_t entry;
      this.name = name;
      this.keep = keep;
      this.slack = slack;
      value = initial_value;
      tolerance = 0;
      entry.earliest = -1.0e9;
      entry.latest = -1.0e9;
      entry.value = initial_value;
      entry.alternative = initial_value;
      entry.has_alternative = 1'b0;
      entries.push_back(entry);
    endfunction

    function void insert(history_entry_t entry);
      int position;
      position = entries.size();
      while (position > 1 && entries[position-1].earliest > entry.earliest)
        position--;
      entries.insert(position, entry);
      value = entries[entries.size()-1].value;
      while (entries.size() > 2 && entries[1].latest < entry.earliest - keep)
        void'(entries.pop_front());
    endfunction

    function void change(longint unsigned new_value, realtime earliest, realtime latest);
      history_entry_t entry;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.value = new_value;
      entry.alternative = new_value;
      entry.has_alternative = 1'b0;
      insert(entry);
    endfunction

    function void uncertain(longint unsigned first, longint unsigned second, realtime earliest, realtime latest);
      history_entry_t entry;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.value = first;
      entry.alternative = second;
      entry.has_alternative = 1'b1;
      insert(entry);
    endfunction

    function void add(longint unsigned amount, realtime at);
      change(value + amount, at - slack, at + slack);
    endfunction

    function bit agrees(longint unsigned held, longint unsigned seen);
      longint difference;
      if (tolerance < 0)
        return 1'b1;
      difference = longint'(32'(seen)) - longint'(32'(held));
      if (difference < 0)
        difference = -difference;
      return difference <= tolerance;
    endfunction

    // Could the register have held seen at some time within [from, to]?
    function bit possible(longint unsigned seen, realtime from, realtime to);
      realtime ends;
      for (int i = 0; i < entries.size(); i++) begin
        ends = (i + 1 < entries.size()) ? entries[i+1].latest : 1.0e18;
        if (entries[i].earliest <= to && ends >= from) begin
          if (agrees(entries[i].value, seen))
            return 1'b1;
          if (entries[i].has_alternative && agrees(entries[i].alternative, seen))
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string describe(realtime from, realtime to);
      string text;
      realtime ends;
      text = "";
      for (int i = 0; i < entries.size(); i++) begin
        ends = (i + 1 < entries.size()) ? entries[i+1].latest : 1.0e18;
        if (entries[i].earliest <= to && ends >= from) begin
          if (text.len() > 120) begin
            text = {text, " ..."};
            break;
          end
          text = {text, $sformatf(" %0d", 32'(entries[i].value))};
          if (entries[i].has_alternative)
            text = {text, $sformatf("/%0d", 32'(entries[i].alternative))};
        end
      end
      if (tolerance > 0)
        text = {text, $sformatf(" (within %0d)", tolerance)};
      return text;
    endfunction

    function void resolve(longint unsigned seen, realtime now);
      change(seen, now, now);
    endfunction

    function bit unsettle(realtime now);
      int last;
      last = entries.size() - 1;
      if (last < 1 || entries[last].latest < now)
        return 1'b0;
      entries[last].alternative = entries[last-1].value;
      entries[last].has_alternative = 1'b1;
      return 1'b1;
    endfunction
  endclass

  // The unit as seen at its pins
  class routing_unit_model;
    realtime ring_period;
    realtime clk_period;
    realtime counter_slack;
    cell_scoreboard cells;
    input_link_model inputs [DIRECTIONS];
    output_link_model outputs [DIRECTIONS];
    value_history rx_cells [DIRECTIONS];
    value_history dropped [DIRECTIONS];
    value_history overflow [DIRECTIONS];
    value_history tx_cells [DIRECTIONS];
    value_history excess_credits [DIRECTIONS];
    value_history stall_cycles [DIRECTIONS];
    value_history route_mode;
    value_history node_position;
    value_history credit_limit [DIRECTIONS];
    logic [31:0] scratch [NODES];
    realtime core_reset_start [$];
    realtime core_reset_end [$];
    realtime ring_reset_start [$];
    realtime ring_reset_end [$];
    bit core_in_reset;
    bit stall_episode [DIRECTIONS];
    longint stall_estimate [DIRECTIONS];

    function new(realtime ring_period, realtime clk_period);
      realtime keep;
      this.ring_period = ring_period;
      this.clk_period = clk_period;
      counter_slack = COUNTER_SLACK_CYCLES * clk_period;
      keep = 60 * ring_period;
      cells = new();
      for (int d = 0; d < DIRECTIONS; d++) begin
        inputs[d] = new(d);
        outputs[d] = new(d);
        rx_cells[d] = new($sformatf("RX_CELLS %s", direction_name(d)), 0, keep, counter_slack);
        dropped[d] = new($sformatf("DROPPED %s", direction_name(d)), 0, keep, counter_slack);
        overflow[d] = new($sformatf("OVERFLOW %s", direction_name(d)), 0, keep, counter_slack);
        tx_cells[d] = new($sformatf("TX_CELLS %s", direction_name(d)), 0, keep, counter_slack);
        excess_credits[d] = new($sformatf("EXCESS_CREDITS %s", direction_name(d)), 0, keep, counter_slack);
        stall_cycles[d] = new($sformatf("STALL_CYCLES %s", direction_name(d)), 0, keep, counter_slack);
        credit_limit[d] = new($sformatf("CREDIT_LIMIT %s", direction_name(d)), CREDIT_LIMIT_RESET, keep, 0);
        stall_episode[d] = 1'b0;
        stall_estimate[d] = 0;
      end
      route_mode = new("ROUTE_MODE", 1, keep, 0);
      node_position = new("NODE_POSITION", 0, keep, 0);
      for (int n = 0; n < NODES; n++)
        scratch[n] = 0;
      core_in_reset = 1'b0;
    endfunction

    // Routing state, valid while no write is in flight
    function int x();
      return int'(node_position.value[3:0]);
    endfunction

    function int y();
      return int'(node_position.value[7:4]);
    endfunction

    function bit adaptive_enable();
      return route_mode.value[0];
    endfunction

    // Resets
    function void core_reset_asserted(realtime now);
      realtime acted;
      acted = now + 2 * clk_period + 1.0;
      core_in_reset = 1'b1;
      core_reset_start.push_back(now);
      core_reset_end.push_back(1.0e18);
      cells.flush();
      for (int d = 0; d < DIRECTIONS; d++) begin
        inputs[d].reset_link();
        outputs[d].reset_link();
        rx_cells[d].change(0, now, acted);
        dropped[d].change(0, now, acted);
        overflow[d].change(0, now, acted);
        tx_cells[d].change(0, now, acted);
        excess_credits[d].change(0, now, acted);
        stall_cycles[d].change(0, now, acted);
        stall_cycles[d].tolerance = 0;
        credit_limit[d].change(CREDIT_LIMIT_RESET, now, acted);
        outputs[d].force_limit(CREDIT_LIMIT_RESET, now);
      end
      route_mode.change(1, now, acted);
      node_position.change(0, now, acted);
    endfunction

    function void core_reset_released(realtime now);
      core_in_reset = 1'b0;
      core_reset_end[core_reset_end.size()-1] = now;
    endfunction

    // A clk-domain write still settling may or may not be made
    function void ring_reset_asserted(realtime now);
      ring_reset_start.push_back(now);
      ring_reset_end.push_back(1.0e18);
      for (int n = 0; n < NODES; n++)
        scratch[n] = 0;
      route_mode.unsettle(now);
      node_position.unsettle(now);
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (credit_limit[d].unsettle(now))
          outputs[d].high_until = 1.0e18;
      end
    endfunction

    // Whether a clk-domain frame between start and finish at the node must be served
    function void ring_reset_released(realtime now);
      ring_reset_end[ring_reset_end.size()-1] = now;
    endfunction

    function access_t core_access(realtime start, realtime finish);
      access_t result;
      result = ACCESS_SERVED;
      // The copy is renewed after a reset of either domain, and a header
      // sampled from the sixth ring edge after the release on is served
      for (int i = 0; i < ring_reset_start.size(); i++) begin
        if (finish >= ring_reset_start[i] && start < ring_reset_end[i] + RING_READY_PERIODS * ring_period)
          result = ACCESS_EITHER;
      end
      for (int i = 0; i < core_reset_start.size(); i++) begin
        if (start >= core_reset_start[i] + CORE_RESET_SEEN_PERIODS * ring_period && finish <= core_reset_end[i])
          return ACCESS_REFUSED;
        if (finish >= core_reset_start[i] && start < core_reset_end[i] + RING_READY_PERIODS * ring_period)
          result = ACCESS_EITHER;
      end
      return result;
    endfunction

    // Cells
    function route_t send_cell(int source, cell_t data, longint taken, realtime now, int forced_choice);
      route_t routed;
      routed = route(data, source, 4'(x()), 4'(y()), adaptive_enable());
      if (forced_choice >= 0 && (routed.may_discard || $countones(routed.outputs) > 1)) begin
        routed.outputs = '0;
        routed.may_discard = 1'b0;
        if (forced_choice == source)
          routed.discard = 1'b1;
        else
          routed.outputs[forced_choice] = 1'b1;
      end
      inputs[source].send(routed.discard);
      rx_cells[source].add(1, now);
      if (!routed.discard)
        cells.add(source, data, routed, taken);
      return routed;
    endfunction

    function void overflow_cell(int source, realtime now);
      rx_cells[source].add(1, now);
      overflow[source].add(1, now);
    endfunction

    function void input_credit(int source, realtime now);
      if (inputs[source].credit_returned())
        dropped[source].add(1, now);
    endfunction

    // One clk edge of an output link. Returns 1 for an excess credit.
    function bit output_edge(int port, bit credit, bit sent, cell_t data, longint loaded, realtime now);
      bit excess;
      bit stalled;
      bit near_stall;
      stalled = outputs[port].outstanding >= outputs[port].limit_now(now) && cells.waiting[port] > 0;
      near_stall = outputs[port].outstanding >= outputs[port].limit_now(now) - STALL_LEAD_CELLS && cells.waiting[port] > 0;
      excess = outputs[port].edge_update(credit, sent, now);
      if (excess)
        excess_credits[port].add(1, now);
      if (sent) begin
        tx_cells[port].add(1, now);
        cells.receive(port, data, loaded);
      end
      if (stall_episode[port]) begin
        if (stalled)
          stall_estimate[port]++;
      end else if (near_stall) begin
        stall_cycles[port].tolerance = -1;
      end
      return excess;
    endfunction

    // A stall that the bench times itself is checked within a tolerance
    function void stall_episode_begin(int port);
      stall_episode[port] = 1'b1;
      stall_estimate[port] = 0;
    endfunction

    function void stall_episode_end(int port, realtime now);
      stall_episode[port] = 1'b0;
      if (stall_cycles[port].tolerance >= 0)
        stall_cycles[port].tolerance += STALL_TOLERANCE_CYCLES;
      stall_cycles[port].add(stall_estimate[port], now);
    endfunction

    // Registers
    function value_history history_of(int node, logic [7:0] address);
      if (node == 0) begin
        if (address == ADDRESS_ROUTE_MODE)
          return route_mode;
        if (address == ADDRESS_NODE_POSITION)
          return node_position;
        if (address >= ADDRESS_RX_CELLS && address < ADDRESS_DROPPED)
          return rx_cells[address - ADDRESS_RX_CELLS];
        if (address >= ADDRESS_DROPPED && address < ADDRESS_OVERFLOW)
          return dropped[address - ADDRESS_DROPPED];
        if (address >= ADDRESS_OVERFLOW && address <= 8'h1B)
          return overflow[address - ADDRESS_OVERFLOW];
      end else begin
        if (address == ADDRESS_CREDIT_LIMIT)
          return credit_limit[port_of_node(node)];
        if (address == ADDRESS_TX_CELLS)
          return tx_cells[port_of_node(node)];
        if (address == ADDRESS_EXCESS_CREDITS)
          return excess_credits[port_of_node(node)];
        if (address == ADDRESS_STALL_CYCLES)
          return stall_cycles[port_of_node(node)];
      end
      return null;
    endfunction

    function logic [31:0] ring_register(int node, logic [7:0] address);
      if (address == ADDRESS_NODE_ID)
        return (node == 0) ? TOP_NODE_ID : PORT_NODE_ID;
      return scratch[node];
    endfunction

    function void apply_write(int node, logic [7:0] address, logic [31:0] data, realtime third_word);
      register_info_t info;
      value_history history;
      logic [31:0] value;
      info = register_info(node, address);
      value = data & info.mask;
      if (!info.clk_domain) begin
        scratch[node] = value;
        return;
      end
      // A core reset during the transfer returns the register to its reset value
      if (overlaps_core_reset(third_word, third_word + WRITE_SETTLE_PERIODS * ring_period))
        return;
      history = history_of(node, address);
      history.change(value, third_word, third_word + WRITE_SETTLE_PERIODS * ring_period);
      if (node != 0)
        outputs[port_of_node(node)].write_settled(int'(value), third_word + WRITE_SETTLE_PERIODS * ring_period + 2 * clk_period);
    endfunction

    function bit overlaps_core_reset(realtime from, realtime to);
      for (int i = 0; i < core_reset_start.size(); i++)
        if (core_reset_start[i] <= to && core_reset_end[i] >= from)
          return 1'b1;
      return 1'b0;
    endfunction

    // Called when a frame is sent, so that a raised limit is allowed before the reply is back
    function void write_issued(ring_word_t request [$]);
      ring_header_t header;
      if (request.size() < 3)
        return;
      header = request[0];
      if (!header.write || header.reply || header.hop == 0 || header.hop > 4 || header.reserved != 0
          || header.address != ADDRESS_CREDIT_LIMIT)
        return;
      outputs[port_of_node(header.hop)].write_issued(int'(request[1] & 16'h7F), $realtime);
    endfunction

    // A write whose reply was lost may or may not have been made
    function void lost_write(ring_word_t request [$], realtime header_time);
      ring_header_t header;
      register_info_t info;
      value_history history;
      logic [31:0] value;
      realtime third_word;
      if (request.size() < 3)
        return;
      header = request[0];
      if (!header.write || header.reply || header.hop > 4 || header.reserved != 0)
        return;
      info = register_info(header.hop, header.address);
      if (!info.implemented || !info.writable)
        return;
      value = {request[2], request[1]} & info.mask;
      // Only a ring reset loses frames, and it clears SCRATCH anyway
      if (!info.clk_domain)
        return;
      history = history_of(header.hop, header.address);
      third_word = header_time + 2 * ring_period;
      history.uncertain(history.value, value, third_word, third_word + WRITE_SETTLE_PERIODS * ring_period);
    endfunction

    // The bench read an uncertain register back, and this is the value from now on
    function void resolve(int node, logic [7:0] address, logic [31:0] value, realtime now);
      value_history history;
      if (!register_info(node, address).clk_domain) begin
        scratch[node] = value;
        return;
      end
      history = history_of(node, address);
      history.resolve(value, now);
      if (node != 0)
        outputs[port_of_node(node)].force_limit(int'(value), now);
    endfunction

    // Check one frame as it came back at ring_out, and apply its write
    function string check_frame(ring_word_t request [$], ring_word_t reply [$], realtime header_time);
      ring_header_t header;
      ring_header_t back;
      ring_header_t expected;
      register_info_t info;
      access_t access;
      bit refuse;
      bit flexible;
      logic [31:0] request_data;
      logic [31:0] reply_data;
      value_history history;
      realtime from;
      realtime to;
      int node;

      if (request.size() < 3)
        return "";
      for (int i = 3; i < request.size(); i++)
        if (reply[i] !== request[i])
          return $sformatf("word %0d after the frame changed from 0x%04h to 0x%04h", i, request[i], reply[i]);

      header = request[0];
      back = reply[0];
      request_data = {request[2], request[1]};
      reply_data = {reply[2], reply[1]};

      if (header.reply) begin
        if (reply[0] !== request[0] || reply_data !== request_data)
          return $sformatf("frame with the reply flag set was changed: 0x%04h %08h came back as 0x%04h %08h",
                           request[0], request_data, reply[0], reply_data);
        return "";
      end

      if (header.hop > 4) begin
        expected = header;
        expected.hop = header.hop - 5;
        if (back !== expected || reply_data !== request_data)
          return $sformatf("hop count %0d: expected 0x%04h %08h back, got 0x%04h %08h",
                           header.hop, expected, request_data, back, reply_data);
        return "";
      end

      node = header.hop;
      info = register_info(node, header.address);
      refuse = !info.implemented || header.reserved != 0 || (header.write && !info.writable);
      flexible = 1'b0;
      if (!refuse && info.clk_domain) begin
        access = core_access(header_time, header_time + (node + 3) * ring_period);
        if (access == ACCESS_REFUSED)
          refuse = 1'b1;
        else if (access == ACCESS_EITHER)
          flexible = 1'b1;
      end

      expected = header;
      expected.hop = 0;
      expected.reply = 1'b1;
      expected.error = refuse;
      if (flexible)
        expected.error = back.error;
      if (back !== expected)
        return $sformatf("%s %s: header 0x%04h came back as 0x%04h, expected 0x%04h",
                         access_name(header.write, 1'b0), register_name(node, header.address), request[0], back, expected);

      if (header.write && info.clk_domain && node != 0 && back.error)
        outputs[port_of_node(node)].write_refused($realtime);

      if (back.error || header.write) begin
        if (reply_data !== request_data)
          return $sformatf("%s %s: data 0x%08h came back as 0x%08h",
                           access_name(header.write, back.error), register_name(node, header.address), request_data, reply_data);
        if (header.write && !back.error)
          apply_write(node, header.address, request_data, header_time + 2 * ring_period);
        return "";
      end

      if (!info.clk_domain) begin
        if (reply_data !== ring_register(node, header.address))
          return $sformatf("read %s: 0x%08h, expected 0x%08h", register_name(node, header.address),
                           reply_data, ring_register(node, header.address));
        return "";
      end

      history = history_of(node, header.address);
      from = header_time - READ_AGE_BEFORE_PERIODS * ring_period;
      to = header_time + READ_AGE_AFTER_PERIODS * ring_period;
      from = from - history.slack;
      to = to + history.slack;
      if (!history.possible(longint'(reply_data), from, to))
        return $sformatf("read %s (%s): 0x%08h (%0d), expected one of%s",
                         register_name(node, header.address), history.name, reply_data, reply_data,
                         history.describe(from, to));
      return "";
    endfunction
  endclass

endpackage
