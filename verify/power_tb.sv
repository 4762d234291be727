`timescale 1ns/1ps

module power_tb;

  localparam int WIDTH = 256;
  localparam int HEIGHT = 12;
  localparam int BANKS = 8;
  localparam int BAND = 2;
  localparam int LEVEL = 1200;

  logic        clk_pix = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic [11:0] in_pixel = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;

  wire         out_valid;
  wire         out_sof;
  wire         out_eol;
  wire  [11:0] out_pixel;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  always #4.2085 clk_pix = ~clk_pix;
  always #10 pclk = ~pclk;

  // the TAP stays in reset with its clock stopped, as in a camera in operation
  nishio_bnr dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_pixel  (in_pixel),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_pixel (out_pixel),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  ()
  );

  int refused = 0;

  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    while (!pready) @(posedge pclk);
    read_data = prdata;
    if (pslverr) refused++;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb(1'b1, address, data, ignored);
  endtask

  // Only the words that the frame's pixels address are loaded. Every pixel lies in noise band 2 and differs
  // from its neighbours by less than 32, so segments 0 to 3 of each plane are read and nothing else.
  task automatic load_tables();
    logic [15:0] base;
    logic [15:0] slope;
    logic [63:0] word;
    for (int bank = 0; bank < BANKS; bank++)
      for (int plane = 0; plane < 4; plane++)
        for (int pair = 0; pair < 2; pair++) begin
          for (int half = 0; half < 2; half++) begin
            slope = 16'h0180 + 16'(bank * 16);
            base = 16'h2000 - 16'((2 * pair + half) * 'h300) - 16'(bank[0] * 'h200);
            word[32 * half +: 32] = {slope, base};
          end
          write(16'h040, {12'd0, 4'(bank), 7'd0, 2'(plane), 3'(BAND), 4'(pair)});
          write(16'h044, word[31:0]);
          write(16'h048, word[63:32]);
          write(16'h04C, 32'd1);
        end
  endtask

  int pixel_cycles = 0;
  int window_start = -1;
  int window_cycles = 1000;
  int outputs = 0;
  int unknown_outputs = 0;
  logic measuring = 1'b0;
  event report_accesses;

  always @(posedge clk_pix) begin
    pixel_cycles++;
    if (measuring && out_valid) begin
      outputs++;
      if ((^out_pixel) === 1'bx) unknown_outputs++;
    end
  end

  task automatic open_window();
    string file;
    if (!$value$plusargs("vcd=%s", file)) file = "power.vcd";
    $dumpfile(file);
    // down to the cells' ports, because read_vcd annotates pins and not nets
    $dumpvars(2, dut);
    window_start = pixel_cycles;
    measuring = 1'b1;
  endtask

  // one frame, a pixel in every valid_every cycles and the minimum horizontal blanking after each line
  task automatic stream(input int valid_every, input int window_line);
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(negedge clk_pix);
        if (row == window_line && column == 0) open_window();
        in_valid = 1'b1;
        in_sof = row == 0 && column == 0;
        in_eol = column == WIDTH - 1;
        in_pixel = 12'(LEVEL + $urandom_range(31));
        for (int gap = 1; gap < valid_every; gap++) begin
          @(negedge clk_pix);
          in_valid = 1'b0;
          in_sof = 1'b0;
          in_eol = 1'b0;
        end
      end
      @(negedge clk_pix);
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_eol = 1'b0;
      repeat (7) @(negedge clk_pix);
    end
  endtask

  initial begin
    int valid_every;
    int window_line;
    logic [31:0] status;

    if (!$value$plusargs("valid_every=%d", valid_every)) valid_every = 1;
    if (!$value$plusargs("window_line=%d", window_line)) window_line = 4;
    void'($value$plusargs("window_cycles=%d", window_cycles));

    repeat (20) @(posedge pclk);
    rst_pix_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    // settings and tables while the filter is idle
    status = '0;
    while (!status[0]) apb(1'b0, 16'h004, 32'd0, status);
    write(16'h008, WIDTH);
    write(16'h00C, HEIGHT);
    write(16'h010, 32'd0);
    write(16'h014, 32'h0400);
    write(16'h018, 32'd224);
    load_tables();
    write(16'h000, 32'd1);
    repeat (20) @(posedge pclk);

    // the workload, with the window opened inside it
    fork
      begin
        if (valid_every > 0) begin
          stream(valid_every, window_line);
          $display("the frame ended before the window closed");
          $display("FAIL");
          $finish(0);
        end else begin
          repeat (200) @(negedge clk_pix);
          open_window();
          forever @(negedge clk_pix);
        end
      end
      begin
        wait (window_start >= 0);
        wait (pixel_cycles == window_start + window_cycles);
      end
    join_any
    measuring = 1'b0;
    $dumpflush;
    -> report_accesses;
    #1;

    $display("FIGURE window_cycles %0d", pixel_cycles - window_start);
    $display("FIGURE window_output_pixels %0d", outputs);
    if (refused != 0) $display("%0d APB transfers ended with pslverr", refused);
    if (unknown_outputs != 0) $display("%0d output pixels are unknown", unknown_outputs);
    if (refused == 0 && unknown_outputs == 0) $display("PASS");
    else $display("FAIL");
    $finish(0);
  end

endmodule
