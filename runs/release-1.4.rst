Release runs of release 1.4
===========================

Release 1.4 adds the eight-lane derivative ``wittenoom_mod_l8``. Its runs
were made from clean checkouts: ``git clone`` of the project into a fresh
folder, with ``build/`` linked to an empty folder under ``/var/cache``.
The runs followed one another, never two sign-offs at once.

==  ===============================================================  ========  ==========================================  ======
#   command                                                          commit    verdict of the sign-off command             time
==  ===============================================================  ========  ==========================================  ======
0   ``make signoff GRADE=l8 SIGNOFF_ARGS=--record``                  4c1cb52   SIGNOFF OPEN, 29 passed, ``rtl`` open       -
1   both grades built from synthesis to views                        4c1cb52   (no sign-off: byte comparison with 1.3)     -
2   ``make signoff GRADE=l8 SIGNOFF_ARGS=--release``                 e1c96da   SIGNOFF FAIL, 29 passed; mutants, rtl       80 min
3   both grades built from synthesis to views                        e1c96da   (no sign-off: byte comparison with 1.3)     -
==  ===============================================================  ========  ==========================================  ======

Runs 0 and 1 ran in one checkout of 4c1cb52, whose ``build/`` started
empty. The machine was then replaced, and the logs of runs 0 and 1 went
with it: their verdict line and figures are those committed in ff3b70d
(``runs/signoff.csv``, ``README.md``). Runs 2 and 3 ran in a new clean
checkout of e1c96da, with ``build/`` linked to a new, empty folder, so
run 2 rebuilt the derivative from synthesis. Between the two commits
only documents, the run tables, the pictures, ``flow/flow.mk``'s
views read-back (686fa01) and the reasons of the two pending rows
changed; no input of any layout changed.

Run 0: record run of the derivative
-----------------------------------

