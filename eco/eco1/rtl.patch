diff -ru a/rtl/mtc_collector.sv b/rtl/mtc_collector.sv
--- a/rtl/mtc_collector.sv
+++ b/rtl/mtc_collector.sv
@@ -9,6 +9,7 @@
   output logic        dump_start,
   output logic [1:0]  dump_phase,
   output logic        readout_done,
+  input  logic        set_advance,
   input  logic        sum_valid,
   input  logic [63:0] sum,
   output logic        res_tvalid,
@@ -47,15 +48,24 @@
   logic [2:0]   full;
   logic [2:0]   sent;
 
+  logic         readout_start;
+  logic         header_full;
+  logic         header_advance;
+  logic [15:0]  period_number;
+  logic [15:0]  set_number;
+
+  logic         drain_body;
   logic [1:0]   drain_store;
   logic [6:0]   drain_index;
   logic         drain_last;
   logic         space;
   logic         issue;
   logic         flight_valid;
+  logic         flight_header;
   logic [1:0]   flight_store;
   logic [2:0]   flight_end;
   logic         land_valid;
+  logic         land_header;
   logic [1:0]   land_store;
   logic [2:0]   land_end;
   logic [63:0]  land_data;
@@ -167,18 +177,58 @@
     end
   end
 
-  // Read the stores in stream order
+  // Take the header of each packet when its readout starts
+  // The header of the previous packet has been read by then, because it goes out ahead of
+  // store 0, which must be empty for the readout to start. The numbers advance when the
+  // header lands, so they stay fixed from the capture to the read.
+  assign readout_start = dump_start & (dump_phase == PHASE_HALF0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_full <= 1'b0;
+      header_advance <= 1'b0;
+    end else if (flush) begin
+      header_full <= 1'b0;
+      header_advance <= 1'b0;
+    end else if (readout_start) begin
+      header_full <= 1'b1;
+      header_advance <= set_advance;
+    end else if (issue && !drain_body) begin
+      header_full <= 1'b0;
+    end
+  end
+
+  // Count the packets and the configuration sets since the input opened
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period_number <= '0;
+      set_number <= '0;
+    end else if (flush) begin
+      period_number <= '0;
+      set_number <= '0;
+    end else if (land_valid && land_header) begin
+      period_number <= period_number + 16'd1;
+      set_number <= set_number + 16'(header_advance);
+    end
+  end
+
+  // Read the header and then the stores in stream order
   assign drain_last = (drain_store == PHASE_INTENSITY) ? (drain_index == INTENSITY_LAST) : (drain_index == HALF_LAST);
-  assign issue = !flush & full[drain_store] & space;
+  assign issue = !flush & space & (drain_body ? full[drain_store] : header_full);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      drain_body <= 1'b0;
       drain_store <= PHASE_HALF0;
       drain_index <= '0;
     end else if (flush) begin
+      drain_body <= 1'b0;
       drain_store <= PHASE_HALF0;
       drain_index <= '0;
+    end else if (issue && !drain_body) begin
+      drain_body <= 1'b1;
     end else if (issue && drain_last) begin
+      drain_body <= drain_store != PHASE_INTENSITY;
       drain_store <= (drain_store == PHASE_INTENSITY) ? PHASE_HALF0 : drain_store + 2'd1;
       drain_index <= '0;
     end else if (issue) begin
@@ -190,9 +240,11 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flight_valid <= 1'b0;
+      flight_header <= 1'b0;
       flight_store <= '0;
       flight_end <= '0;
       land_valid <= 1'b0;
+      land_header <= 1'b0;
       land_store <= '0;
       land_end <= '0;
     end else if (flush) begin
@@ -200,9 +252,11 @@
       land_valid <= 1'b0;
     end else begin
       flight_valid <= issue;
+      flight_header <= !drain_body;
       flight_store <= drain_store;
-      flight_end <= (issue && drain_last) ? (3'd1 << drain_store) : 3'd0;
+      flight_end <= (issue && drain_body && drain_last) ? (3'd1 << drain_store) : 3'd0;
       land_valid <= flight_valid;
+      land_header <= flight_header;
       land_store <= flight_store;
       land_end <= flight_end;
     end
@@ -211,8 +265,8 @@
   // Address the buffers, writing one half while the other drains
   assign write0 = word_in & (phase == PHASE_HALF0);
   assign write1 = word_in & (phase == PHASE_HALF1);
-  assign read0 = issue & (drain_store == PHASE_HALF0);
-  assign read1 = issue & (drain_store == PHASE_HALF1);
+  assign read0 = issue & drain_body & (drain_store == PHASE_HALF0);
+  assign read1 = issue & drain_body & (drain_store == PHASE_HALF1);
   assign index0 = write0 ? collect_index : drain_index;
   assign index1 = write1 ? collect_index : drain_index;
 
@@ -348,7 +402,7 @@
   );
 
   // Shift intensity words in during phase 2 and out to the stream
-  assign intensity_shift = (word_in & (phase == PHASE_INTENSITY)) | (land_valid & (land_store == PHASE_INTENSITY));
+  assign intensity_shift = (word_in & (phase == PHASE_INTENSITY)) | (land_valid & !land_header & (land_store == PHASE_INTENSITY));
 
   mtc_clock_gate u_intensity_gate (
     .clk         (clk),
@@ -367,11 +421,15 @@
 
   // Select the landed beat
   always_comb begin
-    case (land_store)
-      PHASE_HALF0: land_data = {data0b, data0a};
-      PHASE_HALF1: land_data = {data1b, data1a};
-      default: land_data = intensity[0];
-    endcase
+    if (land_header) begin
+      land_data = {32'd0, set_number, period_number};
+    end else begin
+      case (land_store)
+        PHASE_HALF0: land_data = {data0b, data0a};
+        PHASE_HALF1: land_data = {data1b, data1a};
+        default: land_data = intensity[0];
+      endcase
+    end
   end
 
   mtc_result_queue u_queue (
diff -ru a/rtl/mtc_config.sv b/rtl/mtc_config.sv
--- a/rtl/mtc_config.sv
+++ b/rtl/mtc_config.sv
@@ -18,6 +18,7 @@
   input  logic              dump_start,
   input  logic [1:0]        dump_phase,
   output logic              running,
+  output logic              armed,
   output logic [15:0]       period,
   output logic              cfg_valid,
   output logic [4:0]        cfg_addr,
@@ -34,7 +35,6 @@
   logic                 core_ready;
   logic                 pending;
   logic                 opening;
-  logic                 armed;
   logic                 writing;
   logic [4:0]           word_index;
   logic                 apply_first;
diff -ru a/rtl/mtc_pkg.sv b/rtl/mtc_pkg.sv
--- a/rtl/mtc_pkg.sv
+++ b/rtl/mtc_pkg.sv
@@ -57,7 +57,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h14D5_4001;
+  localparam logic [31:0] IDCODE = 32'h24D5_4001;
 
   // Memory BIST
   localparam int MACROS = 18;
diff -ru a/rtl/mtc_top.sv b/rtl/mtc_top.sv
--- a/rtl/mtc_top.sv
+++ b/rtl/mtc_top.sv
@@ -43,6 +43,7 @@
   logic                test_reset_n;
 
   logic                running;
+  logic                commit_armed;
   logic                flush;
   logic [15:0]         period;
   logic [3:0]          head_valid;
@@ -195,6 +196,7 @@
     .dump_start       (dump_start),
     .dump_phase       (dump_phase),
     .running          (running),
+    .armed            (commit_armed),
     .period           (period),
     .cfg_valid        (cfg_valid),
     .cfg_addr         (cfg_addr),
@@ -605,6 +607,7 @@
     .dump_start     (dump_start),
     .dump_phase     (dump_phase),
     .readout_done   (readout_done),
+    .set_advance    (commit_armed),
     .sum_valid      (sum_valid[4]),
     .sum            (sum[4]),
     .res_tvalid     (res_tvalid),
