module bnr_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic        load,
  input  logic [2:0]  phase,
  output logic [11:0] column,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        fail
);

  logic [63:0] read_data;
  logic [63:0] word;
  logic        bist_read;

  bnr_sram u_sram (
    .clk        (clk),
    .men        (enable),
    .wen        (write),
    .ren        (read),
    .addr       (address),
    .wdata      (write_data),
    .rdata      (read_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}})
  );

  // read register
  // A_DOUT holds the last word read, so a prefetched word is taken only at the
  // word boundary; a BIST read is taken in the cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
    end else begin
      bist_read <= bist_men && bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (load || bist_read) begin
      word <= read_data;
    end
  end

  always_comb begin
    case (phase)
      3'd1:    column = word[23:12];
      3'd2:    column = word[35:24];
      3'd3:    column = word[47:36];
      3'd4:    column = word[59:48];
      default: column = word[11:0];
    endcase
  end

  // bist comparator
  // kept through a pixel reset, because the TAP may still show the synchronized DONE of the finished test
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && (bist_expect ? !(&word) : |word)) begin
      fail <= 1'b1;
    end
  end

endmodule
