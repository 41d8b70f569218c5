Eight-lane derivative: first layouts
====================================

The derivative ``wittenoom_mod_l8`` builds the release RTL at LANES = 8,
at 100 MHz, on a 3,136 x 3,089 um outline around the encoder's fixed
1,254 x 1,275 um notch (``doc/floorplan.rst``). This record follows its
layout from the first placement (runs 1 to 13, commit 6ec1fc4) to the
layout that release 1.4 signs off (runs 14 to 23). Every trial ran from the same synthesized netlist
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

Relieving SB1 and SB2
---------------------

Run 13 failed sign-off's slack and electrical checks on wires routed round
the congestion under SB1 and SB2 (setup -0.320 ns on lane 5, 23 slew pins
at ss, the worst a reset fan-out net spanning 700 um and routed in 2,351
um). Its placement picture showed why: the DAC register file's fence
covered the whole band and overlapped the lane fences, and the placer
packed the file's 39,000 um2 into about 1,000 x 60 um at the band's top,
over the lanes' own cells. Runs 14 to 22 came from the same netlist, each
judged at placement, at the tree stage and at sign-off's slack,
electrical and clock checks (``--only slack,electrical,clocks``) on the
routed layout.

===  ======================================================  ==================================================
run  change                                                  result
===  ======================================================  ==================================================
14   register file in a 40 um strip of its own across the    strip 31% full; 1,301 cells of no fence and 95 of
     band's top, the lane fences ending under it             the sample buffer's went to the bottom corners,
                                                             which the whole-band fence had closed; tree stage
                                                             4.542 / 4.224 ns, both over budget: dropped
15   the strip's fence also keeps the bottom corners         scan stitching's repair buffered a reset
                                                             synchronizer's output and detailed placement
                                                             stopped on it; such buffers now go ahead of the
                                                             fan-outs there too. Lane 7's gate then sat 3,026
                                                             um of trunk from the pin, past SB3's read face: a
                                                             fourth trunk level, tree stage 4.708 ns: dropped
16   lane gates placed at their columns' middles, at the     DAC trunk 20 stages, tree stage 4.362 / 3.987 ns;
     clk_dac pin's height                                    placed +0.672 / +0.020 ns; sign-off slack passes,
                                                             7 slew pins (a reset tap net reaching registers
                                                             above the row through two channels, 2,602 um) and
                                                             an SRAM output at 49.5 fF (a clkinv_16 from setup
                                                             repair); routed means 0.465 ns apart (limit 0.3)
17   a clock buffer chain at the clk_dac root (clkbuf_1,     a clkbuf_4 added 0.30 ns routed, DAC tree 4.558
     then clkbuf_4) for a 0.2 ns gap to clk_core's mean      ns over the 4.5 ns ceiling: the chain takes
                                                             clkbuf_4 and clkbuf_16 only and asks for 0.3 ns
18   gap 0.3 ns (one clkbuf_16), reset fan-outs and clock    slack passes (+0.446 ns); means 0.293 ns apart;
     leaves split at the SB row's middle, second ECO         DAC skew 0.614 ns (limit 0.6); 5 reset slew pins;
     sizes macro pins' loads down                            3 clock pins at 150.12 ps at tt
19   as 18, clock leaves not split at the row                DAC skew 0.682 ns, latest 4.506 ns: dropped
20   as 18, parts across the row buffered in the channel     DAC skew 0.868 ns, latest 4.620 ns, the reset tap
     nearest their loads                                     net still 1,869 um: dropped
21   run 18 with the sample buffer's registers on clk_dac    placed +0.392 / +0.266 ns; tree stage 4.401 /
     (725) in the strip, 55 um tall                          4.104 ns; routed DAC skew 0.378 ns; sign-off
                                                             slack and electrical pass; 32 clock pins at up to
                                                             151.21 ps at tt (limit 150)
22   run 21 with the second ECO splitting clock leaves over  73 leaves split, latest clk_core sink 4.639 ns
     210 ps at ss, then over 232 ps with weak feeders sized  behind weakened padding stages: dropped; at 232
     up                                                      ps 5 leaves split, slack, electrical and clocks
                                                             pass (61fd66a)
