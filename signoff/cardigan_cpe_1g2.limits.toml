# Cardigan-CPE sign-off limits of the 1.2 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 100000                  # planned size, twice the 50,000-cell estimate; size allows 1.5 times this

[limits]
ir_drop_pct = 2.5               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M7"         # M8 and M9 belong to the SoC grid

[power]
# The specification's macro powers are given at 1.0 GHz; at 1.2 GHz they
# scale with the clock: 2.5 and 0.8 mW times 1.2
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_32x46 = 0.96

# Clocks, one entry per mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz on the same pin
uncertainty_ns = [0.008, 0.030]

# Ports, by interface; the budgets are those of the 1.0 GHz grade, in ns,
# since the estimator and the precoder keep their own delays

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "s_axis_*"               # input stream, the estimator abuts the west edge
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"               # output stream, the precoder sits farther east
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput at four lanes, from the workload run's FIGURE line

[[goal]]
figure = "bench_cycles_per_update"
max = 24.0

# The outline of the 1.0 GHz grade, frozen with the RTL: 250.614 x 179.010 um

[[goal]]
figure = "die_area_um2"
max = 44862.5

# Power at TT on the workload at 1.2 GHz: the 52.0 mW budget of the 1.0 GHz
# grade at the same energy per cycle, 52.0 x 1.2

[[goal]]
figure = "power_mw"
max = 62.4
