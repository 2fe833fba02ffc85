// March C- controller for the BIST ports of every macro.
module evp_mbist
  import evp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              inject,
  input  logic [3:0]        inject_sel,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail,

  output logic              bist_active,
  output logic              bist_en,
  output logic              bist_port,
  output logic              bist_we,
  output logic              bist_re,
  output logic [7:0]        bist_addr,
  output logic              bist_bg,
  output logic              bist_cmp,
  output logic              bist_clear,
  output logic [MACROS-1:0] bist_inject_vec,
  input  logic [MACROS-1:0] bist_fail_vec
);

  typedef enum logic [2:0] {
    IDLE,
    ACTIVATE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  localparam int LAST_ELEMENT = 5;
  localparam int SETTLE       = 3;          // cycles with BIST_EN high before the first access
  localparam int DRAIN_CYCLES = 10;         // last read to the sticky fail bits

  state_t     state;
  logic [3:0] wait_count;
  logic       port;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;

  // MARCH ELEMENTS
  // {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {down r0}
  logic       two_ops;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       element_end;
  logic [7:0] end_address;

  assign two_ops     = (element != 3'd0) && (element != 3'd5);
  assign descending  = (element >= 3'd3);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign op_read     = (element == 3'd5) || (two_ops && !second_op);
  assign op_write    = !op_read;
  assign op_data     = op_read ? read_value : write_value;
  assign end_address = descending ? 8'd0 : 8'd255;
  assign element_end = (address == end_address) && (second_op || !two_ops);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      port       <= 1'b0;
      element    <= '0;
      address    <= '0;
      second_op  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= ACTIVATE;
            wait_count <= '0;
            port       <= 1'b0;
          end
        end

        ACTIVATE: begin
          state      <= ENABLE;
          wait_count <= '0;
        end

        ENABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(SETTLE - 1)) begin
            state     <= MARCH;
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              wait_count <= '0;
              state      <= DRAIN;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        // The drain also separates the two port passes, so that the last
        // compare of port A is not taken with the port B select.
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            if (element != 3'(LAST_ELEMENT)) begin
              state     <= MARCH;
              element   <= element + 3'd1;
              address   <= (element >= 3'd2) ? 8'd255 : 8'd0;
              second_op <= 1'b0;
            end else if (!port) begin
              state     <= MARCH;
              port      <= 1'b1;
              element   <= '0;
              address   <= '0;
              second_op <= 1'b0;
            end else begin
              state      <= DISABLE;
              wait_count <= '0;
            end
          end
        end

        DISABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd2) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUS REGISTERS
  logic running;
  logic finishing;

  assign running   = (state == MARCH);
  assign finishing = (state == DISABLE) && (wait_count == 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active     <= 1'b0;
      bist_en         <= 1'b0;
      bist_port       <= 1'b0;
      bist_we         <= 1'b0;
      bist_re         <= 1'b0;
      bist_addr       <= '0;
      bist_bg         <= 1'b0;
      bist_cmp        <= 1'b0;
      bist_clear      <= 1'b0;
      bist_inject_vec <= '0;
    end else begin
      bist_active <= (state != IDLE) && !finishing;
      bist_en     <= (state == ENABLE) || (state == MARCH) || (state == DRAIN);
      bist_port   <= port;
      bist_we     <= running && op_write;
      bist_re     <= running && op_read;
      bist_addr   <= address;
      bist_bg     <= op_data;
      bist_cmp    <= bist_re;
      bist_clear  <= (state == IDLE) && start;
      if ((state == IDLE) && start) begin
        for (int i = 0; i < MACROS; i++) begin
          bist_inject_vec[i] <= inject && (inject_sel == 4'(i));
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if ((state == IDLE) && start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else if (finishing) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= bist_fail_vec;
    end
  end

endmodule
