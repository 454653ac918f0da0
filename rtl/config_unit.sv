// Configuration registers

module config_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             release_n,

  // configuration channel
  input  logic [15:0]      cfg_data,
  input  logic             cfg_valid,
  output logic             cfg_ready,

  // registers
  output logic [3:0]       enable,
  output logic [3:0][9:0]  chip_id,
  output logic [4:0]       window,
  output logic [11:0]      timeout,
  output logic             status_request,
  output logic             tag_write,
  output logic [7:0]       tag_value
);

  localparam logic [3:0] ADDRESS_ENABLE  = 4'd0;
  localparam logic [3:0] ADDRESS_CHIP_ID = 4'd1;
  localparam logic [3:0] ADDRESS_WINDOW  = 4'd5;
  localparam logic [3:0] ADDRESS_TIMEOUT = 4'd6;
  localparam logic [3:0] ADDRESS_STATUS  = 4'd7;
  localparam logic [3:0] ADDRESS_TAG     = 4'd8;

  logic        accept;
  logic [3:0]  address;
  logic [11:0] value;
  logic [4:0]  window_clamped;

  assign accept  = cfg_valid && cfg_ready;
  assign address = cfg_data[15:12];
  assign value   = cfg_data[11:0];

  // Clamp the window to 1..16
  always_comb begin
    window_clamped = value[4:0];
    if (value[4:0] == 5'd0) begin
      window_clamped = 5'd1;
    end else if (value[4:0] > 5'd16) begin
      window_clamped = 5'd16;
    end
  end

  // Ready rises at the edge where the registers leave reset
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
    end
  end

  // Write the register that the word addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 4'hf;
      chip_id[0]     <= 10'd0;
      chip_id[1]     <= 10'd1;
      chip_id[2]     <= 10'd2;
      chip_id[3]     <= 10'd3;
      window         <= 5'd16;
      timeout        <= 12'd64;
      status_request <= 1'b0;
      tag_write      <= 1'b0;
      tag_value      <= '0;
    end else begin
      status_request <= accept && address == ADDRESS_STATUS;
      tag_write      <= accept && address == ADDRESS_TAG;
      if (accept) begin
        case (address)
          ADDRESS_ENABLE:  enable <= value[3:0];
          ADDRESS_WINDOW:  window <= window_clamped;
          ADDRESS_TIMEOUT: timeout <= value;
          ADDRESS_TAG:     tag_value <= value[7:0];
          default: begin
            for (int n = 0; n < 4; n++) begin
              if (address == ADDRESS_CHIP_ID + 4'(n)) begin
                chip_id[n] <= value[9:0];
              end
            end
          end
        endcase
      end
    end
  end

endmodule
