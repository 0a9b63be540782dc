diff --git a/rtl/fmt_packer.sv b/rtl/fmt_packer.sv
index 96fa3fb..4c1eef2 100644
--- a/rtl/fmt_packer.sv
+++ b/rtl/fmt_packer.sv
@@ -19,6 +19,7 @@ module fmt_packer
   input  logic [REGION_BITS-1:0]        sel_region,
   input  logic [COUNT_BITS-1:0]         sel_count,
   input  logic [N-1:0]                  sel_keep,
+  input  logic [COUNT_BITS-1:0]         sel_suppressed,
   input  logic [N*PACKED_BITS-1:0]      sel_cand,
 
   input  logic [BEAT_POINTER_BITS-1:0]  read_beat,
@@ -204,7 +205,7 @@ module fmt_packer
       end
       group_units[g] <= compact_units[g];
     end
-    region_header <= {sel_region, region_fits ? sel_count : COUNT_BITS'(0), !region_fits, 5'b00000};
+    region_header <= {sel_region, region_fits ? sel_count : COUNT_BITS'(0), !region_fits, region_fits ? sel_suppressed : COUNT_BITS'(0)};
     region_units <= fill_units[UNIT_POINTER_BITS-2:0];
   end
 
diff --git a/rtl/fmt_pkg.sv b/rtl/fmt_pkg.sv
index cc32947..da0e243 100644
--- a/rtl/fmt_pkg.sv
+++ b/rtl/fmt_pkg.sv
@@ -31,5 +31,6 @@ package fmt_pkg;
   localparam logic [2:0] CONFIG_TYPE = 3'd7;
   localparam logic [7:0] CENTER_BASE = 8'h00;
   localparam logic [7:0] LIMIT_BASE = 8'h20;
+  localparam logic [7:0] MIN_PT_BASE = 8'h40;
 
 endpackage
diff --git a/rtl/fmt_slice.sv b/rtl/fmt_slice.sv
index 85346ab..b494fa2 100644
--- a/rtl/fmt_slice.sv
+++ b/rtl/fmt_slice.sv
@@ -62,6 +62,9 @@ module fmt_slice
   logic [11:0]                 read_center_eta;
   logic [10:0]                 read_center_phi;
   logic [COUNT_BITS-1:0]       read_limit;
+  logic                        write_valid;
+  logic [7:0]                  write_addr;
+  logic [22:0]                 write_data;
 
   fmt_slice_regs u_regs (
     .clk             (clk),
@@ -73,7 +76,10 @@ module fmt_slice
     .read_region     (read_region),
     .read_center_eta (read_center_eta),
     .read_center_phi (read_center_phi),
-    .read_limit      (read_limit)
+    .read_limit      (read_limit),
+    .write_valid     (write_valid),
+    .write_addr      (write_addr),
+    .write_data      (write_data)
   );
 
   // compress
@@ -161,6 +167,40 @@ module fmt_slice
     .sel_close       (sel_close)
   );
 
+  // apply the per-type minimum pT
+  logic                       threshold_valid;
+  logic                       threshold_close;
+  logic                       threshold_last;
+  logic [REGION_BITS-1:0]     threshold_region;
+  logic [N-1:0]               threshold_keep;
+  logic [COUNT_BITS-1:0]      threshold_count;
+  logic [COUNT_BITS-1:0]      threshold_suppressed;
+
+  fmt_threshold u_threshold (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .scan_en              (scan_en),
+    .write_valid          (write_valid),
+    .write_addr           (write_addr),
+    .write_data           (write_data[14:0]),
+    .sort_valid           (sort_out_valid),
+    .sort_data            (sort_out_data),
+    .sel_valid            (sel_valid),
+    .sel_close            (sel_close),
+    .sel_last             (sel_last),
+    .sel_region           (sel_region),
+    .sel_cand             (sel_cand),
+    .sel_keep             (sel_keep),
+    .sel_count            (sel_count),
+    .threshold_valid      (threshold_valid),
+    .threshold_close      (threshold_close),
+    .threshold_last       (threshold_last),
+    .threshold_region     (threshold_region),
+    .threshold_keep       (threshold_keep),
+    .threshold_count      (threshold_count),
+    .threshold_suppressed (threshold_suppressed)
+  );
+
   // pack
   logic [BEAT_POINTER_BITS-1:0]  read_beat;
   logic [DESCRIPTOR_BITS-1:0]    descriptor_used;
