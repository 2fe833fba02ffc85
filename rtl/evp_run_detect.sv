// Run detection on the segmented mask, with runs of one pixel dropped.
module evp_run_detect
  import evp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // SEGMENTED COLUMNS
  input  logic                              sg_valid,
  input  logic [COL_W-1:0]                  sg_col,
  input  logic                              sg_first,
  input  logic                              sg_last,
  input  logic [LINE_W-1:0]                 sg_line,
  input  logic                              sg_mask,
  input  logic [MOMENT_CHANNELS*PIX_W-1:0]  sg_pix,

  // RUN COLUMNS
  output logic                              rd_valid,
  output logic [COL_W-1:0]                  rd_col,
  output logic                              rd_first,
  output logic                              rd_last,
  output logic [LINE_W-1:0]                 rd_line,
  output logic                              rd_mask,
  output logic                              rd_start,
  output logic                              rd_end,
  output logic [MOMENT_CHANNELS*PIX_W-1:0]  rd_pix
);

  // HELD COLUMN
  logic                              held_valid;
  logic [COL_W-1:0]                  held_col;
  logic                              held_first;
  logic                              held_last;
  logic [LINE_W-1:0]                 held_line;
  logic                              held_mask;
  logic [MOMENT_CHANNELS*PIX_W-1:0]  held_pix;
  logic                              left_mask;   // mask of the column before the held one

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_col   <= '0;
      held_first <= 1'b0;
      held_last  <= 1'b0;
      held_line  <= '0;
      held_mask  <= 1'b0;
      held_pix   <= '0;
      left_mask  <= 1'b0;
    end else begin
      held_valid <= sg_valid;
      held_col   <= sg_col;
      held_first <= sg_first;
      held_last  <= sg_last;
      held_line  <= sg_line;
      held_mask  <= sg_valid & sg_mask;
      held_pix   <= sg_pix;
      left_mask  <= held_mask;
    end
  end

  // NEIGHBOURS AND RUN MARKS
  // The right neighbour is the column arriving now, since a line's columns come on consecutive
  // cycles. A gap inside a line, which is outside the protocol, only splits the run at the gap.
  logic has_left;
  logic has_right;
  logic kept;

  assign has_left  = held_mask & ~held_first & left_mask;
  assign has_right = held_mask & ~held_last & sg_valid & ~sg_first & sg_mask;
  assign kept      = held_valid & held_mask & (has_left | has_right);

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_col   <= '0;
      rd_first <= 1'b0;
      rd_last  <= 1'b0;
      rd_line  <= '0;
      rd_mask  <= 1'b0;
      rd_start <= 1'b0;
      rd_end   <= 1'b0;
      rd_pix   <= '0;
    end else begin
      rd_valid <= held_valid;
      rd_col   <= held_col;
      rd_first <= held_valid & held_first;
      rd_last  <= held_valid & held_last;
      rd_line  <= held_line;
      rd_mask  <= kept;
      rd_start <= kept & ~has_left;
      rd_end   <= kept & ~has_right;
      rd_pix   <= held_pix;
    end
  end

endmodule
