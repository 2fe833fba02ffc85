// Record output: y-moment conversion and the eight-beat record stream.
module evp_record_out
  import evp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset_req,

  input  logic                  ent_valid,
  input  logic [LABEL_W-1:0]    ent_label,
  input  logic [ENTRY_W-1:0]    ent_data,
  input  logic                  ent_dropped,
  output logic                  ent_ready,

  output logic                  rec_tvalid,
  output logic [63:0]           rec_tdata,
  output logic                  rec_tlast,
  input  logic                  rec_tready,

  output logic                  free_valid,
  output logic [LABEL_W-1:0]    free_label,
  output logic                  rec_sent,
  output logic                  rec_open
);

  localparam int ROWS = MOM_W;
  localparam int BEATS = 8;
  localparam int DONE_STEP = 6;
  localparam logic [63:0] FILLER = '1;           // no normal beat is all ones

  typedef logic [MOM_W-1:0] row_t;
  typedef logic [ROWS-1:0][MOM_W-1:0] rows_t;

  // Carry-save reduction of partial product rows until at most keep rows are left
  function automatic rows_t compress(rows_t rows, int count, int keep);
    rows_t next;
    int groups;
    int n;
    n = count;
    for (int level = 0; level < 8; level++) begin
      if (n > keep) begin
        groups = n / 3;
        for (int j = 0; j < ROWS; j++) begin
          next[j] = '0;
        end
        for (int j = 0; j < ROWS / 3; j++) begin
          if (j < groups) begin
            next[2*j] = rows[3*j] ^ rows[3*j+1] ^ rows[3*j+2];
            next[2*j+1] = ((rows[3*j] & rows[3*j+1]) | (rows[3*j] & rows[3*j+2]) | (rows[3*j+1] & rows[3*j+2])) << 1;
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (3 * groups + j < n) begin
            next[2*groups+j] = rows[3*groups+j];
          end
        end
        rows = next;
        n = 2 * groups + (n % 3);
      end
    end
    return rows;
  endfunction

  // ENTRY REGISTER
  logic                  entry_valid;
  logic [LABEL_W-1:0]    entry_label;
  logic                  entry_dropped;
  logic [63:0]           entry_word [FEATURE_WORDS];
  logic [2:0]            step;
  logic                  entry_move;
  logic                  aborting;
  logic                  stopping;

  assign stopping = core_reset_req | aborting;
  assign ent_ready = ~entry_valid & ~stopping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_label <= '0;
      entry_dropped <= 1'b0;
      for (int w = 0; w < FEATURE_WORDS; w++) begin
        entry_word[w] <= '0;
      end
      step <= '0;
    end else begin
      if (stopping) begin
        entry_valid <= 1'b0;
      end else if (ent_valid && ent_ready) begin
        entry_valid <= 1'b1;
        entry_label <= ent_label;
        entry_dropped <= ent_dropped;
        for (int w = 0; w < FEATURE_WORDS; w++) begin
          entry_word[w] <= ent_data[64*w +: 64];
        end
        step <= '0;
      end else if (entry_move) begin
        entry_valid <= 1'b0;
      end else if (entry_valid && step != 3'(DONE_STEP)) begin
        step <= step + 3'd1;
      end
    end
  end

  // ENTRY FIELDS
  logic [LINE_W-1:0]     first_line;
  logic [SUMX_W-1:0]     sum_x;
  logic [MOM_W-1:0]      sum_x2;
  logic [MOM_W-1:0]      sum_y;
  logic [MOM_W-1:0]      sum_y2;
  logic [MOM_W-1:0]      sum_xy;
  logic [AREA_W-1:0]     area;
  logic [7:0]            last_line;

  assign first_line = entry_word[0][29:0];
  assign sum_x = entry_word[0][51:30];
  assign sum_x2 = entry_word[1][29:0];
  assign sum_y = entry_word[1][59:30];
  assign sum_y2 = entry_word[2][29:0];
  assign sum_xy = entry_word[2][59:30];
  assign area = entry_word[3][13:0];
  assign last_line = entry_word[3][37:30];

  // SHARED MULTIPLIER
  // Low 30 bits of first_line times an operand chosen by the step: area,
  // sum_y, the previous product (area * f, giving area * f^2) and sum_x.
  // Two stages, so each product is ready two cycles after its step.
  logic [MOM_W-1:0]      operand;
  logic [MOM_W-1:0]      product;
  logic [MOM_W-1:0]      product_part [4];
  rows_t                 product_rows;
  rows_t                 product_reduced;
  logic [MOM_W-1:0]      part_sum;
  logic [MOM_W-1:0]      part_carry;
  logic [MOM_W-1:0]      final_sum;
  logic [MOM_W-1:0]      final_carry;

  always_comb begin
    case (step)
      3'd0: operand = MOM_W'(area);
      3'd1: operand = sum_y;
      3'd2: operand = product;
      default: operand = MOM_W'(sum_x);
    endcase
    for (int j = 0; j < ROWS; j++) begin
      product_rows[j] = operand[j] ? (first_line << j) : '0;
    end
    product_reduced = compress(product_rows, ROWS, 4);
    part_sum = product_part[0] ^ product_part[1] ^ product_part[2];
    part_carry = ((product_part[0] & product_part[1]) | (product_part[0] & product_part[2])
                | (product_part[1] & product_part[2])) << 1;
    final_sum = part_sum ^ part_carry ^ product_part[3];
    final_carry = ((part_sum & part_carry) | (part_sum & product_part[3]) | (part_carry & product_part[3])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        product_part[j] <= '0;
      end
      product <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        product_part[j] <= product_reduced[j];
      end
      product <= final_sum + final_carry;
    end
  end

  // Y-MOMENT CONVERSION
  // sum_y2 - 2 * f * sum_y + area * f^2 is formed in two steps.
  logic [MOM_W-1:0]      sum_y_relative;
  logic [MOM_W-1:0]      sum_y2_partial;
  logic [MOM_W-1:0]      sum_y2_relative;
  logic [MOM_W-1:0]      sum_xy_relative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_y_relative <= '0;
      sum_y2_partial <= '0;
      sum_y2_relative <= '0;
      sum_xy_relative <= '0;
    end else if (entry_valid) begin
      if (step == 3'd2) begin
        sum_y_relative <= sum_y - product;
      end
      if (step == 3'd3) begin
        sum_y2_partial <= sum_y2 - (product << 1);
      end
      if (step == 3'd4) begin
        sum_y2_relative <= sum_y2_partial + product;
      end
      if (step == 3'd5) begin
        sum_xy_relative <= sum_xy - product;
      end
    end
  end

  // BEAT BUFFER
  logic [63:0]           beat [BEATS];
  logic                  beat_pending;       // beats left to load into the output register
  logic [2:0]            beat_index;
  logic [LABEL_W-1:0]    beat_label;
  logic                  out_ready;
  logic                  out_load;
  logic                  out_first;
  logic                  out_accept;
  logic [63:0]           formatted [BEATS];

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      formatted[b] = '0;
    end
    formatted[0][13:0] = area;
    formatted[0][21:14] = entry_word[3][21:14];
    formatted[0][29:22] = entry_word[3][29:22];
    formatted[0][37:30] = last_line - first_line[7:0];
    formatted[0][38 + FLAG_LOST] = entry_word[1][60 + FLAG_LOST];
    formatted[0][38 + FLAG_OVERFLOW] = entry_word[1][60 + FLAG_OVERFLOW];
    formatted[0][38 + FLAG_DROPPED] = entry_dropped;
    formatted[1][29:0] = first_line;
    formatted[1][51:30] = sum_x;
    formatted[2][29:0] = sum_x2;
    formatted[2][59:30] = sum_y_relative;
    formatted[3][29:0] = sum_y2_relative;
    formatted[3][59:30] = sum_xy_relative;
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      formatted[4+k] = entry_word[4+k];
    end
    formatted[7][11:0] = entry_word[3][49:38];
    formatted[7][23:12] = entry_word[3][61:50];
    formatted[7][35:24] = entry_word[0][63:52];
  end

  always_comb begin
    out_accept = rec_tvalid & rec_tready;
    // The move waits for the buffer to be empty and does not look at rec_tready,
    // which arrives late. Beat 0 of the moved record goes to the output in the
    // same edge, so records still follow each other without a gap.
    entry_move = entry_valid & (step == 3'(DONE_STEP)) & ~beat_pending & ~stopping;
    out_ready = ~rec_tvalid | rec_tready;
    out_first = entry_move & out_ready;
    out_load = (beat_pending & out_ready & (~stopping | (beat_index != 3'd0))) | out_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BEATS; b++) begin
        beat[b] <= '0;
      end
      beat_pending <= 1'b0;
      beat_index <= '0;
      beat_label <= '0;
    end else begin
      if (entry_move) begin
        for (int b = 0; b < BEATS; b++) begin
          beat[b] <= formatted[b];
        end
        beat_label <= entry_label;
        beat_pending <= 1'b1;
      end else if (out_load && beat_index == 3'(BEATS - 1)) begin
        beat_pending <= 1'b0;
      end else if (stopping && beat_index == 3'd0) begin
        beat_pending <= 1'b0;
      end
      if (out_load) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // After a core reset request the open record is completed with filler beats,
  // so the classifier never sees a short packet.
  logic [LABEL_W-1:0]    out_label;
  logic                  record_end;

  assign record_end = out_accept & rec_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tdata <= '0;
      rec_tlast <= 1'b0;
      rec_open <= 1'b0;
      out_label <= '0;
      aborting <= 1'b0;
      free_valid <= 1'b0;
      free_label <= '0;
      rec_sent <= 1'b0;
    end else begin
      if (out_load) begin
        rec_tvalid <= 1'b1;
        if (out_first) begin
          rec_tdata <= formatted[0];
          out_label <= entry_label;
        end else begin
          rec_tdata <= stopping ? FILLER : beat[beat_index];
          out_label <= beat_label;
        end
        rec_tlast <= beat_index == 3'(BEATS - 1);
      end else if (out_accept) begin
        rec_tvalid <= 1'b0;
      end

      if (out_load && beat_index == 3'd0) begin
        rec_open <= 1'b1;
      end else if (record_end) begin
        rec_open <= 1'b0;
      end

      if (record_end) begin
        aborting <= 1'b0;
      end else if (core_reset_req && rec_open) begin
        aborting <= 1'b1;
      end

      free_valid <= record_end & ~aborting & ~core_reset_req;
      free_label <= out_label;
      rec_sent <= record_end & ~aborting & ~core_reset_req;
    end
  end

endmodule
