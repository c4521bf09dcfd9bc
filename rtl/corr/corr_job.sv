// Job intake and ownership of the two band stores.
module corr_job
  import sde_pkg::*;
#(
  parameter int AGE_WIDTH = $clog2(PART_LAT)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      job_valid,
  input  logic [JOB_WIDTH-1:0]      job_data,
  output logic                      job_error,
  input  logic                      release_store,   // the last read of a store is done
  input  logic                      release_select,
  output logic                      accept,
  output logic                      accept_select,
  output logic [9:0]                accept_x,
  output logic [3:0]                accept_slot,
  output logic [1:0][31:0]          store_corner,
  output logic [1:0][15:0]          store_min_score,
  output logic [1:0][7:0]           store_ratio,
  output logic [1:0][AGE_WIDTH-1:0] store_age
);

  localparam int WAIT_WIDTH = $clog2(JOB_LANE);

  logic                  job_valid_q;
  logic [JOB_WIDTH-1:0]  job_data_q;
  logic [1:0]            busy;
  logic [WAIT_WIDTH-1:0] lane_wait;   // cycles until the lane array takes another band
  logic                  lane_free;   // lane_wait is zero
  logic [1:0]            take;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      job_data_q <= '0;
    end else begin
      job_valid_q <= job_valid;
      job_data_q <= job_data;
    end
  end

  // STORE CHOICE
  assign take[0] = job_valid_q & lane_free & ~busy[0];
  assign take[1] = job_valid_q & lane_free & busy[0] & ~busy[1];
  assign accept = take[0] | take[1];
  assign accept_select = take[1];
  assign accept_x = job_data_q[JOB_X_LSB +: 10];
  assign accept_slot = job_data_q[JOB_SLOT_LSB +: 4];

  // A second job sooner than JOB_LANE would meet the previous band in the lane array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_wait <= '0;
    end else if (accept) begin
      lane_wait <= WAIT_WIDTH'(JOB_LANE - 1);
    end else if (!lane_free) begin
      lane_wait <= lane_wait - 1'b1;
    end
  end

  // The flag is set with the counter's last step, so the accept path starts at a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_free <= 1'b1;
    end else if (accept) begin
      lane_free <= 1'b0;
    end else if (lane_wait == WAIT_WIDTH'(1)) begin
      lane_free <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_error <= 1'b0;
    end else if (job_valid_q && !accept) begin
      job_error <= 1'b1;
    end
  end

  // STORE STATE
  for (genvar s = 0; s < 2; s++) begin : g_store
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
      end else if (take[s]) begin
        busy[s] <= 1'b1;
      end else if (release_store && release_select == 1'(s)) begin
        busy[s] <= 1'b0;
      end
    end

    // Age is cycles since the job_valid edge, so it reads 1 after the accepting edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_age[s] <= '0;
      end else if (take[s]) begin
        store_age[s] <= AGE_WIDTH'(1);
      end else if (busy[s]) begin
        store_age[s] <= store_age[s] + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_corner[s] <= '0;
        store_min_score[s] <= '0;
        store_ratio[s] <= '0;
      end else if (take[s]) begin
        store_corner[s] <= job_data_q[31:0];
        store_min_score[s] <= job_data_q[JOB_MIN_SCORE_LSB +: 16];
        store_ratio[s] <= job_data_q[JOB_RATIO_LSB +: 8];
      end
    end
  end

endmodule
