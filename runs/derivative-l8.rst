Eight-lane derivative: first layouts
====================================

The derivative ``wittenoom_mod_l8`` builds the release RTL at LANES = 8,
at 100 MHz, on a 3,136 x 3,089 um outline around the encoder's fixed
1,254 x 1,275 um notch (``doc/floorplan.rst``). This record follows its
layout from the first placement to the state of commit 6ec1fc4, which is
not yet signed off. Every trial ran from the same synthesized netlist
(118,728 cells, 4.176 mm2 with the macros), at four threads, on the
working build; the flow repeats exactly, and run 13 rebuilt run 7's tree
stage to the last digit. Routed clock figures come from ``make -f
flow/flow.mk pnr-clock-check-routed GRADE=l8``, sign-off figures from
``signoff run signoff/wittenoom_mod_l8.toml --only slack,electrical``.

Floorplan and first placement
-----------------------------

The floorplan check passes (1,937 checks) at 56.28% utilization with 1.571
mm2 of placed cells. Every macro sits 255.3 um above its place in the
grades (the 6.9 um grid rounds the 256 um that the taller band adds), and
the pins and the core reset synchronizer follow the outline by query.

The placed timing at ss, with scan flip-flops, clock gates, 5% derates and
the specification's uncertainty, is within 5% of each period in the
committed layout:

========  ================  ==================  ============
clock     period            worst slack         limit (5%)
========  ================  ==================  ============
clk_core  10 ns             +0.054 ns           -0.500 ns
clk_dac   9.766 ns          +0.411 ns           -0.488 ns
clk_cfg   40 ns             +14.14 ns           -2.000 ns
========  ================  ==================  ============

The placement density and the global route's congestion of this layout
are ``doc/placed_l8.png`` and ``doc/congestion_l8.png``.

Attempts
--------

===  ======================================================  ==================================================
run  change                                                  result
===  ======================================================  ==================================================
1    the grades' flow on the taller outline                  placed clk_dac -0.92 ns, one a21oi_1 pushed 432 um
                                                             from its load by legalisation (3.93 ns slew); tree
                                                             stage 4.282 / 4.248 ns (core / DAC); global route
                                                             1,752 tracks over in the channel between SB1 and
                                                             SB2, 517 of its 674 nets from the DAC register
                                                             file; the ECO's reroute stalled at 1,158 markers
2    DAC register file fenced to the lane band               its crossings of the SB row fell to 41, the
                                                             overflow stayed (1,907): the lane adder and the
                                                             lanes' output registers had gone above the SB row
3    lane adder fenced to the middle of the bottom edge      output registers still above the SB row
4    adder fence holding the output registers                placed +0.16 ns; DAC tree 4.96 ns, the output
                                                             registers 1,200 um from their lane's clock gate
5    output registers in their own lane fences               placed +0.33 ns; DAC trunk of 4 levels (32
                                                             stages), tree stage 4.439 ns, over its budget
7    DAC pins 289 um below the SB row, as in the grades      farthest DAC tap 2,962 um, as in the grades; trunk
                                                             of 3 levels (24 stages); tree stage 4.317 / 4.013
                                                             ns; global route 60 / 1,276 tracks over; sign-off
                                                             36 slew pins at ss, setup -0.075 ns
8    register file fence ending 250 um below the lanes' top  tree stage 4.731 / 4.516 ns, routed 4.951 / 5.154
                                                             ns: dropped
11   run 7 and the ECO stage again in a fresh session        9 slew pins, setup -0.627 ns (lane 5)
12   each lane's settings registers in its lane fence        DAC trunk of 4 levels, tree stage 4.542 ns:
                                                             dropped
13   run 7 and a second ECO that sizes drivers up in place   committed (6ec1fc4), figures below
===  ======================================================  ==================================================

A trial without the register file's fence but with the adder and pin
changes gave a tree stage of 4.575 ns for ``clk_dac`` and 3,540 tracks of
overflow, so that fence stays.

Three causes ran through the trials. Cells of no fence stay out of the
lane fences in global placement, so whatever belongs to no lane went above
the SB row once the band was full. The DAC trunk's level count follows the
farthest tap: from the pin halfway up the taller band the farthest tap lay
3,090 um away and the trunk took a fourth level (0.3 to 0.4 ns later at
every tap), while from 289 um below the SB row it lies 2,962 um away, as
in the grades. The register file then packs under SB1 and SB2, next to the
read-face capture registers, where the route is left with too few tracks.

