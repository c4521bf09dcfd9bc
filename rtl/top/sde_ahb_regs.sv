// AHB-Lite register slave on the fabric clock.
module sde_ahb_regs
  import sde_pkg::*;
(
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
  output logic        reg_enable,
  output logic [7:0]  reg_width_words,
  output logic [10:0] reg_height,
  output logic [15:0] reg_min_score,
  output logic [7:0]  reg_ratio,
  input  logic [3:0]  status_job_error,
  input  logic [31:0] status_corners,
  input  logic [31:0] status_answered
);

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic [3:0] lanes;
  logic       data_write;
  logic       data_read;
  logic [9:0] data_word;            // haddr[11:2] of the transfer in data phase
  logic [3:0] data_lanes;

  assign transfer = hsel & hready & htrans[1];

  always_comb begin
    if (hsize[2] | hsize[1]) begin
      lanes = 4'b1111;
    end else if (hsize[0]) begin
      lanes = haddr[1] ? 4'b1100 : 4'b0011;
    end else begin
      lanes = 4'b0001 << haddr[1:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= '0;
      data_lanes <= '0;
    end else begin
      data_write <= transfer & hwrite;
      data_read <= transfer & ~hwrite;
      data_word <= haddr[11:2];
      data_lanes <= lanes;
    end
  end

  // REGISTERS
  logic write_ctrl;
  logic write_frame;
  logic write_thresh;

  assign write_ctrl = data_write & (data_word == REG_CTRL[11:2]);
  assign write_frame = data_write & (data_word == REG_FRAME[11:2]);
  assign write_thresh = data_write & (data_word == REG_THRESH[11:2]);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 1'b1;
      reg_width_words <= 8'(DEFAULT_WIDTH >> 3);
      reg_height <= DEFAULT_HEIGHT;
      reg_min_score <= DEFAULT_MIN_SCORE;
      reg_ratio <= DEFAULT_RATIO;
    end else begin
      if (write_ctrl && data_lanes[0]) begin
        reg_enable <= hwdata[0];
      end
      if (write_frame && data_lanes[0]) begin
        reg_width_words[4:0] <= hwdata[7:3];
      end
      if (write_frame && data_lanes[1]) begin
        reg_width_words[7:5] <= hwdata[10:8];
      end
      if (write_frame && data_lanes[2]) begin
        reg_height[7:0] <= hwdata[23:16];
      end
      if (write_frame && data_lanes[3]) begin
        reg_height[10:8] <= hwdata[26:24];
      end
      if (write_thresh && data_lanes[0]) begin
        reg_min_score[7:0] <= hwdata[7:0];
      end
      if (write_thresh && data_lanes[1]) begin
        reg_min_score[15:8] <= hwdata[15:8];
      end
      if (write_thresh && data_lanes[2]) begin
        reg_ratio <= hwdata[23:16];
      end
    end
  end

  // READ DATA
  always_comb begin
    hrdata = '0;
    if (data_read) begin
      case (data_word)
        REG_ID[11:2]: hrdata = ID_VALUE;
        REG_CTRL[11:2]: hrdata = {31'd0, reg_enable};
        REG_FRAME[11:2]: hrdata = {5'd0, reg_height, 5'd0, reg_width_words, 3'd0};
        REG_THRESH[11:2]: hrdata = {8'd0, reg_ratio, reg_min_score};
        REG_STATUS[11:2]: hrdata = {28'd0, status_job_error};
        REG_CORNERS[11:2]: hrdata = status_corners;
        REG_ANSWERED[11:2]: hrdata = status_answered;
        default: hrdata = '0;
      endcase
    end
  end

endmodule
