Repairs of release 1.5
======================

Release 1.5 repairs five faults in the RTL that the 100 MHz and 133 MHz
grades and the eight-lane derivative share, and one row of their skew
plans. Each RTL fault has a directed bench under ``tests/directed`` that
``make test`` and ``make signoff`` run, and each bench was seen to fail on
the RTL of release 1.0 (e46a278, unchanged up to 411f13b) and to pass on
the repaired RTL (26eb5e0) at GRADE=100, 133 and l8.

Faults and repairs
------------------

1. ACTIVE read 0 as soon as a disabled carrier left its active state,
   about 90 DAC cycles before its flush stopped the lane. ACTIVE now reads
   every state but stopped, so it stays 1 until the flush has stopped the
   lane and cleared both ring pointers.
2. A carrier took words only once its fresh context was written, some
   cycles after the enable's acknowledge and after ``frm_ready`` rose
   following ``rst_dac_n``. It now takes words from the cycle after its
   enable, while the context is written, and a write of 1 to CARRIER is
   acknowledged only once the carrier takes words (at once while the
   datapath is in reset).
3. The frame input set its wait for a descriptor on the edge at which the
   carrier became active, so a payload word decided in that cycle was
   stored as the descriptor. The wait is now held in every cycle in which
   the carrier takes no words.
4. The scheduler kept a stopped carrier's word need through the next
   enable, 0 after a slice that ended at a frame end, so the registered
   level check granted a slice to an empty region. A stopped carrier's
   need is now one word.
5. ``rst_core_n & rst_dac_n`` asserted both datapath synchronizers at once,
   so each pin cleared the other domain's datapath between that domain's
   edges while its register files kept clocking. The other domain's pin now
   enters a synchronizer of its own (``reset_sync_dual``): its held stage
   falls on the second edge and masks every datapath input of the register
   files and the mapper's read in the symbol table's collision rule, and
   the datapath reset lands an edge later. Both are released on the second
   edge, as before. ``frm_ready`` and ``dac_i``/``dac_q`` still fall with
   either pin, through port reset synchronizers that clear only those
   output registers, and the register files take each datapath input into
   a flop of their own.
6. The skew plans' ``mt_read`` group held the symbol table's register port
   (``clk0``, ``tbl_rdata``). It now holds the mapper's read port
   (``clk1``) and its capture registers ``rd_data``.

Directed benches
----------------

First lines of each bench on the RTL before the repairs, at GRADE=100:

::

  stop_active     TEST FAIL stop: LANE reads 0x3 in the first transfer after ACTIVE showed the carrier stopped, 0 due
                  TEST FAIL arm: LANE reads 0x0 after START, 0x3 due (the late flush cleared the arm)
                  TEST FAIL enable: DROP_COUNT rose by 17 over the re-enable and the 18-word frame, 0 due
  enable_ack      TEST FAIL a: DROP_COUNT rose by 13 for a word without frm_start and a frame 1 cycles behind it after cfg_ack, 1 due
                  TEST FAIL c0: DROP_COUNT rose by 12 for a frame from cycle 1 of frm_ready after rst_dac_n, 0 due
  awaiting_start  TEST FAIL a: DROP_COUNT rose by 186 for the words ahead of the first descriptor after the enable, 187 due
                  TEST FAIL b: DROP_COUNT rose by 143 for the rest of the frame cut by rst_dac_n, 144 due
  reenable_idle   TEST FAIL UNDERFLOW reads 0x01 during the run ... lane 0 (carrier a, R = 4) ran dry
  reset_crossing  TEST FAIL 11 register input changes between edges of their clock, due none; first:
                  u_symbol_table.rd_addr changed at 29587.500 ns, 2.500 ns after the clk_core edge

The same benches fail at GRADE=l8. At GRADE=133 ``enable_ack`` (a) passes
on the old RTL, because at 7.5 ns the fresh context is written before
``cfg_ack`` is seen; its sub-cases (b) and (c) still fail there. On the
repaired RTL all five pass at every configuration, in 1 to 3 s each. The
benches check at the ports (register reads, DROP_COUNT, FRAMES, DUMMIES,
UNDERFLOW, LANE and the composite against the model). ``reset_crossing``
watches a listed set of register file inputs in a zero-delay simulation,
so it shows where the reset asserts and not that its timing is met. The
locked bench passed all twelve runs at each step.

``reset_crossing`` watches the register files' input ports. On the
repaired RTL these change only on their own clock's edges, since both the
held stage and the datapath reset now fall on such edges.

Reset assertion timing
----------------------

