// Left-patch sums and x gradients, taken from the broadcast row once per corner.
module corr_sums (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tap_valid,
  input  logic                     tap_first_pass,   // otherwise the last pass
  input  logic                     tap_start,
  input  logic                     tap_end,
  input  logic [2:0][7:0]          tap_left,
  output logic                     corner_start,
  output logic [13:0]              sl,
  output logic [21:0]              sll,
  output logic [21:0]              h,
  output logic signed [22:0]       sgl,           // sum of gradient times left pixel
  input  logic                     gradient_shift,
  output logic signed [8:0]        gradient_even,
  output logic signed [8:0]        gradient_odd
);

  logic                     a_valid;
  logic                     a_first_pass;
  logic                     a_start;
  logic                     a_end;
  logic                     a_odd;
  logic [7:0]               a_pixel;
  logic signed [8:0]        a_gradient;
  logic signed [8:0]        operand;
  logic signed [17:0]       square;
  logic signed [17:0]       gradient_pixel;
  logic                     b_valid;
  logic                     b_first_pass;
  logic                     b_start;
  logic                     b_end;
  logic [15:0]              b_square;
  logic signed [16:0]       b_gradient_pixel;
  logic [31:0][8:0]         chain_even;
  logic [31:0][8:0]         chain_odd;
  logic                     load_even;
  logic                     load_odd;

  // PIXEL AND GRADIENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first_pass <= 1'b0;
      a_start <= 1'b0;
      a_end <= 1'b0;
      a_odd <= 1'b0;
      a_pixel <= '0;
      a_gradient <= '0;
    end else begin
      a_valid <= tap_valid;
      if (tap_valid) begin
        a_first_pass <= tap_first_pass;
        a_start <= tap_start;
        a_end <= tap_end;
        a_odd <= ~tap_start & ~a_odd;
        a_pixel <= tap_left[1];
        a_gradient <= $signed({1'b0, tap_left[2]}) - $signed({1'b0, tap_left[0]});
      end
    end
  end

  // PRODUCTS AND LEFT SUM
  // squares of L or G
  assign operand = a_first_pass ? $signed({1'b0, a_pixel}) : a_gradient;
  assign square = operand * operand;
  assign gradient_pixel = a_gradient * $signed({1'b0, a_pixel});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first_pass <= 1'b0;
      b_start <= 1'b0;
      b_end <= 1'b0;
      b_square <= '0;
      b_gradient_pixel <= '0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_first_pass <= a_first_pass;
        b_start <= a_start;
        b_end <= a_end;
        b_square <= square[15:0];
        b_gradient_pixel <= gradient_pixel[16:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl <= '0;
    end else if (a_valid && a_first_pass) begin
      if (a_start) begin
        sl <= 14'(a_pixel);
      end else begin
        sl <= sl + 14'(a_pixel);
      end
    end
  end

  // SQUARE SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sll <= '0;
      h <= '0;
      sgl <= '0;
      corner_start <= 1'b0;
    end else begin
      corner_start <= b_valid & b_first_pass & b_end;
      if (b_valid && b_first_pass) begin
        if (b_start) begin
          sll <= 22'(b_square);
        end else begin
          sll <= sll + 22'(b_square);
        end
      end
      if (b_valid && !b_first_pass) begin
        if (b_start) begin
          h <= 22'(b_square);
          sgl <= 23'(b_gradient_pixel);
        end else begin
          h <= h + 22'(b_square);
          sgl <= sgl + 23'(b_gradient_pixel);
        end
      end
    end
  end

  // GRADIENT CHAINS
  // Even and odd columns each take one gradient in two, and both rotate once per pixel pair
  assign load_even = a_valid & ~a_first_pass & ~a_odd;
  assign load_odd = a_valid & ~a_first_pass & a_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_even <= '0;
    end else if (load_even) begin
      chain_even <= {a_gradient, chain_even[31:1]};
    end else if (gradient_shift) begin
      chain_even <= {chain_even[0], chain_even[31:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_odd <= '0;
    end else if (load_odd) begin
      chain_odd <= {a_gradient, chain_odd[31:1]};
    end else if (gradient_shift) begin
      chain_odd <= {chain_odd[0], chain_odd[31:1]};
    end
  end

  assign gradient_even = chain_even[0];
  assign gradient_odd = chain_odd[0];

endmodule
