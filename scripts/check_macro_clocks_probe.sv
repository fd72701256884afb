// Clock and input activity at one macro clock pin, bound into the SRAM wrappers
module macro_clock_probe #(
  parameter string PIN = "clk",
  parameter bit    LANE_KINDS = 1'b0,
  parameter int    ADDRESS_WIDTH = 8,
  parameter int    DATA_WIDTH = 0,
  parameter int    MASK_WIDTH = 0
) (
  input logic                                         clk,
  input logic                                         scan_en,
  input logic                                         macro_clock,
  input logic                                         enable,
  input logic                                         write,
  input logic                                         sweeping,
  input logic                                         readback,
  input logic [ADDRESS_WIDTH-1:0]                     address,
  input logic [(DATA_WIDTH > 0 ? DATA_WIDTH : 1)-1:0] data,
  input logic [(MASK_WIDTH > 0 ? MASK_WIDTH : 1)-1:0] mask
);

  longint cycles = 0;
  longint edges = 0;
  longint idle_edges = 0;
  longint scan_edges = 0;
  longint missed = 0;
  longint reads = 0;
  longint writes = 0;
  longint sweeps = 0;
  longint readbacks = 0;
  longint write_backs = 0;
  longint slot_reads = 0;
  longint address_changes = 0;
  longint address_idle_changes = 0;
  longint data_changes = 0;
  longint data_idle_changes = 0;
  longint enable_changes = 0;
  longint enable_idle_changes = 0;
  longint mask_changes = 0;
  longint mask_idle_changes = 0;

  bit edge_seen = 1'b0;
  bit enabled_at_edge = 1'b0;
  bit primed = 1'b0;
  string line;

  logic [ADDRESS_WIDTH-1:0]                     last_address;
  logic [(DATA_WIDTH > 0 ? DATA_WIDTH : 1)-1:0] last_data;
  logic [(MASK_WIDTH > 0 ? MASK_WIDTH : 1)-1:0] last_mask;
  logic [1:0]                                   last_enable;

  // Edges at the pin, judged by the enable the macro itself samples
  always @(posedge macro_clock) begin
    edges++;
    edge_seen = 1'b1;
    if (scan_en) begin
      scan_edges++;
    end else if (!enable) begin
      idle_edges++;
    end
  end

  // Free clock: accesses and input changes, with the values before the edge
  always @(posedge clk) begin
    cycles++;
    enabled_at_edge = enable;

    if (enable && write) begin
      writes++;
      if (LANE_KINDS && sweeping) begin
        sweeps++;
      end else if (LANE_KINDS) begin
        write_backs++;
      end
    end
    if (enable && !write) begin
      reads++;
      if (LANE_KINDS && readback) begin
        readbacks++;
      end else if (LANE_KINDS) begin
        slot_reads++;
      end
    end

    if (primed) begin
      if (address != last_address) begin
        address_changes++;
        if (!enable) address_idle_changes++;
      end
      if (data != last_data) begin
        data_changes++;
        if (!enable) data_idle_changes++;
      end
      if ({enable, write} != last_enable) begin
        enable_changes++;
        if (!enable) enable_idle_changes++;
      end
      if (mask != last_mask) begin
        mask_changes++;
        if (!enable) mask_idle_changes++;
      end
    end
    primed = 1'b1;
    last_address = address;
    last_data = data;
    last_enable = {enable, write};
    last_mask = mask;
  end

  // The gated edge, if any, has come by the falling edge of clk
  always @(negedge clk) begin
    if (enabled_at_edge && !edge_seen && !scan_en) begin
      missed++;
    end
    edge_seen = 1'b0;
    enabled_at_edge = 1'b0;
  end

  final begin
    line = $sformatf("macro_clock %m %s cycles=%0d edges=%0d share=%0.2f%% idle_edges=%0d scan_edges=%0d missed=%0d read=%0d write=%0d",
                     PIN, cycles, edges, cycles > 0 ? 100.0 * real'(edges) / real'(cycles) : 0.0,
                     idle_edges, scan_edges, missed, reads, writes);
    if (LANE_KINDS) begin
      line = {line, $sformatf(" sweep=%0d readback=%0d write_back=%0d slot_read=%0d",
                              sweeps, readbacks, write_backs, slot_reads)};
    end
    line = {line, $sformatf(" address_changes=%0d address_idle_changes=%0d", address_changes, address_idle_changes)};
    if (DATA_WIDTH > 0) begin
      line = {line, $sformatf(" data_changes=%0d data_idle_changes=%0d", data_changes, data_idle_changes)};
    end
    line = {line, $sformatf(" enable_changes=%0d enable_idle_changes=%0d", enable_changes, enable_idle_changes)};
    if (MASK_WIDTH > 0) begin
      line = {line, $sformatf(" mask_changes=%0d mask_idle_changes=%0d", mask_changes, mask_idle_changes)};
    end
    $display("%s", line);
  end

endmodule

// Banks: the lane's sweep and readback registers tell the kinds of access apart
bind cpe_sram_256x64 macro_clock_probe #(
  .PIN           ("clk"),
  .LANE_KINDS    (1'b1),
  .ADDRESS_WIDTH (8),
  .DATA_WIDTH    (64)
) u_clock_probe (
  .clk         (clk),
  .scan_en     (scan_en),
  .macro_clock (u_macro.clk),
  .enable      (u_macro.ce_in),
  .write       (u_macro.we_in),
  .sweeping    (cpe_lane.sweeping),
  .readback    (cpe_lane.readback_request),
  .address     (u_macro.addr_in),
  .data        (u_macro.wd_in),
  .mask        (1'b0)
);

// Delay line read port
bind cpe_sram_32x46 macro_clock_probe #(
  .PIN           ("rclk"),
  .ADDRESS_WIDTH (5)
) u_read_clock_probe (
  .clk         (clk),
  .scan_en     (scan_en),
  .macro_clock (u_macro.rclk),
  .enable      (u_macro.ren_in),
  .write       (1'b0),
  .sweeping    (1'b0),
  .readback    (1'b0),
  .address     (u_macro.raddr_in),
  .data        (1'b0),
  .mask        (1'b0)
);

// Delay line write port
bind cpe_sram_32x46 macro_clock_probe #(
  .PIN           ("wclk"),
  .ADDRESS_WIDTH (5),
  .DATA_WIDTH    (46),
  .MASK_WIDTH    (46)
) u_write_clock_probe (
  .clk         (clk),
  .scan_en     (scan_en),
  .macro_clock (u_macro.wclk),
  .enable      (u_macro.wen_in),
  .write       (1'b1),
  .sweeping    (1'b0),
  .readback    (1'b0),
  .address     (u_macro.waddr_in),
  .data        (u_macro.wdata_in),
  .mask        (u_macro.wmask_in)
);
