module bnr_output_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        blend_valid,
  input  logic        blend_sof,
  input  logic        blend_eol,
  input  logic [11:0] blend_pixel,
  output logic        busy,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [11:0] out_pixel
);

  logic        output_clk;
  logic        retime_valid;
  logic        retime_sof;
  logic        retime_eol;
  logic [11:0] retime_pixel;

  assign busy = retime_valid | out_valid;

  bnr_clock_gate u_output_gate (
    .clk       (clk_core),
    .enable    (blend_valid | busy),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  // mid-block retiming
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      retime_valid <= 1'b0;
      retime_sof <= '0;
      retime_eol <= '0;
      retime_pixel <= '0;
    end else begin
      retime_valid <= blend_valid;
      retime_sof <= blend_sof;
      retime_eol <= blend_eol;
      retime_pixel <= blend_pixel;
    end
  end

  // east output register
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_pixel <= 12'd0;
    end else begin
      out_valid <= retime_valid;
      out_sof <= retime_valid & retime_sof;
      out_eol <= retime_valid & retime_eol;
      out_pixel <= retime_valid ? retime_pixel : 12'd0;
    end
  end

endmodule
