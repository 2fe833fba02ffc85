// Unit bench of evp_feature_store: the enables of the seven feature macros,
// counted per operation against the operation table of doc/plan.rst (Feature
// port, Operations).
//
// Operations, addends and closing reads enter through the store's ports only.
// The bench reads the pins of each slice's macro instance and matches every
// port cycle of every macro to the operation that the table says owns it:
//
//   run, new label    1 write of the label
//   run, continue     1 read of the label, then 1 write of it
//   absorb            1 read of the absorbed label
//   closing           1 read of the label
//   lost run          nothing (not queued)
//
// An absorb folds into the run of its survivor: k absorbs and a continuing run
// cost k + 2 port cycles, k absorbs and a new label k + 1. Operations are served
// in order, closing reads ahead of them. A read is at E1 and the write of the
// same entry at E3, two cycles later; the cycle between them may take the next
// operation's port cycle, and a read that names the entry in flight takes its
// data by bypass (it still uses its port cycle). From this the bench checks, in
// each macro on its own:
//   - the reads come in the order of the operations, each naming its label;
//   - a continuing run's write is exactly two cycles after its read, a new
//     label's write after all reads of its group (two cycles after the last
//     one at the earliest) and after at most one port cycle of a later
//     operation (none for a new label without absorbs);
//   - a write is a write only (A_REN low), a read a read only (A_WEN low),
//     A_REN and A_WEN are low when A_MEN is, and the BIST pins stay low;
//   - no enable outside the cycles above (idle cycles, reset, extra or doubled
//     accesses), no access left out;
// and at the end, that every operation got exactly its table's count in every
// macro, and that the seven macros of an entry took each port cycle together.
`timescale 1ns/1ps

module evp_feature_store_tb;
  import evp_pkg::*;

  localparam int SLICES       = FEATURE_WORDS;
  localparam int ALL_SLICES   = (1 << SLICES) - 1;
  localparam int MAX_OPS      = 8192;
  localparam int MAX_GROUPS   = 4096;
  localparam int MAX_READS    = 8192;
  localparam int MAX_CLOSES   = 2048;
  localparam int ERRORS_SHOWN = 20;
  localparam int SERVE_LIMIT  = 200;    // cycles from an operation to its last port cycle
  localparam int DRAIN_LIMIT  = 1000;
  localparam int RESET_CYCLES = 5;
  localparam int LIVE_FLOOR   = 64;     // open entries that closing reads leave at least
  localparam int BURST_FLOOR  = 16;     // the same in burst lines
  localparam int LIVE_CEILING = 160;

  // operation kinds and the table
  localparam int K_NEW    = 0;
  localparam int K_CONT   = 1;
  localparam int K_ABSORB = 2;
  localparam int K_CLOSE  = 3;
  localparam int K_LOST   = 4;

  function automatic int table_reads(input int kind);
    return (kind == K_CONT || kind == K_ABSORB || kind == K_CLOSE) ? 1 : 0;
  endfunction

  function automatic int table_writes(input int kind);
    return (kind == K_NEW || kind == K_CONT) ? 1 : 0;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      K_NEW:    return "new run";
      K_CONT:   return "continuing run";
      K_ABSORB: return "absorb";
      K_CLOSE:  return "closing";
      default:  return "lost run";
    endcase
  endfunction

  // PORTS
  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b1;
  logic                                   scan_en = 1'b0;
  logic                                   op_valid = 1'b0;
  logic                                   op_kind = 1'b0;
  logic [LABEL_W-1:0]                     op_label = '0;
  logic [LABEL_W-1:0]                     op_absorbed = '0;
  logic                                   op_new = 1'b0;
  logic                                   op_lost = 1'b0;
  logic                                   op_run_lost = 1'b0;
  logic [LINE_W-1:0]                      op_line = '0;
  logic                                   ad_valid = 1'b0;
  logic [RUN_AREA_W-1:0]                  ad_area = '0;
  logic [COL_W-1:0]                       ad_x_min = '0;
  logic [COL_W-1:0]                       ad_x_max = '0;
  logic [LINE_W-1:0]                      ad_line = '0;
  logic [RUN_SUMX_W-1:0]                  ad_sum_x = '0;
  logic [RUN_SUMX2_W-1:0]                 ad_sum_x2 = '0;
  logic [MOM_W-1:0]                       ad_sum_y = '0;
  logic [MOM_W-1:0]                       ad_sum_y2 = '0;
  logic [MOM_W-1:0]                       ad_sum_xy = '0;
  logic [MOMENT_CHANNELS*RUN_SUM_W-1:0]   ad_sum = '0;
  logic [MOMENT_CHANNELS*RUN_SUMSQ_W-1:0] ad_sumsq = '0;
  logic [MOMENT_CHANNELS*PIX_W-1:0]       ad_peak = '0;
  logic                                   close_valid = 1'b0;
  logic [LABEL_W-1:0]                     close_label = '0;
  logic                                   close_ready;
  logic                                   ent_valid;
  logic [LABEL_W-1:0]                     ent_label;
  logic [ENTRY_W-1:0]                     ent_data;
  logic                                   ent_dropped;
  logic                                   ent_ready = 1'b1;
  logic                                   err_drop;
  logic                                   busy;
  logic [FEATURE_WORDS-1:0]               bist_fail;

  evp_feature_store dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_label    (op_label),
    .op_absorbed (op_absorbed),
    .op_new      (op_new),
    .op_lost     (op_lost),
    .op_run_lost (op_run_lost),
    .op_line     (op_line),
    .ad_valid    (ad_valid),
    .ad_area     (ad_area),
    .ad_x_min    (ad_x_min),
    .ad_x_max    (ad_x_max),
    .ad_line     (ad_line),
    .ad_sum_x    (ad_sum_x),
    .ad_sum_x2   (ad_sum_x2),
    .ad_sum_y    (ad_sum_y),
    .ad_sum_y2   (ad_sum_y2),
    .ad_sum_xy   (ad_sum_xy),
    .ad_sum      (ad_sum),
    .ad_sumsq    (ad_sumsq),
    .ad_peak     (ad_peak),
    .close_valid (close_valid),
    .close_label (close_label),
    .close_ready (close_ready),
    .ent_valid   (ent_valid),
    .ent_label   (ent_label),
    .ent_data    (ent_data),
    .ent_dropped (ent_dropped),
    .ent_ready   (ent_ready),
    .err_drop    (err_drop),
    .busy        (busy),
    .bist_active (1'b0),
    .bist_en     (1'b0),
    .bist_port   (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (8'h00),
    .bist_bg     (1'b0),
    .bist_cmp    (1'b0),
    .bist_clear  (1'b0),
    .bist_inject ({FEATURE_WORDS{1'b0}}),
    .bist_fail   (bist_fail)
  );

  // MACRO PINS
  // One 16-bit group a slice: BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, 0, MEN, WEN, REN, ADDR.
  wire [16*SLICES-1:0] pins;

  assign pins[16*0 +: 16] = {dut.u_slice0.u_feat.u_mem.A_BIST_EN, dut.u_slice0.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice0.u_feat.u_mem.A_BIST_WEN, dut.u_slice0.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice0.u_feat.u_mem.A_MEN, dut.u_slice0.u_feat.u_mem.A_WEN,
                             dut.u_slice0.u_feat.u_mem.A_REN, dut.u_slice0.u_feat.u_mem.A_ADDR};
  assign pins[16*1 +: 16] = {dut.u_slice1.u_feat.u_mem.A_BIST_EN, dut.u_slice1.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice1.u_feat.u_mem.A_BIST_WEN, dut.u_slice1.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice1.u_feat.u_mem.A_MEN, dut.u_slice1.u_feat.u_mem.A_WEN,
                             dut.u_slice1.u_feat.u_mem.A_REN, dut.u_slice1.u_feat.u_mem.A_ADDR};
  assign pins[16*2 +: 16] = {dut.u_slice2.u_feat.u_mem.A_BIST_EN, dut.u_slice2.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice2.u_feat.u_mem.A_BIST_WEN, dut.u_slice2.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice2.u_feat.u_mem.A_MEN, dut.u_slice2.u_feat.u_mem.A_WEN,
                             dut.u_slice2.u_feat.u_mem.A_REN, dut.u_slice2.u_feat.u_mem.A_ADDR};
  assign pins[16*3 +: 16] = {dut.u_slice3.u_feat.u_mem.A_BIST_EN, dut.u_slice3.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice3.u_feat.u_mem.A_BIST_WEN, dut.u_slice3.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice3.u_feat.u_mem.A_MEN, dut.u_slice3.u_feat.u_mem.A_WEN,
                             dut.u_slice3.u_feat.u_mem.A_REN, dut.u_slice3.u_feat.u_mem.A_ADDR};
  assign pins[16*4 +: 16] = {dut.u_slice4.u_feat.u_mem.A_BIST_EN, dut.u_slice4.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice4.u_feat.u_mem.A_BIST_WEN, dut.u_slice4.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice4.u_feat.u_mem.A_MEN, dut.u_slice4.u_feat.u_mem.A_WEN,
                             dut.u_slice4.u_feat.u_mem.A_REN, dut.u_slice4.u_feat.u_mem.A_ADDR};
  assign pins[16*5 +: 16] = {dut.u_slice5.u_feat.u_mem.A_BIST_EN, dut.u_slice5.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice5.u_feat.u_mem.A_BIST_WEN, dut.u_slice5.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice5.u_feat.u_mem.A_MEN, dut.u_slice5.u_feat.u_mem.A_WEN,
                             dut.u_slice5.u_feat.u_mem.A_REN, dut.u_slice5.u_feat.u_mem.A_ADDR};
  assign pins[16*6 +: 16] = {dut.u_slice6.u_feat.u_mem.A_BIST_EN, dut.u_slice6.u_feat.u_mem.A_BIST_MEN,
                             dut.u_slice6.u_feat.u_mem.A_BIST_WEN, dut.u_slice6.u_feat.u_mem.A_BIST_REN, 1'b0,
                             dut.u_slice6.u_feat.u_mem.A_MEN, dut.u_slice6.u_feat.u_mem.A_WEN,
                             dut.u_slice6.u_feat.u_mem.A_REN, dut.u_slice6.u_feat.u_mem.A_ADDR};

  // CLOCK AND CYCLE COUNT
  // The bench drives on the falling edge and samples on the rising edge. cycle
  // counts rising edges; inputs set at a falling edge are taken at edge cycle + 1.
  int cycle = 0;

  always #5 clk = ~clk;

  // RANDOM NUMBERS
  // Own xorshift, so that every simulator draws the same stream from the seed.
  logic [31:0] rng = 32'h5eed_0001;

  function automatic int unsigned draw();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int below(input int n);
    return (n <= 1) ? 0 : int'(draw() % n);
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic int chance(input int percent);
    return below(100) < percent;
  endfunction

  // REPORTING
  int errors = 0;

  task automatic fail_slice(input int slice, input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) $display("FEATURE_TB ERROR cycle=%0d slice=%0d %s", cycle, slice, message);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) $display("FEATURE_TB ERROR cycle=%0d %s", cycle, message);
  endtask

  // OPERATION LOG
  // Every operation sent (and every accepted closing), the expected reads in
  // order, and the groups: the absorbs of a survivor with its run, which end
  // in one write of the survivor.
  int op_count = 0;
  int op_kind_of  [MAX_OPS];
  int op_label_of [MAX_OPS];
  int op_issue    [MAX_OPS];
  int op_reads    [SLICES][MAX_OPS];
  int op_writes   [SLICES][MAX_OPS];

  int rd_count = 0;
  int rd_label [MAX_READS];
  int rd_group [MAX_READS];     // -1 for a closing read
  int rd_op    [MAX_READS];
  int rd_issue [MAX_READS];
  int rd_seen  [MAX_READS];     // slices that made the read

  int grp_count = 0;
  int grp_label      [MAX_GROUPS];
  int grp_new        [MAX_GROUPS];
  int grp_reads      [MAX_GROUPS];   // reads of the group, known once its run is sent
  int grp_run_issued [MAX_GROUPS];
  int grp_run_op     [MAX_GROUPS];
  int grp_run_issue  [MAX_GROUPS];
  int grp_read_end   [MAX_GROUPS];   // reads of all groups up to this one
  int grp_wseen      [MAX_GROUPS];   // slices that made the write
  int grp_done    [SLICES][MAX_GROUPS];
  int grp_last    [SLICES][MAX_GROUPS];
  int grp_written [SLICES][MAX_GROUPS];
  int grp_later   [SLICES][MAX_GROUPS];
  int grp_flagged [SLICES][MAX_GROUPS];

  int cl_count = 0;
  int cl_label [MAX_CLOSES];
  int cl_op    [MAX_CLOSES];
  int cl_issue [MAX_CLOSES];
  int cl_seen  [MAX_CLOSES];
  int ent_count = 0;

  // per macro
  int rd_ptr      [SLICES];
  int cl_ptr      [SLICES];
  int open_group  [SLICES];   // oldest group whose write is not seen
  int late_read   [SLICES];   // read index already reported as not served
  int late_close  [SLICES];
  int seen_reads  [SLICES];
  int seen_writes [SLICES];
  int seen_other  [SLICES];   // enables that are neither a clean read nor a clean write

  // the current group of the driver, -1 before its first operation is sent
  int current_group = -1;

  // LABEL STATE
  // FREE labels may start an entry, LIVE ones have one, RETIRING ones were
  // absorbed or closed and wait for their last port cycle. pend counts sent
  // port cycles on the label that not all seven macros have made yet, refs the
  // operations planned on it and not yet sent.
  localparam int FREE     = 0;
  localparam int LIVE     = 1;
  localparam int RETIRING = 2;
  int lab_state [LABELS];
  int lab_pend  [LABELS];
  int lab_refs  [LABELS];

  // COVERAGE (macro of slice 0)
  int cov_new_alone      = 0;
  int cov_new_fused      = 0;   // new label after absorbs, write two cycles after the last read
  int cov_new_later      = 0;   // new label after absorbs, write later (merge in its own slot)
  int cov_cont_alone     = 0;
  int cov_cont_absorbs   = 0;
  int cov_bypass_cont    = 0;   // a run's read of the entry in flight
  int cov_bypass_absorb  = 0;   // an absorb's read of the entry in flight
  int cov_between        = 0;   // a port cycle of a later operation between a read and its write
  int cov_writes_paired  = 0;   // writes on two consecutive cycles
  int cov_close_between  = 0;   // closing reads while operations were outstanding
  int cov_idle           = 0;   // idle port cycles after reset
  int cov_backlog        = 0;   // most port cycles outstanding at once
  int last_kind0         = 0;
  int last_kind0_cycle   = -10;

  // OUTSTANDING WORK
  function automatic int nothing_outstanding(input int s);
    return rd_ptr[s] == rd_count && cl_ptr[s] == cl_count && open_group[s] == grp_count;
  endfunction

  function automatic int all_done();
    int s;
    all_done = 1;
    for (s = 0; s < SLICES; s++) begin
      if (!nothing_outstanding(s)) all_done = 0;
    end
    if (current_group >= 0) all_done = 0;
  endfunction

  task automatic seen_read(input int i, input int s);
    rd_seen[i] = rd_seen[i] | (1 << s);
    if (rd_seen[i] == ALL_SLICES) lab_pend[rd_label[i]] = lab_pend[rd_label[i]] - 1;
  endtask

  task automatic seen_close(input int i, input int s);
    cl_seen[i] = cl_seen[i] | (1 << s);
    if (cl_seen[i] == ALL_SLICES) lab_pend[cl_label[i]] = lab_pend[cl_label[i]] - 1;
  endtask

  task automatic seen_write(input int g, input int s);
    grp_wseen[g] = grp_wseen[g] | (1 << s);
    if (grp_wseen[g] == ALL_SLICES) lab_pend[grp_label[g]] = lab_pend[grp_label[g]] - 1;
  endtask

  // A port cycle of group g counts against every older group whose write is
  // still to come: at most one may pass a group with reads, none a new label
  // without absorbs.
  task automatic later_access(input int s, input int g);
    int h;
    int allowed;
    for (h = open_group[s]; h < g; h++) begin
      if (grp_run_issued[h] && !grp_written[s][h]) begin
        grp_later[s][h] = grp_later[s][h] + 1;
        allowed = (grp_reads[h] > 0) ? 1 : 0;
        if (grp_later[s][h] > allowed && !grp_flagged[s][h]) begin
          grp_flagged[s][h] = 1;
          fail_slice(s, $sformatf("missing write of %0d (%s): %0d port cycles of later operations came before it, the table allows %0d",
                                  grp_label[h], kind_name(grp_new[h] ? K_NEW : K_CONT), grp_later[s][h], allowed));
        end
      end
    end
  endtask

  // READ
  task automatic on_read(input int s, input int label);
    int i;
    int g;
    int h;
    int matched;
    matched = 0;
    if (cl_ptr[s] < cl_count && cl_label[cl_ptr[s]] == label) begin
      // closing read, served ahead of the operations
      i = cl_ptr[s];
      op_reads[s][cl_op[i]] = op_reads[s][cl_op[i]] + 1;
      seen_close(i, s);
      cl_ptr[s] = i + 1;
      matched = 1;
      if (s == 0 && (rd_ptr[0] < rd_count || open_group[0] < grp_count)) cov_close_between++;
    end else if (rd_ptr[s] < rd_count && rd_label[rd_ptr[s]] == label) begin
      i = rd_ptr[s];
      g = rd_group[i];
      // the entry in flight: an older group of the same label whose write is to come
      for (h = open_group[s]; h < g; h++) begin
        if (grp_run_issued[h] && !grp_written[s][h] && grp_label[h] == label && s == 0) begin
          if (op_kind_of[rd_op[i]] == K_ABSORB) cov_bypass_absorb++;
          else cov_bypass_cont++;
        end
      end
      later_access(s, g);
      grp_done[s][g] = grp_done[s][g] + 1;
      grp_last[s][g] = cycle;
      op_reads[s][rd_op[i]] = op_reads[s][rd_op[i]] + 1;
      seen_read(i, s);
      rd_ptr[s] = i + 1;
      matched = 1;
    end
    if (!matched) begin
      if (nothing_outstanding(s)) begin
        fail_slice(s, $sformatf("enable on an idle cycle: read of %0d, no port cycle outstanding", label));
      end else if (rd_ptr[s] < rd_count) begin
        fail_slice(s, $sformatf("read of %0d that the table does not call for (next: read of %0d for %s)",
                                label, rd_label[rd_ptr[s]], kind_name(op_kind_of[rd_op[rd_ptr[s]]])));
      end else begin
        fail_slice(s, $sformatf("read of %0d that the table does not call for (no read outstanding)", label));
      end
    end
  endtask

  // WRITE
  task automatic on_write(input int s, input int label);
    int g;
    int h;
    g = -1;
    for (h = open_group[s]; h < grp_count && g < 0; h++) begin
      if (grp_run_issued[h] && !grp_written[s][h] && grp_done[s][h] == grp_reads[h] && grp_label[h] == label) g = h;
    end
    if (g < 0) begin
      if (nothing_outstanding(s)) begin
        fail_slice(s, $sformatf("enable on an idle cycle: write of %0d, no port cycle outstanding", label));
      end else begin
        fail_slice(s, $sformatf("write of %0d that the table does not call for (no run of %0d waits for its write)", label, label));
      end
    end else begin
      if (!grp_new[g]) begin
        if (cycle != grp_last[s][g] + 2) begin
          fail_slice(s, $sformatf("write of %0d (continuing run) at cycle %0d, its read at cycle %0d puts it at cycle %0d",
                                  label, cycle, grp_last[s][g], grp_last[s][g] + 2));
        end
      end else if (grp_reads[g] > 0 && cycle < grp_last[s][g] + 2) begin
        fail_slice(s, $sformatf("write of %0d (new run after absorbs) at cycle %0d, before the merge of its last read at cycle %0d",
                                label, cycle, grp_last[s][g]));
      end
      if (rd_ptr[s] < grp_read_end[g]) begin
        fail_slice(s, $sformatf("write of %0d before the reads of earlier operations", label));
      end
      if (s == 0) begin
        if (grp_new[g] && grp_reads[g] == 0) cov_new_alone++;
        else if (grp_new[g] && cycle == grp_last[0][g] + 2) cov_new_fused++;
        else if (grp_new[g]) cov_new_later++;
        else if (grp_reads[g] == 1) cov_cont_alone++;
        else cov_cont_absorbs++;
        if (grp_reads[g] > 0 && cycle == grp_last[0][g] + 2 && last_kind0_cycle == cycle - 1) cov_between++;
        if (last_kind0 == 2 && last_kind0_cycle == cycle - 1) cov_writes_paired++;
      end
      later_access(s, g);
      grp_written[s][g] = 1;
      op_writes[s][grp_run_op[g]] = op_writes[s][grp_run_op[g]] + 1;
      seen_write(g, s);
      while (open_group[s] < grp_count && grp_written[s][open_group[s]]) open_group[s]++;
    end
  endtask

  // DEADLINES
  task automatic deadlines(input int s);
    int h;
    for (h = open_group[s]; h < grp_count; h++) begin
      if (grp_run_issued[h] && !grp_written[s][h] && !grp_flagged[s][h]) begin
        if (!grp_new[h] && grp_done[s][h] == grp_reads[h] && cycle > grp_last[s][h] + 2) begin
          grp_flagged[s][h] = 1;
          fail_slice(s, $sformatf("missing write of %0d (continuing run): its read at cycle %0d puts the write at cycle %0d",
                                  grp_label[h], grp_last[s][h], grp_last[s][h] + 2));
        end else if (cycle - grp_run_issue[h] > SERVE_LIMIT) begin
          grp_flagged[s][h] = 1;
          fail_slice(s, $sformatf("run of %0d sent at cycle %0d not written within %0d cycles",
                                  grp_label[h], grp_run_issue[h], SERVE_LIMIT));
        end
      end
    end
    if (rd_ptr[s] < rd_count && late_read[s] != rd_ptr[s] && cycle - rd_issue[rd_ptr[s]] > SERVE_LIMIT) begin
      late_read[s] = rd_ptr[s];
      fail_slice(s, $sformatf("read of %0d for %s sent at cycle %0d not made within %0d cycles", rd_label[rd_ptr[s]],
                              kind_name(op_kind_of[rd_op[rd_ptr[s]]]), rd_issue[rd_ptr[s]], SERVE_LIMIT));
    end
    if (cl_ptr[s] < cl_count && late_close[s] != cl_ptr[s] && cycle - cl_issue[cl_ptr[s]] > SERVE_LIMIT) begin
      late_close[s] = cl_ptr[s];
      fail_slice(s, $sformatf("closing read of %0d accepted at cycle %0d not made within %0d cycles",
                              cl_label[cl_ptr[s]], cl_issue[cl_ptr[s]], SERVE_LIMIT));
    end
  endtask

  // PORT CHECK
  // Every rising edge, the pins as the macros take them.
  int port_kind [SLICES];   // 0 idle, 1 read, 2 write
  int port_addr [SLICES];

  function automatic string port_name(input int kind, input int address);
    if (kind == 0) return "idle";
    if (kind == 1) return $sformatf("read of %0d", address);
    return $sformatf("write of %0d", address);
  endfunction

  task automatic check_port();
    int s;
    logic [15:0] p;
    int backlog;
    for (s = 0; s < SLICES; s++) begin
      p = pins[16*s +: 16];
      port_kind[s] = 0;
      port_addr[s] = int'(p[7:0]);
      if ($isunknown(p[15:8])) begin
        fail_slice(s, $sformatf("unknown enable: A_MEN=%b A_WEN=%b A_REN=%b BIST_EN/MEN/WEN/REN=%b", p[10], p[9], p[8], p[15:12]));
        seen_other[s]++;
      end else begin
        if (p[15:12] != 4'b0000) begin
          fail_slice(s, $sformatf("BIST pin high in functional operation: BIST_EN/MEN/WEN/REN=%b", p[15:12]));
        end
        if (p[10] && p[9] && p[8]) begin
          fail_slice(s, $sformatf("A_REN high on a write cycle: A_MEN=1 A_WEN=1 A_REN=1 A_ADDR=%0d, the table calls for a write only", p[7:0]));
          seen_other[s]++;
          port_kind[s] = 2;
        end else if (p[10] && p[9]) begin
          port_kind[s] = 2;
        end else if (p[10] && p[8]) begin
          port_kind[s] = 1;
        end else if (p[10]) begin
          fail_slice(s, $sformatf("enable on an idle cycle: A_MEN=1 with A_REN and A_WEN low, A_ADDR=%0d", p[7:0]));
          seen_other[s]++;
        end else if (p[9] || p[8]) begin
          fail_slice(s, $sformatf("A_WEN=%b A_REN=%b while A_MEN is low", p[9], p[8]));
          seen_other[s]++;
        end
        if (port_kind[s] != 0 && $isunknown(p[7:0])) begin
          fail_slice(s, $sformatf("unknown address %b on a port cycle", p[7:0]));
        end
      end
    end

    for (s = 0; s < SLICES; s++) begin
      if (port_kind[s] == 1) begin
        seen_reads[s]++;
        on_read(s, port_addr[s]);
      end else if (port_kind[s] == 2) begin
        seen_writes[s]++;
        on_write(s, port_addr[s]);
      end
      deadlines(s);
    end

    // the seven words of an entry take the same port cycle
    for (s = 1; s < SLICES; s++) begin
      if (port_kind[s] != port_kind[0] || (port_kind[s] != 0 && port_addr[s] != port_addr[0])) begin
        fail_slice(s, $sformatf("port cycle differs from slice 0 (%s here, %s in slice 0)",
                                port_name(port_kind[s], port_addr[s]), port_name(port_kind[0], port_addr[0])));
      end
    end

    if (rst_n && port_kind[0] == 0) cov_idle++;
    if (port_kind[0] != 0) begin
      last_kind0 = port_kind[0];
      last_kind0_cycle = cycle;
    end
    backlog = (rd_count - rd_ptr[0]) + (cl_count - cl_ptr[0]);
    for (s = open_group[0]; s < grp_count; s++) begin
      if (!grp_written[0][s]) backlog++;
    end
    if (backlog > cov_backlog) cov_backlog = backlog;
  endtask

  // OUTPUTS OF THE STORE
  // Entries leave in the order of the closing reads, unflagged, and nothing is dropped.
  task automatic check_outputs();
    if (rst_n) begin
      if (err_drop !== 1'b0) fail($sformatf("err_drop=%b: an operation was dropped, the stream must stay legal", err_drop));
      if (ent_valid === 1'b1 && ent_ready === 1'b1) begin
        if (ent_count >= cl_count) begin
          fail($sformatf("entry %0d leaves without a closing read", ent_label));
        end else begin
          if (ent_label !== LABEL_W'(cl_label[ent_count]))
            fail($sformatf("entry %0d leaves, closing read %0d expected", ent_label, cl_label[ent_count]));
          if (ent_dropped !== 1'b0) fail($sformatf("entry %0d leaves with the dropped flag", ent_label));
        end
        ent_count++;
      end
      if ($isunknown(ent_valid) || $isunknown(close_ready) || $isunknown(busy))
        fail($sformatf("unknown store output: ent_valid=%b close_ready=%b busy=%b", ent_valid, close_ready, busy));
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    check_port();
    check_outputs();
  end

  // DRIVER
  // Lines of groups (absorbs, then the run of their survivor), each line dense
  // (run operations three cycles apart, absorbs in between), sparse (gaps of up
  // to a dozen cycles), mixed, or a burst (absorbs with continuing runs at the
  // highest rate the labeler can send, with closing reads whenever the store
  // takes one, so that the queue backs up and reads meet the entry in flight).
  // Lost runs, closing reads at random and in the gap after each line, entry
  // stalls and idle cycles come in between. The store is drained between lines,
  // so the operations in its queue always name one line. Runs, absorbs and
  // addends keep the limits of doc/plan.rst (Reach of the drop path), and the
  // bench checks that nothing is dropped.
  //
  // Plusargs: +seed=N (the draw; fixed by default), +lines=N (40), +debug (a
  // line of state after each line, which the runner does not accept).
  int lines         = 40;
  int line_no       = 0;
  int line_mode     = 0;
  int close_percent = 10;
  int ready_percent = 90;
  int last_run      = -10;
  int last_absorb   = -10;
  int last_addend   = -10;
  int last_survivor = -1;
  int count_lost    = 0;
  int count_close   = 0;

  // planned group
  int g_active  = 0;
  int g_lost    = 0;
  int g_new     = 0;
  int g_label   = 0;
  int g_k       = 0;
  int g_next    = 0;
  int g_abs_label [4];
  int g_abs_time  [4];
  int g_run_time  = 0;

  // addends waiting for their cycle (in run order)
  int ad_q_time [8];
  int ad_q_count = 0;

  function automatic int pick(input int state, input int avoid0, input int avoid1, input int need_idle);
    int start;
    int i;
    int l;
    pick = -1;
    start = below(LABELS);
    for (i = 0; i < LABELS && pick < 0; i++) begin
      l = (start + i) % LABELS;
      if (lab_state[l] == state && l != avoid0 && l != avoid1 && lab_refs[l] == 0 &&
          (!need_idle || lab_pend[l] == 0)) pick = l;
    end
  endfunction

  function automatic int live_count();
    int l;
    live_count = 0;
    for (l = 0; l < LABELS; l++) live_count += (lab_state[l] == LIVE);
  endfunction

  function automatic int extra_gap();
    if (line_mode == 3) return 0;
    if (line_mode == 0 || (line_mode == 2 && chance(50))) return chance(75) ? 0 : between(1, 2);
    return between(0, 12);
  endfunction

  task automatic plan_group(input int now);
    int kind;
    int t;
    int i;
    int a;
    int ad_time;
    int earliest;
    int live;
    int p_lost;
    int p_new;
    int p_same;
    g_active = 1;
    g_lost = 0;
    g_k = 0;
    g_next = 0;
    // Kind of group, by line mode and by the number of open entries: new labels
    // keep it up against absorbs and closing reads. Burst lines send absorbs
    // with continuing runs, which fill the port so that closing reads back the
    // queue up, and runs that continue the last survivor, which then meet its
    // entry in flight.
    kind = below(100);
    live = live_count();
    if (line_mode == 3) begin
      p_lost = 2;
      p_new = (live < 24) ? 60 : 15;
      p_same = 35;
    end else begin
      p_lost = (line_mode == 0) ? 4 : 8;
      p_new = (live < 80) ? 70 : (live > 140) ? 20 : (line_mode == 0) ? 30 : 48;
      p_same = 30;
    end
    g_label = -1;
    if (kind < p_lost) begin
      g_lost = 1;
      g_new = 0;
      g_label = below(LABELS);
    end else begin
      g_new = (kind < p_lost + p_new);
      if (!g_new) begin
        if (last_survivor >= 0 && lab_state[last_survivor] == LIVE && lab_refs[last_survivor] == 0 && chance(p_same))
          g_label = last_survivor;
        else g_label = pick(LIVE, -1, -1, 0);
        if (g_label < 0) g_new = 1;
      end
      if (g_new) begin
        g_label = pick(FREE, -1, -1, 1);
        if (g_label < 0) begin
          // no free label: continue one instead
          g_new = 0;
          g_label = pick(LIVE, -1, -1, 0);
        end
      end
      if (g_label < 0) begin
        g_lost = 1;
        g_label = below(LABELS);
      end
    end
    if (!g_lost) begin
      lab_refs[g_label]++;
      if (g_new) lab_state[g_label] = LIVE;
      // absorbs of the group
      if (line_mode == 3) g_k = (g_label == last_survivor) ? 0 : 1;
      else if (live < 80) g_k = chance(25) ? 1 : 0;
      else if (line_mode == 0) g_k = (g_label == last_survivor) ? 0 : chance(85) ? between(1, 2) : 0;
      else g_k = chance(40) ? between(1, 3) : 0;
      for (i = 0; i < g_k; i++) begin
        a = -1;
        if (i == 0 && last_survivor >= 0 && last_survivor != g_label && lab_state[last_survivor] == LIVE &&
            lab_refs[last_survivor] == 0 && chance(30)) a = last_survivor;
        if (a < 0) a = pick(LIVE, g_label, -1, 0);
        if (a < 0) begin
          g_k = i;
        end else begin
          g_abs_label[i] = a;
          lab_refs[a]++;
          lab_state[a] = RETIRING;
        end
      end
    end
    // times: absorbs at least three cycles apart, runs too, one operation a cycle
    t = (now > last_run + 1) ? now : last_run + 1;
    for (i = 0; i < g_k; i++) begin
      if (t < last_absorb + 3) t = last_absorb + 3;
      t = t + extra_gap();
      g_abs_time[i] = t;
      last_absorb = t;
      t = t + 1;
    end
    if (t < last_run + 3) t = last_run + 3;
    g_run_time = t + extra_gap();
    last_run = g_run_time;
    // its addend: before the run operation, or with it one cycle later (paired directly)
    earliest = (now > last_addend + 1) ? now : last_addend + 1;
    ad_time = chance(50) ? earliest : between(earliest, g_run_time + 1);
    if (ad_time > g_run_time + 1) ad_time = g_run_time + 1;
    last_addend = ad_time;
    ad_q_time[ad_q_count] = ad_time;
    ad_q_count++;
  endtask

  task automatic new_group_record(input int now);
    grp_label[grp_count] = g_label;
    grp_new[grp_count] = g_new;
    grp_reads[grp_count] = 0;
    grp_run_issued[grp_count] = 0;
    grp_wseen[grp_count] = 0;
    current_group = grp_count;
    grp_count++;
  endtask

  task automatic log_op(input int kind, input int label, input int now);
    op_kind_of[op_count] = kind;
    op_label_of[op_count] = label;
    op_issue[op_count] = now;
    op_count++;
  endtask

  task automatic send_addend();
    int x0;
    ad_valid = 1'b1;
    x0 = below(250);
    ad_x_min = COL_W'(x0);
    ad_x_max = COL_W'(x0 + below(6) + 1);
    ad_area = RUN_AREA_W'(int'(ad_x_max) - int'(ad_x_min) + 1);
    ad_line = LINE_W'(line_no);
    ad_sum_x = RUN_SUMX_W'(draw());
    ad_sum_x2 = RUN_SUMX2_W'(draw());
    ad_sum_y = MOM_W'(draw());
    ad_sum_y2 = MOM_W'(draw());
    ad_sum_xy = MOM_W'(draw());
    ad_sum = {RUN_SUM_W'(draw()), RUN_SUM_W'(draw()), RUN_SUM_W'(draw())};
    ad_sumsq = {RUN_SUMSQ_W'(draw()), RUN_SUMSQ_W'(draw()), RUN_SUMSQ_W'(draw())};
    ad_peak = {PIX_W'(draw()), PIX_W'(draw()), PIX_W'(draw())};
  endtask

  task automatic send_absorb(input int now);
    int a;
    int l;
    a = g_abs_label[g_next];
    if (current_group < 0) new_group_record(now);
    op_valid = 1'b1;
    op_kind = 1'b0;
    op_label = LABEL_W'(g_label);
    op_absorbed = LABEL_W'(a);
    op_new = 1'b0;
    op_lost = 1'b0;
    op_run_lost = 1'b0;
    op_line = LINE_W'(line_no);
    log_op(K_ABSORB, a, now);
    rd_label[rd_count] = a;
    rd_group[rd_count] = current_group;
    rd_op[rd_count] = op_count - 1;
    rd_issue[rd_count] = now;
    rd_seen[rd_count] = 0;
    rd_count++;
    lab_refs[a]--;
    lab_pend[a]++;
    g_next++;
  endtask

  task automatic send_run(input int now);
    op_valid = 1'b1;
    op_kind = 1'b1;
    op_label = LABEL_W'(g_label);
    op_absorbed = LABEL_W'(below(LABELS));
    op_line = LINE_W'(line_no);
    op_run_lost = g_lost;
    op_new = g_lost ? 1'(below(2)) : 1'(g_new);
    op_lost = chance(5);
    if (g_lost) begin
      log_op(K_LOST, g_label, now);
      count_lost++;
    end else begin
      if (current_group < 0) new_group_record(now);
      log_op(g_new ? K_NEW : K_CONT, g_label, now);
      if (!g_new) begin
        rd_label[rd_count] = g_label;
        rd_group[rd_count] = current_group;
        rd_op[rd_count] = op_count - 1;
        rd_issue[rd_count] = now;
        rd_seen[rd_count] = 0;
        rd_count++;
        lab_pend[g_label]++;
      end
      grp_reads[current_group] = g_k + (g_new ? 0 : 1);
      grp_run_issued[current_group] = 1;
      grp_run_op[current_group] = op_count - 1;
      grp_run_issue[current_group] = now;
      grp_read_end[current_group] = rd_count;
      lab_pend[g_label]++;
      lab_refs[g_label]--;
      last_survivor = g_label;
    end
    current_group = -1;
    g_active = 0;
  endtask

  task automatic send_close(input int now);
    int l;
    l = pick(LIVE, -1, -1, 1);
    if (l >= 0) begin
      close_valid = 1'b1;
      close_label = LABEL_W'(l);
      lab_state[l] = RETIRING;
      lab_pend[l]++;
      log_op(K_CLOSE, l, now);
      cl_label[cl_count] = l;
      cl_op[cl_count] = op_count - 1;
      cl_issue[cl_count] = now;
      cl_seen[cl_count] = 0;
      cl_count++;
      count_close++;
      if (last_survivor == l) last_survivor = -1;
    end
  endtask

  // One falling edge: what the store takes at the next rising edge.
  int groups_left = 0;

  task automatic drive_cycle();
    int now;
    int l;
    int i;
    now = cycle + 1;
    op_valid = 1'b0;
    ad_valid = 1'b0;
    close_valid = 1'b0;
    ent_ready = 1'(chance(ready_percent));
    for (l = 0; l < LABELS; l++) begin
      if (lab_state[l] == RETIRING && lab_pend[l] == 0 && lab_refs[l] == 0) lab_state[l] = FREE;
    end
    if (!g_active && groups_left > 0) begin
      plan_group(now);
      groups_left--;
    end
    if (ad_q_count > 0 && ad_q_time[0] == now) begin
      send_addend();
      for (i = 1; i < ad_q_count; i++) ad_q_time[i - 1] = ad_q_time[i];
      ad_q_count--;
    end
    if (g_active) begin
      if (g_next < g_k && g_abs_time[g_next] == now) send_absorb(now);
      else if (g_next == g_k && g_run_time == now) send_run(now);
    end
    // closing reads keep between LIVE_FLOOR and LIVE_CEILING entries open, so
    // that runs and absorbs always find live labels
    if (close_ready === 1'b1) begin
      l = live_count();
      if ((l > (line_mode == 3 ? BURST_FLOOR : LIVE_FLOOR) && chance(close_percent)) || (l > LIVE_CEILING && chance(50))) send_close(now);
    end
  endtask

  // RUN
  int waited;
  int s;
  int op;
  int expected_reads;
  int expected_writes;
  int kind_count [5];
  int run_ok;
  int debug;

  initial begin
    if ($value$plusargs("seed=%d", rng)) begin
      if (rng == 0) rng = 32'h5eed_0001;
    end
    if ($value$plusargs("lines=%d", lines)) begin end
    debug = $test$plusargs("debug");
    for (s = 0; s < SLICES; s++) begin
      rd_ptr[s] = 0;
      cl_ptr[s] = 0;
      open_group[s] = 0;
      late_read[s] = -1;
      late_close[s] = -1;
      seen_reads[s] = 0;
      seen_writes[s] = 0;
      seen_other[s] = 0;
    end
    for (int l = 0; l < LABELS; l++) begin
      lab_state[l] = FREE;
      lab_pend[l] = 0;
      lab_refs[l] = 0;
    end

    // asserted before the first rising edge, so the macros see reset levels from it on
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (line_no = 0; line_no < lines; line_no++) begin
      // 0 dense, 1 sparse, 2 mixed, 3 burst (the port saturated by absorbs,
      // continuing runs and closing reads)
      line_mode = (live_count() > 60 && chance(40)) ? 3 : below(3);
      groups_left = between(6, 24);
      close_percent = (line_mode == 3) ? 100 : (line_mode == 0) ? 60 : 3;
      ready_percent = (line_mode == 3) ? 100 : (line_mode != 0 && chance(30)) ? 60 : 95;
      while (groups_left > 0 || g_active || ad_q_count > 0) begin
        @(negedge clk);
        drive_cycle();
      end
      if (debug) $display("FEATURE_TB DEBUG line %0d mode %0d cycle %0d closings %0d live %0d backlog %0d", line_no, line_mode, cycle, count_close, live_count(), cov_backlog);
      // the gap after the line: the closings of the line, then idle until drained
      close_percent = 10;
      repeat (between(16, 40)) begin
        @(negedge clk);
        drive_cycle();
      end
      close_percent = 0;
      waited = 0;
      while ((busy !== 1'b0 || !all_done()) && waited < DRAIN_LIMIT) begin
        @(negedge clk);
        drive_cycle();
        waited++;
      end
      if (waited >= DRAIN_LIMIT) fail($sformatf("line %0d: the store did not drain within %0d cycles", line_no, DRAIN_LIMIT));
      // idle cycles with nothing outstanding
      repeat (between(1, 8)) begin
        @(negedge clk);
        drive_cycle();
      end
    end
    close_percent = 0;
    waited = 0;
    while ((busy !== 1'b0 || !all_done() || ent_count < cl_count) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      drive_cycle();
      waited++;
    end
    repeat (20) @(negedge clk);

    // PER OPERATION AND PER MACRO
    for (int k = 0; k < 5; k++) kind_count[k] = 0;
    for (op = 0; op < op_count; op++) kind_count[op_kind_of[op]]++;
    $display("FEATURE_TB OPS new=%0d continue=%0d absorb=%0d closing=%0d lost=%0d cycles=%0d lines=%0d",
             kind_count[K_NEW], kind_count[K_CONT], kind_count[K_ABSORB], kind_count[K_CLOSE], kind_count[K_LOST],
             cycle, lines);
    for (s = 0; s < SLICES; s++) begin
      expected_reads = 0;
      expected_writes = 0;
      run_ok = 1;
      for (op = 0; op < op_count; op++) begin
        expected_reads += table_reads(op_kind_of[op]);
        expected_writes += table_writes(op_kind_of[op]);
        if (op_reads[s][op] != table_reads(op_kind_of[op]) || op_writes[s][op] != table_writes(op_kind_of[op])) begin
          if (run_ok) fail_slice(s, $sformatf("%s of %0d sent at cycle %0d: %0d reads and %0d writes, the table says %0d and %0d",
                                              kind_name(op_kind_of[op]), op_label_of[op], op_issue[op], op_reads[s][op],
                                              op_writes[s][op], table_reads(op_kind_of[op]), table_writes(op_kind_of[op])));
          run_ok = 0;
        end
      end
      $display("FEATURE_TB SLICE %0d reads=%0d writes=%0d other=%0d table_reads=%0d table_writes=%0d",
               s, seen_reads[s], seen_writes[s], seen_other[s], expected_reads, expected_writes);
      if (seen_reads[s] != expected_reads || seen_writes[s] != expected_writes || seen_other[s] != 0)
        fail_slice(s, $sformatf("%0d reads, %0d writes and %0d other enables, the table gives %0d reads and %0d writes",
                                seen_reads[s], seen_writes[s], seen_other[s], expected_reads, expected_writes));
    end
    if (ent_count != cl_count) fail($sformatf("%0d entries left for %0d closing reads", ent_count, cl_count));

    // COVERAGE
    $display("FEATURE_TB COVER new_alone=%0d new_fused=%0d new_later=%0d continue_alone=%0d continue_absorbs=%0d bypass_run=%0d bypass_absorb=%0d between=%0d paired_writes=%0d closing_between=%0d idle=%0d backlog=%0d",
             cov_new_alone, cov_new_fused, cov_new_later, cov_cont_alone, cov_cont_absorbs, cov_bypass_cont,
             cov_bypass_absorb, cov_between, cov_writes_paired, cov_close_between, cov_idle, cov_backlog);
    if (cov_new_alone < 20)      fail($sformatf("coverage: %0d new runs without absorbs, 20 wanted", cov_new_alone));
    if (cov_new_fused < 5)       fail($sformatf("coverage: %0d new runs fused with their last absorb, 5 wanted", cov_new_fused));
    if (cov_new_later < 5)       fail($sformatf("coverage: %0d new runs merged after their absorbs, 5 wanted", cov_new_later));
    if (cov_cont_alone < 20)     fail($sformatf("coverage: %0d continuing runs without absorbs, 20 wanted", cov_cont_alone));
    if (cov_cont_absorbs < 10)   fail($sformatf("coverage: %0d continuing runs with absorbs, 10 wanted", cov_cont_absorbs));
    if (cov_bypass_cont < 5)     fail($sformatf("coverage: %0d run reads of the entry in flight, 5 wanted", cov_bypass_cont));
    if (cov_bypass_absorb < 2)   fail($sformatf("coverage: %0d absorb reads of the entry in flight, 2 wanted", cov_bypass_absorb));
    if (cov_between < 10)        fail($sformatf("coverage: %0d port cycles between a read and its write, 10 wanted", cov_between));
    if (cov_close_between < 10)  fail($sformatf("coverage: %0d closing reads among operations, 10 wanted", cov_close_between));
    if (kind_count[K_LOST] < 5)  fail($sformatf("coverage: %0d lost runs, 5 wanted", kind_count[K_LOST]));
    if (cov_idle < 100)          fail($sformatf("coverage: %0d idle port cycles, 100 wanted", cov_idle));

    if (errors == 0) $display("FEATURE_TB PASS ops=%0d cycles=%0d", op_count, cycle);
    else $display("FEATURE_TB FAIL errors=%0d", errors);
    $finish(0);
  end

  // A run that hangs ends here
  initial begin
    #50ms;
    $display("FEATURE_TB FAIL time limit of the bench reached at cycle %0d", cycle);
    $finish(0);
  end

endmodule
