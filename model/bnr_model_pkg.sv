package bnr_model_pkg;

  localparam int TAP_ROW[12] = '{-2, -2, -2, 0, 0, 2, 2, 2, -1, -1, 1, 1};
  localparam int TAP_COLUMN[12] = '{-2, 0, 2, -2, 2, -2, 0, 2, -1, 1, -1, 1};

  class bnr_model;
    int lanes;
    int width, height, bayer, center_weight, strength;
    int threshold[7];
    bit [63:0] table_word[12][512];

    // settings start at their register reset values, tables at zero
    function new(int lanes);
      if (lanes != 8 && lanes != 12)
        $fatal(1, "bnr_model: lanes must be 8 or 12, not %0d", lanes);
      this.lanes = lanes;
      width = 1600;
      height = 1200;
      bayer = 0;
      center_weight = 'h400;
      strength = 256;
      foreach (threshold[i])
        threshold[i] = 512 * (i + 1);
    endfunction

    function int plane(int r, int c);
      return (bayer ^ int'({r[0], c[0]})) & 3;
    endfunction

    function int tap_value(ref int frame[$], input int r, int c, int k);
      int row = r + TAP_ROW[k];
      int column = c + TAP_COLUMN[k];

      if (row < 0 || row >= height)
        row = r - TAP_ROW[k];
      if (column < 0 || column >= width)
        column = c - TAP_COLUMN[k];
      return frame[row * width + column];
    endfunction

    function int leading_one(longint value);
      int position = -1;

      for (int i = 0; i < 64; i++)
        if (value >> i != 0)
          position = i;
      return position;
    endfunction

    function void segment(int d, output int s, output int f);
      int q;

      if (d < 32) begin
        s = d >> 3;
        f = (d & 7) << 5;
        return;
      end
      q = leading_one(longint'(d));
      s = 4 * (q - 4) + ((d >> (q - 2)) & 3);
      f = q <= 10 ? (d << (10 - q)) & 255 : (d >> 1) & 255;
    endfunction

    function int band(int x);
      int count = 0;

      foreach (threshold[i])
        if (x >= threshold[i])
          count++;
      return count;
    endfunction

    function int weight(int k, int pl, int b, int d);
      int s, f, value;
      bit [63:0] word;
      bit [15:0] base, slope;

      // diagonal taps count for green centres only
      if (k >= 8 && (pl == 0 || pl == 3))
        return 0;

      segment(d, s, f);
      word = table_word[k][{pl[1:0], b[2:0], s[4:1]}];
      {slope, base} = s[0] ? word[63:32] : word[31:0];
      value = int'(base) - (int'(slope) * f >> 8);
      return value < 0 ? 0 : value;
    endfunction

    function int seed(int i);
      return (2 ** 17 + 129 + 2 * i) / (2 * (129 + 2 * i)) - 256;
    endfunction

    function int normalize(longint s_sum, longint p_sum, int x);
      int lead;
      longint sn, y0, t, y1, pt, y;

      if (s_sum == 0)
        return x;

      // reciprocal of the normalized sum
      lead = leading_one(s_sum);
      sn = s_sum << (19 - lead);
      y0 = 256 + longint'(seed(int'(sn[18:13])));
      t = (longint'(1) << 29) - sn * y0;
      y1 = (y0 * t) >> 21;

      // quotient
      pt = (p_sum << (19 - lead)) >> 12;
      y = (pt * y1 + (longint'(1) << 22)) >> 23;
      return y > 4095 ? 4095 : int'(y);
    endfunction

    function int blend(int y, int x);
      int s = strength > 256 ? 256 : strength;

      return (s * y + (256 - s) * x + 128) >> 8;
    endfunction

    function int filter(ref int frame[$], input int r, int c);
      int x = frame[r * width + c];
      int pl = plane(r, c);
      int b = band(x);
      longint s_sum = longint'(center_weight);
      longint p_sum = longint'(center_weight) * x;

      for (int k = 0; k < lanes; k++) begin
        int n = tap_value(frame, r, c, k);
        int w = weight(k, pl, b, n > x ? n - x : x - n);

        s_sum += longint'(w);
        p_sum += longint'(w) * n;
      end
      return blend(normalize(s_sum, p_sum, x), x);
    endfunction

    function void filter_frame(ref int frame[$], ref int result[$]);
      result.delete();
      for (int r = 0; r < height; r++)
        for (int c = 0; c < width; c++)
          result.push_back(filter(frame, r, c));
    endfunction
  endclass

endpackage
