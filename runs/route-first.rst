First route
===========

We took the placed LANES = 8 layout (``7_detail_place`` on the 3,306 x
2,986 um L) through global and detailed routing, fill, the GDS and the
hand-off views. That placement was made before the scan chains were
stitched, so its scan ports are unconnected and every SCD pin still sits
on its own flop's output. The flow's own clock-tree stages did not exist yet, so the
layout got a stand-in tree: a plain ``clock_tree_synthesis`` with setup and
hold repair at the slow corner, on a copy in ``build/route``. Everything
below ran with ``make -f flow/flow.mk PNR_DIR=build/route`` on that copy,
8 threads, on 2026-12-20.

Global route
------------

With the placement's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
met4) the global route ended 205 tracks over on 189 gcell edges, and met4
carried only 16% of the demand. Three fifths of the overflow sat in the
elbow below the IB block, around (1,200 to 1,600, 1,500 to 1,700) um, and
the rest along the read faces of SB2 and SB3 near y = 650 um. Nearly all
of it was across (124 tracks horizontal, 81 vertical), and every
overflowing edge still had free tracks.

The cells in the elbow are placed at the same density (0.6) as elsewhere,
so the load is nets passing through on their way between the upper bar
and the macro rows. Padding the cells in the overflowing gcells by one
site made it worse, because it only moved the same nets. What helped was
giving back the reserve on met3 and met4:

==============================  ================  =============
adjustments met1 to met4        overflow, tracks  edges
==============================  ================  =============
0.45 0.35 0.1 0.1 (placement)   205               189
0.45 0.35 0.1 0                 146               139
0.45 0.35 0 0                   114               98
0.2 0.2 0.2 0.2 (stock)         34                34
0.35 0.2 0 0                    2                 2
0.25 0.2 0 0 (chosen)           0                 0
==============================  ================  =============

An incremental route after the global-route repair left 8 tracks over, so
the repaired layout is routed again whole, which ends at 0. The tightest
gcells are still in the elbow at 115% of what the router can fill, on 0.7%
of the die.

::

    Total          3637154        879649           24.19%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1324.8, 1600.8) (1352.4, 1628.4) um: 115% of what detailed routing can fill; 0.7% of the die is above 100%.
    [INFO GRT-0012] Found 355 antenna violations.
    [INFO GRT-0015] Inserted 79 diodes.
    [INFO ANT-0002] Found 0 net violations.

Detailed route and checks
-------------------------

The router was clean after its fifth round (3,778 violations after the
first). Its antenna pass then bridged 1,368 nets and added about 100
diodes, and ended with no violation. It still lists 110 shorts on met3,
and its checker 207 (97 more on met5), all of them where a frame pin or a
met5 strap end touches the notch's inner edge at x = 1,984 um, which the
router takes for an obstruction. Sign-off's routing check does not count
them.

================================  ===============  ===============
figure                            global route     detailed route
================================  ===============  ===============
worst setup slack, 4 scenes       +0.21 ns         +0.21 ns
total negative slack              0                0
worst hold slack                  +0.10 ns         +0.10 ns
overflow                          0                n/a
router markers                    n/a              110 (notch)
cells, without taps and SRAMs     138,678          138,765
cell area                         1,520,423 um2    1,520,727 um2
wire length                       8.56 m (guides)  6.09 m
stage wall time                   53 s             42 s
================================  ===============  ===============

Slack covers func and shift at ss_100C_1v60 and ff_n40C_1v95, after the
SDCs were read again on the routed clocks. Before the global-route repair
it was -2.34 ns for setup and -1.38 ns for hold. The repair closed both
with 363 buffers for slew and load, 1,239 buffers and 5,359 resized cells
for setup, and 1,081 hold buffers. Those numbers belong to the stand-in
tree, which had been repaired at the slow corner alone.

Sign-off run
------------

``signoff run signoff/wittenoom_mod.toml --only routing,antenna,grid,macros,placement``
on ``build/route/final`` passed all five groups in 13.5 minutes (routing
alone 811 s). That run was on the previous pass of the same layout, whose
global-route repair saw the slow corner alone and added about 1,000 fewer
hold buffers. The antenna check noted that it could not see the SRAM
inputs, because the configuration still names the kit's LEF. A second run
of antenna and macros from a copy of the configuration that names the
run-time LEF copies passed without that note.

Fill took 338,200 decap and fill cells, and no decap cell met a wire. The
GDS merge took 55 s, and the hand-off views for three corners and two modes
under a minute.

Not checked
-----------

The DRC and LVS decks, power and drop, and timing by sign-off were not
run. The routed netlist was not compared with the synthesized one. The
antenna repair leaves a few gates with an open output on long nets, which
the structure and equivalence checks have not yet seen. The layout was the
LANES = 8 one with the stand-in tree, so the figures above are to be
measured again on the LANES = 5 layout with the flow's own tree.