``make -f flow/flow.mk pnr-reset-assertion`` times, with the clear arcs
enabled, the reset from each datapath synchronizer's output stage through
the flops that it clears into the register files' inputs, on the routed
netlist with its parasitics (setup at ss, hold at ff). The repair took
three layouts of the 100 MHz grade:

=======  ==================================  ==================================  ============================================
RTL      core side (ss)                      DAC side (ss)                       cause and next step
=======  ==================================  ==================================  ============================================
8ea52e1  -3.298 ns, ``dummies[4][31]``       -2.868 ns, bridge ``rdata[0]``      the reset reached the counters' increments
                                                                                 and the read multiplexers through 6.7 ns of
                                                                                 logic; capture flops added
5b04504  -0.802 ns, symbol table ``go_d1``   -1.832 ns, ``lane_arm[4]``          the collision rule and the lane arms are
                                                                                 longer than a capture flop; held stage and
                                                                                 mask added
26eb5e0  no path with held at 0; mask        no path with held at 0; mask        passes
         +5.095 ns (setup), +0.410 ns (ff)   +1.898 ns (setup), +0.371 ns (ff)
=======  ==================================  ==================================  ============================================

The check leaves out scan data pins, since shift holds the resets
inactive, and the symbol table's port 1, the mapper's own read port, since
a read cannot change the array.

On the 133 MHz grade's layout of 26eb5e0 the core side passes (mask
+2.532 ns, no path) but two DAC lane arms (``lane_arm[3]``, +0.196 ns, and
``lane_arm[1]``) still show a path from the cleared ``lane_flush`` flops
with held at 0. The RTL masks the flush before it reaches the arm
(``lane_arm & ~(lane_flush & hold_n)``), but synthesis merged the mask
into the arm's next-state logic, so that the constant no longer blocks a
single gate and the check cannot show the path closed.

Traced in the routed netlist, ``lane_arm[1]``'s next state is
``a21oi(lane_arm & ~hold_n, and2b(lane_flush, lane_arm))`` followed by the
register write's gates: with ``hold_n`` at 0 and the arm at 1 the first
term holds the a21oi's output, and with the arm at 0 the and2b's other
input does, so the flush is blocked for either value of the arm, but by no
gate that held alone sets. The check (5d48b0f) now tries an endpoint that
held alone does not block again with its own flop's output set to 0 and
to 1, and passes it only if neither leaves a path and that flop is not
cleared from the synchronizer, so that its output moves on its clock edge
alone. On the same 133 MHz layout both corners pass, with the note::

    NOTE leak   u_reset_dac_dp: 2 inputs blocked by their own flop's output at 0 and at 1: u_dac_regs.lane_arm[1]$_DFF_PP0_/D, u_dac_regs.lane_arm[3]$_DFF_PP0_/D

The 100 MHz grade and the derivative pass with no such endpoint. The new
bad-input case ``reset-leak`` feeds ``seen_underflow[0]`` from a cleared
``lane_flush`` flop XOR its own output, and the check fails on it
(``FAIL leak   u_reset_dac_dp: ... seen_underflow[0]``).

Clock means after routing
-------------------------

With the repaired RTL the routed trees of two grades broke the 0.3 ns
limit on the three trees' means, which the tree stage had met on
estimated wires. Each grade takes a scripted ECO stage on its routed
database, after the flow's own ECO:

=======  =======================================  ================================  ================================
grade    routed before the ECO                    ECO                               routed after it
=======  =======================================  ================================  ================================
100 MHz  means 4.184 / 3.744 / 3.997 ns, 0.440    one clkbuf_4 at the ``clk_dac``   means 4.184 / 3.963 / 3.997 ns,
         apart (core / DAC / register port)       root (``eco_clock_dac.tcl``)      0.221 apart; latest DAC 4.139 ns
133 MHz  ``clk_cfg`` latest 4.710 ns, means       three of the chain's 14 clkbuf_1  ``clk_cfg`` latest 4.116 ns,
         0.668 apart                              stages out (``eco_clock_cfg``)    means 0.087 apart
=======  =======================================  ================================  ================================

A routed clkbuf_1 of the ``clk_cfg`` chain costs 0.198 ns against 0.22 ns
of its table, but the chain drives long wires, and the tree stage had left
the chain's mean 0.13 ns over the fast trees' already. The clkbuf_4 added
0.217 ns on the DAC trunk's first wire.

Sign-off
--------

The 100 MHz grade's record run, ``make signoff SIGNOFF_ARGS=--record`` on
1fbf4b8 in the working checkout (``build/`` built from synthesis in this
session), reads::

    SIGNOFF PASS wittenoom_mod: 30 passed; not applicable: frozen, levels, faults, record