23   run 22 with antenna diodes on nets within 5% of a       the first record run failed sign-off's antenna
     ratio in the second ECO round                           check on one net at 400.00 against at most 400 (a
                                                             write-pointer synchronizer's input crossing the
                                                             SB row on met3); 68 diodes, antenna, slack,
                                                             electrical and clocks pass, routed clocks within
                                                             1 ps of run 22: released
===  ======================================================  ==================================================

Three causes ran through these trials. The register file needs room of
its own and its corners closed, or the placer fills them with cells that
then sit far from their taps. The DAC trunk's level count follows the
farthest tap, and the lane gates, left to the placer, followed their
enables in the register file; placed by rule, they keep the trunk at three
levels whatever the file does. And about 370 of the sample buffer's
registers on ``clk_dac`` (its read scheduler, the write pointers'
synchronizers and some read capture) sat above the SB row, pulled by the
core-side write pointers and the read-address pins on the banks' top
faces. Both their reset and their clock then came from the SB read taps
through the channels between banks, where the route detours. In the strip
with the register file, they hang on the read taps below the row: the DAC
tree's skew fell from 0.614 to 0.378 ns and the reset nets' slew misses
went. The same-netlist trials spread by up to 0.3 ns in routed skew, so
every change was judged by the cause it removed, not by one figure.

Tree stage and routed clocks
----------------------------

The trunk budget (``make -f flow/flow.mk trunk-budget GRADE=l8``) passes on
the placement of 61fd66a::

    PASS trunk budget clk_core farthest tap cs at 2502 um (reference 2502), latest sink 4.401 ns, budget 4.479 ns at the tree stage, 4.426 ns routed
    PASS trunk budget clk_dac  farthest tap sb3_read at 2962 um (reference 2962), latest sink 4.104 ns, budget 4.172 ns at the tree stage, 4.304 ns routed

Placed at ss with scan, clock gates, derates and uncertainty, the worst
slack is +0.392 ns (``clk_core``), +0.266 ns (``clk_dac``) and +13.45 ns
(``clk_cfg``), and the floorplan check passes (1,937 checks, 56.24%). The
global route leaves 66 tracks over the adjusted capacity (139 after
repair), none over the tracks themselves, with 1.4% of the die over what
detailed routing fills (1.9% in run 13). ``doc/placed_l8.png``,
``doc/congestion_l8.png`` and ``doc/layout_l8.png`` are this layout's
placement density, global-route congestion and routed wires.

Routed, at ss unless marked (``make -f flow/flow.mk pnr-clock-check-routed
GRADE=l8`` on the layout of 61fd66a, which the release runs rebuilt to the
same DEF):

================================  ==============  ==============  =============
figure                            clk_core        clk_dac         limit (aim)
================================  ==============  ==============  =============
latest sink                       4.496 ns        4.235 ns        4.5 (4.4) ns
skew, unscheduled flip-flops      0.549 ns        0.403 ns        0.6 (0.45) ns
mean                              4.238 ns        4.015 ns
skew at ff                        0.204 ns        0.170 ns        0.6 ns
taps apart                        0.124 ns        0.190 ns        (0.1 ns)
================================  ==============  ==============  =============

The three means lie 0.223 ns apart at ss and 0.122 ns at ff (limit 0.3
ns), with ``clk_cfg`` at 4.230 and 1.493 ns. Every skew-plan group lies
within 0.141 ns of its zero offset, and hold buffers take 0.11% of the
cell area. The latest ``clk_core`` sinks are 26 registers of the shaper's
``line`` array on one leaf behind the shaper's gate (4.49 ns); the core
taps arrive 2.175 to 2.299 ns and their subtrees take 1.88 to 2.02 ns. The
latest datapath reset pins are 4.96 ns (core) and 5.07 ns (DAC) after
their synchronizers, against the aim of 4.5 ns.

Aims missed, with their best figures over runs 14 to 22:

* latest ``clk_core`` sink at most 4.4 ns: 4.496 ns here, best 4.393 ns
  (run 18, whose DAC skew failed the 0.6 ns limit). The core trunk reaches
  its taps at 2.175 to 2.299 ns against the 100 MHz grade's 2.119 to
  2.212 ns, and its subtrees take 1.88 to 2.02 ns against 1.76 to 2.02 ns;
  the same trunk on the same taps varied by 0.1 ns between these runs;
