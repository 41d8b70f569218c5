Sign-off record of the 100 MHz grade with the tree draws
========================================================

A clean checkout of commit 01923ac (``git clone`` into a fresh folder,
``build/`` linked to an empty folder under ``/var/cache``) built both grades'
layouts to GDS and views (``make views`` and ``make views GRADE=133``, side
by side) and then ran ``make signoff SIGNOFF_ARGS=--record``. The layout is
the one of commit 146763b, whose tree stage builds the clock trees in three
draws and keeps the one whose latest core or DAC sink is earliest
(``runs/clk-dac-insertion.rst``); all ten views built equal to those in
``handoff/``. The sign-off command took 47 min and the whole target 50 min,
and the make exited 0.

A first attempt on the same checkout gave the command ``--record`` and
``--release`` together, which it refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``); the own checks of that
attempt all passed as well. The release run follows from the record.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        17 of 17 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  crossings    10 of 10 items passed, 154 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  macros       11 of 11 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 295 s
    PASS  electrical   19 of 19 items passed, 305 s
    PASS  slack        42 of 42 items passed, 320 s
    PASS  placement    4 of 4 items passed, 361 s
    PASS  corners      12 of 12 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  constrained  19 of 19 items passed, 559 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  exceptions   3 of 3 items passed, 561 s
    PASS  sdc          22 of 22 items passed, 562 s
    PASS  power        5 of 5 items passed, 633 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  rtl          6 of 6 items passed, 1413 s
    PASS  lvs          11 of 11 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 2813 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wittenoom_mod: 30 passed; not applicable: frozen, levels, faults, record

Figures of record (``runs/signoff.csv``, rows ``wittenoom_mod``), against
the release run of release 1.0 (``runs/release-1.0.rst``):

============================  ====================  ====================
figure                        this run              release 1.0
============================  ====================  ====================
setup, worst                  +0.507 ns (func ss)   +0.485 ns (func ss)
hold, worst                   +0.104 ns (shift ff)  +0.097 ns (shift ff)
power on the workload (tt)    217.9 mW              216.0 mW
static drop VDD / VSS         0.583% / 0.575%       0.585% / 0.576%
clock pin slew at tt          140.2 ps              141.3 ps
synthesized cells             82,842                82,842
standard-cell area            1,090,677 um2         1,086,500 um2
wire length                   4.839 m               4.815 m
coverage                      98.7% / 98.0%         98.7% / 98.0%
mutants                       29 of 30, 18 of 20    29 of 30, 18 of 20
DRC, LVS                      0 markers, clean      0 markers, clean
============================  ====================  ====================

Own checks
----------

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check`` (floorplan)              1841 passed, 0 failed; utilization 56.09% of the L
                                            core after placement (placement unchanged)
``pnr-clock-check-routed``                  every check passes; skew 0.298 / 0.263 / 0.046 ns
                                            and insertion 4.104 / 3.878 / 3.880 ns (core, DAC,
                                            cfg) at ss; every group within 0.129 ns of its
                                            zero offset; hold buffers 345 cells, 0.19%
``make views-check``                        15 port groups within 7 ps of the flat block at
                                            ss, tt and ff (tolerance 20 ps)
``make scan`` on ``13_finish``              16 of 16 chains shift through
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 11 checks fail on their bad inputs
==========================================  ====================================================

``make integration-insertion`` on the same build gave the insertion
delays of ``doc/integration.rst`` at ss, tt and ff.

Worst paths
-----------

``flow/worst_paths.py build/signoff/wittenoom_mod --def build/pnr/final.def
--corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95`` lists the worst three
setup and hold paths of each mode and corner, with the place of each end
(x, y in um, and the nearest SRAM). The worst setup path at ss now runs on
the DAC clock from the DAC register block's sample counter at the bottom
edge (1805, 73) to a sample-buffer read pointer by ``u_sb3`` at the right
(3055, 620), 1.3 mm apart; the frame input comes next at +0.575 ns. Hold
is tightest at ff on the register-port bridge's acknowledge into its
synchronizer in shift mode (+0.104 ns) and on the scheduler's rank keys
beside ``u_ib1`` (+0.124 ns). At tt the worst setup figures are the
``set_max_delay`` bounds of the reset and lane-running crossings, whose
slack is counted against the bound.

