Second whole sign-off run
=========================

``signoff run signoff/wittenoom_mod.toml --record`` ran on the layout built
from commit c3917e3 (the flow of 3ce53f2: global-route repair with a 10%
slew margin, no ECO stage yet, the stock choice of clock buffers). It took
100 minutes, 83 of them in DRC, while other layout runs shared the machine.
The verdict was ``SIGNOFF FAIL``: 27 checks passed, 2 failed.

All the misses of the first run (``runs/signoff-first.rst``) in structure,
crossings, gate-level simulation, power and IR drop are closed. Setup slack
was +0.440 ns and hold slack +0.093 ns over both modes and all three
corners; power 217.5 mW on the workload at tt; IR drop 0.58% on VDD and
0.57% on VSS against the 3% limit; coverage 98.7% of lines and 97.9% of
branches; mutants 26 of 30 and 17 of 20.

Failed, by class
----------------

==============  ===============================================================  ================================================
class           report lines                                                     cause and fix
==============  ===============================================================  ================================================
electrical      ``slew/func/ss_100C_1v60: 4 pins over; worst rebuffer14820/A     long nets whose extracted wires read 5% to 13%
                0.828 ns (at most 0.75)``, the same in shift                     above the global-route estimate; the new ECO
                                                                                 stage repairs them on extracted wires (7 pins
                                                                                 over by its own extraction, 0 after)
drc             ``rule/npc.2: 14 of 'npc.2 : min. npc spacing ...' at (1366.28,  every marker sits between an and2_0 and the cell
                1875.18) ... and 11 more``                                       beside it (o21ai_0, o21ai_1, buf_1, clkbuf_1);
                                                                                 and2_0 draws its nitride poly cut 0.16 um inside
                                                                                 its left edge, the only cell in use to do so
                                                                                 besides conb_1; it is now a dont-use cell in
                                                                                 synthesis and layout
==============  ===============================================================  ================================================

The and2_0 cells came from layout repair (490 in the layout against 4 in
the synthesized netlist). The nitride poly cut of every cell in use was
measured in the kit's GDS: within 0.27 um of a cell edge, only and2_0
(left edge, y = 1.345 to 1.9 um) and conb_1 draw it without reaching the
edge.

The clock checks of the project on this layout still had the DAC tree's
latest sink at 4.675 ns, which the clock-tree change of
``runs/cts-trunk.rst`` fixed after this run. The sign-off command's own
clock check passed, with a worst clock slew of 148 ps at tt against its
150 ps limit.
