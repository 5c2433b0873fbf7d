diff --git a/rtl/bist_if.sv b/rtl/bist_if.sv
index d3d8fa1..753b3a5 100644
--- a/rtl/bist_if.sv
+++ b/rtl/bist_if.sv
@@ -7,6 +7,9 @@ module bist_if
   input  logic                      rst_n,
   input  logic                      rst_sync,
 
+  // A table access is sampled by the macros at the end of this cycle
+  input  logic                      table_sample,
+
   // North-edge ports
   input  logic                      bist_en,
   input  logic [2*VIEWS-1:0]        bist_men,
@@ -40,6 +43,9 @@ module bist_if
 
   // No asynchronous reset on the pin flops, so that a reset never moves a
   // macro pin inside its hold window. The enables clear at a clock edge.
+  // The select does not rise at the edge where a macro samples a table
+  // access: the SRAM datasheet allows no access in the cycle before a change
+  // of the select, so the rise waits one cycle.
   always_ff @(posedge clk) begin
     if (rst_sync) begin
       bist_active <= 1'b0;
@@ -47,7 +53,7 @@ module bist_if
       ram_bist_wen <= 1'b0;
       ram_bist_ren <= 1'b0;
     end else begin
-      bist_active <= bist_en;
+      bist_active <= bist_en && (bist_active || !table_sample);
       ram_bist_men <= bist_men;
       ram_bist_wen <= bist_wen;
       ram_bist_ren <= bist_ren;
diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 2249ac9..de60a90 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -39,6 +39,7 @@ module cfg_regs
   // Status
   input  logic [BUSY_W-1:0]         busy,
   input  logic                      bist_active,
+  output logic                      table_sample,
 
   // Table access, buses shared by the three views
   output logic                      table_write,
@@ -205,6 +206,10 @@ module cfg_regs
   end
 
   assign decode = (state == DECODE);
+
+  // A macro samples a table access at the end of the SAMPLE cycle. The BIST
+  // select must not rise at that edge, so bist_if holds it low for a cycle.
+  assign table_sample = (state == SAMPLE);
   assign register_write = decode && register_hit && stage_write && !refused;
   assign table_start = decode && table_hit && !refused;
 
diff --git a/rtl/macroom_ecf.sv b/rtl/macroom_ecf.sv
index 581c99f..b01a6b2 100644
--- a/rtl/macroom_ecf.sv
+++ b/rtl/macroom_ecf.sv
@@ -113,6 +113,7 @@ module macroom_ecf
   logic                              bist_discard;
   logic [BUSY_SOURCES-1:0]           busy;
   logic                              bist_active;
+  logic                              table_sample;
   logic                              table_write;
   logic [VIEWS-1:0]                  gain_cfg_en;
   logic [5:0]                        gain_cfg_addr;
@@ -153,6 +154,7 @@ module macroom_ecf
     .dropped_peaks_w(dropped_count[2]),
     .busy(busy),
     .bist_active(bist_active),
+    .table_sample(table_sample),
     .table_write(table_write),
     .gain_cfg_en(gain_cfg_en),
     .gain_cfg_addr(gain_cfg_addr),
@@ -178,6 +180,7 @@ module macroom_ecf
     .clk(clk_trig),
     .rst_n(rst_trig_sync_n),
     .rst_sync(rst_trig_sync),
+    .table_sample(table_sample),
     .bist_en(bist_en),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
