// Four-state reset check of both levels: outputs watched for X and Z after reset.
module reset_xcheck_probe #(
  parameter LEVEL = "",
  parameter NAME = "",
  parameter int WIDTH = 1,
  parameter bit CONTROL = 1'b1
) (
  input logic             clk,
  input logic             armed,
  input logic [WIDTH-1:0] value
);
  timeunit 1ns;
  timeprecision 1ps;

  int edges = 0;
  int unknown = 0;
  realtime first_unknown;

  always @(posedge clk) begin
    if (armed) begin
      edges++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
        end
        unknown++;
      end
    end
  end

  // A probe that never sampled counts as failed, like one that saw X
  task automatic report(inout int controls, inout int failed);
    string kind;
    kind = CONTROL ? "control" : "data";
    if (edges == 0) begin
      $display("xcheck %0s %0s %0s NOT SAMPLED", LEVEL, NAME, kind);
    end else if (unknown == 0) begin
      $display("xcheck %0s %0s %0s known at %0d edges", LEVEL, NAME, kind, edges);
    end else begin
      $display("xcheck %0s %0s %0s UNKNOWN at %0d of %0d edges, first at %0.3f ns",
               LEVEL, NAME, kind, unknown, edges, first_unknown);
    end
    if (CONTROL) begin
      controls++;
      if (edges == 0 || unknown != 0) begin
        failed++;
      end
    end
  endtask

endmodule


module reset_xcheck_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // BENCH CONSTANTS
  // The core clear reaches the top three edges after rst_n rises (synchronizer and release
  // flop) and the partitions one edge later, so checks start at the fifth edge.
  localparam int CORE_SETTLE = 4;
  localparam int FABRIC_SETTLE = 1;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 500;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        crn_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [19:0] scan_out;
  int          core_edges = 0;
  int          fabric_edges = 0;
  int          controls = 0;
  int          failed = 0;

  // CLOCKS
  always #4.1665 clk = ~clk;

  initial begin
    #1.3;
    forever #8.3335 hclk = ~hclk;
  end

  // DESIGN
  priego_sde dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pix_valid(1'b0),
    .pix_data (16'd0),
    .pix_sol  (1'b0),
    .pix_sof  (1'b0),
    .pix_fid  (1'b0),
    .crn_valid(1'b0),
    .crn_data (32'd0),
    .crn_ready(crn_ready),
    .res_valid(res_valid),
    .res_data (res_data),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (1'b0),
    .haddr    (12'd0),
    .htrans   (2'd0),
    .hwrite   (1'b0),
    .hsize    (3'd0),
    .hwdata   (32'd0),
    .hready   (1'b0),
    .hreadyout(hreadyout),
    .hrdata   (hrdata),
    .hresp    (hresp),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (20'd0),
    .scan_out (scan_out)
  );

  // PROBES
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      fabric_edges <= fabric_edges + 1;
    end
  end

  wire core_armed = core_edges >= CORE_SETTLE;
  wire fabric_armed = fabric_edges >= FABRIC_SETTLE;

  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("crn_ready")) u_crn_ready (
    .clk(clk), .armed(core_armed), .value(crn_ready));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("res_valid")) u_res_valid (
    .clk(clk), .armed(core_armed), .value(res_valid));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("hreadyout")) u_hreadyout (
    .clk(hclk), .armed(fabric_armed), .value(hreadyout));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("hresp")) u_hresp (
    .clk(hclk), .armed(fabric_armed), .value(hresp));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("res_data"), .WIDTH(64), .CONTROL(1'b0)) u_res_data (
    .clk(clk), .armed(core_armed), .value(res_data));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("hrdata"), .WIDTH(32), .CONTROL(1'b0)) u_hrdata (
    .clk(hclk), .armed(fabric_armed), .value(hrdata));
  reset_xcheck_probe #(.LEVEL("priego_sde"), .NAME("scan_out"), .WIDTH(20), .CONTROL(1'b0)) u_scan_out (
    .clk(clk), .armed(core_armed), .value(scan_out));

  // RESET AND IDLE RUN
  // rst_n rises between clk edges, hresetn just after an hclk edge as its source register would.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #2.1 rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    #0.2 hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #1;

    u_crn_ready.report(controls, failed);
    u_res_valid.report(controls, failed);
    u_hreadyout.report(controls, failed);
    u_hresp.report(controls, failed);
    u_res_data.report(controls, failed);
    u_hrdata.report(controls, failed);
    u_scan_out.report(controls, failed);
    $display("xcheck priego_sde end: %0d of %0d control outputs unknown", failed, controls);
    $finish;
  end

endmodule


module reset_xcheck_corr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // BENCH CONSTANTS
  // The partition registers rst_n once before its clear, so checks start at the third edge.
  localparam int CORE_SETTLE = 2;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 500;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        job_error;
  logic        ld_req_valid;
  logic [8:0]  ld_req_addr;
  logic        res_valid;
  logic [63:0] res_data;
  logic [3:0]  scan_out;
  int          core_edges = 0;
  int          controls = 0;
  int          failed = 0;

  // CLOCK
  always #4.1665 clk = ~clk;

  // DESIGN
  sde_correlator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .job_valid   (1'b0),
    .job_data    (60'd0),
    .job_error   (job_error),
    .ld_bank     (3'd0),
    .ld_req_valid(ld_req_valid),
    .ld_req_addr (ld_req_addr),
    .ld_rsp_valid(1'b0),
    .ld_rsp_data (64'd0),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // PROBES
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edges <= core_edges + 1;
    end
  end

  wire core_armed = core_edges >= CORE_SETTLE;

  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("job_error")) u_job_error (
    .clk(clk), .armed(core_armed), .value(job_error));
  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("ld_req_valid")) u_ld_req_valid (
    .clk(clk), .armed(core_armed), .value(ld_req_valid));
  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("res_valid")) u_res_valid (
    .clk(clk), .armed(core_armed), .value(res_valid));
  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("ld_req_addr"), .WIDTH(9), .CONTROL(1'b0)) u_ld_req_addr (
    .clk(clk), .armed(core_armed), .value(ld_req_addr));
  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("res_data"), .WIDTH(64), .CONTROL(1'b0)) u_res_data (
    .clk(clk), .armed(core_armed), .value(res_data));
  reset_xcheck_probe #(.LEVEL("sde_correlator"), .NAME("scan_out"), .WIDTH(4), .CONTROL(1'b0)) u_scan_out (
    .clk(clk), .armed(core_armed), .value(scan_out));

  // RESET AND IDLE RUN
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #2.1 rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #1;

    u_job_error.report(controls, failed);
    u_ld_req_valid.report(controls, failed);
    u_res_valid.report(controls, failed);
    u_ld_req_addr.report(controls, failed);
    u_res_data.report(controls, failed);
    u_scan_out.report(controls, failed);
    $display("xcheck sde_correlator end: %0d of %0d control outputs unknown", failed, controls);
    $finish;
  end

endmodule
