// Bit-accurate reference of the correlator arithmetic and the corner judgement.
package sde_model_pkg;
  import sde_pkg::*;

  typedef logic [7:0] left_t [8][10];   // [r][j]: left pixel at row y-3+r, column x-4+j
  typedef logic [7:0] right_t [8][73];  // [r][j]: right pixel at row y-3+r, column x-67+j

  localparam int JUDGE_WAIT = -1;
  localparam int JUDGE_CORRELATE = 8;

  // NORMALIZATION HELPERS
  function automatic int leading_one(input longint v);
    int e;
    e = 0;
    for (int i = 0; i < 63; i++) begin
      if (v[i]) begin
        e = i;
      end
    end
    return e;
  endfunction

  function automatic longint mantissa(input longint v, input int bits);
    int e;
    e = leading_one(v);
    if (e >= bits - 1) begin
      return v >> (e - bits + 1);
    end
    return v << (bits - 1 - e);
  endfunction

  function automatic longint rcp(input longint v);
    return 65536 / mantissa(v, 8);
  endfunction

  // SCORE
  function automatic logic [15:0] score(input logic [21:0] slr, input logic [13:0] sr, input logic [21:0] srr, input logic [13:0] sl, input logic [21:0] sll);
    longint cov;
    longint varl;
    longint varr;
    longint q;
    longint w;
    longint p;
    longint m12;
    int s;

    cov = 64 * longint'(slr) - longint'(sl) * longint'(sr);
    varr = 64 * longint'(srr) - longint'(sr) * longint'(sr);
    varl = 64 * longint'(sll) - longint'(sl) * longint'(sl);
    if (cov <= 0 || varr == 0 || varl == 0) begin
      return 16'd0;
    end

    m12 = mantissa(cov, 12);
    q = (m12 * m12) >> 12;
    w = (rcp(varl) * rcp(varr)) >> 7;
    p = q * w;
    s = 2 * leading_one(cov) - leading_one(varl) - leading_one(varr) - 5;

    // p is at least 528,384, so every left shift saturates.
    if (s >= 0) begin
      return 16'hFFFF;
    end
    p = p >> -s;
    return (p > 65535) ? 16'hFFFF : 16'(p);
  endfunction

  // WINDOW SUMS
  function automatic void left_sums(input left_t left, output logic [13:0] sl, output logic [21:0] sll);
    int total;
    int squares;
    int value;
    total = 0;
    squares = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        value = int'(left[r][c+1]);
        total += value;
        squares += value * value;
      end
    end
    sl = 14'(total);
    sll = 22'(squares);
  endfunction

  function automatic void window_sums(input left_t left, input right_t right, input int d, output logic [21:0] slr, output logic [13:0] sr, output logic [21:0] srr);
    int total;
    int squares;
    int products;
    int value;
    total = 0;
    squares = 0;
    products = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        value = int'(right[r][64+c-d]);
        total += value;
        squares += value * value;
        products += value * int'(left[r][c+1]);
      end
    end
    sr = 14'(total);
    srr = 22'(squares);
    slr = 22'(products);
  endfunction

  // PEAK AND UNIQUENESS
  function automatic logic is_unique(input logic [15:0] peak_score, input logic [15:0] runner_up, input logic [15:0] min_score, input logic [7:0] ratio);
    return peak_score >= min_score && 256 * int'(runner_up) <= int'(ratio) * int'(peak_score);
  endfunction

  function automatic void peak(input logic [15:0] scores [64], input logic [15:0] min_score, input logic [7:0] ratio, output int peak_d, output logic [15:0] peak_score, output logic [15:0] runner_up, output logic unique_flag);
    peak_d = 0;
    for (int d = 1; d < 64; d++) begin
      if (scores[d] > scores[peak_d]) begin
        peak_d = d;
      end
    end
    peak_score = scores[peak_d];

    runner_up = 16'd0;
    for (int d = 0; d < 64; d++) begin
      if ((d <= peak_d - 2 || d >= peak_d + 2) && scores[d] > runner_up) begin
        runner_up = scores[d];
      end
    end
    unique_flag = is_unique(peak_score, runner_up, min_score, ratio);
  endfunction

  // Streaming form: best, runner-up and the running maximum of the scores up to d-2.
  function automatic void peak_stream(input logic [15:0] scores [64], input logic [15:0] min_score, input logic [7:0] ratio, output int peak_d, output logic [15:0] peak_score, output logic [15:0] runner_up, output logic unique_flag);
    logic [15:0] best;
    logic [15:0] running_max;  // maximum of the scores up to d-2
    logic [15:0] previous;    // score at d-1
    best = scores[0];
    peak_d = 0;
    runner_up = 16'd0;
    running_max = 16'd0;
    previous = scores[0];
    for (int d = 1; d < 64; d++) begin
      if (scores[d] > best) begin
        best = scores[d];
        peak_d = d;
        runner_up = running_max;
      end else if (d > peak_d + 1 && scores[d] > runner_up) begin
        runner_up = scores[d];
      end
      if (previous > running_max) begin
        running_max = previous;
      end
      previous = scores[d];
    end
    peak_score = best;
    unique_flag = is_unique(peak_score, runner_up, min_score, ratio);
  endfunction

  // REFINEMENT
  function automatic logic [9:0] refine(input left_t left, input right_t right, input int peak_d);
    int disparity;
    int gradient;
    int h;
    int n;
    int t;
    int a;
    int f;
    int k;

    h = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        gradient = int'(left[r][c+2]) - int'(left[r][c]);
        h += gradient * gradient;
      end
    end

    disparity = 16 * peak_d;
    for (int step = 0; step < 3; step++) begin
      n = 0;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          // Band-relative column: the offset x-67 is a whole pixel, so a and f are unchanged.
          t = 16 * (64 + c) - disparity;
          a = t >>> 4;
          f = t & 15;
          gradient = int'(left[r][c+2]) - int'(left[r][c]);
          n += gradient * ((16 - f) * int'(right[r][a]) + f * int'(right[r][a+1]) - 16 * int'(left[r][c+1]));
        end
      end
      if (h != 0) begin
        k = (4 * (n < 0 ? -n : n) + h) / (2 * h);
        k = (k > 16) ? 16 : k;
        disparity += (n < 0) ? -k : k;
      end
      disparity = (disparity < 0) ? 0 : (disparity > 1023) ? 1023 : disparity;
    end
    return 10'(disparity);
  endfunction

  // RESULT WORDS
  function automatic logic [63:0] answer(input logic [31:0] corner, input logic [2:0] status);
    logic [63:0] word;
    word = '0;
    word[31:0] = corner;
    word[RES_STATUS_LSB +: 3] = status;
    return word;
  endfunction

  function automatic logic [63:0] correlate(input left_t left, input right_t right, input logic [31:0] corner, input logic [15:0] min_score, input logic [7:0] ratio);
    logic [15:0] scores [64];
    logic [13:0] sl;
    logic [21:0] sll;
    logic [21:0] slr;
    logic [13:0] sr;
    logic [21:0] srr;
    int peak_d;
    logic [15:0] peak_score;
    logic [15:0] runner_up;
    logic unique_flag;
    logic [63:0] word;

    left_sums(left, sl, sll);
    for (int d = 0; d < 64; d++) begin
      window_sums(left, right, d, slr, sr, srr);
      scores[d] = score(slr, sr, srr, sl, sll);
    end
    peak(scores, min_score, ratio, peak_d, peak_score, runner_up, unique_flag);

    word = answer(corner, ST_MATCHED);
    word[RES_UNIQUE] = unique_flag;
    word[RES_DISP_LSB +: 10] = refine(left, right, peak_d);
    word[RES_SCORE_LSB +: 16] = peak_score;
    return word;
  endfunction

  // CORNER JUDGEMENT
  function automatic int judge(input logic enable, input logic resync, input logic frame_parity, input int width, input int height, input int rows_started, input int rows_complete, input logic [31:0] corner);
    int x;
    int y;
    x = int'(corner[CRN_X_LSB +: 10]);
    y = int'(corner[CRN_Y_LSB +: 11]);
    if (!enable) begin
      return int'(ST_DISABLED);
    end
    if (resync) begin
      return int'(ST_STALE);
    end
    if (corner[CRN_PARITY] != frame_parity) begin
      return int'(ST_PARITY);
    end
    if (x < BAND_LEFT || x + BAND_RIGHT > width - 1 || y < 3 || y + 4 > height - 1) begin
      return int'(ST_BORDER);
    end
    if (y - 3 < rows_started - 15) begin
      return int'(ST_STALE);
    end
    if (y + 4 >= rows_complete) begin
      return JUDGE_WAIT;
    end
    return JUDGE_CORRELATE;
  endfunction

endpackage
