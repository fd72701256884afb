// Two-entry skid buffer behind a macro read port. Data the consumer does not
// take in the cycle after the read is queued and delivered first.
module cpe_read_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             macro_valid,
  input  logic [WIDTH-1:0] macro_data,
  input  logic             read_take,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             head;
  logic             push;
  logic             pop;
  logic [0:0]       tail;
  logic             entry_clk;

  assign read_valid = (count != 2'd0) | macro_valid;
  assign read_data  = (count != 2'd0) ? entry[head] : macro_data;

  // queue when the buffer is already in use or the consumer holds
  assign pop  = (count != 2'd0) & read_take;
  assign push = macro_valid & ((count != 2'd0) | ~read_take);
  assign tail = head + count[0];

  cpe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry[tail] <= macro_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      head  <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head <= ~head;
      end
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

  overflow: assert property (@(posedge clk) disable iff (!checks_on) !(push && !pop && count == 2'd2))
    else $error("read skid buffer overflow");
`endif

endmodule
