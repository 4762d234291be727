module bnr_window_former #(
  parameter int LANES = 8
) (
  input  logic                clk_core,
  input  logic                test_mode,
  input  logic                position,
  input  logic [11:0]         pixel,
  input  logic [47:0]         columns,
  input  logic [11:0]         row,
  input  logic [11:0]         column,
  input  logic                flush_row,
  input  logic                last_row,
  input  logic                flush_column,
  input  logic                end_column,
  input  logic [1:0]          set_bayer,
  output logic [1:0]          win_plane,
  output logic [11:0]         win_center,
  output logic [LANES*12-1:0] win_taps
);

  logic        clk_window;
  logic [11:0] window  [0:4][0:4];
  logic [11:0] history [0:4][1:4];
  logic [11:0] above   [0:4];
  logic [11:0] below   [0:4];
  logic [11:0] taps    [0:11];
  logic [1:0]  buffer  [1:4];
  logic        top_mirror;
  logic        bottom_mirror;
  logic        left_mirror;
  logic        right_mirror;

  bnr_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (position),
    .test_mode (test_mode),
    .gated_clk (clk_window)
  );

  // window[d][k] is row n - d at column s - k; the newest column comes from
  // the input register and the line buffers holding rows n - 1 to n - 4.
  // Rows 1 and 3 feed only the diagonal taps, so an eight-lane build drops them.
  always_comb begin
    window[0][0] = pixel;
    for (int d = 1; d <= 4; d++) begin
      buffer[d]    = row[1:0] - 2'(d);
      window[d][0] = columns[12*buffer[d] +: 12];
    end
    for (int d = 0; d <= 4; d++) begin
      for (int k = 1; k <= 4; k++) begin
        window[d][k] = history[d][k];
      end
    end
  end

  always_ff @(posedge clk_window) begin
    for (int d = 0; d <= 4; d++) begin
      history[d][1] <= window[d][0];
      for (int k = 2; k <= 4; k++) begin
        history[d][k] <= history[d][k-1];
      end
    end
  end

  // mirroring about the centre's row and column
  assign top_mirror    = row < 12'd4;
  assign bottom_mirror = flush_row;
  assign left_mirror   = column < 12'd4;
  assign right_mirror  = flush_column;

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      above[k] = top_mirror ? window[0][k] : window[4][k];
      below[k] = bottom_mirror ? window[4][k] : window[0][k];
    end

    taps[0] = left_mirror ? above[0] : above[4];
    taps[1] = above[2];
    taps[2] = right_mirror ? above[4] : above[0];
    taps[3] = left_mirror ? window[2][0] : window[2][4];
    taps[4] = right_mirror ? window[2][4] : window[2][0];
    taps[5] = left_mirror ? below[0] : below[4];
    taps[6] = below[2];
    taps[7] = right_mirror ? below[4] : below[0];

    // diagonal taps of the twelve-lane build
    taps[8]  = row == 12'd2 ? (column == 12'd2 ? window[1][1] : window[1][3])
                            : (column == 12'd2 ? window[3][1] : window[3][3]);
    taps[9]  = row == 12'd2 ? (end_column ? window[1][3] : window[1][1])
                            : (end_column ? window[3][3] : window[3][1]);
    taps[10] = last_row ? (column == 12'd2 ? window[3][1] : window[3][3])
                        : (column == 12'd2 ? window[1][1] : window[1][3]);
    taps[11] = last_row ? (end_column ? window[3][3] : window[3][1])
                        : (end_column ? window[1][3] : window[1][1]);
  end

  always_ff @(posedge clk_window) begin
    win_center <= window[2][2];
    win_plane  <= set_bayer ^ {row[0], column[0]};
    for (int t = 0; t < LANES; t++) begin
      win_taps[12*t +: 12] <= taps[t];
    end
  end

endmodule
