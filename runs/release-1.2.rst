Release runs of release 1.2
===========================

Both grades were built and run from one clean checkout: ``git clone`` of
the project at commit acd5c3c into a fresh folder, with ``build/`` linked
to an empty folder under ``/var/cache``. The runs followed one another,
never two sign-offs at once. Commit acd5c3c copies the corrected 133 MHz
limits from the lock and empties ``signoff/pending``; the RTL, the
constraints and the flow are those of release 1.1.

==  ==========================================================  ========  =====================================  ======
#   command                                                     commit    verdict of the sign-off command        time
==  ==========================================================  ========  =====================================  ======
0   ``make views`` and ``make views GRADE=133``, side by side   acd5c3c   (no sign-off) both layouts and all     6 min
                                                                          20 views built
1   ``make signoff GRADE=133 SIGNOFF_ARGS=--record``            acd5c3c   SIGNOFF PASS, 30 passed                49 min
2   ``make signoff GRADE=133 SIGNOFF_ARGS=--release``           b21a321   SIGNOFF PASS, 31 passed                47 min
3   ``make signoff SIGNOFF_ARGS=--release``                     b21a321   SIGNOFF PASS, 31 passed                46 min
==  ==========================================================  ========  =====================================  ======

Run 1's figures were committed (b21a321, which changes only documents,
``tools/README.rst`` and ``runs/signoff.csv``), and the checkout was
moved to that commit by ``git pull`` before run 2, so that the release
bars compare with the committed record. No input of either layout
changed, and make rebuilt nothing. Every own check of each grade ran in
the same ``make signoff`` target, after the sign-off command, and the make
exited 0 in every run.

Layouts
-------

Both layouts built in run 0 equal those of the record runs of release 1.1
(``final.def`` compared byte for byte with the build of the clean checkout
of 4d02a59, whose layouts equal those of 01923ac, ``runs/signoff-4d02a59.rst``),
and the ten views of each grade equal those in ``handoff/`` and
``handoff/g133/`` (the sign-off ``rebuilt`` check, 10 of 10 in every run).
Since neither the RTL nor the flow changed, no figure moved: every figure
that run 1 wrote to ``runs/signoff.csv`` equals the one written in
release 1.1, and the only change to that file is the row of the recorded
aggregate rate, which the corrected limits no longer compute.

133 MHz grade, record run (run 1)
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        17 of 17 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  crossings    10 of 10 items passed, 177 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  macros       11 of 11 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 276 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  placement    4 of 4 items passed, 324 s
    PASS  corners      12 of 12 items passed, 357 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  constrained  19 of 19 items passed, 471 s
    PASS  sdc          22 of 22 items passed, 482 s
    PASS  exceptions   3 of 3 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 543 s
    PASS  routing      6 of 6 items passed, 578 s
    PASS  power        5 of 5 items passed, 613 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  rtl          6 of 6 items passed, 1246 s
    PASS  lvs          11 of 11 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 2643 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wittenoom_mod_133: 30 passed; not applicable: frozen, levels, faults, record

The goals check holds two items: the workload window, 134 cycles a slice
(at most 134), and the die, 8,884,288 um2 (goal met). The bench's
``swap_gap_cycles`` figure (6) is still written to ``runs/signoff.csv``
but no longer bounded.

Own checks in the same target:

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check GRADE=133`` (floorplan)    1841 passed, 0 failed; utilization 56.18%
``pnr-clock-check-routed``                  every check passes; skew 0.422 / 0.358 / 0.040 ns
                                            and insertion 3.802 / 4.225 / 3.778 ns at ss; the
                                            reset groups built -0.970 and -0.840 ns against
                                            -1.0; worst group 0.160 ns off plan; hold buffers
                                            0.16%
``make views-check``                        every port group within 7 ps of the flat block at
                                            ss, tt and ff (tolerance 20 ps)
``make density``                            PASS, every layer within the deck's limits (met1
                                            23.0%)
``make scan`` on ``13_finish``              16 of 16 chains shift through; chain 7 seen broken
                                            with its last scan input cut
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0
``make five-carriers``                      pass at 7.5 ns, no underflow; fewest ring samples
                                            121 / 97 / 72 / 47 / 23 (lanes 0 to 4)
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make swap-gap``                           workload: 144 boundaries granted at once, largest
                                            gap 0 cycles (limit 4), 53 that waited for ring
                                            room not judged; five-carrier run: 117 granted at
                                            once, largest gap 0; SWAP PASS in both
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 13 checks fail on their bad inputs
==========================================  ====================================================

