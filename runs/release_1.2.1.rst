Release 1.2.1
=============

Release 1.2.1 is metal revision 1 of the release 1.2 base: the drop rule of
the command queue, ``DROPS`` and the flipped revision bit, made on placed
spares (``runs/eco_drops.rst``). One ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the base and the change from a clone beside the locked limits and
signed off both, each with its own configuration, with the own checks and
views on both databases. Four flow threads, twelve for detailed routing and
the base's ECO, four for the change's patch, route and splice, eight for
each sign-off.

The clone's build folder was empty when the base's flow started, at commit
``1b13720``, whose flow inputs are those of release 1.2. The base took
142 minutes to the views. The clone was then brought forward to ``824b65a``,
which adds the change and changes no input of a base stage, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there: every base stage was kept by its
content hash, and the change, both sign-offs and the own checks ran. Commit
``a2c6c1a`` adds the bench of the patched copy to CI and changes nothing
that ``make signoff`` runs. Release 1.2.1 is therefore commit ``a2c6c1a``,
with the sign-off run of ``824b65a``; documents and records follow it.

The base equals release 1.2
---------------------------

Every base stage of the clone wrote the same database as the release 1.2
run, from ``2_floorplan.odb`` to ``10_eco.odb``, byte for byte. The final
views compare as follows.

==================  ==========================================================
File                Against the release 1.2 run
==================  ==========================================================
``final.odb``       identical (SHA-256 ``4ab15375563951b8...``)
``final.def``       identical
``final.v``         identical
``final.gds``       identical record for record but for the write dates
                    (``scripts/gds_digest.py``, 18,266,724 records)
``final.spef``      identical but for the date line
==================  ==========================================================

So the change sits on the base that was released, and the ``frozen``
check of the change, which compares with the rebuilt ``final.odb``,
compares with release 1.2's.

Change
------

The change's steps on the rebuilt base gave exactly the development run's
database (``runs/eco_drops.rst``): the same ``final.def`` and ``final.v``,
byte for byte.

=======================================  ========  ==============================================
Step                                     Time      Result
=======================================  ========  ==============================================
patch (edits on ``final.odb``)           41 s      70 changed nets (18 existing, 52 new), routes
                                                   removed on M1 to M4, V1 to V3; 6.2 GB
route, two passes                        584 s     0 router violations; pass 1 left 10 checker
                                                   markers, blocked in pass 2, which left none;
                                                   7.0 GB
splice                                   37 s      12 markers in the window, 0 new; 0 shapes on
                                                   M7; masks M1 to M4, V1 to V3
extraction and slack through the         77 s,     setup SS +80.0 ps, hold SS +67.9, TT +43.6,
changed nets, SS, TT, FF                 315 s     FF +29.1 ps
GDS, picture, synthesis of the patch     305 s
=======================================  ========  ==============================================

Sign-off
--------

The two sign-off runs ran side by side, eight threads each, in 34 minutes.

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cardigan_cpe_drops: 30 passed; not applicable: antenna, levels, faults, record

``record`` is N/A in both since ``--record`` writes ``runs/signoff.csv``
rather than comparing it. The base's rows came out unchanged, and the
change's 15 rows are new. With nothing open, ``signoff run --release`` ran
on both configurations in the clone, on the same databases:

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cardigan_cpe_drops: 31 passed; not applicable: antenna, levels, faults

In both, ``lock`` found the locked limits unchanged and ``record`` passed
17 of 17 items, every figure of the configuration's rows in
``runs/signoff.csv`` measured again within its bar (38 minutes,
side by side with eight threads each, beside the last own checks).

==========================  ==============================  ==============================
Group                       Base (release 1.2's database)   Change (metal revision 1)
==========================  ==============================  ==============================
frozen                      N/A                             20 of 20: base layers,
                                                            placement, clock tree, pins,
                                                            pin order, outline, ports and
                                                            13 held layers; 70 nets
                                                            rerouted, 0 cells moved
bench                       12 of 12, 24 cycles/update      12 of 12, 24 cycles/update
coverage                    100% lines, 98.97% branches     100% lines, 99.00% branches
mutants                     26 of 30, 17 of 20              26 of 30, 17 of 20
gatesim                     24 of 24                        24 of 24
equiv                       14,554 registers                14,565 registers (patched RTL)
rtl                         14,670 registers                14,681 registers (patched RTL)
setup, SS                   +4.9 ps func, +543.3 shift      +4.9 ps func, +542.8 shift
hold, SS / TT / FF          +10.9 / +9.1 / +4.9 ps          +10.1 / +9.3 / +4.8 ps
clock skew, port skew       61.4 ps, 40.2 ps                66.2 ps, 38.9 ps
clock slew (limit 60 ps)    42.4 ps                         52.9 ps, at a spare g25 flop
worst slew (limit 320 ps)   315.1 ps                        315.1 ps
power, TT (estimate)        49.79 mW                        49.79 mW
IR, VDD / VSS (estimate)    0.98% / 0.81%                   0.98% / 0.81%
routing                     0 violations, 0 opens           0 violations, 0 opens
drc, lvs                    pass; 0 of 139,791 nets open    pass; 0 of 139,843 nets open
others                      pass                            pass
==========================  ==============================  ==============================

The change's used spare flops are the latest sinks and give the worst
clock slew, since each group's ``ICGx1`` drives its flops' clock pins
over the group's own net. Both stay inside their bars.

Own checks and views
--------------------

Each database had its own checks, beside the sign-off runs: every check
passed on both, and each of the 13 damaged inputs failed on both (18 and
24 minutes, the change's after its views).

=======================  ==============================  ====================================
Check                    Base                            Change
=======================  ==============================  ====================================
skew SS / TT / FF        62.9 / 48.9 / 38.0 ps over      70.0 / 49.5 / 37.4 ps over 14,570
                         14,554 sinks                    sinks, the 16 flops behind the two
                                                         opened spare gates among them; the
                                                         latest is ``spare_g24_dffhqnx1_2``
                                                         at 460.1 ps (SS)
clock-gated flops        99.57% (14,482 of 14,544)       99.57% (14,493 of 14,555, the 11
                                                         used spare flops among them)
scan                     8 chains of 1,818 flops         the same; 384 spare flops off the
                                                         chains, 11 of them used
spares                   48 groups of 46, 0 used,        54 spares of g24 and g25 used, named
                         metal revision 0                apart; 46 groups untouched, farthest
                                                         logic cell 29.0 um from one; metal
                                                         revision 1
SLVT, utilization        0%, 57.68%                      0%, 57.68%
M7 tracks, floorplan,    pass                            pass
pins, cells, reset-X,
macro clocks
=======================  ==============================  ====================================

The change's views (``build/eco_drops/views``) passed their own check. The
LEF equals the base's byte for byte; the Liberty models move by less than
2 ps and the SDCs refer the port budgets to another register near the mean
arrival (``doc/integration.rst``, section Release 1.2.1). Timing models:

.. code-block:: text

   timing_model: SS 151 pins, clock-to-output 520.4 to 703.8 ps, setup up to 101.9 ps, hold up to 270.8 ps
   timing_model: FF 151 pins, clock-to-output 296.4 to 398.3 ps, setup up to 9.1 ps, hold up to 167.7 ps
   timing_model: TT 151 pins, clock-to-output 378.3 to 509.4 ps, setup up to 40.0 ps, hold up to 208.1 ps

The whole ``make signoff`` took 83 minutes after the base's flow.

Not run
-------

The SoC's own timing with the new views, a whole-die run of the kit's
deck, and the router's checker on the whole changed database were not
run. Power and IR rest on typical-only abstract SRAM views and are
estimates.
