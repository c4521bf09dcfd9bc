// Normalized correlation score of one disparity every two cycles.
module corr_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        corner_start,
  input  logic [13:0] sl,
  input  logic [21:0] sll,
  input  logic        sums_valid,
  input  logic [21:0] slr,
  input  logic [13:0] sr,
  input  logic [21:0] srr,
  output logic        score_valid,
  output logic [15:0] score
);

  // RECIPROCAL TABLE
  function automatic logic [127:0][9:0] reciprocal_table();
    logic [127:0][9:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = 10'(65536 / (128 + i));
    end
    return table_value;
  endfunction

  localparam logic [127:0][9:0] RECIPROCAL = reciprocal_table();

  // LEADING ONE
  function automatic logic [4:0] leading_one(input logic [27:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 1; i < 28; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // STAGE CONTROL
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;
  logic valid7;
  logic setup1;   // left sums of a new corner ride the varr path
  logic setup2;
  logic setup3;
  logic setup4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      score_valid <= 1'b0;
      setup1 <= 1'b0;
      setup2 <= 1'b0;
      setup3 <= 1'b0;
      setup4 <= 1'b0;
    end else begin
      valid1 <= sums_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      score_valid <= valid7;
      setup1 <= corner_start;
      setup2 <= setup1;
      setup3 <= setup2;
      setup4 <= setup3;
    end
  end

  // CLOCK GATES
  logic clk_corner;
  logic clk_left;
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_stage5;
  logic clk_stage6;
  logic clk_stage7;
  logic clk_stage8;

  sde_clock_gate u_gate_corner (.clk(clk), .enable(corner_start), .scan_en(scan_en), .gclk(clk_corner));
  sde_clock_gate u_gate_left (.clk(clk), .enable(setup4), .scan_en(scan_en), .gclk(clk_left));
  sde_clock_gate u_gate_stage1 (.clk(clk), .enable(sums_valid | corner_start), .scan_en(scan_en), .gclk(clk_stage1));
  sde_clock_gate u_gate_stage2 (.clk(clk), .enable(valid1 | setup1), .scan_en(scan_en), .gclk(clk_stage2));
  sde_clock_gate u_gate_stage3 (.clk(clk), .enable(valid2 | setup2), .scan_en(scan_en), .gclk(clk_stage3));
  sde_clock_gate u_gate_stage4 (.clk(clk), .enable(valid3 | setup3), .scan_en(scan_en), .gclk(clk_stage4));
  sde_clock_gate u_gate_stage5 (.clk(clk), .enable(valid4), .scan_en(scan_en), .gclk(clk_stage5));
  sde_clock_gate u_gate_stage6 (.clk(clk), .enable(valid5), .scan_en(scan_en), .gclk(clk_stage6));
  sde_clock_gate u_gate_stage7 (.clk(clk), .enable(valid6), .scan_en(scan_en), .gclk(clk_stage7));
  sde_clock_gate u_gate_stage8 (.clk(clk), .enable(valid7), .scan_en(scan_en), .gclk(clk_stage8));

  // STAGE 1 INPUT CAPTURE
  // Sl and Sll enter in place of Sr and Srr, so the varr path also forms varl.
  logic [13:0] left_sum;
  logic [21:0] cross_sum1;
  logic [21:0] square_sum1;

  always_ff @(posedge clk_corner or negedge rst_n) begin
    if (!rst_n) begin
      left_sum <= '0;
    end else begin
      left_sum <= sl;
    end
  end

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      cross_sum1 <= '0;
      square_sum1 <= '0;
    end else begin
      cross_sum1 <= slr;
      square_sum1 <= corner_start ? sll : srr;
    end
  end

  // SHARED 14X14 MULTIPLIER
  // The operands are registered, Sl and Sr for the first cycle of a disparity
  // and Sr twice for the second, to keep the select off the multiplier path.
  // The left sums square one cycle after corner_start, since the disparity
  // taken just before may still need the multiplier in that cycle.
  logic        clk_operand;
  logic [13:0] operand_a;
  logic [13:0] operand_b;
  logic [27:0] wide_product;

  sde_clock_gate u_gate_operand (.clk(clk), .enable(sums_valid | valid1 | setup1), .scan_en(scan_en), .gclk(clk_operand));

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (sums_valid) begin
      operand_a <= left_sum;
      operand_b <= sr;
    end else if (valid1) begin
      operand_a <= operand_b;
    end else begin
      operand_a <= left_sum;
      operand_b <= left_sum;
    end
  end

  assign wide_product = operand_a * operand_b;

  // STAGE 2 SL * SR
  logic [27:0] cross_product2;
  logic [21:0] cross_sum2;
  logic [21:0] square_sum2;

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      cross_product2 <= '0;
      cross_sum2 <= '0;
      square_sum2 <= '0;
    end else begin
      cross_product2 <= wide_product;
      cross_sum2 <= cross_sum1;
      square_sum2 <= square_sum1;
    end
  end

  // STAGE 3 COV AND SR * SR
  // Both differences are 29-bit two's complement, bit 28 is the sign.
  logic [28:0] covariance;
  logic [27:0] covariance3;
  logic [4:0]  covariance_exponent3;
  logic        covariance_zero3;
  logic [27:0] right_square3;
  logic [21:0] square_sum3;

  assign covariance = {1'b0, cross_sum2, 6'd0} - {1'b0, cross_product2};

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      covariance3 <= '0;
      covariance_exponent3 <= '0;
      covariance_zero3 <= 1'b0;
      right_square3 <= '0;
      square_sum3 <= '0;
    end else begin
      covariance3 <= covariance[27:0];
      covariance_exponent3 <= leading_one(covariance[27:0]);
      covariance_zero3 <= covariance[28] | (covariance == 29'd0);
      right_square3 <= wide_product;
      square_sum3 <= square_sum2;
    end
  end

  // STAGE 4 VARR AND M12
  logic [28:0] variance;
  logic [27:0] covariance_normal;
  logic [27:0] variance4;
  logic [4:0]  variance_exponent4;
  logic [11:0] mantissa4;
  logic [4:0]  covariance_exponent4;
  logic        zero4;

  assign variance = {1'b0, square_sum3, 6'd0} - {1'b0, right_square3};
  assign covariance_normal = covariance3 << (5'd27 - covariance_exponent3);

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      variance4 <= '0;
      variance_exponent4 <= '0;
      mantissa4 <= '0;
      covariance_exponent4 <= '0;
      zero4 <= 1'b0;
    end else begin
      variance4 <= variance[27:0];
      variance_exponent4 <= leading_one(variance[27:0]);
      mantissa4 <= covariance_normal[27:16];
      covariance_exponent4 <= covariance_exponent3;
      zero4 <= variance[28] | (variance == 29'd0) | (covariance_zero3 & ~setup3);
    end
  end

  // STAGE 5 RECIPROCAL AND EXPONENT
  logic [27:0] variance_normal;
  logic [9:0]  variance_reciprocal;
  logic [9:0]  left_reciprocal;
  logic [4:0]  left_exponent;
  logic        left_zero;
  logic [9:0]  right_reciprocal5;
  logic [6:0]  shift5;
  logic        zero5;

  assign variance_normal = variance4 << (5'd27 - variance_exponent4);
  assign variance_reciprocal = RECIPROCAL[variance_normal[26:20]];

  always_ff @(posedge clk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      right_reciprocal5 <= '0;
      shift5 <= '0;
      zero5 <= 1'b0;
    end else begin
      right_reciprocal5 <= variance_reciprocal;
      shift5 <= {1'b0, covariance_exponent4, 1'b0} - {2'b0, variance_exponent4} - {2'b0, left_exponent} - 7'd5;
      zero5 <= zero4 | left_zero;
    end
  end

  // The corner values load as the left sums leave stage 4, after every disparity
  // taken before corner_start has read the old ones.
  always_ff @(posedge clk_left or negedge rst_n) begin
    if (!rst_n) begin
      left_reciprocal <= '0;
      left_exponent <= '0;
      left_zero <= 1'b0;
    end else begin
      left_reciprocal <= variance_reciprocal;
      left_exponent <= variance_exponent4;
      left_zero <= zero4;
    end
  end

  // SHARED 12X12 MULTIPLIER
  // Stage 5 squares m12 and stage 6 forms q * w, never in the same cycle.
  // The operands are registered, m12 twice for stage 5 and q and w for
  // stage 6, to keep the select off the multiplier path.
  logic        clk_narrow;
  logic [11:0] narrow_a;
  logic [11:0] narrow_b;
  logic [23:0] narrow_product;
  logic [19:0] reciprocal_product;

  sde_clock_gate u_gate_narrow (.clk(clk), .enable(valid4 | valid5), .scan_en(scan_en), .gclk(clk_narrow));

  assign reciprocal_product = left_reciprocal * right_reciprocal5;

  always_ff @(posedge clk_narrow or negedge rst_n) begin
    if (!rst_n) begin
      narrow_a <= '0;
      narrow_b <= '0;
    end else if (valid4) begin
      narrow_a <= mantissa4;
      narrow_b <= mantissa4;
    end else begin
      narrow_a <= narrow_product[23:12];
      narrow_b <= reciprocal_product[18:7];
    end
  end

  assign narrow_product = narrow_a * narrow_b;

  // STAGE 6 Q AND W
  // A left shift always saturates, since p is at least 1024 * 516.
  logic [6:0]  right_shift;
  logic [4:0]  right_shift6;
  logic        saturate6;
  logic        clear6;

  assign right_shift = 7'd0 - shift5;

  always_ff @(posedge clk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      right_shift6 <= '0;
      saturate6 <= 1'b0;
      clear6 <= 1'b0;
    end else begin
      right_shift6 <= right_shift[4:0];
      saturate6 <= ~shift5[6];
      clear6 <= zero5 | (shift5[6] & right_shift[5]);
    end
  end

  // STAGE 7 PRODUCT
  logic [22:0] product7;
  logic [4:0]  right_shift7;
  logic        saturate7;
  logic        clear7;

  always_ff @(posedge clk_stage7 or negedge rst_n) begin
    if (!rst_n) begin
      product7 <= '0;
      right_shift7 <= '0;
      saturate7 <= 1'b0;
      clear7 <= 1'b0;
    end else begin
      product7 <= narrow_product[22:0];
      right_shift7 <= right_shift6;
      saturate7 <= saturate6;
      clear7 <= clear6;
    end
  end

  // STAGE 8 SHIFT AND SATURATION
  logic [22:0] shifted;

  assign shifted = product7 >> right_shift7;

  always_ff @(posedge clk_stage8 or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else if (clear7) begin
      score <= 16'd0;
    end else if (saturate7 || shifted[22:16] != 7'd0) begin
      score <= 16'hFFFF;
    end else begin
      score <= shifted[15:0];
    end
  end

endmodule
