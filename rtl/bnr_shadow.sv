module bnr_shadow (
  input  logic        clk_pix,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        update_request,
  output logic        update_ack,
  input  logic        frame_start,
  input  logic [11:0] width,
  input  logic [11:0] height,
  input  logic [1:0]  bayer,
  input  logic [15:0] center_weight,
  input  logic [8:0]  strength,
  input  logic [83:0] thresholds,
  output logic [11:0] set_width,
  output logic [11:0] set_height,
  output logic [1:0]  set_bayer,
  output logic [15:0] set_center_weight,
  output logic [8:0]  set_strength,
  output logic [83:0] set_thresholds,
  output logic [11:0] next_width,
  output logic [11:0] next_height,
  output logic        settings_valid,
  output logic        update_pending,
  output logic        root_request
);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] CHECK1 = 3'd1;
  localparam logic [2:0] CHECK2 = 3'd2;
  localparam logic [2:0] CHECK3 = 3'd3;
  localparam logic [2:0] READY = 3'd4;

  logic [2:0]  state;
  logic        request;
  logic        capture;
  logic        copy;
  logic [1:0]  next_bayer;
  logic [15:0] next_center_weight;
  logic [8:0]  next_strength;
  logic [83:0] next_thresholds;

  bnr_sync u_request_sync (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (request)
  );

  assign capture = state == EMPTY && request && !update_ack;
  assign update_pending = state == READY && request && !update_ack;
  assign copy = frame_start && update_pending;
  assign root_request = capture || (state != EMPTY && state != READY) || (state == READY && !request) || copy;

  // The settings are staged when the request arrives and copied at a frame start only if the request still
  // stands three cycles later. A presetn clears the pclk registers and the request together, and the request
  // synchronizer shows the drop within that time, so a staged word taken during the clear is never used.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= EMPTY;
    end else begin
      case (state)
        EMPTY: if (capture) state <= CHECK1;
        CHECK1: state <= request ? CHECK2 : EMPTY;
        CHECK2: state <= request ? CHECK3 : EMPTY;
        CHECK3: state <= request ? READY : EMPTY;
        READY: if (!request || copy) state <= EMPTY;
        default: state <= EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      next_width <= width;
      next_height <= height;
      next_bayer <= bayer;
      next_center_weight <= center_weight;
      next_strength <= strength;
      next_thresholds <= thresholds;
    end
  end

  // acknowledge on the free clock, so that it returns to zero while the root gate is closed
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
    end else if (update_ack) begin
      update_ack <= request;
    end else begin
      update_ack <= copy;
    end
  end

  // shadow registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      set_width <= 12'd1600;
      set_height <= 12'd1200;
      set_bayer <= 2'd0;
      set_center_weight <= 16'h0400;
      set_strength <= 9'd256;
      set_thresholds <= {12'd3584, 12'd3072, 12'd2560, 12'd2048, 12'd1536, 12'd1024, 12'd512};
      settings_valid <= 1'b0;
    end else if (copy) begin
      set_width <= next_width;
      set_height <= next_height;
      set_bayer <= next_bayer;
      set_center_weight <= next_center_weight;
      set_strength <= next_strength;
      set_thresholds <= next_thresholds;
      settings_valid <= 1'b1;
    end
  end

endmodule
