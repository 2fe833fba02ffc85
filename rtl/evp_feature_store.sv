// Feature entries: operation queue, port scheduler and the seven word slices.
module evp_feature_store
  import evp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // operations from the labeler
  input  logic                            op_valid,
  input  logic                            op_kind,
  input  logic [LABEL_W-1:0]              op_label,
  input  logic [LABEL_W-1:0]              op_absorbed,
  input  logic                            op_new,
  input  logic                            op_lost,
  input  logic                            op_run_lost,
  input  logic [LINE_W-1:0]               op_line,

  // run addends
  input  logic                            ad_valid,
  input  logic [RUN_AREA_W-1:0]           ad_area,
  input  logic [COL_W-1:0]                ad_x_min,
  input  logic [COL_W-1:0]                ad_x_max,
  input  logic [LINE_W-1:0]               ad_line,
  input  logic [RUN_SUMX_W-1:0]           ad_sum_x,
  input  logic [RUN_SUMX2_W-1:0]          ad_sum_x2,
  input  logic [MOM_W-1:0]                ad_sum_y,
  input  logic [MOM_W-1:0]                ad_sum_y2,
  input  logic [MOM_W-1:0]                ad_sum_xy,
  input  logic [MOMENT_CHANNELS*RUN_SUM_W-1:0]   ad_sum,
  input  logic [MOMENT_CHANNELS*RUN_SUMSQ_W-1:0] ad_sumsq,
  input  logic [MOMENT_CHANNELS*PIX_W-1:0]       ad_peak,

  // closing reads
  input  logic                            close_valid,
  input  logic [LABEL_W-1:0]              close_label,
  output logic                            close_ready,

  // entries to the record output
  output logic                            ent_valid,
  output logic [LABEL_W-1:0]              ent_label,
  output logic [ENTRY_W-1:0]              ent_data,
  output logic                            ent_dropped,
  input  logic                            ent_ready,

  output logic                            err_drop,
  output logic                            busy,

  input  logic                            bist_active,
  input  logic                            bist_en,
  input  logic                            bist_port,
  input  logic                            bist_we,
  input  logic                            bist_re,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_bg,
  input  logic                            bist_cmp,
  input  logic                            bist_clear,
  input  logic [FEATURE_WORDS-1:0]        bist_inject,
  output logic [FEATURE_WORDS-1:0]        bist_fail
);

  localparam int OP_PTR_W = $clog2(OP_QUEUE_DEPTH);
  localparam int ADDEND_PTR_W = $clog2(ADDEND_QUEUE_DEPTH);
  localparam int VERDICT_DEPTH = 4;
  localparam int GROUP_W = 4;

  typedef struct packed {
    logic                run;
    logic [LABEL_W-1:0]  label;
    logic [LABEL_W-1:0]  absorbed;
    logic                is_new;
    logic                lost;
    logic                line_tag;
    logic [GROUP_W-1:0]  group;
  } op_t;

  // INPUT REGISTERS
  logic                 in_op_valid;
  logic                 in_op_run;
  logic [LABEL_W-1:0]   in_op_label;
  logic [LABEL_W-1:0]   in_op_absorbed;
  logic                 in_op_new;
  logic                 in_op_lost;
  logic                 in_op_run_lost;
  logic [LINE_W-1:0]    in_op_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_op_valid <= 1'b0;
      in_op_run <= 1'b0;
      in_op_label <= '0;
      in_op_absorbed <= '0;
      in_op_new <= 1'b0;
      in_op_lost <= 1'b0;
      in_op_run_lost <= 1'b0;
      in_op_line <= '0;
    end else begin
      in_op_valid <= op_valid;
      in_op_run <= op_kind;
      in_op_label <= op_label;
      in_op_absorbed <= op_absorbed;
      in_op_new <= op_new;
      in_op_lost <= op_lost;
      in_op_run_lost <= op_run_lost;
      in_op_line <= op_line;
    end
  end

  // ADDEND WORDS
  logic [63:0] addend_words [FEATURE_WORDS];

  always_comb begin
    for (int w = 0; w < FEATURE_WORDS; w++) begin
      addend_words[w] = '0;
    end
    addend_words[0][45:30] = ad_sum_x;
    addend_words[0][63:52] = ad_peak[2*PIX_W +: PIX_W];
    addend_words[1][23:0] = ad_sum_x2;
    addend_words[1][59:30] = ad_sum_y;
    addend_words[2][29:0] = ad_sum_y2;
    addend_words[2][59:30] = ad_sum_xy;
    addend_words[3][21:14] = ad_x_min;
    addend_words[3][29:22] = ad_x_max;
    addend_words[3][49:38] = ad_peak[0 +: PIX_W];
    addend_words[3][61:50] = ad_peak[PIX_W +: PIX_W];
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      addend_words[4+k][19:0] = ad_sum[RUN_SUM_W*k +: RUN_SUM_W];
      addend_words[4+k][57:26] = ad_sumsq[RUN_SUMSQ_W*k +: RUN_SUMSQ_W];
    end
  end

  // QUEUE STATE
  op_t                       op_queue [OP_QUEUE_DEPTH];
  logic [OP_PTR_W-1:0]       op_read_ptr;
  logic [OP_PTR_W-1:0]       op_write_ptr;
  logic [OP_PTR_W:0]         op_count;
  logic [GROUP_W-1:0]        in_group;
  logic [LINE_W-1:0]         line_table [2];     // lines of the queued operations
  logic                      line_tag;
  logic [OP_PTR_W:0]         line_users [2];
  logic                      line_switch;
  logic                      push_tag;

  logic [ADDEND_PTR_W-1:0]   addend_read_ptr;
  logic [ADDEND_PTR_W-1:0]   addend_write_ptr;
  logic [ADDEND_PTR_W:0]     addend_stored;      // written, not yet taken by an operation
  logic [ADDEND_PTR_W:0]     addend_used;        // stored or reserved, not yet freed
  logic [ADDEND_PTR_W:0]     addend_live;        // stored, not yet freed
  logic [ADDEND_PTR_W:0]     addend_live_next;
  logic                      addend_room;        // the slot at the write pointer is free
  logic [ADDEND_QUEUE_DEPTH-1:0] addend_discard;

  logic [$clog2(VERDICT_DEPTH):0]     verdict_count;
  logic [$clog2(VERDICT_DEPTH)-1:0]   verdict_head;
  logic [$clog2(VERDICT_DEPTH)-1:0]   verdict_tail;
  logic                               verdict_ops;   // waiting verdicts belong to run operations
  logic                               verdict_keep [VERDICT_DEPTH];
  logic [ADDEND_PTR_W-1:0]            verdict_slot [VERDICT_DEPTH];

  logic [LABELS-1:0]         dropped;
  logic                      group_dropped;

  // PAIRING OF RUN OPERATIONS AND ADDENDS
  // A run operation and its addend can arrive in either order. The first to
  // arrive leaves a verdict, which its partner takes: an addend is stored only
  // for a run operation that was queued, and an addend stored ahead of a run
  // operation that is then refused is marked for discard.
  logic in_run;
  logic waiting_ops;
  logic waiting_addends;
  logic pair_direct;
  logic op_takes_verdict;
  logic addend_takes_verdict;
  logic op_leaves_verdict;
  logic addend_leaves_verdict;
  logic op_space;
  logic addend_space;
  logic run_accept;
  logic addend_store;
  logic addend_reserve;
  logic discard_mark;
  logic addend_claim;
  logic absorb_accept;
  logic absorb_drop;
  logic run_drop;
  logic head_keep;
  logic [ADDEND_PTR_W-1:0] head_slot;

  always_comb begin
    in_run = in_op_valid & in_op_run;
    waiting_ops = (verdict_count != 0) & verdict_ops;
    waiting_addends = (verdict_count != 0) & ~verdict_ops;
    pair_direct = in_run & ad_valid & (verdict_count == 0);
    op_takes_verdict = in_run & waiting_addends;
    addend_takes_verdict = ad_valid & waiting_ops;
    op_leaves_verdict = in_run & ~waiting_addends & ~pair_direct;
    addend_leaves_verdict = ad_valid & ~waiting_ops & ~pair_direct;
    op_space = op_count < (OP_PTR_W+1)'(OP_QUEUE_DEPTH);
    addend_space = addend_used < (ADDEND_PTR_W+1)'(ADDEND_QUEUE_DEPTH);
    head_keep = verdict_keep[verdict_head];
    head_slot = verdict_slot[verdict_head];

    if (op_takes_verdict) begin
      run_accept = ~in_op_run_lost & head_keep & op_space;
    end else begin
      run_accept = ~in_op_run_lost & op_space & addend_space;
    end
    discard_mark = op_takes_verdict & head_keep & ~run_accept;
    addend_reserve = op_leaves_verdict & run_accept;

    if (addend_takes_verdict) begin
      addend_store = head_keep;
    end else if (pair_direct) begin
      addend_store = run_accept;
    end else begin
      addend_store = ad_valid & addend_space;
    end

    addend_claim = addend_reserve | (addend_store & ~addend_takes_verdict);
    absorb_accept = in_op_valid & ~in_op_run & op_space;
    absorb_drop = in_op_valid & ~in_op_run & ~op_space;
    run_drop = in_run & ~in_op_run_lost & ~run_accept;
  end

  // SCHEDULER
  // One port slot is planned per cycle, two edges ahead of its port edge. A read
  // merges in the cycle after its data arrives and, for the last operation of a
  // group, writes two edges after the read, so the slot between them is free
  // for the next read. A new label without absorbs writes in its own slot.
  op_t   head;
  op_t   second;
  logic  head_valid;
  logic  second_valid;
  logic  addend_ready;
  logic  addend_skip;

  logic  group_open;
  logic [GROUP_W-1:0]  group_id;

  logic  close_pending;
  logic [LABEL_W-1:0]  close_pending_label;

  // registered plan of the previous slot
  logic                  plan_read;
  logic                  plan_write;
  logic [LABEL_W-1:0]    plan_address;
  logic                  plan_close;
  logic                  plan_merge;
  logic                  plan_acc_valid;
  logic                  plan_mem_valid;
  logic                  plan_addend_valid;
  logic                  plan_final;
  logic [LABEL_W-1:0]    plan_write_address;
  logic                  plan_lost;
  logic [LINE_W-1:0]     plan_line;
  logic [ADDEND_PTR_W-1:0] plan_slot;
  logic                  plan_pop;
  logic                  plan_dropped;

  // plan of the slot being decided
  logic                  next_read;
  logic                  next_write;
  logic [LABEL_W-1:0]    next_address;
  logic                  next_close;
  logic                  next_merge;
  logic                  next_acc_valid;
  logic                  next_mem_valid;
  logic                  next_addend_valid;
  logic                  next_final;
  logic [LABEL_W-1:0]    next_write_address;
  logic                  next_lost;
  logic [LINE_W-1:0]     next_line;
  logic                  next_pop;
  logic                  next_dropped;
  logic [1:0]            ops_taken;
  logic                  next_group_open;
  logic [GROUP_W-1:0]    next_group_id;
  logic                  take_close;

  // plans of the slots before, for the port reservation and the entry output
  logic                  d1_final;
  logic                  d1_close;
  logic                  d1_pop;
  logic                  d1_active;
  logic [LABEL_W-1:0]    d1_address;
  logic                  d1_dropped;
  logic                  d2_close;
  logic                  d2_pop;
  logic                  d2_active;
  logic [LABEL_W-1:0]    d2_address;
  logic                  d2_dropped;
  logic                  d3_close;
  logic                  d3_active;
  logic [LABEL_W-1:0]    d3_address;
  logic                  d3_dropped;

  logic  same_group;
  logic  fuse;
  logic  read_bypass;
  logic  port_reserved;
  logic  entry_busy;
  logic [LABEL_W-1:0] read_label;

  always_comb begin
    head = op_queue[op_read_ptr];
    second = op_queue[op_read_ptr + OP_PTR_W'(1)];
    head_valid = op_count != 0;
    second_valid = op_count > (OP_PTR_W+1)'(1);
    addend_ready = (addend_stored != 0) & ~addend_discard[addend_read_ptr];
    addend_skip = (addend_stored != 0) & addend_discard[addend_read_ptr];

    // The port edge of this slot carries the write of the slot two before
    port_reserved = d1_final;
    // The next closing read can start in the cycle in which the entry is
    // taken, because its data reaches the entry register four edges later.
    entry_busy = (ent_valid & ~ent_ready) | plan_close | d1_close | d2_close | d3_close;
    same_group = group_open & (group_id == head.group);
    fuse = second_valid & second.run & second.is_new & (second.group == head.group) & addend_ready;
    read_label = head.run ? head.label : head.absorbed;
    // A read in the slot right after a final merge meets that entry in flight
    read_bypass = plan_final & (plan_write_address == read_label);

    next_read = 1'b0;
    next_write = 1'b0;
    next_address = read_label;
    next_close = 1'b0;
    next_merge = 1'b0;
    next_acc_valid = 1'b0;
    next_mem_valid = 1'b0;
    next_addend_valid = 1'b0;
    next_final = 1'b0;
    next_write_address = head.label;
    next_lost = head.lost;
    next_line = line_table[head.line_tag];
    next_pop = 1'b0;
    next_dropped = 1'b0;
    ops_taken = 2'd0;
    next_group_open = group_open;
    next_group_id = group_id;
    take_close = 1'b0;

    if (close_pending && !port_reserved && !entry_busy) begin
      // closing reads first
      take_close = 1'b1;
      next_read = 1'b1;
      next_close = 1'b1;
      next_address = close_pending_label;
      next_dropped = dropped[close_pending_label];
    end else if (head_valid) begin
      if (!head.run) begin
        // absorb: read the absorbed entry, fused with a following new run
        if (!port_reserved) begin
          next_read = 1'b1;
          next_merge = 1'b1;
          next_acc_valid = same_group | read_bypass;
          next_mem_valid = ~read_bypass;
          if (fuse) begin
            next_addend_valid = 1'b1;
            next_final = 1'b1;
            next_lost = head.lost | second.lost;
            next_pop = 1'b1;
            ops_taken = 2'd2;
            next_group_open = 1'b0;
          end else begin
            ops_taken = 2'd1;
            next_group_open = 1'b1;
            next_group_id = head.group;
          end
        end
      end else if (!head.is_new) begin
        // run on a live entry: read, merge, write two edges later
        if (!port_reserved && addend_ready) begin
          next_read = 1'b1;
          next_merge = 1'b1;
          next_acc_valid = same_group | read_bypass;
          next_mem_valid = ~read_bypass;
          next_addend_valid = 1'b1;
          next_final = 1'b1;
          next_pop = 1'b1;
          ops_taken = 2'd1;
          next_group_open = 1'b0;
        end
      end else if (same_group) begin
        // new label after absorbs: merge the group with the addend, no read
        if (addend_ready) begin
          next_merge = 1'b1;
          next_acc_valid = 1'b1;
          next_addend_valid = 1'b1;
          next_final = 1'b1;
          next_pop = 1'b1;
          ops_taken = 2'd1;
          next_group_open = 1'b0;
        end
      end else begin
        // new label alone: the addend is written in this slot
        if (!port_reserved && addend_ready) begin
          next_write = 1'b1;
          next_address = head.label;
          next_pop = 1'b1;
          ops_taken = 2'd1;
          next_group_open = 1'b0;
        end
      end
    end
  end

  // PLAN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_read <= 1'b0;
      plan_write <= 1'b0;
      plan_address <= '0;
      plan_close <= 1'b0;
      plan_merge <= 1'b0;
      plan_acc_valid <= 1'b0;
      plan_mem_valid <= 1'b0;
      plan_addend_valid <= 1'b0;
      plan_final <= 1'b0;
      plan_write_address <= '0;
      plan_lost <= 1'b0;
      plan_line <= '0;
      plan_slot <= '0;
      plan_pop <= 1'b0;
      plan_dropped <= 1'b0;
      d1_final <= 1'b0;
      d1_close <= 1'b0;
      d1_pop <= 1'b0;
      d1_active <= 1'b0;
      d1_address <= '0;
      d1_dropped <= 1'b0;
      d2_close <= 1'b0;
      d2_pop <= 1'b0;
      d2_active <= 1'b0;
      d2_address <= '0;
      d2_dropped <= 1'b0;
      d3_close <= 1'b0;
      d3_active <= 1'b0;
      d3_address <= '0;
      d3_dropped <= 1'b0;
      group_open <= 1'b0;
      group_id <= '0;
    end else begin
      plan_read <= next_read;
      plan_write <= next_write;
      plan_address <= next_address;
      plan_close <= next_close;
      plan_merge <= next_merge;
      plan_acc_valid <= next_acc_valid;
      plan_mem_valid <= next_mem_valid;
      plan_addend_valid <= next_addend_valid;
      plan_final <= next_final;
      plan_write_address <= next_write_address;
      plan_lost <= next_lost;
      plan_line <= next_line;
      plan_slot <= addend_read_ptr;
      plan_pop <= next_pop;
      plan_dropped <= next_dropped;
      d1_final <= plan_final;
      d1_close <= plan_close;
      d1_pop <= plan_pop;
      d1_active <= plan_read | plan_write | plan_merge;
      d1_address <= plan_address;
      d1_dropped <= plan_dropped;
      d2_close <= d1_close;
      d2_pop <= d1_pop;
      d2_active <= d1_active;
      d2_address <= d1_address;
      d2_dropped <= d1_dropped;
      d3_close <= d2_close;
      d3_active <= d2_active;
      d3_address <= d2_address;
      d3_dropped <= d2_dropped;
      group_open <= next_group_open;
      group_id <= next_group_id;
    end
  end

  // QUEUE UPDATE
  logic op_push;
  logic verdict_push;
  logic verdict_pop;

  always_comb begin
    op_push = absorb_accept | (in_run & run_accept);
    line_switch = op_push & (in_op_line != line_table[line_tag]);
    push_tag = line_tag ^ line_switch;
    verdict_push = op_leaves_verdict | addend_leaves_verdict;
    verdict_pop = op_takes_verdict | addend_takes_verdict;
    addend_live_next = addend_live + (ADDEND_PTR_W+1)'(addend_store)
                     - (ADDEND_PTR_W+1)'(d2_pop) - (ADDEND_PTR_W+1)'(addend_skip);
  end

  // Every arriving operation is written into the free slot at the write
  // pointer, which only moves on when the operation is queued. The slot clock
  // gates then need only registered enables.
  logic op_slot_free;
  logic arrival_tag;
  op_t  arrival;

  assign op_slot_free = ~op_count[OP_PTR_W];
  assign arrival_tag = line_tag ^ (in_op_line != line_table[line_tag]);
  assign arrival = {in_op_run, in_op_label, in_op_absorbed, in_op_new, in_op_lost, arrival_tag, in_group};

  for (genvar i = 0; i < OP_QUEUE_DEPTH; i++) begin : g_op_slot
    logic slot_enable;
    logic slot_clock;
    op_t  slot_data;

    assign slot_enable = in_op_valid & op_slot_free & (op_write_ptr == OP_PTR_W'(i));

    evp_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_enable),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_data <= '0;
      end else begin
        slot_data <= arrival;
      end
    end

    assign op_queue[i] = slot_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_read_ptr <= '0;
      op_write_ptr <= '0;
      op_count <= '0;
      in_group <= '0;
      line_table[0] <= '0;
      line_table[1] <= '0;
      line_tag <= 1'b0;
      line_users[0] <= '0;
      line_users[1] <= '0;
    end else begin
      if (line_switch) begin
        line_table[push_tag] <= in_op_line;
        line_tag <= push_tag;
      end
      for (int t = 0; t < 2; t++) begin
        line_users[t] <= line_users[t] + (OP_PTR_W+1)'(op_push && push_tag == 1'(t))
                       - (OP_PTR_W+1)'(ops_taken > 2'd0 && head.line_tag == 1'(t))
                       - (OP_PTR_W+1)'(ops_taken > 2'd1 && second.line_tag == 1'(t));
      end
      if (op_push) begin
        op_write_ptr <= op_write_ptr + OP_PTR_W'(1);
      end
      op_read_ptr <= op_read_ptr + OP_PTR_W'(ops_taken);
      op_count <= op_count + (OP_PTR_W+1)'(op_push) - (OP_PTR_W+1)'(ops_taken);
      if (in_run) begin
        in_group <= in_group + GROUP_W'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_read_ptr <= '0;
      addend_write_ptr <= '0;
      addend_stored <= '0;
      addend_used <= '0;
      addend_live <= '0;
      addend_room <= 1'b1;
      addend_discard <= '0;
      verdict_count <= '0;
      verdict_head <= '0;
      verdict_tail <= '0;
      verdict_ops <= 1'b0;
      for (int i = 0; i < VERDICT_DEPTH; i++) begin
        verdict_keep[i] <= 1'b0;
        verdict_slot[i] <= '0;
      end
    end else begin
      if (addend_store) begin
        addend_write_ptr <= addend_write_ptr + ADDEND_PTR_W'(1);
      end
      if (next_pop || addend_skip) begin
        addend_read_ptr <= addend_read_ptr + ADDEND_PTR_W'(1);
      end
      addend_stored <= addend_stored + (ADDEND_PTR_W+1)'(addend_store)
                     - (ADDEND_PTR_W+1)'(next_pop) - (ADDEND_PTR_W+1)'(addend_skip);
      // a slot is freed once the slices have loaded it, two cycles after the plan
      addend_used <= addend_used
                   + (ADDEND_PTR_W+1)'(addend_claim)
                   - (ADDEND_PTR_W+1)'(d2_pop) - (ADDEND_PTR_W+1)'(addend_skip);
      addend_live <= addend_live_next;
      addend_room <= addend_live_next < (ADDEND_PTR_W+1)'(ADDEND_QUEUE_DEPTH);
      if (addend_skip) begin
        addend_discard[addend_read_ptr] <= 1'b0;
      end
      if (discard_mark) begin
        addend_discard[head_slot] <= 1'b1;
      end

      if (verdict_push) begin
        verdict_keep[verdict_tail] <= op_leaves_verdict ? run_accept : addend_store;
        verdict_slot[verdict_tail] <= addend_write_ptr;
        verdict_tail <= verdict_tail + 1'b1;
        verdict_ops <= op_leaves_verdict;
      end
      if (verdict_pop) begin
        verdict_head <= verdict_head + 1'b1;
      end
      verdict_count <= verdict_count + verdict_push - verdict_pop;
    end
  end

  // DROPPED FLAGS
  // The flag of a new label is cleared by its run operation and keeps what the
  // absorbs of the same group brought in. The flags sit in sixteen rows of
  // sixteen, and a run operation clocks only the row of its label.
  localparam int DROP_ROWS = LABELS / 16;

  logic dropped_write;
  logic dropped_set;

  assign dropped_write = in_run & ~in_op_run_lost;
  assign dropped_set = group_dropped | run_drop;

  for (genvar r = 0; r < DROP_ROWS; r++) begin : g_drop_row
    logic        row_enable;
    logic        row_clock;
    logic [15:0] row;

    assign row_enable = dropped_write & (in_op_label[7:4] == 4'(r));

    evp_clock_gate u_gate (
      .clk     (clk),
      .en      (row_enable),
      .test_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        for (int j = 0; j < 16; j++) begin
          if (in_op_label[3:0] == 4'(j)) begin
            row[j] <= (row[j] & ~in_op_new) | dropped_set;
          end
        end
      end
    end

    assign dropped[16*r +: 16] = row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_dropped <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      err_drop <= absorb_drop | run_drop;
      if (in_op_valid && !in_op_run) begin
        group_dropped <= group_dropped | dropped[in_op_absorbed] | absorb_drop;
      end
      if (in_run) begin
        group_dropped <= 1'b0;
      end
    end
  end

  // CLOSING READS AND ENTRY OUTPUT
  logic [63:0] entry_words [FEATURE_WORDS];

  assign close_ready = ~close_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_pending_label <= '0;
      ent_valid <= 1'b0;
      ent_label <= '0;
      ent_dropped <= 1'b0;
    end else begin
      if (close_valid && close_ready) begin
        close_pending <= 1'b1;
        close_pending_label <= close_label;
      end else if (take_close) begin
        close_pending <= 1'b0;
      end
      if (d3_close) begin
        ent_valid <= 1'b1;
        ent_label <= d3_address;
        ent_dropped <= d3_dropped;
      end else if (ent_ready) begin
        ent_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < FEATURE_WORDS; w++) begin
      ent_data[64*w +: 64] = entry_words[w];
    end
  end

  assign busy = in_op_valid | ad_valid | (op_count != 0) | (addend_used != 0) | (verdict_count != 0)
              | close_pending | ent_valid | plan_read | plan_write | plan_merge | d1_active | d2_active | d3_active;

  // SLICES
  logic overflow_word0;
  logic overflow_word3;
  logic overflow_unused [FEATURE_WORDS];
  logic addend_write;

  // Every arriving addend is written into the free slot at the write pointer,
  // which only moves on when the addend is kept. This keeps the pairing logic
  // out of the write enables of the addend queue.
  assign addend_write = ad_valid & addend_room;

  evp_feature_slice #(.WORD(0)) u_slice0 (
    .*,
    .addend_word       (addend_words[0]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_word0),
    .entry_word        (entry_words[0]),
    .bist_inject       (bist_inject[0]),
    .bist_fail         (bist_fail[0])
  );

  evp_feature_slice #(.WORD(1)) u_slice1 (
    .*,
    .addend_word       (addend_words[1]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (overflow_word0 | overflow_word3),
    .overflow_out      (overflow_unused[1]),
    .entry_word        (entry_words[1]),
    .bist_inject       (bist_inject[1]),
    .bist_fail         (bist_fail[1])
  );

  evp_feature_slice #(.WORD(2)) u_slice2 (
    .*,
    .addend_word       (addend_words[2]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_unused[2]),
    .entry_word        (entry_words[2]),
    .bist_inject       (bist_inject[2]),
    .bist_fail         (bist_fail[2])
  );

  evp_feature_slice #(.WORD(3)) u_slice3 (
    .*,
    .addend_word       (addend_words[3]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_word3),
    .entry_word        (entry_words[3]),
    .bist_inject       (bist_inject[3]),
    .bist_fail         (bist_fail[3])
  );

  evp_feature_slice #(.WORD(4)) u_slice4 (
    .*,
    .addend_word       (addend_words[4]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_unused[4]),
    .entry_word        (entry_words[4]),
    .bist_inject       (bist_inject[4]),
    .bist_fail         (bist_fail[4])
  );

  evp_feature_slice #(.WORD(5)) u_slice5 (
    .*,
    .addend_word       (addend_words[5]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_unused[5]),
    .entry_word        (entry_words[5]),
    .bist_inject       (bist_inject[5]),
    .bist_fail         (bist_fail[5])
  );

  evp_feature_slice #(.WORD(6)) u_slice6 (
    .*,
    .addend_word       (addend_words[6]),
    .addend_write_slot (addend_write_ptr),
    .overflow_in       (1'b0),
    .overflow_out      (overflow_unused[6]),
    .entry_word        (entry_words[6]),
    .bist_inject       (bist_inject[6]),
    .bist_fail         (bist_fail[6])
  );

  // CHECKS
  // A closing label has no operation of its own queued or in flight.
  logic close_conflict;
  op_t  queued;

  always_comb begin
    close_conflict = 1'b0;
    queued = '0;
    for (int i = 0; i < OP_QUEUE_DEPTH; i++) begin
      queued = op_queue[i];
      if ((OP_PTR_W+1)'(OP_PTR_W'(i - int'(op_read_ptr))) < op_count) begin
        if (queued.label == close_label || (!queued.run && queued.absorbed == close_label)) begin
          close_conflict = 1'b1;
        end
      end
    end
    if (in_op_valid && !in_op_run_lost && (in_op_label == close_label || (!in_op_run && in_op_absorbed == close_label))) begin
      close_conflict = 1'b1;
    end
    if (plan_final && plan_write_address == close_label) begin
      close_conflict = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(close_valid && close_ready && close_conflict));
      // verdicts wait for a partner at most a few runs
      assert (!(verdict_push && !verdict_pop && verdict_count == ($clog2(VERDICT_DEPTH)+1)'(VERDICT_DEPTH)));
      // the queue holds operations of at most two segmented lines
      assert (!(line_switch && line_users[push_tag] != 0));
      // a queued operation always finds its slot free
      assert (!(op_push && !op_slot_free));
      // a kept addend always finds its slot free
      assert (!(addend_store && !addend_room));
      // the slices rebuild the run area from the x bounds
      assert (!(ad_valid && ad_area != RUN_AREA_W'(ad_x_max) - RUN_AREA_W'(ad_x_min) + RUN_AREA_W'(1)));
      // a run and its own addend name the same line
      assert (!(pair_direct && ad_line != in_op_line));
      // a read after a final merge starts a new group
      assert (!(next_merge && same_group && read_bypass && next_read));
    end
  end

endmodule
