// One disparity lane: window sums of left times right, right and right squared.
module corr_lane (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        hold_clk,
  input  logic        rst_n,
  input  logic [7:0]  left_pixel,
  input  logic [7:0]  right_pixel,
  input  logic        pixel_valid,  // the window holds a pixel pair
  input  logic        pixel_first,  // and it is the first of a pass
  input  logic        pixel_last,
  input  logic        shift_next,   // the holding bank shifts at the next edge
  input  logic [57:0] hold_in,    // holding bank of the next lane
  output logic [57:0] hold_out    // sum_lr, sum_r, sum_rr
);

  logic        accumulate;
  logic        first;
  logic        last;
  logic        hold_load;
  logic        hold_shift;
  logic [15:0] product;
  logic [15:0] square;
  logic [7:0]  right_q;
  logic [21:0] sum_lr;
  logic [13:0] sum_r;
  logic [21:0] sum_rr;

  // CONTROL
  // Each lane keeps its own copy, so no control net spans the array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      hold_load <= 1'b0;
      hold_shift <= 1'b0;
    end else begin
      accumulate <= pixel_valid;
      first <= pixel_first;
      last <= pixel_last;
      hold_load <= last;
      hold_shift <= shift_next;
    end
  end

  // PRODUCTS
  // The window only moves on enabled edges, so these follow it one edge later and hold otherwise
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      square <= '0;
      right_q <= '0;
    end else begin
      product <= left_pixel * right_pixel;
      square <= right_pixel * right_pixel;
      right_q <= right_pixel;
    end
  end

  // ACCUMULATORS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_lr <= '0;
      sum_r <= '0;
      sum_rr <= '0;
    end else if (accumulate) begin
      if (first) begin
        sum_lr <= 22'(product);
        sum_r <= 14'(right_q);
        sum_rr <= 22'(square);
      end else begin
        sum_lr <= sum_lr + 22'(product);
        sum_r <= sum_r + 14'(right_q);
        sum_rr <= sum_rr + 22'(square);
      end
    end
  end

  // HOLDING BANK
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_out <= '0;
    end else if (hold_load) begin
      hold_out <= {sum_lr, sum_r, sum_rr};
    end else if (hold_shift) begin
      hold_out <= hold_in;
    end
  end

endmodule
