Wittenoom-MOD release 1.1
=========================

Release 1.1 adds the 133 MHz grade of ``wittenoom_mod`` beside the 100 MHz
grade of release 1.0. Both are built from the RTL of release 1.0, frozen
at e46a278, and both were run from one clean checkout of 01923ac
(``runs/release-1.1.rst``).

=========  ==============================================  ================================================
grade      record run (``--record``)                       release run (``--release``)
=========  ==============================================  ================================================
100 MHz    SIGNOFF PASS, 30 passed                         SIGNOFF PASS, 31 passed (commit 5a12099)
133 MHz    SIGNOFF OPEN, 29 passed, two bench figures      SIGNOFF FAIL, 30 passed, the same two figures
           open (``signoff/pending``)                      fail (commit a291afd)
=========  ==============================================  ================================================

The 100 MHz grade is released. The 133 MHz grade is delivered with its
views and records but is not signed off, because the locked workload run
cannot measure its shaper (below). This page lists what changed since
release 1.0.

133 MHz grade
-------------

==========================================  ============================================================
item                                        where
==========================================  ============================================================
sign-off configuration and locked limits    ``signoff/wittenoom_mod_133.toml``,
                                            ``signoff/wittenoom_mod_133.limits.toml``,
                                            ``design_133.json``
functional SDC, clk_core at 7.5 ns          ``constraints/wittenoom_mod_133.func.sdc``, which sets the
                                            period and setup uncertainty and reads the 100 MHz file
skew plan                                   ``flow/wittenoom_mod/skew_plan_133.csv``
hand-off views                              ``handoff/g133/``
five-carrier bench (extra bench)            ``tests/five_carriers/``, ``make five-carriers GRADE=133``
specification                               ``doc/specification.rst``, section "133 MHz grade"
review rows G1 to G4                        ``doc/design_review.rst``
records                                     ``runs/placed-trial-133.rst``, ``runs/signoff-133.rst``,
                                            ``runs/release-1.1.rst``
==========================================  ============================================================

Every make target takes ``GRADE=133`` and builds into ``build/g133``.
The grade adds no RTL structure, so it has no elaboration parameter and no
added latency. Its only open items are the two bench figures of the locked
workload run (``signoff/pending``), which at 7.5 ns measure the five
lanes' demand rather than the shaper.

Changes to the 100 MHz grade
----------------------------

* The tree stage builds the clock trees in three draws of the sink
  clustering and keeps the one whose latest core or DAC sink is earliest.
  The release layout's latest DAC sink came 0.47 ns later than that of
  0f50434 because the tree builder put one more buffer level above the
  DAC lane gates (``runs/clk-dac-insertion.rst``). Rebuilt with the
  draws, the latest DAC sink is 3.878 ns at ss against 4.421 ns, and the
  latest core sink 4.104 ns against 3.914 ns. The layout and the views in
  ``handoff/`` therefore differ from release 1.0 (commit 146763b). Its
  record run moved setup to +0.507 ns, hold to +0.104 ns and power to
  217.9 mW (``runs/signoff-100-draws.rst``).
* The functional SDC takes the core period and setup uncertainty from
  variables, which default to 10 ns and 0.30 ns. A clean rebuild after
  this change, and before the tree draws, equalled release 1.0 in its
  netlist, layout and views (``runs/rebuild-100-df12eaf.rst``).
* The crossing bounds are unchanged. Their comments now give the rule each
  follows for both periods.

Flow and checks
---------------

* ``make release-rtl`` holds ``rtl/`` to the release 1.0 files, in
  ``make test`` and ``make signoff``, with a bad-input case.
* ``make -f flow/flow.mk pnr-group-slack`` gives the worst slack into each
  skew-plan group, and ``flow/failing_endpoints.tcl`` with
  ``flow/endpoint_classes.py`` sorts a placement's endpoints by class.
* The hand-off views, the ideal-model case and the insertion report read
  the grade's functional SDC, and each view's first line names its grade.
* CI runs both grades' flows side by side through detailed routing, with
  early sign-off for each.
* ``make cases`` has eleven bad inputs (release RTL and the five-carrier
  run at 10 ns added).

Known limitations
-----------------

Those of release 1.0 stand (``release-1.0.rst``): no metal density check,
SRAMs as black boxes in DRC and LVS and with typical views only, static
drop only, no timing model of shift mode. In addition:

* The 133 MHz grade's bench figures ``bench_slice_cycles`` (134) and
  ``bench_swap_gap_cycles`` (6) miss their limits in the locked workload
  run, so the grade reads SIGNOFF OPEN. The five R = 4 lanes of that run
  ask for one slice every 133.3 cycles at 7.5 ns (128 Msample/s). Once
  the rings are full, a shaper that keeps up can only write as fast as the
  lanes read, so the limit of 132 cycles cannot be met on this workload by
  any design that keeps the rings from overflowing. The slice rate is held
  by ``make slice-rate GRADE=133``, but no run at 7.5 ns saturates the
  shaper, so the swap gap at that period rests on the same RTL's 0 cycles
  at 10 ns.
* At 133 MHz the core reset recovery meets by 0.16 ns at ss, with its
  synchronizer clocked 0.97 ns early.
