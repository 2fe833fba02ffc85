// Logic that the ERR_GAP change adds to the release 1.1 netlist, between taps on its registers.
module evp_gap_eco (
  input  logic        ctl_clk,
  input  logic        core_clk,
  input  logic        ctl_rst_n,        // control reset as the counters see it
  input  logic        core_rst_n,       // core reset as evp_pixel_in sees it

  // Access engine, one-hot as synthesis recoded it
  input  logic        engine_idle,      // engine[0]
  input  logic        coef_release,     // engine[1]
  input  logic        core_release,     // engine[2]
  input  logic        core_wait,        // engine[4]
  input  logic        coef_wait,        // engine[6]
  input  logic        engine_write,
  input  logic        coef_ack,
  input  logic        core_req,
  input  logic        aw_full,
  input  logic        w_full,
  input  logic        ar_full,
  input  logic        axil_bvalid,
  input  logic        axil_rvalid,
  input  logic [15:0] write_addr,
  input  logic [15:0] read_addr,

  // Next-state nets of the release, and what replaces them
  input  logic        core_wait_next,
  input  logic        write_response_next,
  input  logic        core_req_next,
  input  logic [2:0]  core_cmd_next,
  input  logic        bresp_error_next,
  input  logic        rresp_error_next,
  input  logic [15:0] rdata_next,
  output logic        core_wait_next_eco,
  output logic        write_response_next_eco,
  output logic        core_req_next_eco,
  output logic [2:0]  core_cmd_next_eco,
  output logic        bresp_error_next_eco,
  output logic        rresp_error_next_eco,
  output logic [15:0] rdata_next_eco,

  // Core side of the command handshake
  input  logic        core_req_q,
  input  logic        core_ack,
  input  logic [2:0]  core_cmd,
  output logic        core_req_q_eco,   // into the release's decodes of core_cmd

  // evp_pixel_in
  input  logic [2:0]  line_state,
  input  logic        pix_tvalid
);

  localparam logic [15:0] ADDR_ERR_GAP = 16'h002C;
  localparam logic [2:0]  LINE         = 3'd1;

  // ACCESS ENGINE
  // An ERR_GAP write goes to CORE_WAIT with command 14 in place of SLVERR. Each
  // next state is the one that synthesis gives the patched RTL for every value of
  // the engine, unused ones included, so that equivalence holds register by
  // register. Where another engine bit is set as well, that bit's branch decides
  // core_req, the read data and the read response.
  logic write_ready;
  logic write_gap;
  logic read_gap;
  logic core_cmd_gap;                   // bit 3 of core_cmd

  assign write_ready = aw_full && w_full && !axil_bvalid;
  assign write_gap   = engine_idle && write_ready && (write_addr == ADDR_ERR_GAP);
  assign read_gap    = engine_idle && !write_ready && ar_full && !axil_rvalid && (read_addr == ADDR_ERR_GAP) && !coef_wait;

  assign core_wait_next_eco      = core_wait_next || write_gap;
  assign write_response_next_eco = write_gap ? (core_release && !core_ack || coef_release && !coef_ack && engine_write)
                                             : write_response_next;
  assign core_req_next_eco       = write_gap ? (!core_wait || !core_ack && core_req) : core_req_next;
  assign core_cmd_next_eco       = write_gap ? 3'd6 : core_cmd_next;
  assign bresp_error_next_eco    = bresp_error_next && !write_gap;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      core_cmd_gap <= 1'b0;
    end else if (engine_idle && write_ready) begin
      core_cmd_gap <= write_addr == ADDR_ERR_GAP;
    end
  end

  // COMMAND DECODES
  // Every release decode of core_cmd passes through core_req_q, so holding it low
  // for command 14 keeps the three-bit compares from seeing index 6.
  logic core_pulse;
  logic clear_gap;

  assign core_req_q_eco = core_req_q && !core_cmd_gap;
  assign core_pulse     = core_req_q && !core_ack;
  assign clear_gap      = core_pulse && core_cmd_gap && (core_cmd == 3'd6);

  // GAP DETECTOR
  logic gap;
  logic gap_seen;
  logic err_gap;

  assign gap = (line_state == LINE) && !pix_tvalid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      err_gap  <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      err_gap  <= gap && !gap_seen;
      gap_seen <= (line_state == LINE) && (gap_seen || gap);
    end
  end

  // ERR_GAP COUNTER
  logic [15:0] gap_count;

  always_ff @(posedge core_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      gap_count <= '0;
    end else if (clear_gap) begin
      gap_count <= '0;
    end else if (err_gap && gap_count != '1) begin
      gap_count <= gap_count + 16'd1;
    end
  end

  // READ DATA
  assign rdata_next_eco       = read_gap ? gap_count : rdata_next;
  assign rresp_error_next_eco = rresp_error_next && !read_gap;

endmodule