@@ -180,12 +220,13 @@ module fmt_slice
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
-    .sel_valid       (sel_valid),
-    .sel_close       (sel_close),
-    .sel_last        (sel_last),
-    .sel_region      (sel_region),
-    .sel_count       (sel_count),
-    .sel_keep        (sel_keep),
+    .sel_valid       (threshold_valid),
+    .sel_close       (threshold_close),
+    .sel_last        (threshold_last),
+    .sel_region      (threshold_region),
+    .sel_count       (threshold_count),
+    .sel_keep        (threshold_keep),
+    .sel_suppressed  (threshold_suppressed),
     .sel_cand        (sel_cand),
     .read_beat       (read_beat),
     .descriptor_used (descriptor_used),
diff --git a/rtl/fmt_slice_regs.sv b/rtl/fmt_slice_regs.sv
index f7ddf01..4ae39d9 100644
--- a/rtl/fmt_slice_regs.sv
+++ b/rtl/fmt_slice_regs.sv
@@ -13,12 +13,12 @@ module fmt_slice_regs
   input  logic [$clog2(REGIONS)-1:0] read_region,
   output logic [11:0]             read_center_eta,
   output logic [10:0]             read_center_phi,
-  output logic [COUNT_BITS-1:0]   read_limit
-);
+  output logic [COUNT_BITS-1:0]   read_limit,
 
-  logic        write_valid;
-  logic [7:0]  write_addr;
-  logic [22:0] write_data;
+  output logic                    write_valid,
+  output logic [7:0]              write_addr,
+  output logic [22:0]             write_data
+);
 
   logic [11:0]           center_eta [REGIONS];
   logic [10:0]           center_phi [REGIONS];
