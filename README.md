# Cardigan-CPE

Cardigan-CPE is the delay-domain NLMS channel predictor of a 4T4R small-cell
baseband. Sounding-reference channel estimates enter on a 32-bit AXI4-Stream,
a streaming 64-point inverse DFT turns each block of 64 estimates into a
delay profile, a tap selector keeps up to eight strong delay bins per antenna
port, and four predictor lanes run an order-8 complex NLMS update on each of
256 tap streams and forecast them one to four sounding periods ahead. The
forecasts leave on a 64-bit AXI4-Stream. The block is one flat ASAP7
partition, `cardigan_cpe`, clocked at 1.0 GHz, with nine SRAM macros, on a
frozen outline of 250.614 x 179.010 um.

<img src="doc/routed.png" alt="Routed layout" width="560">

The picture is the final GDS of release 1.1 (commit `9db0107`), written by
`make routed-picture`: the eight bank macros stand in pairs on the north and
south edges, the delay-line macro on the west edge, and the dark vertical
stripes are the M7 supply straps of the free bands between the bands
reserved for the SoC.

## Release 1.1

Release 1.1 is commit `9db0107`. It is the block's first power recovery:
each SRAM clock pin now has a clock gate of its own, opened only in the
cycles in which that macro port is read or written (specification, section
Macro clocking). Function, throughput, outline, pins, limits and every other
target of release 1.0 are unchanged. One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout into an empty build folder (four flow threads, twelve
for routing and the ECO, eight for sign-off) rebuilt every result in
12,003 s (3 h 20 min, with other runs beside it) and ended with

    SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passing, each also seen to fail on its damaged input.
With nothing open, `signoff run --release` then ran on that run's databases
with the locked limits beside it:

    SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults

Its `lock` group found the locked limits unchanged and its `record` group
found all 17 figures of `runs/signoff.csv` measured again within their bars
(3,057 s on eight threads).

The run's record is `runs/release_1.1.rst` and the power work's is
`runs/power_recovery.rst`. Power at TT on the sustained workload, as
sign-off reports it (estimates, since the SRAM views are abstract and
typical only):

| Power (mW) | Release 1.0 | Release 1.1 |
|---|---|---|
| Total (limit 52.0) | 70.75 | 49.33 |
| Fixed macro power of the specification | 20.80 | 20.80 |
| Macros' own power, of it the ten clock pins | 28.12, 26.90 | 6.99, 5.77 |
| Each bank's own power (limit 0.6) | 2.82 | 0.37 |
| Clock tree and clock gates | 6.43 | 6.16 |
| Flops | 4.33 | 4.32 |
| Combinational | 11.07 | 11.06 |

What changed since 1.0: the two SRAM wrappers gained their clock gates
(`b4549b1`), the clock tree places each macro gate beside its pin, sizes it
to `ICGx4` and hangs it where the macro clock meets its launching registers
(`a37ff0f`), and a new own check, `check_macro_clocks`, counts every macro
clock edge against its port's enable in the RTL bench. The testbench and its
vectors are locked for this release and were not changed.

## Release 1.0

Release 1.0 is commit `f1b40b5` (`runs/release_1.0.rst`): SIGNOFF PASS with
70.75 mW at TT, setup +0.4 ps at SS and hold +1.7 ps at FF. To rebuild it,
check out that commit in a clean clone, make `build/` an empty folder and
run `make signoff`. The same holds for release 1.1 at `9db0107`. Each
release's figures repeat at the thread counts of its Makefile.

The hand-off views are rebuilt with `make views` (part of `make signoff`)
into `build/cardigan_cpe/final/views/`: GDS, abstract LEF, gate netlists with
and without supplies, SPEF, Liberty timing models at SS, TT and FF, and the
SDC of each mode. No view is committed. `doc/integration.rst` describes them
for the SoC.

## Targets

