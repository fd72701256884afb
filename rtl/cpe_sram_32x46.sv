// Two-port 32x46 delay line macro with a two-entry read skid buffer.
//
// Each macro port has its own clock gate, opened by that port's enable. The
// caller never reads and writes one address in the same cycle, since the
// macro's result is undefined then. A read with read_zero set leaves the
// macro idle and returns zero, with the same timing as a macro read.
module cpe_sram_32x46 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        read_zero,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_take,
  output logic        read_valid,
  output logic [45:0] read_data
);

  logic [45:0] macro_data;
  logic        macro_read;
  logic        read_pending;
  logic        read_clk;
  logic        write_clk;

  assign macro_read = read_enable & ~read_zero;

  cpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // The zero answer holds until the next read, as the macro's output holds
  // the word it read last, so the skid buffer sees the same data as with a
  // macro read at every request.
  logic        zero_clk;
  logic        zero_answer;
  logic [45:0] port_data;

  cpe_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    zero_answer <= read_zero;
  end

  assign port_data = zero_answer ? 46'd0 : macro_data;

  cpe_read_skid #(.WIDTH(46)) u_skid (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .macro_valid  (read_pending),
    .macro_data   (port_data),
    .read_take    (read_take),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

endmodule