diff --git a/rtl/fmt_threshold.sv b/rtl/fmt_threshold.sv
new file mode 100644
index 0000000..4b9b918
--- /dev/null
+++ b/rtl/fmt_threshold.sv
@@ -0,0 +1,231 @@
+// Per-type minimum pT
+module fmt_threshold
+  import fmt_pkg::*;
+(
+  input  logic                      clk,
+  input  logic                      rst_n,
+  input  logic                      scan_en,
+
+  input  logic                      write_valid,
+  input  logic [7:0]                write_addr,
+  input  logic [14:0]               write_data,
+
+  input  logic                      sort_valid,
+  input  logic [N*PACKED_BITS-1:0]  sort_data,
+
+  input  logic                      sel_valid,
+  input  logic                      sel_close,
+  input  logic                      sel_last,
+  input  logic [REGION_BITS-1:0]    sel_region,
+  input  logic [N*PACKED_BITS-1:0]  sel_cand,
+  input  logic [N-1:0]              sel_keep,
+  input  logic [COUNT_BITS-1:0]     sel_count,
+
+  output logic                      threshold_valid,
+  output logic                      threshold_close,
+  output logic                      threshold_last,
+  output logic [REGION_BITS-1:0]    threshold_region,
+  output logic [N-1:0]              threshold_keep,
+  output logic [COUNT_BITS-1:0]     threshold_count,
+  output logic [COUNT_BITS-1:0]     threshold_suppressed
+);
+
+  localparam int PT_BITS = 15;
+  localparam int TYPE_LOW = 35;
+  localparam int TYPES = 8;
+  localparam int RANK_BITS = $clog2(N);
+
+  // sorter register stages, counted as fmt_sorter counts them
+  localparam int LOG_N = $clog2(N);
+  localparam int SORT_LAYERS = LOG_N * (LOG_N + 1) / 2;
+  localparam int SORT_STAGES = SORT_LAYERS / 2;
+
+  // A region's last beat is compressed SORT_STAGES + 1 edges before select
+  // registers the region, and each rank's minimum is looked up on that same
+  // edge. A threshold write lands as many edges later than a limit write
+  // does, so that each region sees exactly the thresholds in force at its
+  // last beat, as for its limit.
+  localparam int WRITE_DELAY = SORT_STAGES + 1;
+
+  // decode a threshold address
+  logic min_pt_write;
+
+  assign min_pt_write = write_valid && write_addr[7:3] == MIN_PT_BASE[7:3];
+
+  // delay the write
+  for (genvar d = 0; d < WRITE_DELAY; d++) begin : g_delay
+    logic               valid_in;
+    logic [2:0]         type_in;
+    logic [PT_BITS-1:0] value_in;
+
+    logic               valid_q;
+    logic [2:0]         type_q;
+    logic [PT_BITS-1:0] value_q;
+
+    logic               gated_clk;
+
+    if (d == 0) begin : g_from_regs
+      assign valid_in = min_pt_write;
+      assign type_in = write_addr[2:0];
+      assign value_in = write_data;
+    end else begin : g_from_delay
+      assign valid_in = g_delay[d-1].valid_q;
+      assign type_in = g_delay[d-1].type_q;
+      assign value_in = g_delay[d-1].value_q;
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        valid_q <= 1'b0;
+      end else begin
+        valid_q <= valid_in;
+      end
+    end
+
+    fmt_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (valid_in),
+      .test_enable (scan_en),
+      .gated_clk   (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      type_q <= type_in;
+      value_q <= value_in;
+    end
+  end
+
+  // threshold registers, one gate each as in the register map
+  logic [PT_BITS-1:0] min_pt [TYPES];
+
+  for (genvar t = 0; t < TYPES; t++) begin : g_type
+    logic               type_write;
+    logic               min_clk;
+    logic [PT_BITS-1:0] min_q;
+
+    assign type_write = g_delay[WRITE_DELAY-1].valid_q && g_delay[WRITE_DELAY-1].type_q == 3'(t);
+
+    fmt_clock_gate u_min_gate (
+      .clk         (clk),
+      .enable      (type_write || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (min_clk)
+    );
+
+    always_ff @(posedge min_clk) begin
+      if (!rst_n) begin
+        min_q <= PT_BITS'(1);
+      end else begin
+        min_q <= g_delay[WRITE_DELAY-1].value_q;
+      end
+    end
+
+    assign min_pt[t] = min_q;
+  end
+
+  // Look up each rank's minimum as select registers the rank
+  // The 8-way lookup and its fan-out on the type bits then leave the cycle
+  // of the compare and the counts, which reads this register instead.
+  logic [PT_BITS-1:0] rank_min [N];
+  logic               lookup_clk;
+
+  fmt_clock_gate u_lookup_gate (
+    .clk         (clk),
+    .enable      (sort_valid),
+    .test_enable (scan_en),
+    .gated_clk   (lookup_clk)
+  );
+
+  for (genvar r = 0; r < N; r++) begin : g_lookup
+    always_ff @(posedge lookup_clk) begin
+      rank_min[r] <= min_pt[sort_data[r*PACKED_BITS + TYPE_LOW +: 3]];
+    end
+  end
+
+  // compare every candidate with the minimum of its type
+  logic [N-1:0] passing;
+  logic [N-1:0] suppressed;
+
+  for (genvar r = 0; r < N; r++) begin : g_rank
+    logic [PT_BITS-1:0] pt;
+    logic               present;
+    logic               reaches;
+
+    assign pt = sel_cand[r*PACKED_BITS +: PT_BITS];
+    assign present = pt != '0;
+    assign reaches = pt >= rank_min[r];
+
+    assign passing[r] = present && reaches;
+    assign suppressed[r] = present && !reaches;
+  end
+
+  // Keep a passing candidate while fewer passing ones than the limit come
+  // ahead of it. Fewer passing ones than nonzero ones can come ahead of a
+  // passing candidate, so min(limit, nonzero) serves as well as the limit.
+  // Select's keep mask marks exactly that many leading ranks, so it gives
+  // the limit in thermometer code here, and select's count gives it as a
+  // number below.
+  logic [N-1:0] keep;
+
+  for (genvar r = 0; r < N; r++) begin : g_keep
+    logic [RANK_BITS-1:0] ahead;
+
+    always_comb begin
+      ahead = '0;
+      for (int i = 0; i < r; i++) begin
+        ahead = ahead + RANK_BITS'(passing[i]);
+      end
+    end
+
+    assign keep[r] = passing[r] && sel_keep[ahead];
+  end
+
+  // count the passing and the suppressed candidates
+  logic [COUNT_BITS-1:0] passing_total;
+  logic [COUNT_BITS-1:0] suppressed_total;
+  logic [COUNT_BITS-1:0] count;
+
+  always_comb begin
+    passing_total = '0;
+    suppressed_total = '0;
+    for (int r = 0; r < N; r++) begin
+      passing_total = passing_total + COUNT_BITS'(passing[r]);
+      suppressed_total = suppressed_total + COUNT_BITS'(suppressed[r]);
+    end
+  end
+
+  // cap the count at the limit
+  assign count = passing_total < sel_count ? passing_total : sel_count;
+
+  // register the region when one arrives
+  logic gated_clk;
+
+  fmt_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (sel_valid),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  always_ff @(posedge gated_clk) begin
+    threshold_keep <= keep;
+    threshold_count <= count;
+    threshold_suppressed <= suppressed_total;
+  end
+
+  // carry the tokens
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold_valid <= 1'b0;
+      threshold_close <= 1'b0;
+      threshold_last <= 1'b0;
+      threshold_region <= '0;
+    end else begin
+      threshold_valid <= sel_valid;
+      threshold_close <= sel_close;
+      threshold_last <= sel_last;
+      threshold_region <= sel_region;
+    end
+  end
+
+endmodule
