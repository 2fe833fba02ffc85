diff -ru a/model/evp_model.py b/model/evp_model.py
--- a/model/evp_model.py
+++ b/model/evp_model.py
@@ -19,6 +19,7 @@
 QUEUE_CYCLES = 48
 LINE_CYCLES = 272
 LINE_BLANKING = 16
+COUNT_MAX = 0xFFFF
 
 FLAG_OVERFLOW = 2   # lost 1 and dropped 4 are never predicted
 
@@ -203,6 +204,39 @@
                 self.violations.append((line, cycle, self.excess))
 
 
+# EVENT COUNTERS
+
+class EventCounter:
+    """Read-clear counter on core_clk, saturating at 0xFFFF.
+
+    Counts and clears carry their core_clk edge and take effect in edge order,
+    so a clear can be placed before, at or after a count already made. At the
+    same edge the clear wins and the event is lost.
+    """
+
+    def __init__(self):
+        self.events = []
+
+    def count(self, edge):
+        self.events.append((edge, False))
+
+    def clear(self, edge):
+        self.events.append((edge, True))
+
+    def reset(self):
+        self.events = []
+
+    def value(self):
+        value = 0
+        for edge in sorted(set(edge for edge, _ in self.events)):
+            kinds = [clear for at, clear in self.events if at == edge]
+            if any(kinds):
+                value = 0
+            else:
+                value = min(COUNT_MAX, value + len(kinds))
+        return value
+
+
 # LABELING AND CLOSURE
 
 class LineStats:
@@ -297,6 +331,9 @@
         self.cycle = 0
         self.session = 0
         self.order = 0
+        self.counters = {"ERR_GAP": EventCounter()}
+        self.line_gaps = []
+        self.gap_edge = None
         self.reset()
 
     def reset(self):
@@ -308,6 +345,18 @@
         self.pending = None
         self.session += 1
 
+    def control_reset(self):
+        """Control reset: the counters clear, the core runs on."""
+        for counter in self.counters.values():
+            counter.reset()
+
+    def clear_counter(self, name, edge=None):
+        """Counter clear at a core_clk edge, by default after the last line sent."""
+        self.counters[name].clear(self.cycle + 1 if edge is None else edge)
+
+    def read_counter(self, name):
+        return self.counters[name].value()
+
     def set_line_count(self, value):
         self.line_count = value & MOMENT_MASK
 
@@ -322,12 +371,26 @@
         self.previous_corrected = None
         self.pending = None
 
-    def input_line(self, raw_line, idle_before=LINE_BLANKING):
-        """One input line of 256 columns after short or long correction."""
+    def input_line(self, raw_line, idle_before=LINE_BLANKING, gaps=None, end_beat=COLUMNS - 1):
+        """One input line of 256 columns after short or long correction.
+
+        gaps maps a beat index to the idle cycles before that beat. The line is
+        taken from beat 0 to end_beat (column 255, or the beat with an early
+        pix_tlast), and a gap in that interval counts the line once in ERR_GAP.
+        """
         if not self.streaming:
             raise ValueError("input line while the stream is disabled")
         start_cycle = self.cycle + idle_before
-        self.cycle = start_cycle + COLUMNS
+        gaps = gaps or {}
+        inside = sorted(beat for beat in gaps if 0 < beat <= end_beat)
+        self.line_gaps.append(len(inside))
+        if inside:
+            # Beat k is taken at start_cycle + k up to the first gap. pix_tvalid
+            # is seen low one edge after the beat before the gap, and the
+            # counter moves one edge later still.
+            self.gap_edge = start_cycle + inside[0] + 1
+            self.counters["ERR_GAP"].count(self.gap_edge)
+        self.cycle = start_cycle + COLUMNS + sum(gaps[beat] for beat in gaps if beat < COLUMNS)
         corrected = correct_line(raw_line, self.coefficients)
         line = self.line_count
         self.line_count = (self.line_count + 1) & MOMENT_MASK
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
@@ -53,7 +53,8 @@
   input  logic              err_blank,
   input  logic              err_lost,
   input  logic              err_drop,
-  input  logic              rec_sent
+  input  logic              rec_sent,
+  input  logic              err_gap
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4556_5031;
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
 
@@ -173,7 +182,9 @@
   logic                    core_req;
   logic                    core_ack;
   logic [2:0]              core_cmd;
+  logic                    core_cmd_gap;      // command bit 3
   logic [COUNT_W-1:0]      count [COUNTERS];
+  logic [COUNT_W-1:0]      gap_count;         // counter 6, ERR_GAP
   logic [31:0]             read_value;
   logic                    read_ok;
   logic                    write_ready;
@@ -187,7 +198,7 @@
     read_value = '0;
     read_ok    = read_aligned;
     if (read_counter) begin
-      read_value = {16'h0, count[read_counter_index]};
+      read_value = {16'h0, (read_counter_index == 3'(GAP_INDEX)) ? gap_count : count[read_counter_index]};
     end else begin
       case (read_addr)
         ADDR_ID:          read_value = ID_VALUE;
@@ -377,6 +388,18 @@
     end
   end
 
