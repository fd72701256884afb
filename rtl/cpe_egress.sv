// Output FIFO and AXI4-Stream master for forecast and reply beats.
//
// Beats pushed by the core wait in an eight-entry FIFO in front of the
// output register. m_axis_tready enables the output register and the FIFO
// read in the same cycle, so a beat is never sent twice. The registered
// stall request rises when the FIFO holds seven beats. One more beat can be
// pushed before the stall takes effect, which the eighth entry holds.
module cpe_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_s1,
  input  logic        scan_en,
  input  logic        out_push,
  input  logic [63:0] out_data,
  input  logic [15:0] out_user,
  input  logic        out_last,
  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        stall_request
);

  localparam int DEPTH = 8;
  localparam int HIGH_WATER = 7;

  // region reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_s1;
    stall <= stall_request;
  end

  // write side, held by the stall
  logic [80:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic        load;
  logic        available;
  logic [3:0]  count_next;

  assign push = out_push & ~stall;
  assign available = count != 4'd0;
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & available & ~reset;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // The output register's enable takes m_axis_tready in its last cell. The
  // FIFO state comes from two registers of its own, loaded with the next
  // count and valid, so synthesis can't merge the enable with the FIFO read:
  // a beat waits, and a beat waits with the port idle.
  logic beat_waiting;
  logic beat_to_idle_port;
  logic port_reset;
  logic valid_next;
  logic output_hold;
  logic output_enable;

  assign port_reset    = ~rst_n | reset_s1 | reset;
  assign valid_next    = port_reset ? 1'b0 : (load ? available : m_axis_tvalid);
  assign output_hold   = beat_to_idle_port | port_reset;
  assign output_enable = (m_axis_tready & beat_waiting) | output_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_waiting      <= 1'b0;
      beat_to_idle_port <= 1'b0;
    end else begin
      beat_waiting      <= count_next != 4'd0;
      beat_to_idle_port <= ~valid_next & (count_next != 4'd0);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [80:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= {out_last, out_user, out_data};
    end

    assign entry[index] = beat;
  end

  // pointers and count keep running during the stall
  logic pointer_clk;

  cpe_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push | pop | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, pop};
      count         <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_request <= 1'b0;
    end else begin
      stall_request <= count_next >= 4'(HIGH_WATER);
    end
  end

  // output register
  logic output_clk;

  cpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // tlast and tuser are control (beat number, reply flag, bank flag, tap
  // index) and reset with the handshake, so that no control output is
  // unknown after reset. The data bits have no reset.
  always_ff @(posedge output_clk) begin
    m_axis_tdata <= entry[read_pointer][63:0];
    if (port_reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else begin
      {m_axis_tlast, m_axis_tuser} <= entry[read_pointer][80:64];
    end
  end

  // The handshake register resets at the edge that samples rst_n low and
  // stays low while the second stage clears the FIFO, so no beat leaves once
  // the reset has been sampled.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= available;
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

  no_overflow: assert property (@(posedge clk) disable iff (!checks_on) !(push && !pop && count == 4'(DEPTH)))
    else $error("egress FIFO overflow");

  // Output gate enable against its direct form
  always_ff @(posedge clk) begin
    if (checks_on) begin
      output_gate_direct: assert (output_enable == (pop | port_reset))
        else $error("u_output_gate enable differs from pop | ~rst_n | reset_s1 | reset");
    end
  end
`endif

endmodule
