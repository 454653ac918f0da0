// Hit bus output register and skid queue

module hit_output #(
  parameter int CONTROL_BITS = 82
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // beat from the lane packer, as its lanes, tag, last and status flags
  // above the lane choices
  input  logic                    beat_valid,
  input  logic [CONTROL_BITS-1:0] beat_control,
  output logic [1:0]              occupancy,
  output logic                    queued,

  // choices of the beat to load, and its data packed from them
  output logic [CONTROL_BITS-1:0] load_control,
  input  logic [255:0]            load_data,
  output logic                    load,

  // hit bus
  output logic [255:0]            hit_data,
  output logic [7:0]              hit_lanes,
  output logic [7:0]              hit_tag,
  output logic                    hit_last,
  output logic                    hit_status,
  output logic                    hit_valid,
  input  logic                    hit_ready
);

  logic [CONTROL_BITS-1:0] queue [2];
  logic [1:0]              queue_count;
  logic                    queue_read;
  logic                    queue_write;
  logic                    queue_any;
  logic                    output_free;
  logic                    beat_direct;
  logic                    queue_clk [2];
  logic                    output_clk;

  // The output register takes a new beat when it is empty or its beat is taken
  assign queue_any    = queue_count != 2'd0;
  assign queued       = queue_any;
  assign output_free  = !hit_valid || hit_ready;
  assign load         = output_free && (queue_any || beat_valid);
  assign beat_direct  = output_free && !queue_any && beat_valid;
  assign load_control = queue_any ? queue[queue_read] : beat_control;

  // Store every beat in the queue slot at the write index; the slot is
  // kept only when the beat could not go straight to the output register.
  // This keeps hit_ready away from the queue's load enables.
  for (genvar q = 0; q < 2; q++) begin : gen_queue
    logic [CONTROL_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && queue_write == 1'(q)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      word <= beat_control;
    end

    assign queue[q] = word;
  end

  // Queue pointers and the valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
      hit_valid   <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(beat_valid && !beat_direct) - 2'(output_free && queue_any);
      queue_read  <= queue_read ^ (output_free && queue_any);
      queue_write <= queue_write ^ (beat_valid && !beat_direct);
      hit_valid   <= output_free ? (queue_any || beat_valid) : 1'b1;
    end
  end

  assign occupancy = 2'(hit_valid) + queue_count;

  // Output register behind its own clock gate, so that hit_ready drives
  // one gate and a few control flops instead of every output bit
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_lanes  <= '0;
      hit_tag    <= '0;
      hit_last   <= 1'b0;
      hit_status <= 1'b0;
    end else begin
      {hit_lanes, hit_tag, hit_last, hit_status} <= load_control[CONTROL_BITS-1 -: 18];
    end
  end

  always_ff @(posedge output_clk) begin
    hit_data <= load_data;
  end

`ifndef SYNTHESIS
  // Check that the packer never overruns the queue
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && queue_count == 2'd2));
`endif

endmodule
