// Stand-in stream decoder for the datapath unit tests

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

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [15:0] hits;
    logic        complete;
    logic        error;
  } entry_t;

  entry_t      table_entries [16];
  int          table_read;
  int          table_write;
  int          table_count;

  logic [63:0] frames [$];
  logic        producing;
  int          produce_slot;
  logic [7:0]  produce_tag;
  int          produce_left;
  int          produce_index;
  int          double_chance;
  int          idle_chance;
  logic        enabled;
  logic        enable_waiting;
  int          idle_cycles;
  int          stall_cycles;
  int          window_cycles;
  int          write_total;
  realtime     complete_time [256];
  int          write_slot;
  logic        closing;
  logic        closing_error;

  task automatic add_entry(input logic [1:0] kind, input logic [7:0] tag, input logic complete);
    table_entries[table_write] = '{kind, tag, 16'd0, complete, 1'b0};
    table_write = (table_write + 1) % 16;
    table_count++;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read     = 0;
      table_write    = 0;
      table_count    = 0;
      frames.delete();
      producing      = 1'b0;
      enabled        = 1'b1;
      enable_waiting = 1'b0;
      idle_cycles    = 0;
      stall_cycles   = 0;
      window_cycles  = 0;
      write_total    = 0;
      write_slot     = 0;
      closing        = 1'b0;
      closing_error  = 1'b0;
      stream_ready  <= 1'b0;
      head_valid    <= 1'b0;
      head_kind     <= '0;
      head_tag      <= '0;
      head_complete <= 1'b0;
      head_error    <= 1'b0;
      head_hits     <= '0;
      pending_event <= 1'b0;
      frame_open    <= 1'b0;
      idle_timeout  <= 1'b0;
      ahead_wait    <= 1'b0;
      hit_write     <= 2'b00;
      discard_count <= '0;
      error_count   <= '0;
      for (int i = 0; i < 16; i++) begin
        table_entries[i] = '{2'd0, 8'd0, 16'd0, 1'b0, 1'b0};
      end
    end else begin
      int          room;
      int          count;
      logic [7:0]  distance;

      // Count the hits written last cycle, then close the event once its last hits are in
      if (hit_write != 2'b00) begin
        table_entries[write_slot].hits += (hit_write == 2'b11) ? 16'd2 : 16'd1;
      end
      if (closing) begin
        complete_time[table_entries[write_slot].tag] = $realtime;
        table_entries[write_slot].complete = 1'b1;
        table_entries[write_slot].error    = closing_error;
        closing = 1'b0;
      end

      // Retire the head
      if (head_pop) begin
        table_read = (table_read + 1) % 16;
        table_count--;
      end

      // Accept words. A frame word stands for a whole event: tag in bits
      // 63:56, hit count in 15:0, the chance (of 255) of two hits in a busy
      // cycle in 39:32 and the chance (of 256) of an idle cycle in 47:40.
      if (stream_valid && stream_ready) begin
        idle_cycles = 0;
        if (!enabled && enable && stream_frame) begin
          enabled        = 1'b1;
          enable_waiting = 1'b1;
        end
        if (enabled && stream_frame) begin
          frames.push_back(stream_data);
        end
      end else if (!stream_valid) begin
        idle_cycles++;
      end

      // Disable at once, closing the open event
      if (enabled && !enable) begin
        enabled = 1'b0;
        frames.delete();
        if (producing) begin
          producing     = 1'b0;
          closing       = 1'b1;
          closing_error = 1'b1;
          write_slot    = produce_slot;
          if (error_count != 10'h3ff) error_count <= error_count + 10'd1;
        end
        add_entry(2'd2, 8'd0, 1'b1);
      end

      // Start the next frame when its tag is inside the window
      if (!producing && !closing && frames.size() != 0 && table_count >= 15) begin
        window_cycles++;
      end
      if (!producing && !closing && frames.size() != 0 && table_count < 15) begin
        distance = frames[0][63:56] - current_tag;
        if (enable_waiting) begin
          add_entry(2'd1, 8'd0, 1'b1);
          enable_waiting = 1'b0;
        end
        if (distance >= 8'd128) begin
          void'(frames.pop_front());
          if (discard_count != 10'h3ff) discard_count <= discard_count + 10'd1;
        end else if (distance >= 8'(window)) begin
          window_cycles++;
        end else begin
          produce_tag   = frames[0][63:56];
          produce_left  = int'(frames[0][15:0]);
          double_chance = int'(frames[0][39:32]);
          idle_chance   = int'(frames[0][47:40]);
          produce_index = 0;
          void'(frames.pop_front());
          produce_slot  = table_write;
          add_entry(2'd0, produce_tag, produce_left == 0);
          producing     = produce_left != 0;
        end
      end

      // Write hits within the buffer's free room
      room  = int'(buffer_free) - ((hit_write == 2'b11) ? 2 : (hit_write == 2'b01) ? 1 : 0);
      count = 0;
      if (producing && $urandom_range(255) >= idle_chance) begin
        count = ($urandom_range(254) < double_chance) ? 2 : 1;
        if (count > produce_left) count = produce_left;
        if (count > room) begin
          count = room;
          stall_cycles++;
        end
      end
      hit_write <= (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
      if (count != 0) write_slot = produce_slot;
      hit_word0 <= {chip_id, produce_tag, 14'(produce_index)};
      hit_word1 <= {chip_id, produce_tag, 14'(produce_index + 1)};
      produce_index += count;
      write_total   += count;
      produce_left  -= count;
      if (producing && produce_left == 0) begin
        producing     = 1'b0;
        closing       = 1'b1;
        closing_error = 1'b0;
        write_slot    = produce_slot;
      end

      stream_ready <= frames.size() < 3;

      // Publish the table head and the status after the edge
      head_valid    <= table_count != 0;
      head_kind     <= table_entries[table_read].kind;
      head_tag      <= table_entries[table_read].tag;
      head_complete <= table_entries[table_read].complete;
      head_error    <= table_entries[table_read].error;
      head_hits     <= table_entries[table_read].hits;
      pending_event <= 1'b0;
      for (int i = 0; i < table_count; i++) begin
        if (table_entries[(table_read + i) % 16].kind == 2'd0) begin
          pending_event <= 1'b1;
        end
      end
      frame_open    <= producing || closing || frames.size() != 0;
      ahead_wait    <= 1'b0;
      if (!producing && !closing && frames.size() != 0) begin
        distance = frames[0][63:56] - current_tag;
        ahead_wait <= distance < 8'd128 && distance >= 8'(window);
      end
      idle_timeout  <= timeout != 0 && !(producing || closing || frames.size() != 0)
                    && idle_cycles >= 16 * int'(timeout);
    end
  end

endmodule
