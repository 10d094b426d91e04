// Per-ring intensity sums

module mtc_intensity_sums
  import mtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear_all,
  input  logic                    update_valid,
  input  logic [3:0]              update_ring,
  input  logic [COUNT_BITS-1:0]   update_count,
  input  logic                    read_clear,
  input  logic [2:0]              read_pair,
  output logic [2*ACCUM_BITS-1:0] pair_data
);

  logic [ACCUM_BITS-1:0] sum [RINGS];
  logic [ACCUM_BITS-1:0] next_sum;
  logic                  add_valid;
  logic [3:0]            add_ring;
  logic [COUNT_BITS-1:0] add_count;

  // Register the update away from the lane logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_ring <= '0;
      add_count <= '0;
    end else begin
      add_valid <= update_valid;
      add_ring <= update_ring;
      add_count <= update_count;
    end
  end

  // Share one adder, or load zeros for a clear
  assign next_sum = (clear_all || read_clear) ? '0 : sum[add_ring] + ACCUM_BITS'(add_count);

  // Clock each ring only when it changes
  for (genvar index = 0; index < RINGS; index++) begin : g_ring
    logic                  load;
    logic                  ring_clock;
    logic [ACCUM_BITS-1:0] total;

    assign load = clear_all || (add_valid && add_ring == 4'(index)) || (read_clear && read_pair == 3'(index / 2));

    mtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= next_sum;
      end
    end

    assign sum[index] = total;
  end

  assign pair_data = {sum[{read_pair, 1'b1}], sum[{read_pair, 1'b0}]};

endmodule
