Placement at LANES = 5
======================

The block was synthesized at LANES = 5 (82,773 cells, 0.866 mm2 without
the SRAMs) and taken through the layout flow to detailed placement, scan
stitching included, with ``make place`` at 8 threads.

Outline
-------

A first placement on a trial outline of 3,136 x 2,833 um, scaled from the
plan's 3,100 x 2,800 for the measured cells, gave 55.94% of the L core.
That outline was kept (``doc/floorplan.rst`` derives it).

Lane columns
------------

With the sample buffer's rings in bank c mod 4, lanes 0 and 4 both read
SB0. The first placement fenced them into the two halves of SB0's column,
and the picture showed that corner overfull while the other columns were
half empty. The fences now split the lane band into five equal columns in
bank order (0, 4, 1, 2, 3).

=====================  ============  ============
figure                 half-columns  even columns
=====================  ============  ============
utilization            55.94%        56.00%
clk_core worst slack   +0.287 ns     +0.022 ns
clk_dac worst slack    +0.446 ns     +0.195 ns
clk_cfg worst slack    +15.617 ns    +14.715 ns
failing endpoints      0             0
=====================  ============  ============

Slack is at ss_100C_1v60 with the functional constraints, 5% derates and
ideal clocks, from the flow's own report after detailed placement. The
even columns lose some slack on both fast clocks and stay positive; the
density in the SB0 corner was the larger risk for routing.

The placed design has 95,073 cells without taps (18,464 of them buffers and
inverters) and 55,344 taps. Early sign-off on ``build/pnr/placed.def``
passes sdc (22 of 22), constrained (19 of 19), exceptions (3 of 3) and the
tap rule, and the floorplan check gives 1,841 passed, 0 failed.

Not checked at this stage: clock trees, hold, routing and anything after.
