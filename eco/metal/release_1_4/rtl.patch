--- a/rtl/rde.sv
+++ b/rtl/rde.sv
@@ -122,6 +122,8 @@
   logic [STATE_BITS-1:0] done_state;
 
   // egress
+  logic mark_limit;
+  logic [META_BITS-1:0] finish_meta;
   logic credit_return;
   logic departed;
 
@@ -366,6 +368,10 @@
     .done_state(done_state)
   );
 
+  // with CONTROL.MARK_LIMIT set, meta bit 31 leaves as the pass-limit flag
+  assign finish_meta[META_BITS-2:0] = done_meta[META_BITS-2:0];
+  assign finish_meta[META_BITS-1] = mark_limit ? done_pass_limit : done_meta[META_BITS-1];
+
   rde_egress u_egress (
     .clk(clk),
     .reset(reset),
@@ -373,7 +379,7 @@
     .test_enable(scan_en),
     .finish_valid(done_valid & done_finish),
     .finish_header(done_header),
-    .finish_meta(done_meta),
+    .finish_meta(finish_meta),
     .out_valid(out_valid),
     .out_ready(out_ready),
     .out_header(out_header),
@@ -397,6 +403,7 @@
     .port_reset(port_reset),
     .test_enable(scan_en),
     .enable(enable),
+    .mark_limit(mark_limit),
     .stage(stage),
     .access_request(access_request),
     .access_grant(access_grant),
--- a/rtl/rde_cfg_port.sv
+++ b/rtl/rde_cfg_port.sv
@@ -15,6 +15,7 @@
   input  logic port_reset,
   input  logic test_enable,
   output logic enable,
+  output logic mark_limit,
   output logic [255:0] stage,
   output logic access_request,
   input  logic access_grant,
@@ -177,7 +178,7 @@
       register_read = stage[32*stage_index +: 32];
     end else begin
       case (access_address)
-        ADDR_CONTROL: register_read = {31'b0, enable};
+        ADDR_CONTROL: register_read = {30'b0, mark_limit, enable};
         ADDR_STATUS: register_read = {23'b0, contexts_in_use};
         ADDR_ARRIVALS: register_read = arrivals;
         ADDR_DEPARTURES: register_read = departures;
@@ -257,10 +258,13 @@
 
   // control and counters
   always_ff @(posedge clk) begin
-    if (reset)
+    if (reset) begin
       enable <= 1'b0;
-    else if (register_serve & access_write & (access_address == ADDR_CONTROL))
+      mark_limit <= 1'b0;
+    end else if (register_serve & access_write & (access_address == ADDR_CONTROL)) begin
       enable <= access_data[0];
+      mark_limit <= access_data[1];
+    end
   end
 
   always_ff @(posedge clk) begin
