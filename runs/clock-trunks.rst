Designed clock trunks and reset fan-outs
========================================

Release 1.2's trees came from the tree builder's sink clustering, and the
flow kept the best of three clusterings by result. Release 1.3 designs the
tops of the ``clk_dac`` and ``clk_core`` trees and the two datapath reset
fan-outs from the floorplan (``doc/skew_plan.rst``, Trees). This record
follows the attempts from the plan as written to the structure that went
into the record runs, and compares the result with release 1.2.

Unless a line names another run, the figures come from the layouts of
commit da6efc8, which the release 1.3 record runs rebuilt in a clean
checkout of f8fbbf0 (later commits change documents and views only): the
record runs' ``final.def`` of each grade is byte-equal to the working
build that the routed checks below were read from. Routed clock figures are from
``make -f flow/flow.mk pnr-clock-check-routed``, slacks from sign-off's
slack check.

Attempts at the tree stage
--------------------------

All trials ran on the 100 MHz placement at the tree stage, with wires
estimated from the placement, unless marked routed.

=====  ===========================================================  ==============================
step   structure                                                    result at ss
=====  ===========================================================  ==============================
1      The plan as written: deferred-merge trunks with a clkbuf_16  taps 3.0 to 3.5 ns, lane
       every 450 um to 30 taps (one a SRAM clock pin), the builder  subtrees 2.5 to 2.7 ns,
       below each tap with its default setting, padding of clock    latest DAC sink 6.06 ns
       buffers
2      Stages every 900 and 1,300 um                                taps 2.0 to 2.2 (DAC), 2.4 to
                                                                    3.1 ns (core, a 9-way branch
                                                                    at 1.07 ns of slew); latest
                                                                    5.1 to 5.3 ns
3      Designed fan-out by halves below each gate, the builder      lane subtrees 1.85 to 1.92 ns,
       below regions of 40 to 48 registers                          latest DAC sink 4.54 ns
4      As 3, without the builder's levels below the regions         lane subtrees 1.63 to 1.70 ns,
                                                                    latest DAC sink 4.22 ns
5      The plan's named taps (one for each group of macros, with    DAC mean 3.83 ns, latest 4.04
       repeaters to each clock pin), cuts chosen by the wire and    to 4.12; core 4.07 and 4.25
       fanout a stage drives, stages sized level by level,
       clusters of ungated registers, a tap's entries behind
       buffers of four
=====  ===========================================================  ==============================

Step 1 showed both parts of the plan's estimate wrong. A clkbuf_16 stage
at ss costs 0.35 ns for 410 um of trunk (0.88 ns/mm, against the plan's
0.6), and the builder's binary levels below a 1,638-register gate cost
2.24 ns in six levels of 0.3 to 0.48 ns, against the plan's 1.0 to 1.3 ns
from tap to register. The builder splits a region of 26 registers into six
leaves of about four, two more levels, whatever the cluster setting (40,
the default, or clusters no wider than 400 um gave the same). The fast
trees therefore end at the designed regions, and the builder makes only
``clk_cfg``'s tree.

Routed, five more faults showed and were mended:

* Repair at later stages buffered the long clock nets like signal wires
  ("wire" buffers up to 0.96 ns of slew), for a latest core sink of
  6.2 ns. Every fast clock net is now marked clock and held above the
  regions.
* Slew twins made after padding hung off a clkbuf_1 padding stage (2.6 ns
  of slew); made before it, they skipped the padding (registers at 2.9 ns
  against a mean of 4.0). A root's twins now share its padding, and the
  stage in front of them is at least clkbuf_4.
* The global route stage reads a DEF, which keeps no hold, and its repair
  sized the reset stages down to buf_4 and strung 13 buffers below a tap.
  The holds are set again after the read.
* A reset fan-out with a stage at every merge of the trunk took 3.6 ns from
  its mux to the nearest DAC tap. The fan-outs now take cuts as the trunks
  do, and fan out by halves below each tap.
* Padding and stage sizes set on global-route wires came out worse
  routed (latest core sink 4.65 ns, means 0.60 ns apart): the estimate read
  the trunks about 0.4 ns later than the extraction and not in proportion.
  Placement estimates are kept.

Sign-off's electrical check then failed by 0.3 ps on one SRAM address pin
(``u_ib3.u_sram/addr0[5]``, 0.7503 ns), which the flow's extraction read
at 0.619 ns. The ECO stage now repairs with a 20% slew margin on every
pin (a pin limit is not taken by the timer), which passed both grades'
electrical check. It also rebuffered a ``clk_cfg`` to ``clk_dac`` bridge
path whose 9.77 ns bound now meets by 0.127 ns, the 100 MHz grade's worst
setup slack.

Result against release 1.2
--------------------------

Routed, at ss unless marked. Release 1.2's figures are from its release
runs on b21a321 (``runs/release-1.2.rst``).

