Runs
====

One row for each run that reached a stage, newest last. Times are at SS with
OCV and uncertainty unless the row says otherwise. Each run that decided
something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core area (um^2)
     - Record
   * - trial synthesis
     - ``ba8b021``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 119,050
     - 
     - trial_synthesis.rst
   * - first placement
     - ``fa916d6``
     - detailed placement
     - -28.2
     - -115.6
     - +25.3 (ideal clock)
     - not routed
     - not routed
     - 122,910
     - 42,766
     - first_placement.rst
   * - first pass to GDS
     - ``dfb118b``
     - GDS
     - -30.3
     - -424.8
     - -1.9 (FF)
     - 0
     - 0 (router)
     - 132,421
     - 42,766
     - first_pass_gds.rst
   * - first pass RTL, rebuilt
     - ``ce2d7ec``
     - detailed route
     - -34.7 (extracted)
     - -544.6
     - -5.2 (FF)
     - 0
     - 0 (router)
     - about 131,000
     - 42,760
     - eco_incremental.rst
   * - operand sum in cycle 1
     - ``2671907``
     - detailed placement
     - -474.8
     - -6,736.2
     - not timed
     - not routed
     - not routed
     - about 125,000
     - 43,025
     - rtl_freeze.rst
   * - prefix adder
     - ``f74b654``
     - global route (stopped in detailed route)
     - -25.1
     - -375.0
     - +5.0 (FF)
     - 0
     - not routed
     - 125,100 placed
     - 43,025
     - rtl_freeze.rst
   * - first full pass
     - ``7f96872`` RTL, ``bff88d4`` flow
     - GDS after the ECO, sign-off
     - +3.7 (-1.2 before the ECO)
     - 0 (-1.3 before the ECO)
     - +5.2 (FF); -5.1 before the ECO
     - 0
     - 0 (router)
     - 135,753
     - 43,025
     - first_full_pass.rst
   * - closure run
     - ``3d7b93d`` RTL, ``dbe3a4e`` flow
     - GDS after the ECO, sign-off
     - +0.4 (-12.9 before the ECO)
     - 0 (-17.4 before the ECO)
     - +1.7 (FF); -0.9 before the ECO
     - 0
     - 0 (router and sign-off)
     - 138,683
     - 43,025
     - closure_classes.rst, rtl_compare.rst, clock_skew.rst, ir_drop.rst, slew_margin.rst
   * - release 1.0, clean checkout
     - ``f1b40b5``
     - GDS, views, SIGNOFF PASS, own checks
     - +0.4 (-12.9 before the ECO)
     - 0 (-17.4 before the ECO)
     - +1.7 (FF); -0.9 before the ECO
     - 0
     - 0 (router and sign-off)
     - 138,683
     - 43,025
     - release_1.0.rst
   * - ECO margin trial (not taken)
     - ``f1b40b5``, two ECO lines changed
     - final database, flow timing
     - +1.4
     - 0
     - +2.3 (FF)
     - 0
     - 0 (router)
     - 141,666
     - 43,025
     - eco_margin_trial.rst
   * - macro clock gates at ``ICGx1``
     - ``b4549b1`` RTL, clock tree with the gates hung on leaves
     - clock tree (stopped at the macro gates)
     - 
     - 
     - 
     - not routed
     - not routed
     - about 125,000
     - 43,025
     - power_recovery.rst
   * - macro clock gates, closure run
     - ``b4549b1`` RTL, ``a37ff0f`` flow
     - GDS after the ECO, sign-off
     - +6.8 (+2.8 before the ECO)
     - 0
     - +6.0 (FF); -14.0 before the ECO
     - 0
     - 0 (router and sign-off)
     - 138,250
     - 43,025
     - power_recovery.rst
   * - release 1.1, clean checkout
     - ``9db0107``
     - GDS, views, SIGNOFF PASS, own checks
     - +6.8 (+2.8 before the ECO)
     - 0
     - +6.0 (FF); -14.0 before the ECO
     - 0
     - 0 (router and sign-off)
     - 138,250
     - 43,025
     - release_1.1.rst
   * - spares, first clock tree
     - ``629a097`` RTL, spares stage with the spare gates on the tree
     - clock tree (stopped: spare gates 300 ps late, skew 343 ps)
     - 
     - 
     - 
     - not routed
     - not routed
     - about 137,000
     - 43,025
     - eco_readiness.rst
   * - spares and decap, closure run
     - ``08ba9af``
     - GDS after the ECO, trial metal change
     - +4.9 (+7.0 before the ECO)
     - 0
     - +6.4 (FF); -2.9 before the ECO
     - 0
     - 0 (router)
     - 142,306
     - 43,025
     - eco_readiness.rst, eco_trial.rst
   * - release 1.2, clean checkout (restarted at the ECO after an out-of-memory stop)
     - flow inputs of ``08ba9af``
     - GDS, views, SIGNOFF PASS, own checks, trial metal change
     - +4.9 (+7.0 before the ECO)
     - 0
     - +4.9 (FF, sign-off); -2.9 before the ECO
     - 0
     - 0 (router and sign-off)
     - 142,306
     - 43,025
     - release_1.2.rst, eco_trial.rst
   * - router checker on the release 1.2 final database
     - ``ab7d789``
     - checker only, 6 x 5 tiles
     - 
     - 
     - 
     - 
     - 499 checker markers, all artefacts
     - 142,306
     - 43,025
     - base_markers.rst
   * - release 1.2.1 change on the release 1.2 run's database, development
     - ``824b65a``
     - metal change, SIGNOFF PASS but for record
     - +4.9 (+80.0 through the changed nets, flow)
     - 0
     - +4.8 (FF, sign-off); +29.1 through the changed nets (flow)
     - 0
     - 0 (router, 0 new checker markers, sign-off)
     - 142,306 (55 spares used)
     - 43,025
     - eco_drops.rst
   * - release 1.2.1, base and change from one checkout
     - ``824b65a`` (release ``a2c6c1a``)
     - base GDS and views; metal change, views; SIGNOFF PASS on both, own checks on both
     - +4.9 on both
     - 0
     - +4.9 base, +4.8 change (FF, sign-off)
     - 0
     - 0 (router and sign-off)
     - 142,306 (55 spares used in the change)
     - 43,025
     - release_1.2.1.rst, eco_drops.rst
   * - release 1.3 function, RTL sign-off groups
     - ``40e9f16``
     - RTL: lock, design, bench, coverage, mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function_1.3.rst
   * - 1.2 GHz study (833 ps), release floorplan
     - ``7f24af0``
     - clock tree, no repair after it
     - -23.0 placed (ideal clocks); -250.9 on the tree
     - -4,566.9 placed; -63,730.6 on the tree
     - -93.0 (FF, tree, no repair)
     - not routed
     - not routed
     - 130,362 placed (122,008 synthesized)
     - 43,025
     - speed_grade_study.rst
   * - release 1.3 RTL on the release 1.2 flow at 1.0 GHz
     - ``7f24af0``
     - GDS, views, SIGNOFF FAIL (slack, routing), own checks
     - -2.1 (1 endpoint, sign-off)
     - -2.1
     - +7.1 (FF, sign-off)
     - 0
     - 1 (M6 spacing, sign-off and router)
     - 142,269
     - 43,025
     - main_1.3_1g0.rst
   * - speed grade, round 6 (tree stage of ``4aecc31`` on the RTL of ``c68bc38``)
     - ``4aecc31``
     - clock tree with its repair
     - -24.3
     - -198.0
     - -28.9 (SS), -16.6 (FF)
     - not routed
     - not routed
     - 135,211
     - 43,025
     - speed_grade.rst
   * - speed grade, round 4 routed trial
     - ``c162055`` RTL, tree of round 4
     - GDS, SIGNOFF FAIL at 1.2 GHz (slack, clocks, record) and 1.0 GHz (clocks, record, two stale pending rows)
     - -5.5 (2 endpoints, sign-off at 833 ps)
     - -8.6
     - passes (sign-off)
     - 0
     - 0
     - 143,868
     - 43,025
     - speed_grade.rst
   * - speed grade, round 7 (``make trial``)
     - ``f9c03f0``
     - clock tree with its repair
     - -40.3
     - -550.1
     - +6.1 (SS), -7.9 (FF)
     - not routed
     - not routed
     - 141,254
     - 43,025
     - speed_grade.rst
   * - port reset change at 1000 ps, first attempt
     - ``00665a7``
     - detailed route (6 faults on M6 over the delay-line macro), stopped in the ECO
     - +0.1 (global route)
     - 0.0
     - +5.0 (FF, global route)
     - 0
     - 6 (router)
     - 
     - 43,025
     - port_reset.rst
   * - port reset change at 1000 ps
     - ``2112b1d`` from the global route on
     - GDS, SIGNOFF FAIL at 1.0 GHz (record row; open: clock slew) and 1.2 GHz (clocks, record; open: slack)
     - +2.3 (sign-off at 1000 ps); -164.7 at 833 ps
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 0
     - 141,508
     - 43,025
     - port_reset.rst
   * - port reset change at 1000 ps, early-leaf delay buffers
     - ``9bf32dc`` from the clock tree on
     - GDS, SIGNOFF FAIL at 1.0 GHz (record row; open: clock slew of 6 pins) and 1.2 GHz (clocks, record; open: slack)
     - +3.6 (sign-off at 1000 ps); -163.4 at 833 ps
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0
     - 141,432
     - 43,025
     - port_reset.rst