DRC found 0 markers (93 minutes), LVS was clean, routing passed 6 of 6 and
antennas 1 of 1. Setup +0.533 ns (func, ss), hold +0.122 ns (shift, ff),
230.6 mW at tt on the locked workload (clock 47.0 mW), drop 0.613%, clock
pin slew 145.9 ps, 82,730 synthesized and 96,688 placed cells, mutants 29
of 30 and 17 of 20 in control logic, lines 98.9% and branches 98.2%. Every
own check in the same ``make signoff`` passed (make exited 0): routed
clock checks, leaf spread 0.030 / 0.035 ns, views read back within 2 ps,
reset assertion, density (met1 23.1%), scan 16 of 16, release RTL, xprop,
directed 5 of 5, slice rate, swap gap, both equivalence proofs and the 20
bad-input cases.

The 133 MHz grade's record run, ``signoff run
signoff/wittenoom_mod_133.toml --record`` on 7018f22 (101 minutes, DRC
alone 100), reads::

    SIGNOFF FAIL wittenoom_mod_133 (not signed off): 27 passed; failed: mutants, rtl, electrical; not applicable: frozen, levels, faults, record

``mutants`` and ``rtl`` could not read the RTL: ``design_133.json`` (and
``design_l8.json``) still listed the files without
``rtl/reset_sync_dual.sv``, which only ``design.json`` had gained, so the
top did not elaborate (``unknown module 'reset_sync_dual'``). Both design
files list it since the commit after the run. ``electrical`` found
``rst_dac_n`` reaching logic with no buffer: in this layout the flow's
repair put a slew buffer on the port net and left the reset
synchronizers' pins and the bypass mux on the port itself, which the
100 MHz layout does not show. Neither was run again. DRC found 0 markers,
LVS was clean, setup and hold passed in both modes, and the figures were
written to ``runs/signoff.csv``.

``make own-checks GRADE=133`` on the same layout passed every check but
the reset assertion check (above): routed clock checks, leaf spread 0.031
/ 0.009 ns, views read back within 11 ps, density (met1 23.1%), scan 16 of
16, the five-carrier run (fewest ring samples 23), directed 5 of 5,
equivalence of the synthesized and the routed netlist, 20 bad-input cases.

``make own-checks GRADE=l8`` on the derivative's layout of 26eb5e0 passed
every check but the trunk budget, whose ``clk_dac`` latest sink at the
tree stage, 4.188 ns, lies 16 ps over its budget of 4.172 ns (farthest
tap at 0.88 ns/mm plus one stage): routed clock checks (latest sinks 4.433
/ 4.258 / 4.200 ns, means 0.267 ns apart), reset assertion, views read back
within 8 ps, density, scan 16 of 16, the eight-carrier runs at R = 9
(fewest ring samples 22), directed 5 of 5, both equivalence proofs, 20
bad-input cases. The sign-off command was not run on the derivative's
release 1.5 layout, since one whole sign-off takes about 95 minutes here
and only one runs at a time.

Second layout round
-------------------

Three faults of the first round's layouts were mended in the flow and
the 133 MHz grade and the derivative laid out again. The RTL did not
change.

``electrical`` of the 133 MHz grade: timing repair after the tree had
taken the buffer that placement gives ``rst_dac_n`` out, so the pin drove
the DAC datapath synchronizer's two flops and its bypass mux. A new ECO
stage on the routed layout (``eco_port_buffers.tcl``, ``12_eco_port``)
gives every input port whose net reaches logic a buffer at its pin. It
found ``rst_dac_n`` and ``scan_mode`` and routed them with no marker and
no antenna. Rebuilt from placement at the same thread count, the grade's
``10_post_cts`` and ``12_eco_cfg`` were byte-equal to the first round's,
so only this stage and the views changed.

Placed setup of the derivative (``slack-pending-l8`` in CI): the AND of
the two reset pins that feeds both port synchronizers stood beside the DAC
port synchronizer at the bottom edge, so ``rst_dac_n`` ran 2.6 mm to the
core port synchronizer, 5.45 ns against the 5 ns crossing bound. The
placement stage now puts that gate at the core's left edge between the two
pins, and each pin's buffer beside its pin (``PNR_PORT_RESET_GATE_PLACED``,
the derivative only).

Trunk budget of the derivative: the one padding stage in front of lane 2's
clock gate had left its subtree 0.108 ns over the target, and its
registers were the latest DAC sinks. The tree stage now takes the last
padding stage out of a subtree that is over the target by more than the
tolerance when that leaves it nearer (``PNR_PAD_TRIM``, the derivative
only). It took 14 stages out.