====================================  ================  ================  ================  ================
figure                                100 MHz, 1.2      100 MHz, 1.3      133 MHz, 1.2      133 MHz, 1.3
====================================  ================  ================  ================  ================
clk_core mean / latest (ns)           3.985 / 4.104     4.157 / 4.286     3.604 / 3.802     3.960 / 4.076
clk_dac mean / latest (ns)            3.776 / 3.878     3.864 / 4.164     4.078 / 4.225     4.074 / 4.306
clk_cfg mean (ns), ss / ff            3.871 / 1.441     3.967 / 1.403     3.766 / 1.401     4.104 / 1.467
skew clk_core / clk_dac (ns)          0.298 / 0.263     0.371 / 0.394     0.422 / 0.358     0.333 / 0.431
three means apart, ss / ff (ns)       0.209 / 0.093     0.293 / 0.138     0.474 / 0.166     0.144 / 0.020
taps apart, clk_dac / clk_core (ns)   none              0.120 / 0.093     none              0.154 / 0.042
subtrees from tap (ns)                none              1.76 to 2.02      none              1.71 to 1.97
reset offsets core / DAC (ns)         0 / 0             0 / 0             -1.0 / -1.0       0 / 0
latest reset pin after its            about 9           4.98 / 5.51       about 9           5.91 / 5.24
synchronizer, core / DAC (ns)
worst recovery in func (ns)           0.649             1.635             0.298             1.582
worst removal at ff in func (ns)      0.241             0.630             0.147             0.268
hold buffers                          345, 0.19%        349, 0.20%        281, 0.16%        367, 0.18%
setup / hold slack (ns)               0.507 / 0.104     0.127 / 0.100     0.246 / 0.088     0.297 / 0.145
clock / total power, tt (mW)          34.2 / 217.9      43.9 / 227.6      36.0 / 242.7      50.3 / 257.8
leaf-clustering spread, core / DAC    not checked       0.065 / 0.129     not checked       0.117 / 0.048
router markers                        0                 0                 0                 0
====================================  ================  ================  ================  ================

The worst recovery of release 1.3 is no longer on a datapath reset: in the
133 MHz grade the core and DAC fan-outs meet recovery at 7.5 ns by
1.845 and 4.483 ns with zero offsets (the layout tool's timer on the
hand-off parasitics), and sign-off's worst (+1.582 ns) is a reset pin into
``u_reset_dac_dp``. The padding stages and the longer trunks add about
10 mW of clock power at 100 MHz and 14 mW at 133 MHz. Both grades' record
runs on f8fbbf0 read SIGNOFF PASS, 30 passed, with every own check of the
grade passed in the same ``make signoff``.

Aims of the plan
----------------

==================================================  ===============  ===============  ======
aim                                                 100 MHz          133 MHz          state
==================================================  ===============  ===============  ======
latest sink at most 4.0 ns, each fast domain        4.286 / 4.164    4.076 / 4.306    missed
skew among unscheduled flops at most 0.45 ns        0.371 / 0.394    0.333 / 0.431    met
taps within 0.1 ns, clk_dac / clk_core              0.120 / 0.093    0.154 / 0.042    missed
                                                                                      on DAC
three means within 0.3 ns at ss and ff              0.293 / 0.138    0.144 / 0.020    met
latest sink moves at most 0.15 ns between leaf      0.065 / 0.129    0.117 / 0.048     met
clusterings, core / DAC
the grades' clk_dac trees within 0.2 ns, mean /     0.210 / 0.142                     mean
latest                                                                                missed
latest reset pin at most 4.5 ns after its           4.98 / 5.51      5.91 / 5.24      missed
synchronizer's clock pin, core / DAC
recovery at 7.5 ns at least +1.0 ns with zero                        1.845 / 4.483    met
offsets, core / DAC
==================================================  ===============  ===============  ======

Every target of the specification holds in both grades (insertion at most
4.5 ns, skew at most 0.6 ns, every plan group within 0.3 ns, hold buffers
under 2%), so the designed trees replace release 1.2's.

The latest-sink aim was tried three ways: stage spacing and cuts by load
(steps 2 and 5), the fan-out below the gates without the builder's levels
(steps 3 and 4), and padding on global-route wires. The best is 4.076 ns
(``clk_core`` at 133 MHz) and 4.164 ns (``clk_dac`` at 100 MHz). What
limits it is the matched length: every tap comes level with the farthest
(2.95 mm on ``clk_dac``, 2.9 to 3.1 mm on ``clk_core``), which at 0.4 to
0.6 ns a stage puts the taps at 2.0 to 2.2 ns, and a gate, its buffer and
two fan-out levels of eight take 1.7 to 1.8 ns below. Release 1.2's trees
were earlier because they reached the near registers sooner.

The tap aim was tried with sizing the tap stages, sizing every stage level
by level, and global-route wires. The best on ``clk_dac`` is 0.120 ns
(100 MHz). Stages of one level differ in load where branches leave the
trunk, and sizing can only slow the early ones.

The reset aim was tried with a stage at every merge of the trunk (7 to
9 ns), cut stages with eight parts a level below each tap (5.0 to 5.8 ns)
and four parts a level with 1,200 um cuts (4.98 to 5.91 ns). A tap stage
drives its first fan-out level across its whole region (0.4 pF, 0.75 to
0.93 ns), and the trunk to the farthest region is about 3 mm.

The two grades' ``clk_dac`` trunks differ by one stage, since the lane
gates sit a little apart on the two placements, and their means by
0.21 ns.

What went unchecked
-------------------

The leaf-clustering spread is checked by ``make clock-leaves`` in each
grade's ``make signoff`` (release 1.2's three cluster settings mapped onto
the designed leaves: regions of 40 registers in clusters no wider than
300 um, clusters no wider than 400 um, regions of 28). The tree-stage trials above were read from the flow's logs and are not kept.
Crosstalk on the long trunk and reset nets is not checked by sign-off; the
stage nets carry the root rule's double spacing.
