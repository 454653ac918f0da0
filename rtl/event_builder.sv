// Event builder

module event_builder #(
  parameter int STAGE_DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // hits read from the four buffers
  input  logic [3:0][1:0]  read_count,
  input  logic [3:0][31:0] read_even,
  input  logic [3:0][31:0] read_odd,
  output logic [3:0][3:0]  credit_return,

  // event table heads
  input  logic [3:0]       head_valid,
  input  logic [3:0][1:0]  head_kind,
  input  logic [3:0][7:0]  head_tag,
  input  logic [3:0]       head_complete,
  input  logic [3:0][15:0] head_hits,
  output logic [3:0]       head_pop,
  input  logic [3:0]       pending_event,
  input  logic [3:0]       frame_open,
  input  logic [3:0]       ahead_wait,
  input  logic [3:0][9:0]  discard_count,
  input  logic [3:0][9:0]  error_count,

  // configuration
  input  logic [3:0]       enable,
  input  logic [4:0]       window,
  input  logic [11:0]      timeout,
  input  logic             status_request,
  input  logic             tag_write,
  input  logic [7:0]       tag_value,
  output logic [7:0]       current_tag,

  // hit bus
  output logic [255:0]     hit_data,
  output logic [7:0]       hit_lanes,
  output logic [7:0]       hit_tag,
  output logic             hit_last,
  output logic             hit_status,
  output logic             hit_valid,
  input  logic             hit_ready
);

  localparam int POINTER_BITS = $clog2(STAGE_DEPTH);
  localparam logic [1:0] KIND_EVENT   = 2'd0;
  localparam logic [1:0] KIND_ENABLE  = 2'd1;
  localparam logic [1:0] KIND_DISABLE = 2'd2;
  localparam logic [1:0] CLASS_CURRENT = 2'd0;
  localparam logic [1:0] CLASS_LATER   = 2'd1;
  localparam logic [1:0] CLASS_PASSED  = 2'd2;

  // Place a tag by its distance from the current tag, or from the next one
  function automatic logic [1:0] place(input logic [7:0] distance);
    if (distance == 8'd0) begin
      return CLASS_CURRENT;
    end else if (distance[7]) begin
      return CLASS_PASSED;
    end
    return CLASS_LATER;
  endfunction

  function automatic logic [1:0] place_after(input logic [7:0] distance);
    if (distance == 8'd1) begin
      return CLASS_CURRENT;
    end else if (distance == 8'd0 || (distance[7] && distance != 8'h80)) begin
      return CLASS_PASSED;
    end
    return CLASS_LATER;
  endfunction

  // Staging FIFOs
  logic [3:0][POINTER_BITS:0]   occupancy;
  logic [3:0][POINTER_BITS-1:0] head_pointer;
  logic [3:0][POINTER_BITS-1:0] view_pointer;
  logic [3:0][POINTER_BITS-1:0] load_pointer;
  logic [3:0][7:0][31:0]        view_words;
  logic [3:0][3:0]              popped;

  for (genvar s = 0; s < 4; s++) begin : gen_staging
    staging_fifo #(
      .DEPTH (STAGE_DEPTH)
    ) u_staging (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_count  (read_count[s]),
      .write_even   (read_even[s]),
      .write_odd    (read_odd[s]),
      .pop_count    (popped[s]),
      .occupancy    (occupancy[s]),
      .head_pointer (head_pointer[s]),
      .view_pointer (load_pointer[s]),
      .view_words   (view_words[s])
    );
  end

  // Local copies of the table heads, two entries a stream
  logic [3:0][1:0]       entry_count;
  logic [3:0][1:0][1:0]  entry_kind;
  logic [3:0][1:0][7:0]  entry_tag;
  logic [3:0][1:0][15:0] entry_hits;
  logic [3:0][1:0]       entry_complete;
  logic [3:0][1:0]       entry_linked;
  logic [3:0][1:0][1:0]  entry_class;
  logic [3:0]            first;
  logic [3:0][1:0]       first_kind;
  logic [3:0][1:0]       first_class;
  logic [3:0]            first_complete;
  logic [3:0]            first_linked;
  logic [3:0][15:0]      first_hits;
  logic [3:0][1:0]       second_kind;

  logic [3:0][1:0]       entry_count_next;
  logic [3:0][1:0][1:0]  entry_kind_next;
  logic [3:0][1:0][7:0]  entry_tag_next;
  logic [3:0][1:0][15:0] entry_hits_next;
  logic [3:0][1:0]       entry_complete_next;
  logic [3:0][1:0]       entry_linked_next;
  logic [3:0][1:0][1:0]  entry_class_next;
  logic [3:0]            first_next;
  logic [3:0]            head_pop_next;

  // Per-stream state
  logic [3:0][15:0] remaining;
  logic [3:0][15:0] remaining_next;
  logic [3:0]       view;
  logic [3:0]       missing;
  logic [3:0]       delivered;
  logic [3:0]       reading;
  logic [3:0][9:0]  missing_count;
  logic [3:0][9:0]  passed_count;
  logic [3:0]       head_valid_seen;
  logic [3:0]       head_pop_seen;
  logic [3:0]       frame_open_seen;
  logic [3:0]       pending_seen;
  logic [3:0][15:0] missing_timer;
  logic [3:0]       ahead_ready;
  logic             ahead_any;
  logic             stepped;
  logic             tag_written;
  logic [4:0]       window_before;

  // Tag state
  logic             has_event;
  logic             tag_started;
  logic             status_pending;
  logic             status_held;

  // Packer stage
  logic                         beat_valid;
  logic                         beat_status;
  logic                         beat_last;
  logic [7:0]                   beat_tag;
  logic [7:0]                   beat_lanes;
  logic [7:0][3:0]              lane_select;
  logic [1:0]                   output_occupancy;
  logic                         output_queued;
  logic                         output_load;
  logic                         drop_allowed;

  // Builder loop signals
  logic [3:0]       entry_valid;
  logic [3:0]       is_event;
  logic [3:0]       is_marker;
  logic [3:0]       is_current;
  logic [3:0]       is_later;
  logic [3:0]       is_passed;
  logic [3:0][3:0]  available;
  logic [3:0]       all_here;
  logic [3:0]       table_empty;
  logic [3:0]       holds_event;
  logic [3:0]       other_pending;
  logic [3:0]       waiting;
  logic [3:0]       waited_out;
  logic [3:0]       missing_now;
  logic [3:0]       can_send;
  logic [3:0]       finished;
  logic [3:0][3:0]  sendable;
  logic [5:0]       total;
  logic             ending;
  logic             has_event_now;
  logic             output_space;
  logic             status_go;
  logic             advance;
  logic             blocked;
  logic [3:0][5:0]  ahead;
  logic [3:0]       none_behind;
  logic [3:0]       fits;
  logic [3:0][3:0]  lanes_taken_on;
  logic [3:0]       lanes_used_on;
  logic [3:0]       lanes_used;
  logic [3:0][3:0]  lanes_taken;
  logic [3:0][3:0]  lane_base;
  logic             beat_go;
  logic [3:0][3:0]  dropped;
  logic [3:0]       event_done;
  logic [3:0]       entry_pop;
  logic [7:0][3:0]  lane_select_next;

  // Classify each stream's oldest entry against the current tag
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first_kind[s]     = entry_kind[s][first[s]];
      first_class[s]    = entry_class[s][first[s]];
      first_complete[s] = entry_complete[s][first[s]];
      first_linked[s]   = entry_linked[s][first[s]];
      first_hits[s]     = entry_hits[s][first[s]];
      second_kind[s]    = entry_kind[s][!first[s]];

      entry_valid[s] = entry_count[s] != 2'd0;
      is_event[s]    = entry_valid[s] && first_kind[s] == KIND_EVENT;
      is_marker[s]   = entry_valid[s] && first_kind[s] != KIND_EVENT;
      is_current[s]  = is_event[s] && first_class[s] == CLASS_CURRENT;
      is_later[s]    = is_event[s] && first_class[s] == CLASS_LATER;
      is_passed[s]   = is_event[s] && first_class[s] == CLASS_PASSED;

      // Count the head event's hits that wait in staging, eight at most
      available[s] = 4'd8;
      if (occupancy[s] < (POINTER_BITS+1)'(8)) begin
        available[s] = 4'(occupancy[s]);
      end
      if (remaining[s] < 16'(available[s])) begin
        available[s] = remaining[s][3:0];
      end
      all_here[s] = first_complete[s] && remaining[s] <= 16'd8
                 && (POINTER_BITS+1)'(remaining[s][3:0]) <= occupancy[s];

      // The decoder's head as seen last cycle is stale while a pop was under way
      table_empty[s] = !entry_valid[s] && !head_valid_seen[s] && !head_pop_seen[s];
    end

    for (int s = 0; s < 4; s++) begin
      holds_event[s] = (entry_count[s] != 2'd0 && first_kind[s] == KIND_EVENT)
                    || (entry_count[s] == 2'd2 && second_kind[s] == KIND_EVENT);
    end

    // An event counts as pending in the decoder's table or in the local
    // copies. The table's flag seen last cycle still holds an entry that was
    // being popped then, which is already counted here or already gone.
    for (int s = 0; s < 4; s++) begin
      other_pending[s] = 1'b0;
      for (int o = 0; o < 4; o++) begin
        if (o != s && view[o] && ((pending_seen[o] && !head_pop_seen[o]) || holds_event[o] || ahead_ready[o])) begin
          other_pending[s] = 1'b1;
        end
      end
      waiting[s]     = table_empty[s] && !frame_open_seen[s] && other_pending[s] && !ahead_ready[s];
      waited_out[s]  = timeout != 12'd0 && missing_timer[s][15:4] >= timeout;
      missing_now[s] = !missing[s] && !delivered[s] && view[s] && waiting[s] && waited_out[s];
      can_send[s]    = is_current[s] && !missing[s] && !delivered[s];
      sendable[s]    = can_send[s] ? available[s] : 4'd0;
      finished[s]    = delivered[s] || missing[s] || missing_now[s] || is_later[s]
                    || (!view[s] && table_empty[s]) || (ahead_ready[s] && table_empty[s])
                    || (can_send[s] && all_here[s]);
    end
    ahead_any = (ahead_ready & view) != 4'd0;
  end

  // Decide the beat: end the tag when every stream is finished, else hold
  // back one hit so that the tag's last beat always carries a hit
  always_comb begin
    total         = 6'(sendable[0]) + 6'(sendable[1]) + 6'(sendable[2]) + 6'(sendable[3]);
    has_event_now = has_event || (can_send != 4'd0);
    output_space  = 3'(output_occupancy) + 3'(beat_valid) < 3'd3;
    status_go     = status_pending && !tag_started && output_space && !tag_write;
    ending        = finished == 4'hf && total <= 6'd8;
    advance       = ending && (has_event_now || is_later != 4'd0 || ahead_any) && !status_go && !tag_write
                 && (output_space || !has_event_now);
    blocked       = !output_space || status_go || tag_write;

    // Order the streams, those whose event still has hits in the buffer
    // first, so that their staging drains and their reads go on
    for (int s = 0; s < 4; s++) begin
      ahead[s]       = '0;
      none_behind[s] = 1'b1;
      for (int o = 0; o < 4; o++) begin
        if (o != s && ((reading[o] && !reading[s]) || (reading[o] == reading[s] && o < s))) begin
          ahead[s] = ahead[s] + 6'(sendable[o]);
        end else if (o != s && sendable[o] != 4'd0) begin
          none_behind[s] = 1'b0;
        end
      end
    end

    // Share the lanes as if the tag goes on: fill eight lanes, or hold back
    // the last stream's last hit. The end of the tag settles late, so it
    // only swaps in the full share, which every stream then gets.
    for (int s = 0; s < 4; s++) begin
      if (blocked) begin
        lanes_taken_on[s] = 4'd0;
      end else if (total > 6'd8) begin
        if (ahead[s] >= 6'd8) begin
          lanes_taken_on[s] = 4'd0;
        end else if (ahead[s] + 6'(sendable[s]) > 6'd8) begin
          lanes_taken_on[s] = 4'(6'd8 - ahead[s]);
        end else begin
          lanes_taken_on[s] = sendable[s];
        end
      end else if (none_behind[s] && sendable[s] != 4'd0) begin
        lanes_taken_on[s] = sendable[s] - 4'd1;
      end else begin
        lanes_taken_on[s] = sendable[s];
      end
      // Note whether the whole rest of the event fits the share
      fits[s] = remaining[s][3:0] == 4'd0
             || (!blocked && (total > 6'd8 ? ahead[s] + 6'(sendable[s]) <= 6'd8 : !none_behind[s]));
      lane_base[s]   = 4'(ahead[s]);
      lanes_taken[s] = advance ? sendable[s] : lanes_taken_on[s];
    end

    if (blocked || total == 6'd0) begin
      lanes_used_on = 4'd0;
    end else if (total > 6'd8) begin
      lanes_used_on = 4'd8;
    end else begin
      lanes_used_on = 4'(total - 6'd1);
    end
    lanes_used = advance ? 4'(total) : lanes_used_on;
    beat_go    = advance ? has_event_now : lanes_used_on != 4'd0;

    // Mark each stream's lanes between its first lane and the next stream's
    for (int s = 0; s < 4; s++) begin
      logic [8:0] from_first;
      logic [8:0] from_end;
      from_first = 9'h1ff << lane_base[s];
      from_end   = 9'h1ff << (lane_base[s] + lanes_taken[s]);
      for (int i = 0; i < 8; i++) begin
        lane_select_next[i][s] = from_first[i] && !from_end[i];
      end
    end

    // Drop the hits of passed events, retire finished entries and markers
    for (int s = 0; s < 4; s++) begin
      dropped[s]    = is_passed[s] && drop_allowed ? available[s] : 4'd0;
      popped[s]     = lanes_taken[s] + dropped[s];
      event_done[s] = (can_send[s] && all_here[s] && (advance || fits[s]))
                   || (is_passed[s] && drop_allowed && all_here[s]);
      entry_pop[s]  = event_done[s] || is_marker[s];
    end
  end

  // Refresh, retire and fetch the local copies of the table heads. The two
  // copies form a ring, so that retiring an entry only moves the first one.
  always_comb begin
    entry_count_next    = entry_count;
    entry_kind_next     = entry_kind;
    entry_tag_next      = entry_tag;
    entry_hits_next     = entry_hits;
    entry_complete_next = entry_complete;
    entry_linked_next   = entry_linked;
    head_pop_next       = '0;
    remaining_next      = remaining;

    for (int s = 0; s < 4; s++) begin
      logic        tail;
      logic        tail_slot;
      logic        fill_slot;
      logic        linked;
      logic        fetch;
      logic [1:0]  count;
      logic [1:0]  head_class;
      logic [15:0] grown;
      logic [11:0] upper_less;
      logic [4:0]  lower;

      // Place every entry against the tag of the next cycle. The three
      // references are compared ahead, so that the late choice between
      // them is a select.
      for (int j = 0; j < 2; j++) begin
        if (tag_write) begin
          entry_class_next[s][j] = place(entry_tag[s][j] - tag_value);
        end else if (advance) begin
          entry_class_next[s][j] = place_after(entry_tag[s][j] - current_tag);
        end else begin
          entry_class_next[s][j] = place(entry_tag[s][j] - current_tag);
        end
      end
      if (tag_write) begin
        head_class = place(head_tag[s] - tag_value);
      end else if (advance) begin
        head_class = place_after(head_tag[s] - current_tag);
      end else begin
        head_class = place(head_tag[s] - current_tag);
      end

      // Follow the hit count of an entry still open in the decoder
      tail      = entry_count[s] == 2'd2;
      tail_slot = first[s] ^ tail;
      linked    = entry_count[s] != 2'd0 && entry_linked[s][tail_slot];
      if (linked && !head_pop[s]) begin
        entry_hits_next[s][tail_slot]     = head_hits[s];
        entry_complete_next[s][tail_slot] = head_complete[s];
        entry_linked_next[s][tail_slot]   = !head_complete[s];
        head_pop_next[s]                  = head_complete[s];
      end

      count         = entry_count[s];
      first_next[s] = first[s];
      if (entry_pop[s]) begin
        first_next[s] = !first[s];
        count         = count - 2'd1;
      end

      // Copy a new head once the last pop has reached the decoder. It goes
      // behind the entries held before this cycle's retirement.
      fetch     = head_valid[s] && !head_pop[s] && !linked && entry_count[s] != 2'd2;
      fill_slot = first[s] ^ entry_count[s][0];
      if (fetch) begin
        entry_kind_next[s][fill_slot]     = head_kind[s];
        entry_tag_next[s][fill_slot]      = head_tag[s];
        entry_hits_next[s][fill_slot]     = head_hits[s];
        entry_complete_next[s][fill_slot] = head_complete[s] || head_kind[s] != KIND_EVENT;
        entry_linked_next[s][fill_slot]   = !head_complete[s] && head_kind[s] == KIND_EVENT;
        entry_class_next[s][fill_slot]    = head_class;
        head_pop_next[s]                  = head_complete[s] || head_kind[s] != KIND_EVENT;
        count                             = count + 2'd1;
      end
      entry_count_next[s] = count;

      // Track the hits of the oldest entry that are still to be taken. The
      // late count of taken hits only meets the low four bits, and their
      // borrow picks one of two upper halves formed ahead.
      grown = remaining[s];
      if (linked && !tail && !head_pop[s]) begin
        grown = remaining[s] + 16'(2'(head_hits[s][1:0] - first_hits[s][1:0]));
      end
      upper_less = grown[15:4] - 12'd1;
      lower      = {1'b0, grown[3:0]} - 5'(popped[s]);
      if (count == 2'd0) begin
        // Clear the count of an empty table, as it orders the lanes
        remaining_next[s] = '0;
      end else if (entry_pop[s] || entry_count[s] == 2'd0) begin
        remaining_next[s] = entry_hits_next[s][first_next[s]];
      end else begin
        remaining_next[s] = {lower[4] ? upper_less : grown[15:4], lower[3:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count    <= '0;
      entry_kind     <= '0;
      entry_tag      <= '0;
      entry_hits     <= '0;
      entry_complete <= '0;
      entry_linked   <= '0;
      entry_class    <= '0;
      first          <= '0;
      head_pop       <= '0;
    end else begin
      entry_count    <= entry_count_next;
      entry_kind     <= entry_kind_next;
      entry_tag      <= entry_tag_next;
      entry_hits     <= entry_hits_next;
      entry_complete <= entry_complete_next;
      entry_linked   <= entry_linked_next;
      entry_class    <= entry_class_next;
      first          <= first_next;
      head_pop       <= head_pop_next;
    end
  end

  // Sample the decoders' status one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_seen <= '0;
      head_pop_seen   <= '0;
      frame_open_seen <= '0;
      pending_seen    <= '0;
    end else begin
      head_valid_seen <= head_valid;
      head_pop_seen   <= head_pop;
      frame_open_seen <= frame_open;
      pending_seen    <= pending_event;
    end
  end

  // Take a decoder's flag of a frame that waits ahead of the window only
  // while its tag is still ahead. The flag was judged against the tag and
  // window of the cycle before, and the steps since then must stay below
  // that window, so that the builder never passes the waiting tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_ready   <= '0;
      stepped       <= 1'b0;
      tag_written   <= 1'b0;
      window_before <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ahead_ready[s] <= ahead_wait[s] && !tag_write && !tag_written
                       && 5'(advance) + 5'(stepped) < window_before;
      end
      stepped       <= advance;
      tag_written   <= tag_write;
      window_before <= window;
    end
  end

  // Count the cycles that a stream keeps the others waiting. The count
  // stops at the timeout and restarts as soon as the stream is not waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_timer <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (!waiting[s]) begin
          missing_timer[s] <= '0;
        end else if (!waited_out[s] && missing_timer[s] != 16'hffff) begin
          missing_timer[s] <= missing_timer[s] + 16'd1;
        end
      end
    end
  end

  // Per-stream counts, views and missing marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      view          <= 4'hf;
      missing       <= '0;
      delivered     <= '0;
      missing_count <= '0;
      passed_count  <= '0;
      credit_return <= '0;
      reading       <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        reading[s]       <= remaining[s] > 16'(occupancy[s]);

        remaining[s]     <= remaining_next[s];
        credit_return[s] <= dropped[s] + (output_load ? taken_count[s] : 4'd0);
        if (is_marker[s] && first_kind[s] == KIND_ENABLE) begin
          view[s] <= 1'b1;
        end
        if (is_marker[s] && first_kind[s] == KIND_DISABLE) begin
          view[s] <= 1'b0;
        end
        if (advance || tag_write) begin
          missing[s] <= 1'b0;
        end else if (missing_now[s]) begin
          missing[s] <= 1'b1;
        end
        if (advance || tag_write) begin
          delivered[s] <= 1'b0;
        end else if (can_send[s] && event_done[s]) begin
          delivered[s] <= 1'b1;
        end
        if (missing_now[s] && missing_count[s] != 10'h3ff) begin
          missing_count[s] <= missing_count[s] + 10'd1;
        end
        if (is_passed[s] && event_done[s] && passed_count[s] != 10'h3ff) begin
          passed_count[s] <= passed_count[s] + 10'd1;
        end
      end
    end
  end

  // Current tag and its progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag    <= '0;
      has_event      <= 1'b0;
      tag_started    <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      if (tag_write) begin
        current_tag <= tag_value;
      end else if (advance) begin
        current_tag <= current_tag + 8'd1;
      end
      has_event      <= !(advance || tag_write) && has_event_now;
      tag_started    <= !(advance || tag_write) && (tag_started || beat_go);
      status_pending <= (status_pending && !status_go)
                     || (status_request && !status_go && !status_held);
    end
  end

  // Register the lane choices for the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_status <= 1'b0;
      beat_last   <= 1'b0;
    end else begin
      beat_valid  <= beat_go || status_go;
      beat_status <= status_go;
      beat_last   <= advance || status_go;
    end
  end

  // Keep the lane choices without a reset, since they only shape a beat's data
  always_ff @(posedge clk) begin
    beat_tag    <= current_tag;
    beat_lanes  <= 8'((9'd1 << lanes_used) - 9'd1);
    lane_select <= lane_select_next;
    for (int s = 0; s < 4; s++) begin
      if (head_pointer[s] < POINTER_BITS'(lane_base[s])) begin
        view_pointer[s] <= head_pointer[s] + POINTER_BITS'(STAGE_DEPTH) - POINTER_BITS'(lane_base[s]);
      end else begin
        view_pointer[s] <= head_pointer[s] - POINTER_BITS'(lane_base[s]);
      end
    end
  end

  // A beat waits in the output queue as its lane choices, and its hits stay
  // in staging until it is loaded. Their credit returns only then, so that
  // no read overwrites them. Dropped hits return theirs at once, which keeps
  // the returns in staging order only while no beat waits.
  localparam int CHOICE_BITS  = 32 + 4 * POINTER_BITS;
  localparam int CONTROL_BITS = 18 + CHOICE_BITS;

  logic [CONTROL_BITS-1:0] beat_control;
  logic [CONTROL_BITS-1:0] load_control;
  logic [7:0][3:0]         load_select;
  logic [7:0]              load_tag;
  logic                    load_status;
  logic [3:0][3:0]         taken_count;
  logic [7:0][31:0]        lane_words;
  logic [7:0][31:0]        status_words;
  logic [255:0]            load_data;

  assign beat_control = {beat_lanes, beat_tag, beat_last, beat_status, view_pointer, lane_select};
  assign load_select  = load_control[31:0];
  assign load_pointer = load_control[CHOICE_BITS-1:32];
  assign load_status  = load_control[CHOICE_BITS];
  assign load_tag     = load_control[CHOICE_BITS+9:CHOICE_BITS+2];
  assign drop_allowed = !beat_valid && !output_queued;

  // Hold a status beat from its start until it is loaded for the hit bus,
  // so that the requests in between are merged into it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held <= 1'b0;
    end else if (status_go) begin
      status_held <= 1'b1;
    end else if (output_load && load_status) begin
      status_held <= 1'b0;
    end
  end

  // Count each stream's hits in the loaded beat
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      taken_count[s] = '0;
      for (int i = 0; i < 8; i++) begin
        taken_count[s] = taken_count[s] + 4'(load_select[i][s]);
      end
    end
  end

  // Pack the lanes from the staged hits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_words[i] = '0;
      for (int s = 0; s < 4; s++) begin
        if (load_select[i][s]) begin
          lane_words[i] = lane_words[i] | view_words[s][i];
        end
      end
    end
  end

  // Assemble the status beat
  always_comb begin
    status_words    = '0;
    status_words[0] = {load_tag, enable, view, window, 11'd0};
    for (int s = 0; s < 4; s++) begin
      logic [10:0] discards;
      discards = 11'(discard_count[s]) + 11'(passed_count[s]);
      if (discards > 11'd1023) begin
        discards = 11'd1023;
      end
      status_words[1 + s] = {2'd0, discards[9:0], error_count[s], missing_count[s]};
    end
    status_words[5] = {20'd0, timeout};
  end

  // A status beat takes no lanes, so its words are simply merged in
  assign load_data = lane_words | (load_status ? status_words : '0);

  hit_output #(
    .CONTROL_BITS (CONTROL_BITS)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_control (beat_control),
    .load_control (load_control),
    .load_data    (load_data),
    .load         (output_load),
    .occupancy    (output_occupancy),
    .queued       (output_queued),
    .hit_data     (hit_data),
    .hit_lanes    (hit_lanes),
    .hit_tag      (hit_tag),
    .hit_last     (hit_last),
    .hit_status   (hit_status),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready)
  );

`ifndef SYNTHESIS
  // Check that an open head event grows by at most two hits a cycle, and
  // that a status beat takes no lanes
  for (genvar s = 0; s < 4; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      entry_count[s] != 2'd0 && first_linked[s] && !head_pop[s]
      |-> head_hits[s] - first_hits[s] <= 16'd2);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(load_status && load_select != '0));

  // Check that a tag ends only with every sending stream's rest in staging,
  // which the full share at the tag's end relies on
  assert property (@(posedge clk) disable iff (!rst_n) advance |-> (can_send & ~all_here) == 4'd0);
`endif

endmodule
