`timescale 1ns/1ps

// Link partners and ring frames of the routing unit testbench
package routing_unit_tb_pkg;

  import routing_unit_model_pkg::*;

  // Upstream neighbour of one input: sends only while it holds a credit
  class link_source;
    int direction;
    routing_unit_model model;
    prng random;
    bit enabled;
    int rate_percent;
    int targets [$];
    header_kind_t kind;
    int uturn_percent;
    int forced_choice;
    logic [10:0] script [$];
    int burst_remaining;
    int overflow_cells;
    longint sent;
    longint first_send_edge;
    longint credit_count;
    longint credit_first;
    longint credit_last;

    function new(int direction, routing_unit_model model, prng random);
      this.direction = direction;
      this.model = model;
      this.random = random;
      enabled = 1'b0;
      rate_percent = 100;
      kind = HEADER_ANY;
      uturn_percent = 0;
      forced_choice = -1;
      burst_remaining = -1;
      overflow_cells = 0;
      sent = 0;
      first_send_edge = -1;
      clear_statistics();
    endfunction

    function void clear_statistics();
      credit_count = 0;
      credit_first = -1;
      credit_last = -1;
    endfunction

    function void reset_partner();
      script.delete();
      overflow_cells = 0;
      first_send_edge = -1;
    endfunction

    function int pick_target();
      if (uturn_percent > 0 && random.chance(uturn_percent))
        return direction;
      return targets[random.below(targets.size())];
    endfunction

    function cell_t make_cell(logic [10:0] header);
      cell_t data;
      data = random.cell_value();
      data[10:0] = header;
      return model.cells.tag(data, direction);
    endfunction

    function void credit(longint cycle, realtime when);
      model.input_credit(direction, when);
      credit_count++;
      if (credit_first < 0)
        credit_first = cycle;
      credit_last = cycle;
    endfunction

    // Cell for the coming edge, if any
    function bit next(longint cycle, realtime when, output cell_t data);
      logic [10:0] header;
      route_t routed;

      data = random.cell_value();
      if (overflow_cells > 0) begin
        // Sent with no credit held, against the protocol
        data = make_cell(header_for(random, targets[0], model.x(), model.y(), HEADER_XY));
        model.overflow_cell(direction, when);
        overflow_cells--;
        return 1'b1;
      end
      if (model.inputs[direction].credits <= 0)
        return 1'b0;

      if (script.size() > 0) begin
        header = script.pop_front();
      end else if (enabled && burst_remaining != 0 && targets.size() > 0 && random.chance(rate_percent)) begin
        header = header_for(random, pick_target(), model.x(), model.y(), kind);
        if (burst_remaining > 0)
          burst_remaining--;
      end else begin
        return 1'b0;
      end

      data = make_cell(header);
      routed = model.send_cell(direction, data, cycle, when, forced_choice);
      sent++;
      if (first_send_edge < 0)
        first_send_edge = cycle;
      return 1'b1;
    endfunction
  endclass

  // Downstream neighbour of one output: returns credits after a delay
  class link_sink;
    int direction;
    routing_unit_model model;
    prng random;
    int delay_min;
    int delay_max;
    bit hold;
    int released;
    int excess_percent;
    longint due [$];
    bit credit_driven;
    longint received;
    longint receive_first;
    longint receive_last;
    longint excess_injected;
    longint excess_with_send;

    function new(int direction, routing_unit_model model, prng random);
      this.direction = direction;
      this.model = model;
      this.random = random;
      delay_min = 1;
      delay_max = 4;
      hold = 1'b0;
      released = 0;
      excess_percent = 0;
      credit_driven = 1'b0;
      excess_injected = 0;
      excess_with_send = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      received = 0;
      receive_first = -1;
      receive_last = -1;
    endfunction

    function void reset_partner();
      due.delete();
      released = 0;
      credit_driven = 1'b0;
    endfunction

    // What the unit saw at this edge: our credit pulse and its own cell
    function void observe(longint cycle, realtime when, bit valid, cell_t data);
      bit excess;
      longint ready;
      excess = model.output_edge(direction, credit_driven, valid, data, cycle, when);
      if (excess && valid)
        excess_with_send++;
      if (valid) begin
        received++;
        if (receive_first < 0)
          receive_first = cycle;
        receive_last = cycle;
        ready = cycle + random.between(delay_min, delay_max);
        if (due.size() > 0 && due[due.size()-1] > ready)
          ready = due[due.size()-1];
        due.push_back(ready);
      end
    endfunction

    // Credit pulse for the coming edge. A credit is never returned in the
    // cycle right after its cell, as a registered neighbour could not do that.
    // While held, the sink lets through only the credits released one by one.
    function bit next(longint cycle);
      credit_driven = 1'b0;
      if ((!hold || released > 0) && due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        if (hold)
          released--;
        credit_driven = 1'b1;
      end else if (excess_percent > 0 && model.outputs[direction].outstanding == 0 && random.chance(excess_percent)) begin
        credit_driven = 1'b1;
        excess_injected++;
      end
      return credit_driven;
    endfunction
  endclass

  // One frame on the ring, as sent and as it came back
  class ring_frame;
    ring_word_t request [$];
    ring_word_t reply [$];
    realtime header_time;
    longint header_edge;
    int words_accepted;
    int resets_at_send;
    bit lost;
    bit finished;

    function new(ring_word_t words [$]);
      request = words;
      header_time = -1.0;
      header_edge = -1;
      words_accepted = 0;
      resets_at_send = 0;
      lost = 1'b0;
      finished = 1'b0;
    endfunction

    function logic [31:0] data();
      if (reply.size() < 3)
        return 'x;
      return {reply[2], reply[1]};
    endfunction

    function bit error_flag();
      ring_header_t header;
      if (reply.size() < 1)
        return 1'b1;
      header = reply[0];
      return header.error;
    endfunction
  endclass

endpackage
