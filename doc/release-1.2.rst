Wittenoom-MOD release 1.2
=========================

Release 1.2 signs off both grades of ``wittenoom_mod``: the 100 MHz grade
of releases 1.0 and 1.1 and the 133 MHz grade, which release 1.1 shipped
unsigned. Both are built from the RTL of release 1.0, frozen at e46a278,
with the flow and constraints of release 1.1, and both were run from one
clean checkout (``runs/release-1.2.rst``).

=========  ==============================================  ================================================
grade      record run (``--record``)                       release run (``--release``)
=========  ==============================================  ================================================
100 MHz    release 1.1's record stands (commit 01923ac)    SIGNOFF PASS, 31 passed (commit b21a321)
133 MHz    SIGNOFF PASS, 30 passed (commit acd5c3c)        SIGNOFF PASS, 31 passed (commit b21a321)
=========  ==============================================  ================================================

Every own check of each grade passed in the same ``make signoff`` target
as its sign-off run. This page lists what changed since release 1.1.

Changes since release 1.1
-------------------------

* The 133 MHz grade's locked limits were corrected
  (``signoff/wittenoom_mod_133.limits.toml``, commit acd5c3c). The
  workload run's window is held to at most 134 cycles a slice, the five
  R = 4 lanes' demand at 7.5 ns, which it exceeds only once the shaper
  falls behind them; the swap-gap goal and the recorded aggregate rate
  are gone. The two goals rows left ``signoff/pending``, which is empty.
  The 100 MHz limits and the locked bench are unchanged.
* At 7.5 ns the shaper's 128 samples in at most 132 cycles and its swap
  gap of at most 4 cycles are measured by ``make slice-rate GRADE=133``
  and ``make swap-gap GRADE=133``, and five carriers at 12.8 Msym/s
  together by ``make five-carriers``. All three are in the grade's ``make
  signoff`` and in CI.
* ``make swap-gap`` (after release 1.1, ``runs/swap-gap.rst``) judges each
  slice boundary where the next slice was already waiting, beside the
  workload run and, at 133 MHz, the five-carrier run.
* ``make density`` (after release 1.1, ``runs/density.rst``) runs the
  kit's density deck on the final GDS of either grade.
* The drop with the notch edge unfed was run again on both grades'
  layouts (``runs/ir-notch-unfed.rst``).
* ``make cases`` has thirteen bad inputs (swap gap and density added).
* The fast timing model written with all three corners loaded was probed
  on the 100 MHz layout: it differs from the one-corner model only in its
  table index grids and reads back within 2 ps at ff
  (``runs/handoff-views.rst``). The flow writes each corner's model in a
  session of its own, as before.
* Review row G5 (the grade's throughput limits) was added and row G3 now
  says that the grade's limits hold no rate (``doc/design_review.rst``).
  The specification's section "133 MHz grade" says what the workload
  window reads at 7.5 ns.
* The README is one page; the history of each release stands in its
  release note and in ``runs/``.

The RTL, the constraints, the flow and the skew plans did not change, and
both layouts built equal to those of the record runs of release 1.1
(``final.def`` compared byte for byte); the hand-off views in
``handoff/`` and ``handoff/g133/`` are unchanged.

Known limitations
-----------------

* At 133 MHz the margins are narrow: core reset recovery meets by 0.16 ns
  at ss, with the two datapath reset synchronizers clocked 1.0 ns early
  (built -0.970 and -0.840 ns); the latest ``clk_dac`` sink is 4.225 ns
  against the 4.5 ns ceiling; hold meets by 0.088 ns at ff; setup by
  0.246 ns on the frame input at ss.
* The locked workload run cannot drive the 133 MHz shaper at its own
  limit, since its five lanes ask for less than the shaper gives. The
  shaper's slice and swap bounds at 7.5 ns rest on the project's
  slice-rate and swap-gap checks.
* DRC and LVS take the SRAM macros as black boxes.
* SRAM timing rests on the kit's typical views with a 10% derate.
* Metal density is checked only by the kit's deck, which bounds the
  largest density over the block; minimum and windowed density are left
  to the chip's fill.
* The drop is static only.
* The hand-off views have no timing model of shift mode.
* Two mutants survive the sign-off bench in both grades: lane 2's capture
  register, equivalent at LANES = 5, and ``pl_mapper.sv:580``, which
  ``make slice-rate`` catches (``runs/mutant-survivors.rst``). The release
  runs caught 29 of 30 mutants and 19 of 20 in control logic in both
  grades. The command's draw differs from run to run; where it draws
  ``rrc_shaper.sv:104``, which ``make proof-second-last`` proves
  equivalent, the control figure reads 18 of 20, as in three of release
  1.1's four runs.
