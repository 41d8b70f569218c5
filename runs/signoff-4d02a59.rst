Both grades from a clean checkout of 4d02a59
============================================

After release 1.1 the project gained two own checks, ``make swap-gap``
(``runs/swap-gap.rst``) and ``make density`` (``runs/density.rst``), and
their bad-input cases. Neither changes the RTL, the constraints or the
flow. To see every own check run inside ``make signoff`` on committed
files alone, a clean checkout of 4d02a59 (``build/`` linked to an empty
folder under ``/var/cache``) ran on 2026-12-21, one after the other, with
sign-off on all cores:

- ``make signoff`` (100 MHz), 19:08 to 20:23 UTC, make exit 0
- ``make signoff GRADE=133``, 20:23 to 21:20 UTC, make exit 0

Neither took ``--record`` or ``--release``, so ``runs/signoff.csv`` keeps
the figures of the record runs on 01923ac; the ``record`` check compared
against them.

Verdicts
--------

::

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_slice_cycles: 134 (at most 132) [open: ...]
            fail bench_swap_gap_cycles: 6 (at most 4) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN wittenoom_mod_133 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

Every other check of both runs passed; the 100 MHz run's ``record`` check
passed 19 of 19. The 133 MHz grade stays not signed off on the two
figures in ``signoff/pending``.

Layouts and figures
-------------------

Both rebuilt layouts are equal, byte for byte, to those of the clean
checkout of 01923ac (``final.def`` compared), and the ``rebuilt`` check
held all ten committed views of each grade equal to the built ones. The
figures are therefore those of the record runs:

=============================  =================  =================
figure                         100 MHz            133 MHz
=============================  =================  =================
setup, worst                   +0.507 ns          +0.246 ns
hold, worst                    +0.104 ns          +0.088 ns
power on the workload, tt      217.9 mW           242.7 mW
synthesized cells              82,842             85,675
standard-cell area             1,090,677 um2      1,093,334 um2
utilization of the L core      56.09%             56.18%
bench slice / swap gap         128 / 0 cycles     134 / 6 (pending)
=============================  =================  =================

Own checks
----------

Run by the same ``make signoff`` in each grade, each passed:

=====================================  ==========================================  ==========================================
check                                  100 MHz                                     133 MHz
=====================================  ==========================================  ==========================================
routed clock checks                    skew 0.298 / 0.263 / 0.046 ns at ss,        skew 0.422 / 0.358 / 0.040 ns at ss,
                                       insertion 4.104 / 3.878 / 3.880 ns,         insertion 3.802 / 4.225 / 3.778 ns,
                                       plan worst 0.129 ns off, hold buffers       plan worst 0.160 ns off, hold buffers
                                       0.19%                                       0.16%
views read-back                        15 port groups, within 7 ps                 15 port groups, within 7 ps
density deck                           PASS, no marker                             PASS, no marker
scan shift                             16 of 16 chains; cut chain fails            16 of 16 chains; cut chain fails
release RTL                            rtl/ is the RTL of release 1.0              same
five-carrier run                       not run at 10 ns (a bad-input case)         bit-exact, fewest ring samples 23
four-state reset                       XPROP PASS                                  XPROP PASS
slice rate                             12 of 12 runs                               12 of 12 runs
swap gap                               167 boundaries, all 0 cycles                144 and 117 boundaries, all 0 cycles
equivalence, synthesized and routed    EQUIVALENT, EQUIVALENT                      EQUIVALENT, EQUIVALENT
bad-input cases                        13 of 13 failed as expected                 13 of 13 failed as expected
=====================================  ==========================================  ==========================================

The skew, insertion and clock figures are core / DAC / register port.
The logs stayed on the build machine; the lines above are copied from
them.
