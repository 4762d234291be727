module bnr_line_store #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        position,
  input  logic        take_pixel,
  input  logic [11:0] pixel,
  input  logic [1:0]  row_index,
  input  logic [2:0]  phase,
  input  logic        last_column,
  input  logic        flush_column,
  input  logic        last_row,
  input  logic        fetch_ahead,
  output logic [47:0] columns,
  output logic        busy,
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  line_fail
);

  logic        clk_store;
  logic [2:0]  count;
  logic        tail;
  logic        fetch;
  logic        prepare;
  logic        partial;
  logic        next_parity;
  logic [1:0]  tail_buffer;
  logic [8:0]  word;
  logic [11:0] pack [0:3];

  logic        word_end;
  logic        advance;
  logic        row_end;
  logic        pixel_write;
  logic        tail_write;
  logic        fetch_read;
  logic        prepare_read;
  logic        prepare_load;
  logic        write;
  logic        read;
  logic [1:0]  write_buffer;
  logic [8:0]  address;
  logic [63:0] write_data;
  logic [3:0]  row_select;
  logic [3:0]  next_select;
  logic [3:0]  enable;
  logic [3:0]  load;

  bnr_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (position || busy || bist_active),
    .test_mode (test_mode),
    .gated_clk (clk_store)
  );

  // boundaries at this position
  assign word_end = position && !flush_column && phase == 3'd4;
  assign advance  = word_end && !last_column;
  assign row_end  = position && last_column;

  // access schedule, counted from the last boundary
  // a word boundary reads the word after next at count 4; a row end reads
  // words 0 and 1 of the next row at counts 1 and 6 and loads word 0 at count
  // 2, in time for a flush row two cycles later, and writes a short last word
  // at count 4 so that writes stay five cycles apart
  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      tail        <= 1'b0;
      fetch       <= 1'b0;
      prepare     <= 1'b0;
      partial     <= 1'b0;
      next_parity <= 1'b0;
      tail_buffer <= '0;
    end else if (row_end) begin
      count       <= 3'd1;
      tail        <= 1'b1;
      prepare     <= !last_row;
      partial     <= take_pixel && phase != 3'd4;
      next_parity <= !row_index[0];
      tail_buffer <= row_index;
    end else if (advance) begin
      count <= 3'd1;
      tail  <= 1'b0;
      fetch <= fetch_ahead;
    end else if (count == (tail ? 3'd6 : 3'd4)) begin
      count <= '0;
    end else if (count != 3'd0) begin
      count <= count + 3'd1;
    end
  end

  assign busy = count != 3'd0;

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (tail && count == 3'd4) begin
      word <= '0;
    end else if (word_end) begin
      word <= word + 9'd1;
    end
  end

  // pack register
  // a full word is written in the cycle its fifth pixel is in the input
  // register, so only four pixels are held here
  always_ff @(posedge clk_store) begin
    for (int i = 0; i < 4; i++) begin
      if (take_pixel && phase == 3'(i)) begin
        pack[i] <= pixel;
      end
    end
  end

  assign write_data = {4'd0, pixel, pack[3], pack[2], pack[1], pack[0]};

  // macro access
  assign pixel_write  = take_pixel && phase == 3'd4;
  assign tail_write   = tail && partial && count == 3'd4;
  assign fetch_read   = !tail && fetch && count == 3'd4;
  assign prepare_read = tail && prepare && (count == 3'd1 || count == 3'd6);
  assign prepare_load = tail && prepare && count == 3'd2;

  assign write        = pixel_write || tail_write;
  assign read         = fetch_read || prepare_read;
  assign write_buffer = tail_write ? tail_buffer : row_index;
  assign address      = write ? word : tail ? {8'd0, count == 3'd6} : word + 9'd1;

  // eight lanes read the two buffers of the row's parity, twelve read all four
  assign row_select  = LANES > 8 ? 4'b1111 : row_index[0] ? 4'b1010 : 4'b0101;
  assign next_select = LANES > 8 ? 4'b1111 : next_parity ? 4'b1010 : 4'b0101;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      enable[b] = (write && write_buffer == 2'(b)) ||
                  (fetch_read && row_select[b]) ||
                  (prepare_read && next_select[b]);
      load[b]   = (advance && row_select[b]) || (prepare_load && next_select[b]);
    end
  end

  // line buffers
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    bnr_line_buffer u_buffer (
      .clk         (clk_store),
      .rst_n       (rst_n),
      .enable      (enable[b]),
      .write       (write),
      .read        (read),
      .address     (address),
      .write_data  (write_data),
      .load        (load[b]),
      .phase       (phase),
      .column      (columns[12*b +: 12]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .fail        (line_fail[b])
    );
  end

endmodule
