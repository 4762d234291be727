module bnr_table_bridge (
  input  logic        clk_pix,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        presetn,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [3:0]  table_bank,
  input  logic [8:0]  table_word,
  input  logic [63:0] table_wdata,
  output logic        table_ack,
  output logic        table_refused,
  output logic [63:0] table_rdata,
  input  logic        filter_idle,
  input  logic        mbist_busy,
  output logic        access_active,
  output logic        pixel_idle,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [3:0]  tbl_bank,
  output logic [8:0]  tbl_word,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [63:0] tbl_rdata,
  output logic        root_request
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK1 = 3'd1;
  localparam logic [2:0] CHECK2 = 3'd2;
  localparam logic [2:0] CHECK3 = 3'd3;
  localparam logic [2:0] ACCESS = 3'd4;
  localparam logic [2:0] ACKNOWLEDGE = 3'd5;

  logic [2:0] state;
  logic       request;
  logic       apb_released;
  logic       apb_reset;
  logic       abandon;
  logic       capture;
  logic       allowed;
  logic       grant;
  logic       refuse;
  logic       complete;

  bnr_sync u_request_sync (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (table_request),
    .q     (request)
  );

  // apb reset as seen here
  bnr_reset_sync u_apb_reset_sync (
    .clk        (clk_pix),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_released)
  );

  // the reset synchronizer asserts asynchronously, so it is synchronized again before use as a clear
  bnr_sync u_apb_reset (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (!apb_released),
    .q     (apb_reset)
  );

  assign abandon = apb_reset || !request;
  assign capture = state == IDLE && request && !apb_reset;
  assign allowed = filter_idle && !mbist_busy;
  assign grant = state == CHECK3 && !abandon && allowed;
  assign refuse = state == CHECK3 && !abandon && !allowed;
  assign complete = state == ACCESS && tbl_done && !abandon;
  assign access_active = state == ACCESS;
  assign root_request = request || state != IDLE;

  // the command is taken when the request arrives and used only if the request still stands three cycles later,
  // because an apb reset clears the pclk registers and the request together
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= CHECK1;
          end
        end
        CHECK1: state <= abandon ? IDLE : CHECK2;
        CHECK2: state <= abandon ? IDLE : CHECK3;
        CHECK3: begin
          if (abandon) begin
            state <= IDLE;
          end else if (allowed) begin
            state <= ACCESS;
          end else begin
            state <= ACKNOWLEDGE;
          end
        end
        ACCESS: begin
          if (tbl_done) begin
            state <= abandon ? IDLE : ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (abandon) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_ack <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      table_ack <= refuse || complete || (table_ack && !abandon);
      tbl_req <= grant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (refuse || complete) begin
      table_refused <= refuse;
    end
  end

  // command and read data
  always_ff @(posedge clk_core) begin
    if (capture) begin
      tbl_write <= table_write;
      tbl_bank <= table_bank;
      tbl_word <= table_word;
      tbl_wdata <= table_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == ACCESS && tbl_done && !tbl_write) begin
      table_rdata <= tbl_rdata;
    end
  end

  // status idle on the free clock, so that it follows filter_idle after the root gate closes
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      pixel_idle <= 1'b0;
    end else begin
      pixel_idle <= allowed;
    end
  end

endmodule
