First clock trees
=================

The new stages 8_cts, 9_skew and 10_post_cts of the layout flow ran on
three placements, each copied into ``build/cts``:

* the LANES = 8 placement then in ``build/pnr``, placed before the scan
  chains were stitched,
* a LANES = 5 netlist synthesized from the RTL of commit e46a278
  and placed with the flow's own stages on the old 3,306 x 2,986 um outline,
* ``cts-lanes5``, the LANES = 5 placement of commit 09c99c2 on the
  3,136 x 2,833 um outline, chains stitched, which became the flow's own
  layout during the work. Its final run is in ``build/pnr``.

Each ran with ``make -f flow/flow.mk pnr-cts pnr-clock-check PNR_DIR=...``
(``-o`` on the copied ``7_detail_place.odb``) on 8 threads pinned to cores
7 to 14, on 2026-12-20, in about 75 seconds for the three stages and the
checks. Figures are from ``cts-lanes5`` unless a line says otherwise, with
wires estimated from the placement.

Insertion delay
---------------

The skew plan assumed a mean arrival of about 3.0 ns at ss. The trees came
out at 3.9 ns, 8 to 13 levels deep across the 3.1 mm die::

    PASS skew clk_core ss 0.285 ns among 6392 unscheduled flip-flops (3.819 to 4.104, mean 3.948), limit 0.6
    PASS skew clk_dac  ss 0.230 ns among 9395 unscheduled flip-flops (3.735 to 3.965, mean 3.861), limit 0.6

On the LANES = 8 copy, trials of a looser slew aim (0.30 ns, 0.2 ns later),
leaf clusters of 32 (0.4 ns later), 400 um between buffers (3 ns later)
and 1,500 um between buffers (0.15 ns earlier on ``clk_core``, nothing on
``clk_dac``) were run. The last gave nothing at LANES = 5, so the stage keeps the
builder's own spacing. A late offset on flip-flops has about 0.4 ns left
under the 4.5 ns ceiling, which ``doc/skew_plan.rst`` now states.

Shift hold between the trees
----------------------------

With plain trees, shift mode missed hold by 1.7 ns. The test clock drives
all three pins, and the ``clk_cfg`` tree (1.6 ns) launched into the core
and DAC registers long before their own trees (3.9 ns) clocked them::

    tree     ss_shift  clk_scan  hold  worst   -1.735 tns  -137.163 failing 281

Hold repair then padded every such endpoint, and the padding used up the
register bridge's 10 ns crossing bounds in normal operation (0.04 ns
left). ``cts.tcl`` now puts a chain of clock delay cells at the root of
``clk_cfg`` until its mean arrival is within 0.2 ns of the fast trees::

    clk_cfg: 3 delay cells, mean arrival 3.842 ns against 3.903 ns for clk_core and clk_dac

=====================================  =============  ===========
                                       without chain  with chain
=====================================  =============  ===========
shift hold at the tree, ss (ns)        -1.735         -0.249
shift hold TNS at the tree, ss (ns)    -137.2         -3.8
hold buffers after repair              703            272
bridge bound after repair (ns)         0.04           1.28
``clk_core`` setup after repair (ns)   0.059          0.727
``clk_dac`` setup after repair (ns)    0.230          0.855
=====================================  =============  ===========

The LANES = 5 netlist on the old outline showed the same, -2.0 ns on 485
endpoints and 778 hold buffers without the chain, 207 with it.

SRAM clock pins at typical
--------------------------

Sign-off holds clock pins to 150 ps of slew at typical. Timed with the
typical library, the LANES = 8 tree had two SRAM pins over (163 ps), both
on one leaf with another SRAM pin 390 um away. The LANES = 5 tree on the
old outline had four (up to 181 ps), each alone on a clkbuf_4 200 to 360 um
from the macro. The tree stage now raises every SRAM pin's leaf to
clkbuf_16, and gives a buffer of its own to a macro pin that shares its
leaf and lies over 100 um from it.

The worst clock pin of ``cts-lanes5`` was then a lane flip-flop at 149 ps,
on a full clkbuf_16 leaf. A slew aim of 0.20 ns in the builder brought it
to 135 ps but made the trees 0.3 to 0.6 ns later, up to 4.48 ns, and
upsizing the leaves over 0.20 ns at ss changed nothing, since the worst
were clkbuf_16 already. The tree stage now gives each such leaf a twin fed
from the same net, which takes the far half of its pins::

    leaf slew: 289 of 289 leaves over 200 ps at ss got a twin

=================================  ===========  ===========
                                   before       with twins
=================================  ===========  ===========
worst clock pin at typical (ps)    149          137
``clk_core`` skew at ss (ns)       0.092        0.285
``clk_dac`` skew at ss (ns)        0.141        0.230
latest ``clk_core`` sink (ns)      4.066        4.104
worst setup after repair (ns)      0.314        0.727
hold buffers                       236          272
=================================  ===========  ===========

Timing from placement to repair
-------------------------------

Two setup paths failed at the tree stage, and the clock caused neither.
The timer splits them so, in ps:

