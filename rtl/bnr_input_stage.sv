module bnr_input_stage (
  input  logic        clk_pix,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [11:0] in_pixel,
  output logic        pixel_valid,
  output logic        pixel_sof,
  output logic        pixel_eol,
  output logic [11:0] pixel
);

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
      pixel_sof   <= in_sof;
      pixel_eol   <= in_eol;
    end
  end

  always_ff @(posedge clk_pix) begin
    pixel <= in_pixel;
  end

endmodule
