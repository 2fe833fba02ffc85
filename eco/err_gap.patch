diff -ru a/rtl/evp_pixel_in.sv b/rtl/evp_pixel_in.sv
--- a/rtl/evp_pixel_in.sv
+++ b/rtl/evp_pixel_in.sv
@@ -27,7 +27,8 @@
   output logic                      line_busy,
   output logic                      err_short,
   output logic                      err_long,
-  output logic                      err_blank
+  output logic                      err_blank,
+  output logic                      err_gap
 );
 
   localparam int BLANK_CYCLES = 16;
@@ -218,6 +219,24 @@
     end
   end
 
+  // GAP IN A LINE
+  // pix_tready is high throughout the line state, so a low pix_tvalid there
+  // is a missing beat. The flag keeps a line to one count.
+  logic gap;
+  logic gap_seen;
+
+  assign gap = (state == LINE) && !pix_tvalid;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_gap  <= 1'b0;
+      gap_seen <= 1'b0;
+    end else begin
+      err_gap  <= gap && !gap_seen;
+      gap_seen <= (state == LINE) && (gap_seen || gap);
+    end
+  end
+
   // pix_tdata[63:48] are zero by the port definition.
   logic unused_data;
   assign unused_data = ^pix_tdata[63:CHANNELS*PIX_W];
diff -ru a/rtl/evp_regs.sv b/rtl/evp_regs.sv
--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -53,13 +53,14 @@
   input  logic              err_blank,
   input  logic              err_lost,
   input  logic              err_drop,
-  input  logic              rec_sent
+  input  logic              rec_sent,
+  input  logic              err_gap
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4556_5031;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
-  localparam int          COUNTERS = 6;
+  localparam int          COUNTERS = 7;
   localparam int          COUNT_W  = 16;
 
   // Register offsets
@@ -69,13 +70,21 @@
   localparam logic [15:0] ADDR_THRESHOLD   = 16'h000C;
   localparam logic [15:0] ADDR_LINE_COUNT  = 16'h0010;
   localparam logic [15:0] ADDR_ERR_SHORT   = 16'h0014;
-  localparam logic [15:0] ADDR_REC_COUNT   = 16'h0028;
+  localparam logic [15:0] ADDR_ERR_GAP     = 16'h002C;
   localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0030;
   localparam logic [15:0] ADDR_BIST_STATUS = 16'h0034;
 
   // Core commands, after the counter clears 0 to 5
-  localparam logic [2:0] CMD_LINE_COUNT = 3'd6;
-  localparam logic [2:0] CMD_BIST_START = 3'd7;
+  localparam logic [3:0] CMD_LINE_COUNT = 4'd6;
+  localparam logic [3:0] CMD_BIST_START = 4'd7;
+
+  // Counter 6 (ERR_GAP) would decode as CMD_LINE_COUNT on three bits, so its
+  // clear also sets bit 3.
+  localparam int GAP_INDEX = 6;
+
+  function automatic logic [3:0] clear_command(input logic [2:0] index);
+    return {index == 3'(GAP_INDEX), index};
+  endfunction
 
   // ADDRESS SLOTS
   // One slot per channel. A write is executed once address and data are
@@ -151,8 +160,8 @@
   assign read_aligned        = (read_addr[1:0] == 2'b00);
   assign write_coef          = write_aligned && (write_addr[15:12] == 4'h1);
   assign read_coef           = read_aligned && (read_addr[15:12] == 4'h1);
-  assign write_counter       = write_aligned && (write_addr >= ADDR_ERR_SHORT) && (write_addr <= ADDR_REC_COUNT);
-  assign read_counter        = read_aligned && (read_addr >= ADDR_ERR_SHORT) && (read_addr <= ADDR_REC_COUNT);
+  assign write_counter       = write_aligned && (write_addr >= ADDR_ERR_SHORT) && (write_addr <= ADDR_ERR_GAP);
+  assign read_counter        = read_aligned && (read_addr >= ADDR_ERR_SHORT) && (read_addr <= ADDR_ERR_GAP);
   assign write_counter_index = 3'((write_addr - ADDR_ERR_SHORT) >> 2);
   assign read_counter_index  = 3'((read_addr - ADDR_ERR_SHORT) >> 2);
 
@@ -172,7 +181,7 @@
   logic                    coef_spoiled;      // core reset seen during a coefficient read
   logic                    core_req;
   logic                    core_ack;
-  logic [2:0]              core_cmd;
+  logic [3:0]              core_cmd;
   logic [COUNT_W-1:0]      count [COUNTERS];
   logic [31:0]             read_value;
   logic                    read_ok;
@@ -255,7 +264,7 @@
               end
             end else if (write_counter) begin
               core_req <= 1'b1;
-              core_cmd <= write_counter_index;
+              core_cmd <= clear_command(write_counter_index);
               engine   <= CORE_WAIT;
             end else begin
               case (write_addr)
@@ -405,13 +414,13 @@
   // core_clk. They saturate and are cleared by a write.
   logic [COUNTERS-1:0] event_pulse;
 
-  assign event_pulse = {rec_sent, err_drop, err_lost, err_blank, err_long, err_short};
+  assign event_pulse = {err_gap, rec_sent, err_drop, err_lost, err_blank, err_long, err_short};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge core_clk or negedge ctl_rst_n) begin
       if (!ctl_rst_n) begin
         count[i] <= '0;
-      end else if (core_pulse && core_cmd == 3'(i)) begin
+      end else if (core_pulse && core_cmd == clear_command(3'(i))) begin
         count[i] <= '0;
       end else if (event_pulse[i] && count[i] != '1) begin
         count[i] <= count[i] + COUNT_W'(1);
diff -ru a/rtl/mitosis_evp.sv b/rtl/mitosis_evp.sv
--- a/rtl/mitosis_evp.sv
+++ b/rtl/mitosis_evp.sv
@@ -166,6 +166,7 @@
   logic                      err_short;
   logic                      err_long;
   logic                      err_blank;
+  logic                      err_gap;
   logic                      err_lost;
   logic                      err_drop;
   logic                      rec_sent;
@@ -282,7 +283,8 @@
     .line_busy    (line_busy),
     .err_short    (err_short),
     .err_long     (err_long),
-    .err_blank    (err_blank)
+    .err_blank    (err_blank),
+    .err_gap      (err_gap)
   );
 
   // FLAT FIELD
@@ -569,7 +571,8 @@
     .err_blank       (err_blank),
     .err_lost        (err_lost),
     .err_drop        (err_drop),
-    .rec_sent        (rec_sent)
+    .rec_sent        (rec_sent),
+    .err_gap         (err_gap)
   );
 
   // MEMORY BIST
