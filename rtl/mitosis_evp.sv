// Mitosis-EVP event processor top level.
module mitosis_evp
  import evp_pkg::*;
(
  input  logic        core_clk,
  input  logic        ctl_clk_en,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tlast,

  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic clk;
  logic ctl_clk;

  evp_clock_mux u_clock_mux (
    .clk0 (core_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (clk)
  );

  evp_clock_gate u_ctl_gate (
    .clk     (clk),
    .en      (ctl_clk_en),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  // RESETS
  // The synchronized core reset is also read as status by the registers.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ctl_reset_n;
  logic record_reset_n;
  logic core_in_reset;

  assign core_in_reset = !core_reset_n;

  evp_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n_in   (core_rst_n),
    .test_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_reset_n)
  );

  evp_reset_sync u_ctl_rst_sync (
    .clk        (ctl_clk),
    .rst_n_in   (ctl_rst_n),
    .test_rst_n (ctl_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ctl_reset_n)
  );

  // RECORD STAGE RESET
  // A core reset reaches the record stage only once no record is open, so
  // that the open record is finished with filler beats first. The request
  // stays set until the record stage has been reset, also when the core
  // reset ends earlier. With the control reset asserted as well, as at power
  // up, the record state is not trusted and the stage is reset at once.
  logic rec_open;
  logic record_pending;
  logic record_hold;
  logic record_release;

  assign record_hold = rec_open && ctl_reset_n;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_pending <= 1'b1;
    end else if (!record_reset_n || test_mode) begin
      record_pending <= 1'b0;
    end
  end

  // This flop drives the record reset synchronizer and has no reset of its
  // own, like the synchronizer flops.
  always_ff @(posedge clk) begin
    record_release <= !(record_pending && !record_hold);
  end

  // In test mode the record stage takes core_rst_n itself, because
  // record_release is a scan flop and would reset the stage during shift.
  // The request then has nothing to wait for and clears at the next edge.
  evp_reset_sync u_record_rst (
    .clk        (clk),
    .rst_n_in   (record_release),
    .test_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (record_reset_n)
  );

  // BIST BUS
  logic              bist_active;
  logic              bist_en;
  logic              bist_port;
  logic              bist_we;
  logic              bist_re;
  logic [7:0]        bist_addr;
  logic              bist_bg;
  logic              bist_cmp;
  logic              bist_clear;
  logic [MACROS-1:0] bist_inject_vec;
  logic [MACROS-1:0] bist_fail_vec;

  // CONTROL
  logic                      stream_en;
  logic [1:0]                seg_channel;
  logic [15:0]               threshold;
  logic                      lc_wr_en;
  logic [LINE_W-1:0]         lc_wr_data;
  logic [LINE_W-1:0]         line_count;
  logic                      coef_req;
  logic                      coef_we;
  logic [9:0]                coef_index;
  logic [31:0]               coef_wdata;
  logic [3:0]                coef_wstrb;
  logic                      coef_ack;
  logic [31:0]               coef_rdata;
  logic                      bist_start;
  logic                      bist_inject;
  logic [3:0]                bist_inject_sel;
  logic                      bist_busy;
  logic                      bist_done;
  logic [MACROS-1:0]         bist_fail;
  logic                      tables_ready;
  logic                      idle;

  // PIPELINE
  logic                      line_busy;
  logic                      err_short;
  logic                      err_long;
  logic                      err_blank;
  logic                      err_gap;
  logic                      err_lost;
  logic                      err_drop;
  logic                      rec_sent;
  logic                      labeler_busy;
  logic                      store_busy;

  logic                      px_valid;
  logic [COL_W-1:0]          px_col;
  logic                      px_first;
  logic                      px_last;
  logic                      px_restart;
  logic [LINE_W-1:0]         px_line;
  logic [CHANNELS*PIX_W-1:0] px_data;

  logic                      ff_valid;
  logic [COL_W-1:0]          ff_col;
  logic                      ff_first;
  logic                      ff_last;
  logic                      ff_restart;
  logic [LINE_W-1:0]         ff_line;
  logic [CHANNELS*PIX_W-1:0] ff_data;

  logic                             sg_valid;
  logic [COL_W-1:0]                 sg_col;
  logic                             sg_first;
  logic                             sg_last;
  logic [LINE_W-1:0]                sg_line;
  logic                             sg_mask;
  logic [MOMENT_CHANNELS*PIX_W-1:0] sg_pix;

  logic                             rd_valid;
  logic [COL_W-1:0]                 rd_col;
  logic                             rd_first;
  logic                             rd_last;
  logic [LINE_W-1:0]                rd_line;
  logic                             rd_mask;
  logic                             rd_start;
  logic                             rd_end;
  logic [MOMENT_CHANNELS*PIX_W-1:0] rd_pix;

  logic                      op_valid;
  logic                      op_kind;
  logic [LABEL_W-1:0]        op_label;
  logic [LABEL_W-1:0]        op_absorbed;
  logic                      op_new;
  logic                      op_lost;
  logic                      op_run_lost;
  logic [LINE_W-1:0]         op_line;
  logic                      close_valid;
  logic [LABEL_W-1:0]        close_label;
  logic                      close_ready;
  logic                      free_valid;
  logic [LABEL_W-1:0]        free_label;

  logic                                 ad_valid;
  logic [RUN_AREA_W-1:0]                ad_area;
  logic [COL_W-1:0]                     ad_x_min;
  logic [COL_W-1:0]                     ad_x_max;
  logic [LINE_W-1:0]                    ad_line;
  logic [RUN_SUMX_W-1:0]                ad_sum_x;
  logic [RUN_SUMX2_W-1:0]               ad_sum_x2;
  logic [MOM_W-1:0]                     ad_sum_y;
  logic [MOM_W-1:0]                     ad_sum_y2;
  logic [MOM_W-1:0]                     ad_sum_xy;
  logic [MOMENT_CHANNELS*RUN_SUM_W-1:0] ad_sum;
  logic [MOMENT_CHANNELS*RUN_SUMSQ_W-1:0] ad_sumsq;
  logic [MOMENT_CHANNELS*PIX_W-1:0]     ad_peak;

  logic                      ent_valid;
  logic [LABEL_W-1:0]        ent_label;
  logic [ENTRY_W-1:0]        ent_data;
  logic                      ent_dropped;
  logic                      ent_ready;

  // STATUS
  // The pixel input's busy span includes the 16 blanking cycles, which
  // cover the flat-field and smoothing latency up to the labeler.
  logic bist_busy_q;
  logic init_req;
  logic labeler_ready;

  assign idle         = !line_busy && !labeler_busy && !store_busy && !rec_open;
  assign init_req     = bist_busy_q && !bist_busy;
  assign tables_ready = labeler_ready && !bist_busy && !bist_busy_q;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  // PIXEL INPUT
  evp_pixel_in u_pixel_in (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tlast    (pix_tlast),
    .stream_en    (stream_en),
    .tables_ready (tables_ready),
    .lc_wr_en     (lc_wr_en),
    .lc_wr_data   (lc_wr_data),
    .line_count   (line_count),
    .px_valid     (px_valid),
    .px_col       (px_col),
    .px_first     (px_first),
    .px_last      (px_last),
    .px_restart   (px_restart),
    .px_line      (px_line),
    .px_data      (px_data),
    .line_busy    (line_busy),
    .err_short    (err_short),
    .err_long     (err_long),
    .err_blank    (err_blank),
    .err_gap      (err_gap)
  );

  // FLAT FIELD
  evp_flat_field u_flat_field (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .handshake_rst_n (ctl_reset_n),
    .px_valid    (px_valid),
    .px_col      (px_col),
    .px_first    (px_first),
    .px_last     (px_last),
    .px_restart  (px_restart),
    .px_line     (px_line),
    .px_data     (px_data),
    .ff_valid    (ff_valid),
    .ff_col      (ff_col),
    .ff_first    (ff_first),
    .ff_last     (ff_last),
    .ff_restart  (ff_restart),
    .ff_line     (ff_line),
    .ff_data     (ff_data),
    .coef_req    (coef_req),
    .coef_we     (coef_we),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_wstrb  (coef_wstrb),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_inject (bist_inject_vec[1:0]),
    .bist_fail   (bist_fail_vec[1:0])
  );

  // SMOOTHING AND THRESHOLD
  evp_smooth u_smooth (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .ff_valid    (ff_valid),
    .ff_col      (ff_col),
    .ff_first    (ff_first),
    .ff_last     (ff_last),
    .ff_restart  (ff_restart),
    .ff_line     (ff_line),
    .ff_data     (ff_data),
    .threshold   (threshold),
    .seg_channel (seg_channel),
    .sg_valid    (sg_valid),
    .sg_col      (sg_col),
    .sg_first    (sg_first),
    .sg_last     (sg_last),
    .sg_line     (sg_line),
    .sg_mask     (sg_mask),
    .sg_pix      (sg_pix),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_inject (bist_inject_vec[3:2]),
    .bist_fail   (bist_fail_vec[3:2])
  );

  // RUN DETECTION
  evp_run_detect u_run_detect (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .sg_valid (sg_valid),
    .sg_col   (sg_col),
    .sg_first (sg_first),
    .sg_last  (sg_last),
    .sg_line  (sg_line),
    .sg_mask  (sg_mask),
    .sg_pix   (sg_pix),
    .rd_valid (rd_valid),
    .rd_col   (rd_col),
    .rd_first (rd_first),
    .rd_last  (rd_last),
    .rd_line  (rd_line),
    .rd_mask  (rd_mask),
    .rd_start (rd_start),
    .rd_end   (rd_end),
    .rd_pix   (rd_pix)
  );

  // LABELER
  evp_labeler u_labeler (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_col       (rd_col),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_line      (rd_line),
    .rd_mask      (rd_mask),
    .rd_start     (rd_start),
    .rd_end       (rd_end),
    .init_req     (init_req),
    .tables_ready (labeler_ready),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_label     (op_label),
    .op_absorbed  (op_absorbed),
    .op_new       (op_new),
    .op_lost      (op_lost),
    .op_run_lost  (op_run_lost),
    .op_line      (op_line),
    .close_valid  (close_valid),
    .close_label  (close_label),
    .close_ready  (close_ready),
    .free_valid   (free_valid),
    .free_label   (free_label),
    .err_lost     (err_lost),
    .busy         (labeler_busy),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_inject  (bist_inject_vec[5:4]),
    .bist_fail    (bist_fail_vec[5:4])
  );

  // RUN SUMS
  evp_run_sums u_run_sums (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rd_valid  (rd_valid),
    .rd_col    (rd_col),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_line   (rd_line),
    .rd_mask   (rd_mask),
    .rd_start  (rd_start),
    .rd_end    (rd_end),
    .rd_pix    (rd_pix),
    .ad_valid  (ad_valid),
    .ad_area   (ad_area),
    .ad_x_min  (ad_x_min),
    .ad_x_max  (ad_x_max),
    .ad_line   (ad_line),
    .ad_sum_x  (ad_sum_x),
    .ad_sum_x2 (ad_sum_x2),
    .ad_sum_y  (ad_sum_y),
    .ad_sum_y2 (ad_sum_y2),
    .ad_sum_xy (ad_sum_xy),
    .ad_sum    (ad_sum),
    .ad_sumsq  (ad_sumsq),
    .ad_peak   (ad_peak)
  );

  // FEATURE STORE
  evp_feature_store u_feature_store (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en      (scan_en),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_label    (op_label),
    .op_absorbed (op_absorbed),
    .op_new      (op_new),
    .op_lost     (op_lost),
    .op_run_lost (op_run_lost),
    .op_line     (op_line),
    .ad_valid    (ad_valid),
    .ad_area     (ad_area),
    .ad_x_min    (ad_x_min),
    .ad_x_max    (ad_x_max),
    .ad_line     (ad_line),
    .ad_sum_x    (ad_sum_x),
    .ad_sum_x2   (ad_sum_x2),
    .ad_sum_y    (ad_sum_y),
    .ad_sum_y2   (ad_sum_y2),
    .ad_sum_xy   (ad_sum_xy),
    .ad_sum      (ad_sum),
    .ad_sumsq    (ad_sumsq),
    .ad_peak     (ad_peak),
    .close_valid (close_valid),
    .close_label (close_label),
    .close_ready (close_ready),
    .ent_valid   (ent_valid),
    .ent_label   (ent_label),
    .ent_data    (ent_data),
    .ent_dropped (ent_dropped),
    .ent_ready   (ent_ready),
    .err_drop    (err_drop),
    .busy        (store_busy),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_inject (bist_inject_vec[12:6]),
    .bist_fail   (bist_fail_vec[12:6])
  );

  // RECORD OUTPUT
  evp_record_out u_record_out (
    .clk            (clk),
    .rst_n          (record_reset_n),
    .core_reset_req (record_pending),
    .ent_valid      (ent_valid),
    .ent_label      (ent_label),
    .ent_data       (ent_data),
    .ent_dropped    (ent_dropped),
    .ent_ready      (ent_ready),
    .rec_tvalid     (rec_tvalid),
    .rec_tdata      (rec_tdata),
    .rec_tlast      (rec_tlast),
    .rec_tready     (rec_tready),
    .free_valid     (free_valid),
    .free_label     (free_label),
    .rec_sent       (rec_sent),
    .rec_open       (rec_open)
  );

  // REGISTERS
  evp_regs u_regs (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_reset_n),
    .core_clk        (clk),
    .core_rst_n      (core_reset_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .stream_en       (stream_en),
    .seg_channel     (seg_channel),
    .threshold       (threshold),
    .lc_wr_en        (lc_wr_en),
    .lc_wr_data      (lc_wr_data),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_inject_sel (bist_inject_sel),
    .line_count      (line_count),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .core_in_reset   (core_in_reset),
    .tables_ready    (tables_ready),
    .idle            (idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .err_short       (err_short),
    .err_long        (err_long),
    .err_blank       (err_blank),
    .err_lost        (err_lost),
    .err_drop        (err_drop),
    .rec_sent        (rec_sent),
    .err_gap         (err_gap)
  );

  // MEMORY BIST
  evp_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .start           (bist_start),
    .inject          (bist_inject),
    .inject_sel      (bist_inject_sel),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_inject_vec (bist_inject_vec),
    .bist_fail_vec   (bist_fail_vec)
  );

  // SCAN
  // The chains are stitched in the flow, so the outputs stay zero here.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
