// Two-port 32x46 delay line macro with a two-entry read skid buffer.
//
// Each macro port has its own clock gate, opened by that port's enable. The
// caller never reads and writes one address in the same cycle, since the
// macro's result is undefined then.
module cpe_sram_32x46 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_take,
  output logic        read_valid,
  output logic [45:0] read_data
);

  logic [45:0] macro_data;
  logic        read_pending;
  logic        read_clk;
  logic        write_clk;

  cpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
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
    .ren_in    (read_enable),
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

  cpe_read_skid #(.WIDTH(46)) u_skid (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .macro_valid  (read_pending),
    .macro_data   (macro_data),
    .read_take    (read_take),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

endmodule
