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

  // COLUMN TERMS
  // The columns of a line arrive in order from column 0. x^2 and x * y are
  // kept as running values that grow by 2x + 1 and by y from one column to
  // the next, with no multiplier.
  logic                     mask;
  logic                     start;
  logic [PIX_W-1:0]         pixel [MOMENT_CHANNELS];
  logic [COL_SQUARE_W-1:0]  col_square_run;
  logic [MOM_W-1:0]         col_line_run;
  logic [COL_SQUARE_W-1:0]  col_square;              // x^2 of this column
  logic [MOM_W-1:0]         col_line;                // x * y of this column, modulo 2^30

  always_comb begin
    mask = rd_valid & rd_mask;
    start = rd_valid & rd_start;
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      pixel[k] = rd_pix[PIX_W*k +: PIX_W];
    end
    col_square = rd_first ? '0 : col_square_run;
    col_line = rd_first ? '0 : col_line_run;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_square_run <= '0;
      col_line_run <= '0;
    end else if (rd_valid) begin
      col_square_run <= col_square + COL_SQUARE_W'({rd_col, 1'b0}) + COL_SQUARE_W'(1);
      col_line_run <= col_line + rd_line;
    end
  end

  // FIRST STAGE SUMS
  // These totals are final one edge after the run's last column and stay in
  // place for two cycles, because the next kept run starts at least two
  // columns later.
  logic [RUN_AREA_W-1:0]    area_acc;
  logic [COL_W-1:0]         x_min_acc;
  logic [COL_W-1:0]         x_max_acc;
  logic [LINE_W-1:0]        line_acc;
  logic [RUN_SUMX_W-1:0]    sum_x_acc;
  logic [RUN_SUMX2_W-1:0]   sum_x2_acc;
  logic [MOM_W-1:0]         sum_y_acc;
  logic [MOM_W-1:0]         sum_xy_acc;
  logic [RUN_SUM_W-1:0]     sum_acc [MOMENT_CHANNELS];
  logic [PIX_W-1:0]         peak_acc [MOMENT_CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_acc <= '0;
      x_min_acc <= '0;
      x_max_acc <= '0;
      line_acc <= '0;
      sum_x_acc <= '0;
      sum_x2_acc <= '0;
      sum_y_acc <= '0;
      sum_xy_acc <= '0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sum_acc[k] <= '0;
        peak_acc[k] <= '0;
      end
    end else if (mask) begin
      x_max_acc <= rd_col;
      line_acc <= rd_line;
      if (start) begin
        area_acc <= RUN_AREA_W'(1);
        x_min_acc <= rd_col;
        sum_x_acc <= RUN_SUMX_W'(rd_col);
        sum_x2_acc <= RUN_SUMX2_W'(col_square);
        sum_y_acc <= rd_line;
        sum_xy_acc <= col_line;
        for (int k = 0; k < MOMENT_CHANNELS; k++) begin
          sum_acc[k] <= RUN_SUM_W'(pixel[k]);
          peak_acc[k] <= pixel[k];
        end
      end else begin
        area_acc <= area_acc + RUN_AREA_W'(1);
        sum_x_acc <= sum_x_acc + RUN_SUMX_W'(rd_col);
        sum_x2_acc <= sum_x2_acc + RUN_SUMX2_W'(col_square);
        sum_y_acc <= sum_y_acc + rd_line;
        sum_xy_acc <= sum_xy_acc + col_line;
        for (int k = 0; k < MOMENT_CHANNELS; k++) begin
          sum_acc[k] <= sum_acc[k] + RUN_SUM_W'(pixel[k]);
          if (pixel[k] > peak_acc[k]) begin
            peak_acc[k] <= pixel[k];
          end
        end
      end
    end
  end

  // SQUARES
  // Pixel squares and y^2 modulo 2^30 leave this stage in carry-save form and
  // are added in the second stage. Rows of y^2 from 15 up lie above bit 29.
  rows_t            pix_rows [MOMENT_CHANNELS];
  rows_t            pix_reduced [MOMENT_CHANNELS];
  rows_t            line_rows;
  rows_t            line_reduced;
  logic             mask_late;
  logic             start_late;
  logic [SQUARE_W-1:0]  pix_square_sum [MOMENT_CHANNELS];
  logic [SQUARE_W-1:0]  pix_square_carry [MOMENT_CHANNELS];
  logic [MOM_W-1:0]     line_square_sum;
  logic [MOM_W-1:0]     line_square_carry;

  always_comb begin
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      pix_rows[k] = square_rows(row_t'(pixel[k]), PIX_W);
      pix_reduced[k] = compress(pix_rows[k], PIX_W, 2);
    end
    line_rows = square_rows(rd_line, LINE_W / 2);
    line_reduced = compress(line_rows, LINE_W / 2, 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_late <= 1'b0;
      start_late <= 1'b0;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        pix_square_sum[k] <= '0;
        pix_square_carry[k] <= '0;
      end
      line_square_sum <= '0;
      line_square_carry <= '0;
    end else begin
      mask_late <= mask;
      start_late <= start;
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        pix_square_sum[k] <= SQUARE_W'(pix_reduced[k][0]);
        pix_square_carry[k] <= SQUARE_W'(pix_reduced[k][1]);
      end
      line_square_sum <= line_reduced[0];
      line_square_carry <= line_reduced[1];
    end
  end

  // SECOND STAGE SUMS
  logic [RUN_SUMSQ_W-1:0]   sumsq_acc [MOMENT_CHANNELS];
  logic [MOM_W-1:0]         sum_y2_acc;
  logic [RUN_SUMSQ_W-1:0]   sumsq_base [MOMENT_CHANNELS];
  logic [MOM_W-1:0]         sum_y2_base;

  always_comb begin
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      sumsq_base[k] = start_late ? '0 : sumsq_acc[k];
    end
    sum_y2_base = start_late ? '0 : sum_y2_acc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sumsq_acc[k] <= '0;
      end
      sum_y2_acc <= '0;
    end else if (mask_late) begin
      for (int k = 0; k < MOMENT_CHANNELS; k++) begin
        sumsq_acc[k] <= sumsq_base[k] + RUN_SUMSQ_W'(pix_square_sum[k]) + RUN_SUMSQ_W'(pix_square_carry[k]);
      end
      sum_y2_acc <= sum_y2_base + line_square_sum + line_square_carry;
    end
  end

  // ADDEND
  // The addend leaves two cycles after the run's last column, when both stages
  // hold the run's totals.
  logic end_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_late <= 1'b0;
      ad_valid <= 1'b0;
    end else begin
      end_late <= rd_valid & rd_end;
      ad_valid <= end_late;
    end
  end

  always_comb begin
    ad_area = area_acc;
    ad_x_min = x_min_acc;
    ad_x_max = x_max_acc;
    ad_line = line_acc;
    ad_sum_x = sum_x_acc;
    ad_sum_x2 = sum_x2_acc;
    ad_sum_y = sum_y_acc;
    ad_sum_y2 = sum_y2_acc;
    ad_sum_xy = sum_xy_acc;
    for (int k = 0; k < MOMENT_CHANNELS; k++) begin
      ad_sum[RUN_SUM_W*k +: RUN_SUM_W] = sum_acc[k];
      ad_sumsq[RUN_SUMSQ_W*k +: RUN_SUMSQ_W] = sumsq_acc[k];
      ad_peak[PIX_W*k +: PIX_W] = peak_acc[k];
    end
  end

  // CHECKS
  // The running column terms need the columns of a line in order from 0, and
  // the totals need the next run to start at least two columns after an end.
  logic [COL_W-1:0] last_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_col <= '0;
    end else if (rd_valid) begin
      last_col <= rd_col;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && (rd_first != (rd_col == '0))));
      assert (!(rd_valid && !rd_first && rd_col != last_col + COL_W'(1)));
      assert (!(start && end_late));
    end
  end

endmodule
