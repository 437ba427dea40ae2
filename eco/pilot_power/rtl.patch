diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 797e9f8..f194c35 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -59,6 +59,7 @@ module axi_regs #(
   input  logic [23:0] if_word_in_use,
   input  logic [9:0]  search_bin,
   input  logic [31:0] peak_power,
+  input  logic [31:0] pilot_power,
 
   output logic        coef0_request,
   output logic        coef0_write,
@@ -90,6 +91,7 @@ module axi_regs #(
   localparam logic [9:0] ADDR_CARRIER0_WORD = 10'h00C;
   localparam logic [9:0] ADDR_CARRIER1_WORD = 10'h00D;
   localparam logic [9:0] ADDR_COEF_SEL = 10'h00E;
+  localparam logic [9:0] ADDR_PILOT_POWER = 10'h00F;
 
   localparam logic [31:0] ID_VALUE = 32'hC0DFE001;
 
@@ -182,12 +184,12 @@ module axi_regs #(
   assign write_coef_go = write_coef_access & (aw_address[2] ? carrier_free[aw_address[8]] : ~load_activity);
   assign write_register = write_ready & ~write_coef_access;
   assign write_enable = write_register & write_aligned;
-  assign write_mapped = write_coef_window | (write_aligned & (aw_address[11:6] == 6'd0) & (aw_address[5:2] != 4'hF));
+  assign write_mapped = write_coef_window | (write_aligned & (aw_address[11:6] == 6'd0));
 
   // read decode
   assign read_aligned = ar_address[1:0] == 2'd0;
   assign read_coef_window = read_aligned & (ar_address[11:9] == 3'b010);
-  assign read_mapped = read_coef_window | (read_aligned & (ar_address[11:6] == 6'd0) & (ar_address[5:2] != 4'hF));
+  assign read_mapped = read_coef_window | (read_aligned & (ar_address[11:6] == 6'd0));
   assign read_now = ar_held & ~read_coef_window;
 
   // a coefficient read whose carrier is free goes to the memory in its own handshake cycle, so
@@ -246,6 +248,7 @@ module axi_regs #(
       ADDR_CARRIER0_WORD: read_value = {8'd0, carrier0_word};
       ADDR_CARRIER1_WORD: read_value = {8'd0, carrier1_word};
       ADDR_COEF_SEL: read_value = {26'd0, coef_set1_q, 2'd0, coef_set0_q};
+      ADDR_PILOT_POWER: read_value = pilot_power;
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/copper_dfe.sv b/rtl/copper_dfe.sv
index ed848e2..68066ec 100644
--- a/rtl/copper_dfe.sv
+++ b/rtl/copper_dfe.sv
@@ -121,6 +121,7 @@ module copper_dfe #(
   logic        search_found;
   logic [9:0]  search_bin;
   logic [31:0] peak_power;
+  logic [31:0] pilot_power;
 
   // carrier results
   logic [31:0] result0_data;
@@ -250,7 +251,8 @@ module copper_dfe #(
     .searching(searching),
     .start_ignored(start_ignored),
     .loss_event(loss_event),
-    .search_miss(search_miss)
+    .search_miss(search_miss),
+    .pilot_power(pilot_power)
   );
 
   // carriers
@@ -364,6 +366,7 @@ module copper_dfe #(
     .if_word_in_use(frequency_word),
     .search_bin(search_bin),
     .peak_power(peak_power),
+    .pilot_power(pilot_power),
     .coef0_request(coef0_request),
     .coef0_write(coef0_write),
     .coef0_address(coef0_address),
diff --git a/rtl/pilot_loop.sv b/rtl/pilot_loop.sv
index 031d0b7..82335e6 100644
--- a/rtl/pilot_loop.sv
+++ b/rtl/pilot_loop.sv
@@ -34,7 +34,10 @@ module pilot_loop (
   output logic               searching,
   output logic               start_ignored,
   output logic               loss_event,
-  output logic               search_miss
+  output logic               search_miss,
+
+  // power of the last dump for the registers
+  output logic [31:0]        pilot_power
 );
 
   localparam logic signed [33:0] WORD_LOW = 34'sd2487637;
@@ -344,4 +347,17 @@ module pilot_loop (
 
   assign loss_event = loss_detected;
 
+  // power of the last dump, read as 0 until a dump follows the reset
+  logic power_loaded;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      power_loaded <= 1'b0;
+    end else if (error_valid) begin
+      power_loaded <= 1'b1;
+    end
+  end
+
+  assign pilot_power = (power_loaded && !rst) ? power : 32'd0;
+
 endmodule
