`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 12;
  localparam int BANKS = 8;
  localparam int STATUS_BITS = MACROS + 2;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  logic clk_pix = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_pix_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;

  always #4.2085 clk_pix = ~clk_pix;
  always #10 pclk = ~pclk;
  always #25 tck = ~tck;

  nishio_bnr dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_pixel  (12'd0),
    .out_valid (),
    .out_sof   (),
    .out_eol   (),
    .out_pixel (),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (16'd0),
    .pwdata    (32'd0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  ()
  );

  int pixel_cycles = 0;
  always @(posedge clk_pix) pixel_cycles++;

  // one tck cycle: tdo is sampled and tms and tdi are set half a cycle ahead of the rising edge
  task automatic step(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    seen = tdo;
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic move(input logic mode);
    logic ignored;
    step(mode, 1'b0, ignored);
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    logic ignored;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], ignored);
    move(1'b1);
    move(1'b0);
  endtask

  // Icarus 13 loses a bit-select passed as a task output, so each bit goes through a variable

  task automatic shift_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic seen;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
    move(1'b1);
    move(1'b0);
  endtask

  function automatic string macro_name(int m);
    string name;
    if (m < BANKS) name = $sformatf("bank %0d", m);
    else name = $sformatf("line buffer %0d", m - BANKS);
    return name;
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] ignored;
    logic [31:0] idcode;
    logic [MACROS-1:0] fail;
    logic busy_seen;
    int start;
    int polls;
    int misses;

    // resets with the clocks running, then Run-Test/Idle once the TAP's reset synchronizer has let go
    repeat (10) @(negedge tck);
    rst_pix_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (8) move(1'b1);
    move(1'b0);
    shift_data(32, 32'd0, idcode);

    // request a test
    load_instruction(MBIST_CTRL);
    shift_data(1, 32'd1, ignored);
    start = pixel_cycles;

    // poll the status until DONE
    load_instruction(MBIST_STATUS);
    busy_seen = 1'b0;
    status = '0;
    for (polls = 0; polls < 200 && !status[1]; polls++) begin
      repeat (20) move(1'b0);
      shift_data(STATUS_BITS, 32'd0, status);
      busy_seen |= status[0];
    end
    $display("FIGURE mbist_pixel_cycles %0d", pixel_cycles - start);

    misses = 0;
    if (idcode != 32'h1B4E_0001) begin
      $display("IDCODE reads 0x%08h", idcode);
      misses++;
    end
    if (!busy_seen) begin
      $display("MBIST_STATUS never showed BUSY");
      misses++;
    end
    if (!status[1]) begin
      $display("MBIST_STATUS shows no DONE after %0d polls", polls);
      misses++;
    end
    if (status[0]) begin
      $display("MBIST_STATUS shows BUSY together with DONE");
      misses++;
    end
    fail = status[2 +: MACROS];
    for (int m = 0; m < MACROS; m++)
      if (fail[m]) $display("FAIL flag of %s is set", macro_name(m));
    $display("FIGURE mbist_fail_flags 0x%03h", fail);
    if (fail != '0) misses++;
    if (misses == 0) $display("PASS");
    else $display("FAIL");
    $finish(0);
  end

endmodule
