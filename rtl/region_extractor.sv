// Region extractor

module region_extractor #(
  parameter int SLICE_BITS = 32,
  localparam int WINDOW_BITS = SLICE_BITS + 117,
  localparam int UNION_BITS = WINDOW_BITS + SLICE_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            item_valid,
  input  logic [1:0]            item_region,
  input  logic [1:0]            item_close,
  input  logic [1:0]            item_error,
  input  logic [1:0]            item_fresh,
  input  logic [1:0]            item_column,
  input  logic [1:0][7:0]       item_start,
  input  logic [1:0][7:0]       item_finish,
  input  logic [1:0][3:0]       item_event,
  input  logic [0:UNION_BITS-1] item_window,

  output logic [1:0]            region_valid,
  output logic [1:0]            region_hit,
  output logic [1:0]            region_close,
  output logic [1:0]            region_error,
  output logic [1:0][3:0]       region_event,
  output logic [1:0][5:0]       region_column,
  output logic [1:0][7:0]       region_row,
  output logic [1:0][15:0]      region_mask,
  output logic [1:0][63:0]      region_time,
  output logic [1:0][4:0]       region_hits
);

  // Tree nodes of the hit map, pixels of each subtree in increasing order.
  // The right subtree follows the code when the left half is empty, and the
  // left subtree otherwise, so that each node decodes only two children.
  function automatic logic [3:0] pair_node(input logic [0:1] code);
    if (!code[0]) begin
      pair_node = {2'd1, 2'b10};
    end else if (!code[1]) begin
      pair_node = {2'd2, 2'b01};
    end else begin
      pair_node = {2'd2, 2'b11};
    end
  endfunction

  function automatic logic [6:0] quad_node(input logic [0:5] code);
    logic [3:0] left;
    logic [3:0] right;
    logic [0:5] rest;
    left = pair_node(code[2:3]);
    rest = code << (code[0] ? 3'd2 + 3'(left[3:2]) : 3'd1);
    right = pair_node(rest[0:1]);
    if (!code[0]) begin
      quad_node = {3'd1 + 3'(right[3:2]), right[1:0], 2'b00};
    end else if (!code[1]) begin
      quad_node = {3'd2 + 3'(left[3:2]), 2'b00, left[1:0]};
    end else begin
      quad_node = {3'd2 + 3'(left[3:2]) + 3'(right[3:2]), right[1:0], left[1:0]};
    end
  endfunction

  function automatic logic [11:0] row_node(input logic [0:13] code);
    logic [6:0]  left;
    logic [6:0]  right;
    logic [0:13] rest;
    left = quad_node(code[2:7]);
    rest = code << (code[0] ? 4'd2 + 4'(left[6:4]) : 4'd1);
    right = quad_node(rest[0:5]);
    if (!code[0]) begin
      row_node = {4'd1 + 4'(right[6:4]), right[3:0], 4'b0000};
    end else if (!code[1]) begin
      row_node = {4'd2 + 4'(left[6:4]), 4'b0000, left[3:0]};
    end else begin
      row_node = {4'd2 + 4'(left[6:4]) + 4'(right[6:4]), right[3:0], left[3:0]};
    end
  endfunction

  function automatic logic [15:0] map_node(input logic [0:29] code);
    logic [11:0] left;
    logic [11:0] right;
    logic [0:29] rest;
    left = row_node(code[2:15]);
    rest = code << (code[0] ? 5'd2 + 5'(left[11:8]) : 5'd1);
    right = row_node(rest[0:13]);
    if (!code[0]) begin
      map_node = {right[7:0], 8'h00};
    end else if (!code[1]) begin
      map_node = {8'h00, left[7:0]};
    end else begin
      map_node = {right[7:0], left[7:0]};
    end
  endfunction

  // Column and row carried between regions
  logic [5:0] column;
  logic [7:0] row;

  logic [0:6+UNION_BITS-1]  front_padded;
  logic [0:64+UNION_BITS-1] back_padded;

  assign front_padded = {6'd0, item_window};
  assign back_padded = {64'd0, item_window};

  // Cut from bit-reversed copies
  // A netlist writer turns a variable part-select of an ascending range into
  // one with a negative base, which some simulators misread, so the cuts are
  // taken from descending copies and turned back.
  logic [6+UNION_BITS-1:0]  front_reversed;
  logic [64+UNION_BITS-1:0] back_reversed;

  assign front_reversed = {<<{front_padded}};
  assign back_reversed = {<<{back_padded}};

  logic [1:0][5:0] carried_column;
  logic [1:0][7:0] carried_row;

  for (genvar k = 0; k < 2; k++) begin : g_item
    logic [0:45] head;
    logic        neighbour;
    logic [0:29] map;

    // Cut the column, flags, row and map, and the time field that ends the region
    localparam int START_BITS = $clog2((k == 0) ? SLICE_BITS + 6 : 2 * SLICE_BITS + 6);

    logic [START_BITS-1:0] start;

    assign start = item_start[k][START_BITS-1:0];

    start_range : assert property (@(posedge clk) disable iff (!rst_n)
                                   item_valid[k] |-> item_start[k] < 8'(2 ** START_BITS));
    logic [45:0] head_reversed;
    logic [63:0] time_reversed;

    assign head_reversed = front_reversed[7'(start) +: 46];
    assign time_reversed = back_reversed[item_finish[k] +: 64];
    assign head = {<<{head_reversed}};
    assign region_time[k] = {<<{time_reversed}};
    assign neighbour = head[7];
    assign map = neighbour ? head[8:37] : head[16:45];
    assign region_mask[k] = map_node(map);
    always_comb begin
      region_hits[k] = '0;
      for (int pixel = 0; pixel < 16; pixel++) begin
        region_hits[k] = region_hits[k] + 5'(region_mask[k][pixel]);
      end
    end

    // Resolve the column of a run and the row of a neighbour region
    logic [7:0] previous_row;
    assign previous_row = item_fresh[k] ? 8'd0 : carried_row[k];
    assign region_column[k] = item_column[k] ? head[0:5] : carried_column[k];
    assign region_row[k] = neighbour ? 8'(previous_row + 8'd1) : head[8:15];

    assign region_valid[k] = item_valid[k];
    assign region_hit[k] = item_region[k];
    assign region_close[k] = item_close[k];
    assign region_error[k] = item_error[k];
    assign region_event[k] = item_event[k];
  end

  assign carried_column[0] = column;
  assign carried_row[0] = row;
  assign carried_column[1] = (item_valid[0] && item_region[0]) ? region_column[0] : column;
  assign carried_row[1] = (item_valid[0] && item_region[0]) ? region_row[0] : row;

  // Fresh events and run starts set both, so they need no reset
  always_ff @(posedge clk) begin
    if (item_valid[1] && item_region[1]) begin
      column <= region_column[1];
      row    <= region_row[1];
    end else if (item_valid[0] && item_region[0]) begin
      column <= region_column[0];
      row    <= region_row[0];
    end
  end

endmodule
