// Staging FIFO of one stream in the event builder

module staging_fifo #(
  parameter int DEPTH = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // hits returned by the buffer from its even and odd SRAMs
  input  logic [1:0]               write_count,
  input  logic [31:0]              write_even,
  input  logic [31:0]              write_odd,

  // entries taken from the head this cycle
  input  logic [3:0]               pop_count,
  output logic [$clog2(DEPTH):0]   occupancy,
  output logic [$clog2(DEPTH)-1:0] head_pointer,

  // eight entries from a chosen start, for the lane packer
  input  logic [$clog2(DEPTH)-1:0] view_pointer,
  output logic [7:0][31:0]         view_words
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ROWS         = DEPTH / 8;
  localparam int ROW_BITS     = POINTER_BITS - 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [31:0]             entries [DEPTH];

  // Add to a pointer modulo the depth
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [3:0] step);
    logic [POINTER_BITS:0] sum;
    sum = (POINTER_BITS+1)'(pointer) + (POINTER_BITS+1)'(step);
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  assign second_pointer = advance(write_pointer, 4'd1);

  // Keep the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= advance(write_pointer, 4'(write_count));
      head_pointer  <= advance(head_pointer, pop_count);
      occupancy     <= occupancy + (POINTER_BITS+1)'(write_count) - (POINTER_BITS+1)'(pop_count);
    end
  end

  // Load each entry through a clock gate of its own. The depth is even and
  // entries fill in hit order, so even entries only ever take hits of the
  // even SRAM and odd entries those of the odd one.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic        load_first;
    logic        load_second;
    logic        entry_clk;
    logic [31:0] word;

    assign load_first  = write_count != 2'd0 && write_pointer == POINTER_BITS'(e);
    assign load_second = write_count == 2'd2 && second_pointer == POINTER_BITS'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= (e % 2 == 0) ? write_even : write_odd;
    end

    assign entries[e] = word;
  end

  // Present eight consecutive entries. Entry e sits in bank e mod 8, so each
  // bank gives one word from its row, and three rotation steps of 1, 2 and 4
  // banks put the banks in order.
  logic [2:0]          view_bank;
  logic [ROW_BITS-1:0] view_row;
  logic [ROW_BITS-1:0] next_row;
  logic [7:0][31:0]    bank_words;
  logic [7:0][31:0]    by_one;
  logic [7:0][31:0]    by_two;

  assign view_bank = view_pointer[2:0];
  assign view_row  = view_pointer[POINTER_BITS-1:3];
  assign next_row  = (view_row == ROW_BITS'(ROWS - 1)) ? '0 : view_row + 1'b1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [ROW_BITS-1:0] row;
      row           = (3'(b) < view_bank) ? next_row : view_row;
      bank_words[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row == ROW_BITS'(r)) begin
          bank_words[b] = entries[8 * r + b];
        end
      end
    end
  end

  // Rotate the banks by the view's bank number
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      by_one[i] = view_bank[0] ? bank_words[(i + 1) % 8] : bank_words[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      by_two[i] = view_bank[1] ? by_one[(i + 2) % 8] : by_one[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      view_words[i] = view_bank[2] ? by_two[(i + 4) % 8] : by_two[i];
    end
  end

`ifndef SYNTHESIS
  // Check that the credit keeps the FIFO from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
    occupancy + (POINTER_BITS+1)'(write_count) <= (POINTER_BITS+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    (POINTER_BITS+1)'(pop_count) <= occupancy);
`endif

endmodule
