// Three Lucas-Kanade steps that refine the peak disparity to 1/16 pixel.
module corr_refine (
  input  logic               clk,
  input  logic               refine_clk,
  input  logic               rst_n,
  output logic               clock_enable,
  input  logic               start,
  input  logic               start_select,
  input  logic [2:0]         start_phase,    // x mod 8
  input  logic [5:0]         peak_d,
  output logic               read,
  output logic               select,
  output logic [6:0]         read_addr,
  input  logic [63:0]        read_data,
  output logic               gradient_shift,
  input  logic signed [8:0]  gradient_even,
  input  logic signed [8:0]  gradient_odd,
  input  logic [21:0]        h,
  input  logic signed [22:0] sgl,
  output logic               release_store,
  output logic               done,
  output logic [9:0]         disparity
);

  // STEP SCHEDULE
  localparam int STEP_CYCLES = 47;
  localparam int PAIR_FIRST = 4;          // first pixel pair, one cycle after the first row is aligned
  localparam int PAIR_LAST = 35;
  localparam int ACC_INIT = 6;
  localparam int ACC_LAST = 38;
  localparam int NUMERATOR = 39;
  localparam int DIVIDE_FIRST = 40;
  localparam int DIVIDE_LAST = 44;
  localparam int UPDATE = 45;
  localparam int PARAMETERS = 46;
  localparam int LAST_READ = 29;

  logic                     busy;
  logic [1:0]               step;
  logic [5:0]               count;
  logic [2:0]               offset;        // band byte of column x-67 within its word
  logic [2:0]               start_offset;
  logic                     reading;
  logic                     row_aligned;
  logic                     pair;
  logic                     interpolating;
  logic                     product_stage;
  logic                     accumulating;
  logic                     dividing;
  logic                     last_step;
  logic [6:0]               dq;
  logic [3:0]               new_fraction;
  logic [6:0]               base;
  logic [10:0]              rounded;
  logic [3:0]               first_word;
  logic [2:0]               shift;
  logic [3:0]               fraction;
  logic [63:0]              previous;
  logic [127:0]             funnel_in;
  logic [8:0][7:0]          pixels;
  logic                     pixel_shift;
  logic [4:0]               left_weight;   // 16 - f
  logic [11:0]              left_even;
  logic [11:0]              left_odd;
  logic [11:0]              right_even;
  logic [11:0]              right_odd;
  logic [11:0]              left_even_q;
  logic [11:0]              left_odd_q;
  logic [11:0]              right_even_q;
  logic [11:0]              right_odd_q;
  logic [11:0]              interp_even;
  logic [11:0]              interp_odd;
  logic signed [8:0]        gradient_even_q;
  logic signed [8:0]        gradient_odd_q;
  logic signed [8:0]        interp_gradient_even;
  logic signed [8:0]        interp_gradient_odd;
  logic signed [20:0]       weighted_even;
  logic signed [20:0]       weighted_odd;
  logic signed [27:0]       sum;           // N of the step
  logic                     negative;
  logic [25:0]              flipped;       // |N| - 1 for negative N
  logic [26:0]              numerator_high;
  logic [28:0]              remainder;
  logic [23:0]              field;
  logic [23:0]              difference;
  logic                     borrow;
  logic                     fits;
  logic [4:0]               quotient;
  logic                     step_negative;
  logic [4:0]               step_size;
  logic signed [11:0]       moved;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      count <= '0;
      select <= 1'b0;
      offset <= '0;
      release_store <= 1'b0;
      done <= 1'b0;
    end else begin
      release_store <= busy & last_step & (count == 6'(LAST_READ));
      done <= busy & last_step & (count == 6'(UPDATE));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        count <= '0;
        select <= start_select;
        offset <= start_offset;
      end else if (busy) begin
        if (count == 6'(STEP_CYCLES - 1)) begin
          count <= '0;
          step <= step + 1'b1;
        end else begin
          count <= count + 1'b1;
        end
        if (last_step && count == 6'(UPDATE)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign last_step = (step == 2'd2);
  assign reading = busy & (count < 6'd32);
  assign read = reading & ~count[1];
  assign read_addr = {count[4:2], first_word + {3'd0, count[0]}};
  assign row_aligned = reading & (count[1:0] == 2'd3);
  assign pair = busy & (count >= 6'(PAIR_FIRST)) & (count <= 6'(PAIR_LAST));
  assign interpolating = busy & (count >= 6'(PAIR_FIRST + 1)) & (count <= 6'(PAIR_LAST + 1));
  assign product_stage = busy & (count >= 6'(PAIR_FIRST + 2)) & (count <= 6'(PAIR_LAST + 2));
  assign accumulating = busy & (count >= 6'(ACC_INIT + 1)) & (count <= 6'(ACC_LAST));
  assign dividing = busy & (count >= 6'(DIVIDE_FIRST)) & (count <= 6'(DIVIDE_LAST));
  assign gradient_shift = pair;
  assign clock_enable = busy | start;

  // STEP PARAMETERS
  // Column x-3+c-ceil(D/16) starts the row, and the fraction (-D) mod 16 weights its right neighbour
  assign rounded = {1'b0, disparity} + 11'd15;
  assign dq = start ? {1'b0, peak_d} : rounded[10:4];
  assign new_fraction = start ? 4'd0 : -disparity[3:0];
  assign start_offset = start_phase - 3'd3;
  assign base = {4'b1000, start ? start_offset : offset} - dq;

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      shift <= '0;
      fraction <= '0;
    end else if (start || (busy && count == 6'(PARAMETERS))) begin
      first_word <= base[6:3];
      shift <= base[2:0];
      fraction <= new_fraction;
    end
  end

  // ROW ALIGNMENT
  assign funnel_in = {read_data, previous};

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (reading && count[1:0] == 2'd2) begin
      previous <= read_data;
    end
  end

  // The row shifts by a pixel pair each cycle, so the pair always sits in bytes 0 to 2
  assign pixel_shift = pair & (count[1:0] != 2'd3);

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels <= '0;
    end else if (row_aligned) begin
      pixels[7:0] <= 64'(funnel_in >> {shift, 3'b000});
      pixels[8] <= read_data[{shift, 3'b000} +: 8];
    end else if (pixel_shift) begin
      pixels <= {16'd0, pixels[8:2]};
    end
  end

  // INTERPOLATION
  // Both weighted pixels are taken with the pair and added a cycle later.
  // Each lies in 0 to 4080, and so does their sum I.
  assign left_weight = 5'd16 - {1'b0, fraction};
  assign left_even = left_weight * pixels[0];
  assign left_odd = left_weight * pixels[1];
  assign right_even = fraction * pixels[1];
  assign right_odd = fraction * pixels[2];

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_even_q <= '0;
      left_odd_q <= '0;
      right_even_q <= '0;
      right_odd_q <= '0;
      gradient_even_q <= '0;
      gradient_odd_q <= '0;
    end else if (pair) begin
      left_even_q <= left_even;
      left_odd_q <= left_odd;
      right_even_q <= right_even;
      right_odd_q <= right_odd;
      gradient_even_q <= gradient_even;
      gradient_odd_q <= gradient_odd;
    end
  end

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_even <= '0;
      interp_odd <= '0;
      interp_gradient_even <= '0;
      interp_gradient_odd <= '0;
    end else if (interpolating) begin
      interp_even <= left_even_q + right_even_q;
      interp_odd <= left_odd_q + right_odd_q;
      interp_gradient_even <= gradient_even_q;
      interp_gradient_odd <= gradient_odd_q;
    end
  end

  // WEIGHTED SUM
  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_even <= '0;
      weighted_odd <= '0;
    end else if (product_stage) begin
      weighted_even <= interp_gradient_even * $signed({1'b0, interp_even});
      weighted_odd <= interp_gradient_odd * $signed({1'b0, interp_odd});
    end
  end

  // The sum starts at -16 sgl, so it ends as the sum of G times (I - 16 L)
  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (busy && count == 6'(ACC_INIT)) begin
      sum <= -($signed(28'(sgl)) <<< 4);
    end else if (accumulating) begin
      sum <= sum + 28'(weighted_even) + 28'(weighted_odd);
    end
  end

  // STEP DIVISION
  // 4|N| + H is formed from N or its complement with a carry in, so no separate negation is needed
  assign negative = sum[27];
  assign flipped = negative ? ~sum[25:0] : sum[25:0];
  assign numerator_high = {1'b0, flipped} + {7'd0, h[21:2]} + {26'd0, negative};

  // Restoring division by 2H that shifts the remainder left, so each step compares a fixed
  // 24-bit field with H. The first step alone decides the cap of 16.
  assign field = remainder[28:5];
  assign {borrow, difference} = {1'b0, field} - {3'b000, h};
  assign fits = ~borrow;

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (busy && count == 6'(NUMERATOR)) begin
      remainder <= {numerator_high, h[1:0]};
    end else if (dividing) begin
      if (fits) begin
        remainder <= {difference[22:0], remainder[4:0], 1'b0};
      end else begin
        remainder <= {remainder[27:0], 1'b0};
      end
      quotient <= {quotient[3:0], fits};
    end
  end

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_negative <= 1'b0;
    end else if (busy && count == 6'(NUMERATOR)) begin
      step_negative <= negative;
    end
  end

  // DISPARITY UPDATE
  always_comb begin
    if (h == '0) begin
      step_size = '0;
    end else if (quotient[4]) begin
      step_size = 5'd16;
    end else begin
      step_size = {1'b0, quotient[3:0]};
    end
  end

  assign moved = step_negative ? $signed({2'b00, disparity}) - $signed({7'd0, step_size})
                          : $signed({2'b00, disparity}) + $signed({7'd0, step_size});

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= '0;
    end else if (start) begin
      disparity <= {peak_d, 4'b0000};
    end else if (busy && count == 6'(UPDATE)) begin
      if (moved < 0) begin
        disparity <= '0;
      end else if (moved > 12'sd1023) begin
        disparity <= 10'd1023;
      end else begin
        disparity <= moved[9:0];
      end
    end
  end

endmodule
