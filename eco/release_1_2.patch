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
diff --git a/tb/tc_tests.svh b/tb/tc_tests.svh
index 3fb215a..fe3c773 100644
--- a/tb/tc_tests.svh
+++ b/tb/tc_tests.svh
@@ -716,10 +716,93 @@ task automatic load_relock_case();
     case_status[s] = 32'h0000_0007;
 endtask
 
+// fast_bcr in the first or second cycle of a crossing, a few cycles ahead
+task automatic send_fast_bcr(bit second_cycle);
+  longint cycle;
+  cycle = core_cycle + 4;
+  if (((cycle - play_t0) % 2 == 1) != second_cycle)
+    cycle++;
+  late_bcr_cycle = cycle;
+  wait_cycle(cycle + 4);
+  late_bcr_cycle = -1;
+endtask
+
+// orbit_error and bcr_error, their clears and hresetn, with the phase set and the lanes idle
+localparam int CLEAR_ATTEMPTS = 12;
+
+task automatic check_orbit_error();
+  logic [31:0] data;
+  logic [31:0] flags;
+  longint pair_cycle;
+  realtime edge_time;
+  int splits;
+  bit both_seen;
+
+  // a fast_bcr in the second cycle sets bcr_error only, one in the first cycle away from crossing 0 orbit_error
+  send_fast_bcr(1'b1);
+  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_READY, "after fast_bcr in a second cycle");
+  send_fast_bcr(1'b0);
+  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_ORBIT_ERROR | STATUS_READY,
+                "after fast_bcr in a first cycle away from crossing 0");
+
+  // each error bit clears its own flag alone
+  write_reg(STATUS_ADDR, ~(STATUS_BCR_ERROR | STATUS_ORBIT_ERROR));
+  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_ORBIT_ERROR | STATUS_READY,
+                "after a write of the other bits");
+  write_reg(STATUS_ADDR, STATUS_ORBIT_ERROR);
+  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_READY, "after orbit_error was cleared");
+  send_fast_bcr(1'b0);
+  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_ORBIT_ERROR | STATUS_READY,
+                "after a second misplaced fast_bcr");
+  write_reg(STATUS_ADDR, STATUS_BCR_ERROR);
+  expect_status(STATUS_PHASE | STATUS_ORBIT_ERROR | STATUS_READY, "after bcr_error was cleared");
+  pulse_hresetn();
+  expect_status(STATUS_PHASE | STATUS_ORBIT_ERROR | STATUS_READY, "after hresetn alone");
+
+  // Both flags are cleared by one write while fast_bcr is high in the second cycle of a crossing and in
+  // the first cycle of the next, which sets bcr_error one cycle before orbit_error. The pair moves one
+  // cycle later at each attempt, so exactly one attempt sets orbit_error in the cycle of the clear and
+  // leaves it set with bcr_error clear. Each write starts on an hclk edge in mid core cycle, so that the
+  // bridge takes the same number of core cycles every time.
+  splits = 0;
+  both_seen = 1'b0;
+  for (int attempt = 0; attempt < CLEAR_ATTEMPTS; attempt++) begin
+    hclk_cycles(6);
+    do begin
+      @(posedge hclk);
+      edge_time = $realtime;
+      pair_cycle = core_cycle + 2 + attempt;
+      @(posedge core_clk);
+    end while ($realtime - edge_time < 0.2 * core_period || $realtime - edge_time > 0.8 * core_period
+               || (pair_cycle - play_t0) % 2 == 0);
+    late_bcr_cycle = pair_cycle;
+    extra_bcr_cycle = pair_cycle + 1;
+    write_reg(STATUS_ADDR, STATUS_BCR_ERROR | STATUS_ORBIT_ERROR);
+    wait_cycle(pair_cycle + 4);
+    late_bcr_cycle = -1;
+    extra_bcr_cycle = -1;
+    read_reg(STATUS_ADDR, data);
+    flags = data & (STATUS_BCR_ERROR | STATUS_ORBIT_ERROR);
+    if ((data & ~flags) !== (STATUS_PHASE | STATUS_READY))
+      fail($sformatf("STATUS reads 0x%08h in clear attempt %0d", data, attempt));
+    if (flags == STATUS_ORBIT_ERROR && !both_seen)
+      splits++;
+    else if (flags == (STATUS_BCR_ERROR | STATUS_ORBIT_ERROR))
+      both_seen = 1'b1;
+    else if (flags != 32'h0 || splits > 0 || both_seen)
+      fail($sformatf("STATUS reads 0x%08h in clear attempt %0d, after %0d attempts with orbit_error alone", data,
+                     attempt, splits));
+  end
+  if (splits != 1 || !both_seen)
+    fail($sformatf("%0d of %0d clear attempts left orbit_error alone, one must", splits, CLEAR_ATTEMPTS));
+endtask
+
 // three missed headers right after the lock keep it, since the miss count starts at zero
 task automatic test_relock();
   test_lock();
+  check_orbit_error();
   pulse_core_reset();
+  expect_status(32'h0, "after a core reset", ~STATUS_READY);
   load_relock_case();
   configure_case();
   play_case(0);
@@ -734,6 +817,13 @@ task automatic test_event_count();
   logic [31:0] count [2];
   longint crossing [2];
   test_case();
+
+  // fast_bcr on time at the start of the third orbit
+  late_bcr_cycle = play_t0 + 4 * ORBIT;
+  wait_cycle(late_bcr_cycle + 4);
+  late_bcr_cycle = -1;
+  expect_status(STATUS_PHASE | STATUS_READY, "after fast_bcr in crossing 0");
+
   for (int i = 0; i < 2; i++) begin
     wait_cycle(play_t0 + 2 * (COUNT_CARRY - 48 + 96 * i));
     crossing[i] = (core_cycle - play_t0) / 2;
diff --git a/tb/tc_top_tb.sv b/tb/tc_top_tb.sv
index e7fe09a..f7bd725 100644
--- a/tb/tc_top_tb.sv
+++ b/tb/tc_top_tb.sv
@@ -13,10 +13,11 @@ module tc_top_tb;
   localparam logic [11:0] LANE_STATUS_ADDR = 12'h040;
   localparam logic [11:0] GAIN_ADDR = 12'h400;
   localparam logic [11:0] THRESHOLD_ADDR = 12'h600;
-  localparam logic [31:0] ID_VALUE = 32'h7C01_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7C01_0101;
   localparam logic [31:0] STATUS_PHASE = 32'h1;
   localparam logic [31:0] STATUS_BCR_ERROR = 32'h2;
   localparam logic [31:0] STATUS_READY = 32'h4;
+  localparam logic [31:0] STATUS_ORBIT_ERROR = 32'h8;
 
   // ports
   logic core_clk = 1'b0;
