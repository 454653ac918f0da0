// Ascella-HMD top level

module ascella_hmd #(
  parameter int SLICE_BITS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  stream0_data,
  input  logic [63:0]  stream1_data,
  input  logic [63:0]  stream2_data,
  input  logic [63:0]  stream3_data,
  input  logic         stream0_frame,
  input  logic         stream1_frame,
  input  logic         stream2_frame,
  input  logic         stream3_frame,
  input  logic         stream0_valid,
  input  logic         stream1_valid,
  input  logic         stream2_valid,
  input  logic         stream3_valid,
  output logic         stream0_ready,
  output logic         stream1_ready,
  output logic         stream2_ready,
  output logic         stream3_ready,
  input  logic [15:0]  cfg_data,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  output logic [255:0] hit_data,
  output logic [7:0]   hit_lanes,
  output logic [7:0]   hit_tag,
  output logic         hit_last,
  output logic         hit_status,
  output logic         hit_valid,
  input  logic         hit_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Size the staging FIFOs so that each stream can read ahead while the
  // builder holds a tag for a larger event on another stream. At 16 bits a
  // hit a 24-bit slice brings 1.5 hits a cycle, and 64 entries keep every
  // stream at 97% or more with event sizes drawn from 15 to 47 hits, or with
  // one stream in turn at 120 hits beside three at 40. Slices of 29 to 32
  // bits need 80 entries for the second case. Both depths cover the
  // seven-cycle credit loop of one stream at two hits a cycle.
  localparam int STAGE_DEPTH = (SLICE_BITS > 28) ? 80 : 64;

  logic             reset_n;
  logic             release_n;
  logic [3:0]       enable;
  logic [3:0][9:0]  chip_id;
  logic [4:0]       window;
  logic [11:0]      timeout;
  logic             status_request;
  logic             tag_write;
  logic [7:0]       tag_value;
  logic [7:0]       current_tag;

  logic [3:0][1:0]  hit_write;
  logic [3:0][31:0] hit_word0;
  logic [3:0][31:0] hit_word1;
  logic [3:0][10:0] buffer_free;
  logic [3:0][3:0]  credit_return;
  logic [3:0][1:0]  read_count;
  logic [3:0][31:0] read_even;
  logic [3:0][31:0] read_odd;

  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_kind;
  logic [3:0][7:0]  head_tag;
  logic [3:0]       head_complete;
  logic [3:0][15:0] head_hits;
  logic [3:0]       head_pop;
  logic [3:0]       frame_open;
  logic [3:0]       ahead_wait;
  logic [3:0]       pending_event;
  logic [3:0][9:0]  discard_count;
  logic [3:0][9:0]  error_count;

  // Chains are stitched in layout
  assign scan_out = '0;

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

  // Stream 0
  stream_decoder #(
    .SLICE_BITS (SLICE_BITS)
  ) u_stream0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .release_n     (release_n),
    .scan_en       (scan_en),
    .stream_data   (stream0_data),
    .stream_frame  (stream0_frame),
    .stream_valid  (stream0_valid),
    .stream_ready  (stream0_ready),
    .enable        (enable[0]),
    .chip_id       (chip_id[0]),
    .timeout       (timeout),
    .current_tag   (current_tag),
    .window        (window),
    .hit_write     (hit_write[0]),
    .hit_word0     (hit_word0[0]),
    .hit_word1     (hit_word1[0]),
    .buffer_free   (buffer_free[0]),
    .head_valid    (head_valid[0]),
    .head_kind     (head_kind[0]),
    .head_tag      (head_tag[0]),
    .head_complete (head_complete[0]),
    .head_error    (),
    .head_hits     (head_hits[0]),
    .head_pop      (head_pop[0]),
    .pending_event (pending_event[0]),
    .frame_open    (frame_open[0]),
    .ahead_wait    (ahead_wait[0]),
    .idle_timeout  (),
    .discard_count (discard_count[0]),
    .error_count   (error_count[0])
  );

  hit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .hit_write     (hit_write[0]),
    .hit_word0     (hit_word0[0]),
    .hit_word1     (hit_word1[0]),
    .buffer_free   (buffer_free[0]),
    .credit_return (credit_return[0]),
    .read_count    (read_count[0]),
    .read_even     (read_even[0]),
    .read_odd      (read_odd[0])
  );

  // Stream 1
  stream_decoder #(
    .SLICE_BITS (SLICE_BITS)
  ) u_stream1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .release_n     (release_n),
    .scan_en       (scan_en),
    .stream_data   (stream1_data),
    .stream_frame  (stream1_frame),
    .stream_valid  (stream1_valid),
    .stream_ready  (stream1_ready),
    .enable        (enable[1]),
    .chip_id       (chip_id[1]),
    .timeout       (timeout),
    .current_tag   (current_tag),
    .window        (window),
    .hit_write     (hit_write[1]),
    .hit_word0     (hit_word0[1]),
    .hit_word1     (hit_word1[1]),
    .buffer_free   (buffer_free[1]),
    .head_valid    (head_valid[1]),
    .head_kind     (head_kind[1]),
    .head_tag      (head_tag[1]),
    .head_complete (head_complete[1]),
    .head_error    (),
    .head_hits     (head_hits[1]),
    .head_pop      (head_pop[1]),
    .pending_event (pending_event[1]),
    .frame_open    (frame_open[1]),
    .ahead_wait    (ahead_wait[1]),
    .idle_timeout  (),
    .discard_count (discard_count[1]),
    .error_count   (error_count[1])
  );

  hit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .hit_write     (hit_write[1]),
    .hit_word0     (hit_word0[1]),
    .hit_word1     (hit_word1[1]),
    .buffer_free   (buffer_free[1]),
    .credit_return (credit_return[1]),
    .read_count    (read_count[1]),
    .read_even     (read_even[1]),
    .read_odd      (read_odd[1])
  );

  // Stream 2
  stream_decoder #(
    .SLICE_BITS (SLICE_BITS)
  ) u_stream2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .release_n     (release_n),
    .scan_en       (scan_en),
    .stream_data   (stream2_data),
    .stream_frame  (stream2_frame),
    .stream_valid  (stream2_valid),
    .stream_ready  (stream2_ready),
    .enable        (enable[2]),
    .chip_id       (chip_id[2]),
    .timeout       (timeout),
    .current_tag   (current_tag),
    .window        (window),
    .hit_write     (hit_write[2]),
    .hit_word0     (hit_word0[2]),
    .hit_word1     (hit_word1[2]),
    .buffer_free   (buffer_free[2]),
    .head_valid    (head_valid[2]),
    .head_kind     (head_kind[2]),
    .head_tag      (head_tag[2]),
    .head_complete (head_complete[2]),
    .head_error    (),
    .head_hits     (head_hits[2]),
    .head_pop      (head_pop[2]),
    .pending_event (pending_event[2]),
    .frame_open    (frame_open[2]),
    .ahead_wait    (ahead_wait[2]),
    .idle_timeout  (),
    .discard_count (discard_count[2]),
    .error_count   (error_count[2])
  );

  hit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .hit_write     (hit_write[2]),
    .hit_word0     (hit_word0[2]),
    .hit_word1     (hit_word1[2]),
    .buffer_free   (buffer_free[2]),
    .credit_return (credit_return[2]),
    .read_count    (read_count[2]),
    .read_even     (read_even[2]),
    .read_odd      (read_odd[2])
  );

  // Stream 3
  stream_decoder #(
    .SLICE_BITS (SLICE_BITS)
  ) u_stream3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .release_n     (release_n),
    .scan_en       (scan_en),
    .stream_data   (stream3_data),
    .stream_frame  (stream3_frame),
    .stream_valid  (stream3_valid),
    .stream_ready  (stream3_ready),
    .enable        (enable[3]),
    .chip_id       (chip_id[3]),
    .timeout       (timeout),
    .current_tag   (current_tag),
    .window        (window),
    .hit_write     (hit_write[3]),
    .hit_word0     (hit_word0[3]),
    .hit_word1     (hit_word1[3]),
    .buffer_free   (buffer_free[3]),
    .head_valid    (head_valid[3]),
    .head_kind     (head_kind[3]),
    .head_tag      (head_tag[3]),
    .head_complete (head_complete[3]),
    .head_error    (),
    .head_hits     (head_hits[3]),
    .head_pop      (head_pop[3]),
    .pending_event (pending_event[3]),
    .frame_open    (frame_open[3]),
    .ahead_wait    (ahead_wait[3]),
    .idle_timeout  (),
    .discard_count (discard_count[3]),
    .error_count   (error_count[3])
  );

  hit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .hit_write     (hit_write[3]),
    .hit_word0     (hit_word0[3]),
    .hit_word1     (hit_word1[3]),
    .buffer_free   (buffer_free[3]),
    .credit_return (credit_return[3]),
    .read_count    (read_count[3]),
    .read_even     (read_even[3]),
    .read_odd      (read_odd[3])
  );

  // Event builder and hit bus
  event_builder #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_builder (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_count     (read_count),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .credit_return  (credit_return),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_tag       (head_tag),
    .head_complete  (head_complete),
    .head_hits      (head_hits),
    .head_pop       (head_pop),
    .pending_event  (pending_event),
    .frame_open     (frame_open),
    .ahead_wait     (ahead_wait),
    .discard_count  (discard_count),
    .error_count    (error_count),
    .enable         (enable),
    .window         (window),
    .timeout        (timeout),
    .status_request (status_request),
    .tag_write      (tag_write),
    .tag_value      (tag_value),
    .current_tag    (current_tag),
    .hit_data       (hit_data),
    .hit_lanes      (hit_lanes),
    .hit_tag        (hit_tag),
    .hit_last       (hit_last),
    .hit_status     (hit_status),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready)
  );

endmodule
