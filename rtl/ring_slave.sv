// Register slave on the control ring, with the ring ends of the configuration and status crossings.
module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        config_request,
  output logic [1:0]  config_image,     // holding register, no reset
  input  logic        config_acknowledge,
  input  logic        image_needed,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [77:0] status_image
);

  localparam logic [7:0]  PAGE = 8'hD0;
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_SYMBOLS = 8'h02;
  localparam logic [7:0]  ADDR_EVENTS = 8'h03;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h04;
  localparam logic [7:0]  ADDR_EXPONENT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h44465431;

  // RESET
  logic ring_rst_n_sync;
  logic reset_pipe;
  logic ring_reset;

  reset_sync u_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    reset_pipe <= !ring_rst_n_sync;
    ring_reset <= reset_pipe;
  end

  // SYNCHRONISERS
  // The chains have no reset, so that their outputs show the core side
  // again in the first cycle after a ring reset.
  logic config_acknowledge_sync;
  logic status_acknowledge_sync;
  logic image_needed_sync;

  sync_2ff u_config_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  sync_2ff u_status_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  sync_2ff u_image_needed_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (image_needed),
    .q   (image_needed_sync)
  );

  // DECODE
  logic [7:0] offset;
  logic       served;
  logic       register_write;
  logic       control_write;

  assign offset = ring_in_addr[7:0];
  assign served = ring_in_valid && !ring_in_ack && (ring_in_addr[15:8] == PAGE);
  assign register_write = served && ring_in_write;
  assign control_write = register_write && (offset == ADDR_CONTROL);

  // WRITABLE REGISTERS
  logic [1:0]  control;                 // renorm_off, round_mode
  logic [31:0] scratch;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= '0;
      scratch <= '0;
    end
    else begin
      if (control_write)
        control <= ring_in_data[1:0];
      if (register_write && (offset == ADDR_SCRATCH))
        scratch <= ring_in_data;
    end
  end

  // CONFIGURATION HANDSHAKE
  logic config_dirty;
  logic config_load;

  // No load while the request is held clear: a ring reset that cuts a transfer
  // short leaves the core taking the image for up to two more clk edges.
  assign config_load = ring_rst_n_sync && !ring_reset && !config_request && !config_acknowledge_sync && (config_dirty || image_needed_sync);

  // The requests that cross to the core clear asynchronously from the
  // synchronizer as well, so that they are low from power-up until ring_reset
  // holds the rest of the domain: the core acts on them as soon as its own
  // reset ends, which can come first.
  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync)
      config_request <= 1'b0;
    else if (ring_reset)
      config_request <= 1'b0;
    else if (config_load)
      config_request <= 1'b1;
    else if (config_acknowledge_sync)
      config_request <= 1'b0;
  end

  // A write in the same cycle as a load keeps the flag, so the new value follows
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      config_dirty <= 1'b1;
    else if (control_write && (ring_in_data[1:0] != control))
      config_dirty <= 1'b1;
    else if (config_load)
      config_dirty <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (config_load)
      config_image <= control;
  end

  // STATUS HANDSHAKE
  logic        status_copy_enable;
  logic [77:0] status_copy;

  assign status_copy_enable = status_request && status_acknowledge_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync)
      status_request <= 1'b0;
    else
      status_request <= !ring_reset && !status_acknowledge_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      status_copy <= '0;
    else if (status_copy_enable)
      status_copy <= status_image;
  end

  // READ MUX
  logic [31:0] read_data;

  always_comb begin
    case (offset)
      ADDR_ID:       read_data = ID_VALUE;
      ADDR_CONTROL:  read_data = {30'd0, control};
      ADDR_SYMBOLS:  read_data = status_copy[31:0];
      ADDR_EVENTS:   read_data = status_copy[63:32];
      ADDR_SCRATCH:  read_data = scratch;
      ADDR_EXPONENT: read_data = {16'd0, status_copy[77:70], 2'd0, status_copy[69:64]};
      default:       read_data = '0;
    endcase
  end

  // FORWARDING
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid && !ring_reset;
    ring_out_write <= ring_in_write;
    ring_out_ack <= ring_in_ack || served;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (served && !ring_in_write) ? read_data : ring_in_data;
  end

endmodule
