Synthesis against LANES
=======================

The block was synthesized once for each LANES value from 3 to 8 with
``make synth-lanes``, at the slow corner (ss_100C_1v60) under the
functional constraints, with registers kept under their RTL names. The RTL
was that of commit 0f35988 with the working tree beside it, on
2026-12-20. Four of the netlists were then placed with ``make place`` on
the same L-shaped die (3306 x 2986 um), so that the cell counts below are
measured after placement rather than scaled.

Results
-------

Cells and cell area leave out the SRAMs, taps and fill. The synthesis slack
is by ideal clocks and wires estimated from fan-out, before the few nets of
over 190 loads are buffered. The estimate of the layout, by which synthesis
builds, met every clock at every size (0.007 to 0.36 ns to spare). Placement
slack is the worst over all clocks in functional mode, with ideal clocks and
the flow's wire estimate, after the scan chains are stitched.

=====  ===========  =========  =========  ============  ==========  ==========
LANES  synth cells  synth um2  synth WNS  placed cells  placed um2  placed WNS
=====  ===========  =========  =========  ============  ==========  ==========
3      58,181       615,578    -2.26 ns
4      70,670       744,341    -2.00 ns   80,885        887,756     +0.28 ns
5      82,940       867,914    -2.35 ns   94,795        1,033,566   +0.26 ns
6      94,684       988,976    -2.31 ns   107,868       1,176,648   +0.39 ns
7      106,207      1,109,558  -2.42 ns
8      119,413      1,237,484  -2.27 ns   135,738       1,468,264   +0.07 ns
=====  ===========  =========  =========  ============  ==========  ==========

Each lane costs about 12,200 cells and 124,000 um2 in synthesis. Placement
adds 13.7 to 14.5% more cells, nearly all of them buffers and inverters of
the timing-driven placement and its repairs, and the cell area grows by
19%, a good part of it from the swap to scan flops. Hold slack after
placement is +0.17 to +0.19 ns at every size. Every size from 4 up keeps
all 11 SRAMs, since ring c now sits in bank c mod 4. At LANES = 3 one
sample bank is left without a ring and is removed.

At LANES = 8 the worst paths by ideal clocks in synthesis run through the
lanes' CORDIC stages, where the sign of z in one stage selects add or
subtract on a 20-bit word in the next (``u_cordic.z[11]`` to
``u_cordic.y[12]``). Placement meets every clock, with only 0.07 ns to
spare at clk_core for LANES = 8.

Choice
------

LANES = 5 comes nearest 88,000 placed cells, at 94,795 (6,795 over).
LANES = 4 gives 80,885 (7,115 under), so the two are nearly equally far.
Note that the clock tree and the hold buffers come after these counts and
add to both, which would move LANES = 4 nearer. If the figure is meant
after the clock tree rather than after placement, LANES = 4 is the better
choice.

Checks
------

The LANES = 8 netlist was proved equal to the RTL with ``make equiv``,
registers free and the scan inputs held at 0. The other sizes were not
checked. Nothing was routed.
