// Self-checking testbench of priego_sde against the reference model, driven only at the pins.
module priego_sde_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sde_pkg::*;

  // BENCH CONSTANTS
  localparam int FRAME_SEEN = 16;         // edges until a pixel event reaches the corner port
  localparam int CONFIG_SEEN = 65;        // 64 core cycles after the data phase, plus one for the clock race
  localparam int COUNT_SEEN = 7;          // two core and three fabric edges from a take to a read that counts it, less one for the clock race
  localparam int COPY_REACH = 104;        // latest row start after a take that makes a correlated corner STALE
  localparam int FRAME_GUARD = 128;       // least spacing of a core reset release and the next frame start
  localparam int FIRST_FRAME_EDGE = 6;    // first edge after a core reset release whose frame start counts
  localparam int RESET_HOLD_LONG = 40;
  localparam int RESET_HOLD_SHORT = 16;   // rst_n low for 17 periods and 1.6 ns, just over 8 hclk cycles
  localparam int RESYNC_WAIT = 120;
  localparam int QUEUE_MARGIN = 40;       // the answer queue may free an entry this many edges before its result
  localparam int QUEUE_SLACK = 8;
  localparam int CORRELATE_WAIT = JOB_HOLD + 64;   // an instance is free again at most JOB_HOLD after its last job
  localparam int INSTANCE_INTERVAL = (JOB_LANE > JOB_HOLD / 2) ? JOB_LANE : JOB_HOLD / 2;
  localparam int CORNER_INTERVAL = INSTANCE_INTERVAL / INSTANCES;   // rated spacing of correlated corners
  localparam int RATED_GAP = CORNER_INTERVAL * 8 / 7;               // a source a little below the rated load
  localparam int RESUME_CORNERS = 10;
  localparam int MAX_WORDS = 16;
  localparam int MAX_AMBIGUOUS = 6;
  localparam int REPORT_LIMIT = 30;
  localparam int ERROR_LIMIT = 200;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam logic [31:0] FRAME_RW = 32'h07FF_07F8;
  localparam logic [31:0] THRESH_RW = 32'h00FF_FFFF;

  typedef enum int {K_VALID, K_STALE, K_PARITY, K_LEFT, K_RIGHT, K_TOP, K_BOTTOM, K_KINDS} corner_kind_t;
  typedef enum int {EV_FRAME, EV_ROW, EV_COMPLETE} frame_event_kind_t;
  typedef enum int {OP_OURS, OP_OTHER, OP_IGNORED, OP_IDLE} ahb_kind_t;

  typedef struct {
    logic enable;
    int width;
    int height;
    logic [15:0] min_score;
    logic [7:0] ratio;
  } core_config_t;

  typedef struct {
    int t_early;
    int t_late;
    core_config_t values;
  } config_event_t;

  typedef struct {
    frame_event_kind_t kind;
    int t_early;
    int t_late;
    int frame;
    logic parity;
    int row;
  } frame_event_t;

  typedef struct {
    int level;              // frame starts seen since the core reset, counted up to 2
    int frame;
    logic parity;
    int started;
    int complete;
  } frame_state_t;

  typedef struct {
    int count;
    logic [63:0] words [MAX_WORDS];
    int replacer [MAX_WORDS];   // for a correlated word, the row start that replaces its row y - 3, else -1
    bit may_wait;
    bit may_correlate;
    bit may_answer;
    bit ambiguous;
    bit missing;
  } outcome_t;

  typedef struct {
    int take;
    int due;
    int index;              // position in takes
    logic [31:0] corner;
    outcome_t outcome;
  } expect_t;

  typedef struct {
    int edge_taken;
    int edge_offered;
    int epoch;
    bit answered_min;
    bit answered_max;
    bit back_to_back;
    bit matched;
    bit resolved;
    logic [2:0] status;
    logic [31:0] corner;
    logic [63:0] result;
  } take_t;

  typedef struct {
    ahb_kind_t kind;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] trans;
    int waits;
    logic [31:0] rdata;
    int addr_edge;
    int data_edge;
  } ahb_op_t;

  typedef struct {
    int data_edge;
    logic [11:0] addr;
    logic [31:0] value;
  } counter_read_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic [15:0] pix_data = '0;
  logic pix_sol = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_fid = 1'b0;
  logic crn_valid = 1'b0;
  logic [31:0] crn_data = '0;
  logic crn_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ahb_op_t ahb_ops[$];
  int data_owner = 0;       // 0 no data phase, 1 this slave, 2 another slave
  logic other_ready = 1'b1;

  assign hready = (data_owner == 2) ? other_ready : (data_owner == 1) ? hreadyout : 1'b1;

  priego_sde dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pix_valid(pix_valid),
    .pix_data (pix_data),
    .pix_sol  (pix_sol),
    .pix_sof  (pix_sof),
    .pix_fid  (pix_fid),
    .crn_valid(crn_valid),
    .crn_data (crn_data),
    .crn_ready(crn_ready),
    .res_valid(res_valid),
    .res_data (res_data),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hrdata   (hrdata),
    .hresp    (hresp),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int cyc = 0;
  int hcyc = 0;
  int cycle_budget = 20000;
  int errors = 0;
  bit finished = 1'b0;

  config_event_t config_events[$];
  frame_event_t frame_events[$];
  frame_state_t frame_base = '{level: 0, frame: -1, parity: 1'b0, started: 0, complete: 0};
  logic [15:0] beat_store [int];
  int row_start_edges[$];           // every row and frame start since the core reset, in order
  int row_start_index [int];        // by frame and row

  expect_t expected[$];
  take_t takes[$];
  counter_read_t counter_reads[$];
  int epoch = -1;
  int epoch_assert[$];
  int epoch_release[$];
  int fabric_release[$];

  logic [31:0] reg_ctrl = 32'h1;
  logic [31:0] reg_frame = {5'd0, DEFAULT_HEIGHT, 5'd0, DEFAULT_WIDTH};
  logic [31:0] reg_thresh = {8'd0, DEFAULT_RATIO, DEFAULT_MIN_SCORE};

  // pixel stream as seen at the pins
  int pin_frame = -1;
  int pin_row = 0;
  int pin_col = 0;
  logic pin_parity = 1'b0;

  // pixel stream as the core must see it
  bit core_in_reset = 1'b1;
  bit core_tracking = 1'b0;
  int core_release_edge = 0;
  bit release_exact = 1'b0;         // a configuration waits at every release, so frame starts count from FIRST_FRAME_EDGE
  bit row_closed = 1'b1;
  int row_early = -1;

  // corner port
  bit took_corner = 1'b0;
  int last_take_edge = -100;
  int offered_edge = 0;
  bit offered_back_to_back = 1'b0;
  bit prev_valid = 1'b0;
  bit prev_take = 1'b0;
  bit answer_stuck_reported = 1'b0;
  bit correlate_stuck_reported = 1'b0;
  int correlate_since = -1;
  int answer_since = -1;

  // results
  int latency_min = NEVER;
  int latency_max = -1;
  int status_count [8];
  int results_seen = 0;
  int window_takes = 0;             // corners taken where more than one outcome was allowed
  int unique_seen = 0;
  int watch_tag = -1;
  logic [2:0] watch_status = 3'd0;
  bit watch_seen = 1'b0;

  // corner source
  bit source_on = 1'b0;
  int source_weight [K_KINDS];
  int source_interval = 0;
  int source_jitter = 0;            // largest random gap after a take
  int source_hold_until = 0;
  int source_margin = 3;
  int source_guard = 600;
  int source_first_frame = 1;       // the frame after the one-row frame that ends the first resynchronization
  int last_offer_edge = -100;
  logic [31:0] source_queue[$];
  int offers [K_KINDS];
  int tag_count = 0;
  int run_width = int'(DEFAULT_WIDTH);
  int run_height = int'(DEFAULT_HEIGHT);

  // pixel source
  int pixel_seed = 11;
  bit scene_bands = 1'b0;
  int frames_sent = 0;
  logic next_parity = 1'b0;
  int sof_countdown = NEVER;
  bit pixel_stop = 1'b0;
  bit pixel_done = 1'b0;

  // REPORTING
  function automatic string describe(input logic [63:0] word);
    return $sformatf("x %0d y %0d parity %0d tag %0d status %0d unique %0d disparity %0d score %0d", word[9:0], word[20:10], word[21], word[31:22], word[34:32], word[35], word[45:36], word[61:46]);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR edge %0d: %s", cyc, message);
    end
  endfunction

  // CLOCKS
  initial begin
    real period;
    real fabric_period;
    realtime half;
    realtime fabric_half;
    period = 8.333;
    fabric_period = 16.667;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("hclk_ns=%f", fabric_period));
    half = $itor($rtoi(period * 500.0 + 0.5)) / 1000.0;
    fabric_half = $itor($rtoi(fabric_period * 500.0)) / 1000.0;
    fork
      forever #(half) clk = ~clk;
      begin
        #(3.1);
        forever #(fabric_half) hclk = ~hclk;
      end
    join
  end

  // CONFIGURATION TIMELINE
  function automatic core_config_t registers_in_force();
    core_config_t values;
    values.enable = reg_ctrl[0];
    values.width = int'(reg_frame[10:0]);
    values.height = int'(reg_frame[26:16]);
    values.min_score = reg_thresh[15:0];
    values.ratio = reg_thresh[23:16];
    return values;
  endfunction

  function automatic void push_config(input int t_early, input int t_late);
    config_events.push_back('{t_early: t_early, t_late: t_late, values: registers_in_force()});
  endfunction

  function automatic void config_candidates(input int k, output core_config_t list[$]);
    int first;
    int last;
    first = 0;
    last = 0;
    foreach (config_events[i]) begin
      if (config_events[i].t_late <= k) begin
        first = i;
      end
      if (config_events[i].t_early <= k) begin
        last = i;
      end
    end
    list.delete();
    for (int i = first; i <= last; i++) begin
      list.push_back(config_events[i].values);
    end
  endfunction

  function automatic void trim_config(input int k);
    int first;
    first = 0;
    foreach (config_events[i]) begin
      if (config_events[i].t_late <= k) begin
        first = i;
      end
    end
    for (int i = 0; i < first; i++) begin
      void'(config_events.pop_front());
    end
  endfunction

  function automatic void width_range(input int k, output int smallest, output int largest);
    core_config_t list[$];
    config_candidates(k, list);
    smallest = NEVER;
    largest = 0;
    foreach (list[i]) begin
      if (list[i].width < smallest) begin
        smallest = list[i].width;
      end
      if (list[i].width > largest) begin
        largest = list[i].width;
      end
    end
  endfunction

  // FRAME TIMELINE
  function automatic frame_state_t frame_apply(input frame_state_t state, input frame_event_t event_in);
    case (event_in.kind)
      EV_FRAME: begin
        state.level = (state.level < 2) ? state.level + 1 : 2;
        state.frame = event_in.frame;
        state.parity = event_in.parity;
        state.started = 1;
        state.complete = 0;
      end
      EV_ROW: begin
        if (event_in.frame == state.frame && event_in.row + 1 > state.started) begin
          state.started = event_in.row + 1;
        end
      end
      default: begin
        if (event_in.frame == state.frame && event_in.row + 1 > state.complete) begin
          state.complete = event_in.row + 1;
        end
      end
    endcase
    return state;
  endfunction

  function automatic void push_frame_event(input frame_event_kind_t kind, input int t_early, input int row);
    frame_events.push_back('{kind: kind, t_early: t_early, t_late: cyc + FRAME_SEEN, frame: pin_frame, parity: pin_parity, row: row});
  endfunction

  function automatic bit same_state(input frame_state_t a, input frame_state_t b);
    return a.level == b.level && a.frame == b.frame && a.parity == b.parity && a.started == b.started && a.complete == b.complete;
  endfunction

  function automatic void frame_candidates(input int k, output frame_state_t list[$]);
    int open[$];
    frame_state_t state;
    bit known;
    int position;
    list.delete();
    foreach (frame_events[i]) begin
      if (frame_events[i].t_early <= k && frame_events[i].t_late > k) begin
        open.push_back(i);
      end
    end
    if (open.size() > MAX_AMBIGUOUS) begin
      fail($sformatf("bench: %0d pixel events open at one edge", open.size()));
      open = open[0:MAX_AMBIGUOUS-1];
    end
    for (int mask = 0; mask < (1 << open.size()); mask++) begin
      state = frame_base;
      position = 0;
      foreach (frame_events[i]) begin
        if (frame_events[i].t_early > k) begin
          continue;
        end
        if (frame_events[i].t_late <= k) begin
          state = frame_apply(state, frame_events[i]);
        end else if (position < open.size() && open[position] == i) begin
          if (mask[position]) begin
            state = frame_apply(state, frame_events[i]);
          end
          position++;
        end
      end
      known = 1'b0;
      foreach (list[j]) begin
        if (same_state(list[j], state)) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        list.push_back(state);
      end
    end
  endfunction

  function automatic void trim_frames(input int k);
    while (frame_events.size() > 0 && frame_events[0].t_late <= k) begin
      frame_base = frame_apply(frame_base, frame_events.pop_front());
    end
  endfunction

  // EXPECTED RESULTS
  function automatic int beat_key(input int frame, input int row, input int col);
    return (frame << 21) | (row << 10) | col;
  endfunction

  // Patch and band of a corner as its pixels were sent at the pins
  function automatic void window_from_store(input int frame, input logic [31:0] corner, output sde_model_pkg::left_t left, output sde_model_pkg::right_t right, output bit missing);
    int x;
    int y;
    int key;
    x = int'(corner[CRN_X_LSB +: 10]);
    y = int'(corner[CRN_Y_LSB +: 11]);
    missing = 1'b0;
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 10; j++) begin
        key = beat_key(frame, y - 3 + r, x - 4 + j);
        if (beat_store.exists(key)) begin
          left[r][j] = beat_store[key][7:0];
        end else begin
          left[r][j] = 8'd0;
          missing = 1'b1;
        end
      end
      for (int j = 0; j < 73; j++) begin
        key = beat_key(frame, y - 3 + r, x - 67 + j);
        if (beat_store.exists(key)) begin
          right[r][j] = beat_store[key][15:8];
        end else begin
          right[r][j] = 8'd0;
          missing = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [63:0] correlate_from_store(input int frame, input logic [31:0] corner, input core_config_t values, output bit missing);
    sde_model_pkg::left_t left;
    sde_model_pkg::right_t right;
    window_from_store(frame, corner, left, right, missing);
    return sde_model_pkg::correlate(left, right, corner, values.min_score, values.ratio);
  endfunction

  // Peak and runner-up of a corner, by the model
  function automatic void peak_from_store(input int frame, input logic [31:0] corner, output logic [15:0] peak_score, output logic [15:0] runner_up, output bit missing);
    sde_model_pkg::left_t left;
    sde_model_pkg::right_t right;
    logic [15:0] scores [64];
    logic [13:0] sl;
    logic [21:0] sll;
    logic [21:0] slr;
    logic [13:0] sr;
    logic [21:0] srr;
    int peak_d;
    logic unique_flag;
    window_from_store(frame, corner, left, right, missing);
    sde_model_pkg::left_sums(left, sl, sll);
    for (int d = 0; d < 64; d++) begin
      sde_model_pkg::window_sums(left, right, d, slr, sr, srr);
      scores[d] = sde_model_pkg::score(slr, sr, srr, sl, sll);
    end
    sde_model_pkg::peak(scores, 16'd0, 8'd0, peak_d, peak_score, runner_up, unique_flag);
  endfunction

  function automatic void add_word(ref outcome_t outcome, input logic [63:0] word, input int replacer);
    for (int i = 0; i < outcome.count; i++) begin
      if (outcome.words[i] === word && outcome.replacer[i] == replacer) begin
        return;
      end
    end
    if (outcome.count < MAX_WORDS) begin
      outcome.words[outcome.count] = word;
      outcome.replacer[outcome.count] = replacer;
      outcome.count++;
    end
  endfunction

  // The row start that takes the ring slot of row y - 3 is the 16th after that row's own.
  function automatic int replacing_start(input int frame, input logic [31:0] corner);
    int key;
    key = beat_key(frame, int'(corner[CRN_Y_LSB +: 11]) - 3, 0);
    return row_start_index.exists(key) ? row_start_index[key] + 16 : -1;
  endfunction

  // A correlated corner is answered STALE when that row starts no later than COPY_REACH edges after the take.
  function automatic bit copy_overwritten(input int replacer, input int take);
    return replacer >= 0 && replacer < row_start_edges.size() && row_start_edges[replacer] <= take + COPY_REACH;
  endfunction

  // Every state and configuration that may be in force at edge k gives one allowed outcome.
  function automatic outcome_t evaluate(input logic [31:0] corner, input int k, input bit build);
    outcome_t outcome;
    core_config_t configs[$];
    frame_state_t states[$];
    int verdict;
    bit missing;
    logic [63:0] word;
    outcome.count = 0;
    outcome.may_wait = 1'b0;
    outcome.may_correlate = 1'b0;
    outcome.may_answer = 1'b0;
    outcome.missing = 1'b0;
    foreach (outcome.words[i]) begin
      outcome.words[i] = '0;
      outcome.replacer[i] = -1;
    end
    config_candidates(k, configs);
    frame_candidates(k, states);
    outcome.ambiguous = configs.size() > 1 || states.size() > 1;
    foreach (configs[i]) begin
      foreach (states[j]) begin
        if (states[j].level == 0) begin
          verdict = sde_model_pkg::JUDGE_WAIT;
        end else begin
          verdict = sde_model_pkg::judge(configs[i].enable, states[j].level == 1, states[j].parity, configs[i].width, configs[i].height, states[j].started, states[j].complete, corner);
        end
        if (verdict == sde_model_pkg::JUDGE_WAIT) begin
          outcome.may_wait = 1'b1;
        end else if (verdict == sde_model_pkg::JUDGE_CORRELATE) begin
          outcome.may_correlate = 1'b1;
          if (build) begin
            word = correlate_from_store(states[j].frame, corner, configs[i], missing);
            outcome.missing |= missing;
            add_word(outcome, word, replacing_start(states[j].frame, corner));
          end
        end else begin
          outcome.may_answer = 1'b1;
          if (build) begin
            add_word(outcome, sde_model_pkg::answer(corner, 3'(verdict)), -1);
          end
        end
      end
    end
    return outcome;
  endfunction

  // ANSWER QUEUE OCCUPANCY
  function automatic int queued_at_most(input int k);
    int count;
    count = 0;
    for (int i = takes.size() - 1; i >= 0 && takes[i].edge_taken > k - LAT - QUEUE_SLACK; i--) begin
      if (takes[i].epoch == epoch && takes[i].answered_max) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int queued_at_least(input int k);
    int count;
    count = 0;
    for (int i = takes.size() - 1; i >= 0 && takes[i].edge_taken > k - LAT - QUEUE_SLACK; i--) begin
      if (takes[i].epoch == epoch && takes[i].answered_min && takes[i].edge_taken >= k - LAT + QUEUE_MARGIN) begin
        count++;
      end
    end
    return count;
  endfunction

  // CORE EDGE MONITOR
  task automatic check_reset_outputs();
    if (crn_ready !== 1'b0) begin
      fail($sformatf("crn_ready %b during the core reset", crn_ready));
    end
    if (res_valid !== 1'b0 || res_data !== '0) begin
      fail($sformatf("res_valid %b res_data %h during the core reset", res_valid, res_data));
    end
  endtask

  task automatic check_result(input int k);
    expect_t head;
    bit match;
    bit by_answer;
    bit by_overwrite;
    logic [63:0] word;
    while (expected.size() > 0 && expected[0].due < k) begin
      head = expected.pop_front();
      fail($sformatf("no result for corner %h taken at edge %0d, due at edge %0d", head.corner, head.take, head.due));
    end
    if (res_valid === 1'b1) begin
      results_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("result without a corner: %s", describe(res_data)));
        return;
      end
      if (k - expected[0].take < latency_min) begin
        latency_min = k - expected[0].take;
      end
      if (k - expected[0].take > latency_max) begin
        latency_max = k - expected[0].take;
      end
      if (expected[0].due > k) begin
        fail($sformatf("result %0d edges after its corner (taken at edge %0d), expected %0d: %s", k - expected[0].take, expected[0].take, LAT, describe(res_data)));
        return;
      end
      head = expected.pop_front();
      match = 1'b0;
      by_answer = 1'b0;
      by_overwrite = 1'b0;
      for (int i = 0; i < head.outcome.count; i++) begin
        if (copy_overwritten(head.outcome.replacer[i], head.take)) begin
          head.outcome.words[i] = sde_model_pkg::answer(head.corner, ST_STALE);
        end
      end
      for (int i = 0; i < head.outcome.count; i++) begin
        word = head.outcome.words[i];
        if (word === res_data) begin
          match = 1'b1;
          if (copy_overwritten(head.outcome.replacer[i], head.take)) begin
            by_overwrite = 1'b1;
          end else if (word[RES_STATUS_LSB +: 3] != ST_MATCHED) begin
            by_answer = 1'b1;
          end
        end
      end
      if (!match && head.outcome.count > 0) begin
        fail($sformatf("result of corner taken at edge %0d\n    seen     %h %s\n    expected %h %s (%0d allowed)", head.take, res_data, describe(res_data), head.outcome.words[0], describe(head.outcome.words[0]), head.outcome.count));
        for (int i = 1; i < head.outcome.count; i++) begin
          if (errors <= REPORT_LIMIT) begin
            $display("    or       %h %s", head.outcome.words[i], describe(head.outcome.words[i]));
          end
        end
      end
      status_count[res_data[RES_STATUS_LSB +: 3]]++;
      if (res_data[RES_STATUS_LSB +: 3] == ST_MATCHED && res_data[RES_UNIQUE]) begin
        unique_seen++;
      end
      if (head.index < takes.size() && takes[head.index].edge_taken == head.take) begin
        takes[head.index].resolved = 1'b1;
        takes[head.index].status = res_data[RES_STATUS_LSB +: 3];
        takes[head.index].result = res_data;
        takes[head.index].matched = res_data[RES_STATUS_LSB +: 3] == ST_MATCHED;
        // A corner turned STALE by its copy was taken for correlation and is not counted as answered.
        if (match) begin
          takes[head.index].answered_min = by_answer && !by_overwrite;
          takes[head.index].answered_max = by_answer;
        end else begin
          takes[head.index].answered_min = res_data[RES_STATUS_LSB +: 3] != ST_MATCHED;
          takes[head.index].answered_max = res_data[RES_STATUS_LSB +: 3] != ST_MATCHED;
        end
      end
      if (watch_tag >= 0 && int'(res_data[CRN_TAG_LSB +: 10]) == watch_tag) begin
        watch_seen = 1'b1;
        watch_status = res_data[RES_STATUS_LSB +: 3];
      end
    end else begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b", res_valid));
      end
      if (res_data !== '0) begin
        fail($sformatf("res_data %h while res_valid is low", res_data));
      end
      if (expected.size() > 0 && expected[0].due == k) begin
        head = expected.pop_front();
        fail($sformatf("no result for corner %h taken at edge %0d, due at this edge", head.corner, head.take));
      end
    end
  endtask

  task automatic close_row(input int k);
    push_frame_event(EV_COMPLETE, (row_early >= 0) ? row_early : k, pin_row);
    row_closed = 1'b1;
  endtask

  function automatic void note_row_start(input int k);
    if (pin_row < 2048) begin
      row_start_index[beat_key(pin_frame, pin_row, 0)] = row_start_edges.size();
    end
    row_start_edges.push_back(k);
  endfunction

  task automatic watch_pixels(input int k);
    int smallest;
    int largest;
    if (pix_valid !== 1'b1) begin
      return;
    end
    if (pix_sof === 1'b1) begin
      if (core_tracking && !row_closed) begin
        close_row(k);
      end
      pin_frame++;
      pin_row = 0;
      pin_col = 0;
      pin_parity = pix_fid;
      if (release_exact && !core_tracking && k - core_release_edge < FIRST_FRAME_EDGE) begin
        // ignored, the configuration is not yet in the core
      end else if (!core_in_reset) begin
        if (!release_exact && !core_tracking && k < core_release_edge + FRAME_GUARD) begin
          fail("bench: frame start too soon after the core reset");
        end
        core_tracking = 1'b1;
        push_frame_event(EV_FRAME, k, 0);
        note_row_start(k);
        row_closed = 1'b0;
        row_early = -1;
      end
    end else if (pin_frame >= 0) begin
      if (pix_sol === 1'b1) begin
        if (core_tracking && !row_closed) begin
          close_row(k);
        end
        pin_row++;
        pin_col = 0;
        if (core_tracking) begin
          push_frame_event(EV_ROW, k, pin_row);
          note_row_start(k);
          row_closed = 1'b0;
          row_early = -1;
        end
      end else begin
        pin_col++;
      end
    end else begin
      return;
    end
    if (pin_col < 1024 && pin_row < 2048) begin
      beat_store[beat_key(pin_frame, pin_row, pin_col)] = pix_data;
    end
    if (core_tracking && !row_closed) begin
      width_range(k, smallest, largest);
      if (pin_col >= largest - 1) begin
        close_row(k);
      end else if (pin_col >= smallest - 1 && row_early < 0) begin
        row_early = k;
      end
    end
  endtask

  task automatic take_corner(input int k);
    outcome_t outcome;
    take_t record;
    if (k - last_take_edge < 3) begin
      fail($sformatf("corner taken %0d edges after the previous one", k - last_take_edge));
    end
    if (k - offered_edge < 2) begin
      fail($sformatf("corner %h taken %0d edges after it was first offered, before it could be judged", crn_data, k - offered_edge));
    end
    outcome = evaluate(crn_data, k, 1'b1);
    if (outcome.missing) begin
      fail($sformatf("bench: pixels of corner %h were never sent", crn_data));
    end
    if (outcome.count == 0) begin
      fail($sformatf("corner %h taken while it must wait (rows not complete or no frame start since the core reset)", crn_data));
    end
    if (outcome.ambiguous) begin
      window_takes++;
    end
    if (!outcome.may_correlate && queued_at_least(k) >= ANSWER_DEPTH) begin
      fail($sformatf("answered corner %h taken while the answer queue holds %0d", crn_data, queued_at_least(k)));
    end
    record.edge_taken = k;
    record.edge_offered = offered_edge;
    record.epoch = epoch;
    record.answered_min = !outcome.may_correlate;
    record.answered_max = outcome.may_answer;
    record.back_to_back = offered_back_to_back;
    record.matched = 1'b0;
    record.resolved = 1'b0;
    record.status = 3'd7;
    record.corner = crn_data;
    record.result = '0;
    takes.push_back(record);
    expected.push_back('{take: k, due: k + LAT, index: takes.size() - 1, corner: crn_data, outcome: outcome});
    last_take_edge = k;
    took_corner = 1'b1;
  endtask

  // A corner that nothing may hold up is judged and taken two edges after it is first seen, or after the state that frees it.
  task automatic check_waiting(input int k);
    outcome_t outcome;
    if (core_in_reset || k < core_release_edge + 8) begin
      answer_since = -1;
      return;
    end
    outcome = evaluate(crn_data, k, 1'b0);
    if (!outcome.may_wait && !outcome.may_correlate && queued_at_most(k) < ANSWER_DEPTH) begin
      if (answer_since < 0) begin
        answer_since = k;
      end
      if (k - answer_since >= 2 && !answer_stuck_reported) begin
        fail($sformatf("answered corner %h offered at edge %0d not taken with room in the answer queue", crn_data, offered_edge));
        answer_stuck_reported = 1'b1;
      end
    end else begin
      answer_since = -1;
    end
    if (!outcome.may_wait && !outcome.may_answer) begin
      if (correlate_since < 0) begin
        correlate_since = k;
      end
      if (k - correlate_since > CORRELATE_WAIT && !correlate_stuck_reported) begin
        fail($sformatf("correlatable corner %h waited %0d edges for an instance", crn_data, k - correlate_since));
        correlate_stuck_reported = 1'b1;
      end
    end else begin
      correlate_since = -1;
    end
  endtask

  task automatic core_edge();
    int k;
    cyc++;
    k = cyc;
    trim_config(k);
    trim_frames(k);
    if (k > 2 && rst_n === 1'b0) begin
      check_reset_outputs();
    end

    // A netlist starts at random, so no output is judged before the power-up reset has acted
    if (k > 2) begin
      check_result(k);
    end
    watch_pixels(k);
    if (crn_valid && !(prev_valid && !prev_take)) begin
      offered_edge = k;
      offered_back_to_back = prev_take;
      answer_stuck_reported = 1'b0;
      correlate_stuck_reported = 1'b0;
      correlate_since = -1;
      answer_since = -1;
    end
    prev_valid = crn_valid;
    prev_take = 1'b0;
    if (crn_valid && crn_ready === 1'b1 && rst_n === 1'b1) begin
      take_corner(k);
      prev_take = 1'b1;
    end else if (crn_valid && rst_n === 1'b1) begin
      check_waiting(k);
    end
    if (rst_n === 1'b1 && k > 2 && crn_ready !== 1'b0 && crn_ready !== 1'b1) begin
      fail($sformatf("crn_ready is %b", crn_ready));
    end
    if (k > cycle_budget && !finished) begin
      fail($sformatf("watchdog: run passed its budget of %0d edges", cycle_budget));
      finish_run();
    end
    if (errors >= ERROR_LIMIT && !finished) begin
      finish_run();
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      core_edge();
    end
  end

  // CORE RESET BOOKKEEPING
  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    core_tracking = 1'b0;
    frame_base = '{level: 0, frame: -1, parity: 1'b0, started: 0, complete: 0};
    frame_events.delete();
    row_start_edges.delete();
    row_start_index.delete();
    expected.delete();
    epoch++;
    epoch_assert.push_back(cyc);
    epoch_release.push_back(NEVER);
  end

  always @(posedge rst_n) begin
    if (epoch >= 0) begin
      core_in_reset = 1'b0;
      core_release_edge = cyc;
      epoch_release[epoch] = cyc;
    end
  end

  // FABRIC EDGE MONITOR
  initial begin
    forever begin
      @(posedge hclk);
      hcyc++;
      if (hcyc > 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
      end
    end
  end

  always @(negedge hresetn) begin
    reg_ctrl = 32'h1;
    reg_frame = {5'd0, DEFAULT_HEIGHT, 5'd0, DEFAULT_WIDTH};
    reg_thresh = {8'd0, DEFAULT_RATIO, DEFAULT_MIN_SCORE};
    // A write whose transfer had not begun may be lost.
    foreach (config_events[i]) begin
      if (config_events[i].t_late > cyc) begin
        config_events[i].t_late = NEVER;
      end
    end
  end

  always @(posedge hresetn) begin
    if (hcyc > 0) begin
      push_config(cyc, cyc + CONFIG_SEEN);
      fabric_release.push_back(cyc);
    end
  end

  // REGISTER MODEL
  function automatic logic [31:0] lane_mask(input logic [11:0] addr, input logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * addr[1:0]);
      3'd1: return 32'hFFFF << (16 * addr[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void register_write(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data, input int addr_edge);
    logic [31:0] lanes;
    lanes = lane_mask(addr, size);
    case ({addr[11:2], 2'b00})
      REG_CTRL: reg_ctrl = (reg_ctrl & ~(lanes & 32'h1)) | (data & lanes & 32'h1);
      REG_FRAME: reg_frame = (reg_frame & ~(lanes & FRAME_RW)) | (data & lanes & FRAME_RW);
      REG_THRESH: reg_thresh = (reg_thresh & ~(lanes & THRESH_RW)) | (data & lanes & THRESH_RW);
      default: return;
    endcase
    push_config(addr_edge, cyc + CONFIG_SEEN);
  endfunction

  function automatic void register_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] expected_value;
    case ({addr[11:2], 2'b00})
      REG_ID: expected_value = ID_VALUE;
      REG_CTRL: expected_value = reg_ctrl;
      REG_FRAME: expected_value = reg_frame;
      REG_THRESH: expected_value = reg_thresh;
      REG_STATUS: expected_value = 32'h0;
      REG_CORNERS, REG_ANSWERED: begin
        counter_reads.push_back('{data_edge: cyc, addr: addr, value: value});
        return;
      end
      default: expected_value = 32'h0;
    endcase
    if (value !== expected_value) begin
      fail($sformatf("read of 0x%03h returned %h, expected %h", addr, value, expected_value));
    end
  endfunction

  // AHB MASTER
  task automatic drive_address(input ahb_op_t op);
    case (op.kind)
      OP_OURS: begin
        hsel = 1'b1;
        htrans = op.trans;
        haddr = op.addr;
        hwrite = op.write;
        hsize = op.size;
      end
      OP_OTHER: begin
        hsel = 1'b0;
        htrans = 2'b10;
        haddr = op.addr;
        hwrite = op.write;
        hsize = op.size;
      end
      OP_IGNORED: begin
        hsel = 1'b1;
        htrans = op.trans;
        haddr = op.addr;
        hwrite = op.write;
        hsize = op.size;
      end
      default: begin
        hsel = 1'($urandom_range(0, 1));
        htrans = 2'b00;
        haddr = 12'($urandom);
        hwrite = 1'($urandom_range(0, 1));
        hsize = 3'd2;
      end
    endcase
  endtask

  // Runs the transfers pipelined, leaving them with their read data in ahb_ops; a caller already at a falling edge of hclk may start at once.
  task automatic ahb_run(input ahb_op_t list[$], input bit start_now);
    int issue;
    int data;
    int waits_left;
    bit first;
    ahb_ops = list;
    issue = 0;
    data = -1;
    waits_left = 0;
    first = start_now;
    while (issue < ahb_ops.size() || data >= 0) begin
      if (!first) begin
        @(negedge hclk);
      end
      first = 1'b0;
      if (issue < ahb_ops.size()) begin
        drive_address(ahb_ops[issue]);
      end else begin
        drive_address('{kind: OP_IDLE, write: 1'b0, addr: '0, size: 3'd2, wdata: '0, trans: 2'b00, waits: 0, rdata: '0, addr_edge: 0, data_edge: 0});
      end
      if (data >= 0 && ahb_ops[data].write) begin
        hwdata = ahb_ops[data].wdata;
      end else begin
        hwdata = $urandom;
      end
      data_owner = (data < 0) ? 0 : (ahb_ops[data].kind == OP_OURS) ? 1 : 2;
      other_ready = (data >= 0 && ahb_ops[data].kind == OP_OTHER) ? (waits_left == 0) : 1'b1;
      @(posedge hclk);
      if (hready) begin
        if (data >= 0 && ahb_ops[data].kind == OP_OURS) begin
          ahb_ops[data].data_edge = cyc;
          ahb_ops[data].rdata = hrdata;
          if (ahb_ops[data].write) begin
            register_write(ahb_ops[data].addr, ahb_ops[data].size, ahb_ops[data].wdata, ahb_ops[data].addr_edge);
          end else begin
            register_read(ahb_ops[data].addr, hrdata);
          end
        end
        data = -1;
        if (issue < ahb_ops.size()) begin
          ahb_ops[issue].addr_edge = cyc;
          if (ahb_ops[issue].kind == OP_OURS || ahb_ops[issue].kind == OP_OTHER) begin
            data = issue;
            waits_left = ahb_ops[issue].waits;
          end
          issue++;
        end
      end else if (waits_left > 0) begin
        waits_left--;
      end
    end
    @(negedge hclk);
    drive_address('{kind: OP_IDLE, write: 1'b0, addr: '0, size: 3'd2, wdata: '0, trans: 2'b00, waits: 0, rdata: '0, addr_edge: 0, data_edge: 0});
    hwdata = $urandom;
    data_owner = 0;
    other_ready = 1'b1;
  endtask

  function automatic ahb_op_t op_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    return '{kind: OP_OURS, write: 1'b1, addr: addr, size: size, wdata: data, trans: 2'b10, waits: 0, rdata: '0, addr_edge: 0, data_edge: 0};
  endfunction

  function automatic ahb_op_t op_read(input logic [11:0] addr);
    return '{kind: OP_OURS, write: 1'b0, addr: addr, size: 3'd2, wdata: '0, trans: 2'b10, waits: 0, rdata: '0, addr_edge: 0, data_edge: 0};
  endfunction

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ops.push_back(op_write(addr, data, size));
    ahb_run(ops, 1'b0);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(op_read(addr));
    ahb_run(ops, 1'b0);
    data = ahb_ops[0].rdata;
  endtask

  // COUNTER CHECKS
  function automatic void epoch_counts(input int which_epoch, input int limit, output int corners, output int answered_low, output int answered_high);
    corners = 0;
    answered_low = 0;
    answered_high = 0;
    foreach (takes[i]) begin
      if (takes[i].epoch == which_epoch && takes[i].edge_taken <= limit) begin
        corners++;
        answered_low += int'(takes[i].answered_min);
        answered_high += int'(takes[i].answered_max);
      end
    end
  endfunction

  // Counts that the fabric may hold for core edge s: low and high bound of each counter.
  function automatic void history(input int s, output int corners_low, output int corners_high, output int answered_low, output int answered_high);
    int which;
    int corners;
    int low;
    int high;
    which = 0;
    foreach (epoch_assert[i]) begin
      if (epoch_assert[i] <= s) begin
        which = i;
      end
    end
    if (s < epoch_release[which]) begin
      if (which == 0) begin
        corners_low = 0;
        corners_high = 0;
        answered_low = 0;
        answered_high = 0;
        return;
      end
      epoch_counts(which - 1, epoch_assert[which] - CONFIG_SEEN, corners_low, answered_low, high);
      epoch_counts(which - 1, epoch_assert[which], corners_high, low, answered_high);
      return;
    end
    epoch_counts(which, s, corners, answered_low, answered_high);
    corners_low = corners;
    corners_high = corners;
  endfunction

  task automatic check_counters();
    int corners_low;
    int corners_high;
    int answered_low;
    int answered_high;
    bit ok;
    foreach (counter_reads[i]) begin
      ok = 1'b0;
      foreach (fabric_release[j]) begin
        if (counter_reads[i].value == 0 && fabric_release[j] <= counter_reads[i].data_edge && fabric_release[j] >= counter_reads[i].data_edge - CONFIG_SEEN) begin
          ok = 1'b1;
        end
      end
      for (int s = counter_reads[i].data_edge - CONFIG_SEEN; s <= counter_reads[i].data_edge && !ok; s++) begin
        history(s, corners_low, corners_high, answered_low, answered_high);
        if (counter_reads[i].addr == REG_CORNERS) begin
          ok = int'(counter_reads[i].value) >= corners_low && int'(counter_reads[i].value) <= corners_high;
        end else begin
          ok = int'(counter_reads[i].value) >= answered_low && int'(counter_reads[i].value) <= answered_high;
        end
      end
      if (!ok) begin
        history(counter_reads[i].data_edge, corners_low, corners_high, answered_low, answered_high);
        fail($sformatf("read of %s at edge %0d returned %0d, expected %0d to %0d at that edge", (counter_reads[i].addr == REG_CORNERS) ? "CORNERS" : "ANSWERED", counter_reads[i].data_edge, counter_reads[i].value, (counter_reads[i].addr == REG_CORNERS) ? corners_low : answered_low, (counter_reads[i].addr == REG_CORNERS) ? corners_high : answered_high));
      end
    end
    counter_reads.delete();
  endtask

  // CORNER SOURCE
  // Rows from which a correlatable corner can be made now, if any.
  function automatic bit valid_rows(output int low, output int high);
    int started;
    int complete;
    started = pin_row + 1;
    complete = pin_row + ((pin_col >= run_width - 1) ? 1 : 0);
    low = (started - 12 + source_margin > 3) ? started - 12 + source_margin : 3;
    high = (complete - 6 < run_height - 5) ? complete - 6 : run_height - 5;
    return pin_frame >= source_first_frame && low <= high && sof_countdown >= source_guard;
  endfunction

  function automatic bit make_corner(input corner_kind_t kind, output logic [31:0] corner);
    int started;
    int x;
    int y;
    int low;
    int high;
    logic parity;
    corner = '0;
    if (pin_frame < source_first_frame) begin
      return 1'b0;
    end
    started = pin_row + 1;
    parity = pin_parity;
    x = $urandom_range(BAND_LEFT, run_width - 1 - BAND_RIGHT);
    y = $urandom_range(3, run_height - 5);
    case (kind)
      K_VALID: begin
        if (!valid_rows(low, high)) begin
          return 1'b0;
        end
        y = $urandom_range(low, high);
      end
      K_STALE: begin
        if (started - 14 < 3) begin
          return 1'b0;
        end
        y = $urandom_range(3, started - 14);
      end
      K_PARITY: begin
        // Held across a frame start, a corner of the other parity becomes one of the new frame, so keep it to the top rows.
        if (sof_countdown < source_guard) begin
          return 1'b0;
        end
        parity = ~parity;
        y = $urandom_range(3, 10);
      end
      K_LEFT: x = $urandom_range(0, BAND_LEFT - 1);
      K_RIGHT: x = $urandom_range(run_width - BAND_RIGHT, 1023);
      K_TOP: y = $urandom_range(0, 2);
      default: y = $urandom_range(run_height - 4, run_height + 40);
    endcase
    corner = {10'(tag_count), parity, 11'(y), 10'(x)};
    tag_count++;
    offers[kind]++;
    return 1'b1;
  endfunction

  function automatic bit pick_corner(output logic [31:0] corner);
    int total;
    int pick;
    total = 0;
    corner = '0;
    foreach (source_weight[i]) begin
      total += source_weight[i];
    end
    if (total == 0) begin
      return 1'b0;
    end
    pick = $urandom_range(0, total - 1);
    foreach (source_weight[i]) begin
      if (pick < source_weight[i]) begin
        return make_corner(corner_kind_t'(i), corner);
      end
      pick -= source_weight[i];
    end
    return 1'b0;
  endfunction

  function automatic void set_weights(input int valid, input int stale, input int parity, input int left, input int right, input int top, input int bottom);
    source_weight[K_VALID] = valid;
    source_weight[K_STALE] = stale;
    source_weight[K_PARITY] = parity;
    source_weight[K_LEFT] = left;
    source_weight[K_RIGHT] = right;
    source_weight[K_TOP] = top;
    source_weight[K_BOTTOM] = bottom;
  endfunction

  task automatic offer_valid_corners(input int count);
    @(negedge clk);
    repeat (count) begin
      void'(queue_corner(K_VALID));
    end
    wait_taken();
  endtask

  function automatic logic [31:0] queue_corner(input corner_kind_t kind);
    logic [31:0] corner;
    if (!make_corner(kind, corner)) begin
      fail($sformatf("bench: no corner of kind %0d can be made at row %0d", kind, pin_row));
    end
    source_queue.push_back(corner);
    return corner;
  endfunction

  initial begin
    logic [31:0] corner;
    bit got;
    forever begin
      @(negedge clk);
      if (took_corner) begin
        crn_valid = 1'b0;
        took_corner = 1'b0;
        source_hold_until = cyc + $urandom_range(0, source_jitter);
      end
      if (!crn_valid) begin
        got = 1'b0;
        if (source_queue.size() > 0) begin
          corner = source_queue.pop_front();
          got = 1'b1;
        end else if (source_on && cyc - last_offer_edge >= source_interval && cyc >= source_hold_until) begin
          got = pick_corner(corner);
        end
        if (got) begin
          crn_valid = 1'b1;
          crn_data = corner;
          last_offer_edge = cyc;
        end else begin
          crn_data = $urandom;
        end
      end
    end
  end

  // PIXEL SOURCE
  // Right part of a wide frame: a flat band, a band at the end of the search range and a band at zero disparity.
  function automatic logic [7:0] source_pixel(input int seed, input int eye, input int row, input int col);
    if (scene_bands) begin
      if (col >= 600 && col < 680) begin
        return 8'd77;
      end
      if (eye == 1 && col >= 896) begin
        return sde_scene_pkg::pixel(seed, 0, row, col);
      end
      if (eye == 1 && col >= 768) begin
        return 8'(sde_scene_pkg::texture(seed, row, 16 * col + 1016));
      end
    end
    return sde_scene_pkg::pixel(seed, eye, row, col);
  endfunction

  task automatic pixel_idle();
    pix_valid = 1'b0;
    pix_sof = 1'($urandom_range(0, 1));
    pix_sol = 1'($urandom_range(0, 1));
    pix_fid = 1'($urandom_range(0, 1));
    pix_data = 16'($urandom);
  endtask

  // Odd frames mark their first beat as a line start too, even frames only as a frame start.
  task automatic send_frame(input int rows, input int beats, input int hblank, input int vblank, input bit more);
    int seed;
    int line;
    seed = pixel_seed + 7919 * frames_sent;
    line = beats + hblank;
    for (int row = 0; row < rows; row++) begin
      for (int col = 0; col < line; col++) begin
        @(negedge clk);
        sof_countdown = more ? (rows - 1 - row) * line + (line - col) + vblank : NEVER;
        if (col < beats) begin
          pix_valid = 1'b1;
          pix_sof = row == 0 && col == 0;
          pix_sol = col == 0 && (row > 0 || frames_sent[0]);
          pix_fid = (row == 0 && col == 0) ? next_parity : 1'($urandom_range(0, 1));
          pix_data = {source_pixel(seed, 1, row, col), source_pixel(seed, 0, row, col)};
        end else begin
          pixel_idle();
        end
      end
    end
    for (int i = 0; i < vblank; i++) begin
      @(negedge clk);
      sof_countdown = more ? vblank - i : NEVER;
      pixel_idle();
    end
    frames_sent++;
    next_parity = ~next_parity;
  endtask

  task automatic stream(input int frames, input int rows, input int beats, input int hblank, input int vblank);
    pixel_done = 1'b0;
    for (int f = 0; f < frames && !pixel_stop; f++) begin
      send_frame(rows, beats, hblank, vblank, f + 1 < frames && !pixel_stop);
    end
    @(negedge clk);
    pixel_idle();
    sof_countdown = NEVER;
    pixel_done = 1'b1;
  endtask

  // A one-row frame ends the resynchronization that follows every core reset.
  task automatic prime_frame(input int vblank);
    send_frame(1, run_width, 0, vblank, 1'b1);
  endtask

  // RESETS
  task automatic start_bench();
    foreach (source_weight[i]) begin
      source_weight[i] = 0;
      offers[i] = 0;
    end
    foreach (status_count[i]) begin
      status_count[i] = 0;
    end
    config_events.delete();
    push_config(0, 0);
    pixel_idle();
    #(1.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (6) @(posedge clk);
    #(2.3);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] frame_word();
    return {5'd0, 11'(run_height), 5'd0, 11'(run_width)};
  endfunction

  // Fresh resets, the run's frame size, and time for it to reach the core
  task automatic open_run(input int budget, input int width, input int height);
    cycle_budget = budget;
    run_width = width;
    run_height = height;
    start_bench();
    write_register(REG_FRAME, frame_word());
    wait_edges(FRAME_GUARD);
  endtask

  task automatic wait_row(input int frame, input int row);
    while (pin_frame < frame || (pin_frame == frame && pin_row < row)) begin
      @(posedge clk);
    end
  endtask

  // Waits until the source has been able to offer correlatable corners for this many edges.
  task automatic wait_correlatable(input int count);
    int low;
    int high;
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if (valid_rows(low, high)) begin
        seen++;
      end
    end
  endtask

  task automatic wait_clear_of_frame_start(input int margin);
    while (sof_countdown < margin) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_taken();
    @(posedge clk);
    while (source_queue.size() > 0 || crn_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset_assert(input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b1;
  endtask

  // Asserts hresetn off the clock edges, tries a write that must be ignored, and releases at a falling edge.
  task automatic fabric_reset_assert(input real offset);
    #(offset);
    hresetn = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_CTRL;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
  endtask

  task automatic fabric_reset_release(input int hold);
    repeat (hold) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // ENDING A RUN
  task automatic drain();
    int start;
    source_on = 1'b0;
    source_queue.delete();
    start = cyc;
    while ((crn_valid || took_corner) && cyc - start < 4 * LAT) begin
      @(posedge clk);
    end
    if (crn_valid && !took_corner) begin
      fail($sformatf("corner %h offered at edge %0d was never taken", crn_data, offered_edge));
    end
    start = cyc;
    while (expected.size() > 0 && cyc - start < LAT + 64) begin
      @(posedge clk);
    end
    wait_edges(64);
    if (expected.size() > 0) begin
      fail($sformatf("%0d corners still without a result", expected.size()));
    end
  endtask

  task automatic closing_reads();
    logic [31:0] value;
    read_register(REG_STATUS, value);
    read_register(REG_CORNERS, value);
    read_register(REG_ANSWERED, value);
    check_counters();
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("STAT %s: %0d results, matched %0d, disabled %0d, parity %0d, border %0d, stale %0d", test_name, results_seen, status_count[0], status_count[1], status_count[2], status_count[3], status_count[4]);
    $display("STAT %s: %0d corners taken inside a pixel or register window", test_name, window_takes);
    $display("STAT %s: offered valid %0d stale %0d parity %0d left %0d right %0d top %0d bottom %0d", test_name, offers[K_VALID], offers[K_STALE], offers[K_PARITY], offers[K_LEFT], offers[K_RIGHT], offers[K_TOP], offers[K_BOTTOM]);
    $display("FIGURE cycles %0d", cyc);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic int count_results(input int from_edge, input logic [2:0] status);
    int count;
    count = 0;
    foreach (takes[i]) begin
      if (takes[i].edge_taken >= from_edge && takes[i].resolved && takes[i].status == status) begin
        count++;
      end
    end
    return count;
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] value;
    int first;
    int last;
    int best_first;
    int best_last;
    int best_count;
    int count;
    int interval;
    open_run(48000, 256, 64);
    set_weights(1, 0, 0, 0, 0, 0, 0);
    source_margin = 3;
    source_guard = 1000;
    source_on = 1'b1;
    prime_frame(64);
    stream(2, run_height, run_width, 0, 300);
    drain();
    read_register(REG_ID, value);
    closing_reads();

    // sustained window: the longest run of back-to-back matched corners
    best_count = 0;
    best_first = 0;
    best_last = 0;
    count = 0;
    first = 0;
    foreach (takes[i]) begin
      if (!takes[i].matched) begin
        count = 0;
      end else if (count > 0 && takes[i].back_to_back) begin
        count++;
        last = takes[i].edge_taken;
      end else begin
        count = 1;
        first = takes[i].edge_taken;
        last = first;
      end
      if (count > best_count) begin
        best_count = count;
        best_first = first;
        best_last = last;
      end
      if (takes[i].resolved && !takes[i].matched) begin
        fail($sformatf("workload corner %h taken at edge %0d answered with status %0d", takes[i].corner, takes[i].edge_taken, takes[i].status));
      end
    end
    if (best_count < 100) begin
      fail($sformatf("sustained window holds only %0d corners", best_count));
    end
    $display("FIGURE lanes %0d", value[15:8]);
    if (latency_min == latency_max) begin
      $display("FIGURE latency_cycles %0d", latency_min);
    end
    if (best_count > 1) begin
      interval = (best_last - best_first + best_count - 2) / (best_count - 1);
      if (interval > CORNER_INTERVAL) begin
        fail($sformatf("sustained corners %0d edges apart, rated %0d", interval, CORNER_INTERVAL));
      end
      $display("FIGURE corner_interval_cycles %0d", interval);
      $display("STAT sustained window: %0d corners from edge %0d to %0d", best_count, best_first + LAT, best_last + LAT);
    end
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    ahb_op_t ops[$];
    logic [31:0] value;
    int resumed;
    int special_tag;
    open_run(36000, 128, 24);
    set_weights(6, 0, 2, 0, 0, 0, 0);
    source_margin = 3;
    source_guard = 500;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(8, run_height, run_width, 0, 200);
      end
    join_none

    // reset in mid-traffic, then a corner, a pixel and a transfer in the first cycle after it
    wait_row(1, 14);
    core_reset_assert(2.9);
    wait_edges(37);
    core_reset_release(5.3);
    @(negedge clk);
    if (!crn_valid) begin
      void'(queue_corner(K_VALID));
    end
    ops.push_back(op_write(REG_THRESH, 32'h00C8_1800));
    ops.push_back(op_read(REG_CORNERS));
    ops.push_back(op_read(REG_THRESH));
    ops.push_back(op_read(REG_ANSWERED));
    ahb_run(ops, 1'b0);
    repeat (10) begin
      wait_edges(23);
      read_register(REG_CORNERS, value);
      read_register(REG_ANSWERED, value);
    end

    // reset across a frame start, holding a corner of the parity of the frame two later
    wait_row(3, 18);
    source_on = 1'b0;
    wait_taken();
    core_reset_assert(6.1);
    @(negedge clk);
    special_tag = tag_count % 1024;
    void'(queue_corner(K_VALID));
    watch_tag = special_tag;
    wait_row(4, 0);
    wait_edges(150);
    core_reset_release(1.7);
    source_on = 1'b1;
    resumed = cyc;

    // correlation resumes at the second frame start, with twice the rated time for the corners counted
    wait_row(6, 0);
    wait_correlatable(2 * RESUME_CORNERS * CORNER_INTERVAL);
    pixel_stop = 1'b1;
    drain();
    closing_reads();
    if (!watch_seen) begin
      fail("corner held across the reset gave no result");
    end else if (watch_status != ST_STALE) begin
      fail($sformatf("corner held across the reset answered with status %0d, expected STALE", watch_status));
    end
    if (count_results(resumed, ST_MATCHED) < RESUME_CORNERS) begin
      fail($sformatf("only %0d corners correlated after the second reset", count_results(resumed, ST_MATCHED)));
    end

    // first edge at which a frame start counts
    release_edge_check();
    drain();
    closing_reads();
  endtask

  // A core reset with the given hold, then a lone frame start at the given edge after its release
  task automatic frame_start_after_release(input int hold, input int beat_edge);
    int beat_sampled;
    core_reset_assert(1.3);
    wait_edges(hold);
    core_reset_release(2.9);
    repeat (beat_edge) @(negedge clk);
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    pix_sol = 1'b0;
    pix_fid = next_parity;
    pix_data = 16'($urandom);
    beat_sampled = cyc + 1;
    @(negedge clk);
    pixel_idle();
    if (beat_sampled != core_release_edge + beat_edge) begin
      fail($sformatf("bench: frame start sampled at edge %0d after the release, meant for edge %0d", beat_sampled - core_release_edge, beat_edge));
    end
  endtask

  // A corner offered in a core reset waits for a frame start, and one sent an edge before the configuration arrives is ignored.
  task automatic release_edge_check();
    int special_tag;
    int taken_before;
    wait (pixel_done);
    source_on = 1'b0;
    wait_taken();
    release_exact = 1'b1;
    fork
      begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        special_tag = tag_count % 1024;
        source_queue.push_back({10'(special_tag), pin_parity, 11'd12, 10'd100});
        tag_count++;
        watch_tag = special_tag;
        watch_seen = 1'b0;
      end
    join_none
    taken_before = takes.size();
    frame_start_after_release(RESET_HOLD_LONG, FIRST_FRAME_EDGE - 1);
    wait_edges(RESYNC_WAIT);
    if (takes.size() != taken_before || crn_valid !== 1'b1) begin
      fail($sformatf("corner taken after a frame start at edge %0d of the release, before the configuration arrived", FIRST_FRAME_EDGE - 1));
    end
    frame_start_after_release(RESET_HOLD_SHORT, FIRST_FRAME_EDGE);
    wait_edges(RESYNC_WAIT);
    if (takes.size() != taken_before + 1) begin
      fail($sformatf("held corner not taken after a frame start at edge %0d of the release", FIRST_FRAME_EDGE));
    end
    wait_edges(LAT + 8);
    if (!watch_seen || watch_status != ST_STALE) begin
      fail($sformatf("corner held across the release: seen %0d, status %0d, expected STALE", watch_seen, watch_status));
    end
  endtask

  // RUN: FABRIC RESET
  task automatic write_after_reset(input bit write_thresh, input logic [31:0] thresh);
    ahb_op_t ops[$];
    ops.push_back(op_write(REG_FRAME, {5'd0, 11'(run_height), 5'd0, 11'(run_width)}));
    ops.push_back(op_read(REG_FRAME));
    ops.push_back(op_read(REG_CTRL));
    ops.push_back(op_read(REG_THRESH));
    if (write_thresh) begin
      ops.push_back(op_write(REG_THRESH, thresh));
      ops.push_back(op_read(REG_THRESH));
    end
    ahb_run(ops, 1'b1);
  endtask

  // Corners must go on being taken after a reset, or the write that follows it would go unchecked.
  task automatic expect_corners_after(input int from_edge, input int count);
    int start;
    start = cyc;
    while (cyc - start < 3000) begin
      int seen;
      seen = 0;
      foreach (takes[i]) begin
        if (takes[i].edge_taken >= from_edge) begin
          seen++;
        end
      end
      if (seen >= count) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("fewer than %0d corners taken after edge %0d", count, from_edge));
  endtask

  task automatic run_fabric_reset();
    ahb_op_t ops[$];
    logic [31:0] value;
    int special_tag;
    int after;
    int resumed;
    logic [31:0] extremes [2];
    int delays [6];
    extremes[0] = 32'h00FF_FFFF;
    extremes[1] = 32'h00FF_0000;
    delays = '{0, 5, 11, 17, 23, 31};
    open_run(45000, 128, 20);
    set_weights(1, 0, 0, 0, 0, 0, 0);
    source_margin = 3;
    source_guard = 400;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(40, run_height, run_width, 0, 150);
      end
    join_none

    // reset right after a threshold write, with the engine disabled
    wait_row(1, 8);
    write_register(REG_CTRL, 32'h0);
    wait_edges(200);
    write_register(REG_THRESH, 32'h0040_0400);
    fabric_reset_assert(0.4);
    fabric_reset_release(3);
    write_after_reset(1'b0, 32'h0);
    after = cyc + CONFIG_SEEN;
    expect_corners_after(after, 3);

    // the default frame size reaches the core: a corner below the run's last row must wait
    wait_row(2, 4);
    fabric_reset_assert(3.3);
    fabric_reset_release(2);
    ops.delete();
    ops.push_back(op_write(REG_THRESH, 32'h00FF_0000));
    ops.push_back(op_read(REG_THRESH));
    ops.push_back(op_read(REG_FRAME));
    ops.push_back(op_read(REG_CTRL));
    ahb_run(ops, 1'b1);
    wait_edges(2 * CONFIG_SEEN);
    source_on = 1'b0;
    wait_taken();
    @(negedge clk);
    special_tag = tag_count % 1024;
    source_queue.push_back({10'(special_tag), pin_parity, 11'(run_height - 3), 10'd100});
    tag_count++;
    watch_tag = special_tag;
    wait_taken();
    write_register(REG_FRAME, frame_word());
    source_on = 1'b1;
    wait_edges(LAT + 8);
    if (!watch_seen || watch_status != ST_PARITY) begin
      fail($sformatf("corner below the run's frame under the default height: seen %0d, status %0d, expected PARITY", watch_seen, watch_status));
    end

    // core reset first, fabric released first
    wait_row(4, 6);
    wait_clear_of_frame_start(800);
    core_reset_assert(1.2);
    wait_edges(3);
    fabric_reset_assert(0.7);
    fabric_reset_release(4);
    write_after_reset(1'b1, extremes[0]);
    wait_edges(40);
    core_reset_release(4.4);
    ops.delete();
    ops.push_back(op_read(REG_CORNERS));
    ops.push_back(op_read(REG_ANSWERED));
    ops.push_back(op_write(REG_CTRL, 32'h0));
    ahb_run(ops, 1'b0);
    repeat (8) begin
      wait_edges(29);
      read_register(REG_CORNERS, value);
      read_register(REG_ANSWERED, value);
    end
    wait_row(5, 4);
    write_register(REG_CTRL, 32'h1);
    wait_row(6, 12);
    expect_corners_after(cyc, 3);

    // fabric reset first, core released first
    wait_clear_of_frame_start(800);
    fabric_reset_assert(2.2);
    core_reset_assert(3.9);
    wait_edges(17);
    core_reset_release(0.8);
    fabric_reset_release(3);
    write_after_reset(1'b1, extremes[1]);
    repeat (6) begin
      wait_edges(31);
      read_register(REG_CORNERS, value);
      read_register(REG_ANSWERED, value);
    end
    wait_row(8, 12);
    expect_corners_after(cyc, 3);

    // fabric resets at several phases of the configuration handshake
    foreach (delays[i]) begin
      write_register(REG_THRESH, extremes[i % 2]);
      wait_edges(delays[i]);
      fabric_reset_assert(0.3 + 1.1 * i);
      fabric_reset_release(2 + i % 3);
      write_after_reset(1'b1, extremes[(i + 1) % 2]);
      after = cyc + CONFIG_SEEN;
      expect_corners_after(after, 2);
    end

    // core resets alone at several phases of the counter handshake
    resumed = cyc;
    for (int i = 0; i < 3; i++) begin
      wait_edges(100 + 13 * i);
      wait_clear_of_frame_start(600);
      core_reset_assert(0.9 + 2.3 * i);
      wait_edges(5 + 7 * i);
      core_reset_release(1.9);
      repeat (5) begin
        wait_edges(17 + i);
        read_register(REG_CORNERS, value);
        read_register(REG_ANSWERED, value);
      end
    end
    write_register(REG_THRESH, 32'h0080_1000);
    resumed = cyc;
    wait_row(pin_frame + 2, 12);
    pixel_stop = 1'b1;
    drain();
    closing_reads();
    if (count_results(resumed, ST_MATCHED) < 3) begin
      fail($sformatf("only %0d corners correlated after the last core reset", count_results(resumed, ST_MATCHED)));
    end
  endtask

  // RUN: SHORT FRAME
  task automatic end_of_frame_burst(input int frame);
    logic [31:0] corner;
    int rows [4];
    rows = '{run_height - 5, run_height - 5, run_height - 6, run_height - 8};
    wait_row(frame, run_height - 9);
    source_on = 1'b0;
    wait_taken();
    wait_row(frame, run_height - 1);
    while (pin_frame == frame && pin_col < run_width - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    foreach (rows[i]) begin
      corner = {10'(tag_count), pin_parity, 11'(rows[i]), 10'($urandom_range(BAND_LEFT, run_width - 1 - BAND_RIGHT))};
      tag_count++;
      source_queue.push_back(corner);
    end
    wait_taken();
    source_on = 1'b1;
  endtask

  task automatic run_short_frame();
    int late_rows;
    open_run(30000, 128, 37);
    set_weights(8, 0, 0, 0, 0, 0, 1);
    source_interval = 16;
    source_margin = 3;
    source_guard = 700;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        send_frame(run_height, run_width + 16, 0, 24, 1'b1);
        send_frame(run_height, run_width + 16, 0, 4, 1'b1);
        send_frame(run_height, run_width + 16, 0, 24, 1'b1);
        send_frame(12, run_width + 16, 0, 0, 1'b0);
        pixel_done = 1'b1;
      end
    join_none
    for (int f = 1; f <= 3; f++) begin
      end_of_frame_burst(f);
    end
    wait (pixel_done);
    drain();
    closing_reads();
    late_rows = 0;
    foreach (takes[i]) begin
      if (takes[i].matched && int'(takes[i].corner[CRN_Y_LSB +: 11]) >= run_height - 8) begin
        late_rows++;
      end
    end
    $display("STAT %0d corners of the last rows correlated", late_rows);
    if (late_rows < 8) begin
      fail($sformatf("only %0d corners of the last rows correlated", late_rows));
    end
  endtask

  // RUN: ANSWERED
  task automatic run_answered();
    int base;
    int matched_tail;
    logic [31:0] corner;
    open_run(36000, 128, 48);
    set_weights(3, 1, 1, 1, 1, 1, 1);
    source_interval = 12;
    source_margin = 3;
    source_guard = 500;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(3, run_height, run_width, 0, 100);
      end
    join_none

    // every kind of answer, and a disabled stretch
    wait_row(1, 22);
    write_register(REG_CTRL, 32'h0);
    wait_edges(500);
    write_register(REG_CTRL, 32'h1);

    // a full answer queue holds answered corners back but not correlated ones
    wait_row(2, 8);
    source_on = 1'b0;
    wait_taken();
    wait_edges(LAT + 16);
    @(negedge clk);
    base = takes.size();
    repeat (ANSWER_DEPTH) begin
      void'(queue_corner(K_LEFT));
    end
    void'(queue_corner(K_VALID));
    repeat (6) begin
      void'(queue_corner(K_RIGHT));
    end
    wait_taken();
    if (takes.size() < base + ANSWER_DEPTH + 7) begin
      fail($sformatf("bench: %0d of %0d queued corners taken", takes.size() - base, ANSWER_DEPTH + 7));
    end else begin
      if (takes[base + ANSWER_DEPTH - 1].edge_taken - takes[base].edge_taken > 3 * (ANSWER_DEPTH - 1)) begin
        fail($sformatf("answer queue took %0d corners in %0d edges", ANSWER_DEPTH, takes[base + ANSWER_DEPTH - 1].edge_taken - takes[base].edge_taken));
      end
      if (takes[base + ANSWER_DEPTH].edge_taken - takes[base + ANSWER_DEPTH].edge_offered > 40) begin
        fail($sformatf("correlatable corner behind a full answer queue waited %0d edges", takes[base + ANSWER_DEPTH].edge_taken - takes[base + ANSWER_DEPTH].edge_offered));
      end
      if (takes[base + ANSWER_DEPTH + 1].edge_taken - takes[base].edge_taken < LAT - QUEUE_MARGIN) begin
        fail($sformatf("answered corner taken %0d edges after the first of a full queue", takes[base + ANSWER_DEPTH + 1].edge_taken - takes[base].edge_taken));
      end
    end

    // overload of the corner port, then back to the rated load
    wait_row(2, 20);
    repeat (60) begin
      void'(queue_corner(K_VALID));
      wait_edges(8);
    end
    while (pin_frame < 3 || pin_row < 40) begin
      if (make_corner(K_VALID, corner)) begin
        source_queue.push_back(corner);
      end
      wait_edges(RATED_GAP);
    end
    drain();
    closing_reads();
    matched_tail = 0;
    for (int i = takes.size() - 8; i < takes.size(); i++) begin
      if (i >= 0 && takes[i].matched) begin
        matched_tail++;
      end
    end
    if (matched_tail < 8) begin
      fail($sformatf("after the overload only %0d of the last 8 corners correlated", matched_tail));
    end
  endtask

  // RUN: THRESHOLDS
  task automatic run_thresholds();
    logic [31:0] values [8];
    logic [31:0] value;
    int unique_count;
    int matched_count;
    int choice;
    // Most scene corners have a runner-up between 3/8 and 3/4 of the peak, so ratios are picked there.
    values = '{32'h0000_0000, 32'h00FF_0000, 32'h00FF_FFFF, 32'h00CC_2000, 32'h00A0_1000, 32'h00B0_4000, 32'h0070_0800, 32'h0090_0100};
    open_run(50000, 256, 48);
    set_weights(1, 0, 0, 0, 0, 0, 0);
    source_margin = 3;
    source_guard = 500;
    source_jitter = 90;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(3, run_height, run_width, 0, 100);
      end
    join_none
    wait_row(1, 9);
    while (!pixel_done) begin
      wait_edges($urandom_range(40, 260));
      choice = $urandom_range(0, 15);
      value = (choice < 8) ? values[choice] : {8'd0, 8'($urandom_range(64, 200)), 16'($urandom_range(0, 32768))};
      case ($urandom_range(0, 3))
        0: write_register(REG_THRESH + 12'd2, value, 3'd0);
        1: write_register(REG_THRESH, value, 3'd1);
        default: write_register(REG_THRESH, value);
      endcase
    end
    drain();
    closing_reads();
    matched_count = 0;
    foreach (takes[i]) begin
      if (takes[i].matched) begin
        matched_count++;
      end
    end
    unique_count = unique_seen;
    $display("STAT unique flag set in %0d of %0d correlated results", unique_count, matched_count);
    if (unique_count < 5 || matched_count - unique_count < 5) begin
      fail($sformatf("thresholds never changed the unique flag (%0d of %0d set)", unique_count, matched_count));
    end
  endtask

  // RUN: RATIO BOUNDARY
  // Corners sit one step either side of the ratio in force, so each ratio bit, set or clear, decides a flag; each side goes in a burst of two per instance, to reach both stores.
  task automatic run_ratio_boundary();
    logic [31:0] corner_at [256];   // a corner by its boundary, the least ratio that sets its flag
    logic [15:0] peak_at [256];
    bit found [256];
    logic [7:0] ratios[$];
    logic [7:0] set_bits;
    logic [7:0] clear_bits;
    logic [7:0] best_ratio;
    logic [31:0] corner;
    logic [15:0] peak_score;
    logic [15:0] runner_up;
    logic [15:0] min_score;
    logic planned [int];            // unique flag by tag
    bit missing;
    int boundary;
    int gain;
    int best_gain;
    int checked;
    open_run(24000, 256, 24);
    prime_frame(64);
    stream(1, run_height, run_width, 0, 0);

    // boundaries of the corners that stay correlatable after the frame
    foreach (found[b]) begin
      found[b] = 1'b0;
    end
    for (int y = run_height - 12; y <= run_height - 5; y++) begin
      for (int x = BAND_LEFT; x <= run_width - 1 - BAND_RIGHT; x++) begin
        corner = {10'd0, pin_parity, 11'(y), 10'(x)};
        peak_from_store(pin_frame, corner, peak_score, runner_up, missing);
        if (missing) begin
          fail($sformatf("bench: pixels of corner %h were never sent", corner));
        end
        if (peak_score == 16'd0) begin
          continue;
        end
        boundary = (256 * int'(runner_up) + int'(peak_score) - 1) / int'(peak_score);
        if (boundary >= 1 && boundary <= 255 && !found[boundary]) begin
          found[boundary] = 1'b1;
          corner_at[boundary] = corner;
          peak_at[boundary] = peak_score;
        end
      end
    end

    // ratios with a corner on each side, until every bit has been set and clear
    set_bits = 8'h00;
    clear_bits = 8'h00;
    while (set_bits != 8'hFF || clear_bits != 8'hFF) begin
      best_gain = 0;
      best_ratio = 8'd0;
      for (int r = 1; r <= 254; r++) begin
        if (found[r] && found[r + 1]) begin
          gain = $countones(8'(r) & ~set_bits) + $countones(~8'(r) & ~clear_bits);
          if (gain > best_gain) begin
            best_gain = gain;
            best_ratio = 8'(r);
          end
        end
      end
      if (best_gain == 0) begin
        fail($sformatf("bench: boundary corners leave ratio bits %b never set and %b never clear", ~set_bits, ~clear_bits));
        break;
      end
      ratios.push_back(best_ratio);
      set_bits |= best_ratio;
      clear_bits |= ~best_ratio;
    end

    // per ratio, two corners for each store of each instance on either side of it
    foreach (ratios[i]) begin
      min_score = (peak_at[ratios[i]] < peak_at[ratios[i] + 1]) ? peak_at[ratios[i]] : peak_at[ratios[i] + 1];
      write_register(REG_THRESH, {8'd0, ratios[i], min_score});
      wait_edges(CONFIG_SEEN);
      @(negedge clk);
      for (int side = 0; side < 2; side++) begin
        repeat (2 * INSTANCES) begin
          corner = corner_at[ratios[i] + side];
          corner[CRN_TAG_LSB +: 10] = 10'(tag_count);
          planned[tag_count] = (side == 0);
          tag_count++;
          source_queue.push_back(corner);
        end
      end
      $display("STAT ratio %0d with min_score %0d: corners %h and %h", ratios[i], min_score, corner_at[ratios[i]], corner_at[ratios[i] + 1]);
      wait_taken();
    end
    drain();
    closing_reads();

    // the flags as planned
    checked = 0;
    foreach (takes[i]) begin
      if (planned.exists(int'(takes[i].corner[CRN_TAG_LSB +: 10]))) begin
        checked++;
        if (!takes[i].matched || takes[i].result[RES_UNIQUE] !== planned[int'(takes[i].corner[CRN_TAG_LSB +: 10])]) begin
          fail($sformatf("corner %h at ratio boundary: %s, expected unique %0d", takes[i].corner, describe(takes[i].result), planned[int'(takes[i].corner[CRN_TAG_LSB +: 10])]));
        end
      end
    end
    if (checked != planned.size()) begin
      fail($sformatf("%0d of %0d boundary corners gave a result", checked, planned.size()));
    end
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    ahb_op_t ops[$];
    ahb_op_t op;
    logic [11:0] unmapped [10];
    logic [11:0] mapped [7];
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h104, 12'h40C, 12'h800, 12'h804, 12'h80C, 12'hFFC};
    mapped = '{REG_ID, REG_CTRL, REG_FRAME, REG_THRESH, REG_STATUS, REG_CORNERS, REG_ANSWERED};
    cycle_budget = 16000;
    run_width = 128;
    run_height = 40;
    start_bench();

    // reset values
    foreach (mapped[i]) begin
      ops.push_back(op_read(mapped[i]));
    end
    foreach (unmapped[i]) begin
      ops.push_back(op_read(unmapped[i]));
    end
    ahb_run(ops, 1'b0);

    // word writes with a read right behind each
    ops.delete();
    foreach (mapped[i]) begin
      ops.push_back(op_write(mapped[i], 32'hFFFF_FFFF));
      ops.push_back(op_read(mapped[i]));
      ops.push_back(op_write(mapped[i], 32'h0000_0000));
      ops.push_back(op_read(mapped[i]));
      ops.push_back(op_write(mapped[i], 32'hA5C3_5A3C));
      ops.push_back(op_read(mapped[i]));
    end
    ahb_run(ops, 1'b0);

    // unmapped writes change nothing
    ops.delete();
    foreach (unmapped[i]) begin
      ops.push_back(op_write(unmapped[i], 32'hFFFF_FFFF));
      ops.push_back(op_read(unmapped[i]));
    end
    foreach (mapped[i]) begin
      ops.push_back(op_read(mapped[i]));
    end
    ahb_run(ops, 1'b0);

    // byte and halfword writes on every lane
    ops.delete();
    foreach (mapped[i]) begin
      ops.push_back(op_write(mapped[i], 32'h0000_0000));
      for (int lane = 0; lane < 4; lane++) begin
        ops.push_back(op_write(mapped[i] + 12'(lane), 32'hC3A5_965A ^ (32'h1111_1111 * lane), 3'd0));
        ops.push_back(op_read(mapped[i]));
      end
      for (int half = 0; half < 2; half++) begin
        ops.push_back(op_write(mapped[i] + 12'(2 * half), 32'h3CC3_6996, 3'd1));
        ops.push_back(op_read(mapped[i]));
      end
    end
    ahb_run(ops, 1'b0);

    // sizes above a word write the whole word from any byte address
    ops.delete();
    foreach (mapped[i]) begin
      for (int size = 3; size < 8; size++) begin
        ops.push_back(op_write(mapped[i], 32'h0000_0000));
        ops.push_back(op_write(mapped[i] + 12'(size % 4), 32'h5AA5_C33C ^ (32'h0101_0101 * size), 3'(size)));
        ops.push_back(op_read(mapped[i]));
      end
    end
    ahb_run(ops, 1'b0);

    // idle, busy and unselected transfers are ignored; SEQ transfers are taken
    ops.delete();
    op = op_write(REG_THRESH, 32'h0012_3456);
    op.kind = OP_IGNORED;
    op.trans = 2'b00;
    ops.push_back(op);
    op.trans = 2'b01;
    ops.push_back(op);
    op.kind = OP_OTHER;
    op.trans = 2'b10;
    op.waits = 0;
    ops.push_back(op);
    ops.push_back(op_read(REG_THRESH));
    op = op_write(REG_CTRL, 32'h0);
    op.trans = 2'b11;
    ops.push_back(op);
    op = op_read(REG_CTRL);
    op.trans = 2'b11;
    ops.push_back(op);
    ops.push_back(op_write(REG_CTRL, 32'h1));
    ahb_run(ops, 1'b0);

    // wait states of another slave stretch the address phase of ours
    for (int waits = 1; waits <= 3; waits++) begin
      ops.delete();
      op = op_read(REG_ID);
      op.kind = OP_OTHER;
      op.waits = waits;
      ops.push_back(op);
      ops.push_back(op_write(REG_THRESH, 32'h0000_1111 * waits));
      op.kind = OP_OTHER;
      op.write = 1'b1;
      ops.push_back(op);
      ops.push_back(op_read(REG_THRESH));
      op.write = 1'b0;
      ops.push_back(op);
      ops.push_back(op_read(REG_FRAME));
      ahb_run(ops, 1'b0);
    end

    // the registers reach the core and the counters follow its corners
    write_register(REG_FRAME, frame_word());
    write_register(REG_THRESH, {8'd0, DEFAULT_RATIO, DEFAULT_MIN_SCORE});
    write_register(REG_CTRL, 32'h0);
    wait_edges(FRAME_GUARD);
    set_weights(1, 0, 1, 1, 1, 1, 1);
    source_interval = 40;
    source_on = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(1, 24, run_width, 0, 64);
      end
    join_none
    wait_row(1, 12);
    write_register(REG_CTRL, 32'h1);
    repeat (10) begin
      wait_edges(37);
      ops.delete();
      ops.push_back(op_read(REG_CORNERS));
      ops.push_back(op_read(REG_ANSWERED));
      ops.push_back(op_read(REG_STATUS));
      ahb_run(ops, 1'b0);
    end
    wait (pixel_done);
    drain();
    closing_reads();
    if (status_count[ST_DISABLED] == 0 || status_count[ST_MATCHED] == 0) begin
      fail($sformatf("CTRL.enable did not reach the core: %0d disabled, %0d matched", status_count[ST_DISABLED], status_count[ST_MATCHED]));
    end
  endtask

  // RUN: CORNER RATE
  task automatic run_corner_rate();
    int base;
    open_run(24000, 128, 40);
    source_margin = 3;
    source_guard = 500;
    fork
      begin
        prime_frame(64);
        stream(2, run_height, run_width, 0, 100);
      end
    join_none

    // answered corners offered in every cycle
    wait_row(1, 2);
    @(negedge clk);
    base = takes.size();
    repeat (20) begin
      void'(queue_corner(K_PARITY));
    end
    repeat (10) begin
      void'(queue_corner(K_LEFT));
    end
    wait_taken();
    for (int i = base + 1; i < base + ANSWER_DEPTH && i < takes.size(); i++) begin
      if (takes[i].edge_taken - takes[i - 1].edge_taken != 3) begin
        fail($sformatf("answered corners offered in every cycle taken %0d edges apart", takes[i].edge_taken - takes[i - 1].edge_taken));
      end
    end

    // mixed and then correlatable corners offered in every cycle
    wait_row(1, 12);
    set_weights(1, 0, 1, 1, 0, 0, 0);
    source_interval = 0;
    source_on = 1'b1;
    wait_row(2, 0);
    set_weights(1, 0, 0, 0, 0, 0, 0);
    wait (pixel_done);
    drain();
    closing_reads();
  endtask

  // RUN: WIDE FRAME
  task automatic run_wide_frame();
    int right_half;
    int nearest;
    int farthest;
    cycle_budget = 36000;
    run_width = int'(DEFAULT_WIDTH);
    run_height = int'(DEFAULT_HEIGHT);
    start_bench();
    wait_edges(FRAME_GUARD);
    set_weights(6, 1, 1, 1, 1, 1, 1);
    source_interval = 20;
    source_margin = 2;
    source_guard = 1500;
    source_on = 1'b1;
    scene_bands = 1'b1;
    fork
      begin
        prime_frame(64);
        stream(1, 28, run_width, 0, 0);
      end
    join_none
    wait (pixel_done);
    source_on = 1'b0;
    wait_taken();

    // flat patches right behind textured ones on every instance, so no peak may carry over
    repeat (2) begin
      offer_valid_corners(INSTANCES);
      for (int i = 0; i < INSTANCES; i++) begin
        void'(queue_corner(K_VALID));
        source_queue[i][CRN_X_LSB +: 10] = 10'(610 + 17 * i);
      end
      wait_taken();
    end
    drain();
    closing_reads();
    right_half = 0;
    nearest = 0;
    farthest = 0;
    foreach (takes[i]) begin
      if (takes[i].matched && int'(takes[i].corner[CRN_X_LSB +: 10]) >= 512) begin
        right_half++;
      end
      if (takes[i].matched && takes[i].result[RES_DISP_LSB +: 10] == 10'd0) begin
        nearest++;
      end
      if (takes[i].matched && takes[i].result[RES_DISP_LSB +: 10] >= 10'd1008) begin
        farthest++;
      end
    end
    $display("STAT %0d correlated in the right half, %0d at disparity 0, %0d at 63 pixels or more", right_half, nearest, farthest);
    if (right_half < 20 || nearest < 5 || farthest < 5) begin
      fail($sformatf("wide frame correlated %0d corners in the right half, %0d at disparity 0 and %0d at 63 pixels or more", right_half, nearest, farthest));
    end
  endtask

  // RUN: COUNTER AGE
  // A count leaves the core in a snapshot taken when the status request rises, and the fabric
  // takes it only after the request has passed its two synchronizer stages. So no read may count
  // a corner taken fewer than COUNT_SEEN edges before the read's data phase.
  task automatic check_counter_age();
    int corners;
    int answered_low;
    int answered_high;
    int newest;
    foreach (counter_reads[i]) begin
      epoch_counts(epoch, counter_reads[i].data_edge - COUNT_SEEN, corners, answered_low, answered_high);
      newest = (counter_reads[i].addr == REG_CORNERS) ? corners : answered_high;
      if (int'(counter_reads[i].value) > newest) begin
        fail($sformatf("read of %s at edge %0d returned %0d, but only %0d corners were taken by edge %0d", (counter_reads[i].addr == REG_CORNERS) ? "CORNERS" : "ANSWERED", counter_reads[i].data_edge, counter_reads[i].value, newest, counter_reads[i].data_edge - COUNT_SEEN));
      end
    end
  endtask

  task automatic run_counter_age();
    ahb_op_t ops[$];
    open_run(9000, 128, 40);
    fork
      begin
        prime_frame(64);
        stream(1, run_height, run_width, 0, 0);
      end
    join_none

    // answered bursts under back-to-back reads of one counter
    wait_row(1, 2);
    for (int burst = 0; burst < 4; burst++) begin
      @(negedge clk);
      repeat (ANSWER_DEPTH) begin
        void'(queue_corner(K_LEFT));
      end
      ops.delete();
      repeat (32) begin
        ops.push_back(op_read(burst[0] ? REG_ANSWERED : REG_CORNERS));
      end
      ahb_run(ops, 1'b0);
      wait_taken();
      check_counter_age();
      check_counters();
      wait_edges(LAT + 16 + 5 * burst);
    end
    wait (pixel_done);
    drain();
    closing_reads();
  endtask

  // RUN: ROW OVERWRITE
  // Rows that end early let the row that replaces a band's oldest row start while an instance
  // still copies the band. Each trial puts the band of its corner at the oldest rows that are
  // correlated, then starts row R as one beat and row R + 1, the replacing row, at chosen edges
  // around the take. Trials are 16 rows apart, so no patch holds a row that ended early.
  localparam int OVERWRITE_WIDTH = 128;
  localparam int OVERWRITE_HEIGHT = 64;

  typedef struct {
    int lead;               // edges from the take to the replacing row's first beat
    int x;
    int extra;              // corners taken just before, one for each busy instance
  } overwrite_trial_t;

  task automatic send_beat(input int seed, input bit sof, input bit sol, input int row, input int col);
    pix_valid = 1'b1;
    pix_sof = sof;
    pix_sol = sol;
    pix_fid = sof ? next_parity : 1'($urandom_range(0, 1));
    pix_data = {source_pixel(seed, 1, row, col), source_pixel(seed, 0, row, col)};
  endtask

  task automatic send_row(input int seed, input int row, input int beats);
    for (int col = 0; col < beats; col++) begin
      @(negedge clk);
      send_beat(seed, row == 0 && col == 0, row > 0 && col == 0, row, col);
    end
    @(negedge clk);
    pixel_idle();
  endtask

  function automatic logic [31:0] trial_corner(input int x, input int y);
    logic [31:0] corner;
    corner = {10'(tag_count), pin_parity, 11'(y), 10'(x)};
    tag_count++;
    return corner;
  endfunction

  task automatic overwrite_trial(input int seed, input overwrite_trial_t trial);
    logic [31:0] corners[$];
    int rows;
    int take;
    int first;
    int last;
    int e;
    int m;
    rows = pin_row + 1;
    for (int i = 0; i < trial.extra; i++) begin
      corners.push_back(trial_corner(BAND_LEFT + 11 * i, rows - 12 + (i % 2)));
    end
    corners.push_back(trial_corner(trial.x, rows - 12));
    // Corner m is offered at edge take - 2 - 4 * (extra - m) and taken two edges later.
    take = cyc + 8 + 4 * trial.extra + ((trial.lead < 0) ? -trial.lead : 0);
    first = take - 2 - 4 * trial.extra;
    last = take + trial.lead + OVERWRITE_WIDTH;
    do begin
      @(negedge clk);
      e = cyc + 1;
      m = (e - first) / 4;
      if (e >= first && (e - first) % 4 == 0 && m < corners.size()) begin
        crn_valid = 1'b1;
        crn_data = corners[m];
      end
      if (e == take + trial.lead - 1) begin
        send_beat(seed, 1'b0, 1'b1, rows, 0);
      end else if (e >= take + trial.lead && e < last) begin
        send_beat(seed, 1'b0, e == take + trial.lead, rows + 1, e - take - trial.lead);
      end else begin
        pixel_idle();
      end
    end while (e < last);
    @(negedge clk);
    pixel_idle();
    if (takes.size() == 0 || takes[takes.size() - 1].corner != corners[corners.size() - 1] || takes[takes.size() - 1].edge_taken != take) begin
      fail($sformatf("bench: trial corner at row %0d not taken at edge %0d as planned", rows - 12, take));
    end
  endtask

  task automatic run_row_overwrite();
    overwrite_trial_t trials[$];
    int seed;
    int row;
    open_run(40000, OVERWRITE_WIDTH, OVERWRITE_HEIGHT);
    trials = '{
      '{lead: 2, x: 67, extra: 0}, '{lead: 104, x: 68, extra: 1}, '{lead: 105, x: 69, extra: 2}, '{lead: -2, x: 72, extra: 3},
      '{lead: -3, x: 100, extra: 0}, '{lead: 0, x: 122, extra: 1}, '{lead: 103, x: 67, extra: 2}, '{lead: 106, x: 70, extra: 3},
      '{lead: 1, x: 80, extra: 0}, '{lead: 50, x: 67, extra: 1}, '{lead: -1, x: 90, extra: 2}, '{lead: 120, x: 67, extra: 3}
    };
    prime_frame(64);
    for (int frame = 0; frame < 3; frame++) begin
      seed = pixel_seed + 7919 * frames_sent;
      sof_countdown = NEVER;
      for (row = 0; row < 19; row++) begin
        send_row(seed, row, OVERWRITE_WIDTH);
      end
      send_row(seed, 19, 5);
      wait_edges(24);
      for (int t = 0; t < 4; t++) begin
        overwrite_trial(seed, trials[4 * frame + t]);
        row = pin_row + 1;
        repeat (14) begin
          send_row(seed, row, OVERWRITE_WIDTH);
          row++;
        end
        wait_edges(24);
      end
      frames_sent++;
      next_parity = ~next_parity;
    end
    drain();
    closing_reads();
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", pixel_seed));
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "short_frame": run_short_frame();
      "answered": run_answered();
      "thresholds": run_thresholds();
      "ratio_boundary": run_ratio_boundary();
      "registers": run_registers();
      "corner_rate": run_corner_rate();
      "wide_frame": run_wide_frame();
      "counter_age": run_counter_age();
      "row_overwrite": run_row_overwrite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
