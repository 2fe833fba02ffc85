// One 64-bit word of the feature entry: its macro, addend queue and merge adders.
module evp_feature_slice
  import evp_pkg::*;
#(
  parameter int WORD = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // run addend in this word's layout
  input  logic [63:0]           addend_word,
  input  logic                  addend_write,
  input  logic [3:0]            addend_write_slot,

  // plan of one port slot, registered two cycles before its port edge
  input  logic                  plan_read,
  input  logic                  plan_write,
  input  logic [LABEL_W-1:0]    plan_address,
  input  logic                  plan_close,
  input  logic                  plan_merge,
  input  logic                  plan_acc_valid,
  input  logic                  plan_mem_valid,
  input  logic                  plan_addend_valid,
  input  logic                  plan_final,
  input  logic [LABEL_W-1:0]    plan_write_address,
  input  logic                  plan_lost,
  input  logic [LINE_W-1:0]     plan_line,
  input  logic [3:0]            plan_slot,

  // overflow of the merge in progress, from words 0 and 3 to word 1
  input  logic                  overflow_in,
  output logic                  overflow_out,

  // word of the last closing read
  output logic [63:0]           entry_word,

  input  logic                  bist_active,
  input  logic                  bist_en,
  input  logic                  bist_port,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_bg,
  input  logic                  bist_cmp,
  input  logic                  bist_clear,
  input  logic                  bist_inject,
  output logic                  bist_fail
);

  // Bits of the word that the addend queue keeps. The run area is not kept,
  // because a run is contiguous and its area follows from the x bounds.
  localparam logic [63:0] ADDEND_MASK =
      (WORD == 0) ? {12'hfff, 6'h00, 16'hffff, 30'h0} :
      (WORD == 1) ? {4'h0, 30'h3fffffff, 6'h00, 24'hffffff} :
      (WORD == 2) ? {4'h0, 30'h3fffffff, 30'h3fffffff} :
      (WORD == 3) ? {2'b00, 12'hfff, 12'hfff, 8'h00, 8'hff, 8'hff, 5'h00, 9'h000} :
                    {6'h00, 32'hffffffff, 6'h00, 20'hfffff};

  localparam int LINE_SHORT_W = 8;
  localparam int AGE_LIMIT = 255;

  // PLAN PIPELINE
  // Stage 1 drives the port of its own slot, stage 3 holds the merge of the slot
  // and its write two edges later.
  logic                  s1_read;
  logic                  s1_write;
  logic [LABEL_W-1:0]    s1_address;
  logic                  s1_lost;
  logic [LINE_W-1:0]     s1_line;
  logic [3:0]            s1_slot;
  logic                  s1_close;
  logic                  s1_merge;
  logic                  s1_acc_valid;
  logic                  s1_mem_valid;
  logic                  s1_addend_valid;
  logic                  s1_final;
  logic [LABEL_W-1:0]    s1_write_address;

  logic                  s2_lost;
  logic [LINE_W-1:0]     s2_line;
  logic [3:0]            s2_slot;
  logic                  s2_close;
  logic                  s2_merge;
  logic                  s2_acc_valid;
  logic                  s2_mem_valid;
  logic                  s2_addend_valid;
  logic                  s2_final;
  logic [LABEL_W-1:0]    s2_write_address;

  logic                  s3_lost;
  logic [LINE_W-1:0]     s3_line;
  logic [LINE_W-1:0]     s3_line_oldest;       // oldest first line without overflow
  logic                  s3_line_oldest_wrap;
  logic                  s3_close;
  logic                  s3_merge;
  logic                  s3_acc_valid;
  logic                  s3_mem_valid;
  logic                  s3_addend_valid;
  logic                  s3_final;
  logic [LABEL_W-1:0]    s3_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_read <= 1'b0;
      s1_write <= 1'b0;
      s1_address <= '0;
      s1_lost <= 1'b0;
      s1_line <= '0;
      s1_slot <= '0;
      s1_close <= 1'b0;
      s1_merge <= 1'b0;
      s1_acc_valid <= 1'b0;
      s1_mem_valid <= 1'b0;
      s1_addend_valid <= 1'b0;
      s1_final <= 1'b0;
      s1_write_address <= '0;
      s2_lost <= 1'b0;
      s2_line <= '0;
      s2_slot <= '0;
      s2_close <= 1'b0;
      s2_merge <= 1'b0;
      s2_acc_valid <= 1'b0;
      s2_mem_valid <= 1'b0;
      s2_addend_valid <= 1'b0;
      s2_final <= 1'b0;
      s2_write_address <= '0;
      s3_lost <= 1'b0;
      s3_line <= '0;
      s3_line_oldest <= '0;
      s3_line_oldest_wrap <= 1'b0;
      s3_close <= 1'b0;
      s3_merge <= 1'b0;
      s3_acc_valid <= 1'b0;
      s3_mem_valid <= 1'b0;
      s3_addend_valid <= 1'b0;
      s3_final <= 1'b0;
      s3_write_address <= '0;
    end else begin
      s1_read <= plan_read;
      s1_write <= plan_write;
      s1_address <= plan_address;
      s1_lost <= plan_lost;
      s1_line <= plan_line;
      s1_slot <= plan_slot;
      s1_close <= plan_close;
      s1_merge <= plan_merge;
      s1_acc_valid <= plan_acc_valid;
      s1_mem_valid <= plan_mem_valid;
      s1_addend_valid <= plan_addend_valid;
      s1_final <= plan_final;
      s1_write_address <= plan_write_address;
      s2_lost <= s1_lost;
      s2_line <= s1_line;
      s2_slot <= s1_slot;
      s2_close <= s1_close;
      s2_merge <= s1_merge;
      s2_acc_valid <= s1_acc_valid;
      s2_mem_valid <= s1_mem_valid;
      s2_addend_valid <= s1_addend_valid;
      s2_final <= s1_final;
      s2_write_address <= s1_write_address;
      s3_lost <= s2_lost;
      s3_line <= s2_line;
      s3_line_oldest <= s2_line - LINE_W'(AGE_LIMIT);
      s3_line_oldest_wrap <= s2_line < LINE_W'(AGE_LIMIT);
      s3_close <= s2_close;
      s3_merge <= s2_merge;
      s3_acc_valid <= s2_acc_valid;
      s3_mem_valid <= s2_mem_valid;
      s3_addend_valid <= s2_addend_valid;
      s3_final <= s2_final;
      s3_write_address <= s2_write_address;
    end
  end

  // ADDEND QUEUE
  // One read port: a new label alone loads its addend two edges before its
  // write, a final merge one edge before the merge. The two never meet because
  // a final's write takes the port edge that the new label would need.
  logic [63:0] addend_queue [ADDEND_QUEUE_DEPTH];
  logic [63:0] addend;                 // addend of the write or merge in progress
  logic [63:0] addend_next;
  logic        addend_load;
  logic        addend_clock;
  logic [3:0]  addend_read_slot;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(plan_write && s2_addend_valid));
    end
  end

  assign addend_load = plan_write | s2_addend_valid;
  assign addend_read_slot = plan_write ? plan_slot : s2_slot;

  // Each slot has its own clock gate and needs no hold path.
  for (genvar i = 0; i < ADDEND_QUEUE_DEPTH; i++) begin : g_slot
    logic        slot_enable;
    logic        slot_clock;
    logic [63:0] slot_data;

    assign slot_enable = addend_write & (addend_write_slot == 4'(i));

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
        slot_data <= addend_word & ADDEND_MASK;
      end
    end

    assign addend_queue[i] = slot_data;
  end

  evp_clock_gate u_addend_gate (
    .clk     (clk),
    .en      (addend_load),
    .test_en (scan_en),
    .gclk    (addend_clock)
  );

  // Written as an OR over a decoded select, which synthesis maps to about
  // half the cells of the index form.
  always_comb begin
    addend_next = '0;
    for (int i = 0; i < ADDEND_QUEUE_DEPTH; i++) begin
      if (addend_read_slot == 4'(i)) begin
        addend_next = addend_next | addend_queue[i];
      end
    end
    if (WORD == 3) begin
      addend_next[RUN_AREA_W-1:0] = RUN_AREA_W'(addend_next[29:22]) - RUN_AREA_W'(addend_next[21:14]) + RUN_AREA_W'(1);
    end
  end

  always_ff @(posedge addend_clock or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
    end else begin
      addend <= addend_next;
    end
  end

  // MEMORY
  logic [63:0] mem_data;               // DOUT registered, no logic in front
  logic [63:0] acc;                    // merge result, also the bypass source
  logic [63:0] merge_result;
  logic [63:0] plain_entry;
  logic        mem_enable;
  logic        mem_write;
  logic [LABEL_W-1:0] mem_address;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;

  always_comb begin
    plain_entry = addend;
    if (WORD == 0) begin
      plain_entry[29:0] = s1_line;
    end
    if (WORD == 1) begin
      plain_entry[60] = s1_lost;
    end
    if (WORD == 3) begin
      plain_entry[37:30] = s1_line[LINE_SHORT_W-1:0];
    end
  end

  // The write of a final merge owns its port edge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s3_final && (s1_read || s1_write)));
    end
  end

  assign mem_enable = s1_read | s1_write | s3_final;
  assign mem_write = s1_write | s3_final;
  assign mem_address = s3_final ? s3_write_address : s1_address;
  assign mem_din = s3_final ? merge_result : plain_entry;

  evp_sram_1p_256x64 u_feat (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (mem_enable),
    .wen         (mem_write),
    .addr        (mem_address),
    .din         (mem_din),
    .bm          ({64{1'b1}}),
    .dout        (mem_dout),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_inject (bist_inject),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else begin
      mem_data <= mem_dout;
    end
  end

  // MERGE AND ENTRY REGISTERS
  logic acc_clock;
  logic entry_clock;

  evp_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (s3_merge),
    .test_en (scan_en),
    .gclk    (acc_clock)
  );

  evp_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (s3_close),
    .test_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge acc_clock or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= merge_result;
    end
  end

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_word <= '0;
    end else begin
      entry_word <= mem_data;
    end
  end

  // MERGE
  // Operands: the accumulated group or the entry in flight (acc), the entry read
  // from memory (mem_data) and the run addend (addend). Each takes part only when
  // its valid bit is set.
  function automatic logic [63:0] gate(logic [63:0] value, logic valid);
    return valid ? value : '0;
  endfunction

  // Three-operand sum as one carry-save layer and one carry-propagate adder
  function automatic logic [63:0] add3(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return sum + carry;
  endfunction

  function automatic logic [LINE_W-1:0] older_line(logic [LINE_W-1:0] acc_line, logic [LINE_W-1:0] mem_line,
                                                  logic [LINE_W-1:0] line);
    logic acc_wrap;
    logic mem_older;
    acc_wrap = acc_line > line;
    if (acc_wrap) begin
      mem_older = (mem_line < acc_line) && (mem_line > line);
    end else begin
      mem_older = (mem_line < acc_line) || (mem_line > line);
    end
    return mem_older ? mem_line : acc_line;
  endfunction

  function automatic logic too_old(logic [LINE_W-1:0] first, logic [LINE_W-1:0] line,
                                   logic [LINE_W-1:0] oldest, logic oldest_wrap);
    logic in_window;
    if (oldest_wrap) begin
      in_window = (first >= oldest) || (first <= line);
    end else begin
      in_window = (first >= oldest) && (first <= line);
    end
    return !in_window;
  endfunction

  function automatic logic [PIX_W-1:0] max3(logic [PIX_W-1:0] a, logic [PIX_W-1:0] b, logic [PIX_W-1:0] c);
    logic [PIX_W-1:0] ab;
    ab = (a > b) ? a : b;
    return (c > ab) ? c : ab;
  endfunction

  function automatic logic [COL_W-1:0] min3_col(logic [COL_W-1:0] a, logic [COL_W-1:0] b, logic [COL_W-1:0] c);
    logic [COL_W-1:0] ab;
    ab = (a < b) ? a : b;
    return (c < ab) ? c : ab;
  endfunction

  function automatic logic [COL_W-1:0] max3_col(logic [COL_W-1:0] a, logic [COL_W-1:0] b, logic [COL_W-1:0] c);
    logic [COL_W-1:0] ab;
    ab = (a > b) ? a : b;
    return (c > ab) ? c : ab;
  endfunction

  logic [63:0] acc_operand;
  logic [63:0] mem_operand;
  logic [63:0] addend_operand;
  logic [AREA_W+1:0] area_total;

  always_comb begin
    acc_operand = gate(acc, s3_acc_valid);
    mem_operand = gate(mem_data, s3_mem_valid);
    addend_operand = gate(addend, s3_addend_valid);
    merge_result = '0;
    overflow_out = 1'b0;
    area_total = '0;

    if (WORD == 0) begin
      if (s3_acc_valid && s3_mem_valid) begin
        merge_result[29:0] = older_line(acc[29:0], mem_data[29:0], s3_line);
      end else if (s3_acc_valid) begin
        merge_result[29:0] = acc[29:0];
      end else if (s3_mem_valid) begin
        merge_result[29:0] = mem_data[29:0];
      end else begin
        merge_result[29:0] = s3_line;
      end
      merge_result[51:30] = 22'(add3(64'(acc_operand[51:30]), 64'(mem_operand[51:30]), 64'(addend_operand[51:30])));
      merge_result[63:52] = max3(acc_operand[63:52], mem_operand[63:52], addend_operand[63:52]);
      overflow_out = (s3_acc_valid && too_old(acc[29:0], s3_line, s3_line_oldest, s3_line_oldest_wrap))
                  || (s3_mem_valid && too_old(mem_data[29:0], s3_line, s3_line_oldest, s3_line_oldest_wrap));
    end

    if (WORD == 1) begin
      merge_result[29:0] = 30'(add3(64'(acc_operand[29:0]), 64'(mem_operand[29:0]), 64'(addend_operand[29:0])));
      merge_result[59:30] = 30'(add3(64'(acc_operand[59:30]), 64'(mem_operand[59:30]), 64'(addend_operand[59:30])));
      merge_result[60 + FLAG_LOST] = acc_operand[60 + FLAG_LOST] | mem_operand[60 + FLAG_LOST] | s3_lost;
      merge_result[60 + FLAG_OVERFLOW] = acc_operand[60 + FLAG_OVERFLOW] | mem_operand[60 + FLAG_OVERFLOW] | overflow_in;
    end

    if (WORD == 2) begin
      merge_result[29:0] = 30'(add3(64'(acc_operand[29:0]), 64'(mem_operand[29:0]), 64'(addend_operand[29:0])));
      merge_result[59:30] = 30'(add3(64'(acc_operand[59:30]), 64'(mem_operand[59:30]), 64'(addend_operand[59:30])));
    end

    if (WORD == 3) begin
      area_total = (AREA_W+2)'(add3(64'(acc_operand[13:0]), 64'(mem_operand[13:0]), 64'(addend_operand[13:0])));
      overflow_out = area_total > (AREA_W+2)'(AREA_MAX);
      merge_result[13:0] = overflow_out ? AREA_W'(AREA_MAX) : area_total[13:0];
      merge_result[21:14] = min3_col(s3_acc_valid ? acc[21:14] : '1,
                                     s3_mem_valid ? mem_data[21:14] : '1,
                                     s3_addend_valid ? addend[21:14] : '1);
      merge_result[29:22] = max3_col(acc_operand[29:22], mem_operand[29:22], addend_operand[29:22]);
      // Every write carries the run addend, whose line is the newest
      merge_result[37:30] = s3_line[LINE_SHORT_W-1:0];
      merge_result[49:38] = max3(acc_operand[49:38], mem_operand[49:38], addend_operand[49:38]);
      merge_result[61:50] = max3(acc_operand[61:50], mem_operand[61:50], addend_operand[61:50]);
    end

    if (WORD >= 4) begin
      merge_result[25:0] = 26'(add3(64'(acc_operand[25:0]), 64'(mem_operand[25:0]), 64'(addend_operand[25:0])));
      merge_result[63:26] = 38'(add3(64'(acc_operand[63:26]), 64'(mem_operand[63:26]), 64'(addend_operand[63:26])));
    end
  end

endmodule
