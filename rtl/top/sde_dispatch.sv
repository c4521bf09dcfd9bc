// Corner judgement, instance occupancy, job bus and answer queue.
module sde_dispatch
  import sde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 crn_valid,
  input  logic [31:0]          crn_data,
  output logic                 crn_ready,
  input  logic                 frame_start,
  input  logic                 frame_parity,
  input  logic [10:0]          rows_started,
  input  logic [10:0]          rows_complete,
  input  logic [3:0]           row0_slot,
  input  logic                 row_began,
  input  logic [3:0]           newest_slot,
  input  logic                 cfg_enable,
  input  logic [7:0]           cfg_width_words,
  input  logic [10:0]          cfg_height,
  input  logic [15:0]          cfg_min_score,
  input  logic [7:0]           cfg_ratio,
  output logic [3:0]           job_valid,
  output logic [JOB_WIDTH-1:0] job_data,
  output logic                 answer_valid,
  output logic [34:0]          answer_word,
  output logic [3:0]           copy_closed,        // a job's copy window closed at the last edge
  output logic [3:0]           copy_overwritten,   // and a new row took its band's oldest slot
  output logic [31:0]          corners_taken,
  output logic [31:0]          corners_answered
);

  // Timers and the answer clock cover JOB_HOLD and LAT from 8 to 16 lanes.
  localparam int TIMER_WIDTH = 10;
  localparam logic [TIMER_WIDTH-1:0] TIMER_MAX = TIMER_WIDTH'(JOB_HOLD);

  // A popped answer passes its pop register, the answer wire stage, the west pin register, four
  // merge stages and the result register. Its due flag is registered one edge before the pop.
  localparam int ANSWER_STAGES = 8;
  localparam logic [TIMER_WIDTH-1:0] DUE_OFFSET = TIMER_WIDTH'(LAT - ANSWER_STAGES - 1);

  logic accept;
  logic ready_next;

  assign accept = crn_valid & crn_ready;

  // CORNER INPUT REGISTER
  logic        offer_valid;
  logic [31:0] offer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer <= '0;
    end else begin
      offer_valid <= crn_valid & ~accept;
      offer <= crn_data;
    end
  end

  // FRAME STATE
  // y - 3 < R - 15 and y + 4 < C are judged as single compares of y against these limits.
  logic        framed;                 // first frame start since the core reset
  logic        synced;                 // second frame start, resync over
  logic        current_parity;
  logic [3:0]  slot_base;              // slot of row -3
  logic [11:0] stale_limit;
  logic [11:0] ready_limit;
  logic        row_start;              // in step with stale_limit
  logic [3:0]  row_start_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      synced <= 1'b0;
      current_parity <= 1'b0;
      slot_base <= '0;
      stale_limit <= '0;
      ready_limit <= '0;
      row_start <= 1'b0;
      row_start_slot <= '0;
    end else begin
      if (frame_start) begin
        framed <= 1'b1;
        synced <= framed;
      end
      current_parity <= frame_parity;
      slot_base <= row0_slot - 4'(PATCH_LEFT);
      stale_limit <= {1'b0, rows_started} - 12'd12;
      ready_limit <= {1'b0, rows_complete} - 12'd4;
      row_start <= row_began;
      row_start_slot <= newest_slot;
    end
  end

  // CONFIGURATION IN FORCE
  // Held at the edge that raises crn_ready, so the corner is taken with the values it was judged with.
  logic        judge_enable;
  logic [11:0] right_limit;
  logic [11:0] bottom_limit;
  logic [15:0] judge_min_score;
  logic [7:0]  judge_ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_enable <= 1'b1;
      right_limit <= {1'b0, DEFAULT_WIDTH} - 12'(BAND_RIGHT);
      bottom_limit <= {1'b0, DEFAULT_HEIGHT} - 12'd4;
      judge_min_score <= DEFAULT_MIN_SCORE;
      judge_ratio <= DEFAULT_RATIO;
    end else if (!ready_next) begin
      judge_enable <= cfg_enable;
      right_limit <= {1'b0, cfg_width_words, 3'b000} - 12'(BAND_RIGHT);
      bottom_limit <= {1'b0, cfg_height} - 12'd4;
      judge_min_score <= cfg_min_score;
      judge_ratio <= cfg_ratio;
    end
  end

  // INSTANCE OCCUPANCY
  // lane_free after edge n clears a job taken at edge n + 2, three edges after the timers it reads.
  logic [3:0][TIMER_WIDTH-1:0] since_last;
  logic [3:0][TIMER_WIDTH-1:0] since_before;
  logic [3:0]                  lane_free;
  logic [3:0]                  job_start;
  logic                        decided_answered;
  logic [3:0]                  decided_instance;

  function automatic logic [TIMER_WIDTH-1:0] count_up(input logic [TIMER_WIDTH-1:0] value);
    return (value == TIMER_MAX) ? value : value + 1'b1;
  endfunction

  assign job_start = {4{accept & ~decided_answered}} & decided_instance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last <= {4{TIMER_MAX}};
      since_before <= {4{TIMER_MAX}};
      lane_free <= '1;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (job_start[i]) begin
          since_last[i] <= '0;
          since_before[i] <= count_up(since_last[i]);
        end else begin
          since_last[i] <= count_up(since_last[i]);
          since_before[i] <= count_up(since_before[i]);
        end
        lane_free[i] <= (since_last[i] >= TIMER_WIDTH'(JOB_LANE - 3)) & (since_before[i] >= TIMER_WIDTH'(JOB_HOLD - 3));
      end
    end
  end

  // JUDGEMENT
  logic [9:0]  x;
  logic [10:0] y;
  logic        resync;
  logic        parity_differs;
  logic        outside;
  logic        stale;
  logic        row_ready;
  logic [2:0]  status;
  logic        answered;
  logic [3:0]  pick;
  logic        answer_full;

  assign x = offer[CRN_X_LSB +: 10];
  assign y = offer[CRN_Y_LSB +: 11];
  assign resync = framed & ~synced;
  assign parity_differs = offer[CRN_PARITY] != current_parity;
  assign outside = (x < 10'(BAND_LEFT)) | right_limit[11] | ({2'b00, x} >= right_limit)
                 | (y < 11'(PATCH_LEFT)) | bottom_limit[11] | ({1'b0, y} >= bottom_limit);
  assign stale = ~stale_limit[11] & ({1'b0, y} < stale_limit);
  assign row_ready = ~ready_limit[11] & ({1'b0, y} < ready_limit);

  always_comb begin
    if (!judge_enable) begin
      status = ST_DISABLED;
    end else if (resync) begin
      status = ST_STALE;
    end else if (parity_differs) begin
      status = ST_PARITY;
    end else if (outside) begin
      status = ST_BORDER;
    end else if (stale) begin
      status = ST_STALE;
    end else begin
      status = ST_MATCHED;
    end
  end

  assign answered = status != ST_MATCHED;

  always_comb begin
    pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (lane_free[i]) begin
        pick = 4'b0001 << i;
      end
    end
  end

  assign ready_next = offer_valid & ~crn_ready & framed & (answered ? ~answer_full : (row_ready & |lane_free));

  // DECISION REGISTER
  logic [2:0] decided_status;
  logic [3:0] decided_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crn_ready <= 1'b0;
      decided_answered <= 1'b0;
      decided_status <= '0;
      decided_instance <= '0;
      decided_slot <= '0;
    end else begin
      crn_ready <= ready_next;
      decided_answered <= answered;
      decided_status <= status;
      decided_instance <= pick;
      decided_slot <= slot_base + y[3:0];
    end
  end

  // JOB BUS
  // One chain serves all four instances, the first stage loading at the accepting edge.
  logic [JOB_WIDTH-1:0]                 job_word;
  logic [JOB_DELAY-1:0][3:0]            stage_valid;
  logic [JOB_DELAY-1:0][JOB_WIDTH-1:0]  stage_data;

  always_comb begin
    job_word[JOB_X_LSB +: 32] = offer;
    job_word[JOB_SLOT_LSB +: 4] = decided_slot;
    job_word[JOB_MIN_SCORE_LSB +: 16] = judge_min_score;
    job_word[JOB_RATIO_LSB +: 8] = judge_ratio;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_data <= '0;
    end else begin
      stage_valid[0] <= job_start;
      stage_data[0] <= job_word;
      for (int s = 1; s < JOB_DELAY; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_data[s] <= stage_data[s-1];
      end
    end
  end

  assign job_valid = stage_valid[JOB_DELAY-1];
  assign job_data = stage_data[JOB_DELAY-1];

  // COPY WINDOWS
  // A row that starts in the slot of a job's row y - 3 while the copy still reads the band
  // makes the job's result a STALE answer. Row starts up to the judgement are in stale_limit;
  // the later ones are compared here. The copy's last band read is at the SRAM edge 115 after
  // the take, and a new row's first write 10 edges after its first beat, so row starts up to
  // COPY_REACH edges after the take count. row_start trails the beat by two edges, which puts
  // the last compare at the timer value COPY_CLOSE. The window opens from the job bus's first
  // stage, one edge after the take, so that crn_valid stays off the compares.
  localparam int COPY_REACH = 104;
  localparam logic [TIMER_WIDTH-1:0] COPY_CLOSE = TIMER_WIDTH'(COPY_REACH + 2);

  logic            row_start_last;     // row_start one edge earlier
  logic [3:0]      row_start_last_slot;
  logic [3:0]      job_slot;
  logic [3:0][3:0] copy_slot;
  logic [3:0]      copy_hit;
  logic            first_hit;
  logic [3:0]      slot_taken;

  assign job_slot = stage_data[0][JOB_SLOT_LSB +: 4];
  assign first_hit = (row_start_last & (row_start_last_slot == job_slot)) | (row_start & (row_start_slot == job_slot));

  for (genvar i = 0; i < 4; i++) begin : g_copy
    assign slot_taken[i] = row_start & (row_start_slot == copy_slot[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_last <= 1'b0;
      row_start_last_slot <= '0;
      copy_slot <= '0;
      copy_hit <= '0;
      copy_closed <= '0;
      copy_overwritten <= '0;
    end else begin
      row_start_last <= row_start;
      row_start_last_slot <= row_start_slot;
      for (int i = 0; i < 4; i++) begin
        if (stage_valid[0][i]) begin
          copy_slot[i] <= job_slot;
          copy_hit[i] <= first_hit;
        end else begin
          copy_hit[i] <= copy_hit[i] | slot_taken[i];
        end
        copy_closed[i] <= since_last[i] == COPY_CLOSE;
        copy_overwritten[i] <= copy_hit[i] | slot_taken[i];
      end
    end
  end

  // ANSWER QUEUE
  // Entries are clock gated. The entry at the write pointer is refreshed in every cycle and a
  // push only moves the pointer, which keeps crn_valid off the entry gates. The head's due time
  // is registered before the compare, one edge behind the read pointer, which is safe because
  // two answers are taken at least three edges apart.
  logic [TIMER_WIDTH-1:0]                       answer_clock;
  logic [TIMER_WIDTH-1:0]                       due_stamp;
  logic [ANSWER_DEPTH-1:0]                      entry_load;
  logic [ANSWER_DEPTH-1:0][31:0]                queue_corner;
  logic [ANSWER_DEPTH-1:0][2:0]                 queue_status;
  logic [ANSWER_DEPTH-1:0][TIMER_WIDTH-1:0]     queue_due;
  logic [3:0]                                   queue_write;
  logic [3:0]                                   queue_read;
  logic [4:0]                                   queue_count;
  logic [TIMER_WIDTH-1:0]                       head_due;
  logic                                         answer_due;
  logic                                         push;

  assign push = accept & decided_answered;
  assign answer_full = queue_count[4];
  assign due_stamp = answer_clock + DUE_OFFSET;

  for (genvar e = 0; e < ANSWER_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [31:0]            corner;
    logic [2:0]             code;
    logic [TIMER_WIDTH-1:0] due;

    assign entry_load[e] = ~answer_full & (queue_write == 4'(e));

    sde_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (entry_load[e]),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        corner <= '0;
        code <= '0;
        due <= '0;
      end else begin
        corner <= offer;
        code <= decided_status;
        due <= due_stamp;
      end
    end

    assign queue_corner[e] = corner;
    assign queue_status[e] = code;
    assign queue_due[e] = due;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_clock <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_due <= '0;
      answer_due <= 1'b0;
      answer_valid <= 1'b0;
      answer_word <= '0;
    end else begin
      answer_clock <= answer_clock + 1'b1;
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (answer_due) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(push) - 5'(answer_due);
      head_due <= queue_due[queue_read];
      answer_due <= (queue_count != '0) & (head_due == answer_clock);
      answer_valid <= answer_due;
      answer_word <= answer_due ? {queue_status[queue_read], queue_corner[queue_read]} : '0;
    end
  end

  // COUNTERS
  // Counted one edge after the take, which keeps crn_valid off the carry chains.
  logic count_taken;
  logic count_answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_taken <= 1'b0;
      count_answered <= 1'b0;
      corners_taken <= '0;
      corners_answered <= '0;
    end else begin
      count_taken <= accept;
      count_answered <= push;
      if (count_taken) begin
        corners_taken <= corners_taken + 32'd1;
      end
      if (count_answered) begin
        corners_answered <= corners_answered + 32'd1;
      end
    end
  end

endmodule
