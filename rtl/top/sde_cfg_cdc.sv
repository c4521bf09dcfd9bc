// Configuration and status crossings between the fabric and core clocks.
module sde_cfg_cdc
  import sde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        reg_enable,
  input  logic [7:0]  reg_width_words,
  input  logic [10:0] reg_height,
  input  logic [15:0] reg_min_score,
  input  logic [7:0]  reg_ratio,
  output logic [3:0]  status_job_error,
  output logic [31:0] status_corners,
  output logic [31:0] status_answered,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_width_words,
  output logic [10:0] cfg_height,
  output logic [15:0] cfg_min_score,
  output logic [7:0]  cfg_ratio,
  input  logic [3:0]  core_job_error,
  input  logic [31:0] core_corners,
  input  logic [31:0] core_answered
);

  // Both directions run a four-phase handshake that starts again as soon as it ends. The copy
  // registers have no reset and load only when their request rises, so the receiver never
  // samples a changing or cleared word. After its own reset a requester waits two edges for
  // its acknowledge synchronizer to refill before it trusts a low acknowledge.

  // CONFIGURATION REQUEST
  logic        config_req;
  logic [1:0]  config_settle;
  logic        config_ack;
  logic        config_ack_seen;
  logic        config_start;
  logic [43:0] config_copy;

  assign config_start = config_settle[1] & ~config_req & ~config_ack_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_req <= 1'b0;
      config_settle <= '0;
    end else begin
      config_settle <= {config_settle[0], 1'b1};
      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_ack_seen) begin
        config_req <= 1'b0;
      end
    end
  end

  // Crossing copy register, no reset
  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_copy <= {reg_enable, reg_width_words, reg_height, reg_min_score, reg_ratio};
    end
  end

  sde_sync u_config_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (config_ack),
    .q    (config_ack_seen)
  );

  // CONFIGURATION CAPTURE
  logic config_req_seen;

  sde_sync u_config_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_req),
    .q    (config_req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_width_words <= 8'(DEFAULT_WIDTH >> 3);
      cfg_height <= DEFAULT_HEIGHT;
      cfg_min_score <= DEFAULT_MIN_SCORE;
      cfg_ratio <= DEFAULT_RATIO;
    end else begin
      if (config_req_seen && !config_ack) begin
        config_ack <= 1'b1;
        cfg_valid <= 1'b1;
        {cfg_enable, cfg_width_words, cfg_height, cfg_min_score, cfg_ratio} <= config_copy;
      end else if (!config_req_seen) begin
        config_ack <= 1'b0;
      end
    end
  end

  // STATUS REQUEST
  logic        status_req;
  logic [1:0]  status_settle;
  logic        status_ack;
  logic        status_ack_seen;
  logic        status_start;
  logic [67:0] status_copy;

  assign status_start = status_settle[1] & ~status_req & ~status_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_settle <= '0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      if (status_start) begin
        status_req <= 1'b1;
      end else if (status_ack_seen) begin
        status_req <= 1'b0;
      end
    end
  end

  // Crossing copy register, no reset
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_copy <= {core_job_error, core_corners, core_answered};
    end
  end

  sde_sync u_status_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_ack),
    .q    (status_ack_seen)
  );

  // STATUS CAPTURE
  logic status_req_seen;

  sde_sync u_status_req_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (status_req),
    .q    (status_req_seen)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
      status_job_error <= '0;
      status_corners <= '0;
      status_answered <= '0;
    end else begin
      if (status_req_seen && !status_ack) begin
        status_ack <= 1'b1;
        {status_job_error, status_corners, status_answered} <= status_copy;
      end else if (!status_req_seen) begin
        status_ack <= 1'b0;
      end
    end
  end

endmodule
