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
  localparam int BUFFER_BEATS = 7;               // beats 0 to 6; beat 7 leaves from the tail register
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

  // Radix-4 Booth rows of factor times operand, modulo 2^30. Each digit of the
  // operand selects 0, f or 2f, inverted for a negative digit, and the row of
  // corrections adds the missing ones.
  localparam int BOOTH_DIGITS = MOM_W / 2;

  function automatic rows_t booth_rows(row_t factor, row_t operand);
    rows_t rows;
    logic [MOM_W:0] bits;
    logic one;
    logic two;
    logic negative;
    row_t magnitude;
    row_t corrections;
    bits = {operand, 1'b0};
    corrections = '0;
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < BOOTH_DIGITS; i++) begin
      one = bits[2*i+1] ^ bits[2*i];
      two = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      negative = bits[2*i+2];
      magnitude = one ? factor : (two ? (factor << 1) : '0);
      rows[i] = (negative ? ~magnitude : magnitude) << (2 * i);
      corrections[2*i] = negative;
    end
    rows[BOOTH_DIGITS] = corrections;
    return rows;
  endfunction

  // OFFERED ENTRY
  // The feature store holds the entry until it is taken, and the conversion
  // starts on it before the move into the beat buffer.
  logic [LINE_W-1:0]     offer_first_line;
  logic [SUMX_W-1:0]     offer_sum_x;
  logic [MOM_W-1:0]      offer_sum_y;
  logic [AREA_W-1:0]     offer_area;

  assign offer_first_line = ent_data[29:0];
  assign offer_sum_x = ent_data[51:30];
  assign offer_sum_y = ent_data[64+30 +: MOM_W];
  assign offer_area = ent_data[3*64 +: AREA_W];

  // CONVERSION STEPS
  // f * area is started in every cycle in which an entry is offered, and the
  // move into the beat buffer waits for one such cycle. The move starts
  // f * sum_x, and the corrections follow in the buffer, the last one being
  //   sum_y2(rel) = sum_y2 - f * (2 * sum_y - f * area)
  localparam logic [2:0] STEP_OFFER = 3'd0;
  localparam logic [2:0] STEP_SUM_Y = 3'd1;
  localparam logic [2:0] STEP_SUM_XY = 3'd2;
  localparam logic [2:0] STEP_WAIT = 3'd3;
  localparam logic [2:0] STEP_SUM_Y2 = 3'd4;

  logic [2:0]            step;
  logic                  primed;             // f * area of the offered entry started last cycle
  logic                  stopping;
  logic                  aborting;
  logic                  buffer_full;        // beats 0 to 6 of the buffer not all loaded
  logic                  move;
  logic                  offer_ready;

  assign stopping = core_reset_req | aborting;
  assign offer_ready = ent_valid & ~stopping;
  assign move = (step == STEP_OFFER) & offer_ready & primed & ~buffer_full;
  assign ent_ready = move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_OFFER;
      primed <= 1'b0;
    end else begin
      primed <= (step == STEP_OFFER) & offer_ready & ~move;
      case (step)
        STEP_OFFER: begin
          if (move) begin
            step <= STEP_SUM_Y;
          end
        end
        STEP_SUM_Y: begin
          step <= STEP_SUM_XY;
        end
        STEP_SUM_XY: begin
          step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          step <= STEP_SUM_Y2;
        end
        default: begin
          step <= STEP_OFFER;
        end
      endcase
    end
  end

  // BEAT BUFFER
  logic [AREA_W-1:0]     area;
  logic [COL_W-1:0]      x_min;
  logic [COL_W-1:0]      x_max;
  logic [7:0]            height;
  logic [2:0]            flags;
  logic [LINE_W-1:0]     first_line;
  logic [SUMX_W-1:0]     sum_x;
  logic [MOM_W-1:0]      sum_x2;
  logic [MOM_W-1:0]      sum_y;
  logic [MOM_W-1:0]      sum_y2;
  logic [MOM_W-1:0]      sum_xy;
  logic [63:0]           channel_word [MOMENT_CHANNELS];
  logic [3*PIX_W-1:0]    peaks;
  logic [LABEL_W-1:0]    buffer_label;
  logic [MOM_W-1:0]      product;
  logic [MOM_W-1:0]      sum_y_operand;      // 2 * sum_y - f * area
  logic [MOM_W-1:0]      sum_y2_relative;

  assign sum_y2_relative = sum_y2 - product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= '0;
      x_min <= '0;
      x_max <= '0;
      height <= '0;
      flags <= '0;
      first_line <= '0;
      sum_x <= '0;
      sum_x2 <= '0;
      sum_y <= '0;
      sum_y2 <= '0;
      sum_xy <= '0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        channel_word[k] <= '0;
      end
      peaks <= '0;
      buffer_label <= '0;
    end else begin
      if (move) begin
        area <= offer_area;
        x_min <= ent_data[3*64+14 +: COL_W];
        x_max <= ent_data[3*64+22 +: COL_W];
        height <= ent_data[3*64+30 +: 8] - offer_first_line[7:0];
        flags[FLAG_LOST] <= ent_data[64+60+FLAG_LOST];
        flags[FLAG_OVERFLOW] <= ent_data[64+60+FLAG_OVERFLOW];
        flags[FLAG_DROPPED] <= ent_dropped;
        first_line <= offer_first_line;
        sum_x <= offer_sum_x;
        sum_x2 <= ent_data[64 +: MOM_W];
        sum_y <= offer_sum_y;
        sum_y2 <= ent_data[2*64 +: MOM_W];
        sum_xy <= ent_data[2*64+30 +: MOM_W];
        for (int k = 0; k < MOMENT_CHANNELS; k++) begin
          channel_word[k] <= ent_data[64*(4+k) +: 64];
        end
        peaks <= {ent_data[52 +: PIX_W], ent_data[3*64+50 +: PIX_W], ent_data[3*64+38 +: PIX_W]};
        buffer_label <= ent_label;
      end
      if (step == STEP_SUM_Y) begin
        sum_y <= sum_y - product;
      end
      if (step == STEP_SUM_XY) begin
        sum_xy <= sum_xy - product;
      end
      if (step == STEP_SUM_Y2) begin
        sum_y2 <= sum_y2_relative;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_y_operand <= '0;
    end else begin
      sum_y_operand <= (sum_y << 1) - product;
    end
  end

  // SHARED MULTIPLIER
  // Low 30 bits of f times the operand of the step, in two stages, so each
  // product is ready two cycles after its step.
  logic [MOM_W-1:0]      operand;
  logic [LINE_W-1:0]     factor;
  logic [MOM_W-1:0]      product_part [4];
  rows_t                 product_rows;
  rows_t                 product_reduced;
  logic [MOM_W-1:0]      part_sum;
  logic [MOM_W-1:0]      part_carry;
  logic [MOM_W-1:0]      final_sum;
  logic [MOM_W-1:0]      final_carry;

  always_comb begin
    if (step == STEP_SUM_XY) begin
      operand = sum_y_operand;
    end else if (move) begin
      operand = MOM_W'(offer_sum_x);
    end else begin
      operand = MOM_W'(offer_area);
    end
    factor = (step == STEP_SUM_XY) ? first_line : offer_first_line;
    product_rows = booth_rows(factor, operand);
    product_reduced = compress(product_rows, BOOTH_DIGITS + 1, 4);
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

  // BEAT SELECTION
  // Beats leave the buffer from the edge after the move. Beat 3 can leave in
  // the cycle in which sum_y2 is corrected, and then takes the corrected
  // value directly.
  logic [63:0]           beat [BUFFER_BEATS];
  logic [63:0]           beat_word;
  logic [2:0]            beat_index;         // next buffer beat
  logic                  tail_pending;       // beat 7 of a record waits in the tail
  logic [3*PIX_W-1:0]    tail;
  logic [LABEL_W-1:0]    tail_label;
  logic                  out_ready;
  logic                  out_load;
  logic                  out_tail;
  logic                  out_accept;
  logic                  last_buffer_beat;

  always_comb begin
    for (int b = 0; b < BUFFER_BEATS; b++) begin
      beat[b] = '0;
    end
    beat[0][13:0] = area;
    beat[0][21:14] = x_min;
    beat[0][29:22] = x_max;
    beat[0][37:30] = height;
    beat[0][40:38] = flags;
    beat[1][29:0] = first_line;
    beat[1][51:30] = sum_x;
    beat[2][29:0] = sum_x2;
    beat[2][59:30] = sum_y;
    beat[3][29:0] = (step == STEP_SUM_Y2) ? sum_y2_relative : sum_y2;
    beat[3][59:30] = sum_xy;
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      beat[4+k] = channel_word[k];
    end
  end

  // Written as an OR over a decoded select, which synthesis maps to fewer
  // cells than the index form.
  always_comb begin
    beat_word = '0;
    for (int b = 0; b < BUFFER_BEATS; b++) begin
      if (beat_index == 3'(b)) begin
        beat_word = beat_word | beat[b];
      end
    end
  end

  always_comb begin
    out_accept = rec_tvalid & rec_tready;
    out_ready = ~rec_tvalid | rec_tready;
    out_tail = tail_pending;
    // A record that has not started when a reset request arrives is dropped
    out_load = out_ready & (tail_pending | (buffer_full & ~(stopping & beat_index == 3'd0)));
    last_buffer_beat = beat_index == 3'(BUFFER_BEATS - 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      beat_index <= '0;
      tail_pending <= 1'b0;
      tail <= '0;
      tail_label <= '0;
    end else begin
      if (move) begin
        buffer_full <= 1'b1;
        beat_index <= '0;
      end else if (out_load && !out_tail) begin
        if (last_buffer_beat) begin
          buffer_full <= 1'b0;
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 3'd1;
        end
      end else if (stopping && !tail_pending && beat_index == 3'd0) begin
        buffer_full <= 1'b0;
      end
      if (out_load && out_tail) begin
        tail_pending <= 1'b0;
      end else if (out_load && last_buffer_beat) begin
        tail_pending <= 1'b1;
        tail <= peaks;
        tail_label <= buffer_label;
      end
    end
  end

  // OUTPUT REGISTER
  // After a core reset request the open record is completed with filler beats,
  // so the classifier never sees a short packet.
  logic [LABEL_W-1:0]    out_label;
  logic                  record_end;
  logic                  record_started;     // beat 0 left, beat 7 not yet taken
  logic                  filler_sent;        // a filler beat was loaded into the open record

  assign record_end = out_accept & rec_tlast;

  // A record waiting in the buffer counts as open. The pipeline is then never
  // seen idle between the move and beat 0.
  assign rec_open = record_started | buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tdata <= '0;
      rec_tlast <= 1'b0;
      record_started <= 1'b0;
      out_label <= '0;
      aborting <= 1'b0;
      filler_sent <= 1'b0;
      free_valid <= 1'b0;
      free_label <= '0;
      rec_sent <= 1'b0;
    end else begin
      if (out_load) begin
        rec_tvalid <= 1'b1;
        if (stopping) begin
          rec_tdata <= FILLER;
        end else if (out_tail) begin
          rec_tdata <= 64'(tail);
        end else begin
          rec_tdata <= beat_word;
        end
        rec_tlast <= out_tail;
        out_label <= tail_label;
      end else if (out_accept) begin
        rec_tvalid <= 1'b0;
      end

      if (out_load && !out_tail && beat_index == 3'd0) begin
        record_started <= 1'b1;
      end else if (record_end) begin
        record_started <= 1'b0;
      end

      if (record_end) begin
        aborting <= 1'b0;
      end else if (core_reset_req && record_started) begin
        aborting <= 1'b1;
      end

      // A record whose beats were all loaded before the stage stopped leaves whole and counts,
      // even when the reset request came before its last beat was taken.
      filler_sent <= (filler_sent & ~record_end) | (out_load & stopping);

      free_valid <= record_end & ~aborting & ~core_reset_req;
      free_label <= out_label;
      rec_sent <= record_end & ~filler_sent;
    end
  end

  // CHECKS
  // The conversion reads the offered entry over two cycles, and the store
  // must hold it until it is taken.
  logic                  offer_waiting;
  logic [LINE_W-1:0]     offer_first_line_last;
  logic [SUMX_W-1:0]     offer_sum_x_last;
  logic [MOM_W-1:0]      offer_sum_y_last;
  logic [AREA_W-1:0]     offer_area_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_waiting <= 1'b0;
      offer_first_line_last <= '0;
      offer_sum_x_last <= '0;
      offer_sum_y_last <= '0;
      offer_area_last <= '0;
    end else begin
      offer_waiting <= ent_valid & ~ent_ready;
      offer_first_line_last <= offer_first_line;
      offer_sum_x_last <= offer_sum_x;
      offer_sum_y_last <= offer_sum_y;
      offer_area_last <= offer_area;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(offer_waiting && !stopping && !ent_valid));
      assert (!(offer_waiting && ent_valid && {offer_first_line, offer_sum_x, offer_sum_y, offer_area}
                != {offer_first_line_last, offer_sum_x_last, offer_sum_y_last, offer_area_last}));
      // beat 2 leaves after sum_y is corrected, beat 3 not before sum_y2
      assert (!(out_load && !out_tail && beat_index == 3'd2 && step == STEP_SUM_Y));
      assert (!(out_load && !out_tail && beat_index == 3'd3
                && (step == STEP_SUM_Y || step == STEP_SUM_XY || step == STEP_WAIT)));
    end
  end

endmodule
