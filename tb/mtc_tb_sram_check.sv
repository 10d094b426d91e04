// Memory model comparison bench

module mtc_tb_sram_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Single-port macro pins
  logic        sp_men = 1'b0;
  logic        sp_wen = 1'b0;
  logic        sp_ren = 1'b0;
  logic [7:0]  sp_addr = '0;
  logic [63:0] sp_din = '0;
  logic [63:0] sp_bm = '0;
  logic [63:0] sp_dout;
  logic        sp_bist_en = 1'b0;
  logic        sp_bist_men = 1'b0;
  logic        sp_bist_wen = 1'b0;
  logic        sp_bist_ren = 1'b0;
  logic [7:0]  sp_bist_addr = '0;
  logic [63:0] sp_bist_din = '0;
  logic [63:0] sp_bist_bm = '0;

  // Two-port macro pins, port by port
  logic [1:0]       tp_men = '0;
  logic [1:0]       tp_wen = '0;
  logic [1:0]       tp_ren = '0;
  logic [1:0][7:0]  tp_addr = '0;
  logic [1:0][31:0] tp_din = '0;
  logic [1:0][31:0] tp_bm = '0;
  logic [1:0][31:0] tp_dout;
  logic             tp_bist_en = 1'b0;
  logic [1:0]       tp_bist_men = '0;
  logic [1:0]       tp_bist_wen = '0;
  logic [1:0]       tp_bist_ren = '0;
  logic [1:0][7:0]  tp_bist_addr = '0;
  logic [1:0][31:0] tp_bist_din = '0;
  logic [1:0][31:0] tp_bist_bm = '0;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_single (
    .A_CLK       (clk),
    .A_MEN       (sp_men),
    .A_WEN       (sp_wen),
    .A_REN       (sp_ren),
    .A_ADDR      (sp_addr),
    .A_DIN       (sp_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sp_dout),
    .A_BM        (sp_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (sp_bist_en),
    .A_BIST_MEN  (sp_bist_men),
    .A_BIST_WEN  (sp_bist_wen),
    .A_BIST_REN  (sp_bist_ren),
    .A_BIST_ADDR (sp_bist_addr),
    .A_BIST_DIN  (sp_bist_din),
    .A_BIST_BM   (sp_bist_bm)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_dual (
    .A_CLK       (clk),
    .A_MEN       (tp_men[0]),
    .A_WEN       (tp_wen[0]),
    .A_REN       (tp_ren[0]),
    .A_ADDR      (tp_addr[0]),
    .A_DIN       (tp_din[0]),
    .A_DLY       (1'b1),
    .A_DOUT      (tp_dout[0]),
    .A_BM        (tp_bm[0]),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (tp_bist_en),
    .A_BIST_MEN  (tp_bist_men[0]),
    .A_BIST_WEN  (tp_bist_wen[0]),
    .A_BIST_REN  (tp_bist_ren[0]),
    .A_BIST_ADDR (tp_bist_addr[0]),
    .A_BIST_DIN  (tp_bist_din[0]),
    .A_BIST_BM   (tp_bist_bm[0]),
    .B_CLK       (clk),
    .B_MEN       (tp_men[1]),
    .B_WEN       (tp_wen[1]),
    .B_REN       (tp_ren[1]),
    .B_ADDR      (tp_addr[1]),
    .B_DIN       (tp_din[1]),
    .B_DLY       (1'b1),
    .B_DOUT      (tp_dout[1]),
    .B_BM        (tp_bm[1]),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (tp_bist_en),
    .B_BIST_MEN  (tp_bist_men[1]),
    .B_BIST_WEN  (tp_bist_wen[1]),
    .B_BIST_REN  (tp_bist_ren[1]),
    .B_BIST_ADDR (tp_bist_addr[1]),
    .B_BIST_DIN  (tp_bist_din[1]),
    .B_BIST_BM   (tp_bist_bm[1])
  );

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Random operation on every pin set; the pins of the inactive mode get noise too
  task automatic drive(input bit first_pass, input int address, input bit sp_quiet, input bit tp_quiet);
    sp_men = !sp_quiet && (first_pass || $urandom_range(3) != 0);
    sp_wen = first_pass || $urandom_range(1);
    sp_ren = $urandom_range(1);
    sp_addr = first_pass ? 8'(address) : 8'($urandom);
    sp_din = random64();
    sp_bm = first_pass ? '1 : random64();
    sp_bist_men = !sp_quiet && $urandom_range(3) != 0;
    sp_bist_wen = $urandom_range(1);
    sp_bist_ren = $urandom_range(1);
    sp_bist_addr = 8'($urandom);
    sp_bist_din = random64();
    sp_bist_bm = random64();
    for (int p = 0; p < 2; p++) begin
      tp_men[p] = !tp_quiet && (first_pass ? p == 0 : $urandom_range(3) != 0);
      tp_wen[p] = first_pass || $urandom_range(1);
      tp_ren[p] = $urandom_range(1);
      tp_addr[p] = first_pass ? 8'(address) : 8'($urandom);
      tp_din[p] = $urandom;
      tp_bm[p] = first_pass ? '1 : $urandom;
      tp_bist_men[p] = !tp_quiet && $urandom_range(3) != 0;
      tp_bist_wen[p] = $urandom_range(1);
      tp_bist_ren[p] = $urandom_range(1);
      tp_bist_addr[p] = 8'($urandom);
      tp_bist_din[p] = $urandom;
      tp_bist_bm[p] = $urandom;
    end

    // Keep the two ports off one address while either writes, where the order is free
    if (tp_addr[1] == tp_addr[0] && (tp_wen[0] || tp_wen[1])) tp_addr[1] = tp_addr[0] + 8'd1;
    if (tp_bist_addr[1] == tp_bist_addr[0] && (tp_bist_wen[0] || tp_bist_wen[1])) tp_bist_addr[1] = tp_bist_addr[0] + 8'd1;
  endtask

  // Print the outputs after every edge; the shell script compares two builds line by line
  initial begin
    int seed;
    int sp_quiet;
    int tp_quiet;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("memory check: seed %0d, %0d cycles", seed, CYCLES);

    // Write every word through the functional pins first, so that no read sees the random start
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      drive(1'b1, a, 1'b0, 1'b0);
    end

    // Random traffic; BIST_EN changes only with both enables low a cycle before and after
    sp_quiet = 0;
    tp_quiet = 0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      if (sp_quiet > 0) begin
        sp_quiet--;
        if (sp_quiet == 2) sp_bist_en = !sp_bist_en;
      end else if ($urandom_range(199) == 0) begin
        sp_quiet = 4;
      end
      if (tp_quiet > 0) begin
        tp_quiet--;
        if (tp_quiet == 2) tp_bist_en = !tp_bist_en;
      end else if ($urandom_range(199) == 0) begin
        tp_quiet = 4;
      end
      drive(1'b0, 0, sp_quiet != 0, tp_quiet != 0);
      @(posedge clk);
      #1 $display("%0d %016h %08h %08h", c, sp_dout, tp_dout[0], tp_dout[1]);
    end
    $display("memory check: done");
    $finish;
  end

endmodule
