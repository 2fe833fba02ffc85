// Unit testbench of evp_regs: event counters, counter clears and core commands.
`timescale 1ns/1ps

module evp_regs_tb;

  import evp_pkg::*;

  localparam real PERIOD_NS    = 7.353;
  localparam int  COUNTERS     = 7;
  localparam int  COUNT_MAX    = 16'hFFFF;
  localparam int  WAIT_LIMIT   = 100;       // ctl_clk cycles for one AXI4-Lite transfer
  localparam int  CLEAR_DELAY  = 4;         // core_clk edges from address and data taken to the clear
  localparam int  ERRORS_SHOWN = 40;
  localparam int  EDGE_LIMIT   = 500_000;   // core_clk edges before the watchdog stops the run

  localparam logic [15:0] ID_ADDR         = 16'h0000;
  localparam logic [15:0] CTRL_ADDR       = 16'h0004;
  localparam logic [15:0] LINE_COUNT_ADDR = 16'h0010;
  localparam logic [15:0] COUNTER_ADDR    = 16'h0014;  // counter i at COUNTER_ADDR + 4 i
  localparam logic [15:0] REC_COUNT_ADDR  = 16'h0028;
  localparam logic [15:0] ERR_GAP_ADDR    = 16'h002C;
  localparam logic [15:0] BIST_CTRL_ADDR  = 16'h0030;
  localparam logic [31:0] ID_VALUE        = 32'h4556_5031;
  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  localparam int ERR_SHORT = 0;
  localparam int REC_COUNT = 5;
  localparam int ERR_GAP   = 6;

  string counter_name [COUNTERS] = '{"ERR_SHORT", "ERR_LONG", "ERR_BLANK", "ERR_LOST", "ERR_DROP", "REC_COUNT", "ERR_GAP"};

  // PORTS
  logic              core_clk        = 1'b0;
  logic              ctl_clk_en      = 1'b0;
  logic              ctl_clk;
  logic              ctl_rst_n       = 1'b0;
  logic              core_rst_n      = 1'b0;
  logic              axil_awvalid    = 1'b0;
  logic              axil_awready;
  logic [15:0]       axil_awaddr     = '0;
  logic              axil_wvalid     = 1'b0;
  logic              axil_wready;
  logic [31:0]       axil_wdata      = '0;
  logic [3:0]        axil_wstrb      = '0;
  logic              axil_bvalid;
  logic              axil_bready     = 1'b1;
  logic [1:0]        axil_bresp;
  logic              axil_arvalid    = 1'b0;
  logic              axil_arready;
  logic [15:0]       axil_araddr     = '0;
  logic              axil_rvalid;
  logic              axil_rready     = 1'b1;
  logic [31:0]       axil_rdata;
  logic [1:0]        axil_rresp;
  logic              stream_en;
  logic [1:0]        seg_channel;
  logic [15:0]       threshold;
  logic              lc_wr_en;
  logic [LINE_W-1:0] lc_wr_data;
  logic              coef_req;
  logic              coef_we;
  logic [9:0]        coef_index;
  logic [31:0]       coef_wdata;
  logic [3:0]        coef_wstrb;
  logic              bist_start;
  logic              bist_inject;
  logic [3:0]        bist_inject_sel;
  logic [LINE_W-1:0] line_count      = 30'h0123_4567;
  logic              coef_ack        = 1'b0;
  logic [31:0]       coef_rdata      = '0;
  logic              core_in_reset   = 1'b0;
  logic              tables_ready    = 1'b1;
  logic              idle            = 1'b1;
  logic              bist_busy       = 1'b0;
  logic              bist_done       = 1'b0;
  logic [MACROS-1:0] bist_fail       = '0;
  logic [COUNTERS-1:0] events        = '0;  // err_short at bit 0 to err_gap at bit 6

  evp_regs dut (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .stream_en       (stream_en),
    .seg_channel     (seg_channel),
    .threshold       (threshold),
    .lc_wr_en        (lc_wr_en),
    .lc_wr_data      (lc_wr_data),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_inject_sel (bist_inject_sel),
    .line_count      (line_count),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .core_in_reset   (core_in_reset),
    .tables_ready    (tables_ready),
    .idle            (idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .err_short       (events[0]),
    .err_long        (events[1]),
    .err_blank       (events[2]),
    .err_lost        (events[3]),
    .err_drop        (events[4]),
    .rec_sent        (events[5]),
    .err_gap         (events[6])
  );

  // CLOCKS
  // ctl_clk is core_clk through a latch-based gate, as in the chip, so both
  // rise in the same time step and flops on either clock sample the values
  // from before that edge. The enable is a core_clk flop, high before every
  // even core_clk edge, which makes the even edges the ctl_clk edges.
  longint edge_index = 0;   // core_clk rising edges so far
  longint ctl_edges  = 0;
  logic   gate_enable;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    edge_index <= edge_index + 1;
    ctl_clk_en <= ~ctl_clk_en;
  end

  always_latch begin
    if (!core_clk) gate_enable = ctl_clk_en;
  end

  assign ctl_clk = core_clk && gate_enable;

  always @(posedge ctl_clk) ctl_edges <= ctl_edges + 1;

  // REPORTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) $display("evp_regs_tb ERROR edge=%0d %s", edge_index, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks = checks + 1;
    if (seen !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
  endtask

  task automatic expect_response(input string what, input logic [1:0] seen, input logic [1:0] expected);
    checks = checks + 1;
    if (seen !== expected) fail($sformatf("%s: response %b, expected %b", what, seen, expected));
  endtask

  function automatic string offset_text(input int offset);
    string text;
    if (offset < 0) text = $sformatf("%0d", offset);
    else text = $sformatf("+%0d", offset);
    return text;
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("evp_regs_tb PASS %0d checks", checks);
    else $display("evp_regs_tb FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  endtask

  // CLOCK CHECK
  // ctl_clk must rise on every even core_clk edge and on no other.
  always @(negedge core_clk) begin
    if (ctl_edges != edge_index / 2)
      fail($sformatf("%0d ctl_clk edges after %0d core_clk edges", ctl_edges, edge_index));
  end

  // CORE COMMAND MONITOR
  // A pulse seen after edge k was set at edge k.
  int              lc_cycles   = 0;
  int              bist_cycles = 0;
  longint          lc_edge     = 0;
  longint          bist_edge   = 0;
  logic [LINE_W-1:0] lc_data   = '0;

  always @(negedge core_clk) begin
    if (ctl_rst_n) begin
      if (lc_wr_en !== 1'b0) begin
        lc_cycles = lc_cycles + 1;
        lc_edge   = edge_index;
        lc_data   = lc_wr_data;
      end
      if (bist_start !== 1'b0) begin
        bist_cycles = bist_cycles + 1;
        bist_edge   = edge_index;
      end
    end
  end

  // EVENT DRIVER
  // An event set after edge k is counted at edge k + 1. Each counter takes
  // events at every edge from burst_first to burst_last and one more at
  // event_edge. The sequence sets them at least two edges ahead, so that the
  // driver never reads a value that changes in the same time step.
  longint burst_first [COUNTERS];
  longint burst_last  [COUNTERS];
  longint event_edge  [COUNTERS];

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      burst_first[i] = 0;
      burst_last[i]  = 0;
      event_edge[i]  = 0;
    end
  end

  always @(negedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      events[i] = (edge_index + 1 >= burst_first[i] && edge_index + 1 <= burst_last[i])
               || event_edge[i] == edge_index + 1;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Returns in the low phase after a ctl_clk edge
  task automatic after_ctl_edge();
    do @(negedge core_clk); while (edge_index % 2 != 0);
  endtask

  task automatic burst_events(input logic [COUNTERS-1:0] select, input int count);
    after_ctl_edge();
    for (int i = 0; i < COUNTERS; i++) begin
      if (select[i]) begin
        burst_first[i] = edge_index + 2;
        burst_last[i]  = edge_index + 1 + count;
      end
    end
    cycles(count + 4);
  endtask

  task automatic count_events(input int index, input int count);
    burst_events(COUNTERS'(1) << index, count);
  endtask

  // AXI4-LITE MASTER
  // Outputs change in the low phase after a ctl_clk edge. The handshakes are
  // judged in the low phase before the next ctl_clk edge, where neither side
  // can change them any more. Both tasks start right after a ctl_clk edge.
  task automatic axil_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [1:0] response, output longint taken_edge);
    logic address_done;
    logic data_done;
    logic address_now;
    logic data_now;
    logic answered;
    int   waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    answered     = 1'b0;
    waited       = 0;
    response     = SLVERR;
    taken_edge   = 0;
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = value;
    axil_wstrb   = 4'hF;
    forever begin
      @(negedge core_clk);
      address_now = axil_awvalid && axil_awready === 1'b1;
      data_now    = axil_wvalid && axil_wready === 1'b1;
      if (axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = axil_bresp;
      end
      @(negedge core_clk);
      if (address_now) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done   = 1'b1;
        axil_wvalid = 1'b0;
      end
      if ((address_now || data_now) && address_done && data_done) taken_edge = edge_index;
      if (answered) break;
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("write of 0x%04h: no response", address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_awaddr  = '0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_now;
    logic answered;
    int   waited;
    answered     = 1'b0;
    waited       = 0;
    data         = '0;
    response     = SLVERR;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    forever begin
      @(negedge core_clk);
      address_now = axil_arvalid && axil_arready === 1'b1;
      if (axil_rvalid === 1'b1) begin
        answered = 1'b1;
        data     = axil_rdata;
        response = axil_rresp;
      end
      @(negedge core_clk);
      if (address_now) axil_arvalid = 1'b0;
      if (answered) break;
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("read of 0x%04h: no response", address));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
  endtask

  // CHECKED ACCESSES
  task automatic write_check(input logic [15:0] address, input logic [31:0] value,
                             input logic [1:0] expected, output longint taken_edge);
    logic [1:0] response;
    after_ctl_edge();
    axil_write(address, value, response, taken_edge);
    expect_response($sformatf("write of 0x%08h to 0x%04h", value, address), response, expected);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what,
                            output logic [31:0] data);
    logic [1:0] response;
    after_ctl_edge();
    axil_read(address, data, response);
    expect_response($sformatf("%s (read of 0x%04h)", what, address), response, OKAY);
    expect_value(what, data, expected);
  endtask

  task automatic read_counter(input int index, input int expected, input string when);
    logic [31:0] data;
    read_check(COUNTER_ADDR + 16'(4 * index), 32'(expected), $sformatf("%s %s", counter_name[index], when), data);
  endtask

  logic [15:0] expected_counts [COUNTERS];

  task automatic set_counts(input logic [15:0] value);
    for (int i = 0; i < COUNTERS; i++) expected_counts[i] = value;
  endtask

  // A counter that reads wrong is followed from its read value, so that a
  // later step is judged on its own.
  task automatic read_all(input string when);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_check(COUNTER_ADDR + 16'(4 * i), 32'(expected_counts[i]), $sformatf("%s %s", counter_name[i], when), data);
      expected_counts[i] = data[15:0];
    end
  endtask

  // Pulse counts over a command and the edge of its core pulse
  task automatic expect_pulses(input string what, input int lc_before, input int bist_before,
                               input int lc_expected, input int bist_expected);
    checks = checks + 1;
    if (lc_cycles - lc_before != lc_expected)
      fail($sformatf("%s: lc_wr_en cycles %0d, expected %0d", what, lc_cycles - lc_before, lc_expected));
    checks = checks + 1;
    if (bist_cycles - bist_before != bist_expected)
      fail($sformatf("%s: bist_start cycles %0d, expected %0d", what, bist_cycles - bist_before, bist_expected));
  endtask

  // CLEAR AGAINST COUNT
  // The write is put on the bus after ctl_clk edge G and taken at edge G + 2,
  // so the clear acts at edge C = G + 6. One event is placed at C + offset.
  // Events before C are cleared, the event at C is lost and later ones count.
  task automatic clear_sweep(input int index);
    string           line;
    logic [31:0]     data;
    logic [31:0]     value;
    longint          issue_edge;
    longint          clear_edge;
    longint          taken_edge;
    logic [1:0]      response;
    int              expected;
    int              count;
    line  = "";
    count = expected_counts[index];
    for (int offset = -4; offset <= 4; offset++) begin
      count_events(index, 3);
      count = count + 3;
      read_counter(index, count, "before a clear");

      value = 32'h9E37_79B9 * 32'(offset + 4);
      after_ctl_edge();
      issue_edge        = edge_index;
      clear_edge        = issue_edge + 2 + CLEAR_DELAY;
      event_edge[index] = clear_edge + offset;
      axil_write(COUNTER_ADDR + 16'(4 * index), value, response, taken_edge);
      expect_response($sformatf("%s clear, event at offset %s", counter_name[index], offset_text(offset)), response, OKAY);
      checks = checks + 1;
      if (taken_edge != issue_edge + 2)
        fail($sformatf("%s clear: write taken at edge %0d, expected %0d", counter_name[index], taken_edge, issue_edge + 2));
      cycles(12);

      expected = offset > 0 ? 1 : 0;
      read_check(COUNTER_ADDR + 16'(4 * index), 32'(expected),
                 $sformatf("%s clear, event at offset %s", counter_name[index], offset_text(offset)), data);
      count = expected;
      line  = {line, $sformatf(" %s:%0d", offset_text(offset), data)};

      count_events(index, 1);
      count = count + 1;
      read_check(COUNTER_ADDR + 16'(4 * index), 32'(count),
                 $sformatf("%s next event after a clear with an event at offset %s", counter_name[index], offset_text(offset)),
                 data);
      count = int'(data);
    end
    expected_counts[index] = 16'(count);
    $display("evp_regs_tb NOTE %s clear against one event, offset:count%s", counter_name[index], line);
  endtask

  // SEQUENCE
  longint      taken_edge;
  int          lc_before;
  int          bist_before;
  logic [31:0] line_value;
  logic [31:0] read_data;

  initial begin
    // Both resets for 5 ctl_clk cycles
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    cycles(10);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    cycles(4);

    // Reset values
    read_check(ID_ADDR, ID_VALUE, "ID", read_data);
    set_counts(16'h0000);
    read_all("after reset");

    // ERR_GAP AND NEIGHBOURS AT THE BUS
    read_check(ERR_GAP_ADDR, 32'h0, "ERR_GAP read", read_data);
    write_check(ERR_GAP_ADDR, 32'h0000_0000, OKAY, taken_edge);
    write_check(REC_COUNT_ADDR, 32'h0000_0000, OKAY, taken_edge);
    count_events(ERR_GAP, 5);
    count_events(REC_COUNT, 7);
    read_check(ERR_GAP_ADDR, 32'd5, "ERR_GAP after 5 events", read_data);
    read_check(REC_COUNT_ADDR, 32'd7, "REC_COUNT after 7 events", read_data);
    write_check(ERR_GAP_ADDR, 32'hDEAD_BEEF, OKAY, taken_edge);
    read_check(ERR_GAP_ADDR, 32'd0, "ERR_GAP after a write of 0xDEADBEEF", read_data);
    read_check(REC_COUNT_ADDR, 32'd7, "REC_COUNT after an ERR_GAP clear", read_data);
    write_check(REC_COUNT_ADDR, 32'h0000_0001, OKAY, taken_edge);
    read_check(REC_COUNT_ADDR, 32'd0, "REC_COUNT after a write of 1", read_data);

    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(BIST_CTRL_ADDR, 32'h0000_00C2, OKAY, taken_edge);
    read_check(BIST_CTRL_ADDR, 32'h0000_00C2, "BIST_CTRL with INJECT and INJECT_SEL 12", read_data);
    write_check(BIST_CTRL_ADDR, 32'h0000_0000, OKAY, taken_edge);
    read_check(BIST_CTRL_ADDR, 32'h0000_0000, "BIST_CTRL after a write of 0", read_data);
    cycles(8);
    expect_pulses("BIST_CTRL writes without START", lc_before, bist_before, 0, 0);

    write_check(16'h002E, 32'h0, SLVERR, taken_edge);
    write_check(16'h0038, 32'h0, SLVERR, taken_edge);
    read_counter(ERR_GAP, 0, "after writes to 0x002E and 0x0038");

    // SATURATION
    // Every counter takes 65,534 events, then one, then three more.
    burst_events('1, COUNT_MAX - 1);
    set_counts(16'hFFFE);
    read_all("after 65,534 events");

    burst_events('1, 1);
    set_counts(16'hFFFF);
    read_all("after 65,535 events");

    count_events(ERR_GAP, 1);
    read_counter(ERR_GAP, COUNT_MAX, "after 65,536 events");
    burst_events('1, 3);
    read_all("after 65,539 events");

    // COMMAND ENCODING
    // ERR_GAP clear: no LINE_COUNT load, no BIST start, no other counter
    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(ERR_GAP_ADDR, 32'hFFFF_FFFF, OKAY, taken_edge);
    cycles(8);
    expect_pulses("ERR_GAP clear", lc_before, bist_before, 0, 0);
    expected_counts[ERR_GAP] = 16'h0000;
    read_all("after an ERR_GAP clear");

    count_events(ERR_GAP, 3);
    expected_counts[ERR_GAP] = 16'd3;
    read_counter(ERR_GAP, 3, "after 3 events");

    // LINE_COUNT load: one lc_wr_en pulse four core_clk edges after the write is taken, no counter cleared
    line_value  = 32'h2ABC_DEF5;
    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(LINE_COUNT_ADDR, line_value, OKAY, taken_edge);
    cycles(8);
    expect_pulses("LINE_COUNT write", lc_before, bist_before, 1, 0);
    checks = checks + 1;
    if (lc_data !== line_value[LINE_W-1:0])
      fail($sformatf("LINE_COUNT write: lc_wr_data 0x%08h, expected 0x%08h", lc_data, line_value[LINE_W-1:0]));
    checks = checks + 1;
    if (lc_edge != taken_edge + CLEAR_DELAY)
      fail($sformatf("LINE_COUNT write: lc_wr_en set at edge %0d, expected %0d", lc_edge, taken_edge + CLEAR_DELAY));
    read_all("after a LINE_COUNT write");
    read_check(LINE_COUNT_ADDR, {2'b00, line_count}, "LINE_COUNT read", read_data);

    // LINE_COUNT write refused while the pipeline is busy
    idle        = 1'b0;
    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(LINE_COUNT_ADDR, 32'h0000_0011, SLVERR, taken_edge);
    cycles(8);
    expect_pulses("LINE_COUNT write with IDLE 0", lc_before, bist_before, 0, 0);
    idle = 1'b1;

    // BIST start: one bist_start pulse with the same timing, nothing else
    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(BIST_CTRL_ADDR, 32'h0000_0001, OKAY, taken_edge);
    cycles(8);
    expect_pulses("BIST start", lc_before, bist_before, 0, 1);
    checks = checks + 1;
    if (bist_edge != taken_edge + CLEAR_DELAY)
      fail($sformatf("BIST start: bist_start set at edge %0d, expected %0d", bist_edge, taken_edge + CLEAR_DELAY));
    read_all("after a BIST start");

    // BIST start refused with the stream enabled
    write_check(CTRL_ADDR, 32'h0000_0001, OKAY, taken_edge);
    lc_before   = lc_cycles;
    bist_before = bist_cycles;
    write_check(BIST_CTRL_ADDR, 32'h0000_0001, SLVERR, taken_edge);
    cycles(8);
    expect_pulses("BIST start with STREAM_EN 1", lc_before, bist_before, 0, 0);
    write_check(CTRL_ADDR, 32'h0000_0000, OKAY, taken_edge);

    // Older counters: each clear acts on its own counter alone
    for (int i = 0; i < ERR_GAP; i++) begin
      lc_before   = lc_cycles;
      bist_before = bist_cycles;
      write_check(COUNTER_ADDR + 16'(4 * i), 32'h0000_FFFF, OKAY, taken_edge);
      cycles(8);
      expect_pulses($sformatf("%s clear", counter_name[i]), lc_before, bist_before, 0, 0);
      expected_counts[i] = 16'h0000;
      read_all($sformatf("after the %s clear", counter_name[i]));
    end

    // Each event input alone, with a count of its own
    for (int i = 0; i < COUNTERS; i++) begin
      count_events(i, i + 1);
      expected_counts[i] = expected_counts[i] + 16'(i + 1);
    end
    read_all("after 1 to 7 events, one input at a time");

    // CLEAR AGAINST COUNT
    clear_sweep(ERR_GAP);
    clear_sweep(ERR_SHORT);
    clear_sweep(REC_COUNT);

    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (edge_index == EDGE_LIMIT);
    fail("watchdog: the sequence did not end");
    finish_run();
  end

endmodule
