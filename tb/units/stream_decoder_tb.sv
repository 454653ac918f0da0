// Stream decoder unit testbench

`timescale 1ns/1ps

// Behavioural clock gate cell for this bench
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic latched;
  always_latch begin
    if (!CLK) latched = GATE | SCE;
  end
  assign GCLK = CLK & latched;
endmodule

module stream_decoder_tb;

`ifdef SLICE
  localparam int SLICE_BITS = `SLICE;
`else
  localparam int SLICE_BITS = 32;
`endif

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        release_n = 1'b0;
  logic [63:0] stream_data = '0;
  logic        stream_frame = 1'b0;
  logic        stream_valid = 1'b0;
  logic        stream_ready;
  logic        enable = 1'b1;
  logic [9:0]  chip_id = 10'h2c5;
  logic [11:0] timeout = 12'd0;
  logic [7:0]  current_tag = 8'd0;
  logic [4:0]  window = 5'd16;
  logic [1:0]  hit_write;
  logic [31:0] hit_word0;
  logic [31:0] hit_word1;
  logic [10:0] buffer_free = 11'd1024;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [7:0]  head_tag;
  logic        head_complete;
  logic        head_error;
  logic [15:0] head_hits;
  logic        head_pop = 1'b0;
  logic        pending_event;
  logic        frame_open;
  logic        idle_timeout;
  logic        ahead_wait;
  logic [9:0]  discard_count;
  logic [9:0]  error_count;

  always #5 clk = ~clk;

  stream_decoder #(.SLICE_BITS(SLICE_BITS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_n     (release_n),
    .scan_en       (1'b0),
    .stream_data   (stream_data),
    .stream_frame  (stream_frame),
    .stream_valid  (stream_valid),
    .stream_ready  (stream_ready),
    .enable        (enable),
    .chip_id       (chip_id),
    .timeout       (timeout),
    .current_tag   (current_tag),
    .window        (window),
    .hit_write     (hit_write),
    .hit_word0     (hit_word0),
    .hit_word1     (hit_word1),
    .buffer_free   (buffer_free),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_tag      (head_tag),
    .head_complete (head_complete),
    .head_error    (head_error),
    .head_hits     (head_hits),
    .head_pop      (head_pop),
    .pending_event (pending_event),
    .frame_open    (frame_open),
    .idle_timeout  (idle_timeout),
    .ahead_wait    (ahead_wait),
    .discard_count (discard_count),
    .error_count   (error_count)
  );

  // ------------------------------------------------------------------
  // Encoder state
  int unsigned seed = 1;
  longint cycle = 0;
  int failures = 0;
  int failures_before = 0;
  int checks = 0;
  int passed_tests = 0;
  int failed_tests = 0;

  bit          frame_bits[$];
  int          frame_first_word;
  int          word_total = 0;
  logic [64:0] words[$];
  int          previous_row;
  int          run_column;

  // Expected hits in delivery order, with the word of their region's last bit
  logic [31:0] expected_hits[$];
  int          expected_word[$];
  bit          expected_last[$];
  bit          expected_timed[$];
  int          pending_hits[$];
  int          pending_region_end[$];
  bit          pending_region_last[$];

  // Expected table entries
  int          entry_kind[$];
  int          entry_tag[$];
  int          entry_hits[$];
  bit          entry_error[$];
  bit          entry_prefix[$];
  int          event_hits;

  longint      accept_cycle[int];
  bit          time_regions = 1'b0;
  int          worst_latency = 0;
  int          worst_burst = 0;
  bit          burst_phase = 1'b0;

  // A region whose words arrive back to back on an idle stream has the
  // bound of an isolated region
  localparam int BURST_LATENCY = 15;
  int          timed_regions = 0;

  function automatic int next_random(int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % limit);
  endfunction

  function automatic void put(int value, int width);
    for (int i = width - 1; i >= 0; i--) begin
      frame_bits.push_back(value[i]);
    end
  endfunction

  function automatic void put_map(logic [15:0] mask, int low, int size);
    logic left;
    logic right;
    left = 1'b0;
    right = 1'b0;
    for (int p = low; p < low + size / 2; p++) left |= mask[p];
    for (int p = low + size / 2; p < low + size; p++) right |= mask[p];
    if (left && right) put(3, 2);
    else if (left) put(2, 2);
    else put(0, 1);
    if (size > 2) begin
      if (left) put_map(mask, low, size / 2);
      if (right) put_map(mask, low + size / 2, size / 2);
    end
  endfunction

  function automatic void begin_frame(int tag);
    frame_bits = {};
    put(tag, 8);
    previous_row = 0;
    pending_hits = {};
    pending_region_end = {};
    pending_region_last = {};
  endfunction

  function automatic void add_column(int column);
    put(column, 6);
    run_column = column;
  endfunction

  function automatic void add_region(bit last, bit neighbour, int row, logic [15:0] mask);
    int region_row;
    int count;
    put(last, 1);
    put(neighbour, 1);
    if (!neighbour) put(row, 8);
    region_row = neighbour ? (previous_row + 1) % 256 : row;
    previous_row = region_row;
    put_map(mask, 0, 16);
    count = 0;
    for (int p = 0; p < 16; p++) if (mask[p]) count++;
    for (int p = 0; p < 16; p++) begin
      if (mask[p]) begin
        int time_over;
        time_over = next_random(16);
        put(time_over, 4);
        count--;
        pending_hits.push_back({chip_id, 6'(run_column), 3'(p % 8), 8'(region_row), 1'(p / 8), 4'(time_over)});
        pending_region_last.push_back(count == 0);
        pending_region_end.push_back(-1);
      end
    end
    pending_region_end[pending_region_end.size() - 1] = frame_bits.size();
  endfunction

  // Close the frame with column 0; keep only the first cut words when cut is set
  function automatic void end_frame(int tag, bit deliver, int cut_words, bit add_end);
    int kept_bits;
    int first;
    int delivered;
    int last_end;
    if (add_end) put(0, 6);
    while (frame_bits.size() % 64 != 0) frame_bits.push_back(1'b0);
    kept_bits = (cut_words > 0) ? cut_words * 64 : frame_bits.size();
    first = word_total;
    for (int w = 0; w * 64 < kept_bits; w++) begin
      logic [63:0] data;
      for (int b = 0; b < 64; b++) data[63 - b] = frame_bits[w * 64 + b];
      words.push_back({(w == 0), data});
      word_total++;
    end
    delivered = 0;
    if (deliver) begin
      int previous_word;
      int region_word;
      last_end = 0;
      previous_word = -1;
      region_word = -1;
      for (int k = 0; k < pending_hits.size(); k++) begin
        int end_bit;
        end_bit = -1;
        for (int m = k; m < pending_hits.size(); m++) begin
          if (pending_region_end[m] >= 0) begin
            end_bit = pending_region_end[m];
            break;
          end
        end
        if (end_bit <= kept_bits) begin
          region_word = first + (end_bit - 1) / 64;
          expected_hits.push_back(pending_hits[k]);
          expected_word.push_back(region_word);
          expected_last.push_back(pending_region_last[k]);
          expected_timed.push_back(time_regions && region_word != previous_word);
          delivered++;
        end
        if (pending_region_last[k]) previous_word = region_word;
      end
      entry_kind.push_back(0);
      entry_tag.push_back(tag);
      entry_hits.push_back(delivered);
      entry_error.push_back(kept_bits < frame_bits.size() || !add_end);
      entry_prefix.push_back(1'b0);
    end
  endfunction

  function automatic void add_marker(int kind);
    entry_kind.push_back(kind);
    entry_tag.push_back(0);
    entry_hits.push_back(0);
    entry_error.push_back(1'b0);
    entry_prefix.push_back(1'b0);
  endfunction

  function automatic logic [15:0] random_mask(int hits);
    logic [15:0] mask;
    mask = '0;
    while ($countones(mask) < hits) mask[next_random(16)] = 1'b1;
    return mask;
  endfunction

  bit sparse_regions = 1'b0;

  function automatic int region_size(int max_hits);
    int draw;
    if (!sparse_regions) return 1 + next_random(max_hits);
    draw = next_random(100);
    if (draw < 60) return 1;
    if (draw < 85) return 2;
    if (draw < 95) return 3;
    return 4;
  endfunction

  // Random event of the given hit count in regions of one to max_hits hits
  function automatic void random_event(int tag, int hits, int max_hits, int neighbour_percent);
    int left;
    int run_left;
    begin_frame(tag);
    left = hits;
    while (left > 0) begin
      add_column(1 + next_random(63));
      run_left = 1 + next_random(4);
      while (run_left > 0 && left > 0) begin
        int n;
        bit last;
        n = region_size(max_hits);
        if (n > left) n = left;
        left -= n;
        run_left--;
        last = (run_left == 0) || (left == 0);
        add_region(last, next_random(100) < neighbour_percent, next_random(256), random_mask(n));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Stream driver
  int  gap_percent = 0;
  bit  drive_enable = 1'b1;
  int  words_accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  int     rate_skip = 40;
  longint rate_start = -1;

  bit taken = 1'b0;

  // Idle cycles after each accepted word: from the planned list while it
  // holds any, else drawn from 0 to spacing when spacing is set
  int  spacing = 0;
  int  planned_idle[$];
  int  idle_left = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    taken = stream_valid && stream_ready;
    if (stream_valid && stream_ready) begin
      accept_cycle[words_accepted] = cycle;
      words_accepted++;
      if (first_accept < 0) first_accept = cycle;
      if (words_accepted == rate_skip) rate_start = cycle;
      last_accept = cycle;
      void'(words.pop_front());
      if (planned_idle.size() != 0) idle_left = planned_idle.pop_front();
      else if (spacing != 0) idle_left = next_random(spacing + 1);
    end
  end

  always @(posedge clk) begin
    #1;
    if (idle_left != 0 && !(stream_valid && !taken)) begin
      idle_left--;
      stream_valid <= 1'b0;
    end else if (drive_enable && words.size() != 0
        && ((stream_valid && !taken) || next_random(100) >= gap_percent)) begin
      stream_valid <= 1'b1;
      stream_frame <= words[0][64];
      stream_data  <= words[0][63:0];
    end else begin
      stream_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Buffer and builder model
  int     occupancy = 0;
  int     free_limit = 1024;
  int     written_total = 0;
  int     consumed_total = 0;
  bit     free_on_write = 1'b1;
  bit     hold_pops = 1'b0;
  int     drain_percent = 0;
  int     pending_free[$];

  task automatic fail(string text);
    failures++;
    $display("  FAIL at cycle %0d: %s", cycle, text);
  endtask

  function automatic void check_hit(logic [31:0] word);
    checks++;
    if (expected_hits.size() == 0) begin
      failures++;
      $display("  FAIL at cycle %0d: unexpected hit %08h", cycle, word);
      return;
    end
    if (word !== expected_hits[0]) begin
      failures++;
      $display("  FAIL at cycle %0d: hit %08h, expected %08h", cycle, word, expected_hits[0]);
    end
    if (expected_last[0] && expected_timed[0]) begin
      int latency;
      latency = int'(cycle + 1 - accept_cycle[expected_word[0]]);
      if (latency > (burst_phase ? BURST_LATENCY : 15)) $display("  region ending in word %0d accepted at %0d, last hit written at %0d",
                                 expected_word[0], accept_cycle[expected_word[0]], cycle + 1);
      timed_regions++;
      if (burst_phase) begin
        if (latency > worst_burst) worst_burst = latency;
      end else if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    void'(expected_hits.pop_front());
    void'(expected_word.pop_front());
    void'(expected_last.pop_front());
    void'(expected_timed.pop_front());
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (hit_write[0]) check_hit(hit_word0);
      if (hit_write[1]) check_hit(hit_word1);
      if (hit_write == 2'b10) fail("hit_write 2'b10");
      occupancy += int'(hit_write[0]) + int'(hit_write[1]);
      written_total += int'(hit_write[0]) + int'(hit_write[1]);
      if (occupancy > free_limit) fail($sformatf("buffer overflow, %0d hits held", occupancy));
      if (free_on_write) begin
        pending_free.push_back(int'(hit_write[0]) + int'(hit_write[1]));
        if (pending_free.size() > 3) occupancy -= pending_free.pop_front();
      end
      if (drain_percent != 0 && occupancy > 0 && next_random(100) < drain_percent) begin
        occupancy -= 1;
      end
      buffer_free <= 11'(free_limit - occupancy);
    end
  end

  // Take head entries in order and compare them with the expected table
  always @(posedge clk) begin
    #2;
    head_pop <= 1'b0;
    if (rst_n && head_valid && !head_pop && !hold_pops) begin
      if (entry_kind.size() == 0) begin
        fail($sformatf("unexpected table entry kind %0d tag %0d", head_kind, head_tag));
        head_pop <= 1'b1;
      end else if (head_kind != 2'(entry_kind[0])) begin
        fail($sformatf("entry kind %0d, expected %0d", head_kind, entry_kind[0]));
        head_pop <= 1'b1;
        void'(entry_kind.pop_front());
        void'(entry_tag.pop_front());
        void'(entry_hits.pop_front());
        void'(entry_error.pop_front());
        void'(entry_prefix.pop_front());
      end else if (head_kind != 0 || head_complete) begin
        checks++;
        if (head_kind == 0 && head_tag != 8'(entry_tag[0])) begin
          fail($sformatf("event tag %0d, expected %0d", head_tag, entry_tag[0]));
        end
        if (head_kind == 0 && entry_prefix[0]) begin
          if (head_hits > 16'(entry_hits[0])) begin
            fail($sformatf("event %0d hits %0d, expected at most %0d", head_tag, head_hits, entry_hits[0]));
          end
          $display("  event %0d cut by the disable after %0d of %0d hits", head_tag, head_hits, entry_hits[0]);
          for (int k = int'(head_hits); k < entry_hits[0]; k++) begin
            void'(expected_hits.pop_front());
            void'(expected_word.pop_front());
            void'(expected_last.pop_front());
            void'(expected_timed.pop_front());
          end
        end else if (head_kind == 0 && head_hits != 16'(entry_hits[0])) begin
          fail($sformatf("event %0d hits %0d, expected %0d", head_tag, head_hits, entry_hits[0]));
        end
        if (head_kind == 0 && head_error != entry_error[0]) begin
          fail($sformatf("event %0d error %0d, expected %0d", head_tag, head_error, entry_error[0]));
        end
        if (!free_on_write && drain_percent == 0) occupancy -= head_hits;
        if (head_kind == 0) current_tag <= head_tag + 8'd1;
        head_pop <= 1'b1;
        void'(entry_kind.pop_front());
        void'(entry_tag.pop_front());
        void'(entry_hits.pop_front());
        void'(entry_error.pop_front());
        void'(entry_prefix.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Test sequencing
  task automatic reset_all();
    failures_before = failures;
    drive_enable = 1'b0;
    rst_n = 1'b0;
    release_n = 1'b0;
    @(posedge clk);
    #3;
    words = {};
    expected_hits = {};
    expected_word = {};
    expected_last = {};
    expected_timed = {};
    entry_kind = {};
    entry_tag = {};
    entry_hits = {};
    entry_error = {};
    entry_prefix = {};
    accept_cycle.delete();
    words_accepted = 0;
    word_total = 0;
    first_accept = -1;
    occupancy = 0;
    pending_free = {};
    hold_pops = 1'b0;
    free_on_write = 1'b1;
    free_limit = 1024;
    drain_percent = 0;
    gap_percent = 0;
    enable = 1'b1;
    timeout = 12'd0;
    current_tag = 8'd0;
    window = 5'd16;
    time_regions = 1'b0;
    spacing = 0;
    planned_idle = {};
    idle_left = 0;
    repeat (3) @(posedge clk);
    #3;
    if (stream_ready !== 1'b0) fail("stream_ready high in reset");
    release_n = 1'b1;
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    @(posedge clk);
    #3;
    drive_enable = 1'b1;
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((words.size() != 0 || expected_hits.size() != 0 || entry_kind.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_test(string name, int limit);
    wait_drained(limit);
    if (words.size() != 0) fail($sformatf("%0d words never accepted", words.size()));
    if (expected_hits.size() != 0) fail($sformatf("%0d hits never written", expected_hits.size()));
    if (entry_kind.size() != 0) fail($sformatf("%0d table entries never seen", entry_kind.size()));
    if (failures == failures_before) begin
      $display("PASS %s", name);
      passed_tests++;
    end else begin
      $display("FAIL %s", name);
      failed_tests++;
    end
  endtask

  // Frame of the specification's example
  task automatic test_example();
    logic [31:0] hits[3];
    $display("test: specification example");
    reset_all();
    frame_bits = {};
    put(8'h2a, 8);
    put(5, 6);
    put(0, 2);
    put(8'h12, 8);
    put('b1010010, 7);
    put(9, 4);
    put(3, 2);
    put('b00011, 5);
    put(3, 4);
    put(12, 4);
    put(0, 6);
    if (frame_bits.size() != 56) fail("example is not 56 bits");
    while (frame_bits.size() % 64 != 0) frame_bits.push_back(1'b0);
    for (int w = 0; w < 1; w++) begin
      logic [63:0] data;
      for (int b = 0; b < 64; b++) data[63 - b] = frame_bits[w * 64 + b];
      words.push_back({(w == 0), data});
    end
    hits[0] = {chip_id, 9'd42, 9'd36, 4'h9};
    hits[1] = {chip_id, 9'd46, 9'd39, 4'h3};
    hits[2] = {chip_id, 9'd47, 9'd39, 4'hc};
    for (int k = 0; k < 3; k++) begin
      expected_hits.push_back(hits[k]);
      expected_word.push_back(0);
      expected_last.push_back(1'b0);
      expected_timed.push_back(1'b0);
    end
    entry_kind.push_back(0);
    entry_tag.push_back(8'h2a);
    entry_hits.push_back(3);
    entry_error.push_back(1'b0);
    entry_prefix.push_back(1'b0);
    current_tag = 8'h2a;
    finish_test("example", 2000);
  endtask

  // Random events with random gaps and random region shapes
  task automatic test_random(int events, int gaps);
    $display("test: %0d random events, %0d%% idle", events, gaps);
    reset_all();
    gap_percent = gaps;
    for (int e = 0; e < events; e++) begin
      random_event(e % 256, 1 + next_random(60), 1 + next_random(16), 50);
      end_frame(e % 256, 1'b1, 0, 1'b1);
    end
    finish_test($sformatf("random %0d gaps %0d", events, gaps), 200000);
  endtask

  // Empty events, single-hit events and full regions
  task automatic test_shapes();
    $display("test: empty events, full regions, long runs");
    reset_all();
    for (int e = 0; e < 40; e++) begin
      int shape;
      shape = e % 4;
      begin_frame(e);
      if (shape == 1) begin
        add_column(7);
        add_region(1'b1, 1'b0, 200, 16'hffff);
      end else if (shape == 2) begin
        add_column(63);
        for (int r = 0; r < 12; r++) add_region(r == 11, r % 2, r * 17, random_mask(1 + r % 3));
      end else if (shape == 3) begin
        add_column(1);
        add_region(1'b1, 1'b1, 0, 16'h8000);
        add_column(2);
        add_region(1'b1, 1'b1, 0, 16'h0001);
      end
      end_frame(e, 1'b1, 0, 1'b1);
    end
    finish_test("shapes", 100000);
  endtask

  // Sustained stream at exactly 16 bits a hit
  task automatic test_rate_single();
    longint start;
    real rate;
    $display("test: sustained rate at 16 bits a hit");
    reset_all();
    for (int e = 0; e < 6; e++) begin
      begin_frame(e);
      for (int g = 0; g < 60; g++) begin
        add_column(1 + (g % 63));
        add_region(1'b0, 1'b0, g, 16'h0001);
        add_region(1'b0, 1'b1, 0, 16'h0008);
        add_region(1'b0, 1'b1, 0, 16'h0008);
        add_region(1'b1, 1'b1, 0, 16'h0008);
      end
      end_frame(e, 1'b1, 0, 1'b1);
    end
    start = cycle;
    wait (words.size() == 0);
    rate = 100.0 * 64.0 * real'(words_accepted - 2 * rate_skip)
           / real'(accept_cycle[words_accepted - rate_skip] - accept_cycle[rate_skip]) / real'(SLICE_BITS);
    $display("FIGURE rate_16_bits_per_hit_pct %0.1f", rate);
    if (rate < 97.0) fail($sformatf("rate %0.1f%% below 97%%", rate));
    finish_test("rate single", 20000);
  endtask

  // Sustained workload of random events at 18 to 20 bits a hit
  int neighbour_share = 5;

  task automatic test_rate_workload();
    real rate;
    int bits;
    int hits;
    $display("test: sustained workload, events of 16 to 48 hits");
    reset_all();
    bits = 0;
    hits = 0;
    sparse_regions = 1'b1;
    for (int e = 0; e < 150; e++) begin
      int n;
      n = 16 + next_random(33);
      random_event(e % 256, n, 4, neighbour_share);
      end_frame(e % 256, 1'b1, 0, 1'b1);
      hits += n;
    end
    sparse_regions = 1'b0;
    bits = words.size() * 64;
    wait (words.size() == 0);
    rate = 100.0 * 64.0 * real'(words_accepted - 2 * rate_skip)
           / real'(accept_cycle[words_accepted - rate_skip] - accept_cycle[rate_skip]) / real'(SLICE_BITS);
    $display("FIGURE workload_bits_per_hit %0.2f", real'(bits) / real'(hits));
    $display("FIGURE workload_rate_pct %0.1f", rate);
    if (rate < 97.0) fail($sformatf("rate %0.1f%% below 97%%", rate));
    finish_test("rate workload", 50000);
  endtask

  // Isolated 16-hit regions, each word sent into an empty pipeline
  task automatic test_latency();
    $display("test: latency of isolated regions");
    reset_all();
    worst_latency = 0;
    timed_regions = 0;
    time_regions = 1'b1;
    for (int e = 0; e < 12; e++) begin
      begin_frame(e);
      add_column(3 + e);
      add_region(1'b0, 1'b0, 10 * e, 16'hffff);
      add_region(1'b1, 1'b1, 0, random_mask(1 + e));
      add_column(40 + e);
      add_region(1'b0, 1'b0, 3 * e, random_mask(1 + e % 3));
      add_region(1'b0, 1'b1, 0, 16'hffff);
      add_region(1'b1, 1'b0, 7 * e, random_mask(1 + e % 2));
      end_frame(e, 1'b1, 0, 1'b1);
      while (words.size() != 0) begin
        drive_enable = 1'b1;
        @(posedge clk);
        #3;
        drive_enable = 1'b0;
        wait (!stream_valid);
        repeat (30) @(posedge clk);
        #3;
      end
    end
    // A 16-hit region that ends on a word boundary, then a long pause
    for (int e = 12; e < 16; e++) begin
      begin_frame(e);
      add_column(9);
      add_region(1'b0, 1'b1, 0, 16'h8000);
      add_region(e % 2, 1'b0, 77, 16'hffff);
      if (frame_bits.size() != 128) fail($sformatf("boundary frame has %0d bits", frame_bits.size()));
      if (e % 2 == 0) add_region(1'b1, 1'b1, 0, 16'h8000);
      end_frame(e, 1'b1, 0, 1'b1);
      while (words.size() != 0) begin
        drive_enable = 1'b1;
        @(posedge clk);
        #3;
        drive_enable = 1'b0;
        wait (!stream_valid);
        repeat (100) @(posedge clk);
        #3;
        if (words.size() == 1 && head_hits < 16'd17) fail($sformatf("only %0d hits written after the pause", head_hits));
      end
    end
    // Send the same frames with their words back to back, then pause
    burst_phase = 1'b1;
    worst_burst = 0;
    for (int e = 16; e < 24; e++) begin
      begin_frame(e);
      add_column(9);
      add_region(1'b0, 1'b1, 0, 16'h8000);
      add_region(e % 2, 1'b0, 77, 16'hffff);
      if (e % 2 == 0) add_region(1'b1, 1'b1, 0, 16'h8000);
      end_frame(e, 1'b1, 0, 1'b1);
      drive_enable = 1'b1;
      wait (words.size() == 0);
      #3;
      drive_enable = 1'b0;
      repeat (100) @(posedge clk);
      #3;
    end
    // A single-hit region of 10 to 14 or 18 to 22 bits, then a 16-hit
    // region, every word back to back. Each zero bit of the pixel's index
    // adds one map bit.
    for (int size = 10; size <= 22; size++) begin
      int pixel[5] = '{15, 14, 12, 8, 0};
      if (size > 14 && size < 18) continue;
      begin_frame(size + 14);
      add_column(1 + next_random(63));
      add_region(1'b0, size <= 14, next_random(256), 16'(1) << pixel[size - ((size <= 14) ? 10 : 18)]);
      add_region(1'b1, 1'b0, next_random(256), 16'hffff);
      end_frame(size + 14, 1'b1, 0, 1'b1);
      drive_enable = 1'b1;
      wait (words.size() == 0);
      #3;
      drive_enable = 1'b0;
      repeat (100) @(posedge clk);
      #3;
    end
    drive_enable = 1'b1;
    finish_test("latency", 20000);
    burst_phase = 1'b0;
    $display("FIGURE latency_cycles %0d over %0d regions", worst_latency, timed_regions);
    $display("FIGURE burst_latency_cycles %0d", worst_burst);
    if (worst_latency > 15) begin
      fail($sformatf("latency %0d above 15", worst_latency));
      failed_tests++;
    end
    if (worst_burst > BURST_LATENCY) begin
      fail($sformatf("latency %0d above %0d in a burst", worst_burst, BURST_LATENCY));
      failed_tests++;
    end
  endtask

  // A 16-hit region first in its frame or after each single-hit region,
  // every word back to back. One-word frames ahead of it set its first word
  // to 0, 1 or 2 modulo 3, so that the frame starts 0, 16 or 8 bits into a
  // 24-bit slice.
  task automatic test_latency_aligned();
    int sizes[11] = '{0, 10, 11, 12, 13, 14, 18, 19, 20, 21, 22};
    int pixel[5] = '{15, 14, 12, 8, 0};
    int tag;
    $display("test: latency of back-to-back regions at each frame alignment");
    reset_all();
    drive_enable = 1'b0;
    time_regions = 1'b1;
    burst_phase = 1'b1;
    worst_burst = 0;
    tag = 0;
    for (int alignment = 0; alignment < 3; alignment++) begin
      foreach (sizes[i]) begin
        int size;
        size = sizes[i];

        // Pad with one-word frames, then let the pipeline empty
        while (word_total % 3 != alignment) begin
          begin_frame(tag);
          end_frame(tag, 1'b1, 0, 1'b1);
          tag = (tag + 1) % 256;
        end
        drive_enable = 1'b1;
        wait (words.size() == 0);
        #3;
        drive_enable = 1'b0;
        repeat (40) @(posedge clk);
        #3;

        // Send the timed frame back to back, then pause
        begin_frame(tag);
        add_column(1 + next_random(63));
        if (size != 0) begin
          add_region(1'b0, size <= 14, next_random(256), 16'(1) << pixel[size - ((size <= 14) ? 10 : 18)]);
        end
        add_region(1'b1, next_random(2), next_random(256), 16'hffff);
        end_frame(tag, 1'b1, 0, 1'b1);
        tag = (tag + 1) % 256;
        drive_enable = 1'b1;
        wait (words.size() == 0);
        #3;
        drive_enable = 1'b0;
        repeat (100) @(posedge clk);
        #3;
      end
    end
    time_regions = 1'b0;
    burst_phase = 1'b0;
    drive_enable = 1'b1;
    finish_test("latency at each alignment", 20000);
    $display("FIGURE aligned_burst_latency_cycles %0d", worst_burst);
    if (worst_burst > BURST_LATENCY) begin
      fail($sformatf("latency %0d above %0d in a burst", worst_burst, BURST_LATENCY));
      failed_tests++;
    end
  endtask

  // Send the queued words one at a time, each after a pause that empties the pipeline
  task automatic send_apart(int pause);
    while (words.size() != 0) begin
      repeat (pause) @(posedge clk);
      #3;
      drive_enable = 1'b1;
      @(posedge clk);
      #3;
      drive_enable = 1'b0;
      wait (!stream_valid);
    end
  endtask

  // Isolated regions after bursts of 1 to 17 words. The aligner counts
  // stored words modulo 16 and compares the count with the one at its last
  // look-ahead slice, so bursts of 8 and 16 words bring the count back to
  // values that it has held before.
  task automatic test_latency_bursts();
    int tag;
    $display("test: latency of isolated regions after bursts of 1 to 17 words");
    reset_all();
    drive_enable = 1'b0;
    worst_latency = 0;
    timed_regions = 0;
    tag = 0;
    for (int burst = 1; burst <= 17; burst++) begin
      // One-word frame on its own
      time_regions = 1'b1;
      begin_frame(tag);
      add_column(1 + next_random(63));
      add_region(1'b1, 1'b0, next_random(256), random_mask(1 + next_random(2)));
      end_frame(tag, 1'b1, 0, 1'b1);
      tag = (tag + 1) % 256;
      send_apart(40);

      // Burst of one-word frames, untimed
      time_regions = 1'b0;
      for (int w = 0; w < burst; w++) begin
        begin_frame(tag);
        add_column(1 + next_random(63));
        add_region(1'b1, next_random(2), next_random(256), random_mask(1 + next_random(2)));
        end_frame(tag, 1'b1, 0, 1'b1);
        tag = (tag + 1) % 256;
      end
      drive_enable = 1'b1;
      wait (words.size() == 0);
      #3;
      drive_enable = 1'b0;

      // Full region across a word boundary, one word at a time
      time_regions = 1'b1;
      begin_frame(tag);
      add_column(1 + next_random(63));
      add_region(1'b0, 1'b0, next_random(256), random_mask(1 + next_random(3)));
      add_region(1'b0, 1'b1, 0, 16'hffff);
      add_region(1'b1, next_random(2), next_random(256), random_mask(1 + next_random(16)));
      end_frame(tag, 1'b1, 0, 1'b1);
      tag = (tag + 1) % 256;
      send_apart(40);
    end
    time_regions = 1'b0;
    drive_enable = 1'b1;
    finish_test("latency after bursts", 20000);
    $display("FIGURE latency_after_bursts_cycles %0d over %0d regions", worst_latency, timed_regions);
    if (worst_latency > 15) begin
      fail($sformatf("latency %0d above 15", worst_latency));
      failed_tests++;
    end
  endtask

  // Decode one frame of given words by the stream code, and queue its
  // words and expected hits
  int decode_position;

  bit decode_short;

  function automatic int take_bits(int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      if (decode_position >= frame_bits.size()) decode_short = 1'b1;
      else value = (value << 1) | int'(frame_bits[decode_position]);
      decode_position++;
    end
    return value;
  endfunction

  function automatic void take_map(int low, int size, ref logic [15:0] mask);
    bit left;
    bit right;
    if (take_bits(1) == 0) begin
      left = 1'b0;
      right = 1'b1;
    end else begin
      left = 1'b1;
      right = take_bits(1);
    end
    if (size == 2) begin
      mask[low] = left;
      mask[low + 1] = right;
    end else begin
      if (left) take_map(low, size / 2, mask);
      if (right) take_map(low + size / 2, size / 2, mask);
    end
  endfunction

  // A frame whose words end inside a region is cut by the next frame, so its
  // complete regions are expected with the error flag.
  function automatic void expect_words(logic [63:0] data[$]);
    int tag;
    int column;
    int row;
    int hits;
    logic [31:0] region[$];
    frame_bits = {};
    foreach (data[w]) begin
      words.push_back({(w == 0), data[w]});
      word_total++;
      for (int b = 63; b >= 0; b--) frame_bits.push_back(data[w][b]);
    end
    decode_position = 0;
    decode_short = 1'b0;
    tag = take_bits(8);
    row = 0;
    hits = 0;
    column = take_bits(6);
    while (column != 0 && !decode_short) begin
      bit last;
      last = 1'b0;
      while (!last && !decode_short) begin
        logic [15:0] mask;
        last = take_bits(1);
        if (take_bits(1)) row = (row + 1) % 256;
        else row = take_bits(8);
        mask = '0;
        take_map(0, 16, mask);
        region = {};
        for (int p = 0; p < 16; p++) begin
          if (mask[p]) region.push_back({chip_id, 6'(column), 3'(p % 8), 8'(row), 1'(p / 8), 4'(take_bits(4))});
        end
        if (!decode_short) begin
          foreach (region[k]) begin
            expected_hits.push_back(region[k]);
            expected_word.push_back(0);
            expected_last.push_back(1'b0);
            expected_timed.push_back(1'b0);
            hits++;
          end
        end
      end
      if (!decode_short) column = take_bits(6);
    end
    entry_kind.push_back(0);
    entry_tag.push_back(tag);
    entry_hits.push_back(hits);
    entry_error.push_back(decode_short);
    entry_prefix.push_back(1'b0);
  endfunction

  // Words of one frame with a few idle cycles between them, so that the
  // loop waits on a partial slice while the aligner moves on
  task automatic test_spaced();
    logic [63:0] data[$];
    $display("test: frames with idle cycles between their words");
    reset_all();
    current_tag = 8'd11;
    expect_words('{64'h0b00000000000000});
    expect_words('{64'h0caf75c167bac2fd, 64'h75fffd0a7e51b230, 64'h802ff67f75b6474e, 64'hd3efdf3d22855902,
                   64'h7c5f180b2e5e8818, 64'h6ffffffddaa037df, 64'h4cab1d535c1b9a7d, 64'h44b35c8cdfdeff68,
                   64'hcb8eae70331ffcfd, 64'hf5e5263f98077655, 64'h280ce855101c1e20});
    expect_words('{64'h0d00000000000000});
    if (entry_hits[1] != 81) fail($sformatf("tag 12 frame decodes to %0d hits, not 81", entry_hits[1]));
    planned_idle = '{0, 0, 2, 1, 5, 4, 5, 0, 0, 0, 0, 0};
    finish_test("spaced tag 12", 5000);

    reset_all();
    current_tag = 8'd54;
    expect_words('{64'h36c9ffbfffd0d331, 64'h0225a7829ecd5487, 64'hf3efff9999f8a3a9, 64'h19c8003150fbfff7,
                   64'hdf6374237bb2bfdd, 64'hfe5fcec69f6dde4a, 64'h364bea8f57e1ef5e, 64'ha28b144b7f7d7ffd,
                   64'hba5ad6f93721167f, 64'h35ffb734f1fb560a, 64'ha226f3dea467fada, 64'h14fc99dec6e63091,
                   64'hff7ff371bb281f02, 64'hafeff7efefc4e0cb});
    expect_words('{64'h3700000000000000});
    planned_idle = '{2, 0, 4};
    finish_test("spaced tag 54", 5000);

    // Dense random frames, 0 to 8 idle cycles after each word
    for (int round = 0; round < 8; round++) begin
      reset_all();
      spacing = 8;
      for (int e = 0; e < 40; e++) begin
        random_event(e, 40 + next_random(80), 8 + next_random(9), 50);
        end_frame(e, 1'b1, 0, 1'b1);
      end
      finish_test($sformatf("spaced random %0d", round), 100000);
    end
  endtask

  // Malformed input: cut frames, stray words and an idle timeout
  task automatic test_malformed();
    $display("test: cut frames, stray words, idle timeout");
    reset_all();
    for (int e = 0; e < 20; e++) begin
      random_event(e, 20 + next_random(30), 6, 40);
      if (e % 3 == 0) begin
        end_frame(e, 1'b1, 1 + next_random(2), 1'b1);
      end else begin
        end_frame(e, 1'b1, 0, 1'b1);
      end
      if (e % 4 == 1 && e % 3 != 0) begin
        words.push_back({1'b0, 64'hdeadbeef_12345678});
        words.push_back({1'b0, 64'h0});
      end
    end
    finish_test("cut frames and stray words", 100000);
    reset_all();
    timeout = 12'd2;
    random_event(0, 30, 4, 50);
    end_frame(0, 1'b1, 1, 1'b1);
    wait (words.size() == 0);
    repeat (60) @(posedge clk);
    if (frame_open) fail("frame still open after the timeout");
    if (!idle_timeout) fail("idle_timeout not set");
    if (error_count != 10'd1) fail($sformatf("error count %0d", error_count));
    random_event(1, 10, 4, 50);
    end_frame(1, 1'b1, 0, 1'b1);
    finish_test("idle timeout", 20000);
  endtask

  // Frames of 16-hit regions cut after a varying number of words and closed
  // by a short timeout, with the expander still busy on the regions that
  // were fully received. Every one of them must be delivered.
  task automatic test_timeout_cut();
    int failures_start;
    $display("test: full regions cut short, closed by the timeout");
    for (int units = 1; units <= 4; units++) begin
      failures_start = failures;
      for (int cut = 2; cut <= 22; cut++) begin
        reset_all();
        timeout = 12'(units);
        begin_frame(cut % 8);
        add_column(9);
        for (int r = 0; r < 14; r++) add_region(r == 13, (r + cut) % 4 == 3, 16 * r, 16'hffff);
        end_frame(cut % 8, 1'b1, cut, 1'b1);
        wait (words.size() == 0);
        wait_drained(16 * units + 400);
        for (int k = 0; k < 16 * units + 100 && !idle_timeout; k++) @(posedge clk);
        if (frame_open) fail($sformatf("cut after %0d words: frame still open", cut));
        if (!idle_timeout) fail($sformatf("cut after %0d words: idle_timeout not set", cut));
        if (error_count != 10'd1) fail($sformatf("cut after %0d words: error count %0d", cut, error_count));
        if (expected_hits.size() != 0) begin
          fail($sformatf("cut after %0d words: %0d hits never written", cut, expected_hits.size()));
          expected_hits = {};
        end
        if (entry_kind.size() != 0) begin
          fail($sformatf("cut after %0d words: event never closed", cut));
          entry_kind = {};
        end
      end
      failures_before = failures_start;
      finish_test($sformatf("cut frames, timeout of %0d cycles", 16 * units), 100);
    end
  endtask

  // A whole frame held back by a full buffer, with the stream idle far past
  // the timeout, is not closed and is delivered once the buffer frees
  task automatic test_timeout_held();
    $display("test: frame held back by a full buffer");
    for (int units = 1; units <= 2; units++) begin
      reset_all();
      timeout = 12'(units);
      free_on_write = 1'b0;
      free_limit = 120;
      begin_frame(units);
      add_column(33);
      for (int r = 0; r < 3; r++) add_region(r == 2, r == 1, 40 + r, 16'hffff);
      end_frame(units, 1'b1, 0, 1'b1);
      repeat (40) @(posedge clk);
      if (words.size() != 0) fail($sformatf("%0d words still offered, stream not idle", words.size()));
      repeat (16 * units + 300) @(posedge clk);
      #3;
      if (buffer_free >= 11'd100) fail($sformatf("buffer not full, %0d free", buffer_free));
      if (!frame_open) fail("frame_open low while the frame is held back");
      if (error_count != 10'd0) fail("the frame held back by the buffer was closed");
      free_limit = 1024;
      finish_test($sformatf("held by the buffer, timeout of %0d cycles", 16 * units), 5000);
    end
  endtask

  // Tag window: ahead of the window stalls, passed tags are discarded
  task automatic test_window();
    $display("test: tag window");
    reset_all();
    window = 5'd2;
    random_event(0, 5, 4, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    random_event(1, 5, 4, 50);
    end_frame(1, 1'b1, 0, 1'b1);
    random_event(5, 5, 4, 50);
    end_frame(5, 1'b1, 0, 1'b1);
    random_event(200, 5, 4, 50);
    end_frame(200, 1'b0, 0, 1'b1);
    for (int e = 6; e < 16; e++) begin
      random_event(e, 5, 4, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    hold_pops = 1'b1;
    repeat (300) @(posedge clk);
    if (pending_event !== 1'b1) fail("no pending event");
    if (dut.u_tracker.count != 5'd2) fail($sformatf("%0d entries in the table, expected 2", dut.u_tracker.count));
    if (words.size() == 0) fail("stream was not stalled by a tag ahead of the window");
    if (ahead_wait !== 1'b1) fail("ahead_wait low while tag 5 waits at window 2");
    hold_pops = 1'b0;
    repeat (200) @(posedge clk);
    #3;
    current_tag = 8'd5;
    repeat (2) @(posedge clk);
    #3;
    if (ahead_wait !== 1'b0) fail("ahead_wait still high with tag 5 current");
    wait_drained(20000);
    if (discard_count != 10'd1) fail($sformatf("discard count %0d", discard_count));
    finish_test("window", 100);
  endtask

  // Frame ahead of the window with an empty table: ahead_wait follows the
  // builder's tag one cycle late, stepping the tag one a cycle while it is
  // set stops with the frame's tag just inside the window, and the frame,
  // idle there far past the timeout, is not closed
  task automatic test_ahead();
    int steps;
    $display("test: frame waiting ahead of the window");
    reset_all();
    window = 5'd4;
    timeout = 12'd1;
    random_event(0, 5, 4, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    random_event(40, 5, 4, 50);
    end_frame(40, 1'b1, 0, 1'b1);
    repeat (300) @(posedge clk);
    #3;
    if (current_tag != 8'd1) fail($sformatf("current tag %0d after event 0, expected 1", current_tag));
    if (ahead_wait !== 1'b1) fail("ahead_wait low while tag 40 waits at tag 1");
    if (frame_open !== 1'b1) fail("frame_open low while tag 40 waits");
    if (head_valid || pending_event) fail("table not empty while tag 40 waits");

    // Step the tag as the builder does when every stream waits ahead
    steps = 0;
    while (ahead_wait && steps < 100) begin
      if (8'(8'd40 - current_tag) < 8'(window)) begin
        fail($sformatf("ahead_wait high at tag %0d", current_tag));
      end
      current_tag = current_tag + 8'd1;
      steps++;
      @(posedge clk);
      #3;
    end
    $display("  stepped %0d tags, ahead_wait fell at tag %0d", steps, current_tag);
    if (current_tag != 8'd37) fail($sformatf("ahead_wait fell at tag %0d, expected 37", current_tag));
    repeat (20) @(posedge clk);
    #3;
    if (ahead_wait !== 1'b0) fail("ahead_wait high after tag 40 entered");
    wait_drained(2000);
    if (discard_count != 10'd0) fail($sformatf("discard count %0d", discard_count));
    if (error_count != 10'd0) fail("the frame that waited past the timeout was closed");
    finish_test("ahead of the window", 100);
  endtask

  // Table full: 16 entries stall the stream until the builder pops
  task automatic test_table_full();
    $display("test: full table");
    reset_all();
    hold_pops = 1'b1;
    for (int e = 0; e < 30; e++) begin
      random_event(e, 3, 3, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    repeat (400) @(posedge clk);
    if (words.size() == 0) fail("stream was not stalled by a full table");
    if (dut.u_tracker.count != 5'd16) fail($sformatf("%0d entries, expected 16", dut.u_tracker.count));
    hold_pops = 1'b0;
    finish_test("table full", 20000);
  endtask

  // Flow control against a small buffer
  task automatic test_flow();
    $display("test: small buffer");
    reset_all();
    free_on_write = 1'b0;
    drain_percent = 30;
    for (int e = 0; e < 60; e++) begin
      random_event(e, 30 + next_random(20), 8, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    repeat (2000) @(posedge clk);
    if (buffer_free > 11'd200) fail($sformatf("buffer never filled, %0d free", buffer_free));
    finish_test("flow control", 100000);
  endtask

  // Disable in mid-event, words while disabled, enable at the next frame
  task automatic test_enable();
    int written_before;
    $display("test: disable and enable");
    reset_all();
    random_event(0, 20, 4, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    random_event(1, 300, 4, 50);
    end_frame(1, 1'b1, 0, 1'b1);
    entry_error[1] = 1'b1;
    entry_prefix[1] = 1'b1;
    add_marker(2);
    written_before = written_total;
    wait (written_total > written_before + 60);
    #3;
    enable = 1'b0;
    $display("  disable at cycle %0d", cycle);
    repeat (20) @(posedge clk);
    if (stream_ready !== 1'b1) fail("stream not ready while disabled");
    wait (words.size() == 0);
    repeat (20) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    words.push_back({1'b0, 64'h0123_4567_89ab_cdef});
    random_event(2, 20, 4, 50);
    end_frame(2, 1'b1, 0, 1'b1);
    wait_drained(20000);
    if (error_count != 10'd1) fail($sformatf("error count %0d after disable", error_count));
    finish_test("enable", 100);
  endtask

  bit trace = 1'b0;
  int trace_from = 0;
  always @(posedge clk) begin
    if (trace && cycle >= trace_from) begin
      $display("   loop: s1=%0d s2=%0d taken=%0d/%0d end1=%0d end2=%0d hv=%0d nv=%0d hseq=%0d bits=%0d wait=%0d pops=%0d base=%0d fill=%0d issue=%0d/%0d/%0d",
        dut.u_boundary.first_step, dut.u_boundary.second_step, dut.u_boundary.first_taken, dut.u_boundary.second_taken,
        dut.u_boundary.first_end, dut.u_boundary.second_end, dut.u_boundary.head_valid, dut.u_boundary.next_valid,
        dut.u_boundary.slot_sequence[dut.u_boundary.head_slot], dut.u_boundary.head_bits, dut.u_boundary.first_wait,
        dut.u_boundary.pops, dut.u_boundary.base, dut.fill_position, dut.u_aligner.issue_position, dut.issue_bits, dut.issue_valid);
      $display("%0d acc=%0d ready=%0d st=%0d age=%0d left=%0d | off=%0d st=%0d cnt=%0d exp=%0d starved=%0d items=%b wc=%0d hw=%b q=%0d",
        cycle, stream_valid && stream_ready, stream_ready, dut.watch_state, dut.watch_age, dut.watch_left,
        dut.u_boundary.offset, dut.u_boundary.parse_state, dut.u_boundary.count, dut.u_boundary.expected,
        dut.starved, dut.item_valid, dut.written_count, hit_write, dut.queue_count);
      $display("   table: head=%0d count=%0d hv=%0d kind=%0d tag=%0d complete=%0d hits=%0d done=%0d/%0d ev=%0d en=%0d act=%0d pop=%0d",
        dut.u_tracker.head, dut.u_tracker.count, head_valid, head_kind, head_tag, head_complete, head_hits,
        dut.done_valid, dut.written_done, dut.written_done_event, enable, dut.active, head_pop);
    end
  end

  // Disable right after a complete event is taken, and in the cycle after a
  // frame's first word is taken
  task automatic test_disable_taken();
    $display("test: disable after words are taken");
    reset_all();
    random_event(0, 48, 4, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    add_marker(2);
    wait (words.size() == 0);
    @(posedge clk);
    #3;
    enable = 1'b0;
    repeat (40) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    begin_frame(1);
    add_column(5);
    add_region(1'b1, 1'b0, 9, 16'h0101);
    end_frame(1, 1'b1, 0, 1'b1);
    wait_drained(5000);
    drive_enable = 1'b0;
    random_event(2, 40, 4, 50);
    end_frame(2, 1'b1, 0, 1'b1);
    entry_error[entry_error.size() - 1] = 1'b1;
    entry_prefix[entry_prefix.size() - 1] = 1'b1;
    add_marker(2);
    begin
      int accepted_before;
      accepted_before = words_accepted;
      #3;
      drive_enable = 1'b1;
      wait (words_accepted == accepted_before + 1);
      #3;
      drive_enable = 1'b0;
      enable = 1'b0;
      words = {};
    end
    wait_drained(5000);
    drive_enable = 1'b1;
    if (error_count != 10'd1) fail($sformatf("error count %0d", error_count));

    // A frame taken in the cycle before ENABLE rises saw the stream disabled
    drive_enable = 1'b0;
    random_event(3, 20, 4, 50);
    end_frame(3, 1'b0, 0, 1'b1);
    begin
      int accepted_before;
      accepted_before = words_accepted;
      #3;
      drive_enable = 1'b1;
      wait (words_accepted == accepted_before + 1);
      #3;
      enable = 1'b1;
    end
    wait (words.size() == 0);
    add_marker(1);
    random_event(4, 20, 4, 50);
    end_frame(4, 1'b1, 0, 1'b1);
    wait_drained(5000);
    finish_test("disable after taken words", 100);
  endtask

  // A frame taken at the edge where ENABLE falls, while an enable waits for
  // a frame, saw the stream enabled: it starts the event, which the disable
  // then closes with its error flag. Words taken after that edge are dropped.
  task automatic test_enable_pending();
    int accepted_before;
    $display("test: frame taken at the edge of a disable, with an enable pending");
    reset_all();
    drive_enable = 1'b0;
    #3;
    enable = 1'b0;
    add_marker(2);
    repeat (20) @(posedge clk);
    #3;
    enable = 1'b1;
    repeat (5) @(posedge clk);
    add_marker(1);
    random_event(5, 30, 4, 50);
    end_frame(5, 1'b1, 0, 1'b1);
    entry_error[entry_error.size() - 1] = 1'b1;
    entry_prefix[entry_prefix.size() - 1] = 1'b1;
    add_marker(2);
    accepted_before = words_accepted;
    #3;
    drive_enable = 1'b1;
    wait (words_accepted == accepted_before + 1);
    #3;
    enable = 1'b0;
    wait (words.size() == 0);
    repeat (40) @(posedge clk);
    #3;
    if (error_count != 10'd1) fail($sformatf("error count %0d", error_count));
    enable = 1'b1;
    add_marker(1);
    random_event(6, 20, 4, 50);
    end_frame(6, 1'b1, 0, 1'b1);
    finish_test("enable pending at a disable", 20000);
  endtask

  // Disable with a full table, and enable changes without frames between them
  task automatic test_enable_edges();
    $display("test: disable with a full table, repeated enable changes");
    reset_all();
    hold_pops = 1'b1;
    for (int e = 0; e < 16; e++) begin
      random_event(e, 2, 2, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    wait (dut.u_tracker.count == 5'd16);
    repeat (10) @(posedge clk);
    #3;
    enable = 1'b0;
    add_marker(2);
    repeat (10) @(posedge clk);
    if (dut.u_tracker.count != 5'd16) fail("table grew beyond 16 entries");
    hold_pops = 1'b0;
    repeat (100) @(posedge clk);
    #3;
    enable = 1'b1;
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b0;
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    random_event(16, 10, 4, 50);
    end_frame(16, 1'b1, 0, 1'b1);
    wait_drained(20000);
    #3;
    enable = 1'b0;
    add_marker(2);
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    random_event(17, 10, 4, 50);
    end_frame(17, 1'b1, 0, 1'b1);
    wait_drained(20000);
    if (error_count != 10'd0) fail($sformatf("error count %0d", error_count));
    finish_test("enable edges", 100);
  endtask

  // Offer the rest of the last frame that end_frame cut, without its frame bit
  function automatic void offer_rest(int from_word);
    for (int w = from_word; w * 64 < frame_bits.size(); w++) begin
      logic [63:0] data;
      for (int b = 0; b < 64; b++) data[63 - b] = frame_bits[w * 64 + b];
      words.push_back({1'b0, data});
      word_total++;
    end
  endfunction

  // Wait until the stream has taken the given number of words and then holds
  task automatic expect_held(int count, string what);
    int waited;
    waited = 0;
    while (words_accepted < count && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (words_accepted != count) fail($sformatf("%s: %0d words taken, %0d expected", what, words_accepted, count));
  endtask

  // A disable that comes while a frame word waits to start its event, with
  // ENABLE set again before the event starts. The event holds the words
  // taken before the disable and is closed with its error flag; the words
  // taken after the next enable are dropped until a frame word.
  task automatic test_second_disable();
    int first;
    $display("test: a disable while a frame word waits for table room");
    reset_all();
    hold_pops = 1'b1;
    for (int e = 0; e < 15; e++) begin
      random_event(e, 2, 2, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    wait (dut.u_tracker.count == 5'd15);
    repeat (10) @(posedge clk);
    #3;
    enable = 1'b0;
    add_marker(2);
    repeat (20) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    first = word_total;
    random_event(15, 40, 4, 50);
    end_frame(15, 1'b1, 2, 1'b1);
    add_marker(2);
    offer_rest(2);
    expect_held(first + 2, "frame behind a full table");
    if (dut.u_tracker.count != 5'd16) fail($sformatf("%0d entries, expected 16", dut.u_tracker.count));
    #3;
    enable = 1'b0;
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b1;
    repeat (5) @(posedge clk);
    add_marker(1);
    random_event(16, 10, 4, 50);
    end_frame(16, 1'b1, 0, 1'b1);
    hold_pops = 1'b0;
    finish_test("second disable behind a full table", 20000);

    // The first frame word waits behind a frame that waits ahead of the
    // window and is cut alone; the next one enters the skid buffer after
    // that disable, and is cut by one of its own.
    $display("test: disables while frame words wait for the drain of a waiting frame");
    reset_all();
    window = 5'd4;
    random_event(6, 6, 3, 50);
    end_frame(6, 1'b1, 0, 1'b1);
    expect_held(word_total, "frame for tag 6");
    #3;
    enable = 1'b0;
    add_marker(2);
    repeat (10) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    first = word_total;
    begin_frame(7);
    add_column(5);
    add_region(1'b1, 1'b0, 9, 16'h0101);
    end_frame(7, 1'b1, 0, 1'b1);
    if (word_total != first + 1) fail($sformatf("stimulus: frame for tag 7 of %0d words", word_total - first));
    add_marker(2);
    expect_held(first + 1, "frame word for tag 7");
    #3;
    enable = 1'b0;
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b1;
    add_marker(1);
    first = word_total;
    random_event(8, 40, 4, 50);
    end_frame(8, 1'b1, 1, 1'b1);
    add_marker(2);
    offer_rest(1);
    expect_held(first + 1, "frame word for tag 8");
    #3;
    enable = 1'b0;
    repeat (5) @(posedge clk);
    #3;
    enable = 1'b1;
    repeat (5) @(posedge clk);
    add_marker(1);
    random_event(9, 10, 4, 50);
    end_frame(9, 1'b1, 0, 1'b1);
    repeat (50) @(posedge clk);
    #3;
    current_tag = 8'd6;
    finish_test("second disable behind a waiting frame", 20000);
  endtask

  // Long mix of events, cut frames, stray words and idle enable changes
  task automatic test_soak(int events);
    int tag;
    $display("test: mixed traffic, %0d events", events);
    reset_all();
    gap_percent = 20;
    tag = 0;
    for (int e = 0; e < events; e++) begin
      int shape;
      shape = next_random(10);
      random_event(tag, 1 + next_random(80), 1 + next_random(16), next_random(100));
      if (shape == 0 && e < events - 1) begin
        end_frame(tag, 1'b1, 1 + next_random(2), 1'b1);
      end else begin
        end_frame(tag, 1'b1, 0, 1'b1);
        if (shape == 1) begin
          words.push_back({1'b0, 64'(next_random(1 << 30))});
        end
      end
      tag = (tag + 1) % 256;
      if (e % 25 == 24 && e < events - 1) begin
        wait_drained(50000);
        #3;
        enable = 1'b0;
        add_marker(2);
        repeat (1 + next_random(20)) @(posedge clk);
        #3;
        enable = 1'b1;
        add_marker(1);
      end
    end
    finish_test($sformatf("soak %0d", events), 400000);
  endtask

  // Reset in mid-traffic, then a word in the first cycle after reset
  task automatic test_reset();
    $display("test: reset in mid-traffic");
    reset_all();
    for (int e = 0; e < 20; e++) begin
      random_event(e, 20 + next_random(30), 6, 50);
      end_frame(e, 1'b1, 0, 1'b1);
    end
    repeat (150) @(posedge clk);
    #3;
    rst_n = 1'b0;
    release_n = 1'b0;
    drive_enable = 1'b0;
    @(posedge clk);
    #1;
    if (stream_ready !== 1'b0) fail("stream_ready high in reset");
    if (hit_write !== 2'b00) fail("hit_write in reset");
    if (head_valid !== 1'b0) fail("head_valid in reset");
    if (frame_open !== 1'b0) fail("frame_open in reset");
    reset_all();
    random_event(0, 30, 6, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    finish_test("reset", 20000);

    // Offer a word in the first cycle after reset; it must be taken at the
    // next edge
    $display("test: word in the first cycle after reset");
    failures_before = failures;
    drive_enable = 1'b0;
    rst_n = 1'b0;
    release_n = 1'b0;
    repeat (3) @(posedge clk);
    #3;
    words = {};
    expected_hits = {};
    expected_word = {};
    expected_last = {};
    expected_timed = {};
    entry_kind = {};
    entry_tag = {};
    entry_hits = {};
    entry_error = {};
    entry_prefix = {};
    accept_cycle.delete();
    words_accepted = 0;
    word_total = 0;
    occupancy = 0;
    pending_free = {};
    current_tag = 8'd0;
    random_event(0, 12, 4, 50);
    end_frame(0, 1'b1, 0, 1'b1);
    release_n = 1'b1;
    drive_enable = 1'b1;
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    if (stream_ready !== 1'b1) fail("stream_ready low in the first cycle after reset");
    @(posedge clk);
    #3;
    if (words_accepted != 1) fail($sformatf("%0d words taken at the first edge after reset", words_accepted));
    finish_test("first word after reset", 20000);
  endtask

  initial begin
    if ($value$plusargs("trace=%d", trace_from)) trace = 1'b1;
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    test_example();
    test_shapes();
    test_random(300, 0);
    test_random(200, 40);
    test_rate_single();
    test_rate_workload();
    test_latency();
    test_latency_bursts();
    test_spaced();
    test_malformed();
    test_timeout_cut();
    test_timeout_held();
    test_window();
    test_ahead();
    test_table_full();
    test_flow();
    test_enable();
    test_enable_edges();
    test_disable_taken();
    test_enable_pending();
    test_soak(400);
    test_reset();
    test_latency_aligned();
    test_second_disable();
    $display("%0d passed, %0d failed", passed_tests, failed_tests);
    if (failed_tests != 0) $error("stream decoder bench failed");
    $finish;
  end

endmodule
