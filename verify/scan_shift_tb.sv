`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int DEPTH = 8192;

  logic clk_shift = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths[CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];

  // both functional clocks run at the shift rate of 25 MHz
  always #20 clk_shift = ~clk_shift;

  nishio_bnr dut (
    .clk_pix   (clk_shift),
    .rst_pix_n (1'b1),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_pixel  (12'd0),
    .out_valid (),
    .out_sof   (),
    .out_eol   (),
    .out_pixel (),
    .pclk      (clk_shift),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (16'd0),
    .pwdata    (32'd0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Flops start unknown, so the output matches the input only from the delay at which the first bit arrives.
  function automatic int arrival(int chain);
    bit matched;
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      matched = 1'b1;
      for (int t = delay; t < cycles && matched; t++)
        if (seen[t][chain] !== sent[t - delay][chain]) matched = 1'b0;
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int misses;
    int measured;
    int length;
    int chained;
    int scan_flops;

    longest = 0;
    chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("no length given for chain %0d", chain);
        $display("FAIL");
        $finish(0);
      end
      lengths[chain] = length;
      chained += length;
      if (length > longest) longest = length;
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH) begin
      $display("chains longer than %0d flops", DEPTH - MARGIN);
      $display("FAIL");
      $finish(0);
    end

    // shift a random pattern, setting each bit ahead of the edge that takes it
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_shift);
      seen[t] = scan_out;
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
    end

    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = arrival(chain);
      $display("FIGURE scan_chain%0d_length %0d", chain, measured);
      if (measured != lengths[chain]) begin
        $display("chain %0d: pattern arrives after %0d shifts, the chain holds %0d flops", chain, measured, lengths[chain]);
        misses++;
      end
    end
    // every scan flop of the netlist must sit on one of the chains
    if ($value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FIGURE scan_flops_off_chains %0d", scan_flops - chained);
      if (scan_flops != chained) begin
        $display("the netlist has %0d scan flops, the chains hold %0d", scan_flops, chained);
        misses++;
      end
    end else begin
      $display("no count of scan flops given");
      misses++;
    end
    $display("FIGURE scan_chain_misses %0d", misses);
    if (misses == 0) $display("PASS");
    else $display("FAIL");
    $finish(0);
  end

endmodule
