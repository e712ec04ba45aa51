diff --git a/rtl/top/tc_core_registers.sv b/rtl/top/tc_core_registers.sv
index 8718f0b..b238797 100644
--- a/rtl/top/tc_core_registers.sv
+++ b/rtl/top/tc_core_registers.sv
@@ -14,6 +14,7 @@ module tc_core_registers
   input  logic                      phase_set,
   input  logic                      bx_phase,
   input  logic                      bcr_error,
+  input  logic                      orbit_error,
   input  logic                      buffer_ready,
   input  logic                      frame_written,
   output logic [1:0]                offset,
@@ -25,7 +26,7 @@ module tc_core_registers
   input  logic [CFG_RDATA_BITS-1:0] cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7C01_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7C01_0101;
   localparam logic [CFG_ADDR_BITS-1:0] OFFSET_ADDRESS = 8'h84;
 
   typedef enum logic [2:0] {
@@ -46,12 +47,14 @@ module tc_core_registers
   logic [CFG_WDATA_BITS-1:0] lane_wdata;
   logic                      control_write;
   logic                      clear_bcr_error;
+  logic                      clear_orbit_error;
   logic                      offset_pending;
   logic                      offset_send;
   logic                      cfg_load;
   logic                      control_clk;
   logic                      cfg_clk;
   logic                      bcr_error_flag;
+  logic                      orbit_error_flag;
   logic [31:0]               event_count;
   read_source_t              read_source;
   read_source_t              next_source;
@@ -70,6 +73,7 @@ module tc_core_registers
 
   assign control_write = access_start && access_write && is_control;
   assign clear_bcr_error = access_start && access_write && is_status && access_wdata[1];
+  assign clear_orbit_error = access_start && access_write && is_status && access_wdata[3];
 
   // the offset goes to the slices in the first cycle of a crossing, after
   // fast control has taken it at the end of the previous crossing, so that
@@ -113,6 +117,16 @@ module tc_core_registers
     end
   end
 
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      orbit_error_flag <= 1'b0;
+    end else if (orbit_error) begin
+      orbit_error_flag <= 1'b1;
+    end else if (clear_orbit_error) begin
+      orbit_error_flag <= 1'b0;
+    end
+  end
+
   // frame counter
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -181,7 +195,7 @@ module tc_core_registers
   always_comb begin
     case (read_source)
       READ_CONTROL: access_rdata = {30'd0, offset};
-      READ_STATUS: access_rdata = {29'd0, buffer_ready, bcr_error_flag, phase_set};
+      READ_STATUS: access_rdata = {28'd0, orbit_error_flag, buffer_ready, bcr_error_flag, phase_set};
       READ_COUNT: access_rdata = event_count;
       READ_SLICE: access_rdata = cfg_rdata;
       default: access_rdata = ID_VALUE;
diff --git a/rtl/top/tc_fast_control.sv b/rtl/top/tc_fast_control.sv
index 80348b0..dad1475 100644
--- a/rtl/top/tc_fast_control.sv
+++ b/rtl/top/tc_fast_control.sv
@@ -10,6 +10,7 @@ module tc_fast_control
   output logic        bcr,
   output logic        phase_set,
   output logic        bcr_error,
+  output logic        orbit_error,
   output logic        event_valid,
   output logic [11:0] event_number
 );
@@ -53,6 +54,9 @@ module tc_fast_control
   // crossing, and without it for one in the second cycle
   assign bcr_error = fast_bcr_q && !bx_phase;
 
+  // a fast_bcr in the first cycle that does not find crossing 0
+  assign orbit_error = fast_bcr_q && bx_phase && crossing != 12'd0;
+
   // crossing counter
   assign next_crossing = fast_bcr_q ? 12'd1 : crossing == LAST_CROSSING ? 12'd0 : crossing + 12'd1;
 
diff --git a/rtl/top/tc_top.sv b/rtl/top/tc_top.sv
index 35bb962..dee3a8d 100644
--- a/rtl/top/tc_top.sv
+++ b/rtl/top/tc_top.sv
@@ -39,6 +39,7 @@ module tc_top
   logic                          bcr;
   logic                          phase_set;
   logic                          bcr_error;
+  logic                          orbit_error;
   logic                          event_valid;
   logic [11:0]                   event_number;
   logic [1:0]                    offset;
@@ -98,6 +99,7 @@ module tc_top
     .bcr          (bcr),
     .phase_set    (phase_set),
     .bcr_error    (bcr_error),
+    .orbit_error  (orbit_error),
     .event_valid  (event_valid),
     .event_number (event_number)
   );
@@ -309,6 +311,7 @@ module tc_top
     .phase_set      (phase_set),
     .bx_phase       (bx_phase),
     .bcr_error      (bcr_error),
+    .orbit_error    (orbit_error),
     .buffer_ready   (buffer_ready),
     .frame_written  (frame_written),
     .offset         (offset),