==========================================  ==============  ==============
derivative, func, ss                        first round     second round
==========================================  ==============  ==============
placed setup, ideal clocks                  -0.495 ns       +0.030 ns
latest ``clk_dac`` sink at the tree stage   4.188 ns        4.131 ns
latest ``clk_core`` sink at the tree stage  4.309 ns        4.297 ns
routed latest sinks (core / DAC)            4.433 / 4.258   4.381 / 4.289
routed means apart (ss / ff)                0.267 / 0.119   0.227 / 0.111
routed skew (core / DAC)                    0.550 / 0.501   0.452 / 0.475
==========================================  ==============  ==============

The derivative's record run on this layout was stopped when its
``electrical`` check failed: the core datapath reset's tap at the MT read
face drives two fan-out buffers 1.2 and 1.4 mm away below the SB row, and
sign-off read 0.797 and 0.787 ns of slew at their inputs at ss against
0.75 (0.741 ns on the flow's extraction, under the second ECO round's
mark). The reset fan-outs are held against repair, so a third ECO stage
(``eco_reset_fanout.tcl``, ``12_eco3``) gives such a net a buf_16 for its
far loads at the corner of the L from its driver: the two nets then read
0.392 and 0.308 ns, with no marker, wiring fault or antenna.

The 133 MHz grade's record run, ``make signoff GRADE=133
SIGNOFF_ARGS=--record`` on 7e8dc0b (DRC 93 minutes), reads::

    SIGNOFF PASS wittenoom_mod_133: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.482 ns, hold +0.077 ns, 261.1 mW at tt on the locked workload,
drop 0.627%, clock pin slew 145.0 ps, mutants 29 of 30 and 18 of 20 in
control logic, lines 98.9% and branches 98.4%, ``rtl`` 16,277 registers and
645 macro inputs proved. Every own check in the same make passed but the
reset assertion check, which fails on the two lane arms as before (views
read back within 11 ps, scan 16 of 16, directed 7 of 7, five carriers,
both equivalence proofs, 20 bad-input cases).

The derivative's record run on the repaired layout, ``signoff run
signoff/wittenoom_mod_l8.toml --record`` on ab8dda0 (118 minutes, beside
CI and the own checks), reads::

    SIGNOFF FAIL wittenoom_mod_l8 (not signed off): 28 passed; failed: drc; open: rtl; not applicable: frozen, levels, faults, record

``drc`` ended with ``klayout had not finished after 90 minutes``, so it
has no verdict, and ``rtl`` is open on its two 'tool:' rows. Electrical
passed 19 of 19, setup +0.387 ns, hold +0.090 ns, 236.7 mW, drop 0.449%,
clock pin slew 149.3 ps, LVS clean, mutants 28 of 30 and 18 of 20. ``make
own-checks GRADE=l8`` on the same layout passed every check. No time was
left in the session for a second run.

Two directed benches were added for mutants that the 100 MHz record run
left alive. ``lane_pointer`` plays lanes 0 and 1 from power-up and again
after ``rst_dac_n`` mid-play, and fails at 100, 133 and l8 on each of the
two ``sample_buffer.sv:274`` mutants (``rd_next`` of lane 1 with bit 1
inverted, and ``rd_next`` not cleared by the reset), each applied by hand
to a copy of the RTL::

  TEST FAIL a: 2551 composite cycles differ from the model, none due
  TEST FAIL b: UNDERFLOW reads 0x02 with both lanes playing after rst_dac_n, 0 due

``lane_hold`` plays the lanes that share a sample bank at R = 5 against
R = 6. On the ``carrier_lane.sv:146`` mutant (lane 2's held sample loaded
when ``rd_valid`` is 0) it fails at l8 (9203 composite cycles differ),
where lane 6 reads the same bank. At five lanes only lane 2 reads bank 2,
whose capture register holds between reads, and the mutant loads it one
cycle later than the CIC takes it, so no port changes and the bench passes
on the mutant there. The ``pl_mapper.sv:580`` mutant (bit 1 of
``pop_count`` inverted in ``words_reserved``) changes no port in 21 bench
and stress runs compared against the RTL, since it only stalls the read
ahead by up to two cycles. The white-box slice-rate check of ``make
slice-rate`` catches it (``BENCH FAIL slice of carrier 0: no sample in its
core cycle 5, after 4 of 128`` in the constellations run), so no new bench
was written for it.

Derivative record run with a longer time-out
--------------------------------------------

