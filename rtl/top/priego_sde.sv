// Stereo corner-disparity engine with four correlator instances.
module priego_sde
  import sde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_sof,
  input  logic        pix_fid,
  input  logic        crn_valid,
  input  logic [31:0] crn_data,
  output logic        crn_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // CORE RESET
  // One release flop for each instance and one for the top, all cleared by the synchronizer,
  // so the four instances leave reset at the same edge. They are kept apart so that each can
  // sit at its destination.
  logic       core_reset_sync;
  logic [4:0] reset_release;
  logic       core_rst_n;
  logic [3:0] corr_rst_n;

  sde_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_reset_sync)
  );

  for (genvar d = 0; d < 5; d++) begin : g_release
    (* keep *)
    always_ff @(posedge clk or negedge core_reset_sync) begin
      if (!core_reset_sync) begin
        reset_release[d] <= 1'b0;
      end else begin
        reset_release[d] <= 1'b1;
      end
    end
  end

  // In test mode every clear follows the pin, so scan shift never pulses a clear.
  assign core_rst_n = test_mode ? rst_n : reset_release[4];

  for (genvar i = 0; i < 4; i++) begin : g_corr_reset
    assign corr_rst_n[i] = test_mode ? rst_n : reset_release[i];
  end

  // FABRIC REGISTERS
  logic        reg_enable;
  logic [7:0]  reg_width_words;
  logic [10:0] reg_height;
  logic [15:0] reg_min_score;
  logic [7:0]  reg_ratio;
  logic [3:0]  status_job_error;
  logic [31:0] status_corners;
  logic [31:0] status_answered;

  sde_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .reg_enable      (reg_enable),
    .reg_width_words (reg_width_words),
    .reg_height      (reg_height),
    .reg_min_score   (reg_min_score),
    .reg_ratio       (reg_ratio),
    .status_job_error(status_job_error),
    .status_corners  (status_corners),
    .status_answered (status_answered)
  );

  // CROSSINGS
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_width_words;
  logic [10:0] cfg_height;
  logic [15:0] cfg_min_score;
  logic [7:0]  cfg_ratio;
  logic [3:0]  job_error;
  logic [3:0]  job_error_seen;       // wire stage from the instances
  logic [31:0] corners_taken;
  logic [31:0] corners_answered;

  sde_cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .reg_enable      (reg_enable),
    .reg_width_words (reg_width_words),
    .reg_height      (reg_height),
    .reg_min_score   (reg_min_score),
    .reg_ratio       (reg_ratio),
    .status_job_error(status_job_error),
    .status_corners  (status_corners),
    .status_answered (status_answered),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_width_words (cfg_width_words),
    .cfg_height      (cfg_height),
    .cfg_min_score   (cfg_min_score),
    .cfg_ratio       (cfg_ratio),
    .core_job_error  (job_error_seen),
    .core_corners    (corners_taken),
    .core_answered   (corners_answered)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_error_seen <= '0;
    end else begin
      job_error_seen <= job_error;
    end
  end

  // PIXEL WRITER
  logic        free_parity;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        frame_start;
  logic        frame_parity;
  logic [10:0] rows_started;
  logic [10:0] rows_complete;
  logic [3:0]  row0_slot;
  logic        row_began;
  logic [3:0]  newest_slot;

  sde_pix_in u_pix_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sol        (pix_sol),
    .pix_sof        (pix_sof),
    .pix_fid        (pix_fid),
    .cfg_valid      (cfg_valid),
    .cfg_width_words(cfg_width_words),
    .free_parity    (free_parity),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .frame_start    (frame_start),
    .frame_parity   (frame_parity),
    .rows_started   (rows_started),
    .rows_complete  (rows_complete),
    .row0_slot      (row0_slot),
    .row_began      (row_began),
    .newest_slot    (newest_slot)
  );

  // BAND BUFFER AND LOAD CROSSBAR
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [3:0][63:0] pair_data;
  logic [3:0]       ld_req_valid;
  logic [3:0][8:0]  ld_req_addr;
  logic [3:0][2:0]  ld_bank;
  logic [3:0]       ld_rsp_valid;
  logic [3:0][63:0] ld_rsp_data;

  sde_band_buffer u_band_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bank_enable(bank_enable),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .write_data (write_data),
    .pair_data  (pair_data)
  );

  sde_load_xbar u_load_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req_valid  (ld_req_valid),
    .req_addr   (ld_req_addr),
    .ld_bank    (ld_bank),
    .rsp_valid  (ld_rsp_valid),
    .rsp_data   (ld_rsp_data),
    .write_valid(write_valid),
    .write_bank (write_bank),
    .write_addr (write_addr),
    .free_parity(free_parity),
    .bank_enable(bank_enable),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .pair_data  (pair_data)
  );

  // DISPATCHER
  logic [3:0]           job_valid;
  logic [JOB_WIDTH-1:0] job_data;
  logic                 answer_valid;
  logic [34:0]          answer_word;
  logic [3:0]           copy_closed;
  logic [3:0]           copy_overwritten;

  sde_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .crn_valid       (crn_valid),
    .crn_data        (crn_data),
    .crn_ready       (crn_ready),
    .frame_start     (frame_start),
    .frame_parity    (frame_parity),
    .rows_started    (rows_started),
    .rows_complete   (rows_complete),
    .row0_slot       (row0_slot),
    .row_began       (row_began),
    .newest_slot     (newest_slot),
    .cfg_enable      (cfg_enable),
    .cfg_width_words (cfg_width_words),
    .cfg_height      (cfg_height),
    .cfg_min_score   (cfg_min_score),
    .cfg_ratio       (cfg_ratio),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .answer_valid    (answer_valid),
    .answer_word     (answer_word),
    .copy_closed     (copy_closed),
    .copy_overwritten(copy_overwritten),
    .corners_taken   (corners_taken),
    .corners_answered(corners_answered)
  );

  // CORRELATOR INSTANCES
  logic [3:0]       part_res_valid;
  logic [3:0][63:0] part_res_data;

  sde_correlator u_corr0 (
    .clk         (clk),
    .rst_n       (corr_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .job_valid   (job_valid[0]),
    .job_data    (job_data),
    .job_error   (job_error[0]),
    .ld_bank     (ld_bank[0]),
    .ld_req_valid(ld_req_valid[0]),
    .ld_req_addr (ld_req_addr[0]),
    .ld_rsp_valid(ld_rsp_valid[0]),
    .ld_rsp_data (ld_rsp_data[0]),
    .res_valid   (part_res_valid[0]),
    .res_data    (part_res_data[0])
  );

  sde_correlator u_corr1 (
    .clk         (clk),
    .rst_n       (corr_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .job_valid   (job_valid[1]),
    .job_data    (job_data),
    .job_error   (job_error[1]),
    .ld_bank     (ld_bank[1]),
    .ld_req_valid(ld_req_valid[1]),
    .ld_req_addr (ld_req_addr[1]),
    .ld_rsp_valid(ld_rsp_valid[1]),
    .ld_rsp_data (ld_rsp_data[1]),
    .res_valid   (part_res_valid[1]),
    .res_data    (part_res_data[1])
  );

  sde_correlator u_corr2 (
    .clk         (clk),
    .rst_n       (corr_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .job_valid   (job_valid[2]),
    .job_data    (job_data),
    .job_error   (job_error[2]),
    .ld_bank     (ld_bank[2]),
    .ld_req_valid(ld_req_valid[2]),
    .ld_req_addr (ld_req_addr[2]),
    .ld_rsp_valid(ld_rsp_valid[2]),
    .ld_rsp_data (ld_rsp_data[2]),
    .res_valid   (part_res_valid[2]),
    .res_data    (part_res_data[2])
  );

  sde_correlator u_corr3 (
    .clk         (clk),
    .rst_n       (corr_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .job_valid   (job_valid[3]),
    .job_data    (job_data),
    .job_error   (job_error[3]),
    .ld_bank     (ld_bank[3]),
    .ld_req_valid(ld_req_valid[3]),
    .ld_req_addr (ld_req_addr[3]),
    .ld_rsp_valid(ld_rsp_valid[3]),
    .ld_rsp_data (ld_rsp_data[3]),
    .res_valid   (part_res_valid[3]),
    .res_data    (part_res_data[3])
  );

  // Chains 16 to 19 are stitched by the flow.
  assign scan_out[19:16] = '0;

  // RESULT MERGE
  sde_res_merge u_res_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .copy_closed     (copy_closed),
    .copy_overwritten(copy_overwritten),
    .part_valid      (part_res_valid),
    .part_data       (part_res_data),
    .answer_valid    (answer_valid),
    .answer_word     (answer_word),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

endmodule
