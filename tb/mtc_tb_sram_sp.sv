// Single-port 256x64 memory model

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 64;
  localparam int WORDS = 256;

  // Left uninitialised, so that a random start fills the array
  logic [WIDTH-1:0] memory [WORDS];

  mtc_tb_memory_fault_pkg::memory_fault_t faults[$];
  int runs_limit = 0;
  int runs_ended = 0;
  int bist_cycles = 0;

  initial begin
    mtc_tb_memory_fault_pkg::faults_of($sformatf("%m"), WIDTH, WORDS, faults);
    runs_limit = mtc_tb_memory_fault_pkg::fault_runs();
  end

  // Force the stuck cells of one word
  function automatic logic [WIDTH-1:0] stuck(logic [7:0] address, logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (runs_limit == 0 || runs_ended < runs_limit) begin
      foreach (faults[i]) begin
        if (faults[i].address == int'(address)) result[faults[i].bit_index] = faults[i].value;
      end
    end
    return result;
  endfunction

  // Functional operations: read, write, or write-through, which returns the word written
  always @(posedge A_CLK) begin
    logic [WIDTH-1:0] word;
    if (!A_BIST_EN && A_MEN && (A_WEN || A_REN)) begin
      word = stuck(A_ADDR, A_WEN ? (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) : memory[A_ADDR]);
      if (A_WEN) memory[A_ADDR] <= word;
      if (A_REN) A_DOUT <= word;
    end
  end

  // BIST operations, the same on the BIST pins
  always @(posedge A_BIST_CLK) begin
    logic [WIDTH-1:0] word;
    if (A_BIST_EN && A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)) begin
      word = stuck(A_BIST_ADDR, A_BIST_WEN ? (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM) : memory[A_BIST_ADDR]);
      if (A_BIST_WEN) memory[A_BIST_ADDR] <= word;
      if (A_BIST_REN) A_DOUT <= word;
    end
  end

  // Count BIST runs. A run ends when BIST_EN falls after 1,000 cycles or more, so that
  // a short pulse from a random start before reset is not counted.
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) begin
      bist_cycles <= bist_cycles + 1;
    end else begin
      if (bist_cycles >= 1000) runs_ended <= runs_ended + 1;
      bist_cycles <= 0;
    end
  end

  // Check the datasheet rule that the enables are low at the clock edges on either side of a
  // change of BIST_EN. The check starts after 1,000 cycles, so that a random start before
  // reset is not judged, and it pauses while the bench marks a core reset in effect.
  int clock_count = 0;
  logic bist_en_before = 1'b0;
  logic enabled_before = 1'b0;

  always @(posedge A_CLK) begin
    if (clock_count >= 1000 && !mtc_tb_memory_fault_pkg::core_reset_active && A_BIST_EN != bist_en_before && (enabled_before || A_MEN || A_BIST_MEN))
      $error("%m: memory enable high at a change of BIST_EN");
    if (clock_count < 1000) clock_count <= clock_count + 1;
    bist_en_before <= A_BIST_EN;
    enabled_before <= A_MEN || A_BIST_MEN;
  end

endmodule
