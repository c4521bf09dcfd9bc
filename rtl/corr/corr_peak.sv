// Peak, runner-up and uniqueness over the 64 scores of a corner.
module corr_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corner_start,
  input  logic [15:0] min_score,
  input  logic [7:0]  ratio,
  input  logic        score_valid,
  input  logic [15:0] score,
  output logic        done,
  output logic [5:0]  peak_d,
  output logic [15:0] peak_score,
  output logic        unique_flag
);

  logic [5:0]  disparity;          // d of the next score
  logic [15:0] runner_up;
  logic [15:0] earlier_best;       // best of the scores up to d-2
  logic [15:0] threshold;
  logic [7:0]  ratio_held;
  logic [15:0] score_low_product;  // ratio times the low byte of the score
  logic [7:0]  peak_low_part;      // its upper byte for the peak score
  logic [15:0] peak_high_part;     // ratio times the high byte of the peak score
  logic [15:0] allowed;            // ratio times peak score over 256
  logic        last;

  // SEARCH
  // The first score of a corner restarts the search, so the peak of the
  // previous corner stays on the outputs until then.
  logic first;
  logic higher;
  logic apart;

  assign first = disparity == 6'd0;
  assign higher = score > peak_score;
  assign apart = disparity > peak_d + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= '0;
      peak_d <= '0;
      peak_score <= '0;
      runner_up <= '0;
      earlier_best <= '0;
    end else if (corner_start) begin
      disparity <= '0;
    end else if (score_valid) begin
      disparity <= disparity + 6'd1;
      if (first) begin
        peak_d <= '0;
        peak_score <= score;
        runner_up <= '0;
        earlier_best <= '0;
      end else begin
        earlier_best <= peak_score;
        if (higher) begin
          peak_d <= disparity;
          peak_score <= score;
          runner_up <= earlier_best;
        end else if (apart && score > runner_up) begin
          runner_up <= score;
        end
      end
    end
  end

  // THRESHOLDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      ratio_held <= '0;
    end else if (corner_start) begin
      threshold <= min_score;
      ratio_held <= ratio;
    end
  end

  // UNIQUENESS
  // The product is split by score byte. Each half is formed with every new
  // peak, in the cycle its score is taken, and the halves are added in the
  // last cycle, so a 64th score that is the new peak still counts. The ratio
  // is set at corner_start, before the corner's first score. Runner-up times
  // 256 is at most the product exactly when the runner-up is at most its
  // upper 16 bits.
  assign score_low_product = ratio_held * score[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_low_part <= '0;
      peak_high_part <= '0;
    end else if (score_valid && !corner_start && (first || higher)) begin
      peak_low_part <= score_low_product[15:8];
      peak_high_part <= ratio_held * score[15:8];
    end
  end

  assign allowed = peak_high_part + {8'd0, peak_low_part};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 1'b0;
      done <= 1'b0;
      unique_flag <= 1'b0;
    end else begin
      last <= score_valid & (disparity == 6'd63);
      done <= last;
      if (last) begin
        unique_flag <= (peak_score >= threshold) && (runner_up <= allowed);
      end
    end
  end

endmodule
