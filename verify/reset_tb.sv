`timescale 1ns/1ps

module reset_tb;

  logic clk_pix = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_pix_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  wire        out_valid;
  wire        out_sof;
  wire        out_eol;
  wire [11:0] out_pixel;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        tdo;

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
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_pixel (out_pixel),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (16'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  ()
  );

  wire [14:0] pixel_port = {out_valid, out_sof, out_eol, out_pixel};
  wire [33:0] apb_port = {pready, pslverr, prdata};

  // $isunknown of Icarus 13 misreads concatenations, so every bit is compared on its own
  function automatic logic unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // output bits that were unknown in any sample of the window
  logic [14:0] pixel_unknown = '0;
  logic [33:0] apb_unknown = '0;
  logic        tap_unknown = 1'b0;
  logic        checking = 1'b0;

  always @(negedge clk_pix)
    if (checking)
      for (int i = 0; i < 15; i++) pixel_unknown[i] |= unknown(pixel_port[i]);

  always @(negedge pclk)
    if (checking)
      for (int i = 0; i < 34; i++) apb_unknown[i] |= unknown(apb_port[i]);

  always @(negedge tck)
    if (checking)
      tap_unknown |= unknown(tdo);

  task automatic report(string name, logic seen);
    if (seen) $display("%s is unknown after reset", name);
  endtask

  initial begin
    int unknown_after;
    int unknown_before;

    // the state is unknown until a reset acts
    repeat (4) @(posedge tck);
    unknown_before = unknown(tdo);
    for (int i = 0; i < 15; i++) unknown_before += unknown(pixel_port[i]);
    for (int i = 0; i < 34; i++) unknown_before += unknown(apb_port[i]);
    $display("FIGURE unknown_outputs_before_reset %0d", unknown_before);

    // all three resets together, with every clock running
    @(negedge tck);
    rst_pix_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(negedge tck);
    rst_pix_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    // past the reset synchronizers, then a window of 40 tck cycles
    repeat (4) @(negedge tck);
    checking = 1'b1;
    repeat (40) @(negedge tck);
    checking = 1'b0;

    report("out_valid", pixel_unknown[14]);
    report("out_sof", pixel_unknown[13]);
    report("out_eol", pixel_unknown[12]);
    for (int i = 0; i < 12; i++) report($sformatf("out_pixel[%0d]", i), pixel_unknown[i]);
    report("pready", apb_unknown[33]);
    report("pslverr", apb_unknown[32]);
    for (int i = 0; i < 32; i++) report($sformatf("prdata[%0d]", i), apb_unknown[i]);
    report("tdo", tap_unknown);

    unknown_after = $countones(pixel_unknown) + $countones(apb_unknown) + tap_unknown;
    $display("FIGURE unknown_outputs_after_reset %0d", unknown_after);
    if (unknown_before == 0) $display("no output is unknown before reset, so the start is not four-state");
    if (unknown_after == 0 && unknown_before > 0) $display("PASS");
    else $display("FAIL");
    $finish(0);
  end

endmodule