Every figure is from the release 1.1 run of commit `9db0107`, on the final
database after the ECO, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs on the RTL, 24 of 24 gate runs on the synthesized and final netlists | `signoff` bench, gatesim |
| Throughput at 4 lanes | 24 cycles per update | 24.0 | `signoff` bench, `bench_cycles_per_update` |
| Coverage | 90% of lines and branches | 100% of lines (981), 98.97% of branches (287 of 290) | `signoff` coverage |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%, two more proved equivalent), 17 of 20 (85%); survivors in `tb/README.rst` | `signoff` mutants |
| RTL against final netlist | every register's next state equal | 14,670 of 14,670 registers, 83 outputs and 706 macro inputs proved equal | `signoff` rtl |
| Setup at SS, 1.0 GHz | slack at least 0 | +6.8 ps in func, +769 ps in shift (flow: +6.8 ps) | `signoff` slack |
| Hold at SS, TT, FF | slack at least 0 | SS +5.4 ps, TT +7.3 ps, FF +6.0 ps, in both modes (flow: SS +8.1, FF +6.0) | `signoff` slack |
| Slew and capacitance | Liberty's limits (320 ps) | 0 pins over in both modes at every corner; worst slew 310.8 ps at SS, worst load 12.23 of 23.04 fF | `signoff` electrical |
| Static IR drop | at most 2.5% per rail | VDD 0.98% (6.83 mV), VSS 0.81% (5.69 mV), both at the delay-line macro (estimate: macro powers from their abstract views, assumed SoC grid) | `signoff` ir |
| Power at the sustained workload | at most 52.0 mW at TT, each bank's own power at most 0.6 mW | 49.33 mW, each bank 0.37 mW (estimate: typical-only SRAM views) | `signoff` power, `scripts/power_table.py` |
| Macro clocks | each macro clock pin clocked only with its port's enable | banks clocked in 8.70% of the workload's cycles, the delay line in 72.48%, no edge without an access, no access without an edge | `scripts/check_macro_clocks.sh` |
| DRC, LVS, equivalence, crossings | clean, proved | DRC 0 in the judged rules (deck on 94 of 468 windows, see below), LVS 0 shorts and 0 of 137,794 nets open (metal traced to pins; the kit has no device deck), routing 0 violations, equivalence 14,554 registers proved, 0 unlisted crossings | `signoff` drc, lvs, equiv, crossings |
| Outline | 1.4:1 at 52% starting utilization at RTL freeze | 250.614 x 179.010 um (44,862.4 um^2), derived from the freeze netlist; starting utilization today 52.64%, final 56.61% | `scripts/check_util.tcl` |
| Cells | about 50,000 placed (estimate) | 121,912 synthesized, 138,250 in the final database (see Size) | `signoff` size, finishing stage |
| Clock skew, all sinks with SRAMs | within 80 ps | SS 68.2 ps, TT 49.7 ps, FF 35.6 ps over 14,554 sinks (10 SRAM clock pins behind their gates); mean insertion delay 410.5, 302.8 and 211.1 ps | `scripts/check_skew.tcl` |
| Clock-gated flops | at least 85% | 99.57% (14,482 of 14,544 flops, 371 gates; the ten macro gates clock no flop) | `scripts/check_gating.tcl` |
| SLVT share | at most 28% | 0% (0 of 138,241 cells) | `scripts/check_vt.tcl` |
| Scan shift | 8 chains shift end to end | 8 chains of 1,818 flops, each `scan_out` following its `scan_in` true | `scripts/check_scan_shift.sh` |
| Reset, four-state | no control output unknown | every control output known from edge r+2 on | `scripts/check_reset_x.sh` |
| Reserved M7 tracks | no block metal | 1,292 of 3,916 tracks reserved, none of the block's signal shapes on them | `scripts/check_m7_tracks.tcl` |
| Floorplan rules | banks, pins, bands, chains | pass (frozen outline, banks, pins, layers, bands, chains) | `scripts/check_floorplan.tcl` |

## Size

The specification estimated about 50,000 placed cells. Synthesis at four
lanes gives 121,912 cells (21,455.1 um^2, the nine macros and their ten
clock gates among them), and scan, the clock tree, repair and the ECO's hold
buffers bring the final database to 138,250. The four lanes are what the 24-cycle update needs: two
lanes would double the slot to 48 cycles. Where the synthesized cells go
(`doc/cells.rst`, generated by `scripts/unit_cells.py`):

| Part | Cells | Share | Note |
|---|---|---|---|
| Multipliers | 53,168 | 44% | four lane complex multipliers (25,152), the transform's general multiplier and two W8 rotations (18,185), the normalization multipliers (9,831) |
| Flops | 14,544 | 12% | every flop is an SDFH scan flop |
| Profile buffer | in the tap selector's 18,903 | | 3,072 flops, two halves of 64 samples of 24 bits |
| Transform delay lines in flops | in the transform's 32,501 | | 1,426 flops for the lines of 16 samples and less; the longer lines are in the delay-line macro |
| Lane registers, update, banks' skid buffers | 19,612 | 16% | register sets, weight update, shift and bank ports and macro clock gates (12,478), SRAM read skid buffers (7,134) |

`doc/plan.rst` (section Size) states the measured size as the corrected plan.

## Open items and what was not checked

Nothing is open: the tree has no `signoff/pending` or `tb/pending` list.
What the checks leave out, and the weaknesses that stay:

