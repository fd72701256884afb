// Input stream slave, block framing and configuration packets.
//
// Beats land in a two-entry skid buffer behind the registered s_axis_tready,
// and its input side keeps running during the stall. We handle the head of
// the buffer in input order. Estimates go to the transform when it takes
// them and configuration beats are parsed here, so a setting, reselect mark
// or command sees exactly the blocks whose first beat went ahead of it.
module cpe_ingress #(
  parameter int LANES = cpe_tables_pkg::LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_s1,
  input  logic        scan_en,
  input  logic        stall_request,
  input  logic        init_done,

  input  logic [31:0] s_axis_tdata,
  input  logic [13:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        sample_first,
  output logic        sample_last,
  output logic        sample_good,
  output logic [2:0]  sample_user,
  output logic [1:0]  sample_port,
  output logic [3:0]  sample_tag,
  output logic        sample_reselect,
  output logic [15:0] sample_step,
  output logic [15:0] sample_threshold,
  output logic [23:0] sample_floor,
  input  logic        sample_take,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic        cmd_all,
  output logic [2:0]  cmd_user,
  output logic [3:0]  cmd_bank,
  output logic [7:0]  cmd_address,
  output logic [63:0] cmd_data,
  output logic [3:0]  cmd_tag
);

  localparam logic [3:0] SET_STEP   = 4'h1;
  localparam logic [3:0] SET_THRESH = 4'h2;
  localparam logic [3:0] SET_FLOOR  = 4'h3;
  localparam logic [3:0] RESELECT   = 4'h4;
  localparam logic [3:0] CLEAR      = 4'h5;
  localparam logic [3:0] READ_REG   = 4'h6;
  localparam logic [3:0] READ_BANK  = 4'h7;

  localparam logic [1:0] KIND_CLEAR     = 2'd0;
  localparam logic [1:0] KIND_REGISTER  = 2'd1;
  localparam logic [1:0] KIND_BANK      = 2'd2;

  localparam logic [15:0] STEP_RESET      = 16'h0800;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0CCD;
  localparam logic [23:0] FLOOR_RESET     = 24'h000400;
  localparam logic [35:0] ID_VALUE        = {4'(LANES), 32'h43504531};
  localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
  localparam logic [7:0]  REVISION_MINOR  = 8'd3;
  localparam logic [7:0]  METAL_REVISION  = 8'd0;

  // region reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_s1;
    stall <= stall_request;
  end

  // skid buffer, input side and count run during the stall
  logic [38:0] skid_beat [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        push;
  logic        pop;
  logic        skid_clk;

  assign push = s_axis_tvalid & s_axis_tready;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // The port's valid comes from the west pins, so it enters each entry's
  // enable in the last cell, after the registered ready and write pointer.
  logic [1:0]  entry_enable;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic        entry_clk;
    logic        entry_open;
    logic [38:0] beat;

    assign entry_open          = s_axis_tready & (skid_write == 1'(entry));
    assign entry_enable[entry] = (s_axis_tvalid & entry_open) | reset;

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {s_axis_tlast, s_axis_tuser[13], s_axis_tuser[4:0], s_axis_tdata};
    end

    assign skid_beat[entry] = beat;
  end

  // the occasion number is carried for the host only
  logic unused_occasion;

  assign unused_occasion = ^s_axis_tuser[12:5];

  cpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push | pop | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_write <= skid_write ^ push;
      skid_read  <= skid_read ^ pop;
      skid_count <= skid_count_next;
    end
  end

  // The ready register resets at the edge that samples rst_n low and stays
  // low through both stages and the bank sweep, so that no beat is taken
  // once the reset has been sampled.
  always_ff @(posedge clk) begin
    if (~rst_n | reset_s1) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= init_done & ~reset & (skid_count_next != 2'd2);
    end
  end

  // head of the buffer
  logic [38:0] head;
  logic        head_valid;
  logic        head_config;
  logic        head_last;
  logic [2:0]  head_user;
  logic [1:0]  head_port;
  logic [4:0]  head_pair;
  logic [3:0]  opcode;

  assign head        = skid_beat[skid_read];
  assign head_valid  = skid_count != 2'd0;
  assign head_last   = head[38];
  assign head_config = head[37];
  assign head_port   = head[36:35];
  assign head_user   = head[34:32];
  assign head_pair   = {head_user, head_port};
  assign opcode      = head[31:28];

  // settings, reselect marks and block counters
  logic [15:0] step;
  logic [15:0] threshold;
  logic [23:0] floor;
  logic [31:0] reselect_mark;
  logic [31:0] blocks;
  logic [31:0] discards;
  logic [3:0]  started;
  logic [5:0]  beat_count;
  logic        first_beat;
  logic        final_beat;
  logic [4:0]  block_pair;
  logic        block_reselect;

  // estimates to the transform
  logic take;
  logic block_end;
  logic block_discard;

  assign sample_valid     = head_valid & ~head_config;
  assign sample_data      = head[31:0];
  assign sample_first     = beat_count == 6'd0;
  assign sample_last      = head_last | (beat_count == 6'd63);
  assign sample_good      = head_last & (beat_count == 6'd63);
  assign sample_user      = head_user;
  assign sample_port      = head_port;
  assign sample_tag       = started;
  assign sample_reselect  = reselect_mark[head_pair];
  assign sample_step      = step;
  assign sample_threshold = threshold;
  assign sample_floor     = floor;

  assign take          = sample_valid & sample_take;
  assign block_end     = take & sample_last;
  assign block_discard = block_end & ~sample_good;

  // configuration packets, held by the stall like the rest of the output side
  logic parse;
  logic command_opcode;
  logic window_full;
  logic drop_window;
  logic queued;
  logic queue_room;
  logic queue_push;
  logic drop;

  // A clear or readback that reaches the head inside a block, with five kept
  // since the first beat of the block before, is dropped. It then parses like
  // an unknown opcode, so it leaves the skid buffer even with the queue full.
  assign command_opcode = (opcode == CLEAR) | (opcode == READ_REG) | (opcode == READ_BANK);
  assign drop_window    = ~sample_first & window_full;
  assign queued         = command_opcode & ~drop_window;
  assign parse          = head_valid & head_config & ~stall & (~queued | queue_room);
  assign queue_push     = parse & queued;
  assign drop           = head_valid & head_config & ~stall & command_opcode & drop_window;
  assign pop            = take | parse;

  // settings
  logic step_write;
  logic threshold_write;
  logic floor_write;
  logic step_clk;
  logic threshold_clk;
  logic floor_clk;

  assign step_write      = parse & (opcode == SET_STEP);
  assign threshold_write = parse & (opcode == SET_THRESH);
  assign floor_write     = parse & (opcode == SET_FLOOR);

  cpe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_write | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  cpe_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write | reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  cpe_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (floor_write | reset),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      step <= STEP_RESET;
    end else begin
      step <= head[15:0];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= head[15:0];
    end
  end

  always_ff @(posedge floor_clk) begin
    if (reset) begin
      floor <= FLOOR_RESET;
    end else begin
      floor <= head[23:0];
    end
  end

  // Reselect marks. A block consumes its mark at its first beat. A discarded
  // block puts it back at its end, where the pair comes from the first beat
  // (the same beat for a one-beat block).
  logic        mark_set;
  logic        mark_write;
  logic [4:0]  end_pair;
  logic        end_reselect;
  logic [31:0] mark_next;
  logic        mark_clk;
  logic        mark_enable;

  assign mark_set     = parse & (opcode == RESELECT);
  assign end_pair     = sample_first ? head_pair : block_pair;
  assign end_reselect = sample_first ? reselect_mark[head_pair] : block_reselect;
  assign mark_write   = mark_set | (take & sample_first) | block_discard;
  assign mark_enable  = (take & (first_beat | (head_last ^ final_beat)))
                      | (head_valid & head_config & ~stall & (opcode == RESELECT))
                      | reset;

  always_comb begin
    mark_next = reselect_mark;
    if (take & sample_first) begin
      mark_next[head_pair] = 1'b0;
    end
    if (block_discard & end_reselect) begin
      mark_next[end_pair] = 1'b1;
    end
    if (mark_set) begin
      if (head[0]) begin
        mark_next = '1;
      end else begin
        mark_next[head_pair] = 1'b1;
      end
    end
  end

  cpe_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_enable),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (reset) begin
      reselect_mark <= '1;
    end else begin
      reselect_mark <= mark_next;
    end
  end

  // framing
  logic frame_clk;

  cpe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      beat_count     <= 6'd0;
      first_beat     <= 1'b1;
      final_beat     <= 1'b0;
      started        <= 4'd0;
      block_pair     <= 5'd0;
      block_reselect <= 1'b0;
    end else begin
      beat_count <= sample_last ? 6'd0 : beat_count + 6'd1;
      first_beat <= sample_last;
      final_beat <= ~sample_last & (beat_count == 6'd62);
      if (sample_first) begin
        started        <= started + 4'd1;
        block_pair     <= head_pair;
        block_reselect <= reselect_mark[head_pair];
      end
    end
  end

  // block counters
  logic blocks_clk;
  logic discards_clk;
  logic blocks_enable;
  logic discards_enable;

  assign blocks_enable   = (take & head_last & final_beat) | reset;
  assign discards_enable = (take & (head_last ^ final_beat)) | reset;

  cpe_clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (blocks_enable),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  cpe_clock_gate u_discards_gate (
    .clk         (clk),
    .enable      (discards_enable),
    .test_enable (scan_en),
    .gated_clk   (discards_clk)
  );

  always_ff @(posedge blocks_clk) begin
    if (reset) begin
      blocks <= 32'd0;
    end else begin
      blocks <= blocks + 32'd1;
    end
  end

  always_ff @(posedge discards_clk) begin
    if (reset) begin
      discards <= 32'd0;
    end else begin
      discards <= discards + 32'd1;
    end
  end

  // Command window
  // A clear or readback packet that reaches the head inside a block is
  // dropped once five have been kept since the first beat of the block before
  // it. kept_block counts the commands kept since the first beat of the
  // latest block and kept_window those since the first beat of the block
  // before it; both saturate at the limit. The first block after reset has no
  // block before it, so its window starts at its own first beat, and the
  // commands ahead of it are not counted.
  localparam logic [2:0] WINDOW_LIMIT = 3'd5;

  logic [2:0] kept_block;
  logic [2:0] kept_window;
  logic       block_seen;
  logic       block_start;
  logic       window_clk;
  logic       window_enable;

  assign block_start   = take & sample_first;
  assign window_full   = kept_window == WINDOW_LIMIT;
  assign window_enable = (take & first_beat)
                       | (head_valid & head_config & ~stall & command_opcode & queue_room & (first_beat | ~window_full))
                       | reset;

  cpe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      block_seen  <= 1'b0;
      kept_block  <= 3'd0;
      kept_window <= 3'd0;
    end else if (block_start) begin
      block_seen  <= 1'b1;
      kept_block  <= 3'd0;
      kept_window <= block_seen ? kept_block : 3'd0;
    end else begin
      if (kept_block != WINDOW_LIMIT) begin
        kept_block <= kept_block + 3'd1;
      end
      if (kept_window != WINDOW_LIMIT) begin
        kept_window <= kept_window + 3'd1;
      end
    end
  end

  // dropped commands, saturating at 15
  logic [3:0] drops;
  logic       drops_clk;

  cpe_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      ((drop & (drops != 4'hF)) | reset),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (reset) begin
      drops <= 4'd0;
    end else begin
      drops <= drops + 4'd1;
    end
  end

  // Metal revision
  // Each bit comes from a kit tie cell of its own, which the flow keeps in
  // place beside a spare tie of the other value. A metal-only change then
  // flips a bit by moving one connection.
  logic [7:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal_revision
    if (METAL_REVISION[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (metal_revision[bit_index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (metal_revision[bit_index])
      );
    end
  end

  // register value, captured when the packet is parsed
  logic [35:0] register_value;

  always_comb begin
    case (head[3:0])
      4'h0:    register_value = ID_VALUE;
      4'h1:    register_value = {20'd0, step};
      4'h2:    register_value = {20'd0, threshold};
      4'h3:    register_value = {12'd0, floor};
      4'h4:    register_value = {4'd0, blocks};
      4'h5:    register_value = {4'd0, discards};
      4'h6:    register_value = {12'd0, REVISION_MAJOR, REVISION_MINOR, metal_revision};
      4'h7:    register_value = {32'd0, drops};
      default: register_value = 36'd0;
    endcase
  end

  // Command queue. It runs during the stall, and a command waits at the head
  // of the skid buffer while the queue is full.
  localparam int QUEUE_DEPTH = 4;

  logic [57:0] queue_entry [QUEUE_DEPTH];
  logic [57:0] command;
  logic [57:0] queue_head;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_clk;

  always_comb begin
    command = {started, KIND_CLEAR, head[0], head_user, 4'd0, 8'd0, 36'd0};
    if (opcode == READ_REG) begin
      command = {started, KIND_REGISTER, 1'b0, 3'd0, 4'd0, {4'd0, head[3:0]}, register_value};
    end else if (opcode == READ_BANK) begin
      command = {started, KIND_BANK, 1'b0, 3'd0, head[11:8], head[7:0], 36'd0};
    end
  end

  assign queue_room = queue_count != 3'(QUEUE_DEPTH);
  assign queue_pop  = cmd_valid & cmd_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [57:0] stored;

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_write == 2'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= command;
    end

    assign queue_entry[entry] = stored;
  end

  cpe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | queue_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, queue_push};
      queue_read  <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  assign queue_head  = queue_entry[queue_read];
  assign cmd_valid   = queue_count != 3'd0;
  assign cmd_tag     = queue_head[57:54];
  assign cmd_kind    = queue_head[53:52];
  assign cmd_all     = queue_head[51];
  assign cmd_user    = queue_head[50:48];
  assign cmd_bank    = queue_head[47:44];
  assign cmd_address = queue_head[43:36];
  assign cmd_data    = {28'd0, queue_head[35:0]};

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
  skid_no_overflow: assert property (@(posedge clk) disable iff (!checks_on) !(push && !pop && skid_count == 2'd2))
    else $error("input skid buffer overflow");

  take_only_sample: assert property (@(posedge clk) disable iff (!checks_on) !sample_take || (sample_valid && !stall))
    else $error("transform took a beat that is not an estimate or during the stall");

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on) !(queue_push && !queue_pop && !queue_room))
    else $error("command queue overflow");

  // Gate enables against their direct form

  always_ff @(posedge clk) begin
    if (checks_on) begin
      skid_entry_direct: assert (entry_enable == ({push & skid_write, push & ~skid_write} | {2{reset}}))
        else $error("g_skid[*].u_entry_gate enable differs from (push & (skid_write == entry)) | reset");
      mark_gate_direct: assert (mark_enable == (mark_write | reset))
        else $error("u_mark_gate enable differs from mark_write | reset");
      blocks_gate_direct: assert (blocks_enable == ((block_end & sample_good) | reset))
        else $error("u_blocks_gate enable differs from (block_end & sample_good) | reset");
      discards_gate_direct: assert (discards_enable == (block_discard | reset))
        else $error("u_discards_gate enable differs from block_discard | reset");
      window_gate_direct: assert (window_enable == (block_start | queue_push | reset))
        else $error("u_window_gate enable differs from block_start | queue_push | reset");
    end
  end
`endif

endmodule
