// Hit buffer unit test

`timescale 1ns/1ps

module tb_hit_buffer;

  localparam real PERIOD = 13.333;
  localparam int  DEPTH = 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  hit_write = 2'b00;
  logic [31:0] hit_word0 = '0;
  logic [31:0] hit_word1 = '0;
  logic [10:0] buffer_free;
  logic [3:0]  credit_return = '0;
  logic [1:0]  read_count;
  logic [31:0] read_even;
  logic [31:0] read_odd;

  always #(PERIOD / 2) clk = ~clk;

  hit_buffer #(
    .STAGE_DEPTH (DEPTH)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_write     (hit_write),
    .hit_word0     (hit_word0),
    .hit_word1     (hit_word1),
    .buffer_free   (buffer_free),
    .credit_return (credit_return),
    .read_count    (read_count),
    .read_even     (read_even),
    .read_odd      (read_odd)
  );

  int          errors = 0;
  int          written = 0;
  int          received = 0;
  int          held = 0;
  int          least_free = 1024;
  int          write_chance;
  int          take_chance;
  logic [31:0] staged [$];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  // Hit k carries k, so the order can be checked
  always @(posedge clk) begin
    int count;
    int room;
    int take;
    if (rst_n) begin
      // Collect the returned hits in index order
      for (int i = 0; i < int'(read_count); i++) begin
        logic [31:0] word;
        word = ((received % 2) == 0) ? read_even : read_odd;
        if (word != 32'(received)) fail($sformatf("hit %0d read as %0d", received, word));
        staged.push_back(word);
        received++;
      end
      if (staged.size() > DEPTH) fail("staging overrun");

      // Return credits for hits taken from staging
      take = 0;
      if ($urandom_range(99) < take_chance) take = $urandom_range(8);
      if (take > staged.size()) take = staged.size();
      for (int i = 0; i < take; i++) void'(staged.pop_front());
      credit_return <= 4'(take);

      // Write within the free room, counting the write in flight
      if (int'(buffer_free) < least_free) least_free = int'(buffer_free);
      room  = int'(buffer_free) - ((hit_write == 2'b11) ? 2 : (hit_write == 2'b01) ? 1 : 0);
      count = ($urandom_range(99) < write_chance) ? $urandom_range(2) : 0;
      if (count > room) count = room;
      hit_write <= (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
      hit_word0 <= 32'(written);
      hit_word1 <= 32'(written + 1);
      written += count;
    end
  end

  task automatic run(input string label, input int writes, input int takes, input int cycles);
    write_chance = writes;
    take_chance  = takes;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d written, %0d read, least free %0d", label, written, received, least_free);
  endtask

  initial begin
    write_chance = 0;
    take_chance  = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (buffer_free != 11'd1024) fail("buffer not empty after reset");

    run("balanced", 90, 90, 4000);
    run("slow reader, buffer fills", 100, 5, 4000);
    if (least_free > 4) fail("the buffer never filled");
    run("fast reader, buffer drains", 60, 100, 4000);

    // Drain everything
    write_chance = 0;
    take_chance  = 100;
    repeat (2000) @(posedge clk);
    if (received != written) fail($sformatf("%0d written but %0d read", written, received));
    if (buffer_free != 11'd1024) fail($sformatf("buffer free %0d at the end", buffer_free));

    if (errors == 0) $display("PASS hit_buffer");
    else $display("FAIL hit_buffer: %0d errors", errors);
    $finish;
  end

endmodule
