// Scan shift from an idle block, then a reset and a check through the ports
`timescale 1ns/1ps

module cpe_shift_tb #(
  parameter int LANES = 4
);

  localparam real FUNCTION_PERIOD = 1.0;
  localparam real SHIFT_PERIOD = 5.0;
  localparam int RESET_TO_READY = 259;
  localparam int QUIET_CYCLES = 400;
  localparam int CHECK_LIMIT = 20000;
  localparam int INPUT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;

  // Register file after reset, and the two counters after the case
  localparam logic [35:0] ID_VALUE = {4'(LANES), 32'h4350_4531};
  localparam logic [23:0] REVISION_VALUE = 24'h01_0300;
  localparam int REGISTER_COUNT = 8;
  localparam int BLOCKS_ADDRESS = 4;
  localparam int DISCARDS_ADDRESS = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] s_axis_tdata = '0;
  logic [13:0] s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  cardigan_cpe #(
    .LANES (LANES)
  ) dut (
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

  // Assertion guard of one instance of each unit that has checks. RTL from
  // before the guard builds with NO_CHECK_PROBE, and the guard goes unchecked.
  localparam int GUARD_IGNORED = 0;
  localparam int GUARD_OFF = 1;
  localparam int GUARD_ON = 2;
  logic [7:0] checks_on;
  int guard_expected;

`ifdef NO_CHECK_PROBE
  assign checks_on = '1;
  localparam bit GUARD_PROBED = 1'b0;
