// Stream slot schedule. Every offset is a cycle after the slot's bank read
// edge: a register enabled in cycle n loads at edge n+1.
package cpe_schedule_pkg;

  // history positions per lane and slot length
  function automatic int positions(input int lanes);
    return 8 / lanes;
  endfunction

  function automatic int slot_cycles(input int lanes);
    return 96 / lanes;
  endfunction

  // forecast round trip: lane pipeline, two crossings, two adder levels,
  // rounding and the return register to lane 0
  function automatic int round_trip(input int lanes);
    return positions(lanes) + 7;
  endfunction

  // first issue cycle of each pass
  localparam int PREDICT_ISSUE = 1;

  function automatic int update_issue(input int lanes);
    return positions(lanes) + 9;
  endfunction

  // F1 is the first cycle from positions + 13 + update_stages on at which the
  // six passes of up to three slots in flight never meet modulo the slot
  // length
  function automatic int forecast_issue(input int lanes, input int number);
    return ((lanes == 4) ? 19 : 20) + number * round_trip(lanes);
  endfunction

  // predictor pipeline behind a pass that issues first in cycle c: lane
  // partial at edge c+positions+1, then spine receive, level 1, level 2 and
  // rounding, one cycle each
  function automatic int receive_cycle(input int lanes, input int first_issue);
    return first_issue + positions(lanes) + 1;
  endfunction

  function automatic int round_cycle(input int lanes, input int first_issue);
    return first_issue + positions(lanes) + 4;
  endfunction

  // lane events of the update and the write-back
  function automatic int zero_cycle(input int lanes);
    return positions(lanes) + 2;
  endfunction

  function automatic int history_shift_cycle(input int lanes);
    return 2 * positions(lanes) + 8;
  endfunction

  function automatic int spare_cycle(input int lanes);
    return 2 * positions(lanes) + 9;
  endfunction

  // One register splits the weight update at four lanes. At two lanes the
  // write already lands at the 20-cycle bound, so there is none.
  function automatic int update_stages(input int lanes);
    return (lanes == 4) ? 1 : 0;
  endfunction

  function automatic int write_cycle(input int lanes);
    return 2 * positions(lanes) + 11 + update_stages(lanes);
  endfunction

  // forecast beats toward the egress, after the F2 and F4 roundings
  function automatic int beat_cycle(input int lanes, input int beat);
    return round_cycle(lanes, forecast_issue(lanes, 2 * beat + 1)) + 1;
  endfunction

endpackage
