Wittenoom-MOD clock and skew plan
=================================

``wittenoom_mod`` has three unrelated clocks, ``clk_core`` (10 ns),
``clk_dac`` (9.765625 ns) and ``clk_cfg`` (40 ns). Each gets a tree of its
own from its pin on the left edge, and in shift mode one 40 ns test clock
drives all three pins. The trees are balanced, and a group of registers is
clocked early or late on purpose only where a failing path asks for it.
The plan of such groups is kept as data in
``flow/wittenoom_mod/skew_plan.csv``, which the layout flow reads.

Limits
------

Arrivals are counted from the clock pin to a register's clock pin, as the
midpoint of the early and late latency, which is how the port budgets count
them too. A domain's mean is the mean over its flip-flops that no offset
moves. Macros, clock gates and the scan lock-up latches are not in the mean.

==============================================  ===========================================
rule                                            limit
==============================================  ===========================================
skew among unscheduled flip-flops, per domain   0.6 ns, at ss and at ff
insertion delay at ss                           4.5 ns, SRAM clock pins and offsets included
offset of a group from its domain's mean        2.0 ns
built offset against the plan, at ss            0.3 ns
hold buffers                                    2% of the standard-cell area
clock pin slew at typical (sign-off)            150 ps
==============================================  ===========================================

``signoff/clock_checks.tcl`` holds a database to these limits, with wires
estimated from the placement or read from SPEF files, and prints a PASS or
FAIL line with the figures for each. ``make pnr-clock-check`` runs it on
``build/pnr/10_post_cts.odb``. It exits with 1 on a miss and with 2 when it
cannot compute a figure, for example when a plan group matches no clock pin.

Trees
-----

The tree stage is ``flow/wittenoom_mod/cts.tcl``. The tree builder gets a
skew limit of 0.3 ns, because it would otherwise spend skew on timing, and
it aims at 0.22 ns of slew at ss. Only the root nets get the wider routing
rule, because the elbow is short of tracks and wider rules lower in the
tree gained nothing in the estimate.

Sign-off holds clock pins to 150 ps of slew at typical, where slews are
about two thirds of those at ss. Full leaves at the builder's aim read up to
149 ps there, with no room for what routing adds. A leaf whose pins see
over 0.20 ns at ss therefore gets a twin of the same size beside it, fed
from the same net, which takes the half of its pins further from it. In
the last run 289 leaves got one, the worst clock pin came to 137 ps at
typical, and the skew grew by about 0.1 to 0.2 ns. A tighter aim in the
builder itself made the trees 0.3 to 0.6 ns later.

The lane clock gates and the shaper's gate are sinks of their domain's top
tree, and each drives a balanced subtree of its own registers. The top tree
reaches a gate about 1.9 ns before the registers behind it, which is the
depth of the subtree.

The SRAM clock pins hang on the register tree and are balanced with the
flip-flops, rather than on a separate macro tree that would clock them
earlier. Each SRAM pin's leaf buffer is raised to clkbuf_16, because the
builder often gives a macro pin a small leaf buffer some hundreds of microns
away, which left such pins at up to 181 ps of slew at typical in the first
trials. A macro pin that shares its leaf with another and lies over 100 um
from it gets a clkbuf_8 of its own.

The table gives the trees of the run ``cts-lanes5`` on placement wires
(see Arrivals below). The routed trees are at the end of this page.

========  ======  =====  =====  =======  =======  =======  =======  =======
clock     sinks   SRAM   gates  mean ss  latest   skew ss  mean ff  skew ff
                  pins                   ss
========  ======  =====  =====  =======  =======  =======  =======  =======
clk_core  6,411   18     1      3.948    4.104    0.285    1.557    0.149
clk_dac   9,404   4      5      3.861    3.965    0.230    1.532    0.103
clk_cfg   120     0      0      3.838    3.840    0.005    1.479    0.019
========  ======  =====  =====  =======  =======  =======  =======  =======

Times are in ns. Sinks count every register clock pin, those behind the
gates included.