The configurations set ``patience = 3`` (e40c9cc), which triples every
time-out of the sign-off command. The derivative's record run, ``signoff
run signoff/wittenoom_mod_l8.toml --record`` on e40c9cc, ran for 144
minutes beside two low-priority layout builds and the bad-input cases, and
reads::

    SIGNOFF OPEN wittenoom_mod_l8 (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record
    PASS  drc          3 of 3 items passed, 8342 s
    OPEN  rtl          4 of 6 items passed, 5001 s

The deck itself ran from 06:24 to about 08:15 (its GDS is written first).
``rtl`` fails only on its two 'tool:' rows (777 of 22,288 registers and 6
of 645 macro inputs, as before). The figures written to
``runs/signoff.csv`` equal those of the run on ab8dda0. The run's notes
give the design's own bench alone 83.3% of all mutants and 85.0% of
control mutants, which is what binds at a release (85% and 70% needed).

On 5d48b0f, ``make cases`` passed at 133 MHz and in the derivative (21 of
21 cases fail as they should), and ``make -f flow/flow.mk
pnr-reset-assertion`` passed in all three configurations.

The derivative's survivor ``carrier_lane.sv:92`` (lane 5's ``stopping``
stuck at 1) only keeps that lane's clock gate open, so no port changes. The
directed bench ``lane_gate`` (51061bf) counts each lane's gated clock edges:
none may come in 1000 DAC cycles after reset or after every carrier has
stopped, and while the lanes play each must run. With the mutant forced in
a scratch copy of the bench at eight lanes it reads::

  TEST FAIL idle: lane 5's gated clock rose 1000 times in 1000 DAC cycles after reset with no lane armed, none due
  TEST FAIL play_stop: lane 5's gated clock rose 1000 times in 1000 DAC cycles after every carrier stopped, none due

``make directed`` passed 8 of 8 on 51061bf at 100 MHz, 133 MHz and in
the derivative.

Layouts from an empty build folder
----------------------------------

Fresh clones of 5d48b0f with empty build folders ran ``make views
THREADS=4`` for the 100 MHz grade (27 minutes) and ``make views GRADE=133
THREADS=4``. Both final DEFs, and every hand-off view, are byte-equal to
the committed views and to the layouts of the record runs.

Release run of the 100 MHz grade
--------------------------------

``make signoff SIGNOFF_ARGS=--release THREADS=4`` ran in a fresh clone of
cdaf00d, next to the project's own, on the layout that ``make views`` had
built there from an empty build folder at 5d48b0f (above; cdaf00d differs
from it only in documents). The sign-off command took about 101 minutes
(``drc`` ended 6084 s after the start), beside CI at low priority::

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s

Every figure equals that of the record run on 1fbf4b8 (setup +0.533 ns,
hold +0.122 ns, 230.6 mW, drop 0.613%, clock pin slew 145.9 ps, mutants 29
of 30 and 17 of 20, lines 98.9% and branches 98.2%). Every own check in
the same make passed: floorplan, routed clock checks (means 0.221 ns apart
at ss), views read-back, leaf spread, reset assertion, density, scan,
release RTL, xprop, directed 7 of 7 (cdaf00d has no ``lane_gate``), slice
rate, swap gap, both equivalence proofs and 21 of 21 bad-input cases.

CI on 2385718, ``bash .ci/run`` in a fresh clone with an empty HOME at low
priority beside that run, passed 56 of 56 steps in 38 minutes.

Not run or not covered
----------------------

- ``tests/unit`` holds the unit benches of the first RTL. No make target
  runs them, and ``frame_input_tb`` and ``slice_scheduler_tb`` still drive
  the removed ``carrier_start``.
- The benches do not cover ``rst_cfg_n`` with a datapath reset, scan mode,
  or both datapath pins falling together.
- No release run was made of the 133 MHz grade or of the derivative.
- CI on 29fb75b failed ``trunk-budget-l8`` and ``slack-pending-l8``; both
  pass on the second-round layout. CI on 593005e, in a fresh clone with an
  empty HOME and at low priority beside the 133 MHz record run, passed 56
  of 56 steps in 38 minutes. It now judges the derivative's route after
  its ECO stage: its detailed route alone ends at -0.16 ns of setup (the
  register port's reads of the DAC register file) with two wire loops,
  which that stage repairs.
- Mutants at five lanes that no bench catches at the ports: lane 2's
  capture register (``carrier_lane.sv:146``, caught only at l8) and
  ``pl_mapper.sv:580`` (caught by the slice-rate check only).
- The derivative's two 'tool:' rows for the ``rtl`` check were tried again
  with ``signoff run --only rtl`` (36 minutes) on its first-round layout:
  777 registers and 6 macro inputs still read as differing for the same
  pairing of flat and nested array names, so both rows stay.
