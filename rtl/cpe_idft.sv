// Streaming 64-point inverse DFT, radix-2^3 single-path delay feedback.
//
// Six butterfly stages with delay lines of 32 down to 1 samples, the j
// factors as swaps, two constant W8 rotations and one general complex
// multiplier. Every register of the pipeline moves on one step signal, so a
// missing beat or the stall holds the whole transform. A block enters only
// at a frame boundary with a profile half reserved for it, and after its
// last beat we step with zero samples until its bins are out. Once nothing
// real is in flight the element counters go back to the frame boundary.
// The 32-sample line skips the writes of a frame without a block and the
// reads of the zeros that such a frame left, which come back as zero.
module cpe_idft (
  input  logic        clk,
  input  logic        reset_s1,
  input  logic        scan_en,
  input  logic        stall_request,

  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        sample_good,
  input  logic [2:0]  sample_user,
  input  logic [1:0]  sample_port,
  input  logic [3:0]  sample_tag,
  input  logic        sample_reselect,
  input  logic [15:0] sample_step,
  input  logic [15:0] sample_threshold,
  input  logic [23:0] sample_floor,
  output logic        sample_take,

  input  logic        half_ready,
  input  logic        half_next,
  output logic        admit,

  output logic        bin_valid,
  output logic [45:0] bin_data,
  output logic [5:0]  bin_position,
  output logic [2:0]  bin_user,
  output logic [1:0]  bin_port,
  output logic [3:0]  bin_tag,
  output logic        bin_reselect,
  output logic        bin_discard,
  output logic [15:0] bin_step,
  output logic [15:0] bin_threshold,
  output logic [23:0] bin_floor,
  output logic        bin_half
);

  // Element counters, one per pipeline position, each holding the index of
  // the element in that register. They all step together, so their offsets
  // follow from the register count and the delay lines ahead of them.
  localparam int INPUT    = 0;
  localparam int STAGE1   = 1;
  localparam int TWIDDLE1 = 2;
  localparam int STAGE2   = 3;
  localparam int ROTATE2  = 4;
  localparam int MULTIPLY = 5;
  localparam int STAGE4   = 6;
  localparam int TWIDDLE4 = 7;
  localparam int STAGE5   = 8;
  localparam int ROTATE5  = 9;
  localparam int OUTPUT   = 10;
  localparam int COUNTERS = 11;

  // Each counter starts at 63 minus its register position (input register
  // = 0) minus the delay line samples ahead of it, modulo 64.
  localparam logic [5:0] START [COUNTERS] = '{
    6'(63 - 0 - 0),     // input
    6'(63 - 1 - 32),    // stage 1
    6'(63 - 2 - 32),    // j after stage 1
    6'(63 - 3 - 48),    // stage 2
    6'(63 - 5 - 48),    // W8 after stage 2
    6'(63 - 9 - 56),    // multiplier after stage 3
    6'(63 - 10 - 60),   // stage 4
    6'(63 - 11 - 60),   // j after stage 4
    6'(63 - 12 - 62),   // stage 5
    6'(63 - 14 - 62),   // W8 after stage 5
    6'(63 - 15 - 63)    // stage 6, the bins
  };

  function automatic logic [5:0] bit_reverse3(input logic [2:0] value);
    return {3'd0, value[0], value[1], value[2]};
  endfunction

  function automatic logic signed [22:0] sat23(input logic signed [23:0] value);
    if (value > 24'sd4194303) begin
      return 23'sd4194303;
    end else if (value < -24'sd4194304) begin
      return -23'sd4194304;
    end
    return value[22:0];
  endfunction

  // region reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_s1;
    stall <= stall_request;
  end

  // frame records at the input, in the middle and at the output
  typedef struct packed {
    logic        discard;
    logic        half;
    logic [2:0]  user;
    logic [1:0]  port;
    logic [3:0]  tag;
    logic        reselect;
    logic [15:0] step;
    logic [15:0] threshold;
    logic [23:0] floor;
  } frame_t;

  frame_t      frame_in;
  frame_t      frame_middle;
  frame_t      frame_out;
  logic        in_valid;
  logic        middle_valid;
  logic        out_valid;
  logic        receiving;
  logic [5:0]  index [COUNTERS];

  // step control
  logic boundary;
  logic start;
  logic busy;
  logic advance;
  logic restart;
  logic output_start;
  logic block_open;
  logic control_enable;

  assign boundary     = index[INPUT] == 6'd63;
  assign start        = boundary & sample_valid & half_ready;
  assign busy         = in_valid | middle_valid | (out_valid & (index[OUTPUT] != 6'd63));
  assign restart      = ~stall & ~receiving & ~busy & ~boundary;
  assign output_start = advance & (index[OUTPUT] == 6'd63);

  // The gate enables take the counters' decodes from registers loaded with
  // the counters, so only the sample, a free half, the stall and the reset
  // come late. The skid buffer runs during the stall, so its terms stay out
  // of these registers.
  logic flushing;
  logic settling;
  logic at_boundary;

  assign block_open     = receiving | (at_boundary & half_ready);
  assign advance        = ~stall & (flushing | (sample_valid & block_open));
  assign sample_take    = ~stall & sample_valid & block_open;
  assign admit          = ~stall & sample_valid & at_boundary & half_ready;
  assign control_enable = (~stall & (settling | (sample_valid & block_open))) | reset;

  // next state of the counters and frame flags
  logic receiving_next;
  logic in_valid_next;
  logic middle_valid_next;
  logic out_valid_next;
  logic busy_next;
  logic boundary_next;

  assign receiving_next    = sample_take ? ~sample_last : receiving;
  assign in_valid_next     = boundary ? start : in_valid;
  assign middle_valid_next = boundary ? in_valid : (middle_valid & ~output_start);
  assign out_valid_next    = output_start ? middle_valid : out_valid;
  assign busy_next         = in_valid_next | middle_valid_next | (out_valid_next & (index[OUTPUT] != 6'd62));
  assign boundary_next     = index[INPUT] == 6'd62;

  // Line accesses of the next step. Element n of a frame is written at
  // index n+1 and read back at index n+30, modulo 64, so the reads at index
  // 0 to 29 and the write at index 0 belong to the frame before. A frame
  // without a block writes only zeros, so we skip its writes and the reads
  // of its words.
  logic zero_frame;
  logic zero_frame_before;
  logic zero_frame_next;
  logic zero_frame_before_next;
  logic early_read_next;
  logic line_read_due;
  logic line_write_due;
  logic line_read_due_next;
  logic line_write_due_next;

  assign zero_frame_next        = boundary ? ~start : zero_frame;
  assign zero_frame_before_next = boundary ? zero_frame : zero_frame_before;
  assign early_read_next        = boundary | (index[INPUT] < 6'd29);
  assign line_read_due_next     = early_read_next ? ~zero_frame_before_next : ~zero_frame_next;
  assign line_write_due_next    = boundary ? ~zero_frame_before_next : ~zero_frame_next;

  // counters and frame state
  logic control_clk;

  cpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset | restart) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        index[counter] <= START[counter];
      end
      receiving    <= 1'b0;
      in_valid     <= 1'b0;
      middle_valid <= 1'b0;
      out_valid    <= 1'b0;
      flushing     <= 1'b0;
      settling     <= 1'b0;
      at_boundary  <= 1'b1;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        index[counter] <= index[counter] + 6'd1;
      end
      receiving    <= receiving_next;
      in_valid     <= in_valid_next;
      middle_valid <= middle_valid_next;
      out_valid    <= out_valid_next;
      flushing     <= ~receiving_next & busy_next;
      settling     <= ~receiving_next & (busy_next | ~boundary_next);
      at_boundary  <= boundary_next;
    end
  end

  // After a reset the line's words are unknown, so the frame ahead of the
  // first block counts as one with a block. A restart keeps both frame
  // flags, since it only comes after two frames without a block.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      zero_frame        <= 1'b0;
      zero_frame_before <= 1'b0;
      line_read_due     <= 1'b1;
      line_write_due    <= 1'b1;
    end else if (restart) begin
      line_read_due  <= 1'b0;
      line_write_due <= 1'b0;
    end else begin
      zero_frame        <= zero_frame_next;
      zero_frame_before <= zero_frame_before_next;
      line_read_due     <= line_read_due_next;
      line_write_due    <= line_write_due_next;
    end
  end

  // frame records
  logic in_clk;
  logic middle_clk;
  logic out_clk;
  logic in_write;
  logic in_enable;

  assign in_write  = admit;
  assign in_enable = (~stall & sample_valid & ((at_boundary & half_ready) | (receiving & sample_last & ~sample_good))) | reset;

  cpe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_enable),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  cpe_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      ((advance & at_boundary) | reset),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  cpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (output_start | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge in_clk) begin
    if (in_write) begin
      frame_in.discard   <= sample_last & ~sample_good;
      frame_in.half      <= half_next;
      frame_in.user      <= sample_user;
      frame_in.port      <= sample_port;
      frame_in.tag       <= sample_tag;
      frame_in.reselect  <= sample_reselect;
      frame_in.step      <= sample_step;
      frame_in.threshold <= sample_threshold;
      frame_in.floor     <= sample_floor;
    end else begin
      frame_in.discard <= 1'b1;
    end
  end

  always_ff @(posedge middle_clk) begin
    frame_middle <= frame_in;
  end

  always_ff @(posedge out_clk) begin
    frame_out <= frame_middle;
  end

  // datapath step clock
  logic step_clk;

  cpe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // input register, zero while padding or flushing
  logic [31:0] sample;

  always_ff @(posedge step_clk) begin
    sample <= sample_take ? sample_data : 32'd0;
  end

  // Stage 1. The 32-sample line is the two-port macro. It is read two steps
  // ahead into a register and written one step behind from a register, so
  // the read and write addresses are always three apart. A skipped read is
  // answered with zero by the wrapper in the same cycle as a macro read.
  logic [45:0] line_read;
  logic        line_valid;
  logic [45:0] parked;
  logic [45:0] line_write;
  logic [45:0] stage1;
  logic [4:0]  read_address;
  logic [4:0]  write_address;

  logic signed [22:0] input_real;
  logic signed [22:0] input_imag;
  logic signed [22:0] parked_real;
  logic signed [22:0] parked_imag;

  assign read_address  = index[INPUT][4:0] + 5'd2;
  assign write_address = index[INPUT][4:0] - 5'd1;

  cpe_sram_32x46 u_line (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (advance),
    .read_zero     (~line_read_due),
    .read_address  (read_address),
    .write_enable  (advance & line_write_due),
    .write_address (write_address),
    .write_data    (line_write),
    .read_take     (advance),
    .read_valid    (line_valid),
    .read_data     (line_read)
  );

  assign input_real  = 23'(signed'(sample[15:0]));
  assign input_imag  = 23'(signed'(sample[31:16]));
  assign parked_real = parked[22:0];
  assign parked_imag = parked[45:23];

  always_ff @(posedge step_clk) begin
    parked <= line_read;
    if (index[INPUT][5]) begin
      stage1     <= {sat23(24'(parked_imag) + 24'(input_imag)), sat23(24'(parked_real) + 24'(input_real))};
      line_write <= {sat23(24'(parked_imag) - 24'(input_imag)), sat23(24'(parked_real) - 24'(input_real))};
    end else begin
      stage1     <= parked;
      line_write <= {input_imag, input_real};
    end
  end

  // j after stage 1 on elements 48 to 63
  logic [45:0] twiddle1;

  always_ff @(posedge step_clk) begin
    if (index[STAGE1][5:4] == 2'b11) begin
      twiddle1 <= {stage1[22:0], sat23(-24'(signed'(stage1[45:23])))};
    end else begin
      twiddle1 <= stage1;
    end
  end

  // stage 2 and its W8 rotation
  logic [45:0] stage2;
  logic [45:0] rotated2;
  logic [1:0]  rotation2;

  cpe_sdf_stage #(.DEPTH(16), .POINTER_WIDTH(4)) u_stage2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .step        (advance),
    .second_half (index[TWIDDLE1][4]),
    .pointer     (index[TWIDDLE1][3:0]),
    .data_in     (twiddle1),
    .data_out    (stage2)
  );

  assign rotation2 = index[STAGE2][3] ? {index[STAGE2][4], index[STAGE2][5]} : 2'd0;

  cpe_w8_rotate u_rotate2 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (advance),
    .rotation (rotation2),
    .data_in  (stage2),
    .data_out (rotated2)
  );

  // stage 3 and the general twiddle, registered beside its output
  logic [45:0] stage3;
  logic [31:0] twiddle;
  logic [5:0]  twiddle_element;
  logic [5:0]  twiddle_exponent;

  cpe_sdf_stage #(.DEPTH(8), .POINTER_WIDTH(3)) u_stage3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .step        (advance),
    .second_half (index[ROTATE2][3]),
    .pointer     (index[ROTATE2][2:0]),
    .data_in     (rotated2),
    .data_out    (stage3)
  );

  assign twiddle_element  = index[ROTATE2] - 6'd8;
  assign twiddle_exponent = 6'(twiddle_element[2:0] * bit_reverse3(twiddle_element[5:3]));

  always_ff @(posedge step_clk) begin
    twiddle <= {cpe_tables_pkg::TWS(twiddle_exponent), cpe_tables_pkg::TWC(twiddle_exponent)};
  end

  logic [45:0] multiplied;

  cpe_cmul u_multiply (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (advance),
    .data_in  (stage3),
    .twiddle  (twiddle),
    .data_out (multiplied)
  );

  // stage 4 and j on elements with p2 and p1 set
  logic [45:0] stage4;
  logic [45:0] twiddle4;

  cpe_sdf_stage #(.DEPTH(4), .POINTER_WIDTH(2)) u_stage4 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .step        (advance),
    .second_half (index[MULTIPLY][2]),
    .pointer     (index[MULTIPLY][1:0]),
    .data_in     (multiplied),
    .data_out    (stage4)
  );

  always_ff @(posedge step_clk) begin
    if (index[STAGE4][2:1] == 2'b11) begin
      twiddle4 <= {stage4[22:0], sat23(-24'(signed'(stage4[45:23])))};
    end else begin
      twiddle4 <= stage4;
    end
  end

  // stage 5 and its W8 rotation
  logic [45:0] stage5;
  logic [45:0] rotated5;
  logic [1:0]  rotation5;

  cpe_sdf_stage #(.DEPTH(2), .POINTER_WIDTH(1)) u_stage5 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .step        (advance),
    .second_half (index[TWIDDLE4][1]),
    .pointer     (index[TWIDDLE4][0]),
    .data_in     (twiddle4),
    .data_out    (stage5)
  );

  assign rotation5 = index[STAGE5][0] ? {index[STAGE5][1], index[STAGE5][2]} : 2'd0;

  cpe_w8_rotate u_rotate5 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (advance),
    .rotation (rotation5),
    .data_in  (stage5),
    .data_out (rotated5)
  );

  // stage 6
  cpe_sdf_stage #(.DEPTH(1), .POINTER_WIDTH(1)) u_stage6 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .step        (advance),
    .second_half (index[ROTATE5][0]),
    .pointer     (1'b0),
    .data_in     (rotated5),
    .data_out    (bin_data)
  );

  // bins to the tap selector, one pulse per bin of a block
  logic valid_clk;

  cpe_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= advance & (output_start ? middle_valid : out_valid);
    end
  end

  assign bin_position  = index[OUTPUT];
  assign bin_user      = frame_out.user;
  assign bin_port      = frame_out.port;
  assign bin_tag       = frame_out.tag;
  assign bin_reselect  = frame_out.reselect;
  assign bin_discard   = frame_out.discard;
  assign bin_step      = frame_out.step;
  assign bin_threshold = frame_out.threshold;
  assign bin_floor     = frame_out.floor;
  assign bin_half      = frame_out.half;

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
  line_ports_apart: assert property (@(posedge clk) disable iff (!checks_on) !advance || read_address != write_address)
    else $error("delay line read and written at one address");

  // after the first step exactly one line word is outstanding
  logic line_primed;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_primed <= 1'b0;
    end else if (advance) begin
      line_primed <= 1'b1;
    end
  end

  first_at_boundary: assert property (@(posedge clk) disable iff (!checks_on) !sample_take || sample_first == boundary)
    else $error("block start and frame boundary disagree");

  receiving_not_boundary: assert property (@(posedge clk) disable iff (!checks_on) !(receiving && boundary))
    else $error("block still receiving at a frame boundary");

  // Gate enables against their direct form
  logic advance_direct;
  logic start_take_direct;
  logic sample_take_direct;

  assign advance_direct     = ~stall & (receiving ? sample_valid : (start | busy));
  assign start_take_direct  = advance_direct & start;
  assign sample_take_direct = advance_direct & (receiving | start);

  // word of the step before answered with zero
  logic line_zero_due;

  always_ff @(posedge clk) begin
    if (advance) begin
      line_zero_due <= ~line_read_due;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      control_gate_direct: assert (control_enable == (advance_direct | restart | reset))
        else $error("u_control_gate enable differs from advance | restart | reset");
      step_direct: assert (advance == advance_direct)
        else $error("step of u_step_gate, the delay lines and u_line differs from its direct form");
      take_direct: assert (sample_take == sample_take_direct && admit == start_take_direct)
        else $error("sample_take or admit differs from its direct form");
      in_gate_direct: assert (in_enable == (start_take_direct | (sample_take_direct & sample_last & ~sample_good) | reset))
        else $error("u_in_gate enable differs from in_write | discard_write | reset");
      middle_gate_direct: assert (((advance & at_boundary) | reset) == ((advance_direct & boundary) | reset))
        else $error("u_middle_gate enable differs from (advance & boundary) | reset");
      line_read_direct: assert ((advance & line_read_due) == (advance_direct & (index[INPUT] < 6'd30 ? ~zero_frame_before : ~zero_frame)))
        else $error("u_line read enable differs from its decode of the input index");
      line_write_direct: assert ((advance & line_write_due) == (advance_direct & (index[INPUT] == 6'd0 ? ~zero_frame_before : ~zero_frame)))
        else $error("u_line write enable differs from its decode of the input index");
      line_one_read: assert (!(advance && line_primed) || (line_valid && (!line_zero_due || line_read == 46'd0)))
        else $error("delay line word missing at a step, or a skipped read not answered with zero");
      restart_after_zeros: assert (!restart || (zero_frame && zero_frame_before))
        else $error("restart while the line holds words of a block");
    end
  end

  // Shadow of the line as written at every step. A skipped write must carry
  // zero, a skipped read must find a zero written since the reset, and every
  // word a step takes must equal the shadow's where that word was written
  // since the reset.
  logic [45:0] shadow_line [32];
  logic [31:0] shadow_written;
  logic [45:0] shadow_word;
  logic        shadow_known;

  always_ff @(posedge clk) begin
    if (advance) begin
      shadow_line[write_address] <= line_write;
      shadow_word                <= shadow_line[read_address];
      shadow_known               <= shadow_written[read_address] & ~reset;
    end
    if (reset) begin
      shadow_written <= '0;
    end else if (advance) begin
      shadow_written[write_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && advance) begin
      line_write_skip_zero: assert (line_write_due || line_write == 46'd0)
        else $error("skipped delay line write of a nonzero word at address %0d", write_address);
      line_read_skip_zero: assert (line_read_due || (shadow_written[read_address] && shadow_line[read_address] == 46'd0))
        else $error("skipped delay line read at address %0d, where a line written at every step holds a nonzero or older word", read_address);
      line_word_exact: assert (!line_primed || !shadow_known || line_read == shadow_word)
        else $error("delay line word differs from a line written at every step");
    end
  end
`endif

endmodule