+  // COMMAND BIT 3
+  // Every write taken in IDLE loads it, which is harmless since the core reads
+  // the command only under a request. It stays outside the engine, so the
+  // engine's logic is that of release 1.1.
+  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+    if (!ctl_rst_n) begin
+      core_cmd_gap <= 1'b0;
+    end else if (engine == IDLE && write_ready) begin
+      core_cmd_gap <= write_counter && (write_counter_index == 3'(GAP_INDEX));
+    end
+  end
+
   // CORE SIDE OF THE HANDSHAKE
   // ctl_clk is core_clk gated, so these flops take the request one core
   // cycle later over a fully timed path. They belong to the control domain
@@ -395,8 +418,8 @@
     end else begin
       core_req_q <= core_req;
       core_ack   <= core_req_q;
-      lc_wr_en   <= core_pulse && (core_cmd == CMD_LINE_COUNT);
-      bist_start <= core_pulse && (core_cmd == CMD_BIST_START);
+      lc_wr_en   <= core_pulse && ({core_cmd_gap, core_cmd} == CMD_LINE_COUNT);
+      bist_start <= core_pulse && ({core_cmd_gap, core_cmd} == CMD_BIST_START);
     end
   end
 
@@ -411,7 +434,7 @@
     always_ff @(posedge core_clk or negedge ctl_rst_n) begin
       if (!ctl_rst_n) begin
         count[i] <= '0;
-      end else if (core_pulse && core_cmd == 3'(i)) begin
+      end else if (core_pulse && {core_cmd_gap, core_cmd} == clear_command(3'(i))) begin
         count[i] <= '0;
       end else if (event_pulse[i] && count[i] != '1) begin
         count[i] <= count[i] + COUNT_W'(1);
@@ -419,6 +442,18 @@
     end
   end
 
+  // ERR_GAP stands apart from the array, so that counters 0 to 5 keep their
+  // register names.
+  always_ff @(posedge core_clk or negedge ctl_rst_n) begin
+    if (!ctl_rst_n) begin
+      gap_count <= '0;
+    end else if (core_pulse && {core_cmd_gap, core_cmd} == clear_command(3'(GAP_INDEX))) begin
+      gap_count <= '0;
+    end else if (err_gap && gap_count != '1) begin
+      gap_count <= gap_count + COUNT_W'(1);
+    end
+  end
+
   // core_rst_n is not used here: the counters and the handshake keep the
   // control reset, and the core state arrives as core_in_reset.
   logic unused_reset;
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
diff -ru a/tb/mitosis_evp_tb.sv b/tb/mitosis_evp_tb.sv
--- a/tb/mitosis_evp_tb.sv
+++ b/tb/mitosis_evp_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [15:0] ERR_LOST_ADDR    = 16'h0020;
   localparam logic [15:0] ERR_DROP_ADDR    = 16'h0024;
   localparam logic [15:0] REC_COUNT_ADDR   = 16'h0028;
+  localparam logic [15:0] ERR_GAP_ADDR     = 16'h002C;
   localparam logic [15:0] BIST_CTRL_ADDR   = 16'h0030;
   localparam logic [15:0] BIST_STATUS_ADDR = 16'h0034;
   localparam logic [15:0] COEF_ADDR        = 16'h1000;
@@ -31,11 +32,16 @@
   localparam int STREAM_WORDS = 131072;
   localparam int RECORD_WORDS = 16384;
   localparam int RECORDS      = 2048;
+  localparam int GAP_READS    = 64;
+  localparam int GAP_READS_WORD = 23;     // config word with the number of ERR_GAP reads
 
   logic [63:0] stream_words [0:STREAM_WORDS-1];
   logic [63:0] record_words [0:RECORD_WORDS-1];
   logic [31:0] config_words [0:55];
   logic [31:0] coefficients [0:1023];
+  logic [31:0] gap_reads [0:GAP_READS-1];
+  int          gap_read_count = 0;
+  int          gap_read_index = 0;
 
   // CLOCKS AND RESETS
   // core_clk is the bench's own clock. It drives the core_clk port, or the
@@ -183,6 +189,10 @@
   longint last_tlast_cycle = 0;
   longint short_tlast_cycle = -1;
   longint blank_acceptance = -1;
+  int     launch_beat [int];      // beat of a stream line that fires clear_launch
+  event   clear_launch;
+  realtime gap_fall_time = 0.0;   // last fall of pix_tvalid inside a line
+  realtime write_accept_time = 0.0;
 
 
   // Core clock, with ctl_clk_en high in the core cycle before each ctl_clk edge.
@@ -295,6 +305,7 @@
         if (axil_bvalid && !(address_done && data_done)) fail("write response before address and data");
         if (axil_awvalid && axil_awready) address_done = 1'b1;
         if (axil_wvalid && axil_wready) data_done = 1'b1;
+        if (address_done && data_done && (axil_awvalid || axil_wvalid)) write_accept_time = $realtime;
         if (axil_bvalid) begin
           response_done = 1'b1;
           response = axil_bresp;
@@ -619,9 +630,19 @@
       idle = int'(stream_words[index][63:52]);
       @(negedge core_clk);
       if (idle > 0) begin
+        if (stream_column > 0) gap_fall_time = $realtime;
         pix_tvalid = 1'b0;
         repeat (idle) @(negedge core_clk);
       end
+
+      // A line with a timed clear starts one cycle later when that puts the
+      // launch beat on a ctl_clk edge. The next edge takes beat 0, and it is a
+      // ctl_clk edge when the last one was not.
+      if (stream_column == 0 && launch_beat.exists(stream_line)
+          && enable_at_rise == (launch_beat[stream_line] % 2 == 0)) begin
+        pix_tvalid = 1'b0;
+        @(negedge core_clk);
+      end
       if (stream_abort) break;
       pix_tvalid = 1'b1;
       pix_tdata  = {16'h0000, stream_words[index][47:0]};
@@ -632,6 +653,7 @@
         if (pix_tready && core_rst_n) taken = 1'b1;
       end
       if (!taken) break;
+      if (launch_beat.exists(stream_line) && stream_column == launch_beat[stream_line]) -> clear_launch;
       stream_started = 1'b1;
       if (stream_column == 0 && idle > 0 && idle < 16) blank_acceptance = cycle - last_tlast_cycle;
       stream_column = stream_column + 1;
@@ -672,13 +694,20 @@
   task automatic load_case();
     string folder;
     int    words;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/mitosis_evp_gap/src/tests/cases/", test_name, "/"};
     for (int index = 0; index < RECORD_WORDS; index++) record_words[index] = END_MARK;
     $readmemh({folder, "config.hex"}, config_words);
     $readmemh({folder, "coef.hex"}, coefficients);
     $readmemh({folder, "stream.hex"}, stream_words);
     $readmemh({folder, "records.hex"}, record_words);
     segments = int'(config_words[3]);
+    gap_read_count = int'(config_words[GAP_READS_WORD]);
+    if (gap_read_count > GAP_READS) fail("err_gap.hex has more reads than the bench holds");
+    if (gap_read_count > 0) begin
+      for (int index = 0; index < GAP_READS; index++) gap_reads[index] = 32'hFFFF_FFFF;
+      $readmemh({folder, "err_gap.hex"}, gap_reads);
+      if (gap_reads[gap_read_count - 1] == 32'hFFFF_FFFF) fail("err_gap.hex shorter than its count");
+    end
     for (int index = 0; index <= segments; index++) segment_start[index] = int'(config_words[4 + index]);
     words = 0;
     expected_count = 0;
@@ -801,12 +830,26 @@
     configure();
   endtask
 
+  // The model's ERR_GAP for the next read, in the order of the test's reads.
+  // A read past the end expects a value no 16-bit counter gives.
+  function automatic logic [31:0] next_gap_read();
+    logic [31:0] value;
+    value = gap_read_index < gap_read_count ? gap_reads[gap_read_index] : 32'hFFFF_FFFF;
+    gap_read_index = gap_read_index + 1;
+    return value;
+  endfunction
+
+  task automatic check_gap(input string what);
+    read_expect(ERR_GAP_ADDR, next_gap_read(), 32'hFFFF_FFFF, what);
+  endtask
+
   task automatic check_counters(input int short_lines, input int long_lines, input int blank_events,
-                                input logic lost_expected);
+                                input logic [31:0] gap_lines, input logic lost_expected);
     logic [31:0] value;
     read_expect(ERR_SHORT_ADDR, short_lines, 32'hFFFF, "ERR_SHORT");
     read_expect(ERR_LONG_ADDR, long_lines, 32'hFFFF, "ERR_LONG");
     read_expect(ERR_BLANK_ADDR, blank_events, 32'hFFFF, "ERR_BLANK");
+    read_expect(ERR_GAP_ADDR, gap_lines, 32'hFFFF_FFFF, "ERR_GAP");
     read_expect(ERR_DROP_ADDR, 0, 32'hFFFF, "ERR_DROP");
     read_value(ERR_LOST_ADDR, value);
     if (lost_expected && value[15:0] == 0) fail("ERR_LOST counted no lost run");
@@ -870,15 +913,19 @@
   endtask
 
   // A transfer in the first ctl_clk cycle after a control reset is taken
-  // once the synchronized release lets the readies rise.
+  // once the synchronized release lets the readies rise. It reads ERR_GAP,
+  // which the reset has cleared.
   task automatic first_access_after_ctl_reset();
     logic [31:0] data;
+    logic [31:0] expected;
     logic [1:0]  response;
     logic        aborted;
     longint      start;
     start = cycle;
-    axil_read_at(ID_ADDR, 1'b1, data, response, aborted);
-    if (response != OKAY || data != ID_VALUE) fail("first read after the control reset");
+    expected = next_gap_read();
+    axil_read_at(ERR_GAP_ADDR, 1'b1, data, response, aborted);
+    if (response != OKAY || data != expected)
+      fail($sformatf("first read after the control reset: ERR_GAP %h, response %0d, expected %h", data, response, expected));
     if (cycle - start > 16) fail($sformatf("first read after the control reset took %0d cycles", cycle - start));
   endtask
 
@@ -897,7 +944,7 @@
     wait_idle();
     finish_records();
     read_expect(REC_COUNT_ADDR, expected_count, 32'hFFFF, "REC_COUNT");
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
     interval = interval_count > 0 ? real'(interval_sum) / real'(interval_count) : 0.0;
     $display("FIGURE pixel_stall_cycles %0d", stall_cycles);
     $display("FIGURE record_interval_cycles %0.3f", interval);
@@ -911,7 +958,7 @@
     drive_segment(0);
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
     if (latency_count == 0) fail("no lone closing measured");
     $display("FIGURE record_latency_cycles %0d", latency_worst);
     note($sformatf("%0d lone closings measured", latency_count));
@@ -994,7 +1041,7 @@
     drive_segment(1);
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
   endtask
 
   task automatic test_reset_core();
@@ -1030,13 +1077,18 @@
     next_line_number = 0;
     stream_column = 0;
 
-    // first pixel beat waits for pix_tready; first AXI access in the first ctl cycle
+    // first pixel beat waits for pix_tready; first AXI access in the first ctl
+    // cycle, where ERR_GAP still holds the gaps of the lines before the reset
     fork
       check_ready_low(core_release_cycle + INIT_CYCLES, "core reset and initialization");
       drive_segment(1);
       begin
-        axil_read_at(ID_ADDR, 1'b1, value, response, aborted);
-        if (response != OKAY || value != ID_VALUE) fail("first read after the core reset");
+        logic [31:0] expected;
+        expected = next_gap_read();
+        axil_read_at(ERR_GAP_ADDR, 1'b1, value, response, aborted);
+        if (response != OKAY || value != expected)
+          fail($sformatf("first read after the core reset: ERR_GAP %h, response %0d, expected %h", value, response, expected));
+        read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
         axil_read(coef_address(9, 1), value, response, aborted);
         if (response == OKAY && value[27:0] != coefficients[9 * 4 + 1][27:0])
           fail("coefficient changed by a core reset");
@@ -1070,7 +1122,7 @@
     repeat (8) @(posedge core_clk);
     read_expect(STATUS_ADDR, 32'h0, 32'h8, "STATUS.CORE_RESET after the reset");
     read_expect(coef_address(5, 0), coefficients[5 * 4], 32'h0FFF_FFFF, "coefficient after a refused write");
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
   endtask
 
   task automatic test_reset_ctl();
@@ -1090,6 +1142,8 @@
     fork
       drive_segment(0);
       begin
+        wait_stream_position(reset_line, 0);
+        check_gap("ERR_GAP before the control reset");
         wait_stream_position(reset_line, int'(param(1)) - 20);
         fork
           axil_write(address, old_value ^ 32'h0000_5A5A, 4'hF, response, aborted);
@@ -1125,7 +1179,7 @@
     drive_segment(1);
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
   endtask
 
   // One transfer between the clocks with a reset at a given core cycle of it.
@@ -1204,6 +1258,8 @@
     fork
       drive_segment(0);
       begin
+        wait_stream_position(reset_line, 0);
+        check_gap("ERR_GAP before both resets");
         wait_stream_position(reset_line, int'(param(1)));
         wait_record_beat(2);
         @(negedge master_clk);
@@ -1247,7 +1303,7 @@
     drive_segment(1);
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
   endtask
 
   task automatic test_axil();
@@ -1260,7 +1316,7 @@
     longint      response_cycle;
     int          action_column;
     int unsigned first_number;
-    logic [15:0] unmapped [9] = '{16'h002C, 16'h0038, 16'h0040, 16'h0FFC, 16'h2000, 16'h8000,
+    logic [15:0] unmapped [8] = '{16'h0038, 16'h0040, 16'h0FFC, 16'h2000, 16'h8000,
                                   16'hFFFC, 16'h0006, 16'h1001};
     power_up();
     start_monitor();
@@ -1277,6 +1333,7 @@
     read_expect(ERR_LOST_ADDR, 0, 32'hFFFF_FFFF, "ERR_LOST reset value");
     read_expect(ERR_DROP_ADDR, 0, 32'hFFFF_FFFF, "ERR_DROP reset value");
     read_expect(REC_COUNT_ADDR, 0, 32'hFFFF_FFFF, "REC_COUNT reset value");
+    read_expect(ERR_GAP_ADDR, 0, 32'hFFFF_FFFF, "ERR_GAP reset value");
     read_expect(BIST_CTRL_ADDR, 0, 32'hFFFF_FFFF, "BIST_CTRL reset value");
     read_expect(BIST_STATUS_ADDR, 0, 32'hFFFF_FFFF, "BIST_STATUS reset value");
     wait_init();
@@ -1317,6 +1374,10 @@
     end
     read_expect(THRESHOLD_ADDR, 32'h5555, 32'hFFFF_FFFF, "THRESHOLD after unmapped writes");
 
+    // ERR_GAP at 0x002C answers OKAY
+    write_expect(ERR_GAP_ADDR, 32'hFFFF_FFFF, OKAY, "write to ERR_GAP");
+    read_expect(ERR_GAP_ADDR, 0, 32'hFFFF_FFFF, "ERR_GAP after a clear");
+
     // coefficient window with strobes
     load_coefficients();
     address = coef_address(3, 2);
@@ -1371,6 +1432,7 @@
         write_expect(LINE_COUNT_ADDR, 32'h200, SLVERR, "LINE_COUNT write during the stream");
         read_value(LINE_COUNT_ADDR, value);
         if (value[29:0] == 30'h200) fail("LINE_COUNT taken during the stream");
+        write_ok(ERR_GAP_ADDR, 32'h0);
 
         wait_stream_position(int'(param(3)), action_column);
         write_ok(THRESHOLD_ADDR, param(4));
@@ -1385,7 +1447,9 @@
     read_expect(REC_COUNT_ADDR, expected_count, 32'hFFFF, "REC_COUNT");
     write_ok(REC_COUNT_ADDR, 32'h0);
     read_expect(REC_COUNT_ADDR, 0, 32'hFFFF, "REC_COUNT after clearing");
-    check_counters(0, 0, 0, 1'b0);
+    write_ok(ERR_GAP_ADDR, 32'h0);
+    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after an ERR_GAP clear at the end");
+    check_counters(0, 0, 0, 0, 1'b0);
   endtask
 
   // Write and read presented in one ctl_clk cycle.
@@ -1447,7 +1511,7 @@
     wait_idle();
     finish_records();
     read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after the wrap");
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
   endtask
 
   task automatic test_pool_exhaustion();
@@ -1469,7 +1533,7 @@
     wait_idle();
     if (stall_cycles != 0) fail($sformatf("pixel stream stalled %0d cycles with the pool empty", stall_cycles));
     if (flagged_records == 0) fail("no record carries the lost flag");
-    check_counters(0, 0, 0, 1'b1);
+    check_counters(0, 0, 0, 0, 1'b1);
 
     // every label usable: 256 objects wait behind the stalled link and only
     // the run after them is lost, which leaves no record. The records of both
@@ -1514,11 +1578,11 @@
     if (blank_acceptance != 17)
       fail($sformatf("line after short blanking taken %0d cycles after the last beat, expected 17", blank_acceptance));
     wait_idle();
-    check_counters(2, 1, 1, 1'b0);
+    check_counters(2, 1, 1, next_gap_read(), 1'b0);
     write_ok(ERR_SHORT_ADDR, 32'h0);
     write_ok(ERR_LONG_ADDR, 32'h0);
     write_ok(ERR_BLANK_ADDR, 32'h0);
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
 
     // STREAM_EN cleared in the middle of a line: the line is taken to its end
     restart_stream(1);
@@ -1535,7 +1599,7 @@
     write_ok(CTRL_ADDR, ctrl_value(1'b1));
     drive_segment(2);
     wait_idle();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
 
     // Closings held back by a stalled record link are read while a zipper sends
     // an operation every column, the densest feature port load found. The
@@ -1548,13 +1612,14 @@
     drive_stalled(3, int'(param(6)), int'(param(7)));
     if (stall_cycles != 0) fail($sformatf("zipper under a record backlog stalled the stream %0d cycles", stall_cycles));
     wait_idle();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
 
     // Two lines with gaps inside them, outside the protocol, are merged into
     // one object while the closings of a stalled link are read, twice. The
     // content of such lines is undefined, so the records of their objects are
-    // not compared and ERR_DROP is only reported. The last segment is legal
-    // and gives the second merged object's label to a new object.
+    // not compared and ERR_DROP is only reported. ERR_GAP counts both lines of
+    // each. The last segment is legal and gives the second merged object's
+    // label to a new object.
     undefined_first[0] = param(8);
     undefined_last[0] = param(9);
     undefined_first[1] = param(16);
@@ -1564,15 +1629,98 @@
       restart_stream(segment);
       drive_stalled(segment, int'(param(2 * segment + 2)), int'(param(2 * segment + 3)));
       wait_idle();
+      check_gap($sformatf("ERR_GAP after segment %0d", segment));
       if (segment < 6) begin
         read_value(ERR_DROP_ADDR, value);
         note($sformatf("segment %0d with gaps: ERR_DROP %0d", segment, value[15:0]));
         write_ok(ERR_DROP_ADDR, 32'h0);
       end
     end
+    write_ok(ERR_GAP_ADDR, 32'h0);
+
+    // Blank lines with gaps, one long and one short, and clears timed against
+    // the count of a gap. ERR_GAP is read after every line.
+    restart_stream(7);
+    drive_gap_lines(7);
+    wait_idle();
+    check_counters(1, 1, 0, next_gap_read(), 1'b0);
+    write_ok(ERR_SHORT_ADDR, 32'h0);
+    write_ok(ERR_LONG_ADDR, 32'h0);
+
+    // ERR_GAP cleared in the middle of a line while objects are open. Their
+    // records carry the line numbers, and LINE_COUNT must follow the stream.
+    // A LINE_COUNT write after the segment leaves a later count alone.
+    restart_stream(8);
+    fork
+      drive_segment(8);
+      begin
+        wait_stream_position(stream_line_of_segment_end(7) + int'(param(26)), int'(param(27)));
+        write_ok(ERR_GAP_ADDR, 32'h0);
+        check_gap("ERR_GAP after a clear in mid-line");
+      end
+    join
+    write_ok(CTRL_ADDR, ctrl_value(1'b0));
+    wait_idle();
+    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after an ERR_GAP clear in mid-line");
+    check_gap("ERR_GAP before a LINE_COUNT write");
+    write_ok(LINE_COUNT_ADDR, param(28));
+    next_line_number = int'(param(28));
+    check_gap("ERR_GAP after a LINE_COUNT write");
+    read_expect(LINE_COUNT_ADDR, param(28), LINE_MASK, "LINE_COUNT written after the stream");
+
     finish_records();
     note($sformatf("%0d records of objects on lines with gaps not compared", undefined_records));
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, next_gap_read(), 1'b0);
+  endtask
+
+  // Drive a segment of blank lines and read ERR_GAP after each of them. On
+  // the lines named in the case, an ERR_GAP clear is timed to act a given
+  // number of core_clk edges before the count of the line's gap (negative:
+  // after it). The clear acts four core cycles after the AW and W handshake
+  // and the count one edge after pix_tvalid is seen low, so the write starts
+  // from the ctl_clk edge 5 + offset cycles before that low sample. Both times
+  // are measured, because a miss by one cycle would still pass the reads.
+  task automatic drive_gap_lines(input int segment);
+    int base;
+    int lines;
+    int gap_beat;
+    int offsets [int];
+    base = stream_line_of_segment_end(segment - 1);
+    lines = stream_line_of_segment_end(segment) - base;
+    gap_beat = int'(param(18));
+    for (int k = 0; k < int'(param(19)); k++) begin
+      int line;
+      line = base + int'(param(20 + 2 * k));
+      offsets[line] = int'(param(21 + 2 * k));
+      launch_beat[line] = gap_beat - 5 - offsets[line];
+    end
+    fork
+      drive_segment(segment);
+      for (int line = base; line < base + lines; line++) begin
+        if (offsets.exists(line)) timed_gap_clear(line, offsets[line]);
+        wait_stream_position(line + 1, 0);
+        check_gap($sformatf("ERR_GAP after line %0d of segment %0d", line - base, segment));
+      end
+    join
+    launch_beat.delete();
+  endtask
+
+  task automatic timed_gap_clear(input int line, input int offset);
+    logic [1:0] response;
+    logic       aborted;
+    int         cycles;
+    @(clear_launch);
+    axil_write(ERR_GAP_ADDR, 32'h0, 4'hF, response, aborted);
+    if (response != OKAY) fail($sformatf("ERR_GAP clear in line %0d: response %0d", line, response));
+    wait_stream_position(line + 1, 0);
+    // pix_tvalid is sampled low half a cycle after it falls
+    cycles = $rtoi((gap_fall_time - write_accept_time) / period_ns + 1.0);
+    if (cycles != 3 + offset)
+      fail($sformatf("ERR_GAP clear in line %0d: handshake %0d cycles before the gap, planned %0d",
+                     line, cycles, 3 + offset));
+    else
+      note($sformatf("ERR_GAP clear in line %0d: handshake %0d cycles before the gap, %0d edges before the count",
+                     line, cycles, offset));
   endtask
 
   // Drive a segment with the record link stalled between two of its input lines.
@@ -1670,7 +1818,7 @@
     drive_segment(0);
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
 
     // scan_en keeps ctl_clk running with ctl_clk_en low. Once the chains are
     // stitched the AXI4-Lite flops shift instead, which scan_out shows, and the
@@ -1711,7 +1859,7 @@
     run_all_segments();
     wait_idle();
     finish_records();
-    check_counters(0, 0, 0, 1'b0);
+    check_counters(0, 0, 0, 0, 1'b0);
   endtask
 
   // MAIN
@@ -1734,6 +1882,8 @@
       "test_mode":       test_test_mode();
       default:           fail({"unknown test ", test_name});
     endcase
+    if (gap_read_index != gap_read_count)
+      fail($sformatf("%0d ERR_GAP reads, the case has %0d", gap_read_index, gap_read_count));
     note($sformatf("%0d core cycles, %0d stall cycles", cycle, stall_cycles));
     report();
   end
Only in b: tests
diff -ru a/tools/gen_cases.py b/tools/gen_cases.py
--- a/tools/gen_cases.py
+++ b/tools/gen_cases.py
@@ -25,6 +25,8 @@
 END_MARK = (1 << 64) - 1
 
 PARAMS = 32
+HEADER_WORDS = 24
+GAP_READS_WORD = HEADER_WORDS - 1    # number of expected ERR_GAP reads in err_gap.hex
 
 
 # MASK DESIGN
@@ -144,6 +146,7 @@
         self.params = [0] * PARAMS
         self.line_ends = []
         self.optional_rule = None
+        self.gap_reads = []
 
     def make_coefficients(self):
         coefficients = []
@@ -178,23 +181,37 @@
             raw.append(tuple(pixels))
         return raw
 
-    def send_line(self, raw, idle=model.LINE_BLANKING, beats=None, model_idle=None):
-        """Beats of one line; beats overrides the 256 legal beats (short or long lines)."""
+    def send_line(self, raw, idle=model.LINE_BLANKING, beats=None, model_idle=None, gaps=None):
+        """Beats of one line; beats overrides the 256 legal beats (short or long lines).
+
+        gaps maps a beat index after the first to the idle cycles before it.
+        """
         if beats is None:
             beats = [(model.pack_pixels(raw[x]), x == COLUMNS - 1) for x in range(COLUMNS)]
+        gaps = gaps or {}
         for index, (data, last) in enumerate(beats):
             word = data | (int(last) << TLAST_BIT)
             if index == 0:
                 word |= min(idle, 4095) << IDLE_SHIFT
+            elif index in gaps:
+                word |= gaps[index] << IDLE_SHIFT
             self.beats.append(word)
-        self.model.input_line(raw, model.LINE_BLANKING if model_idle is None else model_idle)
+        last_beats = [index for index, (_, last) in enumerate(beats) if last]
+        end_beat = min(last_beats[0] if last_beats else COLUMNS - 1, COLUMNS - 1)
+        self.model.input_line(raw, model.LINE_BLANKING if model_idle is None else model_idle,
+                              gaps=gaps, end_beat=end_beat)
         self.line_ends.append(self.model.cycle)
 
-    def burst(self, masks, start=True, end=True, first_idle=0, count=None, other_lines=None):
+    def expect_gap(self):
+        """The model's ERR_GAP for the bench's next read of it."""
+        self.gap_reads.append(self.model.read_counter("ERR_GAP"))
+
+    def burst(self, masks, start=True, end=True, first_idle=0, count=None, other_lines=None, gaps=None):
         """Design and send one burst; masks end with a blank line to flush.
 
         count cuts the burst after that many input lines, as a reset does.
-        other_lines maps an input line to raw values of other channels.
+        other_lines maps an input line to raw values of other channels, and
+        gaps an input line to its gaps (see send_line).
         """
         rows = design(masks, self.threshold)
         if start:
@@ -202,7 +219,8 @@
         for index, row in enumerate(rows[:count]):
             idle = first_idle if (start and index == 0) else model.LINE_BLANKING
             other = other_lines.get(index) if other_lines else None
-            self.send_line(self.raw_line(row, other), idle=idle)
+            line_gaps = gaps.get(index) if gaps else None
+            self.send_line(self.raw_line(row, other), idle=idle, gaps=line_gaps)
         if end:
             self.model.end_burst()
         return rows
@@ -224,9 +242,10 @@
         starts = self.segment_starts + [len(self.beats)]
         config = [self.threshold, self.seg_channel, self.line_count, len(self.segment_starts)]
         config += starts
-        config += [0] * (24 - len(config))
-        if len(config) > 24:
+        if len(config) > GAP_READS_WORD:
             raise RuntimeError("too many segments")
+        config += [0] * (HEADER_WORDS - len(config))
+        config[GAP_READS_WORD] = len(self.gap_reads)
         config += self.params
         write_hex(folder / "config.hex", config, 8)
         coefficient_words = []
@@ -246,6 +265,8 @@
             words.extend(record.beats)
         words.append(END_MARK)
         write_hex(folder / "records.hex", words, 16)
+        if self.gap_reads:
+            write_hex(folder / "err_gap.hex", self.gap_reads, 8)
         optional = sum(1 for record in self.model.records if self.optional(record))
         stats = self.model.stats
         print("%-16s lines %4d  beats %6d  records %5d (optional %d)  alone %d  worst backlog %d"
@@ -262,6 +283,19 @@
             file.write("%0*x\n" % (digits, word))
 
 
+# GAPS ON BLANK LINES
+# A gap in input line y splits the runs of segmented lines y - 1 and y. The
+# reset cases start with three blank segmented lines and put a gap after the
+# first beat of input line 1 and before column 255 of input line 2, so that
+# ERR_GAP holds 2 when the reset comes and no run is split.
+LEAD_LINES = 3
+LEAD_GAPS = {1: {1: 1}, 2: {COLUMNS - 1: 1}}
+
+
+def blank_lead(canvas):
+    canvas.rows[:0] = [[0] * COLUMNS for _ in range(LEAD_LINES)]
+
+
 # PATTERNS
 
 PHASES = [0, 2, 4, 1, 3]
@@ -423,10 +457,8 @@
     case.segment()
     case.model.start_burst()
     for index, row in enumerate(rows):
-        start = len(case.beats)
-        case.send_line(case.raw_line(row), idle=0 if index == 0 else model.LINE_BLANKING)
-        for x in gaps.get(index, []):
-            case.beats[start + x] |= 1 << IDLE_SHIFT
+        line_gaps = {x: 1 for x in gaps.get(index, [])}
+        case.send_line(case.raw_line(row), idle=0 if index == 0 else model.LINE_BLANKING, gaps=line_gaps)
     case.model.end_burst()
     return first, first + 3
 
@@ -517,18 +549,21 @@
 
 def reset_core():
     case = Case("reset_core", seed=14)
-    reset_line = 9
+    reset_line = 9 + LEAD_LINES
     canvas = peak_canvas(14)
+    blank_lead(canvas)
     case.segment()
-    case.burst(canvas.rows, end=False, count=reset_line + 1)
+    case.burst(canvas.rows, end=False, count=reset_line + 1, gaps=LEAD_GAPS)
     case.params[0] = reset_line
     case.params[1] = 100        # column after which the reset waits for a record beat 3
     generator = random.Random(141)
     after = Canvas(16)
     random_objects(after, generator, 0, 13, 40)
     case.model.reset()
+    case.expect_gap()           # first read after the core reset
     case.segment()
     case.burst(after.rows)
+    case.expect_gap()
     first_session = case.model.records[0].session
     case.optional_rule = lambda r: r.session == first_session and r.closing_line + 3 >= reset_line
     case.write()
@@ -543,8 +578,13 @@
     # objects open across the stop, continued on the next segmented line
     for x in (30, 90, 150, 210):
         before.bar(x, x + 3, reset_line - 3, reset_line - 1)
+    blank_lead(before)
+    reset_line += LEAD_LINES
     case.segment()
-    case.burst(before.rows, end=True)
+    case.burst(before.rows, end=True, gaps=LEAD_GAPS)
+    case.expect_gap()           # before the reset
+    case.model.control_reset()
+    case.expect_gap()           # first read after it
     case.params[0] = reset_line
     case.params[1] = 120        # column of the control reset
     case.params[2] = 0x1000 + 16 * 200 + 4 * 1   # coefficient written across the reset
@@ -554,15 +594,18 @@
     random_objects(after, generator, 4, 9, 20)
     case.segment()
     case.burst(after.rows)
+    case.expect_gap()
     case.write()
 
 
 def reset_both():
     case = Case("reset_both", seed=16)
-    reset_line = 7
+    reset_line = 7 + LEAD_LINES
     canvas = peak_canvas(12)
+    blank_lead(canvas)
     case.segment()
-    case.burst(canvas.rows, end=False, count=reset_line + 1)
+    case.burst(canvas.rows, end=False, count=reset_line + 1, gaps=LEAD_GAPS)
+    case.expect_gap()           # before the resets
     case.params[0] = reset_line
     case.params[1] = 60
     case.params[2] = 0x1000 + 16 * 7 + 4 * 1    # coefficient of the crossing sweep
@@ -570,8 +613,11 @@
     after = Canvas(14)
     random_objects(after, generator, 0, 11, 35)
     case.model.reset()
+    case.model.control_reset()
+    case.expect_gap()           # first read after them
     case.segment()
     case.burst(after.rows)
+    case.expect_gap()
     first_session = case.model.records[0].session
     case.optional_rule = lambda r: r.session == first_session and r.closing_line + 3 >= reset_line
     case.write()
@@ -722,6 +768,8 @@
             idle = short_idle
         case.send_line(raw, idle=idle, beats=beats, model_idle=model_idle)
     case.model.end_burst()
+    case.expect_gap()           # the short and long lines have no gap
+    case.expect_gap()           # after the clears of the other counters
 
     # STREAM_EN cleared in the middle of the last line of a segment, then set
     # again; open objects continue on the next segmented line
@@ -737,6 +785,7 @@
     random_objects(after, generator, 3, 5, 10)
     case.segment()
     case.burst(after.rows)
+    case.expect_gap()
 
     # The densest feature port load found. The closings of dense lines wait
     # behind a stalled record link, which is released before a zipper joins 85
@@ -749,6 +798,7 @@
         stress.run(15, 3 * i + 1, 3 * i + 2)
     case.segment()
     case.burst(stress.rows)
+    case.expect_gap()
 
     # GAPS INSIDE LINES
     # The pieces take labels behind closings that a stalled record link holds,
@@ -762,6 +812,7 @@
         # labels 10 to 40 close last, so they still wait after the gaps
         gaps.bar(3 * i, 3 * i + 1, 1, 4 if 10 <= i <= 40 else 2 + i % 2)
     undefined = [gap_burst(case, gaps, 7, merge_end)]
+    case.expect_gap()
     gap_release = 9
 
     # Again with the merged object on label 222. The one-line objects hold 222
@@ -772,6 +823,7 @@
     hit.grow(line + 10)
     hit.bar(0, 1, line + 2, line + 4)
     undefined.append(gap_burst(case, hit, line + 5, merge_end))
+    case.expect_gap()
     hit_release = line + 4
 
     # Held again, the labels leave 222 to a new one-line object, whose one run
@@ -784,9 +836,75 @@
     reuse_release = line + 4
     case.segment()
     case.burst(reuse.rows)
+    case.expect_gap()
+    case.model.clear_counter("ERR_GAP")
     case.optional_rule = lambda r: any(r.first_line <= last and r.closing_line - 1 >= first
                                        for first, last in undefined)
 
+    # BLANK LINES WITH GAPS
+    # One gap after the first beat, one before column 255, several in a line,
+    # gaps only in the discard of a long line and one before the last beat of
+    # a short line. On the last four lines the gap is at gap_beat, and three of
+    # them have an ERR_GAP clear timed to act that many core_clk edges before
+    # the count (negative: after it). The bench reads ERR_GAP after each line.
+    gap_beat = 128
+    timed_clears = [(8, 0), (10, 1), (11, -1)]
+    gap_long, gap_short, gap_short_columns = 4, 6, 120
+    line_gaps = {1: {1: 1},
+                 2: {COLUMNS - 1: 1},
+                 3: {2: 1, 4: 1, 90: 3, 200: 1, COLUMNS - 2: 2},
+                 gap_long: {COLUMNS: 1, 280: 2},
+                 gap_short: {gap_short_columns - 1: 1}}
+    for line in range(8, 12):
+        line_gaps[line] = {gap_beat: 1}
+    case.segment()
+    case.model.start_burst()
+    for index in range(14):
+        raw = case.raw_line([0] * COLUMNS)
+        idle = 0 if index == 0 else 16
+        model_idle = model.LINE_BLANKING
+        beats = None
+        if index == gap_long:
+            extra = [(model.pack_pixels(case.random_pixels()), False) for _ in range(long_beats - COLUMNS)]
+            beats = [(model.pack_pixels(raw[x]), False) for x in range(COLUMNS)] + extra
+            beats[-1] = (beats[-1][0], True)
+        if index == gap_long + 1:
+            model_idle = long_beats - COLUMNS + 16 + sum(line_gaps[gap_long].values())
+        if index == gap_short:
+            beats = [(model.pack_pixels(raw[x]), x == gap_short_columns - 1) for x in range(gap_short_columns)]
+            raw = raw[:gap_short_columns] + [(0, 0, 0, 0)] * (COLUMNS - gap_short_columns)
+        if index == gap_short + 1:
+            idle = COLUMNS - gap_short_columns + 16 + 8
+        case.send_line(raw, idle=idle, beats=beats, model_idle=model_idle, gaps=line_gaps.get(index))
+        for line, offset in timed_clears:
+            if line == index:
+                case.model.clear_counter("ERR_GAP", case.model.gap_edge - offset)
+        case.expect_gap()
+    case.model.end_burst()
+    case.expect_gap()           # with ERR_SHORT and ERR_LONG
+
+    # CLEAR IN MID-LINE
+    # A gap on blank line 1 counts, the clear in line 7 meets open objects, and
+    # a gap on blank line 13 counts again before the LINE_COUNT write.
+    clear_line, clear_column = 7, 100
+    counted = Canvas(16)
+    random_objects(counted, generator, 4, 9, 12)
+    rows = design(counted.rows, case.threshold)
+    case.segment()
+    case.model.start_burst()
+    for index, row in enumerate(rows):
+        gaps = {60: 1} if index in (1, 13) else None
+        case.send_line(case.raw_line(row), idle=0 if index == 0 else 16, gaps=gaps)
+        if index == clear_line:
+            case.model.clear_counter("ERR_GAP")
+            case.expect_gap()
+    case.model.end_burst()
+    new_line_count = 0x0ABC_0123
+    case.expect_gap()           # before the LINE_COUNT write
+    case.model.set_line_count(new_line_count)
+    case.expect_gap()           # after it
+    case.expect_gap()           # end of the test
+
     case.params[0] = short_line
     case.params[1] = short_columns
     case.params[2] = long_line
@@ -805,6 +923,14 @@
     case.params[15] = reuse_release
     case.params[16] = undefined[1][0]
     case.params[17] = undefined[1][1]
+    case.params[18] = gap_beat
+    case.params[19] = len(timed_clears)
+    for k, (line, offset) in enumerate(timed_clears):
+        case.params[20 + 2 * k] = line
+        case.params[21 + 2 * k] = offset & 0xFFFF_FFFF
+    case.params[26] = clear_line
+    case.params[27] = clear_column
+    case.params[28] = new_line_count
     case.write()
 
 
