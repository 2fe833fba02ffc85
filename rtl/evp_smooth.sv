// 3x3 smoothing and threshold of the selected channel, one line behind the input.
module evp_smooth
  import evp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             ff_valid,
  input  logic [COL_W-1:0]                 ff_col,
  input  logic                             ff_first,
  input  logic                             ff_last,
  input  logic                             ff_restart,
  input  logic [LINE_W-1:0]                ff_line,
  input  logic [CHANNELS*PIX_W-1:0]        ff_data,

  input  logic [15:0]                      threshold,
  input  logic [1:0]                       seg_channel,

  output logic                             sg_valid,
  output logic [COL_W-1:0]                 sg_col,
  output logic                             sg_first,
  output logic                             sg_last,
  output logic [LINE_W-1:0]                sg_line,
  output logic                             sg_mask,
  output logic [MOMENT_CHANNELS*PIX_W-1:0] sg_pix,

  input  logic                             bist_active,
  input  logic                             bist_en,
  input  logic                             bist_port,
  input  logic                             bist_we,
  input  logic                             bist_re,
  input  logic [7:0]                       bist_addr,
  input  logic                             bist_bg,
  input  logic                             bist_cmp,
  input  logic                             bist_clear,
  input  logic [1:0]                       bist_inject,
  output logic [1:0]                       bist_fail
);

  localparam int DELAY_W  = MOMENT_CHANNELS * PIX_W;
  localparam int SMOOTH_W = 16;
  localparam int VERT_W   = PIX_W + 2;

  // LINE START
  logic [1:0]          channel;
  logic [SMOOTH_W-1:0] threshold_line;
  logic                previous_valid;    // line y-1 exists
  logic                second_valid;      // line y-2 exists

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel        <= '0;
      threshold_line <= '0;
      previous_valid <= 1'b0;
      second_valid   <= 1'b0;
    end else if (ff_valid && ff_first) begin
      channel        <= seg_channel;
      threshold_line <= threshold;
      previous_valid <= !ff_restart;
      second_valid   <= !ff_restart && previous_valid;
    end
  end

  // STAGE 1
  // Column x reads word x of the line buffer. The pixel delay is read on
  // even columns and written on odd columns with the pair of this line.
  logic [31:0]               even_half;
  logic                      valid_s1;
  logic [COL_W-1:0]          col_s1;
  logic                      last_s1;
  logic [LINE_W-1:0]         line_s1;
  logic [CHANNELS*PIX_W-1:0] data_s1;
  logic                      even_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_half <= '0;
      valid_s1  <= 1'b0;
      col_s1    <= '0;
      last_s1   <= 1'b0;
      line_s1   <= '0;
      data_s1   <= '0;
      even_s1   <= 1'b0;
    end else begin
      if (ff_valid && !ff_col[0]) begin
        even_half <= ff_data[31:0];
      end
      valid_s1 <= ff_valid;
      col_s1   <= ff_col;
      last_s1  <= ff_last;
      line_s1  <= ff_line;
      data_s1  <= ff_data;
      even_s1  <= !ff_col[0];
    end
  end

  // MACROS
  logic [31:0] line_dout;
  logic [31:0] line_din;
  logic        line_write;
  logic [7:0]  line_write_addr;
  logic [63:0] delay_dout;
  logic        delay_men;
  logic        delay_wen;

  assign delay_men = ff_valid;
  assign delay_wen = ff_col[0];

  evp_sram_2p_256x32 u_line_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (ff_valid),
    .a_addr      (ff_col),
    .a_dout      (line_dout),
    .b_men       (line_write),
    .b_addr      (line_write_addr),
    .b_din       (line_din),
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

  evp_sram_1p_256x64 u_pix_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (delay_men),
    .wen         (delay_wen),
    .addr        ({1'b0, ff_col[7:1]}),
    .din         ({ff_data[31:0], even_half}),
    .bm          ({64{1'b1}}),
    .dout        (delay_dout),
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

  // STAGE 2
  logic [27:0]        line_q;
  logic [63:0]        delay_q;
  logic               valid_s2;
  logic [COL_W-1:0]   col_s2;
  logic               last_s2;
  logic [LINE_W-1:0]  line_s2;
  logic               even_s2;
  logic [PIX_W-1:0]   pixel_s2;           // selected channel, line y
  logic [3:0]         intensity_s2;       // bits 35 to 32, line y

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q       <= '0;
      delay_q      <= '0;
      valid_s2     <= 1'b0;
      col_s2       <= '0;
      last_s2      <= 1'b0;
      line_s2      <= '0;
      even_s2      <= 1'b0;
      pixel_s2     <= '0;
      intensity_s2 <= '0;
    end else begin
      line_q       <= line_dout[27:0];
      delay_q      <= delay_dout;
      valid_s2     <= valid_s1;
      col_s2       <= col_s1;
      last_s2      <= last_s1;
      line_s2      <= line_s1;
      even_s2      <= even_s1;
      pixel_s2     <= data_s1[PIX_W*channel +: PIX_W];
      intensity_s2 <= data_s1[DELAY_W-1:32];
    end
  end

  // LINE BUFFER WRITE
  // Word x becomes {delayed bits, line y-1, line y} for the next line. The
  // write trails the read of the same word by two columns.
  logic [PIX_W-1:0] above_1;              // line y-1
  logic [PIX_W-1:0] above_2;              // line y-2

  assign above_1         = line_q[PIX_W-1:0];
  assign above_2         = line_q[2*PIX_W-1:PIX_W];
  assign line_write      = valid_s2;
  assign line_write_addr = col_s2;
  assign line_din        = {4'b0, intensity_s2, above_1, pixel_s2};

  // The pair read on the even column is kept for the odd one, because the
  // macro output is only used in the cycle after the read.
  logic [31:0]        odd_half;
  logic [DELAY_W-1:0] delayed_s2;         // channels 0 to 2, line y-1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_half <= '0;
    end else if (valid_s2 && even_s2) begin
      odd_half <= delay_q[63:32];
    end
  end

  assign delayed_s2 = {line_q[27:24], even_s2 ? delay_q[31:0] : odd_half};

  // VERTICAL SUM
  logic [VERT_W-1:0]  vertical;
  logic [VERT_W-1:0]  vertical_s3;
  logic [DELAY_W-1:0] delayed_s3;
  logic               valid_s3;
  logic [COL_W-1:0]   col_s3;
  logic               last_s3;
  logic [LINE_W-1:0]  line_s3;

  assign vertical = VERT_W'(pixel_s2)
                  + (previous_valid ? {1'b0, above_1, 1'b0} : '0)
                  + (second_valid ? VERT_W'(above_2) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_s3 <= '0;
      delayed_s3  <= '0;
      valid_s3    <= 1'b0;
      col_s3      <= '0;
      last_s3     <= 1'b0;
      line_s3     <= '0;
    end else begin
      vertical_s3 <= vertical;
      delayed_s3  <= delayed_s2;
      valid_s3    <= valid_s2;
      col_s3      <= col_s2;
      last_s3     <= last_s2;
      line_s3     <= line_s2;
    end
  end

  // HORIZONTAL SUM AND THRESHOLD
  // Column x of line y completes column x-1 of line y-1. Column 255 is
  // finished in the next cycle with column 256 as zero.
  logic [VERT_W-1:0]  vertical_left2;
  logic [VERT_W-1:0]  vertical_left1;
  logic [DELAY_W-1:0] delayed_left1;
  logic [LINE_W-1:0]  segment_line;
  logic               flush;
  logic               emit;
  logic [VERT_W-1:0]  vertical_right;
  logic [SMOOTH_W-1:0] smoothed;

  assign emit           = previous_valid && ((valid_s3 && col_s3 != '0) || flush);
  assign vertical_right = flush ? '0 : vertical_s3;
  assign smoothed       = SMOOTH_W'(vertical_left2) + {1'b0, vertical_left1, 1'b0} + SMOOTH_W'(vertical_right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_left2 <= '0;
      vertical_left1 <= '0;
      delayed_left1  <= '0;
      segment_line   <= '0;
      flush          <= 1'b0;
    end else begin
      flush <= valid_s3 && last_s3;
      if (valid_s3) begin
        vertical_left2 <= (col_s3 == '0) ? '0 : vertical_left1;
        vertical_left1 <= vertical_s3;
        delayed_left1  <= delayed_s3;
      end
      if (valid_s3 && col_s3 == '0) begin
        segment_line <= line_s3 - LINE_W'(1);
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sg_valid <= 1'b0;
      sg_col   <= '0;
      sg_first <= 1'b0;
      sg_last  <= 1'b0;
      sg_line  <= '0;
      sg_mask  <= 1'b0;
      sg_pix   <= '0;
    end else begin
      sg_valid <= emit;
      sg_col   <= flush ? COL_W'(COLUMNS - 1) : col_s3 - COL_W'(1);
      sg_first <= emit && !flush && (col_s3 == COL_W'(1));
      sg_last  <= emit && flush;
      sg_line  <= segment_line;
      sg_mask  <= emit && (smoothed >= threshold_line);
      sg_pix   <= delayed_left1;
    end
  end

  // Bits 31 to 28 of the line buffer are written as zero.
  logic unused_line;
  assign unused_line = ^line_dout[31:28];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && ff_valid && line_write) begin
      assert (ff_col != line_write_addr);
    end
  end

endmodule
