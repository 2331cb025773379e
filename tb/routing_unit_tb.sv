`timescale 1ns/1ps

// Self-checking top-level testbench of the routing unit
module routing_unit_tb;

  import routing_unit_model_pkg::*;
  import routing_unit_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.0;
  bit started = 1'b0;

  // Partners are quiet at edges 1 and 2, unless the run checks that the unit ignores them there
  bit link_noise_after_reset = 1'b0;

  localparam int MAX_ERRORS = 40;
  localparam real RESET_NS = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  cell_t in_cell [DIRECTIONS];
  logic in_valid [DIRECTIONS];
  logic in_credit [DIRECTIONS];
  cell_t out_cell [DIRECTIONS];
  logic out_valid [DIRECTIONS];
  logic out_credit [DIRECTIONS];

  logic ring_in_valid = 1'b0;
  ring_word_t ring_in_data = '0;
  logic ring_out_valid;
  ring_word_t ring_out_data;
  logic [47:0] scan_out;

  routing_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .east_in_cell(in_cell[EAST]),
    .east_in_valid(in_valid[EAST]),
    .east_in_credit(in_credit[EAST]),
    .east_out_cell(out_cell[EAST]),
    .east_out_valid(out_valid[EAST]),
    .east_out_credit(out_credit[EAST]),
    .west_in_cell(in_cell[WEST]),
    .west_in_valid(in_valid[WEST]),
    .west_in_credit(in_credit[WEST]),
    .west_out_cell(out_cell[WEST]),
    .west_out_valid(out_valid[WEST]),
    .west_out_credit(out_credit[WEST]),
    .north_in_cell(in_cell[NORTH]),
    .north_in_valid(in_valid[NORTH]),
    .north_in_credit(in_credit[NORTH]),
    .north_out_cell(out_cell[NORTH]),
    .north_out_valid(out_valid[NORTH]),
    .north_out_credit(out_credit[NORTH]),
    .south_in_cell(in_cell[SOUTH]),
    .south_in_valid(in_valid[SOUTH]),
    .south_in_credit(in_credit[SOUTH]),
    .south_out_cell(out_cell[SOUTH]),
    .south_out_valid(out_valid[SOUTH]),
    .south_out_credit(out_credit[SOUTH]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(48'b0),
    .scan_out(scan_out)
  );

  routing_unit_model model;
  prng random;
  link_source sources [DIRECTIONS];
  link_sink sinks [DIRECTIONS];

  // Edge counts
  longint core_cycle = 0;
  longint core_edges = 0;
  longint reset_edges = 0;
  realtime clk_edge_time = 0;
  longint ring_edges = 0;
  longint ring_reset_edges = 0;
  realtime ring_edge_time = 0;
  int core_resets = 0;
  int ring_resets = 0;
  bit core_reset_reported = 1'b0;
  bit ring_reset_reported = 1'b0;
  bit link_unknown_reported = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    clk_edge_time <= $realtime;
    core_edges <= rst_n ? core_edges + 1 : 0;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_time <= $realtime;
    ring_edges <= ring_rst_n ? ring_edges + 1 : 0;
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // Link partners follow rst_n
  always @(negedge rst_n) begin
    if (started && !model.core_in_reset) begin
      model.core_reset_asserted($realtime);
      core_reset_time = $realtime;
      core_resets++;
      core_reset_reported = 1'b0;
      for (int d = 0; d < DIRECTIONS; d++) begin
        sources[d].reset_partner();
        sinks[d].reset_partner();
      end
    end
  end

  realtime core_reset_time = 0;
  realtime ring_reset_time = 0;

  always @(posedge rst_n) begin
    if (started) begin
      model.core_reset_released($realtime);
      $display("routing_unit_tb: core reset from %0.3f to %0.3f ns", core_reset_time, $realtime);
    end
  end

  always @(posedge ring_rst_n) begin
    if (started) begin
      model.ring_reset_released($realtime);
      $display("routing_unit_tb: ring reset from %0.3f to %0.3f ns", ring_reset_time, $realtime);
    end
  end

  // Link pins, sampled and driven between the clk edges
  always @(negedge clk) begin
    if (started)
      link_cycle();
  end

  function automatic void link_cycle();
    cell_t data;
    bit noise;

    for (int d = 0; d < DIRECTIONS; d++) begin
      if (!rst_n) begin
        if (reset_edges >= 2 && (out_valid[d] !== 1'b0 || in_credit[d] !== 1'b0) && !core_reset_reported) begin
          report_error($sformatf("%s link active %0d clk edges into the core reset: out_valid %b, in_credit %b",
                                 direction_name(d), reset_edges, out_valid[d], in_credit[d]));
          core_reset_reported = 1'b1;
        end
      end else begin
        if (($isunknown(out_valid[d]) || $isunknown(in_credit[d])) && !link_unknown_reported) begin
          report_error($sformatf("%s link: out_valid %b, in_credit %b after the reset", direction_name(d), out_valid[d], in_credit[d]));
          link_unknown_reported = 1'b1;
        end
        sinks[d].observe(core_cycle, clk_edge_time, out_valid[d] === 1'b1, out_cell[d]);
        if (in_credit[d] === 1'b1)
          sources[d].credit(core_cycle, clk_edge_time);
      end
    end

    for (int d = 0; d < DIRECTIONS; d++) begin
      if (rst_n && core_edges >= 2) begin
        in_valid[d] = sources[d].next(core_cycle + 1, clk_edge_time + clk_period, data);
        in_cell[d] = data;
        out_credit[d] = sinks[d].next(core_cycle);
      end else begin
        // The unit ignores the links in reset and takes nothing before edge 3, so the pins carry noise there
        noise = (!rst_n && reset_edges >= 2) || (rst_n && link_noise_after_reset);
        in_valid[d] = noise && random.chance(50);
        in_cell[d] = random.cell_value();
        out_credit[d] = noise && random.chance(50);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (error_count > MAX_ERRORS)
      abandon($sformatf("stopped after %0d errors", error_count));
  end

  // A unit that has stopped answering would only burn the time of later runs
  task automatic abandon(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  // Ring driver and monitor
  bit tx_valid [$];
  ring_word_t tx_data [$];
  ring_frame tx_frame [$];
  int tx_position [$];
  bit tx_raw [$];
  bit pipe_valid [$];
  ring_frame pipe_frame [$];
  bit ring_last_valid = 1'b0;
  bit ring_noise_after_reset = 1'b0;

  always @(negedge ring_rst_n) begin
    if (started) begin
      model.ring_reset_asserted($realtime);
      ring_reset_time = $realtime;
      ring_resets++;
      ring_reset_reported = 1'b0;
      // The driver follows the reset and drops what it has not sent
      while (tx_valid.size() > 0) begin
        lose(tx_frame.pop_front());
        void'(tx_valid.pop_front());
        void'(tx_data.pop_front());
        void'(tx_position.pop_front());
        void'(tx_raw.pop_front());
      end
    end
  end

  always @(negedge ring_clk) begin
    if (started) begin
      ring_observe();
      ring_drive();
    end
  end

  function automatic void lose(ring_frame frame);
    if (frame == null)
      return;
    if (frame.lost || frame.finished)
      return;
    frame.lost = 1'b1;
    if (frame.words_accepted >= 3)
      model.lost_write(frame.request, frame.header_time);
  endfunction

  function automatic void finish_frame(ring_frame frame);
    string problem;
    frame.finished = 1'b1;
    problem = model.check_frame(frame.request, frame.reply, frame.header_time);
    if (problem != "")
      report_error({"ring: ", problem});
  endfunction

  // A word driven after ring edge c is sampled at c + 1 and seen here after edge c + 1 + RING_LATENCY
  function automatic void ring_observe();
    bit expected;
    ring_frame frame;
    bit have;

    have = pipe_valid.size() >= RING_LATENCY + 1;
    expected = 1'b0;
    frame = null;
    if (have) begin
      expected = pipe_valid.pop_front();
      frame = pipe_frame.pop_front();
    end

    if (!ring_rst_n) begin
      if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0 && !ring_reset_reported) begin
        report_error($sformatf("ring_out_valid high %0d ring edges into the ring reset", ring_reset_edges));
        ring_reset_reported = 1'b1;
      end
      lose(frame);
    end else if (ring_edges <= RING_LATENCY) begin
      if (ring_out_valid !== 1'b0 && !ring_reset_reported) begin
        report_error($sformatf("ring_out_valid high at ring edge %0d after the ring reset", ring_edges));
        ring_reset_reported = 1'b1;
      end
      lose(frame);
    end else if (ring_edges <= RING_LATENCY + 2) begin
      lose(frame);
    end else if (have) begin
      if (ring_out_valid !== expected) begin
        report_error($sformatf("ring_out_valid %b, expected %b from ring_in %0d ring edges before", ring_out_valid, expected, RING_LATENCY));
        lose(frame);
      end else if (expected && frame != null) begin
        if (!frame.lost && !frame.finished) begin
          frame.reply.push_back(ring_out_data);
          if (frame.reply.size() == frame.request.size())
            finish_frame(frame);
        end
      end
    end
  endfunction

  function automatic void ring_drive();
    bit valid;
    ring_word_t data;
    ring_frame frame;
    int position;

    valid = 1'b0;
    data = 16'(random.word());
    frame = null;
    if (!ring_rst_n) begin
      valid = ring_reset_edges >= 2 && random.chance(50);
    end else if (tx_valid.size() > 0 && (tx_raw[0] || tx_position[0] != 0 || (ring_edges >= 3 && !ring_last_valid))) begin
      valid = tx_valid.pop_front();
      data = tx_data.pop_front();
      frame = tx_frame.pop_front();
      position = tx_position.pop_front();
      void'(tx_raw.pop_front());
      if (frame != null) begin
        if (position == 0) begin
          frame.header_time = ring_edge_time + ring_period;
          frame.header_edge = ring_edges + 1;
        end
        if (ring_edges >= 2)
          frame.words_accepted++;
      end
    end else if (ring_noise_after_reset && ring_edges < 2) begin
      valid = random.chance(70);
    end

    ring_in_valid = valid;
    ring_in_data = data;
    pipe_valid.push_back(valid);
    pipe_frame.push_back(valid ? frame : null);
    ring_last_valid = valid;
  endfunction

  function automatic ring_frame ring_send(ring_word_t words [$], bit raw);
    ring_frame frame;
    frame = new(words);
    frame.resets_at_send = ring_resets;
    model.write_issued(words);
    foreach (words[i]) begin
      tx_valid.push_back(1'b1);
      tx_data.push_back(words[i]);
      tx_frame.push_back(frame);
      tx_position.push_back(i);
      tx_raw.push_back(raw);
    end
    return frame;
  endfunction

  task automatic ring_wait(ring_frame frame);
    int waited;
    waited = 0;
    while (!frame.finished && !frame.lost) begin
      @(negedge ring_clk);
      if (frame.header_time >= 0)
        waited++;
      if (waited > 4 * RING_LATENCY + frame.request.size() + 8) begin
        report_error($sformatf("ring: frame 0x%04h never came back", frame.request[0]));
        abandon("the ring does not answer");
      end
    end
    if (frame.lost && frame.resets_at_send == ring_resets)
      report_error($sformatf("ring: frame 0x%04h lost with no ring reset", frame.request[0]));
  endtask

  function automatic ring_word_t header_word(int node, bit write, logic [7:0] address, int reserved = 0, bit reply = 1'b0);
    ring_header_t header;
    header = '0;
    header.hop = 3'(node);
    header.write = write;
    header.reply = reply;
    header.reserved = 2'(reserved);
    header.address = address;
    return header;
  endfunction

  function automatic ring_frame send_access(int node, bit write, logic [7:0] address, logic [31:0] data);
    ring_word_t words [$];
    words = '{header_word(node, write, address), data[15:0], data[31:16]};
    return ring_send(words, 1'b0);
  endfunction

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] value);
    ring_frame frame;
    frame = send_access(node, 1'b0, address, random.word());
    ring_wait(frame);
    value = frame.data();
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] value);
    ring_frame frame;
    frame = send_access(node, 1'b1, address, value);
    ring_wait(frame);
  endtask

  task automatic ring_frame_words(ring_word_t words [$], output ring_frame frame);
    frame = ring_send(words, 1'b0);
    ring_wait(frame);
  endtask

  function automatic int implemented_addresses(int node, output logic [7:0] list [$]);
    list.delete();
    if (node == 0) begin
      list = '{8'h00, 8'h01, 8'h02, 8'h03};
      for (int a = 8'h10; a <= 8'h1B; a++)
        list.push_back(8'(a));
    end else begin
      list = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12};
    end
    return list.size();
  endfunction

  // Reads sent back to back; the monitor checks each reply against the model
  task automatic read_registers(bit counters_only);
    ring_frame frames [$];
    logic [7:0] list [$];
    for (int n = 0; n < NODES; n++) begin
      void'(implemented_addresses(n, list));
      foreach (list[i])
        if (!counters_only || list[i] >= 8'h10)
          frames.push_back(send_access(n, 1'b0, list[i], random.word()));
    end
    foreach (frames[i])
      ring_wait(frames[i]);
  endtask

  task automatic read_scratch();
    ring_frame frames [$];
    for (int n = 0; n < NODES; n++)
      frames.push_back(send_access(n, 1'b0, ADDRESS_SCRATCH, random.word()));
    foreach (frames[i])
      ring_wait(frames[i]);
  endtask

  task automatic write_scratch();
    for (int n = 0; n < NODES; n++)
      ring_write(n, ADDRESS_SCRATCH, random.word());
  endtask

  // Background ring traffic; it holds off after a ring reset so that a test's own frame goes first
  bit activity_on = 1'b0;
  bit activity_running = 1'b0;

  task automatic ring_activity();
    ring_frame frame;
    logic [7:0] list [$];
    int node;
    activity_running = 1'b1;
    while (activity_on) begin
      while (!ring_rst_n || ring_edges < 8)
        @(negedge ring_clk);
      node = random.below(NODES);
      void'(implemented_addresses(node, list));
      frame = send_access(node, 1'b0, list[random.below(list.size())], random.word());
      ring_wait(frame);
      repeat (random.below(3))
        @(negedge ring_clk);
    end
    activity_running = 1'b0;
  endtask

  task automatic start_activity();
    activity_on = 1'b1;
    fork
      ring_activity();
    join_none
    #0;
  endtask

  task automatic stop_activity();
    activity_on = 1'b0;
    while (activity_running)
      @(negedge ring_clk);
  endtask

  // Time helpers
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  function automatic bit near_edge(realtime when, realtime last_edge, real period);
    real phase;
    phase = when - last_edge;
    while (phase >= period)
      phase = phase - period;
    while (phase < 0)
      phase = phase + period;
    return phase < 0.1 || phase > period - 0.1;
  endfunction

  function automatic realtime clear_of_clk(realtime when);
    while (near_edge(when, clk_edge_time, 0.5 * clk_period))
      when = when + 0.13;
    return when;
  endfunction

  // Resets are asserted away from clock edges and released between them
  task automatic assert_core_reset();
    @(negedge clk);
    #((0.05 + 0.4 * random.below(1000) / 1000.0 + 0.5 * random.below(2)) * clk_period);
    rst_n = 1'b0;
    #0.01;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #0.1;
    quiet_links();
    rst_n = 1'b1;
  endtask

  function automatic void quiet_links();
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_valid[d] = link_noise_after_reset && random.chance(50);
      out_credit[d] = link_noise_after_reset && random.chance(50);
    end
  endfunction

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    #0.01;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up();
    #60;
    release_ring_reset();
    release_core_reset();
    wait_ring(CORE_READY_PERIODS + 2);
  endtask

  // Traffic
  function automatic void traffic(int source, int targets [$], header_kind_t kind, int rate);
    sources[source].targets = targets;
    sources[source].kind = kind;
    sources[source].rate_percent = rate;
    sources[source].uturn_percent = 0;
    sources[source].forced_choice = -1;
    sources[source].burst_remaining = -1;
    sources[source].enabled = 1'b1;
  endfunction

  function automatic void all_traffic(int rate, int uturn);
    int targets [$];
    for (int s = 0; s < DIRECTIONS; s++) begin
      targets.delete();
      for (int t = 0; t < DIRECTIONS; t++)
        if (t != s)
          targets.push_back(t);
      traffic(s, targets, HEADER_ANY, rate);
      sources[s].uturn_percent = uturn;
    end
  endfunction

  function automatic void stop_traffic();
    for (int d = 0; d < DIRECTIONS; d++)
      sources[d].enabled = 1'b0;
  endfunction

  function automatic void sinks_delay(int low, int high);
    for (int d = 0; d < DIRECTIONS; d++) begin
      sinks[d].delay_min = low;
      sinks[d].delay_max = high;
    end
  endfunction

  function automatic void send_script(int source, int target, header_kind_t kind, int count, int forced);
    sources[source].forced_choice = forced;
    repeat (count)
      sources[source].script.push_back(header_for(random, target, model.x(), model.y(), kind));
  endfunction

  function automatic bit scripts_empty();
    for (int d = 0; d < DIRECTIONS; d++)
      if (sources[d].script.size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit link_idle();
    if (model.cells.pending_total() != 0 || !scripts_empty())
      return 1'b0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (model.inputs[d].credits != INPUT_CELLS || sources[d].overflow_cells != 0)
        return 1'b0;
      if (model.outputs[d].outstanding != 0 || sinks[d].due.size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stop sending, let every credit come home and check that no cell is left
  task automatic quiesce(string when);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    stop_traffic();
    for (int d = 0; d < DIRECTIONS; d++) begin
      sinks[d].hold = 1'b0;
      sinks[d].excess_percent = 0;
    end
    while (quiet < 32) begin
      @(negedge clk);
      waited++;
      if (model.cells.pending_total() < 16)
        model.cells.settle_discards();
      quiet = link_idle() ? quiet + 1 : 0;
      if (waited > 6000) begin
        model.cells.report_lost(when);
        for (int d = 0; d < DIRECTIONS; d++) begin
          if (model.inputs[d].credits != INPUT_CELLS)
            report_error($sformatf("%s: %s input holds %0d of %0d credits", when, direction_name(d),
                                   model.inputs[d].credits, INPUT_CELLS));
          if (model.outputs[d].outstanding != 0)
            report_error($sformatf("%s: %s output still has %0d cells uncredited", when, direction_name(d),
                                   model.outputs[d].outstanding));
        end
        abandon({when, ": the unit did not drain"});
      end
    end
  endtask

  // Wait until cells and credits have been left alone for a while
  task automatic wait_stalled(int port, int source, string when);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 100) begin
      @(negedge clk);
      waited++;
      quiet = (out_valid[port] === 1'b1 || in_credit[source] === 1'b1) ? 0 : quiet + 1;
      if (waited > 6000) begin
        report_error($sformatf("%s: %s output and %s input never came to rest", when,
                               direction_name(port), direction_name(source)));
        break;
      end
    end
  endtask

  task automatic wait_delivered(string when);
    int waited;
    waited = 0;
    while (!scripts_empty() || model.cells.pending_total() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        model.cells.report_lost(when);
        break;
      end
    end
  endtask

  task automatic wait_outstanding(int port, int count, string when);
    int waited;
    waited = 0;
    while (model.outputs[port].outstanding != count || !scripts_empty()) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("%s: %s output reached %0d outstanding, expected %0d", when,
                               direction_name(port), model.outputs[port].outstanding, count));
        break;
      end
    end
  endtask

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      report_error(message);
  endfunction

  task automatic set_position(int x, int y);
    logic [31:0] value;
    ring_write(0, ADDRESS_NODE_POSITION, 32'((y << 4) | x));
    wait_ring(20);
    ring_read(0, ADDRESS_NODE_POSITION, value);
  endtask

  // A position change moves cells already taken, so traffic rests around it
  task automatic reposition(int x, int y);
    bit enabled [DIRECTIONS];
    for (int d = 0; d < DIRECTIONS; d++)
      enabled[d] = sources[d].enabled;
    quiesce("reposition");
    set_position(x, y);
    for (int d = 0; d < DIRECTIONS; d++)
      sources[d].enabled = enabled[d];
  endtask

  task automatic check_counters();
    wait_ring(20);
    read_registers(1'b1);
  endtask

  function automatic longint total_received();
    longint total;
    total = 0;
    for (int d = 0; d < DIRECTIONS; d++)
      total += sinks[d].received;
    return total;
  endfunction

  // Workload: permutations at full rate, and one input alone for 1,000 cycles
  task automatic test_workload();
    int plans [6][4];
    int phase_cycles;
    int window_cycles;
    longint window_start;
    longint cells;
    real throughput;

    plans = '{'{WEST, EAST, SOUTH, NORTH}, '{NORTH, SOUTH, EAST, WEST}, '{SOUTH, NORTH, WEST, EAST},
              '{NORTH, EAST, SOUTH, WEST}, '{SOUTH, EAST, WEST, NORTH}, '{WEST, NORTH, SOUTH, EAST}};
    start_up();
    set_position(5, 3);
    sinks_delay(1, 4);

    // One input granted every cycle
    sinks[EAST].clear_statistics();
    sources[WEST].clear_statistics();
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    sources[WEST].burst_remaining = 1000;
    while (sources[WEST].burst_remaining != 0)
      wait_cycles(10);
    quiesce("single input");
    expect_true(sinks[EAST].received == 1000 && sinks[EAST].receive_last - sinks[EAST].receive_first == 999,
                $sformatf("single input: %0d cells left the east output over %0d cycles, expected 1000 in a row",
                          sinks[EAST].received, sinks[EAST].receive_last - sinks[EAST].receive_first + 1));
    expect_true(sources[WEST].credit_count == 1000 && sources[WEST].credit_last - sources[WEST].credit_first == 999,
                $sformatf("single input: %0d credits came back to west over %0d cycles, expected 1000 in a row",
                          sources[WEST].credit_count, sources[WEST].credit_last - sources[WEST].credit_first + 1));

    // Permutations in phases
    phase_cycles = 400;
    window_cycles = 6 * phase_cycles - 100;
    window_start = 0;
    for (int p = 0; p < 6; p++) begin
      for (int d = 0; d < DIRECTIONS; d++)
        traffic(d, '{plans[p][d]}, HEADER_ANY, 100);
      if (p == 0) begin
        wait_cycles(100);
        @(posedge clk);
        window_start = total_received();
        wait_cycles(phase_cycles - 100);
      end else begin
        wait_cycles(phase_cycles);
      end
    end
    @(posedge clk);
    cells = total_received() - window_start;
    throughput = cells * 256.0 / (window_cycles * clk_period);
    $display("workload: %0d cells in %0d cycles", cells, window_cycles);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    expect_true(throughput >= 1024.0, $sformatf("throughput %0.1f Gb/s is below 1024", throughput));
    quiesce("workload");
    check_counters();
  endtask

  // Latency: single cells with no contention
  task automatic test_latency();
    int plans [6][4];
    plans = '{'{WEST, EAST, SOUTH, NORTH}, '{NORTH, SOUTH, EAST, WEST}, '{SOUTH, NORTH, WEST, EAST},
              '{NORTH, EAST, SOUTH, WEST}, '{SOUTH, EAST, WEST, NORTH}, '{WEST, NORTH, SOUTH, EAST}};
    start_up();
    set_position(5, 3);
    sinks_delay(1, 2);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < DIRECTIONS; s++) begin
        for (int t = 0; t < DIRECTIONS; t++) begin
          if (t == s)
            continue;
          send_script(s, t, (round % 2 == 0) ? HEADER_XY : HEADER_EXIT, 1, -1);
          wait_delivered("latency");
          wait_cycles(random.between(0, 6));
        end
      end
    end
    for (int round = 0; round < 24; round++) begin
      for (int s = 0; s < DIRECTIONS; s++)
        send_script(s, plans[round % 6][s], HEADER_ANY, 1, -1);
      wait_delivered("latency");
      wait_cycles(random.between(2, 8));
    end
    quiesce("latency");
    $display("latency: %0d cells, %0d to %0d cycles", model.cells.latency_count, model.cells.latency_min, model.cells.latency_max);
    $display("FIGURE latency_cycles %0d", model.cells.latency_max);
    expect_true(model.cells.latency_count > 0 && model.cells.latency_max <= 12,
                $sformatf("latency %0d cycles is above 12", model.cells.latency_max));
  endtask

  // Cells granted to one output and not yet sent. Every cell held at the
  // other inputs must be bound for that output.
  function automatic int queued_cells(int port);
    int held;
    held = 0;
    for (int s = 0; s < DIRECTIONS; s++)
      if (s != port)
        held += INPUT_CELLS - model.inputs[s].credits;
    return model.cells.waiting[port] - held;
  endfunction

  // One pick cycle of the north output, held at a limit of one. The inputs of the
  // step hold a cell for north, and then one credit comes back. Bit 0 of the step
  // is east, bit 1 west and bit 2 south, and an input still waiting keeps its cell.
  task automatic paced_pick(int step);
    int inputs [3];
    inputs = '{EAST, WEST, SOUTH};
    foreach (inputs[i])
      if (step[i] && model.inputs[inputs[i]].credits == INPUT_CELLS)
        send_script(inputs[i], NORTH, HEADER_XY, 1, -1);
    wait_cycles(4);
    if (model.outputs[NORTH].outstanding > 0)
      sinks[NORTH].released = 1;
    wait_cycles(7);
  endtask

  // Every bank but the one being read full, south the lone requester. The pick
  // rules of the specification reach that state only through a bank read twice in
  // a row, and the plan below makes one. It was found by a search over those rules
  // from an empty queue and is printed by tb/grant_table_plan.py. South then runs
  // alone until the pair is read, and its request must be refused there.
  task automatic grant_table_case();
    string plan;
    bit refused;
    int step;
    longint credits;
    longint sent;

    plan = {"47172177677277677777777777777774677777777775702277777777777777727771777727757777",
            "767772775371777775777743077777426777727277177742757327477577577577754277777725776777727720"};
    ring_write(node_of_port(NORTH), ADDRESS_CREDIT_LIMIT, 1);
    wait_ring(10);
    sinks[NORTH].hold = 1'b1;
    foreach (plan[i])
      paced_pick(plan[i] - "0");

    refused = 1'b0;
    step = 0;
    while (!refused && step < 300) begin
      credits = sources[SOUTH].credit_count;
      sent = sinks[NORTH].received;
      paced_pick(4);
      refused = sources[SOUTH].credit_count == credits && sinks[NORTH].received > sent;
      step++;
    end
    expect_true(refused, "grant table: no lone south request was refused with every bank but the one being read full");
    if (refused)
      $display("hotspot: lone south request refused after %0d steps alone", step);

    sinks[NORTH].hold = 1'b0;
    ring_write(node_of_port(NORTH), ADDRESS_CREDIT_LIMIT, 64);
    wait_ring(10);
    quiesce("grant table");
  endtask

  // Hotspot: three inputs into each output in turn
  task automatic test_hotspot();
    int order [4];
    int target;
    int misses;
    int queued;
    longint granted [DIRECTIONS];
    order = '{NORTH, SOUTH, EAST, WEST};
    start_up();
    set_position(5, 3);
    sinks_delay(1, 2);
    grant_table_case();
    sinks_delay(1, 3);
    foreach (order[i]) begin
      target = order[i];
      for (int s = 0; s < DIRECTIONS; s++)
        if (s != target)
          traffic(s, '{target}, HEADER_ANY, 100);

      // Three queue writes a cycle: every source gets a credit back each cycle
      wait_cycles(20);
      misses = 0;
      repeat (48) begin
        @(negedge clk);
        for (int s = 0; s < DIRECTIONS; s++)
          if (s != target && in_credit[s] !== 1'b1)
            misses++;
        if (out_valid[target] !== 1'b1)
          misses++;
      end
      expect_true(misses == 0, $sformatf("hotspot %s: %0d missing grants or sends in 48 cycles of three sources",
                                         direction_name(target), misses));

      // Queue full, one place freed a cycle, which the sources take in turn
      wait_cycles(100);
      for (int s = 0; s < DIRECTIONS; s++)
        granted[s] = sources[s].credit_count;
      wait_cycles(90);
      for (int s = 0; s < DIRECTIONS; s++)
        expect_true(s == target || sources[s].credit_count - granted[s] >= 25,
                    $sformatf("hotspot %s: %s input granted %0d times in 90 cycles of a full queue, expected about 30",
                              direction_name(target), direction_name(s), sources[s].credit_count - granted[s]));

      // Then the output stalls and the inputs back up
      sinks[target].hold = 1'b1;
      wait_cycles(500);
      for (int s = 0; s < DIRECTIONS; s++)
        expect_true(s == target || model.inputs[s].credits == 0,
                    $sformatf("hotspot %s: %s input did not back up", direction_name(target), direction_name(s)));

      // The pick stops with the last credit, so the slot of the last cell read
      // and, if its bank was read twice in a row, the one before stay empty
      queued = queued_cells(target);
      $display("hotspot %s: %0d cells queued behind the stalled output", direction_name(target), queued);
      expect_true(queued >= QUEUE_CELLS - 2 && queued <= QUEUE_CELLS,
                  $sformatf("hotspot %s: %0d cells queued behind the stalled output, expected %0d to %0d",
                            direction_name(target), queued, QUEUE_CELLS - 2, QUEUE_CELLS));
      sinks[target].hold = 1'b0;
      wait_cycles(200);
      quiesce({"hotspot ", direction_name(target)});
    end
    check_counters();
  endtask

  // Adaptive choice by credit level
  task automatic test_adaptive();
    int choice;
    int east_bound [3];
    int west_bound [3];
    logic [31:0] value;
    logic [10:0] header;

    start_up();
    set_position(5, 3);
    sinks_delay(1, 3);

    // Tie: both levels at the limit, so the X direction wins
    east_bound = '{WEST, NORTH, SOUTH};
    west_bound = '{EAST, NORTH, SOUTH};
    for (int round = 0; round < 3; round++) begin
      foreach (east_bound[i]) begin
        send_script(east_bound[i], EAST, HEADER_CHOICE, 1,
                    adaptive_choice(EAST, model.outputs[EAST].level(), model.outputs[SOUTH].level()));
        quiesce("adaptive tie");
      end
      foreach (west_bound[i]) begin
        send_script(west_bound[i], WEST, HEADER_CHOICE, 1,
                    adaptive_choice(WEST, model.outputs[WEST].level(), model.outputs[SOUTH].level()));
        quiesce("adaptive tie");
      end
    end

    // East clearly lower: the choice goes south
    sinks[EAST].hold = 1'b1;
    send_script(WEST, EAST, HEADER_XY, 40, -1);
    wait_outstanding(EAST, 40, "adaptive east low");
    choice = adaptive_choice(EAST, model.outputs[EAST].level(), model.outputs[SOUTH].level());
    expect_true(choice == SOUTH && model.outputs[SOUTH].level() - model.outputs[EAST].level() >= 16,
                "adaptive: east level is not clearly lower");
    send_script(WEST, EAST, HEADER_CHOICE, 16, SOUTH);
    send_script(NORTH, EAST, HEADER_CHOICE, 16, SOUTH);
    send_script(EAST, EAST, HEADER_CHOICE, 8, SOUTH);
    wait_delivered("adaptive east low");

    // A header that asks for XY goes east
    for (int i = 0; i < 8; i++) begin
      header = header_for(random, EAST, model.x(), model.y(), HEADER_CHOICE);
      header[10] = 1'b0;
      sources[WEST].script.push_back(header);
    end
    sources[WEST].forced_choice = -1;
    wait_outstanding(EAST, 48, "adaptive header XY");

    // ADAPTIVE_EN clear: XY for every cell, a U-turn from the east input
    ring_write(0, ADDRESS_ROUTE_MODE, 0);
    wait_ring(20);
    ring_read(0, ADDRESS_ROUTE_MODE, value);
    send_script(WEST, EAST, HEADER_CHOICE, 8, -1);
    send_script(EAST, EAST, HEADER_CHOICE, 4, -1);
    wait_outstanding(EAST, 56, "adaptive disabled");
    ring_write(0, ADDRESS_ROUTE_MODE, 1);
    wait_ring(20);
    ring_read(0, ADDRESS_ROUTE_MODE, value);
    quiesce("adaptive east low");

    // South clearly lower: the X direction, and a U-turn when that is the arrival side
    sinks[SOUTH].hold = 1'b1;
    send_script(NORTH, SOUTH, HEADER_XY, 40, -1);
    wait_outstanding(SOUTH, 40, "adaptive south low");
    choice = adaptive_choice(EAST, model.outputs[EAST].level(), model.outputs[SOUTH].level());
    expect_true(choice == EAST && model.outputs[EAST].level() - model.outputs[SOUTH].level() >= 16,
                "adaptive: south level is not clearly lower");
    send_script(WEST, EAST, HEADER_CHOICE, 12, EAST);
    send_script(EAST, WEST, HEADER_CHOICE, 12, WEST);
    send_script(NORTH, EAST, HEADER_CHOICE, 6, EAST);
    wait_delivered("adaptive south low");
    send_script(EAST, EAST, HEADER_CHOICE, 6, EAST);
    send_script(SOUTH, EAST, HEADER_CHOICE, 6, EAST);
    wait_delivered("adaptive south low");
    quiesce("adaptive south low");
    check_counters();
  endtask

  // Credits: starvation, excess credits and changes of CREDIT_LIMIT
  task automatic test_credit();
    longint earlier_count;
    longint first_received;
    ring_frame frame;
    realtime deadline;
    logic [31:0] value;

    start_up();
    set_position(5, 3);
    sinks_delay(1, 4);

    // Starvation and recovery
    sinks[EAST].hold = 1'b1;
    model.stall_episode_begin(EAST);
    earlier_count = sources[WEST].sent;
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    wait_stalled(EAST, WEST, "starvation");
    expect_true(model.outputs[EAST].outstanding == 64,
                $sformatf("starvation: %0d cells sent with no credit back, expected 64", model.outputs[EAST].outstanding));
    expect_true(model.inputs[WEST].credits == 0, "starvation: the west input did not back up");
    expect_true(sources[WEST].sent - earlier_count <= 64 + 64 + 16,
                $sformatf("starvation: the unit took %0d cells for a stalled output", sources[WEST].sent - earlier_count));
    wait_cycles(200);
    sinks[EAST].hold = 1'b0;
    wait_cycles(150);
    quiesce("starvation");
    model.stall_episode_end(EAST, $realtime);
    wait_ring(20);
    ring_read(node_of_port(EAST), ADDRESS_STALL_CYCLES, value);
    $display("credit: STALL_CYCLES east %0d, bench %0d", value, model.stall_estimate[EAST]);

    // Excess credits, some in the cycle of a send
    sinks_delay(1, 2);
    sinks[EAST].excess_percent = 40;
    traffic(WEST, '{EAST}, HEADER_XY, 30);
    wait_cycles(1500);
    quiesce("excess credits");
    $display("credit: %0d excess credits, %0d of them with a cell sent at the same edge",
             sinks[EAST].excess_injected, sinks[EAST].excess_with_send);
    expect_true(sinks[EAST].excess_with_send > 0, "excess credits: none met a cell sent at the same edge");
    wait_ring(20);
    ring_read(node_of_port(EAST), ADDRESS_EXCESS_CREDITS, value);

    // The excess credits were not counted as credits
    sinks[EAST].hold = 1'b1;
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    wait_stalled(EAST, WEST, "excess ignored");
    expect_true(model.outputs[EAST].outstanding == 64,
                $sformatf("excess ignored: %0d cells outstanding, expected 64", model.outputs[EAST].outstanding));
    quiesce("excess ignored");

    // Limit to zero and back under traffic
    sinks_delay(1, 4);
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    wait_cycles(200);
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 0);
    wait_ring(10);
    earlier_count = sinks[EAST].received;
    wait_cycles(300);
    expect_true(sinks[EAST].received == earlier_count, "limit 0: cells still sent");
    expect_true(model.inputs[WEST].credits == 0, "limit 0: the west input did not back up");
    first_received = sinks[EAST].received;
    frame = send_access(node_of_port(EAST), 1'b1, ADDRESS_CREDIT_LIMIT, 64);
    ring_wait(frame);
    deadline = frame.header_time + (2 + WRITE_SETTLE_PERIODS) * ring_period + 20 * clk_period;
    while (sinks[EAST].received == first_received && $realtime < deadline)
      @(negedge clk);
    expect_true(sinks[EAST].received > first_received, "limit raised from 0: sending did not resume");
    wait_cycles(200);
    sinks[EAST].hold = 1'b1;
    wait_stalled(EAST, WEST, "limit raised from 0");
    expect_true(model.outputs[EAST].outstanding == 64,
                $sformatf("limit raised from 0: %0d cells outstanding, expected 64", model.outputs[EAST].outstanding));
    sinks[EAST].hold = 1'b0;
    wait_cycles(100);

    // Limit 4 under slow credits, then back to 64
    sinks_delay(12, 16);
    wait_cycles(100);
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 4);
    wait_ring(10);
    wait_cycles(100);
    model.outputs[EAST].outstanding_peak = model.outputs[EAST].outstanding;
    wait_cycles(300);
    expect_true(model.outputs[EAST].outstanding_peak == 4,
                $sformatf("limit 4: at most %0d cells outstanding", model.outputs[EAST].outstanding_peak));
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 64);
    wait_ring(10);
    sinks[EAST].hold = 1'b1;
    wait_stalled(EAST, WEST, "limit raised from 4");
    expect_true(model.outputs[EAST].outstanding == 64,
                $sformatf("limit raised from 4: %0d cells outstanding, expected 64", model.outputs[EAST].outstanding));
    quiesce("limit 4");

    // Lowered below the count, then raised with no credit lost
    sinks_delay(3, 3);
    sinks[EAST].hold = 1'b1;
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    wait_stalled(EAST, WEST, "limit below the count");
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 16);
    wait_ring(10);
    sinks[EAST].hold = 1'b0;
    wait_cycles(300);
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 64);
    wait_ring(10);
    sinks[EAST].hold = 1'b1;
    wait_stalled(EAST, WEST, "limit raised again");
    expect_true(model.outputs[EAST].outstanding == 64,
                $sformatf("limit raised again: %0d cells outstanding, expected 64", model.outputs[EAST].outstanding));
    quiesce("limit below the count");

    // Limits above the 64 places of a neighbour
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 100);
    wait_ring(10);
    sinks[EAST].hold = 1'b1;
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    wait_stalled(EAST, WEST, "limit 100");
    expect_true(model.outputs[EAST].outstanding == 100,
                $sformatf("limit 100: %0d cells outstanding", model.outputs[EAST].outstanding));
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 127);
    wait_ring(10);
    wait_stalled(EAST, WEST, "limit 127");
    expect_true(model.outputs[EAST].outstanding == 127,
                $sformatf("limit 127: %0d cells outstanding", model.outputs[EAST].outstanding));
    quiesce("limit 127");
    ring_write(node_of_port(EAST), ADDRESS_CREDIT_LIMIT, 64);
    check_counters();
  endtask

  // Invalid headers and input overflow
  task automatic test_invalid();
    start_up();
    set_position(5, 3);
    sinks_delay(1, 4);

    // U-turns mixed into traffic
    all_traffic(90, 20);
    wait_cycles(1000);
    stop_traffic();

    // Own-node destinations with every exit side from every input
    for (int s = 0; s < DIRECTIONS; s++)
      for (int side = 0; side < 4; side++)
        repeat (3)
          sources[s].script.push_back(make_header(5, 3, side, random.chance(50)));
    wait_delivered("own node");

    // Four inputs on the north output, the fourth all U-turns
    for (int s = 0; s < DIRECTIONS; s++)
      traffic(s, '{NORTH}, HEADER_ANY, 100);
    wait_cycles(400);
    quiesce("U-turns");

    // Overflow of the west input while the east input runs on
    sinks[EAST].hold = 1'b1;
    traffic(WEST, '{EAST}, HEADER_XY, 100);
    traffic(EAST, '{WEST, NORTH, SOUTH}, HEADER_ANY, 50);
    wait_stalled(EAST, WEST, "overflow");
    expect_true(model.inputs[WEST].credits == 0, "overflow: the west input did not fill");
    sources[WEST].overflow_cells = 5;
    wait_cycles(40);
    sources[WEST].overflow_cells = 3;
    wait_cycles(40);
    sinks[EAST].hold = 1'b0;
    wait_cycles(300);
    quiesce("overflow");
    check_counters();
  endtask

  // Round k of six sets bit b to bit k/2 of b, inverted in odd rounds, so every bit
  // is set and cleared and any two bits of one byte differ at least once
  function automatic logic [31:0] bit_pattern(int round);
    logic [31:0] value;
    for (int b = 0; b < 32; b++)
      value[b] = b[round / 2] ^ round[0];
    return value;
  endfunction

  // Every writable register of the five nodes, each node on its own pattern
  task automatic write_patterns(int round);
    ring_frame frames [$];
    frames.push_back(send_access(0, 1'b1, ADDRESS_ROUTE_MODE, bit_pattern(round)));
    frames.push_back(send_access(0, 1'b1, ADDRESS_NODE_POSITION, bit_pattern(round)));
    for (int n = 1; n < NODES; n++)
      frames.push_back(send_access(n, 1'b1, ADDRESS_CREDIT_LIMIT, bit_pattern((round + n) % 6)));
    for (int n = 0; n < NODES; n++)
      frames.push_back(send_access(n, 1'b1, ADDRESS_SCRATCH, bit_pattern((round + n) % 6)));
    foreach (frames[i])
      ring_wait(frames[i]);

    // The clk-domain reads go last, so that their writes have settled
    frames.delete();
    for (int n = 0; n < NODES; n++)
      frames.push_back(send_access(n, 1'b0, ADDRESS_SCRATCH, random.word()));
    frames.push_back(send_access(0, 1'b0, ADDRESS_ROUTE_MODE, random.word()));
    frames.push_back(send_access(0, 1'b0, ADDRESS_NODE_POSITION, random.word()));
    for (int n = 1; n < NODES; n++)
      frames.push_back(send_access(n, 1'b0, ADDRESS_CREDIT_LIMIT, random.word()));
    foreach (frames[i])
      ring_wait(frames[i]);
  endtask

  // The model leaves frames of one or two words to the run that sends them
  function automatic void expect_short_reply(ring_frame frame, logic [31:0] value);
    ring_header_t sent;
    ring_header_t expected;
    ring_word_t data;
    sent = frame.request[0];
    expected = sent;
    expected.hop = 0;
    expected.reply = 1'b1;
    if (frame.reply.size() != frame.request.size() || frame.reply[0] !== expected) begin
      report_error($sformatf("ring: frame 0x%04h of %0d words came back with header 0x%04h, expected 0x%04h",
                             frame.request[0], frame.request.size(), frame.reply[0], expected));
      return;
    end
    data = sent.write ? frame.request[1] : value[15:0];
    if (frame.request.size() == 2 && frame.reply[1] !== data)
      report_error($sformatf("ring: frame 0x%04h of two words came back with data 0x%04h, expected 0x%04h",
                             frame.request[0], frame.reply[1], data));
  endfunction

  function automatic bit inputs_full();
    for (int d = 0; d < DIRECTIONS; d++)
      if (model.inputs[d].credits != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Ring: every register, the error cases and frame lengths
  task automatic test_ring();
    ring_frame frame;
    logic [31:0] value;
    logic [7:0] top_unknown [$];
    logic [7:0] port_unknown [$];
    logic [7:0] top_read_only [$];
    logic [7:0] port_read_only [$];
    int limits [4];
    int waited;

    start_up();

    // Reset values of all five nodes
    read_registers(1'b0);

    // Every writable register, read back after the write has settled
    write_scratch();
    ring_write(0, ADDRESS_ROUTE_MODE, 32'hFFFF_FFFE);
    ring_write(0, ADDRESS_NODE_POSITION, 32'hFFFF_FFFF);
    ring_read(0, ADDRESS_NODE_POSITION, value);
    limits = '{8'h55, 8'h2A, 8'h7F, 8'h01};
    for (int n = 1; n < NODES; n++)
      ring_write(n, ADDRESS_CREDIT_LIMIT, 32'hFFFF_FF80 | limits[n-1]);
    wait_ring(20);
    read_registers(1'b0);

    // Every bit of every field
    for (int round = 0; round < 6; round++)
      write_patterns(round);
    ring_write(0, ADDRESS_ROUTE_MODE, 32'hFFFF_FFFF);
    ring_write(0, ADDRESS_NODE_POSITION, 32'h1234_5635);
    for (int n = 1; n < NODES; n++)
      ring_write(n, ADDRESS_CREDIT_LIMIT, 32'hABCD_0040);
    wait_ring(20);
    read_registers(1'b0);

    // Unknown addresses and writes to read-only registers come back with the error flag
    top_unknown = '{8'h04, 8'h0F, 8'h1C, 8'h1F, 8'h20, 8'h81, 8'hFF};
    port_unknown = '{8'h03, 8'h04, 8'h0F, 8'h13, 8'h1B, 8'hFF};
    top_read_only = '{8'h00};
    for (int a = 8'h10; a <= 8'h1B; a++)
      top_read_only.push_back(8'(a));
    port_read_only = '{8'h00, 8'h10, 8'h11, 8'h12};
    foreach (top_unknown[i]) begin
      ring_read(0, top_unknown[i], value);
      ring_write(0, top_unknown[i], random.word());
    end
    for (int n = 1; n < NODES; n++) begin
      foreach (port_unknown[i]) begin
        ring_read(n, port_unknown[i], value);
        ring_write(n, port_unknown[i], random.word());
      end
      foreach (port_read_only[i])
        ring_write(n, port_read_only[i], random.word());
    end
    foreach (top_read_only[i])
      ring_write(0, top_read_only[i], random.word());

    // Reserved bits set
    for (int reserved = 1; reserved < 4; reserved++) begin
      ring_frame_words('{header_word(random.below(NODES), 1'b0, ADDRESS_SCRATCH, reserved), 16'h1234, 16'h5678}, frame);
      ring_frame_words('{header_word(random.below(NODES), 1'b1, ADDRESS_SCRATCH, reserved), 16'(random.word()), 16'(random.word())}, frame);
      ring_frame_words('{header_word(0, 1'b1, ADDRESS_NODE_POSITION, reserved), 16'h00AA, 16'h0000}, frame);
    end

    // Hop counts above 4 pass every node
    for (int hop = 5; hop < 8; hop++) begin
      ring_frame_words('{header_word(hop, 1'b1, ADDRESS_SCRATCH), 16'(random.word()), 16'(random.word())}, frame);
      ring_frame_words('{header_word(hop, 1'b0, ADDRESS_NODE_ID), 16'h0BAD, 16'hF00D}, frame);
    end

    // Frames that already carry the reply flag
    ring_frame_words('{header_word(0, 1'b1, ADDRESS_SCRATCH, 0, 1'b1), 16'(random.word()), 16'(random.word())}, frame);
    ring_frame_words('{header_word(2, 1'b0, ADDRESS_SCRATCH, 0, 1'b1), 16'h0123, 16'h4567}, frame);
    read_scratch();

    // Short frames get their node's reply and make no write, and long ones are
    // served with their extra words passed
    ring_frame_words('{header_word(2, 1'b1, ADDRESS_SCRATCH)}, frame);
    expect_short_reply(frame, 0);
    read_scratch();
    ring_frame_words('{header_word(2, 1'b1, ADDRESS_SCRATCH), 16'(random.word())}, frame);
    expect_short_reply(frame, 0);
    read_scratch();
    ring_frame_words('{header_word(4, 1'b0, ADDRESS_NODE_ID), 16'(random.word())}, frame);
    expect_short_reply(frame, PORT_NODE_ID);
    ring_frame_words('{header_word(3, 1'b1, ADDRESS_SCRATCH), 16'(random.word()), 16'(random.word()), 16'(random.word())}, frame);
    read_scratch();
    ring_frame_words('{header_word(1, 1'b0, ADDRESS_SCRATCH), 16'(random.word()), 16'(random.word()), 16'(random.word()),
                       16'(random.word()), 16'(random.word())}, frame);
    ring_frame_words('{header_word(0, 1'b1, ADDRESS_NODE_POSITION), 16'h0035, 16'h0000, 16'h00CA}, frame);
    wait_ring(20);
    read_registers(1'b0);

    // Counters under traffic, then at rest
    set_position(5, 3);
    sinks_delay(1, 4);
    all_traffic(60, 5);
    wait_cycles(300);
    read_registers(1'b1);
    wait_cycles(300);
    read_registers(1'b1);
    quiesce("ring");
    check_counters();

    // Every output stalled until each input is full, then a different number of
    // cells beyond the credits on each input
    for (int d = 0; d < DIRECTIONS; d++) begin
      model.stall_episode_begin(d);
      sinks[d].hold = 1'b1;
    end
    all_traffic(100, 0);
    waited = 0;
    while (!inputs_full() && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    expect_true(inputs_full(), "ring: the inputs did not fill behind the stalled outputs");
    wait_cycles(20);
    for (int d = 0; d < DIRECTIONS; d++)
      sources[d].overflow_cells = d + 1;
    wait_cycles(20);
    quiesce("ring stall");
    for (int d = 0; d < DIRECTIONS; d++)
      model.stall_episode_end(d, $realtime);

    // Excess credits, a different share on each output
    sinks_delay(1, 2);
    for (int d = 0; d < DIRECTIONS; d++)
      sinks[d].excess_percent = 10 + 10 * d;
    all_traffic(30, 0);
    wait_cycles(400);
    quiesce("ring excess");
    check_counters();
  endtask

  // Core reset alone, in mid-traffic with the ring running
  task automatic test_reset_core();
    ring_frame frame;
    ring_frame refused [$];
    ring_frame early [$];
    ring_header_t header;
    longint release_edge;
    logic [7:0] setting;
    logic [7:0] counter;
    longint release_cycle;
    logic [31:0] value;

    start_up();
    set_position(5, 3);
    write_scratch();
    ring_write(0, ADDRESS_ROUTE_MODE, 0);
    ring_write(1, ADDRESS_CREDIT_LIMIT, 40);
    ring_write(2, ADDRESS_CREDIT_LIMIT, 50);
    wait_ring(20);
    read_registers(1'b0);

    sinks_delay(1, 6);
    all_traffic(80, 5);
    start_activity();
    link_noise_after_reset = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(random.between(400, 700));

      // Minimum length, then a cell on every input at edge 3
      assert_core_reset();
      for (int s = 0; s < DIRECTIONS; s++)
        send_script(s, (s + 1 + random.below(3)) % DIRECTIONS, HEADER_ANY, 1, -1);
      #(RESET_NS);
      release_core_reset();
      release_cycle = core_cycle;
      wait_cycles(4);
      for (int s = 0; s < DIRECTIONS; s++)
        expect_true(sources[s].first_send_edge == release_cycle + 3,
                    $sformatf("reset_core: %s partner sent its first cell at edge %0d after the release, not 3",
                              direction_name(s), sources[s].first_send_edge - release_cycle));
      wait_cycles(300);
    end

    // A long core reset: clk-domain frames refused, ring-domain frames served
    link_noise_after_reset = 1'b0;
    stop_activity();
    assert_core_reset();
    #(60);
    frame = send_access(0, 1'b0, ADDRESS_ROUTE_MODE, 0);
    ring_wait(frame);
    expect_true(frame.error_flag(), "reset_core: ROUTE_MODE read during the core reset was served");
    frame = send_access(1, 1'b1, ADDRESS_CREDIT_LIMIT, 10);
    ring_wait(frame);
    expect_true(frame.error_flag(), "reset_core: CREDIT_LIMIT write during the core reset was served");
    read_scratch();

    // Every node refuses its clk-domain registers, read or written
    for (int n = 0; n < NODES; n++) begin
      setting = (n == 0) ? ADDRESS_NODE_POSITION : ADDRESS_CREDIT_LIMIT;
      counter = (n == 0) ? 8'(ADDRESS_RX_CELLS + random.below(12)) : 8'(ADDRESS_TX_CELLS + random.below(3));
      refused.push_back(send_access(n, 1'b0, setting, random.word()));
      refused.push_back(send_access(n, 1'b0, counter, random.word()));
      refused.push_back(send_access(n, 1'b1, setting, 32'h25));
    end
    foreach (refused[i]) begin
      ring_wait(refused[i]);
      header = refused[i].request[0];
      expect_true(refused[i].error_flag(), $sformatf("reset_core: %s %s during the core reset was served",
                                                     access_name(header.write, 1'b0),
                                                     register_name(header.hop, header.address)));
    end
    #(100);
    release_core_reset();

    // The first counter copy is complete for a header sampled at the sixth ring edge
    release_edge = ring_edges;
    repeat (5)
      @(posedge ring_clk);
    for (int n = 0; n < NODES; n++) begin
      setting = (n == 0) ? ADDRESS_ROUTE_MODE : ADDRESS_CREDIT_LIMIT;
      counter = (n == 0) ? 8'(ADDRESS_RX_CELLS + random.below(12)) : 8'(ADDRESS_TX_CELLS + random.below(3));
      early.push_back(send_access(n, 1'b0, setting, random.word()));
      early.push_back(send_access(n, 1'b0, counter, random.word()));
    end
    foreach (early[i]) begin
      ring_wait(early[i]);
      header = early[i].request[0];
      expect_true(!early[i].error_flag(), $sformatf("reset_core: read %s at ring edge %0d after the core reset was refused",
                                                    register_name(header.hop, header.address), early[i].header_edge - release_edge));
    end
    wait_ring(CORE_READY_PERIODS + 2);
    read_registers(1'b0);

    // Normal work again
    reposition(5, 3);
    start_activity();
    wait_cycles(500);
    stop_activity();
    quiesce("reset_core");
    check_counters();
    ring_read(0, ADDRESS_ROUTE_MODE, value);
  endtask

  // Ring reset alone, in mid-traffic with frames in flight
  task automatic test_reset_ring();
    ring_frame frame;
    longint earlier_count;

    start_up();
    set_position(5, 3);
    write_scratch();
    ring_write(0, ADDRESS_ROUTE_MODE, 0);
    ring_write(1, ADDRESS_CREDIT_LIMIT, 48);
    wait_ring(20);
    read_registers(1'b0);

    sinks_delay(1, 4);
    sinks[EAST].delay_min = 20;
    sinks[EAST].delay_max = 30;
    all_traffic(80, 5);
    start_activity();
    for (int round = 0; round < 3; round++) begin
      wait_cycles(random.between(300, 600));
      ring_noise_after_reset = random.chance(50);
      earlier_count = total_received();
      @(negedge ring_clk);
      #((0.05 + 0.9 * random.below(1000) / 1000.0) * ring_period);
      assert_ring_reset();
      frame = send_access(random.below(NODES), 1'b0, ADDRESS_SCRATCH, random.word());
      #(RESET_NS);
      release_ring_reset();
      expect_true(total_received() - earlier_count > 20, "reset_ring: cells stopped during the ring reset");
      ring_wait(frame);
      expect_true(!frame.lost && frame.header_edge == 4,
                  $sformatf("reset_ring: first frame at ring edge %0d, lost %b", frame.header_edge, frame.lost));
      ring_noise_after_reset = 1'b0;
      read_registers(1'b0);
    end
    stop_activity();
    quiesce("reset_ring");
    check_counters();
  endtask

  // Both resets at once, at the minimum length, from random activity
  task automatic test_reset_both();
    ring_frame frame;
    realtime start;
    longint release_cycle;

    start_up();
    set_position(5, 3);
    link_noise_after_reset = 1'b1;
    for (int round = 0; round < 3; round++) begin
      sinks_delay(1, random.between(2, 12));
      all_traffic(random.between(50, 100), 5);
      write_scratch();
      start_activity();
      wait_cycles(random.between(200, 700));

      // Same instant for both, clear of every clock edge at both ends
      @(negedge clk);
      #((0.05 + 0.4 * random.below(1000) / 1000.0) * clk_period);
      start = $realtime;
      while (near_edge(start, ring_edge_time, ring_period) || near_edge(start + RESET_NS, ring_edge_time, ring_period))
        start = start + 0.5 * clk_period;
      #(start - $realtime);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #0.01;
      for (int s = 0; s < DIRECTIONS; s++)
        send_script(s, (s + 1 + random.below(3)) % DIRECTIONS, HEADER_ANY, 1, -1);
      frame = send_access(random.below(NODES), 1'b0, ADDRESS_SCRATCH, random.word());
      #(RESET_NS - 0.01);
      quiet_links();
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      release_cycle = core_cycle;

      wait_cycles(4);
      for (int s = 0; s < DIRECTIONS; s++)
        expect_true(sources[s].first_send_edge == release_cycle + 3,
                    $sformatf("reset_both: %s partner sent its first cell at edge %0d after the release, not 3",
                              direction_name(s), sources[s].first_send_edge - release_cycle));
      ring_wait(frame);
      expect_true(!frame.lost && frame.header_edge == 4,
                  $sformatf("reset_both: first frame at ring edge %0d, lost %b", frame.header_edge, frame.lost));
      wait_ring(CORE_READY_PERIODS + 2);
      stop_activity();
      read_registers(1'b0);
      reposition(5, 3);
      wait_cycles(300);
      quiesce("reset_both");
      check_counters();
    end
  endtask

  // Each reset in each ring cycle of a configuration transfer and of a counter copy
  task automatic test_reset_transfer();
    ring_frame frame;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] values [2][2];
    int nodes [2];
    logic [7:0] addresses [2];
    realtime target;
    real phase;
    int offset;
    int iteration;

    nodes[0] = 0;
    nodes[1] = node_of_port(NORTH);
    addresses = '{ADDRESS_NODE_POSITION, ADDRESS_CREDIT_LIMIT};
    values = '{'{32'h35, 32'hCA}, '{32'h25, 32'h5A}};
    start_up();
    set_position(5, 3);
    ring_write(nodes[1], addresses[1], values[1][0]);
    wait_ring(20);
    sinks_delay(1, 4);
    sinks[NORTH].delay_min = 60;
    sinks[NORTH].delay_max = 70;
    iteration = 0;

    for (int core = 0; core < 2; core++) begin
      for (int r = 0; r < 2; r++) begin
        reset_value = (r == 0) ? 0 : CREDIT_LIMIT_RESET;
        // Offset -2 comes twice, first early in its ring cycle. A core reset there
        // still lets a partition node take the header, and that node's clk side
        // leaves reset while the write's request could be up.
        for (int placement = -3; placement <= 9; placement++) begin
          offset = (placement < -2) ? -2 : placement;
          ring_read(nodes[r], addresses[r], old_value);
          new_value = (old_value == values[r][0]) ? values[r][1] : values[r][0];
          frame = send_access(nodes[r], 1'b1, addresses[r], new_value);
          while (frame.header_time < 0)
            @(negedge ring_clk);

          // Offset in ring cycles from the third word
          phase = (placement < -2) ? 0.1 + 0.2 * random.below(1000) / 1000.0 : 0.2 + 0.6 * random.below(1000) / 1000.0;
          target = frame.header_time + (2 + offset + phase) * ring_period;
          if (target < $realtime + 0.05)
            target = $realtime + 0.05;
          target = clear_of_clk(target);
          #(target - $realtime);
          if (core == 1) begin
            rst_n = 1'b0;
            #(RESET_NS);
            release_core_reset();
          end else begin
            assert_ring_reset();
            #(RESET_NS);
            release_ring_reset();
          end
          ring_wait(frame);
          wait_ring((core == 1) ? CORE_READY_PERIODS + 2 : 22);
          ring_read(nodes[r], addresses[r], value);
          if (core == 1)
            expect_true(value == reset_value, $sformatf("reset_transfer: %s after a core reset at offset %0d is 0x%0h, expected 0x%0h",
                                                        register_name(nodes[r], addresses[r]), offset, value, reset_value));
          else
            expect_true(value == old_value || value == new_value,
                        $sformatf("reset_transfer: %s after a ring reset at offset %0d is 0x%0h, expected 0x%0h or 0x%0h",
                                  register_name(nodes[r], addresses[r]), offset, value, old_value, new_value));
          model.resolve(nodes[r], addresses[r], value, $realtime);

          // The routing or the limit in the clk domain must agree with what was read
          if (iteration % 3 == 0) begin
            all_traffic(60, 5);
            wait_cycles(150);
            quiesce("reset_transfer");
          end
          iteration++;
        end
        if (core == 1) begin
          set_position(5, 3);
          ring_write(nodes[1], addresses[1], values[1][0]);
          wait_ring(20);
        end
      end
    end

    // Counter copies: the reset swept over twelve ring cycles while counters run
    set_position(5, 3);
    all_traffic(70, 5);
    for (int core = 0; core < 2; core++) begin
      for (int offset = 0; offset < 12; offset++) begin
        @(negedge ring_clk);
        #((offset + 0.2 + 0.6 * random.below(1000) / 1000.0) * ring_period);
        if (core == 1) begin
          rst_n = 1'b0;
          #(RESET_NS);
          release_core_reset();
          wait_ring(CORE_READY_PERIODS + 2);
        end else begin
          assert_ring_reset();
          #(RESET_NS);
          release_ring_reset();
        end
        for (int a = 0; a < 4; a++) begin
          frame = send_access(0, 1'b0, 8'(ADDRESS_RX_CELLS + a), 0);
          ring_wait(frame);
        end
        frame = send_access(node_of_port(NORTH), 1'b0, ADDRESS_TX_CELLS, 0);
        ring_wait(frame);
        if (core == 1)
          reposition(5, 3);
      end
    end
    quiesce("reset_transfer");
    check_counters();
  endtask

  // A ring reset in each word position of a frame
  task automatic test_ring_frame_reset();
    ring_frame frame;
    ring_frame first;
    logic [31:0] value;
    logic [31:0] old_value;
    realtime target;
    int node;
    logic [7:0] address;
    bit write;

    start_up();
    set_position(5, 3);
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < 10; position++) begin
        case (kind)
          0: begin node = 4; address = ADDRESS_SCRATCH; write = 1'b1; end
          1: begin node = node_of_port(NORTH); address = ADDRESS_CREDIT_LIMIT; write = 1'b1; end
          default: begin node = 1; address = ADDRESS_TX_CELLS; write = 1'b0; end
        endcase
        if (kind == 1)
          ring_read(node, address, old_value);
        frame = send_access(node, write, address, (kind == 1) ? 32'(random.between(1, 127)) : random.word());
        while (frame.header_time < 0)
          @(negedge ring_clk);

        // Word 0 to 2 at ring_in, the idle after it, then the frame inside the ring
        target = frame.header_time + (position - 0.5 + 0.4 * (random.below(1000) / 1000.0 - 0.5)) * ring_period;
        if (target < $realtime + 0.05)
          target = $realtime + 0.05;
        target = clear_of_clk(target);
        #(target - $realtime);
        assert_ring_reset();
        ring_noise_after_reset = position % 2;
        first = send_access(random.below(NODES), 1'b0, ADDRESS_SCRATCH, random.word());
        #(RESET_NS);
        release_ring_reset();
        ring_wait(frame);
        ring_wait(first);
        expect_true(!first.lost && first.header_edge == 4,
                    $sformatf("ring_frame_reset: first frame at ring edge %0d, lost %b", first.header_edge, first.lost));
        ring_noise_after_reset = 1'b0;

        // Correct accesses afterwards
        ring_write(random.below(NODES), ADDRESS_SCRATCH, random.word());
        read_scratch();
        if (kind == 1) begin
          wait_ring(20);
          ring_read(node, address, value);
          expect_true(value == old_value || value == (frame.request[1] & 16'h7F),
                      $sformatf("ring_frame_reset: CREDIT_LIMIT 0x%0h after a reset at word %0d, expected 0x%0h or 0x%0h",
                                value, position, old_value, frame.request[1] & 16'h7F));
          model.resolve(node, address, value, $realtime);
        end
      end
    end
    read_registers(1'b0);
  endtask

  initial begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_cell[d] = '0;
      in_valid[d] = 1'b0;
      out_credit[d] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;

    // ring_clk within 0.2% of 10 ns, at a phase that never lines up with clk
    ring_period = 10.0 + 0.0013 * (seed % 13);
    ring_phase = 2.3 + 0.617 * (seed % 11);

    model = new(ring_period, clk_period);
    random = new(longint'(seed));
    for (int d = 0; d < DIRECTIONS; d++) begin
      sources[d] = new(d, model, random);
      sinks[d] = new(d, model, random);
    end
    model.core_reset_asserted(0);
    model.ring_reset_asserted(0);
    started = 1'b1;
    $display("routing_unit_tb: test %s, seed %0d, clk %0.3f ns, ring_clk %0.4f ns", test_name, seed, clk_period, ring_period);

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2) ring_clk = ~ring_clk;
      end
      begin
        #(150000.0);
        report_error("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hotspot": test_hotspot();
      "adaptive": test_adaptive();
      "credit": test_credit();
      "invalid": test_invalid();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "ring_frame_reset": test_ring_frame_reset();
      default: report_error({"unknown test ", test_name});
    endcase

    model.cells.settle_discards();
    if (model.cells.pending_total() != 0)
      model.cells.report_lost("end of run");
    $display("routing_unit_tb: %0d cells delivered, %0d core and %0d ring resets, at %0.1f ns",
             model.cells.latency_count, core_resets, ring_resets, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
