// Self-check of the reference model against exact arithmetic and the test scene.
module model_tb;
  import sde_pkg::*;
  import sde_model_pkg::*;
  import sde_scene_pkg::*;

  localparam int SEEDS = 4;
  localparam int CORNERS_PER_SEED = 100;
  localparam int FRAME_WIDTH = 1024;
  localparam int FRAME_HEIGHT = 1080;
  localparam int TOLERANCE16 = 2;
  localparam int RANDOM_PEAKS = 2000;

  // Scores from an independent evaluation of the normalization, including e below 7 and e_c below 11.
  localparam int SCORE_CASES [11][6] = '{    // slr, sr, srr, sl, sll, score
    '{1342901, 7777, 1342901, 7777, 1342901, 65360},
    '{1258685, 7422, 1259514, 7416, 1257984, 65535},
    '{1427410, 8257, 1430729, 8221, 1425955, 65473},
    '{1333005, 7975, 1336235, 8132, 1348310, 62306},
    '{1346718, 8191, 1407887, 8104, 1338948, 56143},
    '{1294203, 8169, 1546719, 7735, 1261649, 37503},
    '{712988, 8100, 1352512, 8220, 1383112, 0},
    '{664309, 6536, 667598, 6504, 661052, 55841},
    '{618079, 8027, 1343481, 4928, 379456, 0},
    '{640001, 6400, 640002, 6400, 640001, 32768},
    '{640, 64, 640, 64, 100, 65535}
  };

  int passed;
  int failed;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // SCENE CORNERS
  // Picks a corner whose matching right window and its neighbours share one disparity.
  function automatic void pick_corner(input int seed, output int x, output int y, output int truth);
    int right_x;
    int shift;
    bit found;
    found = 0;
    while (!found) begin
      y = 3 + int'($urandom_range(FRAME_HEIGHT - 8));
      right_x = int'($urandom_range(FRAME_WIDTH - 1));
      truth = true_disparity16(seed, y, right_x);
      shift = (truth + 8) / 16;
      x = right_x + shift;
      found = x >= BAND_LEFT && x + BAND_RIGHT <= FRAME_WIDTH - 1;
      for (int r = -3; r <= 4 && found; r++) begin
        found = true_disparity16(seed, y + r, x - shift - 5) == truth
             && true_disparity16(seed, y + r, x - shift + 6) == truth;
      end
    end
  endfunction

  function automatic real exact_score(input int seed, input int x, input int y, input int d);
    real sl;
    real sll;
    real sr;
    real srr;
    real slr;
    real pl;
    real pr;
    real cov;
    real varl;
    real varr;
    sl = 0.0;
    sll = 0.0;
    sr = 0.0;
    srr = 0.0;
    slr = 0.0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        pl = real'(pixel(seed, 0, y - 3 + r, x - 3 + c));
        pr = real'(pixel(seed, 1, y - 3 + r, x - 3 + c - d));
        sl += pl;
        sll += pl * pl;
        sr += pr;
        srr += pr * pr;
        slr += pl * pr;
      end
    end
    cov = 64.0 * slr - sl * sr;
    varl = 64.0 * sll - sl * sl;
    varr = 64.0 * srr - sr * sr;
    if (cov <= 0.0 || varl == 0.0 || varr == 0.0) begin
      return 0.0;
    end
    return 65536.0 * cov * cov / (varl * varr);
  endfunction

  // JUDGEMENT CASES
  task automatic judge_case(input logic enable, input logic resync, input logic parity, input int width, input int started, input int complete, input int x, input int y, input logic corner_parity, input int expected);
    logic [31:0] corner;
    int got;
    corner = '0;
    corner[CRN_X_LSB +: 10] = 10'(x);
    corner[CRN_Y_LSB +: 11] = 11'(y);
    corner[CRN_PARITY] = corner_parity;
    corner[CRN_TAG_LSB +: 10] = 10'h2A5;
    got = judge(enable, resync, parity, width, FRAME_HEIGHT, started, complete, corner);
    check(got == expected, $sformatf("judge x=%0d y=%0d R=%0d complete=%0d: %0d, expected %0d", x, y, started, complete, got, expected));
  endtask

  initial begin
    left_t left;
    right_t right;
    logic [15:0] scores [64];
    logic [13:0] sl;
    logic [21:0] sll;
    logic [21:0] slr;
    logic [13:0] sr;
    logic [21:0] srr;
    logic [63:0] word;
    logic [31:0] corner;
    int x;
    int y;
    int truth;
    int error;
    int refined;
    int unique_count;
    int common_count;
    int close_count;
    int histogram [-8:8];
    int far_count;
    int d_direct;
    int d_stream;
    logic [15:0] p_direct;
    logic [15:0] p_stream;
    logic [15:0] u_direct;
    logic [15:0] u_stream;
    logic f_direct;
    logic f_stream;
    real exact;
    real worst;
    bit ok;

    passed = 0;
    failed = 0;
    void'($urandom(20240));

    // SCORE AGAINST INDEPENDENT VALUES
    for (int i = 0; i < 11; i++) begin
      logic [15:0] got;
      got = score(22'(SCORE_CASES[i][0]), 14'(SCORE_CASES[i][1]), 22'(SCORE_CASES[i][2]), 14'(SCORE_CASES[i][3]), 22'(SCORE_CASES[i][4]));
      check(int'(got) == SCORE_CASES[i][5], $sformatf("score case %0d: %0d, expected %0d", i, got, SCORE_CASES[i][5]));
    end

    // RESULT WORDS
    check(answer(32'hDEAD_BEEF, ST_BORDER) == 64'h0000_0003_DEAD_BEEF, "answer word layout");

    // SCENE CORNERS
    unique_count = 0;
    common_count = 0;
    close_count = 0;
    far_count = 0;
    worst = 0.0;
    for (int i = -8; i <= 8; i++) begin
      histogram[i] = 0;
    end

    for (int seed = 1; seed <= SEEDS; seed++) begin
      for (int n = 0; n < CORNERS_PER_SEED; n++) begin
        pick_corner(seed, x, y, truth);
        gather(seed, x, y, left, right);
        corner = {10'(n), 1'b0, 11'(y), 10'(x)};

        // Score within 2 % of the exact formula, plus one count for the final truncation.
        ok = 1;
        left_sums(left, sl, sll);
        for (int d = 0; d < 64; d++) begin
          window_sums(left, right, d, slr, sr, srr);
          scores[d] = score(slr, sr, srr, sl, sll);
          exact = exact_score(seed, x, y, d);
          exact = (exact > 65535.0) ? 65535.0 : exact;
          if (real'(scores[d]) > exact * 1.02 + 1.0 || real'(scores[d]) < exact * 0.98 - 1.0) begin
            ok = 0;
            $display("  seed %0d corner (%0d,%0d) d %0d: score %0d, exact %0.1f", seed, x, y, d, scores[d], exact);
          end
          if (exact >= 1024.0 && (real'(scores[d]) - exact) / exact > worst) begin
            worst = (real'(scores[d]) - exact) / exact;
          end
          if (exact >= 1024.0 && (exact - real'(scores[d])) / exact > worst) begin
            worst = (exact - real'(scores[d])) / exact;
          end
        end
        check(ok, $sformatf("scores of seed %0d corner (%0d,%0d)", seed, x, y));

        // Streaming peak equals the direct definition
        peak(scores, DEFAULT_MIN_SCORE, DEFAULT_RATIO, d_direct, p_direct, u_direct, f_direct);
        peak_stream(scores, DEFAULT_MIN_SCORE, DEFAULT_RATIO, d_stream, p_stream, u_stream, f_stream);
        check({d_direct, p_direct, u_direct, f_direct} == {d_stream, p_stream, u_stream, f_stream}, $sformatf("streaming peak of corner (%0d,%0d)", x, y));

        // Refined disparity of unique matches
        word = correlate(left, right, corner, DEFAULT_MIN_SCORE, DEFAULT_RATIO);
        check(word[31:0] == corner && word[RES_STATUS_LSB +: 3] == ST_MATCHED && word[63:62] == 2'b00 && word[RES_SCORE_LSB +: 16] == p_direct && word[RES_UNIQUE] == f_direct, $sformatf("result word of corner (%0d,%0d)", x, y));
        if (word[RES_UNIQUE]) begin
          unique_count++;
          refined = int'(word[RES_DISP_LSB +: 10]);
          error = refined - truth;
          if (error >= -TOLERANCE16 && error <= TOLERANCE16) begin
            close_count++;
          end
          if (error < -8 || error > 8) begin
            far_count++;
            $display("  seed %0d corner (%0d,%0d): disparity %0d, true %0d, peak %0d score %0d", seed, x, y, refined, truth, d_direct, p_direct);
          end else begin
            histogram[error]++;
          end
        end else begin
          common_count++;
        end
      end
    end

    $display("score: worst relative error %0.2f %% above 1024", 100.0 * worst);
    $display("corners: %0d unique, %0d not unique", unique_count, common_count);
    $display("unique disparity within %0d/16: %0d of %0d (%0.1f %%)", TOLERANCE16, close_count, unique_count, 100.0 * close_count / unique_count);
    for (int i = -8; i <= 8; i++) begin
      $display("  error %3d/16: %0d", i, histogram[i]);
    end
    $display("  beyond 8/16: %0d", far_count);
    check(unique_count > 0 && common_count > 0, "both unique and non-unique corners");
    check(10 * close_count >= 9 * unique_count, "refined disparity within tolerance for 90 % of unique corners");

    // STREAMING PEAK ON RANDOM SCORES
    // Narrow value ranges force ties and near ties at and around the peak.
    for (int n = 0; n < RANDOM_PEAKS; n++) begin
      int span;
      logic [15:0] min_score;
      logic [7:0] ratio;
      span = (n % 4 == 0) ? 3 : (n % 4 == 1) ? 16 : (n % 4 == 2) ? 1000 : 65535;
      min_score = 16'($urandom_range(span));
      ratio = 8'($urandom_range(255));
      foreach (scores[d]) begin
        scores[d] = 16'($urandom_range(span));
      end
      peak(scores, min_score, ratio, d_direct, p_direct, u_direct, f_direct);
      peak_stream(scores, min_score, ratio, d_stream, p_stream, u_stream, f_stream);
      check({d_direct, p_direct, u_direct, f_direct} == {d_stream, p_stream, u_stream, f_stream}, $sformatf("streaming peak of random set %0d", n));
    end

    foreach (scores[d]) begin
      scores[d] = 16'd0;
    end
    scores[10] = 16'd900;
    scores[11] = 16'd899;
    scores[9] = 16'd898;
    scores[40] = 16'd700;
    peak(scores, 16'd900, 8'd200, d_direct, p_direct, u_direct, f_direct);
    check(d_direct == 10 && u_direct == 700 && f_direct == 1'b1, "peak beside its neighbours");
    peak(scores, 16'd901, 8'd200, d_direct, p_direct, u_direct, f_direct);
    check(f_direct == 1'b0, "peak below min_score");
    peak(scores, 16'd900, 8'd199, d_direct, p_direct, u_direct, f_direct);
    check(f_direct == 1'b0, "runner-up above ratio");

    // JUDGEMENT
    //          enable resync parity width started complete x     y     parity  expected
    judge_case(0,     1,     0,     1024,  40,     31,      20,   5,    1,      int'(ST_DISABLED));
    judge_case(1,     1,     0,     1024,  40,     31,      20,   5,    1,      int'(ST_STALE));
    judge_case(1,     0,     0,     1024,  40,     31,      20,   5,    1,      int'(ST_PARITY));
    judge_case(1,     0,     1,     1024,  40,     31,      20,   5,    1,      int'(ST_BORDER));
    judge_case(1,     0,     1,     1024,  40,     39,      66,   30,   1,      int'(ST_BORDER));
    judge_case(1,     0,     1,     1024,  40,     39,      67,   30,   1,      JUDGE_CORRELATE);
    judge_case(1,     0,     1,     1024,  40,     39,      1018, 30,   1,      JUDGE_CORRELATE);
    judge_case(1,     0,     1,     1024,  40,     39,      1019, 30,   1,      int'(ST_BORDER));
    judge_case(1,     0,     1,     128,   40,     39,      122,  30,   1,      JUDGE_CORRELATE);
    judge_case(1,     0,     1,     128,   40,     39,      123,  30,   1,      int'(ST_BORDER));
    judge_case(1,     0,     0,     1024,  8,      7,       100,  2,    0,      int'(ST_BORDER));
    judge_case(1,     0,     0,     1024,  8,      8,       100,  3,    0,      JUDGE_CORRELATE);
    judge_case(1,     0,     0,     1024,  1080,   1080,    100,  1075, 0,      JUDGE_CORRELATE);
    judge_case(1,     0,     0,     1024,  1080,   1080,    100,  1076, 0,      int'(ST_BORDER));
    judge_case(1,     0,     0,     1024,  40,     39,      100,  27,   0,      int'(ST_STALE));
    judge_case(1,     0,     0,     1024,  40,     39,      100,  28,   0,      JUDGE_CORRELATE);
    judge_case(1,     0,     0,     1024,  32,     31,      100,  27,   0,      JUDGE_WAIT);
    judge_case(1,     0,     0,     1024,  32,     31,      100,  26,   0,      JUDGE_CORRELATE);
    judge_case(1,     0,     0,     1024,  32,     30,      100,  26,   0,      JUDGE_WAIT);
    judge_case(1,     0,     0,     1024,  0,      0,       100,  600,  0,      JUDGE_WAIT);
    judge_case(1,     0,     0,     1024,  40,     39,      60,   27,   0,      int'(ST_BORDER));

    $display("%0d passed, %0d failed", passed, failed);
    // End without $finish on success so that the summary stays the last line of a quiet run.
    if (failed != 0) begin
      $fatal(1);
    end
  end

endmodule
