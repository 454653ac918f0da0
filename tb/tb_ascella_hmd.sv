// Ascella-HMD testbench
package hmd_bench_pkg;
  import hmd_model_pkg::*;

  // Must match the block's SLICE_BITS
  localparam int SLICE_BITS = 24;

  // Cycles from a region's last word to its buffer write, and from there to the bus
  localparam int REGION_LATENCY = 15;
  localparam int BUILDER_LATENCY = 6;

  // Pause before a region's last word, so that the stream's pipeline holds nothing else
  localparam int SETTLE_GAP = 20;

  // Edges from the reset's release to the edge where the block leaves reset
  localparam int RELEASE_EDGES = 3;

  localparam int DEFAULT_TIMEOUT = 64;

  // Hit buffer size and the free slots that a decoder keeps beyond its hits in flight
  localparam int BUFFER_HITS = 1024;
  localparam int HIT_RESERVE = 100;
  localparam int FULL_STALL_CYCLES = 64;

  // Slack for the frame's first words and the tag decode, far below one timeout a tag
  localparam int AHEAD_MARGIN = 64;

  // Words that a stream can take of a frame that it does not decode: input register, skid buffer,
  // 256-bit bit buffer, and two more words for the slices between the bit buffer and the loop
  localparam int HELD_WORDS = 2 + 256 / 64 + 2;

  // Cycles from a status request to its beat when no tag is being sent
  localparam int QUIET_STATUS_CYCLES = 20;
  localparam int COUNTER_MAX = 1023;

  typedef struct packed {
    bit [63:0] data;
    bit        frame;
    bit        discard;
    bit [31:0] gap;
  } stream_item_t;

  typedef struct packed {
    bit [15:0] data;
    bit [31:0] gap;
  } config_item_t;

  typedef stream_word_t word_queue_t[$];

  // Stimulus, expectations and directed cases
  class bench_env;
    scoreboard board;
    event_generator generator;
    frame_encoder encoder;
    string test_name;
    real period_ns;
    longint cycle;
    longint release_edges;
    longint watchdog_limit;
    bit armed;
    bit rst_n_value;
    bit test_mode_value;
    event tick_event;
    event fall_event;
    event reset_change;

    stream_item_t send_queue [4][$];
    bit [3:0] presenting;
    bit [3:0] accepted;
    bit [3:0] hold;
    int gap_left [4];
    longint idle_cycles [4];
    longint frame_accept_cycle [4];
    longint ready_low_cycles [4];
    longint ready_low_streak [4];
    longint ready_low_longest [4];

    config_item_t config_queue [$];
    bit config_presenting;
    bit config_accepted;
    int config_gap_left;
    longint config_accept_cycle;
    longint config_words;

    int hit_ready_pct;
    int random_gap;
    int hit_ready_period;
    int hit_ready_on;
    bit bus_hold;
    bit stall_previous;
    bit [275:0] beat_previous;
    longint last_beat_cycle;

    // Shadow of the configuration registers
    bit [3:0] enable_register;
    bit [4:0] window_register;
    bit [11:0] timeout_register;
    int missing_expected [4];

    function new();
      cycle = 0;
      release_edges = 0;
      armed = 0;
      rst_n_value = 0;
      test_mode_value = 0;
      hit_ready_pct = 100;
      hit_ready_period = 0;
      hit_ready_on = 0;
      random_gap = 0;
      bus_hold = 0;
      presenting = 0;
      accepted = 0;
      hold = 0;
      config_presenting = 0;
      config_gap_left = -1;
      config_words = 0;
      for (int s = 0; s < STREAMS; s++) begin
        gap_left[s] = -1;
        ready_low_cycles[s] = 0;
        ready_low_streak[s] = 0;
        ready_low_longest[s] = 0;
      end
      watchdog_limit = 64'd200000;
      board = new();
      generator = new();
      encoder = new();
      reset_shadow();
    endfunction

    function automatic bit in_reset();
      return !rst_n_value || (!test_mode_value && release_edges < RELEASE_EDGES);
    endfunction

    function automatic int window_effective(bit [4:0] value);
      if (value == 0) return 1;
      if (value > 16) return 16;
      return value;
    endfunction

    // Apply a configuration word at the edge that takes it
    function automatic void apply_identifier(bit [15:0] word);
      if (word[15:12] >= 1 && word[15:12] <= 4) board.streams[word[15:12] - 1].chip_id = word[9:0];
    endfunction

    function automatic void apply_config(bit [15:0] word);
      case (word[15:12])
        4'd0: begin
          for (int s = 0; s < STREAMS; s++) begin
            if (enable_register[s] && !word[s]) board.streams[s].disable_stream();
            if (!enable_register[s] && word[s]) board.streams[s].enable_stream();
          end
          enable_register = word[3:0];
        end
        4'd5: window_register = word[4:0];
        4'd6: timeout_register = word[11:0];
        4'd7: board.status_request_edges.push_back(config_accept_cycle);
        default: ;
      endcase
    endfunction

    // Close the model's open frame when a pause outlasts the timeout
    function automatic void model_timeout(int s);
      longint limit = longint'(timeout_register) * 16;
      longint planned;
      if (!board.streams[s].frame_open || timeout_register == 0 || presenting[s] || !rst_n_value) return;
      if (send_queue[s].size() == 0 || hold[s]) planned = 64'd1 << 40;
      else planned = idle_cycles[s] + (gap_left[s] < 0 ? send_queue[s][0].gap : gap_left[s]);
      if (idle_cycles[s] == limit - 4) begin
        if (planned >= limit + 8) board.streams[s].timeout();
        else if (planned > limit - 8)
          fail($sformatf("stimulus: stream %0d pause of %0d cycles too close to the timeout", s, planned));
      end
    endfunction

    // Waiting
    task automatic tick(int count = 1);
      repeat (count) @(tick_event);
    endtask

    function automatic void report_outstanding_once();
      board.report_outstanding();
    endfunction

    // End the run at the watchdog, without waiting
    function automatic void abort_run();
      $display("BENCH FAIL %s: watchdog at cycle %0d, %0d failed checks", test_name, cycle, failures);
      $finish;
    endfunction

    task automatic finish_run();
      tick(50);
      board.report_outstanding();
      note($sformatf("%s: %0d failed checks", test_name, failures));
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // Reset the block, asserting rst_n between clock edges
    task automatic apply_reset(int cycles = 4);
      tick();
      #1;
      rst_n_value = 1'b0;
      -> reset_change;
      armed = 1;
      for (int s = 0; s < STREAMS; s++) send_queue[s].delete();
      config_queue.delete();
      board.reset();
      reset_shadow();
      tick(cycles);
      @(fall_event);
      rst_n_value = 1'b1;
      -> reset_change;
      board.reset();
      reset_shadow();
    endtask

    function automatic void reset_shadow();
      enable_register = 4'hF;
      window_register = 5'd16;
      timeout_register = 12'(DEFAULT_TIMEOUT);
      for (int s = 0; s < STREAMS; s++) begin
        missing_expected[s] = 0;
        idle_cycles[s] = 0;
        accepted[s] = 0;
        hold[s] = 0;
      end
      stall_previous = 0;
      config_accepted = 0;
    endfunction

    // Reset, then wait until the block leaves reset
    task automatic start_case(string label);
      $display("[%0d] %s: %s", cycle, test_name, label);
      apply_reset();
      while (release_edges < RELEASE_EDGES) tick();
    endtask

    // Stimulus
    task automatic queue_words(int s, stream_word_t words[$], bit discard = 0, int first_gap = 0, int word_gap = 0);
      foreach (words[i]) begin
        stream_item_t item;
        item.data = words[i].data;
        item.frame = words[i].frame;
        item.discard = discard;
        item.gap = (i == 0) ? first_gap : word_gap + $urandom_range(random_gap);
        send_queue[s].push_back(item);
      end
    endtask

    function automatic void encode_checked(bit [7:0] tag, region_t regions[$], ref stream_word_t words[$],
                                           input bit [63:0] padding = 64'd0);
      stream_word_t frame_words[$];
      encoder.encode(tag, regions, frame_words, padding);
      if (!self_check(10'd0, tag, regions, frame_words)) fail($sformatf("model self-check failed on tag %0d", tag));
      foreach (frame_words[i]) words.push_back(frame_words[i]);
    endfunction

    // Pick regions of one or two hits in one column run, so that the region with the given last
    // flag ends exactly at the given bit of the frame. A closing region follows when it is not last.
    function automatic void regions_ending_at(int target, bit last, ref region_t regions[$]);
      bit [5:0] column = 6'($urandom_range(63, 1));
      for (int attempt = 0; attempt < 5000; attempt++) begin
        int length = 14;
        regions.delete();
        while (length < target) begin
          region_t region = '0;
          region.column = column;
          region.neighbour = 1'($urandom_range(1));
          region.row = 8'($urandom);
          region.pixels = generator.pick_pixels($urandom_range(2, 1));
          region.times = {$urandom, $urandom};
          encoder.bits.delete();
          encoder.put_region(region);
          length += encoder.bits.size();
          regions.push_back(region);
        end
        if (length == target) begin
          regions[$].last = last;
          if (!last) begin
            region_t region = regions[$];
            region.last = 1;
            region.neighbour = 1;
            regions.push_back(region);
          end
          return;
        end
      end
      fail($sformatf("stimulus: no regions found that end at bit %0d", target));
    endfunction

    task automatic send_event(int s, bit [7:0] tag, int hits, bit discard = 0, int first_gap = 0, int word_gap = 0);
      region_t regions[$];
      stream_word_t words[$];
      generator.make_regions(hits, regions);
      encode_checked(tag, regions, words);
      queue_words(s, words, discard, first_gap, word_gap);
    endtask

    task automatic config_write(bit [3:0] address, bit [11:0] value, int gap = 0);
      config_item_t item;
      longint target;
      item.data = {address, value};
      item.gap = gap;
      config_queue.push_back(item);
      target = config_words + config_queue.size() - (config_accepted ? 1 : 0);
      while (config_words < target) tick();
    endtask

    // Frames decoded in the four cycles after a TAG write may be judged against the old tag
    task automatic write_tag(bit [11:0] value);
      config_write(4'd8, value);
      tick(8);
    endtask

    // Change the enables while the affected streams hold still
    task automatic write_enable(bit [3:0] value);
      bit [3:0] changed = value ^ enable_register;
      int waited = 0;
      hold = hold | changed;
      while (((presenting | accepted) & changed) != 0 && waited < 200) begin
        tick();
        waited++;
      end
      config_write(4'd0, {8'd0, value});
      tick(4);
      hold = hold & ~changed;
    endtask

    task automatic wait_drained(int limit, string label);
      longint start = cycle;
      while (cycle - start < limit) begin
        bit busy = (config_queue.size() != 0) || board.outstanding() != 0;
        for (int s = 0; s < STREAMS; s++) if (send_queue[s].size() != 0) busy = 1;
        if (!busy && !board.in_tag) break;
        tick();
      end
      if (cycle - start >= limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles", label, limit));
        board.report_outstanding();
      end
    endtask

    task automatic request_status(output bit [255:0] data, input int limit = 3000);
      int count_before = board.status_data.size();
      longint start;
      bit quiet = !board.in_tag && board.outstanding() == 0;
      for (int s = 0; s < STREAMS; s++) if (send_queue[s].size() != 0) quiet = 0;
      config_write(4'd7, 12'd0);
      start = cycle;
      while (board.status_data.size() == count_before && cycle - start < limit) tick();
      if (board.status_data.size() == count_before) begin
        fail("status beat never arrived");
        data = '0;
      end else begin
        data = board.status_data[count_before];
        if (quiet && board.status_cycles[count_before] - config_accept_cycle > QUIET_STATUS_CYCLES)
          fail($sformatf("status beat %0d cycles after a request on an idle bus, bound %0d",
                         board.status_cycles[count_before] - config_accept_cycle, QUIET_STATUS_CYCLES));
      end
    endtask

    // Compare status fields; a negative expectation is not checked
    function automatic void check_status(string label, bit [255:0] data, int tag, int view);
      if (tag >= 0 && data[31:24] != tag[7:0])
        fail($sformatf("%s: status current tag %0d, expected %0d", label, data[31:24], tag));
      if (data[23:20] != enable_register)
        fail($sformatf("%s: status ENABLE %04b, expected %04b", label, data[23:20], enable_register));
      if (view >= 0 && data[19:16] != view[3:0])
        fail($sformatf("%s: status enable view %04b, expected %04b", label, data[19:16], view[3:0]));
      if (data[15:11] != window_effective(window_register))
        fail($sformatf("%s: status window %0d, expected %0d", label, data[15:11], window_effective(window_register)));
      if (data[171:160] != timeout_register)
        fail($sformatf("%s: status timeout %0d, expected %0d", label, data[171:160], timeout_register));
    endfunction

    function automatic void check_counters(string label, bit [255:0] data, bit [3:0] check_errors = 4'hF,
                                           bit [3:0] check_missing = 4'hF);
      for (int s = 0; s < STREAMS; s++) begin
        bit [31:0] lane = data[32 * (s + 1) +: 32];
        int discards = saturated(board.streams[s].discards);
        int errors = saturated(board.streams[s].errors);
        int missing = saturated(missing_expected[s]);
        if (lane[29:20] != discards)
          fail($sformatf("%s: stream %0d discarded %0d, expected %0d", label, s, lane[29:20], discards));
        if (check_errors[s] && lane[19:10] != errors)
          fail($sformatf("%s: stream %0d errors %0d, expected %0d", label, s, lane[19:10], errors));
        if (check_missing[s] && lane[9:0] != missing)
          fail($sformatf("%s: stream %0d missing %0d, expected %0d", label, s, lane[9:0], missing));
      end
    endfunction

    function automatic int saturated(int count);
      return (count > COUNTER_MAX) ? COUNTER_MAX : count;
    endfunction

    function automatic void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // Tags that every enabled stream sends, one random event each
    task automatic send_tags(bit [3:0] streams, int first_tag, int count, int low, int high, int word_gap = 0);
      for (int t = 0; t < count; t++)
        for (int s = 0; s < STREAMS; s++)
          if (streams[s]) send_event(s, 8'(first_tag + t), $urandom_range(high, low), 0, 0, word_gap);
    endtask

    // Worked example of the stream code
    task automatic check_example();
      region_t regions[$];
      region_t region;
      stream_word_t words[$];
      bit [31:0] expected[$] = '{32'h0005_4249, 32'h0005_c273, 32'h0005_e27c};
      stream_model model = new(0);
      region = '0;
      region.column = 6'd5;
      region.row = 8'h12;
      region.pixels = 16'h0004;
      region.times[3:0] = 4'h9;
      regions.push_back(region);
      region = '0;
      region.column = 6'd5;
      region.last = 1;
      region.neighbour = 1;
      region.pixels = 16'hC000;
      region.times[7:0] = 8'hC3;
      regions.push_back(region);
      encoder.encode(8'h2A, regions, words);
      if (encoder.bits.size() != 64 || words.size() != 1 || words[0].data != 64'h2a14_12a5_38cf_0000)
        fail($sformatf("stream code example: encoder gave %0d words, first %016h", words.size(), words[0].data));
      foreach (words[i]) model.accept(words[i], 0, i);
      if (model.records.size() != 1 || model.records[0].hits.size() != 3)
        fail("stream code example: decoded hit count differs from the example's table");
      else
        foreach (expected[i])
          if (model.records[0].hits[i] != expected[i])
            fail($sformatf("stream code example: hit %0d decoded as %08h, table gives %08h", i,
                           model.records[0].hits[i], expected[i]));
    endtask

    task automatic progress(longint start, int total_tags);
      if ((cycle - start) % 4000 == 0)
        note($sformatf("%0d of %0d tags delivered, %0d hits", board.tags_seen, total_tags, board.hits_seen));
    endtask

    task automatic wait_workload(int limit, int total_tags);
      longint start = cycle;
      while (cycle - start < limit) begin
        bit busy = board.outstanding() != 0 || board.in_tag;
        for (int s = 0; s < STREAMS; s++) if (send_queue[s].size() != 0) busy = 1;
        if (!busy) break;
        progress(start, total_tags);
        tick();
      end
      if (cycle - start >= limit) begin
        fail($sformatf("workload not drained after %0d cycles", limit));
        board.report_outstanding();
      end
    endtask

    // Stream's accepted payload bits per cycle, as a percentage of the slice
    function automatic real stream_rate(int s);
      longint words = board.streams[s].words_accepted - SETTLE_WORDS - 1;
      longint span = board.streams[s].last_accept - board.streams[s].settled_accept;
      if (board.streams[s].settled_accept < 0 || span <= 0) return 0.0;
      return 100.0 * real'(words * WORD_BITS) / real'(span * SLICE_BITS);
    endfunction

    task automatic run_workload();
      int events = 800;
      longint start;
      longint bits = 0;
      longint hits = 0;
      real lowest = 1000.0;
      void'($value$plusargs("events=%d", events));
      watchdog_limit = 64'(events) * 120 + 20000;
      start_case("sustained workload on four streams");
      start = cycle;

      // Draw more neighbour rows and longer column runs than the generator's default, to bring the
      // data with their framing to 16 bits a hit
      begin
        int neighbour_pct = generator.neighbour_pct;
        int run_max = generator.run_max;
        generator.neighbour_pct = 58;
        generator.run_max = 3;
        for (int e = 0; e < events; e++)
          for (int s = 0; s < STREAMS; s++) send_event(s, 8'(e), $urandom_range(48, 16));
        generator.neighbour_pct = neighbour_pct;
        generator.run_max = run_max;
      end
      note($sformatf("%0d events queued on each stream", events));

      wait_workload(events * 100 + 10000, events);
      for (int s = 0; s < STREAMS; s++) begin
        real rate = stream_rate(s);
        note($sformatf("stream %0d: %0d words, %0d hits, %0.2f%% of a slice", s,
                       board.streams[s].words_accepted, board.streams[s].hits_decoded, rate));
        if (rate < lowest) lowest = rate;
        bits += board.streams[s].words_accepted * WORD_BITS;
        hits += board.streams[s].hits_decoded;
      end
      if (board.hits_seen != hits) fail($sformatf("bus carried %0d hits, streams decoded %0d", board.hits_seen, hits));
      if (board.tags_seen != events) fail($sformatf("bus ended %0d tags, expected %0d", board.tags_seen, events));
      $display("FIGURE decode_rate_pct %0.2f", lowest);
      $display("FIGURE bits_per_hit %0.2f", real'(bits) / real'(hits));
      $display("FIGURE cycles %0d", last_beat_cycle - start);
      if (lowest < 97.0) fail($sformatf("workload: lowest stream at %0.2f%% of a slice a cycle, below 97%%", lowest));

      // A stream held back by the builder stops only with fewer than the reserve free in its buffer,
      // so by then it has decoded more hits than the buffer holds less the reserve
      note("stream 1 fills its buffer while stream 0 sends the next tag slowly");
      send_event(0, 8'(events), 60, 0, 0, 80);
      for (int t = 1; t < 13; t++) send_event(0, 8'(events + t), 16);
      for (int t = 0; t < 13; t++) send_event(1, 8'(events + t), 120);
      send_tags(4'b1100, events, 13, 16, 48);
      begin
        longint fill_start = cycle;
        longint backlog = -1;
        while (backlog < 0 && cycle - fill_start < 3000) begin
          if (ready_low_streak[1] >= FULL_STALL_CYCLES)
            backlog = board.streams[1].hits_decoded - board.streams[1].hits_sent;
          tick();
        end
        if (backlog < 0) fail("stream 1 never stalled on its full buffer");
        else begin
          note($sformatf("stream 1 stalled with %0d hits decoded and not yet sent", backlog));
          if (backlog < BUFFER_HITS - HIT_RESERVE + 1)
            fail($sformatf("stream 1 stalled with %0d hits decoded and not yet sent, fewer than %0d", backlog,
                           BUFFER_HITS - HIT_RESERVE + 1));
        end
      end
      wait_drained(10000, "full buffer after the workload");
    endtask

    task automatic run_dense();
      region_t regions[$];
      stream_word_t words[$];
      real rate;
      real lowest;
      real bits_per_hit;
      watchdog_limit = 50000;
      start_case("one stream at 16 bits a hit, single-hit regions");
      write_enable(4'b0001);
      for (int e = 0; e < 8; e++) begin
        generator.make_dense_regions(120, regions);
        words.delete();
        encode_checked(8'(e), regions, words);
        queue_words(0, words);
      end
      wait_drained(20000, "dense stream");
      rate = stream_rate(0);
      bits_per_hit = real'(board.streams[0].words_accepted * WORD_BITS) / real'(board.streams[0].hits_decoded);
      note($sformatf("stream 0: %0d words, %0d hits, %0.2f bits a hit", board.streams[0].words_accepted,
                     board.streams[0].hits_decoded, bits_per_hit));
      $display("FIGURE dense_decode_rate_pct %0.2f", rate);
      if (rate < 97.0) fail($sformatf("dense stream decoded %0.2f%% of a slice a cycle, below 97%%", rate));

      // Short and long entries mixed, averaging 16 bits, so that the second select often starts in the next slice
      start_case("one stream of single-hit regions of 10 and 22 bits in random order");
      write_enable(4'b0001);
      for (int e = 0; e < 8; e++) begin
        generator.make_mixed_regions(400, regions);
        words.delete();
        encode_checked(8'(e), regions, words);
        queue_words(0, words);
      end
      wait_drained(20000, "mixed entries");
      rate = stream_rate(0);
      bits_per_hit = real'(board.streams[0].words_accepted * WORD_BITS) / real'(board.streams[0].hits_decoded);
      note($sformatf("stream 0: %0d words, %0d hits, %0.2f bits a hit", board.streams[0].words_accepted,
                     board.streams[0].hits_decoded, bits_per_hit));
      $display("FIGURE mixed_decode_rate_pct %0.2f", rate);
      if (rate < 97.0) fail($sformatf("mixed entries decoded at %0.2f%% of a slice a cycle, below 97%%", rate));

      // A 16-hit region holds the expander for eight cycles while the loop commits a 22-bit region
      // about every cycle, so the regions behind it must find room in the expander's queue. Run each
      // stream alone in turn, so that every decoder's queue fills.
      lowest = 1000.0;
      for (int s = 0; s < STREAMS; s++) begin
        start_case($sformatf("stream %0d alone, 16-hit regions among single-hit regions of 22 bits", s));
        write_enable(4'(1 << s));
        for (int e = 0; e < 6; e++) begin
          make_wide_region_runs(20, regions);
          words.delete();
          encode_checked(8'(e), regions, words);
          queue_words(s, words);
        end
        wait_drained(20000, "16-hit regions");
        rate = stream_rate(s);
        bits_per_hit = real'(board.streams[s].words_accepted * WORD_BITS) / real'(board.streams[s].hits_decoded);
        note($sformatf("stream %0d: %0d words, %0d hits, %0.2f bits a hit, %0.2f%%", s, board.streams[s].words_accepted,
                       board.streams[s].hits_decoded, bits_per_hit, rate));
        if (rate < 97.0) fail($sformatf("stream %0d decoded 16-hit regions at %0.2f%% of a slice a cycle, below 97%%", s, rate));
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE wide_decode_rate_pct %0.2f", lowest);

      // Run the staging cases here, because the bench may have twelve runs at most
      run_staging();
    endtask

    // Column runs of one 16-hit region of 104 bits and 26 single-hit regions of 22 bits, all with a
    // row, in random order
    function automatic void make_wide_region_runs(int runs, ref region_t regions[$]);
      regions.delete();
      for (int r = 0; r < runs; r++) begin
        bit [5:0] column = 6'($urandom_range(63, 1));
        int wide = $urandom_range(26);
        for (int k = 0; k < 27; k++) begin
          region_t region = '0;
          region.column = column;
          region.last = (k == 26);
          region.row = 8'($urandom);
          region.pixels = (k == wide) ? 16'hFFFF : 16'h0001;
          region.times = {$urandom, $urandom};
          regions.push_back(region);
        end
      end
    endfunction

    // Runs of a 22-bit region with a row and three 12-bit neighbour regions, 16 bits a hit; the
    // last run holds what is left of the hit count
    function automatic void make_pattern_regions(int hits, ref region_t regions[$]);
      bit [15:0] two_bit_pixels[$];
      for (int p = 0; p < 16; p++) if (popcount16(16'(p)) == 2) two_bit_pixels.push_back(16'd1 << p);
      regions.delete();
      for (int placed = 0; placed < hits; placed += 4) begin
        bit [5:0] column = 6'($urandom_range(63, 1));
        int size = (hits - placed < 4) ? hits - placed : 4;
        for (int k = 0; k < size; k++) begin
          region_t region = '0;
          region.column = column;
          region.last = (k == size - 1);
          region.neighbour = (k != 0);
          region.row = 8'($urandom);
          region.pixels = (k == 0) ? 16'd1 : two_bit_pixels[$urandom_range(two_bit_pixels.size() - 1)];
          region.times[3:0] = 4'($urandom);
          regions.push_back(region);
        end
      end
    endfunction

    task automatic send_pattern_event(int s, bit [7:0] tag, int hits);
      region_t regions[$];
      stream_word_t words[$];
      make_pattern_regions(hits, regions);
      encode_checked(tag, regions, words);
      queue_words(s, words);
    endtask

    // Wait for the tags, then check every enabled stream's rate against 97%
    task automatic check_stream_rates(bit [3:0] streams, int tags, string figure);
      longint bits = 0;
      longint hits = 0;
      real lowest = 1000.0;
      wait_workload(tags * 150 + 10000, tags);
      for (int s = 0; s < STREAMS; s++) begin
        real rate;
        if (!streams[s]) continue;
        rate = stream_rate(s);
        note($sformatf("stream %0d: %0d words, %0d hits, %0.2f%% of a slice", s,
                       board.streams[s].words_accepted, board.streams[s].hits_decoded, rate));
        if (rate < lowest) lowest = rate;
        bits += board.streams[s].words_accepted * WORD_BITS;
        hits += board.streams[s].hits_decoded;
      end
      if (board.tags_seen != tags) fail($sformatf("%s: bus ended %0d tags, expected %0d", figure, board.tags_seen, tags));
      $display("FIGURE %s_rate_pct %0.2f", figure, lowest);
      $display("FIGURE %s_bits_per_hit %0.2f", figure, real'(bits) / real'(hits));
      if (lowest < 97.0) fail($sformatf("%s: lowest stream at %0.2f%% of a slice a cycle, below 97%%", figure, lowest));
    endtask

    // The builder holds a tag until its largest event is sent, so the other streams go on only as
    // far as their staging FIFOs reach
    task automatic run_staging();
      bit [3:0] streams = 4'hF;
      int tags = 300;
      void'($value$plusargs("streams=%h", streams));
      void'($value$plusargs("tags=%d", tags));
      watchdog_limit = cycle + 64'(tags) * 300 + 40000;

      start_case("streams in the 16-bit pattern, events of 15 to 47 hits");
      if (streams != 4'hF) write_enable(streams);
      for (int t = 0; t < tags; t++)
        for (int s = 0; s < STREAMS; s++) if (streams[s]) send_pattern_event(s, 8'(t), $urandom_range(47, 15));
      note($sformatf("%0d events queued on each stream", tags));
      check_stream_rates(streams, tags, "staging_sizes");

      start_case("streams in the 16-bit pattern, one stream in turn with 120 hits and the others 40");
      if (streams != 4'hF) write_enable(streams);
      for (int t = 0; t < tags / 2; t++)
        for (int s = 0; s < STREAMS; s++) if (streams[s]) send_pattern_event(s, 8'(t), (t % STREAMS == s) ? 120 : 40);
      note($sformatf("%0d events queued on each stream", tags / 2));
      check_stream_rates(streams, tags / 2, "staging_turns");
    endtask

    task automatic run_events();
      bit [255:0] status;
      event_record big_event;
      watchdog_limit = 120000;

      // Unequal sizes
      start_case("unequal event sizes (8, 120, 0 to 12, 60 to 120 hits)");
      for (int t = 0; t < 30; t++) begin
        send_event(0, 8'(t), 8);
        send_event(1, 8'(t), 120);
        send_event(2, 8'(t), $urandom_range(12, 0));
        send_event(3, 8'(t), $urandom_range(120, 60));
      end
      wait_drained(40000, "unequal sizes");
      request_status(status);
      check_status("unequal sizes", status, 30, 4'hF);
      check_counters("unequal sizes", status);

      // Larger than the buffer
      start_case("event of 1,100 hits, larger than the hit buffer");
      send_tags(4'hF, 0, 2, 16, 48);
      send_event(0, 8'd2, 30);
      send_event(1, 8'd2, 20);
      send_event(2, 8'd2, 1100);
      send_event(3, 8'd2, 40);
      send_tags(4'hF, 3, 5, 16, 48);
      big_event = null;
      for (int i = 0; i < 20000 && big_event == null; i++) begin
        if (board.streams[2].frame_open && board.streams[2].current.tag == 8'd2) big_event = board.streams[2].current;
        tick();
      end
      wait_drained(30000, "large event");
      if (big_event == null) fail("large event never opened");
      else begin
        note($sformatf("1,100-hit event: last word accepted at %0d, first hit on the bus at %0d, last at %0d",
                       big_event.last_word_cycle, big_event.hit_cycles.size() ? big_event.hit_cycles[0] : -1,
                       big_event.hit_cycles.size() ? big_event.hit_cycles[$] : -1));
        if (big_event.consumed != 1100) fail($sformatf("large event delivered %0d of 1100 hits", big_event.consumed));
        else if (big_event.hit_cycles[0] >= big_event.last_word_cycle)
          fail("large event: no hit reached the bus before its last word was accepted");
      end
      request_status(status);
      check_status("large event", status, 8, 4'hF);
      check_counters("large event", status);

      // A stream far ahead fills its buffer
      start_case("stream 1 sends 16 events of 120 hits while stream 0 is slow on tag 0");
      write_enable(4'b0011);
      send_event(0, 8'd0, 60, 0, 0, 80);
      for (int t = 1; t < 16; t++) send_event(0, 8'(t), 16);
      for (int t = 0; t < 16; t++) send_event(1, 8'(t), 120);
      wait_drained(20000, "full buffer");
      note($sformatf("stream 1 ready low for up to %0d cycles in a row", ready_low_longest[1]));
      if (ready_low_longest[1] < 100) fail("stream 1 ready never stayed low while its buffer was full");
      request_status(status);
      check_status("full buffer", status, 16, 4'b0011);
      check_counters("full buffer", status);

      // Slow chip
      start_case("slow chip, words 150 cycles apart in an open frame");
      config_write(4'd6, 12'd16);
      send_event(1, 8'd0, 80, 0, 0, 150);
      send_tags(4'b1101, 0, 6, 16, 48);
      send_tags(4'b0010, 1, 5, 16, 48);
      wait_drained(20000, "slow chip");
      request_status(status);
      check_status("slow chip", status, 6, 4'hF);
      check_counters("slow chip", status);
    endtask

    task automatic run_silent();
      bit [255:0] status;
      stream_word_t words[$];
      region_t regions[$];
      watchdog_limit = 40000;

      start_case("silent chip: stream 3 never sends");
      config_write(4'd6, 12'd4);
      send_tags(4'b0111, 0, 20, 16, 48);
      wait_drained(15000, "silent chip");
      missing_expected[3] = 20;
      request_status(status);
      check_status("silent chip", status, 20, 4'hF);
      check_counters("silent chip", status);

      note("stream 3 returns at tag 20 with the others");
      send_tags(4'hF, 20, 4, 16, 48);
      wait_drained(10000, "returning chip");

      // The missing timer runs only while another stream holds an event
      note("stream 3 sends tag 24 30 cycles after the others, within the 64-cycle timeout");
      tick(200);
      send_tags(4'b0111, 24, 1, 16, 48);
      tick(30);
      send_event(3, 8'd24, 30);
      wait_drained(10000, "late chip");

      note("stream 3 sends tag 25 200 cycles after the others: missing, and its frame is dropped");
      tick(200);
      send_tags(4'b0111, 25, 1, 16, 48);
      tick(200);
      send_event(3, 8'd25, 30, 1);
      wait_drained(10000, "later chip");
      missing_expected[3] = 21;
      send_tags(4'hF, 26, 1, 16, 48);
      wait_drained(10000, "after the late chip");
      request_status(status);
      check_status("late chip", status, 27, 4'hF);
      check_counters("late chip", status);

      note("link drop on stream 2 in the frame of tag 27");
      generator.make_regions(40, regions);
      encode_checked(8'd27, regions, words);
      words = words[0:words.size() / 2];
      queue_words(2, words);
      send_tags(4'b1011, 27, 4, 16, 48);
      wait_drained(10000, "link drop");
      missing_expected[2] = 3;
      request_status(status);
      check_status("link drop", status, 31, 4'hF);
      check_counters("link drop", status);
    endtask

    task automatic run_tags();
      bit [255:0] status;
      int jumps[$] = '{8, 11, 12};
      watchdog_limit = 60000;

      start_case("tags that wrap from 255 to 0 and jump; tag 11 has no hits");
      write_tag(12'd250);
      send_tags(4'hF, 250, 12, 16, 48);
      send_tags(4'hF, jumps[0], 1, 16, 48);
      send_tags(4'hF, jumps[1], 1, 0, 0);
      send_tags(4'hF, jumps[2], 1, 16, 48);
      wait_drained(15000, "wrap and jump");
      request_status(status);
      check_status("wrap and jump", status, 13, 4'hF);
      check_counters("wrap and jump", status);

      note("stream 0 sends tags 13, 15, 14, 16: tag 14 is passed");
      send_event(0, 8'd13, 20);
      send_event(0, 8'd15, 20);
      send_event(0, 8'd14, 20, 1);
      send_event(0, 8'd16, 20);
      send_tags(4'b1110, 13, 4, 16, 48);
      wait_drained(10000, "out of order");
      request_status(status);
      check_status("out of order", status, 17, 4'hF);
      check_counters("out of order", status);

      note("stream 1 sends tag 5 while the current tag is 17");
      send_event(1, 8'd5, 20, 1);
      tick(200);
      send_tags(4'hF, 17, 2, 16, 48);
      wait_drained(10000, "passed tag");
      request_status(status);
      check_status("passed tag", status, 19, 4'hF);
      check_counters("passed tag", status);

      note("stream 2 sends tag 19 twice: the second event is passed");
      send_event(2, 8'd19, 20);
      send_event(2, 8'd19, 20, 1);
      send_tags(4'b1011, 19, 1, 16, 48);
      send_tags(4'hF, 20, 1, 16, 48);
      wait_drained(10000, "repeated tag");
      request_status(status);
      check_status("repeated tag", status, 21, 4'hF);
      check_counters("repeated tag", status);

      note("stream 0 alone sends tag 23: the idle streams are missing for tags 21, 22 and 23");
      config_write(4'd6, 12'd4);
      send_event(0, 8'd23, 20);
      wait_drained(5000, "lone later event");
      for (int s = 1; s < STREAMS; s++) missing_expected[s] = 3;
      request_status(status);
      check_status("lone later event", status, 24, 4'hF);
      check_counters("lone later event", status);

      start_case("pause longer than the timeout keeps the current tag");
      config_write(4'd6, 12'd4);
      send_tags(4'hF, 0, 10, 16, 48);
      wait_drained(10000, "tags 0 to 9");
      tick(600);
      request_status(status);
      check_status("after the pause", status, 10, 4'hF);
      check_counters("after the pause", status);
      send_tags(4'hF, 10, 1, 16, 48);
      wait_drained(5000, "tag 10 after the pause");
      request_status(status);
      check_status("tag 10", status, 11, 4'hF);
      check_counters("tag 10", status);
    endtask

    task automatic run_window();
      bit [255:0] status;
      watchdog_limit = 45000;
      start_case("window 8: stream 1 runs ahead of a long event on stream 0");
      config_write(4'd5, 12'd8);
      write_tag(12'd20);
      write_enable(4'b0011);
      send_event(0, 8'd20, 600, 0, 0, 2);
      for (int t = 21; t <= 28; t++) send_event(0, 8'(t), 16);
      for (int t = 20; t <= 28; t++) send_event(1, 8'(t), 16);
      wait_drained(20000, "window stall");
      note($sformatf("stream 1 waited %0d cycles with ready low", ready_low_cycles[1]));
      request_status(status);
      check_status("window stall", status, 29, 4'b0011);
      check_counters("window stall", status);

      // Every stream waits ahead: the tags up to the window step by with no beat and nobody missing
      start_case("window 8: all four streams send tag 40 while the current tag is 3");
      config_write(4'd5, 12'd8);
      send_tags(4'hF, 0, 3, 16, 48);
      wait_drained(5000, "tags 0 to 2");
      send_tags(4'hF, 40, 1, 16, 48);
      check_ahead_step(8'd40, 4'hF, 3, 8, 1, "all streams ahead");
      request_status(status);
      check_status("all streams ahead", status, 41, 4'hF);
      check_counters("all streams ahead", status);

      // Three wait ahead while stream 3 holds the current tag; it is then missing up to the waiting tag
      start_case("window 8: streams 0 to 2 send tag 40 while stream 3 holds tag 3");
      config_write(4'd5, 12'd8);
      config_write(4'd6, 12'd4);
      send_tags(4'hF, 0, 3, 16, 48);
      wait_drained(5000, "tags 0 to 2");
      send_event(3, 8'd3, 20);
      send_tags(4'b0111, 40, 1, 16, 48);
      check_ahead_step(8'd40, 4'b0111, 3, 8, 0, "three streams ahead");
      missing_expected[3] = 37;
      request_status(status);
      check_status("three streams ahead", status, 41, 4'hF);
      check_counters("three streams ahead", status);

      // Tag 129 is 126 ahead, near the end of the range that waits
      start_case("window 8: all four streams send tag 129 while the current tag is 3");
      config_write(4'd5, 12'd8);
      send_tags(4'hF, 0, 3, 16, 48);
      wait_drained(5000, "tags 0 to 2");
      send_tags(4'hF, 129, 1, 16, 48);
      check_ahead_step(8'd129, 4'hF, 3, 8, 1, "all streams far ahead");
      request_status(status);
      check_status("all streams far ahead", status, 130, 4'hF);
      check_counters("all streams far ahead", status);

      // At a window of 2 the builder steps every second or third cycle
      start_case("window 2: all four streams send tag 20 while the current tag is 3");
      config_write(4'd5, 12'd2);
      send_tags(4'hF, 0, 3, 16, 48);
      wait_drained(5000, "tags 0 to 2");
      send_tags(4'hF, 20, 1, 16, 48);
      check_ahead_step(8'd20, 4'hF, 3, 2, 1, "all streams ahead at window 2");
      request_status(status);
      check_status("all streams ahead at window 2", status, 21, 4'hF);
      check_counters("all streams ahead at window 2", status);

      // Send stream 0's first frame after reset ahead of the window, so that the first slot of its
      // decoder's slice queue holds the tag through a long stall
      start_case("window 4: stream 0 sends tag 6 first while stream 1 holds tag 0 open");
      config_write(4'd5, 12'd4);
      write_enable(4'b0011);
      send_event(1, 8'd0, 200, 0, 0, 3);
      wait_frame(1, 8'd0);
      send_event(0, 8'd6, 150);
      for (int t = 1; t <= 6; t++) send_event(1, 8'(t), 16);
      check_held_stall(0, 8'd6, 1, 8'd0, "held tag");
      request_status(status);
      check_status("held tag", status, 7, 4'b0011);
      check_counters("held tag", status);
    endtask

    // Count the words of a waiting frame that a stream takes while another stream keeps an earlier tag open
    task automatic check_held_stall(int s, bit [7:0] tag, int other, bit [7:0] open_tag, string label);
      event_record waiting = null;
      event_record holder = null;
      longint start = cycle;
      int early = 0;
      while ((waiting == null || holder == null) && cycle - start < 2000) begin
        foreach (board.streams[s].records[i])
          if (board.streams[s].records[i].tag == tag) waiting = board.streams[s].records[i];
        foreach (board.streams[other].records[i])
          if (board.streams[other].records[i].tag == open_tag) holder = board.streams[other].records[i];
        tick();
      end
      wait_drained(20000, label);
      if (waiting == null || holder == null) begin
        fail($sformatf("%s: no frame of tag %0d on stream %0d or of tag %0d on stream %0d", label, tag, s,
                       open_tag, other));
        return;
      end
      if (waiting.word_cycles.size() <= 2 * HELD_WORDS
          || waiting.first_word_cycle + 2 * waiting.word_cycles.size() > holder.last_word_cycle)
        fail($sformatf("%s: stimulus: frame of %0d words from cycle %0d, open frame ends at cycle %0d", label,
                       waiting.word_cycles.size(), waiting.first_word_cycle, holder.last_word_cycle));
      foreach (waiting.word_cycles[i]) if (waiting.word_cycles[i] < holder.last_word_cycle) early++;
      note($sformatf("%s: stream %0d took %0d of %0d words of tag %0d while tag %0d was open", label, s, early,
                     waiting.word_cycles.size(), tag, open_tag));
      if (early > HELD_WORDS)
        fail($sformatf("%s: stream %0d took %0d words of tag %0d ahead of the window, at most %0d", label, s, early,
                       tag, HELD_WORDS));
    endtask

    // Deliver a tag that the given streams sent ahead of the window, and time its first beat when
    // every stream waits, because the missing timer paces the steps otherwise
    task automatic check_ahead_step(bit [7:0] tag, bit [3:0] streams, int current, int window, bit timed,
                                    string label);
      event_record waiting[$];
      longint start = cycle;
      longint opened = 0;
      longint first_beat = -1;
      int steps = int'(tag) - current - window + 1;
      int step_cycles = (window >= 3) ? 1 : 3;
      while (waiting.size() < $countones(streams) && cycle - start < 2000) begin
        waiting.delete();
        for (int s = 0; s < STREAMS; s++)
          if (streams[s])
            foreach (board.streams[s].records[i])
              if (board.streams[s].records[i].tag == tag) waiting.push_back(board.streams[s].records[i]);
        tick();
      end
      foreach (waiting[i]) if (waiting[i].first_word_cycle > opened) opened = waiting[i].first_word_cycle;
      wait_drained(6000, label);
      foreach (waiting[i])
        if (waiting[i].hit_cycles.size() > 0 && (first_beat < 0 || waiting[i].hit_cycles[0] < first_beat))
          first_beat = waiting[i].hit_cycles[0];
      if (first_beat < 0) fail($sformatf("%s: no hit of tag %0d reached the bus", label, tag));
      else note($sformatf("%s: first hit of tag %0d on the bus %0d cycles after the last frame start, %0d tags to step",
                          label, tag, first_beat - opened, steps));
      if (first_beat >= 0 && timed
          && first_beat - opened > steps * step_cycles + REGION_LATENCY + BUILDER_LATENCY + AHEAD_MARGIN)
        fail($sformatf("%s: tag %0d reached the bus %0d cycles after its frames, bound %0d", label, tag,
                       first_beat - opened, steps * step_cycles + REGION_LATENCY + BUILDER_LATENCY + AHEAD_MARGIN));
    endtask

    // Let one stream's frame open before the others send the same tag
    task automatic wait_frame(int s, bit [7:0] tag);
      longint start = cycle;
      while (!(board.streams[s].frame_open && board.streams[s].current.tag == tag) && cycle - start < 5000) tick();
      tick(20);
    endtask

    task automatic run_enable();
      bit [255:0] status;
      region_t regions[$];
      stream_word_t words[$];
      stream_word_t first_part[$];
      stream_word_t second_part[$];
      watchdog_limit = 60000;

      // The timeout is off so that no stream is marked missing while another is disabled
      start_case("disable after a link drop, re-enable in mid-frame");
      config_write(4'd6, 12'd0);
      send_tags(4'hF, 0, 2, 16, 48);
      generator.make_regions(40, regions);
      encode_checked(8'd2, regions, words);
      words = words[0:words.size() / 2];
      queue_words(2, words);
      send_tags(4'b1011, 2, 4, 16, 48);
      while (send_queue[2].size() != 0) tick();
      tick(300);
      write_enable(4'b1011);
      note("stream 2 disabled; it sends tags 3 and 4, which must be dropped");
      send_event(2, 8'd3, 20);
      send_event(2, 8'd4, 20);
      words.delete();
      generator.make_regions(40, regions);
      encode_checked(8'd5, regions, words);
      first_part = words[0:1];
      second_part = words[2:$];
      queue_words(2, first_part);
      while (send_queue[2].size() != 0 || presenting[2]) tick();
      wait_drained(10000, "tags 0 to 5 without stream 2");
      write_enable(4'b1111);
      note("stream 2 enabled in mid-frame; its next frame is tag 6");
      queue_words(2, second_part);
      send_event(2, 8'd6, 20);
      send_event(2, 8'd7, 20);
      wait_frame(2, 8'd6);
      send_tags(4'b1011, 6, 2, 16, 48);
      wait_drained(20000, "re-enable");
      request_status(status);
      check_status("re-enable", status, 8, 4'hF);
      check_counters("re-enable", status);

      start_case("disable in mid-event with words flowing");
      config_write(4'd6, 12'd0);
      send_event(1, 8'd0, 400);
      send_tags(4'b1101, 0, 3, 16, 48);
      while (!(board.streams[1].frame_open && board.streams[1].current.word_cycles.size() >= 50)) tick();
      write_enable(4'b1101);
      note("stream 1 disabled after 50 words; it sends tags 1 and 2, which must be dropped");
      send_event(1, 8'd1, 30);
      send_event(1, 8'd2, 30);
      wait_drained(20000, "mid-event disable");
      write_enable(4'b1111);
      send_tags(4'b0010, 3, 2, 16, 48);
      wait_frame(1, 8'd3);
      send_tags(4'b1101, 3, 2, 16, 48);
      wait_drained(10000, "after re-enable");
      request_status(status);
      check_status("mid-event disable", status, 5, 4'hF);
      check_counters("mid-event disable", status);

      start_case("disable just after a complete event still in the pipeline");
      config_write(4'd6, 12'd0);
      send_tags(4'hF, 0, 2, 16, 48);
      send_event(3, 8'd2, 48);
      send_tags(4'b0111, 2, 3, 16, 48);
      while (send_queue[3].size() != 0 || presenting[3]) tick();
      write_enable(4'b0111);
      wait_drained(10000, "disable after a complete event");
      request_status(status);
      check_status("disable after a complete event", status, 5, 4'b0111);
      check_counters("disable after a complete event", status);

      note("ENABLE of stream 0 written twice before its markers are reached");
      write_enable(4'b0110);
      write_enable(4'b0111);
      send_tags(4'b0001, 5, 2, 16, 48);
      wait_frame(0, 8'd5);
      send_tags(4'b0110, 5, 2, 16, 48);
      wait_drained(10000, "double write");
      request_status(status);
      check_status("double write", status, 7, 4'b0111);
      check_counters("double write", status);

      start_case("ENABLE changes in the cycle that takes a frame's first word");
      config_write(4'd6, 12'd0);
      send_tags(4'hF, 0, 1, 16, 48);
      wait_drained(5000, "tag 0");
      same_cycle_enable(0, 4'b1110, 8'd1);
      send_tags(4'b1110, 1, 1, 16, 48);
      wait_drained(5000, "disable with a frame start");
      same_cycle_enable(0, 4'b1111, 8'd2);
      send_tags(4'b1110, 2, 1, 16, 48);
      wait_drained(5000, "enable with a frame start");
      send_event(0, 8'd3, 30);
      wait_frame(0, 8'd3);
      send_tags(4'b1110, 3, 1, 16, 48);
      wait_drained(5000, "first frame after the enable");
      request_status(status);
      check_status("same-cycle enable", status, 4, 4'hF);
      check_counters("same-cycle enable", status);

      // Disable on every cycle from the last word to past the timeout. Each open frame must be
      // closed and counted once, whichever comes first. The frames have the same regions, so
      // that only the disable moves from one frame to the next.
      start_case("disable on each cycle around the idle timeout of an open frame on every stream");
      config_write(4'd6, 12'd1);
      generator.make_regions(40, regions);
      for (int offset = 0; offset < 40; offset++) begin
        longint last_word = 0;
        config_item_t item;
        words.delete();
        encode_checked(8'(offset), regions, words);
        for (int s = 0; s < STREAMS; s++) queue_words(s, words[0:1]);
        while (send_queue[0].size() != 0 || send_queue[1].size() != 0 || send_queue[2].size() != 0
               || send_queue[3].size() != 0)
          tick();
        for (int s = 0; s < STREAMS; s++)
          if (board.streams[s].last_accept > last_word) last_word = board.streams[s].last_accept;
        while (cycle < last_word + offset) tick();
        item.data = {4'd0, 12'h000};
        item.gap = 0;
        config_queue.push_back(item);
        while (config_queue.size() != 0) tick();
        tick(40);
        config_write(4'd0, 12'h00F);
      end
      send_tags(4'hF, 40, 1, 16, 48);
      wait_drained(5000, "disable around the timeout");
      request_status(status);
      check_status("disable around the timeout", status, 41, 4'hF);
      check_counters("disable around the timeout", status);
      run_disable_wait();
    endtask

    // Offer stream s a frame and ENABLE in the same cycle
    task automatic same_cycle_enable(int s, bit [3:0] value, bit [7:0] tag);
      config_item_t item;
      item.data = {4'd0, 8'd0, value};
      item.gap = 0;
      send_event(s, tag, 30);
      config_queue.push_back(item);
      while (config_queue.size() != 0 || send_queue[s].size() != 0) tick();
      if (config_accept_cycle != frame_accept_cycle[s])
        fail($sformatf("stimulus: ENABLE taken at %0d, frame at %0d", config_accept_cycle, frame_accept_cycle[s]));
      tick(4);
    endtask

    // Find a frame for the tag that fills exactly the given number of words
    function automatic void frame_of_words(bit [7:0] tag, int count, ref stream_word_t words[$]);
      region_t regions[$];
      for (int attempt = 0; attempt < 5000; attempt++) begin
        stream_word_t frame_words[$];
        generator.make_regions($urandom_range(4 * count, 1), regions);
        encoder.encode(tag, regions, frame_words);
        if (frame_words.size() == count) begin
          encode_checked(tag, regions, words);
          return;
        end
      end
      fail($sformatf("stimulus: no frame of %0d words found", count));
    endfunction

    // Write ENABLE without holding the streams, so that words still offered are taken after it
    task automatic write_enable_now(bit [3:0] value);
      config_item_t item;
      item.data = {4'd0, 8'd0, value};
      item.gap = 0;
      config_queue.push_back(item);
      while (config_queue.size() != 0) tick();
    endtask

    // Find a stream's expected event for a tag, which stays readable after the tag ends
    function automatic event_record find_record(int s, bit [7:0] tag);
      foreach (board.streams[s].records[i])
        if (board.streams[s].records[i].tag == tag && !board.streams[s].records[i].discard)
          return board.streams[s].records[i];
      return null;
    endfunction

    // A frame accepted before a disable waits on its tag, ahead of the window or behind a full
    // table. It must still be decoded once its tag is entered, whole or closed with its error flag.
    task automatic run_disable_wait();
      bit [255:0] status;
      region_t regions[$];
      stream_word_t words[$];
      watchdog_limit = cycle + 40000;

      // Frames of 7 and 8 words fill the input, so the disable leaves them open
      for (int count = 1; count <= 8; count++) begin
        event_record waiting;
        int taken;
        string label = $sformatf("frame of %0d words for tag 6 ahead of window 4, then a disable", count);
        start_case(label);
        config_write(4'd0, 12'h003);
        config_write(4'd5, 12'd4);
        tick(10);
        words.delete();
        frame_of_words(8'd6, count, words);
        queue_words(0, words);
        while (board.streams[0].last_accept < 0 || cycle < board.streams[0].last_accept + 30) tick();
        taken = board.streams[0].words_accepted;
        if (count <= 4 && taken != count)
          fail($sformatf("stimulus: %0d of %0d words taken before the disable", taken, count));
        write_enable_now(4'h2);
        waiting = find_record(0, 8'd6);
        note($sformatf("%0d of %0d words taken before the disable at %0d", taken, count, config_accept_cycle));
        send_tags(4'b0010, 0, 7, 16, 48);
        wait_drained(10000, label);
        if (waiting != null)
          note($sformatf("stream 0 delivered %0d of its %0d hits for tag 6%s", waiting.consumed,
                         waiting.hits.size(), waiting.error ? ", closed with the error flag" : ""));
        request_status(status);
        check_status(label, status, 7, 4'b0010);
        check_counters(label, status);
      end

      // Disable the only enabled stream, so that the builder steps to the waiting tag
      start_case("frame for tag 6 ahead of window 4 on the only enabled stream, then a disable");
      config_write(4'd0, 12'h001);
      config_write(4'd5, 12'd4);
      tick(10);
      words.delete();
      frame_of_words(8'd6, 3, words);
      queue_words(0, words);
      while (board.streams[0].last_accept < 0 || cycle < board.streams[0].last_accept + 30) tick();
      write_enable_now(4'h0);
      wait_drained(5000, "only stream disabled");
      tick(50);
      request_status(status);
      check_status("only stream disabled", status, 7, 4'b0000);
      check_counters("only stream disabled", status);

      // Keep stream 1 silent, so that it is marked missing for tags 0 to 6
      start_case("frame for tag 6 ahead of window 4, then a disable, with stream 1 silent");
      config_write(4'd0, 12'h003);
      config_write(4'd5, 12'd4);
      tick(10);
      words.delete();
      frame_of_words(8'd6, 3, words);
      queue_words(0, words);
      while (board.streams[0].last_accept < 0 || cycle < board.streams[0].last_accept + 30) tick();
      write_enable_now(4'h2);
      wait_drained(8 * 16 * DEFAULT_TIMEOUT, "silent stream 1");
      missing_expected[1] = 7;
      request_status(status);
      check_status("silent stream 1", status, 7, 4'b0010);
      check_counters("silent stream 1", status);

      // Enable again behind the waiting frame, whose disable must finish first
      start_case("frame for tag 6 ahead of window 4, a disable, then an enable and a frame for tag 7");
      config_write(4'd0, 12'h003);
      config_write(4'd5, 12'd4);
      tick(10);
      words.delete();
      frame_of_words(8'd6, 3, words);
      queue_words(0, words);
      while (board.streams[0].last_accept < 0 || cycle < board.streams[0].last_accept + 30) tick();
      write_enable_now(4'h2);
      tick(30);
      write_enable_now(4'h3);
      send_event(0, 8'd7, 20);
      tick(100);
      send_tags(4'b0010, 0, 8, 16, 48);
      wait_drained(10000, "enable behind a waiting frame");
      request_status(status);
      check_status("enable behind a waiting frame", status, 8, 4'b0011);
      check_counters("enable behind a waiting frame", status);

      for (int count = 2; count <= 4; count++) begin
        string label = $sformatf("frame of %0d regions for tag 2 behind a full table, then a disable", count);
        int words_before;
        event_record waiting;
        start_case(label);
        config_write(4'd0, 12'h003);
        tick(10);
        words.delete();
        generator.make_regions(150, regions);
        encode_checked(8'd0, regions, words);
        queue_words(1, words, 0, 0, 14);
        send_event(0, 8'd0, $urandom_range(48, 16));
        for (int k = 0; k < 20; k++) begin
          words.delete();
          generator.make_regions(1, regions);
          encode_checked(8'd1, regions, words);
          queue_words(0, words, k != 0);
        end
        do begin
          generator.make_regions($urandom_range(2 * count, count), regions);
        end while (regions.size() != count);
        words.delete();
        encode_checked(8'd2, regions, words);
        queue_words(0, words);
        while (send_queue[0].size() != 0 || presenting[0] || accepted[0]) tick();
        tick(30);
        words_before = board.streams[1].words_accepted;
        if (!board.streams[1].frame_open)
          fail("stimulus: stream 1 finished tag 0 before the disable");
        write_enable_now(4'h2);
        waiting = find_record(0, 8'd2);
        note($sformatf("stream 0 disabled with every word taken; stream 1 has sent %0d words of tag 0",
                       words_before));
        send_tags(4'b0010, 1, 2, 16, 48);
        wait_drained(10000, label);
        if (waiting != null)
          note($sformatf("stream 0 delivered %0d of its %0d hits for tag 2", waiting.consumed,
                         waiting.hits.size()));
        request_status(status);
        check_status(label, status, 3, 4'b0010);
        check_counters(label, status);
      end

      run_second_disable();
    endtask

    // Offer stream s a frame that the decoder holds, and return how many of its words it took
    task automatic offer_held_frame(int s, bit [7:0] tag, int hits, output int taken);
      region_t regions[$];
      stream_word_t words[$];
      longint taken_before = board.streams[s].words_accepted;
      generator.make_regions(hits, regions);
      encode_checked(tag, regions, words);
      if (words.size() < 6) fail($sformatf("stimulus: frame for tag %0d has only %0d words", tag, words.size()));
      queue_words(s, words);
      tick(40);
      taken = int'(board.streams[s].words_accepted - taken_before);
    endtask

    // Clear stream s's ENABLE bit and set it again, with stream o enabled throughout
    task automatic disable_enable(int s, int o, int gap);
      write_enable_now(4'(1 << o));
      tick(gap);
      write_enable_now(4'((1 << s) | (1 << o)));
    endtask

    // A frame word taken after an enable waits behind a frame that waits ahead of the window.
    // A second disable then closes that frame's event after the words taken before it, and the
    // words taken after the next enable are discarded until the next frame word. Shapes: 0, two
    // words of the frame wait; 1, its one word waits alone, and a second frame's first word
    // enters the input behind it after the second disable, to be cut by a third; 2, the frame's
    // first word waits alone, and the rest of it is offered after the second enable. Each
    // stream in turn; the next one brings the tags into the window. The decoder unit testbench
    // has the case of a frame word that waits for table room.
    task automatic run_second_disable();
      for (int s = 0; s < STREAMS; s++)
        for (int shape = 0; shape < 3; shape++)
          second_disable_case(s, shape);
    endtask

    task automatic second_disable_case(int s, int shape);
      bit [255:0] status;
      stream_word_t words[$];
      int o = (s + 1) % STREAMS;
      int last_tag = (shape == 1) ? 9 : 8;
      int taken;
      longint taken_before;
      string label;
      watchdog_limit = cycle + 40000;
      case (shape)
        0: label = "two words of a tag-7 frame wait";
        1: label = "a one-word tag-7 frame waits, and the first word of a tag-8 frame enters behind it after the disable";
        default: label = "the first word of a tag-7 frame waits, and the rest is offered after the enable";
      endcase
      label = $sformatf("stream %0d: frame for tag 6 ahead of window 4, a disable and an enable; %s; a disable and an enable", s, label);
      start_case(label);
      config_write(4'd0, 12'((1 << s) | (1 << o)));
      config_write(4'd5, 12'd4);
      tick(10);
      words.delete();
      frame_of_words(8'd6, 2, words);
      queue_words(s, words);
      while (board.streams[s].last_accept < 0 || cycle < board.streams[s].last_accept + 30) tick();
      disable_enable(s, o, 10);
      tick(6);
      if (shape == 0) begin
        offer_held_frame(s, 8'd7, 90, taken);
        if (taken != 2)
          fail($sformatf("stimulus: %0d words of the tag-7 frame taken while tag 6 waits, 2 expected", taken));
      end else begin
        taken_before = board.streams[s].words_accepted;
        words.delete();
        frame_of_words(8'd7, (shape == 1) ? 1 : 4, words);
        queue_words(s, words[0:0]);
        tick(40);
        if (board.streams[s].words_accepted != taken_before + 1)
          fail("stimulus: the first tag-7 word not taken while tag 6 waits");
      end
      disable_enable(s, o, 10);
      tick(6);
      if (shape == 1) begin
        offer_held_frame(s, 8'd8, 90, taken);
        if (taken != 1)
          fail($sformatf("stimulus: %0d words of the tag-8 frame taken behind the tag-7 word, 1 expected", taken));
        disable_enable(s, o, 10);
        tick(6);
      end else if (shape == 2) begin
        queue_words(s, words[1:$]);
      end
      tick(20);
      send_tags(4'(1 << o), 0, last_tag + 1, 16, 48);
      send_event(s, 8'(last_tag), 2);
      wait_drained(10000, label);
      request_status(status);
      check_status(label, status, last_tag + 1, (1 << s) | (1 << o));
      check_counters(label, status);
    endtask

    // Offer STATUS twice, back to back, and return the edges that took the words
    task automatic status_pair(output longint first_edge, output longint second_edge);
      config_item_t item;
      longint words_before = config_words;
      item.data = {4'd7, 12'd0};
      item.gap = 0;
      config_queue.push_back(item);
      config_queue.push_back(item);
      while (config_words < words_before + 1) tick();
      first_edge = config_accept_cycle;
      while (config_words < words_before + 2) tick();
      second_edge = config_accept_cycle;
    endtask

    // Requests made before the status beat is presented on the hit bus are merged into it, and a
    // later request gets a beat of its own
    task automatic run_status_merge();
      longint first_edge;
      longint second_edge;
      longint start;
      int count_before;
      watchdog_limit = cycle + 10000;

      start_case("idle block, STATUS taken at two edges in a row");
      count_before = board.status_data.size();
      status_pair(first_edge, second_edge);
      if (second_edge != first_edge + 1)
        fail($sformatf("stimulus: STATUS taken at %0d and %0d", first_edge, second_edge));
      tick(60);
      note($sformatf("%0d status beats for requests at %0d and %0d", board.status_data.size() - count_before,
                     first_edge, second_edge));
      if (board.status_data.size() != count_before + 1)
        fail($sformatf("%0d status beats for two requests before the beat", board.status_data.size() - count_before));
      else check_status("two requests in a row", board.status_data[count_before], 0, 4'hF);

      start_case("hit_ready 0: one request whose beat waits on the bus, then two more");
      bus_hold = 1;
      count_before = board.status_data.size();
      config_write(4'd7, 12'd0);
      start = cycle;
      while (board.status_request_edges.size() != 0 && cycle - start < 100) tick();
      if (board.status_request_edges.size() != 0) fail("status beat not presented");
      tick(20);
      config_write(4'd7, 12'd0);
      tick(5);
      config_write(4'd7, 12'd0);
      tick(20);
      bus_hold = 0;
      tick(60);
      note($sformatf("%0d status beats for one request and two after its beat was presented",
                     board.status_data.size() - count_before));
      if (board.status_data.size() != count_before + 2)
        fail($sformatf("%0d status beats, expected 2", board.status_data.size() - count_before));
      else begin
        check_status("presented beat", board.status_data[count_before], 0, 4'hF);
        check_status("later requests", board.status_data[count_before + 1], 0, 4'hF);
      end

      // Send empty events only, so that the tag's one beat leaves the status beat in the queue
      start_case("hit_ready 0: a tag's beat waits on the bus, two requests behind it");
      bus_hold = 1;
      count_before = board.status_data.size();
      send_tags(4'hF, 0, 1, 0, 0);
      while (send_queue[0].size() != 0 || send_queue[1].size() != 0 || send_queue[2].size() != 0
             || send_queue[3].size() != 0)
        tick();
      tick(60);
      config_write(4'd7, 12'd0);
      tick(20);
      config_write(4'd7, 12'd0);
      tick(20);
      bus_hold = 0;
      wait_drained(1000, "tag before the status beat");
      tick(60);
      note($sformatf("%0d status beats for two requests queued behind a tag",
                     board.status_data.size() - count_before));
      if (board.status_data.size() != count_before + 1)
        fail($sformatf("%0d status beats, expected 1", board.status_data.size() - count_before));
      else check_status("requests behind a tag", board.status_data[count_before], 1, 4'hF);

      // Space two requests, so that the model checks the edge at which merging ends
      start_case("idle block, a second request 1 to 8 edges after the first");
      for (int spacing = 1; spacing <= 8; spacing++) begin
        config_item_t item;
        item.data = {4'd7, 12'd0};
        item.gap = 0;
        config_queue.push_back(item);
        item.gap = spacing - 1;
        config_queue.push_back(item);
        count_before = board.status_data.size();
        while (config_queue.size() != 0) tick();
        tick(40);
        note($sformatf("requests %0d edges apart: %0d status beats", spacing, board.status_data.size() - count_before));
      end
    endtask

    task automatic run_reset();
      bit [255:0] status;
      longint first_edge;
      watchdog_limit = 40000;

      start_case("reset in mid-traffic");
      for (int s = 0; s < STREAMS; s++) config_write(4'(s + 1), 12'h200 + 12'(s));
      hit_ready_pct = 70;
      send_tags(4'hF, 0, 30, 16, 48);
      tick(700);
      note($sformatf("reset asserted with %0d tags delivered", board.tags_seen));
      apply_reset(5);
      tick();
      note("words offered while the block is still in reset on streams 0 and 1");
      send_event(0, 8'd0, 24);
      send_event(1, 8'd0, 24);
      tick();
      first_edge = cycle + RELEASE_EDGES;
      note("words and a configuration word offered in the first cycle after reset on every port");
      send_event(2, 8'd0, 24);
      send_event(3, 8'd0, 24);
      begin
        config_item_t item;
        item.data = {4'd1, 12'h155};
        item.gap = 0;
        config_queue.push_back(item);
      end
      hit_ready_pct = 100;
      tick(RELEASE_EDGES);
      for (int s = 0; s < STREAMS; s++)
        if (frame_accept_cycle[s] != first_edge)
          fail($sformatf("stream %0d: first word accepted at edge %0d, expected %0d (first edge after the block leaves reset)",
                         s, frame_accept_cycle[s], first_edge));
      if (config_accept_cycle != first_edge)
        fail($sformatf("configuration word accepted at edge %0d, expected %0d", config_accept_cycle, first_edge));
      send_tags(4'hF, 1, 5, 16, 48);
      wait_drained(10000, "after reset");
      request_status(status);
      check_status("after reset", status, 6, 4'hF);
      check_counters("after reset", status);

      note("registers changed, then reset while the bus is stalled");
      config_write(4'd5, 12'd4);
      config_write(4'd6, 12'd9);
      write_enable(4'b0101);
      bus_hold = 1;
      send_tags(4'b0101, 6, 4, 16, 48);
      tick(300);
      apply_reset(3);
      bus_hold = 0;
      while (in_reset()) tick();
      tick(200);
      if (board.beats_seen != 0) fail("beats sent after reset for events from before it");
      request_status(status);
      check_status("reset values", status, 0, 4'hF);
      check_counters("reset values", status);

      // The synchronizer is bypassed, so only rst_n low is judged as reset
      note("test_mode 1: rst_n drives the reset directly");
      test_mode_value = 1;
      apply_reset(3);
      send_tags(4'hF, 0, 3, 16, 48);
      wait_drained(5000, "test mode");
      request_status(status);
      check_status("test mode", status, 3, 4'hF);
      check_counters("test mode", status);
      test_mode_value = 0;
      apply_reset(3);
      while (in_reset()) tick();
      send_tags(4'hF, 0, 1, 16, 48);
      wait_drained(5000, "after test mode");
    endtask

    task automatic run_backpressure();
      bit [255:0] status;
      int count_before;
      watchdog_limit = 60000;
      start_case("random hit_ready, gaps between words, configuration and status in mid-traffic");
      hit_ready_pct = 55;
      random_gap = 3;
      send_tags(4'hF, 0, 60, 16, 48);
      random_gap = 0;

      for (int i = 0; i < 6; i++) begin
        tick(150);
        case (i)
          1: config_write(4'd5, 12'd12);
          2: config_write(4'd6, 12'd80);
          3: config_write(4'd5, 12'd16);
          4: config_write(4'd9, 12'hFFF);
          default: ;
        endcase
        request_status(status);
        check_status($sformatf("mid-traffic status %0d", i), status, board.status_tags[$], 4'hF);
        check_counters($sformatf("mid-traffic status %0d", i), status);
      end
      wait_drained(40000, "back-pressure");

      note("hit_ready low for 150 cycles out of every 200, with events of up to 120 hits");
      hit_ready_period = 200;
      hit_ready_on = 50;
      send_tags(4'hF, 60, 1, 100, 120);
      send_tags(4'hF, 61, 1, 0, 8);
      send_tags(4'hF, 62, 1, 100, 120);
      send_tags(4'hF, 63, 3, 16, 48);
      wait_drained(20000, "bursts");
      hit_ready_period = 0;
      request_status(status);
      check_status("bursts", status, 66, 4'hF);
      check_counters("bursts", status);

      note("two status requests while a tag of 800 hits is stalled on the bus");
      hit_ready_pct = 100;
      bus_hold = 1;
      send_tags(4'hF, 66, 1, 200, 200);
      tick(300);
      count_before = board.status_data.size();
      config_write(4'd7, 12'd0);
      tick(5);
      config_write(4'd7, 12'd0);
      tick(20);
      bus_hold = 0;
      wait_drained(5000, "stalled tag");
      tick(50);
      if (board.status_data.size() != count_before + 1)
        fail($sformatf("%0d status beats for two merged requests", board.status_data.size() - count_before));
      else check_status("merged requests", board.status_data[count_before], 67, 4'hF);

      config_write(4'd5, 12'd0);
      request_status(status);
      check_status("window 0", status, 67, 4'hF);
      config_write(4'd5, 12'd20);
      config_write(4'd15, 12'd3);
      request_status(status);
      check_status("window 20", status, 67, 4'hF);
      check_counters("end", status);

      // Words 3 cycles apart come a little faster than their hits are written, two a cycle
      note("frames of 16-hit regions on every stream, words 3 cycles apart");
      for (int t = 67; t < 70; t++)
        for (int s = 0; s < STREAMS; s++) queue_words(s, full_frame(8'(t)), 0, 0, 3);
      wait_drained(5000, "full regions with gaps");
      request_status(status);
      check_status("full regions with gaps", status, 70, 4'hF);
      check_counters("full regions with gaps", status);
      run_status_merge();
    endtask

    // Frame of thirteen 16-hit regions in one column run, 22 words
    function automatic word_queue_t full_frame(bit [7:0] tag);
      region_t regions[$];
      region_t region = '0;
      stream_word_t words[$];
      region.column = 6'($urandom_range(63, 1));
      region.pixels = 16'hFFFF;
      for (int r = 0; r < 13; r++) begin
        region.row = 8'($urandom);
        region.times = {$urandom, $urandom};
        region.last = (r == 12);
        regions.push_back(region);
      end
      encode_checked(tag, regions, words);
      return words;
    endfunction

    // First 20 words of a full frame; twelve regions are complete, the thirteenth is cut
    function automatic word_queue_t stopped_frame(bit [7:0] tag);
      stream_word_t words[$] = full_frame(tag);
      return words[0:19];
    endfunction

    task automatic run_malformed();
      bit [255:0] status;
      region_t regions[$];
      stream_word_t words[$];
      watchdog_limit = 40000;
      start_case("truncated, corrupt and stray words");
      send_tags(4'hF, 0, 1, 16, 48);

      // Frame of tag 1 cut by the frame of tag 2
      generator.make_regions(40, regions);
      encode_checked(8'd1, regions, words);
      words = words[0:words.size() / 2];
      queue_words(0, words);

      // Frame of tag 1 with three corrupt words
      words.delete();
      generator.make_regions(40, regions);
      encode_checked(8'd1, regions, words);
      for (int i = 1; i <= 3 && i < words.size(); i++) words[i].data = {$urandom, $urandom};
      queue_words(1, words);

      // Frame of tag 1 with random padding
      words.delete();
      generator.make_regions(30, regions);
      encode_checked(8'd1, regions, words, {$urandom, $urandom});
      queue_words(2, words);

      // Stray words before the frame of tag 1
      words.delete();
      for (int i = 0; i < 3; i++) begin
        stream_word_t word;
        word.data = {$urandom, $urandom};
        word.frame = 0;
        words.push_back(word);
      end
      queue_words(3, words);
      send_event(3, 8'd1, 30);
      send_tags(4'hF, 2, 4, 16, 48);
      wait_drained(15000, "malformed frames");
      note($sformatf("frame errors in the model: %0d %0d %0d %0d", board.streams[0].errors,
                     board.streams[1].errors, board.streams[2].errors, board.streams[3].errors));
      request_status(status);
      check_status("malformed frames", status, 6, 4'hF);
      check_counters("malformed frames", status);

      // The frame closes at the timeout, and stream 3's missing timer for tag 7 starts only then,
      // so its frame of tag 7 after the pause is still taken.
      note("stream 3 idles 1,500 cycles in the frame of tag 6, with a timeout of 1,024");
      words.delete();
      generator.make_regions(40, regions);
      encode_checked(8'd6, regions, words);
      queue_words(3, words[0:1]);
      queue_words(3, words[2:$], 0, 1500);
      send_event(3, 8'd7, 20);
      send_tags(4'b0111, 6, 2, 16, 48);
      wait_drained(15000, "open-frame timeout");
      send_tags(4'hF, 8, 1, 16, 48);
      wait_drained(5000, "tag 8");
      request_status(status);
      check_status("open-frame timeout", status, 9, 4'hF);
      check_counters("open-frame timeout", status);

      // Stop a frame of full regions while they queue for the expander; every region whose
      // words were taken is delivered, whether the timeout or a disable closes the event
      note("stream 3 alone stops after 20 words of a frame of 16-hit regions and times out after 16 cycles");
      config_write(4'd6, 12'd1);
      write_enable(4'b1000);
      queue_words(3, stopped_frame(8'd9));
      wait_drained(3000, "stopped frame at the timeout");

      note("the same frame closed by a disable after its last word, with the timeout off");
      config_write(4'd6, 12'd0);
      queue_words(3, stopped_frame(8'd10));
      while (send_queue[3].size() != 0) tick();
      config_write(4'd0, 12'h000);
      wait_drained(3000, "stopped frame at the disable");
      request_status(status);
      check_status("stopped frames", status, 11, -1);
      check_counters("stopped frames", status);

      // Start the next frame right at the end of a region, or inside the column field that
      // would follow a last region
      start_case("frames cut where a region ends on, or 1 to 5 bits before, a word boundary");
      for (int t = 0; t < 12; t++) begin
        int cut_words = (t < 6) ? 2 : 1;
        int target = 64 * cut_words - (t % 6);
        for (int s = 0; s < STREAMS; s++) begin
          words.delete();
          regions_ending_at(target, (t % 6) != 0 || s[0], regions);
          encode_checked(8'(t), regions, words);
          queue_words(s, words[0:cut_words - 1]);
        end
      end
      send_tags(4'hF, 12, 1, 16, 48);
      wait_drained(5000, "frames cut at a word boundary");
      request_status(status);
      check_status("frames cut at a word boundary", status, 13, 4'hF);
      check_counters("frames cut at a word boundary", status);
    endtask

    // Frame whose 16-hit region ends on the second word's last bit
    function automatic void boundary_frame(bit [7:0] tag, bit last, ref stream_word_t words[$]);
      region_t regions[$];
      region_t region = '0;
      region.column = 6'($urandom_range(63, 1));
      region.neighbour = 1;
      region.pixels = 16'h8000;
      region.times[3:0] = 4'($urandom);
      regions.push_back(region);
      region.last = last;
      region.neighbour = 0;
      region.row = 8'($urandom);
      region.pixels = 16'hFFFF;
      region.times = {$urandom, $urandom};
      regions.push_back(region);
      if (!last) begin
        region.last = 1;
        region.neighbour = 1;
        region.pixels = 16'h8000;
        regions.push_back(region);
      end
      words.delete();
      encode_checked(tag, regions, words);
      if (words.size() != 3 || encoder.bits.size() != 192) fail("boundary frame is not three words");
    endfunction

    // Frame of one column run: a single-hit region of the given size, then a
    // 16-hit region of 104 bits. The pixel's zero bits each add one map bit.
    function automatic void burst_frame(bit [7:0] tag, int size, ref stream_word_t words[$], output int last_word);
      region_t regions[$];
      region_t region = '0;
      bit [3:0] pixels_by_zeros [5] = '{4'd15, 4'd14, 4'd12, 4'd8, 4'd0};
      region.column = 6'($urandom_range(63, 1));
      region.neighbour = (size <= 14);
      region.row = 8'($urandom);
      region.pixels = 16'(1) << pixels_by_zeros[size - (region.neighbour ? 10 : 18)];
      region.times[3:0] = 4'($urandom);
      regions.push_back(region);
      region.last = 1;
      region.neighbour = 0;
      region.row = 8'($urandom);
      region.pixels = 16'hFFFF;
      region.times = {$urandom, $urandom};
      regions.push_back(region);
      words.delete();
      encode_checked(tag, regions, words);
      last_word = (14 + size + 104 - 1) / WORD_BITS;
    endfunction

    // Frame whose second region, of 16 hits, ends 8 bits into the third word
    function automatic void mid_word_frame(bit [7:0] tag, ref stream_word_t words[$]);
      region_t regions[$];
      region_t region = '0;
      region.column = 6'($urandom_range(63, 1));
      region.row = 8'($urandom);
      region.pixels = 16'h8000;
      region.times[3:0] = 4'($urandom);
      regions.push_back(region);
      region.pixels = 16'hFFFF;
      region.times = {$urandom, $urandom};
      regions.push_back(region);
      region.last = 1;
      region.neighbour = 1;
      regions.push_back(region);
      words.delete();
      encode_checked(tag, regions, words);
      if (words.size() != 4 || encoder.bits.size() != 256) fail("mid-word frame is not four words");
    endfunction

    // Region of hits first to first + 15, complete in word last_word. The builder keeps back the
    // tag's last available hit until the tag is finished, so the region's 16th hit is not timed.
    // Cycles count from the edge that takes the word to the edge after which the hit is on the bus.
    function automatic void check_latency(string label, event_record record, int last_word = 1, int first = 1,
                                          int bound = REGION_LATENCY + BUILDER_LATENCY);
      longint accepted_at;
      longint worst = 0;
      if (record == null || record.hit_cycles.size() < first + 16 || record.word_cycles.size() <= last_word) begin
        fail($sformatf("%s: region hits not delivered", label));
        return;
      end
      // Hit times are transfer edges, and with hit_ready high a hit is on the bus from the edge before
      accepted_at = record.word_cycles[last_word] + 1;
      for (int i = first; i < first + 15; i++)
        if (record.hit_cycles[i] - accepted_at > worst) worst = record.hit_cycles[i] - accepted_at;
      note($sformatf("%s: 15th hit on the bus %0d cycles after the word, bound %0d; 16th after %0d", label, worst,
                     bound, record.hit_cycles[first + 15] - accepted_at));
      if (worst > bound) fail($sformatf("%s: region hits took %0d cycles, bound %0d", label, worst, bound));
    endfunction

    task automatic run_latency();
      bit [255:0] status;
      stream_word_t words[$];
      event_record record;
      watchdog_limit = 20000;

      start_case("16-hit region ending on a word boundary, then a 100-cycle pause");
      write_enable(4'b0001);
      boundary_frame(8'd0, 1, words);
      queue_words(0, words[0:0]);
      queue_words(0, words[1:1], 0, SETTLE_GAP);
      queue_words(0, words[2:2], 0, 100);
      while (!(board.streams[0].frame_open || board.streams[0].records.size() > 0)) tick();
      record = board.streams[0].current;
      wait_drained(3000, "boundary region");
      check_latency("region closing its run", record);

      note("the same region followed by another region of its run");
      boundary_frame(8'd1, 0, words);
      queue_words(0, words[0:0]);
      queue_words(0, words[1:1], 0, SETTLE_GAP);
      queue_words(0, words[2:2], 0, 100);
      while (!(board.streams[0].frame_open && board.streams[0].current.tag == 8'd1)) tick();
      record = board.streams[0].current;
      wait_drained(3000, "boundary region inside a run");
      check_latency("region inside its run", record);

      note("16-hit region ending 8 bits into the third word, then a 100-cycle pause");
      mid_word_frame(8'd2, words);
      queue_words(0, words[0:1]);
      queue_words(0, words[2:2], 0, SETTLE_GAP);
      queue_words(0, words[3:3], 0, 100);
      while (!(board.streams[0].frame_open && board.streams[0].current.tag == 8'd2)) tick();
      record = board.streams[0].current;
      wait_drained(3000, "region inside a word");
      check_latency("region inside a word", record, 2);

      note("the same with a timeout of 32 cycles, shorter than the pause");
      config_write(4'd6, 12'd2);
      boundary_frame(8'd3, 1, words);
      queue_words(0, words[0:0]);
      queue_words(0, words[1:1], 0, SETTLE_GAP);
      queue_words(0, words[2:2], 0, 100);
      while (!(board.streams[0].frame_open && board.streams[0].current.tag == 8'd3)) tick();
      record = board.streams[0].current;
      wait_drained(3000, "boundary region with timeout");
      check_latency("boundary region with timeout", record);

      note("the region of the first case with its words back to back");
      boundary_frame(8'd4, 1, words);
      queue_words(0, words[0:1], 0, SETTLE_GAP);
      queue_words(0, words[2:2], 0, 100);
      while (!(board.streams[0].frame_open && board.streams[0].current.tag == 8'd4)) tick();
      record = board.streams[0].current;
      wait_drained(3000, "boundary region in a burst");
      check_latency("boundary region in a burst", record);

      note("a single-hit region of 10 to 14 or 18 to 22 bits, then a 16-hit region, every word back to back");
      for (int size = 10; size <= 22; size++) begin
        int last_word;
        if (size > 14 && size < 18) continue;
        burst_frame(8'(size - 5), size, words, last_word);
        queue_words(0, words, 0, SETTLE_GAP);
        while (!(board.streams[0].frame_open && board.streams[0].current.tag == 8'(size - 5))) tick();
        record = board.streams[0].current;
        wait_drained(3000, "burst after a single-hit region");
        check_latency($sformatf("16-hit region after a %0d-bit region, words back to back", size), record,
                      last_word);
        tick(100);
      end

      note("the worked example of the stream code, tag 0x2A");
      write_tag(12'h02A);
      words.delete();
      begin
        stream_word_t word;
        word.data = 64'h2a14_12a5_38cf_0000;
        word.frame = 1'b1;
        words.push_back(word);
      end
      queue_words(0, words);
      wait_drained(3000, "worked example");
      request_status(status);
      check_status("latency", status, 8'h2B, 4'b0001);
      check_counters("latency", status);

      // Split the end field across two words and hold back the second, whose rest is padding
      start_case("end fields across a word boundary, the word that completes them 12 cycles late");
      write_enable(4'b0001);
      for (int t = 0; t < 10; t++) begin
        int split_word = (t < 5) ? 0 : 1;
        region_t regions[$];
        regions_ending_at(64 * (split_word + 1) - (t % 5) - 1, 1, regions);
        words.delete();
        encode_checked(8'(t), regions, words);
        queue_words(0, words[0:split_word]);
        queue_words(0, words[split_word + 1:$], 0, 12);
      end
      wait_drained(3000, "split end fields");
      request_status(status);
      check_status("split end fields", status, 10, 4'b0001);
      check_counters("split end fields", status);
    endtask

    // Words of one frame a few cycles apart, so that the loop waits on a partial slice
    task automatic run_spaced();
      bit [63:0] table_words[$] = '{64'h0b00000000000000, 64'h0caf75c167bac2fd, 64'h75fffd0a7e51b230,
                                    64'h802ff67f75b6474e, 64'hd3efdf3d22855902, 64'h7c5f180b2e5e8818,
                                    64'h6ffffffddaa037df, 64'h4cab1d535c1b9a7d, 64'h44b35c8cdfdeff68,
                                    64'hcb8eae70331ffcfd, 64'hf5e5263f98077655, 64'h280ce855101c1e20,
                                    64'h0d00000000000000};
      int gaps[$] = '{0, 0, 0, 2, 1, 5, 4, 5, 0, 0, 0, 0, 0};
      bit [255:0] status;
      watchdog_limit = cycle + 30000;

      start_case("frame for tag 12 with its words up to 6 cycles apart");
      write_enable(4'b0001);
      write_tag(12'd11);
      foreach (table_words[i]) begin
        stream_item_t item;
        item.data = table_words[i];
        item.frame = (i <= 1) || (i == 12);
        item.discard = 0;
        item.gap = gaps[i];
        send_queue[0].push_back(item);
      end
      wait_drained(3000, "spaced frame");
      if (board.streams[0].hits_decoded != 81)
        fail($sformatf("the model decoded %0d hits of tag 12, not 81", board.streams[0].hits_decoded));
      request_status(status);
      check_status("spaced frame", status, 14, 4'b0001);
      check_counters("spaced frame", status);

      start_case("random frames with 0 to 8 idle cycles before each word");
      write_enable(4'b0001);
      random_gap = 8;
      send_tags(4'b0001, 0, 60, 40, 120);
      random_gap = 0;
      wait_drained(20000, "spaced random frames");
      request_status(status);
      check_status("spaced random frames", status, 60, 4'b0001);
      check_counters("spaced random frames", status);
    endtask

    // Drive every status counter past its ceiling with one-word frames
    task automatic run_counters();
      bit [255:0] status;
      region_t regions[$];
      region_t region = '0;
      stream_word_t words[$];
      int frames = 1030;
      watchdog_limit = 40000;
      start_case("1,030 tags: stream 0 empty events, stream 1 frames cut by the next, streams 2 and 3 idle");
      config_write(4'd6, 12'd1);
      region.column = 6'd1;
      region.last = 1;
      region.pixels = 16'hFFFF;
      regions.push_back(region);
      for (int t = 0; t < frames; t++) begin
        region_t none[$];
        words.delete();
        encode_checked(8'(t), none, words);
        queue_words(0, words);
        words.delete();
        encode_checked(8'(t), regions, words);
        queue_words(1, words[0:0]);
      end
      wait_drained(20000, "saturating tags");
      missing_expected[2] = frames;
      missing_expected[3] = frames;
      request_status(status);
      check_status("saturating tags", status, frames % 256, 4'hF);
      check_counters("saturating tags", status);

      note("stream 2 sends 1,030 frames for a passed tag");
      for (int t = 0; t < frames; t++) begin
        region_t none[$];
        words.delete();
        encode_checked(8'(frames - 10), none, words);
        queue_words(2, words, 1);
      end
      wait_drained(20000, "passed frames");
      request_status(status);
      check_status("passed frames", status, frames % 256, 4'hF);
      check_counters("passed frames", status);

      // Restore the reset timeout, so that no stream is marked missing while the passed event drains
      note("stream 2 sends the current tag twice: its second event is passed, beyond the saturated count");
      config_write(4'd6, 12'(DEFAULT_TIMEOUT));
      send_tags(4'hF, frames % 256, 1, 16, 48);
      send_event(2, 8'(frames % 256), 20, 1);
      wait_drained(5000, "repeated tag after the ceiling");
      request_status(status);
      check_status("repeated tag after the ceiling", status, (frames + 1) % 256, 4'hF);
      check_counters("repeated tag after the ceiling", status);
    endtask

    task automatic run();
      int seed;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      trace = $test$plusargs("trace");
      $display("[0] %s: clock period %0.3f ns", test_name, period_ns);
      check_example();
      case (test_name)
        "workload": run_workload();
        "dense": run_dense();
        "staging": run_staging();
        "events": run_events();
        "silent": run_silent();
        "tags": run_tags();
        "window": run_window();
        "enable": run_enable();
        "reset": run_reset();
        "backpressure": begin
          run_backpressure();
          run_spaced();
        end
        "malformed": run_malformed();
        "latency": run_latency();
        "counters": run_counters();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage

module tb_ascella_hmd;
  import hmd_model_pkg::*;
  import hmd_bench_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] stream_data [4];
  logic [3:0]  stream_frame;
  logic [3:0]  stream_valid;
  logic [3:0]  stream_ready;
  logic [15:0] cfg_data;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [255:0] hit_data;
  logic [7:0]  hit_lanes;
  logic [7:0]  hit_tag;
  logic        hit_last;
  logic        hit_status;
  logic        hit_valid;
  logic        hit_ready;
  logic [15:0] scan_out;

  ascella_hmd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stream0_data (stream_data[0]),
    .stream1_data (stream_data[1]),
    .stream2_data (stream_data[2]),
    .stream3_data (stream_data[3]),
    .stream0_frame(stream_frame[0]),
    .stream1_frame(stream_frame[1]),
    .stream2_frame(stream_frame[2]),
    .stream3_frame(stream_frame[3]),
    .stream0_valid(stream_valid[0]),
    .stream1_valid(stream_valid[1]),
    .stream2_valid(stream_valid[2]),
    .stream3_valid(stream_valid[3]),
    .stream0_ready(stream_ready[0]),
    .stream1_ready(stream_ready[1]),
    .stream2_ready(stream_ready[2]),
    .stream3_ready(stream_ready[3]),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .hit_data     (hit_data),
    .hit_lanes    (hit_lanes),
    .hit_tag      (hit_tag),
    .hit_last     (hit_last),
    .hit_status   (hit_status),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  bench_env env = new();
  logic bench_armed = 1'b0;
  logic bench_in_reset = 1'b0;

  // Clock
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 13.333;
    forever #(period / 2.0) clk = ~clk;
  end

  // Reset as the bench asks for it
  always @(env.reset_change) begin
    rst_n = env.rst_n_value;
    test_mode = env.test_mode_value;
  end

  always @(posedge clk) begin
    if (!rst_n) env.release_edges = 0;
    else if (env.release_edges < 64'd1000000) env.release_edges++;
    #1;
    -> env.tick_event;
  end

  always @(negedge clk) begin
    #1;
    -> env.fall_event;
  end

  // Drive and sample every port at the falling edge
  always @(negedge clk) begin
    longint edge_next;
    bit reset_now;
    bit ready_now;
    bit presented_before;
    env.cycle++;
    edge_next = env.cycle + 1;
    reset_now = env.in_reset();
    bench_in_reset = reset_now;
    bench_armed = env.armed;

    if (env.cycle > env.watchdog_limit) begin
      failures++;
      env.report_outstanding_once();
      env.abort_run();
    end

    // Reset checks
    if (env.armed && reset_now) begin
      if (stream_ready !== 4'b0000) fail($sformatf("stream ready %04b in reset", stream_ready));
      if (cfg_ready !== 1'b0) fail("cfg_ready high in reset");
      if (hit_valid !== 1'b0) fail("hit_valid high in reset");
    end
    if (env.armed && !reset_now) begin
      if ($isunknown(stream_ready) || $isunknown(cfg_ready) || $isunknown(hit_valid))
        fail("ready or hit_valid unknown after reset");
      else if (cfg_ready !== 1'b1 && env.release_edges >= RELEASE_EDGES) fail("cfg_ready low outside reset");
    end

    // Configuration port
    if (env.config_accepted) begin
      void'(env.config_queue.pop_front());
      env.config_presenting = 0;
      env.config_accepted = 0;
    end
    if (!rst_n) begin
      env.config_presenting = 0;
      env.config_gap_left = -1;
    end else if (!env.config_presenting && env.config_queue.size() > 0) begin
      if (env.config_gap_left < 0) env.config_gap_left = env.config_queue[0].gap;
      if (env.config_gap_left == 0) begin
        env.config_presenting = 1;
        env.config_gap_left = -1;
      end else env.config_gap_left--;
    end
    cfg_valid = env.config_presenting;
    cfg_data = env.config_presenting ? env.config_queue[0].data : 16'hxxxx;
    if (env.config_presenting && cfg_ready === 1'b1) begin
      env.config_accepted = 1;
      env.config_accept_cycle = edge_next;
      env.config_words++;
      env.apply_identifier(env.config_queue[0].data);
    end

    // Stream ports
    for (int s = 0; s < STREAMS; s++) begin
      if (env.accepted[s]) begin
        void'(env.send_queue[s].pop_front());
        env.presenting[s] = 0;
        env.accepted[s] = 0;
      end
      if (!rst_n) begin
        env.presenting[s] = 0;
        env.gap_left[s] = -1;
      end else if (!env.presenting[s] && !env.hold[s] && env.send_queue[s].size() > 0) begin
        if (env.gap_left[s] < 0) env.gap_left[s] = env.send_queue[s][0].gap;
        if (env.gap_left[s] == 0) begin
          env.presenting[s] = 1;
          env.gap_left[s] = -1;
        end else env.gap_left[s]--;
      end
      stream_valid[s] = env.presenting[s];
      stream_frame[s] = env.presenting[s] ? env.send_queue[s][0].frame : 1'bx;
      stream_data[s] = env.presenting[s] ? env.send_queue[s][0].data : 64'hxxxx_xxxx_xxxx_xxxx;
      if (env.presenting[s]) env.idle_cycles[s] = 0;
      else env.idle_cycles[s]++;
      if (env.presenting[s] && stream_ready[s] !== 1'b1 && !reset_now) begin
        env.ready_low_cycles[s]++;
        env.ready_low_streak[s]++;
        if (env.ready_low_streak[s] > env.ready_low_longest[s]) env.ready_low_longest[s] = env.ready_low_streak[s];
      end else env.ready_low_streak[s] = 0;
      if (env.presenting[s] && stream_ready[s] === 1'b1) begin
        stream_word_t word;
        env.accepted[s] = 1;
        word.data = env.send_queue[s][0].data;
        word.frame = env.send_queue[s][0].frame;
        if (word.frame) env.frame_accept_cycle[s] = edge_next;
        env.board.streams[s].accept(word, env.send_queue[s][0].discard, edge_next);
      end
      env.model_timeout(s);
    end

    if (env.config_accepted) env.apply_config(env.config_queue[0].data);

    // Hit bus
    presented_before = env.stall_previous;
    if (env.armed && !reset_now && env.stall_previous) begin
      if (hit_valid !== 1'b1 || {hit_data, hit_lanes, hit_tag, hit_last, hit_status} !== env.beat_previous)
        fail("beat changed while hit_valid was high and hit_ready low");
    end
    if (env.bus_hold) ready_now = 0;
    else if (env.hit_ready_period > 0) ready_now = (env.cycle % env.hit_ready_period) < env.hit_ready_on;
    else if (env.hit_ready_pct >= 100) ready_now = 1;
    else ready_now = ($urandom_range(99) < env.hit_ready_pct);
    hit_ready = ready_now;
    env.stall_previous = 0;
    if (env.armed && !reset_now && hit_valid === 1'b1) begin
      if ($isunknown({hit_data, hit_lanes, hit_tag, hit_last, hit_status}))
        fail("unknown bits in a beat");
      if (hit_status === 1'b1 && !presented_before) env.board.present_status(env.cycle);
      if (ready_now) begin
        env.board.take_beat(hit_data, hit_lanes, hit_tag, hit_last, hit_status, edge_next);
        env.last_beat_cycle = edge_next;
      end else begin
        env.stall_previous = 1;
        env.beat_previous = {hit_data, hit_lanes, hit_tag, hit_last, hit_status};
      end
    end
  end

  // Assertions on the hit bus
  property stable_while_stalled;
    @(posedge clk) disable iff (!bench_armed || bench_in_reset)
      (hit_valid && !hit_ready) |=> $stable({hit_data, hit_lanes, hit_tag, hit_last, hit_status, hit_valid});
  endproperty
  assert property (stable_while_stalled) else fail("assertion: beat not stable while stalled");

  property lanes_contiguous;
    @(posedge clk) disable iff (!bench_armed || bench_in_reset)
      hit_valid |-> ((hit_lanes & (hit_lanes + 8'd1)) == 8'd0);
  endproperty
  assert property (lanes_contiguous) else fail("assertion: hit_lanes not contiguous");

  property status_beat_form;
    @(posedge clk) disable iff (!bench_armed || bench_in_reset)
      (hit_valid && hit_status) |-> (hit_last && hit_lanes == 8'd0);
  endproperty
  assert property (status_beat_form) else fail("assertion: status beat without hit_last or with lanes");

  property quiet_in_reset;
    @(posedge clk) (bench_armed && !rst_n) |-> (!hit_valid && stream_ready == 4'b0000 && !cfg_ready);
  endproperty
  assert property (quiet_in_reset) else fail("assertion: transfer possible in reset");

  initial begin
    hit_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = 16'd0;
    stream_valid = 4'b0000;
    stream_frame = 4'b0000;
    for (int s = 0; s < STREAMS; s++) stream_data[s] = 64'd0;
    env.run();
  end

endmodule
