// Stream decoder

module stream_decoder #(
  parameter int SLICE_BITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_n,
  input  logic        scan_en,

  input  logic [63:0] stream_data,
  input  logic        stream_frame,
  input  logic        stream_valid,
  output logic        stream_ready,

  input  logic        enable,
  input  logic [9:0]  chip_id,
  input  logic [11:0] timeout,

  input  logic [7:0]  current_tag,
  input  logic [4:0]  window,

  output logic [1:0]  hit_write,
  output logic [31:0] hit_word0,
  output logic [31:0] hit_word1,
  input  logic [10:0] buffer_free,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [7:0]  head_tag,
  output logic        head_complete,
  output logic        head_error,
  output logic [15:0] head_hits,
  input  logic        head_pop,
  output logic        pending_event,
  output logic        frame_open,
  output logic        idle_timeout,
  output logic        ahead_wait,
  output logic [9:0]  discard_count,
  output logic [9:0]  error_count
);

  localparam int WINDOW_BITS = SLICE_BITS + 117;
  localparam int REGIONS = SLICE_BITS + 6;
  localparam int UNION_BITS = WINDOW_BITS + SLICE_BITS;
  localparam logic [1:0] KIND_ENABLE = 2'd1;
  localparam logic [1:0] KIND_DISABLE = 2'd2;

  // Keep this many hits of buffer space in reserve, for two regions in this
  // cycle, two in the commit register, two in the extracted count and two
  // cycles of buffer writes.
  localparam int HIT_RESERVE = 100;

  logic stream_clk;
  logic stream_enable;
  logic active;
  logic activate;
  logic stop;
  logic disabling;
  logic [2:0] drain_cycles;
  logic tag_waiting;
  logic starved;
  logic [2:0] starved_cycles;
  logic flush;
  logic word_valid;
  logic word_frame;
  logic word_enabled;
  logic word_cut;
  logic word_kept;
  logic drain;

  // Enable changes
  logic disable_marker_pending;
  logic marker_insert;
  logic [1:0] marker_kind;
  logic table_room;
  logic table_free;
  logic table_event_room;
  logic [3:0] table_tail;

  // A disable stops the input at once. The words taken before it are still
  // decoded, a frame that waits for the tag window or the table included, and
  // the pipeline is flushed only once the decoder has run out of them. The
  // open event is then closed with its error flag and the disable marker
  // follows it. A disable that comes while a frame word waits to start its
  // event cuts that word, and the stop then comes as the event starts.
  assign stop = (active && !enable) || (activate && word_cut);
  assign flush = disabling && drain_cycles == 3'd7 && starved_cycles == 3'd7;
  assign marker_insert = ((flush || disable_marker_pending) && table_free) || activate;
  assign marker_kind = (flush || disable_marker_pending) ? KIND_DISABLE : KIND_ENABLE;

  // Every word follows the ENABLE value that it was taken with, also when
  // the register changed at the same edge. A frame word taken while enabled
  // starts the stream, and one that finds the table full waits for room.
  logic frame_waiting;

  assign frame_waiting = !active && !disabling && word_valid && word_frame && word_enabled;
  assign activate = frame_waiting && table_free && !disable_marker_pending;
  assign table_room = table_event_room && !marker_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active                 <= 1'b1;
      disabling              <= 1'b0;
      drain_cycles           <= '0;
      disable_marker_pending <= 1'b0;
    end else begin
      if (stop) begin
        active <= 1'b0;
      end else if (activate) begin
        active <= 1'b1;
      end
      if (stop || word_kept) begin
        drain_cycles <= '0;
      end
      if (stop) begin
        disabling <= 1'b1;
      end else if (flush) begin
        disabling <= 1'b0;
      end
      if (!stop && !word_kept && drain_cycles != 3'd7) begin
        drain_cycles <= drain_cycles + 3'd1;
      end
      disable_marker_pending <= (flush || disable_marker_pending) && !table_free;
    end
  end

  // Count the cycles in a row in which the loop waited for data
  always_ff @(posedge clk) begin
    if (!rst_n || !starved) begin
      starved_cycles <= '0;
    end else if (starved_cycles != 3'd7) begin
      starved_cycles <= starved_cycles + 3'd1;
    end
  end

  // Stream clock, held open while decoded hits drain after a disable
  assign stream_enable = !rst_n || active || activate || disabling || drain;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // Aligner
  logic                   issue_valid;
  logic                   issue_ready;
  logic [0:WINDOW_BITS-1] issue_window;
  logic [7:0]             issue_bits;
  logic [5:0]             issue_boundary;
  logic [2:0]             issue_frames;
  logic [7:0]             issue_tag;
  logic [3:0]             issue_sequence;
  logic [8:0]             fill_position;
  logic [8:0]             loop_position;
  logic [8:0]             loop_base;
  logic [3:0]             loop_sequence;

  stream_aligner #(.SLICE_BITS(SLICE_BITS)) u_aligner (
    .clk            (clk),
    .stream_clk     (stream_clk),
    .rst_n          (rst_n),
    .release_n      (release_n),
    .scan_en        (scan_en),
    .stream_data    (stream_data),
    .stream_frame   (stream_frame),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .active         (active),
    .activate       (activate),
    .stop           (stop),
    .hold_frame     ((disabling && word_frame && word_enabled) || (frame_waiting && !activate)),
    .flush          (flush),
    .enable         (enable),
    .word_valid     (word_valid),
    .word_frame     (word_frame),
    .word_enabled   (word_enabled),
    .word_cut       (word_cut),
    .word_kept      (word_kept),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_window   (issue_window),
    .issue_bits     (issue_bits),
    .issue_boundary (issue_boundary),
    .issue_frames   (issue_frames),
    .issue_tag      (issue_tag),
    .issue_sequence (issue_sequence),
    .fill_position  (fill_position),
    .loop_base      (loop_base),
    .loop_sequence  (loop_sequence)
  );

  // Speculator
  logic                    record_valid;
  logic                    record_ready;
  logic [3:0]              record_sequence;
  logic [7:0]              record_bits;
  logic                    record_full;
  logic [5:0]              record_boundary;
  logic                    record_frame;
  logic                    record_early_frame;
  logic                    record_late_frame;
  logic [7:0]              record_tag;
  logic [REGIONS-1:0][7:0] record_end;
  logic [REGIONS-1:0]      record_ok;
  logic [SLICE_BITS-1:0]   record_zero;
  logic [SLICE_BITS-1:0]   record_column_ok;
  logic [SLICE_BITS-1:0]   record_column_cut;
  logic [0:WINDOW_BITS-1]  record_window;

  length_speculator #(.SLICE_BITS(SLICE_BITS)) u_speculator (
    .clk               (clk),
    .stream_clk        (stream_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_window      (issue_window),
    .issue_bits        (issue_bits),
    .issue_boundary    (issue_boundary),
    .issue_frames      (issue_frames),
    .issue_tag         (issue_tag),
    .issue_sequence    (issue_sequence),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_sequence   (record_sequence),
    .record_bits       (record_bits),
    .record_full       (record_full),
    .record_boundary   (record_boundary),
    .record_frame      (record_frame),
    .record_early_frame (record_early_frame),
    .record_late_frame (record_late_frame),
    .record_tag        (record_tag),
    .record_end        (record_end),
    .record_ok         (record_ok),
    .record_zero       (record_zero),
    .record_column_ok  (record_column_ok),
    .record_column_cut (record_column_cut),
    .record_window     (record_window)
  );

  // Boundary loop
  logic                   force_close;
  logic                   flow_ok;
  logic [2:0]             region_credit;
  logic                   event_enter;
  logic [7:0]             event_tag;
  logic                   discard_pulse;
  logic                   error_pulse;
  logic [1:0]             item_valid;
  logic [1:0]             item_region;
  logic [1:0]             item_close;
  logic [1:0]             item_error;
  logic [1:0]             item_fresh;
  logic [1:0]             item_column;
  logic [1:0][7:0]        item_start;
  logic [1:0][7:0]        item_finish;
  logic [1:0][3:0]        item_event;
  logic [0:UNION_BITS-1]  item_window;
  logic                   frame_active;

  boundary_decoder #(.SLICE_BITS(SLICE_BITS)) u_boundary (
    .clk               (clk),
    .stream_clk        (stream_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .force_close       (force_close),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_sequence   (record_sequence),
    .record_bits       (record_bits),
    .record_full       (record_full),
    .record_boundary   (record_boundary),
    .record_frame      (record_frame),
    .record_early_frame (record_early_frame),
    .record_late_frame (record_late_frame),
    .record_tag        (record_tag),
    .record_end        (record_end),
    .record_ok         (record_ok),
    .record_zero       (record_zero),
    .record_column_ok  (record_column_ok),
    .record_column_cut (record_column_cut),
    .record_window     (record_window),
    .current_tag       (current_tag),
    .window            (window),
    .table_room        (table_room),
    .table_tail        (table_tail),
    .flow_ok           (flow_ok),
    .region_credit     (region_credit),
    .event_enter       (event_enter),
    .event_tag         (event_tag),
    .discard_pulse     (discard_pulse),
    .error_pulse       (error_pulse),
    .item_valid        (item_valid),
    .item_region       (item_region),
    .item_close        (item_close),
    .item_error        (item_error),
    .item_fresh        (item_fresh),
    .item_column       (item_column),
    .item_start        (item_start),
    .item_finish       (item_finish),
    .item_event        (item_event),
    .item_window       (item_window),
    .frame_active      (frame_active),
    .starved           (starved),
    .tag_waiting       (tag_waiting),
    .ahead_wait        (ahead_wait),
    .loop_position     (loop_position),
    .loop_base         (loop_base),
    .loop_sequence     (loop_sequence)
  );

  // Extractor
  logic [1:0]       region_valid;
  logic [1:0]       region_hit;
  logic [1:0]       region_close;
  logic [1:0]       region_error;
  logic [1:0][3:0]  region_event;
  logic [1:0][5:0]  region_column;
  logic [1:0][7:0]  region_row;
  logic [1:0][15:0] region_mask;
  logic [1:0][63:0] region_time;
  logic [1:0][4:0]  region_hits;

  region_extractor #(.SLICE_BITS(SLICE_BITS)) u_extractor (
    .clk           (stream_clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid),
    .item_region   (item_region),
    .item_close    (item_close),
    .item_error    (item_error),
    .item_fresh    (item_fresh),
    .item_column   (item_column),
    .item_start    (item_start),
    .item_finish   (item_finish),
    .item_event    (item_event),
    .item_window   (item_window),
    .region_valid  (region_valid),
    .region_hit    (region_hit),
    .region_close  (region_close),
    .region_error  (region_error),
    .region_event  (region_event),
    .region_column (region_column),
    .region_row    (region_row),
    .region_mask   (region_mask),
    .region_time   (region_time),
    .region_hits   (region_hits)
  );

  // Expander
  logic [3:0] queue_count;
  logic [3:0] queue_space;
  logic [1:0] queue_pops;
  logic [3:0] hit_event;
  logic       done_valid;
  logic       done_error;
  logic [3:0] done_event;
  logic       expander_busy;

  hit_expander u_expander (
    .clk           (stream_clk),
    .rst_n         (rst_n),
    .chip_id       (chip_id),
    .region_valid  (region_valid),
    .region_hit    (region_hit),
    .region_close  (region_close),
    .region_error  (region_error),
    .region_event  (region_event),
    .region_column (region_column),
    .region_row    (region_row),
    .region_mask   (region_mask),
    .region_time   (region_time),
    .region_hits   (region_hits),
    .queue_count   (queue_count),
    .queue_pops    (queue_pops),
    .hit_write     (hit_write),
    .hit_word0     (hit_word0),
    .hit_word1     (hit_word1),
    .hit_event     (hit_event),
    .done_valid    (done_valid),
    .done_error    (done_error),
    .done_event    (done_event),
    .busy          (expander_busy)
  );

  // Cap the credit at 7 to fit the loop's three-bit port. The loop never
  // takes more than two regions a cycle.
  assign queue_space = 4'(4'd8 - queue_count + 4'(queue_pops)
                          - 4'(item_valid[0]) - 4'(item_valid[1]));
  assign region_credit = queue_space[3] ? 3'd7 : queue_space[2:0];
  assign drain = frame_active || (|item_valid) || expander_busy;

  // Buffer writes, one cycle after the write request
  logic [1:0] written_count;
  logic [3:0] written_event;
  logic       written_done;
  logic       written_error;
  logic [3:0] written_done_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
      written_done  <= 1'b0;
    end else begin
      written_count <= 2'(hit_write[0]) + 2'(hit_write[1]);
      written_done  <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_event      <= hit_event;
    written_error      <= done_error;
    written_done_event <= done_event;
  end

  // Hits in flight between the extractor and the buffer. Register each
  // region's count and add them in the next cycle, to keep the adder off
  // the extractor's path.
  logic [10:0]     in_flight;
  logic [1:0][4:0] extracted_hits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extracted_hits <= '0;
      in_flight      <= '0;
      flow_ok        <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        extracted_hits[k] <= (region_valid[k] && region_hit[k]) ? region_hits[k] : 5'd0;
      end
      in_flight <= 11'(in_flight + 11'(extracted_hits[0]) + 11'(extracted_hits[1]) - 11'(written_count));
      flow_ok   <= (12'(buffer_free) >= 12'(in_flight) + 12'(HIT_RESERVE));
    end
  end

  // Event table
  event_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .marker_insert  (marker_insert),
    .marker_kind    (marker_kind),
    .event_insert   (event_enter),
    .event_tag      (event_tag),
    .room           (table_free),
    .event_room     (table_event_room),
    .event_index    (table_tail),
    .written_count  (written_count),
    .written_event  (written_event),
    .done_valid     (written_done),
    .done_error     (written_error),
    .done_event     (written_done_event),
    .discard_pulse  (discard_pulse),
    .error_pulse    (error_pulse),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_tag       (head_tag),
    .head_complete  (head_complete),
    .head_error     (head_error),
    .head_hits      (head_hits),
    .head_pop       (head_pop),
    .pending_event  (pending_event),
    .discard_count  (discard_count),
    .error_count    (error_count)
  );

  // Idle input and timeout
  logic [15:0] idle_cycles;
  logic        timed_out;

  // Restart the count whenever the loop still has data of an open frame, or
  // is held by the buffer or the tag window, because a frame is closed only
  // once every accepted word is decoded. A single starved cycle does not show
  // that, since the loop also starves while it waits for a partial slice.
  always_ff @(posedge clk) begin
    if (!rst_n || stream_valid || tag_waiting || (!starved && (frame_active || !flow_ok))) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 16'hffff) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  assign timed_out = (timeout != 0) && (idle_cycles >= {timeout, 4'd0});
  assign force_close = timed_out && frame_active && starved && !word_valid;
  assign frame_open = frame_active || word_valid || (fill_position != loop_position) || drain;
  assign idle_timeout = timed_out && !frame_open;

  // Latency bound on a region whose pipeline was otherwise empty
  logic [2:0] quiet;
  logic [1:0] watch_state;
  logic [4:0] watch_age;
  logic [4:0] watch_left;
  logic       watch_check;
  logic       accepted;
  logic       empty;

  localparam logic [1:0] WATCH_IDLE = 2'd0;
  localparam logic [1:0] WATCH_ARMED = 2'd1;
  localparam logic [1:0] WATCH_HITS = 2'd2;

  assign accepted = stream_valid && stream_ready;
  assign empty = starved && !word_valid && !(|item_valid) && !expander_busy
                 && written_count == 0 && !written_done && quiet == 0 && flow_ok && active;
  assign watch_check = (watch_state == WATCH_HITS) && (written_count != 0)
                       && (5'(written_count) >= watch_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet       <= '0;
      watch_state <= WATCH_IDLE;
      watch_age   <= '0;
      watch_left  <= '0;
    end else begin
      quiet <= accepted ? 3'd4 : (quiet != 0) ? quiet - 3'd1 : 3'd0;
      if (watch_age != 5'h1f) begin
        watch_age <= watch_age + 5'd1;
      end
      case (watch_state)
        WATCH_IDLE: begin
          if (accepted && empty) begin
            watch_state <= WATCH_ARMED;
            watch_age   <= 5'd1;
          end
        end
        WATCH_ARMED: begin
          if (accepted) begin
            watch_age <= 5'd1;
          end

          // Drop the watch when a word comes in behind the one that armed
          // it, because a region ending there waits for the earlier slices
          if (accepted && !empty) begin
            watch_state <= WATCH_IDLE;
          end else if (region_valid[0] && region_hit[0]) begin
            watch_state <= WATCH_HITS;
            watch_left  <= region_hits[0];
          end else if (region_valid[1] && region_hit[1]) begin
            watch_state <= WATCH_HITS;
            watch_left  <= region_hits[1];
          end else if (watch_age > 5'd8 || flush) begin
            watch_state <= WATCH_IDLE;
          end
        end
        default: begin
          if (written_count != 0) begin
            watch_left <= 5'(watch_left - 5'(written_count));
          end
          if (watch_check || flush) begin
            watch_state <= WATCH_IDLE;
          end
        end
      endcase
    end
  end

  latency_bound : assert property (@(posedge clk) disable iff (!rst_n)
                                   watch_check |-> watch_age <= 5'd15);

endmodule
