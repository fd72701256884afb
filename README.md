# Cardigan-CPE

Cardigan-CPE is the delay-domain NLMS channel predictor of a 4T4R small-cell
baseband. Sounding-reference channel estimates enter on a 32-bit AXI4-Stream,
a streaming 64-point inverse DFT turns each block of 64 estimates into a
delay profile, a tap selector keeps up to eight strong delay bins per antenna
port, and four predictor lanes run an order-8 complex NLMS update on each of
256 tap streams and forecast them one to four sounding periods ahead. The
forecasts leave on a 64-bit AXI4-Stream. The block is one flat ASAP7
partition, `cardigan_cpe`, clocked at 1.0 GHz, with nine SRAM macros, on a
frozen outline of 250.614 x 179.010 um. A 1.2 GHz grade of the same block,
release 1.3, was begun on the main branch and is not being closed now.

The signed-off release is 1.2.1 (commit `a2c6c1a`, sign-off run at `824b65a`,
`runs/release_1.2.1.rst`): SIGNOFF PASS on its base and on its metal change.
The main branch holds the function of release 1.3, the mends of its port
reset and of its checks in scan shift, and the 1.2 GHz work
(`runs/speed_grade.rst`). `make signoff` builds it at 1.0 GHz. Its last run
(flow of commit `9bf32dc`, `runs/port_reset.rst`) misses sign-off on the
clock slew of 6 clock pins in both configurations (61.5 ps against 60 ps)
and on setup at 1.2 GHz, and misses the own skew check, so it is no
release.

<img src="doc/routed.png" alt="Routed layout" width="560">

The picture is the final GDS of release 1.2, written by `make
routed-picture`: the eight bank macros stand in pairs on the north and
south edges, the delay-line macro on the west edge, and the dark vertical
stripes are the M7 supply straps of the free bands between the bands
reserved for the SoC.

## Main branch

### Port reset, checks in shift and the tree's dont-use list

Three faults of the main branch are mended in one change, laid out once
(`runs/port_reset.rst`):

- `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` and `m_axis_tuser` reset
  at the edge that samples `rst_n` low, so no beat passes on either port
  after that edge (specification and integration notes, section Reset).
  Before, both handshakes stayed high one edge longer, an input beat taken
  there was dropped, and a waiting output beat left during the reset.
- The RTL's assertions stand aside while `scan_en` is high and from a shift
  edge until the next reset. A shift used to stop an RTL simulation at the
  transform's `restart_after_zeros`. `make check-shift-assertions` shifts
  the RTL with every assertion on at both lane counts and resets it, and
  fails on a copy with the guard undone.
- The tree stage sets the flow's dont-use list again after it lifts SLVT for
  its repair, which had also lifted the list's 82 SLVT members. The own Vt
  check fails on any listed cell that no stage places by name, shown on a
  copy with a `NAND2xp33` and an `SDFHx4` in SLVT.

The locked bench passes 12 of 12 (8 failed before), and the four-state
reset check, which now starts at edge r, passes on the new netlist and
fails on the old one. Coverage of the locked runs is 98.59% of lines and
97.05% of branches: the guard's shift branches are not reached with
`scan_en` held at 0. Mutants stay at 26 of 30 and 17 of 20.

### Function of release 1.3

