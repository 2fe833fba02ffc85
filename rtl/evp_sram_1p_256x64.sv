// Single-port 256x64 SRAM with its BIST collar.
module evp_sram_1p_256x64
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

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

  localparam int WIDTH = 64;

  // COLLAR PIN REGISTERS
  logic             en_pin;
  logic             en_previous;
  logic             port_b_q;
  logic             bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [7:0]       bist_addr_q;
  logic             bist_data_q;
  logic             bist_men_pin;
  logic             access;
  logic             functional_block;
  logic             functional_men;
  logic             functional_wen;
  logic             functional_ren;

  assign access = bist_en & en_pin & ~bist_port & (bist_we | bist_re);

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
  assign bist_men_pin     = bist_men_q & bist_en;
  assign functional_block = bist_active | bist_en | en_pin | en_previous;
  assign functional_men   = men & ~functional_block;
  assign functional_wen   = men & wen;
  assign functional_ren   = men & ~wen;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (functional_men),
    .A_WEN       (functional_wen),
    .A_REN       (functional_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (en_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WIDTH{bist_data_q}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // COMPARE
  // A single-port macro only takes part in the port A pass. The expected
  // bit is taken with the read and the compare strobe one cycle later, both
  // delayed to meet DOUT after its own flop.
  logic             expect_s1;
  logic             expect_s2;
  logic             expect_s3;
  logic             compare_s1;
  logic             compare_s2;
  logic [WIDTH-1:0] read_q;
  logic             mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_s1  <= 1'b0;
      expect_s2  <= 1'b0;
      expect_s3  <= 1'b0;
      compare_s1 <= 1'b0;
      compare_s2 <= 1'b0;
      read_q     <= '0;
    end else begin
      expect_s1  <= bist_bg ^ bist_inject;
      expect_s2  <= expect_s1;
      expect_s3  <= expect_s2;
      compare_s1 <= bist_cmp & ~port_b_q;
      compare_s2 <= compare_s1;
      read_q     <= dout;
    end
  end

  assign mismatch = |(read_q ^ {WIDTH{expect_s3}});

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
