// Event tracker

module event_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        marker_insert,
  input  logic [1:0]  marker_kind,
  input  logic        event_insert,
  input  logic [7:0]  event_tag,
  output logic        room,
  output logic        event_room,
  output logic [3:0]  event_index,

  input  logic [1:0]  written_count,
  input  logic [3:0]  written_event,
  input  logic        done_valid,
  input  logic        done_error,
  input  logic [3:0]  done_event,

  input  logic        discard_pulse,
  input  logic        error_pulse,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [7:0]  head_tag,
  output logic        head_complete,
  output logic        head_error,
  output logic [15:0] head_hits,
  input  logic        head_pop,
  output logic        pending_event,
  output logic [9:0]  discard_count,
  output logic [9:0]  error_count
);

  localparam logic [1:0] KIND_EVENT = 2'd0;

  // Table of events and enable markers
  logic [1:0]  entry_kind [16];
  logic [7:0]  entry_tag [16];
  logic [15:0] entry_hits [16];
  logic [15:0] entry_complete;
  logic [15:0] entry_error;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic [4:0]  events;
  logic        insert;
  logic        insert_event;

  // Enter a decoded event one cycle late, so that the loop's decision does not
  // reach the table in the same cycle. Markers wait while an event is pending.
  logic       pending;
  logic [7:0] pending_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= event_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (event_insert) begin
      pending_tag <= event_tag;
    end
  end

  assign insert = marker_insert || pending;
  assign insert_event = pending;
  assign room = (count != 5'd16) && !pending;
  assign event_room = (5'(count + 5'(pending)) < 5'd16);
  assign event_index = 4'(tail + 4'(pending));

  // Hits of the event being written
  logic [15:0] collected;
  logic [3:0]  collected_event;
  logic [3:0]  written_to;
  logic [15:0] total;

  assign written_to = (written_count != 0) ? written_event : done_event;
  assign total = ((written_to == collected_event) ? collected : 16'd0) + 16'(written_count);

  always_ff @(posedge clk) begin
    if (insert) begin
      entry_kind[tail] <= pending ? KIND_EVENT : marker_kind;
      entry_tag[tail]  <= pending_tag;
    end
    if (done_valid) begin
      entry_hits[done_event] <= total;
    end
  end

  // Flags of an entry are written when it is entered, so they need no reset
  always_ff @(posedge clk) begin
    if (insert) begin
      entry_complete[tail] <= !pending;
      entry_error[tail]    <= 1'b0;
    end
    if (done_valid) begin
      entry_complete[done_event] <= 1'b1;
      entry_error[done_event]    <= done_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head            <= '0;
      tail            <= '0;
      count           <= '0;
      events          <= '0;
      collected       <= '0;
      collected_event <= '0;
    end else begin
      if (insert) begin
        tail <= tail + 4'd1;
      end
      if (done_valid) begin
        collected       <= '0;
        collected_event <= written_to;
      end else if (written_count != 0) begin
        collected       <= total;
        collected_event <= written_to;
      end
      if (head_pop && head_valid) begin
        head <= head + 4'd1;
      end
      count  <= 5'(count + 5'(insert) - 5'(head_pop && head_valid));
      events <= 5'(events + 5'(insert_event)
                - 5'(head_pop && head_valid && entry_kind[head] == KIND_EVENT));
    end
  end

  // Head of the table
  assign head_valid = (count != 0);
  assign head_kind = head_valid ? entry_kind[head] : 2'd0;
  assign head_tag = head_valid ? entry_tag[head] : 8'd0;
  assign head_complete = head_valid && entry_complete[head];
  assign head_error = head_valid && entry_error[head];
  assign head_hits = !head_valid ? 16'd0
                   : entry_complete[head] ? ((entry_kind[head] == KIND_EVENT) ? entry_hits[head] : 16'd0)
                   : (collected_event == head) ? collected : 16'd0;
  assign pending_event = (events != 0);

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
      error_count   <= '0;
    end else begin
      if (discard_pulse && discard_count != 10'h3ff) begin
        discard_count <= discard_count + 10'd1;
      end
      if (error_pulse && error_count != 10'h3ff) begin
        error_count <= error_count + 10'd1;
      end
    end
  end

endmodule
