// AXI4-Lite register file, event counters and requests into the core.
module evp_regs
  import evp_pkg::*;
(
  input  logic              ctl_clk,
  input  logic              ctl_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [15:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [15:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  output logic              stream_en,
  output logic [1:0]        seg_channel,
  output logic [15:0]       threshold,
  output logic              lc_wr_en,
  output logic [LINE_W-1:0] lc_wr_data,
  output logic              coef_req,
  output logic              coef_we,
  output logic [9:0]        coef_index,
  output logic [31:0]       coef_wdata,
  output logic [3:0]        coef_wstrb,
  output logic              bist_start,
  output logic              bist_inject,
  output logic [3:0]        bist_inject_sel,

  input  logic [LINE_W-1:0] line_count,
  input  logic              coef_ack,
  input  logic [31:0]       coef_rdata,
  input  logic              core_in_reset,
  input  logic              tables_ready,
  input  logic              idle,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic              err_short,
  input  logic              err_long,
  input  logic              err_blank,
  input  logic              err_lost,
  input  logic              err_drop,
  input  logic              rec_sent,
  input  logic              err_gap
);

  localparam logic [31:0] ID_VALUE = 32'h4556_5031;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam int          COUNTERS = 6;
  localparam int          COUNT_W  = 16;

  // Register offsets
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h000C;
  localparam logic [15:0] ADDR_LINE_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_ERR_SHORT   = 16'h0014;
  localparam logic [15:0] ADDR_ERR_GAP     = 16'h002C;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0030;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0034;

  // Core commands, after the counter clears 0 to 5
  localparam logic [3:0] CMD_LINE_COUNT = 4'd6;
  localparam logic [3:0] CMD_BIST_START = 4'd7;

  // Counter 6 (ERR_GAP) would decode as CMD_LINE_COUNT on three bits, so its
  // clear also sets bit 3.
  localparam int GAP_INDEX = 6;

  function automatic logic [3:0] clear_command(input logic [2:0] index);
    return {index == 3'(GAP_INDEX), index};
  endfunction

  // ADDRESS SLOTS
  // One slot per channel. A write is executed once address and data are
  // both held, and ahead of a read held in the same cycle.
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:0] read_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take      = axil_awvalid && axil_awready;
  assign w_take       = axil_wvalid && axil_wready;
  assign ar_take      = axil_arvalid && axil_arready;
  assign write_done   = axil_bvalid && axil_bready;
  assign read_done    = axil_rvalid && axil_rready;
  assign aw_full_next = (aw_full || aw_take) && !write_done;
  assign w_full_next  = (w_full || w_take) && !write_done;
  assign ar_full_next = (ar_full || ar_take) && !read_done;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      ar_full      <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      write_strb   <= '0;
      read_addr    <= '0;
    end else begin
      aw_full      <= aw_full_next;
      w_full       <= w_full_next;
      ar_full      <= ar_full_next;
      axil_awready <= !aw_full_next;
      axil_wready  <= !w_full_next;
      axil_arready <= !ar_full_next;
      if (aw_take) begin
        write_addr <= axil_awaddr;
      end
      if (w_take) begin
        write_data <= axil_wdata;
        write_strb <= axil_wstrb;
      end
      if (ar_take) begin
        read_addr <= axil_araddr;
      end
    end
  end

  // DECODE
  logic        write_aligned;
  logic        read_aligned;
  logic        write_coef;
  logic        read_coef;
  logic        write_counter;
  logic [2:0]  write_counter_index;
  logic        read_counter;
  logic [2:0]  read_counter_index;

  assign write_aligned       = (write_addr[1:0] == 2'b00);
  assign read_aligned        = (read_addr[1:0] == 2'b00);
  assign write_coef          = write_aligned && (write_addr[15:12] == 4'h1);
  assign read_coef           = read_aligned && (read_addr[15:12] == 4'h1);
  assign write_counter       = write_aligned && (write_addr >= ADDR_ERR_SHORT) && (write_addr <= ADDR_ERR_GAP);
  assign read_counter        = read_aligned && (read_addr >= ADDR_ERR_SHORT) && (read_addr <= ADDR_ERR_GAP);
  assign write_counter_index = 3'((write_addr - ADDR_ERR_SHORT) >> 2);
  assign read_counter_index  = 3'((read_addr - ADDR_ERR_SHORT) >> 2);

  // ACCESS ENGINE
  typedef enum logic [2:0] {
    IDLE,
    CORE_WAIT,
    CORE_RELEASE,
    COEF_WAIT,
    COEF_RELEASE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } engine_t;

  engine_t                 engine;
  logic                    engine_write;
  logic                    coef_spoiled;      // core reset seen during a coefficient read
  logic                    core_req;
  logic                    core_ack;
  logic [2:0]              core_cmd;
  logic                    core_cmd_gap;      // command bit 3
  logic [COUNT_W-1:0]      count [COUNTERS];
  logic [COUNT_W-1:0]      gap_count;         // counter 6, ERR_GAP
  logic [31:0]             read_value;
  logic                    read_ok;
  logic                    write_ready;
  logic                    start_bit;

  assign write_ready = aw_full && w_full && !axil_bvalid;
  assign start_bit   = write_data[0];

  // Register read
  always_comb begin
    read_value = '0;
    read_ok    = read_aligned;
    if (read_counter) begin
      read_value = {16'h0, (read_counter_index == 3'(GAP_INDEX)) ? gap_count : count[read_counter_index]};
    end else begin
      case (read_addr)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_CTRL:        read_value = {29'h0, seg_channel, stream_en};
        ADDR_STATUS:      read_value = {28'h0, core_in_reset, bist_busy, idle, tables_ready};
        ADDR_THRESHOLD:   read_value = {16'h0, threshold};
        ADDR_LINE_COUNT:  read_value = {2'b0, line_count};
        ADDR_BIST_CTRL:   read_value = {24'h0, bist_inject_sel, 2'b0, bist_inject, 1'b0};
        ADDR_BIST_STATUS: read_value = {3'b0, bist_fail, 14'h0, bist_busy, bist_done};
        default:          read_ok    = 1'b0;
      endcase
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      engine          <= IDLE;
      engine_write    <= 1'b0;
      coef_spoiled    <= 1'b0;
      stream_en       <= 1'b0;
      seg_channel     <= '0;
      threshold       <= '0;
      lc_wr_data      <= '0;
      bist_inject     <= 1'b0;
      bist_inject_sel <= '0;
      coef_req        <= 1'b0;
      coef_we         <= 1'b0;
      coef_index      <= '0;
      coef_wdata      <= '0;
      coef_wstrb      <= '0;
      core_req        <= 1'b0;
      core_cmd        <= '0;
      axil_bvalid     <= 1'b0;
      axil_bresp      <= OKAY;
      axil_rvalid     <= 1'b0;
      axil_rresp      <= OKAY;
      axil_rdata      <= '0;
    end else begin
      if (write_done) begin
        axil_bvalid <= 1'b0;
      end
      if (read_done) begin
        axil_rvalid <= 1'b0;
      end

      case (engine)
        IDLE: begin
          if (write_ready) begin
            engine_write <= 1'b1;
            axil_bresp   <= OKAY;
            engine       <= WRITE_RESPONSE;
            if (!write_aligned) begin
              axil_bresp <= SLVERR;
            end else if (write_coef) begin
              if (core_in_reset || bist_busy) begin
                axil_bresp <= SLVERR;
              end else begin
                coef_req   <= 1'b1;
                coef_we    <= 1'b1;
                coef_index <= write_addr[11:2];
                coef_wdata <= {4'h0, write_data[27:0]};
                coef_wstrb <= write_strb;
                coef_spoiled <= 1'b0;
                engine     <= COEF_WAIT;
              end
            end else if (write_counter) begin
              core_req <= 1'b1;
              core_cmd <= write_counter_index;
              engine   <= CORE_WAIT;
            end else begin
              case (write_addr)
                ADDR_ID: begin
                end
                ADDR_STATUS: begin
                end
                ADDR_BIST_STATUS: begin
                end
                ADDR_CTRL: begin
                  stream_en   <= write_data[0];
                  seg_channel <= write_data[2:1];
                end
                ADDR_THRESHOLD: begin
                  threshold <= write_data[15:0];
                end
                ADDR_LINE_COUNT: begin
                  if (!idle || stream_en || core_in_reset) begin
                    axil_bresp <= SLVERR;
                  end else begin
                    lc_wr_data <= write_data[LINE_W-1:0];
                    core_req   <= 1'b1;
                    core_cmd   <= CMD_LINE_COUNT;
                    engine     <= CORE_WAIT;
                  end
                end
                ADDR_BIST_CTRL: begin
                  if (start_bit && (!idle || stream_en || core_in_reset || bist_busy)) begin
                    axil_bresp <= SLVERR;
                  end else begin
                    bist_inject     <= write_data[1];
                    bist_inject_sel <= write_data[7:4];
                    if (start_bit) begin
                      core_req <= 1'b1;
                      core_cmd <= CMD_BIST_START;
                      engine   <= CORE_WAIT;
                    end
                  end
                end
                default: begin
                  axil_bresp <= SLVERR;
                end
              endcase
            end
          end else if (ar_full && !axil_rvalid) begin
            engine_write <= 1'b0;
            axil_rresp   <= read_ok ? OKAY : SLVERR;
            axil_rdata   <= read_value;
            engine       <= READ_RESPONSE;
            if (read_coef) begin
              axil_rresp <= OKAY;
              axil_rdata <= '0;
              if (core_in_reset || bist_busy) begin
                axil_rresp <= SLVERR;
              end else begin
                coef_req   <= 1'b1;
                coef_we    <= 1'b0;
                coef_index <= read_addr[11:2];
                coef_spoiled <= 1'b0;
                engine     <= COEF_WAIT;
              end
            end
          end
        end

        CORE_WAIT: begin
          if (core_ack) begin
            core_req <= 1'b0;
            engine   <= CORE_RELEASE;
          end
        end

        CORE_RELEASE: begin
          if (!core_ack) begin
            engine <= WRITE_RESPONSE;
          end
        end

        // A core reset clears the far side of the handshake, so the access
        // ends with SLVERR unless it was already acknowledged.
        COEF_WAIT: begin
          if (core_in_reset) begin
            coef_spoiled <= 1'b1;
          end
          if (coef_ack) begin
            coef_req <= 1'b0;
            engine   <= COEF_RELEASE;
            if (!engine_write) begin
              axil_rdata <= coef_rdata;
            end
            if (!engine_write && (coef_spoiled || core_in_reset)) begin
              axil_rresp <= SLVERR;
            end
          end
        end

        COEF_RELEASE: begin
          if (!coef_ack && engine_write) begin
            engine <= WRITE_RESPONSE;
          end else if (!coef_ack) begin
            engine <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          axil_bvalid <= 1'b1;
          engine      <= IDLE;
        end

        READ_RESPONSE: begin
          axil_rvalid <= 1'b1;
          engine      <= IDLE;
        end

        default: begin
          engine <= IDLE;
        end
      endcase
    end
  end

  // COMMAND BIT 3
  // Every write taken in IDLE loads it, which is harmless since the core reads
  // the command only under a request. It stays outside the engine, so the
  // engine's logic is that of release 1.1.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      core_cmd_gap <= 1'b0;
    end else if (engine == IDLE && write_ready) begin
      core_cmd_gap <= write_counter && (write_counter_index == 3'(GAP_INDEX));
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  // ctl_clk is core_clk gated, so these flops take the request one core
  // cycle later over a fully timed path. They belong to the control domain
  // and keep its reset, so a core reset never leaves the handshake open.
  logic core_req_q;
  logic core_pulse;

  assign core_pulse = core_req_q && !core_ack;

  always_ff @(posedge core_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      core_req_q <= 1'b0;
      core_ack   <= 1'b0;
      lc_wr_en   <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      core_req_q <= core_req;
      core_ack   <= core_req_q;
      lc_wr_en   <= core_pulse && ({core_cmd_gap, core_cmd} == CMD_LINE_COUNT);
      bist_start <= core_pulse && ({core_cmd_gap, core_cmd} == CMD_BIST_START);
    end
  end

  // EVENT COUNTERS
  // Core pulses can fall between ctl_clk edges, so the counters run on
  // core_clk. They saturate and are cleared by a write.
  logic [COUNTERS-1:0] event_pulse;

  assign event_pulse = {rec_sent, err_drop, err_lost, err_blank, err_long, err_short};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk or negedge ctl_rst_n) begin
      if (!ctl_rst_n) begin
        count[i] <= '0;
      end else if (core_pulse && {core_cmd_gap, core_cmd} == clear_command(3'(i))) begin
        count[i] <= '0;
      end else if (event_pulse[i] && count[i] != '1) begin
        count[i] <= count[i] + COUNT_W'(1);
      end
    end
  end

  // ERR_GAP stands apart from the array, so that counters 0 to 5 keep their
  // register names.
  always_ff @(posedge core_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      gap_count <= '0;
    end else if (core_pulse && {core_cmd_gap, core_cmd} == clear_command(3'(GAP_INDEX))) begin
      gap_count <= '0;
    end else if (err_gap && gap_count != '1) begin
      gap_count <= gap_count + COUNT_W'(1);
    end
  end

  // core_rst_n is not used here: the counters and the handshake keep the
  // control reset, and the core state arrives as core_in_reset.
  logic unused_reset;
  assign unused_reset = core_rst_n;

endmodule
