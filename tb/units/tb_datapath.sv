// Datapath testbench with stand-in decoders

`timescale 1ns/1ps

module tb_datapath;

  localparam real PERIOD = 13.333;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  stream_data [4];
  logic         stream_frame [4];
  logic         stream_valid [4];
  logic         stream_ready [4];
  logic [15:0]  cfg_data = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [255:0] hit_data;
  logic [7:0]   hit_lanes;
  logic [7:0]   hit_tag;
  logic         hit_last;
  logic         hit_status;
  logic         hit_valid;
  logic         hit_ready = 1'b1;
  logic [15:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  ascella_hmd u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream0_data  (stream_data[0]),
    .stream1_data  (stream_data[1]),
    .stream2_data  (stream_data[2]),
    .stream3_data  (stream_data[3]),
    .stream0_frame (stream_frame[0]),
    .stream1_frame (stream_frame[1]),
    .stream2_frame (stream_frame[2]),
    .stream3_frame (stream_frame[3]),
    .stream0_valid (stream_valid[0]),
    .stream1_valid (stream_valid[1]),
    .stream2_valid (stream_valid[2]),
    .stream3_valid (stream_valid[3]),
    .stream0_ready (stream_ready[0]),
    .stream1_ready (stream_ready[1]),
    .stream2_ready (stream_ready[2]),
    .stream3_ready (stream_ready[3]),
    .cfg_data      (cfg_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .hit_data      (hit_data),
    .hit_lanes     (hit_lanes),
    .hit_tag       (hit_tag),
    .hit_last      (hit_last),
    .hit_status    (hit_status),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Expected events of each stream, in the order sent
  typedef struct {
    logic [7:0] tag;
    int         hits;
    int         received;
  } event_t;

  event_t      expected [4][$];
  logic [63:0] words [4][$];
  int          errors;
  int          cycle;
  int          skipped [4];
  int          hit_total;
  int          beat_total;
  int          zero_beats;
  int          status_beats;
  int          tag_count;
  int          first_beat_cycle;
  int          last_beat_cycle;
  logic [9:0]  chip_of [4];
  logic [255:0] status_seen;
  real          lag_max;
  real          lag_sum;
  int           lag_count;
  logic        ready_random;
  int          ready_percent;
  bit          trace;

  // Frame word of the stand-in decoder
  function automatic logic [63:0] frame_word(input logic [7:0] tag, input int hits,
                                             input int double_chance, input int idle_chance);
    return {tag, 8'd0, 8'(idle_chance), 8'(double_chance), 16'd0, 16'(hits)};
  endfunction

  task automatic send_event(input int s, input logic [7:0] tag, input int hits,
                            input int double_chance = 255, input int idle_chance = 0);
    words[s].push_back(frame_word(tag, hits, double_chance, idle_chance));
    expected[s].push_back('{tag, hits, 0});
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive the streams from their word queues
  for (genvar s = 0; s < 4; s++) begin : gen_driver
    initial begin
      stream_valid[s] = 1'b0;
      stream_frame[s] = 1'b0;
      stream_data[s]  = '0;
      forever begin
        @(posedge clk);
        if (stream_valid[s] && stream_ready[s]) begin
          void'(words[s].pop_front());
        end
        #1;
        stream_valid[s] = words[s].size() != 0;
        stream_frame[s] = 1'b1;
        stream_data[s]  = words[s].size() != 0 ? words[s][0] : '0;
      end
    end
  end

  task automatic configure(input logic [3:0] address, input logic [11:0] value);
    @(posedge clk);
    #1;
    cfg_data  = {address, value};
    cfg_valid = 1'b1;
    do @(posedge clk); while (!cfg_ready);
    #1;
    cfg_valid = 1'b0;
  endtask

  // Random or steady hit_ready
  always @(posedge clk) begin
    #1;
    if (ready_random) begin
      hit_ready = $urandom_range(99) < ready_percent;
    end
  end

  // Check every beat on the hit bus
  logic         in_tag;
  logic [7:0]   open_tag;
  logic [7:0]   last_tag;
  logic         any_tag;
  logic         held;
  logic [273:0] held_beat;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && hit_valid && held && held_beat != {hit_data, hit_lanes, hit_tag, hit_last, hit_status}) begin
      fail("beat changed while it waited for hit_ready");
    end
    held      = hit_valid && !hit_ready;
    held_beat = {hit_data, hit_lanes, hit_tag, hit_last, hit_status};
    if (rst_n && hit_valid && hit_ready) begin
      take_beat();
    end
  end

  task automatic take_beat();
    int lanes;
    if (trace) $display("cycle %0d beat tag %0d lanes %b last %0d status %0d", cycle, hit_tag, hit_lanes, hit_last, hit_status);
    beat_total++;
    if (first_beat_cycle < 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    if (hit_status) begin
      status_beats++;
      status_seen = hit_data;
      if (hit_lanes != 0 || !hit_last) fail("status beat with lanes or without last");
      if (in_tag) fail("status beat inside a tag");
      return;
    end
    lanes = 0;
    while (lanes < 8 && hit_lanes[lanes]) lanes++;
    if (hit_lanes != 8'((9'd1 << lanes) - 1)) fail($sformatf("lanes %b not contiguous", hit_lanes));
    if (in_tag && hit_tag != open_tag) fail($sformatf("tag %0d inside tag %0d", hit_tag, open_tag));
    if (!in_tag && any_tag) begin
      logic [7:0] step;
      step = hit_tag - last_tag;
      if (step == 0 || step >= 128) fail($sformatf("tag %0d after tag %0d", hit_tag, last_tag));
    end
    if (lanes == 0) begin
      zero_beats++;
      if (!hit_last) fail("empty beat that is not last");
      if (in_tag) fail("empty beat after hits of its tag");
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word;
      word = hit_data[32*i +: 32];
      if (i >= lanes) begin
        if (word != 0) fail("unused lane not zero");
      end else begin
        take_hit(word);
      end
    end
    in_tag   = !hit_last;
    open_tag = hit_tag;
    if (hit_last) begin
      realtime done;
      done = u_dut.u_stream0.complete_time[hit_tag];
      if (u_dut.u_stream1.complete_time[hit_tag] > done) done = u_dut.u_stream1.complete_time[hit_tag];
      if (u_dut.u_stream2.complete_time[hit_tag] > done) done = u_dut.u_stream2.complete_time[hit_tag];
      if (u_dut.u_stream3.complete_time[hit_tag] > done) done = u_dut.u_stream3.complete_time[hit_tag];
      if (($realtime - done) / PERIOD > lag_max) lag_max = ($realtime - done) / PERIOD;
      lag_sum += ($realtime - done) / PERIOD;
      lag_count++;
      tag_count++;
      last_tag = hit_tag;
      any_tag  = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (expected[s].size() != 0 && expected[s][0].tag == hit_tag && expected[s][0].received != 0) begin
          fail($sformatf("stream %0d tag %0d ended after %0d of %0d hits", s, hit_tag,
                         expected[s][0].received, expected[s][0].hits));
        end
      end
    end
  endtask

  task automatic take_hit(input logic [31:0] word);
    int         s;
    logic [7:0] tag;
    int         index;
    hit_total++;
    s = -1;
    for (int n = 0; n < 4; n++) if (chip_of[n] == word[31:22]) s = n;
    tag   = word[21:14];
    index = int'(word[13:0]);
    if (s < 0) begin
      fail($sformatf("hit %h from an unknown chip", word));
      return;
    end
    if (tag != hit_tag) fail($sformatf("hit of tag %0d in a beat of tag %0d", tag, hit_tag));
    while (expected[s].size() != 0 && expected[s][0].tag != tag) begin
      if (expected[s][0].received != 0) fail($sformatf("stream %0d event cut short", s));
      if (expected[s][0].hits != 0) skipped[s]++;
      void'(expected[s].pop_front());
    end
    if (expected[s].size() == 0) begin
      fail($sformatf("stream %0d: unexpected hit %h", s, word));
      return;
    end
    if (index != expected[s][0].received) begin
      fail($sformatf("stream %0d tag %0d: hit %0d where %0d was due", s, tag, index,
                     expected[s][0].received));
    end
    expected[s][0].received++;
    if (expected[s][0].received == expected[s][0].hits) begin
      void'(expected[s].pop_front());
    end
  endtask

  // Count each stand-in decoder's busy cycles
  int write_first [4];
  int write_last [4];
  int write_busy [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      write_first[s] = -1;
      write_last[s]  = -1;
      write_busy[s]  = 0;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && u_dut.hit_write[s] != 2'b00) begin
        if (write_first[s] < 0) write_first[s] = cycle;
        write_last[s] = cycle;
        write_busy[s]++;
      end
    end
  end

  // Busy cycles of a stream over its span, in percent
  function automatic real write_rate(input int s);
    if (write_first[s] < 0) return 0.0;
    return 100.0 * real'(write_busy[s]) / real'(write_last[s] - write_first[s] + 1);
  endfunction

  // Wait until the streams and the bus are quiet
  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 200; c++) begin
      @(posedge clk);
      if (hit_valid || words[0].size() + words[1].size() + words[2].size() + words[3].size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic dump_builder();
    for (int s = 0; s < 4; s++) begin
      $display("stream %0d: entries %0d kind %0d tag %0d hits %0d complete %0d linked %0d remaining %0d occupancy %0d view %0d missing %0d head_valid %0d head_tag %0d",
               s, u_dut.u_builder.entry_count[s], u_dut.u_builder.entry_kind[s][0], u_dut.u_builder.entry_tag[s][0],
               u_dut.u_builder.entry_hits[s][0], u_dut.u_builder.entry_complete[s][0], u_dut.u_builder.entry_linked[s][0],
               u_dut.u_builder.remaining[s], u_dut.u_builder.occupancy[s], u_dut.u_builder.view[s], u_dut.u_builder.missing[s],
               u_dut.head_valid[s], u_dut.head_tag[s]);
    end
    $display("current tag %0d has_event %0d started %0d", u_dut.u_builder.current_tag, u_dut.u_builder.has_event,
             u_dut.u_builder.tag_started);
  endtask

  // Trace the builder loop
  always @(negedge clk) begin
    if (trace && $test$plusargs("loop") && u_dut.u_builder.current_tag >= 5 && u_dut.u_builder.current_tag <= 6) begin
      $display("loop %0d tag %0d: occ %0d %0d %0d %0d rem %0d %0d %0d %0d send %0d %0d %0d %0d taken %0d %0d %0d %0d read %b credit %0d %0d %0d %0d avail %0d %0d %0d %0d",
        cycle, u_dut.u_builder.current_tag,
        u_dut.u_builder.occupancy[0], u_dut.u_builder.occupancy[1], u_dut.u_builder.occupancy[2], u_dut.u_builder.occupancy[3],
        u_dut.u_builder.remaining[0], u_dut.u_builder.remaining[1], u_dut.u_builder.remaining[2], u_dut.u_builder.remaining[3],
        u_dut.u_builder.sendable[0], u_dut.u_builder.sendable[1], u_dut.u_builder.sendable[2], u_dut.u_builder.sendable[3],
        u_dut.u_builder.lanes_taken[0], u_dut.u_builder.lanes_taken[1], u_dut.u_builder.lanes_taken[2], u_dut.u_builder.lanes_taken[3],
        u_dut.u_builder.reading,
        u_dut.u_buffer0.credit, u_dut.u_buffer1.credit, u_dut.u_buffer2.credit, u_dut.u_buffer3.credit,
        u_dut.u_buffer0.available, u_dut.u_buffer1.available, u_dut.u_buffer2.available, u_dut.u_buffer3.available);
    end
  end

  // Drop zero-hit events and count what was never delivered
  task automatic finish(input int allowed_skips);
    int left;
    int skips;
    left  = 0;
    skips = 0;
    for (int s = 0; s < 4; s++) begin
      while (expected[s].size() != 0 && expected[s][0].hits == 0) void'(expected[s].pop_front());
      left  += expected[s].size();
      skips += skipped[s];
    end
    if (left != 0) begin
      fail($sformatf("%0d events not delivered", left));
      dump_builder();
    end
    if (skips > allowed_skips) fail($sformatf("%0d events skipped, %0d allowed", skips, allowed_skips));
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // Tests
  string test;
  int    seed;

  initial begin
    errors           = 0;
    cycle            = 0;
    hit_total        = 0;
    beat_total       = 0;
    zero_beats       = 0;
    status_beats     = 0;
    tag_count        = 0;
    first_beat_cycle = -1;
    in_tag           = 1'b0;
    any_tag          = 1'b0;
    held             = 1'b0;
    ready_random     = 1'b0;
    ready_percent    = 100;
    lag_max          = 0.0;
    lag_sum          = 0.0;
    lag_count        = 0;
    for (int s = 0; s < 4; s++) begin
      skipped[s] = 0;
      chip_of[s] = 10'(s);
    end
    if (!$value$plusargs("test=%s", test)) test = "basic";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s", test);
    reset_block();

    case (test)
      "basic":    run_basic();
      "workload": run_workload(179, 400);
      "fast":     run_workload(200, 400);
      "heavy":    run_workload(224, 300);
      "rate":     run_rate(136, 300);
      "single":   run_single();
      "backpressure": begin
        ready_random  = 1'b1;
        ready_percent = 60;
        run_workload(179, 200);
      end
      "latency":  run_latency();
      "capacity": run_capacity();
      "missing":  run_missing();
      "pause":    run_pause();
      "status":   run_status();
      "disable":  run_disable();
      "passed":   run_passed();
      "reset":    run_reset();
      "tag":      run_tag();
      "ahead":    run_ahead();
      default:    fail({"unknown test ", test});
    endcase

    if (errors == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

  // A few tags of unequal events, zero-hit events and an empty tag
  task automatic run_basic();
    send_event(0, 8'd0, 3);
    send_event(1, 8'd0, 17);
    send_event(2, 8'd0, 0);
    send_event(3, 8'd0, 9);
    send_event(0, 8'd1, 0);
    send_event(2, 8'd1, 0);
    send_event(0, 8'd2, 40);
    send_event(1, 8'd2, 1);
    send_event(2, 8'd3, 8);
    send_event(3, 8'd3, 16);
    send_event(0, 8'd5, 2);
    send_event(1, 8'd5, 2);
    send_event(2, 8'd5, 2);
    send_event(3, 8'd5, 2);
    send_event(1, 8'd6, 1100);
    send_event(0, 8'd6, 5);
    for (int s = 0; s < 4; s++) send_event(s, 8'd7, 3);
    drain(20000);
    finish(0);
    if (zero_beats != 1) fail($sformatf("%0d empty beats, 1 expected", zero_beats));
    if (tag_count != 7) fail($sformatf("%0d tags, 7 expected", tag_count));
    $display("basic: %0d hits in %0d beats, %0d tags", hit_total, beat_total, tag_count);
  endtask

  // Sustained workload: every stream sends events of 16 to 48 hits back to back
  task automatic run_workload(input int double_chance, input int tags);
    int start_cycle;
    int stalls;
    int produced;
    for (int t = 0; t < tags; t++) begin
      for (int s = 0; s < 4; s++) begin
        send_event(s, 8'(t), $urandom_range(48, 16), double_chance, 0);
      end
    end
    start_cycle = cycle;
    drain(200000);
    finish(0);
    stalls = 0;
    for (int s = 0; s < 4; s++) begin
      stalls += stall_count(s);
    end
    produced = hit_total;
    $display("workload: %0d hits, %0d beats, %0d tags in %0d cycles (bus from %0d to %0d)",
             produced, beat_total, tag_count, cycle - start_cycle, first_beat_cycle, last_beat_cycle);
    $display("FIGURE hits_per_cycle %0.3f", real'(produced) / real'(last_beat_cycle - first_beat_cycle + 1));
    $display("FIGURE beats_per_tag %0.3f", real'(beat_total) / real'(tag_count));
    $display("FIGURE ideal_beats_per_tag %0.3f", real'(produced) / 8.0 / real'(tag_count));
    $display("buffer full %0d %0d %0d %0d, window or table %0d %0d %0d %0d",
             u_dut.u_stream0.stall_cycles, u_dut.u_stream1.stall_cycles, u_dut.u_stream2.stall_cycles,
             u_dut.u_stream3.stall_cycles, u_dut.u_stream0.window_cycles, u_dut.u_stream1.window_cycles,
             u_dut.u_stream2.window_cycles, u_dut.u_stream3.window_cycles);
    $display("FIGURE decoder_stall_cycles %0d", stalls);
    $display("FIGURE tag_end_lag_cycles mean %0.2f max %0.1f", lag_sum / lag_count, lag_max);
  endtask

  // Cycles in which a stand-in decoder waited on the buffer, the window or its table
  function automatic int stall_count(input int s);
    case (s)
      0: return u_dut.u_stream0.stall_cycles + u_dut.u_stream0.window_cycles;
      1: return u_dut.u_stream1.stall_cycles + u_dut.u_stream1.window_cycles;
      2: return u_dut.u_stream2.stall_cycles + u_dut.u_stream2.window_cycles;
      default: return u_dut.u_stream3.stall_cycles + u_dut.u_stream3.window_cycles;
    endcase
  endfunction

  // Four streams at 1.5 hits a cycle over their spans, frame cycles
  // included, which is the hit rate of a 24-bit slice at 16 bits a hit. Each
  // must keep at least 97% of its cycles busy.
  task automatic run_rate(input int double_chance, input int tags);
    real lowest;
    for (int t = 0; t < tags; t++) begin
      for (int s = 0; s < 4; s++) begin
        send_event(s, 8'(t), $urandom_range(48, 16), double_chance, 0);
      end
    end
    drain(200000);
    finish(0);
    lowest = 100.0;
    for (int s = 0; s < 4; s++) begin
      $display("rate: stream %0d %0d hits in %0d cycles (%0.3f a cycle), busy %0.2f%%, stalled %0d on the buffer, %0d on the window",
               s, expected_total(s), write_last[s] - write_first[s] + 1,
               real'(expected_total(s)) / real'(write_last[s] - write_first[s] + 1), write_rate(s),
               stall_cycles_of(s), stall_count(s) - stall_cycles_of(s));
      if (write_rate(s) < lowest) lowest = write_rate(s);
    end
    $display("FIGURE stream_busy_pct %0.2f", lowest);
    $display("FIGURE hits_per_cycle %0.3f", real'(hit_total) / real'(last_beat_cycle - first_beat_cycle + 1));
    if (lowest < 97.0) fail($sformatf("a stream was busy %0.2f%% of its cycles, below 97%%", lowest));
  endtask

  // One stream alone at two hits every cycle must never wait
  task automatic run_single();
    configure(4'd0, 12'h1);
    repeat (10) @(posedge clk);
    for (int t = 0; t < 100; t++) send_event(0, 8'(t), $urandom_range(48, 16), 255, 0);
    for (int t = 100; t < 108; t++) send_event(0, 8'(t), 120, 255, 0);
    for (int t = 108; t < 160; t++) send_event(0, 8'(t), $urandom_range(8, 1), 255, 0);
    drain(100000);
    finish(0);
    $display("single: %0d hits in %0d cycles, busy %0.2f%%, stalled %0d", hit_total,
             write_last[0] - write_first[0] + 1, write_rate(0), stall_count(0));
    $display("FIGURE single_busy_pct %0.2f", write_rate(0));
    if (stall_count(0) != 0) fail($sformatf("stream 0 waited %0d cycles", stall_count(0)));
  endtask

  function automatic int stall_cycles_of(input int s);
    case (s)
      0: return u_dut.u_stream0.stall_cycles;
      1: return u_dut.u_stream1.stall_cycles;
      2: return u_dut.u_stream2.stall_cycles;
      default: return u_dut.u_stream3.stall_cycles;
    endcase
  endfunction

  function automatic int expected_total(input int s);
    case (s)
      0: return u_dut.u_stream0.write_total;
      1: return u_dut.u_stream1.write_total;
      2: return u_dut.u_stream2.write_total;
      default: return u_dut.u_stream3.write_total;
    endcase
  endfunction

  // Bus rate over tags that wait whole in the buffers when the bus opens
  task automatic run_capacity();
    int start;
    int hits_before;
    hit_ready = 1'b0;
    for (int t = 0; t < 40; t++) begin
      for (int s = 0; s < 4; s++) begin
        send_event(s, 8'(t), $urandom_range(48, 16), 255, 0);
      end
    end
    repeat (1500) @(posedge clk);
    #1;
    hit_ready   = 1'b1;
    start       = cycle;
    hits_before = hit_total;
    while (tag_count < 12) @(posedge clk);
    $display("FIGURE capacity_hits_per_cycle %0.3f over %0d tags",
             real'(hit_total - hits_before) / real'(cycle - start), tag_count);
    $display("FIGURE capacity_beats_per_tag %0.3f, ideal %0.3f", real'(beat_total) / real'(tag_count),
             real'(hit_total - hits_before) / 8.0 / real'(tag_count));
    drain(20000);
    finish(0);
  endtask

  // Cycles from a hit's write into the buffer to its beat, on an idle bus
  task automatic run_latency();
    int write_cycle;
    int bus_cycle;
    int count;
    configure(4'd0, 12'h1);
    repeat (10) @(posedge clk);
    send_event(0, 8'd0, 40, 255, 0);
    write_cycle = -1;
    bus_cycle   = -1;
    count       = 0;
    while (bus_cycle < 0) begin
      @(negedge clk);
      count++;
      if (write_cycle < 0 && u_dut.hit_write[0] != 2'b00) write_cycle = count;
      if (hit_valid) bus_cycle = count;
    end
    drain(2000);
    finish(0);
    $display("FIGURE builder_latency_cycles %0d", bus_cycle - write_cycle);
  endtask

  // Stream 3 stays silent; after the timeout it is marked missing for each tag
  task automatic run_missing();
    configure(4'd6, 12'd2);
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 3; s++) begin
        send_event(s, 8'(t), 4);
      end
    end
    drain(5000);
    configure(4'd7, 12'd0);
    drain(200);
    finish(0);
    if (tag_count != 6) fail($sformatf("%0d tags, 6 expected", tag_count));
    if (status_seen[32*4 +: 10] != 10'd6) begin
      fail($sformatf("stream 3 missing count %0d, 6 expected", status_seen[32*4 +: 10]));
    end
    $display("missing: stream 3 marked for %0d tags", status_seen[32*4 +: 10]);
  endtask

  // After a long pause with nothing pending the tag is kept, a chip that
  // starts 30 cycles after the others is waited for, and a silent one is
  // marked missing once the others' events have waited the timeout
  task automatic run_pause();
    int pending_cycle;
    int missing_cycle;
    configure(4'd6, 12'd4);
    for (int s = 0; s < 4; s++) send_event(s, 8'd0, 6);
    drain(3000);
    repeat (2000) @(posedge clk);
    if (u_dut.u_builder.current_tag != 8'd1) fail("current tag moved during the pause");

    $display("pause: stream 3 starts tag 1 30 cycles after the others");
    for (int s = 0; s < 3; s++) send_event(s, 8'd1, 20);
    repeat (30) @(posedge clk);
    send_event(3, 8'd1, 20);
    drain(3000);
    if (tag_count != 2) fail($sformatf("%0d tags after the late chip, 2 expected", tag_count));

    $display("pause: stream 3 stays silent for tag 2");
    for (int s = 0; s < 3; s++) send_event(s, 8'd2, 20);
    pending_cycle = -1;
    missing_cycle = -1;
    for (int c = 0; c < 3000 && missing_cycle < 0; c++) begin
      @(negedge clk);
      if (pending_cycle < 0 && u_dut.pending_event[0]) pending_cycle = cycle;
      if (u_dut.u_builder.missing_now[3]) missing_cycle = cycle;
    end
    $display("FIGURE missing_after_cycles %0d", missing_cycle - pending_cycle);
    if (missing_cycle - pending_cycle < 64 || missing_cycle - pending_cycle > 64 + 8) begin
      fail($sformatf("stream 3 marked missing %0d cycles after the others' events, timeout 64",
                     missing_cycle - pending_cycle));
    end
    drain(3000);

    $display("pause: no timeout, stream 3 sends tag 3 after 1000 cycles");
    configure(4'd6, 12'd0);
    for (int s = 0; s < 3; s++) send_event(s, 8'd3, 10);
    repeat (1000) @(posedge clk);
    if (tag_count != 3) fail($sformatf("%0d tags before the very late chip, 3 expected", tag_count));
    send_event(3, 8'd3, 10);
    drain(3000);

    configure(4'd7, 12'd0);
    drain(200);
    finish(0);
    if (tag_count != 4) fail($sformatf("%0d tags, 4 expected", tag_count));
    for (int s = 0; s < 4; s++) begin
      if (status_seen[32*(s+1) +: 10] != 10'(s == 3)) begin
        fail($sformatf("stream %0d missing count %0d", s, status_seen[32*(s+1) +: 10]));
      end
    end
  endtask

  // Status request between tags, and its contents
  task automatic run_status();
    configure(4'd5, 12'd20);
    configure(4'd6, 12'd300);
    configure(4'd1, 12'd100);
    chip_of[0] = 10'd100;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        send_event(s, 8'(t), 30, 128, 0);
      end
    end
    repeat (20) @(posedge clk);
    configure(4'd7, 12'd0);
    configure(4'd7, 12'd0);
    drain(5000);
    finish(0);
    if (status_beats != 2 && status_beats != 1) fail($sformatf("%0d status beats", status_beats));
    configure(4'd7, 12'd0);
    drain(200);
    if (status_seen[31:24] != 8'd4) fail($sformatf("status tag %0d, 4 expected", status_seen[31:24]));
    if (status_seen[23:16] != 8'hff) fail("status enables");
    if (status_seen[15:11] != 5'd16) fail($sformatf("status window %0d", status_seen[15:11]));
    if (status_seen[32*5 +: 12] != 12'd300) fail("status timeout");
    $display("status: %0d beats, last shows tag %0d", status_beats, status_seen[31:24]);
  endtask

  // Disable stream 1 in mid-event, enable it again
  task automatic run_disable();
    send_event(0, 8'd0, 20);
    send_event(1, 8'd0, 600, 0, 200);
    send_event(2, 8'd0, 4);
    send_event(3, 8'd0, 4);
    repeat (40) @(posedge clk);
    configure(4'd0, 12'hd);
    repeat (3) @(posedge clk);
    expected[1][0].hits = u_dut.u_stream1.produce_index;
    if (expected[1][0].received == expected[1][0].hits) void'(expected[1].pop_front());
    for (int t = 1; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        if (s != 1) send_event(s, 8'(t), 6);
      end
    end
    drain(5000);
    configure(4'd0, 12'hf);
    for (int s = 0; s < 4; s++) begin
      send_event(s, 8'd4, 7);
    end
    drain(5000);
    finish(0);
    configure(4'd7, 12'd0);
    drain(200);
    if (status_seen[32*2 + 10 +: 10] != 10'd1) fail("stream 1 error count");
    $display("disable: %0d tags, stream 1 cut at %0d hits", tag_count, expected[1].size());
  endtask

  // Reset in mid-traffic, then use every port in the first cycle after reset
  task automatic run_reset();
    logic ready_seen;
    for (int t = 0; t < 20; t++) begin
      for (int s = 0; s < 4; s++) send_event(s, 8'(t), 30, 179, 0);
    end
    repeat (150) @(posedge clk);
    if (tag_count == 0) fail("no tag finished before the reset");
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    for (int s = 0; s < 4; s++) begin
      words[s].delete();
      expected[s].delete();
    end
    in_tag = 1'b0;
    any_tag = 1'b0;
    rst_n = 1'b1;

    // Three edges in reset: no ready and no beat before the first edge and
    // after the first and the second
    ready_seen = 1'b0;
    for (int e = 0; e < 3; e++) begin
      @(negedge clk);
      #1;
      if (cfg_ready || hit_valid) ready_seen = 1'b1;
      for (int s = 0; s < 4; s++) if (stream_ready[s]) ready_seen = 1'b1;
    end
    if (ready_seen) fail("a port was ready before the third edge after the reset's release");

    // First cycle out of reset, which ends at the fourth edge: a status
    // request and an event on every stream. The stand-in decoders take their
    // first word one edge later.
    @(posedge clk);
    #1;
    if (!cfg_ready) fail("cfg_ready low in the first cycle after reset");
    cfg_data  = {4'd7, 12'd0};
    cfg_valid = 1'b1;
    for (int s = 0; s < 4; s++) send_event(s, 8'd0, 12);
    @(posedge clk);
    if (!cfg_ready) fail("status request not taken in the first cycle");
    #1;
    cfg_valid = 1'b0;
    drain(3000);
    finish(0);
    if (status_beats != 1) fail($sformatf("%0d status beats after reset", status_beats));
    if (status_seen[31:11] != {8'd0, 4'hf, 4'hf, 5'd16}) fail("status after reset");
    if (status_seen[32*5 +: 12] != 12'd64) fail("timeout after reset");
    for (int s = 0; s < 4; s++) begin
      if (status_seen[32*(s+1) +: 32] != 32'd0) fail("counters after reset");
    end
    $display("reset: %0d tags after the reset", tag_count);
  endtask

  // The TAG register moves the current tag
  task automatic run_tag();
    configure(4'd8, 12'd250);
    repeat (4) @(posedge clk);
    for (int t = 250; t < 262; t++) begin
      for (int s = 0; s < 4; s++) send_event(s, 8'(t), 10);
    end
    drain(5000);
    configure(4'd7, 12'd0);
    drain(200);
    finish(0);
    if (tag_count != 12) fail($sformatf("%0d tags, 12 expected", tag_count));
    if (status_seen[31:24] != 8'd6) fail($sformatf("status tag %0d, 6 expected", status_seen[31:24]));
    $display("tag: %0d tags from 250 across the wrap", tag_count);

    // Move the tag onto events that wait in the tables as later ones, while
    // stream 3 holds the old tag open with the timeout off
    configure(4'd6, 12'd0);
    for (int s = 0; s < 3; s++) send_event(s, 8'd8, 5);
    repeat (50) @(posedge clk);
    if (u_dut.u_builder.current_tag != 8'd6) fail("tag moved while stream 3 was awaited");
    configure(4'd8, 12'd8);
    repeat (4) @(posedge clk);
    send_event(3, 8'd8, 5);
    drain(3000);
    if (tag_count != 13) fail($sformatf("%0d tags after the move to tag 8, 13 expected", tag_count));

    // Move it past such events, which are then dropped as passed
    for (int s = 0; s < 3; s++) send_event(s, 8'd10, 5);
    repeat (50) @(posedge clk);
    configure(4'd8, 12'd11);
    repeat (4) @(posedge clk);
    for (int s = 0; s < 4; s++) send_event(s, 8'd11, 5);
    drain(3000);
    configure(4'd7, 12'd0);
    drain(200);
    finish(3);
    if (tag_count != 14) fail($sformatf("%0d tags after the move past tag 10, 14 expected", tag_count));
    for (int s = 0; s < 3; s++) begin
      if (status_seen[32*(s+1) + 20 +: 10] != 10'd1) fail($sformatf("stream %0d discard count", s));
    end
    $display("tag: moved onto waiting events and past them");
  endtask

  // Every stream waits on a tag ahead of the window: the tag steps forward
  // without beats until the frames enter, at windows 16, 2 and 1; then three
  // streams wait ahead while the fourth is silent and counted missing, and
  // one stream's slow event for the current tag holds the others' steps
  task automatic run_ahead();
    int start_cycle;
    int stop_cycle;
    for (int s = 0; s < 4; s++) send_event(s, 8'd0, 6);
    drain(3000);
    if (tag_count != 1) fail($sformatf("%0d tags before the jump, 1 expected", tag_count));

    $display("ahead: all streams jump to tag 60 at window 16");
    for (int s = 0; s < 4; s++) send_event(s, 8'd60, 5 + 3 * s);
    start_cycle = -1;
    stop_cycle  = -1;
    for (int c = 0; c < 3000 && stop_cycle < 0; c++) begin
      @(negedge clk);
      if (start_cycle < 0 && u_dut.u_builder.current_tag != 8'd1) start_cycle = cycle;
      if (u_dut.u_builder.current_tag >= 8'd45) stop_cycle = cycle;
    end
    if (start_cycle < 0 || stop_cycle < 0) fail("the tag did not step towards tag 60");
    $display("FIGURE ahead_step_cycles %0d for 44 tags", stop_cycle - start_cycle + 1);
    if (stop_cycle - start_cycle + 1 > 46) fail("the tag stepped slower than one a cycle");
    drain(3000);
    if (tag_count != 2) fail($sformatf("%0d tags after the jump to 60, 2 expected", tag_count));

    $display("ahead: all streams jump to tag 100 at window 2, then to 130 at window 1");
    configure(4'd5, 12'd2);
    for (int s = 0; s < 4; s++) send_event(s, 8'd100, 4 + s);
    drain(3000);
    configure(4'd5, 12'd1);
    for (int s = 0; s < 4; s++) send_event(s, 8'd130, 7);
    drain(3000);
    if (tag_count != 4) fail($sformatf("%0d tags after the small windows, 4 expected", tag_count));

    $display("ahead: streams 0 to 2 wait on tag 150 while stream 3 is silent");
    configure(4'd5, 12'd16);
    configure(4'd6, 12'd2);
    for (int s = 0; s < 3; s++) send_event(s, 8'd150, 9);
    drain(3000);
    if (tag_count != 5) fail($sformatf("%0d tags after tag 150, 5 expected", tag_count));

    $display("ahead: stream 0 sends a slow event for tag 151, then all wait on tag 190");
    configure(4'd6, 12'd64);
    send_event(0, 8'd151, 200, 0, 128);
    for (int s = 0; s < 4; s++) send_event(s, 8'd190, 10);
    drain(5000);

    configure(4'd7, 12'd0);
    drain(200);
    finish(0);
    if (tag_count != 7) fail($sformatf("%0d tags, 7 expected", tag_count));
    if (zero_beats != 0) fail($sformatf("%0d empty beats", zero_beats));
    for (int s = 0; s < 4; s++) begin
      if (status_seen[32*(s+1) +: 10] != ((s == 3) ? 10'd20 : 10'd0)) begin
        fail($sformatf("stream %0d missing count %0d", s, status_seen[32*(s+1) +: 10]));
      end
      if (status_seen[32*(s+1) + 20 +: 10] != 10'd0) fail($sformatf("stream %0d discard count", s));
    end
    $display("ahead: %0d tags, stream 3 missing for %0d", tag_count, status_seen[32*4 +: 10]);
  endtask

  // A chip sends a tag that the builder has already passed
  task automatic run_passed();
    for (int s = 0; s < 4; s++) send_event(s, 8'd0, 5);
    for (int s = 0; s < 3; s++) send_event(s, 8'd1, 5);
    send_event(3, 8'd2, 5);
    send_event(3, 8'd1, 5);
    for (int s = 0; s < 4; s++) send_event(s, 8'd3, 5);
    drain(5000);
    configure(4'd7, 12'd0);
    drain(200);
    finish(1);
    $display("passed: stream 3 discards %0d", status_seen[32*4 + 20 +: 10]);
    if (status_seen[32*4 + 20 +: 10] != 10'd1) fail("stream 3 discard count");
  endtask

endmodule
