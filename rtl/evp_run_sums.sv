// Per-run sums of area, position and intensity moments.
module evp_run_sums
  import evp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            rd_valid,
  input  logic [COL_W-1:0]                rd_col,
  input  logic                            rd_first,
  input  logic                            rd_last,
  input  logic [LINE_W-1:0]               rd_line,
  input  logic                            rd_mask,
  input  logic                            rd_start,
  input  logic                            rd_end,
  input  logic [MOMENT_CHANNELS*PIX_W-1:0] rd_pix,

  output logic                            ad_valid,
  output logic [RUN_AREA_W-1:0]           ad_area,
  output logic [COL_W-1:0]                ad_x_min,
  output logic [COL_W-1:0]                ad_x_max,
  output logic [LINE_W-1:0]               ad_line,
  output logic [RUN_SUMX_W-1:0]           ad_sum_x,
  output logic [RUN_SUMX2_W-1:0]          ad_sum_x2,
  output logic [MOM_W-1:0]                ad_sum_y,
  output logic [MOM_W-1:0]                ad_sum_y2,
  output logic [MOM_W-1:0]                ad_sum_xy,
  output logic [MOMENT_CHANNELS*RUN_SUM_W-1:0]   ad_sum,
  output logic [MOMENT_CHANNELS*RUN_SUMSQ_W-1:0] ad_sumsq,
  output logic [MOMENT_CHANNELS*PIX_W-1:0]       ad_peak
);

  localparam int ROWS = 30;
  localparam int SQUARE_W = 2 * PIX_W;
  localparam int COL_SQUARE_W = 2 * COL_W;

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

  // Partial product rows of a square: v_i * v_i at bit 2i, and the cross terms
  // v_i * v_j (j > i) once each at bit i + j + 1
  function automatic rows_t square_rows(row_t value, int width);
    rows_t rows;
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '0;
      if (i < width && value[i]) begin
        rows[i] = ((value >> (i + 1)) << (2 * i + 2)) | (row_t'(1) << (2 * i));
      end
    end
    return rows;
  endfunction

  // INPUT REGISTER
  logic [COL_W-1:0]                    s1_col;
  logic                                s1_first;
  logic [LINE_W-1:0]                   s1_line;
  logic                                s1_mask;
  logic                                s1_start;
  logic                                s1_end;
  logic [MOMENT_CHANNELS*PIX_W-1:0]    s1_pix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_col <= '0;
      s1_first <= 1'b0;
      s1_line <= '0;
      s1_mask <= 1'b0;
      s1_start <= 1'b0;
      s1_end <= 1'b0;
      s1_pix <= '0;
    end else begin
      s1_col <= rd_col;
      s1_first <= rd_valid & rd_first;
      s1_line <= rd_line;
      s1_mask <= rd_valid & rd_mask;
      s1_start <= rd_valid & rd_start;
      s1_end <= rd_valid & rd_end;
      s1_pix <= rd_pix;
    end
  end

  // SQUARES, CARRY-SAVE STAGE
  rows_t pix_rows [MOMENT_CHANNELS];
  rows_t pix_reduced [MOMENT_CHANNELS];
  rows_t col_rows;
  rows_t col_reduced;

  always_comb begin
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      pix_rows[k] = square_rows(row_t'(s1_pix[PIX_W*k +: PIX_W]), PIX_W);
      pix_reduced[k] = compress(pix_rows[k], PIX_W, 2);
    end
    col_rows = square_rows(row_t'(s1_col), COL_W);
    col_reduced = compress(col_rows, COL_W, 2);
  end

  logic [COL_W-1:0]                    s2_col;
  logic                                s2_mask;
  logic                                s2_start;
  logic                                s2_end;
  logic [LINE_W-1:0]                   s2_line;
  logic [MOMENT_CHANNELS*PIX_W-1:0]    s2_pix;
  logic [SQUARE_W-1:0]                 s2_pix_sum [MOMENT_CHANNELS];
  logic [SQUARE_W-1:0]                 s2_pix_carry [MOMENT_CHANNELS];
  logic [COL_SQUARE_W-1:0]             s2_col_sum;
  logic [COL_SQUARE_W-1:0]             s2_col_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_col <= '0;
      s2_mask <= 1'b0;
      s2_start <= 1'b0;
      s2_end <= 1'b0;
      s2_line <= '0;
      s2_pix <= '0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        s2_pix_sum[k] <= '0;
        s2_pix_carry[k] <= '0;
      end
      s2_col_sum <= '0;
      s2_col_carry <= '0;
    end else begin
      s2_col <= s1_col;
      s2_mask <= s1_mask;
      s2_start <= s1_start;
      s2_end <= s1_end;
      s2_line <= s1_line;
      s2_pix <= s1_pix;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        s2_pix_sum[k] <= SQUARE_W'(pix_reduced[k][0]);
        s2_pix_carry[k] <= SQUARE_W'(pix_reduced[k][1]);
      end
      s2_col_sum <= COL_SQUARE_W'(col_reduced[0]);
      s2_col_carry <= COL_SQUARE_W'(col_reduced[1]);
    end
  end

  // SQUARES, CARRY STAGE
  logic [COL_W-1:0]                    s3_col;
  logic                                s3_mask;
  logic                                s3_start;
  logic                                s3_end;
  logic [LINE_W-1:0]                   s3_line;
  logic [MOMENT_CHANNELS*PIX_W-1:0]    s3_pix;
  logic [SQUARE_W-1:0]                 s3_pix_square [MOMENT_CHANNELS];
  logic [COL_SQUARE_W-1:0]             s3_col_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_col <= '0;
      s3_mask <= 1'b0;
      s3_start <= 1'b0;
      s3_end <= 1'b0;
      s3_line <= '0;
      s3_pix <= '0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        s3_pix_square[k] <= '0;
      end
      s3_col_square <= '0;
    end else begin
      s3_col <= s2_col;
      s3_mask <= s2_mask;
      s3_start <= s2_start;
      s3_end <= s2_end;
      s3_line <= s2_line;
      s3_pix <= s2_pix;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        s3_pix_square[k] <= s2_pix_sum[k] + s2_pix_carry[k];
      end
      s3_col_square <= s2_col_sum + s2_col_carry;
    end
  end

  // LINE SQUARE
  // y^2 modulo 2^30 is formed once per line from the line number at column 0,
  // and is ready when column 0 reaches the accumulators. Rows from 15 up lie
  // above bit 29.
  rows_t line_rows;
  rows_t line_reduced;
  logic [MOM_W-1:0] line_part [2];
  logic [MOM_W-1:0] line_square;
  logic             line_part_valid;

  always_comb begin
    line_rows = square_rows(s1_line, LINE_W / 2);
    line_reduced = compress(line_rows, LINE_W / 2, 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_part[0] <= '0;
      line_part[1] <= '0;
      line_part_valid <= 1'b0;
      line_square <= '0;
    end else begin
      line_part_valid <= s1_first;
      if (s1_first) begin
        line_part[0] <= line_reduced[0];
        line_part[1] <= line_reduced[1];
      end
      if (line_part_valid) begin
        line_square <= line_part[0] + line_part[1];
      end
    end
  end

  // RUN ACCUMULATION
  // y and y^2 are summed per column, which gives area * y and area * y^2
  // modulo 2^30 without a multiplier.
  logic [RUN_AREA_W-1:0]    area_acc;
  logic [COL_W-1:0]         x_min_acc;
  logic [RUN_SUMX_W-1:0]    sum_x_acc;
  logic [RUN_SUMX2_W-1:0]   sum_x2_acc;
  logic [RUN_SUM_W-1:0]     sum_acc [MOMENT_CHANNELS];
  logic [RUN_SUMSQ_W-1:0]   sumsq_acc [MOMENT_CHANNELS];
  logic [PIX_W-1:0]         peak_acc [MOMENT_CHANNELS];
  logic [MOM_W-1:0]         sum_y_acc;
  logic [MOM_W-1:0]         sum_y2_acc;

  logic [RUN_AREA_W-1:0]    area_next;
  logic [COL_W-1:0]         x_min_next;
  logic [RUN_SUMX_W-1:0]    sum_x_next;
  logic [RUN_SUMX2_W-1:0]   sum_x2_next;
  logic [RUN_SUM_W-1:0]     sum_next [MOMENT_CHANNELS];
  logic [RUN_SUMSQ_W-1:0]   sumsq_next [MOMENT_CHANNELS];
  logic [PIX_W-1:0]         peak_next [MOMENT_CHANNELS];
  logic [PIX_W-1:0]         pixel [MOMENT_CHANNELS];
  logic [MOM_W-1:0]         sum_y_next;
  logic [MOM_W-1:0]         sum_y2_next;

  always_comb begin
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      pixel[k] = s3_pix[PIX_W*k +: PIX_W];
    end
    if (s3_start) begin
      area_next = RUN_AREA_W'(1);
      x_min_next = s3_col;
      sum_x_next = RUN_SUMX_W'(s3_col);
      sum_x2_next = RUN_SUMX2_W'(s3_col_square);
      sum_y_next = s3_line;
      sum_y2_next = line_square;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sum_next[k] = RUN_SUM_W'(pixel[k]);
        sumsq_next[k] = RUN_SUMSQ_W'(s3_pix_square[k]);
        peak_next[k] = pixel[k];
      end
    end else begin
      area_next = area_acc + RUN_AREA_W'(1);
      x_min_next = x_min_acc;
      sum_x_next = sum_x_acc + RUN_SUMX_W'(s3_col);
      sum_x2_next = sum_x2_acc + RUN_SUMX2_W'(s3_col_square);
      sum_y_next = sum_y_acc + s3_line;
      sum_y2_next = sum_y2_acc + line_square;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sum_next[k] = sum_acc[k] + RUN_SUM_W'(pixel[k]);
        sumsq_next[k] = sumsq_acc[k] + RUN_SUMSQ_W'(s3_pix_square[k]);
        peak_next[k] = (pixel[k] > peak_acc[k]) ? pixel[k] : peak_acc[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_acc <= '0;
      x_min_acc <= '0;
      sum_x_acc <= '0;
      sum_x2_acc <= '0;
      sum_y_acc <= '0;
      sum_y2_acc <= '0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sum_acc[k] <= '0;
        sumsq_acc[k] <= '0;
        peak_acc[k] <= '0;
      end
    end else if (s3_mask) begin
      area_acc <= area_next;
      x_min_acc <= x_min_next;
      sum_x_acc <= sum_x_next;
      sum_x2_acc <= sum_x2_next;
      sum_y_acc <= sum_y_next;
      sum_y2_acc <= sum_y2_next;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sum_acc[k] <= sum_next[k];
        sumsq_acc[k] <= sumsq_next[k];
        peak_acc[k] <= peak_next[k];
      end
    end
  end

  // RUN TOTALS
  // The totals stay in place until the addend leaves, two cycles later, because
  // kept runs end at least three columns apart.
  logic                     total_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      ad_area <= '0;
      ad_x_min <= '0;
      ad_x_max <= '0;
      ad_line <= '0;
      ad_sum_x <= '0;
      ad_sum_x2 <= '0;
      ad_sum_y <= '0;
      ad_sum_y2 <= '0;
      ad_sum <= '0;
      ad_sumsq <= '0;
      ad_peak <= '0;
    end else begin
      total_valid <= s3_end;
      if (s3_end) begin
        ad_area <= area_next;
        ad_x_min <= x_min_next;
        ad_x_max <= s3_col;
        ad_line <= s3_line;
        ad_sum_x <= sum_x_next;
        ad_sum_x2 <= sum_x2_next;
        ad_sum_y <= sum_y_next;
        ad_sum_y2 <= sum_y2_next;
        for (int k = 0; k < MOMENT_CHANNELS; k++) begin
          ad_sum[RUN_SUM_W*k +: RUN_SUM_W] <= sum_next[k];
          ad_sumsq[RUN_SUMSQ_W*k +: RUN_SUMSQ_W] <= sumsq_next[k];
          ad_peak[PIX_W*k +: PIX_W] <= peak_next[k];
        end
      end
    end
  end

  // X-Y PRODUCT
  rows_t sum_x_line_rows;
  rows_t sum_x_line_reduced;

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      sum_x_line_rows[j] = '0;
    end
    for (int j = 0; j < RUN_SUMX_W; j++) begin
      sum_x_line_rows[j] = ad_sum_x[j] ? (ad_line << j) : '0;
    end
    sum_x_line_reduced = compress(sum_x_line_rows, RUN_SUMX_W, 2);
  end

  logic             product_valid;
  logic [MOM_W-1:0] sum_xy_part [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      ad_valid <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        sum_xy_part[j] <= '0;
      end
      ad_sum_xy <= '0;
    end else begin
      product_valid <= total_valid;
      ad_valid <= product_valid;
      if (total_valid) begin
        for (int j = 0; j < 2; j++) begin
          sum_xy_part[j] <= sum_x_line_reduced[j];
        end
      end
      if (product_valid) begin
        ad_sum_xy <= sum_xy_part[0] + sum_xy_part[1];
      end
    end
  end

endmodule
