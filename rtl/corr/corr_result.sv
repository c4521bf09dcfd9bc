// Result word, released at a fixed age of its job.
module corr_result
  import sde_pkg::*;
#(
  parameter int AGE_WIDTH = $clog2(PART_LAT)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 capture,       // peak found; corner fields and age valid
  input  logic [31:0]          corner,
  input  logic [15:0]          peak_score,
  input  logic                 unique_flag,
  input  logic [AGE_WIDTH-1:0] age,
  input  logic                 finish,
  input  logic [9:0]           disparity,
  output logic                 res_valid,
  output logic [63:0]          res_data
);

  logic                 pending;
  logic [AGE_WIDTH-1:0] timer;       // cycles since the job_valid edge
  logic [31:0]          corner_q;
  logic [15:0]          score_q;
  logic                 unique_q;
  logic [9:0]           disparity_q;
  logic                 due;
  logic [63:0]          word;

  // JOB TIMER
  // The age moves from the store to this timer, so the release never waits on the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      timer <= '0;
    end else if (capture) begin
      pending <= 1'b1;
      timer <= age + 1'b1;
    end else if (pending) begin
      timer <= timer + 1'b1;
      if (due) begin
        pending <= 1'b0;
      end
    end
  end

  assign due = pending & (timer == AGE_WIDTH'(PART_LAT - 2));

  // FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_q <= '0;
      score_q <= '0;
      unique_q <= 1'b0;
    end else if (capture) begin
      corner_q <= corner;
      score_q <= peak_score;
      unique_q <= unique_flag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_q <= '0;
    end else if (finish) begin
      disparity_q <= disparity;
    end
  end

  // RESULT WORD
  always_comb begin
    word = '0;
    word[31:0] = corner_q;
    word[RES_STATUS_LSB +: 3] = ST_MATCHED;
    word[RES_UNIQUE] = unique_q;
    word[RES_DISP_LSB +: 10] = disparity_q;
    word[RES_SCORE_LSB +: 16] = score_q;
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= due;
      res_data <= due ? word : '0;
    end
  end

endmodule
