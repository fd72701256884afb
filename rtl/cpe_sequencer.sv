// Sequencer: stream slots on a fixed grid, per-slot decisions, clear flags,
// readbacks and the bank sweep after reset. Each slot is decided three cycles
// before its bank read and then walks the schedule vector, one bit per cycle
// of age, which the spine units decode. Commands wait for the blocks ahead of
// them, and a reply follows the forecast beats still due when it was issued.
module cpe_sequencer #(
  parameter int LANES = 4,
  localparam int AGES = cpe_schedule_pkg::beat_cycle(LANES, 1) + 1
) (
  input  logic                   clk,
  input  logic                   reset_s1,
  input  logic                   scan_en,
  input  logic                   stall_request,
  output logic                   init_done,

  // block descriptors
  input  logic                   block_valid,
  output logic                   block_ready,
  input  logic [3:0]             block_tag,
  input  logic                   block_discard,
  input  logic                   block_half,
  input  logic [2:0]             block_user,
  input  logic [1:0]             block_port,
  input  logic                   block_reselect,
  input  logic [7:0]             block_tap_valid,
  input  logic [47:0]            block_tap_index,
  input  logic [15:0]            block_step,
  input  logic [23:0]            block_floor,

  // command queue
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [1:0]             cmd_kind,
  input  logic                   cmd_all,
  input  logic [2:0]             cmd_user,
  input  logic [3:0]             cmd_bank,
  input  logic [7:0]             cmd_address,
  input  logic [63:0]            cmd_data,
  input  logic [3:0]             cmd_tag,

  // profile buffer
  output logic                   profile_release,
  output logic                   profile_release_half,
  output logic                   profile_read,
  output logic                   profile_read_half,
  output logic [5:0]             profile_read_index,
  input  logic [23:0]            profile_sample,

  // schedule and per-slot values for the spine and the lanes
  output logic [AGES-1:0]        schedule,
  output logic                   slot_start,
  output logic [7:0]             slot_stream,
  output logic                   slot_zero_weights,
  output logic                   slot_zero_history,
  output logic                   slot_store,
  input  logic [6:0]             tap_read,
  output logic [6:0]             tap_write,
  output logic [23:0]            sample,
  output logic [15:0]            step,
  output logic [23:0]            floor,

  // readback
  output logic [LANES-1:0]       readback_start,
  output logic                   readback_weights,
  output logic [7:0]             readback_address,
  input  logic [LANES-1:0][63:0] readback_data,

  // output beats
  output logic                   beat_load,
  output logic [15:0]            beat_user,
  output logic                   reply_load,
  output logic [63:0]            reply_data,
  output logic [15:0]            reply_user
);

  import cpe_schedule_pkg::*;

  localparam int SLOT = slot_cycles(LANES);
  localparam int WRITE = write_cycle(LANES);
  localparam int TAP = 1;
  localparam int FLAGS = 2;
  localparam int SAMPLE = 4;
  localparam int BEAT_0 = beat_cycle(LANES, 0);
  localparam int BEAT_1 = beat_cycle(LANES, 1);
  localparam int RECORD_0 = 20;
  localparam int RECORD_1 = BEAT_0 + 5;

  localparam logic [1:0] KIND_CLEAR = 2'd0;
  localparam logic [1:0] KIND_BANK = 2'd2;

  // region reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;
  logic            active;

  always_ff @(posedge clk) begin
    reset <= reset_s1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_request;
    end
  end

  assign active = ~stall;

  // bank sweep: the lanes write word n at edge q+2+n, and init_done follows
  // the last word
  logic [7:0] sweep_address;
  logic       sweep_clk;

  cpe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((~init_done & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_address <= 8'd0;
      init_done     <= 1'b0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
      init_done     <= sweep_address == 8'd255;
    end
  end

  // descriptor register, filled only in active cycles like the selector's side
  logic        descriptor_full;
  logic [3:0]  descriptor_tag;
  logic        descriptor_discard;
  logic        descriptor_half;
  logic [4:0]  descriptor_pair;
  logic        descriptor_reselect;
  logic [7:0]  descriptor_tap_valid;
  logic [47:0] descriptor_tap_index;
  logic [15:0] descriptor_step;
  logic [23:0] descriptor_floor;
  logic        descriptor_take;
  logic        descriptor_clk;

  assign block_ready     = ~descriptor_full & active;
  assign descriptor_take = block_valid & block_ready;

  cpe_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_take | reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_tag       <= block_tag;
    descriptor_discard   <= block_discard;
    descriptor_half      <= block_half;
    descriptor_pair      <= {block_user, block_port};
    descriptor_reselect  <= block_reselect;
    descriptor_tap_valid <= block_tap_valid;
    descriptor_tap_index <= block_tap_index;
    descriptor_step      <= block_step;
    descriptor_floor     <= block_floor;
  end

  // command register, which keeps taking commands during the stall
  logic        command_full;
  logic [1:0]  command_kind;
  logic        command_all;
  logic [2:0]  command_user;
  logic [3:0]  command_bank;
  logic [7:0]  command_address;
  logic [63:0] command_data;
  logic [3:0]  command_tag;
  logic        command_take;
  logic        command_done;
  logic        command_clk;

  assign cmd_ready    = ~command_full;
  assign command_take = cmd_valid & ~command_full;

  cpe_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take | reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_kind    <= cmd_kind;
    command_all     <= cmd_all;
    command_user    <= cmd_user;
    command_bank    <= cmd_bank;
    command_address <= cmd_address;
    command_data    <= cmd_data;
    command_tag     <= cmd_tag;
  end

  // slot decision
  logic       slot_request;
  logic       decide;
  logic       retire_discard;
  logic       block_clear;
  logic       first_slot;
  logic [2:0] tap_number;
  logic [3:0] blocks_done;
  logic [5:0] phase;
  logic       last_slot;
  logic       write_pending;
  logic       control_clk;

  // Slots start only on a fixed grid of SLOT cycles, since the reservation
  // table keeps the passes apart modulo SLOT and not for any larger gap.
  // A block may start once no command ahead of it is left. A command the
  // queue holds but this register has not taken yet counts as ahead.
  assign first_slot     = tap_number == 3'd0;
  assign block_clear    = ~(command_full & (command_tag == descriptor_tag)) & ~(~command_full & cmd_valid);
  assign decide         = active & init_done & descriptor_full & ~descriptor_discard & (phase == 6'd0)
                          & (~first_slot | block_clear);
  assign retire_discard = active & descriptor_full & descriptor_discard & block_clear;
  assign last_slot      = tap_number == 3'd7;
  assign write_pending  = slot_start | slot_request | (|schedule[WRITE:0]);

  cpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active | descriptor_take | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      descriptor_full <= 1'b0;
      tap_number      <= 3'd0;
      blocks_done     <= 4'd0;
      phase           <= 6'd0;
      slot_start      <= 1'b0;
      slot_request    <= 1'b0;
      schedule        <= '0;
    end else begin
      if (descriptor_take) begin
        descriptor_full <= 1'b1;
      end else if ((decide & last_slot) | retire_discard) begin
        descriptor_full <= 1'b0;
      end
      if (active) begin
        if (decide) begin
          tap_number <= tap_number + 3'd1;
        end
        if ((decide & last_slot) | retire_discard) begin
          blocks_done <= blocks_done + 4'd1;
        end
        phase        <= (phase == 6'(SLOT - 1)) ? 6'd0 : phase + 6'd1;
        slot_start   <= decide;
        slot_request <= slot_start;
        schedule     <= {schedule[AGES-2:0], slot_request};
      end
    end
  end

  // slot record, fixed at the decision
  logic       record_reselect;
  logic       record_new_valid;
  logic [5:0] record_new_index;
  logic       record_clear;
  logic       record_half;
  logic       record_last;
  logic       record_clk;
  logic       clear_now;
  logic [7:0] stream_now;

  logic [255:0] clear_pending;

  assign stream_now = {descriptor_pair, tap_number};
  assign clear_now  = clear_pending[stream_now];

  cpe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (decide | reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    slot_stream      <= stream_now;
    record_reselect  <= descriptor_reselect;
    record_new_valid <= descriptor_tap_valid[tap_number];
    record_new_index <= descriptor_tap_valid[tap_number] ? descriptor_tap_index[6*tap_number +: 6] : 6'd0;
    record_clear     <= clear_now;
    record_half      <= descriptor_half;
    record_last      <= last_slot;
  end

  // block settings, switched at the block's first slot
  logic settings_clk;

  cpe_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      ((decide & first_slot) | reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    step  <= descriptor_step;
    floor <= descriptor_floor;
  end

  // stored tap from lane 3, one register at the spine end
  logic [6:0] stored_tap;
  logic       tap_clk;

  cpe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((schedule[TAP] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    stored_tap <= tap_read;
  end

  // slot flags
  logic [6:0] tap_after;
  logic       changed;
  logic       valid_after;
  logic       restore;
  logic       zero_sample;
  logic       flags_clk;

  assign changed     = record_reselect & ({record_new_valid, record_new_index} != stored_tap);
  assign tap_after   = record_reselect ? {record_new_valid, record_new_index} : stored_tap;
  assign valid_after = tap_after[6];
  assign restore     = schedule[FLAGS] & active & record_clear & ~valid_after;

  cpe_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      ((schedule[FLAGS] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset) begin
      slot_zero_weights <= 1'b0;
      slot_zero_history <= 1'b0;
      slot_store        <= 1'b0;
      zero_sample       <= 1'b0;
    end else begin
      slot_zero_weights <= record_clear | changed;
      slot_zero_history <= changed;
      slot_store        <= valid_after | changed;
      zero_sample       <= ~valid_after;
    end
  end

  always_ff @(posedge flags_clk) begin
    tap_write <= tap_after;
  end

  // profile sample request, one active cycle
  logic request_clk;

  cpe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (((schedule[FLAGS] | profile_read) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      profile_read <= 1'b0;
    end else begin
      profile_read <= schedule[FLAGS] & valid_after;
    end
  end

  always_ff @(posedge request_clk) begin
    profile_read_half  <= record_half;
    profile_read_index <= tap_after[5:0];
  end

  // new sample, zero for a stream that becomes not valid
  logic sample_clk;

  cpe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((schedule[SAMPLE] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= zero_sample ? 24'd0 : profile_sample;
  end

  // the half is released once the block's last slot has its sample
  logic release_clk;

  cpe_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (reset) begin
      profile_release <= 1'b0;
    end else begin
      profile_release <= schedule[SAMPLE] & record_last;
    end
  end

  always_ff @(posedge release_clk) begin
    profile_release_half <= record_half;
  end

  // beat records: stream, tap index and send, staged so that each beat
  // still finds its own slot's record
  logic [14:0] record_beat;
  logic [14:0] record_beat_0;
  logic [14:0] record_beat_1;
  logic        beat_record_clk;
  logic        beat_record_0_clk;
  logic        beat_record_1_clk;
  logic        beat_0;
  logic        beat_1;

  cpe_clock_gate u_beat_record_gate (
    .clk         (clk),
    .enable      ((schedule[FLAGS] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_record_clk)
  );

  always_ff @(posedge beat_record_clk) begin
    record_beat <= {valid_after, tap_after[5:0], slot_stream};
  end

  cpe_clock_gate u_beat_record_0_gate (
    .clk         (clk),
    .enable      ((schedule[RECORD_0] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_record_0_clk)
  );

  always_ff @(posedge beat_record_0_clk) begin
    record_beat_0 <= record_beat;
  end

  cpe_clock_gate u_beat_record_1_gate (
    .clk         (clk),
    .enable      ((schedule[RECORD_1] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_record_1_clk)
  );

  always_ff @(posedge beat_record_1_clk) begin
    record_beat_1 <= record_beat_0;
  end

  assign beat_0    = schedule[BEAT_0] & record_beat_0[14];
  assign beat_1    = schedule[BEAT_1] & record_beat_1[14];
  assign beat_load = (beat_0 | beat_1) & active;
  assign beat_user = beat_1 ? {record_beat_1[13:8], 2'b01, record_beat_1[7:0]}
                            : {record_beat_0[13:8], 2'b00, record_beat_0[7:0]};

  // forecast beats still due, counted from the flags to the push
  logic [2:0] beats_due;
  logic [2:0] beats_due_next;
  logic       due_clk;

  assign beats_due_next = beats_due + ((schedule[FLAGS] & active & valid_after) ? 3'd2 : 3'd0)
                          - 3'(beat_load);

  cpe_clock_gate u_due_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    if (reset) begin
      beats_due <= 3'd0;
    end else begin
      beats_due <= beats_due_next;
    end
  end

  // commands
  logic       ahead_issued;
  logic       apply_clear;
  logic       issue_readback;
  logic       bank_read;
  logic       bank_zero;
  logic       reply_full;
  logic       reply_ready;
  logic       reply_push;
  logic [2:0] reply_wait;
  logic [2:0] readback_stage;
  logic [1:0] readback_lane;
  logic [3:0] bank_count;

  assign bank_count     = 4'(2 * LANES);
  assign ahead_issued   = command_full & (blocks_done == command_tag);
  assign apply_clear    = active & ahead_issued & (command_kind == KIND_CLEAR);
  assign issue_readback = active & ahead_issued & (command_kind != KIND_CLEAR) & ~write_pending & ~reply_full;
  assign bank_read      = command_kind == KIND_BANK;
  assign bank_zero      = (command_bank >= bank_count) | (command_bank[0] & clear_pending[command_address]);
  assign command_done   = apply_clear | issue_readback;
  assign reply_push     = active & reply_full & reply_ready & (reply_wait == 3'd0) & ~beat_load;
  assign reply_load     = reply_push;

  // The queue hands over commands during the stall too, so the full flag
  // has its own gate rather than the stall-held control gate.
  logic command_state_clk;

  cpe_clock_gate u_command_state_gate (
    .clk         (clk),
    .enable      (command_take | command_done | reset),
    .test_enable (scan_en),
    .gated_clk   (command_state_clk)
  );

  always_ff @(posedge command_state_clk) begin
    if (reset) begin
      command_full <= 1'b0;
    end else if (command_take) begin
      command_full <= 1'b1;
    end else if (command_done) begin
      command_full <= 1'b0;
    end
  end

  // clear flags, by user
  for (genvar u = 0; u < 8; u++) begin : g_user
    logic [31:0] consume;
    logic [31:0] set_back;
    logic        set_all;
    logic        flag_clk;

    assign set_all = apply_clear & (command_all | (command_user == 3'(u)));

    for (genvar t = 0; t < 32; t++) begin : g_stream
      assign consume[t]  = decide & (stream_now == 8'(32 * u + t));
      assign set_back[t] = restore & (slot_stream == 8'(32 * u + t));
    end

    cpe_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      ((|consume) | (|set_back) | set_all | reset),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    logic [31:0] flags;

    always_ff @(posedge flag_clk) begin
      if (reset) begin
        flags <= '0;
      end else begin
        flags <= (flags & ~consume) | set_back | {32{set_all}};
      end
    end

    assign clear_pending[32*u +: 32] = flags;
  end

  // readback request to one lane, and the reply three cycles later
  logic readback_clk;
  logic readback_address_clk;

  cpe_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (reset) begin
      readback_start <= '0;
      readback_stage <= 3'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        readback_start[l] <= issue_readback & bank_read & ~bank_zero & (command_bank[3:1] == 3'(l));
      end
      readback_stage <= {readback_stage[1:0], |readback_start};
    end
  end

  cpe_clock_gate u_readback_address_gate (
    .clk         (clk),
    .enable      ((issue_readback & bank_read) | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_address_clk)
  );

  always_ff @(posedge readback_address_clk) begin
    readback_weights <= command_bank[0];
    readback_address <= command_address;
    readback_lane    <= command_bank[2:1];
  end

  // reply register: exempt from the stall, with its own enables
  logic reply_state_clk;
  logic reply_data_clk;
  logic reply_capture;

  assign reply_capture = active & readback_stage[2];

  cpe_clock_gate u_reply_state_gate (
    .clk         (clk),
    .enable      (issue_readback | reply_capture | reply_push | beat_load | reset),
    .test_enable (scan_en),
    .gated_clk   (reply_state_clk)
  );

  always_ff @(posedge reply_state_clk) begin
    if (reset) begin
      reply_full  <= 1'b0;
      reply_ready <= 1'b0;
      reply_wait  <= 3'd0;
    end else begin
      if (issue_readback) begin
        reply_full  <= 1'b1;
        reply_ready <= ~bank_read | bank_zero;
        reply_wait  <= beats_due - 3'(beat_load);
      end else begin
        if (reply_capture) begin
          reply_ready <= 1'b1;
        end
        if (reply_push) begin
          reply_full <= 1'b0;
        end
        if (beat_load && reply_wait != 3'd0) begin
          reply_wait <= reply_wait - 3'd1;
        end
      end
    end
  end

  cpe_clock_gate u_reply_data_gate (
    .clk         (clk),
    .enable      (issue_readback | reply_capture | reset),
    .test_enable (scan_en),
    .gated_clk   (reply_data_clk)
  );

  // Only the fields of the reply's tuser that vary are registers; bits 15,
  // 9 and 8 are the constants 0, 1 and 0 of every reply beat (interface,
  // section Output stream), so no register holds a value that only its first
  // write sets.
  logic       reply_bank_read;
  logic [3:0] reply_bank;
  logic [7:0] reply_address;

  always_ff @(posedge reply_data_clk) begin
    if (issue_readback) begin
      reply_data      <= bank_read ? 64'd0 : command_data;
      reply_bank_read <= bank_read;
      reply_bank      <= bank_read ? command_bank : 4'd0;
      reply_address   <= command_address;
    end else begin
      reply_data <= readback_data[readback_lane];
    end
  end

  assign reply_user = {1'b0, reply_bank_read, reply_bank, 2'b10, reply_address};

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

  // checks
  tag_in_order: assert property (@(posedge clk) disable iff (!checks_on)
      !((decide && first_slot) || retire_discard) || descriptor_tag == blocks_done)
    else $error("block %0d started out of order", descriptor_tag);

  command_in_order: assert property (@(posedge clk) disable iff (!checks_on)
      !command_full || (command_tag - blocks_done) < 4'd8)
    else $error("command tag %0d too far from the blocks issued", command_tag);

  beats_counted: assert property (@(posedge clk) disable iff (!checks_on) !(beat_load && beats_due == 3'd0))
    else $error("forecast beat without a slot that sends");
`endif

endmodule
