// Hit expander

module hit_expander (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [9:0]       chip_id,

  input  logic [1:0]       region_valid,
  input  logic [1:0]       region_hit,
  input  logic [1:0]       region_close,
  input  logic [1:0]       region_error,
  input  logic [1:0][3:0]  region_event,
  input  logic [1:0][5:0]  region_column,
  input  logic [1:0][7:0]  region_row,
  input  logic [1:0][15:0] region_mask,
  input  logic [1:0][63:0] region_time,
  input  logic [1:0][4:0]  region_hits,

  output logic [3:0]       queue_count,
  output logic [1:0]       queue_pops,

  output logic [1:0]       hit_write,
  output logic [31:0]      hit_word0,
  output logic [31:0]      hit_word1,
  output logic [3:0]       hit_event,
  output logic             done_valid,
  output logic             done_error,
  output logic [3:0]       done_event,
  output logic             busy
);

  // Region queue, eight slots
  logic        slot_hit [8];
  logic        slot_close [8];
  logic        slot_error [8];
  logic [3:0]  slot_event [8];
  logic [5:0]  slot_column [8];
  logic [7:0]  slot_row [8];
  logic [15:0] slot_mask [8];
  logic [63:0] slot_time [8];
  logic [4:0]  slot_hits [8];
  logic [2:0]  read_slot;
  logic [2:0]  write_slot;
  logic [3:0]  count;

  // Write the regions in order; the second may come alone
  logic [2:0] place [2];

  assign place[0] = write_slot;
  assign place[1] = 3'(write_slot + 3'(region_valid[0]));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (region_valid[k]) begin
        slot_hit[place[k]]    <= region_hit[k];
        slot_close[place[k]]  <= region_close[k];
        slot_error[place[k]]  <= region_error[k];
        slot_event[place[k]]  <= region_event[k];
        slot_column[place[k]] <= region_column[k];
        slot_row[place[k]]    <= region_row[k];
        slot_mask[place[k]]   <= region_mask[k];
        slot_time[place[k]]   <= region_time[k];
        slot_hits[place[k]]   <= region_hits[k];
      end
    end
  end

  // Head region and the one behind it
  logic [2:0]  first;
  logic [2:0]  second;
  logic        first_valid;
  logic        second_valid;
  logic [15:0] consumed;
  logic [4:0]  emitted;
  logic [15:0] remaining;
  logic [4:0]  left;

  assign first = read_slot;
  assign second = 3'(read_slot + 3'd1);
  assign first_valid = (count != 0);
  assign second_valid = (count > 1);
  assign remaining = slot_mask[first] & ~consumed;
  assign left = 5'(slot_hits[first] - emitted);

  // Lowest hit pixels
  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = '0;
    for (int pixel = 15; pixel >= 0; pixel--) begin
      if (mask[pixel]) begin
        lowest = 4'(pixel);
      end
    end
  endfunction

  logic [3:0]  pixel0;
  logic [3:0]  pixel1;
  logic [3:0]  pixel_next;
  logic [15:0] after_first;

  assign pixel0 = lowest(remaining);
  assign after_first = remaining & ~(16'd1 << pixel0);
  assign pixel1 = lowest(after_first);
  assign pixel_next = lowest(slot_mask[second]);

  // Hit words
  function automatic logic [31:0] hit_word(
    input logic [9:0] chip,
    input logic [5:0] column,
    input logic [7:0] row,
    input logic [3:0] pixel,
    input logic [3:0] time_over
  );
    hit_word = {chip, column, pixel[2:0], row, pixel[3], time_over};
  endfunction

  logic [3:0]  time0;
  logic [3:0]  time1;
  logic [3:0]  time_next;
  logic [31:0] word0;
  logic [31:0] word1_same;
  logic [31:0] word1_next;

  assign time0 = slot_time[first][6'(4 * left - 1) -: 4];
  assign time1 = slot_time[first][6'(4 * left - 5) -: 4];
  assign time_next = slot_time[second][6'(4 * slot_hits[second] - 1) -: 4];
  assign word0 = hit_word(chip_id, slot_column[first], slot_row[first], pixel0, time0);
  assign word1_same = hit_word(chip_id, slot_column[first], slot_row[first], pixel1, time1);
  assign word1_next = hit_word(chip_id, slot_column[second], slot_row[second], pixel_next, time_next);

  // Two hits a cycle, the second from the next region when the head runs out
  logic [1:0]  write;
  logic        take_next;
  logic        token;
  logic        token_from_next;
  logic [1:0]  pops;
  logic [15:0] next_consumed;
  logic [4:0]  next_emitted;

  always_comb begin
    write           = 2'b00;
    take_next       = 1'b0;
    token           = 1'b0;
    token_from_next = 1'b0;
    pops            = 2'd0;
    next_consumed   = consumed;
    next_emitted    = emitted;
    if (first_valid) begin
      if (!slot_hit[first]) begin
        pops  = 2'd1;
        token = 1'b1;
      end else if (left > 5'd2) begin
        write         = 2'b11;
        next_consumed = consumed | (16'd1 << pixel0) | (16'd1 << pixel1);
        next_emitted  = emitted + 5'd2;
      end else begin
        write      = (left == 5'd2) ? 2'b11 : 2'b01;
        pops       = 2'd1;
        token      = slot_close[first];
        next_consumed = '0;
        next_emitted  = '0;
        if (left == 5'd1 && !slot_close[first] && second_valid && slot_hit[second]) begin
          write     = 2'b11;
          take_next = 1'b1;
          if (slot_hits[second] == 5'd1) begin
            pops            = 2'd2;
            token           = slot_close[second];
            token_from_next = 1'b1;
          end else begin
            next_consumed = 16'd1 << pixel_next;
            next_emitted  = 5'd1;
          end
        end else if (!slot_close[first] && second_valid && !slot_hit[second]) begin
          pops            = 2'd2;
          token           = 1'b1;
          token_from_next = 1'b1;
        end
      end
    end
  end

  assign queue_count = count;
  assign queue_pops = pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      read_slot  <= '0;
      write_slot <= '0;
      consumed   <= '0;
      emitted    <= '0;
      hit_write  <= '0;
      done_valid <= 1'b0;
    end else begin
      count      <= 4'(count - 4'(pops) + 4'(region_valid[0]) + 4'(region_valid[1]));
      read_slot  <= 3'(read_slot + 3'(pops));
      write_slot <= 3'(write_slot + 3'(region_valid[0]) + 3'(region_valid[1]));
      consumed   <= next_consumed;
      emitted    <= next_emitted;
      hit_write  <= write;
      done_valid <= token;
    end
  end

  always_ff @(posedge clk) begin
    if (write[0]) begin
      hit_word0 <= word0;
      hit_event <= slot_event[first];
    end
    if (write[1]) begin
      hit_word1 <= take_next ? word1_next : word1_same;
    end
    if (token) begin
      done_error <= token_from_next ? slot_error[second] : slot_error[first];
      done_event <= token_from_next ? slot_event[second] : slot_event[first];
    end
  end

  assign busy = (count != 0) || (hit_write != 0) || done_valid;

endmodule