* ``clk_core`` skew at most 0.45 ns: 0.549 ns here, best 0.419 ns (run 18);
* ``clk_dac`` taps within 0.1 ns: 0.190 ns, best 0.190 ns;
* datapath reset pins at most 4.5 ns after their synchronizers: best 4.96
  and 5.07 ns, near the grades' 4.98 to 5.91 ns, for fan-outs of 6,307
  and 13,871 reset pins.

Worst paths
-----------

The worst path of each path group, at ss and ff in both modes, from the
release run of e1c96da (``runs/release-1.4.rst``, run 2). The lines come
from ``python3 flow/worst_paths.py RUN --def build/l8/pnr/final.def
--count 400``, keeping the first line of each mode, corner, check and
group; each end carries its place (x, y in um) and the nearest SRAM.

The worst setup path at ss is a read-back in the DAC register file, from
a lane's ``lane_ratio`` register by SB3 to the bridge's read data by SB1,
about 1,700 um along the strip under the read faces. The ``clk_cfg`` to
``clk_dac`` bridge, bounded by a maximum delay, follows at +0.453 ns, and
the core's worst is the frame input from the ``frm_start`` pin on the
notch edge to ``frm_space``, as in the grades. Reset recovery keeps
+0.805 ns. Hold is tightest at ff: the bridge's acknowledge into its
synchronizer in shift mode (+0.071 ns, the run's hold figure), then the
register port's inputs, the context store's prefetch line into the
shaper's ``line`` registers and paths between neighbouring registers of
the DAC register file, each with 0.1 ns or more.

::

    func  ss_100C_1v60 setup +0.412 clk_dac      u_dac_regs.lane_ratio[4]$_DFFE_PP0P_ (2410, 775; by u_sb3) -> u_dac_regs.u_bridge.rdata[4]$_DFFE_PP_ (728, 786; by u_sb1)
    func  ss_100C_1v60 setup +0.453 path delay   u_cfg_port.held_addr[5]$_DFFE_PP_ (778, 1314; by u_sb1) -> u_dac_regs.u_bridge.rdata[21]$_DFFE_PP_ (787, 797; by u_sb1)
    func  ss_100C_1v60 setup +0.511 clk_core     frm_start (1881, 1876; by u_cs0) -> u_frame_input.frm_space[5]$_DFF_PP1_ (940, 2062; by u_ib1)
    func  ss_100C_1v60 setup +0.805 asynchronous u_reset_dac_reg.synced$_DFF_PN0_ (311, 819; by u_sb0) -> u_dac_regs.lane_start[21]$_DFFE_PP0P_ (2494, 770; by u_sb3)
    func  ss_100C_1v60 setup +13.841 clk_cfg      cfg_addr[11] (1, 2399; by u_ib2) -> u_cfg_port.cfg_rdata[30]$_DFFE_PP0P_ (48, 2032; by u_ib0)
    func  ss_100C_1v60 hold  +0.458 clk_cfg      cfg_addr[8] (1, 2387; by u_ib2) -> u_cfg_port.held_addr[8]$_DFFE_PP_ (742, 1550; by u_sb1)
    func  ss_100C_1v60 hold  +0.500 clk_core     u_symbol_table.pend_wdata[27]$_DFFE_PP_ (282, 1341; by u_mt) -> u_symbol_table.u_mt.u_sram (30, 1351; by u_mt)
    func  ss_100C_1v60 hold  +0.624 clk_dac      u_sample_buffer.read_addr[3][1]$_DFF_PP0_ (2950, 811; by u_sb3) -> u_sample_buffer.u_sb3.u_sram (2349, 833; by u_sb3)
    func  ss_100C_1v60 hold  +0.642 asynchronous u_reset_cfg.synced$_DFF_PN0_ (48, 2132; by u_ib0) -> u_cfg_port.cfg_rdata[26]$_DFFE_PP0P_ (47, 2018; by u_ib0)
    func  ff_n40C_1v95 setup +3.632 path delay   rst_core_n (1, 1298; by u_mt) -> _162561_/A1 (823, 1287; by u_sb1)
    func  ff_n40C_1v95 setup +3.737 clk_core     u_input_buffer.u_ib1.u_sram (1134, 2144; by u_ib1) -> u_input_buffer.bank_capture[1][30]$_DFF_P_ (1249, 2127; by u_ib1)
    func  ff_n40C_1v95 setup +3.751 clk_dac      scan_lockup_10_849 (50, 547; by u_sb0) -> u_lane[2].u_carrier_lane.u_gain_i.sum_row[18]$_DFF_PP0_ (1569, 539; by u_sb2)
    func  ff_n40C_1v95 setup +6.460 asynchronous u_reset_dac_reg.synced$_DFF_PN0_ (311, 819; by u_sb0) -> u_dac_regs.lane_start[21]$_DFFE_PP0P_ (2494, 770; by u_sb3)
    func  ff_n40C_1v95 setup +18.602 clk_cfg      cfg_addr[11] (1, 2399; by u_ib2) -> u_cfg_port.cfg_rdata[30]$_DFFE_PP0P_ (48, 2032; by u_ib0)
    func  ff_n40C_1v95 hold  +0.107 clk_cfg      cfg_addr[8] (1, 2387; by u_ib2) -> u_cfg_port.held_addr[8]$_DFFE_PP_ (742, 1550; by u_sb1)
    func  ff_n40C_1v95 hold  +0.120 clk_core     u_context_store.prefetch_line[158]$_DFFE_PP0P_ (1590, 1765; by u_cs0) -> u_rrc_shaper.line[7][14]$_DFFE_PP0P_ (1594, 1773; by u_cs0)
    func  ff_n40C_1v95 hold  +0.133 clk_dac      u_dac_regs.lane_freq[10]$_DFFE_PP0P_ (2326, 778; by u_sb3) -> u_dac_regs.lane_freq[9]$_DFFE_PP0P_ (2328, 781; by u_sb3)
    func  ff_n40C_1v95 hold  +0.190 asynchronous u_reset_cfg.synced$_DFF_PN0_ (48, 2132; by u_ib0) -> u_cfg_port.cfg_rdata[26]$_DFFE_PP0P_ (47, 2018; by u_ib0)
    shift ss_100C_1v60 setup +11.297 clk_scan     u_sample_buffer.read_data[3][8]$_DFF_P_ (2641, 778; by u_sb3) -> scan_out[9] (1, 2232; by u_ib0)
    shift ss_100C_1v60 hold  +0.305 clk_scan     u_dac_regs.u_bridge.ack$_DFFE_PP0P_ (686, 811; by u_sb1) -> u_cfg_port.u_dac_ack_sync.meta$_DFF_PP0_ (697, 816; by u_sb1)
    shift ff_n40C_1v95 setup +16.407 clk_scan     u_sample_buffer.read_data[3][8]$_DFF_P_ (2641, 778; by u_sb3) -> scan_out[9] (1, 2232; by u_ib0)
    shift ff_n40C_1v95 hold  +0.071 clk_scan     u_dac_regs.u_bridge.ack$_DFFE_PP0P_ (686, 811; by u_sb1) -> u_cfg_port.u_dac_ack_sync.meta$_DFF_PP0_ (697, 816; by u_sb1)

Mutants at LANES = 8
--------------------

``signoff run signoff/wittenoom_mod_l8.toml --only bench,mutants,coverage``
with the eight-carrier bench's full-load and restart runs reads 28 of 30
mutants caught over all and 18 of 20 in control logic, with lines and
branches covered 98.7% and 98.0%. The command also reports what the
locked bench catches alone, which is what binds at a release::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

The eight-carrier bench's restart run catches lane 7's phase clear stuck
at 0 and a partial-product bit of lane 3's Q gain, and overflowing every
carrier's region in turn catches bit 7 of carrier 3's region threshold
(``frame_input.sv:90``), which an overflow of carrier 4 alone had left.
Two mutants of the draw over all survive every bench: ``pl_mapper.sv:580``
(as in the grades; ``make slice-rate`` catches it) and lane 5's
``stopping`` stuck at 1, which keeps the lane's clock gate open after a
stop and, by this reading of ``carrier_lane.sv``, changes power and no
output; the command's proof did not settle it within its time. In the
control draw ``sample_buffer.sv:186`` (a flush acknowledge's case match)
and ``rrc_shaper.sv:104`` survive.

The locked bench leaves its workload window unchecked at LANES = 8, where
eight lanes at R = 4 ask twice the shaper's rate, and its single-lane runs
play one lane once each, so no run of it restarts or stops the upper
lanes. It takes no argument that would steer a run to another lane: its
random draw is seeded from the test's name alone. At a release the
command counts that bench alone, so the derivative's release run reads 25
of 30 over all, under the bar of 26 (``runs/release-1.4.rst``).