Insertion delay
~~~~~~~~~~~~~~~

The plan assumed a mean of about 3.0 ns at ss, and the trees came out at
3.8 to 4.3 ns (see Routed arrivals). The trees are 8 to 13 levels deep,
because the die is 3.1 mm wide and the core and DAC registers spread over
all of it. The root buffer alone drives two long trunks and takes about
0.5 ns, and every further level costs 0.2 to 0.6 ns at ss. Looser slew
aims and smaller leaf clusters gave later trees, and a longer spacing
between buffers gained 0.15 ns on ``clk_core`` at LANES = 8 and nothing at
LANES = 5. The DAC tree's latest sink leaves only 0.08 ns below the 4.5 ns
ceiling, so no late offset can go on a DAC group, while an early offset is
limited only by the tree above the group.

The register clock
~~~~~~~~~~~~~~~~~~

In shift mode the three pins carry one clock, and the 1.6 ns ``clk_cfg``
tree then launches into core and DAC registers about 2.3 ns before their own
trees deliver the edge. That gave -1.7 ns of shift hold on 281 endpoints,
and hold repair padded each one. The padding also ate the 10 ns bounds of
the register bridge in normal operation, which then met by only 0.04 ns. A
delay chain at the root of ``clk_cfg`` (three cells in the last run,
chosen by ``cts.tcl`` from clkdlybuf4s50_2, clkdlybuf4s25_1,
clkdlybuf4s15_1 and clkbuf_8 until the gap is under 0.2 ns) brings its mean
to that of the two fast trees. In normal operation ``clk_cfg`` is
asynchronous to both, and its crossings ignore clock latency, so the chain
costs only insertion delay.

===================================  ================  =============
at the tree stage                    without chain     with chain
===================================  ================  =============
clk_cfg mean arrival at ss           1.610 ns          3.842 ns
shift hold at ss, worst / total      -1.735 / -137.2   -0.249 / -3.8
shift hold at ff, worst / total      -0.773 / -91.0    -0.185 / -2.8
hold buffers after repair            703               272
register bridge bound, worst slack   0.04 ns           1.28 ns
===================================  ================  =============

Offsets
-------

Offsets are zero by default. A group gets one only where paths still fail
after the tree and the cause is where the clock arrives, not the logic
between the registers. The candidates are these:

* SRAM read data, which the macro model launches on the falling edge, so
  the read has half a cycle through a typical-only view that carries a 10%
  derate.
* The long wires from the elbow to the far banks.
* The context loop of live, write-back and prefetch registers.

A loop of one register through one adder (the CIC integrators and the phase
accumulators) cannot borrow from itself and stays at zero. An offset must
lie within 2.0 ns of the domain's mean, and a late one must also keep the
group under the 4.5 ns ceiling.

``flow/wittenoom_mod/skew.tcl`` builds the offsets on the standing tree.
For a late offset, the group's pins on each leaf net get a clkbuf_8 of their
own, and clock delay cells (clkdlybuf4s50_2, s25_1, s15_1, then clkbuf_2)
go in front of it until the group's mean is within 0.1 ns of the target, so
that no delay cell drives a register. For an early offset, the group's
buffer takes its clock from a net further up the same branch. The walk
stops at a clock gate, so a group never leaves the gate it sits behind. The
buffer stands at the upper net's driver, so that its long wire loads only
the group. The tree builder ignores latencies set on pins, which is why
offsets are built as cells.

Delay cells slow down less at ff than the tree does. A trial offset of
+1.0 ns on ``cs_read`` built +0.96 ns at ss and +0.36 ns at ff, and an
offset therefore costs less hold at ff than its value at ss suggests. In shift mode
at ss it costs its full value.

Plan
----

No path failed after the tree for a reason that an offset would cure, so
every group stands at zero. Two paths failed at the tree stage of the last
run, and the clock was the cause of neither:

