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
means of the three trees, apart                 0.3 ns, at ss and at ff
clock pin slew at typical (sign-off)            150 ps
==============================================  ===========================================

``signoff/clock_checks.tcl`` holds a database to these limits, with wires
estimated from the placement or read from SPEF files, and prints a PASS or
FAIL line with the figures for each. ``make pnr-clock-check`` runs it on
``build/pnr/10_post_cts.odb``. It exits with 1 on a miss and with 2 when it
cannot compute a figure, for example when a plan group matches no clock pin.

Trees
-----

Since release 1.3 the tops of the two fast trees are designed from the
floorplan rather than left to the tree builder's sink clustering. The
flow lays them out at the placement stage (``flow/wittenoom_mod/trunks.tcl``
with ``flow/clock_trunk.py``) and builds them at the tree stage
(``flow/wittenoom_mod/cts.tcl``). Every position comes from a query of
the floorplan and the placement, so the structure follows the layout and
no draw is kept for its result.

Each domain's trunk runs from its pin to the taps that the plan names:

========  =====================================================================
clock     taps
========  =====================================================================
clk_dac   each lane's clock gate; the read face of each SB bank (its port-1
          clock pin and capture registers); the lane adder and output
          registers at the middle of the bottom edge
clk_core  the shaper's gate; the ungated elbow logic (mapper, scheduler, core
          registers); the IB block with the frame input; MT; the CS pair
          under the notch; the write face of the SB row
========  =====================================================================

A macro tap sits just outside the middle of its macros' face (the centre
of the IB block's 2x2 channel crossing), and every SRAM clock pin behind it
gets a clkbuf_16 leaf of its own beside the pin, reached through clkbuf_16
repeaters at most 500 um apart along the free path from the tap. The
other registers go to the tap nearest them along the free paths between
the macros.

The trunk itself is a deferred-merge tree on a 10 um grid that avoids the
macros and the notch, so that its lengths are those the router will draw
between two stages. Pairs of taps are joined where the two sides have the
same length, and a side that is too short takes a detour, so every path
from the pin to a tap has the same length (2.95 mm for ``clk_dac`` and
3.1 mm for ``clk_core`` at 100 MHz). The clkbuf_16 stages then sit where
every path crosses the same lengths from the pin, so the stage counts are
equal too (four on ``clk_dac`` and five on ``clk_core`` after the root at
the pin in the 100 MHz layout). The cuts are chosen, fewest first and then
most even, so that no stage drives more than 1,600 um of trunk or more than
four stages of the next cut. The trunk nets take the builder's root rule
(double spacing) on met3 and met4.

Equal lengths leave the stages of one level apart by what their loads
differ in. Level by level from the pin, a stage more than 40 ps ahead of
the latest of its level takes a smaller clock buffer (clkbuf_8, 4 or 2),
the one whose arrival comes nearest the latest without passing it. A tap
drives its clock gate directly and its other entries through clkbuf_16
buffers of up to four entries each, so that its own delay does not grow
with the number of entries.

Below the taps
~~~~~~~~~~~~~~

The tree builder's levels are binary, and at ss each clkbuf_16 level costs
0.3 to 0.45 ns, so that its six levels below a lane's gate took 2.4 ns. Each
subtree below a tap is therefore also designed. A gate drives one clkbuf_16
beside it, and that buffer a fan-out by halves: the registers are split
along their longer side, up to three times a level, and every part gets a
clkbuf_16 at the centre of its registers, down to regions of at most 40
registers on one buffer. A lane's 1,640 registers sit two levels below its
gate's buffer, in 64 regions. The ungated registers of a tap form clusters
no wider than 300 um, each with a root buffer at its centre (and a driver
beside the tap when it lies over 150 um away) and the same fan-out below.
A region whose clock pins see over 0.20 ns of slew at ss gets a twin beside
its buffer, fed from the same net, which takes its farther half.

The builder makes only the short tree of ``clk_cfg``. Its levels below a
region of the fast trees were two more clkbuf_16 stages (0.25 ns at ss),
which put the latest DAC sink over the 4.5 ns ceiling at the tree stage.

