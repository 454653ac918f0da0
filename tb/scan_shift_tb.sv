// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 40.0;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  int          max_length;
  int          check_bits;
  bit          sent [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          failed;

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
    .stream0_ready (),
    .stream1_ready (),
    .stream2_ready (),
    .stream3_ready (),
    .cfg_data      (16'd0),
    .cfg_valid     (1'b0),
    .cfg_ready     (),
    .hit_data      (),
    .hit_lanes     (),
    .hit_tag       (),
    .hit_last      (),
    .hit_status    (),
    .hit_valid     (),
    .hit_ready     (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Step a chain's 32-bit Galois LFSR and return its next pattern bit
  function automatic bit next_bit(int chain);
    bit out;
    out = state[chain][0];
    state[chain] = state[chain] >> 1;
    if (out) begin
      state[chain] ^= 32'hA300_0000;
    end
    return out;
  endfunction

  initial begin
    int cycle;
    int finished;
    bit value;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 4096;
    end
    if (!$value$plusargs("check_bits=%d", check_bits)) begin
      check_bits = 256;
    end
    if (max_length + check_bits > MAX_CYCLES) begin
      $fatal(1, "max_length plus check_bits exceeds %0d cycles", MAX_CYCLES);
    end

    // Hold shift mode with the reset released; every flop starts unknown
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]          = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);
      length[chain]         = -1;
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan_shift: %0d chains, lengths up to %0d, %0d bits compared on each",
             CHAINS, max_length, check_bits);

    // Shift the patterns in and compare what comes out
    // The first known bit at a scan output is the first pattern bit, because
    // every flop starts unknown, so its cycle is the chain length.
    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);
      finished = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0 && compared[chain] < check_bits) begin
          if (scan_out[chain] !== 1'(sent[chain][cycle - length[chain]])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle - length[chain];
            end
            mismatches[chain]++;
          end
          compared[chain]++;
        end
        if (compared[chain] == check_bits || (length[chain] < 0 && cycle >= max_length)) begin
          finished++;
        end
      end
      if (finished == CHAINS) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = next_bit(chain);
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %2d length none: no known bit within %0d cycles FAIL", chain, max_length);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("chain %2d length %0d: %0d of %0d bits wrong, first at bit %0d FAIL",
                 chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %2d length %0d: %0d bits match pass", chain, length[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d shift cycles, %0.1f us simulated", cycle, $realtime / 1000.0);
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
