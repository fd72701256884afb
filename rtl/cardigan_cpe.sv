// Cardigan-CPE, delay-domain NLMS channel predictor: ingress, transform and
// tap selector in front, the sequencer, normalization and reduction in the
// spine, LANES predictor lanes and the egress. The top holds only the first
// reset stage, which every unit registers once more; the two port handshake
// registers also take rst_n itself.
module cardigan_cpe #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic [13:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int POSITIONS = cpe_schedule_pkg::positions(LANES);
  localparam int SPARE_WIDTH = 64 * (4 / LANES) - 24 * POSITIONS;
  localparam int AGES = cpe_schedule_pkg::beat_cycle(LANES, 1) + 1;

  // scan insertion connects the chains after synthesis
  assign scan_out = 8'd0;

  // reset, first stage
  (* keep *) logic reset_s1;

  always_ff @(posedge clk) begin
    reset_s1 <= ~rst_n;
  end

  logic stall_request;
  logic init_done;

  // ingress to transform
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_first;
  logic        sample_last;
  logic        sample_good;
  logic [2:0]  sample_user;
  logic [1:0]  sample_port;
  logic [3:0]  sample_tag;
  logic        sample_reselect;
  logic [15:0] sample_step;
  logic [15:0] sample_threshold;
  logic [23:0] sample_floor;
  logic        sample_take;

  // command queue
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic        cmd_all;
  logic [2:0]  cmd_user;
  logic [3:0]  cmd_bank;
  logic [7:0]  cmd_address;
  logic [63:0] cmd_data;
  logic [3:0]  cmd_tag;

  cpe_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_s1         (reset_s1),
    .scan_en          (scan_en),
    .stall_request    (stall_request),
    .init_done        (init_done),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_good      (sample_good),
    .sample_user      (sample_user),
    .sample_port      (sample_port),
    .sample_tag       (sample_tag),
    .sample_reselect  (sample_reselect),
    .sample_step      (sample_step),
    .sample_threshold (sample_threshold),
    .sample_floor     (sample_floor),
    .sample_take      (sample_take),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_all          (cmd_all),
    .cmd_user         (cmd_user),
    .cmd_bank         (cmd_bank),
    .cmd_address      (cmd_address),
    .cmd_data         (cmd_data),
    .cmd_tag          (cmd_tag)
  );

  // transform to tap selector
  logic        half_ready;
  logic        half_next;
  logic        admit;
  logic        bin_valid;
  logic [45:0] bin_data;
  logic [5:0]  bin_position;
  logic [2:0]  bin_user;
  logic [1:0]  bin_port;
  logic [3:0]  bin_tag;
  logic        bin_reselect;
  logic        bin_discard;
  logic [15:0] bin_step;
  logic [15:0] bin_threshold;
  logic [23:0] bin_floor;
  logic        bin_half;

  cpe_idft u_idft (
    .clk              (clk),
    .reset_s1         (reset_s1),
    .scan_en          (scan_en),
    .stall_request    (stall_request),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_good      (sample_good),
    .sample_user      (sample_user),
    .sample_port      (sample_port),
    .sample_tag       (sample_tag),
    .sample_reselect  (sample_reselect),
    .sample_step      (sample_step),
    .sample_threshold (sample_threshold),
    .sample_floor     (sample_floor),
    .sample_take      (sample_take),
    .half_ready       (half_ready),
    .half_next        (half_next),
    .admit            (admit),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .bin_position     (bin_position),
    .bin_user         (bin_user),
    .bin_port         (bin_port),
    .bin_tag          (bin_tag),
    .bin_reselect     (bin_reselect),
    .bin_discard      (bin_discard),
    .bin_step         (bin_step),
    .bin_threshold    (bin_threshold),
    .bin_floor        (bin_floor),
    .bin_half         (bin_half)
  );

  // tap selector to sequencer
  logic        block_valid;
  logic        block_ready;
  logic [3:0]  block_tag;
  logic        block_discard;
  logic        block_half;
  logic [2:0]  block_user;
  logic [1:0]  block_port;
  logic        block_reselect;
  logic [7:0]  block_tap_valid;
  logic [47:0] block_tap_index;
  logic [15:0] block_step;
  logic [23:0] block_floor;
  logic        profile_release;
  logic        profile_release_half;
  logic        profile_read;
  logic        profile_read_half;
  logic [5:0]  profile_read_index;
  logic [23:0] profile_sample;

  cpe_tap_select u_tap_select (
    .clk                  (clk),
    .reset_s1             (reset_s1),
    .scan_en              (scan_en),
    .stall_request        (stall_request),
    .bin_valid            (bin_valid),
    .bin_data             (bin_data),
    .bin_position         (bin_position),
    .bin_user             (bin_user),
    .bin_port             (bin_port),
    .bin_tag              (bin_tag),
    .bin_reselect         (bin_reselect),
    .bin_discard          (bin_discard),
    .bin_step             (bin_step),
    .bin_threshold        (bin_threshold),
    .bin_floor            (bin_floor),
    .bin_half             (bin_half),
    .admit                (admit),
    .half_ready           (half_ready),
    .half_next            (half_next),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_tag            (block_tag),
    .block_discard        (block_discard),
    .block_half           (block_half),
    .block_user           (block_user),
    .block_port           (block_port),
    .block_reselect       (block_reselect),
    .block_tap_valid      (block_tap_valid),
    .block_tap_index      (block_tap_index),
    .block_step           (block_step),
    .block_floor          (block_floor),
    .profile_release      (profile_release),
    .profile_release_half (profile_release_half),
    .profile_read         (profile_read),
    .profile_read_half    (profile_read_half),
    .profile_read_index   (profile_read_index),
    .profile_sample       (profile_sample)
  );

  // spine
  logic [AGES-1:0]                 schedule;
  logic                            slot_start;
  logic [7:0]                      slot_stream;
  logic                            slot_zero_weights;
  logic                            slot_zero_history;
  logic                            slot_store;
  logic [6:0]                      tap_read;
  logic [6:0]                      tap_write;
  logic [23:0]                     sample;
  logic [15:0]                     step;
  logic [23:0]                     floor;
  logic [LANES-1:0]                readback_start;
  logic                            readback_weights;
  logic [7:0]                      readback_address;
  logic [LANES-1:0][63:0]          readback_data;
  logic                            beat_load;
  logic [15:0]                     beat_user;
  logic                            reply_load;
  logic [63:0]                     reply_data;
  logic [15:0]                     reply_user;
  logic [LANES-1:0][61:0]          partial;
  logic [27:0]                     error;
  logic [23:0]                     forecast;
  logic [35:0]                     update_operand;
  logic [31:0]                     energy_read;
  logic [15:0]                     power_read;
  logic [LANES-1:0][SPARE_WIDTH-1:0] spare_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][SPARE_WIDTH-1:0] spare_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][23:0]          oldest_sample;
  logic                            out_push;
  logic [63:0]                     out_data;
  logic [15:0]                     out_user;
  logic                            out_last;

  cpe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .reset_s1             (reset_s1),
    .scan_en              (scan_en),
    .stall_request        (stall_request),
    .init_done            (init_done),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_tag            (block_tag),
    .block_discard        (block_discard),
    .block_half           (block_half),
    .block_user           (block_user),
    .block_port           (block_port),
    .block_reselect       (block_reselect),
    .block_tap_valid      (block_tap_valid),
    .block_tap_index      (block_tap_index),
    .block_step           (block_step),
    .block_floor          (block_floor),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_kind             (cmd_kind),
    .cmd_all              (cmd_all),
    .cmd_user             (cmd_user),
    .cmd_bank             (cmd_bank),
    .cmd_address          (cmd_address),
    .cmd_data             (cmd_data),
    .cmd_tag              (cmd_tag),
    .profile_release      (profile_release),
    .profile_release_half (profile_release_half),
    .profile_read         (profile_read),
    .profile_read_half    (profile_read_half),
    .profile_read_index   (profile_read_index),
    .profile_sample       (profile_sample),
    .schedule             (schedule),
    .slot_start           (slot_start),
    .slot_stream          (slot_stream),
    .slot_zero_weights    (slot_zero_weights),
    .slot_zero_history    (slot_zero_history),
    .slot_store           (slot_store),
    .tap_read             (tap_read),
    .tap_write            (tap_write),
    .sample               (sample),
    .step                 (step),
    .floor                (floor),
    .readback_start       (readback_start),
    .readback_weights     (readback_weights),
    .readback_address     (readback_address),
    .readback_data        (readback_data),
    .beat_load            (beat_load),
    .beat_user            (beat_user),
    .reply_load           (reply_load),
    .reply_data           (reply_data),
    .reply_user           (reply_user)
  );

  cpe_norm #(
    .LANES (LANES)
  ) u_norm (
    .clk            (clk),
    .reset_s1       (reset_s1),
    .scan_en        (scan_en),
    .stall_request  (stall_request),
    .schedule       (schedule),
    .energy_read    (energy_read),
    .power_read     (power_read),
    .oldest_sample  (oldest_sample[LANES-1]),
    .zero_state     (slot_zero_history),
    .step           (step),
    .floor          (floor),
    .sample         (sample),
    .error          (error),
    .tap            (tap_write),
    .update_operand (update_operand),
    .spare_write    (spare_write)
  );

  // stream state fields in the lane spare fields
  if (LANES == 4) begin : g_spare_four
    assign energy_read = {spare_read[1], spare_read[0]};
    assign power_read  = spare_read[2];
    assign tap_read    = spare_read[3][6:0];
  end else begin : g_spare_two
    assign energy_read = spare_read[0];
    assign power_read  = spare_read[1][15:0];
    assign tap_read    = spare_read[1][22:16];
  end

  cpe_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk           (clk),
    .reset_s1      (reset_s1),
    .scan_en       (scan_en),
    .stall_request (stall_request),
    .schedule      (schedule),
    .partial       (partial),
    .zero_weights  (slot_zero_weights),
    .sample        (sample),
    .error         (error),
    .forecast      (forecast),
    .beat_load     (beat_load),
    .beat_user     (beat_user),
    .reply_load    (reply_load),
    .reply_data    (reply_data),
    .reply_user    (reply_user),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_user      (out_user),
    .out_last      (out_last)
  );

  // lanes, chained 0, 1, 2, 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][1:0][23:0] last_position;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [1:0][23:0] neighbour_last;

    if (j == 0) begin : g_first
      assign neighbour_last = '0;
    end else begin : g_next
      assign neighbour_last = last_position[j-1];
    end

    cpe_lane #(
      .LANES (LANES),
      .LANE  (j)
    ) u_lane (
      .clk               (clk),
      .reset_s1          (reset_s1),
      .scan_en           (scan_en),
      .stall_request     (stall_request),
      .slot_start        (slot_start),
      .slot_stream       (slot_stream),
      .slot_zero_weights (slot_zero_weights),
      .slot_zero_history (slot_zero_history),
      .slot_store        (slot_store),
      .readback_start    (readback_start[j]),
      .readback_weights  (readback_weights),
      .readback_address  (readback_address),
      .readback_data     (readback_data[j]),
      .update_operand    (update_operand),
      .spare_write       (spare_write[j]),
      .sample            (sample),
      .forecast          (forecast),
      .neighbour_last    (neighbour_last),
      .last_position     (last_position[j]),
      .partial           (partial[j]),
      .spare_read        (spare_read[j]),
      .oldest_sample     (oldest_sample[j])
    );
  end

  // egress
  cpe_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_s1      (reset_s1),
    .scan_en       (scan_en),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_user      (out_user),
    .out_last      (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stall_request (stall_request)
  );

endmodule
