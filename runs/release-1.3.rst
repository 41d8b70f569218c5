Release runs of release 1.3
===========================

Both grades were built and run from one clean checkout: ``git clone`` of
the project at commit f8fbbf0 into a fresh folder, with ``build/`` linked
to an empty folder under ``/var/cache``. The runs followed one another,
never two sign-offs at once. Commit f8fbbf0 holds the designed clock
trunks and reset fan-outs (``runs/clock-trunks.rst``); the RTL is that of
release 1.0 and the constraints are those of release 1.2.

==  ==========================================================  ========  =====================================  ======
#   command                                                     commit    verdict of the sign-off command        time
==  ==========================================================  ========  =====================================  ======
0   ``make signoff SIGNOFF_ARGS=--record``                      f8fbbf0   SIGNOFF PASS, 30 passed                59 min
1   ``make signoff GRADE=133 SIGNOFF_ARGS=--record``            f8fbbf0   SIGNOFF PASS, 30 passed                56 min
2   ``make signoff SIGNOFF_ARGS=--release``                     4a27310   SIGNOFF PASS, 31 passed                51 min
3   ``make signoff GRADE=133 SIGNOFF_ARGS=--release``           4a27310   SIGNOFF PASS, 31 passed                52 min
==  ==========================================================  ========  =====================================  ======

The figures of runs 0 and 1 were committed (872ecd5 and 4a27310, which
change only documents, the layout pictures and the run tables), and the
checkout was moved to 4a27310 by ``git pull`` before run 2, so that the
release bars compare with the committed record. No input of either layout
changed between the two commits.

The machine was replaced between runs 1 and 2. The checkout came back at
4a27310, clean, but its build folder did not: ``build/`` was linked again
to a new, empty folder, so runs 2 and 3 rebuilt both grades from
synthesis. Their ``rebuilt`` checks (10 of 10 views equal to ``handoff/``
and ``handoff/g133/``) and ``record`` checks (19 of 19 figures equal to
``runs/signoff.csv``) show that the rebuilt layouts are those of the
record runs. Every own check of each grade ran in the same ``make
signoff`` target, after the sign-off command, and the make exited 0 in
every run.

The logs of runs 0 and 1 went with the first machine; their verdict lines
and figures are those committed in 872ecd5 and 4a27310 (``README.md``,
``runs/signoff.csv``, ``runs/clock-trunks.rst``). The check-by-check
blocks below are from runs 2 and 3.

100 MHz grade under the release bars (run 2)
--------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  crossings    10 of 10 items passed, 159 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  macros       11 of 11 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 304 s
    PASS  electrical   19 of 19 items passed, 307 s
    PASS  slack        42 of 42 items passed, 320 s
    PASS  placement    4 of 4 items passed, 326 s
    PASS  corners      12 of 12 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  constrained  19 of 19 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 485 s
    PASS  exceptions   3 of 3 items passed, 486 s
    PASS  sdc          22 of 22 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 547 s
    PASS  power        5 of 5 items passed, 580 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  lvs          11 of 11 items passed, 1261 s
    PASS  rtl          6 of 6 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 2436 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

The goals check's items, from the run's ``report.json``::

    pass bench_slice_cycles: 128 (at most 132)
    pass bench_swap_gap_cycles: 0 (at most 4)
    pass die_area_um2: 8.8843e+06 (at most 8.8843e+06)

The ``record`` check found all 19 figures equal to those of run 0 in
``runs/signoff.csv``: setup +0.127 ns, hold +0.100 ns, 227.6 mW, cell
area 1,113,011 um2, wire length 4.88 m. From the same report: clock pin
slew 139.26 ps at tt, drop 0.610% (VDD) and 0.601% (VSS).

Own checks in the same target:

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check`` (floorplan)              1853 passed, 0 failed; utilization 56.29%
``pnr-clock-check-routed``                  every check passes; skew 0.371 / 0.394 / 0.086 ns
                                            and insertion 4.286 / 4.164 / 3.975 ns at ss (core
                                            / DAC / register port); means 0.293 ns apart at
                                            ss, 0.138 ns at ff; every plan group at zero
                                            offset, worst 0.175 ns off (``mt_read``); hold
                                            buffers 349, 0.20%
``make clock-leaves``                       latest sink spread 0.065 ns (``clk_core``) and
                                            0.129 ns (``clk_dac``) over the three leaf
                                            clustering settings, limit 0.15
``make views-check``                        every port group within 6 ps of the flat block at
                                            ss, tt and ff (tolerance 20 ps)
``make density``                            PASS, every layer within the deck's limits (met1
                                            23.0%)
``make scan`` on ``13_finish``              16 of 16 chains shift through; chain 7 seen broken
                                            with its last scan input cut
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make swap-gap``                           workload: 167 boundaries granted at once, largest
                                            gap 0 cycles (limit 4); SWAP PASS
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 15 checks fail on their bad inputs
==========================================  ====================================================