* The sample counter (``u_dac_regs.count[0]`` to ``count[31]``,
  -0.145 ns) is one register through one adder and cannot borrow from
  itself. Its bits lie on different branches, and the 5% derates on their
  unshared tree put 0.35 ns between launch and capture. The other
  1.3 ns of wire and 1.5 ns of buffers come from the counter's fanout to
  every lane. Timing repair rebuffered it, to 2.2 ns of slack.
* A shaper multiplier (``g_tap[5].u_mult_i.high_part`` to
  ``product[26]``, -0.066 ns), whose launch and capture share a leaf
  region behind the shaper's gate with 60 ps between them. Its 7.7 ns of
  logic is the cause, and sizing mended it.

The setup slack at ss is taken at the tree stage, and the hold slack at ff
after repair.

==============  ========  ===========================================  ======  ========  ========
group           domain    members                                      offset  setup in  hold in
                                                                       (ns)    ss (ns)   ff (ns)
==============  ========  ===========================================  ======  ========  ========
ib_read         clk_core  IB read pins (clk1), ``bank_capture``        0       2.58      0.162
mt_read         clk_core  MT read pin (clk0), ``tbl_rdata``            0       3.09      0.184
cs_read         clk_core  CS read pins (clk1), ``read_capture``        0       2.80      0.171
sb_read         clk_dac   SB read pins (clk1), ``read_data``           0       2.85      0.154
sb_write        clk_core  SB write pins (clk0)                         0       5.41      0.156
context_loop    clk_core  ``prefetch_*``, ``writeback_*``              0       1.36      0.151
lane_loops      clk_dac   ``u_cic_*``, ``u_phase`` of every lane       0       0.31      0.217
sample_counter  clk_dac   ``u_dac_regs.count``                         0       -0.15     0.230
==============  ========  ===========================================  ======  ========  ========

For an SRAM group, setup is the read from the macro to the capture
registers. The hold column is the slack that a late offset on the group
would spend first, since it moves the capture edge later. An early offset
spends the hold on paths out of the group instead, which is of the same
size here.

Context loop budget
~~~~~~~~~~~~~~~~~~~

The live context sits in the mapper's state registers and the shaper's delay
line (``u_pl_mapper``, ``u_rrc_shaper.line``). It is written into the
write-back registers at the end of a slice, goes through the context store
and comes back through the capture and prefetch registers, which load the
live registers at the swap. The bypass takes write-back straight to
prefetch. Time lent to one stage by moving a group's clock is repaid by the
next stage around the loop, and the offsets around the loop add up to zero.
A late offset on the prefetch registers, for example, lends time to the
capture-to-prefetch stage and takes the same time from prefetch-to-live and
from the bypass. The slacks below are in ns, after repair.

========================  ============  ===========  ===========  ==============
stage                     setup ss      hold ss      hold ff      hold shift ff
========================  ============  ===========  ===========  ==============
live to write-back        4.65          0.829        0.180        0.180
write-back to store       4.20          1.174        0.330        0.330
store to capture          2.80          5.007        5.152        20.152
capture to prefetch       5.46          1.098        0.281        0.281
prefetch to live          5.62          0.697        0.150        0.150
write-back to prefetch    6.81          0.617        0.166        0.166
========================  ============  ===========  ===========  ==============

Every stage meets setup by 2.8 ns or more and needs nothing lent. The
store-to-capture stage has a whole half cycle of hold, because its data
leaves the macro on the falling edge.

Hold cost
~~~~~~~~~

With every offset at zero, the offsets cost no hold. Hold repair works in
both modes at both corners with a margin of 0.15 ns over the SDC's 50 ps,
which stands for the 150 to 190 ps of skew that the tree builder expects
routing to add. It added 272 cells or 0.14% of the standard-cell area. Most of the endpoints it padded are in
shift mode at ff, in the sample buffer where core and DAC registers meet.
These paths are crossings in normal operation but one clock in shift mode,
and the two trees share no buffer, so the 5% derates apply to the whole
3.9 ns of both. The rest are the frame-port inputs, whose budget counts from
the mean arrival and which reach their registers with no logic between,
and short paths under the margin at ff.

