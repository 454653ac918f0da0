// Length speculator

module length_speculator #(
  parameter int SLICE_BITS = 32,
  localparam int WINDOW_BITS = SLICE_BITS + 117,
  localparam int REGIONS = SLICE_BITS + 6
) (
  input  logic                     clk,
  input  logic                     stream_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic                     issue_valid,
  output logic                     issue_ready,
  input  logic [0:WINDOW_BITS-1]   issue_window,
  input  logic [7:0]               issue_bits,
  input  logic [5:0]               issue_boundary,
  input  logic [2:0]               issue_frames,
  input  logic [7:0]               issue_tag,
  input  logic [3:0]               issue_sequence,

  output logic                     record_valid,
  input  logic                     record_ready,
  output logic [3:0]               record_sequence,
  output logic [7:0]               record_bits,
  output logic                     record_full,
  output logic [5:0]               record_boundary,
  output logic                     record_frame,
  output logic                     record_early_frame,
  output logic                     record_late_frame,
  output logic [7:0]               record_tag,
  output logic [REGIONS-1:0][7:0]  record_end,
  output logic [REGIONS-1:0]       record_ok,
  output logic [SLICE_BITS-1:0]    record_zero,
  output logic [SLICE_BITS-1:0]    record_column_ok,
  output logic [SLICE_BITS-1:0]    record_column_cut,
  output logic [0:WINDOW_BITS-1]   record_window
);

  // Positions evaluated at each tree level
  localparam int PAIRS = SLICE_BITS + 44;
  localparam int QUADS = SLICE_BITS + 40;
  localparam int ROWS  = SLICE_BITS + 32;
  localparam int MAPS  = SLICE_BITS + 16;

  logic [0:WINDOW_BITS-1] bits;

  assign bits = issue_window;

  // Pair level, one or two bits, cost in bits plus four a hit
  logic [1:0] pair_length [PAIRS];
  logic [3:0] pair_cost   [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_length[p] = bits[p] ? 2'd2 : 2'd1;
    assign pair_cost[p]   = !bits[p] ? 4'd5 : bits[p+1] ? 4'd10 : 4'd6;
  end

  // Quad level, two pairs
  logic [2:0] quad_length [QUADS];
  logic [4:0] quad_cost   [QUADS];

  for (genvar p = 0; p < QUADS; p++) begin : g_quad
    logic [1:0] right_length;
    logic [3:0] right_cost;

    assign right_length = bits[p+2] ? pair_length[p+4] : pair_length[p+3];
    assign right_cost   = bits[p+2] ? pair_cost[p+4] : pair_cost[p+3];

    always_comb begin
      if (!bits[p]) begin
        quad_length[p] = 3'd1 + 3'(pair_length[p+1]);
        quad_cost[p]   = 5'd1 + 5'(pair_cost[p+1]);
      end else if (!bits[p+1]) begin
        quad_length[p] = 3'd2 + 3'(pair_length[p+2]);
        quad_cost[p]   = 5'd2 + 5'(pair_cost[p+2]);
      end else begin
        quad_length[p] = 3'd2 + 3'(pair_length[p+2]) + 3'(right_length);
        quad_cost[p]   = 5'd2 + 5'(pair_cost[p+2]) + 5'(right_cost);
      end
    end
  end

  // Row level, two quads; the right quad follows the left one
  logic [3:0] row_length [ROWS];
  logic [5:0] row_cost   [ROWS];

  for (genvar p = 0; p < ROWS; p++) begin : g_row
    logic [7:0] choice [8];
    logic [7:0] right;

    for (genvar k = 0; k < 8; k++) begin : g_choice
      if (k >= 2 && k <= 6) begin : g_used
        assign choice[k] = {quad_length[p+2+k], quad_cost[p+2+k]};
      end else begin : g_unused
        assign choice[k] = '0;
      end
    end

    assign right = choice[quad_length[p+2]];

    always_comb begin
      if (!bits[p]) begin
        row_length[p] = 4'd1 + 4'(quad_length[p+1]);
        row_cost[p]   = 6'd1 + 6'(quad_cost[p+1]);
      end else if (!bits[p+1]) begin
        row_length[p] = 4'd2 + 4'(quad_length[p+2]);
        row_cost[p]   = 6'd2 + 6'(quad_cost[p+2]);
      end else begin
        row_length[p] = 4'd2 + 4'(quad_length[p+2]) + 4'(right[7:5]);
        row_cost[p]   = 6'd2 + 6'(quad_cost[p+2]) + 6'(right[4:0]);
      end
    end
  end

  // First stage register on its own clock gate
  logic                   stage_valid;
  logic                   stage_load;
  logic                   stage_clk;
  logic [0:WINDOW_BITS-1] stage_window;
  logic [7:0]             stage_bits;
  logic [5:0]             stage_boundary;
  logic [2:0]             stage_frames;
  logic [7:0]             stage_tag;
  logic [3:0]             stage_sequence;
  logic [3:0]             stage_row_length [ROWS];
  logic [5:0]             stage_row_cost [ROWS];

  assign issue_ready = ~stage_valid | record_ready;
  assign stage_load = issue_valid & issue_ready & ~flush;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_window   <= issue_window;
    stage_bits     <= issue_bits;
    stage_boundary <= issue_boundary;
    stage_frames   <= issue_frames;
    stage_tag      <= issue_tag;
    stage_sequence <= issue_sequence;
    for (int p = 0; p < ROWS; p++) begin
      stage_row_length[p] <= row_length[p];
      stage_row_cost[p]   <= row_cost[p];
    end
  end

  always_ff @(posedge stream_clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else if (issue_ready) begin
      stage_valid <= issue_valid;
    end
  end

  // Map level, two rows, as map bits plus four time bits a hit
  logic [6:0] stage_map_cost [MAPS];

  for (genvar p = 0; p < MAPS; p++) begin : g_map
    logic [5:0] choice [16];
    logic [5:0] right_cost;

    for (genvar k = 0; k < 16; k++) begin : g_choice
      if (k >= 3 && k <= 14) begin : g_used
        assign choice[k] = stage_row_cost[p+2+k];
      end else begin : g_unused
        assign choice[k] = '0;
      end
    end

    assign right_cost = choice[stage_row_length[p+2]];

    always_comb begin
      if (!stage_window[p]) begin
        stage_map_cost[p] = 7'd1 + 7'(stage_row_cost[p+1]);
      end else if (!stage_window[p+1]) begin
        stage_map_cost[p] = 7'd2 + 7'(stage_row_cost[p+2]);
      end else begin
        stage_map_cost[p] = 7'd2 + 7'(stage_row_cost[p+2]) + 7'(right_cost);
      end
    end
  end

  // Next frame boundary for region starts before and after the first word boundary
  logic [7:0] boundary;
  logic [7:0] next_frame_early;
  logic [7:0] next_frame_late;

  assign boundary = 8'(stage_boundary);

  always_comb begin
    next_frame_late = 8'hff;
    if (stage_frames[2]) next_frame_late = boundary + 8'd128;
    if (stage_frames[1]) next_frame_late = boundary + 8'd64;
    next_frame_early = stage_frames[0] ? boundary : next_frame_late;
  end

  // Region end and completeness at every start
  for (genvar j = 0; j < REGIONS; j++) begin : g_region
    logic       neighbour;
    logic [6:0] size;
    logic [7:0] limit;
    logic [7:0] next_frame;

    assign neighbour = stage_window[j+1];
    assign size = neighbour ? 7'd2 + stage_map_cost[j+2] : 7'd10 + stage_map_cost[j+10];
    assign record_end[j] = 8'(j) + 8'(size);
    assign next_frame = (8'(j) < boundary) ? next_frame_early : next_frame_late;
    assign limit = (stage_bits < next_frame) ? stage_bits : next_frame;
    assign record_ok[j] = (record_end[j] <= limit);
  end

  // Column fields at every offset of the slice
  for (genvar o = 0; o < SLICE_BITS; o++) begin : g_column
    assign record_zero[o] = (stage_window[o +: 6] == 6'd0);
    assign record_column_ok[o] = (stage_bits >= 8'(o + 6));
    assign record_column_cut[o] = stage_frames[0] && (boundary > 8'(o))
                                  && ((boundary < 8'(o + 6)) || (boundary == 8'(o + 6) && !record_zero[o]));
  end

  assign record_valid = stage_valid;
  assign record_sequence = stage_sequence;
  assign record_bits = stage_bits;
  assign record_full = (stage_bits >= 8'(SLICE_BITS));
  assign record_boundary = stage_boundary;
  assign record_frame = stage_frames[0] && (boundary < 8'(SLICE_BITS));
  assign record_early_frame = stage_frames[0];
  assign record_late_frame = stage_frames[1] | stage_frames[2];
  assign record_tag = stage_tag;
  assign record_window = stage_window;

endmodule
