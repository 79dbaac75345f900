diff -ruN a/rtl/envelope.sv b/rtl/envelope.sv
--- a/rtl/envelope.sv
+++ b/rtl/envelope.sv
@@ -13,6 +13,7 @@
   input  logic [25:0] mean_floor,
   output logic [25:0] envelope0,
   output logic [25:0] envelope1,
+  output logic [25:0] noise,
   output logic [1:0]  crossing
 );
 
@@ -110,6 +111,8 @@
     end
   end
 
+  assign noise = mean;
+
   // Form -K M - 1 in carry-save form, shared by both samples
   always_comb begin
     logic [MAX_ROWS-1:0][39:0] rows;
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -22,6 +22,7 @@
   output logic [1:0]         crossing,
   output logic [25:0]        env0,
   output logic [25:0]        env1,
+  output logic [25:0]        noise,
   output logic [ORDER*16-1:0] coef,
   input  logic               rec_write,
   input  logic               rec_bank,
@@ -157,6 +158,7 @@
     .mean_floor(cfg_mfloor),
     .envelope0 (env0),
     .envelope1 (env1),
+    .noise     (noise),
     .crossing     (crossing)
   );
 
diff -ruN a/rtl/radio_trigger.sv b/rtl/radio_trigger.sv
--- a/rtl/radio_trigger.sv
+++ b/rtl/radio_trigger.sv
@@ -97,6 +97,8 @@
   logic [25:0]          env_b1;
   logic [ORDER*16-1:0]  coef_a;
   logic [ORDER*16-1:0]  coef_b;
+  logic [25:0]          noise_a;
+  logic [25:0]          noise_b;
   logic [31:0]          rd_data_a;
   logic [31:0]          rd_data_b;
   logic [159:0]         bist_rdata_a;
@@ -239,7 +241,9 @@
     .queue_count   (queue_count),
     .lost_pulse    (lost_pulse),
     .coef_a        (coef_a),
-    .coef_b        (coef_b)
+    .coef_b        (coef_b),
+    .noise_a       (noise_a),
+    .noise_b       (noise_b)
   );
 
   // Start and stop
@@ -303,6 +307,7 @@
     .env0        (env_a0),
     .env1        (env_a1),
     .coef        (coef_a),
+    .noise       (noise_a),
     .rec_write   (rec_write),
     .rec_bank    (rec_bank),
     .rec_addr    (rec_addr),
@@ -344,6 +349,7 @@
     .env0        (env_b0),
     .env1        (env_b1),
     .coef        (coef_b),
+    .noise       (noise_b),
     .rec_write   (rec_write),
     .rec_bank    (rec_bank),
     .rec_addr    (rec_addr),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -43,7 +43,9 @@
   input  logic [8:0]            queue_count,
   input  logic                  lost_pulse,
   input  logic [ORDER*16-1:0]   coef_a,
-  input  logic [ORDER*16-1:0]   coef_b
+  input  logic [ORDER*16-1:0]   coef_b,
+  input  logic [25:0]           noise_a,
+  input  logic [25:0]           noise_b
 );
 
   // Word addresses
@@ -60,6 +62,8 @@
   localparam logic [9:0] ADDR_PRETRIG  = 10'h00A;
   localparam logic [9:0] ADDR_LOST     = 10'h00B;
   localparam logic [9:0] ADDR_MBIST    = 10'h00C;
+  localparam logic [9:0] ADDR_NOISE_A  = 10'h00D;
+  localparam logic [9:0] ADDR_NOISE_B  = 10'h00E;
   localparam logic [9:0] ADDR_COEF_A   = 10'h010;
   localparam logic [9:0] ADDR_COEF_B   = 10'h018;
 
@@ -203,6 +207,8 @@
       ADDR_PRETRIG:  access_rdata[8:0]  = cfg_pretrig;
       ADDR_LOST:     access_rdata[15:0] = lost;
       ADDR_MBIST:    access_rdata[10:0] = mbist_result;
+      ADDR_NOISE_A:  access_rdata[25:0] = noise_a;
+      ADDR_NOISE_B:  access_rdata[25:0] = noise_b;
       default: begin
         if (coef_a_hit) begin
           access_rdata = {{16{coef_a_word[15]}}, coef_a_word};
