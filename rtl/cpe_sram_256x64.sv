// Single-port 256x64 bank with a two-entry read skid buffer.
//
// The macro's output is taken only in the cycle after a read, so read data
// that the consumer does not take in that cycle (because of the stall) is
// kept here and delivered in order. The skid buffer runs during the stall.
//
// The macro's clock is gated by its chip enable, because the macro draws
// its clock pin's power at every edge whether or not it is enabled.
module cpe_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        read_take,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        macro_clk;

  cpe_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chip_enable & ~write_enable;
    end
  end

  cpe_read_skid #(.WIDTH(64)) u_skid (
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
