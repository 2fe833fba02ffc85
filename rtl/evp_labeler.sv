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
    STATE_FREE         = 3'b000,
    STATE_LIVE         = 3'b001,
    STATE_ABSORBED     = 3'b011,   // absorbed in the current line
    STATE_ABSORBED_OLD = 3'b010,   // absorbed in the previous line
    STATE_REWRITE      = 3'b110,   // waiting for its equivalence word to be set back to itself
    STATE_PENDING      = 3'b100,   // closed, in the batch being handed out
    STATE_WAITING      = 3'b101,   // closed behind the pending batch
    STATE_CLOSING      = 3'b111    // handed out, record not yet sent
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

  // The request is registered before it clears the label state and the merge table.
  logic table_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_clear <= 1'b0;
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
  logic               line_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_last  <= '0;
      delay_mask  <= '0;
      delay_start <= '0;
      delay_stop  <= '0;
      line_number <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], rd_valid};
      delay_last  <= {delay_last[DELAY-2:0], rd_valid & rd_last};
      delay_mask  <= {delay_mask[DELAY-2:0], rd_valid & rd_mask};
      delay_start <= {delay_start[DELAY-2:0], rd_valid & rd_start};
      delay_stop  <= {delay_stop[DELAY-2:0], rd_valid & rd_end};
      if (rd_valid && rd_first) begin
        line_number <= rd_line;
      end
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

  // window and run registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_left      <= '0;
      window_centre    <= '0;
      window_right     <= '0;
      run_label        <= '0;
      run_labeled      <= 1'b0;
      run_new          <= 1'b0;
      run_touched_lost <= 1'b0;
      run_words_lost   <= 1'b0;
      column_index     <= '0;
    end else begin
      window_left   <= forward(window_centre, merge_now, window_right.label, survivor);
      window_centre <= forward(window_right, merge_now, window_right.label, survivor);
      window_right  <= forward(ahead_merged, merge_now, window_right.label, survivor);
      if (in_run) begin
        run_label        <= next_run_label;
        run_labeled      <= next_run_labeled;
        run_new          <= next_run_new;
        run_touched_lost <= next_run_touched_lost;
        run_words_lost   <= next_run_words_lost;
      end
      if (column_valid) begin
        column_index <= column_last ? '0 : column_index + 1'b1;
      end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid    <= 1'b0;
      op_kind     <= 1'b0;
      op_label    <= '0;
      op_absorbed <= '0;
      op_new      <= 1'b0;
      op_lost     <= 1'b0;
      op_run_lost <= 1'b0;
      op_line     <= '0;
    end else begin
      op_line <= line_number;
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
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        entry_key[i]  <= '0;
        entry_root[i] <= '0;
      end
    end else begin
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        if (table_clear) begin
          entry_valid[i] <= 1'b0;
        end else if (entry_new[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (retire_valid && retire_index == SLOT_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (entry_new[i]) begin
          entry_key[i] <= merge_absorbed;
        end
        if (entry_new[i] || entry_match[i]) begin
          entry_root[i] <= merge_survivor;
        end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_tail          <= '0;
      table_head          <= '0;
      table_line_mark     <= '0;
      head_group          <= TABLE_GROUPS'(1);
      head_slot           <= 8'h01;
      tail_group          <= TABLE_GROUPS'(1);
      tail_slot           <= 8'h01;
      writeback_valid     <= 1'b0;
      writeback_index     <= '0;
      writeback_address   <= '0;
      writeback_root      <= '0;
      retire_first_valid  <= 1'b0;
      retire_first_index  <= '0;
      retire_second_valid <= 1'b0;
      retire_second_index <= '0;
      retire_valid        <= 1'b0;
      retire_index        <= '0;
    end else if (table_clear) begin
      table_tail          <= '0;
      table_head          <= '0;
      table_line_mark     <= '0;
      head_group          <= TABLE_GROUPS'(1);
      head_slot           <= 8'h01;
      tail_group          <= TABLE_GROUPS'(1);
      tail_slot           <= 8'h01;
      writeback_valid     <= 1'b0;
      retire_first_valid  <= 1'b0;
      retire_second_valid <= 1'b0;
      retire_valid        <= 1'b0;
    end else begin
      if (merge_valid) begin
        table_tail <= table_tail + 1'b1;
        tail_slot  <= {tail_slot[6:0], tail_slot[7]};
        if (tail_slot[7]) begin
          tail_group <= {tail_group[TABLE_GROUPS-2:0], tail_group[TABLE_GROUPS-1]};
        end
      end
      if (line_end) begin
        table_line_mark <= table_tail;
      end
      if (writeback_due) begin
        table_head <= table_head + 1'b1;
        head_slot  <= {head_slot[6:0], head_slot[7]};
        if (head_slot[7]) begin
          head_group <= {head_group[TABLE_GROUPS-2:0], head_group[TABLE_GROUPS-1]};
        end
      end
      writeback_valid     <= writeback_due;
      writeback_index     <= table_head[SLOT_W-1:0];
      writeback_address   <= head_key;
      writeback_root      <= head_root;
      retire_first_valid  <= writeback_valid;
      retire_first_index  <= writeback_index;
      retire_second_valid <= retire_first_valid;
      retire_second_index <= retire_first_index;
      retire_valid        <= retire_second_valid;
      retire_index        <= retire_second_index;
    end
  end

  // LABEL STATE
  label_state_t        label_state [LABELS];
  logic [LABELS-1:0]   seen_prev;
  logic [LABELS-1:0]   seen_cur;
  logic [LABELS-1:0]   is_free;
  logic [LABELS-1:0]   is_pending;
  logic [LABELS-1:0]   is_rewrite;
  logic [LABELS-1:0]   is_waiting;
  logic                any_pending;
  logic                pending_seen;      // a label was pending in the previous cycle
  logic                waiting_seen;      // a label was waiting in the previous cycle
  logic                promote;
  logic                promoted;
  logic                close_direct;
  logic                close_taken;
  logic                rewrite_valid;
  logic [LABEL_W-1:0]  rewrite_label;
  logic                rewrite_take;
  logic [LABELS-1:0]   alloc_hit;
  logic [LABELS-1:0]   absorb_hit;
  logic [LABELS-1:0]   rewrite_hit;
  logic [LABELS-1:0]   close_hit;
  logic [LABELS-1:0]   free_hit;
  logic [LABELS-1:0]   seen_hit;

  assign alloc_hit   = decode_label(alloc_valid, alloc_label);
  // The absorbed label reaches every entry of the merge table, so the state takes its own
  // decoded copy.
  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      absorb_hit[l] = absorb_high[l / 16] & absorb_low[l % 16];
    end
  end

  assign rewrite_hit = decode_label(rewrite_take, rewrite_label);
  assign close_hit   = decode_label(close_taken, close_label);
  assign free_hit    = decode_label(free_valid, free_label);
  assign seen_hit    = decode_label(seen_valid, seen_label);

  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      is_free[l]    = label_state[l] == STATE_FREE;
      is_pending[l] = label_state[l] == STATE_PENDING;
      is_rewrite[l] = label_state[l] == STATE_REWRITE;
      is_waiting[l] = label_state[l] == STATE_WAITING;
    end
  end

  assign any_pending = |is_pending;
  assign close_taken = close_valid & close_ready;

  // Closings wait until the pending batch is handed out, so that records leave in line order.
  // The flags are a cycle old, so no promotion follows one in the next cycle.
  assign promote      = ~pending_seen & ~promoted;
  assign close_direct = ~pending_seen & ~waiting_seen & ~promoted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      waiting_seen <= 1'b0;
      promoted     <= 1'b0;
    end else begin
      pending_seen <= any_pending;
      waiting_seen <= |is_waiting;
      promoted     <= promote & (|is_waiting);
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
        case (label_state[l])
          STATE_FREE: begin
            if (alloc_hit[l]) begin
              label_state[l] <= STATE_LIVE;
            end
          end
          STATE_LIVE: begin
            if (absorb_hit[l]) begin
              label_state[l] <= STATE_ABSORBED;
            end else if (line_end && seen_prev[l] && !seen_cur[l] && close_direct) begin
              label_state[l] <= STATE_PENDING;
            end else if (line_end && seen_prev[l] && !seen_cur[l]) begin
              label_state[l] <= STATE_WAITING;
            end
          end
          STATE_ABSORBED: begin
            if (line_end) begin
              label_state[l] <= STATE_ABSORBED_OLD;
            end
          end
          STATE_ABSORBED_OLD: begin
            if (line_end) begin
              label_state[l] <= STATE_REWRITE;
            end
          end
          STATE_REWRITE: begin
            if (rewrite_hit[l]) begin
              label_state[l] <= STATE_FREE;
            end
          end
          STATE_PENDING: begin
            if (close_hit[l]) begin
              label_state[l] <= STATE_CLOSING;
            end
          end
          STATE_WAITING: begin
            if (promote) begin
              label_state[l] <= STATE_PENDING;
            end
          end
          STATE_CLOSING: begin
            if (free_hit[l]) begin
              label_state[l] <= STATE_FREE;
            end
          end
          default: begin
            label_state[l] <= STATE_FREE;
          end
        endcase
      end
    end
  end

  // The seen bits count only for live labels, so the table clear leaves them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_prev <= '0;
      seen_cur  <= '0;
    end else if (line_end) begin
      seen_prev <= seen_cur;
      seen_cur  <= '0;
    end else begin
      seen_cur <= seen_cur | seen_hit;
    end
  end

  // LABEL POOL
  logic [LABELS-1:0]       pool_candidates;
  logic [GROUPS-1:0]       pool_group_any;
  logic [GROUPS-1:0][3:0]  pool_group_first;
  logic [LABEL_W:0]        pool_pick;

  // The first stage skips the label on offer and the one allocated in the previous cycle, which
  // is still free in the state vector, so the offer can be refilled in the cycle after an
  // allocation.
  assign pool_candidates = is_free & ~decode_label(pool_valid, pool_label) & ~alloc_hit;

  assign pool_pick = pick_lowest(pool_group_any, pool_group_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_group_any   <= '0;
      pool_group_first <= '0;
      pool_valid       <= 1'b0;
      pool_label       <= '0;
    end else if (table_clear) begin
      pool_group_any <= '0;
      pool_valid     <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        pool_group_any[g]   <= |pool_candidates[GROUP_SIZE*g +: GROUP_SIZE];
        pool_group_first[g] <= lowest_bit(pool_candidates[GROUP_SIZE*g +: GROUP_SIZE]);
      end
      if (allocate_now) begin
        pool_valid <= 1'b0;
      end else if (!pool_valid) begin
        pool_valid <= pool_pick[LABEL_W];
        pool_label <= pool_pick[LABEL_W-1:0];
      end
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
      close_group_any   <= '0;
      close_group_first <= '0;
      close_valid       <= 1'b0;
      close_label       <= '0;
      close_settle      <= 1'b0;
    end else if (table_clear) begin
      close_group_any <= '0;
      close_valid     <= 1'b0;
      close_settle    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        close_group_any[g]   <= |is_pending[GROUP_SIZE*g +: GROUP_SIZE];
        close_group_first[g] <= lowest_bit(is_pending[GROUP_SIZE*g +: GROUP_SIZE]);
      end
      close_settle <= close_taken;
      if (close_taken) begin
        close_valid <= 1'b0;
      end else if (!close_valid && !close_settle) begin
        close_valid <= close_pick[LABEL_W];
        close_label <= close_pick[LABEL_W-1:0];
      end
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
      rewrite_group_any   <= '0;
      rewrite_group_first <= '0;
      rewrite_valid       <= 1'b0;
      rewrite_label       <= '0;
      rewrite_settle      <= 1'b0;
    end else if (table_clear) begin
      rewrite_group_any <= '0;
      rewrite_valid     <= 1'b0;
      rewrite_settle    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        rewrite_group_any[g]   <= |is_rewrite[GROUP_SIZE*g +: GROUP_SIZE];
        rewrite_group_first[g] <= lowest_bit(is_rewrite[GROUP_SIZE*g +: GROUP_SIZE]);
      end
      rewrite_settle <= rewrite_take;
      if (rewrite_take) begin
        rewrite_valid <= 1'b0;
      end else if (!rewrite_valid && !rewrite_settle) begin
        rewrite_valid <= rewrite_pick[LABEL_W];
        rewrite_label <= rewrite_pick[LABEL_W-1:0];
      end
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
    end else if (rewrite_valid) begin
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
      busy <= line_active | any_pending | waiting_seen | (|entry_valid) | init_active;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      // no columns during initialization
      assert (!rd_valid || init_done);
      // u_label_mem never reads and writes one address in a cycle
      assert (!(rd_valid && label_write_en && rd_col == label_write_address));
      // colliding u_equiv_mem read data is never used
      assert (!(resolve_word.valid && resolve_collided && lookup_hit == '0));
      assert ((lookup_hit & (lookup_hit - 1'b1)) == '0);
      // merges are at least two cycles apart
      assert (!(merge_now && merge_valid));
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
      assert (!(line_end && (merge_valid || alloc_valid || seen_valid)));
    end
  end

endmodule
