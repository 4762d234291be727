module bnr_normalizer #(
  parameter int LANES = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [LANES-1:0]     lane_ahead,
  input  logic [LANES*20-1:0]  lane_weight_sum,
  input  logic [LANES*32-1:0]  lane_pixel_sum,
  input  logic [LANES*32-1:0]  lane_pixel_carry,
  input  logic [LANES*12-1:0]  lane_center,
  input  logic [LANES-1:0]     lane_sof,
  input  logic [LANES-1:0]     lane_eol,
  input  logic [15:0]          set_center_weight,
  input  logic [8:0]           set_strength,
  output logic                 busy,
  output logic                 blend_valid,
  output logic                 blend_sof,
  output logic                 blend_eol,
  output logic [11:0]          blend_pixel
);

  logic        normalizer_clk;
  logic        finishing;
  logic        finished;
  logic [5:0]  valid;
  logic [5:0]  sof;
  logic [5:0]  eol;

  logic [15:0] center_weight;
  logic [8:0]  strength;
  logic [8:0]  complement;
  logic [11:0] next_center;
  logic        next_sof;
  logic        next_eol;
  logic [11:0] center_pixel;
  logic        center_sof;
  logic        center_eol;
  logic [27:0] center_product;
  logic [11:0] center_hold;
  logic        sof_hold;
  logic        eol_hold;

  logic [19:0] finished_weight;
  logic [31:0] finished_sum;
  logic [31:0] finished_carry;

  logic [19:0] total_weight;
  logic [31:0] total_pixel;
  logic [11:0] total_center;

  logic [19:0] weight_step;
  logic [31:0] pixel_step;
  logic [7:0]  seed;
  logic [19:0] normal_weight;
  logic [19:0] normal_pixel;
  logic [8:0]  normal_estimate;
  logic        normal_zero;
  logic [11:0] normal_center;

  logic [28:0] error_term;
  logic [8:0]  error_estimate;
  logic [19:0] error_pixel;
  logic        error_zero;
  logic [11:0] error_center;

  logic [37:0] refined;
  logic [15:0] reciprocal;
  logic [19:0] reciprocal_pixel;
  logic        reciprocal_zero;
  logic [11:0] reciprocal_center;

  logic [17*37-1:0] product_rows;
  logic [36:0] next_product_sum;
  logic [36:0] next_product_carry;
  logic [36:0] product_sum;
  logic [36:0] product_carry;
  logic        product_zero;
  logic [11:0] product_center;

  logic [36:0] rounded;
  logic [13:0] quotient;
  logic [11:0] filtered;
  logic [20:0] offset;
  logic [20:0] blend_total;

  assign busy = finishing | finished | (|valid);

  bnr_clock_gate u_normalizer_gate (
    .clk       (clk_core),
    .enable    ((|lane_ahead) | busy),
    .test_mode (test_mode),
    .gated_clk (normalizer_clk)
  );

  // local copies of the settings, which hold for a whole frame
  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_weight <= '0;
      strength <= '0;
      complement <= '0;
    end else begin
      center_weight <= set_center_weight;
      strength <= (set_strength > 9'd256) ? 9'd256 : set_strength;
      complement <= (set_strength > 9'd256) ? 9'd0 : 9'd256 - set_strength;
    end
  end

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
      sof <= '0;
      eol <= '0;
    end else begin
      valid <= {valid[4:0], finished};
      sof <= {sof[4:0], sof_hold};
      eol <= {eol[4:0], eol_hold};
    end
  end

  // centre term
  // a lane raises ahead two cycles before its sums arrive. its centre is taken then, which
  // leaves a cycle for CW * x.
  always_comb begin
    next_center = 12'd0;
    next_sof = 1'b0;
    next_eol = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      next_center = next_center | ({12{lane_ahead[j]}} & lane_center[12*j +: 12]);
      next_sof = next_sof | (lane_ahead[j] & lane_sof[j]);
      next_eol = next_eol | (lane_ahead[j] & lane_eol[j]);
    end
  end

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finished <= 1'b0;
      center_pixel <= '0;
      center_sof <= 1'b0;
      center_eol <= 1'b0;
      center_product <= '0;
      center_hold <= '0;
      sof_hold <= 1'b0;
      eol_hold <= 1'b0;
    end else begin
      finishing <= |lane_ahead;
      finished <= finishing;
      center_pixel <= next_center;
      center_sof <= next_sof;
      center_eol <= next_eol;
      center_product <= center_weight * center_pixel;
      center_hold <= center_pixel;
      sof_hold <= center_sof;
      eol_hold <= center_eol;
    end
  end

  // finished-lane select
  // a lane drives its sums only in the cycle after its last tap, so an OR selects them.
  always_comb begin
    finished_weight = 20'd0;
    finished_sum = 32'd0;
    finished_carry = 32'd0;
    for (int j = 0; j < LANES; j++) begin
      finished_weight = finished_weight | lane_weight_sum[20*j +: 20];
      finished_sum = finished_sum | lane_pixel_sum[32*j +: 32];
      finished_carry = finished_carry | lane_pixel_carry[32*j +: 32];
    end
  end

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_weight <= '0;
      total_pixel <= '0;
      total_center <= '0;
    end else begin
      total_weight <= finished_weight + 20'(center_weight);
      total_pixel <= finished_sum + finished_carry + 32'(center_product);
      total_center <= center_hold;
    end
  end

  // leading one
  // five shifts of 16, 8, 4, 2 and 1 bring the sum to [2^19, 2^20), and the pixel sum moves
  // with it.
  always_comb begin
    weight_step = total_weight;
    pixel_step = total_pixel;
    for (int i = 4; i >= 0; i--) begin
      if ((weight_step >> (20 - (1 << i))) == 20'd0) begin
        weight_step = weight_step << (1 << i);
        pixel_step = pixel_step << (1 << i);
      end
    end
  end

  bnr_seed_rom u_seed_rom (
    .index (weight_step[18:13]),
    .seed  (seed)
  );

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_weight <= '0;
      normal_pixel <= '0;
      normal_estimate <= '0;
      normal_zero <= '0;
      normal_center <= '0;
    end else begin
      normal_weight <= weight_step;
      normal_pixel <= pixel_step[31:12];
      normal_estimate <= {1'b1, seed};
      normal_zero <= total_weight == 20'd0;
      normal_center <= total_center;
    end
  end

  // newton step
  // the error term lies between 2^28 - 2^22 and 2^28 + 2^22 for every normalized sum, and the
  // refined reciprocal stays below 2^16.
  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_term <= '0;
      error_estimate <= '0;
      error_pixel <= '0;
      error_zero <= '0;
      error_center <= '0;
    end else begin
      error_term <= 29'(30'h2000_0000 - normal_weight * normal_estimate);
      error_estimate <= normal_estimate;
      error_pixel <= normal_pixel;
      error_zero <= normal_zero;
      error_center <= normal_center;
    end
  end

  assign refined = error_estimate * error_term;

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
      reciprocal_pixel <= '0;
      reciprocal_zero <= '0;
      reciprocal_center <= '0;
    end else begin
      reciprocal <= refined[36:21];
      reciprocal_pixel <= error_pixel;
      reciprocal_zero <= error_zero;
      reciprocal_center <= error_center;
    end
  end

  // quotient, kept in carry-save form with the rounding constant
  always_comb begin
    for (int i = 0; i < 16; i++)
      product_rows[37*i +: 37] = reciprocal[i] ? 37'(reciprocal_pixel) << i : 37'd0;
    product_rows[37*16 +: 37] = 37'h0_0040_0000;
  end

  bnr_carry_save #(
    .ROWS  (17),
    .WIDTH (37)
  ) u_quotient (
    .rows  (product_rows),
    .sum   (next_product_sum),
    .carry (next_product_carry)
  );

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
      product_zero <= '0;
      product_center <= '0;
    end else begin
      product_sum <= next_product_sum;
      product_carry <= next_product_carry;
      product_zero <= reciprocal_zero;
      product_center <= reciprocal_center;
    end
  end

  // round, clip and blend
  // o = (s y + (256 - s) x + 128) / 256, with the centre part taken one stage early.
  assign rounded = product_sum + product_carry;
  assign quotient = rounded[36:23];

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
      offset <= '0;
    end else begin
      if (product_zero)
        filtered <= product_center;
      else if (quotient > 14'd4095)
        filtered <= 12'd4095;
      else
        filtered <= quotient[11:0];
      offset <= complement * product_center + 21'd128;
    end
  end

  assign blend_total = strength * filtered + offset;

  assign blend_valid = valid[5];
  assign blend_sof = sof[5];
  assign blend_eol = eol[5];
  assign blend_pixel = blend_total[19:8];

endmodule
