// Single-pass 8-connected labeling of the kept runs, with merges, closure and the label pool.
module evp_labeler
  import evp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RUN COLUMNS
  input  logic                rd_valid,
  input  logic [COL_W-1:0]    rd_col,
  input  logic                rd_first,
  input  logic                rd_last,
  input  logic [LINE_W-1:0]   rd_line,
  input  logic                rd_mask,
  input  logic                rd_start,
  input  logic                rd_end,

  // TABLE INITIALIZATION
  input  logic                init_req,
  output logic                tables_ready,

  // FEATURE OPERATIONS
  output logic                op_valid,
  output logic                op_kind,
  output logic [LABEL_W-1:0]  op_label,
  output logic [LABEL_W-1:0]  op_absorbed,
  output logic                op_new,
  output logic                op_lost,
  output logic                op_run_lost,
  output logic [LINE_W-1:0]   op_line,

  // CLOSINGS
  output logic                close_valid,
  output logic [LABEL_W-1:0]  close_label,
  input  logic                close_ready,
  input  logic                free_valid,
  input  logic [LABEL_W-1:0]  free_label,

  // STATUS
  output logic                err_lost,
  output logic                busy,

  // BIST
  input  logic                bist_active,
  input  logic                bist_en,
  input  logic                bist_port,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [7:0]          bist_addr,
  input  logic                bist_bg,
  input  logic                bist_cmp,
  input  logic                bist_clear,
  input  logic [1:0]          bist_inject,
  output logic [1:0]          bist_fail
);

  // TYPES AND CONSTANTS
  localparam int GROUPS       = 16;
  localparam int GROUP_SIZE   = 16;
  localparam int DELAY        = 8;    // rd column to decision
  localparam int SLOT_W       = $clog2(MERGE_DEPTH);
  localparam int TABLE_GROUPS = MERGE_DEPTH / 8;

  typedef struct packed {
    logic               lost;
    logic               valid;
    logic [LABEL_W-1:0] label;
  } column_label_t;

  typedef enum logic [2:0] {
    STATE_FREE     = 3'b000,
    STATE_LIVE     = 3'b001,
    STATE_ABSORBED = 3'b011,   // absorbed in the current or the previous line
    STATE_REWRITE  = 3'b010,   // waiting for its equivalence word to be set back to itself
    STATE_PENDING  = 3'b100,   // closed, in the batch being handed out
    STATE_WAITING  = 3'b101,   // closed behind the pending batch
    STATE_SET_ASIDE = 3'b110,  // pending batch set aside for a lone closing, resumes first
    STATE_CLOSING  = 3'b111    // handed out, record not yet sent
  } label_state_t;

  function automatic column_label_t forward(input column_label_t value,
                                            input logic merge,
                                            input logic [LABEL_W-1:0] absorbed,
                                            input logic [LABEL_W-1:0] survivor);
    forward = value;
    if (merge && value.valid && value.label == absorbed) begin
      forward.label = survivor;
    end
  endfunction

  function automatic logic [1:0] lowest_of_four(input logic [3:0] bits);
    if (bits[0]) begin
      lowest_of_four = 2'd0;
    end else if (bits[1]) begin
      lowest_of_four = 2'd1;
    end else if (bits[2]) begin
      lowest_of_four = 2'd2;
    end else begin
      lowest_of_four = 2'd3;
    end
  endfunction

  function automatic logic [3:0] lowest_bit(input logic [GROUP_SIZE-1:0] bits);
    logic [3:0] quarter_any;
    logic [1:0] quarter;
    for (int q = 0; q < 4; q++) begin
      quarter_any[q] = |bits[4*q +: 4];
    end
    quarter    = lowest_of_four(quarter_any);
    lowest_bit = {quarter, lowest_of_four(bits[4*quarter +: 4])};
  endfunction

  // Exactly one bit set, from a tree of (any, several) pairs
  function automatic logic exactly_one(input logic [LABELS-1:0] bits);
    logic [LABELS-1:0] any;
    logic [LABELS-1:0] several;
    int width;
    any = bits;
    several = '0;
    for (width = LABELS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    exactly_one = any[0] & ~several[0];
  endfunction

  // one-hot of a label, built from two decoded halves
  function automatic logic [LABELS-1:0] decode_label(input logic valid, input logic [LABEL_W-1:0] label);
    logic [15:0] high;
    logic [15:0] low;
    high = '0;
    low  = '0;
    high[label[7:4]] = valid;
    low[label[3:0]]  = 1'b1;
    for (int l = 0; l < LABELS; l++) begin
      decode_label[l] = high[l / 16] & low[l % 16];
    end
  endfunction

  // second picker stage, lowest group first
  function automatic logic [LABEL_W:0] pick_lowest(input logic [GROUPS-1:0] group_any,
                                                   input logic [GROUPS-1:0][3:0] group_first);
    logic [3:0] group;
    group       = lowest_bit(group_any);
    pick_lowest = {|group_any, group, group_first[group]};
  endfunction

  // TABLE INITIALIZATION
  logic               init_active;
  logic               init_done;
  logic [COL_W-1:0]   init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done   <= 1'b0;
      init_count  <= '0;
    end else if (init_req) begin
      init_active <= 1'b1;
      init_done   <= 1'b0;
      init_count  <= '0;
    end else begin
      if (init_active && !bist_active) begin
        init_count <= init_count + 1'b1;
        if (init_count == COL_W'(COLUMNS - 1)) begin
          init_active <= 1'b0;
          init_done   <= 1'b1;
        end
      end
      if (bist_active) begin
        init_done <= 1'b0;
      end
    end
  end

  assign tables_ready = init_done;

  // The request is registered before it clears the label state and the merge table. A reset
  // holds the clear, so the gated ring pointers see clock edges during the reset. Their reset
  // value then also holds in a simulation whose reset has no falling edge.
  logic table_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_clear <= 1'b1;
    end else begin
      table_clear <= init_req;
    end
  end

  // COLUMN DELAY
  logic [DELAY-1:0]   delay_valid;
  logic [DELAY-1:0]   delay_last;
  logic [DELAY-1:0]   delay_mask;
  logic [DELAY-1:0]   delay_start;
  logic [DELAY-1:0]   delay_stop;
  logic               column_valid;
  logic               column_last;
  logic               column_mask;
  logic               column_start;
  logic               column_stop;
  logic [LINE_W-1:0]  line_number;
  logic               line_clock;
  logic               line_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_last  <= '0;
      delay_mask  <= '0;
      delay_start <= '0;
      delay_stop  <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], rd_valid};
      delay_last  <= {delay_last[DELAY-2:0], rd_valid & rd_last};
      delay_mask  <= {delay_mask[DELAY-2:0], rd_valid & rd_mask};
      delay_start <= {delay_start[DELAY-2:0], rd_valid & rd_start};
      delay_stop  <= {delay_stop[DELAY-2:0], rd_valid & rd_end};
    end
  end

  evp_clock_gate u_line_gate (
    .clk     (clk),
    .en      (rd_valid & rd_first),
    .test_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else begin
      line_number <= rd_line;
    end
  end

  assign column_valid = delay_valid[DELAY-1];
  assign column_last  = delay_last[DELAY-1];
  assign column_mask  = delay_mask[DELAY-1];
  assign column_start = delay_start[DELAY-1];
  assign column_stop  = delay_stop[DELAY-1];

  // LOOK-AHEAD
  // Word c of the previous line is read when column c arrives, its label is read in u_equiv_mem two
  // cycles later, and two cycles after that the result passes the merge table in two steps.
  // Q(c) enters the window seven cycles after column c, in time for the decision on column c - 1.
  logic [15:0]          label_dout;
  logic [15:0]          equiv_dout;
  logic                 label_read_done;
  logic [9:0]           label_word;
  logic                 label_word_taken;
  column_label_t        fetch_word;
  logic                 equiv_read_en;
  logic                 equiv_write_en;
  logic [LABEL_W-1:0]   equiv_write_address;
  logic [LABEL_W-1:0]   equiv_write_root;
  logic                 fetch_collided;
  column_label_t        equiv_word;
  logic                 equiv_collided;
  column_label_t        resolve_word;
  logic                 resolve_collided;
  logic [LABEL_W-1:0]   resolve_root;
  column_label_t        select_word;
  logic [LABEL_W-1:0]   select_key;
  column_label_t        resolved;
  column_label_t        ahead;

  assign fetch_word     = label_word_taken ? column_label_t'(label_word) : '0;
  assign equiv_read_en  = fetch_word.valid;
  assign fetch_collided = equiv_read_en && equiv_write_en && equiv_write_address == fetch_word.label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_read_done  <= 1'b0;
      label_word       <= '0;
      label_word_taken <= 1'b0;
      equiv_word       <= '0;
      equiv_collided   <= 1'b0;
      resolve_word     <= '0;
      resolve_collided <= 1'b0;
      resolve_root     <= '0;
      ahead            <= '0;
    end else begin
      label_read_done  <= rd_valid;
      label_word       <= label_dout[9:0];
      label_word_taken <= label_read_done;
      equiv_word       <= fetch_word;
      equiv_collided   <= fetch_collided;
      resolve_word     <= equiv_word;
      resolve_collided <= equiv_collided;
      resolve_root     <= equiv_dout[LABEL_W-1:0];
      ahead            <= resolved;
    end
  end

  // MERGE TABLE LOOK-UP
  // A read that met a write-back of its own address is looked up by the label itself, whose
  // entry is held until this look-up has passed. The keys are compared in one cycle and the
  // root is selected in the next. The result then misses the merges of the last two cycles,
  // which are forwarded into it in the following stage.
  logic [LABEL_W-1:0]     merge_absorbed;
  logic [LABEL_W-1:0]     merge_survivor;
  logic                   merge_valid;
  logic [MERGE_DEPTH-1:0] entry_valid;
  logic [LABEL_W-1:0]     entry_key  [MERGE_DEPTH];
  logic [LABEL_W-1:0]     entry_root [MERGE_DEPTH];
  logic [LABEL_W-1:0]     lookup_key;
  logic [MERGE_DEPTH-1:0] lookup_hit;
  logic [MERGE_DEPTH-1:0] select_hit;
  logic                   select_found;
  logic [LABEL_W-1:0]     lookup_root;

  assign lookup_key = resolve_collided ? resolve_word.label : resolve_root;

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      lookup_hit[i] = entry_valid[i] && entry_key[i] == lookup_key;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_word  <= '0;
      select_key   <= '0;
      select_hit   <= '0;
      select_found <= 1'b0;
    end else begin
      select_word  <= resolve_word;
      select_key   <= (merge_valid && lookup_key == merge_absorbed) ? merge_survivor : lookup_key;
      select_hit   <= lookup_hit;
      select_found <= |lookup_hit;
    end
  end

  always_comb begin
    lookup_root = '0;
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      lookup_root = lookup_root | ({LABEL_W{select_hit[i]}} & entry_root[i]);
    end
  end

  always_comb begin
    resolved       = select_word;
    resolved.label = select_found ? lookup_root : select_key;
    if (!select_word.valid) begin
      resolved.label = '0;
    end
  end

  // DECISION
  // Only the window and the run registers form the one-cycle loop. The absorbed label of a merge
  // is always the right neighbour, so the forwarding compares run from flops.
  column_label_t       window_left;
  column_label_t       window_centre;
  column_label_t       window_right;
  column_label_t       ahead_merged;
  logic [LABEL_W-1:0]  run_label;
  logic                run_labeled;
  logic                run_new;
  logic                run_touched_lost;
  logic                run_words_lost;
  logic                run_op_pending;
  logic [COL_W-1:0]    column_index;
  logic                pool_valid;
  logic [LABEL_W-1:0]  pool_label;
  logic [15:0]         absorb_high;       // absorbed label of the merge register, decoded
  logic [15:0]         absorb_low;
  logic                recent_valid;      // merge of the last or the previous cycle
  logic [LABEL_W-1:0]  recent_absorbed;
  logic [LABEL_W-1:0]  recent_survivor;

  logic                in_run;
  logic                run_start;
  logic                run_continue;
  logic                start_found;
  logic [LABEL_W-1:0]  start_label;
  logic                start_merge;
  logic                continue_merge;
  logic                merge_now;
  logic                allocate_now;
  logic                lost_now;
  logic                adopt_now;
  logic [LABEL_W-1:0]  survivor;
  logic [LABEL_W-1:0]  next_run_label;
  logic                next_run_labeled;
  logic                next_run_new;
  logic                next_run_touched_lost;
  logic                next_run_words_lost;
  column_label_t       column_word;

  // Each merge absorbs the first label of a run of the previous line, and those runs are at least
  // two columns wide, so merges are at least two cycles apart and one register holds the merge
  // of the last two cycles.
  assign ahead_merged = forward(ahead, recent_valid, recent_absorbed, recent_survivor);

  always_comb begin
    in_run       = column_valid & column_mask;
    run_start    = in_run & column_start;
    run_continue = in_run & ~column_start;

    start_found = window_left.valid | window_centre.valid | window_right.valid;
    if (window_left.valid) begin
      start_label = window_left.label;
    end else if (window_centre.valid) begin
      start_label = window_centre.label;
    end else begin
      start_label = window_right.label;
    end
    start_merge = window_right.valid
                & ((window_left.valid & (window_right.label != window_left.label))
                 | (~window_left.valid & window_centre.valid & (window_right.label != window_centre.label)));
    continue_merge = window_right.valid & run_labeled & (window_right.label != run_label);

    merge_now    = (run_start & start_merge) | (run_continue & continue_merge);
    allocate_now = run_start & ~start_found & pool_valid;
    lost_now     = run_start & ~start_found & ~pool_valid;
    adopt_now    = run_continue & ~run_labeled & window_right.valid;
    survivor     = run_start ? start_label : run_label;

    next_run_label        = run_label;
    next_run_labeled      = run_labeled;
    next_run_new          = run_new;
    next_run_touched_lost = run_touched_lost;
    next_run_words_lost   = run_words_lost;
    if (run_start) begin
      next_run_label        = start_found ? start_label : pool_label;
      next_run_labeled      = start_found | pool_valid;
      next_run_new          = allocate_now;
      next_run_touched_lost = window_left.lost | window_centre.lost | window_right.lost | lost_now;
      next_run_words_lost   = lost_now;
    end else if (run_continue) begin
      if (adopt_now) begin
        next_run_label   = window_right.label;
        next_run_labeled = 1'b1;
      end
      next_run_touched_lost = run_touched_lost | window_right.lost;
    end

    // A run that started without a label keeps the lost marker in all its words, also after it
    // has taken a touching label, so that every valid stretch of the line stays two columns wide.
    column_word = '0;
    if (in_run) begin
      column_word.lost  = next_run_words_lost;
      column_word.valid = ~next_run_words_lost;
      column_word.label = next_run_words_lost ? '0 : next_run_label;
    end
  end

  // window registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_left   <= '0;
      window_centre <= '0;
      window_right  <= '0;
    end else begin
      window_left   <= forward(window_centre, merge_now, window_right.label, survivor);
      window_centre <= forward(window_right, merge_now, window_right.label, survivor);
      window_right  <= forward(ahead_merged, merge_now, window_right.label, survivor);
    end
  end

  // run registers
  logic run_clock;

  evp_clock_gate u_run_gate (
    .clk     (clk),
    .en      (in_run),
    .test_en (scan_en),
    .gclk    (run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_label        <= '0;
      run_labeled      <= 1'b0;
      run_new          <= 1'b0;
      run_touched_lost <= 1'b0;
      run_words_lost   <= 1'b0;
    end else begin
      run_label        <= next_run_label;
      run_labeled      <= next_run_labeled;
      run_new          <= next_run_new;
      run_touched_lost <= next_run_touched_lost;
      run_words_lost   <= next_run_words_lost;
    end
  end

  // column counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_index <= '0;
    end else if (column_valid) begin
      column_index <= column_last ? '0 : column_index + 1'b1;
    end
  end

  // decision results
  logic                alloc_valid;
  logic [LABEL_W-1:0]  alloc_label;
  logic                seen_valid;
  logic [LABEL_W-1:0]  seen_label;
  logic                line_end;
  logic                label_write_valid;
  logic [COL_W-1:0]    label_write_column;
  column_label_t       label_write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid        <= 1'b0;
      merge_absorbed     <= '0;
      merge_survivor     <= '0;
      recent_valid       <= 1'b0;
      recent_absorbed    <= '0;
      recent_survivor    <= '0;
      absorb_high        <= '0;
      absorb_low         <= '0;
      alloc_valid        <= 1'b0;
      alloc_label        <= '0;
      seen_valid         <= 1'b0;
      seen_label         <= '0;
      line_end           <= 1'b0;
      label_write_valid  <= 1'b0;
      label_write_column <= '0;
      label_write_word   <= '0;
      run_op_pending     <= 1'b0;
      err_lost           <= 1'b0;
    end else begin
      merge_valid        <= merge_now;
      merge_absorbed     <= window_right.label;
      merge_survivor     <= survivor;
      recent_valid       <= merge_now | merge_valid;
      recent_absorbed    <= merge_now ? window_right.label : merge_absorbed;
      recent_survivor    <= merge_now ? survivor : merge_survivor;
      absorb_high        <= merge_now ? 16'(1) << window_right.label[7:4] : '0;
      absorb_low         <= 16'(1) << window_right.label[3:0];
      alloc_valid        <= allocate_now;
      alloc_label        <= pool_label;
      seen_valid         <= (run_start & next_run_labeled) | adopt_now;
      seen_label         <= next_run_label;
      line_end           <= column_valid & column_last;
      label_write_valid  <= column_valid;
      label_write_column <= column_index;
      label_write_word   <= column_word;
      run_op_pending     <= in_run & column_stop;
      err_lost           <= lost_now;
    end
  end

  // OPERATIONS
  // A run operation goes out one column after the run's last column, so that it never meets an
  // absorb of the same column and still comes before the next run's first absorb.
  // The line number changes only at the next line's first column, after the last operation of
  // the line, so it serves as the operation's line without a register of its own.
  assign op_line = line_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid    <= 1'b0;
      op_kind     <= 1'b0;
      op_label    <= '0;
      op_absorbed <= '0;
      op_new      <= 1'b0;
      op_lost     <= 1'b0;
      op_run_lost <= 1'b0;
    end else begin
      if (merge_now) begin
        op_valid    <= 1'b1;
        op_kind     <= 1'b0;
        op_label    <= survivor;
        op_absorbed <= window_right.label;
        op_new      <= next_run_new;
        op_lost     <= 1'b0;
        op_run_lost <= 1'b0;
      end else if (run_op_pending) begin
        op_valid    <= 1'b1;
        op_kind     <= 1'b1;
        op_label    <= run_labeled ? run_label : '0;
        op_absorbed <= '0;
        op_new      <= run_new;
        op_lost     <= run_touched_lost;
        op_run_lost <= ~run_labeled;
      end else begin
        op_valid <= 1'b0;
      end
    end
  end

  // MERGE TABLE
  // Entries are kept in merge order in a ring, so the entries of an ended line are the oldest
  // and are written back from the head. The pointers carry a wrap bit.
  logic [SLOT_W:0]          table_tail;
  logic [SLOT_W:0]          table_head;
  logic [SLOT_W:0]          table_line_mark;   // tail at the end of the last line
  logic [TABLE_GROUPS-1:0]  tail_group;        // tail as two one-hot halves
  logic [7:0]               tail_slot;
  logic [MERGE_DEPTH-1:0]   entry_match;
  logic [MERGE_DEPTH-1:0]   entry_new;
  logic                     writeback_due;
  logic                     writeback_valid;
  logic [SLOT_W-1:0]        writeback_index;
  logic [LABEL_W-1:0]       writeback_address;
  logic [LABEL_W-1:0]       writeback_root;
  logic                     retire_first_valid;
  logic [SLOT_W-1:0]        retire_first_index;
  logic                     retire_second_valid;
  logic [SLOT_W-1:0]        retire_second_index;
  logic                     retire_valid;
  logic [SLOT_W-1:0]        retire_index;

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      entry_match[i] = merge_valid && entry_root[i] == merge_absorbed;
      entry_new[i]   = merge_valid && tail_group[i / 8] && tail_slot[i % 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        if (table_clear) begin
          entry_valid[i] <= 1'b0;
        end else if (entry_new[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (retire_valid && retire_index == SLOT_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Each row has its own gates, so the key and root flops need no enable mux. A flatten opens
  // every row whose root matches, with the compare result as the gate enable.
  for (genvar i = 0; i < MERGE_DEPTH; i++) begin : g_entry
    logic key_clock;
    logic root_clock;

    evp_clock_gate u_key_gate (
      .clk     (clk),
      .en      (entry_new[i]),
      .test_en (scan_en),
      .gclk    (key_clock)
    );

    evp_clock_gate u_root_gate (
      .clk     (clk),
      .en      (entry_new[i] | entry_match[i]),
      .test_en (scan_en),
      .gclk    (root_clock)
    );

    always_ff @(posedge key_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_key[i] <= '0;
      end else begin
        entry_key[i] <= merge_absorbed;
      end
    end

    always_ff @(posedge root_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_root[i] <= '0;
      end else begin
        entry_root[i] <= merge_survivor;
      end
    end
  end

  // WRITE-BACK
  // The entry at the head is written to u_equiv_mem and retired three cycles after the write,
  // when the look-up of a read issued in the write cycle has passed. A root read here may miss
  // the last two merges; such a root was absorbed in the current line and is still in the table.
  assign writeback_due = table_head != table_line_mark;

  // Head and tail are also kept as one-hot halves, so that the entry selects need no decoder.
  logic [TABLE_GROUPS-1:0]  head_group;
  logic [7:0]               head_slot;
  logic [LABEL_W-1:0]       head_key;
  logic [LABEL_W-1:0]       head_root;

  always_comb begin
    head_key  = '0;
    head_root = '0;
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      head_key  = head_key | ({LABEL_W{head_group[i / 8] & head_slot[i % 8]}} & entry_key[i]);
      head_root = head_root | ({LABEL_W{head_group[i / 8] & head_slot[i % 8]}} & entry_root[i]);
    end
  end

  // RING POINTERS
  logic tail_clock;
  logic tail_group_clock;
  logic mark_clock;
  logic head_clock;
  logic head_group_clock;

  evp_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (table_clear | merge_valid),
    .test_en (scan_en),
    .gclk    (tail_clock)
  );

  evp_clock_gate u_tail_group_gate (
    .clk     (clk),
    .en      (table_clear | (merge_valid & tail_slot[7])),
    .test_en (scan_en),
    .gclk    (tail_group_clock)
  );

  evp_clock_gate u_mark_gate (
    .clk     (clk),
    .en      (table_clear | line_end),
    .test_en (scan_en),
    .gclk    (mark_clock)
  );

  evp_clock_gate u_head_gate (
    .clk     (clk),
    .en      (table_clear | writeback_due),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  evp_clock_gate u_head_group_gate (
    .clk     (clk),
    .en      (table_clear | (writeback_due & head_slot[7])),
    .test_en (scan_en),
    .gclk    (head_group_clock)
  );

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_tail <= '0;
      tail_slot  <= 8'h01;
    end else if (table_clear) begin
      table_tail <= '0;
      tail_slot  <= 8'h01;
    end else begin
      table_tail <= table_tail + 1'b1;
      tail_slot  <= {tail_slot[6:0], tail_slot[7]};
    end
  end

  always_ff @(posedge tail_group_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_group <= TABLE_GROUPS'(1);
    end else if (table_clear) begin
      tail_group <= TABLE_GROUPS'(1);
    end else begin
      tail_group <= {tail_group[TABLE_GROUPS-2:0], tail_group[TABLE_GROUPS-1]};
    end
  end

  always_ff @(posedge mark_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_line_mark <= '0;
    end else if (table_clear) begin
      table_line_mark <= '0;
    end else begin
      table_line_mark <= table_tail;
    end
  end

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_head <= '0;
      head_slot  <= 8'h01;
    end else if (table_clear) begin
      table_head <= '0;
      head_slot  <= 8'h01;
    end else begin
      table_head <= table_head + 1'b1;
      head_slot  <= {head_slot[6:0], head_slot[7]};
    end
  end

  always_ff @(posedge head_group_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_group <= TABLE_GROUPS'(1);
    end else if (table_clear) begin
      head_group <= TABLE_GROUPS'(1);
    end else begin
      head_group <= {head_group[TABLE_GROUPS-2:0], head_group[TABLE_GROUPS-1]};
    end
  end

  // WRITE-BACK PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid     <= 1'b0;
      retire_first_valid  <= 1'b0;
      retire_second_valid <= 1'b0;
      retire_valid        <= 1'b0;
    end else if (table_clear) begin
      writeback_valid     <= 1'b0;
      retire_first_valid  <= 1'b0;
      retire_second_valid <= 1'b0;
      retire_valid        <= 1'b0;
    end else begin
      writeback_valid     <= writeback_due;
      retire_first_valid  <= writeback_valid;
      retire_second_valid <= retire_first_valid;
      retire_valid        <= retire_second_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_index     <= '0;
      writeback_address   <= '0;
      writeback_root      <= '0;
      retire_first_index  <= '0;
      retire_second_index <= '0;
      retire_index        <= '0;
    end else begin
      writeback_index     <= table_head[SLOT_W-1:0];
      writeback_address   <= head_key;
      writeback_root      <= head_root;
      retire_first_index  <= writeback_index;
      retire_second_index <= retire_first_index;
      retire_index        <= retire_second_index;
    end
  end

  // LABEL STATE
  // The line bit of a live label is set when the label is seen in the current line. A live label
  // that was not seen in the current line was always seen in the previous one, so it closes at
  // the end of the line when its bit is clear. An absorbed label sets the bit in the line that
  // absorbs it, so it goes to rewrite at the end of the following line.
  logic [2:0]          label_state [LABELS];
  logic [LABELS-1:0]   label_line;
  logic [2:0]          state_next [LABELS];
  logic [LABELS-1:0]   is_live_closing;  // live and not seen in the current line
  logic [LABELS-1:0]   is_free;
  logic [LABELS-1:0]   is_pending;
  logic [LABELS-1:0]   is_rewrite;
  logic [LABELS-1:0]   is_waiting;
  logic [LABELS-1:0]   is_set_aside;
  logic [GROUPS-1:0]   pending_groups;
  logic                any_pending;
  logic                pending_seen;      // a label was pending in the previous cycle
  logic                waiting_seen;      // a label was waiting in the previous cycle
  logic                set_aside_seen;    // a label was set aside in the previous cycle
  logic                promote;
  logic                promoted;
  logic                close_direct;
  logic                close_lone;        // exactly one label closes at this line end
  logic                line_end_seen;     // line_end in the previous cycle
  logic                close_taken;
  logic                rewrite_valid;
  logic [LABEL_W-1:0]  rewrite_label;
  logic                rewrite_take;
  logic                release_valid;     // a rewrite or a freed record
  logic [LABEL_W-1:0]  release_label;
  logic [LABELS-1:0]   seen_hit;
  logic [LABELS-1:0]   absorb_hit;
  logic [LABELS-1:0]   close_hit;
  logic [LABELS-1:0]   release_hit;

  // An allocation is also a sighting of the new label, so one decoder serves both.
  assign seen_hit = decode_label(seen_valid, seen_label);

  // The absorbed label reaches every entry of the merge table, so the state takes its own
  // decoded copy.
  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      absorb_hit[l] = absorb_high[l / 16] & absorb_low[l % 16];
    end
  end

  assign close_taken = close_valid & close_ready;
  assign close_hit   = decode_label(close_taken, close_label);

  // A rewrite waits for a cycle without a freed record, so the two share one decoder.
  assign release_valid = free_valid | rewrite_take;
  assign release_label = free_valid ? free_label : rewrite_label;
  assign release_hit   = decode_label(release_valid, release_label);

  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      is_free[l]    = label_state[l] == STATE_FREE;
      is_pending[l] = label_state[l] == STATE_PENDING;
      is_rewrite[l] = label_state[l] == STATE_REWRITE;
      is_waiting[l] = label_state[l] == STATE_WAITING;
      is_set_aside[l] = label_state[l] == STATE_SET_ASIDE;
      is_live_closing[l] = (label_state[l] == STATE_LIVE) & ~label_line[l];
    end
  end

  // The close picker takes the same group terms.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pending_groups[g] = |is_pending[GROUP_SIZE*g +: GROUP_SIZE];
    end
  end

  assign any_pending = |pending_groups;

  // Closings leave in line order: those of a line wait while an earlier batch is pending. A lone
  // closing goes first, so that its record meets the latency target behind any backlog, and the
  // pending batch is set aside and resumes right after it, ahead of the waiting closings, so no
  // closing waits for more than one lone closing per line. The flags are a cycle old, so no
  // promotion follows one or a line end in the next cycle.
  assign close_lone   = line_end & exactly_one(is_live_closing);
  assign promote      = ~pending_seen & ~promoted & ~line_end & ~line_end_seen;
  assign close_direct = ~pending_seen & ~waiting_seen & ~set_aside_seen & ~promoted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen   <= 1'b0;
      waiting_seen   <= 1'b0;
      set_aside_seen <= 1'b0;
      promoted       <= 1'b0;
      line_end_seen  <= 1'b0;
    end else begin
      pending_seen   <= any_pending;
      waiting_seen   <= |is_waiting;
      set_aside_seen <= |is_set_aside;
      promoted       <= promote & ((|is_waiting) | (|is_set_aside));
      line_end_seen  <= line_end;
    end
  end

  // Each hit reaches only the states that take it (seen: free and live, absorb: live, close:
  // pending and set aside, release: rewrite and closing), as the checks below hold. A live label
  // that was not seen in the line closes at its end, and an absorbed one goes to rewrite.
  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      state_next[l] = label_state[l];
      case (label_state[l])
        STATE_FREE: begin
          if (seen_hit[l]) state_next[l] = STATE_LIVE;
        end
        STATE_LIVE: begin
          if (absorb_hit[l]) state_next[l] = STATE_ABSORBED;
          else if (line_end && !label_line[l] && (close_lone || close_direct)) state_next[l] = STATE_PENDING;
          else if (line_end && !label_line[l]) state_next[l] = STATE_WAITING;
        end
        STATE_ABSORBED: begin
          if (line_end && !label_line[l]) state_next[l] = STATE_REWRITE;
        end
        STATE_PENDING: begin
          if (close_hit[l]) state_next[l] = STATE_CLOSING;
          else if (close_lone) state_next[l] = STATE_SET_ASIDE;
        end
        STATE_WAITING: begin
          if (promote && !set_aside_seen) state_next[l] = STATE_PENDING;
        end
        STATE_SET_ASIDE: begin
          if (close_hit[l]) state_next[l] = STATE_CLOSING;
          else if (promote) state_next[l] = STATE_PENDING;
        end
        default: begin
          if (release_hit[l]) state_next[l] = STATE_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LABELS; l++) begin
        label_state[l] <= STATE_FREE;
      end
    end else if (table_clear) begin
      for (int l = 0; l < LABELS; l++) begin
        label_state[l] <= STATE_FREE;
      end
    end else begin
      for (int l = 0; l < LABELS; l++) begin
        label_state[l] <= state_next[l];
      end
    end
  end

  // The line bit counts only for live and absorbed labels, and both set it on entry, so the
  // table clear leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_line <= '0;
    end else if (line_end) begin
      label_line <= '0;
    end else begin
      label_line <= label_line | seen_hit | absorb_hit;
    end
  end

  // LABEL POOL
  // The label taken by an allocation is still free in the cycle after it, when its sighting
  // masks it. The picker result of that cycle is skipped, so the next offer is ready three
  // cycles after the allocation, when the next run can start at the earliest.
  logic [LABELS-1:0]       pool_candidates;
  logic [GROUPS-1:0]       pool_group_any;
  logic [GROUPS-1:0][3:0]  pool_group_first;
  logic [LABEL_W:0]        pool_pick;
  logic                    pool_settle;

  assign pool_candidates = is_free & ~seen_hit;

  assign pool_pick = pick_lowest(pool_group_any, pool_group_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_group_any <= '0;
      pool_valid     <= 1'b0;
      pool_settle    <= 1'b0;
    end else if (table_clear) begin
      pool_group_any <= '0;
      pool_valid     <= 1'b0;
      pool_settle    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        pool_group_any[g] <= |pool_candidates[GROUP_SIZE*g +: GROUP_SIZE];
      end
      pool_settle <= allocate_now;
      if (allocate_now) begin
        pool_valid <= 1'b0;
      end else if (!pool_valid && !pool_settle) begin
        pool_valid <= pool_pick[LABEL_W];
      end
    end
  end

  // The group indices load in every cycle, since a clear only has to empty the group flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_group_first <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        pool_group_first[g] <= lowest_bit(pool_candidates[GROUP_SIZE*g +: GROUP_SIZE]);
      end
    end
  end

  logic pool_clock;

  evp_clock_gate u_pool_gate (
    .clk     (clk),
    .en      (~table_clear & ~pool_valid & ~pool_settle),
    .test_en (scan_en),
    .gclk    (pool_clock)
  );

  always_ff @(posedge pool_clock or negedge rst_n) begin
    if (!rst_n) begin
      pool_label <= '0;
    end else begin
      pool_label <= pool_pick[LABEL_W-1:0];
    end
  end

  // CLOSURE
  logic [GROUPS-1:0]       close_group_any;
  logic [GROUPS-1:0][3:0]  close_group_first;
  logic [LABEL_W:0]        close_pick;
  logic                    close_settle;

  // After a hand-over the first stage needs a cycle to see the new state, so the next label is
  // offered two cycles later.
  assign close_pick = pick_lowest(close_group_any, close_group_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_group_any <= '0;
      close_valid     <= 1'b0;
      close_settle    <= 1'b0;
    end else if (table_clear) begin
      close_group_any <= '0;
      close_valid     <= 1'b0;
      close_settle    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        close_group_any[g] <= pending_groups[g];
      end
      close_settle <= close_taken;
      if (close_taken) begin
        close_valid <= 1'b0;
      end else if (!close_valid && !close_settle) begin
        close_valid <= close_pick[LABEL_W];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_group_first <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        close_group_first[g] <= lowest_bit(is_pending[GROUP_SIZE*g +: GROUP_SIZE]);
      end
    end
  end

  logic close_clock;

  evp_clock_gate u_close_gate (
    .clk     (clk),
    .en      (~table_clear & ~close_valid & ~close_settle),
    .test_en (scan_en),
    .gclk    (close_clock)
  );

  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      close_label <= '0;
    end else begin
      close_label <= close_pick[LABEL_W-1:0];
    end
  end

  // REWRITE
  logic [GROUPS-1:0]       rewrite_group_any;
  logic [GROUPS-1:0][3:0]  rewrite_group_first;
  logic [LABEL_W:0]        rewrite_pick;
  logic                    rewrite_settle;

  assign rewrite_pick = pick_lowest(rewrite_group_any, rewrite_group_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_group_any <= '0;
      rewrite_valid     <= 1'b0;
      rewrite_settle    <= 1'b0;
    end else if (table_clear) begin
      rewrite_group_any <= '0;
      rewrite_valid     <= 1'b0;
      rewrite_settle    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        rewrite_group_any[g] <= |is_rewrite[GROUP_SIZE*g +: GROUP_SIZE];
      end
      rewrite_settle <= rewrite_take;
      if (rewrite_take) begin
        rewrite_valid <= 1'b0;
      end else if (!rewrite_valid && !rewrite_settle) begin
        rewrite_valid <= rewrite_pick[LABEL_W];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_group_first <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        rewrite_group_first[g] <= lowest_bit(is_rewrite[GROUP_SIZE*g +: GROUP_SIZE]);
      end
    end
  end

  logic rewrite_clock;

  evp_clock_gate u_rewrite_gate (
    .clk     (clk),
    .en      (~table_clear & ~rewrite_valid & ~rewrite_settle),
    .test_en (scan_en),
    .gclk    (rewrite_clock)
  );

  always_ff @(posedge rewrite_clock or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_label <= '0;
    end else begin
      rewrite_label <= rewrite_pick[LABEL_W-1:0];
    end
  end

  // EQUIVALENCE WRITE PORT
  // Initialization first, then write-backs, then rewrites of labels about to be freed.
  always_comb begin
    equiv_write_en      = 1'b0;
    equiv_write_address = '0;
    equiv_write_root    = '0;
    rewrite_take        = 1'b0;
    if (init_active) begin
      equiv_write_en      = 1'b1;
      equiv_write_address = init_count;
      equiv_write_root    = init_count;
    end else if (writeback_valid) begin
      equiv_write_en      = 1'b1;
      equiv_write_address = writeback_address;
      equiv_write_root    = writeback_root;
    end else if (rewrite_valid && !free_valid) begin
      equiv_write_en      = 1'b1;
      equiv_write_address = rewrite_label;
      equiv_write_root    = rewrite_label;
      rewrite_take        = 1'b1;
    end
  end

  // MEMORIES
  logic                label_write_en;
  logic [COL_W-1:0]    label_write_address;
  logic [15:0]         label_write_data;

  assign label_write_en      = init_active | label_write_valid;
  assign label_write_address = init_active ? init_count : label_write_column;
  assign label_write_data    = init_active ? 16'h0000 : {6'b000000, label_write_word};

  evp_sram_2p_256x16 u_label_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (rd_valid),
    .a_addr      (rd_col),
    .a_dout      (label_dout),
    .b_men       (label_write_en),
    .b_addr      (label_write_address),
    .b_din       (label_write_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_inject (bist_inject[0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  evp_sram_2p_256x16 u_equiv_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (equiv_read_en),
    .a_addr      (fetch_word.label),
    .a_dout      (equiv_dout),
    .b_men       (equiv_write_en),
    .b_addr      (equiv_write_address),
    .b_din       ({8'h00, equiv_write_root}),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_inject (bist_inject[1]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // STATUS
  // The table holds entries between the head and the tail, and the written-back entries in the
  // retire pipeline.
  logic table_used;

  assign table_used = (table_head != table_tail) | writeback_valid | retire_first_valid
                    | retire_second_valid | retire_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      busy        <= 1'b1;
    end else begin
      if (rd_valid && rd_first) begin
        line_active <= 1'b1;
      end else if (line_end) begin
        line_active <= 1'b0;
      end
      busy <= line_active | any_pending | waiting_seen | set_aside_seen | table_used | init_active;
    end
  end

  // CHECKS
  // The checks hold in functional operation. With scan_en high every clock gate is open, so the
  // gated registers load in each cycle as in a shift.
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      // no columns during initialization
      assert (!rd_valid || init_done);
      // a line starts after the last operation of the previous line
      assert (!(rd_valid && rd_first && line_active));
      // the table is used exactly when it holds a valid entry
      assert (table_used == (|entry_valid));
      // u_label_mem never reads and writes one address in a cycle
      assert (!(rd_valid && label_write_en && rd_col == label_write_address));
      // colliding u_equiv_mem read data is never used
      assert (!(resolve_word.valid && resolve_collided && lookup_hit == '0));
      assert ((lookup_hit & (lookup_hit - 1'b1)) == '0);
      // merges are at least two cycles apart
      assert (!(merge_now && merge_valid));
      // run starts are at least three columns apart, which the pool offer relies on
      assert (!(delay_start[DELAY-1] && (delay_start[DELAY-2] || delay_start[DELAY-3])));
      // the merge table never overflows
      assert (!(merge_valid && entry_valid[table_tail[SLOT_W-1:0]]));
      // every label in the window is a live root
      assert (!(window_left.valid && label_state[window_left.label] != STATE_LIVE));
      assert (!(window_centre.valid && label_state[window_centre.label] != STATE_LIVE));
      assert (!(window_right.valid && label_state[window_right.label] != STATE_LIVE));
      // state changes only from the expected states
      assert (!(alloc_valid && label_state[alloc_label] != STATE_FREE));
      assert (!(merge_valid && label_state[merge_absorbed] != STATE_LIVE));
      assert (!(merge_valid && label_state[merge_survivor] != STATE_LIVE));
      assert (!(free_valid && label_state[free_label] != STATE_CLOSING));
      // an offer made before a lone closing's line end can be taken after it was set aside
      assert (!(close_taken && label_state[close_label] != STATE_PENDING && label_state[close_label] != STATE_SET_ASIDE));
      assert (!(rewrite_take && label_state[rewrite_label] != STATE_REWRITE));
      assert (!(seen_valid && label_state[seen_label] != STATE_FREE && label_state[seen_label] != STATE_LIVE));
      assert (!(line_end && (merge_valid || alloc_valid || seen_valid)));
    end
  end

endmodule
