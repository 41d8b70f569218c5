First route
===========

The LANES = 5 placement of commit 09c99c2 (``7_detail_place`` of
the 3,136 x 2,833 um L, scan chains stitched) was taken through global and detailed
routing, fill, the GDS, the hand-off views and the supply feed points. The
flow's clock-tree stages had not yet run on that placement, so it got a
stand-in tree: a plain ``clock_tree_synthesis`` with setup and hold repair
at the slow corner, on a copy in ``build/route``. The routing stages then
ran with ``make -f flow/flow.mk PNR_DIR=build/route`` on 8 threads, on
2026-12-20. Two more passes ran the same stages on other inputs (see
below).

Global route
------------

With the placement's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
met4) the first global route ended 67 tracks over on 62 gcell edges, four
fifths of them across. Two thirds sat in the elbow below the IB block,
around (1,200 to 1,600, 1,400 to 1,500) um, and the rest were spread over
the column at x = 1,400 to 1,600 um. Every overflowing edge still had free
tracks. The LANES = 8 layout overflowed at the same elbow, 205 tracks in
all, with met4 carrying only 16% of the demand.

The cells in the elbow are no denser than elsewhere (0.6), so the load is
nets passing through between the upper bar and the macro rows. Padding the
cells of the overflowing gcells by one site (tried on the LANES = 8 layout)
only made it worse. What helped was giving back the reserve on met3 and
met4, so that the through nets can climb. On the LANES = 8 layout:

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

At LANES = 5 the chosen setting leaves no overflow, before the repair and
after it. An incremental route after the repair had left 8 tracks over on
the LANES = 8 layout, so the stage routes the repaired layout again whole.
The tightest gcells, now near the DAC pins on the bottom edge at (1,504,
83) um, are at 111% of what the router can fill, on 0.4% of the die::

    Total          3079218        667397           21.67%             0 /  0 /  0
    [INFO GRT-0012] Found 376 antenna violations.
    [INFO GRT-0015] Inserted 104 diodes.
    [INFO ANT-0002] Found 0 net violations.

Detailed route
--------------

The router was clean after its fifth round (2,931 violations after the
first). Its antenna pass bridged 922 nets and added 124 diodes, and ended
with none. It still lists 104 shorts on met3, and its checker 196 with
those on met5, all where a frame pin or a met5 strap end touches the
notch's inner edge. The router takes the notch for an obstruction.
Sign-off's routing check does not count them.

================================  ===============  ===============
figure                            global route     detailed route
================================  ===============  ===============
worst setup slack, 4 scenes       +0.57 ns         +0.49 ns
total negative slack              0                0
worst hold slack                  +0.11 ns         +0.08 ns
overflow                          0                n/a
router markers                    n/a              104 (notch)
cells, without taps and SRAMs     97,256           97,384
cell area                         1,079,580 um2    1,079,981 um2
wire length                       6.39 m (guides)  4.61 m
stage wall time                   50 s             40 s
================================  ===============  ===============

Slack covers func and shift at ss_100C_1v60 and ff_n40C_1v95, with the
SDCs read again on the routed clocks and, after detailed routing, the
wires extracted. Before the global-route repair it was -1.39 ns for setup
and -1.74 ns for hold, which the repair closed with 262 buffers, 4,118
resized cells and 928 hold buffers. Those numbers belong to the stand-in
tree, which had been repaired at the slow corner alone.

Fill took 291,090 decap and fill cells, and no decap cell met a wire. The
GDS merge took 45 s and the hand-off views of three corners under a
minute.

Other passes
------------

The same stages ran first on the LANES = 8 placement (3,306 x 2,986 um,
placed before the scan chains were stitched), also with a stand-in tree.
They then ran on the LANES = 5 ``10_post_cts`` of the first clock-tree run
(``runs/cts-first.rst``), built by the flow's own tree stages on the
earlier 3,306 x 2,986 um outline, to check that the stages take that
database as it is.

================================  ===============  ===============
figure, after detailed route      LANES = 8        LANES = 5, tree
================================  ===============  ===============
global-route overflow             0                0
worst setup slack                 +0.21 ns         +0.39 ns
worst hold slack                  +0.10 ns         +0.13 ns
hold buffers at global route      1,081            119
router markers                    110 (notch)      104 (notch)
cells, without taps and SRAMs     138,765          96,862
cell area                         1,520,727 um2    1,072,452 um2
================================  ===============  ===============

Sign-off run
------------

``signoff run signoff/wittenoom_mod.toml --only routing,antenna,grid,macros,placement``
on the LANES = 5 ``build/route/final`` passed all five groups in 6 minutes
(routing alone 339 s; it also passed on the LANES = 8 layout, in 811 s)::

    PASS  antenna      1 of 1 items passed, 108 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8
    PASS  routing      6 of 6 items passed, 339 s
    figures: die_area_um2=8.8843e+06 core_area_um2=8.8165e+06 cell_area_um2=1.08e+06 wire_length_um=4.6138e+06

The antenna check could not see the SRAM inputs, because the configuration
still names the kit's LEF. Antenna alone, from a copy of the configuration
that names the run-time LEF copies in ``build/route/views``, passed without
that note.

Not checked
-----------

The DRC and LVS decks, power and drop, and timing by sign-off were not
run. The routed netlist was not compared with the synthesized one. The
antenna repair leaves gates with an open output on long nets (82 at
LANES = 5), which the structure and equivalence checks have not yet seen.
The figures above come from stand-in trees or an older outline, and are to
be measured again once the flow's own tree has run on the current one.
