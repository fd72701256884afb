// Predictor lane: two history positions of every stream (four at two lanes),
// their weights and one complex multiplier. A slot's bank read lands in one
// of two register sets, since its forecasts still run while the next slot
// reads, and each set steps through the schedule by its own age counter. The
// shifts take the neighbour's last position, or in lane 0 the new sample and
// the returned forecast.
module cpe_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0,
  localparam int POSITIONS = cpe_schedule_pkg::positions(LANES),
  localparam int MACROS = 4 / LANES,
  localparam int SPARE_WIDTH = 64 * MACROS - 24 * POSITIONS
) (
  input  logic                          clk,
  input  logic                          reset_s1,
  input  logic                          scan_en,
  input  logic                          stall_request,

  // slot token and per-slot flags from the sequencer
  input  logic                          slot_start,
  input  logic [7:0]                    slot_stream,
  input  logic                          slot_zero_weights,
  input  logic                          slot_zero_history,
  input  logic                          slot_store,

  // readback
  input  logic                          readback_start,
  input  logic                          readback_weights,
  input  logic [7:0]                    readback_address,
  output logic [63:0]                   readback_data,

  // operands from the spine
  input  logic [35:0]                   update_operand,
  input  logic [SPARE_WIDTH-1:0]        spare_write,

  // shift chain: lane 0 takes the sample and the returned forecast, every
  // other lane its neighbour's last position
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]                   sample,
  input  logic [23:0]                   forecast,
  input  logic [1:0][23:0]              neighbour_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][23:0]              last_position,

  // toward the spine
  output logic [61:0]                   partial,
  output logic [SPARE_WIDTH-1:0]        spare_read,
  output logic [23:0]                   oldest_sample
);

  import cpe_schedule_pkg::*;

  localparam int HISTORY_WIDTH = 64 * MACROS;
  localparam int POSITION_BITS = (POSITIONS > 2) ? 2 : 1;
  localparam int TAG_WIDTH = POSITION_BITS + 1;

  localparam int CAPTURE = 0;
  localparam int FLAGS = 3;
  localparam int PREDICT = PREDICT_ISSUE;
  localparam int ZERO = zero_cycle(LANES);
  localparam int UPDATE = update_issue(LANES);
  localparam int HISTORY_SHIFT = history_shift_cycle(LANES);
  localparam int SPARE = spare_cycle(LANES);
  localparam int WRITE = write_cycle(LANES);
  localparam int UPDATE_STAGES = update_stages(LANES);
  localparam int FORECAST_1 = forecast_issue(LANES, 0);
  localparam int FORECAST_2 = forecast_issue(LANES, 1);
  localparam int FORECAST_3 = forecast_issue(LANES, 2);
  localparam int FORECAST_4 = forecast_issue(LANES, 3);
  localparam int LAST_AGE = FORECAST_4 + POSITIONS - 1;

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

  // slot token, one cycle behind the sequencer's
  logic       token;
  logic [7:0] token_stream;
  logic       token_clk;

  cpe_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (reset) begin
      token <= 1'b0;
    end else begin
      token <= slot_start;
    end
  end

  logic token_stream_clk;

  cpe_clock_gate u_token_stream_gate (
    .clk         (clk),
    .enable      ((slot_start & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (token_stream_clk)
  );

  always_ff @(posedge token_stream_clk) begin
    token_stream <= slot_stream;
  end

  // register sets: age since the read, stream and schedule events
  logic       next_set;
  logic [1:0] busy;
  logic [5:0] age [2];
  logic [7:0] set_stream [2];

  logic [1:0] at_capture;
  logic [1:0] at_flags;
  logic [1:0] at_zero;
  logic [1:0] at_history_shift;
  logic [1:0] at_forecast_shift;
  logic [1:0] at_spare;
  logic [1:0] at_write;
  logic [1:0] at_load;
  logic [1:0] at_update;
  logic [1:0] at_first;
  logic [POSITION_BITS-1:0] at_position [2];

  // operands of a pass that issues from cycle c load in cycles c-1 onward
  function automatic logic in_pass(input logic [5:0] value, input int first);
    return (int'(value) >= first - 1) && (int'(value) < first - 1 + POSITIONS);
  endfunction

  function automatic logic [POSITION_BITS-1:0] pass_position(input logic [5:0] value, input int first);
    return POSITION_BITS'(int'(value) - first + 1);
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      at_capture[s]        = busy[s] && age[s] == 6'(CAPTURE);
      at_flags[s]          = busy[s] && age[s] == 6'(FLAGS);
      at_zero[s]           = busy[s] && age[s] == 6'(ZERO);
      at_history_shift[s]  = busy[s] && age[s] == 6'(HISTORY_SHIFT);
      at_forecast_shift[s] = busy[s] && (age[s] == 6'(FORECAST_2 - 1) || age[s] == 6'(FORECAST_3 - 1)
                                         || age[s] == 6'(FORECAST_4 - 1));
      at_spare[s]          = busy[s] && age[s] == 6'(SPARE);
      at_write[s]          = busy[s] && age[s] == 6'(WRITE);
      at_update[s]         = busy[s] && in_pass(age[s], UPDATE);
      at_load[s]           = busy[s] && (in_pass(age[s], PREDICT) || at_update[s] || in_pass(age[s], FORECAST_1)
                                         || in_pass(age[s], FORECAST_2) || in_pass(age[s], FORECAST_3)
                                         || in_pass(age[s], FORECAST_4));
      at_first[s]          = busy[s] && (age[s] == 6'(PREDICT - 1) || age[s] == 6'(UPDATE - 1)
                                         || age[s] == 6'(FORECAST_1 - 1) || age[s] == 6'(FORECAST_2 - 1)
                                         || age[s] == 6'(FORECAST_3 - 1) || age[s] == 6'(FORECAST_4 - 1));
      if (in_pass(age[s], PREDICT)) begin
        at_position[s] = pass_position(age[s], PREDICT);
      end else if (in_pass(age[s], UPDATE)) begin
        at_position[s] = pass_position(age[s], UPDATE);
      end else if (in_pass(age[s], FORECAST_1)) begin
        at_position[s] = pass_position(age[s], FORECAST_1);
      end else if (in_pass(age[s], FORECAST_2)) begin
        at_position[s] = pass_position(age[s], FORECAST_2);
      end else if (in_pass(age[s], FORECAST_3)) begin
        at_position[s] = pass_position(age[s], FORECAST_3);
      end else begin
        at_position[s] = pass_position(age[s], FORECAST_4);
      end
    end
  end

  logic set_clk;

  cpe_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (reset) begin
      next_set <= 1'b0;
      busy     <= 2'b00;
      age[0]   <= 6'd0;
      age[1]   <= 6'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (token && next_set == 1'(s)) begin
          busy[s] <= 1'b1;
          age[s]  <= 6'd0;
        end else if (busy[s]) begin
          busy[s] <= age[s] != 6'(LAST_AGE);
          age[s]  <= age[s] + 6'd1;
        end
      end
      if (token) begin
        next_set <= ~next_set;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set_stream
    logic stream_clk;

    cpe_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      ((token & active & (next_set == 1'(s))) | reset),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    logic [7:0] stream;

    always_ff @(posedge stream_clk) begin
      stream <= token_stream;
    end

    assign set_stream[s] = stream;
  end

  // per-slot flags, sampled once the sequencer has decided them
  logic flag_zero_weights;
  logic flag_zero_history;
  logic flag_store;
  logic flag_clk;

  cpe_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (((|at_flags) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      flag_zero_weights <= 1'b0;
      flag_zero_history <= 1'b0;
      flag_store        <= 1'b0;
    end else begin
      flag_zero_weights <= slot_zero_weights;
      flag_zero_history <= slot_zero_history;
      flag_store        <= slot_store;
    end
  end

  // banks
  logic                     history_enable;
  logic                     history_write;
  logic [7:0]               history_address;
  logic [HISTORY_WIDTH-1:0] history_write_data;
  logic [HISTORY_WIDTH-1:0] history_read_data;
  logic [MACROS-1:0]        history_read_valid;
  logic                     weight_enable;
  logic                     weight_write;
  logic [7:0]               weight_address;
  logic [HISTORY_WIDTH-1:0] weight_write_data;
  logic [HISTORY_WIDTH-1:0] weight_read_data;
  logic [MACROS-1:0]        weight_read_valid;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    cpe_sram_256x64 u_history (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .chip_enable  (history_enable),
      .write_enable (history_write),
      .address      (history_address),
      .write_data   (history_write_data[64*m +: 64]),
      .read_take    (active),
      .read_valid   (history_read_valid[m]),
      .read_data    (history_read_data[64*m +: 64])
    );

    cpe_sram_256x64 u_weights (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .chip_enable  (weight_enable),
      .write_enable (weight_write),
      .address      (weight_address),
      .write_data   (weight_write_data[64*m +: 64]),
      .read_take    (active),
      .read_valid   (weight_read_valid[m]),
      .read_data    (weight_read_data[64*m +: 64])
    );
  end

  // history and weights of both sets
  logic [POSITIONS-1:0][23:0] history [2];
  logic [POSITIONS-1:0][31:0] weights [2];

  // weight update: w + rnd(g x, 12), saturated
  logic                     product_valid;
  logic                     product_conjugate;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [30:0]              product_re;
  logic [30:0]              product_im;
  logic                     product_update;
  logic                     product_set;
  logic [POSITION_BITS-1:0] product_position;
  logic [31:0]              selected_weight;
  logic [10:0]              low_re;
  logic [10:0]              low_im;
  logic                     updating;
  logic                     update_set;
  logic [POSITION_BITS-1:0] update_position;
  logic [31:0]              updated_weight;

  // The adder is split at bit 10 so that the update stage can sit between
  // the halves. The low half returns its carry in bit 10.
  function automatic logic [10:0] add_low_half(input logic [9:0] weight, input logic [30:0] product);
    logic carry;
    carry = cpe_arith_pkg::round_up(product[30], product[11], |product[10:0]);
    return {1'b0, weight} + {1'b0, product[21:12]} + 11'(carry);
  endfunction

  function automatic logic [15:0] add_high_half(input logic [5:0] weight, input logic [8:0] product,
                                                 input logic [10:0] low);
    logic [9:0] total;
    total = {{4{weight[5]}}, weight} + {product[8], product} + 10'(low[10]);
    if (total[9:5] != {5{total[9]}}) begin
      return {total[9], {15{~total[9]}}};
    end
    return {total[5:0], low[9:0]};
  endfunction

  assign product_update   = product_valid & ~product_conjugate;
  assign product_set      = product_tag[TAG_WIDTH-1];
  assign product_position = product_tag[POSITION_BITS-1:0];
  assign selected_weight  = weights[product_set][product_position];
  assign low_re           = add_low_half(selected_weight[9:0], product_re);
  assign low_im           = add_low_half(selected_weight[25:16], product_im);

  if (UPDATE_STAGES == 1) begin : g_update_stage
    // At four lanes the tag decode, weight select and low half come before
    // this register, and the high half, saturation and load select after it.
    // The bank write moves one edge later to match.
    logic                     stage_valid;
    logic                     stage_set;
    logic [POSITION_BITS-1:0] stage_position;
    logic [10:0]              stage_low_re;
    logic [10:0]              stage_low_im;
    logic [5:0]               stage_weight_re;
    logic [5:0]               stage_weight_im;
    logic [8:0]               stage_product_re;
    logic [8:0]               stage_product_im;
    logic                     valid_clk;
    logic                     data_clk;

    cpe_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (active | reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= product_update;
      end
    end

    cpe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((product_update & active) | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stage_set        <= product_set;
      stage_position   <= product_position;
      stage_low_re     <= low_re;
      stage_low_im     <= low_im;
      stage_weight_re  <= selected_weight[15:10];
      stage_weight_im  <= selected_weight[31:26];
      stage_product_re <= product_re[30:22];
      stage_product_im <= product_im[30:22];
    end

    assign updating        = stage_valid;
    assign update_set      = stage_set;
    assign update_position = stage_position;
    assign updated_weight  = {add_high_half(stage_weight_im, stage_product_im, stage_low_im),
                              add_high_half(stage_weight_re, stage_product_re, stage_low_re)};
  end else begin : g_update_direct
    assign updating        = product_update;
    assign update_set      = product_set;
    assign update_position = product_position;
    assign updated_weight  = {add_high_half(selected_weight[31:26], product_im[30:22], low_im),
                              add_high_half(selected_weight[15:10], product_re[30:22], low_re)};
  end

  // shift inputs: lane 0 takes the new sample or the returned forecast
  logic [23:0] shift_in [2];

  if (LANE == 0) begin : g_return
    logic [1:0]  at_return;
    logic [23:0] returned;
    logic        return_clk;

    for (genvar s = 0; s < 2; s++) begin : g_at_return
      assign at_return[s] = busy[s] && (age[s] == 6'(FORECAST_2 - 2) || age[s] == 6'(FORECAST_3 - 2)
                                        || age[s] == 6'(FORECAST_4 - 2));
    end

    cpe_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (((|at_return) & active) | reset),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      returned <= forecast;
    end

    for (genvar s = 0; s < 2; s++) begin : g_shift_in
      assign shift_in[s] = at_history_shift[s] ? sample : returned;
    end
  end else begin : g_chain
    for (genvar s = 0; s < 2; s++) begin : g_shift_in
      assign shift_in[s] = neighbour_last[s];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic history_clk;

    cpe_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (((at_capture[s] | (at_zero[s] & flag_zero_history) | at_history_shift[s]
                      | at_forecast_shift[s]) & active) | reset),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [POSITIONS-1:0][23:0] samples;

    always_ff @(posedge history_clk) begin
      if (at_capture[s]) begin
        samples <= history_read_data[24*POSITIONS-1:0];
      end else if (at_zero[s]) begin
        samples <= '0;
      end else begin
        samples <= {samples[POSITIONS-2:0], shift_in[s]};
      end
    end

    assign history[s] = samples;

    assign last_position[s] = history[s][POSITIONS-1];

    for (genvar p = 0; p < POSITIONS; p++) begin : g_weight
      logic weight_clk;
      logic update_here;

      assign update_here = updating && update_set == 1'(s) && update_position == POSITION_BITS'(p);

      cpe_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (((at_capture[s] | (at_zero[s] & flag_zero_weights) | update_here) & active) | reset),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
      );

      logic [31:0] weight;

      always_ff @(posedge weight_clk) begin
        if (at_capture[s]) begin
          weight <= weight_read_data[32*p +: 32];
        end else if (at_zero[s]) begin
          weight <= 32'd0;
        end else begin
          weight <= updated_weight;
        end
      end

      assign weights[s][p] = weight;
    end
  end

  // multiplier operands: the first prediction position comes straight from
  // the bank, and the first forecast position from the shift input, since the
  // set registers load those values in the same cycle
  logic                     load_set;
  logic                     load_update;
  logic [POSITION_BITS-1:0] load_position;
  logic                     load_from_bank;
  logic                     load_from_shift;
  logic [23:0]              load_sample;
  logic [31:0]              load_weight;
  logic [17:0]              load_a_re;
  logic [17:0]              load_a_im;

  assign load_set        = at_load[1];
  assign load_update     = at_update[load_set];
  assign load_position   = at_position[load_set];
  assign load_from_bank  = at_capture[load_set];
  assign load_from_shift = at_forecast_shift[load_set];

  always_comb begin
    if (load_from_bank) begin
      load_sample = history_read_data[23:0];
      load_weight = weight_read_data[31:0];
    end else if (load_from_shift) begin
      load_sample = shift_in[load_set];
      load_weight = weights[load_set][0];
    end else begin
      load_sample = history[load_set][load_position];
      load_weight = weights[load_set][load_position];
    end
  end

  // g enters the operand register straight from the spine
  assign load_a_re = load_update ? update_operand[17:0] : {{2{load_weight[15]}}, load_weight[15:0]};
  assign load_a_im = load_update ? update_operand[35:18] : {{2{load_weight[31]}}, load_weight[31:16]};

  cpe_lane_multiplier #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_multiplier (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .active            (active),
    .load              (|at_load),
    .load_conjugate    (~load_update),
    .load_accumulate   (~at_first[load_set] & ~load_update),
    .load_tag          ({load_set, load_position}),
    .load_a_re         (load_a_re),
    .load_a_im         (load_a_im),
    .load_b_re         (load_sample[11:0]),
    .load_b_im         (load_sample[23:12]),
    .product_valid     (product_valid),
    .product_conjugate (product_conjugate),
    .product_tag       (product_tag),
    .product_re        (product_re),
    .product_im        (product_im)
  );

  assign partial = {product_im, product_re};

  // state fields toward the spine, captured with the read
  logic read_clk;

  cpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (((|at_capture) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    spare_read <= history_read_data[HISTORY_WIDTH-1 -: SPARE_WIDTH];
  end

  if (LANE == LANES - 1) begin : g_oldest
    always_ff @(posedge read_clk) begin
      oldest_sample <= history_read_data[24*POSITIONS-1 -: 24];
    end
  end else begin : g_no_oldest
    assign oldest_sample = 24'd0;
  end

  // spare field for the write-back
  logic [SPARE_WIDTH-1:0] spare;
  logic                   spare_clk;

  cpe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (((|at_spare) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= spare_write;
  end

  // readback: request, read, capture
  logic       readback_request;
  logic       readback_pending;
  logic       readback_bank;
  logic [7:0] readback_word;
  logic       readback_control_clk;
  logic       readback_address_clk;
  logic       readback_data_clk;

  cpe_clock_gate u_readback_control_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_control_clk)
  );

  always_ff @(posedge readback_control_clk) begin
    if (reset) begin
      readback_request <= 1'b0;
      readback_pending <= 1'b0;
    end else begin
      readback_request <= readback_start;
      readback_pending <= readback_request;
    end
  end

  cpe_clock_gate u_readback_address_gate (
    .clk         (clk),
    .enable      ((readback_start & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_address_clk)
  );

  always_ff @(posedge readback_address_clk) begin
    readback_bank <= readback_weights;
    readback_word <= readback_address;
  end

  cpe_clock_gate u_readback_data_gate (
    .clk         (clk),
    .enable      ((readback_pending & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_data_clk)
  );

  always_ff @(posedge readback_data_clk) begin
    readback_data <= readback_bank ? weight_read_data[63:0] : history_read_data[63:0];
  end

  // zero sweep of both banks after reset
  logic       sweeping;
  logic [7:0] sweep_address;
  logic       sweep_clk;

  cpe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((sweeping & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else begin
      sweeping      <= sweep_address != 8'd255;
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // bank ports: sweep, readback, write-back and slot read never meet
  logic       write_set;
  logic       writing;
  logic       access;

  assign write_set = at_write[1];
  assign writing   = (|at_write) & flag_store;
  assign access    = active & ~reset;

  always_comb begin
    history_enable     = 1'b0;
    history_write      = 1'b0;
    history_address    = token_stream;
    history_write_data = {spare, history[write_set]};
    weight_enable      = 1'b0;
    weight_write       = 1'b0;
    weight_address     = token_stream;
    weight_write_data  = weights[write_set];
    if (sweeping) begin
      history_enable     = access;
      history_write      = 1'b1;
      history_address    = sweep_address;
      history_write_data = '0;
      weight_enable      = access;
      weight_write       = 1'b1;
      weight_address     = sweep_address;
      weight_write_data  = '0;
    end else if (readback_request) begin
      history_enable  = access & ~readback_bank;
      history_address = readback_word;
      weight_enable   = access & readback_bank;
      weight_address  = readback_word;
    end else if (writing) begin
      history_enable  = access;
      history_write   = 1'b1;
      history_address = set_stream[write_set];
      weight_enable   = access;
      weight_write    = 1'b1;
      weight_address  = set_stream[write_set];
    end else begin
      history_enable = access & token;
      weight_enable  = access & token;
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

  // checks
  logic [1:0][4:0] read_distance;
  logic [1:0][7:0] read_stream;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (active && token && next_set == 1'(s)) begin
        read_distance[s] <= 5'd0;
        read_stream[s]   <= token_stream;
      end else if (active && read_distance[s] != 5'd31) begin
        read_distance[s] <= read_distance[s] + 5'd1;
      end
    end
  end

  one_issue: assert property (@(posedge clk) disable iff (!checks_on) !(at_load[0] && at_load[1]))
    else $error("lane %0d multiplier claimed by both register sets", LANE);

  write_in_time: assert property (@(posedge clk) disable iff (!checks_on)
      !(access && writing && !sweeping && !readback_request)
      || (read_distance[write_set] == 5'(WRITE) && read_distance[write_set] < 5'd20
          && read_stream[write_set] == weight_address))
    else $error("lane %0d write-back off its edge or later than 20 active cycles after its read", LANE);

  weights_final: assert property (@(posedge clk) disable iff (!checks_on)
      !(access && writing && !sweeping && !readback_request)
      || !((product_update && product_set == write_set) || (updating && update_set == write_set)))
    else $error("lane %0d write-back ahead of a weight update of its slot", LANE);

  read_in_time: assert property (@(posedge clk) disable iff (!checks_on)
      !(active && (|at_capture)) || ((&history_read_valid) && (&weight_read_valid)))
    else $error("lane %0d slot read data missing at its capture", LANE);

  readback_in_time: assert property (@(posedge clk) disable iff (!checks_on)
      !(active && readback_pending) || (readback_bank ? weight_read_valid[0] : history_read_valid[0]))
    else $error("lane %0d readback data missing at its capture", LANE);

  readback_after_write: assert property (@(posedge clk) disable iff (!checks_on)
      !(access && readback_request && !sweeping)
      || !((busy[0] && read_distance[0] <= 5'(WRITE)) || (busy[1] && read_distance[1] <= 5'(WRITE))))
    else $error("lane %0d readback of a bank that a slot has still to write", LANE);

  one_access: assert property (@(posedge clk) disable iff (!checks_on)
      !(access && !sweeping && ((readback_request && (writing || token)) || (writing && token))))
    else $error("lane %0d bank port claimed twice", LANE);
`endif

endmodule
