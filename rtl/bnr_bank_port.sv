module bnr_bank_port #(
  parameter int LANES = 8,
  parameter int BANK  = 0
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [LANES-1:0]           slot,
  input  logic [LANES*10-1:0]        lane_request,
  input  logic                       read,
  input  logic                       read_last,
  input  logic                       table_access,
  input  logic                       table_last,
  input  logic                       table_write,
  input  logic [8:0]                 table_word,
  input  logic [63:0]                table_wdata,
  input  logic                       bist_active,
  input  logic                       bist_en,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [8:0]                 bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_check,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic [63:0]                word,
  output logic [31:0]                entry,
  output logic                       fail
);

  logic [LANES-1:0] select_lane;
  logic [9:0]       request;
  logic             bank_enable;
  logic             bank_clk;
  logic             memory_enable;
  logic             write_enable;
  logic             read_enable;
  logic [8:0]       address;
  logic [63:0]      read_data;
  logic             half_pending;
  logic             half;
  logic             mismatch;

  // address select
  // lane l reads this bank in cycle BANK + 2 + l (modulo LANES), one lane in every cycle.
  always_comb begin
    for (int l = 0; l < LANES; l++)
      select_lane[l] = slot[(BANK + 2 + l) % LANES];
  end

  always_comb begin
    request = 10'd0;
    for (int l = 0; l < LANES; l++)
      request = request | ({10{select_lane[l]}} & lane_request[10*l +: 10]);
  end

  // macro port
  assign memory_enable = read | table_access;
  assign write_enable = table_access & table_write;
  assign read_enable = read | (table_access & ~table_write);
  assign address = table_access ? table_word : request[9:1];

  // the clear of the fail flag also opens the gate, in case it comes outside a test
  assign bank_enable = read | read_last | table_access | table_last | bist_active | bist_clear;

  bnr_clock_gate u_bank_gate (
    .clk       (clk_core),
    .enable    (bank_enable),
    .test_mode (test_mode),
    .gated_clk (bank_clk)
  );

  bnr_sram u_sram (
    .clk        (bank_clk),
    .men        (memory_enable),
    .wen        (write_enable),
    .ren        (read_enable),
    .addr       (address),
    .wdata      (table_wdata),
    .rdata      (read_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}})
  );

  // read register
  // it loads on every edge of the bank clock with nothing in front of it, because the access
  // time leaves about one nanosecond. the gate opens for the cycle after every read, so the
  // word read at edge t is held from edge t + 1.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      half_pending <= '0;
      half <= '0;
    end else begin
      word <= read_data;
      half_pending <= request[0];
      half <= half_pending;
    end
  end

  assign entry = half ? word[63:32] : word[31:0];

  // memory test comparator
  assign mismatch = bist_expect ? ~(&word) : (|word);

  // kept through a pixel reset, because the TAP may still show the synchronized DONE of the finished test
  always_ff @(posedge bank_clk) begin
    if (bist_clear)
      fail <= 1'b0;
    else if (bist_check & mismatch)
      fail <= 1'b1;
  end

endmodule
