// Ascella-HMD reference model
package hmd_model_pkg;

  localparam int WORD_BITS = 64;
  localparam int HIT_LANES = 8;
  localparam int STREAMS = 4;

  // Words that fill the aligner at the start are left out of the rate
  localparam int SETTLE_WORDS = 8;

  typedef struct packed {
    bit [5:0]  column;
    bit        last;
    bit        neighbour;
    bit [7:0]  row;
    bit [15:0] pixels;
    bit [63:0] times;
  } region_t;

  typedef struct packed {
    bit [63:0] data;
    bit        frame;
  } stream_word_t;

  int unsigned failures;
  int unsigned reported;
  bit trace;

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    if (reported < 40) $display("CHECK FAIL t=%0t %s", $time, message);
    else if (reported == 40) $display("CHECK FAIL (further failures not printed)");
    reported++;
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += int'(value[i]);
    return count;
  endfunction

  // Build a hit word from a region and one of its pixels
  function automatic bit [31:0] hit_word(bit [9:0] chip, bit [5:0] column, bit [7:0] row, int pixel,
                                         bit [3:0] time_value);
    bit [2:0] pixel_column = pixel[2:0];
    bit pixel_row = pixel[3];
    return {chip, column, pixel_column, row, pixel_row, time_value};
  endfunction

  // Expected hits of one region, in pixel order
  function automatic void region_hits(bit [9:0] chip, region_t region, bit [7:0] row, ref bit [31:0] hits[$]);
    int k = 0;
    for (int p = 0; p < 16; p++) begin
      if (region.pixels[p]) begin
        hits.push_back(hit_word(chip, region.column, row, p, region.times[4*k +: 4]));
        k++;
      end
    end
  endfunction

  // Frame encoder
  class frame_encoder;
    bit bits[$];

    function void put(bit [63:0] value, int width);
      for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
    endfunction

    // Write the map depth-first, left half before right half
    function void put_map(bit [15:0] pixels);
      int lows[$];
      int sizes[$];
      lows.push_back(0);
      sizes.push_back(16);
      while (lows.size() > 0) begin
        int low = lows.pop_back();
        int size = sizes.pop_back();
        int half = size / 2;
        bit [15:0] mask = 16'((32'd1 << half) - 1);
        bit left = ((pixels >> low) & mask) != 0;
        bit right = ((pixels >> (low + half)) & mask) != 0;
        if (!left) put(0, 1);
        else put({1'b1, right}, 2);
        if (half > 1) begin
          if (right) begin
            lows.push_back(low + half);
            sizes.push_back(half);
          end
          if (left) begin
            lows.push_back(low);
            sizes.push_back(half);
          end
        end
      end
    endfunction

    function void put_region(region_t region);
      int count = popcount16(region.pixels);
      put({region.last, region.neighbour}, 2);
      if (!region.neighbour) put(region.row, 8);
      put_map(region.pixels);
      for (int k = 0; k < count; k++) put(region.times[4*k +: 4], 4);
    endfunction

    // Encode one frame; padding is zero unless a pattern is given
    function void encode(bit [7:0] tag, region_t regions[$], ref stream_word_t words[$],
                         input bit [63:0] padding = 64'd0);
      bit need_column = 1;
      int first;
      bits.delete();
      put(tag, 8);
      foreach (regions[i]) begin
        if (need_column) put(regions[i].column, 6);
        put_region(regions[i]);
        need_column = regions[i].last;
      end
      if (!need_column) fail("encoder: frame ends inside a column run");
      put(0, 6);
      while (bits.size() % WORD_BITS != 0) bits.push_back(padding[63 - (bits.size() % WORD_BITS)]);
      first = words.size();
      for (int w = 0; w < bits.size() / WORD_BITS; w++) begin
        stream_word_t word;
        for (int i = 0; i < WORD_BITS; i++) word.data[63 - i] = bits[w * WORD_BITS + i];
        word.frame = (w == 0);
        words.push_back(word);
      end
    endfunction
  endclass

  // One event as the block should deliver it
  class event_record;
    int stream;
    int serial;
    bit [7:0] tag;
    bit [31:0] hits[$];
    longint hit_cycles[$];
    int consumed;
    bit closed;
    bit error;
    bit discard;
    bit optional;
    int min_hits;
    int max_hits;
    longint first_word_cycle;
    longint last_word_cycle;
    longint word_cycles[$];
  endclass

  localparam int PARSE_TAG = 0;
  localparam int PARSE_COLUMN = 1;
  localparam int PARSE_REGION = 2;

  // Stream decoder and expectation queue
  class stream_model;
    int index;
    bit [9:0] chip_id;
    bit enabled;
    bit enable_pending;
    bit frame_open;
    bit bits[$];
    int state;
    bit [5:0] column;
    bit [7:0] previous_row;
    event_record current;
    event_record records[$];
    int serial;
    int errors;
    int discards;
    longint words_accepted;
    longint hits_decoded;
    longint hits_sent;
    longint first_accept;
    longint settled_accept;
    longint last_accept;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      chip_id = 10'(index);
      enabled = 1;
      enable_pending = 0;
      frame_open = 0;
      bits.delete();
      records.delete();
      current = null;
      errors = 0;
      discards = 0;
      words_accepted = 0;
      hits_decoded = 0;
      hits_sent = 0;
      first_accept = -1;
      settled_accept = -1;
      last_accept = -1;
    endfunction

    function bit [63:0] peek(int position, int width);
      bit [63:0] value = 0;
      for (int i = 0; i < width; i++) value = {value[62:0], bits[position + i]};
      return value;
    endfunction

    function void take(int width);
      repeat (width) void'(bits.pop_front());
    endfunction

    // Decode one region if all of its bits are present
    function bit try_region();
      int position = 0;
      bit last;
      bit neighbour;
      bit [7:0] row;
      bit [15:0] pixels = 0;
      int lows[$];
      int sizes[$];
      int count;
      region_t region;
      if (bits.size() < 2) return 0;
      last = bits[0];
      neighbour = bits[1];
      position = 2;
      if (neighbour) row = previous_row + 8'd1;
      else begin
        if (bits.size() < position + 8) return 0;
        row = peek(position, 8);
        position += 8;
      end
      lows.push_back(0);
      sizes.push_back(16);
      while (lows.size() > 0) begin
        int low = lows.pop_back();
        int size = sizes.pop_back();
        int half = size / 2;
        bit left;
        bit right;
        if (bits.size() < position + 1) return 0;
        if (!bits[position]) begin
          left = 0;
          right = 1;
          position += 1;
        end else begin
          if (bits.size() < position + 2) return 0;
          left = 1;
          right = bits[position + 1];
          position += 2;
        end
        if (half == 1) begin
          if (left) pixels[low] = 1;
          if (right) pixels[low + 1] = 1;
        end else begin
          if (right) begin
            lows.push_back(low + half);
            sizes.push_back(half);
          end
          if (left) begin
            lows.push_back(low);
            sizes.push_back(half);
          end
        end
      end
      count = popcount16(pixels);
      if (bits.size() < position + 4 * count) return 0;
      region = '0;
      region.column = column;
      region.last = last;
      region.neighbour = neighbour;
      region.row = row;
      region.pixels = pixels;
      for (int k = 0; k < count; k++) region.times[4*k +: 4] = 4'(peek(position + 4 * k, 4));
      position += 4 * count;
      take(position);
      previous_row = row;
      region_hits(chip_id, region, row, current.hits);
      hits_decoded += count;
      state = last ? PARSE_COLUMN : PARSE_REGION;
      return 1;
    endfunction

    function void parse();
      forever begin
        if (!frame_open) return;
        case (state)
          PARSE_TAG: begin
            if (bits.size() < 8) return;
            current.tag = 8'(peek(0, 8));
            take(8);
            state = PARSE_COLUMN;
          end
          PARSE_COLUMN: begin
            bit [5:0] value;
            if (bits.size() < 6) return;
            value = 6'(peek(0, 6));
            take(6);
            if (value == 0) begin
              close(0);
              return;
            end
            column = value;
            state = PARSE_REGION;
          end
          default: if (!try_region()) return;
        endcase
      end
    endfunction

    function void close(bit error);
      current.closed = 1;
      current.error = error;
      current.min_hits = current.hits.size();
      current.max_hits = current.hits.size();
      if (error) errors++;
      frame_open = 0;
      bits.delete();
    endfunction

    // Word accepted by the block at the given cycle
    function void accept(stream_word_t word, bit discard, longint cycle);
      words_accepted++;
      if (first_accept < 0) first_accept = cycle;
      if (words_accepted == SETTLE_WORDS + 1) settled_accept = cycle;
      last_accept = cycle;
      if (!enabled) begin
        if (enable_pending && word.frame) begin
          enabled = 1;
          enable_pending = 0;
        end else return;
      end
      if (word.frame) begin
        if (frame_open) close(1);
        frame_open = 1;
        bits.delete();
        state = PARSE_TAG;
        previous_row = 0;
        current = new();
        current.stream = index;
        current.serial = serial++;
        current.discard = discard;
        current.first_word_cycle = cycle;
        if (discard) discards++;
        records.push_back(current);
      end else if (!frame_open) return;
      for (int i = 63; i >= 0; i--) bits.push_back(word.data[i]);
      current.last_word_cycle = cycle;
      parse();
      current.word_cycles.push_back(cycle);
    endfunction

    function void disable_stream();
      enabled = 0;
      enable_pending = 0;
      if (frame_open) close(1);
    endfunction

    function void enable_stream();
      if (!enabled) enable_pending = 1;
    endfunction

    function void timeout();
      if (frame_open) close(1);
    endfunction

    function int pending_records();
      int count = 0;
      foreach (records[i]) if (!records[i].discard && !records[i].optional) count++;
      return count;
    endfunction
  endclass

  // Decode a frame alone, to check the encoder against the generator's intent
  function automatic bit self_check(bit [9:0] chip, bit [7:0] tag, region_t regions[$], stream_word_t words[$]);
    stream_model model = new(0);
    bit [31:0] intent[$];
    bit [7:0] row = 0;
    model.chip_id = chip;
    foreach (regions[i]) begin
      row = regions[i].neighbour ? row + 8'd1 : regions[i].row;
      region_hits(chip, regions[i], row, intent);
    end
    foreach (words[i]) model.accept(words[i], 0, i);
    if (model.records.size() != 1 || !model.records[0].closed || model.records[0].error) return 0;
    if (model.records[0].tag != tag) return 0;
    if (model.records[0].hits.size() != intent.size()) return 0;
    foreach (intent[i]) if (model.records[0].hits[i] != intent[i]) return 0;
    return 1;
  endfunction

  // Random events for the workload and the directed cases
  class event_generator;
    int weight_one = 8;
    int weight_two = 2;
    int weight_three = 1;
    int weight_four = 1;
    int neighbour_pct = 10;
    int run_max = 2;

    function int region_size();
      int total = weight_one + weight_two + weight_three + weight_four;
      int pick = $urandom_range(total - 1);
      if (pick < weight_one) return 1;
      pick -= weight_one;
      if (pick < weight_two) return 2;
      pick -= weight_two;
      if (pick < weight_three) return 3;
      return 4;
    endfunction

    function bit [15:0] pick_pixels(int count);
      bit [15:0] pixels = 0;
      while (popcount16(pixels) < count) pixels[$urandom_range(15)] = 1;
      return pixels;
    endfunction

    // Regions for an event of the given hit count
    function void make_regions(int hit_count, ref region_t regions[$]);
      int placed = 0;
      int run_left = 0;
      bit [5:0] column = 0;
      regions.delete();
      while (placed < hit_count) begin
        region_t region = '0;
        int size = region_size();
        if (size > hit_count - placed) size = hit_count - placed;
        if (run_left == 0) begin
          column = 6'($urandom_range(63, 1));
          run_left = $urandom_range(run_max, 1);
        end
        region.column = column;
        region.neighbour = ($urandom_range(99) < neighbour_pct);
        region.row = 8'($urandom);
        region.pixels = pick_pixels(size);
        region.times = {$urandom, $urandom};
        placed += size;
        run_left--;
        region.last = (run_left == 0) || (placed >= hit_count);
        if (region.last) run_left = 0;
        regions.push_back(region);
      end
    endfunction

    // Single-hit runs at exactly 16 bits a hit
    function void make_dense_regions(int runs, ref region_t regions[$]);
      bit [15:0] two_bit_pixels[$];
      for (int p = 0; p < 16; p++) if (popcount16(16'(p)) == 2) two_bit_pixels.push_back(16'd1 << p);
      regions.delete();
      for (int r = 0; r < runs; r++) begin
        bit [5:0] column = 6'($urandom_range(63, 1));
        for (int k = 0; k < 4; k++) begin
          region_t region = '0;
          region.column = column;
          region.last = (k == 3);
          region.neighbour = (k != 0);
          region.row = 8'($urandom);
          region.pixels = (k == 0) ? 16'd1 : two_bit_pixels[$urandom_range(two_bit_pixels.size() - 1)];
          region.times[3:0] = 4'($urandom);
          regions.push_back(region);
        end
      end
    endfunction

    // Single-hit regions of 10 and 22 bits in equal numbers, in random order, in one column run
    function void make_mixed_regions(int count, ref region_t regions[$]);
      bit short_region[$];
      bit [5:0] column = 6'($urandom_range(63, 1));
      for (int k = 0; k < count; k++) short_region.push_back(k % 2);
      short_region.shuffle();
      regions.delete();
      foreach (short_region[k]) begin
        region_t region = '0;
        region.column = column;
        region.last = (k == count - 1);
        region.neighbour = short_region[k];
        region.row = 8'($urandom);
        region.pixels = short_region[k] ? 16'h8000 : 16'h0001;
        region.times[3:0] = 4'($urandom);
        regions.push_back(region);
      end
    endfunction
  endclass

  // Bus scoreboard
  class scoreboard;
    stream_model streams[STREAMS];
    bit in_tag;
    bit have_last_tag;
    bit [7:0] bus_tag;
    bit [7:0] last_tag;
    int tag_beats;
    int tag_hits;
    longint hits_seen;
    longint beats_seen;
    longint tags_seen;
    longint last_hit_cycle;
    int unexpected_stream;
    bit [7:0] unexpected_tag;
    longint status_request_edges[$];
    bit [255:0] status_data[$];
    longint status_cycles[$];
    int status_tags[$];

    function new();
      for (int s = 0; s < STREAMS; s++) streams[s] = new(s);
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < STREAMS; s++) streams[s].reset();
      in_tag = 0;
      have_last_tag = 0;
      unexpected_stream = -1;
      tag_beats = 0;
      tag_hits = 0;
      status_request_edges.delete();
      status_data.delete();
      status_cycles.delete();
      status_tags.delete();
      hits_seen = 0;
      beats_seen = 0;
      tags_seen = 0;
    endfunction

    function int stream_of(bit [9:0] chip);
      for (int s = 0; s < STREAMS; s++) if (streams[s].chip_id == chip) return s;
      return -1;
    endfunction

    function bit tag_expected(bit [7:0] tag);
      for (int s = 0; s < STREAMS; s++)
        foreach (streams[s].records[i])
          if (streams[s].records[i].tag == tag && !streams[s].records[i].discard) return 1;
      return 0;
    endfunction

    // Match one hit against its stream's expected event
    function void take_hit(bit [31:0] hit, bit [7:0] tag, longint cycle);
      int s = stream_of(hit[31:22]);
      event_record found = null;
      bit discarded = 0;
      if (s < 0) begin
        fail($sformatf("hit %08h for tag %0d carries unknown chip identifier %0d", hit, tag, hit[31:22]));
        return;
      end
      foreach (streams[s].records[i]) begin
        if (streams[s].records[i].tag == tag) begin
          if (streams[s].records[i].discard) discarded = 1;
          else begin
            found = streams[s].records[i];
            break;
          end
        end
      end
      if (found == null) begin
        string reason = "";
        if (discarded) reason = " (its frame should have been discarded)";
        if (s != unexpected_stream || tag != unexpected_tag)
          fail($sformatf("unexpected hit %08h from stream %0d in tag %0d%s; more of its hits not listed", hit, s,
                         tag, reason));
        else failures++;
        unexpected_stream = s;
        unexpected_tag = tag;
        return;
      end
      if (found.consumed >= found.hits.size()) begin
        fail($sformatf("extra hit %08h from stream %0d in tag %0d: only %0d decoded", hit, s, tag,
                       found.hits.size()));
        return;
      end
      if (found.hits[found.consumed] != hit) begin
        fail($sformatf("stream %0d tag %0d hit %0d: expected %08h, seen %08h", s, tag, found.consumed,
                       found.hits[found.consumed], hit));
      end
      found.hit_cycles.push_back(cycle);
      found.consumed++;
      streams[s].hits_sent++;
      last_hit_cycle = cycle;
    endfunction

    // Retire every stream's events for a tag that has ended
    function void end_tag(bit [7:0] tag);
      if (trace) begin
        string line = $sformatf("tag %0d ended after %0d beats:", tag, tag_beats + 1);
        for (int s = 0; s < STREAMS; s++)
          foreach (streams[s].records[i])
            if (streams[s].records[i].tag == tag) begin
              line = {line, $sformatf(" stream %0d %0d/%0d", s, streams[s].records[i].consumed,
                                      streams[s].records[i].hits.size())};
              if (streams[s].records[i].discard) line = {line, " (discard)"};
            end
        $display("%s", line);
      end
      for (int s = 0; s < STREAMS; s++) begin
        while (streams[s].records.size() > 0) begin
          event_record head = streams[s].records[0];
          bit [7:0] distance = tag - head.tag;
          if (distance >= 128) break;
          if (head.discard) begin
            void'(streams[s].records.pop_front());
            continue;
          end
          if (head.tag != tag) begin
            if (!head.optional || head.consumed > 0)
              fail($sformatf("stream %0d event for tag %0d (%0d hits) was never delivered; bus is at tag %0d",
                             s, head.tag, head.hits.size(), tag));
            void'(streams[s].records.pop_front());
            continue;
          end
          if (!head.closed && !head.optional)
            fail($sformatf("tag %0d ended while stream %0d event is still open (%0d of its hits so far)",
                           tag, s, head.consumed));
          else if (head.consumed < head.min_hits || head.consumed > head.max_hits)
            fail($sformatf("stream %0d tag %0d delivered %0d hits, expected %0d to %0d", s, tag,
                           head.consumed, head.min_hits, head.max_hits));
          void'(streams[s].records.pop_front());
        end
      end
      in_tag = 0;
      have_last_tag = 1;
      last_tag = tag;
      tags_seen++;
    endfunction

    function void take_status(bit [255:0] data, bit [7:0] lanes, bit [7:0] tag, bit last, longint cycle);
      if (in_tag) fail($sformatf("status beat inside tag %0d", bus_tag));
      if (!last || lanes != 0) fail($sformatf("status beat with hit_last %0d and hit_lanes %02h", last, lanes));
      if (data[31:24] != tag) fail($sformatf("status beat: hit_tag %0d but lane 0 holds tag %0d", tag, data[31:24]));
      if (data[10:0] != 0 || data[255:192] != 0 || data[191:172] != 0)
        fail($sformatf("status beat: unused bits set: %064h", data));
      for (int n = 0; n < STREAMS; n++)
        if (data[32 * (n + 1) + 30 +: 2] != 0) fail($sformatf("status beat: lane %0d bits 31:30 set", n + 1));
      if (trace) $display("status beat at %0d: %064h", cycle, data);
      status_data.push_back(data);
      status_cycles.push_back(cycle);
      status_tags.push_back(have_last_tag ? int'(last_tag) + 1 : -1);
    endfunction

    // A status beat merges the requests accepted before the edge that presents it
    function void present_status(longint cycle);
      int merged = 0;
      while (status_request_edges.size() > 0 && status_request_edges[0] < cycle) begin
        void'(status_request_edges.pop_front());
        merged++;
      end
      if (merged == 0) fail($sformatf("status beat at %0d that no request asked for", cycle));
    endfunction

    // One transfer on the hit bus
    function void take_beat(bit [255:0] data, bit [7:0] lanes, bit [7:0] tag, bit last, bit status,
                            longint cycle);
      int count = 0;
      beats_seen++;
      if (status) begin
        take_status(data, lanes, tag, last, cycle);
        return;
      end
      while (count < HIT_LANES && lanes[count]) count++;
      if (lanes != 8'((16'd1 << count) - 1)) fail($sformatf("hit_lanes %08b not contiguous from lane 0", lanes));
      if (!in_tag) begin
        if (have_last_tag) begin
          bit [7:0] distance = tag - last_tag;
          if (distance == 0 || distance >= 128)
            fail($sformatf("tag order: tag %0d follows tag %0d", tag, last_tag));
        end
        if (!tag_expected(tag)) fail($sformatf("beat for tag %0d, for which no stream has an event", tag));
        in_tag = 1;
        bus_tag = tag;
        tag_beats = 0;
        tag_hits = 0;
      end else if (tag != bus_tag) begin
        fail($sformatf("hit_tag changed from %0d to %0d before hit_last", bus_tag, tag));
        bus_tag = tag;
      end
      if (lanes == 0 && (!last || tag_beats != 0))
        fail($sformatf("beat with no hits in tag %0d that is not the tag's only beat", tag));
      for (int i = 0; i < count; i++) take_hit(data[32 * i +: 32], tag, cycle);
      tag_beats++;
      tag_hits += count;
      hits_seen += count;
      if (last) end_tag(tag);
    endfunction

    // Events that must still arrive
    function int outstanding();
      int count = 0;
      for (int s = 0; s < STREAMS; s++) count += streams[s].pending_records();
      return count;
    endfunction

    function void report_outstanding();
      foreach (status_request_edges[i])
        fail($sformatf("status request at %0d got no beat", status_request_edges[i]));
      for (int s = 0; s < STREAMS; s++)
        foreach (streams[s].records[i]) begin
          event_record r = streams[s].records[i];
          string state = "";
          if (!r.closed) state = ", frame still open";
          if (!r.discard && !r.optional)
            fail($sformatf("stream %0d event for tag %0d not delivered: %0d of %0d hits seen%s", s, r.tag,
                           r.consumed, r.hits.size(), state));
        end
    endfunction
  endclass

endpackage
