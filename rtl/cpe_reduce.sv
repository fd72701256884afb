// Reduction: the lane partials of each pass through two adder levels, then
// rounding to the error e for a prediction, or to the fed-back sample and
// the 16-bit forecast for a forecast pass. Forecasts leave in pairs through
// the output register, which also takes the readback replies.
module cpe_reduce #(
  parameter int LANES = 4,
  localparam int AGES = cpe_schedule_pkg::beat_cycle(LANES, 1) + 1
) (
  input  logic                   clk,
  input  logic                   reset_s1,
  input  logic                   scan_en,
  input  logic                   stall_request,

  input  logic [AGES-1:0]        schedule,
  input  logic [LANES-1:0][61:0] partial,
  input  logic                   zero_weights,
  input  logic [23:0]            sample,

  output logic [27:0]            error,
  output logic [23:0]            forecast,

  input  logic                   beat_load,
  input  logic [15:0]            beat_user,
  input  logic                   reply_load,
  input  logic [63:0]            reply_data,
  input  logic [15:0]            reply_user,

  output logic                   out_push,
  output logic [63:0]            out_data,
  output logic [15:0]            out_user,
  output logic                   out_last
);

  import cpe_schedule_pkg::*;

  localparam int PAIRS = LANES / 2;
  localparam int PREDICT = PREDICT_ISSUE;
  localparam int FORECAST_1 = forecast_issue(LANES, 0);
  localparam int FORECAST_2 = forecast_issue(LANES, 1);
  localparam int FORECAST_3 = forecast_issue(LANES, 2);
  localparam int FORECAST_4 = forecast_issue(LANES, 3);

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

  // pass events, offset from each pass's receive cycle
  function automatic logic [4:0] passes_at(input logic [AGES-1:0] ages, input int offset);
    return {ages[receive_cycle(LANES, FORECAST_4) + offset], ages[receive_cycle(LANES, FORECAST_3) + offset],
            ages[receive_cycle(LANES, FORECAST_2) + offset], ages[receive_cycle(LANES, FORECAST_1) + offset],
            ages[receive_cycle(LANES, PREDICT) + offset]};
  endfunction

  logic [4:0] at_receive;
  logic [4:0] at_level1;
  logic [4:0] at_level2;
  logic [4:0] at_round;

  assign at_receive = passes_at(schedule, 0);
  assign at_level1  = passes_at(schedule, 1);
  assign at_level2  = passes_at(schedule, 2);
  assign at_round   = passes_at(schedule, 3);

  // receive, one register per lane at the spine end; a prediction with its
  // weights cleared sums to zero
  logic [LANES-1:0][61:0] received;
  logic                   receive_clk;

  cpe_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (((|at_receive) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    if (at_receive[0] && zero_weights) begin
      received <= '0;
    end else begin
      received <= partial;
    end
  end

  // adder level 1: lane pairs
  logic [PAIRS-1:0][31:0] pair_re;
  logic [PAIRS-1:0][31:0] pair_im;
  logic                   level1_clk;

  cpe_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (((|at_level1) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_re[p] <= {received[2*p][30], received[2*p][30:0]} + {received[2*p+1][30], received[2*p+1][30:0]};
      pair_im[p] <= {received[2*p][61], received[2*p][61:31]} + {received[2*p+1][61], received[2*p+1][61:31]};
    end
  end

  // adder level 2: the whole sum
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [31:0] total_re;
  logic [31:0] total_im;
  logic        level2_clk;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_re = total_re + pair_re[p];
      total_im = total_im + pair_im[p];
    end
  end

  cpe_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (((|at_level2) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // rounding
  function automatic logic [17:0] round14(input logic [31:0] value);
    return value[31:14] + 18'(cpe_arith_pkg::round_up(value[31], value[13], |value[12:0]));
  endfunction

  function automatic logic [21:0] round10(input logic [31:0] value);
    return value[31:10] + 22'(cpe_arith_pkg::round_up(value[31], value[9], |value[8:0]));
  endfunction

  function automatic logic [13:0] saturate14(input logic [17:0] value);
    if (value[17:13] != {5{value[17]}}) begin
      return {value[17], {13{~value[17]}}};
    end
    return value[13:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic [17:0] value);
    if (value[17:11] != {7{value[17]}}) begin
      return {value[17], {11{~value[17]}}};
    end
    return value[11:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic [21:0] value);
    if (value[21:15] != {7{value[21]}}) begin
      return {value[21], {15{~value[21]}}};
    end
    return value[15:0];
  endfunction

  // e = sat(h - y, 14)
  function automatic logic [13:0] difference14(input logic [11:0] h, input logic [13:0] y);
    logic [14:0] value;
    value = {{3{h[11]}}, h} - {y[13], y};
    if (value[14] != value[13]) begin
      return {value[14], {13{~value[14]}}};
    end
    return value[13:0];
  endfunction

  // prediction: error
  logic error_clk;

  cpe_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((at_round[0] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= {difference14(sample[23:12], saturate14(round14(sum_im))),
              difference14(sample[11:0], saturate14(round14(sum_re)))};
  end

  // forecasts: fed-back sample and output value. Forecasts 1 and 3 wait in
  // their own registers, since the next slot's F1 rounds before forecast 4.
  logic [31:0] latest;
  logic [31:0] first_held;
  logic [31:0] third_held;
  logic [31:0] rounded;
  logic        forecast_clk;
  logic        first_clk;
  logic        third_clk;

  assign rounded = {saturate16(round10(sum_im)), saturate16(round10(sum_re))};

  cpe_clock_gate u_forecast_gate (
    .clk         (clk),
    .enable      (((|at_round[4:1]) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (forecast_clk)
  );

  always_ff @(posedge forecast_clk) begin
    forecast <= {saturate12(round14(sum_im)), saturate12(round14(sum_re))};
    latest   <= rounded;
  end

  cpe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((at_round[1] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_held <= rounded;
  end

  cpe_clock_gate u_third_gate (
    .clk         (clk),
    .enable      ((at_round[3] & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_held <= rounded;
  end

  // output register toward the egress; the egress ignores a push while its
  // own copy of the stall is high, so the register simply holds
  logic output_clk;
  logic push_clk;

  cpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (((beat_load | reply_load) & active) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (beat_load) begin
      out_data <= {latest, beat_user[8] ? third_held : first_held};
      out_user <= beat_user;
      out_last <= beat_user[8];
    end else begin
      out_data <= reply_data;
      out_user <= reply_user;
      out_last <= 1'b1;
    end
  end

  cpe_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (reset) begin
      out_push <= 1'b0;
    end else begin
      out_push <= beat_load | reply_load;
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
  one_level1: assert property (@(posedge clk) disable iff (!checks_on) (at_level1 & (at_level1 - 5'd1)) == 5'd0)
    else $error("reduction level 1 claimed by two passes");

  one_level2: assert property (@(posedge clk) disable iff (!checks_on) (at_level2 & (at_level2 - 5'd1)) == 5'd0)
    else $error("reduction level 2 claimed by two passes");

  one_push: assert property (@(posedge clk) disable iff (!checks_on) !(beat_load && reply_load))
    else $error("forecast beat and reply pushed in one cycle");
`endif

endmodule
