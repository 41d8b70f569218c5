The clk_dac insertion delay since 0f50434
=========================================

The release layout (commit 182cc5b) reached a mean clk_dac insertion
delay of 4.258 ns at ss and a latest sink of 4.421 ns, against 3.825 and
3.949 ns on the layout of 0f50434, with the same RTL. The ceiling that the
chip integration allows is 4.5 ns. Both commits were rebuilt in clean
worktrees (the rebuilt release layout equalled the released DEFs at every
stage from ``8_cts`` to ``13_finish``) and walked the DAC tree from its
port after every stage, with the midpoint of early and late arrival and
the SDC's derates. Routed stages use extraction with the ss rules.

========================  ===============  ===============  ========
stage, wires              0f50434          105b205          rise
                          mean / latest    mean / latest    (mean)
========================  ===============  ===============  ========
tree builder, estimated   3.873 / 3.931    4.232 / 4.276    +0.359
8_cts, estimated          3.883 / 3.964    4.248 / 4.308    +0.366
11_global_route           3.878 / 3.969    4.256 / 4.316    +0.378
12_detail_route, routed   3.811 / 3.938    4.241 / 4.409    +0.430
12_eco, routed            3.811 / 3.938    4.244 / 4.409    +0.433
13_finish, routed         3.825 / 3.949    4.258 / 4.421    +0.434
========================  ===============  ===============  ========

Times are in ns at ss_100C_1v60. Almost all of the rise is there when the
tree builder finishes. Per register, the trunk cells above the five lane
clock gates take 2.639 ns on the release against 2.197 ns, and everything
below the gates is the same or faster. The release tree has one more
clkbuf_16 level above the gates: root, a 1,378 um first branch, two
buffers of fanout 2, four buffers, then the gates (2.29 to 2.35 ns at the
gates, against 1.86 to 1.89 ns).

Neither suspect of the release notes is the cause. The redrawn notch
obstructions of a84db43 left the DAC logic where it was (every lane's
centroid within 1 um, all of it below y = 1,270 um while the notch starts
at 1,558 um), and global placement was identical through its first 60
iterations. The ECO stage of c5b8784 added 3 ps to the mean. The small
placement change alone tipped the builder into one more level. With stock
settings on eight placements (both layouts and six more draws of the
release flow with other placement seeds) the DAC mean at the builder lay
between 3.80 and 4.25 ns, with three to five levels above the gates. No
single setting was better on all eight.

Fix
---

``cts.tcl`` now takes the sink clustering from ``PNR_CTS_DRAW``, and
``flow.mk`` builds the trees three times, a session each: stock,
``-sink_clustering_max_diameter 400`` and ``-sink_clustering_size 28``.
The draw whose latest core or DAC register clock pin is earliest (clock
gates left out) goes on to the skew stage, the first on a tie. Over the
eight placements this lowered the DAC mean at the builder from 4.04 ns on
average to 3.90 ns and the worst latest sink from 4.31 to 4.18 ns, and it
kept the stock tree on the placement of 0f50434. The two extra draws were
chosen after seeing the release and 0f50434 results.

On the release placement, taken from the tree stage through routing, ECO
and views (a trial in its own worktree, with the same choice made inside
one session), the kept draw was ``-sink_clustering_max_diameter 400``:

===============================================  =================  ===============
check, routed                                    release            with the draws
===============================================  =================  ===============
clk_dac mean / latest at ss                      4.258 / 4.421      3.901 / 4.044
clk_dac skew at ss (limit 0.6)                   0.295              0.401
clk_core mean / latest at ss                     3.795 / 3.914      3.878 / 3.963
clk_cfg mean / latest at ss                      3.990 / 4.004      3.860 / 3.867
ECO stage, worst setup / hold                    +0.406 / +0.056    +0.405 / +0.076
worst clock pin slew at tt, core / DAC / cfg     146.3 / 145.5 /    144.6 / 144.8 /
                                                 118.5 ps           129.5 ps
router and antenna markers                       0                  0
hold buffers                                     228 cells, 0.15%   407 cells, 0.23%
===============================================  =================  ===============

Both grades are rebuilt with the draws; their sign-off records give the
routed figures. The trial above had no sign-off run of its own, and the
builder's reasons for an extra level were read from its output, not its
source.
