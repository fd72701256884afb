// Self-checking top-level testbench of cardigan_cpe
`timescale 1ns/1ps

module cpe_tb;

  localparam int INPUT_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int BLOCK_DEPTH = 8192;
  localparam int RESET_TO_READY = 259;
  localparam int QUIET_CYCLES = 400;
  localparam int IDLE_LIMIT = 10000;
  localparam int FAR_EDGE = 32'h3fff_ffff;
  localparam int CHAIN_HOLD = 300;

  // Ready patterns on m_axis_tready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOT_SWEEP = 2;
  localparam int READY_BLOCK_SWEEP = 3;
  localparam int READY_CHAIN = 4;

  // Sweep lengths of m_axis_tready low
  localparam int SLOT_OFFSETS = 24;
  localparam int SLOT_LENGTH_COUNT = 13;
  localparam int SLOT_LENGTHS [SLOT_LENGTH_COUNT] = '{1, 2, 3, 4, 5, 6, 8, 12, 16, 24, 48, 96, 192};
  localparam int BLOCK_OFFSETS = 64;
  localparam int BLOCK_LENGTH_COUNT = 9;
  localparam int BLOCK_LENGTHS [BLOCK_LENGTH_COUNT] = '{1, 2, 3, 4, 6, 9, 16, 40, 120};

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] s_axis_tdata;
  logic [13:0] s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  cardigan_cpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run settings
  string test_name;
  string case_name;
  int unsigned seed;
  int unsigned random_state;
  int valid_percent;
  int ready_mode;

  // Case data
  logic [47:0] input_beats [INPUT_DEPTH];
  logic [83:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] case_length [2];
  int input_count;
  int expect_count;
  int block_count;
  int first_block_beat;
  bit block_formed [BLOCK_DEPTH];
  bit hold_after_beat [EXPECT_DEPTH];
  int measure_first_index;
  int measure_last_index;
  int measure_slots;
  int measure_first_cycle;
  int measure_last_cycle;

  // Input source: injected beats, then the case
  logic [47:0] inject_beats [64];
  int inject_count;
  int source_index;
  int source_total;
  bit presenting;
  int accepted_count;
  int block_beats;
  int blocks_started;

  // Output checking
  int out_index;
  int extra_discards;
  bit drain;
  int pass_number;
  int pass_start_cycle;
  int pass_deadline;
  int idle_cycles;

  // Reset tracking, in edge numbers
  int cycle;
  bit reset_request;
  bit rst_n_previous;
  int reset_edge;
  int release_edge;
  int low_from;
  int low_until;
  int ready_edge;
  int last_low_edge;
  bit checks_enabled;

  // Output port at the previous edge
  bit previous_seen;
  bit previous_valid;
  bit previous_ready;
  logic [63:0] previous_data;
  logic [15:0] previous_user;
  logic previous_last;

  // Ready patterns
  bit trial_active;
  int trial_count;
  int trial_target;
  int trial_wait_left;
  int trial_low_left;
  bit trial_pulse;
  int ready_hold_left;
  int segment_left;
  int segment_mode;
  int throttle_period;

  bit failed;
  bit reported;
  string failure;

  // Random numbers (xorshift, so that every simulator draws the same sequence)
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    int unsigned limit;
    limit = bound;
    return int'(next_random() % limit);
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      failure = message;
    end
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string cases;
    string folder;
    // a metal change's sign-off reads its patched copy of the cases
    cases = "tests/cases/";
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, case_name, "/"};
    if (!file_exists({folder, "length.hex"}) || !file_exists({folder, "input.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s is missing: %s needs length.hex, input.hex and expect.hex", case_name, folder));
      return;
    end
    $readmemh({folder, "length.hex"}, case_length);
    input_count = int'(case_length[0]);
    expect_count = int'(case_length[1]);
    if (input_count <= 0 || input_count > INPUT_DEPTH || expect_count < 0 || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s has %0d input and %0d output beats, beyond the bench's %0d and %0d",
                     case_name, input_count, expect_count, INPUT_DEPTH, EXPECT_DEPTH));
      return;
    end
    $readmemh({folder, "input.hex"}, input_beats, 0, input_count - 1);
    if (expect_count > 0) $readmemh({folder, "expect.hex"}, expect_beats, 0, expect_count - 1);
    analyse_case();
    $display("Case %s: %0d input beats in %0d blocks, %0d output beats", case_name, input_count, block_count, expect_count);
  endtask

  // tuser[9] of an expected beat marks a readback reply
  function automatic bit is_reply(int index);
    logic [83:0] beat;
    beat = expect_beats[index];
    return beat[73];
  endfunction

  // Blocks as the ingress frames them, and the steady-state window of the
  // workload. Output beats are matched to well-formed blocks by (user, port),
  // because a block with no valid tap sends nothing but still takes its eight
  // slots.
  function automatic void analyse_case();
    logic [47:0] beat;
    logic [83:0] expected;
    logic [15:0] user;
    int beats;
    int formed_count;
    int formed_user_port [BLOCK_DEPTH];
    int formed_occasion_rank [BLOCK_DEPTH];
    int occasion_rank [256];
    int occasion_count;
    int first_of_block;
    int pointer;
    int slot;
    int first_slot;
    int last_slot;
    bit in_window;

    beats = 0;
    block_count = 0;
    formed_count = 0;
    occasion_count = 0;
    first_of_block = 0;
    first_block_beat = -1;
    for (int i = 0; i < 256; i++) occasion_rank[i] = -1;
    for (int i = 0; i < input_count; i++) begin
      beat = input_beats[i];
      if (beat[45]) continue;
      if (beats == 0) first_of_block = i;
      if (first_block_beat < 0) first_block_beat = i;
      beats++;
      if (beat[46] || beats == 64) begin
        if (block_count < BLOCK_DEPTH) begin
          block_formed[block_count] = beats == 64 && beat[46];
        end
        block_count++;
        if (beats == 64 && beat[46] && formed_count < BLOCK_DEPTH) begin
          beat = input_beats[first_of_block];
          formed_user_port[formed_count] = int'({beat[34:32], beat[36:35]});
          if (occasion_rank[beat[44:37]] < 0) begin
            occasion_rank[beat[44:37]] = occasion_count;
            occasion_count++;
          end
          formed_occasion_rank[formed_count] = occasion_rank[beat[44:37]];
          formed_count++;
        end
        beats = 0;
      end
    end

    measure_first_index = -1;
    measure_last_index = -1;
    measure_slots = 0;
    first_slot = 0;
    last_slot = 0;
    pointer = -1;
    for (int i = 0; i < expect_count; i++) begin
      expected = expect_beats[i];
      user = expected[79:64];
      if (user[9] || user[8]) continue;
      if (user[2:0] == 3'd0 || pointer < 0) begin
        pointer++;
        while (pointer < formed_count && formed_user_port[pointer] != int'(user[7:3])) pointer++;
        if (pointer >= formed_count) break;
      end
      slot = 8 * pointer + int'(user[2:0]);
      if (occasion_count >= 3) begin
        in_window = formed_occasion_rank[pointer] >= 1 && formed_occasion_rank[pointer] <= occasion_count - 2;
      end else begin
        in_window = pointer >= formed_count / 4 && pointer < (3 * formed_count) / 4;
      end
      if (in_window) begin
        if (measure_first_index < 0) begin
          measure_first_index = i;
          first_slot = slot;
        end
        measure_last_index = i;
        last_slot = slot;
      end
    end
    measure_slots = last_slot - first_slot;

    // The chain pattern holds m_axis_tready low from the eighth beat before
    // the last reply of each readback chain. That reply then fills the output
    // FIFO to its high-water mark, so the stall lands right behind the chain,
    // where the next block starts.
    for (int i = 0; i < expect_count; i++) hold_after_beat[i] = 1'b0;
    for (int i = 8; i < expect_count; i++) begin
      if (is_reply(i) && (i + 1 == expect_count || !is_reply(i + 1))) hold_after_beat[i - 8] = 1'b1;
    end
  endfunction

  // Input source
  function automatic logic [47:0] source_beat(int index);
    if (index < inject_count) return inject_beats[index];
    return input_beats[index - inject_count];
  endfunction

  // The beats of the interrupted block that the estimator has not sent yet.
  // Configuration beats among them are left out, since the estimator resumes
  // only the block.
  function automatic void build_injection();
    logic [47:0] beat;
    int beats;
    inject_count = 0;
    if (block_beats == 0) return;
    beats = block_beats;
    for (int i = source_index; i < input_count && beats < 64; i++) begin
      beat = input_beats[i];
      if (beat[45]) continue;
      inject_beats[inject_count] = beat;
      inject_count++;
      beats++;
      if (beat[46]) break;
    end
  endfunction

  function automatic int pass_budget();
    int budget;
    budget = 4000 + 6 * input_count + 24 * expect_count;
    if (ready_mode != READY_ALWAYS) budget = 4 * budget + 40000;
    return budget;
  endfunction

  function automatic void restart_case(int discards);
    source_index = 0;
    source_total = inject_count + input_count;
    presenting = 1'b0;
    accepted_count = 0;
    block_beats = 0;
    blocks_started = 0;
    out_index = 0;
    extra_discards = discards;
    pass_number++;
    pass_start_cycle = cycle;
    pass_deadline = cycle + pass_budget();
    idle_cycles = 0;
  endfunction

  function automatic bit pass_complete();
    return source_index == source_total && !presenting && out_index == expect_count;
  endfunction

  // Reset edges: r is the first edge with rst_n sampled low, q the first
  // after it with rst_n sampled high
  function automatic void track_reset();
    if (!rst_n) begin
      if (rst_n_previous) begin
        reset_edge = cycle;
        if (cycle > low_until) low_from = cycle + 1;
        low_until = FAR_EDGE;
        if (ready_edge != 0 && cycle + 1 <= ready_edge) ready_edge = 0;
      end
      last_low_edge = cycle;
    end else if (!rst_n_previous) begin
      release_edge = cycle;
      low_until = cycle + RESET_TO_READY - 1;
      ready_edge = cycle + RESET_TO_READY;
    end
    rst_n_previous = rst_n;
    if (!checks_enabled && low_from != FAR_EDGE && cycle >= low_from) checks_enabled = 1'b1;
  endfunction

  // Input driver; tvalid never falls before its beat is taken
  function automatic void drive_input();
    logic [47:0] beat;
    if (!presenting && source_index < source_total && (valid_percent >= 100 || random_below(100) < valid_percent)) begin
      presenting = 1'b1;
    end
    if (presenting) begin
      beat = source_beat(source_index);
    end else begin
      beat = 48'({next_random(), next_random()});
    end
    s_axis_tdata = beat[31:0];
    s_axis_tuser = beat[45:32];
    s_axis_tlast = beat[46];
    s_axis_tvalid = presenting;
  endfunction

  // Ready sweeps. A trial waits its offset after the event, then holds m_axis_tready low.
  // The block sweep runs on a throttle that keeps the output FIFO at its
  // high-water mark, so its trial opens with one beat taken (releasing the
  // stall at the offset) and closes with another.
  function automatic void start_trial();
    if (trial_active || drain || trial_count >= trial_target) return;
    if (ready_mode == READY_SLOT_SWEEP) begin
      trial_wait_left = trial_count % SLOT_OFFSETS;
      trial_low_left = SLOT_LENGTHS[(trial_count / SLOT_OFFSETS) % SLOT_LENGTH_COUNT];
      trial_pulse = 1'b0;
    end else begin
      trial_wait_left = trial_count % BLOCK_OFFSETS;
      trial_low_left = BLOCK_LENGTHS[trial_count % BLOCK_LENGTH_COUNT];
      trial_pulse = 1'b1;
      throttle_period = 13 + (trial_count * 11) % 28;
    end
    trial_active = 1'b1;
    trial_count++;
  endfunction

  function automatic bit sweep_base();
    return ready_mode == READY_SLOT_SWEEP || cycle % throttle_period == 0;
  endfunction

  function automatic bit sweep_ready();
    if (!trial_active) return sweep_base();
    if (trial_wait_left > 0) begin
      trial_wait_left--;
      return sweep_base();
    end
    if (trial_pulse) begin
      trial_pulse = 1'b0;
      return 1'b1;
    end
    if (trial_low_left > 0) begin
      trial_low_left--;
      return 1'b0;
    end
    trial_active = 1'b0;
    return 1'b1;
  endfunction

  // Segments of random ready, long holds, a throttle that keeps the output
  // FIFO at its high-water mark, full rate and light backpressure
  function automatic bit random_ready();
    if (segment_left == 0) begin
      segment_mode = random_below(5);
      segment_left = segment_mode == 1 ? 200 + random_below(1800) : 200 + random_below(800);
      throttle_period = 13 + random_below(28);
    end
    segment_left--;
    case (segment_mode)
      0: return random_below(2) == 0;
      1: return 1'b0;
      2: return cycle % throttle_period == 0;
      3: return 1'b1;
      default: return random_below(8) != 0;
    endcase
  endfunction

  function automatic void drive_ready();
    if (drain) begin
      m_axis_tready = 1'b1;
    end else if (ready_hold_left > 0) begin
      ready_hold_left--;
      m_axis_tready = 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM: m_axis_tready = random_ready();
        READY_SLOT_SWEEP, READY_BLOCK_SWEEP: m_axis_tready = sweep_ready();
        default: m_axis_tready = 1'b1;
      endcase
    end
  endfunction

  // Protocol checks at every edge once the first reset has acted
  function automatic void check_protocol();
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      fail($sformatf("s_axis_tready or m_axis_tvalid unknown at edge %0d", cycle));
    end
    if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
      fail($sformatf("output beat with unknown bits at edge %0d", cycle));
    end
    if (cycle >= low_from && cycle <= low_until && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at edge r+%0d (r = %0d), while it must stay low from r+1 to q+258",
                     cycle - reset_edge, reset_edge));
    end
    if (cycle >= low_from && cycle <= low_until + 1 && m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid high at edge r+%0d (r = %0d), while reset and the bank sweep leave nothing to send",
                     cycle - reset_edge, reset_edge));
    end
    if (cycle == ready_edge && !s_axis_tready) begin
      fail($sformatf("s_axis_tready low at edge q+%0d (q = %0d), where the first transfer after reset must complete",
                     RESET_TO_READY, release_edge));
    end

    // A reset sampled in the last three edges may drop tvalid or change the beat
    if (previous_seen && previous_valid && !previous_ready && cycle - last_low_edge > 3) begin
      if (!m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid fell at edge %0d without a transfer", cycle));
      end else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last) begin
        fail($sformatf("output beat changed at edge %0d while m_axis_tvalid was high and m_axis_tready low: %016h %04h %0d became %016h %04h %0d",
                       cycle, previous_data, previous_user, previous_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end
  endfunction

  function automatic void accept_input();
    logic [47:0] beat;
    beat = source_beat(source_index);
    source_index++;
    presenting = 1'b0;
    accepted_count++;
    if (!beat[45]) begin
      if (block_beats == 0) begin
        blocks_started++;
        if (ready_mode == READY_BLOCK_SWEEP) start_trial();
      end
      block_beats++;
      if (beat[46] || block_beats == 64) block_beats = 0;
    end
  endfunction

  function automatic void check_output();
    logic [83:0] expected;
    logic [63:0] expected_data;
    logic [15:0] expected_user;
    logic expected_last;
    if (out_index >= expect_count) begin
      fail($sformatf("unexpected output beat at edge %0d after all %0d expected beats of case %s: tdata %016h tuser %04h tlast %0d",
                     cycle, expect_count, case_name, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    expected = expect_beats[out_index];
    expected_data = expected[63:0];
    expected_user = expected[79:64];
    expected_last = expected[80];

    // DISCARDS readback counts the blocks the bench injected ahead of the case
    if (expected_user[9] && !expected_user[14] && expected_user[7:0] == 8'h05) begin
      expected_data[31:0] = expected_data[31:0] + 32'(extra_discards);
    end

    if (m_axis_tdata !== expected_data || m_axis_tuser !== expected_user || m_axis_tlast !== expected_last) begin
      $display("Output beat %0d of %0d (case %s, pass %0d) differs at edge %0d:", out_index, expect_count, case_name, pass_number, cycle);
      $display("  expected tdata %016h tuser %04h tlast %0d", expected_data, expected_user, expected_last);
      $display("  received tdata %016h tuser %04h tlast %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast);
      fail($sformatf("output beat %0d of %0d mismatch at edge %0d: expected %016h %04h %0d, received %016h %04h %0d",
                     out_index, expect_count, cycle, expected_data, expected_user, expected_last,
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end

    if (out_index == measure_first_index) measure_first_cycle = cycle;
    if (out_index == measure_last_index) measure_last_cycle = cycle;
    if (ready_mode == READY_SLOT_SWEEP && !m_axis_tuser[9] && !m_axis_tuser[8]) start_trial();
    if (ready_mode == READY_CHAIN && hold_after_beat[out_index]) ready_hold_left = CHAIN_HOLD;
    out_index++;
  endfunction

  function automatic void check_progress(bit transfer);
    if (pass_complete() || transfer) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer on either port for %0d cycles at edge %0d (pass %0d: %0d of %0d input beats taken, %0d of %0d output beats received)",
                     IDLE_LIMIT, cycle, pass_number, source_index, source_total, out_index, expect_count));
    end
    if (cycle > pass_deadline && !pass_complete()) begin
      fail($sformatf("watchdog: pass %0d not complete after %0d cycles (%0d of %0d input beats taken, %0d of %0d output beats received)",
                     pass_number, cycle - pass_start_cycle, source_index, source_total, out_index, expect_count));
    end
  endfunction

  // One clock cycle. Inputs change at the falling edge, and the values seen
  // here are the ones that the next rising edge samples.
  task automatic step();
    bit input_transfer;
    bit output_transfer;
    @(negedge clk);
    cycle++;
    rst_n = !reset_request;
    track_reset();
    drive_input();
    drive_ready();
    input_transfer = s_axis_tvalid && s_axis_tready;
    output_transfer = m_axis_tvalid && m_axis_tready;
    if (checks_enabled) begin
      check_protocol();
      if (input_transfer) accept_input();
      if (output_transfer && !failed) check_output();
      check_progress(input_transfer || output_transfer);
      previous_seen = 1'b1;
      previous_valid = m_axis_tvalid;
      previous_ready = m_axis_tready;
      previous_data = m_axis_tdata;
      previous_user = m_axis_tuser;
      previous_last = m_axis_tlast;
    end
    if (failed && !reported) begin
      reported = 1'b1;
      $display("BENCH FAIL: %s (test %s, case %s)", failure, test_name, case_name);
      $finish;
    end
  endtask

  // Reset for a number of edges, returning after edge q. A beat taken at
  // edge r still belongs to the traffic before the reset, so the caller
  // restarts the case only now.
  task automatic pulse_reset(int length);
    reset_request = 1'b1;
    repeat (length) step();
    reset_request = 1'b0;
    step();
  endtask

  task automatic power_on_reset(int length);
    repeat (4) step();
    pulse_reset(length);
  endtask

  task automatic finish_pass();
    while (!pass_complete()) step();
    drain = 1'b1;
    repeat (QUIET_CYCLES) step();
    drain = 1'b0;
    if (!failed) begin
      $display("Pass %0d: %0d input beats taken, %0d output beats checked, edges %0d to %0d",
               pass_number, source_total, out_index, pass_start_cycle, cycle);
    end
  endtask

  task automatic run_until_taken(int count);
    while (accepted_count < count && !pass_complete()) step();
  endtask

  task automatic wait_cycles(int count);
    for (int i = 0; i < count && !pass_complete(); i++) step();
  endtask

  // The case once, or several times with new random timing after a reset
  task automatic run_passes(int passes);
    power_on_reset(8);
    for (int pass = 0; pass < passes && !failed; pass++) begin
      if (pass > 0) pulse_reset(4);
      restart_case(0);
      finish_pass();
    end
  endtask

  task automatic run_workload();
    real cycles_per_update;
    run_passes(1);
    if (failed) return;
    if (measure_first_index < 0 || measure_slots <= 0) begin
      fail($sformatf("case %s has no steady-state window to measure", case_name));
      return;
    end
    cycles_per_update = real'(measure_last_cycle - measure_first_cycle) / real'(measure_slots);
    $display("Steady state: %0d stream slots from edge %0d to edge %0d", measure_slots, measure_first_cycle, measure_last_cycle);
    $display("FIGURE cycles_per_update %0.2f", cycles_per_update);
    $display("FIGURE steady_from_ns %0.1f", real'(measure_first_cycle) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", real'(measure_last_cycle) * period_ns);
  endtask

  task automatic run_sweep(int target);
    trial_target = target;
    power_on_reset(8);
    restart_case(0);
    finish_pass();
    while (trial_count < trial_target && pass_number < 16 && !failed) begin
      pulse_reset(4);
      restart_case(0);
      finish_pass();
    end
    if (trial_count < trial_target) begin
      fail($sformatf("only %0d of %0d ready trials ran in %0d passes of case %s", trial_count, trial_target, pass_number, case_name));
    end else begin
      $display("Ready sweep: %0d trials", trial_count);
    end
  endtask

  // A second case after the run's own one, with the chain ready pattern and
  // the input at full rate
  task automatic run_chain(string name);
    case_name = name;
    ready_mode = READY_CHAIN;
    valid_percent = 100;
    load_case();
    if (failed) return;
    pulse_reset(4);
    restart_case(0);
    finish_pass();
  endtask

  // Another case ahead of the run's own one, so that its first packet is the
  // first after the power-on reset. Both run at the run's timing.
  task automatic run_opening(string name);
    string own;
    own = case_name;
    case_name = name;
    load_case();
    if (failed) return;
    power_on_reset(8);
    restart_case(0);
    finish_pass();
    if (failed) return;
    case_name = own;
    load_case();
    if (failed) return;
    pulse_reset(4);
    restart_case(0);
    finish_pass();
  endtask

  // Resets in mid-traffic, alternately of 2 to 16 cycles and of one cycle.
  // Before each one-cycle reset m_axis_tready is held low for a while, so
  // that beats wait in the output FIFO when the reset lands.
  task automatic run_reset_traffic();
    int length;
    power_on_reset(1);
    for (int number = 0; number < 6 && !failed; number++) begin
      restart_case(0);
      run_until_taken(input_count / 4 + random_below(input_count / 2 + 1));
      wait_cycles(random_below(64));
      length = 1;
      if (number % 2 == 0) begin
        length = 2 + random_below(15);
      end else begin
        ready_hold_left = 24 + random_below(200);
        wait_cycles(ready_hold_left);
      end
      $display("Reset for %0d cycles at edge %0d, after %0d input and %0d output beats", length, cycle + 1, accepted_count, out_index);
      pulse_reset(length);
    end
    restart_case(0);
    finish_pass();
  endtask

  // Reset at every beat position of the first block, with tvalid held high
  task automatic run_reset_beats();
    if (first_block_beat < 0) begin
      fail($sformatf("case %s has no block", case_name));
      return;
    end
    power_on_reset(8);
    for (int position = 0; position < 64 && !failed; position++) begin
      restart_case(0);
      while (!(accepted_count >= first_block_beat + position && cycle + 1 >= release_edge + RESET_TO_READY) && !pass_complete()) step();
      pulse_reset(1 + position % 4);
    end
    $display("Reset at beat positions 0 to 63 of the first block");
    restart_case(0);
    finish_pass();
  endtask

  // Reset in a well-formed block. The estimator then sends the rest of that
  // block, which ends at its tlast and must be discarded, and starts the case
  // again.
  task automatic run_reset_resume();
    int target;
    int position;
    power_on_reset(8);
    restart_case(0);
    target = block_count / 4 + random_below(block_count / 2 + 1);
    while (target < block_count && target < BLOCK_DEPTH && !block_formed[target]) target++;
    if (target >= block_count || target >= BLOCK_DEPTH) begin
      fail($sformatf("case %s has no well-formed block in its second half", case_name));
      return;
    end
    position = 1 + random_below(61);
    while (!(blocks_started == target + 1 && block_beats == position) && !pass_complete()) step();
    if (pass_complete()) begin
      fail($sformatf("the reset point (block %0d, beat %0d) was never reached", target, position));
      return;
    end
    pulse_reset(1 + random_below(4));
    build_injection();
    $display("Reset at edge %0d in block %0d after beat %0d; %0d beats of it follow the reset", reset_edge, target, position, inject_count);
    restart_case(inject_count > 0 ? 1 : 0);
    finish_pass();
  endtask

  initial begin
    // Every bench variable starts defined, since gate-level runs fill them
    cycle = 0;
    failed = 1'b0;
    reported = 1'b0;
    failure = "";
    reset_request = 1'b0;
    rst_n = 1'b1;
    rst_n_previous = 1'b1;
    reset_edge = 0;
    release_edge = -FAR_EDGE;
    low_from = FAR_EDGE;
    low_until = -1;
    ready_edge = 0;
    last_low_edge = -FAR_EDGE;
    checks_enabled = 1'b0;
    previous_seen = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_user = '0;
    previous_last = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    inject_count = 0;
    source_index = 0;
    source_total = 0;
    presenting = 1'b0;
    accepted_count = 0;
    block_beats = 0;
    blocks_started = 0;
    out_index = 0;
    extra_discards = 0;
    drain = 1'b0;
    pass_number = 0;
    pass_start_cycle = 0;
    pass_deadline = FAR_EDGE;
    idle_cycles = 0;
    trial_active = 1'b0;
    trial_count = 0;
    trial_target = 0;
    trial_wait_left = 0;
    trial_low_left = 0;
    trial_pulse = 1'b0;
    ready_hold_left = 0;
    segment_left = 0;
    segment_mode = 0;
    throttle_period = 16;
    input_count = 0;
    expect_count = 0;
    block_count = 0;
    measure_first_index = -1;
    measure_last_index = -1;
    measure_slots = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;

    // Timing of each run
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    case_name = test_name;
    if (test_name == "backpressure") case_name = "config";
    if (test_name == "reset_resume") case_name = "framing";
    if (test_name == "stall_slot" || test_name == "reset_traffic") case_name = "clear_readback";
    if (test_name == "stall_block") case_name = "config";
    if (test_name == "reset_beats") case_name = "short_stream";
    if (test_name == "clear_readback" || test_name == "backpressure" || test_name == "reset_traffic" || test_name == "reset_resume") begin
      ready_mode = READY_RANDOM;
    end
    if (test_name == "framing" || test_name == "backpressure" || test_name == "reset_traffic") valid_percent = 70;
    if (test_name == "reset_resume" || test_name == "stall_slot" || test_name == "stall_block") valid_percent = 85;
    if (test_name == "stall_slot") ready_mode = READY_SLOT_SWEEP;
    if (test_name == "stall_block") ready_mode = READY_BLOCK_SWEEP;
    void'($value$plusargs("case=%s", case_name));
    $display("Test %s on case %s, seed %0d, clock period %0.3f ns", test_name, case_name, seed, period_ns);

    load_case();
    if (failed) begin
      reported = 1'b1;
      $display("BENCH FAIL: %s (test %s)", failure, test_name);
      $finish;
    end
    else if (test_name == "workload") run_workload();
    else if (test_name == "config" || test_name == "extremes" || test_name == "framing") run_passes(1);
    else if (test_name == "ties") run_opening("drops");
    else if (test_name == "clear_readback" || test_name == "backpressure") run_passes(3);
    else if (test_name == "stall_slot") run_sweep(SLOT_OFFSETS * SLOT_LENGTH_COUNT);
    else if (test_name == "stall_block") begin
      run_sweep(BLOCK_OFFSETS);
      if (!failed) run_chain("readback_chain");
    end
    else if (test_name == "reset_traffic") run_reset_traffic();
    else if (test_name == "reset_beats") run_reset_beats();
    else if (test_name == "reset_resume") run_reset_resume();
    else fail($sformatf("unknown test %s", test_name));

    if (failed) begin
      if (!reported) $display("BENCH FAIL: %s (test %s, case %s)", failure, test_name, case_name);
    end else begin
      $display("%0d edges in %0d passes", cycle, pass_number);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
