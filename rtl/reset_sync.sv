// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic release_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the logic in reset one edge longer than the ready flags
  // The first stage may be metastable, so only the second stage fans out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= 1'b0;
    end else begin
      stage3 <= stage2;
    end
  end

  // Scan controls the reset directly in test mode
  assign reset_n = test_mode ? rst_n : stage3;

  // Ready flags leave reset one edge ahead of the logic, so that a port
  // takes its first transfer at the edge where the logic leaves reset
  assign release_n = test_mode ? rst_n : stage2;

endmodule
