Release runs of release 1.1
===========================

Both grades were built and run from one clean checkout: ``git clone`` of
the project at commit 01923ac into a fresh folder, with ``build/`` linked
to an empty folder under ``/var/cache``. The runs followed one another,
never two sign-offs at once.

==  ==========================================================  ========  =====================================  ======
#   command                                                     commit    verdict of the sign-off command        time
==  ==========================================================  ========  =====================================  ======
0   ``make views`` and ``make views GRADE=133``, side by side   01923ac   (no sign-off) all 20 views built       5 min
                                                                          equal to ``handoff/`` and
                                                                          ``handoff/g133/``
1   ``make signoff SIGNOFF_ARGS="--record --release"``          01923ac   SIGNOFF ERROR: the command refuses      4 min
                                                                          the two together; own checks passed
2   ``make signoff SIGNOFF_ARGS=--record``                      01923ac   SIGNOFF PASS, 30 passed                 50 min
3   ``make signoff GRADE=133 SIGNOFF_ARGS=--record``            01923ac   SIGNOFF OPEN, 29 passed, goals open     54 min
4   ``make signoff SIGNOFF_ARGS=--release``                     5a12099   SIGNOFF PASS, 31 passed                 61 min
5   ``make signoff GRADE=133 SIGNOFF_ARGS=--release``           a291afd   SIGNOFF FAIL, 30 passed, goals failed   67 min
==  ==========================================================  ========  =====================================  ======

Runs 2 and 3 are recorded in ``runs/signoff-100-draws.rst`` and
``runs/signoff-133.rst``. Their figures were committed (5a12099, which
changes only documents and ``runs/signoff.csv``), and the checkout was
moved to that commit by ``git pull`` before run 4, so that the release
bars compare with the committed record, and to a291afd (documents only)
before run 5. No input of the layout changed, and make rebuilt nothing.

100 MHz grade under the release bars
------------------------------------

Run 4 read SIGNOFF PASS, and every own check passed in the same target:
the floorplan check (1841 passed, utilization 56.09%), the routed clock
checks (every group within 0.129 ns of plan, insertion 4.104 / 3.878 /
3.880 ns at ss), the views read-back (within 7 ps), scan shift (16 of
16), the release RTL check, the four-state reset check, the slice-rate
check (12 of 12), both equivalence proofs and all 11 bad-input cases.
The ``record`` check found all 19 figures within 2% of
``runs/signoff.csv``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        17 of 17 items passed, 69 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  crossings    10 of 10 items passed, 218 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  macros       11 of 11 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        42 of 42 items passed, 349 s
    PASS  corners      12 of 12 items passed, 410 s
    PASS  placement    4 of 4 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  constrained  19 of 19 items passed, 550 s
    PASS  clocks       16 of 16 items passed, 550 s
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  sdc          22 of 22 items passed, 551 s
    PASS  power        5 of 5 items passed, 726 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  routing      6 of 6 items passed, 934 s
    PASS  rtl          6 of 6 items passed, 1576 s
    PASS  lvs          11 of 11 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 3442 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

133 MHz grade under the release bars
------------------------------------

Run 5 read SIGNOFF FAIL. Every check passed but the goals, where the two
bench figures of the locked workload run that stand in ``signoff/pending``
fail, since the release bars take no open item. The ``record`` check found
all 20 figures within 2% of ``runs/signoff.csv``, and the five-carrier run,
an extra bench that does not count at a release, passed again beside the
other own checks (fewest ring samples 23, 133 cycles per slice in its own
window, which the five lanes' demand sets as well). The 133 MHz grade is
therefore not released.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  bench        17 of 17 items passed, 83 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  crossings    10 of 10 items passed, 258 s
    PASS  antenna      1 of 1 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  macros       11 of 11 items passed, 320 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   19 of 19 items passed, 411 s
    PASS  slack        42 of 42 items passed, 422 s
    PASS  corners      12 of 12 items passed, 480 s
    PASS  placement    4 of 4 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  constrained  19 of 19 items passed, 706 s
    PASS  clocks       16 of 16 items passed, 706 s
    PASS  exceptions   3 of 3 items passed, 706 s
    PASS  sdc          22 of 22 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 756 s
    PASS  power        5 of 5 items passed, 849 s
    PASS  routing      6 of 6 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1051 s
    PASS  rtl          6 of 6 items passed, 1915 s
    PASS  lvs          11 of 11 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 3791 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 3 items passed, 0 s
            fail bench_slice_cycles: 134 (at most 132) [open: ...]
            fail bench_swap_gap_cycles: 6 (at most 4) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL wittenoom_mod_133 (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The make target exited 2 because the sign-off command failed. Every own
check in it passed: the floorplan check (1841 passed, utilization
56.18%), the routed clock checks (20 of 20), the views read-back, scan
shift (16 of 16), the release RTL check, the five-carrier run, the
four-state reset check, the slice-rate check (12 of 12), both equivalence
proofs and all 11 bad-input cases.
