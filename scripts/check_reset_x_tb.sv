// Four-state reset of the gate netlist from an unknown start
`timescale 1ns/10ps

module check_reset_x_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int OUTPUTS = 4;
  localparam int START_EDGES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  scan_out;
  logic [63:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;

  cardigan_cpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (14'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1)
  );

  // m_axis_tuser counts as one control output: unknown if any of its bits is
  string  names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};
  integer unknown [OUTPUTS];
  integer first_unknown [OUTPUTS];
  integer last_unknown [OUTPUTS];
  integer ready_rise;
  integer handshake_high;
  integer first_high;
  integer edge_count;
  integer after;

  task automatic pulse;
    #(HALF_PERIOD) clk = 1'b1;
    edge_count++;
    #(HALF_PERIOD) clk = 1'b0;
  endtask

  // After each edge from r on: the four control outputs known, and both
  // handshakes low until s_axis_tready rises after the sweep
  task automatic sample_outputs;
    logic [OUTPUTS-1:0] sample;
    sample = {^m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    for (integer index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(sample[index])) begin
        unknown[index]++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = edge_count;
        end
        last_unknown[index] = edge_count;
      end
    end
    if (ready_rise < 0 && s_axis_tready === 1'b1) begin
      ready_rise = edge_count;
    end
    if (m_axis_tvalid !== 1'b0 || (ready_rise < 0 && s_axis_tready !== 1'b0)) begin
      handshake_high++;
      if (first_high < 0) begin
        first_high = edge_count;
      end
    end
  endtask

  function automatic string edge_name(input integer number, input integer edge_r);
    if (number == edge_r) begin
      return "r";
    end
    if (number <= edge_r + 2) begin
      return $sformatf("r+%0d", number - edge_r);
    end
    return $sformatf("q+%0d", number - edge_r - 1);
  endfunction

  initial begin
    integer edge_r;
    logic [OUTPUTS-1:0] sample;

    if (!$value$plusargs("after=%d", after)) begin
      after = 300;
    end
    edge_count = 0;
    ready_rise = -1;
    handshake_high = 0;
    first_high = -1;
    for (integer index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end

    // Edges from the unknown start, then rst_n low at exactly one edge (r),
    // the specification's minimum, and high from edge q = r+1 on
    repeat (START_EDGES) pulse();
    sample = {^m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    if ($isunknown(sample)) begin
      $display("ok   s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %h before reset, from the unknown start",
        s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
    end else begin
      $display("FAIL s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %h before reset, so the run did not start unknown",
        s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
    end
    rst_n = 1'b0;
    pulse();
    edge_r = edge_count;
    rst_n = 1'b1;

    // Edge r and every edge from q on, each sampled at the falling edge
    // that follows it
    sample_outputs();
    while (edge_count < edge_r + 1 + after) begin
      pulse();
      sample_outputs();
    end

    for (integer index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("ok   %s known after every edge from r to q+%0d", names[index], after);
      end else begin
        $display("FAIL %s unknown after %0d of %0d edges from r to q+%0d, first after edge %s, last after edge %s",
          names[index], unknown[index], after + 1, after, edge_name(first_unknown[index], edge_r),
          edge_name(last_unknown[index], edge_r));
      end
    end
    if (handshake_high == 0) begin
      $display("ok   s_axis_tready and m_axis_tvalid low after edge r");
    end else begin
      $display("FAIL s_axis_tready or m_axis_tvalid not low after %0d edges from r on, first after edge %s",
        handshake_high, edge_name(first_high, edge_r));
    end
    if (ready_rise < 0) begin
      $display("ok   s_axis_tready stays low up to edge q+%0d", after);
    end else begin
      $display("ok   s_axis_tready rises after edge %s", edge_name(ready_rise, edge_r));
    end
    $display("end");
    $finish(0);
  end

endmodule
