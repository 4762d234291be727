module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  integer edges [0:7];
  integer enabled_cycles = 0;
  integer unknown_cycles = 0;
  logic   counting = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) memory (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial for (int state = 0; state < 8; state++) edges[state] = 0;

  // The window is taken over at the falling edge. The testbench closes it at a rising edge, in the same time
  // step as the macro clocks, so the two counts below would otherwise race for the last cycle.
  always @(negedge power_tb.clk_pix) counting <= power_tb.measuring;

  // clock edges by the state of A_MEN, A_WEN and A_REN
  always @(posedge A_CLK)
    if (counting && (^{A_MEN, A_WEN, A_REN}) !== 1'bx) edges[{A_MEN, A_WEN, A_REN}] += 1;

  // pixel clock cycles with A_MEN high or unknown, whether or not the gated A_CLK rises
  always @(posedge power_tb.clk_pix)
    if (counting) begin
      if (A_MEN === 1'b1) enabled_cycles += 1;
      else if (A_MEN !== 1'b0) unknown_cycles += 1;
    end

  // printed after the edges of the closing time step have been counted
  always @(power_tb.report_accesses) begin
    #0.5;
    $display("MACRO_EDGES %m %0d %0d %0d %0d %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3],
             edges[4], edges[5], edges[6], edges[7]);
    $display("MACRO_ENABLES %m %0d %0d", enabled_cycles, unknown_cycles);
  end

endmodule
