module bnr_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [LANES-1:0]     slot,
  input  logic                 win_valid,
  input  logic                 win_sof,
  input  logic                 win_eol,
  input  logic [1:0]           win_plane,
  input  logic [2:0]           win_band,
  input  logic [11:0]          win_center,
  input  logic [LANES*12-1:0]  win_taps,
  output logic [9:0]           request,
  input  logic [LANES*32-1:0]  bank_entry,
  output logic                 busy,
  output logic                 ahead,
  output logic [19:0]          weight_sum,
  output logic [31:0]          pixel_sum,
  output logic [31:0]          pixel_carry,
  output logic [11:0]          center,
  output logic                 sof,
  output logic                 eol
);

  logic                    load;
  logic                    lane_clk;
  logic                    window_clk;
  logic [LANES-1:0]        position;
  logic [LANES-1:0]        select_bank;
  logic                    first_tap;
  logic                    last_tap;

  logic [LANES*12-1:0]     taps;
  logic [11:0]             window_center;
  logic [4:0]              window_prefix;
  logic                    window_green;
  logic                    window_sof;
  logic                    window_eol;
  logic                    issuing;

  logic [11:0]             neighbour;
  logic                    used;
  logic [11:0]             difference;
  logic [2:0]              octave;
  logic [1:0]              segment_low;

  logic                    address_valid;
  logic                    address_used;
  logic [11:0]             address_difference;
  logic [11:0]             address_neighbour;
  logic [2:0]              shift;
  logic [11:0]             normalized;
  logic [1:0]              wait_valid;
  logic [1:0]              wait_used;
  logic [15:0]             wait_fraction;
  logic [23:0]             wait_neighbour;

  logic [31:0]             entry;
  logic                    entry_valid;
  logic                    entry_used;
  logic [15:0]             entry_base;
  logic [15:0]             entry_slope;
  logic [7:0]              entry_fraction;
  logic [11:0]             entry_neighbour;

  logic [23:0]             reduction;
  logic signed [25:0]      margin;
  logic                    weight_valid;
  logic                    weight_zero;
  logic [15:0]             weight;
  logic [11:0]             weight_neighbour;

  logic                    done;
  logic [19:0]             weight_total;
  logic [31:0]             product_sum;
  logic [31:0]             product_carry;
  logic [14*32-1:0]        product_rows;
  logic [31:0]             next_sum;
  logic [31:0]             next_carry;

  // tap slots
  // position[i] is set in the cycle that issues tap i. it rotates on the lane clock, which runs
  // in every cycle from a load until the last accumulation, and a load sets it to tap 0.
  assign load = win_valid & slot[INDEX];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      first_tap <= 1'b0;
      last_tap <= 1'b0;
    end else if (load) begin
      position <= LANES'(1);
      first_tap <= 1'b0;
      last_tap <= 1'b0;
    end else begin
      position <= {position[LANES-2:0], position[LANES-1]};
      first_tap <= position[4];
      last_tap <= position[3];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++)
      select_bank[i] = position[(i + 3) % LANES];
  end

  assign ahead = entry_valid & position[3];

  // clock gates
  assign busy = issuing | address_valid | (|wait_valid) | entry_valid | weight_valid | done;

  bnr_clock_gate u_lane_gate (
    .clk       (clk_core),
    .enable    (load | busy),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  bnr_clock_gate u_window_gate (
    .clk       (clk_core),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  // window store
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
      window_center <= '0;
      window_prefix <= '0;
      window_green <= '0;
      window_sof <= '0;
      window_eol <= '0;
    end else begin
      taps <= win_taps;
      window_center <= win_center;
      window_prefix <= {win_plane, win_band};
      window_green <= win_plane[1] ^ win_plane[0];
      window_sof <= win_sof;
      window_eol <= win_eol;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      issuing <= 1'b0;
    else
      issuing <= load | (issuing & ~position[LANES-1]);
  end

  // tap issue
  always_comb begin
    neighbour = 12'd0;
    for (int i = 0; i < LANES; i++)
      neighbour = neighbour | ({12{position[i]}} & taps[12*i +: 12]);
  end

  // diagonal taps count for green centres only
  if (LANES > 8) begin : g_diagonal
    assign used = issuing & (~(|position[LANES-1:8]) | window_green);
  end else begin : g_square
    assign used = issuing;
  end

  // segment
  assign difference = (neighbour >= window_center) ? neighbour - window_center : window_center - neighbour;

  always_comb begin
    octave = 3'd0;
    for (int i = 0; i < 7; i++)
      if (difference[5+i])
        octave = 3'(i + 1);
  end

  always_comb begin
    segment_low = difference[4:3];
    for (int i = 1; i < 8; i++)
      if (octave == 3'(i))
        segment_low = difference[i+3 -: 2];
  end

  // table address
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_used <= 1'b0;
      request <= '0;
      address_difference <= '0;
      address_neighbour <= '0;
    end else begin
      address_valid <= issuing;
      address_used <= used;
      request <= {window_prefix, octave, segment_low};
      address_difference <= difference;
      address_neighbour <= neighbour;
    end
  end

  // wait for the bank, and the fraction in the meantime
  assign shift = (request[4:2] == 3'd0) ? 3'd6 : 3'd7 - request[4:2];
  assign normalized = address_difference << shift;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 2'd0;
      wait_used <= 2'd0;
      wait_fraction <= '0;
      wait_neighbour <= '0;
    end else begin
      wait_valid <= {wait_valid[0], address_valid};
      wait_used <= {wait_used[0], address_used};
      wait_fraction <= {wait_fraction[7:0], normalized[8:1]};
      wait_neighbour <= {wait_neighbour[11:0], address_neighbour};
    end
  end

  // read select
  always_comb begin
    entry = 32'd0;
    for (int i = 0; i < LANES; i++)
      entry = entry | ({32{select_bank[i]}} & bank_entry[32*i +: 32]);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_used <= 1'b0;
      entry_base <= '0;
      entry_slope <= '0;
      entry_fraction <= '0;
      entry_neighbour <= '0;
    end else begin
      entry_valid <= wait_valid[1];
      entry_used <= wait_used[1];
      entry_base <= entry[15:0];
      entry_slope <= entry[31:16];
      entry_fraction <= wait_fraction[15:8];
      entry_neighbour <= wait_neighbour[23:12];
    end
  end

  // interpolation
  // base - floor(slope * f / 256) is taken as floor((256 base + 255 - slope * f) / 256), so the
  // product and the subtraction share one carry-propagate adder.
  assign reduction = entry_slope * entry_fraction;
  assign margin = $signed({2'b00, entry_base, 8'hFF}) - $signed({2'b00, reduction});

  // the clamp at 0 is applied in the next stage, away from the end of this carry chain.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_zero <= 1'b0;
      weight <= '0;
      weight_neighbour <= '0;
    end else begin
      weight_valid <= entry_valid;
      weight_zero <= ~entry_used | margin[25];
      weight <= margin[23:8];
      weight_neighbour <= entry_neighbour;
    end
  end

  // accumulation
  // the weighted sum stays in carry-save form (sum and carry words) until the normalizer adds
  // the two, which keeps a carry-propagate adder out of this stage.
  always_comb begin
    for (int i = 0; i < 12; i++)
      product_rows[32*i +: 32] = (weight_neighbour[i] & ~weight_zero) ? 32'(weight) << i : 32'd0;
    product_rows[32*12 +: 32] = first_tap ? 32'd0 : product_sum;
    product_rows[32*13 +: 32] = first_tap ? 32'd0 : product_carry;
  end

  bnr_carry_save #(
    .ROWS  (14),
    .WIDTH (32)
  ) u_accumulator (
    .rows  (product_rows),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      weight_total <= '0;
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      done <= weight_valid & last_tap;
      weight_total <= (first_tap ? 20'd0 : weight_total) + (weight_zero ? 20'd0 : 20'(weight));
      product_sum <= next_sum;
      product_carry <= next_carry;
    end
  end

  // sums to the normalizer, 0 except in the cycle after the last tap
  assign weight_sum = {20{done}} & weight_total;
  assign pixel_sum = {32{done}} & product_sum;
  assign pixel_carry = {32{done}} & product_carry;

  // centre for the normalizer
  // the window store is reloaded in the cycle of the last tap, so the centre is copied there.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      center <= '0;
      sof <= '0;
      eol <= '0;
    end else if (issuing & position[LANES-1]) begin
      center <= window_center;
      sof <= window_sof;
      eol <= window_eol;
    end
  end

endmodule