The verdict line::

    SIGNOFF OPEN wittenoom_mod_l8 (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

DRC found 0 markers (the check took about 57 minutes), LVS was clean,
routing passed 6 of 6 items and the antenna check passed. The figures
written to ``runs/signoff.csv``: setup +0.412 ns (``func``, ss), hold
+0.071 ns (``shift``, ff), power 235.8 mW at tt on the locked workload
(clock 44.9 mW, SRAMs 83.9 mW), drop 0.448%, clock pin slew 143.1 ps at
tt, 139,259 placed cells, 118,717 synthesized (sign-off's count), cell
area 1,574,872 um2, wire length 6.64 m, die 9,687,104 um2, 128 cycles a
slice and a swap gap of 0 cycles in the workload window. Mutants: 28 of
30 over all and 18 of 20 in control logic with the eight-carrier bench;
the locked bench alone 83.3% and 80.0%. Lines 98.7% and branches 98.0%.

Every own check in the same ``make signoff`` passed but ``make
views-check``, which read the derivative's LEF with the grades' outline
and failed it on its size and on obstructions in a notch 256 um too low;
make exited 2. 686fa01 passes the outline to the read-back, which then
passes on the same layout at every corner, within 5 ps (843 obstructions
outside the notch, 206 signal pins on the edges).

Run 1: the grades rebuilt in the same checkout
----------------------------------------------

After run 0, the same checkout built both grades from synthesis to their
hand-off views (``make synth`` and ``make -f flow/flow.mk pnr-final
pnr-views``, with ``GRADE=100`` and ``GRADE=133``). A clean clone of
68acf38, the commit of release 1.3's records, built the same targets in a
build folder of its own as the reference. The 58 files of the two builds
that a grade's layout and views consist of (synthesized netlists, placed
and final DEF, routed netlists, the ten hand-off views and the
parasitics of each grade) were equal byte for byte, as were
``handoff/`` and ``handoff/g133/`` to the built views. The GDS files
hold their write dates, and ``make gds-compare`` (``flow/gds_compare.py``)
found them equal record for record with the dates left out (17,863,187
and 17,980,039 records). The grades' release 1.3 sign-off therefore
stands. These comparisons ran on the first machine; their hash lists went
with it.

Run 2: the derivative under the release bars
--------------------------------------------

The checkout of e1c96da built the derivative from an empty build folder
(synthesis, the layout to GDS and the hand-off views: 10 minutes); its
final DEF equals that of run 0 (SHA-256 c8f2007b6aafc80d...). The sign-off
command then took 61 minutes and every own check of the configuration 8
more; the whole ``make signoff`` took 80 minutes. The command's
check-by-check block::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  crossings    10 of 10 items passed, 408 s
    PASS  placement    4 of 4 items passed, 419 s
    PASS  grid         7 of 7 items passed, 559 s
    PASS  gatesim      24 of 24 items passed, 565 s
    PASS  parasitics   3 of 3 items passed, 662 s
    PASS  electrical   19 of 19 items passed, 663 s
    PASS  slack        42 of 42 items passed, 672 s
    PASS  macros       11 of 11 items passed, 770 s
    FAIL  mutants      1 of 2 items passed, 789 s
    PASS  corners      12 of 12 items passed, 811 s
    PASS  power        5 of 5 items passed, 845 s
    PASS  constrained  19 of 19 items passed, 930 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  exceptions   3 of 3 items passed, 930 s
    PASS  sdc          22 of 22 items passed, 931 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  routing      6 of 6 items passed, 1584 s
    PASS  lvs          11 of 11 items passed, 2044 s
    FAIL  rtl          4 of 6 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 3655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL wittenoom_mod_l8 (not signed off): 29 passed; failed: mutants, rtl; not applicable: frozen, levels, faults

The two failed checks:

* ``mutants``: under the release bars the command counts the design's own
  bench, the locked one, and leaves out the eight-carrier bench::

      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

  The survivors over all are ``pl_mapper.sv:580`` (as in the grades; ``make
  slice-rate`` catches it), lane 5's ``stopping`` stuck at 1, and three
  that the eight-carrier bench's restart run catches outside a release:
  bit 7 of the region threshold in ``frame_input.sv:90``, lane 7's phase
  clear stuck at 0 (``phase_accumulator.sv:25``) and a partial-product bit
  of lane 3's Q gain (``gain_stage.sv:79``). In control logic the locked
  bench catches 16 of 20 (80%, bar 70%): it leaves two of the sample
  buffer's read-side registers (``sample_buffer.sv:274``), the flush
  acknowledge's case match (``sample_buffer.sv:186``) and the shaper's
  ``second_last`` load condition (``rrc_shaper.sv:104``, which ``make
  proof-second-last`` proves equivalent).
* ``rtl``: the two rows of ``signoff/pending`` (``registers``, 777 of
  22,206 next states read as differing, and ``macros``, 6 of 645 inputs),
  open as tool faults and failed by the release bars, which allow no open
  item. Their cause, from the check's ``points.txt``: it names the bits of
  the RTL's eight-entry unpacked arrays by one flat index
  (``u_frame_input.region_level[12]``) where the netlist keeps entry and
  bit (``region_level[0][0]``), so 770 registers go unpaired, 1,509 names
  stand on one side only, and the carrier-index registers that read them
  differ. ``make equiv`` and ``make equiv-routed`` in the same target
  prove the synthesized and the routed netlists equivalent to the RTL at
  LANES = 8, and the command's own ``equiv`` check passes.

The ``record`` check found all 19 figures equal to those of run 0 in
``runs/signoff.csv``; the ``rebuilt`` check found the 10 committed views
in ``handoff/l8/`` equal to the built ones. The goals check's items, from
the run's ``report.json``::

    pass bench_slice_cycles: 128 (at most 132)
    pass bench_swap_gap_cycles: 0 (at most 4)
    pass die_area_um2: 9.6871e+06 (at most 9.6871e+06)

From the same report: setup +0.412 ns (``func``, ss), hold +0.071 ns
(``shift``, ff; ``func`` +0.107 ns at ff), power 235.8 mW at tt (clock
44.9 mW, SRAMs 83.9 mW), drop 0.448%, clock pin slew 143.1 ps at tt,
139,259 placed cells, cell area 1,574,872 um2, 0 DRC markers, 0 router
markers.

Own checks in the same target:

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check GRADE=l8`` (floorplan)     1937 passed, 0 failed
``pnr-clock-check-routed``                  every check passes; skew 0.549 / 0.403 / 0.141 ns
                                            and insertion 4.496 / 4.235 / 4.332 ns at ss (core
                                            / DAC / register port); means 0.224 ns apart at
                                            ss, 0.122 ns at ff; every plan group at zero
                                            offset, worst 0.141 ns off (``cs_read``); hold
                                            buffers 295, 0.11%
``make views-check``                        843 obstructions outside the notch, 206 signal
                                            pins on the edges; every port group within 6 ps of
                                            the flat block at ss, tt and ff (tolerance 20 ps)
``make clock-leaves``                       latest sink spread 0.010 ns (``clk_core``) and
                                            0.035 ns (``clk_dac``), limit 0.15
``make -f flow/flow.mk trunk-budget``       ``clk_core`` 4.401 ns at the tree stage against a
                                            budget of 4.479 ns; ``clk_dac`` 4.104 against 4.172
``make density``                            PASS, every layer within the deck's limits (met1
                                            23.8%)