A late offset of x ns on a group takes x ns from the hold slack into the
group at ss and in shift mode at ss, and about 0.4x at ff. The hold slack
into each group at ff lies between 0.15 and 0.23 ns, the low end being the
repair margin itself. Hold repair starts padding a group's inputs once
0.4x passes its slack above that margin. It pads each endpoint, at about
6 um2 a cell in this run, and the 2% budget of about 21,500 um2 holds some
thousands of them.

Arrivals
--------

The figures on this page come from the run ``cts-lanes5``, which took the
LANES = 5 placement of commit 09c99c2 on the 3,136 x 2,833 um outline
through ``cts.tcl``, ``skew.tcl`` and ``post_cts.tcl`` with this plan, in
``build/pnr`` and on wires estimated from the placement. The run record is ``runs/cts-first.rst``.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        -0.024    -0.002
mt_read         clk_core  0        -0.055    -0.011
cs_read         clk_core  0        +0.008    +0.029
sb_read         clk_dac   0        -0.007    +0.012
sb_write        clk_core  0        -0.037    +0.007
context_loop    clk_core  0        -0.040    -0.032
lane_loops      clk_dac   0        +0.018    +0.005
sample_counter  clk_dac   0        -0.025    -0.001
==============  ========  =======  ========  ========

Built offsets are the group's mean arrival less its domain's mean, at the
same corner.

Routed arrivals
---------------

The same checks run on the routed layout with the parasitics extracted for
the hand-off views (``make -f flow/flow.mk pnr-clock-check-routed``). The
figures below come from the 100 MHz grade's record run on commit 01923ac
(``runs/signoff-100-draws.rst``), whose layout the tree stage builds in
three draws and keeps the one with the earliest latest core or DAC sink
(``runs/clk-dac-insertion.rst``). Its trees use clkbuf_16 on every level
above the leaves (``runs/cts-trunk.rst``), and the ECO stage gives long
leaves a clkbuf_16 driver or a twin (``runs/eco-clock-leaves.rst``). Every
group stays within 0.13 ns of its zero offset, and every check passes.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        +0.052    +0.013
mt_read         clk_core  0        -0.036    -0.016
cs_read         clk_core  0        -0.090    -0.027
sb_read         clk_dac   0        -0.032    -0.009
sb_write        clk_core  0        -0.129    -0.055
context_loop    clk_core  0        -0.029    -0.013
lane_loops      clk_dac   0        +0.002    +0.000
sample_counter  clk_dac   0        +0.008    +0.006
==============  ========  =======  ========  ========

========  ============  ===============  ==============  =============
clock     mean ss (ns)  latest ss (ns)   skew ss (ns)    skew ff (ns)
========  ============  ===============  ==============  =============
clk_core  3.985         4.104            0.298           0.110
clk_dac   3.776         3.878            0.263           0.087
clk_cfg   3.871         3.880            0.046           0.027
========  ============  ===============  ==============  =============

Hold buffers came to 345 cells and 2,105 um2, 0.19% of the standard-cell
area. The latest sink is now a core one, 4.104 ns at ss, 0.40 ns under
the 4.5 ns ceiling; the latest DAC sink is 3.878 ns.

On the release layout (layout of 9091daa, ``runs/release-1.0.rst``) the
means at ss were 3.795, 4.258 and 3.990 ns and the latest DAC sink
4.421 ns, 0.08 ns under the ceiling, with the groups within 0.21 ns of
zero and 228 hold buffers (0.15%). That tree had one more clkbuf_16 level
above the DAC lane gates than the layout of 0f50434 (3.949 ns), which
``runs/clk-dac-insertion.rst`` traces. With the tree builder's stock
choice of buffers, three clkbuf_4 stages on the DAC trunk had put the
latest DAC sink at 4.675 ns, over the ceiling. The chip's trees balance
against the insertion delays of ``integration.rst``.

133 MHz grade
-------------

