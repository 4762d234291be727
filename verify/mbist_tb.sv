`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 12;
  localparam int BANKS = 8;
  localparam int STATUS_BITS = MACROS + 2;
  localparam int MARCH_ACCESSES = 10 * 512;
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

  // The macros' datasheet asks for a cycle without access on either side of an A_BIST_EN edge. Each macro's pins
  // are watched at every rising edge of clk_pix; a test gives each macro one rise and one fall.
  bist_enable_watch #(.NAME("bank 0")) watch_0 (.clk(clk_pix), .enable(dut.\u_core.g_bank[0].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[0].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[0].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 1")) watch_1 (.clk(clk_pix), .enable(dut.\u_core.g_bank[1].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[1].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[1].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 2")) watch_2 (.clk(clk_pix), .enable(dut.\u_core.g_bank[2].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[2].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[2].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 3")) watch_3 (.clk(clk_pix), .enable(dut.\u_core.g_bank[3].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[3].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[3].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 4")) watch_4 (.clk(clk_pix), .enable(dut.\u_core.g_bank[4].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[4].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[4].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 5")) watch_5 (.clk(clk_pix), .enable(dut.\u_core.g_bank[5].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[5].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[5].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 6")) watch_6 (.clk(clk_pix), .enable(dut.\u_core.g_bank[6].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[6].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[6].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("bank 7")) watch_7 (.clk(clk_pix), .enable(dut.\u_core.g_bank[7].u_bank.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_core.g_bank[7].u_bank.u_sram.u_macro .A_MEN), .bist_access(dut.\u_core.g_bank[7].u_bank.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("line buffer 0")) watch_8 (.clk(clk_pix), .enable(dut.\u_frontend.u_store.g_buffer[0].u_buffer.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_frontend.u_store.g_buffer[0].u_buffer.u_sram.u_macro .A_MEN), .bist_access(dut.\u_frontend.u_store.g_buffer[0].u_buffer.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("line buffer 1")) watch_9 (.clk(clk_pix), .enable(dut.\u_frontend.u_store.g_buffer[1].u_buffer.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_frontend.u_store.g_buffer[1].u_buffer.u_sram.u_macro .A_MEN), .bist_access(dut.\u_frontend.u_store.g_buffer[1].u_buffer.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("line buffer 2")) watch_10 (.clk(clk_pix), .enable(dut.\u_frontend.u_store.g_buffer[2].u_buffer.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_frontend.u_store.g_buffer[2].u_buffer.u_sram.u_macro .A_MEN), .bist_access(dut.\u_frontend.u_store.g_buffer[2].u_buffer.u_sram.u_macro .A_BIST_MEN));
  bist_enable_watch #(.NAME("line buffer 3")) watch_11 (.clk(clk_pix), .enable(dut.\u_frontend.u_store.g_buffer[3].u_buffer.u_sram.u_macro .A_BIST_EN),
    .access(dut.\u_frontend.u_store.g_buffer[3].u_buffer.u_sram.u_macro .A_MEN), .bist_access(dut.\u_frontend.u_store.g_buffer[3].u_buffer.u_sram.u_macro .A_BIST_MEN));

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

  // After a finished test, MBIST_STATUS is captured with rst_pix_n asserted lead_ns before the tck edge that ends
  // Capture-DR. It must read DONE 0, or DONE 1 with the test's own flags, so a failed memory never reads as passed.
  task automatic capture_after_pixel_reset(input real lead_ns, input logic [MACROS-1:0] expected, inout int misses);
    logic [31:0] status;
    logic [31:0] ignored;
    int polls;

    load_instruction(MBIST_CTRL);
    shift_data(1, 32'd0, ignored);
    shift_data(1, 32'd1, ignored);
    load_instruction(MBIST_STATUS);
    status = '0;
    for (polls = 0; polls < 200 && !status[1]; polls++) begin
      repeat (20) move(1'b0);
      shift_data(STATUS_BITS, 32'd0, status);
    end
    if (!status[1] || status[2 +: MACROS] != expected) begin
      $display("test before the capture at %0.1f ns: DONE %0b, fail flags 0x%03h", lead_ns, status[1], status[2 +: MACROS]);
      misses++;
    end

    // this starts on a rising edge of tck: Select-DR at the next one, Capture-DR at the one after, and the capture
    // at the third
    fork
      shift_data(STATUS_BITS, 32'd0, status);
      begin
        #(150.0 - lead_ns);
        rst_pix_n = 1'b0;
      end
    join
    $display("MBIST_STATUS captured %0.1f ns after rst_pix_n: BUSY %0b DONE %0b, fail flags 0x%03h", lead_ns, status[0],
             status[1], status[2 +: MACROS]);
    if (status[0] || status[1] && status[2 +: MACROS] != expected) begin
      $display("a capture %0.1f ns after rst_pix_n reads BUSY %0b DONE %0b with fail flags 0x%03h, the test gave 0x%03h",
               lead_ns, status[0], status[1], status[2 +: MACROS], expected);
      misses++;
    end
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    load_instruction(MBIST_CTRL);
    shift_data(1, 32'd0, ignored);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] ignored;
    logic [31:0] idcode;
    logic [MACROS-1:0] fail;
    logic [MACROS-1:0] expected_fail;
    logic busy_seen;
    int start;
    int polls;
    int misses;
    int first_rise;
    int last_fall;
    int fewest_accesses;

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
    first_rise = -1;
    last_fall = -1;
    fewest_accesses = MARCH_ACCESSES;
    for (int m = 0; m < MACROS; m++) begin
      int edges;
      int edge_misses;
      int accesses;
      int rise_cycle;
      int fall_cycle;
      case (m)
        0: begin edges = watch_0.edges; edge_misses = watch_0.misses; accesses = watch_0.accesses; rise_cycle = watch_0.rise_cycle; fall_cycle = watch_0.fall_cycle; end
        1: begin edges = watch_1.edges; edge_misses = watch_1.misses; accesses = watch_1.accesses; rise_cycle = watch_1.rise_cycle; fall_cycle = watch_1.fall_cycle; end
        2: begin edges = watch_2.edges; edge_misses = watch_2.misses; accesses = watch_2.accesses; rise_cycle = watch_2.rise_cycle; fall_cycle = watch_2.fall_cycle; end
        3: begin edges = watch_3.edges; edge_misses = watch_3.misses; accesses = watch_3.accesses; rise_cycle = watch_3.rise_cycle; fall_cycle = watch_3.fall_cycle; end
        4: begin edges = watch_4.edges; edge_misses = watch_4.misses; accesses = watch_4.accesses; rise_cycle = watch_4.rise_cycle; fall_cycle = watch_4.fall_cycle; end
        5: begin edges = watch_5.edges; edge_misses = watch_5.misses; accesses = watch_5.accesses; rise_cycle = watch_5.rise_cycle; fall_cycle = watch_5.fall_cycle; end
        6: begin edges = watch_6.edges; edge_misses = watch_6.misses; accesses = watch_6.accesses; rise_cycle = watch_6.rise_cycle; fall_cycle = watch_6.fall_cycle; end
        7: begin edges = watch_7.edges; edge_misses = watch_7.misses; accesses = watch_7.accesses; rise_cycle = watch_7.rise_cycle; fall_cycle = watch_7.fall_cycle; end
        8: begin edges = watch_8.edges; edge_misses = watch_8.misses; accesses = watch_8.accesses; rise_cycle = watch_8.rise_cycle; fall_cycle = watch_8.fall_cycle; end
        9: begin edges = watch_9.edges; edge_misses = watch_9.misses; accesses = watch_9.accesses; rise_cycle = watch_9.rise_cycle; fall_cycle = watch_9.fall_cycle; end
        10: begin edges = watch_10.edges; edge_misses = watch_10.misses; accesses = watch_10.accesses; rise_cycle = watch_10.rise_cycle; fall_cycle = watch_10.fall_cycle; end
        default: begin edges = watch_11.edges; edge_misses = watch_11.misses; accesses = watch_11.accesses; rise_cycle = watch_11.rise_cycle; fall_cycle = watch_11.fall_cycle; end
      endcase
      if (edges != 2) begin
        $display("A_BIST_EN of %s changed %0d times, not twice", macro_name(m), edges);
        misses++;
      end
      if (edge_misses != 0) misses++;
      if (accesses != MARCH_ACCESSES) begin
        $display("%s had %0d BIST accesses, March C- makes %0d", macro_name(m), accesses, MARCH_ACCESSES);
        misses++;
      end
      if (accesses < fewest_accesses) fewest_accesses = accesses;
      if (first_rise < 0 || rise_cycle < first_rise) first_rise = rise_cycle;
      if (fall_cycle > last_fall) last_fall = fall_cycle;
    end
    $display("FIGURE mbist_accesses_per_macro_min %0d", fewest_accesses);
    $display("FIGURE mbist_enable_cycles %0d", last_fall - first_rise);
    fail = status[2 +: MACROS];
    for (int m = 0; m < MACROS; m++)
      if (fail[m]) $display("FAIL flag of %s is set", macro_name(m));
    $display("FIGURE mbist_fail_flags 0x%03h", fail);
    if (!$value$plusargs("fail_flags=%h", expected_fail)) expected_fail = '0;
    if (fail != expected_fail) misses++;

    // the A_BIST_EN watches above judge the first test alone
    if ($test$plusargs("reset_window")) begin
      capture_after_pixel_reset(20.0, expected_fail, misses);
      capture_after_pixel_reset(70.0, expected_fail, misses);
    end
    if (misses == 0) $display("PASS");
    else $display("FAIL");
    $finish(0);
  end

endmodule


// counts A_BIST_EN edges and BIST accesses at one macro and reports an access in the cycle before or after an edge
module bist_enable_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable,
  input logic access,
  input logic bist_access
);

  int edges = 0;
  int misses = 0;
  int accesses = 0;
  int cycle = 0;
  int rise_cycle = -1;
  int fall_cycle = -1;
  logic armed = 1'b0;
  logic last_enable = 1'b0;
  logic last_busy = 1'b0;

  // The pins are read at the edge, before the registers behind them change. Watching starts at the first known
  // A_BIST_EN; an unknown one after that is a miss.
  always @(posedge clk) begin
    logic busy;
    cycle++;
    busy = access !== 1'b0 || bist_access !== 1'b0;
    if (enable === 1'b1 && bist_access === 1'b1) accesses++;
    if (enable !== 1'b0 && enable !== 1'b1) begin
      if (armed) begin
        $display("%s: A_BIST_EN is unknown at %0t", NAME, $time);
        misses++;
      end
    end else begin
      if (armed && enable !== last_enable) begin
        edges++;
        if (enable) rise_cycle = cycle;
        else fall_cycle = cycle;
        if (busy || last_busy) begin
          $display("%s: access in a cycle next to an A_BIST_EN edge at %0t", NAME, $time);
          misses++;
        end
      end
      armed = 1'b1;
      last_enable = enable;
    end
    last_busy = busy;
  end

endmodule
