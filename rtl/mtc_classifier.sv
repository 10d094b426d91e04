// Q-ring classifier

module mtc_classifier
  import mtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_valid,
  input  logic [4:0]             cfg_addr,
  input  logic [RADIUS_BITS-1:0] cfg_data,
  input  logic [PIXEL_BITS-1:0]  pixel,
  output logic [THRESHOLDS-1:0]  reached
);

  localparam int DISTANCE_BITS = 12;

  logic                          write_valid;
  logic [4:0]                    write_address;
  logic [RADIUS_BITS-1:0]        write_data;
  logic                          center_x_load;
  logic                          center_y_load;
  logic                          center_x_clock;
  logic                          center_y_clock;
  logic [CENTER_BITS-1:0]        center_x;
  logic [CENTER_BITS-1:0]        center_y;
  logic [RADIUS_BITS-1:0]        threshold [THRESHOLDS];

  logic [7:0]                    position_x;
  logic [6:0]                    position_y;
  logic [CENTER_BITS:0]          offset_x;
  logic [CENTER_BITS:0]          offset_y;
  logic [DISTANCE_BITS-1:0]      negated_x;
  logic [DISTANCE_BITS-1:0]      negated_y;
  logic [DISTANCE_BITS-1:0]      distance_x;
  logic [DISTANCE_BITS-1:0]      distance_y;
  logic [RADIUS_BITS-1:0]        square_x;
  logic [RADIUS_BITS-1:0]        square_y;
  logic [RADIUS_BITS-1:0]        radius;

  // Register configuration writes at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= cfg_valid;
      write_address <= cfg_addr;
      write_data <= cfg_data;
    end
  end

  // Clock the center and thresholds only when written
  assign center_x_load = write_valid && write_address == CFG_CENTER_X;
  assign center_y_load = write_valid && write_address == CFG_CENTER_Y;

  mtc_clock_gate u_center_x_gate (
    .clk         (clk),
    .enable      (center_x_load),
    .test_enable (scan_en),
    .gated_clk   (center_x_clock)
  );

  always_ff @(posedge center_x_clock or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
    end else begin
      center_x <= write_data[CENTER_BITS-1:0];
    end
  end

  mtc_clock_gate u_center_y_gate (
    .clk         (clk),
    .enable      (center_y_load),
    .test_enable (scan_en),
    .gated_clk   (center_y_clock)
  );

  always_ff @(posedge center_y_clock or negedge rst_n) begin
    if (!rst_n) begin
      center_y <= '0;
    end else begin
      center_y <= write_data[CENTER_BITS-1:0];
    end
  end

  for (genvar index = 0; index < THRESHOLDS; index++) begin : g_threshold
    logic                   threshold_load;
    logic                   threshold_clock;
    logic [RADIUS_BITS-1:0] level;

    assign threshold_load = write_valid && write_address == CFG_THRESHOLD1 + 5'(index);

    mtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (threshold_load),
      .test_enable (scan_en),
      .gated_clk   (threshold_clock)
    );

    always_ff @(posedge threshold_clock or negedge rst_n) begin
      if (!rst_n) begin
        level <= '0;
      end else begin
        level <= write_data;
      end
    end

    assign threshold[index] = level;
  end

  // Place the pixel center in quarter pixels
  assign position_x = {pixel[5:0], 2'b10};
  assign position_y = {pixel[10:6], 2'b10};

  // Take distances from the beam center
  assign offset_x = {5'b00000, position_x} - {center_x[CENTER_BITS-1], center_x};
  assign offset_y = {6'b000000, position_y} - {center_y[CENTER_BITS-1], center_y};
  assign negated_x = ~offset_x[DISTANCE_BITS-1:0] + 1'b1;
  assign negated_y = ~offset_y[DISTANCE_BITS-1:0] + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_x <= '0;
      distance_y <= '0;
    end else begin
      distance_x <= offset_x[CENTER_BITS] ? negated_x : offset_x[DISTANCE_BITS-1:0];
      distance_y <= offset_y[CENTER_BITS] ? negated_y : offset_y[DISTANCE_BITS-1:0];
    end
  end

  // Square the distances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_x <= '0;
      square_y <= '0;
    end else begin
      square_x <= RADIUS_BITS'(distance_x) * RADIUS_BITS'(distance_x);
      square_y <= RADIUS_BITS'(distance_y) * RADIUS_BITS'(distance_y);
    end
  end

  // Compare in the update cycle and carry the result with the record, away from the lanes.
  // Thresholds are written only while no record is in flight, so the ring is the same.
  assign radius = square_x + square_y;

  for (genvar index = 0; index < THRESHOLDS; index++) begin : g_compare
    assign reached[index] = radius >= threshold[index];
  end

endmodule
