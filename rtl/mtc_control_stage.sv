// Readout, configuration and BIST pipeline stage

module mtc_control_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_dump_start,
  input  logic [1:0]  in_dump_phase,
  input  logic        in_cfg_valid,
  input  logic [4:0]  in_cfg_addr,
  input  logic [23:0] in_cfg_data,
  input  logic        in_bist_mode,
  input  logic        in_bist_en,
  input  logic        in_bist_men,
  input  logic        in_bist_wen,
  input  logic        in_bist_port_b,
  input  logic [7:0]  in_bist_addr,
  input  logic        in_bist_value,
  input  logic        in_bist_checker,
  output logic        out_dump_start,
  output logic [1:0]  out_dump_phase,
  output logic        out_cfg_valid,
  output logic [4:0]  out_cfg_addr,
  output logic [23:0] out_cfg_data,
  output logic        out_bist_mode,
  output logic        out_bist_en,
  output logic        out_bist_men,
  output logic        out_bist_wen,
  output logic        out_bist_port_b,
  output logic [7:0]  out_bist_addr,
  output logic        out_bist_value,
  output logic        out_bist_checker,
  input  logic        dump_ready_in,
  output logic        dump_ready_out
);

  // Carry readout starts and configuration writes east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_dump_start <= 1'b0;
      out_dump_phase <= '0;
      out_cfg_valid <= 1'b0;
      out_cfg_addr <= '0;
      out_cfg_data <= '0;
    end else if (flush) begin
      out_dump_start <= 1'b0;
      out_cfg_valid <= 1'b0;
    end else begin
      out_dump_start <= in_dump_start;
      out_dump_phase <= in_dump_phase;
      out_cfg_valid <= in_cfg_valid;
      out_cfg_addr <= in_cfg_addr;
      out_cfg_data <= in_cfg_data;
    end
  end

  // Carry the BIST bus east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bist_mode <= 1'b0;
      out_bist_en <= 1'b0;
      out_bist_men <= 1'b0;
      out_bist_wen <= 1'b0;
      out_bist_port_b <= 1'b0;
      out_bist_addr <= '0;
      out_bist_value <= 1'b0;
      out_bist_checker <= 1'b0;
    end else begin
      out_bist_mode <= in_bist_mode;
      out_bist_en <= in_bist_en;
      out_bist_men <= in_bist_men;
      out_bist_wen <= in_bist_wen;
      out_bist_port_b <= in_bist_port_b;
      out_bist_addr <= in_bist_addr;
      out_bist_value <= in_bist_value;
      out_bist_checker <= in_bist_checker;
    end
  end

  // Return the readout flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready_out <= 1'b0;
    end else begin
      dump_ready_out <= dump_ready_in;
    end
  end

endmodule
