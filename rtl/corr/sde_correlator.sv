// Correlator partition: band copy, disparity search and refinement of one corner.
module sde_correlator
  import sde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic                 job_valid,
  input  logic [JOB_WIDTH-1:0] job_data,
  output logic                 job_error,
  input  logic [2:0]           ld_bank,
  output logic                 ld_req_valid,
  output logic [8:0]           ld_req_addr,
  input  logic                 ld_rsp_valid,
  input  logic [63:0]          ld_rsp_data,
  output logic                 res_valid,
  output logic [63:0]          res_data
);

  localparam int AGE_WIDTH = $clog2(PART_LAT);

  logic                        reset_held;
  logic                        clear_n;
  logic                        accept;
  logic                        accept_select;
  logic [9:0]                  accept_x;
  logic [3:0]                  accept_slot;
  logic [1:0][31:0]            store_corner;
  logic [1:0][15:0]            store_min_score;
  logic [1:0][7:0]             store_ratio;
  logic [1:0][AGE_WIDTH-1:0]   store_age;
  logic                        copy_done;
  logic                        copy_select;
  logic [1:0]                  store_enable;
  logic [1:0]                  store_write;
  logic [1:0][7:0]             store_addr;
  logic [63:0]                 store_wdata;
  logic [1:0][63:0]            store_rdata;
  logic                        lane_clk;
  logic                        hold_clk;
  logic                        refine_clk;
  logic                        lane_clock_enable;
  logic                        hold_clock_enable;
  logic                        window_read;
  logic                        window_select;
  logic [6:0]                  window_addr;
  logic [63:0]                 window_data;
  logic [LANES-1:0][7:0]       right_pixel;
  logic [LANES/4-1:0][7:0]     left_pixel;
  logic                        pixel_valid;
  logic                        pixel_first;
  logic                        pixel_last;
  logic                        shift_next;
  logic                        tap_valid;
  logic                        tap_first_pass;
  logic                        tap_start;
  logic                        tap_end;
  logic [2:0][7:0]             tap_left;
  logic                        corner_start;
  logic                        corner_select;
  logic                        sums_valid;
  logic [LANES:0][57:0]        hold;
  logic [13:0]                 sl;
  logic [21:0]                 sll;
  logic [21:0]                 h;
  logic signed [22:0]          sgl;
  logic                        gradient_shift;
  logic signed [8:0]           gradient_even;
  logic signed [8:0]           gradient_odd;
  logic                        score_valid;
  logic [15:0]                 score;
  logic                        peak_done;
  logic [5:0]                  peak_d;
  logic [15:0]                 peak_score;
  logic                        unique_flag;
  logic                        refine_clock_enable;
  logic                        refine_read;
  logic                        refine_select;
  logic [6:0]                  refine_addr;
  logic [63:0]                 refine_data;
  logic                        release_store;
  logic                        refine_done;
  logic [9:0]                  disparity;

  // RESET
  // In test mode the clear follows the pin, so shifting never pulses it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= 1'b0;
    end else begin
      reset_held <= 1'b1;
    end
  end

  assign clear_n = test_mode ? rst_n : reset_held;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // JOBS AND BAND STORES
  corr_job #(
    .AGE_WIDTH(AGE_WIDTH)
  ) u_job (
    .clk            (clk),
    .rst_n          (clear_n),
    .job_valid      (job_valid),
    .job_data       (job_data),
    .job_error      (job_error),
    .release_store  (release_store),
    .release_select (refine_select),
    .accept         (accept),
    .accept_select  (accept_select),
    .accept_x       (accept_x),
    .accept_slot    (accept_slot),
    .store_corner   (store_corner),
    .store_min_score(store_min_score),
    .store_ratio    (store_ratio),
    .store_age      (store_age)
  );

  corr_copy u_copy (
    .clk          (clk),
    .rst_n        (clear_n),
    .start        (accept),
    .start_select (accept_select),
    .start_x      (accept_x),
    .start_slot   (accept_slot),
    .done         (copy_done),
    .done_select  (copy_select),
    .ld_bank      (ld_bank),
    .ld_req_valid (ld_req_valid),
    .ld_req_addr  (ld_req_addr),
    .ld_rsp_valid (ld_rsp_valid),
    .ld_rsp_data  (ld_rsp_data),
    .window_read  (window_read),
    .window_select(window_select),
    .window_addr  (window_addr),
    .window_data  (window_data),
    .refine_read  (refine_read),
    .refine_select(refine_select),
    .refine_addr  (refine_addr),
    .refine_data  (refine_data),
    .store_enable (store_enable),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata),
    .store_rdata  (store_rdata)
  );

  sde_sram_256x64 u_store_a (
    .clk   (clk),
    .enable(store_enable[0]),
    .write (store_write[0]),
    .addr  (store_addr[0]),
    .wdata (store_wdata),
    .rdata (store_rdata[0])
  );

  sde_sram_256x64 u_store_b (
    .clk   (clk),
    .enable(store_enable[1]),
    .write (store_write[1]),
    .addr  (store_addr[1]),
    .wdata (store_wdata),
    .rdata (store_rdata[1])
  );

  // LANE ARRAY
  sde_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (lane_clock_enable),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  sde_clock_gate u_hold_gate (
    .clk    (clk),
    .enable (hold_clock_enable),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  corr_window u_window (
    .clk              (clk),
    .lane_clk         (lane_clk),
    .rst_n            (clear_n),
    .start            (copy_done),
    .start_select     (copy_select),
    .start_phase      (store_corner[copy_select][JOB_X_LSB +: 3]),
    .lane_clock_enable(lane_clock_enable),
    .read             (window_read),
    .select           (window_select),
    .read_addr        (window_addr),
    .read_data        (window_data),
    .right_pixel      (right_pixel),
    .left_pixel       (left_pixel),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_last       (pixel_last),
    .shift_next       (shift_next),
    .hold_clock_enable(hold_clock_enable),
    .tap_valid        (tap_valid),
    .tap_first_pass   (tap_first_pass),
    .tap_start        (tap_start),
    .tap_end          (tap_end),
    .tap_left         (tap_left),
    .corner_start     (corner_start),
    .corner_select    (corner_select),
    .sums_valid       (sums_valid)
  );

  assign hold[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    corr_lane u_lane (
      .clk        (clk),
      .lane_clk   (lane_clk),
      .hold_clk   (hold_clk),
      .rst_n      (clear_n),
      .left_pixel (left_pixel[k / 4]),
      .right_pixel(right_pixel[k]),
      .pixel_valid(pixel_valid),
      .pixel_first(pixel_first),
      .pixel_last (pixel_last),
      .shift_next (shift_next),
      .hold_in    (hold[k + 1]),
      .hold_out   (hold[k])
    );
  end

  // LEFT SUMS, SCORE AND PEAK
  corr_sums u_sums (
    .clk           (clk),
    .rst_n         (clear_n),
    .tap_valid     (tap_valid),
    .tap_first_pass(tap_first_pass),
    .tap_start     (tap_start),
    .tap_end       (tap_end),
    .tap_left      (tap_left),
    .corner_start  (corner_start),
    .sl            (sl),
    .sll           (sll),
    .h             (h),
    .sgl           (sgl),
    .gradient_shift(gradient_shift),
    .gradient_even (gradient_even),
    .gradient_odd  (gradient_odd)
  );

  corr_norm u_norm (
    .clk         (clk),
    .rst_n       (clear_n),
    .scan_en     (scan_en),
    .corner_start(corner_start),
    .sl          (sl),
    .sll         (sll),
    .sums_valid  (sums_valid),
    .slr         (hold[0][57:36]),
    .sr          (hold[0][35:22]),
    .srr         (hold[0][21:0]),
    .score_valid (score_valid),
    .score       (score)
  );

  corr_peak u_peak (
    .clk         (clk),
    .rst_n       (clear_n),
    .corner_start(corner_start),
    .min_score   (store_min_score[corner_select]),
    .ratio       (store_ratio[corner_select]),
    .score_valid (score_valid),
    .score       (score),
    .done        (peak_done),
    .peak_d      (peak_d),
    .peak_score  (peak_score),
    .unique_flag (unique_flag)
  );

  // REFINEMENT
  sde_clock_gate u_refine_gate (
    .clk    (clk),
    .enable (refine_clock_enable),
    .scan_en(scan_en),
    .gclk   (refine_clk)
  );

  corr_refine u_refine (
    .clk           (clk),
    .refine_clk    (refine_clk),
    .rst_n         (clear_n),
    .clock_enable  (refine_clock_enable),
    .start         (peak_done),
    .start_select  (corner_select),
    .start_phase   (store_corner[corner_select][JOB_X_LSB +: 3]),
    .peak_d        (peak_d),
    .read          (refine_read),
    .select        (refine_select),
    .read_addr     (refine_addr),
    .read_data     (refine_data),
    .gradient_shift(gradient_shift),
    .gradient_even (gradient_even),
    .gradient_odd  (gradient_odd),
    .h             (h),
    .sgl           (sgl),
    .release_store (release_store),
    .done          (refine_done),
    .disparity     (disparity)
  );

  // RESULT
  corr_result #(
    .AGE_WIDTH(AGE_WIDTH)
  ) u_result (
    .clk        (clk),
    .rst_n      (clear_n),
    .capture    (peak_done),
    .corner     (store_corner[corner_select]),
    .peak_score (peak_score),
    .unique_flag(unique_flag),
    .age        (store_age[corner_select]),
    .finish     (refine_done),
    .disparity  (disparity),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
