// Boundary decoder

module boundary_decoder #(
  parameter int SLICE_BITS = 32,
  localparam int WINDOW_BITS = SLICE_BITS + 117,
  localparam int REGIONS = SLICE_BITS + 6,
  localparam int UNION_BITS = WINDOW_BITS + SLICE_BITS
) (
  input  logic                     clk,
  input  logic                     stream_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,
  input  logic                     force_close,

  input  logic                     record_valid,
  output logic                     record_ready,
  input  logic [3:0]               record_sequence,
  input  logic [7:0]               record_bits,
  input  logic                     record_full,
  input  logic [5:0]               record_boundary,
  input  logic                     record_frame,
  input  logic                     record_early_frame,
  input  logic                     record_late_frame,
  input  logic [7:0]               record_tag,
  input  logic [REGIONS-1:0][7:0]  record_end,
  input  logic [REGIONS-1:0]       record_ok,
  input  logic [SLICE_BITS-1:0]    record_zero,
  input  logic [SLICE_BITS-1:0]    record_column_ok,
  input  logic [SLICE_BITS-1:0]    record_column_cut,
  input  logic [0:WINDOW_BITS-1]   record_window,

  input  logic [7:0]               current_tag,
  input  logic [4:0]               window,
  input  logic                     table_room,
  input  logic [3:0]               table_tail,
  input  logic                     flow_ok,
  input  logic [2:0]               region_credit,

  output logic                     event_enter,
  output logic [7:0]               event_tag,
  output logic                     discard_pulse,
  output logic                     error_pulse,

  output logic [1:0]               item_valid,
  output logic [1:0]               item_region,
  output logic [1:0]               item_close,
  output logic [1:0]               item_error,
  output logic [1:0]               item_fresh,
  output logic [1:0]               item_column,
  output logic [1:0][7:0]          item_start,
  output logic [1:0][7:0]          item_finish,
  output logic [1:0][3:0]          item_event,
  output logic [0:UNION_BITS-1]    item_window,

  output logic                     frame_active,
  output logic                     starved,
  output logic                     tag_waiting,
  output logic                     ahead_wait,
  output logic [8:0]               loop_position,
  output logic [8:0]               loop_base,
  output logic [3:0]               loop_sequence
);

  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] COLUMN  = 2'd1;
  localparam logic [1:0] REGION  = 2'd2;
  localparam int S = SLICE_BITS;

  // Slice queue, two slots on their own clock gates
  logic [3:0]               slot_sequence [2];
  logic [7:0]               slot_bits [2];
  logic                     slot_full [2];
  logic [5:0]               slot_boundary [2];
  logic                     slot_frame [2];
  logic [7:0]               slot_tag [2];
  logic [REGIONS-1:0][7:0]  slot_end [2];
  logic [REGIONS-1:0]       slot_last [2];
  logic [REGIONS-1:0]       slot_ok [2];
  logic                     slot_early_frame [2];
  logic                     slot_late_frame [2];
  logic [S-1:0]             slot_zero [2];
  logic [S-1:0]             slot_column_ok [2];
  logic [S-1:0]             slot_column_cut [2];
  logic [0:WINDOW_BITS-1]   slot_window [2];
  logic [1:0]               slot_clk;
  logic                     read_slot;
  logic                     write_slot;
  logic                     store_slot;
  logic [1:0]               count;
  logic                     push;
  logic                     renew;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (store_slot == slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [3:0] kept_sequence;
    logic [7:0] kept_bits;
    logic kept_full;
    logic [5:0] kept_boundary;
    logic kept_frame;
    logic [7:0] kept_tag;
    logic [REGIONS-1:0][7:0] kept_end;
    logic [REGIONS-1:0] kept_ok;
    logic kept_early_frame;
    logic kept_late_frame;
    logic [S-1:0] kept_zero;
    logic [S-1:0] kept_column_ok;
    logic [S-1:0] kept_column_cut;
    logic [0:WINDOW_BITS-1] kept_window;

    always_ff @(posedge slot_clk[slot]) begin
      kept_sequence <= record_sequence;
      kept_bits <= record_bits;
      kept_full <= record_full;
      kept_boundary <= record_boundary;
      kept_frame <= record_frame;
      kept_tag <= record_tag;
      kept_end <= record_end;
      kept_ok <= record_ok;
      kept_early_frame <= record_early_frame;
      kept_late_frame <= record_late_frame;
      kept_zero <= record_zero;
      kept_column_ok <= record_column_ok;
      kept_column_cut <= record_column_cut;
      kept_window <= record_window;
    end

    assign slot_sequence[slot] = kept_sequence;
    assign slot_bits[slot] = kept_bits;
    assign slot_full[slot] = kept_full;
    assign slot_boundary[slot] = kept_boundary;
    assign slot_frame[slot] = kept_frame;
    assign slot_tag[slot] = kept_tag;
    assign slot_end[slot] = kept_end;
    // A region's last flag is the first bit at its start
    for (genvar j = 0; j < REGIONS; j++) begin : g_last
      assign slot_last[slot][j] = kept_window[j];
    end
    assign slot_ok[slot] = kept_ok;
    assign slot_early_frame[slot] = kept_early_frame;
    assign slot_late_frame[slot] = kept_late_frame;
    assign slot_zero[slot] = kept_zero;
    assign slot_column_ok[slot] = kept_column_ok;
    assign slot_column_cut[slot] = kept_column_cut;
    assign slot_window[slot] = kept_window;
  end

  // Loop state
  logic [7:0]   offset;
  logic [S-1:0] offset_hot;
  logic [1:0]   parse_state;
  logic         discarding;
  logic         fresh;
  logic         close_pending;
  logic [3:0]   event_index;
  logic [3:0]   expected;
  logic [8:0]   base;

  // Head and next slice
  logic         head_slot;
  logic         next_slot;
  logic         head_valid;
  logic         head_stale;
  logic         next_valid;
  logic         next_stale;
  logic [7:0]   head_bits;
  logic         head_full;
  logic [5:0]   head_boundary;
  logic [5:0]   next_boundary;
  logic         head_frame;
  logic         next_frame;
  logic [S-1:0] head_zero;
  logic [S-1:0] next_zero;
  logic [S-1:0] head_column_ok;
  logic [S-1:0] next_column_ok;
  logic [S-1:0] head_column_cut;
  logic [S-1:0] next_column_cut;

  assign head_slot = read_slot;
  assign next_slot = ~read_slot;
  assign head_valid = (count != 0) && (slot_sequence[head_slot] == expected);
  assign head_stale = (count != 0) && (slot_sequence[head_slot] != expected);
  assign next_valid = (count == 2) && (slot_sequence[next_slot] == 4'(expected + 4'd1));
  assign next_stale = (count == 2) && (4'(expected - slot_sequence[next_slot]) - 4'd1 < 4'd8);
  assign head_bits = slot_bits[head_slot];
  assign head_full = slot_full[head_slot];
  assign head_boundary = slot_boundary[head_slot];
  assign next_boundary = slot_boundary[next_slot];
  assign head_frame = slot_frame[head_slot];
  assign next_frame = slot_frame[next_slot] & next_valid;
  assign head_zero = slot_zero[head_slot];
  assign next_zero = slot_zero[next_slot];
  assign head_column_ok = slot_column_ok[head_slot];
  assign next_column_ok = slot_column_ok[next_slot];
  assign head_column_cut = slot_column_cut[head_slot];
  assign next_column_cut = slot_column_cut[next_slot];

  // Compare tags with a local copy of the builder's tag, so that the window
  // check starts at a register.
  logic [7:0] tag_now;
  logic [4:0] window_now;

  always_ff @(posedge clk) begin
    tag_now    <= current_tag;
    window_now <= window;
  end

  logic [1:0] tag_enter;
  logic [1:0] tag_passed;
  logic [1:0] slot_tag_enter;
  logic [1:0] slot_tag_passed;

  // Register each slot's outcome, from the tag that is pushed into it or the
  // one that it holds, so that the subtraction stays out of the loop.
  logic [7:0] pushed_distance;

  assign pushed_distance = 8'(record_tag - tag_now);

  for (genvar slot = 0; slot < 2; slot++) begin : g_tag
    logic [7:0] held_distance;
    logic       enter;
    logic       passed;

    assign held_distance = 8'(slot_tag[slot] - tag_now);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enter  <= 1'b0;
        passed <= 1'b0;
      end else if (push && store_slot == slot) begin
        enter  <= (pushed_distance < 8'(window_now));
        passed <= pushed_distance[7];
      end else begin
        enter  <= (held_distance < 8'(window_now));
        passed <= held_distance[7];
      end
    end

    assign slot_tag_enter[slot] = enter;
    assign slot_tag_passed[slot] = passed;
  end

  assign tag_enter = {slot_tag_enter[next_slot], slot_tag_enter[head_slot]};
  assign tag_passed = {slot_tag_passed[next_slot], slot_tag_passed[head_slot]};

  // Frame boundary and first-word-end masks over the head and next slice
  logic [2*S-1:0] frame_mask;
  logic [2*S-1:0] early_end;
  logic [2*S-1:0] zero_mask;
  logic [2*S-1:0] column_ok_mask;
  logic [2*S-1:0] column_cut_mask;

  always_comb begin
    for (int o = 0; o < S; o++) begin
      frame_mask[o]     = head_frame && (head_boundary == 6'(o));
      frame_mask[S + o] = next_frame && (next_boundary == 6'(o));
      early_end[o]      = (7'(o + 6) <= 7'(head_boundary));
      early_end[S + o]  = (7'(o + 6) <= 7'(next_boundary));
    end
  end

  assign zero_mask = {next_zero, head_zero};
  assign column_ok_mask = {next_column_ok & {S{next_valid}}, head_column_ok};
  assign column_cut_mask = {next_column_cut, head_column_cut};

  // Region look-up, one AND-OR tree per slot
  function automatic logic [9:0] choose(
    input logic [REGIONS-1:0]      pick,
    input logic [REGIONS-1:0][7:0] ends,
    input logic [REGIONS-1:0]      last,
    input logic [REGIONS-1:0]      ok
  );
    choose = '0;
    for (int j = 0; j < REGIONS; j++) begin
      if (pick[j]) begin
        choose = choose | {ends[j], last[j], ok[j]};
      end
    end
  endfunction

  // A region that is not complete while a frame boundary after its start is
  // present crosses that boundary, and is cut
  logic [REGIONS-1:0] head_frame_after;

  always_comb begin
    for (int j = 0; j < REGIONS; j++) begin
      head_frame_after[j] = slot_late_frame[head_slot]
                            || (slot_early_frame[head_slot] && 8'(j) < 8'(head_boundary));
    end
  end

  // First select, from the offset register
  logic [REGIONS-1:0] first_pick;
  logic [9:0]         first_found [2];
  logic [7:0]         first_region_end;
  logic               first_region_last;
  logic               first_region_ok;
  logic               first_region_cut;
  logic               first_at_frame;
  logic               first_zero;
  logic               first_column_ok;
  logic               first_column_cut;
  logic               first_early;

  always_comb begin
    first_pick = '0;
    if (parse_state == REGION) begin
      first_pick[S-1:0] = offset_hot;
    end
    if (parse_state == COLUMN) begin
      first_pick[S+5:6] = offset_hot & ~head_zero;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_first
    assign first_found[slot] = choose(first_pick & {REGIONS{head_slot == slot}},
                                      slot_end[slot], slot_last[slot], slot_ok[slot]);
  end

  assign {first_region_end, first_region_last, first_region_ok} = first_found[0] | first_found[1];
  assign first_region_cut = !first_region_ok && |(first_pick & head_frame_after);
  assign first_at_frame = |(offset_hot & frame_mask[S-1:0]);
  assign first_zero = |(offset_hot & head_zero);
  assign first_column_ok = |(offset_hot & head_column_ok);
  assign first_column_cut = |(offset_hot & head_column_cut);
  assign first_early = |(offset_hot & early_end[S-1:0]);

  // First step outcome
  typedef enum logic [2:0] {
    STEP_NONE,
    STEP_REGION,
    STEP_END,
    STEP_CUT,
    STEP_TAG,
    STEP_SKIP
  } step_t;

  step_t      first_step;
  logic       first_wait;
  logic       first_stall;
  logic [7:0] first_end;
  logic [1:0] first_state;
  logic [7:0] first_start;
  logic       first_column;
  logic       first_enter;
  logic       first_passed;
  logic [7:0] first_tag;

  always_comb begin
    first_step    = STEP_NONE;
    first_wait    = 1'b0;
    first_stall   = 1'b0;
    first_end     = offset;
    first_state = parse_state;
    first_start   = offset;
    first_column  = 1'b0;
    first_enter   = 1'b0;
    first_passed  = 1'b0;
    first_tag     = slot_tag[head_slot];
    if (parse_state != OUTSIDE && first_at_frame) begin
      first_step    = STEP_CUT;
      first_state = OUTSIDE;
    end else if (parse_state == OUTSIDE) begin
      if (head_frame && 8'(head_boundary) >= offset) begin
        first_enter  = tag_enter[0];
        first_passed = tag_passed[0];
        first_stall  = !first_passed && !(first_enter && table_room);
        first_step    = STEP_TAG;
        first_end     = 8'(head_boundary) + 8'd8;
        first_state = COLUMN;
      end else if (next_frame) begin
        first_tag    = slot_tag[next_slot];
        first_enter  = tag_enter[1];
        first_passed = tag_passed[1];
        first_stall  = !first_passed && !(first_enter && table_room);
        first_step    = STEP_TAG;
        first_end     = 8'(S) + 8'(next_boundary) + 8'd8;
        first_state = COLUMN;
      end else if (head_full) begin
        first_step = STEP_SKIP;
        first_end  = 8'(S);
      end else if (head_bits > offset) begin
        first_step = STEP_SKIP;
        first_end  = head_bits;
      end else begin
        first_wait = 1'b1;
      end
    end else if (parse_state == COLUMN && first_column_cut) begin
      first_step    = STEP_CUT;
      first_state = OUTSIDE;
    end else if (parse_state == COLUMN && first_zero) begin
      if (first_column_ok) begin
        first_step    = STEP_END;
        first_end     = first_early ? 8'(head_boundary) : 8'(head_boundary) + 8'd64;
        first_state = OUTSIDE;
      end else begin
        first_wait = 1'b1;
      end
    end else if (first_region_ok) begin
      first_step    = STEP_REGION;
      first_end     = first_region_end;
      first_state = first_region_last ? COLUMN : REGION;
      first_start   = (parse_state == COLUMN) ? offset + 8'd6 : offset;
      first_column  = (parse_state == COLUMN);
    end else if (first_region_cut) begin
      first_step    = STEP_CUT;
      first_state = OUTSIDE;
    end else begin
      first_wait = 1'b1;
    end
  end

  // Second select, chained on the first step's end
  logic [2*S-1:0]     second_hot;
  logic               second_in_head;
  logic               second_possible;
  logic [REGIONS-1:0] second_pick_head;
  logic [REGIONS-1:0] second_pick_next;
  logic [9:0]         second_found [2];
  logic [9:0]         second_head_found;
  logic [9:0]         second_next_found;
  logic               second_head_hit;
  logic [7:0]         second_region_end;
  logic               second_region_last;
  logic               second_region_ok;
  logic               second_at_frame;
  logic               second_zero;
  logic               second_column_ok;
  logic               second_column_cut;
  logic               second_early;

  assign second_in_head = (first_end < 8'(S));
  assign second_possible = (first_end < 8'(2 * S)) && (second_in_head || next_valid);
  assign second_hot = second_possible ? ((2 * S)'(1) << first_end) : '0;

  always_comb begin
    second_pick_head = '0;
    second_pick_next = '0;
    if (first_state == REGION) begin
      second_pick_head[S-1:0] = second_hot[S-1:0];
      second_pick_next[S-1:0] = second_hot[2*S-1:S];
    end
    if (first_state == COLUMN) begin
      second_pick_head[S+5:6] = second_hot[S-1:0] & ~head_zero;
      second_pick_next[S+5:6] = second_hot[2*S-1:S] & ~next_zero;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_second
    assign second_found[slot] = choose((head_slot == slot) ? second_pick_head : second_pick_next,
                                       slot_end[slot], slot_last[slot], slot_ok[slot]);
  end

  assign second_head_found = second_found[head_slot];
  assign second_next_found = second_found[next_slot];
  assign second_head_hit = |second_pick_head;
  assign second_region_end = second_head_hit ? second_head_found[9:2]
                                             : 8'(second_next_found[9:2] + 8'(S));
  assign second_region_last = second_head_hit ? second_head_found[1] : second_next_found[1];
  assign second_region_ok = second_head_hit ? second_head_found[0] : second_next_found[0];
  assign second_at_frame = |(second_hot & frame_mask);
  assign second_zero = |(second_hot & zero_mask);
  assign second_column_ok = |(second_hot & column_ok_mask);
  assign second_column_cut = |(second_hot & column_cut_mask);
  assign second_early = |(second_hot & early_end);

  // Second step outcome
  step_t      second_step;
  logic [7:0] second_end;
  logic [1:0] second_state;
  logic [7:0] second_start;
  logic       second_column;
  logic       second_enter;
  logic       second_passed;
  logic [7:0] second_tag;
  logic       first_chains;

  assign first_chains = (first_step == STEP_REGION) || (first_step == STEP_END)
                        || (first_step == STEP_TAG) || (first_step == STEP_SKIP);

  always_comb begin
    second_step    = STEP_NONE;
    second_end     = first_end;
    second_state = first_state;
    second_start   = first_end;
    second_column  = 1'b0;
    second_enter   = second_in_head ? tag_enter[0] : tag_enter[1];
    second_passed  = second_in_head ? tag_passed[0] : tag_passed[1];
    second_tag     = second_in_head ? slot_tag[head_slot] : slot_tag[next_slot];
    if (!first_chains || !second_possible || first_wait || first_stall) begin
      second_step = STEP_NONE;
    end else if (first_state == OUTSIDE) begin
      if (second_at_frame && (second_passed || (second_enter && table_room))) begin
        second_step    = STEP_TAG;
        second_end     = first_end + 8'd8;
        second_state = COLUMN;
      end
    end else if (second_at_frame) begin
      second_step = STEP_NONE;
    end else if (first_state == COLUMN && second_column_cut) begin
      second_step = STEP_NONE;
    end else if (first_state == COLUMN && second_zero) begin
      if (second_column_ok) begin
        second_step    = STEP_END;
        second_state = OUTSIDE;
        if (second_in_head) begin
          second_end = second_early ? 8'(head_boundary) : 8'(head_boundary) + 8'd64;
        end else begin
          second_end = 8'(S) + (second_early ? 8'(next_boundary) : 8'(next_boundary) + 8'd64);
        end
      end
    end else if (second_region_ok) begin
      second_step    = STEP_REGION;
      second_end     = second_region_end;
      second_state = second_region_last ? COLUMN : REGION;
      second_start   = (first_state == COLUMN) ? first_end + 8'd6 : first_end;
      second_column  = (first_state == COLUMN);
    end
  end

  // Items of the two steps
  logic       first_discard;
  logic       first_fresh;
  logic [3:0] first_event;
  logic       first_item;
  logic       first_item_region;
  logic       first_item_error;
  logic       second_item;
  logic       merge;
  logic [1:0] items_first;
  logic [1:0] items_both;
  logic       second_allowed;
  logic       second_taken;

  assign first_discard = (first_step == STEP_TAG) ? first_passed : discarding;
  assign first_fresh = (first_step == STEP_TAG) || (fresh && first_step != STEP_REGION);
  assign first_event = (first_step == STEP_TAG && first_enter) ? table_tail : event_index;
  assign first_item = !discarding && ((first_step == STEP_REGION) || (first_step == STEP_END)
                      || (first_step == STEP_CUT && parse_state != OUTSIDE));
  assign first_item_region = (first_step == STEP_REGION);
  assign first_item_error = (first_step == STEP_CUT);
  assign second_item = !first_discard && ((second_step == STEP_REGION) || (second_step == STEP_END));
  assign merge = first_item && first_item_region && second_step == STEP_END;
  assign items_first = 2'(first_item);
  assign items_both = 2'(first_item) + 2'(second_item && !merge);
  assign second_allowed = (3'(items_both) <= region_credit);
  assign second_taken = (second_step != STEP_NONE) && second_allowed;

  // Cycle decision
  logic       run_steps;
  logic       retire_only;
  logic       first_taken;
  logic       head_wait;
  logic [1:0] pops;
  logic [7:0] final_end;
  logic [1:0] final_state;
  logic       emit_close;

  logic       hold;

  assign hold = flush || (force_close && parse_state != OUTSIDE);
  assign emit_close = close_pending && (region_credit != 0) && !flush;
  assign retire_only = !hold && !close_pending && (offset >= 8'(S));
  assign run_steps = !hold && !close_pending && head_valid && (offset < 8'(S)) && flow_ok;
  assign first_taken = run_steps && (first_step != STEP_NONE) && !first_stall
                       && (3'(items_first) <= region_credit);
  assign head_wait = run_steps && first_wait;
  assign final_end = (first_taken && second_taken) ? second_end : first_end;
  assign final_state = (first_taken && second_taken) ? second_state : first_state;

  // Slices that the offset moves past, with or without their records; a
  // record that arrives for a passed slice is stale and is dropped.
  logic [1:0] passed;

  always_comb begin
    passed = 2'd0;
    if (retire_only) begin
      passed = (offset >= 8'(2 * S)) ? 2'd2 : 2'd1;
    end else if (first_taken) begin
      passed = (final_end >= 8'(2 * S)) ? 2'd2 : (final_end >= 8'(S)) ? 2'd1 : 2'd0;
    end
    pops = 2'd0;
    if (head_stale) begin
      pops = next_stale ? 2'd2 : 2'd1;
    end else if (passed == 2'd2) begin
      pops = next_valid ? 2'd2 : head_valid ? 2'd1 : 2'd0;
    end else if (passed == 2'd1) begin
      pops = head_valid ? 2'd1 : 2'd0;
    end
  end

  // Store a newer copy of a queued slice over the older one, so that the
  // queue never holds two copies and the loop never waits on the older one
  // while the newer one is queued behind it. A copy that lands in a slot
  // popped in the same cycle is stale and is lost with that slot. A copy of
  // a slice that the loop has passed is taken and not stored, so that it
  // never blocks the queue behind the head.
  logic head_match;
  logic next_match;
  logic record_stale;
  logic queue_room;

  assign head_match = (count != 0) && (slot_sequence[head_slot] == record_sequence);
  assign next_match = (count == 2) && (slot_sequence[next_slot] == record_sequence);
  assign renew = head_match || next_match;
  assign record_stale = (4'(expected - record_sequence) - 4'd1 < 4'd8);
  assign store_slot = head_match ? head_slot : next_match ? next_slot : write_slot;
  assign queue_room = renew || record_stale || (2'(count - pops) < 2'd2);
  assign record_ready = queue_room && !flush;
  assign push = record_valid && record_ready && !record_stale;

  always_ff @(posedge stream_clk) begin
    if (!rst_n || flush) begin
      count      <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ (push && !renew);
      read_slot  <= read_slot ^ pops[0];
      count      <= 2'(count - pops + 2'(push && !renew));
    end
  end

  // Offset, parse state and flags
  logic [7:0] new_offset;

  assign new_offset = (passed == 2'd2) ? 8'(final_end - 8'(2 * S))
                    : (passed == 2'd1) ? 8'(final_end - 8'(S))
                    : final_end;

  always_ff @(posedge stream_clk) begin
    if (!rst_n || flush) begin
      offset        <= '0;
      offset_hot    <= S'(1);
      parse_state   <= OUTSIDE;
      discarding    <= 1'b0;
      fresh         <= 1'b0;
      close_pending <= rst_n && ((parse_state != OUTSIDE && !discarding) || close_pending);
      expected      <= '0;
      base          <= '0;
      starved       <= 1'b0;
    end else if (force_close && parse_state != OUTSIDE) begin
      parse_state   <= OUTSIDE;
      close_pending <= !discarding;
    end else begin
      if (emit_close) begin
        close_pending <= 1'b0;
      end
      if (retire_only) begin
        offset     <= 8'(offset - 8'(passed) * 8'(S));
        offset_hot <= S'((2 * S)'(1) << 8'(offset - 8'(passed) * 8'(S)));
      end else if (first_taken) begin
        offset        <= new_offset;
        offset_hot    <= S'((2 * S)'(1) << new_offset);
        parse_state   <= final_state;
        discarding    <= (second_taken && second_step == STEP_TAG) ? second_passed : first_discard;
        fresh         <= (second_taken && second_step == STEP_TAG) ? 1'b1
                         : (second_taken && second_step == STEP_REGION) ? 1'b0 : first_fresh;
      end
      if (retire_only || first_taken) begin
        expected <= 4'(expected + 4'(passed));
        base     <= 9'(base + 9'(passed) * 9'(S));
      end
      starved <= (!head_valid && !retire_only) || head_wait;
    end
  end

  // Keep the index through a flush, because the pending close still refers to it.
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      event_index <= '0;
    end else if (first_taken && first_step == STEP_TAG && first_enter) begin
      event_index <= table_tail;
    end else if (first_taken && second_taken && second_step == STEP_TAG && second_enter) begin
      event_index <= table_tail;
    end
  end

  // Table and counter requests
  always_comb begin
    event_enter   = 1'b0;
    event_tag     = first_tag;
    discard_pulse = 1'b0;
    if (first_taken && first_step == STEP_TAG) begin
      event_enter   = first_enter && !first_passed;
      discard_pulse = first_passed;
    end else if (first_taken && second_taken && second_step == STEP_TAG) begin
      event_enter   = second_enter && !second_passed;
      event_tag     = second_tag;
      discard_pulse = second_passed;
    end
  end

  assign error_pulse = emit_close || (first_taken && first_item && first_item_error);

  // Commit register
  logic [1:0]      commit_valid;
  logic [1:0]      commit_region;
  logic [1:0]      commit_close;
  logic [1:0]      commit_error;
  logic [1:0]      commit_fresh;
  logic [1:0]      commit_column;
  logic [1:0][7:0] commit_start;
  logic [1:0][7:0] commit_finish;
  logic [1:0][3:0] commit_event;

  always_comb begin
    commit_valid  = '0;
    commit_region = '0;
    commit_close  = '0;
    commit_error  = '0;
    commit_fresh  = '0;
    commit_column = '0;
    commit_start  = '0;
    commit_finish = '0;
    commit_event  = '0;
    if (emit_close) begin
      commit_valid[0] = 1'b1;
      commit_close[0] = 1'b1;
      commit_error[0] = 1'b1;
      commit_event[0] = event_index;
    end else if (first_taken) begin
      if (first_item) begin
        commit_valid[0]  = 1'b1;
        commit_region[0] = first_item_region;
        commit_close[0]  = !first_item_region || (second_taken && merge);
        commit_error[0]  = first_item_error;
        commit_fresh[0]  = fresh;
        commit_column[0] = first_column;
        commit_start[0]  = first_start;
        commit_finish[0] = first_end;
        commit_event[0]  = event_index;
      end
      // The second step's item always takes the second place, so that the
      // extractor's first cut only reaches into the head slice
      if (second_taken && second_item && !merge) begin
        commit_valid[1]  = 1'b1;
        commit_region[1] = (second_step == STEP_REGION);
        commit_close[1]  = (second_step == STEP_END);
        commit_fresh[1]  = first_fresh;
        commit_column[1] = second_column;
        commit_start[1]  = second_start;
        commit_finish[1] = second_end;
        commit_event[1]  = first_event;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= commit_valid;
    end
  end

  // Take the bits past the head slice from the next slice's window when it
  // reaches as far as the head's, because it can hold words that the head's
  // window still lacked. A renewed head can reach further than a next slice
  // that went out ahead of it, and then keeps its own bits.
  logic next_reaches;

  assign next_reaches = next_valid && (9'(S) + 9'(slot_bits[next_slot]) >= 9'(head_bits));

  always_ff @(posedge stream_clk) begin
    if (|commit_valid) begin
      item_region <= commit_region;
      item_close  <= commit_close;
      item_error  <= commit_error;
      item_fresh  <= commit_fresh;
      item_column <= commit_column;
      item_start  <= commit_start;
      item_finish <= commit_finish;
      item_event  <= commit_event;
      item_window <= next_reaches ? {slot_window[head_slot][0:S-1], slot_window[next_slot]}
                                : {slot_window[head_slot], slot_window[next_slot][WINDOW_BITS-S:WINDOW_BITS-1]};
    end
  end

  // Status
  logic [7:0] waiting_tag;

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      tag_waiting <= 1'b0;
    end else begin
      tag_waiting <= run_steps && first_step == STEP_TAG && first_stall;
    end
  end

  always_ff @(posedge stream_clk) begin
    waiting_tag <= first_tag;
  end

  // Judge a waiting tag against the builder's tag itself, not the loop's
  // copy, so that the flag falls one cycle after the tag comes inside the
  // window and the builder never steps past it
  logic [7:0] waiting_distance;

  assign waiting_distance = 8'(waiting_tag - current_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_wait <= 1'b0;
    end else begin
      ahead_wait <= tag_waiting && !waiting_distance[7] && waiting_distance >= 8'(window);
    end
  end

  assign frame_active = (parse_state != OUTSIDE) || close_pending;
  assign loop_position = 9'(base + 9'(offset));
  assign loop_base = base;
  assign loop_sequence = expected;

endmodule
