// Top-level smoke test with encoded frames

`timescale 1ns/1ps

module tb_top_smoke;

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

  typedef struct {
    logic [5:0]  column;
    logic [7:0]  row;
    logic [15:0] pixels;
    logic [3:0]  time_over [16];
  } region_t;

  logic [63:0] words [4][$];
  logic        frames [4][$];
  logic [31:0] expected [4][256][$];
  int          expected_events [256];
  int          errors;
  int          cycle;
  int          hit_count;
  int          beat_count;
  int          tag_count;
  int          zero_beats;
  logic        in_tag;
  logic [7:0]  open_tag;

  bit          bits [$];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic put(input int value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(bit'((value >> i) & 1));
  endtask

  // Write the map of one node and its subtrees, pixels lo..hi
  task automatic put_tree(input logic [15:0] pixels, input int low, input int high);
    int  half;
    bit  left;
    bit  right;
    half  = (high - low + 1) / 2;
    left  = 1'b0;
    right = 1'b0;
    for (int p = low; p < low + half; p++) if (pixels[p]) left = 1'b1;
    for (int p = low + half; p <= high; p++) if (pixels[p]) right = 1'b1;
    if (left && right) put(3, 2);
    else if (left) put(2, 2);
    else put(0, 1);
    if (half > 1) begin
      if (left) put_tree(pixels, low, low + half - 1);
      if (right) put_tree(pixels, low + half, high);
    end
  endtask

  // Encode one event into frame words and note its hits
  task automatic send_event(input int s, input logic [7:0] tag, input region_t regions [$]);
    logic [7:0] previous_row;
    int         position;
    bits.delete();
    put(int'(tag), 8);
    previous_row = 8'd0;
    for (int r = 0; r < regions.size(); r++) begin
      bit last;
      bit neighbour;
      if (r == 0 || regions[r].column != regions[r-1].column) put(int'(regions[r].column), 6);
      last      = (r == regions.size() - 1) || regions[r+1].column != regions[r].column;
      neighbour = regions[r].row == previous_row + 8'd1;
      put(int'(last), 1);
      put(int'(neighbour), 1);
      if (!neighbour) put(int'(regions[r].row), 8);
      put_tree(regions[r].pixels, 0, 15);
      for (int p = 0; p < 16; p++) begin
        if (regions[r].pixels[p]) begin
          put(int'(regions[r].time_over[p]), 4);
          expected[s][tag].push_back({10'(s), 9'(regions[r].column * 8 + p % 8),
                                      9'(regions[r].row * 2 + p / 8), regions[r].time_over[p]});
        end
      end
      previous_row = regions[r].row;
    end
    put(0, 6);
    expected_events[tag]++;
    while (bits.size() % 64 != 0) bits.push_back(1'b0);
    position = 0;
    while (position < bits.size()) begin
      logic [63:0] word;
      for (int i = 0; i < 64; i++) word[63 - i] = bits[position + i];
      words[s].push_back(word);
      frames[s].push_back(position == 0);
      position += 64;
    end
  endtask

  // Drive the streams
  for (genvar s = 0; s < 4; s++) begin : gen_driver
    initial begin
      stream_valid[s] = 1'b0;
      stream_frame[s] = 1'b0;
      stream_data[s]  = '0;
      forever begin
        @(posedge clk);
        if (stream_valid[s] && stream_ready[s]) begin
          void'(words[s].pop_front());
          void'(frames[s].pop_front());
        end
        #1;
        stream_valid[s] = words[s].size() != 0;
        stream_data[s]  = words[s].size() != 0 ? words[s][0] : '0;
        stream_frame[s] = frames[s].size() != 0 ? frames[s][0] : 1'b0;
      end
    end
  end

  // Check beats against the encoded hits
  always @(posedge clk) begin
    cycle++;
    if (rst_n && hit_valid && hit_ready) begin
      int lanes;
      beat_count++;
      lanes = 0;
      while (lanes < 8 && hit_lanes[lanes]) lanes++;
      if (hit_status) begin
        if (in_tag) fail("status beat inside a tag");
      end else begin
        if (in_tag && hit_tag != open_tag) fail("tag changed without hit_last");
        if (lanes == 0) zero_beats++;
        for (int i = 0; i < lanes; i++) begin
          logic [31:0] word;
          int          s;
          word = hit_data[32*i +: 32];
          s    = int'(word[31:22]);
          if (s > 3) begin
            fail($sformatf("hit %h from chip %0d", word, s));
          end else if (expected[s][hit_tag].size() == 0) begin
            fail($sformatf("stream %0d tag %0d: unexpected hit %h", s, hit_tag, word));
          end else begin
            if (expected[s][hit_tag][0] != word) begin
              fail($sformatf("stream %0d tag %0d: hit %h where %h was due", s, hit_tag, word,
                             expected[s][hit_tag][0]));
            end
            void'(expected[s][hit_tag].pop_front());
          end
          hit_count++;
        end
        in_tag   = !hit_last;
        open_tag = hit_tag;
        if (hit_last) begin
          tag_count++;
          for (int s = 0; s < 4; s++) begin
            if (expected[s][hit_tag].size() != 0) begin
              fail($sformatf("tag %0d ended with %0d hits of stream %0d missing", hit_tag,
                             expected[s][hit_tag].size(), s));
            end
          end
        end
      end
    end
  end

  // Random region with one to four hits
  function automatic region_t random_region(input logic [5:0] column, input logic [7:0] row, input int hits);
    region_t region;
    region.column = column;
    region.row    = row;
    region.pixels = '0;
    while ($countones(region.pixels) < hits) region.pixels[$urandom_range(15)] = 1'b1;
    for (int p = 0; p < 16; p++) region.time_over[p] = 4'($urandom_range(15));
    return region;
  endfunction

  // Random event of about the given number of hits
  task automatic random_event(input int s, input logic [7:0] tag, input int hits);
    region_t regions [$];
    int      left;
    int      column;
    int      row;
    left   = hits;
    column = $urandom_range(40, 1);
    row    = $urandom_range(200);
    while (left > 0) begin
      int n;
      n = $urandom_range(4, 1);
      if (n > left) n = left;
      if ($urandom_range(3) == 0) begin
        column = column + $urandom_range(3, 1);
        if (column > 63) column = 1;
        row = $urandom_range(200);
      end else begin
        row = row + $urandom_range(2, 1);
      end
      regions.push_back(random_region(6'(column), 8'(row), n));
      left -= n;
    end
    send_event(s, tag, regions);
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 300; c++) begin
      @(posedge clk);
      if (hit_valid || words[0].size() + words[1].size() + words[2].size() + words[3].size() != 0) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic configure(input logic [3:0] address, input logic [11:0] value);
    @(posedge clk);
    #1;
    cfg_data  = {address, value};
    cfg_valid = 1'b1;
    do @(posedge clk); while (!cfg_ready);
    #1;
    cfg_valid = 1'b0;
  endtask

  task automatic check_left();
    int left;
    left = 0;
    for (int s = 0; s < 4; s++) for (int t = 0; t < 256; t++) left += expected[s][t].size();
    if (left != 0) fail($sformatf("%0d hits never arrived", left));
  endtask

  initial begin
    region_t example [$];
    region_t none [$];
    region_t region;
    int      start;
    int      tags;
    errors     = 0;
    cycle      = 0;
    hit_count  = 0;
    beat_count = 0;
    tag_count  = 0;
    zero_beats = 0;
    in_tag     = 1'b0;
    for (int t = 0; t < 256; t++) expected_events[t] = 0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // The specification's example on every stream, tag 0x2A
    $display("smoke: example frame");
    configure(4'd8, 12'h02a);
    region.column       = 6'd5;
    region.row          = 8'h12;
    region.pixels       = 16'h0004;
    region.time_over[2] = 4'h9;
    example.push_back(region);
    region.row           = 8'h13;
    region.pixels        = 16'hc000;
    region.time_over[14] = 4'h3;
    region.time_over[15] = 4'hc;
    example.push_back(region);
    for (int s = 0; s < 4; s++) send_event(s, 8'h2a, example);
    drain(2000);

    // Hand-made frames: unequal events, an empty event, a tag with no events
    $display("smoke: hand-made frames");
    random_event(0, 8'h2b, 3);
    random_event(1, 8'h2b, 17);
    send_event(2, 8'h2b, none);
    random_event(3, 8'h2b, 9);
    send_event(0, 8'h2c, none);
    send_event(1, 8'h2d, none);
    send_event(2, 8'h2d, none);
    send_event(3, 8'h2d, none);
    send_event(0, 8'h2d, none);
    for (int s = 0; s < 4; s++) random_event(s, 8'h2e, 30 + 5 * s);
    drain(4000);

    // Sustained run of events of 16 to 48 hits
    $display("smoke: sustained run");
    start = cycle;
    tags  = 60;
    for (int t = 0; t < tags; t++) begin
      for (int s = 0; s < 4; s++) random_event(s, 8'(8'h2f + t), $urandom_range(48, 16));
    end
    drain(40000);
    check_left();
    $display("smoke: %0d hits in %0d beats over %0d tags, %0d empty beats, %0d cycles", hit_count,
             beat_count, tag_count, zero_beats, cycle - start);
    if (zero_beats != 2) fail($sformatf("%0d empty beats, 2 expected", zero_beats));
    if (errors == 0) $display("PASS smoke");
    else $display("FAIL smoke: %0d errors", errors);
    $finish;
  end

endmodule
