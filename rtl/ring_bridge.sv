// Core ends of the ring configuration and status crossings.
module ring_bridge (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        config_request,
  input  logic [1:0]  config_image,
  output logic        config_acknowledge,
  output logic        image_needed,
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [77:0] status_image,

  input  logic [15:0] symbol_count,
  input  logic [15:0] length_error_count,
  input  logic [15:0] saturation_count,
  input  logic [15:0] conflict_count,
  input  logic [5:0]  last_exponent,
  input  logic [7:0]  symbols_in_flight,

  output logic        config_round_mode,
  output logic        config_renorm_off
);

  // SYNCHRONISERS
  logic config_request_sync;
  logic status_request_sync;

  sync_2ff u_config_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_request),
    .q   (config_request_sync)
  );

  sync_2ff u_status_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // CONFIGURATION CAPTURE
  // The acknowledges have no reset. A core reset then cannot cut a
  // handshake short, and image_needed alone asks for a new image.
  logic config_capture;

  assign config_capture = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_sync;
  end

  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_round_mode <= config_image[0];
      config_renorm_off <= config_image[1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      image_needed <= 1'b1;
    else if (config_capture)
      image_needed <= 1'b0;
  end

  // STATUS SNAPSHOT
  logic status_capture;

  assign status_capture = status_request_sync && !status_acknowledge;

  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync;
  end

  always_ff @(posedge clk) begin
    if (status_capture)
      status_image <= {symbols_in_flight, last_exponent, conflict_count, saturation_count, length_error_count, symbol_count};
  end

endmodule
