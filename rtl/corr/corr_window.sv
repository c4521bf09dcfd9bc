// Right-pixel shift window, left-pixel broadcast and the pass schedule of the lane array.
module corr_window
  import sde_pkg::*;
(
  input  logic                        clk,
  input  logic                        lane_clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        start_select,
  input  logic [2:0]                  start_phase,    // x mod 8
  output logic                        lane_clock_enable,
  output logic                        read,
  output logic                        select,
  output logic [6:0]                  read_addr,
  input  logic [63:0]                 read_data,
  output logic [LANES-1:0][7:0]       right_pixel,
  output logic [LANES/4-1:0][7:0]     left_pixel,
  output logic                        pixel_valid,
  output logic                        pixel_first,
  output logic                        pixel_last,
  output logic                        shift_next,
  output logic                        hold_clock_enable,
  output logic                        tap_valid,
  output logic                        tap_first_pass,
  output logic                        tap_start,
  output logic                        tap_end,
  output logic [2:0][7:0]             tap_left,       // left pixels x-4+c to x-2+c of the row
  input  logic                        corner_start,
  output logic                        corner_select,
  output logic                        sums_valid
);

  localparam int RIGHT_READS = (LANES + 21) / 8;     // raw words under LANES+7 pixels at any offset
  localparam int ROW_READS = LEFT_WORDS + RIGHT_READS;
  localparam int WINDOW = LANES + 7;
  localparam int REPLICAS = LANES / 4;
  localparam int PASS_WIDTH = $clog2(PASSES);
  localparam int LEFT_PIXELS = 10;
  localparam int NORM_SETUP = 8;                      // corner_start to first sums_valid of corr_norm
  localparam int DRAIN_WIDTH = $clog2(LANES);

  logic                     reading;
  logic [2:0]               slot_cycle;
  logic [2:0]               row;
  logic [PASS_WIDTH-1:0]    pass;
  logic [3:0]               right_first;   // first raw right word of the pass
  logic [2:0]               right_shift;
  logic [2:0]               left_shift;
  logic [3:0]               right_word;
  logic [3:0]               row_word;
  logic                     read_valid;
  logic [2:0]               read_index;
  logic [3:0]               read_flags;
  logic                     tag_valid;
  logic [2:0]               tag_index;
  logic [3:0]               tag_flags;
  logic [3:0]               staged_flags;
  logic                     load;
  logic                     last_write;
  logic [127:0]             funnel_in;
  logic [63:0]              funnel;
  logic [2:0]               funnel_shift;
  logic [63:0]              previous;
  logic [WINDOW-1:0][7:0]   right_stage;
  logic [LEFT_PIXELS-1:0][7:0] left_stage;
  logic [WINDOW-1:0][7:0]   window;
  logic [LEFT_PIXELS-1:0][7:0] left_row;
  logic                     shifting;
  logic                     window_valid;
  logic [2:0]               column;
  logic                     row_first;
  logic                     row_last;
  logic                     row_first_pass;
  logic                     row_last_pass;
  logic                     accumulate;
  logic                     last_product;
  logic                     hold_load;
  logic                     last_product_first_pass;
  logic                     hold_first_pass;
  logic [2:0]               norm_wait;
  logic                     norm_due;
  logic                     begin_drain;
  logic [DRAIN_WIDTH-1:0]   drain_left;

  // READ SCHEDULE
  // left words, then right words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      select <= 1'b0;
      right_shift <= '0;
      left_shift <= '0;
      slot_cycle <= '0;
      row <= '0;
      pass <= '0;
      right_first <= '0;
    end else if (start) begin
      reading <= 1'b1;
      select <= start_select;
      right_shift <= start_phase - 3'd2;
      left_shift <= start_phase - 3'd4;
      slot_cycle <= '0;
      row <= '0;
      pass <= '0;
      right_first <= 4'(8 - LANES / 8) + 4'(start_phase == 3'd2);
    end else if (reading) begin
      slot_cycle <= slot_cycle + 1'b1;
      if (slot_cycle == 3'd7) begin
        row <= row + 1'b1;
        if (row == 3'd7) begin
          pass <= pass + 1'b1;
          right_first <= right_first - 4'(LANES / 8);
          if (pass == PASS_WIDTH'(PASSES - 1)) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign right_word = right_first + 4'(slot_cycle - 3'(LEFT_WORDS));
  assign row_word = (slot_cycle < 3'(LEFT_WORDS)) ? 4'(RIGHT_WORDS) + 4'(slot_cycle) : right_word;
  assign read = reading & (slot_cycle < 3'(ROW_READS));
  assign read_addr = {row, row_word};

  // A read returns after its edge and is captured at the next, so its tag waits two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_flags <= '0;
      tag_valid <= 1'b0;
      tag_index <= '0;
      tag_flags <= '0;
    end else begin
      read_valid <= read;
      read_index <= slot_cycle;
      read_flags <= {row == 3'd0, row == 3'd7, pass == '0, pass == PASS_WIDTH'(PASSES - 1)};
      tag_valid <= read_valid;
      tag_index <= read_index;
      tag_flags <= read_flags;
    end
  end

  // FUNNEL
  // two raw words to one aligned
  assign funnel_shift = (tag_index < 3'(LEFT_WORDS)) ? left_shift : right_shift;
  assign funnel_in = {read_data, previous};
  assign funnel = 64'(funnel_in >> {funnel_shift, 3'b000});
  assign last_write = tag_valid & (tag_index == 3'(ROW_READS - 1));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (tag_valid) begin
      previous <= read_data;
    end
  end

  // STAGING
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_stage <= '0;
    end else if (tag_valid && tag_index == 3'd1) begin
      left_stage[7:0] <= funnel;
    end else if (tag_valid && tag_index == 3'd2) begin
      left_stage[9:8] <= funnel[15:0];
    end
  end

  for (genvar a = 0; a < RIGHT_READS - 1; a++) begin : g_stage
    localparam int LOW = 8 * a;
    localparam int BYTES = (WINDOW - LOW < 8) ? WINDOW - LOW : 8;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        right_stage[LOW +: BYTES] <= '0;
      end else if (tag_valid && tag_index == 3'(LEFT_WORDS + 1 + a)) begin
        right_stage[LOW +: BYTES] <= funnel[8 * BYTES - 1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      staged_flags <= '0;
    end else begin
      load <= last_write;
      if (last_write) begin
        staged_flags <= tag_flags;
      end
    end
  end

  // WINDOW AND BROADCAST
  assign shifting = window_valid & (column != 3'd7);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      left_row <= '0;
    end else if (load) begin
      window <= right_stage;
      left_row <= left_stage;
    end else if (shifting) begin
      window <= {8'd0, window[WINDOW-1:1]};
      left_row <= {8'd0, left_row[LEFT_PIXELS-1:1]};
    end
  end

  // One broadcast register for every four lanes keeps the fanout of each short
  // Each copy equals left_row[1], so the flops themselves carry keep to survive merging
  for (genvar g = 0; g < REPLICAS; g++) begin : g_left
    (* keep *) logic [7:0] pixel;

    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel <= '0;
      end else if (load) begin
        pixel <= left_stage[1];
      end else if (shifting) begin
        pixel <= left_row[2];
      end
    end

    assign left_pixel[g] = pixel;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_tap
    assign right_pixel[k] = window[LANES-1-k];
  end

  assign tap_left = left_row[2:0];

  // LANE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      column <= '0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_first_pass <= 1'b0;
      row_last_pass <= 1'b0;
    end else if (load) begin
      window_valid <= 1'b1;
      column <= '0;
      row_first <= staged_flags[3];
      row_last <= staged_flags[2];
      row_first_pass <= staged_flags[1];
      row_last_pass <= staged_flags[0];
    end else if (window_valid) begin
      column <= column + 1'b1;
      if (column == 3'd7) begin
        window_valid <= 1'b0;
      end
    end
  end

  assign tap_valid = window_valid & (row_first_pass | row_last_pass);
  assign tap_first_pass = row_first_pass;
  assign tap_start = row_first & (column == 3'd0);
  assign tap_end = row_last & (column == 3'd7);

  assign pixel_valid = window_valid;
  assign pixel_first = window_valid & row_first & (column == 3'd0);
  assign pixel_last = window_valid & row_last & (column == 3'd7);

  // The lanes keep their own copies of these two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      last_product <= 1'b0;
      last_product_first_pass <= 1'b0;
      hold_load <= 1'b0;
      hold_first_pass <= 1'b0;
    end else begin
      accumulate <= pixel_valid;
      last_product <= pixel_last;
      last_product_first_pass <= pixel_last & row_first_pass;
      hold_load <= last_product;
      hold_first_pass <= last_product_first_pass;
    end
  end

  assign lane_clock_enable = tag_valid | load | window_valid | accumulate;

  // DRAIN TO THE NORMALIZER
  // The first pass of a corner drains NORM_SETUP cycles after corner_start, which corr_norm needs
  // for its left sums. Later passes drain as soon as they are held.
  assign norm_due = (norm_wait == 3'd1);
  assign begin_drain = (hold_load & ~hold_first_pass) | norm_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_wait <= '0;
    end else if (corner_start) begin
      norm_wait <= 3'(NORM_SETUP - 1);
    end else if (norm_wait != '0) begin
      norm_wait <= norm_wait - 1'b1;
    end
  end

  // The corner's store is named from its last left pixel until the same point of the next corner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_select <= 1'b0;
    end else if (window_valid && row_first_pass && tap_end) begin
      corner_select <= select;
    end
  end

  assign shift_next = begin_drain | (~sums_valid & (drain_left != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      drain_left <= '0;
    end else begin
      sums_valid <= shift_next;
      if (begin_drain) begin
        drain_left <= DRAIN_WIDTH'(LANES - 1);
      end else if (!sums_valid && drain_left != '0) begin
        drain_left <= drain_left - 1'b1;
      end
    end
  end

  assign hold_clock_enable = hold_load | sums_valid;

endmodule