133 MHz grade under the release bars (run 2)
--------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        17 of 17 items passed, 60 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  crossings    10 of 10 items passed, 183 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  macros       11 of 11 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        42 of 42 items passed, 294 s
    PASS  placement    4 of 4 items passed, 332 s
    PASS  corners      12 of 12 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  constrained  19 of 19 items passed, 522 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  sdc          22 of 22 items passed, 524 s
    PASS  exceptions   3 of 3 items passed, 524 s
    PASS  routing      6 of 6 items passed, 594 s
    PASS  power        5 of 5 items passed, 628 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  rtl          6 of 6 items passed, 1206 s
    PASS  lvs          11 of 11 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 2516 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod_133: 31 passed; not applicable: frozen, levels, faults

The goals check's items, from the run's ``report.json``::

    pass bench_slice_cycles: 134 (at most 134)
    pass die_area_um2: 8.8843e+06 (at most 8.8843e+06)

The ``record`` check found all 19 figures within 2% of
``runs/signoff.csv``; they equal those of run 1 (setup +0.246 ns, hold
+0.088 ns, 242.7 mW). Every own check passed again with the figures of
run 1: floorplan 1841 passed (56.18%), routed clock checks with the same
skew, insertion and plan offsets, views within 7 ps, density, scan 16 of
16, release RTL, five carriers (fewest ring samples 23, lane 4), XPROP
PASS, slice rate 12 of 12, swap gap (144 and 117 boundaries granted at
once, largest gap 0 cycles), both proofs EQUIVALENT, and all 13
bad-input cases.

100 MHz grade under the release bars (run 3)
--------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        17 of 17 items passed, 60 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  crossings    10 of 10 items passed, 172 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  antenna      1 of 1 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  slack        42 of 42 items passed, 308 s
    PASS  corners      12 of 12 items passed, 330 s
    PASS  placement    4 of 4 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 429 s
    PASS  constrained  19 of 19 items passed, 448 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  sdc          22 of 22 items passed, 450 s
    PASS  power        5 of 5 items passed, 595 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  routing      6 of 6 items passed, 711 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  lvs          11 of 11 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 2474 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

The goals check's items, from the run's ``report.json``::

    pass bench_slice_cycles: 128 (at most 132)
    pass bench_swap_gap_cycles: 0 (at most 4)
    pass die_area_um2: 8.8843e+06 (at most 8.8843e+06)

The ``record`` check found all 19 figures within 2% of
``runs/signoff.csv``, and no figure moved from the record run of release
1.1 (``runs/signoff-100-draws.rst``): setup +0.507 ns, hold +0.104 ns,
217.9 mW, clock pin slew 140.21 ps at tt, drop 0.583% / 0.575%.

Own checks in the same target:

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check`` (floorplan)              1841 passed, 0 failed; utilization 56.09%
``pnr-clock-check-routed``                  every check passes; skew 0.298 / 0.263 / 0.046 ns
                                            and insertion 4.104 / 3.878 / 3.880 ns at ss; every
                                            plan group at zero offset, worst 0.129 ns off
                                            (``sb_write``); hold buffers 0.19%
``make views-check``                        every port group within 7 ps of the flat block at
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
``make cases``                              all 13 checks fail on their bad inputs
==========================================  ====================================================

Mutants
-------

Both release runs caught 29 of 30 mutants over all modules and 19 of 20
in control logic. The survivors are the two already known
(``runs/mutant-survivors.rst``): ``pl_mapper.sv:580`` in the draw over all
modules and lane 2's ``carrier_lane.sv:146`` in the control draw. Both
record runs of release 1.1, its 133 MHz release run and the 100 MHz run on
4d02a59 read 18 of 20 in control logic (its 100 MHz release run read 19):
the command's draw differs from run to run on the same design, and those
runs drew ``rrc_shaper.sv:104``
(the ``second_last`` mutant, which ``make proof-second-last`` proves
equivalent and the command counts as a survivor) where these drew
``pl_mapper.sv:328``, which ``frame_port`` catches. The 133 MHz record
run's control figure was not kept, since the release run empties the
command's folder.

CI
--

A fresh clone of 875b9b4 (the release records on top of b21a321, documents
only) ran ``bash .ci/run`` with an empty HOME: 35 steps of 35 passed in
15 min 16 s, with every bad-input case failing as it should (13 of 13)
and the 133 MHz grade's bench, slice-rate, swap-gap and five-carrier
steps passing.

What was not run
----------------

No 100 MHz record run was made in this release, since its limits and
layout did not change; its figures of record stay those of release 1.1,
and run 3's ``record`` check held them. ``make ir-notch-unfed``, ``make
integration-insertion`` and ``make integration-tables`` were not run
again; their inputs did not change since ``runs/ir-notch-unfed.rst`` and
the tables in ``doc/integration.rst``.