==========================================  ======  ======  =====  =======  =====
register                                    slack   skew    logic  buffers  wire
==========================================  ======  ======  =====  =======  =====
``u_dac_regs.count``                        -145    -354    5074   1533     1315
``u_rrc_shaper.g_tap[5].u_mult_i.product``  -66     -60     7710   0        583
==========================================  ======  ======  =====  =======  =====

The sample counter is one register through one adder and cannot borrow from
itself. Its bits sit on different branches, where the 5% derates on the
unshared tree give the 0.35 ns of skew. Timing repair rebuffered its wide
fanout, to +2.20 ns. The multiplier's launch and capture share a leaf region
behind the shaper's gate, so its 7.7 ns of logic is the cause, and sizing
mended it. Every other plan group met setup at the tree, so the plan's
offsets stay at zero and ``skew.tcl`` built nothing. The DAC outputs miss
by 0.7 ns if the SDC is not read again after the tree, since their budget
then counts from the ideal edge. ``post_cts.tcl`` reads it again.

Worst slack by clock, in ns with the TNS in brackets where it is not 0.
Placed is by ideal clocks.

==========  ========  =======  ===============  ========
clock       check     placed   tree             repaired
==========  ========  =======  ===============  ========
clk_core    setup ss  0.022    -0.066 (-0.066)  0.727
clk_dac     setup ss  0.195    -0.145 (-0.198)  0.855
clk_cfg     setup ss  14.715   14.378           14.485
clk_core    hold ss   0.175    -0.202 (-3.03)   0.525
clk_core    hold ff   0.007    -0.170 (-2.56)   0.150
clk_dac     hold ff   0.172    0.084            0.151
clk_cfg     hold ff   0.190    0.187            0.187
clk_scan    hold ss   0.175    -0.249 (-3.79)   0.478
clk_scan    hold ff   0.007    -0.185 (-2.84)   0.150
==========  ========  =======  ===============  ========

The hold misses at the tree are the frame-port inputs, whose budget counts
from the mean arrival and which reach their registers with no logic
between. Setup repair put in 38 buffers, resized 11,355 cells and swapped
pins on 202. Hold repair added 272 buffers with a margin of 0.15 ns in both
modes at both corners. The tree stage took the layout from 94,848 cells to
96,474, and repair to 96,819, at 1,075,518 um2 of cell area without taps.
The worst setup slack of any group after repair is 0.727 ns at ss, and
the worst hold slack 0.150 ns at ff in both modes.

Clock checks
------------

::

    PASS skew clk_core ss 0.285 ns among 6392 unscheduled flip-flops (3.819 to 4.104, mean 3.948), limit 0.6
    PASS insertion clk_core ss 4.104 ns at most over 6411 sinks with SRAM pins and offsets, limit 4.5
    PASS skew clk_core ff 0.149 ns among 6392 unscheduled flip-flops (1.468 to 1.617, mean 1.557), limit 0.6
    PASS skew clk_dac  ss 0.230 ns among 9395 unscheduled flip-flops (3.735 to 3.965, mean 3.861), limit 0.6
    PASS insertion clk_dac  ss 3.965 ns at most over 9404 sinks with SRAM pins and offsets, limit 4.5
    PASS insertion clk_cfg  ss 3.840 ns at most over 120 sinks with SRAM pins and offsets, limit 4.5
    PASS plan cs_read        clk_core planned +0.00 ns, built +0.008 ns at ss (+0.029 at ff), off by 0.008, limit 0.3
    PASS hold buffers 272 cells, 1509 um2, 0.14% of 1075518 um2 standard-cell area, limit 2%

All 18 checks passed.

Each check was also seen to fail on a bad input:

=========================================  =========================================  ====
input                                      result                                     exit
=========================================  =========================================  ====
plan with ``cs_read`` at +0.5 ns           FAIL plan cs_read, off by 0.492            1
plan group matching no pin (``u_nt``)      FAIL cannot check: plan group mt_read      2
                                           matches no clock pin of clk_core
``cs_read`` built +1.0 ns, zero plan       FAIL skew clk_core ss 1.176 ns             1
                                           FAIL insertion clk_core ss 4.995 ns
                                           FAIL plan cs_read, off by 0.953
``cs_read`` built +1.0 ns, plan of +1.0    FAIL insertion clk_core ss 4.995 ns        1
layout padded for 1.0 ns of hold           FAIL hold buffers 63897 cells, 34.27%      1
=========================================  =========================================  ====

The offset of +1.0 ns on ``cs_read`` came out at +0.96 ns at ss and
+0.36 ns at ff, since delay cells slow down far less at ff than the tree.

Not checked
-----------

* Routed timing and routed arrivals. The tree builder expects routing to
  add up to 149 ps of skew on ``clk_core`` and 189 ps on ``clk_dac``. The
  checks' SPEF input ran once, on SPEF files written from the placement
  estimate, but those hold no clock nets, so the trees read 1.5 ns early
  and skew failed. Only an extracted SPEF of the routed layout tests it.
* Clock pin slew at typical is 137 ps by estimate against the 150 ps limit,
  which routing may still eat into.
* Most shift-mode hold paths that repair padded end on D pins, which a scan
  flip-flop ignores while it shifts. They were timed as the SDC's case
  analysis leaves them, and whether sign-off's timer keeps those checks was
  not looked at.
* Sign-off was not run on these layouts.
