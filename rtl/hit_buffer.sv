// Hit buffer of one stream

module hit_buffer #(
  parameter int STAGE_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  // decoder writes
  input  logic [1:0]  hit_write,
  input  logic [31:0] hit_word0,
  input  logic [31:0] hit_word1,
  output logic [10:0] buffer_free,

  // builder reads
  input  logic [3:0]  credit_return,
  output logic [1:0]  read_count,
  output logic [31:0] read_even,
  output logic [31:0] read_odd
);

  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH) + 1;

  logic [10:0] write_pointer;
  logic [8:0]  write_address_even;
  logic [8:0]  write_address_odd;
  logic        write_even;
  logic        write_odd;
  logic [31:0] write_data_even;
  logic [31:0] write_data_odd;
  logic [1:0]  write_count;
  logic [10:0] write_pointer_next;

  logic [10:0] read_pointer;
  logic [10:0] read_pointer_next;
  logic [10:0] available;
  logic [CREDIT_BITS-1:0] credit;
  logic [1:0]  issue;
  logic        issue_even;
  logic        issue_odd;

  logic        read_enable_even;
  logic        read_enable_odd;
  logic [6:0]  read_address_even_low;
  logic [6:0]  read_address_odd_low;
  logic [1:0]  read_address_even_high;
  logic [1:0]  read_address_odd_high;

  logic [1:0]  issued_count;
  logic [1:0]  macro_count;
  logic [31:0] data_even;
  logic [31:0] data_odd;

  // Steer each hit to its SRAM by the parity of its index
  assign write_count     = {hit_write[1], hit_write[0] & ~hit_write[1]};
  assign write_even      = hit_write[0] & (~write_pointer[0] | hit_write[1]);
  assign write_odd       = write_pointer[0] ? hit_write[0] : hit_write[1];
  assign write_data_even = write_pointer[0] ? hit_word1 : hit_word0;
  assign write_data_odd  = write_pointer[0] ? hit_word0 : hit_word1;

  // Advance the write pointer and the macro addresses
  assign write_pointer_next = write_pointer + 11'(write_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_address_even <= '0;
      write_address_odd  <= '0;
    end else begin
      write_pointer      <= write_pointer_next;
      write_address_even <= 9'((write_pointer_next + 11'd1) >> 1);
      write_address_odd  <= write_pointer_next[9:1];
    end
  end

  // Read up to two hits that were written in an earlier cycle, within the staging credit
  assign available = write_pointer - read_pointer;

  always_comb begin
    issue = 2'd2;
    if (available < 11'd2) begin
      issue = available[1:0];
    end
    if (credit < CREDIT_BITS'(issue)) begin
      issue = credit[1:0];
    end
  end

  assign issue_even        = (issue == 2'd2) || (issue == 2'd1 && !read_pointer[0]);
  assign issue_odd         = (issue == 2'd2) || (issue == 2'd1 && read_pointer[0]);
  assign read_pointer_next = read_pointer + 11'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      credit       <= CREDIT_BITS'(STAGE_DEPTH);
      buffer_free  <= 11'd1024;
    end else begin
      read_pointer <= read_pointer_next;
      credit       <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
      buffer_free  <= 11'd1024 - (write_pointer_next - read_pointer_next);
    end
  end

  // Hold the read addresses in registers at the macro. Address bits 8:7
  // have their own register, placed beside the write port where those pins sit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_even       <= 1'b0;
      read_enable_odd        <= 1'b0;
      read_address_even_low  <= '0;
      read_address_odd_low   <= '0;
      read_address_even_high <= '0;
      read_address_odd_high  <= '0;
      issued_count           <= '0;
      macro_count            <= '0;
      read_count             <= '0;
    end else begin
      read_enable_even       <= issue_even;
      read_enable_odd        <= issue_odd;
      read_address_even_low  <= 7'((read_pointer + 11'd1) >> 1);
      read_address_odd_low   <= read_pointer[7:1];
      read_address_even_high <= 2'((read_pointer + 11'd1) >> 8);
      read_address_odd_high  <= read_pointer[9:8];
      issued_count           <= issue;
      macro_count            <= issued_count;
      read_count             <= macro_count;
    end
  end

  // Even and odd hit memories
  sram_512x32 u_even (
    .clk           (clk),
    .write_enable  (write_even),
    .write_address (write_address_even),
    .write_data    (write_data_even),
    .read_enable   (read_enable_even),
    .read_address  ({read_address_even_high, read_address_even_low}),
    .read_data     (data_even)
  );

  sram_512x32 u_odd (
    .clk           (clk),
    .write_enable  (write_odd),
    .write_address (write_address_odd),
    .write_data    (write_data_odd),
    .read_enable   (read_enable_odd),
    .read_address  ({read_address_odd_high, read_address_odd_low}),
    .read_data     (data_odd)
  );

  // Capture the read data at the macro; nothing else sits on this path
  always_ff @(posedge clk) begin
    read_even <= data_even;
    read_odd  <= data_odd;
  end

`ifndef SYNTHESIS
  // Check that no macro reads and writes one address in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_even && read_enable_even
      && write_address_even == {read_address_even_high, read_address_even_low}));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_odd && read_enable_odd
      && write_address_odd == {read_address_odd_high, read_address_odd_low}));

  // Check the decoder's write codes and room
  assert property (@(posedge clk) disable iff (!rst_n) hit_write != 2'b10);
  assert property (@(posedge clk) disable iff (!rst_n) write_pointer - read_pointer <= 11'd1024);
`endif

endmodule