One target latency per domain runs from tap to register. It is the longest
subtree's latency at the tree stage, which is a gate's (``clk_dac``, about
1.7 ns) or the shaper's (``clk_core``, about 1.8 ns), and every other
subtree is padded up to it with clock buffer stages (clkbuf_1 to
clkbuf_16) in front of its entry, in rounds that are placed and legalised
and measured again, until it lies within 40 ps. Delay cells would pad in
fewer stages, but they shrink to about a third at ff where the trees shrink
to about half. A stage in front of a root and its twins drives them all and
is never smaller than clkbuf_4. The SB read faces, the adder and output
registers, MT, the CS pair and the SB write face are the subtrees that the
padding lifts most, from about 0.5 ns.

Repair in later stages would buffer the long nets of the trunks, the
padding and the fan-out as it does long signal wires. Every net of the
fast trees is therefore marked as clock, and every one above the regions
is held against repair, again after the global route stage reads its DEF.
The regions stay open to the slew fixes of the ECO stage, whose twins are
fed from the region buffer's own input.

``make clock-picture`` draws the trunks and the reset fan-outs on the
floorplan from the layout's geometry files, and ``make clock-tables``
writes the stages' places and routed arrivals (``clock_trunks.inc``,
``clock_trunks_133.inc``, included in the specification).

.. image:: clock_trunks.png
   :width: 100%

The reset fan-outs
~~~~~~~~~~~~~~~~~~

``u_reset_dac_dp`` sits beside its pin in the lane band and
``u_reset_core_dp`` in the first legal rows where the core trunk enters the
elbow (about x 800, y 1,030), since the core pin opens into the channel
between SB0 and MT. The floorplan check holds both places. The fan-out of
each follows its clock trunk's topology from the synchronizer's bypass mux
to the same tap regions, with buf_16 stages at cuts chosen as for the
trunk (at most 1,200 um of wire a stage) but no lengths to match. Below each
tap the reset pins are split by halves, four parts a level, down to regions
of 40 pins, and repair sees only the regions. The stage nets take the root
rule too, since they run as far as the trunks and a glitch on them would
reset registers.

The register clock
~~~~~~~~~~~~~~~~~~

In shift mode the three pins carry one clock, and the short ``clk_cfg``
tree would launch into core and DAC registers about 2.3 ns before their own
trees deliver the edge. Hold repair would pad each of about 280 such
endpoints, and the padding would eat the 10 ns bounds of the register
bridge in normal operation. A chain of clock buffers at the root of
``clk_cfg`` (clkbuf_1, 2, 4 or 16, chosen by ``cts.tcl`` until the gap
is under 0.05 ns) brings its mean to that of the two fast trees. The chain
of release 1.2 was made of delay cells (clkdlybuf4s50_2 and smaller),
which matched at ss but shrank to about a third at ff while the trees
shrink to about half, so the ``clk_cfg`` mean led by about 0.4 ns at ff.
The clock checks hold the three means within 0.3 ns of each other at ss and
at ff. In normal operation ``clk_cfg`` is asynchronous to both, and its
crossings ignore clock latency, so the chain costs only insertion delay.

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
every group stands at zero. Two paths failed at the tree stage of release
1.0's run, and the clock was the cause of neither:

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

The table gives the worst slack into each group on the routed layout of
the 100 MHz grade's release 1.5 record run, with the hand-off parasitics
(``make -f flow/flow.mk pnr-group-slack``): setup at ss and hold at ff, in
func mode.

==============  ========  ===========================================  ======  ========  ========
group           domain    members                                      offset  setup in  hold in
                                                                       (ns)    ss (ns)   ff (ns)
