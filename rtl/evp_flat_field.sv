// Per-column offset and gain correction of all four channels.
module evp_flat_field
  import evp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      handshake_rst_n,   // control reset, for the coefficient handshake

  input  logic                      px_valid,
  input  logic [COL_W-1:0]          px_col,
  input  logic                      px_first,
  input  logic                      px_last,
  input  logic                      px_restart,
  input  logic [LINE_W-1:0]         px_line,
  input  logic [CHANNELS*PIX_W-1:0] px_data,

  output logic                      ff_valid,
  output logic [COL_W-1:0]          ff_col,
  output logic                      ff_first,
  output logic                      ff_last,
  output logic                      ff_restart,
  output logic [LINE_W-1:0]         ff_line,
  output logic [CHANNELS*PIX_W-1:0] ff_data,

  input  logic                      coef_req,
  input  logic                      coef_we,
  input  logic [9:0]                coef_index,
  input  logic [31:0]               coef_wdata,
  input  logic [3:0]                coef_wstrb,
  output logic                      coef_ack,
  output logic [31:0]               coef_rdata,

  input  logic                      bist_active,
  input  logic                      bist_en,
  input  logic                      bist_port,
  input  logic                      bist_we,
  input  logic                      bist_re,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_bg,
  input  logic                      bist_cmp,
  input  logic                      bist_clear,
  input  logic [1:0]                bist_inject,
  output logic [1:0]                bist_fail
);

  localparam int GAIN_W    = 16;
  localparam int GAIN_FRAC = 12;
  localparam int STAGES    = 5;             // px to ff
  localparam logic [PIX_W-1:0] PIX_MAX = '1;

  // COEFFICIENT ACCESS
  // The request is registered first. The access takes a cycle in which no
  // column reads the macros, so a line defers it to the blanking.
  typedef enum logic [1:0] {
    IDLE,
    READ_WAIT,
    READ_DATA,
    ACK
  } access_t;

  access_t      access_state;
  logic         request_q;
  logic         access_go;
  logic [1:0]   read_channel;
  logic [127:0] coef_q;

  assign access_go = request_q && (access_state == IDLE) && !px_valid;

  // The handshake runs on the control reset, so that an access already
  // requested completes and is acknowledged across a core reset. Its outcome
  // then agrees with the response that the control side gives.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_q    <= 1'b0;
      access_state <= IDLE;
      read_channel <= '0;
      coef_ack     <= 1'b0;
      coef_rdata   <= '0;
    end else begin
      request_q <= coef_req;
      case (access_state)
        IDLE: begin
          if (access_go && coef_we) begin
            access_state <= ACK;
            coef_ack     <= 1'b1;
          end else if (access_go) begin
            access_state <= READ_WAIT;
            read_channel <= coef_index[1:0];
          end
        end

        READ_WAIT: begin
          access_state <= READ_DATA;
        end

        // Take the data now, because a column read may follow the access.
        READ_DATA: begin
          access_state <= ACK;
          coef_rdata   <= coef_q[32*read_channel +: 32];
          coef_ack     <= 1'b1;
        end

        ACK: begin
          if (!request_q) begin
            access_state <= IDLE;
            coef_ack     <= 1'b0;
          end
        end

        default: begin
          access_state <= IDLE;
          coef_ack     <= 1'b0;
        end
      endcase
    end
  end

  // MACRO PORTS
  logic [7:0]  mem_addr;
  logic [1:0]  mem_men;
  logic        mem_wen;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [31:0] lane_mask;
  logic [63:0] mem_dout [2];

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_lane
    assign lane_mask[8*byte_index +: 8] = {8{coef_wstrb[byte_index]}};
  end

  assign mem_addr   = px_valid ? px_col : coef_index[9:2];
  assign mem_wen    = access_go && coef_we;
  assign mem_din    = {coef_wdata, coef_wdata};
  assign mem_bm     = coef_index[0] ? {lane_mask, 32'h0} : {32'h0, lane_mask};
  assign mem_men[0] = px_valid || (access_go && !coef_index[1]);
  assign mem_men[1] = px_valid || (access_go && coef_index[1]);

  evp_sram_1p_256x64 u_ff_coef0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (mem_men[0]),
    .wen         (mem_wen),
    .addr        (mem_addr),
    .din         (mem_din),
    .bm          (mem_bm),
    .dout        (mem_dout[0]),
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

  evp_sram_1p_256x64 u_ff_coef1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (mem_men[1]),
    .wen         (mem_wen),
    .addr        (mem_addr),
    .din         (mem_din),
    .bm          (mem_bm),
    .dout        (mem_dout[1]),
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

  // DOUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
    end else begin
      coef_q <= {mem_dout[1], mem_dout[0]};
    end
  end

  // STREAM DELAY
  logic                      valid_pipe   [STAGES];
  logic [COL_W-1:0]          col_pipe     [STAGES];
  logic                      first_pipe   [STAGES];
  logic                      last_pipe    [STAGES];
  logic                      restart_pipe [STAGES];
  logic [LINE_W-1:0]         line_pipe    [STAGES];
  logic [CHANNELS*PIX_W-1:0] pixel_s1;
  logic [CHANNELS*PIX_W-1:0] pixel_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        valid_pipe[i]   <= 1'b0;
        col_pipe[i]     <= '0;
        first_pipe[i]   <= 1'b0;
        last_pipe[i]    <= 1'b0;
        restart_pipe[i] <= 1'b0;
        line_pipe[i]    <= '0;
      end
      pixel_s1 <= '0;
      pixel_s2 <= '0;
    end else begin
      valid_pipe[0]   <= px_valid;
      col_pipe[0]     <= px_col;
      first_pipe[0]   <= px_first;
      last_pipe[0]    <= px_last;
      restart_pipe[0] <= px_restart;
      line_pipe[0]    <= px_line;
      for (int i = 1; i < STAGES; i++) begin
        valid_pipe[i]   <= valid_pipe[i-1];
        col_pipe[i]     <= col_pipe[i-1];
        first_pipe[i]   <= first_pipe[i-1];
        last_pipe[i]    <= last_pipe[i-1];
        restart_pipe[i] <= restart_pipe[i-1];
        line_pipe[i]    <= line_pipe[i-1];
      end
      pixel_s1 <= px_data;
      pixel_s2 <= pixel_s1;
    end
  end

  // CORRECTION
  // The 12x16 product is split on the gain byte boundary, so that each
  // stage holds one 12x8 multiply and the final add.
  logic [PIX_W-1:0]  difference   [CHANNELS];
  logic [GAIN_W-1:0] gain         [CHANNELS];
  logic [PIX_W+7:0]  product_low  [CHANNELS];
  logic [PIX_W+7:0]  product_high [CHANNELS];
  logic [PIX_W-1:0]  corrected    [CHANNELS];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    logic [PIX_W-1:0]         pixel;
    logic [PIX_W-1:0]         offset;
    logic [GAIN_W-1:0]        gain_word;
    logic [PIX_W+GAIN_W:0]    rounded;
    logic [PIX_W+GAIN_W-GAIN_FRAC:0] scaled;

    assign pixel     = pixel_s2[PIX_W*k +: PIX_W];
    assign offset    = coef_q[32*k +: PIX_W];
    assign gain_word = coef_q[32*k+PIX_W +: GAIN_W];

    // offset and clamp
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference[k] <= '0;
        gain[k]       <= '0;
      end else begin
        difference[k] <= (pixel > offset) ? pixel - offset : '0;
        gain[k]       <= gain_word;
      end
    end

    // partial products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_low[k]  <= '0;
        product_high[k] <= '0;
      end else begin
        product_low[k]  <= difference[k] * gain[k][7:0];
        product_high[k] <= difference[k] * gain[k][15:8];
      end
    end

    // sum, round and saturate
    assign rounded = {9'b0, product_low[k]} + {1'b0, product_high[k], 8'b0} + 29'(1 << (GAIN_FRAC - 1));
    assign scaled  = (PIX_W+GAIN_W-GAIN_FRAC+1)'(rounded >> GAIN_FRAC);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corrected[k] <= '0;
      end else begin
        corrected[k] <= (scaled > 17'(PIX_MAX)) ? PIX_MAX : scaled[PIX_W-1:0];
      end
    end

    assign ff_data[PIX_W*k +: PIX_W] = corrected[k];
  end

  assign ff_valid   = valid_pipe[STAGES-1];
  assign ff_col     = col_pipe[STAGES-1];
  assign ff_first   = first_pipe[STAGES-1];
  assign ff_last    = last_pipe[STAGES-1];
  assign ff_restart = restart_pipe[STAGES-1];
  assign ff_line    = line_pipe[STAGES-1];

endmodule