The 133 MHz grade (``clk_core`` at 7.5 ns) builds its trees with the same
stage and reads its own plan, ``flow/wittenoom_mod/skew_plan_133.csv``.
After the tree stage at 7.5 ns the repaired layout met setup at ss by
0.137 ns and hold at ff by 0.150 ns, and no failing path was caused by
where a clock arrives, so the eight groups of the 100 MHz plan stay at
zero. The SRAM reads keep 1.0 to 2.8 ns and the context loop 0.6 ns, as
the table shows.

Two groups were added after routing. The datapath resets leave their
synchronizers (``u_reset_core_dp``, ``u_reset_dac_dp``) through about
9 ns of buffers to the far sample-buffer flops, and with the trees of
commit 5e826f0 recovery missed by 0.13 ns on the core side and 0.27 ns on
the DAC side at ss, where the DAC synchronizer was clocked 0.39 ns after
the far flops. Each pair of synchronizer flops is clocked 1.0 ns early,
which lends the reset tree that time. Removal keeps about 9 ns, and the
offset moves no SRAM pin and no register other than the two flops. Routed,
recovery then meets by 0.16 ns (core) and 0.95 ns (DAC).

The table gives the worst slack into each group on the routed layout,
with the hand-off parasitics (``make -f flow/flow.mk pnr-group-slack
GRADE=133``, a session per corner and mode). Scan data pins count only in
shift mode. For the reset groups, setup is into the synchronizer and the
recovery out of it is given above.

==============  ========  ======  ========  ========  ===========  =========================================
group           domain    offset  setup ss  hold ff   hold shift   reason
                          (ns)    (ns)      (ns)      ff (ns)
==============  ========  ======  ========  ========  ===========  =========================================
ib_read         clk_core  0       0.969     0.541     0.180        no failure caused by the clock
mt_read         clk_core  0       1.779     0.304     0.212        no failure caused by the clock
cs_read         clk_core  0       1.928     0.399     0.199        no failure caused by the clock
sb_read         clk_dac   0       2.848     0.228     0.141        no failure caused by the clock
sb_write        clk_core  0       2.352     0.314     0.314        no failure caused by the clock
context_loop    clk_core  0       0.598     0.150     0.129        no failure caused by the clock
lane_loops      clk_dac   0       0.558     0.228     0.219        a one-register loop cannot borrow
sample_counter  clk_dac   0       2.232     0.395     0.256        a one-register loop cannot borrow
core_reset      clk_core  -1.0    5.894     0.185     0.185        recovery of the datapath reset tree
dac_reset       clk_dac   -1.0    8.037     0.204     0.204        recovery of the datapath reset tree
==============  ========  ======  ========  ========  ===========  =========================================

Routed arrivals of the 133 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make -f flow/flow.mk pnr-clock-check-routed GRADE=133`` on the
layout of commit 54e6f57, which the grade's sign-off record was run on,
and again with the same figures on the clean checkout of 01923ac.
Every check passes.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        +0.148    +0.050
mt_read         clk_core  0        +0.082    +0.032
cs_read         clk_core  0        -0.130    -0.037
sb_read         clk_dac   0        -0.016    +0.001
sb_write        clk_core  0        -0.083    -0.031
context_loop    clk_core  0        +0.082    +0.027
lane_loops      clk_dac   0        +0.003    -0.000
sample_counter  clk_dac   0        +0.084    +0.030
core_reset      clk_core  -1.0     -0.970    -0.376
dac_reset       clk_dac   -1.0     -0.840    -0.308
==============  ========  =======  ========  ========

========  ============  ===============  ==============  =============
clock     mean ss (ns)  latest ss (ns)   skew ss (ns)    skew ff (ns)
========  ============  ===============  ==============  =============
clk_core  3.604         3.802            0.422           0.149
clk_dac   4.078         4.225            0.358           0.121
clk_cfg   3.766         3.778            0.040           0.023
========  ============  ===============  ==============  =============

The early groups lie 0.97 and 0.84 ns ahead of their domains' means, so
no late group spends the 4.5 - 3.802 = 0.70 ns left under the ceiling on
the core tree. Hold buffers came to 281 cells and 1,699 um2, 0.16% of the
standard-cell area.