==============  ========  ===========================================  ======  ========  ========
ib_read         clk_core  IB read pins (clk1), ``bank_capture``        0       2.44      0.433
mt_read         clk_core  MT read pin (clk1), ``rd_data``              0       3.22      0.245
cs_read         clk_core  CS read pins (clk1), ``read_capture``        0       1.73      0.428
sb_read         clk_dac   SB read pins (clk1), ``read_data``           0       1.61      0.171
sb_write        clk_core  SB write pins (clk0)                         0       5.46      0.231
context_loop    clk_core  ``prefetch_*``, ``writeback_*``              0       0.99      0.159
lane_loops      clk_dac   ``u_cic_*``, ``u_phase`` of every lane       0       0.74      0.231
sample_counter  clk_dac   ``u_dac_regs.count``                         0       1.41      0.308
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

The figures below come from the clock checks at the tree stage
(``make -f flow/flow.mk pnr-clock-check``) of the 100 MHz grade's release
1.5 layout, on wires estimated from the placement. The first tree stage
and its trials are in ``runs/cts-first.rst``.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        +0.016    -0.005
mt_read         clk_core  0        -0.015    -0.015
cs_read         clk_core  0        +0.069    +0.020
sb_read         clk_dac   0        +0.007    -0.008
sb_write        clk_core  0        +0.106    +0.040
context_loop    clk_core  0        +0.036    +0.018
lane_loops      clk_dac   0        -0.006    -0.002
sample_counter  clk_dac   0        -0.003    -0.013
==============  ========  =======  ========  ========

Built offsets are the group's mean arrival less its domain's mean, at the
same corner.

Routed arrivals
---------------

The same checks run on the routed layout with the parasitics extracted for
the hand-off views (``make -f flow/flow.mk pnr-clock-check-routed``). The
figures below are those of the 100 MHz grade's release 1.5 layout, the
one that its record run signs off (``runs/repairs-1.5.rst``). Every group
stays within 0.06 ns of its zero offset, and every check passes.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        -0.015    +0.003
mt_read         clk_core  0        -0.038    -0.001
cs_read         clk_core  0        +0.012    +0.011
sb_read         clk_dac   0        +0.016    +0.013
sb_write        clk_core  0        +0.051    +0.023
context_loop    clk_core  0        +0.054    +0.028
lane_loops      clk_dac   0        -0.009    -0.005
sample_counter  clk_dac   0        +0.032    +0.015
==============  ========  =======  ========  ========

========  ============  ===============  ==============  =============
clock     mean ss (ns)  latest ss (ns)   skew ss (ns)    skew ff (ns)
========  ============  ===============  ==============  =============
clk_core  4.184         4.356            0.372           0.135
clk_dac   3.963         4.139            0.298           0.112
clk_cfg   3.997         4.007            0.062           0.039
========  ============  ===============  ==============  =============

The taps of ``clk_dac`` arrive between 2.138 and 2.261 ns at ss and those
of ``clk_core`` between 2.136 and 2.237 ns, and the subtrees below them
take 1.74 to 2.01 ns. The specification's tables give every stage and
each SRAM clock pin against its target, which is its domain's mean since
every SRAM group has zero offset. Routed, the DAC trunk reached its taps
sooner than the core trunk, and its mean lay 0.44 ns before the core's, so
an ECO on the routed layout (``eco_clock_dac.tcl``) puts one clkbuf_4 at
the ``clk_dac`` root. The three means then lie 0.221 ns apart at ss and
0.103 ns at ff. Hold buffers came to 408 cells and 2,658 um2, 0.24% of
the standard-cell area.

The plan's aims for the designed trees were a mean near 3.0 ns, a latest
sink of at most 4.0 ns and skew of at most 0.45 ns. Skew meets its aim,
the latest sink misses it by 0.36 ns on ``clk_core`` and 0.14 ns on
``clk_dac`` (release 1.5), and the means are about 1 ns later than planned. The plan
counted 0.6 ns/mm of trunk and 1.0 to 1.3 ns from tap to register; at ss a
clkbuf_16 stage costs 0.4 to 0.6 ns for 1.0 to 1.6 mm, the matched trunks
are as long as the way to the farthest tap (2.95 and 3.1 mm), and a gate,
its buffer and two fan-out levels take 1.7 to 1.8 ns (``runs/clock-trunks.rst``).
Release 1.2's builder trees had their latest sinks at 4.104 ns (core) and
3.878 ns (DAC) on this grade, because they reached the near registers
sooner than the far ones while the designed trunks bring every tap to the
farthest one's arrival.