- All power and IR figures rest on the SRAMs' abstract, typical-only views,
  which charge every clock edge the same energy whether or not the macro is
  enabled. The saving of the macro clock gates is therefore an estimate; in
  a real macro much of the energy goes with the accesses, which gating keeps.
- The transform still reads and writes its delay-line macro in the empty
  frames that flush a block's bins out, about 78 of every 142 steps in the
  workload. Leaving those accesses out would save an estimated 1.7 mW; it
  needs enables from the frame records and a change to the read skid
  buffer's use, and is left for a later release (`runs/power_recovery.rst`).
- The history banks' write data changes between accesses, since the idle
  bank port shows the write-back registers. The macro pins' whole power is
  0.07 mW in all nine views, so this was measured and left.
- The bank wrapper's header comment still says the macro output goes unknown
  after a cycle without a read; with the gate it holds. Nothing depends on
  it, and the comment waits for the next RTL change (`doc/design_review.rst`,
  MC-4).
- DRC ran the kit's deck on a sample of 94 of the die's 468 windows, and
  does not judge 50,107 markers in 15 rules that stock blocks break too.
- The kit has no LVS deck: LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The SRAMs are black boxes taken as their LEF
  pins in DRC and LVS.
- equiv and rtl compare with `scan_en` at 0 and leave `scan_out` out; the
  own scan shift simulation covers the chains. The bench holds `scan_en` at
  0, so the macro gates' opening in shift is seen only through the chains.
- Power takes its activity from a run without cell delays, so glitch power
  is left out.
- The SRAM views' timing at SS and FF is the typical view with a 10% derate,
  so paths through the macros are estimates.
- The worst slew at SS is 310.8 ps against the 320 ps limit (298.6 ps in
  release 1.0).
- The kit has no antenna rules, so `signoff` reports antenna as N/A.
- Four mutants of the main draw and three of the control draw survive the
  bench (`tb/README.rst`, section Surviving mutants); one of them, bit 14 of
  the block counter, would need a run of 16,384 blocks, which the bench does
  not have. The bench is locked for this release, so no test was added.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cpe_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `sim/` | behavioural models of the two SRAM macros and the clock-gate cell, written from their Liberty pins |
| `model/` | the bit-exact reference model and the generators of the tables and the bench vectors |
| `tb/` | the self-checking testbench and its test plan |
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS synthesis settings and the own Tcl stages |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, clock gating, macro clocks, Vt, utilization, skew, M7 tracks, views, pin and cell tables) and their damaged inputs, and the power tables (`power_table.py`) |
| `signoff/` | sign-off configuration, the locked limits and, while anything is open, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, pin and cell tables, review table, layout pictures |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator 5, Icarus Verilog 13 (the four-state reset simulation), KLayout
and its Python module (GDS and pictures), Python 3 with NumPy, and the ASAP7
platform of the flow.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs, side by side on four threads each, `signoff run
signoff/cardigan_cpe.toml --only lock,design,bench,coverage,mutants` and the
flow through detailed placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
then `signoff run --early` on the placed database and the floorplan and scan
check, which is also run on a deliberately damaged copy and must fail there,
and the macro clock check with its damaged RTL. On a clean clone of
release 1.1 with its documents it took 1,018 s (17 minutes) through
`.ci/run` with nothing beside it, and 799 s for release 1.0 with a release
run beside it.

CI does not run the clock tree, routing, the ECO, the GDS, the views, the
other sign-off groups (rtl, gatesim, equiv, lvs, drc, timing, electrical,
ir, power and the rest) or the own checks on the final database. Those run
only in

    make signoff

which rebuilds every result from the checkout (synthesis, floorplan, grid,
scan, placement, clock tree, routing, ECO, finishing, GDS, the hand-off views
and the routed picture), runs `signoff run` on all groups in both modes at
every corner, then the own checks of `scripts/checks.mk` on the final
database and each of them on a damaged copy, which must fail. A miss of an
own check counts as open only where `signoff/pending` lists it. The release
1.1 run took 12,003 s (3 h 20 min) on this machine, with other runs beside
it, and release 1.0's alone 8,090 s. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`.

Stage targets: `make synth`, `place`, `cts`, `global_route`, `route`,
`eco`, `finish`, `gds`, `views`, `checks`, `checks-bad`, `pins`, `cells`.
Each stage keeps its database under `build/flow/run` and reruns only when
the content of its inputs changes. `python3 model/cpe_model.py --self-test`
checks the model, `python3 model/gen_cases.py` regenerates the vectors,
`make power-sources` the IR feed points and `python3 scripts/power_table.py
build/signoff/cardigan_cpe` splits a sign-off power run by kind, unit and
macro.
