// Tap selector and ping-pong profile buffer.
//
// Each bin from the transform is rounded to 12-bit rails, written at its
// natural index into the half reserved for its block, and offered to a
// sorted list of the eight strongest bins, ranked by power and then by lower
// delay. After the last bin a short pipeline applies the threshold against
// the peak, orders the kept bins by delay and queues the block descriptor.
// A half stays reserved from admission until the sequencer releases it, or
// until a discarded block's descriptor has been handed over.
module cpe_tap_select (
  input  logic        clk,
  input  logic        reset_s1,
  input  logic        scan_en,
  input  logic        stall_request,

  input  logic        bin_valid,
  input  logic [45:0] bin_data,
  input  logic [5:0]  bin_position,
  input  logic [2:0]  bin_user,
  input  logic [1:0]  bin_port,
  input  logic [3:0]  bin_tag,
  input  logic        bin_reselect,
  input  logic        bin_discard,
  input  logic [15:0] bin_step,
  input  logic [15:0] bin_threshold,
  input  logic [23:0] bin_floor,
  input  logic        bin_half,

  input  logic        admit,
  output logic        half_ready,
  output logic        half_next,

  output logic        block_valid,
  input  logic        block_ready,
  output logic [3:0]  block_tag,
  output logic        block_discard,
  output logic        block_half,
  output logic [2:0]  block_user,
  output logic [1:0]  block_port,
  output logic        block_reselect,
  output logic [7:0]  block_tap_valid,
  output logic [47:0] block_tap_index,
  output logic [15:0] block_step,
  output logic [23:0] block_floor,

  input  logic        profile_release,
  input  logic        profile_release_half,
  input  logic        profile_read,
  input  logic        profile_read_half,
  input  logic [5:0]  profile_read_index,
  output logic [23:0] profile_sample
);

  localparam int TAPS = 8;

  function automatic logic signed [11:0] round12(input logic signed [22:0] value);
    logic signed [13:0] rounded;
    rounded = 14'((24'(value) + (value[22] ? 24'sd511 : 24'sd512)) >>> 10);
    if (rounded > 14'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  function automatic logic [5:0] bit_reverse6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // region reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_s1;
    stall <= stall_request;
  end

  // pipeline valid bits and end strobes
  localparam int END_STAGES = 5;

  logic                  take;
  logic                  s1_valid;
  logic                  s2_valid;
  logic                  s3_valid;
  logic [END_STAGES-1:0] end_strobe;
  logic                  s3_last;
  logic                  valid_clk;

  assign take = bin_valid & ~stall;

  cpe_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      end_strobe <= '0;
    end else begin
      s1_valid   <= bin_valid;
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      end_strobe <= {end_strobe[END_STAGES-2:0], s3_valid & s3_last};
    end
  end

  // rounding to 12-bit rails
  logic        s1_clk;
  logic [23:0] s1_sample;
  logic [5:0]  s1_index;
  logic        s1_half;
  logic        s1_first;
  logic        s1_last;

  cpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sample <= {round12(bin_data[45:23]), round12(bin_data[22:0])};
    s1_index  <= bit_reverse6(bin_position);
    s1_half   <= bin_half;
    s1_first  <= bin_position == 6'd0;
    s1_last   <= bin_position == 6'd63;
  end

  // block record for the end of the profile, taken with the last bin
  logic        ending_clk;
  logic        ending_discard;
  logic        ending_half;
  logic [2:0]  ending_user;
  logic [1:0]  ending_port;
  logic [3:0]  ending_tag;
  logic        ending_reselect;
  logic [15:0] ending_step;
  logic [15:0] ending_threshold;
  logic [23:0] ending_floor;

  cpe_clock_gate u_ending_gate (
    .clk         (clk),
    .enable      ((take & (bin_position == 6'd63)) | reset),
    .test_enable (scan_en),
    .gated_clk   (ending_clk)
  );

  always_ff @(posedge ending_clk) begin
    ending_discard   <= bin_discard;
    ending_half      <= bin_half;
    ending_user      <= bin_user;
    ending_port      <= bin_port;
    ending_tag       <= bin_tag;
    ending_reselect  <= bin_reselect;
    ending_step      <= bin_step;
    ending_threshold <= bin_threshold;
    ending_floor     <= bin_floor;
  end

  // Profile buffer, one clock gate per entry so that an entry is never held
  // through a multiplexer. The write address is {half, natural index}.
  logic [23:0] profile [128];
  logic        profile_write;
  logic [6:0]  write_address;

  assign profile_write = s1_valid & ~stall;
  assign write_address = {s1_half, s1_index};

  for (genvar entry = 0; entry < 128; entry++) begin : g_profile
    logic        entry_clk;
    logic [23:0] stored;

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((profile_write & (write_address == 7'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= s1_sample;
    end

    assign profile[entry] = stored;
  end

  // profile reads, held by the stall together with the requester
  logic read_clk;

  cpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((profile_read & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    profile_sample <= profile[{profile_read_half, profile_read_index}];
  end

  // bin power
  logic        s2_clk;
  logic [22:0] s2_real_square;
  logic [22:0] s2_imag_square;
  logic [5:0]  s2_index;
  logic        s2_first;
  logic        s2_last;

  logic signed [11:0] s1_real;
  logic signed [11:0] s1_imag;

  assign s1_real = s1_sample[11:0];
  assign s1_imag = s1_sample[23:12];

  cpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      ((s1_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_real_square <= 23'(24'(s1_real) * 24'(s1_real));
    s2_imag_square <= 23'(24'(s1_imag) * 24'(s1_imag));
    s2_index       <= s1_index;
    s2_first       <= s1_first;
    s2_last        <= s1_last;
  end

  logic        s3_clk;
  logic [23:0] s3_power;
  logic [5:0]  s3_index;
  logic        s3_first;
  logic [TAPS-1:0] s3_key_above;
  logic [TAPS-1:0] key_above_next;

  cpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      ((s2_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_power     <= 24'(s2_real_square) + 24'(s2_imag_square);
    s3_index     <= s2_index;
    s3_first     <= s2_first;
    s3_last      <= s2_last;
    s3_key_above <= key_above_next;
  end

  // Strongest eight, kept sorted from the top. The rank key is the power
  // with the inverted delay below it, so a lower delay wins a tie. The first
  // bin of a block starts a new list.
  logic [29:0]     list_key [TAPS];
  logic [TAPS-1:0] list_valid;
  logic [29:0]     new_key;
  logic [TAPS-1:0] above;
  logic            insert;
  logic            list_clk;

  assign new_key = {s3_power, ~s3_index};
  assign insert  = s3_valid & ~stall;

  // Slot enables a cycle ahead
  // The bin in s2 is ranked against the list as it will stand after this
  // cycle's insert and against the bin in s3, so each slot's enable comes
  // from a register and only the stall and reset come late. The s2 key is
  // kept as the two squares, and each comparison adds the complement of the
  // other key in carry-save form, which saves the power adder ahead of it.
  // The carry out of that sum (bit 30) is set when the s2 key is above.
  localparam int RANKS = TAPS + 1;

  logic [29:0]      ahead_real;
  logic [29:0]      ahead_imag;
  logic [29:0]      rank_key [RANKS];
  logic [RANKS-1:0] rank_above;
  logic [TAPS-1:0]  ahead_list;
  logic             ahead_new;
  logic [TAPS-1:0]  slot_above;
  logic [TAPS-1:0]  list_valid_next;
  logic [TAPS-1:0]  slot_open;
  logic [TAPS-1:0]  slot_enable;

  assign ahead_real = {1'b0, s2_real_square, ~s2_index};
  assign ahead_imag = {1'b0, s2_imag_square, 6'd0};

  for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
    logic [29:0] complement;
    logic [30:0] partial_sum;
    logic [30:0] partial_carry;
    logic [30:0] total;

    if (rank < TAPS) begin : g_slot
      assign rank_key[rank] = list_key[rank];
    end else begin : g_new
      assign rank_key[rank] = new_key;
    end

    assign complement     = ~rank_key[rank];
    assign partial_sum    = {1'b0, ahead_real ^ ahead_imag ^ complement};
    assign partial_carry  = {(ahead_real & ahead_imag) | (ahead_real & complement) | (ahead_imag & complement), 1'b0};

    cpe_prefix_adder #(.WIDTH(31)) u_rank_adder (
      .a   (partial_sum),
      .b   (partial_carry),
      .sum (total)
    );

    assign rank_above[rank] = total[30];
  end

  assign ahead_list = rank_above[TAPS-1:0];
  assign ahead_new  = rank_above[TAPS];
  assign slot_above = {TAPS{s3_first}} | ~list_valid | s3_key_above;

  assign list_valid_next = ~insert ? list_valid : (s3_first ? TAPS'(1) : {list_valid[TAPS-2:0], 1'b1});

  for (genvar slot = 0; slot < TAPS; slot++) begin : g_ahead
    if (slot == 0) begin : g_top
      assign key_above_next[slot] = (insert & slot_above[slot]) ? ahead_new : ahead_list[slot];
    end else begin : g_below
      assign key_above_next[slot] = ~(insert & slot_above[slot]) ? ahead_list[slot]
                                  : (slot_above[slot-1] ? ahead_list[slot-1] : ahead_new);
    end
  end

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      slot_open <= '0;
    end else begin
      slot_open <= {TAPS{s2_valid}} & ({TAPS{s2_first}} | ~list_valid_next | key_above_next);
    end
  end

  for (genvar slot = 0; slot < TAPS; slot++) begin : g_list
    logic        slot_clk;
    logic [29:0] key;
    logic [29:0] key_in;

    assign above[slot] = s3_first | ~list_valid[slot] | (new_key > list_key[slot]);

    if (slot == 0) begin : g_top
      assign key_in = new_key;
    end else begin : g_below
      assign key_in = above[slot-1] ? list_key[slot-1] : new_key;
    end

    assign slot_enable[slot] = (slot_open[slot] & ~stall) | reset;

    cpe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key <= key_in;
    end

    assign list_key[slot] = key;
  end

  cpe_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (insert | reset),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset) begin
      list_valid <= '0;
    end else begin
      list_valid <= s3_first ? TAPS'(1) : {list_valid[TAPS-2:0], 1'b1};
    end
  end

  // final list and threshold product at the end of the profile
  logic [23:0] final_power [TAPS];
  logic [5:0]  final_index [TAPS];
  logic [31:0] product_high;
  logic [31:0] product_low;
  logic [39:0] product;
  logic [23:0] peak;
  logic        final_clk;

  assign peak = list_key[0][29:6];

  cpe_clock_gate u_final_gate (
    .clk         (clk),
    .enable      ((end_strobe[0] & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    for (int slot = 0; slot < TAPS; slot++) begin
      final_power[slot] <= list_key[slot][29:6];
      final_index[slot] <= ~list_key[slot][5:0];
    end
    product_high <= 32'(ending_threshold[15:8]) * 32'(peak);
    product_low  <= 32'(ending_threshold[7:0]) * 32'(peak);
  end

  logic product_clk;

  cpe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((end_strobe[1] & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {product_high, 8'd0} + 40'(product_low);
  end

  // threshold against the peak
  logic [TAPS-1:0] keep;
  logic            keep_clk;

  cpe_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      ((end_strobe[2] & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    for (int slot = 0; slot < TAPS; slot++) begin
      keep[slot] <= {final_power[slot], 16'd0} >= product;
    end
  end

  // place of each kept bin in delay order
  logic [2:0] place [TAPS];
  logic [3:0] kept;
  logic       place_clk;

  cpe_clock_gate u_place_gate (
    .clk         (clk),
    .enable      ((end_strobe[3] & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    for (int slot = 0; slot < TAPS; slot++) begin
      logic [2:0] earlier;
      earlier = 3'd0;
      for (int other = 0; other < TAPS; other++) begin
        if (keep[other] && final_index[other] < final_index[slot]) begin
          earlier = earlier + 3'd1;
        end
      end
      place[slot] <= earlier;
    end
    begin
      logic [3:0] total;
      total = 4'd0;
      for (int slot = 0; slot < TAPS; slot++) begin
        total = total + 4'(keep[slot]);
      end
      kept <= total;
    end
  end

  // descriptor taps, then the result waits for the output register
  logic [TAPS-1:0] tap_valid;
  logic [47:0]     tap_index;
  logic            result_valid;
  logic            result_clk;
  logic            result_load;
  logic            move;
  logic            handover;

  assign result_load = end_strobe[4] & ~stall;
  assign handover    = block_valid & block_ready & ~stall;
  assign move        = result_valid & (~block_valid | handover);

  cpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [5:0] delay;
      delay = 6'd0;
      for (int slot = 0; slot < TAPS; slot++) begin
        if (keep[slot] && place[slot] == 3'(tap)) begin
          delay = delay | final_index[slot];
        end
      end
      tap_valid[tap]          <= 4'(tap) < kept;
      tap_index[6*tap +: 6]   <= delay;
    end
  end

  logic handshake_clk;

  cpe_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (((result_load | move | handover) & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      block_valid  <= 1'b0;
    end else begin
      result_valid <= result_load | (result_valid & ~move);
      block_valid  <= move | (block_valid & ~handover);
    end
  end

  // Descriptor register. The block record stays in place until the next
  // block's last bin, which comes long after the result has moved on.
  logic output_clk;

  cpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((move & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    block_tag       <= ending_tag;
    block_discard   <= ending_discard;
    block_half      <= ending_half;
    block_user      <= ending_user;
    block_port      <= ending_port;
    block_reselect  <= ending_reselect;
    block_tap_valid <= tap_valid;
    block_tap_index <= tap_index;
    block_step      <= ending_step;
    block_floor     <= ending_floor;
  end

  // profile halves, reserved at admission
  logic [1:0] half_busy;
  logic [1:0] half_set;
  logic [1:0] half_clear;
  logic       half_clk;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_set[half]   = admit & (half_next == 1'(half));
    assign half_clear[half] = (~stall & profile_release & (profile_release_half == 1'(half)))
                            | (handover & block_discard & (block_half == 1'(half)));
  end

  assign half_ready = ~&half_busy;
  assign half_next  = half_busy[0];

  cpe_clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((|half_set) | (|half_clear) | reset),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (reset) begin
      half_busy <= 2'b00;
    end else begin
      half_busy <= (half_busy & ~half_clear) | half_set;
    end
  end

`ifndef SYNTHESIS
  // The checks run from a reset on. A shift edge (scan_en high) stops them
  // until the next reset: in shift every register loads its functional
  // input, so the invariants need not hold.
  logic checks_armed = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_on = checks_armed & ~reset & ~scan_en;

  // invariants
  admit_free_half: assert property (@(posedge clk) disable iff (!checks_on) !admit || (half_ready && !stall))
    else $error("block admitted without a free profile half");

  release_busy_half: assert property (@(posedge clk) disable iff (!checks_on)
      !(profile_release && !stall) || half_busy[profile_release_half])
    else $error("release of a profile half that holds no block");

  full_list_at_end: assert property (@(posedge clk) disable iff (!checks_on) !end_strobe[0] || &list_valid)
    else $error("profile ended with fewer than eight bins");

  record_not_replaced: assert property (@(posedge clk) disable iff (!checks_on)
      !(take && bin_position == 6'd63 && result_valid))
    else $error("block record replaced while a descriptor result waits");

  result_not_lost: assert property (@(posedge clk) disable iff (!checks_on) !(result_load && result_valid && !move))
    else $error("descriptor result overwritten before it moved");

  // Slot gate enables against their direct form

  always_ff @(posedge clk) begin
    if (checks_on) begin
      slot_gate_direct: assert (slot_enable == (({TAPS{insert}} & above) | {TAPS{reset}}))
        else $error("g_list[*].u_slot_gate enable differs from (insert & above[slot]) | reset");
    end
  end
`endif

endmodule
