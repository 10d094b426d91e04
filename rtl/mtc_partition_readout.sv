// Partition readout sequencer

module mtc_partition_readout
  import mtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         dump_start,
  input  logic [1:0]                   dump_phase,
  output logic                         bank_read_valid,
  output logic [7:0]                   bank_read_address,
  input  logic [1:0][ACCUM_BITS-1:0]   bank_data,
  output logic                         intensity_clear,
  output logic [2:0]                   intensity_pair,
  input  logic [2*ACCUM_BITS-1:0]      intensity_data,
  output logic                         res_valid,
  output logic [2*ACCUM_BITS-1:0]      res_data,
  output logic                         finished
);

  localparam int INDEX_BITS = $clog2(HALF_WORDS);

  logic                  start;
  logic [1:0]            start_phase;
  logic                  active;
  logic [1:0]            phase;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] last_index;
  logic                  fetch_valid;
  logic [1:0]            fetch_phase;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  send_valid;
  logic [1:0]            send_phase;
  logic [INDEX_BITS-1:0] send_index;
  logic                  send_intensity;
  logic                  swap;

  // Register the start at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_phase <= '0;
    end else begin
      start <= dump_start;
      start_phase <= dump_phase;
    end
  end

  // Step through 128 word pairs, or 8 intensity pairs
  assign last_index = phase == PHASE_INTENSITY ? INDEX_BITS'(INTENSITY_WORDS - 1) : INDEX_BITS'(HALF_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      index <= '0;
    end else if (flush) begin
      active <= 1'b0;
      phase <= '0;
      index <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase <= start_phase;
      index <= '0;
    end else if (active) begin
      active <= index != last_index;
      index <= index + 1'b1;
    end
  end

  // Read both banks at one word address, half by half
  assign bank_read_valid = active && phase != PHASE_INTENSITY;
  assign bank_read_address = {phase[0], index};

  // Wait for the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_phase <= '0;
      fetch_index <= '0;
      send_valid <= 1'b0;
      send_phase <= '0;
      send_index <= '0;
    end else begin
      fetch_valid <= active && !flush;
      fetch_phase <= phase;
      fetch_index <= index;
      send_valid <= fetch_valid && !flush;
      send_phase <= fetch_phase;
      send_index <= fetch_index;
    end
  end

  // Bin 2k lies in bank k[0]^k[1], bin 2k+1 in the other
  assign send_intensity = send_phase == PHASE_INTENSITY;
  assign swap = send_index[0] ^ send_index[1];
  assign intensity_clear = send_valid && send_intensity;
  assign intensity_pair = send_index[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= send_valid && !flush;
      if (send_valid) begin
        if (send_intensity) begin
          res_data <= intensity_data;
        end else if (swap) begin
          res_data <= {bank_data[0], bank_data[1]};
        end else begin
          res_data <= {bank_data[1], bank_data[0]};
        end
      end
    end
  end

  assign finished = intensity_clear && send_index == INDEX_BITS'(INTENSITY_WORDS - 1);

endmodule
