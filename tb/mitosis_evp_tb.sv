// Self-checking testbench of mitosis_evp against the reference model's cases.
module mitosis_evp_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR          = 16'h0000;
  localparam logic [15:0] CTRL_ADDR        = 16'h0004;
  localparam logic [15:0] STATUS_ADDR      = 16'h0008;
  localparam logic [15:0] THRESHOLD_ADDR   = 16'h000C;
  localparam logic [15:0] LINE_COUNT_ADDR  = 16'h0010;
  localparam logic [15:0] ERR_SHORT_ADDR   = 16'h0014;
  localparam logic [15:0] ERR_LONG_ADDR    = 16'h0018;
  localparam logic [15:0] ERR_BLANK_ADDR   = 16'h001C;
  localparam logic [15:0] ERR_LOST_ADDR    = 16'h0020;
  localparam logic [15:0] ERR_DROP_ADDR    = 16'h0024;
  localparam logic [15:0] REC_COUNT_ADDR   = 16'h0028;
  localparam logic [15:0] ERR_GAP_ADDR     = 16'h002C;
  localparam logic [15:0] BIST_CTRL_ADDR   = 16'h0030;
  localparam logic [15:0] BIST_STATUS_ADDR = 16'h0034;
  localparam logic [15:0] COEF_ADDR        = 16'h1000;

  localparam logic [31:0] ID_VALUE   = 32'h4556_5031;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;
  localparam logic [63:0] FILLER     = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] END_MARK   = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int          LINE_MASK  = 32'h3FFF_FFFF;
  localparam int          INIT_CYCLES = 256;
  localparam int          LATENCY_LIMIT = 96;
  localparam int          HANDOVER_CYCLES = 24;   // last beat of an input line to the labeler's line end, 12 + 12
  localparam int          IN_FLIGHT = 4;          // record buffer, entry register, closing read, labeler offer
  localparam int          LINE_RECORDS = 34;      // records the link carries in a line, 272 / 8
  localparam real         SCAN_PERIOD_NS = 40.0;
  localparam int          SCAN_PULSE_CYCLES = 4000;   // longer than the longest scan chain

  // CASE FILES
  localparam int STREAM_WORDS = 131072;
  localparam int RECORD_WORDS = 36864;
  localparam int RECORDS      = 4096;
  localparam int GAP_READS    = 64;
  localparam int GAP_READS_WORD = 23;     // config word with the number of ERR_GAP reads

  logic [63:0] stream_words [0:STREAM_WORDS-1];
  logic [63:0] record_words [0:RECORD_WORDS-1];
  logic [31:0] config_words [0:55];
  logic [31:0] coefficients [0:1023];
  logic [31:0] gap_reads [0:GAP_READS-1];
  int          gap_read_count = 0;
  int          gap_read_index = 0;

  // CLOCKS AND RESETS
  // core_clk is the bench's own clock. It drives the core_clk port, or the
  // scan_clk port in test mode.
  real     period_ns;
  logic    core_clk   = 1'b0;
  logic    core_clk_pin;
  logic    scan_clk_pin;
  logic    clock_hold = 1'b0;       // stops the clock low
  logic    enable_hold = 1'b0;      // holds ctl_clk_en low
  logic    test_mode  = 1'b0;
  logic    scan_en    = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic    ctl_clk_en = 1'b0;
  logic    master_clk = 1'b0;     // the AXI4-Lite master's ctl_clk, from the same generator
  logic    core_rst_n = 1'b0;
  logic    ctl_rst_n  = 1'b0;
  longint  cycle      = 0;
  realtime core_rise_time;
  realtime master_fall_time = -1.0;
  logic    enable_at_rise;

  // PORTS
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] pix_tdata  = '0;
  logic        pix_tlast  = 1'b0;
  logic        rec_tvalid;
  logic        rec_tready = 1'b1;
  logic [63:0] rec_tdata;
  logic        rec_tlast;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [15:0] axil_awaddr  = '0;
  logic        axil_wvalid  = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_bvalid;
  logic        axil_bready  = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [15:0] axil_araddr  = '0;
  logic        axil_rvalid;
  logic        axil_rready  = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [7:0]  scan_out;

  mitosis_evp dut (
    .core_clk     (core_clk_pin),
    .ctl_clk_en   (ctl_clk_en),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tlast    (pix_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_clk     (scan_clk_pin),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  string  test_name;
  int     errors = 0;
  longint watchdog_cycles = 400000;
  int     errors_shown = 40;

  // Record monitor
  logic        monitor_on = 1'b0;
  logic [63:0] record_beats [0:7];
  int          beat_index = 0;
  longint      record_first_cycle;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;
  longint      core_reset_cycle = -1000000;
  longint      core_release_cycle = -1000000;
  logic        core_in_reset_window = 1'b0;

  logic [63:0] expected_beats [0:RECORDS-1][0:7];
  int          expected_line [0:RECORDS-1];
  int          expected_session [0:RECORDS-1];
  logic        expected_alone [0:RECORDS-1];
  logic        expected_optional [0:RECORDS-1];
  logic        expected_overflow [0:RECORDS-1];
  logic        consumed [0:RECORDS-1];
  int          group_end [0:RECORDS-1];
  int          expected_count = 0;
  int          group_start = 0;
  int          records_matched = 0;
  int          records_skipped = 0;
  int          filler_records = 0;
  int          flagged_records = 0;
  logic        lost_allowed = 1'b0;
  longint      group_closed [0:RECORDS-1];   // input line end that closed the record's group
  longint      record_start [0:RECORDS-1];   // first beat of a matched record
  int          closure_group = 0;            // first group whose line has not ended
  int          lone_watched = -1;            // newest lone closing not yet sent
  int          lone_overtaken = 0;           // older records started behind its line end
  longint      unmatched_start = -1;         // last flagged or undefined record
  int          stream_session = 1;
  longint      age_limit = -1;               // record age bound behind a backlog, off below 0
  longint      age_worst = -1;
  longint      ready_low_cycle = -1;
  int          records_whole = 0;             // records without a filler beat
  int          undefined_ranges = 0;    // segmented lines around gaps inside lines
  int unsigned undefined_first [0:1];
  int unsigned undefined_last [0:1];
  int          undefined_records = 0;
  longint      line_end [int unsigned];
  longint      latency_worst = -1;
  int          latency_count = 0;
  longint      interval_sum = 0;
  int          interval_count = 0;
  int          last_group = -1;
  longint      last_first_cycle = 0;
  longint      records_seen_cycle = 0;

  // Pixel driver
  int     segments = 0;
  int     segments_sent = 0;
  int     segment_start [0:20];
  int     stream_line = 0;        // lines sent since the start of the test
  int     stream_column = 0;      // beats of the current line
  int     next_line_number = 0;   // number of the next input line in the core
  logic   stream_abort = 1'b0;
  logic   stream_started = 1'b0;
  longint stall_cycles = 0;
  longint last_tlast_cycle = 0;
  longint short_tlast_cycle = -1;
  longint blank_acceptance = -1;
  int     launch_beat [int];      // beat of a stream line that fires clear_launch
  event   clear_launch;
  realtime gap_fall_time = 0.0;   // last fall of pix_tvalid inside a line
  realtime write_accept_time = 0.0;


  // Core clock, with ctl_clk_en high in the core cycle before each ctl_clk edge.
  // The test mode run clocks everything from scan_clk at its own period.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.353;
    if ($test$plusargs("test=test_mode")) begin
      period_ns = SCAN_PERIOD_NS;
      test_mode = 1'b1;
    end
    forever begin
      #(period_ns / 2.0);
      if (!clock_hold || core_clk) core_clk = ~core_clk;
    end
  end

  assign core_clk_pin = test_mode ? 1'b0 : core_clk;
  assign scan_clk_pin = test_mode ? core_clk : 1'b0;

  always @(negedge core_clk) ctl_clk_en <= enable_hold ? 1'b0 : ~ctl_clk_en;

  // The master's ctl_clk rises on the core edges that sample ctl_clk_en high,
  // as the chip's own gate makes it, and on every edge while scan_en forces
  // the gate open.
  always @(posedge core_clk) begin
    cycle          = cycle + 1;
    core_rise_time = $realtime;
    enable_at_rise = ctl_clk_en | scan_en;
    if (ctl_clk_en || scan_en) master_clk = 1'b1;
  end

  always @(negedge core_clk) begin
    if (master_clk) master_fall_time = $realtime;
    master_clk = 1'b0;
  end

  // A transfer starts on the falling edge of the master's clock, at once when
  // the previous one has just ended there.
  task automatic master_edge();
    if ($realtime != master_fall_time) @(negedge master_clk);
  endtask

  always @(posedge master_clk) begin
    assert (core_clk == 1'b1 && $realtime == core_rise_time && enable_at_rise)
      else fail("ctl_clk edge not on a core_clk edge that samples ctl_clk_en high");
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", cycle));
      report();
    end
  end

  // REPORTING
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= errors_shown) $display("ERROR [%0d] %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic report();
    $display("%s: %0d records checked, %0d optional skipped, %0d filler, %0d lost-flagged, %0d errors",
             test_name, records_matched, records_skipped, filler_records, flagged_records, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // AXI4-LITE MASTER
  // Outputs change on the falling edge of the master's clock and inputs are
  // sampled on its rising edge. A control reset ends any open transfer.
  int write_outstanding = 0;
  int read_outstanding  = 0;

  task automatic master_idle();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response,
                            output logic aborted);
    logic address_done;
    logic data_done;
    logic response_done;
    int   waited;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    aborted       = 1'b0;
    response      = 2'b11;
    waited        = 0;
    master_edge();
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = strobe;
    write_outstanding = write_outstanding + 1;
    while (!response_done && !aborted) begin
      @(posedge master_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
      end else begin
        if (axil_bvalid && !(address_done && data_done)) fail("write response before address and data");
        if (axil_awvalid && axil_awready) address_done = 1'b1;
        if (axil_wvalid && axil_wready) data_done = 1'b1;
        if (address_done && data_done && (axil_awvalid || axil_wvalid)) write_accept_time = $realtime;
        if (axil_bvalid) begin
          response_done = 1'b1;
          response = axil_bresp;
        end
      end
      waited = waited + 1;
      if (waited > 4000) begin
        fail($sformatf("write to %h gets no response", address));
        aborted = 1'b1;
      end
      @(negedge master_clk);
      if (address_done || aborted) axil_awvalid = 1'b0;
      if (data_done || aborted) axil_wvalid = 1'b0;
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    write_outstanding = write_outstanding - 1;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response, output logic aborted);
    axil_read_at(address, 1'b0, data, response, aborted);
  endtask

  // immediate: the address is offered on this falling edge, not the next one
  task automatic axil_read_at(input logic [15:0] address, input logic immediate, output logic [31:0] data,
                              output logic [1:0] response, output logic aborted);
    logic address_done;
    logic response_done;
    int   waited;
    address_done  = 1'b0;
    response_done = 1'b0;
    aborted       = 1'b0;
    response      = 2'b11;
    data          = '0;
    waited        = 0;
    if (!immediate) master_edge();
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    read_outstanding = read_outstanding + 1;
    while (!response_done && !aborted) begin
      @(posedge master_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
      end else begin
        if (axil_rvalid && !address_done && !(axil_arvalid && axil_arready))
          fail("read data before the address");
        if (axil_arvalid && axil_arready) address_done = 1'b1;
        if (axil_rvalid) begin
          response_done = 1'b1;
          response = axil_rresp;
          data = axil_rdata;
        end
      end
      waited = waited + 1;
      if (waited > 4000) begin
        fail($sformatf("read of %h gets no response", address));
        aborted = 1'b1;
      end
      @(negedge master_clk);
      if (address_done || aborted) axil_arvalid = 1'b0;
    end
    axil_arvalid = 1'b0;
    read_outstanding = read_outstanding - 1;
  endtask

  // No response may come without a request, also after a control reset.
  always @(posedge master_clk) begin
    if (ctl_rst_n && monitor_on) begin
      if (axil_bvalid && write_outstanding == 0) fail("write response without a write");
      if (axil_rvalid && read_outstanding == 0) fail("read response without a read");
    end
  end

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    logic aborted;
    axil_write(address, data, 4'hF, response, aborted);
    if (response != OKAY) fail($sformatf("write %h to %h: response %0d, expected OKAY", data, address, response));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    logic aborted;
    axil_write(address, data, 4'hF, response, aborted);
    if (response != expected)
      fail($sformatf("%s: write response %0d, expected %0d", what, response, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic aborted;
    axil_read(address, data, response, aborted);
    if (response != OKAY) fail($sformatf("read of %h: response %0d, expected OKAY", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_error(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic [1:0] response;
    logic aborted;
    axil_read(address, data, response, aborted);
    if (response != SLVERR) fail($sformatf("%s: read response %0d, expected SLVERR", what, response));
  endtask

  function automatic logic [15:0] coef_address(input int column, input int channel);
    return COEF_ADDR + 16'(16 * column + 4 * channel);
  endfunction

  // RECORD MONITOR
  function automatic logic record_equal(input int index, input logic [63:0] beats [0:7]);
    if (expected_overflow[index]) return beats[0][39] && beats[0][13:0] == expected_beats[index][0][13:0];
    for (int k = 0; k < 8; k++) begin
      if (beats[k] != expected_beats[index][k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int group_start_of(input int index);
    int first;
    first = index;
    while (first > 0 && group_end[first - 1] == group_end[index]) first = first - 1;
    return first;
  endfunction

  task automatic show_record(input string what, input logic [63:0] beats [0:7]);
    $display("  %s: %h %h %h %h %h %h %h %h", what, beats[0], beats[1], beats[2], beats[3],
             beats[4], beats[5], beats[6], beats[7]);
  endtask

  task automatic show_expected(input int index);
    $display("  expected: %h %h %h %h %h %h %h %h", expected_beats[index][0], expected_beats[index][1],
             expected_beats[index][2], expected_beats[index][3], expected_beats[index][4],
             expected_beats[index][5], expected_beats[index][6], expected_beats[index][7]);
  endtask

  task automatic check_record(input logic [63:0] beats [0:7], input longint first_cycle);
    int   found;
    int   first_filler;
    first_filler = 8;
    for (int k = 7; k >= 0; k--) begin
      if (beats[k] == FILLER) first_filler = k;
    end

    // filler completion of a record cut by a core reset
    if (first_filler < 8) begin
      filler_records = filler_records + 1;
      for (int k = first_filler; k < 8; k++) begin
        if (beats[k] != FILLER) fail($sformatf("record beat %0d after a filler beat is not a filler", k));
      end
      if (cycle - core_reset_cycle > 40 && !core_in_reset_window)
        fail("filler beats without a core reset");
      return;
    end
    records_whole = records_whole + 1;

    // objects on the lines around a gap inside a line have undefined records
    for (int k = 0; k < undefined_ranges; k++) begin
      if (beats[1][29:0] <= undefined_last[k] && beats[1][29:0] + beats[0][37:30] >= undefined_first[k]) begin
        undefined_records = undefined_records + 1;
        unmatched_start = first_cycle;
        return;
      end
    end

    // flagged records of a stalled link
    if (beats[0][40]) begin
      fail("record with the dropped flag of an object with no dropped operation");
      show_record("record", beats);
      return;
    end
    if (beats[0][38]) begin
      flagged_records = flagged_records + 1;
      unmatched_start = first_cycle;
      if (!lost_allowed) begin
        fail("record with the lost flag while labels were free");
        show_record("record", beats);
      end
      return;
    end

    found = -1;
    for (int index = group_start; index < expected_count && found < 0; index++) begin
      if (!consumed[index] && record_equal(index, beats)) found = index;
    end
    for (int index = 0; index < group_start && found < 0; index++) begin
      if (!consumed[index] && record_equal(index, beats)) found = index;
    end
    if (found < 0) begin
      fail($sformatf("record differs from every record of the model (closing line %0d session %0d expected next)",
                     expected_line[group_start], expected_session[group_start]));
      show_record("received", beats);
      for (int index = group_start; index < expected_count && index < group_end[group_start]; index++) begin
        if (!consumed[index]) show_expected(index);
      end
      return;
    end
    check_order(found, first_cycle);
    consumed[found] = 1'b1;
    record_start[found] = first_cycle;
    records_matched = records_matched + 1;
    if (found == lone_watched) lone_watched = -1;
    while (group_start < expected_count && !group_open(group_start)) group_start = group_end[group_start];

    // latency of a lone closing, from the end of input line L+2 with rec_tready high since
    if (expected_alone[found]) begin
      int unsigned reference;
      reference = (expected_line[found] + 1) & LINE_MASK;
      if (line_end.exists(reference) && ready_low_cycle < line_end[reference]) begin
        longint latency;
        latency = cycle - line_end[reference];
        latency_count = latency_count + 1;
        if (latency > latency_worst) latency_worst = latency;
        note($sformatf("lone closing of line %0d: %0d cycles", expected_line[found], latency));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("lone closing of line %0d leaves %0d cycles after the end of input line %0d, limit %0d",
                         expected_line[found], latency, reference, LATENCY_LIMIT));
      end
    end

    // age behind a backlog
    if (age_limit >= 0 && group_closed[found] >= 0) begin
      longint age;
      age = cycle - group_closed[found];
      if (age > age_worst) age_worst = age;
      if (age > age_limit)
        fail($sformatf("record of closing line %0d leaves %0d cycles after its line ended, bound %0d",
                       expected_line[found], age, age_limit));
    end

    // spacing of records of one line
    if (last_group == group_end[found]) begin
      interval_sum = interval_sum + (first_cycle - last_first_cycle);
      interval_count = interval_count + 1;
    end
    last_group = group_end[found];
    last_first_cycle = first_cycle;
    records_seen_cycle = cycle;
  endtask

  // RECORD ORDER
  // Records leave in the order of their closing lines, with two exceptions.
  // A closing that is alone in its line goes ahead of every closing not yet
  // handed over, and the closings of lines that wait together behind a
  // pending batch leave in label order. The ports show neither labels,
  // hand-overs nor batches, so the checks accept what could have happened:
  // * A record of a later line may pass an older one if, when its own line
  //   ended, a record of a line before the older one or a lone closing
  //   between them was still to come, since the two lines may then have
  //   waited together. A flagged or undefined record after that line end
  //   cannot be placed and excuses it.
  // * After a lone closing's line end, at most IN_FLIGHT records of earlier
  //   lines may start ahead of it. A later lone closing may set it aside, so
  //   it is then no longer watched.
  // Label order inside a line or a batch is not checked.
  function automatic logic group_open(input int first);
    for (int index = first; index < group_end[first]; index++) begin
      if (!consumed[index] && !expected_optional[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic line_closed(input int unsigned number, input longint at);
    while (closure_group < expected_count) begin
      int unsigned closing;
      int unsigned behind;
      closing = (expected_line[closure_group] + 1) & LINE_MASK;
      behind = (number - closing) & LINE_MASK;
      if (expected_session[closure_group] < stream_session || (behind != 0 && behind < (LINE_MASK + 1) / 2)) begin
        closure_group = group_end[closure_group];
      end else begin
        if (behind == 0 && expected_session[closure_group] == stream_session) begin
          for (int index = closure_group; index < group_end[closure_group]; index++) group_closed[index] = at;
          if (expected_alone[closure_group] && !expected_optional[closure_group]) begin
            lone_watched = closure_group;
            lone_overtaken = 0;
          end
          closure_group = group_end[closure_group];
        end
        break;
      end
    end
  endtask

  function automatic logic still_to_come(input int index, input longint at);
    return !consumed[index] || record_start[index] > at;
  endfunction

  task automatic check_order(input int found, input longint first_cycle);
    int     first;
    int     oldest;
    longint closed;
    first = group_start_of(found);
    closed = group_closed[found];

    // a lone closing goes first; the records already handed over are at most IN_FLIGHT
    if (lone_watched >= 0 && found < lone_watched && expected_session[found] == expected_session[lone_watched]
        && group_closed[lone_watched] + HANDOVER_CYCLES <= first_cycle) begin
      lone_overtaken = lone_overtaken + 1;
      if (lone_overtaken == IN_FLIGHT + 1) begin
        fail($sformatf("record of closing line %0d starts %0d cycles after lone line %0d closed, ahead of it",
                       expected_line[found], first_cycle - group_closed[lone_watched], expected_line[lone_watched]));
        show_expected(lone_watched);
      end
    end
    if (expected_alone[found] || closed < 0 || unmatched_start > closed) return;

    // the oldest record still to come when the line of this one ended
    oldest = -1;
    for (int index = first - 1; index >= 0 && expected_session[index] == expected_session[found]; index--) begin
      if (!expected_optional[index] && still_to_come(index, closed)) oldest = index;
    end
    if (oldest < 0) return;

    // an older record still missing in that group, with no lone closing to come behind it
    for (int index = group_start_of(oldest); index < group_end[oldest]; index++) begin
      if (!consumed[index] && !expected_optional[index]) begin
        for (int other = group_end[oldest]; other < first; other++) begin
          if (expected_alone[other] && still_to_come(other, closed)) return;
        end
        fail($sformatf("record of closing line %0d starts ahead of a record of line %0d, which had nothing ahead of it when line %0d closed",
                       expected_line[found], expected_line[index], expected_line[found]));
        show_expected(index);
        return;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (monitor_on) begin
      // AXI4-Stream rules, across a core reset too
      if (previous_valid && !previous_ready) begin
        if (!rec_tvalid) fail("rec_tvalid fell before the beat was taken");
        else if (rec_tdata != previous_data || rec_tlast != previous_last)
          fail("record beat changed while rec_tready was low");
      end
      if (beat_index > 0 && !rec_tvalid && rec_tready && previous_ready)
        fail($sformatf("gap after record beat %0d with rec_tready high", beat_index - 1));
      if (rec_tvalid && rec_tready) begin
        if (beat_index == 0) record_first_cycle = cycle;
        record_beats[beat_index] = rec_tdata;
        if (rec_tlast != (beat_index == 7)) begin
          fail($sformatf("rec_tlast is %0d on record beat %0d", rec_tlast, beat_index));
          beat_index = 0;
        end else if (beat_index == 7) begin
          beat_index = 0;
          check_record(record_beats, record_first_cycle);
        end else begin
          beat_index = beat_index + 1;
        end
      end
    end
    if (!rec_tready) ready_low_cycle = cycle;
    previous_valid = rec_tvalid;
    previous_ready = rec_tready;
    previous_data  = rec_tdata;
    previous_last  = rec_tlast;
  end

  // Records of earlier sessions that a reset cut off may be missing, others not.
  task automatic expect_session(input int session);
    stream_session = session;
    while (closure_group < expected_count && expected_session[closure_group] < session)
      closure_group = group_end[closure_group];
    while (group_start < expected_count && expected_session[group_start] < session) begin
      for (int index = group_start; index < group_end[group_start]; index++) begin
        if (!consumed[index] && !expected_optional[index])
          fail($sformatf("record of closing line %0d missing before the reset", expected_line[index]));
      end
      group_start = group_end[group_start];
    end
  endtask

  // Records of the sessions up to the current one
  task automatic finish_records();
    int missing;
    missing = 0;
    for (int index = group_start; index < expected_count && expected_session[index] <= stream_session; index++) begin
      if (!consumed[index] && !expected_optional[index]) begin
        if (missing < 4) begin
          note($sformatf("missing record of closing line %0d", expected_line[index]));
          show_expected(index);
        end
        missing = missing + 1;
      end
    end
    if (missing > 0) fail($sformatf("%0d records of the model never came", missing));
    records_skipped = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (!consumed[index] && expected_optional[index]) records_skipped = records_skipped + 1;
    end
    if (beat_index != 0) fail("a record is left open");
  endtask

  // PIXEL DRIVER
  always @(posedge core_clk) begin
    if (stream_started && pix_tvalid && !pix_tready) stall_cycles = stall_cycles + 1;
  end

  // Send the beats of one segment; a beat is offered until it is taken.
  task automatic drive_segment(input int segment);
    int   first;
    int   last;
    int   idle;
    logic taken;
    first = segment_start[segment];
    last  = segment_start[segment + 1];
    segments_sent = segments_sent + 1;
    for (int index = first; index < last && !stream_abort; index++) begin
      idle = int'(stream_words[index][63:52]);
      @(negedge core_clk);
      if (idle > 0) begin
        if (stream_column > 0) gap_fall_time = $realtime;
        pix_tvalid = 1'b0;
        repeat (idle) @(negedge core_clk);
      end

      // A line with a timed clear starts one cycle later when that puts the
      // launch beat on a ctl_clk edge. The next edge takes beat 0, and it is a
      // ctl_clk edge when the last one was not.
      if (stream_column == 0 && launch_beat.exists(stream_line)
          && enable_at_rise == (launch_beat[stream_line] % 2 == 0)) begin
        pix_tvalid = 1'b0;
        @(negedge core_clk);
      end
      if (stream_abort) break;
      pix_tvalid = 1'b1;
      pix_tdata  = {16'h0000, stream_words[index][47:0]};
      pix_tlast  = stream_words[index][48];
      taken = 1'b0;
      while (!taken && !stream_abort) begin
        @(posedge core_clk);
        if (pix_tready && core_rst_n) taken = 1'b1;
      end
      if (!taken) break;
      if (launch_beat.exists(stream_line) && stream_column == launch_beat[stream_line]) -> clear_launch;
      stream_started = 1'b1;
      if (stream_column == 0 && idle > 0 && idle < 16) blank_acceptance = cycle - last_tlast_cycle;
      stream_column = stream_column + 1;
      if (pix_tlast) begin
        line_end[next_line_number] = cycle;
        line_closed(next_line_number, cycle);
        if (stream_column < 256) short_tlast_cycle = cycle;
        last_tlast_cycle = cycle;
        next_line_number = (next_line_number + 1) & LINE_MASK;
        stream_line = stream_line + 1;
        stream_column = 0;
      end
    end
    @(negedge core_clk);
    pix_tvalid = 1'b0;
    pix_tlast  = 1'b0;
  endtask

  // Offer the first beat of a segment and hold it; it must not be taken.
  task automatic offer_refused(input int segment, input int cycles, input string what);
    while (cycle < last_tlast_cycle + 20) @(negedge core_clk);
    @(negedge core_clk);
    pix_tvalid = 1'b1;
    pix_tdata  = {16'h0000, stream_words[segment_start[segment]][47:0]};
    pix_tlast  = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (pix_tready) fail($sformatf("%s: pix_tready high", what));
    end
    @(negedge core_clk);
    pix_tvalid = 1'b0;
  endtask

  task automatic wait_stream_position(input int line, input int column);
    while (stream_line < line || (stream_line == line && stream_column < column)) @(posedge core_clk);
  endtask

  // LOADING
  task automatic load_case();
    string folder;
    int    words;
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < RECORD_WORDS; index++) record_words[index] = END_MARK;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "coef.hex"}, coefficients);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "records.hex"}, record_words);
    segments = int'(config_words[3]);
    gap_read_count = int'(config_words[GAP_READS_WORD]);
    if (gap_read_count > GAP_READS) fail("err_gap.hex has more reads than the bench holds");
    if (gap_read_count > 0) begin
      for (int index = 0; index < GAP_READS; index++) gap_reads[index] = 32'hFFFF_FFFF;
      $readmemh({folder, "err_gap.hex"}, gap_reads);
      if (gap_reads[gap_read_count - 1] == 32'hFFFF_FFFF) fail("err_gap.hex shorter than its count");
    end
    for (int index = 0; index <= segments; index++) segment_start[index] = int'(config_words[4 + index]);
    words = 0;
    expected_count = 0;
    while (record_words[words] != END_MARK) begin
      logic [63:0] header;
      header = record_words[words];
      if (header[63:56] != 8'h5A) begin
        fail("records file out of step");
        break;
      end
      if (expected_count == RECORDS) begin
        fail("records.hex has more records than the bench holds");
        break;
      end
      expected_line[expected_count]     = int'(header[29:0]);
      expected_session[expected_count]  = int'(header[39:32]);
      expected_alone[expected_count]    = header[40];
      expected_optional[expected_count] = header[41];
      expected_overflow[expected_count] = header[42];
      consumed[expected_count]          = 1'b0;
      group_closed[expected_count]      = -1;
      record_start[expected_count]      = -1;
      for (int k = 0; k < 8; k++) expected_beats[expected_count][k] = record_words[words + 1 + k];
      expected_count = expected_count + 1;
      words = words + 9;
    end
    for (int index = expected_count - 1; index >= 0; index--) begin
      if (index == expected_count - 1 || expected_line[index] != expected_line[index + 1]
          || expected_session[index] != expected_session[index + 1])
        group_end[index] = index + 1;
      else
        group_end[index] = group_end[index + 1];
    end
    // every record index inside a group points at the group's end
    note($sformatf("%s: %0d segments, %0d beats, %0d model records",
                   test_name, segments, segment_start[segments], expected_count));
  endtask

  function automatic logic [31:0] threshold_value();
    return config_words[0];
  endfunction

  function automatic logic [31:0] ctrl_value(input logic stream_enable);
    return {29'd0, config_words[1][1:0], stream_enable};
  endfunction

  function automatic logic [31:0] param(input int index);
    return config_words[24 + index];
  endfunction

  // COMMON STEPS
  task automatic power_up();
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  // Records are judged once the reset has acted and no record is open.
  task automatic start_monitor();
    while (rec_tvalid) @(posedge core_clk);
    @(negedge core_clk);
    beat_index = 0;
    monitor_on = 1'b1;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 200) begin
      read_value(STATUS_ADDR, status);
      polls = polls + 1;
    end
    if (!status[0]) fail("STATUS.INIT_DONE never set");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    repeat (64) @(posedge core_clk);
    polls = 0;
    status = '0;
    while (!status[1] && polls < 4000) begin
      read_value(STATUS_ADDR, status);
      polls = polls + 1;
    end
    if (!status[1]) fail("STATUS.IDLE never set");
    repeat (32) @(posedge core_clk);
  endtask

  task automatic load_coefficients();
    for (int index = 0; index < 1024; index++) begin
      write_ok(COEF_ADDR + 16'(4 * index), coefficients[index]);
    end
  endtask

  task automatic configure();
    write_ok(THRESHOLD_ADDR, threshold_value());
    write_ok(CTRL_ADDR, ctrl_value(1'b0));
    write_ok(LINE_COUNT_ADDR, config_words[2]);
    next_line_number = int'(config_words[2]);
  endtask

  task automatic stream_on();
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
  endtask

  // The core samples the enable at line starts, so it is held low long enough
  // to be seen between two lines.
  task automatic restart_stream(input int segment);
    write_ok(CTRL_ADDR, ctrl_value(1'b0));
    offer_refused(segment, 40, "stream disabled");
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
  endtask

  task automatic bring_up();
    power_up();
    start_monitor();
    wait_init();
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    load_coefficients();
    configure();
  endtask

  // The model's ERR_GAP for the next read, in the order of the test's reads.
  // A read past the end expects a value no 16-bit counter gives.
  function automatic logic [31:0] next_gap_read();
    logic [31:0] value;
    value = gap_read_index < gap_read_count ? gap_reads[gap_read_index] : 32'hFFFF_FFFF;
    gap_read_index = gap_read_index + 1;
    return value;
  endfunction

  task automatic check_gap(input string what);
    read_expect(ERR_GAP_ADDR, next_gap_read(), 32'hFFFF_FFFF, what);
  endtask

  task automatic check_counters(input int short_lines, input int long_lines, input int blank_events,
                                input logic [31:0] gap_lines, input logic lost_expected);
    logic [31:0] value;
    read_expect(ERR_SHORT_ADDR, short_lines, 32'hFFFF, "ERR_SHORT");
    read_expect(ERR_LONG_ADDR, long_lines, 32'hFFFF, "ERR_LONG");
    read_expect(ERR_BLANK_ADDR, blank_events, 32'hFFFF, "ERR_BLANK");
    read_expect(ERR_GAP_ADDR, gap_lines, 32'hFFFF_FFFF, "ERR_GAP");
    read_expect(ERR_DROP_ADDR, 0, 32'hFFFF, "ERR_DROP");
    read_value(ERR_LOST_ADDR, value);
    if (lost_expected && value[15:0] == 0) fail("ERR_LOST counted no lost run");
    if (!lost_expected && value[15:0] != 0) fail($sformatf("ERR_LOST is %0d", value[15:0]));
  endtask

  task automatic run_all_segments();
    for (int segment = 0; segment < segments; segment++) begin
      if (segment > 0) begin
        wait_idle();
        restart_stream(segment);
      end
      drive_segment(segment);
    end
  endtask

  // Core reset of a given length, asserted on a falling edge.
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_in_reset_window = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    fork
      begin
        repeat (40) @(posedge core_clk);
        core_in_reset_window = 1'b0;
      end
    join_none
  endtask

  // Both pulses start on the falling edge where they are called.
  task automatic pulse_ctl_reset(input int ctl_cycles);
    ctl_rst_n = 1'b0;
    master_idle();
    repeat (2 * ctl_cycles) @(negedge core_clk);
    ctl_rst_n = 1'b1;
  endtask

  // pix_tready stays low from the synchronized reset to the end of the table
  // initialization that follows the release.
  task automatic check_ready_low(input longint until_cycle, input string what);
    while (cycle < until_cycle) begin
      @(posedge core_clk);
      if (pix_tready) begin
        fail($sformatf("%s: pix_tready high %0d cycles early", what, until_cycle - cycle));
        break;
      end
    end
  endtask

  // The synchronizer delays the reset by two ctl_clk cycles.
  task automatic check_axil_quiet(input int ctl_cycles);
    repeat (2) @(posedge master_clk);
    repeat (ctl_cycles - 2) begin
      @(posedge master_clk);
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("AXI4-Lite ready or valid high during the control reset");
    end
  endtask

  // A transfer in the first ctl_clk cycle after a control reset is taken
  // once the synchronized release lets the readies rise. It reads ERR_GAP,
  // which the reset has cleared.
  task automatic first_access_after_ctl_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    logic        aborted;
    longint      start;
    start = cycle;
    expected = next_gap_read();
    axil_read_at(ERR_GAP_ADDR, 1'b1, data, response, aborted);
    if (response != OKAY || data != expected)
      fail($sformatf("first read after the control reset: ERR_GAP %h, response %0d, expected %h", data, response, expected));
    if (cycle - start > 16) fail($sformatf("first read after the control reset took %0d cycles", cycle - start));
  endtask

  task automatic wait_record_beat(input int beat);
    while (!(monitor_on && rec_tvalid && rec_tready && beat_index == beat)) @(posedge core_clk);
  endtask

  // TESTS
  task automatic test_peak_workload();
    real interval;
    bring_up();
    stream_on();
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    drive_segment(0);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    wait_idle();
    finish_records();
    read_expect(REC_COUNT_ADDR, expected_count, 32'hFFFF, "REC_COUNT");
    check_counters(0, 0, 0, 0, 1'b0);
    interval = interval_count > 0 ? real'(interval_sum) / real'(interval_count) : 0.0;
    $display("FIGURE pixel_stall_cycles %0d", stall_cycles);
    $display("FIGURE record_interval_cycles %0.3f", interval);
    note($sformatf("%0d record pairs waited together, largest lone latency %0d", interval_count, latency_worst));
    if (interval_count == 0) fail("no records waited together");
  endtask

  task automatic test_latency();
    int backlog;
    bring_up();
    stream_on();
    drive_segment(0);
    wait_idle();
    if (latency_count == 0) fail("no lone closing measured");
    $display("FIGURE record_latency_cycles %0d", latency_worst);
    note($sformatf("%0d lone closings measured", latency_count));

    // A short stall of the link under 34 closings a line leaves a backlog
    // that the link cannot drain while the stream runs. In line order a
    // record waits only for the records queued when its line ends and for
    // those of one later line that waits together with it. Each line adds
    // what the link sends in a line, so the queue at a line end stays within
    // the backlog at the end of the stall plus one line. Every record takes 8
    // cycles, and the lone-closing latency covers the hand-over, the entry
    // read and the record's own beats.
    restart_stream(1);
    backlog = 0;
    fork
      drive_segment(1);
      begin
        wait_stream_position(stream_line_of_segment_end(0) + int'(param(0)), int'(param(1)));
        @(negedge core_clk);
        rec_tready = 1'b0;
        repeat (int'(param(2))) @(negedge core_clk);
        rec_tready = 1'b1;
        for (int index = 0; index < expected_count; index++) begin
          if (group_closed[index] >= 0 && !consumed[index] && !expected_optional[index]) backlog = backlog + 1;
        end
        age_limit = 8 * (backlog + 2 * LINE_RECORDS) + LATENCY_LIMIT;
        note($sformatf("%0d records queued at the end of the stall, age bound %0d cycles", backlog, age_limit));
      end
    join
    wait_idle();
    check_counters(0, 0, 0, 0, 1'b0);
    note($sformatf("largest record age behind the backlog %0d cycles", age_worst));

    // The remaining segments close a batch and then two objects a line with
    // rec_tready low, so every line waits behind the batch. A line of two
    // taken for a lone closing would start its records ahead of the batch,
    // which the order check fails. The stall keeps records far past the age
    // bound, so the bound is off.
    age_limit = -1;
    for (int segment = 2; segment < segments; segment++) begin
      int base;
      base = stream_line_of_segment_end(segment - 1);
      restart_stream(segment);
      fork
        drive_segment(segment);
        begin
          wait_stream_position(base + int'(param(3)), 0);
          @(negedge core_clk);
          rec_tready = 1'b0;
        end
      join
      rec_tready = 1'b1;
      wait_idle();
    end
    finish_records();
    check_counters(0, 0, 0, 0, 1'b0);
  endtask

  // One BIST run; pix_tready stays low while it runs.
  task automatic run_bist(input logic inject, input int select, input logic [12:0] expected_fail,
                          input logic store_enable);
    logic [31:0] status;
    int polls;
    wait_init();
    wait_idle();
    write_expect(BIST_CTRL_ADDR, 32'(1 | (inject << 1) | (select << 4)), OKAY, "BIST start");
    read_value(BIST_STATUS_ADDR, status);
    if (!status[1]) fail("BIST_STATUS.BUSY not set after the start");
    read_expect(STATUS_ADDR, 32'h4, 32'h4, "STATUS.BIST_BUSY");
    write_expect(BIST_CTRL_ADDR, 32'h1, SLVERR, "BIST start while BIST runs");
    if (store_enable) begin
      write_ok(CTRL_ADDR, ctrl_value(1'b1));
      read_expect(CTRL_ADDR, ctrl_value(1'b1), 32'h7, "CTRL written while BIST runs");
    end
    polls = 0;
    while (!status[0] && polls < 2000) begin
      repeat (16) begin
        @(posedge core_clk);
        if (pix_tready && status[1]) fail("pix_tready high while BIST runs");
      end
      read_value(BIST_STATUS_ADDR, status);
      polls = polls + 1;
    end
    if (!status[0]) fail("BIST never done");
    if (status[1]) fail("BIST_STATUS.BUSY with DONE");
    if (status[28:16] != expected_fail)
      fail($sformatf("BIST fail bits %b, expected %b", status[28:16], expected_fail));
  endtask

  task automatic test_mbist();
    int inject_list [4] = '{1, 2, 5, 12};
    longint done_cycle;
    bring_up();
    stream_on();

    // refused while the stream runs and while it is enabled
    fork
      drive_segment(0);
      begin
        wait_stream_position(int'(param(0)), 128);
        write_expect(BIST_CTRL_ADDR, 32'h1, SLVERR, "BIST start mid-stream");
        read_expect(BIST_STATUS_ADDR, 32'h0, 32'h2, "BIST_STATUS.BUSY after a refused start");
      end
    join
    wait_idle();
    write_expect(BIST_CTRL_ADDR, 32'h1, SLVERR, "BIST start with STREAM_EN set");
    write_ok(CTRL_ADDR, ctrl_value(1'b0));
    repeat (16) @(posedge core_clk);

    // every macro passes; STREAM_EN written meanwhile is kept
    run_bist(1'b0, 0, 13'h0000, 1'b1);
    done_cycle = cycle;
    while (!pix_tready && cycle < done_cycle + 2000) @(posedge core_clk);
    if (!pix_tready) fail("pix_tready never rose after BIST");
    write_ok(CTRL_ADDR, ctrl_value(1'b0));
    repeat (16) @(posedge core_clk);

    // the inject bit fails exactly the named macro
    foreach (inject_list[k]) begin
      write_ok(BIST_CTRL_ADDR, 32'(2 | (inject_list[k] << 4)));
      read_expect(BIST_CTRL_ADDR, 32'(2 | (inject_list[k] << 4)), 32'hF2, "BIST_CTRL");
      run_bist(1'b1, inject_list[k], 13'(1 << inject_list[k]), 1'b0);
    end
    write_ok(BIST_CTRL_ADDR, 32'h0);

    // a clean stream after BIST with the coefficients loaded again
    wait_init();
    wait_idle();
    write_ok(LINE_COUNT_ADDR, param(1));
    next_line_number = int'(param(1));
    load_coefficients();
    stream_on();
    drive_segment(1);
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, 0, 1'b0);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0]  response;
    logic        aborted;
    int          reset_line;
    reset_line = int'(param(0));
    bring_up();
    stream_on();

    // minimum core reset in the middle of a line and of a record, with the
    // record link stalled across the assertion
    fork
      drive_segment(0);
      begin
        wait_stream_position(reset_line, int'(param(1)));
        wait_record_beat(3);
        @(negedge core_clk);
        rec_tready = 1'b0;
        stream_abort = 1'b1;
        fork
          pulse_core_reset(4);
          begin
            repeat (3) @(negedge core_clk);
            rec_tready = 1'b1;
          end
        join
      end
    join
    stream_abort = 1'b0;
    expect_session(2);
    next_line_number = 0;
    stream_column = 0;

    // first pixel beat waits for pix_tready; first AXI access in the first ctl
    // cycle, where ERR_GAP still holds the gaps of the lines before the reset
    fork
      check_ready_low(core_release_cycle + INIT_CYCLES, "core reset and initialization");
      drive_segment(1);
      begin
        logic [31:0] expected;
        expected = next_gap_read();
        axil_read_at(ERR_GAP_ADDR, 1'b1, value, response, aborted);
        if (response != OKAY || value != expected)
          fail($sformatf("first read after the core reset: ERR_GAP %h, response %0d, expected %h", value, response, expected));
        read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
        axil_read(coef_address(9, 1), value, response, aborted);
        if (response == OKAY && value[27:0] != coefficients[9 * 4 + 1][27:0])
          fail("coefficient changed by a core reset");
        read_expect(LINE_COUNT_ADDR, 0, LINE_MASK, "LINE_COUNT after the core reset");
      end
    join
    if (filler_records == 0) fail("no filler record after the reset in mid-record");
    wait_idle();
    finish_records();

    // REC_COUNT keeps the whole records across the reset and leaves out the
    // one completed with filler beats
    read_expect(REC_COUNT_ADDR, records_whole, 32'hFFFF, "REC_COUNT after a record cut by a core reset");

    // coefficient access during a long core reset ends with SLVERR
    fork
      begin
        @(negedge core_clk);
        pulse_core_reset(80);
      end
      begin
        repeat (12) @(negedge core_clk);
        read_expect(STATUS_ADDR, 32'h8, 32'h8, "STATUS.CORE_RESET during the reset");
        write_expect(coef_address(5, 0), 32'h0ABC_DEF1, SLVERR, "coefficient write during a core reset");
        read_error(coef_address(5, 0), "coefficient read during a core reset");
      end
      begin
        repeat (4) @(posedge core_clk);
        while (!core_rst_n) begin
          @(posedge core_clk);
          if (pix_tready) fail("pix_tready high during the core reset");
        end
      end
    join
    repeat (8) @(posedge core_clk);
    read_expect(STATUS_ADDR, 32'h0, 32'h8, "STATUS.CORE_RESET after the reset");
    read_expect(coef_address(5, 0), coefficients[5 * 4], 32'h0FFF_FFFF, "coefficient after a refused write");
    check_counters(0, 0, 0, next_gap_read(), 1'b0);
    expect_session(3);
    next_line_number = 0;
    stream_column = 0;

    // Beat 0 of a lone record is taken at edge A - 4, and core_rst_n falls
    // after edge A for 4 to 9 cycles. Every beat was loaded before the record
    // stage saw the request, so the record leaves whole and REC_COUNT must
    // count it.
    for (int k = 0; k < int'(param(2)); k++) begin
      int length;
      int fillers;
      length = int'(param(3)) + k;
      wait_idle();
      write_ok(REC_COUNT_ADDR, 32'h0);
      fillers = filler_records;
      fork
        drive_segment(2 + k);
        begin
          while (!(rec_tvalid && rec_tready)) @(posedge core_clk);
          repeat (4) @(posedge core_clk);
          @(negedge core_clk);
          pulse_core_reset(length);
        end
      join
      expect_session(4 + k);
      next_line_number = 0;
      stream_column = 0;
      if (filler_records != fillers) fail($sformatf("record before a reset of %0d cycles got filler beats", length));
      repeat (INIT_CYCLES + 8) @(posedge core_clk);
      read_expect(REC_COUNT_ADDR, 1, 32'hFFFF, $sformatf("REC_COUNT after a reset of %0d cycles behind a whole record", length));
    end
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, next_gap_read(), 1'b0);
  endtask

  task automatic test_reset_ctl();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic        aborted;
    int          reset_line;
    logic [15:0] address;
    reset_line = int'(param(0));
    address = 16'(param(2));
    old_value = coefficients[(address - COEF_ADDR) / 4];
    bring_up();
    stream_on();

    // control reset in mid-line and in mid-transfer; the line runs to its end
    fork
      drive_segment(0);
      begin
        wait_stream_position(reset_line, 0);
        check_gap("ERR_GAP before the control reset");
        wait_stream_position(reset_line, int'(param(1)) - 20);
        fork
          axil_write(address, old_value ^ 32'h0000_5A5A, 4'hF, response, aborted);
          begin
            wait_stream_position(reset_line, int'(param(1)));
            @(negedge master_clk);
            fork
              pulse_ctl_reset(4);
              check_axil_quiet(4);
            join
            first_access_after_ctl_reset();
          end
        join
        if (!aborted) note($sformatf("coefficient write finished before the reset, response %0d", response));
      end
    join
    if (stall_cycles != 0) fail($sformatf("line stalled by the control reset (%0d cycles)", stall_cycles));

    // the stream stops at the line boundary; the core finishes its line
    offer_refused(1, 100, "stream after the control reset");
    read_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after the control reset");
    read_expect(THRESHOLD_ADDR, 32'h0, 32'hFFFF_FFFF, "THRESHOLD after the control reset");
    read_expect(BIST_CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL after the control reset");
    read_value(address, value);
    if (value[27:0] != old_value[27:0] && value[27:0] != (old_value[27:0] ^ 28'h000_5A5A))
      fail($sformatf("coefficient %h after a write cut by the control reset", value));
    write_ok(address, old_value);
    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after the control reset");

    // configuration again, then the rest of the stream
    write_ok(THRESHOLD_ADDR, threshold_value());
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
    drive_segment(1);
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, next_gap_read(), 1'b0);
  endtask

  // One transfer between the clocks with a reset at a given core cycle of it.
  task automatic crossing_case(input int kind, input int offset, input logic is_write,
                               input logic [15:0] address, input logic [31:0] old_value,
                               input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic        answered;
    answered = 1'b0;
    fork
      begin
        if (is_write) axil_write(address, new_value, 4'hF, response, aborted);
        else axil_read(address, data, response, aborted);
        answered = !aborted;
      end
      begin
        @(negedge master_clk);
        repeat (offset) @(negedge core_clk);
        if (kind == 0) pulse_core_reset(4);
        else if (kind == 1) pulse_ctl_reset(4);
        else begin
          fork
            pulse_core_reset(4);
            pulse_ctl_reset(4);
          join
        end
      end
    join
    repeat (6) @(posedge master_clk);

    // recovery: the port answers, the word is the old or the new value
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      status = 32'h8;
      while (status[3] && polls < 50) begin
        read_value(STATUS_ADDR, status);
        polls = polls + 1;
      end
    end
    if (answered && !is_write && response == OKAY && data[27:0] != old_value[27:0])
      fail($sformatf("coefficient read across a reset (kind %0d offset %0d) gave %h", kind, offset, data));
    read_value(address, data);
    if (is_write) begin
      if (answered && response == OKAY && data[27:0] != new_value[27:0])
        fail($sformatf("write answered OKAY across a reset (kind %0d offset %0d) not done", kind, offset));
      else if (answered && response == SLVERR && data[27:0] != old_value[27:0])
        fail($sformatf("write answered SLVERR across a reset (kind %0d offset %0d) was done", kind, offset));
      else if (data[27:0] != old_value[27:0] && data[27:0] != new_value[27:0])
        fail($sformatf("coefficient %h after a write cut by a reset (kind %0d offset %0d)", data, kind, offset));
      write_ok(address, old_value);
    end else if (data[27:0] != old_value[27:0]) begin
      fail($sformatf("coefficient %h after a read cut by a reset", data));
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    logic [1:0]  response;
    logic        aborted;
    longint      start;
    int          reset_line;
    int          span;
    logic [15:0] address;
    logic [31:0] old_value;
    reset_line = int'(param(0));
    address = 16'(param(2));
    old_value = coefficients[(address - COEF_ADDR) / 4];
    bring_up();
    stream_on();

    // both resets together, at minimum length, in mid-traffic
    fork
      drive_segment(0);
      begin
        wait_stream_position(reset_line, 0);
        check_gap("ERR_GAP before both resets");
        wait_stream_position(reset_line, int'(param(1)));
        wait_record_beat(2);
        @(negedge master_clk);
        stream_abort = 1'b1;
        fork
          pulse_core_reset(4);
          pulse_ctl_reset(4);
          check_axil_quiet(4);
        join
        first_access_after_ctl_reset();
      end
    join
    stream_abort = 1'b0;
    expect_session(2);
    next_line_number = 0;
    stream_column = 0;
    check_ready_low(core_release_cycle + INIT_CYCLES, "both resets and initialization");
    read_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after both resets");
    read_expect(LINE_COUNT_ADDR, 0, LINE_MASK, "LINE_COUNT after both resets");
    read_expect(address, old_value, 32'h0FFF_FFFF, "coefficient kept by the resets");

    // a reset at every core cycle of a coefficient write and read
    start = cycle;
    write_ok(address, old_value ^ 32'h0000_0FF0);
    span = int'(cycle - start) + 6;
    write_ok(address, old_value);
    note($sformatf("coefficient write takes %0d core cycles; sweeping %0d offsets", span - 6, span));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        crossing_case(kind, offset, 1'b1, address, old_value, old_value ^ 32'(offset << 12));
        crossing_case(kind, offset, 1'b0, address, old_value, old_value);
      end
    end

    // configuration again and a clean stream
    wait_init();
    wait_idle();
    write_ok(THRESHOLD_ADDR, threshold_value());
    write_ok(LINE_COUNT_ADDR, 0);
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
    drive_segment(1);
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, next_gap_read(), 1'b0);
  endtask

  task automatic test_axil();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic        aborted;
    logic [15:0] address;
    longint      response_cycle;
    int          action_column;
    int unsigned first_number;
    logic [15:0] unmapped [8] = '{16'h0038, 16'h0040, 16'h0FFC, 16'h2000, 16'h8000,
                                  16'hFFFC, 16'h0006, 16'h1001};
    power_up();
    start_monitor();

    // reset values
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(CTRL_ADDR, 0, 32'hFFFF_FFFF, "CTRL reset value");
    read_expect(STATUS_ADDR, 32'h0, 32'hC, "STATUS reset value");
    read_expect(THRESHOLD_ADDR, 0, 32'hFFFF_FFFF, "THRESHOLD reset value");
    read_expect(LINE_COUNT_ADDR, 0, 32'hFFFF_FFFF, "LINE_COUNT reset value");
    read_expect(ERR_SHORT_ADDR, 0, 32'hFFFF_FFFF, "ERR_SHORT reset value");
    read_expect(ERR_LONG_ADDR, 0, 32'hFFFF_FFFF, "ERR_LONG reset value");
    read_expect(ERR_BLANK_ADDR, 0, 32'hFFFF_FFFF, "ERR_BLANK reset value");
    read_expect(ERR_LOST_ADDR, 0, 32'hFFFF_FFFF, "ERR_LOST reset value");
    read_expect(ERR_DROP_ADDR, 0, 32'hFFFF_FFFF, "ERR_DROP reset value");
    read_expect(REC_COUNT_ADDR, 0, 32'hFFFF_FFFF, "REC_COUNT reset value");
    read_expect(ERR_GAP_ADDR, 0, 32'hFFFF_FFFF, "ERR_GAP reset value");
    read_expect(BIST_CTRL_ADDR, 0, 32'hFFFF_FFFF, "BIST_CTRL reset value");
    read_expect(BIST_STATUS_ADDR, 0, 32'hFFFF_FFFF, "BIST_STATUS reset value");
    wait_init();
    read_expect(STATUS_ADDR, 32'h3, 32'hF, "STATUS after initialization");

    // read and write fields
    write_ok(CTRL_ADDR, 32'hFFFF_FFF6);
    read_expect(CTRL_ADDR, 32'h6, 32'hFFFF_FFFF, "CTRL fields");
    write_ok(CTRL_ADDR, 32'h0);
    write_ok(THRESHOLD_ADDR, 32'hFFFF_ABCD);
    read_expect(THRESHOLD_ADDR, 32'hABCD, 32'hFFFF_FFFF, "THRESHOLD fields");
    write_ok(LINE_COUNT_ADDR, 32'hFFFF_FFFF);
    read_expect(LINE_COUNT_ADDR, LINE_MASK, 32'hFFFF_FFFF, "LINE_COUNT fields");
    write_ok(LINE_COUNT_ADDR, 32'h1234_5678);
    read_expect(LINE_COUNT_ADDR, 32'h1234_5678 & LINE_MASK, 32'hFFFF_FFFF, "LINE_COUNT value");
    write_ok(BIST_CTRL_ADDR, 32'hFFFF_FFC2);
    read_expect(BIST_CTRL_ADDR, 32'hC2, 32'hF3, "BIST_CTRL fields");
    write_ok(BIST_CTRL_ADDR, 32'h0);

    // strobes are ignored outside the coefficient window
    axil_write(THRESHOLD_ADDR, 32'h0000_5555, 4'h1, response, aborted);
    if (response != OKAY) fail("THRESHOLD write with one strobe");
    read_expect(THRESHOLD_ADDR, 32'h5555, 32'hFFFF_FFFF, "THRESHOLD written with one strobe");

    // read-only registers answer OKAY and keep their value
    write_expect(ID_ADDR, 32'h0, OKAY, "write to ID");
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_expect(STATUS_ADDR, 32'hFFFF_FFF4, OKAY, "write to STATUS");
    read_expect(STATUS_ADDR, 32'h3, 32'hF, "STATUS after a write");
    write_expect(BIST_STATUS_ADDR, 32'hFFFF_FFFF, OKAY, "write to BIST_STATUS");
    read_expect(BIST_STATUS_ADDR, 0, 32'hFFFF_FFFF, "BIST_STATUS after a write");

    // unmapped and unaligned addresses
    foreach (unmapped[k]) begin
      address = unmapped[k];
      write_expect(address, 32'h1, SLVERR, $sformatf("write to %h", address));
      read_error(address, $sformatf("read of %h", address));
    end
    read_expect(THRESHOLD_ADDR, 32'h5555, 32'hFFFF_FFFF, "THRESHOLD after unmapped writes");

    // ERR_GAP at 0x002C answers OKAY
    write_expect(ERR_GAP_ADDR, 32'hFFFF_FFFF, OKAY, "write to ERR_GAP");
    read_expect(ERR_GAP_ADDR, 0, 32'hFFFF_FFFF, "ERR_GAP after a clear");

    // coefficient window with strobes
    load_coefficients();
    address = coef_address(3, 2);
    value = coefficients[3 * 4 + 2];
    write_ok(address, 32'h0FED_CBA9);
    read_expect(address, 32'h0FED_CBA9, 32'hFFFF_FFFF, "coefficient word");
    axil_write(address, 32'h1122_3344, 4'b0100, response, aborted);
    read_expect(address, 32'h0F22_CBA9, 32'hFFFF_FFFF, "coefficient byte 2");
    axil_write(address, 32'h5566_7788, 4'b0001, response, aborted);
    read_expect(address, 32'h0F22_CB88, 32'hFFFF_FFFF, "coefficient byte 0");
    axil_write(address, 32'hF9AA_BBCC, 4'b1010, response, aborted);
    read_expect(address, 32'h0922_BB88, 32'hFFFF_FFFF, "coefficient bytes 1 and 3");
    write_ok(address, value);
    read_expect(address, value, 32'hFFFF_FFFF, "coefficient restored");

    // a read and a write in the same cycle: the write goes first
    same_cycle_access(THRESHOLD_ADDR, 32'h0000_1357, data, read_response);
    if (read_response != OKAY || data[15:0] != 16'h1357) fail($sformatf("same-cycle THRESHOLD read gave %h", data));
    same_cycle_access(address, value ^ 32'h0000_0011, data, read_response);
    if (read_response != OKAY || data[27:0] != (value[27:0] ^ 28'h11)) fail($sformatf("same-cycle coefficient read gave %h", data));
    write_ok(address, value);

    // LINE_COUNT is refused while the stream is enabled
    configure();
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
    write_expect(LINE_COUNT_ADDR, 32'h100, SLVERR, "LINE_COUNT write with STREAM_EN set");
    read_expect(LINE_COUNT_ADDR, config_words[2], LINE_MASK, "LINE_COUNT after a refused write");

    // requests in the middle of lines
    action_column = int'(param(8));
    first_number = int'(config_words[2]);
    fork
      drive_segment(0);
      begin
        longint line_last;
        wait_stream_position(int'(param(0)), action_column);
        axil_write(16'(param(1)), param(2), 4'hF, response, aborted);
        response_cycle = cycle;
        line_last = line_end.exists(first_number + int'(param(0))) ? line_end[first_number + int'(param(0))] : 0;
        if (response != OKAY) fail("coefficient write during the stream");
        if (line_last == 0 || response_cycle <= line_last)
          fail("coefficient write during a line answered before the line ended");

        wait_stream_position(int'(param(0)) + 1, action_column);
        axil_read(16'(param(1)), data, read_response, aborted);
        line_last = line_end.exists(first_number + int'(param(0)) + 1) ? line_end[first_number + int'(param(0)) + 1] : 0;
        if (read_response != OKAY || data[27:0] != param(2)[27:0]) fail($sformatf("coefficient read during the stream gave %h", data));
        if (line_last == 0 || cycle <= line_last)
          fail("coefficient read during a line answered before the line ended");

        wait_stream_position(int'(param(0)) + 2, action_column);
        write_expect(LINE_COUNT_ADDR, 32'h200, SLVERR, "LINE_COUNT write during the stream");
        read_value(LINE_COUNT_ADDR, value);
        if (value[29:0] == 30'h200) fail("LINE_COUNT taken during the stream");
        write_ok(ERR_GAP_ADDR, 32'h0);

        wait_stream_position(int'(param(3)), action_column);
        write_ok(THRESHOLD_ADDR, param(4));
        wait_stream_position(int'(param(5)), action_column);
        write_ok(THRESHOLD_ADDR, threshold_value());
        wait_stream_position(int'(param(6)), action_column);
        write_ok(CTRL_ADDR, {29'd0, param(7)[1:0], 1'b1});
      end
    join
    wait_idle();
    finish_records();
    read_expect(REC_COUNT_ADDR, expected_count, 32'hFFFF, "REC_COUNT");
    write_ok(REC_COUNT_ADDR, 32'h0);
    read_expect(REC_COUNT_ADDR, 0, 32'hFFFF, "REC_COUNT after clearing");
    write_ok(ERR_GAP_ADDR, 32'h0);
    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after an ERR_GAP clear at the end");
    check_counters(0, 0, 0, 0, 1'b0);
  endtask

  // Write and read presented in one ctl_clk cycle.
  task automatic same_cycle_access(input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output logic [1:0] read_response);
    logic write_done;
    logic read_done;
    logic address_done;
    logic data_done;
    logic read_address_done;
    int   waited;
    write_done = 1'b0;
    read_done = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    waited = 0;
    @(negedge master_clk);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    write_outstanding = write_outstanding + 1;
    read_outstanding = read_outstanding + 1;
    while ((!write_done || !read_done) && waited < 4000) begin
      @(posedge master_clk);
      if (axil_awvalid && axil_awready) address_done = 1'b1;
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      if (axil_arvalid && axil_arready) read_address_done = 1'b1;
      if (axil_bvalid) begin
        write_done = 1'b1;
        if (axil_bresp != OKAY) fail("same-cycle write refused");
      end
      if (axil_rvalid) begin
        read_done = 1'b1;
        read_data = axil_rdata;
        read_response = axil_rresp;
      end
      waited = waited + 1;
      @(negedge master_clk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (read_address_done) axil_arvalid = 1'b0;
    end
    if (!write_done || !read_done) fail("same-cycle read and write never answered");
    master_idle();
    write_outstanding = write_outstanding - 1;
    read_outstanding = read_outstanding - 1;
  endtask

  task automatic test_wrap();
    bring_up();
    read_expect(LINE_COUNT_ADDR, config_words[2], LINE_MASK, "LINE_COUNT preset");
    stream_on();
    drive_segment(0);
    wait_idle();
    finish_records();
    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after the wrap");
    check_counters(0, 0, 0, 0, 1'b0);
  endtask

  task automatic test_pool_exhaustion();
    lost_allowed = 1'b1;
    bring_up();
    stream_on();
    fork
      drive_segment(0);
      begin
        wait_stream_position(int'(param(0)), 0);
        @(negedge core_clk);
        rec_tready = 1'b0;
        wait_stream_position(int'(param(1)), 0);
        @(negedge core_clk);
        rec_tready = 1'b1;
      end
    join
    wait_idle();
    if (stall_cycles != 0) fail($sformatf("pixel stream stalled %0d cycles with the pool empty", stall_cycles));
    if (flagged_records == 0) fail("no record carries the lost flag");
    check_counters(0, 0, 0, 0, 1'b1);

    // every label usable: 256 objects wait behind the stalled link and only
    // the run after them is lost, which leaves no record. The records of both
    // segments are counted at the end.
    write_ok(ERR_LOST_ADDR, 32'h0);
    lost_allowed = 1'b0;
    restart_stream(1);
    stall_cycles = 0;
    drive_stalled(1, int'(param(2)), int'(param(3)));
    wait_idle();
    finish_records();
    if (stall_cycles != 0) fail($sformatf("pixel stream stalled %0d cycles with every label held", stall_cycles));
    read_expect(ERR_LOST_ADDR, 1, 32'hFFFF, "ERR_LOST with every label held");
  endtask

  task automatic test_stream_errors();
    longint      start;
    logic [31:0] value;
    start = 0;
    bring_up();
    stream_on();
    fork
      drive_segment(0);
      begin
        // the rest of a short line is filled while pix_tready is low; the
        // second short line has a single beat
        for (int line = 0; line < 2; line++) begin
          int fill;
          fill = 256 - (line == 0 ? int'(param(1)) : 1) - 6;
          wait (short_tlast_cycle > start);
          start = short_tlast_cycle;
          while (cycle < start + fill) begin
            @(posedge core_clk);
            if (pix_tready) begin
              fail($sformatf("pix_tready high %0d cycles after a short line", cycle - start));
              break;
            end
          end
        end
      end
    join
    if (blank_acceptance != 17)
      fail($sformatf("line after short blanking taken %0d cycles after the last beat, expected 17", blank_acceptance));
    wait_idle();
    check_counters(2, 1, 1, next_gap_read(), 1'b0);
    write_ok(ERR_SHORT_ADDR, 32'h0);
    write_ok(ERR_LONG_ADDR, 32'h0);
    write_ok(ERR_BLANK_ADDR, 32'h0);
    check_counters(0, 0, 0, next_gap_read(), 1'b0);

    // STREAM_EN cleared in the middle of a line: the line is taken to its end
    restart_stream(1);
    stall_cycles = 0;
    fork
      drive_segment(1);
      begin
        wait_stream_position(stream_line_of_segment_end(1) - 1, 50);
        write_ok(CTRL_ADDR, ctrl_value(1'b0));
      end
    join
    if (stall_cycles != 0) fail("line stalled after STREAM_EN was cleared in it");
    offer_refused(2, 100, "stream after STREAM_EN was cleared");
    write_ok(CTRL_ADDR, ctrl_value(1'b1));
    drive_segment(2);
    wait_idle();
    check_counters(0, 0, 0, next_gap_read(), 1'b0);

    // Closings held back by a stalled record link are read while a zipper sends
    // an operation every column, the densest feature port load found. The
    // stream is legal, so nothing may be dropped or lost, and lines that wait
    // together leave in label order. The refused offer counts as stall cycles,
    // so the count starts after it.
    restart_stream(3);
    stall_cycles = 0;
    drive_stalled(3, int'(param(6)), int'(param(7)));
    if (stall_cycles != 0) fail($sformatf("zipper under a record backlog stalled the stream %0d cycles", stall_cycles));
    wait_idle();
    check_counters(0, 0, 0, next_gap_read(), 1'b0);

    // Two lines with gaps inside them, outside the protocol, are merged into
    // one object while the closings of a stalled link are read, twice. The
    // content of such lines is undefined, so the records of their objects are
    // not compared and ERR_DROP is only reported. ERR_GAP counts both lines of
    // each. The last segment is legal and gives the second merged object's
    // label to a new object.
    undefined_first[0] = param(8);
    undefined_last[0] = param(9);
    undefined_first[1] = param(16);
    undefined_last[1] = param(17);
    undefined_ranges = 2;
    for (int segment = 4; segment < 7; segment++) begin
      restart_stream(segment);
      drive_stalled(segment, int'(param(2 * segment + 2)), int'(param(2 * segment + 3)));
      wait_idle();
      check_gap($sformatf("ERR_GAP after segment %0d", segment));
      if (segment < 6) begin
        read_value(ERR_DROP_ADDR, value);
        note($sformatf("segment %0d with gaps: ERR_DROP %0d", segment, value[15:0]));
        write_ok(ERR_DROP_ADDR, 32'h0);
      end
    end
    write_ok(ERR_GAP_ADDR, 32'h0);

    // Blank lines with gaps, one long and one short, and clears timed against
    // the count of a gap. ERR_GAP is read after every line.
    restart_stream(7);
    drive_gap_lines(7);
    wait_idle();
    check_counters(1, 1, 0, next_gap_read(), 1'b0);
    write_ok(ERR_SHORT_ADDR, 32'h0);
    write_ok(ERR_LONG_ADDR, 32'h0);

    // ERR_GAP cleared in the middle of a line while objects are open. Their
    // records carry the line numbers, and LINE_COUNT must follow the stream.
    // A LINE_COUNT write after the segment leaves a later count alone.
    restart_stream(8);
    fork
      drive_segment(8);
      begin
        wait_stream_position(stream_line_of_segment_end(7) + int'(param(26)), int'(param(27)));
        write_ok(ERR_GAP_ADDR, 32'h0);
        check_gap("ERR_GAP after a clear in mid-line");
      end
    join
    write_ok(CTRL_ADDR, ctrl_value(1'b0));
    wait_idle();
    read_expect(LINE_COUNT_ADDR, next_line_number, LINE_MASK, "LINE_COUNT after an ERR_GAP clear in mid-line");
    check_gap("ERR_GAP before a LINE_COUNT write");
    write_ok(LINE_COUNT_ADDR, param(28));
    next_line_number = int'(param(28));
    check_gap("ERR_GAP after a LINE_COUNT write");
    read_expect(LINE_COUNT_ADDR, param(28), LINE_MASK, "LINE_COUNT written after the stream");

    finish_records();
    note($sformatf("%0d records of objects on lines with gaps not compared", undefined_records));
    check_counters(0, 0, 0, next_gap_read(), 1'b0);
  endtask

  // Drive a segment of blank lines and read ERR_GAP after each of them. On
  // the lines named in the case, an ERR_GAP clear is timed to act a given
  // number of core_clk edges before the count of the line's gap (negative:
  // after it). The clear acts four core cycles after the AW and W handshake
  // and the count one edge after pix_tvalid is seen low, so the write starts
  // from the ctl_clk edge 5 + offset cycles before that low sample. Both times
  // are measured, because a miss by one cycle would still pass the reads.
  task automatic drive_gap_lines(input int segment);
    int base;
    int lines;
    int gap_beat;
    int offsets [int];
    base = stream_line_of_segment_end(segment - 1);
    lines = stream_line_of_segment_end(segment) - base;
    gap_beat = int'(param(18));
    for (int k = 0; k < int'(param(19)); k++) begin
      int line;
      line = base + int'(param(20 + 2 * k));
      offsets[line] = int'(param(21 + 2 * k));
      launch_beat[line] = gap_beat - 5 - offsets[line];
    end
    fork
      drive_segment(segment);
      for (int line = base; line < base + lines; line++) begin
        if (offsets.exists(line)) timed_gap_clear(line, offsets[line]);
        wait_stream_position(line + 1, 0);
        check_gap($sformatf("ERR_GAP after line %0d of segment %0d", line - base, segment));
      end
    join
    launch_beat.delete();
  endtask

  task automatic timed_gap_clear(input int line, input int offset);
    logic [1:0] response;
    logic       aborted;
    int         cycles;
    @(clear_launch);
    axil_write(ERR_GAP_ADDR, 32'h0, 4'hF, response, aborted);
    if (response != OKAY) fail($sformatf("ERR_GAP clear in line %0d: response %0d", line, response));
    wait_stream_position(line + 1, 0);
    // pix_tvalid is sampled low half a cycle after it falls
    cycles = $rtoi((gap_fall_time - write_accept_time) / period_ns + 1.0);
    if (cycles != 3 + offset)
      fail($sformatf("ERR_GAP clear in line %0d: handshake %0d cycles before the gap, planned %0d",
                     line, cycles, 3 + offset));
    else
      note($sformatf("ERR_GAP clear in line %0d: handshake %0d cycles before the gap, %0d edges before the count",
                     line, cycles, offset));
  endtask

  // Drive a segment with the record link stalled between two of its input lines.
  task automatic drive_stalled(input int segment, input int stall_line, input int release_line);
    int base;
    base = stream_line_of_segment_end(segment - 1);
    fork
      drive_segment(segment);
      begin
        wait_stream_position(base + stall_line, 0);
        @(negedge core_clk);
        rec_tready = 1'b0;
        wait_stream_position(base + release_line, 0);
        @(negedge core_clk);
        rec_tready = 1'b1;
      end
    join
  endtask

  function automatic int stream_line_of_segment_end(input int segment);
    int lines;
    lines = 0;
    for (int index = 0; index < segment_start[segment + 1]; index++) begin
      if (stream_words[index][48]) lines = lines + 1;
    end
    return lines;
  endfunction

  // TEST MODE
  // A read that gives up after a number of ctl_clk cycles without an answer.
  task automatic axil_read_bounded(input logic [15:0] address, input int cycles,
                                   output logic [31:0] data, output logic answered);
    logic address_done;
    address_done = 1'b0;
    answered     = 1'b0;
    data         = '0;
    master_edge();
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    for (int k = 0; k < cycles && !answered; k++) begin
      @(posedge master_clk);
      if (axil_arvalid && axil_arready) address_done = 1'b1;
      if (axil_rvalid && address_done) begin
        answered = 1'b1;
        data = axil_rdata;
      end
      @(negedge master_clk);
      if (address_done) axil_arvalid = 1'b0;
    end
    axil_arvalid = 1'b0;
  endtask

  // Core reset with the clock stopped. Only the asynchronous reset can act
  // then, and test_mode takes it around the synchronizers.
  task automatic core_reset_clock_stopped();
    @(negedge core_clk);
    clock_hold = 1'b1;
    #(2.0 * period_ns);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    #(2.0 * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    #(2.0 * period_ns);
    clock_hold = 1'b0;
  endtask

  task automatic load_columns(input int columns);
    for (int index = 0; index < 4 * columns; index++) begin
      write_ok(COEF_ADDR + 16'(4 * index), coefficients[index]);
    end
  endtask

  task automatic test_test_mode();
    logic [31:0] data;
    logic        answered;
    logic        chains;
    power_up();
    start_monitor();
    wait_init();
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");

    // a core reset cuts BIST once the label table holds ones
    wait_idle();
    write_expect(BIST_CTRL_ADDR, 32'h1, OKAY, "BIST start in test mode");
    repeat (int'(param(1))) @(posedge core_clk);
    core_reset_clock_stopped();
    read_expect(BIST_STATUS_ADDR, 32'h0, 32'h2, "BIST_STATUS.BUSY after the core reset");

    // short stream on the scan clock
    wait_init();
    load_columns(int'(param(0)));
    configure();
    stream_on();
    drive_segment(0);
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, 0, 1'b0);

    // scan_en keeps ctl_clk running with ctl_clk_en low. Once the chains are
    // stitched the AXI4-Lite flops shift instead, which scan_out shows, and the
    // read is then not judged.
    monitor_on = 1'b0;
    @(negedge core_clk);
    enable_hold = 1'b1;
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;
    scan_in = 8'hFF;
    chains  = 1'b0;
    fork
      axil_read_bounded(ID_ADDR, 64, data, answered);
      repeat (SCAN_PULSE_CYCLES) begin
        @(posedge core_clk);
        if (scan_out != 8'h00) chains = 1'b1;
      end
    join
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_in = 8'h00;
    enable_hold = 1'b0;
    if (chains) note("scan_out shifts with scan_en high, the read on the forced ctl_clk is not judged");
    else if (!answered || data != ID_VALUE)
      fail($sformatf("read with scan_en high and ctl_clk_en low: answered %0d, data %h", answered, data));

    // both resets clear what the shift left
    power_up();
    start_monitor();
    wait_init();
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after the scan_en pulse");
    read_expect(STATUS_ADDR, 32'h3, 32'hF, "STATUS after the scan_en pulse");
  endtask

  task automatic test_generic();
    bring_up();
    stream_on();
    run_all_segments();
    wait_idle();
    finish_records();
    check_counters(0, 0, 0, 0, 1'b0);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "peak_workload";
    if (!$value$plusargs("errors_shown=%d", errors_shown)) errors_shown = 40;
    load_case();
    case (test_name)
      "peak_workload":   test_peak_workload();
      "latency":         test_latency();
      "mbist":           test_mbist();
      "reset_core":      test_reset_core();
      "reset_ctl":       test_reset_ctl();
      "reset_both":      test_reset_both();
      "axil":            test_axil();
      "wrap":            test_wrap();
      "pool_exhaustion": test_pool_exhaustion();
      "stream_errors":   test_stream_errors();
      "shapes":          test_generic();
      "test_mode":       test_test_mode();
      default:           fail({"unknown test ", test_name});
    endcase
    if (gap_read_index != gap_read_count)
      fail($sformatf("%0d ERR_GAP reads, the case has %0d", gap_read_index, gap_read_count));
    if (segments_sent != segments)
      fail($sformatf("%0d segments sent, the case has %0d", segments_sent, segments));
    if (expected_count > 0 && expected_session[expected_count - 1] > stream_session)
      fail($sformatf("the test ends in session %0d, the case has records of session %0d", stream_session,
                     expected_session[expected_count - 1]));
    note($sformatf("%0d core cycles, %0d stall cycles", cycle, stall_cycles));
    report();
  end

endmodule