Release 1.3 is the block's 1.2 GHz grade on a new mask set, with the same
outline, pins and function as release 1.2.1 (plan, section Speed grade at
1.2 GHz). Its function has landed, and the RTL and flow changes for 833 ps
have been tried in rounds up to the clock tree with its repair and in one
routed trial signed off in both configurations; closure and the release
run have not run. The function's figures come from its
sign-off groups on the tree of commit `40e9f16`, the study's from `make
study` with the flow inputs of commit `7f24af0`, and the trial rounds'
from the runs that `runs/speed_grade.rst` names.

- The drop rule of the command queue and `DROPS` at `READ_REG` address 0x7,
  made in metal in release 1.2.1, are now in the RTL (`rtl/cpe_ingress.sv`),
  the model, the `drops` case and the bench, as the interface document
  states them (section Configuration packets). The window counts and
  `DROPS` are binary counts on scan flops behind their own clock gates.
- `REVISION` reads `0x0_0001_0300`: major 1, minor 3, metal revision 0, with
  every revision tie a `TIELOx1` beside a spare `TIEHIx1`. The interface
  document lists the value of every release; 1.3 is the first mask set with
  the drop rule in its base layers (review item R13-4).
- `tb/cpe_tb.sv` equals release 1.2.1's patched bench, and `tests/cases/`
  its patched vectors but for the `REVISION` reply of `clear_readback`
  (`runs/function_1.3.rst` shows the diff). That bench and its vectors are
  the ones the speed work keeps.
- The limits of the 1.2 GHz grade are in
  `signoff/cardigan_cpe_1g2.limits.toml`, with their configuration
  `signoff/cardigan_cpe_1g2.toml` (`func` at 833 ps), and the 1.0 GHz limits
  gained a goal of at most 52.0 mW on `power_mw`. The SDC takes the
  functional period from the configuration, and the flow from
  `CPE_PERIOD=1000` or `833`.

`signoff run signoff/cardigan_cpe.toml --only lock,design,bench,coverage,mutants`
on the new RTL (`runs/function_1.3.rst`):

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PARTIAL cardigan_cpe (not signed off): 5 passed

| Figure | Bar | Release 1.3 RTL |
|---|---|---|
| Bench runs | all pass | 12 of 12 |
| Throughput | 24 cycles per update | 24.0 |
| Coverage | 90% of lines and branches | 100% of lines, 99.01% of branches |
| Mutants | 85% of all, 70% of control | 26 of 30 (two more equivalent), 17 of 20; two mutants in the new logic, both caught, and release 1.2's seven survivors |

### Timing study at 833 ps

The study and the trial rounds below are the 1.2 GHz work, which stopped
before its full pass. Their targets stay in the tree and out of CI:
`make study` last ran with the flow inputs of commit `7f24af0` and `make
trial` at commit `f9c03f0`.

`make study` synthesizes the new RTL at 833 ps, places it on the release
floorplan with scan, clock gates, OCV and uncertainty, repairs with SLVT
open, builds the release clock tree on that placement without repair after
it, and reads the result (`runs/speed_grade_study.rst`). Nothing for timing
changed from it.

<img src="doc/speed_grade_placed.png" alt="Placement at 833 ps" width="560">

| Figure (SS unless named) | Study at 833 ps | Bar |
|---|---|---|
| Synthesized cells | 122,008 | 150,000 |
| Setup WNS, TNS after placement (ideal clocks) | -23.0 ps, -4,566.9 ps (580 endpoints) | 0 |
| SLVT share after placement, after the tree | 2.82%, 3.05% | 28% |
| Skew over all sinks, SS, TT, FF | 135.1, 105.6, 75.0 ps (registers alone 67.3 ps at SS) | 80 ps |
| Port register spread, SS, TT, FF (own estimate) | 20.3, 16.1, 14.0 ps | 41.7 ps, working bar 35 ps |
| Setup WNS after the tree, no repair | -250.9 ps (1,668 endpoints) | 0 |

| Class | Placed worst | Tree worst, failing endpoints | Lever |
|---|---|---|---|
| Stall to its clock gates | +312.8 ps | +56.6 ps, 0 | none needed |
| Step operand and reduction tree | +477.4 ps | +352.2 ps, 0 | none needed |
| SRAM read | +281.2 ps | +160.7 ps, 0 | none needed |
| Transform | -20.0 ps | -250.9 ps, 582 | sizing and replication of the step decision; the gate's clock |
| Normalization | -22.8 ps | -63.0 ps, 123 | SLVT and sizing (g takes no stage) |
| `m_axis_tready` | +64.7 ps | -88.3 ps, 2 | the egress gate's place in the tree |
| Reset to its regions | +265.1 ps | +100.8 ps, 0 | none needed |
| Lane passes | -20.2 ps | -87.4 ps, 676 | a stage from the U products to the bank write |
| Other port paths | +28.3 ps | -170.5 ps, 3 | placement of the ingress |
| Other (tap selection, reduction) | -23.0 ps | -170.5 ps, 282 | a stage in tap selection |

After the tree every path worse than -87.5 ps ends at a clock gate's
enable (59 endpoints): the gates' clock arrives 150 to 200 ps before their
registers'. The skew bar is missed by lane 3's two bank clocks, which the
tree stage hung on a late net. The spares stage placed 49 groups, not 48,
on both the study's placement and the 1.0 GHz placement of the new RTL
(open items below).

### Trial rounds at 833 ps

The study's causes were taken in its order (`runs/speed_grade.rst`):

- Clock gate enables. The transform's counter decodes, the ingress's
  beat-count decodes and the tap list's next-bin ranking come from
  registers loaded with their state and held by the stall; port, skid
  buffer, stall and reset terms enter last, and each changed enable is
  asserted equal to its direct form on every locked run (R13-6). The egress
  output register's enable takes `m_axis_tready` in its last cell (R13-7).
  In the flow, each gate whose enable is short after the tree moves to the
  leaves of its branch: a copy replaces each leaf buffer, two buffers take
  the gate's place, so the gate's clock leads its registers only by the
  copy's own delay.
- The lanes' weight update takes one register at four lanes, and the bank
  write lands at edge 17 of the 20-cycle bound (R13-1, specification
  section Slot timing).
- The skid buffer and `s_axis_tready` sit in a strip by the west pins.
- SLVT stays out of the tree; the repair steps use it within 27%.
- The spares stand on 48 fixed sites from the floorplan, LVT but for the
  delay cell and the ties (R13-2).

| Figure at SS (flow's estimate) | Study, tree without repair | Round 6, tree with its repair | Round 7, tree with its repair | Bar |
|---|---|---|---|---|
| Synthesized cells | 122,008 | 123,418 | 123,403 | 150,000 |
| Setup WNS, failing endpoints | -250.9 ps, 1,668 | -24.3 ps, 90 | -40.3 ps, 101 | go on within about 40 ps |
| Worst clock gate enable | -250.9 ps | -10.6 ps | -0.5 ps | 0 |
| Skew SS, TT, FF | 135.1, 105.6, 75.0 ps | 91.3, 73.4, 58.6 ps | 77.9, 61.0, 48.4 ps | 80 ps |
| Port register spread SS, TT, FF | 20.3, 16.1, 14.0 ps | 35.7, 29.7, 26.4 ps | 30.2, 26.8, 24.9 ps | 35 ps working bar |
| SLVT share after the tree | 3.05% | 3.48% | 3.95% | 28% |

Round 6 ran the tree stage of commit `4aecc31` on the RTL of commit
`c68bc38`; round 7 is `make trial` at commit `f9c03f0`, with the delay
line's skipped accesses, from its own synthesis and placement. On round 7
skew and the port spread meet their bars and setup sits at the working
bar; the tap selection's list keys into its threshold products (-40.3 ps)
and `m_axis_tready` into the egress's new `beat_waiting` register
(-37.6 ps) are the classes to take next. Global routing of round 7 left
-61.9 ps on those products, all but one cell SLVT, so the route stage
stopped at its 50 ps gate; the tap selection needs an RTL change there
before the full pass.

Round 4's tree (the same RTL) was taken on through routing, the ECO and
finishing as a trial, and both configurations signed it off in full
(`runs/speed_grade.rst`, section Round 4 routed):

| Figure | 1.2 GHz configuration | 1.0 GHz configuration |
|---|---|---|
| Verdict | SIGNOFF FAIL: 27 passed; failed slack, clocks, record | SIGNOFF FAIL: 26 passed; failed slack and routing (pending rows that no longer fail), clocks, record |
| Setup at SS | -5.5 ps on 2 of 30,700 endpoints (the tap selection's square) | +161.5 ps |
| Hold, routing, drc, lvs, ir, gatesim, equiv | pass | pass |
| Power at TT (estimate) | 61.27 mW, goal 62.4 mW | 51.31 mW, goal 52.0 mW |
| Port skew at SS | 48.5 ps, bar 41.65 ps | passes, bar 50 ps |
| Clock slew at TT | 78.1 ps on 16 pins, bar 60 ps | the same |
| Own skew check, SS, TT, FF | 108.1, 75.9, 54.2 ps, bar 80 ps | |

<img src="doc/speed_grade_routed.png" alt="Routed trial at 833 ps" width="560">

The picture is the trial's GDS, M2 to M7, drawn as `make routed-picture`
draws a release's. That trial is no release: its RTL predates the delay line's skipped
accesses (about 2.1 mW less at 1.0 GHz by estimate), and the full pass
still has to close the square, the port skew, the own skew and the 16 slow
clock pins, all but the first set by single late registers and one long-leaf
buffer of the free registers' tree.

### Sign-off on the main branch

`make signoff` builds the main branch at 1000 ps with SLVT open to repair,
signs the database off with `signoff/cardigan_cpe.toml` and
`signoff/cardigan_cpe_1g2.toml`, and runs the own checks. The layout of
this change was built three times, each time from the stage that changed
(`runs/port_reset.rst`): from a clean clone with an empty build folder at
`00665a7`, on from the global route at `2112b1d` after detailed routing had
left six faults on M6 over the delay-line macro, and on from the clock tree
at `9bf32dc`, whose early-leaf delay buffers take their leaf driver's
drive. The figures below are from that last run. Both configurations ran
with `--record`, before the stale rows left `signoff/pending`:

    SIGNOFF FAIL cardigan_cpe (not signed off): 28 passed; failed: record; open: clocks; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL cardigan_cpe_1g2 (not signed off): 27 passed; failed: clocks, record; open: slack; not applicable: frozen, antenna, levels, faults

The failed items were pending rows under which nothing failed any more
(the record, which that run wrote, and the 1.2 GHz port skew). The open
items are listed in `signoff/pending` with their figures.

| Figure | Bar | 1.0 GHz | 1.2 GHz |
|---|---|---|---|
| Setup at SS, TT, FF | 0 | +3.6, +173.9, +252.2 ps | -163.4 ps (1,727 endpoints), +6.9, +85.2 ps |
| Hold at SS, TT, FF | 0 | +17.0, +10.8, +3.5 ps | the same |
| Port skew at SS | 50 ps, 41.65 ps | 33.0 ps | 33.0 ps |
| Clock slew at TT | 60 ps | 61.5 ps on 6 of 14,803 pins | the same |
| Power at TT (estimate) | goal 52.0 mW, 62.4 mW | 48.55 mW | 57.97 mW |
| IR drop (estimate) | 2.5% | 0.55% | 0.65% |
| Own skew check at SS | 80 ps | 106.3 ps | |
| Cells | | 122,923 synthesized, 141,432 placed | |

<img src="doc/main_routed.png" alt="Routed layout of the main branch" width="560">

The picture is that run's final GDS, drawn by `make routed-picture`.

Every other sign-off group passed in both: bench, coverage, mutants,
gatesim (24 of 24), rtl, equiv, lvs, drc, routing (no fault), electrical,
power, ir and the constraint groups. Of the own checks, skew missed (it is
listed) and the cell table failed, since `doc/cells.rst` still held an
older synthesis; it was written again from this run's synthesis. Every
other own check passed, and each failed on its damaged input
(`runs/port_reset.rst`). The six slow
clock pins are lane 0's update stage registers on a leaf of the tree
builder that spans 44 um, under the 50 um at which the tree stage splits a
leaf. The skew comes from eight ingress registers behind a leaf copy of
the frame gate one tree level down (487.4 ps) and lane 0's weight read
skid entries (381.1 ps).

## Release 1.2.1

Release 1.2.1 is commit `a2c6c1a`, with the sign-off run made at `824b65a`,
which differs from it only in CI's test target (`runs/release_1.2.1.rst`);
documents and records follow. It is
metal revision 1, the block's first metal-only change, made on the release
1.2 database: base layers, placement, outline, pins, throughput and limits
stay as they are (`runs/eco_drops.rst`).

- The fix: release 1.2 stops its input until the next reset when a clear or
  readback packet waits at the head of the input in front of beats that the
  block ahead needs, which the rule of five packets per block did not
  prevent. Metal revision 1 drops a clear or readback packet that reaches
  the head while a block is being received once five were kept since the
  first beat of the block before it. A dropped packet acts on nothing and
  sends no reply (interface, section Configuration packets).
- `READ_REG` address 0x7 is `DROPS`, the packets dropped since reset,
  saturating at 15. `REVISION` reads `0x0_0001_0201`.
- The change is a patch in `eco/` to copies of the RTL, model, vectors and
  bench, and gate edits on two spare groups beside the ingress (11 flops,
  2 clock gates, 41 gates) and the spare tie of revision bit 0. No cell was
  added, moved, resized or removed. 18 existing nets and 52 new ones were
  routed again with every other wire held.
- Masks: M1, M2, M3, M4, V1, V2 and V3 change. Every other layer is held
  by the `[frozen]` table of `signoff/cardigan_cpe_drops.toml` (at the
  release's commit) and unchanged.

At the release's commit, `make signoff SIGNOFF_FLAGS=--record` rebuilds the
1.2 base and the change from the checkout and signs off both, each with its own configuration, and
runs the own checks and views on both databases:

    SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cardigan_cpe_drops: 30 passed; not applicable: antenna, levels, faults, record

and every own check passing on both databases, each also seen to fail on
its damaged input. With nothing open, `signoff run --release` then ran on
that run's databases, for each configuration:

    SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cardigan_cpe_drops: 31 passed; not applicable: antenna, levels, faults

Their `lock` groups found the locked limits unchanged, and their `record`
groups passed 17 of 17 items each, every figure of the configuration's rows
in `runs/signoff.csv` measured again within its bar.

<img src="doc/changed_nets_zoom.png" alt="Changed nets of release 1.2.1" width="560">

The picture shows the change over the routed block (`make eco-picture`,
`eco/changed_picture.py`): the 70 changed nets in red over M2 to M7 in
grey, and the spare cells on them in blue, the two groups `spare_g24`
(left) and `spare_g25`, 5 um around the change; `doc/changed_nets.png`
shows the whole block.

The base that make rebuilds equals release 1.2's: its `final.odb`,
`final.def` and `final.v` are byte for byte those of the release 1.2 run,
and its GDS is record for record, dates aside (`scripts/gds_digest.py`).

| Figure | Release 1.2 | Release 1.2.1 |
|---|---|---|
| Power at TT on the workload (limit 52.0 mW, estimate) | 49.79 mW | 49.79 mW |
| Setup at SS, func | +4.9 ps | +4.9 ps |
| Hold at SS, TT, FF | +10.9, +9.1, +4.9 ps | +10.1, +9.3, +4.8 ps |
| Worst slack through a changed net, setup at SS, hold at FF (flow) | | +80.0 ps, +29.1 ps |
| Skew at SS, own check (limit 80 ps) | 62.9 ps | 70.0 ps (the used spare flops latest) |
| IR drop VDD, VSS (limit 2.5%, estimate) | 0.98%, 0.81% | 0.98%, 0.81% |
| Registers proved against the RTL | 14,670 | 14,681 |

## Release 1.2

Release 1.2 is commit `ab7d789` (flow inputs of `08ba9af`; documents and records follow). It is
the block's ECO-ready base, which later metal-only fixes keep: a `REVISION`
register, spare cells, and decap in the free sites (specification, sections
ECO readiness and Fill and decap; `runs/eco_readiness.rst`). Throughput,
outline, pins, limits and every target of release 1.1 hold.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout into an empty
build folder rebuilt every result and ended with

    SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passing, each also seen to fail on its damaged input.
The run was stopped once by the out-of-memory killer in the ECO stage's
routing, while a second ECO route ran beside it, and was started again in
the same checkout and build folder; the stages before the ECO were kept by
their content hashes (`runs/release_1.2.rst`). With nothing open,
`signoff run --release` then ran on that run's databases:

    SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults

Its `lock` group found the locked limits unchanged and its `record` group
all 17 figures of `runs/signoff.csv` within their bars.

What changed since 1.1:

- `READ_REG` address 0x6 is now `REVISION`: major 1, minor 2 and an 8-bit
  metal revision, 0 in this release (`doc/interface.rst`). Each metal
  revision bit comes from a tie cell of its own in the RTL, with a spare tie
  of the other value placed within 2 um, so a metal-only change flips a bit
  by moving one connection. The bench reads it back bit-exact.
- 48 spare groups of 46 cells (2,208 cells, 308.6 um^2, 1.6% of the cells):
  30 gates, `BUFx2`, `BUFx6f`, `INVx4`, `HB4xp67`, eight `DFFHQNx1` behind a
  spare `ICGx1` tied closed, and ties. Every logic cell lies within 29.0 um
  of a complete group (stated limit 35 um). The groups and their places are
  in `doc/spares.rst`, generated by `scripts/spare_table.tcl`, and
  `scripts/check_spares.tcl` holds the final database to the plan's kit.
- Decap in every free site where one fits, placed by the ECO stage after
  its hold buffers are legalized (83,438 cells, 14,632.9 um^2), filler in
  the rest. The estimate that decided it: the clock edge that ends a stall
  draws 32.8 pC, against 168 pF of idle logic (a 195 mV bound) or 404 pF
  with the decap (81 mV).
- The trial metal-only change (not released): `make eco-trial` flips metal
  revision bit 0 on a copy of the final database by moving its load to the
  spare tie, routes that net alone with every other net held, streams its
  own GDS and signs it off with `signoff/cardigan_cpe_eco.toml`, whose
  `[frozen]` table keeps `base_layers` and every layer but M1 to M3 and V1
  and V2. On the closure run's and on the release run's databases:
  0 router violations, frozen, routing, drc, lvs, rtl, slack, bench and
  electrical all pass (`runs/eco_trial.rst`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Power at TT on the workload (limit 52.0 mW, estimate) | 49.33 mW | 49.79 mW |
| Setup at SS, func | +6.8 ps | +4.9 ps |
| Hold, worst corner | +5.4 ps (SS) | +4.9 ps (FF) |
| Skew at SS, own check (limit 80 ps) | 68.2 ps | 62.9 ps |
| IR drop VDD, VSS (limit 2.5%, estimate) | 0.98%, 0.81% | 0.98%, 0.81% |
| Cells without fill, decap and taps | 138,250 | 142,306 (2,216 spares) |
| Final utilization, with taps and decap | 56.61%, 57.02% | 57.68%, 92.10% |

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
70.75 mW at TT, setup +0.4 ps at SS and hold +1.7 ps at FF.

## Rebuilding a release

To rebuild a release, check out its commit in a clean clone beside the
locked limits, make `build/` an empty folder and run `make signoff`:
`f1b40b5` for release 1.0, `9db0107` for release 1.1, `ab7d789` for
release 1.2 and `a2c6c1a` for release 1.2.1, which rebuilds the 1.2 base
and then the metal change on it (`build/eco_drops/`). The main branch's
`make signoff` builds the main branch at 1000 ps, which is no release. Each release's figures repeat at the thread counts of its
Makefile. The ECO stage's detailed route takes about 24 GB, so no second
route should run beside it on a 48 GB machine.

The hand-off views are rebuilt with `make views` (part of `make signoff`)
into `build/cardigan_cpe/final/views/` (at release 1.2.1's commit, those of
its change into `build/eco_drops/views/`): GDS, abstract LEF, gate netlists with
and without supplies, SPEF, Liberty timing models at SS, TT and FF, and the
SDC of each mode. No view is committed. `doc/integration.rst` describes them
for the SoC.

## Targets

Every figure is from the release 1.2.1 run (`runs/release_1.2.1.rst`), on
the changed database of metal revision 1 and its patched RTL, unless the
row says otherwise. The base of that run is release 1.2's database, byte
for byte, and gave release 1.2's figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs on the patched RTL (`REVISION` and `DROPS` read back bit-exact, 21 packets dropped in the `drops` case, which stops release 1.2 at the watchdog), 24 of 24 gate runs on the synthesized and final netlists from three random starts and from all ones | `signoff` bench, gatesim |
| Throughput at 4 lanes | 24 cycles per update | 24.0 | `signoff` bench, `bench_cycles_per_update` |
| Coverage | 90% of lines and branches | 100% of lines, 99.00% of branches | `signoff` coverage |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%, two more proved equivalent), 17 of 20 (85%); the draw of the patched RTL has two mutants in the new logic, both caught, and the same seven survivors as release 1.2 (`tb/README.rst`) | `signoff` mutants |
| RTL against final netlist | every register's next state equal | 14,681 of 14,681 registers, 83 outputs and 706 macro inputs proved equal to the patched RTL | `signoff` rtl |
| Setup at SS, 1.0 GHz | slack at least 0 | +4.9 ps in func, +543 ps in shift; through the changed nets +80.0 ps (flow) | `signoff` slack, `eco/timing.tcl` |
| Hold at SS, TT, FF | slack at least 0 | SS +10.1 ps, TT +9.3 ps, FF +4.8 ps, in both modes; through the changed nets +29.1 ps at FF (flow) | `signoff` slack, `eco/timing.tcl` |
| Slew and capacitance | Liberty's limits (320 ps) | 0 pins over in both modes at every corner; worst slew 315.1 ps at SS, worst load 10.87 of 23.04 fF | `signoff` electrical |
| Static IR drop | at most 2.5% per rail | VDD 0.98% (6.84 mV), VSS 0.81% (5.69 mV), both at the delay-line macro (estimate: macro powers from their abstract views, assumed SoC grid) | `signoff` ir |
| Power at the sustained workload | at most 52.0 mW at TT, each bank's own power at most 0.6 mW | 49.79 mW, each bank 0.37 mW, spares counted, decap without a Liberty view left out (estimate: typical-only SRAM views) | `signoff` power, `scripts/power_table.py` |
| Macro clocks | each macro clock pin clocked only with its port's enable | banks clocked in 8.70% of the workload's cycles, the delay line in 72.48%, no edge without an access, no access without an edge | `scripts/check_macro_clocks.sh` |
| Spares | the specification's kit, every logic cell within 35 um of a complete group | 48 groups of 46 cells, counts by kind as the plan gives; 54 spares of `spare_g24` and `spare_g25` used by the change, every unused input on a tie and no unused output loaded; the farthest logic cell 29.0 um from an untouched group; 8 revision ties, bit 0 on its spare tie (metal revision 1) | `scripts/check_spares.tcl` |
| DRC, LVS, equivalence, crossings | clean, proved | DRC 0 in the judged rules (deck on sign-off's sample of windows, the changed one among them), LVS 0 shorts and 0 of 139,843 nets open (metal traced to pins; the kit has no device deck), routing 0 violations, equivalence 14,565 registers proved against the patched RTL's synthesis, 0 unlisted crossings | `signoff` drc, lvs, equiv, crossings |
| Outline | 1.4:1 at 52% starting utilization at RTL freeze | 250.614 x 179.010 um (44,862.4 um^2), derived from the freeze netlist; starting utilization today 52.65%, final 57.68% | `scripts/check_util.tcl` |
| Cells | about 50,000 placed (estimate) | 121,958 synthesized, 142,306 in the final database with 2,216 spares (see Size) | `signoff` size, finishing stage |
| Clock skew, all sinks with SRAMs | within 80 ps | SS 70.0 ps, TT 49.5 ps, FF 37.4 ps over 14,570 sinks (10 SRAM clock pins and the 16 flops behind the two opened spare gates among them; the 46 closed spare gates' 368 flops left out); mean insertion delay 412.7, 304.0 and 211.7 ps | `scripts/check_skew.tcl` |
| Clock-gated flops | at least 85% | 99.57% (14,493 of 14,555 flops, 373 gates, the 11 used spare flops among them; 373 unused spare flops counted apart) | `scripts/check_gating.tcl` |
| SLVT share | at most 28% | 0% (0 of 142,297 cells) | `scripts/check_vt.tcl` |
| Scan shift | 8 chains shift end to end | 8 chains of 1,818 flops, each `scan_out` following its `scan_in` true; the spare flops, the change's 11 non-scan flops among them, on no chain | `scripts/check_scan_shift.sh`, `scripts/check_floorplan.tcl` |
| Reset, four-state | no control output unknown | every control output known from edge r+2 on | `scripts/check_reset_x.sh` |
| Reserved M7 tracks | no block metal | 1,292 of 3,916 tracks reserved, none of the block's signal shapes on them | `scripts/check_m7_tracks.tcl` |
| Floorplan rules | banks, pins, bands, chains | pass (frozen outline, banks, pins, layers, bands, chains) | `scripts/check_floorplan.tcl` |

## Size

The specification estimated about 50,000 placed cells. Synthesis of the
main branch's RTL at four lanes gives 122,932 cells at 1000 ps (21,663.1
um^2, the nine macros, their ten clock gates and the eight revision ties
among them, commit `00665a7`), 974 more than release 1.2.1's base
(121,958). Its last layout has 141,432 placed cells. In release 1.2 scan, the
spares, the clock tree, repair and the ECO's hold buffers brought the final
database to 142,306. The four lanes are what the 24-cycle update needs: two
lanes would double the slot to 48 cycles. Where the synthesized cells of the
main branch go (`doc/cells.rst`, generated by `scripts/unit_cells.py` from
the 1.0 GHz synthesis):

| Part | Cells | Share | Note |
|---|---|---|---|
| Multipliers | 51,749 | 42% | four lane complex multipliers (25,424), the transform's general multiplier and two W8 rotations (16,875), the normalization multipliers (9,450) |
| Flops | 14,803 | 12% | every flop is an SDFH scan flop |
| Profile buffer | in the tap selector's 21,401 | | 3,072 flops, two halves of 64 samples of 24 bits |
| Transform delay lines in flops | in the transform's 31,271 | | 1,426 flops for the lines of 16 samples and less; the longer lines are in the delay-line macro |
| Lane registers, update, banks' skid buffers | 19,356 | 16% | register sets, weight update, shift and bank ports and macro clock gates (12,222), SRAM read skid buffers (7,134) |

`doc/plan.rst` (section Size) states the measured size as the corrected plan.

## Open items and what was not checked

Release 1.2.1 has nothing open. On the main branch, `signoff/pending` lists
the misses of its last run (`runs/port_reset.rst`): setup at SS in the
1.2 GHz configuration (-163.4 ps on a database closed at 1000 ps), the
clock slew at TT of 6 pins in both (61.5 ps against 60 ps), and the own
skew check (106.3 ps at SS). There is no `tb/pending` list. What the
checks leave out, and the weaknesses that stay:

- The 1.2 GHz grade is not being closed. Its last trial (round 7) ended at
  the global route 61.9 ps short (`runs/speed_grade.rst`), and the rounds'
  figures come from the RTL before the port reset change.
- `rst_n` now reaches both handshake registers and the egress output
  gate's enable. On the 1000 ps layout these paths have +39.4 ps at worst;
  at 833 ps they miss (-127.6 ps at the gate's leaf copies), so a 1.2 GHz
  closure has to take them too.
- The guard of the RTL's assertions is checked only through the shift test,
  which watches `checks_on` in lane 0 and the delay line's skid buffer,
  and which is not a sign-off bench. The locked runs leave the guard's
  shift branch unreached in every checked module, which is why coverage
  fell below 100% of lines.
- `make eco-trial` (the trial flip of revision bit 0) last ran on release
  1.2's databases (commits `08ba9af` and `ab7d789`, `runs/eco_trial.rst`).
  Its patch still applies to this RTL, but it has not run on this layout,
  and neither has a logic change at 833 ps.
- No bench run queues read data in a lane's skid buffer any more: the
  update stage moved the readback that met the stall in `stall_block`, so
  review item DR-7 stands untested on this RTL and a control mutant
  (lane 3's history skid buffer's pop stuck) survives (`tb/README.rst`).
  The bench is locked for the speed grade.
- The port register spread at the first tree is the study's own estimate
  (`flow/study_ports.tcl`), which read release 1.2's tree within 1 ps of
  sign-off's port skew on the routed database; sign-off itself reads port
  skew only on a routed database.
- The RTL's drop rule and release 1.2.1's spare-gate form were compared
  through the bench alone, which is the same for both, not by a proof.

- All power and IR figures rest on the SRAMs' abstract, typical-only views,
  which charge every clock edge the same energy whether or not the macro is
  enabled. The saving of the macro clock gates is therefore an estimate; in
  a real macro much of the energy goes with the accesses, which gating keeps.
- Release 1.2.1 reads and writes its delay-line macro in the empty frames
  that flush a block's bins out, about 78 of every 142 steps in the
  workload. The main branch's RTL skips those accesses (specification,
  section Delay line accesses): on the workload the line's two clock pins
  take 32,801 edges in place of 72,548, an estimated 2.14 mW at 1.0 GHz and
  2.56 mW at 1.2 GHz from the macro's typical view. Sign-off's power group
  reads 48.55 mW at 1.0 GHz on the main branch's layout, against 49.79 mW
  for release 1.2.1, both estimates.
- The history banks' write data changes between accesses, since the idle
  bank port shows the write-back registers. The macro pins' whole power is
  0.07 mW in all nine views, so this was measured and left.
- The ECO stage's branch for a routed database with nothing to mend wrote
  it after extraction, which drops the router's patches; a trial on release
  1.1's database gave thousands of M2 area and V1 enclosure errors. The
  stage now writes the routed copy with decap and fill ahead of the
  extraction and keeps it when nothing is to be mended. No run has taken
  the branch since.
- The router's own checker finds 499 markers at 179 places on the release
  1.2 final database that the router did not report. Each lies on a
  boundary of the checker's 7-gcell blocks, and the GDS has continuous,
  rule-clean metal at every one (`runs/base_markers.rst`), so they are
  artefacts. The splice step of a metal change still fails on any marker
  that is new or names a changed net.
- The kit's KLayout deck, as sign-off runs it, missed planted 8 nm gaps
  between two minimum-width M3 wires, side by side and end to end, while it
  caught them between wide plates (`runs/base_markers.rst`). A spacing fault
  between thin wires could therefore pass sign-off's drc; the router's
  checker and the splice step's window check are the guard for a metal
  change.
- The hang of release 1.2 needs an idle transform: in a busy stream the
  second block of a pair waits for a free profile half while the first
  leaves the transform, so the five-and-one and three-and-three splits stop
  release 1.2 only after an idle stretch. The bench's `drops` case puts 800
  ignored packets ahead of each pair; the interface states the host rule
  without that condition, which is the safe side.
- Release 1.2.1's used spare flops arrive last among the sinks (the g24 flops
  at 460.1 ps at SS), so the own skew check has 10.0 ps left to its 80 ps
  bar, and sign-off's clock slew rose from 42.4 to 52.9 ps at a spare flop's
  clock pin (bar 60 ps). The spare gates hang on upper tree nets up to 68 um from their
  nearest pin; a later fix that uses other groups should read their skew
  first.
- A metal change's route step holds the nets near the changed ones as
  fixed regular wiring, cut to the shapes near the changed nets' guides and
  without their pins in the scratch session. The router does not always
  respect such a neighbour: on release 1.2.1 its first pass left 10 checker
  markers (2 of them shorts with a neighbour) that it had not reported. The
  step checks each pass on the spliced database and blocks the markers for
  the next pass, and fails when its passes run out; the second pass was
  clean.
- Setup at SS (+4.9 ps) and hold at its worst corner (+4.9 ps at FF) are
  thinner than in release 1.1 (+6.8 and +5.4 ps). Port skew rose from 28.9
  to 40.2 ps against its 50 ps bar and the worst slew from 310.8 to 315.1 ps
  against 320 ps. Every bar holds; nothing was done to win the margin back.
- The decap cells have no Liberty view, so sign-off's power leaves their
  leakage out (about 2 uW in ngspice). The decap figure is an estimate from
  typical views, with no dynamic analysis of the droop.
- DRC ran the kit's deck on a sample of 94 of the die's 468 windows, and
  does not judge 51,810 markers in 15 rules that stock blocks break too.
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
- The kit has no antenna rules, so `signoff` reports antenna as N/A.
- Four mutants of the main draw and three of the control draw survive the
  bench on the main branch's RTL (`tb/README.rst`, section Surviving
  mutants); one of them, bit 14 of the block counter, would need a run of
  16,384 blocks, which the bench does not have, and one is the skid buffer
  gap above. The draw of release 1.2 is that of release 1.1, at exactly the
  bar, and each survivor was read again and left with its reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cpe_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `sim/` | behavioural models of the two SRAM macros, the clock-gate cell and the two tie cells, written from their Liberty pins |
| `model/` | the bit-exact reference model and the generators of the tables and the bench vectors |
| `tb/` | the self-checking testbench and its test plan |
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py` |
| `flow/` | constraints by mode and grade, ORFS synthesis settings and the own Tcl stages, the spares stage and the SLVT cap among them, and the 1.2 GHz study's scripts (`study.mk`) |
| `eco/` | metal-only changes: the trial's patch and edit, the patch, route and splice script, the timing and picture scripts, and their make targets (release 1.2.1's patch and gate edits are at its commit) |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, clock gating, macro clocks, spares, Vt, utilization, skew, M7 tracks, views, pin and cell tables) and their damaged inputs, the power tables (`power_table.py`), the spare table (`spare_table.tcl`) and the decap figure (`decap_charge.tcl`) |
| `signoff/` | sign-off configurations of the 1.0 GHz and 1.2 GHz grades (with their shared part) and of the trial, the locked limits of both grades and, while anything is open, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, pin, cell and spare tables, review table, layout pictures |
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
signoff/cardigan_cpe_1g2.toml --only lock,design,bench,coverage,mutants` and
the flow at 1000 ps through detailed placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
then `signoff run --early` on the placed database and the floorplan and scan
check, which is also run on a deliberately damaged copy and must fail there,
and the macro clock check and the scan shift test of the RTL's assertions,
each with its damaged RTL; it also validates the 1.0 GHz configuration.
Through `.ci/run` on a clean clone it took 1,045 s at commit `e33cbd8`,
1,442 s at commit `a67a458` (the speed grade's RTL, flow and record; the flow's
repair at 833 ps takes about 450 s of it), 1,258 s on the flow of
`4aecc31` with the RTL of `c68bc38`,
829 s at commit `dba6cd8` (the function of release 1.3 and the study), 947 s
for release 1.2.1, 869 s for release 1.2
with the release run's checks beside it, and 1,018 s for release 1.1 with
nothing beside it.

CI does not run the clock tree, routing, the ECO, the GDS, the views, the
other sign-off groups (rtl, gatesim, equiv, lvs, drc, timing, electrical,
ir, power and the rest) or the own checks on the final database. Those run
only in

    make signoff

which rebuilds every result from the checkout (synthesis, floorplan, grid,
scan, placement, clock tree, routing, ECO, finishing, GDS, the hand-off views
and the routed picture) at `CPE_PERIOD`, 1000 ps by default, and runs
`signoff run` on all groups in
both modes at every corner with both grades' configurations side by side
(one after the other with `--record`), with the own checks of `scripts/checks.mk` and
each of them on a damaged copy, which must fail. A miss of an own check
counts as open only where `signoff/pending` lists it. At release 1.2.1's
commit it also builds and signs off that release's metal change; that run
took 142 minutes for the base's flow and 83 minutes for the rest
(`runs/release_1.2.1.rst`). The main branch's last run took 184 minutes
from its clock tree to the end of the own checks, with the two sign-off
runs one after the other. The release 1.2 run took 5,803 s up to the
out-of-memory stop and 4,907 s after its restart, the release 1.1 run
12,003 s (3 h 20 min) with other runs beside it, and release 1.0's alone
8,090 s. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

Stage targets: `make synth`, `spares`, `place`, `cts`, `global_route`, `route`,
`eco`, `finish`, `gds`, `views`, `checks`, `checks-bad`, `pins`, `cells`,
`spares-table`. `make eco-trial` applies the trial metal change to the
final database and signs it off with `signoff/cardigan_cpe_eco.toml`
(`runs/eco_trial.rst`); `ECO_BASE=FOLDER` starts it from another final
folder, `make eco-picture` draws its changed nets, and
`scripts/gds_digest.py A.gds B.gds` compares two GDS streams without their
dates. The flow runs at 1000 ps with SLVT open to repair by default,
held to 27% of the cells by `flow/vt_cap.tcl` (the specification allows
28%); `CPE_PERIOD=833` runs it for the 1.2 GHz grade, and `CPE_VT="L R"`
without SLVT, as releases up to 1.2.1 did. `make study` builds and reads the 1.2 GHz study into
`build/study` (`runs/speed_grade_study.rst`), and `make trial TRIAL=FOLDER`
builds a trial round with the tree's repair and reads it the same way.
Each stage keeps its database under `build/flow/run` and reruns only when
the content of its inputs changes. `python3 model/cpe_model.py --self-test`
checks the model, `python3 model/gen_cases.py` regenerates the vectors,
`make power-sources` the IR feed points and `python3 scripts/power_table.py
build/signoff/cardigan_cpe` splits a sign-off power run by kind, unit and
macro.