`else
  assign checks_on = {dut.u_ingress.checks_on, dut.u_idft.checks_on, dut.u_idft.u_line.u_skid.checks_on,
                      dut.u_tap_select.checks_on, dut.u_sequencer.checks_on, dut.u_reduce.checks_on,
                      dut.g_lane[0].u_lane.checks_on, dut.u_egress.checks_on};
  localparam bit GUARD_PROBED = 1'b1;
`endif

  // Run settings
  int unsigned seed;
  int unsigned random_state;
  int shift_edges;
  int free_edges;
  int reset_edges;
  string case_name;

  // Beats: input {tlast, tuser, tdata}, output {tlast, tuser, tdata}
  logic [47:0] case_input [INPUT_DEPTH];
  logic [83:0] case_expect [EXPECT_DEPTH];
  logic [31:0] case_length [2];
  logic [47:0] source [$];
  logic [83:0] expected [$];

  // Progress, in rising edges from the start
  int edge_count;
  int source_index;
  int out_index;
  bit checking;
  bit failed;
  string failure;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      failure = message;
      $display("FAIL %s", message);
    end
  endfunction

  function automatic logic [47:0] read_register(int address);
    return {2'b00, 14'h2000, 4'h6, 24'd0, 4'(address)};
  endfunction

  function automatic logic [83:0] register_reply(int address, logic [63:0] value);
    return {3'd0, 1'b1, 16'h0200 | 16'(address), value};
  endfunction

  // Random values on every input but clk, rst_n and scan_en
  function automatic void drive_random(bit with_valid);
    scan_in = 8'(next_random());
    s_axis_tdata = next_random();
    s_axis_tuser = 14'(next_random());
    s_axis_tlast = next_random() % 4 == 0;
    s_axis_tvalid = with_valid && next_random() % 2 == 0;
    m_axis_tready = next_random() % 4 != 0;
  endfunction

  // One clock cycle. Inputs change after the falling edge, so the values
  // seen here are the ones that the rising edge samples.
  task automatic cycle(real period);
    if (GUARD_PROBED && guard_expected == GUARD_OFF && checks_on != '0) begin
      fail($sformatf("checks on (%08b) at edge %0d, after a shift edge and before a reset", checks_on, edge_count + 1));
    end
    if (GUARD_PROBED && guard_expected == GUARD_ON && checks_on != '1) begin
      fail($sformatf("checks off (%08b) at edge %0d, after a reset", checks_on, edge_count + 1));
    end
    if (checking && m_axis_tvalid && m_axis_tready) check_output();
    if (checking && s_axis_tvalid && s_axis_tready) source_index++;
    #(period / 2.0) clk = 1'b1;
    edge_count++;
    #(period / 2.0) clk = 1'b0;
  endtask

  function automatic void check_output();
    logic [83:0] beat;
    beat = {3'd0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (out_index >= expected.size()) begin
      fail($sformatf("extra output beat at edge %0d: tdata %016h tuser %04h tlast %0d",
                     edge_count + 1, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end else if (beat !== expected[out_index]) begin
      fail($sformatf("output beat %0d of %0d at edge %0d: expected %016h %04h %0d, received %016h %04h %0d",
                     out_index, expected.size(), edge_count + 1, expected[out_index][63:0],
                     expected[out_index][79:64], expected[out_index][80], m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end
    out_index++;
  endfunction

  // Reset and bank sweep. Edge r is the first edge with rst_n low and q the
  // first one after it with rst_n high. s_axis_tready must rise exactly for
  // edge q+259, and m_axis_tvalid stays low meanwhile.
  task automatic reset_and_sweep(string name);
    int reset_edge;
    int release_edge;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    rst_n = 1'b0;
    reset_edge = edge_count + 1;
    $display("%s: rst_n low from edge %0d for %0d edges", name, reset_edge, reset_edges);
    repeat (reset_edges) cycle(FUNCTION_PERIOD);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    for (int k = 0; k <= RESET_TO_READY && !failed; k++) begin
      if (m_axis_tvalid) fail($sformatf("%s: m_axis_tvalid high at edge q+%0d (q = %0d)", name, k, release_edge));
      if (k < RESET_TO_READY && s_axis_tready) begin
        fail($sformatf("%s: s_axis_tready high at edge q+%0d (q = %0d), before the sweep ends", name, k, release_edge));
      end
      if (k == RESET_TO_READY && !s_axis_tready) begin
        fail($sformatf("%s: s_axis_tready low at edge q+%0d (q = %0d)", name, k, release_edge));
      end
      if (k < RESET_TO_READY) cycle(FUNCTION_PERIOD);
    end
    if (!failed) $display("%s: s_axis_tready high at edge %0d (q+%0d, q = %0d)", name, edge_count + 1, RESET_TO_READY, release_edge);
  endtask

  task automatic load_case();
    string folder;
    int input_count;
    int expect_count;
    int beats;
    int formed;
    int discarded;
    logic [47:0] beat;
    folder = {"tests/cases/", case_name, "/"};
    if (!file_exists({folder, "length.hex"}) || !file_exists({folder, "input.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s is missing: %s needs length.hex, input.hex and expect.hex", case_name, folder));
      return;
    end
    $readmemh({folder, "length.hex"}, case_length);
    input_count = int'(case_length[0]);
    expect_count = int'(case_length[1]);
    if (input_count <= 0 || input_count > INPUT_DEPTH || expect_count <= 0 || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s has %0d input and %0d output beats, outside 1 to %0d and 1 to %0d",
                     case_name, input_count, expect_count, INPUT_DEPTH, EXPECT_DEPTH));
      return;
    end
    $readmemh({folder, "input.hex"}, case_input, 0, input_count - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, expect_count - 1);

    // Blocks as the ingress frames them
    beats = 0;
    formed = 0;
    discarded = 0;
    for (int i = 0; i < input_count; i++) begin
      beat = case_input[i];
      if (beat[45]) continue;
      beats++;
      if (beat[46] || beats == 64) begin
        if (beat[46] && beats == 64) formed++;
        else discarded++;
        beats = 0;
      end
    end

    // Every register ahead of the case, the block counters behind it
    source.delete();
    expected.delete();
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      source.push_back(read_register(address));
    end
    expected.push_back(register_reply(0, 64'(ID_VALUE)));
    expected.push_back(register_reply(1, 64'h0800));
    expected.push_back(register_reply(2, 64'h0ccd));
    expected.push_back(register_reply(3, 64'h00_0400));
    expected.push_back(register_reply(4, 64'd0));
    expected.push_back(register_reply(5, 64'd0));
    expected.push_back(register_reply(6, 64'(REVISION_VALUE)));
    expected.push_back(register_reply(7, 64'd0));
    for (int i = 0; i < input_count; i++) source.push_back(case_input[i]);
    for (int i = 0; i < expect_count; i++) expected.push_back(case_expect[i]);
    source.push_back(read_register(BLOCKS_ADDRESS));
    source.push_back(read_register(DISCARDS_ADDRESS));
    expected.push_back(register_reply(BLOCKS_ADDRESS, 64'(formed)));
    expected.push_back(register_reply(DISCARDS_ADDRESS, 64'(discarded)));
    $display("case %s: %0d input beats in %0d well-formed and %0d discarded blocks, %0d output beats",
             case_name, input_count, formed, discarded, expect_count);
  endtask

  // Full input rate, m_axis_tready always high
  task automatic run_check();
    logic [47:0] beat;
    int start_edge;
    int quiet;
    start_edge = edge_count;
    source_index = 0;
    out_index = 0;
    quiet = 0;
    checking = 1'b1;
    m_axis_tready = 1'b1;
    while (!failed && quiet < QUIET_CYCLES) begin
      if (source_index < source.size()) begin
        beat = source[source_index];
        s_axis_tdata = beat[31:0];
        s_axis_tuser = beat[45:32];
        s_axis_tlast = beat[46];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
      if (out_index >= expected.size()) quiet++;
      if (edge_count - start_edge > CHECK_LIMIT) begin
        fail($sformatf("check: %0d of %0d input beats taken and %0d of %0d output beats received after %0d cycles",
                       source_index, source.size(), out_index, expected.size(), CHECK_LIMIT));
      end else begin
        cycle(FUNCTION_PERIOD);
      end
    end
    checking = 1'b0;
    if (!failed) begin
      $display("check: %0d input beats taken, %0d output beats as expected, edges %0d to %0d",
               source_index, out_index, start_edge + 1, edge_count);
    end
  endtask

  initial begin
    edge_count = 0;
    guard_expected = GUARD_IGNORED;
    source_index = 0;
    out_index = 0;
    checking = 1'b0;
    failed = 1'b0;
    failure = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    shift_edges = 1000;
    void'($value$plusargs("shift_edges=%d", shift_edges));
    free_edges = 500;
    void'($value$plusargs("free_edges=%d", free_edges));
    reset_edges = 4;
    void'($value$plusargs("reset_edges=%d", reset_edges));
    case_name = "short_stream";
    void'($value$plusargs("case=%s", case_name));
    $display("LANES %0d, seed %0d, %0d shift edges, %0d free edges, resets of %0d edges, case %s",
             LANES, seed, shift_edges, free_edges, reset_edges, case_name);

    if (shift_edges < 1 || free_edges < 0 || reset_edges < 1) begin
      fail($sformatf("%0d shift edges, %0d free edges and resets of %0d edges: need at least 1, 0 and 1",
                     shift_edges, free_edges, reset_edges));
    end
    if (!failed) load_case();

    // Reset from the power-on state, idle after the sweep
    if (!failed) reset_and_sweep("power-on reset");
    guard_expected = GUARD_ON;
    if (!failed) repeat (20) cycle(FUNCTION_PERIOD);
    guard_expected = GUARD_OFF;

    // Shift at 5 ns. scan_en settles a shift period ahead of the edge that
    // uses it, as in the shift mode's constraints.
    if (!failed) begin
      scan_en = 1'b1;
      drive_random(1'b1);
      #(SHIFT_PERIOD);
      $display("shift: scan_en high from edge %0d at %0.1f ns", edge_count + 1, $realtime + SHIFT_PERIOD / 2.0);
      repeat (shift_edges) begin
        cycle(SHIFT_PERIOD);
        drive_random(1'b1);
      end
      scan_en = 1'b0;
      #(SHIFT_PERIOD);
      $display("shift: scan_en low after edge %0d", edge_count);
    end

    // Functional cycles from the shifted state, no reset
    if (!failed) begin
      $display("free: %0d cycles at 1 ns from edge %0d at %0.1f ns", free_edges, edge_count + 1, $realtime + FUNCTION_PERIOD / 2.0);
      repeat (free_edges) begin
        drive_random(1'b1);
        cycle(FUNCTION_PERIOD);
      end
      scan_in = '0;
    end

    // Reset, then every register and one case through the ports
    guard_expected = GUARD_IGNORED;
    if (!failed) reset_and_sweep("reset after shift");
    guard_expected = GUARD_ON;
    if (!failed) run_check();

    if (failed) $display("SHIFT FAIL: %s", failure);
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
