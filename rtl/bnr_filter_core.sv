module bnr_filter_core #(
  parameter int LANES = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 win_valid,
  input  logic                 win_sof,
  input  logic                 win_eol,
  input  logic [1:0]           win_plane,
  input  logic [11:0]          win_center,
  input  logic [LANES*12-1:0]  win_taps,
  input  logic [15:0]          set_center_weight,
  input  logic [8:0]           set_strength,
  input  logic [83:0]          set_thresholds,
  input  logic                 tbl_req,
  input  logic                 tbl_write,
  input  logic [3:0]           tbl_bank,
  input  logic [8:0]           tbl_word,
  input  logic [63:0]          tbl_wdata,
  output logic                 tbl_done,
  output logic [63:0]          tbl_rdata,
  input  logic                 bist_active,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_wdata,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [LANES-1:0]     bank_fail,
  output logic                 core_busy,
  output logic                 out_valid,
  output logic                 out_sof,
  output logic                 out_eol,
  output logic [11:0]          out_pixel
);

  logic [LANES-1:0]       slot;
  logic [2:0]             band;
  logic                   green;
  logic [LANES+1:0]       arrived;
  logic [LANES+1:0]       arrived_green;

  logic                   table_clk;
  logic                   table_access;
  logic                   table_last;
  logic                   table_write;
  logic [LANES-1:0]       table_target;
  logic [8:0]             table_word;
  logic [63:0]            table_wdata;

  logic [LANES*10-1:0]    lane_request;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_ahead;
  logic [LANES*20-1:0]    lane_weight_sum;
  logic [LANES*32-1:0]    lane_pixel_sum;
  logic [LANES*32-1:0]    lane_pixel_carry;
  logic [LANES*12-1:0]    lane_center;
  logic [LANES-1:0]       lane_sof;
  logic [LANES-1:0]       lane_eol;
  logic [LANES*32-1:0]    bank_entry;
  logic [LANES*64-1:0]    bank_word;

  logic                   blend_valid;
  logic                   blend_sof;
  logic                   blend_eol;
  logic [11:0]            blend_pixel;
  logic                   normalizer_busy;
  logic                   output_busy;

  // free-running cycle count, one-hot
  // the window that arrives in cycle t goes to lane t mod LANES, and bank k is read by lane
  // (t - 2 - k) mod LANES. both follow this count, so it runs on every clk_core edge.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      slot <= LANES'(1);
    else
      slot <= {slot[LANES-2:0], slot[LANES-1]};
  end

  // noise band of the centre
  always_comb begin
    band = 3'd0;
    for (int i = 0; i < 7; i++)
      band = band + 3'(win_center >= set_thresholds[12*i +: 12]);
  end

  assign green = win_plane[1] ^ win_plane[0];

  // bank read schedule
  // window t reads bank k in cycle t + 2 + k, so a delay line of the window valid gives every bank
  // its read enable straight from a flop.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_green <= '0;
    end else begin
      arrived <= {arrived[LANES:0], win_valid};
      arrived_green <= {arrived_green[LANES:0], win_valid & green};
    end
  end

  // table access request
  bnr_clock_gate u_table_gate (
    .clk       (clk_core),
    .enable    (tbl_req),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_target <= '0;
      table_word <= '0;
      table_wdata <= '0;
    end else begin
      table_write <= tbl_write;
      for (int k = 0; k < LANES; k++)
        table_target[k] <= tbl_bank == 4'(k);
      table_word <= tbl_word;
      table_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_access <= 1'b0;
      table_last <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_access <= tbl_req;
      table_last <= table_access;
      tbl_done <= table_last;
    end
  end

  always_comb begin
    tbl_rdata = '0;
    for (int k = 0; k < LANES; k++)
      tbl_rdata = tbl_rdata | ({64{table_target[k]}} & bank_word[64*k +: 64]);
  end

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    bnr_lane #(
      .LANES (LANES),
      .INDEX (j)
    ) u_lane (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .slot         (slot),
      .win_valid    (win_valid),
      .win_sof      (win_sof),
      .win_eol      (win_eol),
      .win_plane    (win_plane),
      .win_band     (band),
      .win_center   (win_center),
      .win_taps     (win_taps),
      .request      (lane_request[10*j +: 10]),
      .bank_entry   (bank_entry),
      .busy         (lane_busy[j]),
      .ahead        (lane_ahead[j]),
      .weight_sum   (lane_weight_sum[20*j +: 20]),
      .pixel_sum    (lane_pixel_sum[32*j +: 32]),
      .pixel_carry  (lane_pixel_carry[32*j +: 32]),
      .center       (lane_center[12*j +: 12]),
      .sof          (lane_sof[j]),
      .eol          (lane_eol[j])
    );
  end

  // table banks
  for (genvar k = 0; k < LANES; k++) begin : g_bank
    logic read;
    logic read_last;
    logic table_select;
    logic table_select_last;

    // diagonal taps of a red or blue centre read nothing
    if (k < 8) begin : g_always
      assign read = arrived[k+1];
      assign read_last = arrived[k+2];
    end else begin : g_green
      assign read = arrived_green[k+1];
      assign read_last = arrived_green[k+2];
    end

    assign table_select = table_access & table_target[k];
    assign table_select_last = table_last & table_target[k];

    bnr_bank_port #(
      .LANES (LANES),
      .BANK  (k)
    ) u_bank (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .slot         (slot),
      .lane_request (lane_request),
      .read         (read),
      .read_last    (read_last),
      .table_access (table_select),
      .table_last   (table_select_last),
      .table_write  (table_write),
      .table_word   (table_word),
      .table_wdata  (table_wdata),
      .bist_active  (bist_active),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .word         (bank_word[64*k +: 64]),
      .entry        (bank_entry[32*k +: 32]),
      .fail         (bank_fail[k])
    );
  end

  // normalization and blend
  bnr_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .lane_ahead        (lane_ahead),
    .lane_weight_sum   (lane_weight_sum),
    .lane_pixel_sum    (lane_pixel_sum),
    .lane_pixel_carry  (lane_pixel_carry),
    .lane_center       (lane_center),
    .lane_sof          (lane_sof),
    .lane_eol          (lane_eol),
    .set_center_weight (set_center_weight),
    .set_strength      (set_strength),
    .busy              (normalizer_busy),
    .blend_valid       (blend_valid),
    .blend_sof         (blend_sof),
    .blend_eol         (blend_eol),
    .blend_pixel       (blend_pixel)
  );

  bnr_output_stage u_output_stage (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .blend_valid (blend_valid),
    .blend_sof   (blend_sof),
    .blend_eol   (blend_eol),
    .blend_pixel (blend_pixel),
    .busy        (output_busy),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_pixel   (out_pixel)
  );

  assign core_busy = win_valid | (|lane_busy) | normalizer_busy | output_busy;

endmodule
