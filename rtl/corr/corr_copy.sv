// Band copy over the load port and the port schedule of both band stores.
module corr_copy
  import sde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             start_select,
  input  logic [9:0]       start_x,
  input  logic [3:0]       start_slot,
  output logic             done,           // the last word is written at the coming edge
  output logic             done_select,
  input  logic [2:0]       ld_bank,
  output logic             ld_req_valid,
  output logic [8:0]       ld_req_addr,
  input  logic             ld_rsp_valid,
  input  logic [63:0]      ld_rsp_data,
  input  logic             window_read,
  input  logic             window_select,
  input  logic [6:0]       window_addr,
  output logic [63:0]      window_data,
  input  logic             refine_read,
  input  logic             refine_select,
  input  logic [6:0]       refine_addr,
  output logic [63:0]      refine_data,
  output logic [1:0]       store_enable,
  output logic [1:0]       store_write,
  output logic [1:0][7:0]  store_addr,
  output logic [63:0]      store_wdata,
  input  logic [1:0][63:0] store_rdata
);

  localparam int REQUESTS = 8 * ROW_WORDS;
  localparam int ROW_STAGES = LOAD_DELAY + 2;

  logic [2:0]                 bank_q;
  logic                       rsp_valid_q;
  logic                       requesting;
  logic                       filling;
  logic                       select;
  logic [3:0]                 slot;
  logic [6:0]                 left_word;
  logic [6:0]                 word;          // band word of the current round
  logic                       right_eye;
  logic [6:0]                 request_count;
  logic [6:0]                 response_count;
  logic [2:0]                 row;
  logic [3:0]                 row_slot;
  logic [ROW_STAGES-1:0][2:0] row_pipe;
  logic [9:0]                 right_column;
  logic [9:0]                 left_column;
  logic [1:0]                 copy_write;
  logic [1:0]                 window_port;
  logic [1:0]                 refine_port;
  logic [1:0][63:0]           capture;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= '0;
      rsp_valid_q <= 1'b0;
      store_wdata <= '0;
    end else begin
      bank_q <= ld_bank;
      rsp_valid_q <= ld_rsp_valid;
      store_wdata <= ld_rsp_data;
    end
  end

  // COPY SETUP
  assign right_column = start_x - 10'(BAND_LEFT);
  assign left_column = start_x - 10'(PATCH_LEFT + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      slot <= '0;
      left_word <= '0;
    end else if (start) begin
      select <= start_select;
      slot <= start_slot;
      left_word <= left_column[9:3];
    end
  end

  // REQUESTS
  // A round of eight requests visits every bank once, so it reads one word of every row
  assign row = bank_q - slot[2:0];
  assign row_slot = slot + {1'b0, row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      request_count <= '0;
      word <= '0;
      right_eye <= 1'b0;
    end else if (start) begin
      requesting <= 1'b1;
      request_count <= '0;
      word <= right_column[9:3];
      right_eye <= 1'b1;
    end else if (requesting) begin
      request_count <= request_count + 1'b1;
      if (request_count == 7'(REQUESTS - 1)) begin
        requesting <= 1'b0;
      end
      if (request_count[2:0] == 3'd7) begin
        if (request_count[6:3] == 4'(RIGHT_WORDS - 1)) begin
          word <= left_word;
          right_eye <= 1'b0;
        end else begin
          word <= word + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_req_valid <= 1'b0;
      ld_req_addr <= '0;
    end else begin
      ld_req_valid <= requesting;
      if (requesting) begin
        ld_req_addr <= {row_slot[3], right_eye, word};
      end
    end
  end

  // row of each request in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pipe <= '0;
    end else begin
      row_pipe <= {row_pipe[ROW_STAGES-2:0], row};
    end
  end

  // RESPONSES
  assign done = filling & rsp_valid_q & (response_count == 7'(REQUESTS - 1));
  assign done_select = select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      response_count <= '0;
    end else if (start) begin
      filling <= 1'b1;
      response_count <= '0;
    end else if (filling && rsp_valid_q) begin
      response_count <= response_count + 1'b1;
      if (done) begin
        filling <= 1'b0;
      end
    end
  end

  // STORE PORTS
  // The copy, the window and the refinement never address the same store in one cycle
  for (genvar s = 0; s < 2; s++) begin : g_port
    assign copy_write[s] = filling & rsp_valid_q & (select == 1'(s));
    assign window_port[s] = window_read & (window_select == 1'(s));
    assign refine_port[s] = refine_read & (refine_select == 1'(s));
    assign store_enable[s] = copy_write[s] | window_port[s] | refine_port[s];
    assign store_write[s] = copy_write[s];

    always_comb begin
      if (copy_write[s]) begin
        store_addr[s] = {1'b0, row_pipe[ROW_STAGES-1], response_count[6:3]};
      end else if (window_port[s]) begin
        store_addr[s] = {1'b0, window_addr};
      end else begin
        store_addr[s] = {1'b0, refine_addr};
      end
    end

    // Read data is registered at the macro pins, because its clock-to-q takes half the cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[s] <= '0;
      end else begin
        capture[s] <= store_rdata[s];
      end
    end
  end

  assign window_data = window_select ? capture[1] : capture[0];
  assign refine_data = refine_select ? capture[1] : capture[0];

endmodule
