module trk_tb;
  import trk_model_pkg::*;

  localparam int LAST_SPACING = 516;
  localparam int LATENCY_LIMIT = 560;
  localparam int NO_PEAK_LATENCY = 543;
  localparam int SWEEP_CYCLES = 512;
  localparam int QUIET_CYCLES = 1100;
  localparam int RING_IDLE_EDGES = 16;
  localparam int ERROR_LIMIT = 20;

  localparam bit [1:0] OP_NOP = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ = 2'b10;
  localparam bit [1:0] STATUS_BUSY = 2'b11;

  localparam bit [2:0] SPACE_LOW = 3'd0;
  localparam bit [2:0] SPACE_HIGH = 3'd1;
  localparam bit [2:0] SPACE_REGISTERS = 3'd2;

  localparam bit [10:0] REG_CONTROL = 11'd0;
  localparam bit [10:0] REG_THRESHOLD = 11'd1;
  localparam bit [10:0] REG_CURVATURE_SLOPE = 11'd2;
  localparam bit [10:0] REG_PROJECTION_SLOPE = 11'd3;
  localparam bit [10:0] REG_STATUS = 11'd4;
  localparam bit [10:0] REG_SECTOR_MASK = 11'd5;
  localparam bit [10:0] REG_MASKED_HITS = 11'd6;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic hit_valid = 1'b0;
  logic [23:0] hit_data = '0;
  logic hit_ready;
  logic cand_valid;
  logic [31:0] cand_data;
  logic cand_ready = 1'b1;
  logic ring_in = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  trk_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .ring_in(ring_in),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 12.5;
  real ring_period = 50.0;
  real ring_phase = 0.0;
  real ring_stretch = 0.0;
  int columns = MAX_COLUMNS;
  real watchdog_us = 1500.0;
  realtime watchdog_start = 0.0;
  int errors = 0;
  bit trace = 1'b0;
  longint cycle = 0;

  trk_model model;
  bit [31:0] table_file_low[512];
  bit [31:0] table_file_high[512];

  // xorshift generator, the same sequence in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $time, text);
    if (errors >= ERROR_LIMIT) $fatal(1, "BENCH FAIL %s: stopped after %0d errors", test_name, errors);
  endfunction

  // clocks, started once the run's settings are read
  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0) core_clk = 1'b1;
        #(core_period / 2.0) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0 + ring_stretch) ring_clk = 1'b1;
          ring_stretch = 0.0;
          #(ring_period / 2.0) ring_clk = 1'b0;
        end
      end
      // restarted by each test
      begin
        realtime deadline;
        do begin
          deadline = watchdog_start + watchdog_us * 1000.0;
          #(deadline - $realtime);
        end while (watchdog_start + watchdog_us * 1000.0 > $realtime);
        $fatal(1, "BENCH FAIL %s: watchdog, a test did not end within %0.0f us", test_name, watchdog_us);
      end
    join_none
  endtask

  // core side: hit driver, candidate sink and scoreboard

  bit [23:0] hit_queue[$];
  bit hit_pause = 1'b0;
  bit hit_taken = 1'b0;
  bit hit_stop_after_last = 1'b0;
  int hit_gap_max = 0;
  int hit_gap_left = 0;
  longint hit_presented_cycle = 0;

  int ready_mode = 0;
  int ready_low_percent = 0;
  int ready_burst_left = 0;

  longint transfers = 0;
  longint first_transfer_cycle = -1;
  longint last_transfer_cycle = -1;
  longint event_count = 0;
  bit [23:0] event_hits[$];
  bit [23:0] event_kept[$];
  longint masked_transfers = 0;

  // The bench works out the core edge of each write to sector_mask and masked_hits from the ring
  // edge of its update, as for the acknowledge, because a hit judged or counted in between would
  // otherwise fall on the wrong side of the write.
  longint core_write_cycle[$];
  bit [10:0] core_write_address[$];
  bit [31:0] core_write_data[$];
  longint count_capture_cycle = -1;
  bit count_pending = 1'b0;
  int clears_with_count = 0;
  bit count_preset_given = 1'b0;
  bit [31:0] count_preset = '0;

  bit [31:0] expected_words[$];
  longint expected_last_cycle[$];
  int expected_sizes[$];
  int words_left = 0;
  longint word_event_cycle = 0;
  longint received_words = 0;
  longint found_words = 0;
  int latency_worst = 0;
  int latency_checked = 0;

  longint previous_last_cycle = -1;
  longint stall_cycle = -100000;
  longint reset_release_cycle = 0;
  longint sweep_done_cycle = SWEEP_CYCLES;
  longint ready_cycle = -100;
  bit held = 1'b0;
  bit [31:0] held_word;

  bit enable_shadow = 1'b0;
  longint enable_grace_cycle = -1;
  longint enable_change_cycle = 0;
  bit in_core_reset = 1'b1;
  bit release_on_edge = 1'b0;
  bit phase_reported = 1'b0;

  // time of the first rising edge of core_clk after t
  function automatic realtime core_edge_after(realtime t);
    return ($floor(t / core_period - 0.5) + 1.5) * core_period;
  endfunction

  // hit source: a word stays presented until it is taken
  always @(negedge core_clk) begin
    if (hit_taken) begin
      hit_taken = 1'b0;
      if (hit_queue[0][0] && hit_stop_after_last) hit_pause = 1'b1;
      void'(hit_queue.pop_front());
      hit_valid = 1'b0;
      hit_gap_left = hit_gap_max > 0 ? random_range(0, hit_gap_max) : 0;
    end
    if (!hit_valid) begin
      if (hit_gap_left > 0) begin
        hit_gap_left--;
      end else if (!hit_pause && hit_queue.size() > 0) begin
        hit_valid = 1'b1;
        hit_data = hit_queue[0];
        hit_presented_cycle = cycle;
      end
    end
    if (!hit_valid) hit_data = 24'(random_word());

    // candidate sink
    case (ready_mode)
      0: cand_ready = 1'b1;
      1: cand_ready = random_range(1, 100) > ready_low_percent;
      3: cand_ready = 1'b0;
      default: begin
        if (ready_burst_left > 0) begin
          ready_burst_left--;
        end else begin
          cand_ready = !cand_ready;
          ready_burst_left = cand_ready ? random_range(50, 1500) : random_range(200, 2500);
        end
      end
    endcase
  end

  // events whose words differ from those of the same hits without the mask
  bit compare_unmasked = 1'b0;
  int unmasked_differ = 0;
  int unmasked_compared = 0;

  function automatic void expect_event(bit [23:0] hits[$], bit [23:0] kept[$], longint last_cycle);
    bit [31:0] words[$];
    bit [10:0] tag;
    tag = hit_tag(hits[hits.size()-1]);
    model.run_kept(kept, tag, words);
    if (trace) begin
      peak_t peaks[$];
      model.clear();
      foreach (kept[i]) model.add_hit(kept[i]);
      model.find_peaks(peaks);
      model.clear();
      $write("event of %0d hits, %0d masked: %0d peaks at", hits.size(), hits.size() - kept.size(), peaks.size());
      foreach (peaks[i]) $write(" %0d/%0d", peaks[i].cell_index, peaks[i].column);
      $display("");
    end
    if (compare_unmasked) begin
      bit [31:0] unmasked[$];
      bit same;
      model.run_event(hits, unmasked);
      same = unmasked.size() == words.size();
      foreach (words[i]) if (same && words[i] != unmasked[i]) same = 1'b0;
      unmasked_compared++;
      if (!same) unmasked_differ++;
    end
    foreach (words[i]) expected_words.push_back(words[i]);
    expected_sizes.push_back(words.size());
    expected_last_cycle.push_back(last_cycle);
  endfunction

  function automatic void check_last_spacing();
    longint spacing;
    if (previous_last_cycle < 0) return;
    spacing = cycle - previous_last_cycle;
    if (spacing < LAST_SPACING)
      fail($sformatf("last transfers %0d cycles apart, the release rule needs at least %0d", spacing,
                     LAST_SPACING));

    // with no stall and the word waiting, the release rule takes it at the first allowed edge
    if (spacing > LAST_SPACING && hit_presented_cycle < previous_last_cycle + LAST_SPACING - 4
        && stall_cycle < previous_last_cycle - QUIET_CYCLES && enable_change_cycle < previous_last_cycle)
      fail($sformatf("last word waited from cycle %0d and was taken %0d cycles after the previous last, expected %0d",
                     hit_presented_cycle, spacing, LAST_SPACING));
  endfunction

  // the phase counter leaves 0 at the fourth edge after the release, so transfers, which end phase 3,
  // fall on edges 7, 11, 15 and so on
  function automatic void check_transfer_phase();
    longint edge_index;
    edge_index = cycle - reset_release_cycle;
    if (release_on_edge || phase_reported || edge_index % 4 == 3) return;
    phase_reported = 1'b1;
    fail($sformatf("hit transferred at edge %0d after core_rst_n rose, expected edges 7, 11, 15 and so on",
                   edge_index));
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    core_register_edge();

    // hit stream
    if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
      if (!core_rst_n) fail("hit transferred while core_rst_n is low");
      check_transfer_phase();
      hit_taken = 1'b1;
      transfers++;
      if (first_transfer_cycle < 0) first_transfer_cycle = cycle;
      last_transfer_cycle = cycle;
      event_hits.push_back(hit_data);
      if (model.take_hit(hit_data)) begin
        masked_transfers++;
        count_pending = 1'b1;
      end else begin
        event_kept.push_back(hit_data);
      end
      if (hit_data[0]) begin
        check_last_spacing();
        expect_event(event_hits, event_kept, cycle);
        event_hits.delete();
        event_kept.delete();
        previous_last_cycle = cycle;
        event_count++;
      end
    end

    // hit_ready rules
    if (hit_ready === 1'b1) begin
      if (!core_rst_n) fail("hit_ready high while core_rst_n is low");
      if (cycle <= sweep_done_cycle)
        fail($sformatf("hit_ready high %0d cycles after the core reset, before the %0d-cycle sweep is done",
                       cycle - reset_release_cycle, SWEEP_CYCLES));
      if (!enable_shadow && cycle > enable_grace_cycle) fail("hit_ready high while enable is 0");
      if (cycle - ready_cycle < 4)
        fail($sformatf("hit_ready high again after %0d cycles, at most once in four", cycle - ready_cycle));
      ready_cycle = cycle;
    end
    if (core_rst_n && !in_core_reset && ($isunknown(hit_ready) || $isunknown(cand_valid)))
      fail("hit_ready or cand_valid unknown out of reset");

    // candidate stream
    if (cand_valid === 1'b1 && !core_rst_n) fail("cand_valid high while core_rst_n is low");
    if (cand_valid === 1'b1) begin
      if (held && cand_data !== held_word)
        fail($sformatf("cand_data changed from %h to %h while cand_ready was low", held_word, cand_data));
      if (cand_ready) begin
        take_word();
        held = 1'b0;
      end else begin
        held = 1'b1;
        held_word = cand_data;
        stall_cycle = cycle;
      end
    end else if (held && core_rst_n) begin
      fail("cand_valid fell before the word was taken");
      held = 1'b0;
    end
  end

  function automatic void take_word();
    bit [31:0] expected;
    received_words++;
    if (expected_words.size() == 0) begin
      fail($sformatf("candidate %h (%s) with no event pending", cand_data, candidate_text(cand_data)));
      return;
    end
    if (words_left == 0) begin
      int latency;
      words_left = expected_sizes.pop_front();
      word_event_cycle = expected_last_cycle.pop_front();
      latency = int'(cycle - 1 - word_event_cycle);
      if (trace) $display("latency %0d for the event whose last hit was taken at cycle %0d", latency, word_event_cycle);
      if (stall_cycle < word_event_cycle - QUIET_CYCLES) begin
        latency_checked++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles from the last hit at cycle %0d, limit %0d", latency, word_event_cycle,
                         LATENCY_LIMIT));
        // the found = 0 word is decided only once row 0 has been seen again at the end of the scan
        if (!expected_words[0][19] && latency != NO_PEAK_LATENCY)
          fail($sformatf("found = 0 word after %0d cycles from the last hit at cycle %0d, not %0d", latency,
                         word_event_cycle, NO_PEAK_LATENCY));
      end
    end
    expected = expected_words.pop_front();
    words_left--;
    if (cand_data[19]) found_words++;
    if (cand_data !== expected)
      fail($sformatf("candidate %s, expected %s", candidate_text(cand_data), candidate_text(expected)));
  endfunction

  // ring side: one node, modelled bit for bit

  longint ring_edge = 0;
  int ring_live = 0;
  longint ring_update_edge = -1000;
  bit [47:0] ring_segment = '0;
  bit [47:0] ring_pending = '0;
  bit [31:0] ring_pending_word;
  bit ring_pending_known = 1'b1;
  bit [47:0] ring_expect = '0;
  bit [47:0] ring_expect_mask = '0;
  bit [47:0] ring_seen = '0;
  int ring_seen_bits = 48;
  bit ring_next_busy = 1'b0;
  longint ring_updates = 0;

  // a command that a core reset cut off answers 00, or as usual if its acknowledge reached the ring first;
  // one taken during the reset, or cut before the core could see it, answers 00
  localparam int CUT_NONE = 0;
  localparam int CUT_EITHER = 1;
  localparam int CUT_IDLE = 2;

  int ring_pending_cut = CUT_NONE;
  longint ring_pending_edge = -1000;
  bit [47:0] ring_answered = '0;
  bit ring_expect_either = 1'b0;
  bit ring_answer_cut = 1'b0;
  bit [1:0] ring_cut_status = 2'b00;
  bit [31:0] ring_read_words[bit [13:0]];

  // sector mask and masked-hit count at the core edges that change them

  // core edge that loads a register written by an update at this ring edge: two edges through
  // the request synchronizer, one into the load state and the next edge that ends an even phase
  function automatic longint core_load_edge(realtime update_time);
    longint load_edge;
    load_edge = longint'($floor(update_time / core_period + 0.5)) + 4;
    if ((load_edge - reset_release_cycle) % 2 != 0) load_edge++;
    return load_edge;
  endfunction

  function automatic void core_register_edge();
    bit clear;
    clear = 1'b0;

    // a read of the count takes the value that stands before the edge that ends its capture
    if (cycle == count_capture_cycle) ring_pending_word = model.masked_hits;
    while (core_write_cycle.size() > 0 && core_write_cycle[0] <= cycle) begin
      if (core_write_address[0] == REG_SECTOR_MASK) model.set_sector_mask(core_write_data[0]);
      else clear = 1'b1;
      void'(core_write_cycle.pop_front());
      void'(core_write_address.pop_front());
      void'(core_write_data.pop_front());
    end
    if (clear) begin
      if (count_pending) clears_with_count++;
      if (count_preset_given) model.masked_hits = count_preset;
      else model.clear_masked_hits(count_pending);
    end else if (count_pending) begin
      model.count_masked_hit();
    end
    count_pending = 1'b0;
  endfunction

  // entries that the bench knows the value of
  bit known_low[512];
  bit known_high[512];

  function automatic bit [47:0] make_segment(bit [1:0] op, bit [2:0] space, bit [10:0] address, bit [31:0] data);
    return {op, space, address, data};
  endfunction

  function automatic string segment_text(bit [47:0] segment);
    return $sformatf("op %b space %0d address %0d data %h", segment[47:46], segment[45:43], segment[42:32],
                     segment[31:0]);
  endfunction

  // what a read returns now, and whether the bench knows it
  function automatic bit [31:0] register_value(bit [10:0] address, output bit known);
    known = 1'b1;
    case (address)
      REG_CONTROL: return {31'b0, enable_shadow};
      REG_THRESHOLD: return 32'(model.threshold);
      REG_CURVATURE_SLOPE: return {24'b0, 8'(model.curvature_slope)};
      REG_PROJECTION_SLOPE: return {24'b0, 8'(model.projection_slope)};
      REG_STATUS: begin
        bit sweeping;
        sweeping = in_core_reset || cycle < sweep_done_cycle;
        known = in_core_reset || cycle < sweep_done_cycle - 16 || cycle > sweep_done_cycle + 16;
        return {30'b0, enable_shadow, sweeping};
      end
      REG_SECTOR_MASK: return {16'b0, model.sector_mask};
      REG_MASKED_HITS: begin
        count_capture_cycle = core_load_edge($realtime) + 3;
        return model.masked_hits;
      end
      default: return 32'b0;
    endcase
  endfunction

  function automatic bit [31:0] read_value(bit [2:0] space, bit [10:0] address, output bit known);
    known = 1'b1;
    case (space)
      SPACE_LOW: begin
        known = known_low[address[8:0]];
        return model.table_low[address[8:0]];
      end
      SPACE_HIGH: begin
        known = known_high[address[8:0]];
        return model.table_high[address[8:0]];
      end
      SPACE_REGISTERS: return register_value(address, known);
      default: return 32'b0;
    endcase
  endfunction

  // while scan_mode is high the table chip selects are held and no table word changes
  bit tables_held = 1'b0;

  function automatic void apply_write(bit [2:0] space, bit [10:0] address, bit [31:0] data);
    if (tables_held && (space == SPACE_LOW || space == SPACE_HIGH)) return;
    case (space)
      SPACE_LOW: begin
        model.table_low[address[8:0]] = data;
        known_low[address[8:0]] = 1'b1;
      end
      SPACE_HIGH: begin
        model.table_high[address[8:0]] = data;
        known_high[address[8:0]] = 1'b1;
      end
      SPACE_REGISTERS: begin
        case (address)
          REG_CONTROL: begin
            if (enable_shadow && !data[0]) enable_grace_cycle = cycle + 4 * RING_IDLE_EDGES;
            if (enable_shadow != data[0]) enable_change_cycle = cycle;
            enable_shadow = data[0];
          end
          REG_THRESHOLD: model.set_threshold(data);
          REG_CURVATURE_SLOPE: model.set_curvature_slope(data);
          REG_PROJECTION_SLOPE: model.set_projection_slope(data);
          REG_SECTOR_MASK, REG_MASKED_HITS: begin
            core_write_cycle.push_back(core_load_edge($realtime));
            core_write_address.push_back(address);
            core_write_data.push_back(data);
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic bit [47:0] response_of(bit [47:0] command, bit [31:0] word);
    case (command[47:46])
      OP_WRITE: return command;
      OP_READ: return {command[47:32], word};
      default: return '0;
    endcase
  endfunction

  function automatic void check_ring_response(int bits);
    bit [47:0] seen_mask, mask;
    seen_mask = '1;
    if (bits < 48) seen_mask = ~((48'd1 << (48 - bits)) - 48'd1);
    mask = ring_expect_mask & seen_mask;
    if (ring_expect_either && (ring_seen & seen_mask) == 0) return;
    if (((ring_seen ^ ring_expect) & mask) != 0)
      fail($sformatf("ring response %s, expected %s%s (mask %h)", segment_text(ring_seen), segment_text(ring_expect),
                     ring_expect_either ? " or all 0" : "", mask));
  endfunction

  // a cut-off table write answered 01 was done; answered 00 it may or may not be
  function automatic void settle_cut_command();
    bit [8:0] address;
    ring_cut_status = ring_seen[47:46];
    address = ring_answered[40:32];
    if (ring_answered[47:46] != OP_WRITE || ring_cut_status != OP_WRITE) return;
    if (ring_answered[45:43] == SPACE_LOW) known_low[address] = 1'b1;
    if (ring_answered[45:43] == SPACE_HIGH) known_high[address] = 1'b1;
  endfunction

  // the response scrolls out of ring_out, bit 47 first
  always @(negedge ring_clk) begin
    if (ring_seen_bits < 48) begin
      ring_seen[47-ring_seen_bits] = ring_out;
      ring_seen_bits++;
      if (ring_seen_bits == 48) begin
        check_ring_response(48);
        if (ring_answer_cut) settle_cut_command();
        if (ring_seen[47:46] == OP_READ) ring_read_words[ring_seen[45:32]] = ring_seen[31:0];
      end
    end
    if (ring_live < 3 && ring_out !== 1'b0) fail("ring_out not 0 during the ring reset or the two edges after it");
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_live = 0;
      ring_segment = '0;
      ring_pending = '0;
      ring_pending_cut = CUT_NONE;
      ring_seen_bits = 48;
    end else if (ring_live < 2) begin
      ring_live++;
    end else begin
      ring_live = 3;
      if (ring_update) begin
        bit [47:0] loaded;
        if (ring_seen_bits < 48) check_ring_response(ring_seen_bits);
        if (ring_next_busy) begin
          loaded = {STATUS_BUSY, 46'b0};
          ring_expect_mask = '1;
          ring_expect_either = 1'b0;
          ring_answer_cut = 1'b0;
        end else begin
          loaded = response_of(ring_pending, ring_pending_word);
          if (ring_pending_cut == CUT_IDLE) loaded = '0;
          ring_expect_either = ring_pending_cut == CUT_EITHER;
          ring_answer_cut = ring_pending_cut != CUT_NONE;
          ring_expect_mask = '1;
          if (ring_pending[47:46] == OP_READ && !ring_pending_known) ring_expect_mask[31:0] = '0;
          ring_answered = ring_pending;
          take_command(ring_segment);
        end
        ring_next_busy = 1'b0;
        ring_expect = loaded;
        ring_segment = loaded;
        ring_seen_bits = 0;
        ring_update_edge = ring_edge;
        ring_updates++;
      end else begin
        ring_segment = {ring_segment[46:0], ring_in};
      end
    end
  end

  // a command taken during a core reset is not executed
  function automatic void take_command(bit [47:0] command);
    bit [1:0] op;
    op = command[47:46];
    ring_pending = command;
    ring_pending_known = 1'b1;
    ring_pending_cut = CUT_NONE;
    ring_pending_edge = ring_edge;
    if (op != OP_READ && op != OP_WRITE) return;
    if (in_core_reset) begin
      ring_pending_cut = CUT_IDLE;
      return;
    end
    if (op == OP_READ) ring_pending_word = read_value(command[45:43], command[42:32], ring_pending_known);
    if (op == OP_WRITE) apply_write(command[45:43], command[42:32], command[31:0]);
  endfunction

  // a command still in its handshake when the core reset comes is not executed after it
  function automatic void cut_pending_command();
    bit [1:0] op;
    op = ring_pending[47:46];
    if (op != OP_READ && op != OP_WRITE) return;
    if (ring_pending_cut != CUT_NONE || ring_edge - ring_pending_edge >= RING_IDLE_EDGES) return;
    ring_pending_cut = CUT_EITHER;
    if (op == OP_WRITE && ring_pending[45:43] == SPACE_LOW) known_low[ring_pending[40:32]] = 1'b0;
    if (op == OP_WRITE && ring_pending[45:43] == SPACE_HIGH) known_high[ring_pending[40:32]] = 1'b0;
  endfunction

  // ring inputs change on falling edges only; a task that starts elsewhere waits for one first
  realtime ring_step_time = -1.0;

  task automatic ring_step();
    @(negedge ring_clk);
    ring_step_time = $realtime;
  endtask

  // shift a command in (48 edges) while the previous response scrolls out, then pulse ring_update
  task automatic ring_shift(bit [47:0] command);
    if ($realtime != ring_step_time) ring_step();
    for (int i = 47; i >= 0; i--) begin
      ring_in = command[i];
      ring_update = 1'b0;
      ring_step();
    end
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse();
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
  endtask

  task automatic ring_command(bit [1:0] op, bit [2:0] space, bit [10:0] address, bit [31:0] data);
    ring_shift(make_segment(op, space, address, data));
    if (ring_edge - ring_update_edge < RING_IDLE_EDGES)
      fail("bench spaced two ring updates by less than the idle minimum");
    ring_pulse();
  endtask

  task automatic ring_write(bit [2:0] space, bit [10:0] address, bit [31:0] data);
    ring_command(OP_WRITE, space, address, data);
  endtask

  task automatic ring_read(bit [2:0] space, bit [10:0] address);
    ring_command(OP_READ, space, address, 32'b0);
  endtask

  // the response of the last command is loaded by the next update and shifted out after it
  task automatic ring_flush();
    ring_command(OP_NOP, 3'd0, 11'd0, 32'b0);
    ring_shift('0);
  endtask

  // read a word and return it, checked against the bench's value where that is known
  task automatic ring_fetch(bit [2:0] space, bit [10:0] address, output bit [31:0] word);
    ring_read(space, address);
    ring_flush();
    word = ring_seen[31:0];
  endtask

  task automatic ring_idle(int edges);
    repeat (edges) ring_step();
  endtask

  // event planning on the generated sector table, in a class so that the simulator does not inline it
  class event_planner;
    bit [31:0] geometry_low[512];
    bit [31:0] geometry_high[512];
    bit pair_used[256];
    bit pair_loaded[256];
    bit pair_custom[256];
    bit [23:0] plan[$];
    bit [10:0] tag;
    int unsigned state;

    // three track shapes, one pair per wire: the cell column and offset that each reaches
    int pool_column[3] = '{6, 5, 7};
    int pool_offset[3] = '{7, 8, 12};
    int pool_pair[3][16];

    function new(int unsigned seed);
      state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
      if (state == 0) state = 1;
      tag = 11'(next_word());
    endfunction

    function int unsigned next_word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next_word() % (high - low + 1));
    endfunction

    function bit [7:0] entry(bit side, int pair, int column);
      bit [31:0] word;
      word = column < 4 ? geometry_low[{side, 8'(pair)}] : geometry_high[{side, 8'(pair)}];
      return word[8*(column%4)+:8];
    endfunction

    function int offset_of(bit side, int pair, int column);
      return entry_offset(entry(side, pair, column));
    endfunction

    function bit pair_empty(int pair);
      for (int side = 0; side < 2; side++)
        for (int column = 0; column < MAX_COLUMNS; column++)
          if (offset_of(side[0], pair, column) != NO_UPDATE) return 0;
      return 1;
    endfunction

    // a pair whose offsets are all -32, for events without any update
    function int empty_pair();
      for (int pair = 0; pair < 256; pair++)
        if (pair_empty(pair) && !pair_custom[pair]) return pair;
      return -1;
    endfunction

    // a pair that no pool and no planned hit uses, its words cleared for entries of the bench's own
    function int free_pair();
      for (int pair = 255; pair >= 0; pair--) begin
        bit pooled;
        pooled = 1'b0;
        foreach (pool_pair[pool, wire_index]) pooled |= pool_pair[pool][wire_index] == pair;
        if (pooled || pair_used[pair] || pair_loaded[pair] || pair_custom[pair]) continue;
        pair_custom[pair] = 1'b1;
        for (int side = 0; side < 2; side++) begin
          geometry_low[{side[0], 8'(pair)}] = 32'h8080_8080;
          geometry_high[{side[0], 8'(pair)}] = 32'h8080_8080;
        end
        return pair;
      end
      return -1;
    endfunction

    function void set_entry(int pair, bit side, int column, int offset, int q);
      if (column < 4) geometry_low[{side, 8'(pair)}][8*(column%4)+:8] = make_entry(offset, q);
      else geometry_high[{side, 8'(pair)}][8*(column%4)+:8] = make_entry(offset, q);
    endfunction

    function void use_pools();
      foreach (pool_pair[pool, wire_index])
        if (pool_pair[pool][wire_index] >= 0) pair_used[pool_pair[pool][wire_index]] = 1'b1;
    endfunction

    // first bin of each wire that reaches the pool's cell, preferring pairs of earlier pools
    function void define_pools();
      bit taken[256];
      for (int pool = 0; pool < 3; pool++) begin
        for (int wire_index = 0; wire_index < 16; wire_index++) begin
          int found, reused;
          found = -1;
          reused = -1;
          for (int bin = 15; bin >= 0; bin--) begin
            int pair;
            pair = 16 * wire_index + bin;
            if (offset_of(1'b0, pair, pool_column[pool]) == pool_offset[pool]
                || offset_of(1'b1, pair, pool_column[pool]) == pool_offset[pool]) begin
              found = pair;
              if (taken[pair]) reused = pair;
            end
          end
          pool_pair[pool][wire_index] = reused >= 0 ? reused : found;
          if (pool_pair[pool][wire_index] >= 0) taken[pool_pair[pool][wire_index]] = 1'b1;
        end
      end
    endfunction

    function int pool_size(int pool);
      int size;
      size = 0;
      foreach (pool_pair[pool][wire_index])
        if (pool_pair[pool][wire_index] >= 0) size++;
      return size;
    endfunction

    function bit lands_on(bit side, int pair, int sector, int column, int cell_index);
      return offset_of(side, pair, column) != NO_UPDATE
             && wrap_cell(16 * sector + 8 + offset_of(side, pair, column)) == cell_index;
    endfunction

    // a pair whose entry on this side puts a hit of the sector on the cell of the column, or -1
    function int pair_on_cell(bit side, int sector, int column, int cell_index);
      for (int pair = 0; pair < 256; pair++)
        if (lands_on(side, pair, sector, column, cell_index)) return pair;
      return -1;
    endfunction

    // number of columns and sides in which the pair updates a cell
    function int pair_updates(int pair);
      int updates;
      updates = 0;
      for (int side = 0; side < 2; side++)
        for (int column = 0; column < MAX_COLUMNS; column++)
          if (offset_of(side[0], pair, column) != NO_UPDATE) updates++;
      return updates;
    endfunction

    function int pool_cell(int pool, int sector);
      return wrap_cell(16 * sector + 8 + pool_offset[pool]);
    endfunction

    function bit [23:0] hit(int sector, int pair);
      pair_used[pair] = 1'b1;
      return make_hit(sector, pair >> 4, pair & 15, 11'(next_word()), 1'b0);
    endfunction

    // one hit on every wire of the range that the pool reaches
    function int track(ref bit [23:0] hits[$], input int pool, int sector, int first_wire = 0, int last_wire = 15);
      int placed;
      placed = 0;
      for (int wire_index = first_wire; wire_index <= last_wire; wire_index++) begin
        if (pool_pair[pool][wire_index] < 0) continue;
        hits.push_back(hit(sector, pool_pair[pool][wire_index]));
        placed++;
      end
      return placed;
    endfunction

    function void noise(ref bit [23:0] hits[$], input int count, int avoid_sector = -1);
      int pairs[$];
      foreach (pair_used[pair])
        if (pair_used[pair] && !pair_empty(pair)) pairs.push_back(pair);
      for (int i = 0; i < count; i++) begin
        int sector;
        do sector = range(0, 15); while (sector == avoid_sector);
        hits.push_back(hit(sector, pairs[range(0, pairs.size() - 1)]));
      end
    endfunction

    function void shuffle(ref bit [23:0] hits[$], input int first, int last);
      for (int i = last; i > first; i--) begin
        int j;
        bit [23:0] swap;
        j = range(first, i);
        swap = hits[i];
        hits[i] = hits[j];
        hits[j] = swap;
      end
    endfunction

    // the event's tag is that of the hit with last; the other hits carry random tags
    function void close(ref bit [23:0] hits[$]);
      tag = tag + 11'd1;
      hits[hits.size()-1][11:1] = tag;
      hits[hits.size()-1][0] = 1'b1;
      foreach (hits[i]) plan.push_back(hits[i]);
      hits.delete();
    endfunction

    // an ordinary event: a few tracks, then noise on the pairs in use up to the length
    function void add_event(int length, int tracks = 3);
      bit [23:0] hits[$];
      for (int i = 0; i < tracks; i++) begin
        int pool, sector, first_wire, last_wire;
        pool = range(0, 2);
        sector = range(0, 15);
        first_wire = range(0, 6);
        last_wire = range(first_wire + 6, 15);
        void'(track(hits, pool, sector, first_wire, last_wire));
      end
      if (length > hits.size()) noise(hits, length - hits.size());
      while (hits.size() > length && hits.size() > 1) void'(hits.pop_back());
      shuffle(hits, 0, hits.size() - 1);
      close(hits);
    endfunction
  endclass

  event_planner planner;
  trk_model geometry_model;

  // the histogram and peaks of planned hits on the generated table
  function automatic void count_peaks(bit [23:0] hits[$], input int threshold, ref peak_t peaks[$]);
    geometry_model.threshold = threshold;
    geometry_model.table_low = planner.geometry_low;
    geometry_model.table_high = planner.geometry_high;
    geometry_model.clear();
    foreach (hits[i]) geometry_model.add_hit(hits[i]);
    geometry_model.find_peaks(peaks);
  endfunction

  // procedures

  // the test thread steps on falling edges, after the monitors have seen the rising one
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic start_up();
    assert_core_reset();
    ring_rst_n = 1'b0;
    #(3.3 * ring_period + 7.1);
    ring_rst_n = 1'b1;
    #(4.0 * core_period + 3.7);
    release_core_reset();
    ring_idle(RING_IDLE_EDGES);
  endtask

  task automatic release_core_reset();
    realtime since_edge;
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    sweep_done_cycle = cycle + SWEEP_CYCLES;
    in_core_reset = 1'b0;
    since_edge = $realtime - (core_edge_after($realtime) - core_period);
    release_on_edge = since_edge < 0.001 || since_edge > core_period - 0.001;
    phase_reported = 1'b0;
  endtask

  // release at a chosen fraction of the core period after a rising edge, at least this late
  task automatic release_core_reset_at(realtime earliest, real fraction = 0.3);
    realtime release_time;
    release_time = core_edge_after(earliest) - core_period + fraction * core_period;
    if (release_time < earliest) release_time += core_period;
    #(release_time - $realtime);
    release_core_reset();
  endtask

  // write every table word that planned hits can address
  task automatic load_tables();
    for (int pair = 0; pair < 256; pair++) begin
      if (!planner.pair_used[pair] || planner.pair_loaded[pair]) continue;
      for (int side = 0; side < 2; side++) begin
        bit [10:0] address;
        address = {2'b00, side[0], 8'(pair)};
        ring_write(SPACE_LOW, address, planner.geometry_low[address[8:0]]);
        if (columns > 4) ring_write(SPACE_HIGH, address, planner.geometry_high[address[8:0]]);
      end
      planner.pair_loaded[pair] = 1'b1;
    end
  endtask

  // threshold as given, slopes drawn within the limits
  task automatic configure(int threshold, int curvature_limit = 60, int projection_limit = 30);
    int curvature_slope, projection_slope;
    curvature_slope = planner.range(-curvature_limit, curvature_limit);
    projection_slope = planner.range(-projection_limit, projection_limit);
    ring_write(SPACE_REGISTERS, REG_THRESHOLD, 32'(threshold));
    ring_write(SPACE_REGISTERS, REG_CURVATURE_SLOPE, 32'(curvature_slope));
    ring_write(SPACE_REGISTERS, REG_PROJECTION_SLOPE, 32'(projection_slope));
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'd1);
    ring_flush();
  endtask

  // the configuration changes only while enable is 0 and the block holds no event
  task automatic reconfigure(int threshold, int curvature_limit = 60, int projection_limit = 30);
    pause_at_boundary();
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'd0);
    ring_flush();
    wait_drained(200000);
    configure(threshold, curvature_limit, projection_limit);
    hit_pause = 1'b0;
  endtask

  function automatic void check_plan_loaded();
    foreach (planner.plan[i])
      if (!planner.pair_loaded[planner.plan[i][19:12]])
        fail($sformatf("bench error: hit %h uses a table pair that was not loaded", planner.plan[i]));
  endfunction

  task automatic send_plan();
    load_tables();
    check_plan_loaded();
    foreach (planner.plan[i]) hit_queue.push_back(planner.plan[i]);
    planner.plan.delete();
  endtask

  // every queued hit transferred (or the source paused between events) and every word received
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (expected_words.size() > 0 || event_hits.size() > 0 || (hit_queue.size() > 0 && !hit_pause)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d hits queued, %0d words expected after %0d cycles", hit_queue.size(),
                       expected_words.size(), limit));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // stop the source after the next transfer with last
  task automatic pause_at_boundary();
    if (event_hits.size() == 0 && !hit_valid) begin
      hit_pause = 1'b1;
    end else begin
      hit_stop_after_last = 1'b1;
      wait (hit_pause);
      hit_stop_after_last = 1'b0;
    end
  endtask

  // wait for more transfers, at most as many as are queued
  task automatic wait_transfers(longint count);
    int waited;
    waited = 0;
    if (count > transfers + hit_queue.size()) count = transfers + hit_queue.size();
    while (transfers < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("waited for %0d transfers, saw %0d", count, transfers));
        return;
      end
    end
  endtask

  function automatic void step(string text);
    if (trace) $display("step %0t cycle %0d: %s (%0d transfers, %0d words)", $time, cycle, text, transfers,
                        received_words);
  endfunction

  // a core reset at an arbitrary time; the block loses every event it holds and its configuration
  task automatic assert_core_reset();
    bit dropping;
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    dropping = event_hits.size() > 0;
    while (dropping && hit_queue.size() > 0) begin
      dropping = !hit_queue[0][0];
      void'(hit_queue.pop_front());
    end
    hit_valid = 1'b0;
    hit_taken = 1'b0;
    event_hits.delete();
    expected_words.delete();
    expected_sizes.delete();
    expected_last_cycle.delete();
    words_left = 0;
    held = 1'b0;
    previous_last_cycle = -1;
    if (enable_shadow) enable_change_cycle = cycle;
    enable_shadow = 1'b0;
    model.set_threshold(0);
    model.set_curvature_slope(0);
    model.set_projection_slope(0);
    model.core_reset();
    event_kept.delete();
    core_write_cycle.delete();
    core_write_address.delete();
    core_write_data.delete();
    count_pending = 1'b0;
    cut_pending_command();
  endtask

  // shift a command in, pulse ring_update and assert a reset this long after the update edge
  task automatic ring_command_then(bit [47:0] command, real delay_ns, bit core, bit ring);
    ring_shift(command);
    ring_update = 1'b1;
    @(posedge ring_clk);
    fork
      begin
        ring_step();
        ring_update = 1'b0;
      end
      begin
        #(delay_ns);
        if (core) assert_core_reset();
        if (ring) ring_rst_n = 1'b0;
      end
    join
  endtask

  task automatic finish_run();
    step("drain");
    wait_drained(300000);
    if (hit_queue.size() > 0) fail($sformatf("%0d hits never transferred", hit_queue.size()));
    if (event_hits.size() > 0) fail($sformatf("%0d hits of an unfinished event", event_hits.size()));
    ring_flush();

    // a word that comes after every event has been answered is an error too
    wait_cycles(LATENCY_LIMIT);
    $display("bench %s: %0d hits, %0d events, %0d words, %0d latencies checked, worst %0d cycles, %0d ring updates",
             test_name, transfers, event_count, received_words, latency_checked, latency_worst, ring_updates);
    if (errors > 0) $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
    count_preset_given = $value$plusargs("count_preset=%h", count_preset);
    random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    model = new(columns);
    geometry_model = new(columns);
    planner = new(seed);
    $readmemh("tests/cases/sector_table_low.memh", table_file_low);
    $readmemh("tests/cases/sector_table_high.memh", table_file_high);
    planner.geometry_low = table_file_low;
    planner.geometry_high = table_file_high;
    planner.define_pools();
    start_clocks();
    #1;
    $display("bench %s: seed %0d, core %0.3f ns, ring %0.3f ns from %0.3f ns", test_name, seed, core_period,
             ring_period, ring_phase);

    // +test=a+b runs test a, then test b from a new start
    begin
      string tests[$];
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (tests[i]) begin
        if (i > 0) next_test();
        run_test(tests[i]);
      end
    end
    finish_run();
  end

  task automatic run_test(string name);
    step($sformatf("test %s", name));
    case (name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "many_peaks": run_many_peaks();
      "short_events": run_short_events();
      "table_writes": run_table_writes();
      "readback": run_readback();
      "boundary": run_boundary();
      "scan_reset": run_scan_reset();
      "random": run_random();
      "stall_release": run_stall_release();
      "handshake_reset": run_handshake_reset();
      "acknowledge_reset": run_acknowledge_reset();
      "mask_workload": run_mask_workload();
      "mask_last": run_mask_last();
      "mask_single": run_mask_single();
      "mask_all": run_mask_all();
      "mask_switch": run_mask_switch();
      "mask_count": run_mask_count();
      "mask_reset": run_mask_reset();
      default: $fatal(1, "BENCH FAIL unknown test %s", name);
    endcase
  endtask

  // the previous test drained, the source and sink back to their defaults
  task automatic next_test();
    wait_drained(300000);
    if (hit_queue.size() > 0 || event_hits.size() > 0) fail("hits left over from the previous test");
    ring_flush();
    hit_pause = 1'b0;
    hit_stop_after_last = 1'b0;
    hit_gap_max = 0;
    ready_mode = 0;
    ring_next_busy = 1'b0;
    watchdog_start = $realtime;
  endtask

  // sustained workload: events of 130 to 150 hits back to back, with peaks across cells 255 and 0
  task automatic run_workload();
    int events;
    real cycles_per_hit;
    events = 8;
    void'($value$plusargs("events=%d", events));
    plan_workload(events);
    start_up();
    load_tables();
    configure(10, 40, 20);
    step("traffic");
    send_plan();
    wait_drained(100000);
    cycles_per_hit = real'(last_transfer_cycle - first_transfer_cycle) / real'(transfers - 1);
    $display("FIGURE cycles_per_hit %0.3f", cycles_per_hit);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  function automatic void plan_workload(int events);
    peak_t peaks[$];
    for (int i = 0; i < events; i++) begin
      bit [23:0] hits[$];
      int length, head;
      length = planner.range(130, 150);

      // every third event is noise alone, without a peak, so that its one word waits for the whole scan
      if (i % 3 == 2) begin
        planner.noise(hits, length);
        count_peaks(hits, 10, peaks);
        if (peaks.size() > 0) step($sformatf("noise event with %0d peaks", peaks.size()));
      end else begin
        head = planner.track(hits, 0, 15, 0, 5);
        void'(planner.track(hits, 1, 15));
        void'(planner.track(hits, 0, planner.range(0, 14)));
        void'(planner.track(hits, 2, planner.range(0, 15)));
        void'(planner.track(hits, 1, planner.range(0, 14)));
        planner.noise(hits, length - hits.size() - 6);
        planner.shuffle(hits, head, hits.size() - 1);
        void'(planner.track(hits, 0, 15, 6, 15));
        while (hits.size() > length) void'(hits.pop_back());
      end
      planner.close(hits);
    end
  endfunction

  // core reset in mid-traffic, each time with a ring command in flight and a hit waiting
  task automatic run_core_reset();
    int spare;
    bit [8:0] target;
    bit [31:0] word, old_word, new_word;
    longint transfers_before;
    spare = planner.empty_pair();
    planner.pair_used[spare] = 1'b1;
    for (int i = 0; i < 11; i++) planner.add_event(planner.range(130, 140));
    start_up();
    load_tables();
    configure(6);
    send_plan();

    // threshold read in flight, the reset held past the next update, enable written long after the sweep
    wait_transfers(transfers + 200);
    step("read in flight, core reset");
    ring_command_then(make_segment(OP_READ, SPACE_REGISTERS, REG_THRESHOLD, 32'b0), 20.0, 1'b1, 1'b0);

    // 20 ns is before the third core edge after the request, so the core cannot have seen it
    ring_pending_cut = CUT_IDLE;
    fork
      begin
        #(3000.0);
        release_core_reset();
      end
      begin
        ring_next_busy = 1'b1;
        ring_command(OP_NOP, 3'd0, 11'd0, 32'b0);
      end
    join
    ring_idle(RING_IDLE_EDGES);
    ring_flush();
    wait_cycles(planner.range(0, 300));
    configure(6);

    // enable write in flight: not executed after the reset, so hit_ready stays low after the sweep
    wait_transfers(transfers + 300);
    step("enable write in flight, core reset");
    ring_command_then(make_segment(OP_WRITE, SPACE_REGISTERS, REG_CONTROL, 32'd1), 45.0, 1'b1, 1'b0);
    transfers_before = transfers;
    #(200.0 + core_period * 0.37);
    release_core_reset();
    ring_read(SPACE_REGISTERS, REG_STATUS);
    ring_flush();
    if (ring_seen[31:0] !== 32'd1)
      fail($sformatf("status %h during the sweep after an enable write cut off by the reset, expected 1",
                     ring_seen[31:0]));
    wait_cycles(SWEEP_CYCLES + 200);
    if (transfers != transfers_before) fail("hits transferred after a core reset before enable was written again");
    configure(6);
    wait_transfers(transfers + 150);
    reconfigure(6);

    // table read in flight, reset after the core may have answered it: 00, or the kept word
    wait_transfers(transfers + 250);
    step("table read in flight, core reset");
    ring_command_then(make_segment(OP_READ, SPACE_LOW, {3'b0, 8'(spare)}, 32'b0), 120.0, 1'b1, 1'b0);
    #(100.0 + core_period * 0.61);
    release_core_reset();
    ring_idle(RING_IDLE_EDGES);
    ring_flush();

    // table write in flight: in the table if answered 01, either word if answered 00
    step("table write in flight, core reset");
    target = {1'b0, 8'(spare)};
    old_word = model.table_high[target];
    new_word = 32'h8181_8080;
    ring_command_then(make_segment(OP_WRITE, SPACE_HIGH, {2'b0, target}, new_word), 30.0, 1'b1, 1'b0);
    #(400.0);
    release_core_reset();
    ring_idle(RING_IDLE_EDGES);
    ring_fetch(SPACE_HIGH, {2'b0, target}, word);
    check_cut_table_word(word, old_word, new_word);
    model.table_high[target] = word;
    known_high[target] = 1'b1;
    configure(6);

    // a write taken by the ring during the reset is answered 00 and not executed
    wait_transfers(transfers + 200);
    step("write taken during a core reset");
    assert_core_reset();
    ring_write(SPACE_REGISTERS, REG_THRESHOLD, 32'd11);
    ring_idle(2);
    release_core_reset_at($realtime);
    ring_idle(RING_IDLE_EDGES);
    ring_read(SPACE_REGISTERS, REG_THRESHOLD);
    ring_flush();

    // an update that reaches the core just after its first cycle out of reset is executed
    step("update at the first edge out of reset");
    configure(6);
    wait_transfers(transfers + 200);
    assert_core_reset();
    release_then_update(make_segment(OP_WRITE, SPACE_REGISTERS, REG_THRESHOLD, 32'd12));
    ring_idle(RING_IDLE_EDGES);
    ring_read(SPACE_REGISTERS, REG_THRESHOLD);
    ring_flush();
    configure(6);
  endtask

  // a table write that a core reset cut off holds the new word if answered 01, and either word if 00
  function automatic void check_cut_table_word(bit [31:0] word, bit [31:0] old_word, bit [31:0] new_word);
    if (word === new_word) return;
    if (ring_cut_status == OP_WRITE)
      fail($sformatf("table word %h after a write answered 01 across a core reset, expected %h", word, new_word));
    else if (word !== old_word)
      fail($sformatf("table word %h after a write cut off by a core reset, expected %h or %h", word, old_word,
                     new_word));
  endfunction

  // release the core reset so that its fourth edge after the release, the first at which the core acts,
  // comes just before the ring edge that takes this command
  task automatic release_then_update(bit [47:0] command);
    realtime update_time, fourth_edge;
    ring_shift(command);
    update_time = ring_step_time + 1.5 * ring_period;
    fourth_edge = core_edge_after(update_time - 1.0 - core_period);
    #(fourth_edge - 3.35 * core_period - $realtime);
    release_core_reset();
    ring_step();
    if (ring_edge - ring_update_edge < RING_IDLE_EDGES)
      fail("bench spaced two ring updates by less than the idle minimum");
    ring_pulse();
  endtask

  // ring reset in mid-traffic: the core goes on with its configuration
  task automatic run_ring_reset();
    int spare;
    bit [8:0] target;
    bit [31:0] old_word, new_word, word;
    longint transfers_before;
    spare = planner.empty_pair();
    planner.pair_used[spare] = 1'b1;
    planner.pair_used[0] = 1'b1;
    for (int i = 0; i < 9; i++) planner.add_event(planner.range(130, 140));
    start_up();
    load_tables();
    configure(6);
    send_plan();

    // table write in flight, ring reset 20 ns after its update
    wait_transfers(transfers + 150);
    step("write in flight, ring reset");
    target = {1'b1, 8'(spare)};
    old_word = model.table_low[target];
    new_word = 32'h0c0c_0c0c;
    transfers_before = transfers;
    ring_command_then(make_segment(OP_WRITE, SPACE_LOW, {2'b0, target}, new_word), 20.0, 1'b0, 1'b1);
    known_low[target] = 1'b0;

    // updates and shifts during the reset are ignored
    ring_idle(1);
    ring_in = 1'b1;
    ring_update = 1'b1;
    ring_idle(1);
    ring_update = 1'b0;
    ring_idle(2);
    #(7.3);
    ring_rst_n = 1'b1;

    // and so are an update and a shift at the first two edges after it
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
    ring_in = 1'b1;
    ring_step();
    ring_in = 1'b0;

    // a command shifted in from the third edge, the first that the node acts on, is taken whole;
    // its update returns status 00, the word is then old or new, and table address 0 is intact
    ring_shift(make_segment(OP_READ, SPACE_LOW, {2'b0, target}, 32'b0));
    ring_pulse();
    ring_read(SPACE_LOW, 11'd0);
    ring_command(OP_NOP, 3'd0, 11'd0, 32'b0);
    word = ring_seen[31:0];
    if (word !== old_word && word !== new_word)
      fail($sformatf("table word %h after a ring reset during its write, expected %h or %h", word, old_word,
                     new_word));
    model.table_low[target] = word;
    known_low[target] = 1'b1;
    ring_shift('0);
    if (transfers == transfers_before) fail("no hit transferred across the ring reset");

    // reset in the middle of shifting a command: nothing executes
    wait_transfers(transfers + 200);
    step("ring reset while shifting");
    fork
      ring_shift(make_segment(OP_WRITE, SPACE_REGISTERS, REG_THRESHOLD, 32'd1));
      begin
        ring_idle(20);
        #(11.0);
        ring_rst_n = 1'b0;
      end
    join
    #(113.0);
    ring_rst_n = 1'b1;
    ring_idle(RING_IDLE_EDGES + 2);

    // read in flight when the reset comes, after the core has seen it: its response is lost
    step("read in flight, ring reset");
    ring_command_then(make_segment(OP_READ, SPACE_REGISTERS, REG_CURVATURE_SLOPE, 32'b0), 140.0, 1'b0, 1'b1);
    #(260.0);
    ring_rst_n = 1'b1;
    ring_idle(RING_IDLE_EDGES + 2);
    ring_read(SPACE_REGISTERS, REG_THRESHOLD);
    ring_read(SPACE_REGISTERS, REG_CURVATURE_SLOPE);
    ring_read(SPACE_REGISTERS, REG_PROJECTION_SLOPE);
    ring_read(SPACE_REGISTERS, REG_CONTROL);
    ring_flush();
  endtask

  // candidates held back for long stretches
  task automatic run_backpressure();
    for (int i = 0; i < 10; i++) planner.add_event(planner.range(130, 145), 6);
    for (int i = 0; i < 6; i++) planner.add_event(planner.range(1, 60), 2);
    start_up();
    load_tables();
    configure(5);
    ready_mode = 2;
    send_plan();
    wait_transfers(transfers + 700);

    // a long stall with events still offered
    step("stall");
    ready_mode = 3;
    wait_cycles(6000);
    ready_mode = 1;
    ready_low_percent = 60;
    wait_transfers(transfers + 400);
    ready_mode = 2;
    wait_drained(200000);

    // ready again: the latency holds once the queues have emptied
    ready_mode = 0;
    wait_cycles(QUIET_CYCLES);
    planner.add_event(140, 3);
    planner.add_event(20, 2);
    send_plan();
    wait_drained(100000);
    run_blocked_scan();
  endtask

  // three events of many peaks fill the peak queue and hold back the next scan, while the event
  // after them puts its hits on cell 255 of one column, in the half that was scanned last; once
  // for every column that a pair with one side of updates can reach that way
  task automatic run_blocked_scan();
    reconfigure(2);
    for (int column = 0; column < MAX_COLUMNS; column++) begin
      for (int pair = 0; pair < 256; pair++) begin
        if (planner.pair_updates(pair) != MAX_COLUMNS) continue;
        if (!planner.lands_on(1'b0, pair, 15, column, 255) && !planner.lands_on(1'b1, pair, 15, column, 255)) continue;
        step($sformatf("blocked scan, cell 255 of column %0d", column));
        block_scan(pair);
        break;
      end
    end
  endtask

  task automatic block_scan(int pair);
    bit [23:0] hits[$];
    peak_t peaks[$];
    int planned;
    for (int i = 0; i < 3; i++) begin
      planner.noise(hits, 50);
      count_peaks(hits, 2, peaks);
      if (peaks.size() < MAX_PEAKS) step($sformatf("noise event with only %0d peaks", peaks.size()));
      planner.close(hits);
    end
    repeat (3) hits.push_back(planner.hit(15, pair));
    planner.close(hits);
    ready_mode = 3;
    planned = planner.plan.size();
    send_plan();
    wait_transfers(transfers + planned - 1);
    wait_cycles(1000);
    ready_mode = 0;
    wait_drained(100000);
  endtask

  // saturation, more than eight peaks, ties, row order and empty events
  task automatic run_many_peaks();
    bit [23:0] hits[$];
    peak_t peaks[$];
    int first, second, empty, count;
    empty = planner.empty_pair();
    planner.pair_used[empty] = 1'b1;

    // two pairs on one cell of one column, alternated until the count holds at 127
    first = planner.pool_pair[0][12];
    second = planner.pool_pair[0][3];
    for (int i = 0; i < 140; i++) hits.push_back(planner.hit(3, i % 3 == 0 ? second : first));
    planner.close(hits);
    start_up();
    load_tables();
    configure(127);
    step("saturation");
    send_plan();
    for (int i = 0; i < 140; i++) hits.push_back(planner.hit(3, i % 2 == 0 ? second : first));
    planner.close(hits);
    reconfigure(20);
    send_plan();

    // twelve tracks of one shape in twelve sectors
    reconfigure(6);
    step("many peaks");
    for (int i = 0; i < 12; i++) void'(planner.track(hits, 0, (5 * i) % 16));
    planner.shuffle(hits, 0, hits.size() - 1);
    count_peaks(hits, 6, peaks);
    if (peaks.size() <= MAX_PEAKS)
      fail($sformatf("bench error: the many-peak event has only %0d peaks", peaks.size()));
    planner.close(hits);

    // rows 4, 255 and 0 in one event, row 0 last
    void'(planner.track(hits, 0, 15));
    void'(planner.track(hits, 1, 15));
    void'(planner.track(hits, 2, 15));
    planner.shuffle(hits, 0, hits.size() - 1);
    planner.close(hits);

    // empty events and an event below threshold
    hits.push_back(planner.hit(planner.range(0, 15), empty));
    planner.close(hits);
    for (int i = 0; i < 3; i++) hits.push_back(planner.hit(planner.range(0, 15), empty));
    planner.close(hits);
    void'(planner.track(hits, 0, 7, 0, 4));
    planner.close(hits);
    send_plan();

    // noise alone at a low threshold: many small peaks and ties
    reconfigure(2);
    step("ties");
    planner.noise(hits, 130);
    planner.close(hits);
    planner.noise(hits, 40);
    planner.close(hits);
    send_plan();

    // a count exactly at the threshold, then one hit fewer
    void'(planner.track(hits, 0, 11));
    count_peaks(hits, 1, peaks);
    count = geometry_model.count[planner.pool_column[0]][planner.pool_cell(0, 11)];
    planner.close(hits);
    void'(planner.track(hits, 0, 11));
    void'(hits.pop_back());
    planner.close(hits);
    reconfigure(count);
    step("threshold edge");
    send_plan();
    run_ties();
  endtask

  // events shorter than the full-rate length: paced by the release rule, latency counted from the transfer
  task automatic run_short_events();
    int empty;
    empty = planner.empty_pair();
    planner.pair_used[empty] = 1'b1;
    planner.add_event(128, 3);
    planner.add_event(30, 1);
    for (int i = 0; i < 22; i++) begin
      int kind;
      bit [23:0] hits[$];
      kind = planner.range(0, 5);
      if (kind == 0) begin
        hits.push_back(planner.hit(planner.range(0, 15), empty));
        planner.close(hits);
      end else begin
        int length;
        length = kind == 1 ? 1 : planner.range(2, 128);
        planner.add_event(length, planner.range(0, 2));
      end
    end
    planner.add_event(129, 3);
    planner.add_event(129, 3);
    planner.add_event(64, 2);
    start_up();
    load_tables();
    configure(6);
    send_plan();

    // cell 0 is scanned first, ten cycles after the last transfer: the update of the last hit
    // there must count, for either side, and the cell holds exactly the threshold
    for (int side = 0; side < 2; side++) begin
      int chosen;
      chosen = -1;
      for (int pair = 0; pair < 256 && chosen < 0; pair++) begin
        bit [23:0] trial[$];
        peak_t peaks[$];
        bit found;
        found = 1'b0;
        for (int column = 0; column < MAX_COLUMNS; column++) found |= planner.lands_on(side[0], pair, 15, column, 0);
        if (!found) continue;
        repeat (6) trial.push_back(make_hit(15, pair >> 4, pair & 15, 11'd0, 1'b0));
        count_peaks(trial, 6, peaks);
        if (peaks.size() > 0 && peaks.size() <= MAX_PEAKS && peaks[peaks.size()-1].cell_index == 0) chosen = pair;
      end
      if (chosen < 0) begin
        step($sformatf("no pair puts side %0d alone on a peak at cell 0", side));
        continue;
      end
      for (int i = 0; i < 2; i++) begin
        bit [23:0] hits[$];
        repeat (6) hits.push_back(planner.hit(15, chosen));
        planner.close(hits);
      end
      step($sformatf("last hits on cell 0 from side %0d of pair %0d", side, chosen));
    end
    send_plan();
  endtask

  // table writes while hits flow, and an update that comes too early
  task automatic run_table_writes();
    bit [23:0] hits[$];
    int target, pool;
    bit [31:0] word;
    for (int i = 0; i < 14; i++) begin
      for (int j = 0; j < 2; j++) begin
        pool = planner.range(0, 1);
        void'(planner.track(hits, pool, planner.range(0, 15)));
      end
      planner.noise(hits, planner.range(130, 140) - hits.size());
      planner.shuffle(hits, 0, hits.size() - 1);
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(6);
    send_plan();

    // the same words again, on the addresses that the lookups read
    wait_transfers(transfers + 100);
    step("same words rewritten");
    for (int pair = 0; pair < 256 && hit_queue.size() > 400; pair++) begin
      if (!planner.pair_loaded[pair]) continue;
      ring_write(SPACE_LOW, {3'b0, 8'(pair)}, model.table_low[{1'b0, 8'(pair)}]);
      ring_write(SPACE_HIGH, {3'b1, 8'(pair)}, model.table_high[{1'b1, 8'(pair)}]);
      ring_read(SPACE_LOW, {3'b1, 8'(pair)});
    end

    // words for the third shape, which no queued hit uses yet
    step("new words");
    void'(planner.track(hits, 2, 0));
    hits.delete();
    load_tables();

    // an update two edges after the previous one finds the handshake busy; the command it carries,
    // a write of 1 into a table word that the traffic uses, must be dropped
    step("early update");
    target = -1;
    for (int pair = 0; pair < 128 && target < 0; pair++)
      if (planner.pair_loaded[2 * pair] && known_low[{1'b0, 8'(2 * pair)}] && model.table_low[{1'b0, 8'(2 * pair)}] != 1)
        target = pair;
    ring_read(3'd4, {3'b0, 8'(target)});
    ring_read(SPACE_LOW, {3'b0, 8'(2 * target)});
    ring_in = 1'b1;
    ring_step();
    ring_in = 1'b0;
    ring_next_busy = 1'b1;
    ring_pulse();
    ring_idle(RING_IDLE_EDGES);
    ring_flush();
    ring_fetch(SPACE_LOW, {3'b0, 8'(2 * target)}, word);

    // the new words in use, and enable dropped for a while in mid-event
    for (int i = 0; i < 4; i++) begin
      void'(planner.track(hits, 2, planner.range(0, 15)));
      pool = planner.range(0, 1);
      void'(planner.track(hits, pool, planner.range(0, 15)));
      planner.noise(hits, 130 - hits.size());
      planner.shuffle(hits, 0, hits.size() - 1);
      planner.close(hits);
    end
    send_plan();
    wait_transfers(transfers + 200);
    step("enable off");
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'd0);
    ring_flush();
    wait_cycles(300);
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'd1);
    ring_flush();
  endtask

  // register and table read-back while the ring clock drifts against the core clock
  task automatic run_readback();
    int spare[$];
    for (int i = 0; i < 2; i++) planner.add_event(planner.range(130, 140));
    for (int pair = 255; pair >= 0 && spare.size() < 8; pair--)
      if (!planner.pair_used[pair] && pair != planner.pool_pair[2][pair >> 4]) spare.push_back(pair);
    start_up();
    load_tables();
    configure(9);
    send_plan();

    // table words at shifting phases
    step("table words");
    for (int i = 0; i < 16; i++) begin
      bit [10:0] address;
      address = {2'b0, i[0], 8'(spare[i / 2])};
      ring_stretch = core_period * planner.range(0, 99) / 100.0;
      ring_write(i % 3 == 0 ? SPACE_HIGH : SPACE_LOW, address, planner.next_word());
      ring_stretch = core_period * planner.range(0, 99) / 100.0;
      ring_read(i % 3 == 0 ? SPACE_HIGH : SPACE_LOW, address);
    end

    // address bits 10:9 are ignored by the tables
    ring_write(SPACE_LOW, {2'b11, 1'b1, 8'(spare[0])}, 32'h5a5a_a5a5);
    ring_read(SPACE_LOW, {2'b00, 1'b1, 8'(spare[0])});
    ring_read(SPACE_LOW, {2'b10, 1'b1, 8'(spare[0])});
    ring_flush();
    wait_drained(100000);
    pause_at_boundary();

    // registers: unused bits read 0, status is read-only, the whole address is decoded
    step("registers");
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'hffff_fffe);
    ring_write(SPACE_REGISTERS, REG_THRESHOLD, 32'hffff_ffff);
    ring_write(SPACE_REGISTERS, REG_CURVATURE_SLOPE, 32'hffff_ff80);
    ring_write(SPACE_REGISTERS, REG_PROJECTION_SLOPE, 32'h1234_567f);
    ring_write(SPACE_REGISTERS, REG_STATUS, 32'hffff_ffff);
    ring_write(SPACE_REGISTERS, 11'h401, 32'd3);
    ring_write(SPACE_REGISTERS, REG_SECTOR_MASK, 32'hffff_0000);
    ring_write(SPACE_REGISTERS, REG_MASKED_HITS, 32'hffff_ffff);
    ring_write(SPACE_REGISTERS, 11'd7, 32'hffff_ffff);
    ring_write(SPACE_REGISTERS, 11'h7ff, 32'hffff_ffff);
    for (int address = 0; address < 8; address++) ring_read(SPACE_REGISTERS, 11'(address));
    ring_read(SPACE_REGISTERS, 11'h401);
    ring_read(SPACE_REGISTERS, 11'h7ff);

    // reserved spaces: writes ignored, reads 0, status done
    for (int space = 3; space < 8; space++) begin
      ring_write(3'(space), 11'(space * 100), 32'hdead_beef);
      ring_read(3'(space), 11'(space * 100));
    end
    ring_write(SPACE_REGISTERS, REG_THRESHOLD, 32'd7);
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'hffff_ffff);
    ring_read(SPACE_REGISTERS, REG_STATUS);
    ring_flush();
    hit_pause = 1'b0;
    planner.add_event(140, 3);
    planner.add_event(131, 4);
    send_plan();
  endtask

  // event boundaries: the same cell index at the end of one event and the start of the next (R1),
  // and events of exactly 129 hits with hits on cells 248 to 255 at every boundary (R2)
  task automatic run_boundary();
    int pairs[$];
    int left_pair, right_pair, column;
    for (int pool = 0; pool < 2; pool++)
      for (int wire_index = 0; wire_index < 16; wire_index++)
        if (planner.pool_pair[pool][wire_index] >= 0) pairs.push_back(planner.pool_pair[pool][wire_index]);
    column = -1;
    foreach (pairs[a])
      foreach (pairs[b])
        for (int c = 0; c < MAX_COLUMNS; c++)
          if (column < 0 && pairs[a] != pairs[b] && planner.offset_of(1'b1, pairs[a], c) != NO_UPDATE
              && planner.offset_of(1'b1, pairs[a], c) == planner.offset_of(1'b0, pairs[b], c)) begin
            column = c;
            right_pair = pairs[a];
            left_pair = pairs[b];
          end
    if (column < 0) fail("bench error: no pair of pool entries meets on one cell");
    step($sformatf("pairs %0d and %0d meet in column %0d at offset %0d", right_pair, left_pair, column,
                   planner.offset_of(1'b1, right_pair, column)));

    // the right update of each last hit and the left update of the next first hit on one cell index
    for (int i = 0; i < 6; i++) begin
      bit [23:0] hits[$];
      int sector;
      sector = i < 3 ? 6 : 15;
      for (int j = 0; j < 6; j++) hits.push_back(planner.hit(sector, left_pair));
      void'(planner.track(hits, 0, sector));
      void'(planner.track(hits, 1, planner.range(0, 15)));
      planner.noise(hits, 124 - hits.size(), sector);
      planner.shuffle(hits, 6, hits.size() - 1);
      for (int j = 0; j < 6; j++) hits.push_back(planner.hit(sector, right_pair));
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(10);
    step("same cell index across boundaries");
    send_plan();

    // 129-hit events that start and end on cell 255, whose count there is exactly the threshold
    for (int i = 0; i < 7; i++) begin
      bit [23:0] hits[$];
      bit [23:0] tail[$];
      int head;
      head = planner.track(hits, 0, 15, 0, 6);
      void'(planner.track(tail, 0, 15, 7, 15));
      void'(planner.track(hits, 1, planner.range(1, 13)));
      void'(planner.track(hits, 2, planner.range(0, 14)));
      planner.noise(hits, 129 - hits.size() - tail.size(), 15);
      planner.shuffle(hits, head, hits.size() - 1);
      foreach (tail[j]) hits.push_back(tail[j]);
      planner.close(hits);
    end
    reconfigure(planner.pool_size(0));
    step("threshold-length events");
    send_plan();
  endtask

  // scan mode with random shifting under reset, left under reset after two core edges without scan_en:
  // no table word may change
  task automatic run_scan_reset();
    int spare;
    bit [8:0] target;
    bit [31:0] old_word, new_word, word;
    spare = planner.empty_pair();
    planner.pair_used[spare] = 1'b1;
    for (int i = 0; i < 4; i++) planner.add_event(planner.range(130, 140));
    start_up();
    load_tables();
    configure(6);
    send_plan();
    wait_transfers(transfers + 250);

    // a table write in flight when both resets come, then scan mode under reset
    step("write in flight, both resets, scan");
    target = {1'b0, 8'(spare)};
    old_word = model.table_high[target];
    new_word = 32'h7c7c_7c7c;
    ring_command_then(make_segment(OP_WRITE, SPACE_HIGH, {2'b0, target}, new_word), 20.0, 1'b1, 1'b1);
    known_high[target] = 1'b0;
    #(33.0);
    scan_mode = 1'b1;
    repeat (600) begin
      @(negedge core_clk);
      scan_en = planner.range(0, 3) != 0;
      scan_in = 8'(planner.next_word());
    end
    scan_en = 1'b0;
    wait_cycles(2);
    #(0.37 * core_period);
    scan_mode = 1'b0;
    scan_in = '0;
    #(60.0);
    ring_rst_n = 1'b1;
    #(41.0);
    release_core_reset();
    ring_idle(RING_IDLE_EDGES + 2);

    step("out of reset");
    ring_read(SPACE_HIGH, {2'b0, target});
    ring_command(OP_NOP, 3'd0, 11'd0, 32'b0);
    ring_command(OP_NOP, 3'd0, 11'd0, 32'b0);
    word = ring_seen[31:0];
    if (word !== old_word && word !== new_word)
      fail($sformatf("table word %h after a reset during its write, expected %h or %h", word, old_word, new_word));
    model.table_high[target] = word;
    known_high[target] = 1'b1;

    // every loaded word read back
    step("read back");
    for (int pair = 0; pair < 256; pair++) begin
      if (!planner.pair_loaded[pair]) continue;
      for (int side = 0; side < 2; side++) begin
        ring_read(SPACE_LOW, {2'b0, side[0], 8'(pair)});
        ring_read(SPACE_HIGH, {2'b0, side[0], 8'(pair)});
      end
    end
    ring_flush();

    // a table write while scan_mode is high, out of reset, is not done; the reset comes before scan_mode falls
    step("table write in scan mode");
    scan_mode = 1'b1;
    tables_held = 1'b1;
    ring_write(SPACE_LOW, {2'b0, target}, new_word);
    ring_flush();
    assert_core_reset();
    repeat (2) @(posedge core_clk);
    #(0.29 * core_period);
    scan_mode = 1'b0;
    tables_held = 1'b0;
    #(35.0);
    release_core_reset();
    ring_fetch(SPACE_LOW, {2'b0, target}, word);

    configure(6);
    for (int i = 0; i < 3; i++) planner.add_event(planner.range(130, 140));
    send_plan();
  endtask

  // a mix of lengths, gaps in the source, random ready and threshold changes
  task automatic run_random();
    for (int i = 0; i < 14; i++) begin
      int length;
      length = planner.range(1, 200);
      planner.add_event(length, planner.range(0, 4));
    end
    start_up();
    load_tables();
    configure(planner.range(3, 9), 127, 127);
    hit_gap_max = 3;
    ready_mode = 1;
    ready_low_percent = 30;
    send_plan();
    wait_transfers(transfers + 700);
    reconfigure(planner.range(3, 9), 127, 127);
    for (int i = 0; i < 8; i++) begin
      int length;
      length = planner.range(1, 200);
      planner.add_event(length, planner.range(0, 4));
    end
    send_plan();
  endtask

  // full-rate events of eight peaks or more whose first hits fall on cells 248 to 255, with cand_ready
  // held low from varied points of the scan before, most of them around its read of cell 252
  task automatic run_stall_release();
    int heads[4];
    int head_column[4][2] = '{'{1, 5}, '{3, 7}, '{0, 4}, '{2, 6}};
    int head_offset[4][2] = '{'{7, 4}, '{6, 1}, '{5, 2}, '{4, 7}};
    int stall_cells[$] = '{252, 253, 254, 255, 240, 251, 244, 250, 248, 253, 246, 255, 252, 249, 20, 130, 236, 254};
    int filler;

    // head pairs: both sides of a hit in sector 15 on one cell of each of two columns
    for (int h = 0; h < 4; h++) begin
      heads[h] = planner.free_pair();
      for (int j = 0; j < 2; j++) begin
        planner.set_entry(heads[h], 1'b0, head_column[h][j], head_offset[h][j], j + 1);
        planner.set_entry(heads[h], 1'b1, head_column[h][j], head_offset[h][j], 3 - j);
      end
      planner.pair_used[heads[h]] = 1'b1;
    end
    filler = planner.empty_pair();
    planner.pair_used[filler] = 1'b1;
    planner.use_pools();
    start_up();
    load_tables();
    configure(5);
    plan_stall_events(heads, filler, 4);
    send_plan();

    // each stall starts at cell k of the scan that began ten cycles after the last transfer with last
    foreach (stall_cells[i]) begin
      longint seen;
      int length;
      if (hit_queue.size() < 700) begin
        plan_stall_events(heads, filler, 4);
        send_plan();
      end
      seen = event_count;
      while (event_count == seen) @(negedge core_clk);
      wait_cycles(int'(previous_last_cycle + 10 + 2 * stall_cells[i] - cycle));
      length = planner.range(1200, 3600);
      step($sformatf("stall of %0d cycles from cell %0d", length, stall_cells[i]));
      ready_mode = 3;
      wait_cycles(length);
      ready_mode = 0;
      wait_cycles(1500);
    end
  endtask

  // the first hits on two to four head pairs, a few tracks below cell 245, a little noise and hits without
  // updates up to the full-rate length; at least eight peaks, one of the eight kept on cells 252 to 255
  task automatic plan_stall_events(int heads[4], int filler, int count);
    for (int i = 0; i < count; i++) begin
      bit [23:0] hits[$];
      peak_t peaks[$];
      int tries, late, head_hits;
      for (tries = 0; tries < 20; tries++) begin
        int first, used, length;
        hits.delete();
        first = planner.range(0, 3);
        used = planner.range(2, 4);
        for (int h = 0; h < used; h++) repeat (3) hits.push_back(planner.hit(15, heads[(first + h) % 4]));
        head_hits = hits.size();
        planner.shuffle(hits, 0, head_hits - 1);

        // with all four head pairs every peak is on cells 249 to 255
        for (int t = used == 4 ? 0 : planner.range(2, 4); t > 0; t--)
          void'(planner.track(hits, planner.range(0, 2), planner.range(0, 14)));
        planner.noise(hits, planner.range(0, 8), 15);
        length = planner.range(129, 140);
        while (hits.size() < length) hits.push_back(planner.hit(planner.range(0, 15), filler));
        planner.shuffle(hits, head_hits, hits.size() - 1);
        count_peaks(hits, model.threshold, peaks);
        late = 0;
        for (int p = 0; p < MAX_PEAKS && p < peaks.size(); p++)
          if (peaks[p].cell_index >= 252) late++;
        if (peaks.size() >= MAX_PEAKS && late > 0) break;
      end
      if (tries == 20) fail("bench error: no event with eight peaks and a kept one on cells 252 to 255");
      planner.close(hits);
    end
  endtask

  // a ring command and a core reset at every state of its handshake: answered 00, or as usual if its
  // acknowledge reached the ring first, and no hit taken until enable is written again
  task automatic run_handshake_reset();
    int edges[4][$];
    int write_pair, read_pair, cases;
    write_pair = planner.free_pair();
    read_pair = planner.free_pair();
    planner.use_pools();
    edges[0] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 17, 20, 24, 28, 33, 38};
    edges[1] = '{0, 1, 2, 3, 5, 7, 9, 11, 14, 18, 23, 29, 36};
    edges[2] = edges[0];
    edges[3] = edges[1];
    start_up();
    load_tables();
    ring_write(SPACE_LOW, {3'b0, 8'(write_pair)}, 32'h1357_9bdf);
    ring_write(SPACE_HIGH, {3'b1, 8'(read_pair)}, 32'h2468_ace0);
    events_at_enable = event_count;
    configure(6);
    plan_handshake_traffic();
    cases = 0;
    for (int kind = 0; kind < 4; kind++)
      foreach (edges[kind][i]) begin
        handshake_case(kind, edges[kind][i], write_pair, read_pair, cases);
        cases++;
      end
  endtask

  longint events_at_enable;

  // three events queued: a short one to be scored soon, and long ones for the reset to cut
  task automatic plan_handshake_traffic();
    int queued;
    queued = 0;
    foreach (hit_queue[i]) queued += hit_queue[i][0];
    if (queued >= 3) return;
    planner.add_event(planner.range(20, 40), 2);
    for (int i = queued + 1; i < 3; i++) planner.add_event(planner.range(130, 140));
    send_plan();
  endtask

  task automatic handshake_case(int kind, int edges_after, int write_pair, int read_pair, int index);
    bit [47:0] command;
    bit [8:0] write_address;
    bit [31:0] word, old_word, new_word;
    realtime reset_time;
    longint transfers_at_reset;
    int waited, under_way;
    longint words_needed;

    // one event scored, the next under way
    under_way = planner.range(8, 60);
    words_needed = -1;
    waited = 0;
    while (words_needed < 0 || received_words < words_needed || event_hits.size() < under_way) begin
      @(negedge core_clk);
      if (words_needed < 0 && event_count > events_at_enable) words_needed = received_words + expected_words.size();
      if (++waited > 20000) begin
        fail("no event scored and the next one under way before the reset");
        break;
      end
    end

    write_address = {1'b0, 8'(write_pair)};
    old_word = model.table_low[write_address];
    new_word = {16'hc0de, 16'(index)};
    case (kind)
      0: command = make_segment(OP_WRITE, SPACE_REGISTERS, REG_CONTROL, 32'd1);
      1: command = make_segment(OP_WRITE, SPACE_REGISTERS, REG_THRESHOLD, 32'd9);
      2: command = make_segment(OP_WRITE, SPACE_LOW, {2'b0, write_address}, new_word);
      default: command = make_segment(OP_READ, SPACE_HIGH, {3'b1, 8'(read_pair)}, 32'b0);
    endcase
    step($sformatf("%s, core reset %0d edges after the request", segment_text(command), edges_after));

    // the reset comes 0.6 of a period after a core edge, while the table pins are steady
    ring_shift(command);
    ring_update = 1'b1;
    @(posedge ring_clk);
    reset_time = core_edge_after($realtime) + (edges_after + 0.6) * core_period;
    fork
      begin
        ring_step();
        ring_update = 1'b0;
      end
      begin
        #(reset_time - $realtime);
        assert_core_reset();
        transfers_at_reset = transfers;
      end
    join

    // before the third core edge after the request the core cannot have seen it
    if (edges_after <= 1) ring_pending_cut = CUT_IDLE;
    release_core_reset_at($realtime + planner.range(1, 12) * core_period);

    // answer, table word and registers after the sweep, hits offered
    plan_handshake_traffic();
    if (kind == 2) ring_read(SPACE_LOW, {2'b0, write_address});
    ring_read(SPACE_REGISTERS, REG_CONTROL);
    ring_read(SPACE_REGISTERS, REG_THRESHOLD);
    if (index % 4 == 0) begin
      ring_read(SPACE_REGISTERS, REG_CURVATURE_SLOPE);
      ring_read(SPACE_REGISTERS, REG_PROJECTION_SLOPE);
    end
    ring_read(SPACE_REGISTERS, REG_STATUS);
    ring_write(SPACE_REGISTERS, REG_THRESHOLD, 32'd6);
    if (hit_valid !== 1'b1) fail("bench error: no hit offered before enable is written again");
    if (transfers != transfers_at_reset)
      fail($sformatf("%0d hits transferred after the core reset before enable was written again",
                     transfers - transfers_at_reset));
    events_at_enable = event_count;
    ring_write(SPACE_REGISTERS, REG_CONTROL, 32'd1);
    ring_flush();
    step($sformatf("the cut command answered %b", ring_cut_status));
    if (kind == 2) begin
      word = ring_read_words[{SPACE_LOW, 2'b0, write_address}];
      check_cut_table_word(word, old_word, new_word);
      model.table_low[write_address] = word;
      known_low[write_address] = 1'b1;
    end
    watchdog_start = $realtime;
  endtask

  // A core reset just after the ring node has taken the acknowledge of a finished command, while that
  // acknowledge still stands in the ring's synchronizer: the command answers as usual, never 00.
  task automatic run_acknowledge_reset();
    bit [8:0] address;
    int delays[3] = '{2, 25, 48};
    address = {1'b0, 8'(planner.free_pair())};
    start_up();
    ring_write(SPACE_LOW, {2'b0, address}, 32'h5a5a_c3c3);
    ring_flush();
    for (int kind = 0; kind < 2; kind++)
      foreach (delays[i]) begin
        bit [47:0] command;
        if (kind == 0) command = make_segment(OP_WRITE, SPACE_REGISTERS, REG_THRESHOLD, 32'(21 + i));
        else command = make_segment(OP_READ, SPACE_LOW, {2'b0, address}, 32'b0);
        acknowledge_case(command, delays[i]);
      end
  endtask

  // core edge that raises the acknowledge: three edges after the load edge
  function automatic realtime acknowledge_time(realtime update_time);
    return (core_load_edge(update_time) + 3 - 0.5) * core_period;
  endfunction

  task automatic acknowledge_case(bit [47:0] command, real delay_ns);
    realtime acknowledge_at;
    step($sformatf("%s, core reset %0.1f ns after the ring takes the acknowledge", segment_text(command), delay_ns));
    ring_shift(command);
    ring_update = 1'b1;
    @(posedge ring_clk);
    acknowledge_at = acknowledge_time($realtime);
    fork
      begin
        ring_step();
        ring_update = 1'b0;
      end
      begin
        // the ring samples the acknowledge at the first edge after it rises and drops the request two edges later
        do @(posedge ring_clk); while ($realtime < acknowledge_at);
        if ($realtime - acknowledge_at < 0.5) fail("bench error: ring edge on the acknowledge edge");
        repeat (2) @(posedge ring_clk);
        #(delay_ns);
        assert_core_reset();
        ring_pending_cut = CUT_NONE;
      end
    join
    if (ring_edge - ring_pending_edge >= RING_IDLE_EDGES) fail("bench error: reset after the idle minimum");
    release_core_reset_at($realtime + planner.range(1, 6) * core_period);
    ring_idle(RING_IDLE_EDGES);
    ring_flush();
    if (ring_seen[47:46] != command[47:46])
      fail($sformatf("status %b for a command whose acknowledge the ring took %0.1f ns before the core reset",
                     ring_seen[47:46], delay_ns));
  endtask

  // sector mask

  task automatic write_sector_mask(bit [15:0] mask);
    ring_write(SPACE_REGISTERS, REG_SECTOR_MASK, {16'b0, mask});
  endtask

  // the masked-hit count read back, against the model and against the masked transfers counted here
  task automatic check_masked_hits(longint expected);
    bit [31:0] word;
    ring_fetch(SPACE_REGISTERS, REG_MASKED_HITS, word);
    if (expected >= 0 && longint'(word) != expected)
      fail($sformatf("masked_hits %0d, %0d hits were masked", word, expected));
  endtask

  function automatic void start_comparison();
    unmasked_differ = 0;
    unmasked_compared = 0;
    compare_unmasked = 1'b1;
  endfunction

  // the workload with sector 15 masked, whose tracks give most of its peaks
  task automatic run_mask_workload();
    longint first_index, first_cycle, masked_before;
    real cycles_per_hit;
    plan_workload(6);
    start_up();
    load_tables();
    configure(10, 40, 20);
    write_sector_mask(16'h8000);
    ring_flush();
    masked_before = masked_transfers;
    first_index = transfers;
    start_comparison();
    send_plan();
    wait_transfers(first_index + 1);
    first_cycle = last_transfer_cycle;
    wait_drained(100000);
    compare_unmasked = 1'b0;
    cycles_per_hit = real'(last_transfer_cycle - first_cycle) / real'(transfers - first_index - 1);
    $display("mask_workload: %0d of %0d events differ from the model without the mask, %0d hits masked, %0.3f cycles per hit",
             unmasked_differ, unmasked_compared, masked_transfers - masked_before, cycles_per_hit);
    if (unmasked_differ == 0) fail("no event differs from the model without the mask");
    if (cycles_per_hit > 4.0) fail($sformatf("%0.3f cycles per hit with sector 15 masked", cycles_per_hit));
    check_masked_hits(masked_transfers - masked_before);
  endtask

  // events that end on a masked hit: five hits of a pair in sector 5 and a last hit in masked sector 4 whose
  // update would lift their highest cell to the threshold
  task automatic run_mask_last();
    bit [23:0] hits[$];
    peak_t peaks[$];
    int pair, last_pair, threshold;
    last_pair = -1;
    for (int wire_index = 0; wire_index < 16 && last_pair < 0; wire_index++) begin
      int column, cell_index, highest;
      pair = planner.pool_pair[0][wire_index];
      if (pair < 0) continue;
      hits.delete();
      repeat (5) hits.push_back(make_hit(5, pair >> 4, pair & 15, 11'd0, 1'b0));
      count_peaks(hits, 1, peaks);
      highest = 0;
      foreach (geometry_model.count[c, k])
        if (geometry_model.count[c][k] > highest) begin
          highest = geometry_model.count[c][k];
          column = c;
          cell_index = k;
        end
      threshold = highest + 1;
      for (int candidate = 0; candidate < 256 && last_pair < 0; candidate++) begin
        peak_t with_last[$];
        if (!planner.lands_on(1'b0, candidate, 4, column, cell_index)
            && !planner.lands_on(1'b1, candidate, 4, column, cell_index)) continue;
        hits.push_back(make_hit(4, candidate >> 4, candidate & 15, 11'd0, 1'b1));
        count_peaks(hits, threshold, with_last);
        void'(hits.pop_back());
        count_peaks(hits, threshold, peaks);
        if (with_last.size() > 0 && peaks.size() == 0) last_pair = candidate;
      end
    end
    hits.delete();
    if (last_pair < 0) begin
      fail("bench error: no pair in sector 4 reaches the highest cell of a pool pair in sector 5");
      return;
    end
    step($sformatf("pair %0d in sector 5, last hit on pair %0d in sector 4, threshold %0d", pair, last_pair,
                   threshold));

    // short, full-rate and short again, each ending on the masked hit
    for (int i = 0; i < 3; i++) begin
      if (i == 1) begin
        void'(planner.track(hits, 1, 9));
        planner.noise(hits, 135 - hits.size(), 4);
        planner.shuffle(hits, 0, hits.size() - 1);
      end
      repeat (5) hits.push_back(planner.hit(5, pair));
      hits.push_back(planner.hit(4, last_pair));
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(threshold);
    write_sector_mask(16'h0010);
    ring_flush();
    start_comparison();
    send_plan();
    wait_drained(100000);
    compare_unmasked = 1'b0;
    if (unmasked_differ < 2)
      fail($sformatf("%0d events ending on a masked hit differ from the model without the mask, expected 2 or more",
                     unmasked_differ));
  endtask

  // one-hit events, in masked sectors 3 and 12 and in unmasked ones, at threshold 1
  task automatic run_mask_single();
    bit [23:0] hits[$];
    peak_t peaks[$];
    int pair;
    pair = planner.pool_pair[1][8];
    hits.push_back(make_hit(3, pair >> 4, pair & 15, 11'd0, 1'b1));
    count_peaks(hits, 1, peaks);
    if (peaks.size() == 0) fail("bench error: a single hit of the pool pair gives no peak");
    hits.delete();
    for (int i = 0; i < 6; i++) begin
      hits.push_back(planner.hit(i % 2 == 0 ? (i % 4 == 0 ? 3 : 12) : i + 4, pair));
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(1);
    write_sector_mask(16'h1008);
    ring_flush();
    start_comparison();
    send_plan();
    wait_drained(100000);
    compare_unmasked = 1'b0;
    if (unmasked_differ != 3)
      fail($sformatf("%0d one-hit events differ from the model without the mask, expected the 3 masked ones",
                     unmasked_differ));
  endtask

  // every sector masked over full-rate and short events: one found = 0 word for each, the found = 0 latency
  // checked by the sink, and the full rate kept; then no sector masked
  task automatic run_mask_all();
    longint first_index, first_cycle, events_before, words_before, found_before, latencies_before;
    int long_hits;
    real cycles_per_hit;
    long_hits = 0;
    for (int i = 0; i < 4; i++) begin
      planner.add_event(planner.range(130, 140), 3);
      long_hits = planner.plan.size();
    end
    planner.add_event(planner.range(1, 40), 2);
    planner.add_event(1, 1);
    planner.add_event(planner.range(130, 140), 3);
    start_up();
    load_tables();
    configure(6);
    write_sector_mask(16'hffff);
    ring_flush();
    events_before = event_count;
    words_before = received_words;
    found_before = found_words;
    latencies_before = latency_checked;
    first_index = transfers;
    send_plan();
    wait_transfers(first_index + 1);
    first_cycle = last_transfer_cycle;
    wait_transfers(first_index + long_hits);
    cycles_per_hit = real'(last_transfer_cycle - first_cycle) / real'(long_hits - 1);
    wait_drained(100000);
    $display("mask_all: %0d events, %0d words, %0d found, %0d latencies checked, %0.3f cycles per hit",
             event_count - events_before, received_words - words_before, found_words - found_before,
             latency_checked - latencies_before, cycles_per_hit);
    if (received_words - words_before != event_count - events_before)
      fail($sformatf("%0d words for %0d events with every sector masked", received_words - words_before,
                     event_count - events_before));
    if (found_words != found_before) fail("a track found with every sector masked");
    if (latency_checked - latencies_before != event_count - events_before)
      fail("bench error: not every event with every sector masked had its latency checked");
    if (cycles_per_hit > 4.0) fail($sformatf("%0.3f cycles per hit with every sector masked", cycles_per_hit));
    check_masked_hits(transfers - first_index);

    write_sector_mask(16'h0000);
    ring_flush();
    planner.add_event(140, 3);
    send_plan();
    wait_drained(100000);
    if (found_words == found_before) fail("no track found after the mask was cleared");
  endtask

  // back-to-back full-rate events whose first and last hits, and the cells at the threshold, are in sector 6,
  // with the mask of sector 6 written in the middle of each event, so that every second event is masked whole
  task automatic run_mask_switch();
    bit [23:0] hits[$];
    peak_t peaks[$];
    int pair, filler, threshold;
    longint first_index, events_before;
    filler = planner.empty_pair();
    planner.pair_used[filler] = 1'b1;
    pair = -1;
    for (int wire_index = 0; wire_index < 16 && pair < 0; wire_index++) begin
      int candidate;
      candidate = planner.pool_pair[0][wire_index];
      if (candidate < 0) continue;
      hits.delete();
      repeat (6) hits.push_back(make_hit(6, candidate >> 4, candidate & 15, 11'd0, 1'b0));
      count_peaks(hits, 1, peaks);
      threshold = 0;
      foreach (geometry_model.count[c, k])
        if (geometry_model.count[c][k] > threshold) threshold = geometry_model.count[c][k];
      count_peaks(hits, threshold, peaks);
      if (peaks.size() == 0) continue;
      void'(hits.pop_back());
      count_peaks(hits, threshold, peaks);
      if (peaks.size() == 0) pair = candidate;
    end
    hits.delete();
    if (pair < 0) begin
      fail("bench error: no pool pair whose six hits alone reach the threshold");
      return;
    end
    for (int i = 0; i < 6; i++) begin
      hits.push_back(planner.hit(6, pair));
      repeat (4) hits.push_back(planner.hit(6, pair));
      while (hits.size() < 129) begin
        int sector;
        do sector = planner.range(0, 15); while (sector == 6);
        hits.push_back(planner.hit(sector, filler));
      end
      planner.shuffle(hits, 1, hits.size() - 1);
      hits.push_back(planner.hit(6, pair));
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(threshold);
    events_before = event_count;
    first_index = transfers;
    start_comparison();
    send_plan();
    wait_transfers(first_index + 1);
    for (int i = 0; i < 5; i++) begin
      while (event_count < events_before + i) @(negedge core_clk);
      step($sformatf("sector 6 %s during event %0d", i % 2 == 0 ? "masked" : "unmasked", i));
      write_sector_mask(i % 2 == 0 ? 16'h0040 : 16'h0000);
    end
    ring_flush();
    wait_drained(100000);
    compare_unmasked = 1'b0;
    write_sector_mask(16'h0000);
    ring_flush();
    if (unmasked_differ != 3)
      fail($sformatf("%0d of %0d events differ from the model without the mask, expected every second one of 6",
                     unmasked_differ, unmasked_compared));
  endtask

  // masked_hits read and cleared while every hit is masked, the clears at four phases of the ring clock against
  // the core's so that some fall on the edge of a count; a clear presets the count with +count_preset
  task automatic run_mask_count();
    bit [23:0] hits[$];
    int filler;
    filler = planner.empty_pair();
    planner.pair_used[filler] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      repeat (300) hits.push_back(planner.hit(7, filler));
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(6);
    write_sector_mask(16'h0080);
    ring_flush();
    check_masked_hits(0);
    clears_with_count = 0;
    send_plan();
    wait_transfers(transfers + 40);
    step("count read while hits are masked");
    ring_read(SPACE_REGISTERS, REG_MASKED_HITS);
    for (int i = 0; i < 4; i++) begin
      // the clock loop clears the stretch at each rising edge, so it is set just after one
      if (i > 0) begin
        @(posedge ring_clk);
        ring_stretch = core_period;
      end
      ring_write(SPACE_REGISTERS, REG_MASKED_HITS, 32'(i));
      ring_read(SPACE_REGISTERS, REG_MASKED_HITS);
    end
    ring_flush();
    if (hit_queue.size() == 0) fail("bench error: the masked hits ran out before the last clear");
    wait_drained(100000);
    check_masked_hits(-1);
    $display("mask_count: 4 clears while hits are masked, %0d on the edge of a count", clears_with_count);
    if (clears_with_count == 0 && !count_preset_given) fail("bench error: no clear fell on the edge of a count");

    // a long count, whose carries cross bit 13 (and with a preset, bit 24 or the ceiling)
    step("clear, then 8,200 masked hits");
    ring_write(SPACE_REGISTERS, REG_MASKED_HITS, 32'd0);
    ring_flush();
    repeat (8200) hits.push_back(planner.hit(7, filler));
    planner.close(hits);
    send_plan();
    wait_drained(100000);
    check_masked_hits(count_preset_given ? -1 : 8200);
    if (count_preset_given) begin
      longint expected;
      expected = longint'(count_preset) + 8200;
      if (expected > longint'(COUNT_CEILING)) expected = longint'(COUNT_CEILING);
      $display("mask_count: preset %h, masked_hits %h after 8200 masked hits", count_preset, model.masked_hits);
      if (longint'(model.masked_hits) != expected)
        fail($sformatf("bench error: the count preset to %h ends at %h, not %h", count_preset, model.masked_hits,
                       expected));
    end
  endtask

  // a ring reset keeps the mask and the count, a core reset in the middle of a partly masked event clears both
  task automatic run_mask_reset();
    bit [23:0] hits[$];
    longint masked_before;
    for (int i = 0; i < 2; i++) begin
      void'(planner.track(hits, 0, 2));
      void'(planner.track(hits, 1, 8));
      planner.noise(hits, 135 - hits.size());
      planner.shuffle(hits, 0, hits.size() - 1);
      planner.close(hits);
    end
    start_up();
    load_tables();
    configure(6);
    write_sector_mask(16'h0104);
    ring_flush();
    masked_before = masked_transfers;
    send_plan();
    wait_drained(100000);
    ring_read(SPACE_REGISTERS, REG_SECTOR_MASK);
    check_masked_hits(masked_transfers - masked_before);

    step("ring reset");
    ring_rst_n = 1'b0;
    ring_idle(3);
    #(7.3);
    ring_rst_n = 1'b1;
    ring_idle(RING_IDLE_EDGES + 2);
    ring_read(SPACE_REGISTERS, REG_SECTOR_MASK);
    check_masked_hits(masked_transfers - masked_before);
    void'(planner.track(hits, 0, 2));
    planner.noise(hits, 135 - hits.size());
    planner.close(hits);
    send_plan();
    wait_drained(100000);
    check_masked_hits(masked_transfers - masked_before);

    step("core reset in a partly masked event");
    void'(planner.track(hits, 0, 2));
    void'(planner.track(hits, 1, 8));
    planner.noise(hits, 300 - hits.size());
    planner.shuffle(hits, 0, hits.size() - 1);
    planner.close(hits);
    send_plan();
    wait_transfers(transfers + 150);

    // the reset comes half a cycle after a masked hit's transfer, while its drop pulse is high
    masked_before = masked_transfers;
    while (masked_transfers == masked_before) @(negedge core_clk);
    assert_core_reset();
    #(200.0 + core_period * 0.41);
    release_core_reset();
    ring_idle(RING_IDLE_EDGES);
    ring_read(SPACE_REGISTERS, REG_SECTOR_MASK);
    check_masked_hits(-1);

    // the events after the reset have their tracks in sectors 2 and 8, which must count again
    for (int i = 0; i < 2; i++) begin
      void'(planner.track(hits, 0, 2));
      void'(planner.track(hits, 1, 8));
      planner.noise(hits, 135 - hits.size());
      planner.shuffle(hits, 0, hits.size() - 1);
      planner.close(hits);
    end
    configure(6);
    start_comparison();
    send_plan();
    wait_drained(100000);
    compare_unmasked = 1'b0;
    if (unmasked_differ != 0) fail("an event after the core reset differs from the model without the mask");
    check_masked_hits(0);
  endtask

  // ties of the maximum rule on table words of the bench's own, one shape to an event and then together
  bit [23:0] tie_shapes[$];

  task automatic run_ties();
    bit [23:0] hits[$];
    bit [23:0] column[$];
    int pair, beside;
    reconfigure(6);
    step("ties");

    // counts of 9 in cells 40 and 41 of column 3, counts of 4 beside them
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 3, 0, 2);
    planner.set_entry(pair, 1'b1, 3, 1, 1);
    beside = planner.free_pair();
    planner.set_entry(beside, 1'b0, 2, -1, 0);
    planner.set_entry(beside, 1'b1, 4, 1, 3);
    repeat (4) hits.push_back(planner.hit(2, beside));
    repeat (9) hits.push_back(planner.hit(2, pair));
    close_tie(hits, 1, "vertical pair", 1'b1);

    // diagonal pair at (88, 1) and (89, 2)
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 1, 0, 3);
    planner.set_entry(pair, 1'b1, 2, 1, 0);
    repeat (7) hits.push_back(planner.hit(5, pair));
    close_tie(hits, 1, "diagonal pair", 1'b1);

    // anti-diagonal pair at (152, 5) and (153, 4)
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 5, 0, 1);
    planner.set_entry(pair, 1'b1, 4, 1, 2);
    repeat (8) hits.push_back(planner.hit(9, pair));
    close_tie(hits, 1, "anti-diagonal pair", 1'b1);

    // 2x2 plateau in cells 200 and 201 of columns 6 and 7
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 6, 0, 0);
    planner.set_entry(pair, 1'b0, 7, 0, 3);
    planner.set_entry(pair, 1'b1, 6, 1, 2);
    planner.set_entry(pair, 1'b1, 7, 1, 1);
    repeat (6) hits.push_back(planner.hit(12, pair));
    close_tie(hits, 1, "plateau", 1'b1);

    // V of (232, 1) and (232, 3) over (233, 2): two peaks
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 1, 0, 1);
    planner.set_entry(pair, 1'b0, 3, 0, 2);
    planner.set_entry(pair, 1'b1, 2, 1, 3);
    repeat (6) hits.push_back(planner.hit(14, pair));
    close_tie(hits, 2, "V", 1'b1);

    // one cell of exactly 40 in column 2, where the quality holds at 7 and count[4:2] alone gives 2
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 2, 3, 1);
    repeat (40) hits.push_back(planner.hit(6, pair));
    close_tie(hits, 1, "count of 40", 1'b0);
    if (geometry_model.count[2][16 * 6 + 8 + 3] != 40)
      fail($sformatf("bench error: the cell meant for 40 holds %0d", geometry_model.count[2][16 * 6 + 8 + 3]));

    // across the wrap: cells 255 and 0 of column 4, then diagonal, anti-diagonal and 2x2 across it
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 4, 7, 2);
    planner.set_entry(pair, 1'b1, 4, 8, 1);
    repeat (6) hits.push_back(planner.hit(15, pair));
    close_tie(hits, 1, "pair across the wrap", 1'b1);
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 0, 7, 0);
    planner.set_entry(pair, 1'b1, 1, 8, 3);
    repeat (6) hits.push_back(planner.hit(15, pair));
    close_tie(hits, 1, "diagonal across the wrap", 1'b0);
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 7, 7, 3);
    planner.set_entry(pair, 1'b1, 6, 8, 0);
    repeat (6) hits.push_back(planner.hit(15, pair));
    close_tie(hits, 1, "anti-diagonal across the wrap", 1'b0);
    pair = planner.free_pair();
    planner.set_entry(pair, 1'b0, 2, 7, 1);
    planner.set_entry(pair, 1'b0, 3, 7, 2);
    planner.set_entry(pair, 1'b1, 2, 8, 2);
    planner.set_entry(pair, 1'b1, 3, 8, 1);
    repeat (6) hits.push_back(planner.hit(15, pair));
    close_tie(hits, 1, "plateau across the wrap", 1'b0);

    hits = tie_shapes;
    planner.shuffle(hits, 0, hits.size() - 1);
    close_tie(hits, 7, "shapes together", 1'b0);
    send_plan();

    // a column of equal counts all round the azimuth has no peak, and one pair of higher cells has one
    reconfigure(1);
    step("column all round");
    for (int i = 0; i < 8; i++) begin
      pair = planner.free_pair();
      planner.set_entry(pair, 1'b0, 5, 2 * i - 8, i % 4);
      planner.set_entry(pair, 1'b1, 5, 2 * i - 7, 3 - i % 4);
      for (int sector = 0; sector < 16; sector++) column.push_back(planner.hit(sector, pair));
    end
    planner.shuffle(column, 0, column.size() - 1);
    hits = column;
    close_tie(hits, 0, "column all round", 1'b0);
    hits = column;
    hits.push_back(column[planner.range(0, column.size() - 1)]);
    close_tie(hits, 1, "column all round with one pair of cells higher", 1'b0);
    send_plan();
  endtask

  // an event of tie shapes, checked for its number of peaks on the planned table words
  function automatic void close_tie(ref bit [23:0] hits[$], input int peaks_expected, string name, bit keep);
    peak_t peaks[$];
    count_peaks(hits, model.threshold, peaks);
    if (peaks.size() != peaks_expected)
      fail($sformatf("bench error: %s gives %0d peaks, expected %0d", name, peaks.size(), peaks_expected));
    if (keep) foreach (hits[i]) tie_shapes.push_back(hits[i]);
    planner.close(hits);
  endfunction

endmodule