133 MHz grade
-------------

The 133 MHz grade (``clk_core`` at 7.5 ns) builds its trees with the same
stage and reads its own plan, ``flow/wittenoom_mod/skew_plan_133.csv``.
After the tree stage at 7.5 ns the repaired layout met setup at ss by
0.137 ns and hold at ff by 0.150 ns, and no failing path was caused by
where a clock arrives, so the eight groups of the 100 MHz plan stay at
zero. The SRAM reads keep 1.0 to 2.8 ns and the context loop 0.6 ns, as
the table shows.

Release 1.2 clocked the two datapath reset synchronizers
(``u_reset_core_dp``, ``u_reset_dac_dp``) 1.0 ns early, because their
resets reached the far sample-buffer flops through about 9 ns of repair
buffers and missed recovery at 7.5 ns by 0.13 and 0.27 ns with zero offset.
Release 1.3 places the synchronizers and designs their fan-outs along the
trunks (see The reset fan-outs), so both groups are back at zero. Routed,
sign-off's worst recovery at ss in func mode is +1.58 ns (a reset pin into
``u_reset_dac_dp``), and the latest datapath reset pin lies 5.9 ns (core)
and 5.2 ns (DAC) after its synchronizer's clock pin.

The table gives the worst slack into each group on the routed layout,
with the hand-off parasitics (``make -f flow/flow.mk pnr-group-slack
GRADE=133``, a session per corner and mode) of the grade's release 1.5
layout. Scan data pins count only in shift mode. For the reset
groups, setup is into the synchronizer and the recovery out of it is given
above.

==============  ========  ======  ========  ========  ===========  =========================================
group           domain    offset  setup ss  hold ff   hold shift   reason
                          (ns)    (ns)      (ns)      ff (ns)
==============  ========  ======  ========  ========  ===========  =========================================
ib_read         clk_core  0       0.836     0.437     0.138        no failure caused by the clock
mt_read         clk_core  0       2.298     0.314     0.190        no failure caused by the clock
cs_read         clk_core  0       1.748     0.437     0.180        no failure caused by the clock
sb_read         clk_dac   0       2.083     0.191     0.168        no failure caused by the clock
sb_write        clk_core  0       2.456     0.277     0.277        no failure caused by the clock
context_loop    clk_core  0       0.577     0.213     0.153        no failure caused by the clock
lane_loops      clk_dac   0       0.395     0.256     0.242        a one-register loop cannot borrow
sample_counter  clk_dac   0       0.634     0.317     0.229        a one-register loop cannot borrow
core_reset      clk_core  0       2.096     0.250     0.250        the designed fan-out meets recovery
dac_reset       clk_dac   0       3.550     0.576     0.276        the designed fan-out meets recovery
==============  ========  ======  ========  ========  ===========  =========================================

Routed arrivals of the 133 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make -f flow/flow.mk pnr-clock-check-routed GRADE=133`` on the
grade's release 1.5 layout, after the ECO that trims the ``clk_cfg``
chain. Every check passes.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        -0.047    -0.004
mt_read         clk_core  0        -0.080    -0.029
cs_read         clk_core  0        -0.032    -0.004
sb_read         clk_dac   0        -0.088    -0.024
sb_write        clk_core  0        -0.075    -0.027
context_loop    clk_core  0        -0.013    +0.006
lane_loops      clk_dac   0        -0.004    -0.003
sample_counter  clk_dac   0        -0.045    +0.006
core_reset      clk_core  0        -0.056    -0.004
dac_reset       clk_dac   0        -0.097    -0.028
==============  ========  =======  ========  ========

