// Pixel stream input with column and line counting and stream error handling.
module evp_pixel_in
  import evp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pix_tvalid,
  output logic                      pix_tready,
  input  logic [63:0]               pix_tdata,
  input  logic                      pix_tlast,

  input  logic                      stream_en,
  input  logic                      tables_ready,
  input  logic                      lc_wr_en,
  input  logic [LINE_W-1:0]         lc_wr_data,
  output logic [LINE_W-1:0]         line_count,

  output logic                      px_valid,
  output logic [COL_W-1:0]          px_col,
  output logic                      px_first,
  output logic                      px_last,
  output logic                      px_restart,    // with px_first: first line after a stream start
  output logic [LINE_W-1:0]         px_line,
  output logic [CHANNELS*PIX_W-1:0] px_data,

  output logic                      line_busy,
  output logic                      err_short,
  output logic                      err_long,
  output logic                      err_blank,
  output logic                      err_gap
);

  localparam int BLANK_CYCLES = 16;

  typedef enum logic [2:0] {
    WAIT,
    LINE,
    FILL,
    DISCARD,
    BLANK
  } state_t;

  state_t           state;
  logic [COL_W-1:0] column;
  logic [3:0]       blank_count;
  logic             blank_seen;
  logic             restart;

  logic             enable;
  logic             accept;
  logic             last_column;
  logic             blank_end;
  logic             boundary;

  assign enable      = stream_en & tables_ready;
  assign accept      = pix_tvalid & pix_tready;
  assign last_column = (column == COL_W'(COLUMNS - 1));
  assign blank_end   = (state == BLANK) && (blank_count == 4'(BLANK_CYCLES - 1));
  assign boundary    = (state == WAIT) || blank_end;

  // LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT;
      column      <= '0;
      blank_count <= '0;
      pix_tready  <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          column     <= '0;
          pix_tready <= enable;
          if (accept) begin
            column <= COL_W'(1);
            if (pix_tlast) begin
              state      <= FILL;
              pix_tready <= 1'b0;
            end else begin
              state      <= LINE;
              pix_tready <= 1'b1;
            end
          end
        end

        LINE: begin
          if (accept) begin
            column <= column + COL_W'(1);
            if (last_column && pix_tlast) begin
              state       <= BLANK;
              blank_count <= '0;
              pix_tready  <= 1'b0;
            end else if (last_column) begin
              state <= DISCARD;
            end else if (pix_tlast) begin
              state      <= FILL;
              pix_tready <= 1'b0;
            end
          end
        end

        FILL: begin
          column <= column + COL_W'(1);
          if (last_column) begin
            state       <= BLANK;
            blank_count <= '0;
          end
        end

        DISCARD: begin
          if (accept && pix_tlast) begin
            state       <= BLANK;
            blank_count <= '0;
            pix_tready  <= 1'b0;
          end
        end

        BLANK: begin
          blank_count <= blank_count + 4'd1;
          if (blank_end) begin
            state      <= WAIT;
            pix_tready <= enable;
          end
        end

        default: begin
          state      <= WAIT;
          pix_tready <= 1'b0;
        end
      endcase
    end
  end

  // STREAM START
  // A line that starts after the enable was seen low, after reset or after
  // BIST has no previous line in the line buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (state == WAIT && accept) begin
      restart <= 1'b0;
    end else if (boundary && !enable) begin
      restart <= 1'b1;
    end
  end

  // COLUMN OUTPUT
  logic column_out;
  logic fill_out;

  assign column_out = accept && ((state == WAIT) || (state == LINE));
  assign fill_out   = (state == FILL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid   <= 1'b0;
      px_col     <= '0;
      px_first   <= 1'b0;
      px_last    <= 1'b0;
      px_restart <= 1'b0;
      px_line    <= '0;
      px_data    <= '0;
    end else begin
      px_valid   <= column_out || fill_out;
      px_col     <= column;
      px_first   <= column_out && (state == WAIT);
      px_last    <= (column_out || fill_out) && last_column;
      px_restart <= column_out && (state == WAIT) && restart;
      px_line    <= line_count;
      px_data    <= column_out ? pix_tdata[CHANNELS*PIX_W-1:0] : '0;
    end
  end

  // LINE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (lc_wr_en) begin
      line_count <= lc_wr_data;
    end else if ((column_out || fill_out) && last_column) begin
      line_count <= line_count + LINE_W'(1);
    end
  end

  assign line_busy = (state != WAIT) || px_valid;

  // ERRORS
  // Blanking is counted from the source's last beat, which lies inside the
  // fill of a short line. tready stays low until the filled line has its
  // own 16 idle cycles as well.
  logic [4:0] quiet_count;
  logic       in_blanking;
  logic       early_beat;

  assign in_blanking = (state == FILL) || (state == BLANK);
  assign early_beat  = in_blanking && pix_tvalid && (quiet_count < 5'(BLANK_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 5'(BLANK_CYCLES);
    end else if (accept && pix_tlast) begin
      quiet_count <= '0;
    end else if (quiet_count < 5'(BLANK_CYCLES)) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_short  <= 1'b0;
      err_long   <= 1'b0;
      err_blank  <= 1'b0;
      blank_seen <= 1'b0;
    end else begin
      err_short  <= column_out && pix_tlast && !last_column;
      err_long   <= column_out && !pix_tlast && last_column;
      err_blank  <= early_beat && !blank_seen;
      blank_seen <= in_blanking && (blank_seen || early_beat);
    end
  end

  // GAP IN A LINE
  // pix_tready is high throughout the line state, so a low pix_tvalid there
  // is a missing beat. The flag keeps a line to one count.
  logic gap;
  logic gap_seen;

  assign gap = (state == LINE) && !pix_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_gap  <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      err_gap  <= gap && !gap_seen;
      gap_seen <= (state == LINE) && (gap_seen || gap);
    end
  end

  // pix_tdata[63:48] are zero by the port definition.
  logic unused_data;
  assign unused_data = ^pix_tdata[63:CHANNELS*PIX_W];

endmodule
