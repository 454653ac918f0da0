// Configuration unit test

`timescale 1ns/1ps

module tb_config_unit;

  localparam real PERIOD = 13.333;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            test_mode = 1'b0;
  logic            reset_n;
  logic            release_n;
  logic [15:0]     cfg_data = '0;
  logic            cfg_valid = 1'b0;
  logic            cfg_ready;
  logic [3:0]      enable;
  logic [3:0][9:0] chip_id;
  logic [4:0]      window;
  logic [11:0]     timeout;
  logic            status_request;
  logic            tag_write;
  logic [7:0]      tag_value;

  always #(PERIOD / 2) clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .release_n (release_n)
  );

  config_unit u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .release_n      (release_n),
    .cfg_data       (cfg_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .enable         (enable),
    .chip_id        (chip_id),
    .window         (window),
    .timeout        (timeout),
    .status_request (status_request),
    .tag_write      (tag_write),
    .tag_value      (tag_value)
  );

  int errors = 0;
  int requests = 0;
  int tag_writes = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (status_request) requests++;
    if (tag_write) tag_writes++;
  end

  // Offer one word and check that it acts in the next cycle
  task automatic write(input logic [3:0] address, input logic [11:0] value);
    cfg_data  = {address, value};
    cfg_valid = 1'b1;
    @(posedge clk);
    if (!cfg_ready) fail("word not taken");
    #1;
    cfg_valid = 1'b0;
  endtask

  task automatic check_reset_values(input string label);
    if (enable != 4'hf || window != 5'd16 || timeout != 12'd64) fail({label, ": register values"});
    for (int n = 0; n < 4; n++) if (chip_id[n] != 10'(n)) fail({label, ": chip identifier"});
  endtask

  initial begin
    // Reset release: ready rises after the third edge, so the fourth edge takes a word
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (cfg_ready) fail("ready after two edges");
    @(posedge clk);
    #1;
    if (!cfg_ready) fail("not ready after three edges");
    check_reset_values("after reset");

    // Registers
    write(4'd0, 12'h5);
    if (enable != 4'h5) fail("ENABLE");
    for (int n = 0; n < 4; n++) begin
      write(4'(1 + n), 12'(10'h3f0 + n));
      if (chip_id[n] != 10'(10'h3f0 + n)) fail("CHIP_ID");
    end
    write(4'd5, 12'd0);
    if (window != 5'd1) fail("WINDOW 0 not taken as 1");
    write(4'd5, 12'd7);
    if (window != 5'd7) fail("WINDOW 7");
    write(4'd5, 12'd16);
    if (window != 5'd16) fail("WINDOW 16");
    write(4'd5, 12'd17);
    if (window != 5'd16) fail("WINDOW 17 not taken as 16");
    write(4'd5, 12'h03f);
    if (window != 5'd16) fail("WINDOW 31 not taken as 16");
    write(4'd6, 12'd0);
    if (timeout != 12'd0) fail("TIMEOUT 0");
    write(4'd6, 12'hfff);
    if (timeout != 12'hfff) fail("TIMEOUT");
    write(4'd8, 12'h0a5);
    if (tag_value != 8'ha5 || !tag_write) fail("TAG");
    write(4'd7, 12'd0);
    if (!status_request) fail("STATUS");
    write(4'd9, 12'hfff);
    write(4'd15, 12'hfff);
    if (enable != 4'h5 || timeout != 12'hfff || window != 5'd16) fail("word to an unused address changed a register");
    @(posedge clk);
    #1;
    if (requests != 1 || tag_writes != 1) fail("status or tag pulse count");

    // Reset in mid-traffic: ready falls at once and the registers return
    cfg_data  = {4'd0, 12'h3};
    cfg_valid = 1'b1;
    rst_n     = 1'b0;
    #1;
    if (cfg_ready) fail("ready in reset");
    check_reset_values("in reset");
    @(posedge clk);
    #1;
    check_reset_values("word offered in reset");
    cfg_valid = 1'b0;

    if (errors == 0) $display("PASS config_unit");
    else $display("FAIL config_unit: %0d errors", errors);
    $finish;
  end

endmodule
