// Two-port 256x16 SRAM with its BIST collar, port A reads and port B writes.
module evp_sram_2p_256x16
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic [7:0]  a_addr,
  output logic [15:0] a_dout,

  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,

  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_inject,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 16;

  // COLLAR PIN REGISTERS
  logic             en_pin;
  logic             en_previous;
  logic             port_b_q;
  logic             bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [7:0]       bist_addr_q;
  logic             bist_data_q;
  logic             bist_a_men;
  logic             bist_b_men;
  logic             access;
  logic             functional_block;
  logic             functional_a_men;
  logic             functional_b_men;
  logic [WIDTH-1:0] b_dout;

  assign access = bist_en & en_pin & (bist_we | bist_re);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_pin      <= 1'b0;
      en_previous <= 1'b0;
      port_b_q    <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      en_pin      <= bist_en;
      en_previous <= en_pin;
      port_b_q    <= bist_port;
      bist_men_q  <= access;
      bist_wen_q  <= access & bist_we;
      bist_ren_q  <= access & bist_re;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_bg;
    end
  end

  // MEN and BIST_MEN stay low in the cycle before and the cycle after every
  // change of BIST_EN, whatever the controller sends, because the macro
  // requires it. bist_en is the pin value of the next cycle.
  assign bist_a_men       = bist_men_q & bist_en & ~port_b_q;
  assign bist_b_men       = bist_men_q & bist_en & port_b_q;
  assign functional_block = bist_active | bist_en | en_pin | en_previous;
  assign functional_a_men = a_men & ~functional_block;
  assign functional_b_men = b_men & ~functional_block;

  // MACRO
  RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (functional_a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_men),
    .A_ADDR      (a_addr),
    .A_DIN       ({WIDTH{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (en_pin),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WIDTH{bist_data_q}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (functional_b_men),
    .B_WEN       (b_men),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (en_pin),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_wen_q),
    .B_BIST_REN  (bist_ren_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({WIDTH{bist_data_q}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // COMPARE
  // Each port's DOUT has its own flop, so the port select comes after them.
  // The expected bit is taken with the read and the compare strobe one cycle
  // later, both delayed to meet DOUT after its flop.
  logic             expect_s1;
  logic             expect_s2;
  logic             expect_s3;
  logic             compare_s1;
  logic             compare_s2;
  logic             port_b_s1;
  logic             port_b_s2;
  logic [WIDTH-1:0] read_a_q;
  logic [WIDTH-1:0] read_b_q;
  logic [WIDTH-1:0] read_data;
  logic             mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_s1  <= 1'b0;
      expect_s2  <= 1'b0;
      expect_s3  <= 1'b0;
      compare_s1 <= 1'b0;
      compare_s2 <= 1'b0;
      port_b_s1  <= 1'b0;
      port_b_s2  <= 1'b0;
      read_a_q   <= '0;
      read_b_q   <= '0;
    end else begin
      expect_s1  <= bist_bg ^ bist_inject;
      expect_s2  <= expect_s1;
      expect_s3  <= expect_s2;
      compare_s1 <= bist_cmp;
      compare_s2 <= compare_s1;
      port_b_s1  <= port_b_q;
      port_b_s2  <= port_b_s1;
      read_a_q   <= a_dout;
      read_b_q   <= b_dout;
    end
  end

  assign read_data = port_b_s2 ? read_b_q : read_a_q;
  assign mismatch  = |(read_data ^ {WIDTH{expect_s3}});

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_s2 && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
