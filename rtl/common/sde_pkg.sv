// Build constants, field layouts and codes shared by both levels.
package sde_pkg;

  // SIZING
  localparam int LANES = 8;                     // disparity lanes per instance, 8 to 16
  localparam int DISPARITIES = 64;
  localparam int PASSES = DISPARITIES / LANES;
  localparam int CORR_CYCLES = 64 * PASSES;     // lane array busy time per corner

  // FIXED SCHEDULE
  localparam int LAT = CORR_CYCLES + 340;       // accepting edge to result edge at the top pins
  localparam int JOB_DELAY = 6;                 // accepting edge to job_valid edge at partition pins
  localparam int RES_DELAY = 6;                 // partition res_valid edge to top res_valid edge
  localparam int PART_LAT = LAT - JOB_DELAY - RES_DELAY;
  localparam int LOAD_DELAY = 8;                // ld_req edge to ld_rsp edge at partition pins
  localparam int BANK_LEAD = 2;                 // ld_bank names the bank of the request two edges later
  localparam int JOB_LANE = CORR_CYCLES + 16;   // least spacing of two jobs to one instance
  localparam int JOB_HOLD = CORR_CYCLES + 304;  // least spacing of a job and the job two later
  localparam int NORM_LATENCY = 8;              // corr_norm sums_valid edge to score_valid edge
  localparam int PEAK_LATENCY = 2;              // corr_peak last score edge to done edge
  localparam int ANSWER_DEPTH = 16;
  localparam int INSTANCES = 4;

  // CORNER AND RESULT FIELDS
  localparam int CRN_X_LSB = 0;
  localparam int CRN_Y_LSB = 10;
  localparam int CRN_PARITY = 21;
  localparam int CRN_TAG_LSB = 22;
  localparam int RES_STATUS_LSB = 32;
  localparam int RES_UNIQUE = 35;
  localparam int RES_DISP_LSB = 36;
  localparam int RES_SCORE_LSB = 46;

  // JOB FIELDS
  localparam int JOB_WIDTH = 60;
  localparam int JOB_X_LSB = 0;
  localparam int JOB_Y_LSB = 10;
  localparam int JOB_PARITY = 21;
  localparam int JOB_TAG_LSB = 22;
  localparam int JOB_SLOT_LSB = 32;
  localparam int JOB_MIN_SCORE_LSB = 36;
  localparam int JOB_RATIO_LSB = 52;

  // STATUS CODES
  localparam logic [2:0] ST_MATCHED = 3'd0;
  localparam logic [2:0] ST_DISABLED = 3'd1;
  localparam logic [2:0] ST_PARITY = 3'd2;
  localparam logic [2:0] ST_BORDER = 3'd3;
  localparam logic [2:0] ST_STALE = 3'd4;

  // BAND GEOMETRY
  localparam int PATCH_LEFT = 3;                // patch columns x-3 to x+4, rows y-3 to y+4
  localparam int BAND_LEFT = 67;                // right band starts at column x-67
  localparam int BAND_RIGHT = 5;                // and ends at column x+5
  localparam int RIGHT_WORDS = 10;
  localparam int LEFT_WORDS = 3;
  localparam int ROW_WORDS = RIGHT_WORDS + LEFT_WORDS;

  // REGISTER MAP AND DEFAULTS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FRAME = 12'h008;
  localparam logic [11:0] REG_THRESH = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CORNERS = 12'h014;
  localparam logic [11:0] REG_ANSWERED = 12'h018;
  localparam logic [31:0] ID_VALUE = {16'h5344, 8'(LANES), 8'h01};
  localparam logic [10:0] DEFAULT_WIDTH = 11'd1024;
  localparam logic [10:0] DEFAULT_HEIGHT = 11'd1080;
  localparam logic [15:0] DEFAULT_MIN_SCORE = 16'h2000;
  localparam logic [7:0] DEFAULT_RATIO = 8'd204;

endpackage