::

    func  ss_100C_1v60 setup +0.507 clk_dac      u_dac_regs.count[24]$_DFF_PP0_ (1805, 73; by u_sb2) -> u_sample_buffer.rd_next[3][8]$_DFFE_PP0P_ (3055, 620; by u_sb3)
    func  ss_100C_1v60 setup +0.575 clk_core     frm_valid (1881, 1619; by u_cs0) -> u_frame_input.frm_space[2]$_DFF_PP1_ (1144, 1537; by u_ib1)
    func  ss_100C_1v60 setup +0.590 clk_dac      u_lane[2].u_carrier_lane.u_gain_q.term[5]$_DFF_PP0_ (2102, 370; by u_sb3) -> u_lane[2].u_carrier_lane.u_gain_q.sum_row[16]$_DFF_PP0_ (2022, 288; by u_sb3)
    func  ss_100C_1v60 hold  +0.597 clk_core     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    func  ss_100C_1v60 hold  +0.604 clk_core     u_slice_scheduler.key[4][0]$_DFF_PP0_ (1010, 1281; by u_ib1) -> u_slice_scheduler.node1_rank[2][0]$_DFF_PP0_ (1024, 1284; by u_ib1)
    func  ss_100C_1v60 hold  +0.607 clk_core     u_slice_scheduler.key[4][1]$_DFF_PP0_ (1009, 1273; by u_ib1) -> u_slice_scheduler.node1_rank[2][1]$_DFF_PP0_ (1023, 1276; by u_ib1)
    func  tt_025C_1v80 setup +3.099 path delay   rst_core_n (1, 1043; by u_mt) -> _090536_/A1 (874, 1047; by u_sb1)
    func  tt_025C_1v80 setup +3.206 path delay   u_lane[3].u_carrier_lane.running$_DFF_PP0_ (2513, 539; by u_sb3) -> u_sample_buffer.u_running_sync.meta[3]$_DFF_PP0_ (1371, 1186; by u_cs0)
    func  tt_025C_1v80 setup +3.274 path delay   rst_core_n (1, 1043; by u_mt) -> _090351_/A1 (594, 120; by u_sb1)
    func  tt_025C_1v80 hold  +0.254 clk_core     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    func  tt_025C_1v80 hold  +0.259 clk_core     u_slice_scheduler.key[4][0]$_DFF_PP0_ (1010, 1281; by u_ib1) -> u_slice_scheduler.node1_rank[2][0]$_DFF_PP0_ (1024, 1284; by u_ib1)
    func  tt_025C_1v80 hold  +0.261 clk_core     u_slice_scheduler.key[4][1]$_DFF_PP0_ (1009, 1273; by u_ib1) -> u_slice_scheduler.node1_rank[2][1]$_DFF_PP0_ (1023, 1276; by u_ib1)
    func  ff_n40C_1v95 setup +3.618 clk_dac      u_sample_buffer.u_sb2.u_sram (1576, 578; by u_sb2) -> u_sample_buffer.read_data[2][4]$_DFF_P_ (1761, 1036; by u_cs0)
    func  ff_n40C_1v95 setup +3.618 clk_dac      u_sample_buffer.u_sb2.u_sram (1576, 578; by u_sb2) -> u_sample_buffer.read_data[2][6]$_DFF_P_ (1768, 1039; by u_cs0)
    func  ff_n40C_1v95 setup +3.622 clk_dac      u_sample_buffer.u_sb2.u_sram (1576, 578; by u_sb2) -> u_sample_buffer.read_data[2][11]$_DFF_P_ (2203, 568; by u_sb3)
    func  ff_n40C_1v95 hold  +0.124 clk_core     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    func  ff_n40C_1v95 hold  +0.126 clk_core     u_slice_scheduler.key[4][0]$_DFF_PP0_ (1010, 1281; by u_ib1) -> u_slice_scheduler.node1_rank[2][0]$_DFF_PP0_ (1024, 1284; by u_ib1)
    func  ff_n40C_1v95 hold  +0.127 clk_core     u_slice_scheduler.key[4][1]$_DFF_PP0_ (1009, 1273; by u_ib1) -> u_slice_scheduler.node1_rank[2][1]$_DFF_PP0_ (1023, 1276; by u_ib1)
    shift ss_100C_1v60 setup +13.210 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift ss_100C_1v60 setup +13.300 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift ss_100C_1v60 setup +13.332 clk_scan     frm_valid (1881, 1619; by u_cs0) -> u_frame_input.frm_space[2]$_DFF_PP1_ (1144, 1537; by u_ib1)
    shift ss_100C_1v60 hold  +0.565 clk_scan     u_dac_regs.u_bridge.ack$_DFFE_PP0P_ (815, 1167; by u_sb1) -> u_cfg_port.u_dac_ack_sync.meta$_DFF_PP0_ (818, 1170; by u_sb1)
    shift ss_100C_1v60 hold  +0.588 clk_scan     u_core_regs.u_bridge.ack$_DFFE_PP0P_ (858, 1208; by u_sb1) -> u_cfg_port.u_core_ack_sync.meta$_DFF_PP0_ (861, 1210; by u_sb1)
    shift ss_100C_1v60 hold  +0.597 clk_scan     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    shift tt_025C_1v80 setup +15.872 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift tt_025C_1v80 setup +15.924 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift tt_025C_1v80 setup +15.988 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[21]$_DFFE_PP0P_ (794, 1197; by u_sb1)
    shift tt_025C_1v80 hold  +0.232 clk_scan     u_dac_regs.u_bridge.ack$_DFFE_PP0P_ (815, 1167; by u_sb1) -> u_cfg_port.u_dac_ack_sync.meta$_DFF_PP0_ (818, 1170; by u_sb1)
    shift tt_025C_1v80 hold  +0.254 clk_scan     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    shift tt_025C_1v80 hold  +0.259 clk_scan     u_slice_scheduler.key[4][0]$_DFF_PP0_ (1010, 1281; by u_ib1) -> u_slice_scheduler.node1_rank[2][0]$_DFF_PP0_ (1024, 1284; by u_ib1)
    shift ff_n40C_1v95 setup +16.972 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift ff_n40C_1v95 setup +17.002 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift ff_n40C_1v95 setup +17.037 clk_scan     cfg_addr[11] (1, 2144; by u_ib2) -> u_cfg_port.cfg_rdata[21]$_DFFE_PP0P_ (794, 1197; by u_sb1)
    shift ff_n40C_1v95 hold  +0.104 clk_scan     u_dac_regs.u_bridge.ack$_DFFE_PP0P_ (815, 1167; by u_sb1) -> u_cfg_port.u_dac_ack_sync.meta$_DFF_PP0_ (818, 1170; by u_sb1)
    shift ff_n40C_1v95 hold  +0.124 clk_scan     u_slice_scheduler.key[4][2]$_DFF_PP0_ (1009, 1278; by u_ib1) -> u_slice_scheduler.node1_rank[2][2]$_DFF_PP0_ (1013, 1284; by u_ib1)
    shift ff_n40C_1v95 hold  +0.126 clk_scan     u_slice_scheduler.key[4][0]$_DFF_PP0_ (1010, 1281; by u_ib1) -> u_slice_scheduler.node1_rank[2][0]$_DFF_PP0_ (1024, 1284; by u_ib1)

Not checked
-----------

Metal density, the SRAMs' insides in DRC and LVS, and SRAM timing beyond
the typical views (10% derate) are left as in release 1.0.