========  ============  ===============  ==============  =============
clock     mean ss (ns)  latest ss (ns)   skew ss (ns)    skew ff (ns)
========  ============  ===============  ==============  =============
clk_core  4.107         4.319            0.464           0.162
clk_dac   4.020         4.232            0.443           0.155
clk_cfg   4.095         4.116            0.074           0.046
========  ============  ===============  ==============  =============

The taps of ``clk_dac`` arrive between 2.069 and 2.272 ns at ss and those
of ``clk_core`` between 2.099 and 2.157 ns. This grade's ``clk_dac`` trunk
has 18 stages against the 100 MHz grade's 15, because its lane gates sit
a little apart on its own placement, and its mean and latest sink lie 0.06
and 0.09 ns after the other grade's. Routed, the 14 clkbuf_1 stages of the
``clk_cfg`` chain cost 0.198 ns each, and that tree's mean lay 0.62 ns
after the fast trees', so an ECO on the routed layout
(``eco_clock_cfg.tcl``) takes three of them out. Hold buffers came to 337
cells and 2,157 um2, 0.19% of the standard-cell area.

Eight-lane derivative
---------------------

The derivative (``GRADE=l8``) reads its own plan,
``flow/wittenoom_mod/skew_plan_l8.csv``, with the eight groups of the
100 MHz plan at zero offset, and its routed layout meets setup and hold
with them (``runs/release-1.4.rst``). Its ``clk_dac`` trunk has 13 taps, the
eight lane gates, the four SB read faces and the adder, with the lane
gates placed at their columns' middles at the ``clk_dac`` pin's height
(``floorplan.rst``). Its 20 stages reach the taps sooner than the core
trunk's 14 reach the core's, so a clock buffer chain at the ``clk_dac``
root brings the DAC mean within 0.3 ns of ``clk_core``'s at the tree
stage, in the same way as the ``clk_cfg`` chain. Leaf clusters and reset
fan-out parts are split at the SB row's middle first, so that no leaf or
reset net spans the row (``runs/derivative-l8.rst``).

From ``make -f flow/flow.mk pnr-clock-check-routed GRADE=l8`` on the
derivative's release 1.5 layout of 87d6602, with the port reset gate
placed, the padding trimmed and a repeater on the long reset fan-out net
(``runs/repairs-1.5.rst``). Every check passes.

==============  ========  =======  ========  ========
group           domain    planned  built ss  built ff
                          (ns)     (ns)      (ns)
==============  ========  =======  ========  ========
ib_read         clk_core  0        -0.097    -0.030
mt_read         clk_core  0        +0.081    +0.042
cs_read         clk_core  0        +0.021    +0.026
sb_read         clk_dac   0        +0.097    +0.047
sb_write        clk_core  0        +0.047    +0.027
context_loop    clk_core  0        +0.003    +0.005
lane_loops      clk_dac   0        -0.003    -0.004
sample_counter  clk_dac   0        +0.108    +0.047
==============  ========  =======  ========  ========

========  ============  ===============  ==============  =============
clock     mean ss (ns)  latest ss (ns)   skew ss (ns)    skew ff (ns)
========  ============  ===============  ==============  =============
clk_core  4.226         4.381            0.452           0.195
clk_dac   3.999         4.289            0.475           0.177
clk_cfg   4.089         4.114            0.078           0.037
========  ============  ===============  ==============  =============

The taps of ``clk_dac`` arrive between 2.161 and 2.353 ns at ss and those
of ``clk_core`` between 2.138 and 2.346 ns, and the subtrees below them
take 1.70 to 1.97 ns. The three means lie 0.227 ns apart at ss and 0.111 ns
at ff. Hold buffers came to 421 cells and 2,360 um2, 0.15% of the
standard-cell area. The latest ``clk_core`` sink, 4.381 ns, meets the
derivative's aim of 4.4 ns, while ``clk_core`` skew (0.452 ns) and
``clk_dac`` skew (0.475 ns) miss their aim of 0.45 ns. The latest datapath
reset pins lie 6.49 ns (core) and 5.04 ns (DAC) after their
synchronizers' clock pins.
