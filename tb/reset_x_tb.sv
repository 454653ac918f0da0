// Reset and unknown-value testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 13.333;

  logic          clk = 1'b0;
  logic          rst_n;
  logic [15:0]   cfg_data;
  logic          cfg_valid;
  logic          cfg_ready;
  logic [3:0]    stream_ready;
  logic [255:0]  hit_data;
  logic [7:0]    hit_lanes;
  logic [7:0]    hit_tag;
  logic          hit_last;
  logic          hit_status;
  logic          hit_valid;
  logic          hit_ready;
  logic [15:0]   scan_out;

  string phase = "start";
  bit    checking;
  bit    in_reset;
  int    samples;
  int    data_samples;
  int    status_beats;
  int    faults;

  always #(PERIOD / 2) clk = ~clk;

  ascella_hmd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream0_data  (64'd0),
    .stream1_data  (64'd0),
    .stream2_data  (64'd0),
    .stream3_data  (64'd0),
    .stream0_frame (1'b0),
    .stream1_frame (1'b0),
    .stream2_frame (1'b0),
    .stream3_frame (1'b0),
    .stream0_valid (1'b0),
    .stream1_valid (1'b0),
    .stream2_valid (1'b0),
    .stream3_valid (1'b0),
    .stream0_ready (stream_ready[0]),
    .stream1_ready (stream_ready[1]),
    .stream2_ready (stream_ready[2]),
    .stream3_ready (stream_ready[3]),
    .cfg_data      (cfg_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .hit_data      (hit_data),
    .hit_lanes     (hit_lanes),
    .hit_tag       (hit_tag),
    .hit_last      (hit_last),
    .hit_status    (hit_status),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Report a fault, the first few in full
  task automatic fault(string text);
    faults++;
    if (faults <= 20) begin
      $display("reset_x: FAIL at %0.1f ns in %s: %s", $realtime, phase, text);
    end
  endtask

  // Name the phase that follows
  task automatic enter(string name);
    phase = name;
    $display("reset_x: %s from %0.1f ns", name, $realtime);
  endtask

  // Check the control outputs, and the readies and hit_valid while in reset
  task automatic check_outputs();
    samples++;
    if ($isunknown(stream_ready)) fault($sformatf("stream ready %b", stream_ready));
    if ($isunknown(cfg_ready))    fault($sformatf("cfg_ready %b", cfg_ready));
    if ($isunknown(hit_valid))    fault($sformatf("hit_valid %b", hit_valid));
    if ($isunknown(hit_last))     fault($sformatf("hit_last %b", hit_last));
    if ($isunknown(hit_status))   fault($sformatf("hit_status %b", hit_status));
    if ($isunknown(hit_tag))      fault($sformatf("hit_tag %b", hit_tag));
    if ($isunknown(hit_lanes))    fault($sformatf("hit_lanes %b", hit_lanes));
    if (in_reset && (stream_ready !== 4'b0000 || cfg_ready !== 1'b0 || hit_valid !== 1'b0)) begin
      fault($sformatf("in reset with stream ready %b, cfg_ready %b, hit_valid %b",
                      stream_ready, cfg_ready, hit_valid));
    end
    if (hit_valid === 1'b1) begin
      data_samples++;
      if ($isunknown(hit_data)) fault("hit_data unknown while hit_valid is 1");
      if (hit_status === 1'b1) status_beats++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) check_outputs();
  end

  // Offer one configuration word and wait until it is taken
  task automatic write_config(logic [3:0] address, logic [11:0] value);
    @(negedge clk);
    cfg_data  = {address, value};
    cfg_valid = 1'b1;
    do @(posedge clk); while (cfg_ready !== 1'b1);
    #1;
    cfg_valid = 1'b0;
    cfg_data  = 16'd0;
  endtask

  initial begin
    // Start every register unknown, with the inputs quiet
    // The design's own assertions stay off until the reset is asserted,
    // because they would judge the unknown state before it.
    $assertoff;
    rst_n     = 1'b1;
    cfg_data  = 16'd0;
    cfg_valid = 1'b0;
    hit_ready = 1'b1;
    repeat (2) @(posedge clk);

    // Assert the reset between edges, and check from the next falling edge
    #(PERIOD / 10);
    enter("reset");
    rst_n    = 1'b0;
    in_reset = 1'b1;
    checking = 1'b1;
    $asserton;
    repeat (6) @(posedge clk);

    // Release it between edges; the block stays in reset for two more edges
    #(PERIOD / 10);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    in_reset = 1'b0;

    // Idle
    enter("idle");
    repeat (20) @(posedge clk);

    // Write the window, a chip identifier, the timeout and the enables, then
    // ask for a status beat
    enter("configuration");
    write_config(4'd5, 12'd8);
    write_config(4'd2, 12'h2ab);
    write_config(4'd6, 12'd32);
    write_config(4'd0, 12'hf);
    write_config(4'd7, 12'd0);
    enter("idle after configuration");
    repeat (40) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // Summary
    $display("reset_x: %0d samples of the control outputs, hit_data checked in %0d beats, %0d of them status beats",
             samples, data_samples, status_beats);
    if (status_beats == 0) begin
      fault("the status request gave no beat, so hit_data went unchecked");
    end
    if (faults != 0) begin
      $display("RESET_X FAIL %0d faults", faults);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