``make scan`` on ``13_finish``              16 of 16 chains shift through; chain 7 seen broken
                                            with its last scan input cut
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0, the top at its
                                            default
``make eight-carriers``                     R = 9: bit-exact, no underflow, fewest ring
                                            samples 22 (lane 7); restart run passes
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make swap-gap``                           workload: 176 boundaries granted at once, largest
                                            gap 0 cycles; eight-carrier run: 211, largest gap
                                            0; SWAP PASS
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 19 checks fail on their bad inputs
==========================================  ====================================================

The make exited 2, from the sign-off command's verdict alone.

Run 3: the grades rebuilt in the same checkout
----------------------------------------------

Once run 2 had built the derivative's layout, and while its sign-off
command ran, the same checkout built both grades from synthesis to their hand-off views (``make synth`` and ``make -f
flow/flow.mk pnr-final pnr-views``, with ``GRADE=100`` and
``GRADE=133``), and a new clean clone of 68acf38, the commit of release
1.3's records, built the same targets as the reference, each in a build
folder of its own. For each grade, the 70 files that make up its
synthesized netlist (``synth/``, with the 25 stage files), its layouts
(the 19 DEF and netlist files of ``pnr/``: every stage's DEF, the final
netlists) and its 25 built hand-off files (``pnr/handoff/``: views,
parasitics and constraints) were compared with ``cmp``::

    grade 100: 70 files, 0 differ
    grade 133: 70 files, 0 differ

The GDS files hold their write dates; ``flow/gds_compare.py`` compared
them record by record with the dates left out::

    PASS gds: 17863187 records equal, dates of library and structure records left out
    PASS gds: 17980039 records equal, dates of library and structure records left out

The committed views equal the built ones (``handoff/``, 10 of 10, and
``handoff/g133/``, 10 of 10). Both grades therefore rebuild as released,
and their release 1.3 sign-off stands; neither got a run of its own.

What failed or went unchecked
-----------------------------

* The derivative is not signed off: under the release bars it reads
  SIGNOFF FAIL (``mutants``, ``rtl``). The mutant bar cannot be met by
  the locked bench at LANES = 8: it is held as it stood at release 1.0,
  its random draw is seeded by the test's name alone, it takes no argument
  that steers a run to another lane, and none of its runs stops or
  restarts the lanes above the grades' five or overflows more than one
  carrier's region. The eight-carrier bench that catches three of the five
  survivors counts only outside a release. Neither the design nor the
  locked bench was changed to reach the bar.
* ``rtl`` stays open as a tool fault in ``signoff/pending``; the own
  equivalence proofs stand in for it (run 2). It was run again on this
  machine before run 2 (``signoff run signoff/wittenoom_mod_l8.toml
  --only rtl``) with the same 777 registers and 6 macro inputs.
* Runs 0 and 1 were not repeated after the machine was replaced: their
  logs went with it, and run 0's check-by-check block is not given here.
  Run 2's ``record`` check compares its figures with run 0's.
* The record run's own checks ran on 4c1cb52, where ``make views-check``
  failed on the outline (fixed in 686fa01); run 2's own checks, on the
  same layout, all passed.
* Not run in this release: a ``--release`` run of either grade, since both
  rebuilt equal to release 1.3; gate-level runs with delays; a timing model
  of shift mode; DRC and LVS inside the SRAMs, which the decks take as
  black boxes.
* Aims of the derivative missed (``runs/derivative-l8.rst``): latest
  ``clk_core`` sink 4.496 ns (aim 4.4, limit 4.5), ``clk_core`` skew 0.549
  ns (aim 0.45), ``clk_dac`` taps 0.190 ns apart (aim 0.1), the latest
  datapath reset pins 4.96 and 5.07 ns after their synchronizers (aim
  4.5).