Tree stage and routed clocks
----------------------------

The trunk budget (``make -f flow/flow.mk trunk-budget GRADE=l8``) passes on
the committed placement::

    PASS trunk budget clk_core farthest tap cs at 2502 um (reference 2502), latest sink 4.317 ns, budget 4.479 ns at the tree stage, 4.426 ns routed
    PASS trunk budget clk_dac  farthest tap sb3_read at 2962 um (reference 2962), latest sink 4.013 ns, budget 4.172 ns at the tree stage, 4.304 ns routed

Routed, at ss unless marked:

================================  ==============  ==============  =============
figure                            clk_core        clk_dac         limit (aim)
================================  ==============  ==============  =============
latest sink                       4.395 ns        4.420 ns        4.5 (4.4) ns
skew, unscheduled flip-flops      0.392 ns        0.553 ns        0.6 (0.45) ns
mean                              4.188 ns        4.087 ns
skew at ff                        0.140 ns        0.178 ns        0.6 ns
taps apart                        0.051 ns        0.238 ns        (0.1 ns)
================================  ==============  ==============  =============

The three means lie 0.101 ns apart at ss and 0.072 ns at ff (limit 0.3 ns),
with ``clk_cfg`` at 4.160 and 1.474 ns. Every skew-plan group is within
0.091 ns of its zero offset, and hold buffers take 0.21% of the cell area.
The ``clk_dac`` taps of lanes 2 and 5 arrive last (2.40 ns against 2.17 to
2.30 ns for the others): their trunk wires run through the congestion
under the SB row. The latest datapath reset pins are 6.56 ns (core) and
7.57 ns (DAC) after their synchronizers, against the aim of 4.5 ns.

Open in the committed layout
----------------------------

Sign-off's slack and electrical checks on run 13 read::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 23 pins over; worst rst_dac_dp_trunk16_20087/A 1.402 ns (at most 0.75), rst_dac_dp_trunk14_20085/A 1.169 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 2 pins over; worst rst_dac_dp_trunk16_20087/A 0.9862 ns (at most 0.75), rst_dac_dp_trunk14_20085/A 0.8112 ns (at most 0.75)
    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.32018 ns (at least 0), u_lane[5].u_carrier_lane.u_cic_i.integrator2[8]$_DFF_PP0_/Q to u_lane[5].u_carrier_lane.u_cic_i.integrator2[26]$_DFF_PP0_/D; 7 of 45139 endpoints miss, by 1.207 ns in all

Both come from detours under SB1 and SB2. The reset fan-out net from
``rst_dac_dp_trunk13`` to its two stages spans about 700 um and was routed
in 2,351 um, with the double-spaced rule that the reset trunk nets keep;
the first ECO's buffer ``load_slew9415`` reached its load 165 um away over
2,699 um of wire. The first ECO's closing extraction did not show these
nets, because they were made in the same session; the second ECO extracts
afresh, and the lane 5 paths are what its reroute left. The route of the
band under SB1 and SB2 has to be relieved before the derivative can close;
the whole sign-off, its record and release runs, and the power and drop on
the eight-carrier run have not been run.

Mutants at LANES = 8
--------------------

``signoff run signoff/wittenoom_mod_l8.toml --only bench,mutants,coverage``
reads 25 of 30 mutants caught over all (83.3%, bar 85%) and 18 of 20 in
control logic, with lines and branches covered 98.7% and 98.0%::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors are ``pl_mapper.sv:580`` (as in the grades), lane 5's
``stopping`` stuck at 1, lane 7's phase clear stuck at 0, a partial product
bit of lane 3's Q gain and bit 7 of the frame input's region threshold. The
locked bench leaves its workload window unchecked at LANES = 8, where eight
lanes at R = 4 ask twice the shaper's rate, and its single-lane runs play
one lane once each, so no run restarts or stops the upper lanes. The
eight-carrier run counts as an extra bench outside release runs, where it
now catches two control mutants in the sample buffer. A release run counts
the locked bench alone, so as it stands the derivative's release run will
read 25 of 30 and fail the mutant bar, whatever its own benches catch.