133 MHz grade under the release bars (run 3)
--------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  bench        17 of 17 items passed, 51 s
    PASS  crossings    10 of 10 items passed, 148 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  macros       11 of 11 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 257 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  antenna      1 of 1 items passed, 261 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  placement    4 of 4 items passed, 299 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  constrained  19 of 19 items passed, 502 s
    PASS  clocks       16 of 16 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 504 s
    PASS  exceptions   3 of 3 items passed, 505 s
    PASS  sdc          22 of 22 items passed, 507 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  power        5 of 5 items passed, 567 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  rtl          6 of 6 items passed, 1129 s
    PASS  lvs          11 of 11 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 2450 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod_133: 31 passed; not applicable: frozen, levels, faults

The goals check's items, from the run's ``report.json``::

    pass bench_slice_cycles: 134 (at most 134)
    pass die_area_um2: 8.8843e+06 (at most 8.8843e+06)

The ``record`` check found all 19 figures equal to those of run 1 in
``runs/signoff.csv`` to the digits recorded there (power 257.81536 mW
against 257.815): setup +0.297 ns, hold +0.145 ns, 257.8 mW, cell area
1,117,932 um2, wire length 4.74 m. From the same report: clock pin slew
141.71 ps at tt, drop 0.618% (VDD) and 0.607% (VSS).

Own checks in the same target:

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check GRADE=133`` (floorplan)    1853 passed, 0 failed; utilization 56.38%
``pnr-clock-check-routed``                  every check passes; skew 0.333 / 0.431 / 0.023 ns
                                            and insertion 4.076 / 4.306 / 4.109 ns at ss (core
                                            / DAC / register port); means 0.144 ns apart at
                                            ss, 0.020 ns at ff; every plan group at zero
                                            offset, the reset groups too, worst 0.190 ns off
                                            (``core_reset``); hold buffers 367, 0.18%
``make clock-leaves``                       latest sink spread 0.117 ns (``clk_core``) and
                                            0.048 ns (``clk_dac``), limit 0.15
``make views-check``                        every port group within 7 ps of the flat block at
                                            ss, tt and ff (tolerance 20 ps)
``make density``                            PASS, every layer within the deck's limits (met1
                                            23.0%)
``make scan`` on ``13_finish``              16 of 16 chains shift through; chain 7 seen broken
                                            with its last scan input cut
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0
``make five-carriers``                      pass at 7.5 ns, no underflow, 133 cycles a slice;
                                            fewest ring samples 23
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make swap-gap``                           workload: 144 boundaries granted at once, largest
                                            gap 0 cycles (limit 4), 53 that waited for ring
                                            room not judged; five-carrier run: 117 granted at
                                            once, largest gap 0, 27 not judged; SWAP PASS in
                                            both
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 15 checks fail on their bad inputs
==========================================  ====================================================

Mutants
-------

Run 2 caught 29 of 30 mutants over all modules and 19 of 20 in control
logic; run 3 caught 29 of 30 and 18 of 20. The survivors are those already
known (``runs/mutant-survivors.rst``): ``pl_mapper.sv:580`` in the draw
over all modules, which ``make slice-rate`` catches, and lane 2's
``carrier_lane.sv:146`` in the control draw, equivalent at LANES = 5. Run
3's control draw also took ``rrc_shaper.sv:104`` (the ``second_last``
mutant, which ``make proof-second-last`` proves equivalent and the command
counts as a survivor), where run 2's took ``pl_mapper.sv:328``, which
``frame_port`` catches; the draw differs from run to run on the same
design, as in release 1.2. Both record runs read 18 of 20 in control
logic; their mutant lists went with the first machine, so which second
survivor they drew is not known.

CI
--

A fresh clone of 4a27310 ran ``bash .ci/run`` with an empty HOME on the
new machine, beside run 2: 35 steps of 35 passed in 16 min 11 s, with
every bad-input case failing as it should (15 of 15) and the 133 MHz
grade's bench, slice-rate, swap-gap and five-carrier steps passing.
A fresh clone of 68acf38, the commit of these release records (documents
and ``runs/`` only on top of 4a27310), then ran it the same way: 35 steps
of 35 passed in 17 min 40 s, with 15 of 15 bad-input cases failing as they
should.

Other runs on the release layouts
---------------------------------

``make ir-notch-unfed`` and ``make ir-notch-unfed GRADE=133`` ran on the
final layouts of runs 2 and 3, after each: worst drop 0.622% / 0.611%
(100 MHz) and 0.733% / 0.713% (133 MHz) with the 92 strap ends of the
notch edge unfed (``runs/ir-notch-unfed.rst``); ``doc/integration.rst``
now gives these and the release runs' power and drop.

What was not run
----------------

The previous machine's disk filled during the work on release 1.3 and
stopped a CI run on 00e81ec and the first 133 MHz record run; the record
run was made again (run 1), and CI ran on 4a27310 as above. ``make
integration-insertion`` and ``make integration-tables`` were not run again
on the release runs' layouts: they read the hand-off views, which the
``rebuilt`` check found equal to the committed ones from which the tables
in ``doc/integration.rst`` were made. The layouts of runs 2 and 3 were not
compared byte for byte with those of the record runs, whose build folder
went with the first machine; the equal views and figures are the
evidence. The tree-stage trials of ``runs/clock-trunks.rst`` were read
from the flow's logs and are not kept. Crosstalk on the trunk and reset
nets is not checked.
