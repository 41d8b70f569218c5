Release run of release 1.0
==========================

The release was built and signed off from a clean checkout: ``git clone``
of the project into a fresh folder, with ``build/`` linked to an empty
folder under ``/var/cache``. Two runs of ``make signoff`` were made in that
checkout, one after the other.

First run, commit 9091daa
-------------------------

``make signoff SIGNOFF_ARGS=--record`` synthesized the block, built the
layout to GDS and views, ran the whole sign-off with ``--record``, and then
every own check. It took 2 h 00 min, with a peak of 12.3 GB resident in
one process. The whole sign-off failed DRC alone::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 704 s
    PASS  slack        42 of 42 items passed, 720 s
    PASS  clocks       16 of 16 items passed, 1132 s
    PASS  lvs          11 of 11 items passed, 3278 s
    FAIL  drc          3 of 6 items passed, 6040 s
            fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1882.19, 2195.50) in wittenoom_mod, (2509.10, 2833.00) in wittenoom_mod, (3136.00, 2195.50) in wittenoom_mod and 1 more
            fail rule/ct.4: 1 of 'ct.4 : mcon should covered by li' at (2509.10, 2195.50) in wittenoom_mod
            fail rule/m1.4: 1 of 'm1.4 : mcon periphery must be enclosed by m1' at (2509.10, 2195.50) in wittenoom_mod
    SIGNOFF FAIL wittenoom_mod (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

The markers sit on the edges and at the centre of the notch. The GDS held
one mcon shape over the whole notch (1,254 x 1,275 um, on 67/44). The
notch's obstructions are drawn again inside the notch edge on every
routing and cut layer (``runs/route-notch.rst``), and the DEF carries them
as routing blockages. The GDS merge streamed routing blockages onto
datatype 10 of each layer, except mcon, whose blockage the platform's
layer map puts on its drawing layer. Commit b05cd45 leaves routing
blockages out of the GDS, since they are not mask geometry. Nothing else in
the GDS changed (every other layer's shape count is equal), and the layout
database is untouched.

Every own check of the first run passed: the floorplan check (1841
passed, utilization 56.09%), the routed clock checks, the views read-back
at three corners, the scan shift (16 of 16), the four-state reset check,
the slice-rate runs, both equivalence proofs and the nine bad-input cases.
The run wrote its figures to ``runs/signoff.csv``, committed as 182cc5b.

Second run, commit 182cc5b
-------------------------------

The checkout was brought to 182cc5b with ``git pull``, which changed
only the GDS merge script, ``runs/signoff.csv`` and files that no build
reads. ``make signoff SIGNOFF_ARGS=--release`` then rebuilt the GDS alone
(every other target was up to date), ran the whole sign-off under the
release bars and every own check again. It took 1 h 51 min, and the make exited 0.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  bench        17 of 17 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  electrical   19 of 19 items passed, 786 s
    PASS  slack        42 of 42 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 1234 s
    PASS  power        5 of 5 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  routing      6 of 6 items passed, 1965 s
    PASS  lvs          11 of 11 items passed, 3336 s
    PASS  rtl          6 of 6 items passed, 4054 s
    PASS  drc          3 of 3 items passed, 6366 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

Own checks of the second run
----------------------------

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check`` (floorplan)              1841 passed, 0 failed; utilization 56.09% of the L core
``pnr-clock-check-routed``                  every check passes; skew 0.365 / 0.295 / 0.057 ns and
                                            insertion 3.914 / 4.421 / 4.004 ns at ss, worst plan
                                            group 0.202 ns off, hold buffers 0.15%
``make views-check``                        3 abstract lines and 15 port groups pass, model
                                            against flat block within 4 ps
``make scan`` on ``13_finish``              16 of 16 chains shift through, and chain 7 is seen to
                                            fail with its last scan input cut
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 9 checks fail on their bad inputs
==========================================  ====================================================

The router's own check on this layout ends with 0 markers in the detailed
route and in its rule check, both after routing and after the ECO stage
(``build/pnr/logs/detail_route.log`` and ``eco.log``).

Worst paths
-----------

``flow/worst_paths.py`` lists the worst three setup and hold paths of each
mode and corner from the second run's timing reports, with the place of
each end on the floorplan (x, y in um, and the nearest SRAM). The clk_dac
setup path at ss runs inside lane 3's gain stage beside ``u_sb3``, in the
lane band along the bottom edge, and is the block's worst setup path. The
reset recovery paths cross the whole die, from the DAC reset synchronizer
at the left edge to the lane registers at the right. Hold is tightest at
ff, on the frame input from the notch-edge pins to the frame input's
registers, and in shift on the register port's read data in the elbow.

::

    func  ss_100C_1v60 setup +0.485 clk_dac      u_lane[3].u_carrier_lane.gain_taken[12]$_DFFE_PP0P_ (2680, 381; by u_sb3) -> u_lane[3].u_carrier_lane.u_gain_i.sum_row[22]$_DFF_PP0_ (2765, 441; by u_sb3)
    func  ss_100C_1v60 setup +0.489 asynchronous u_reset_dac_reg.synced$_DFF_PN0_ (61, 563; by u_sb0) -> u_dac_regs.lane_ratio[8]$_DFFE_PP1P_ (2771, 563; by u_sb3)
    func  ss_100C_1v60 setup +0.498 asynchronous u_reset_dac_reg.synced$_DFF_PN0_ (61, 563; by u_sb0) -> u_dac_regs.lane_start[48]$_DFFE_PP0P_ (2629, 568; by u_sb3)
    func  ss_100C_1v60 hold  +0.538 clk_core     frm_carrier[0] (1881, 1631; by u_cs0) -> u_frame_input.in_carrier[0]$_DFF_PP0_ (1165, 1534; by u_ib1)
    func  ss_100C_1v60 hold  +0.549 clk_core     frm_data[4] (1881, 1696; by u_cs0) -> u_frame_input.in_data[4]$_DFF_PP0_ (1857, 1703; by u_cs0)
    func  ss_100C_1v60 hold  +0.553 clk_core     frm_pls[3] (1881, 1660; by u_cs0) -> u_frame_input.in_pls[3]$_DFF_PP0_ (1862, 1678; by u_cs0)
    func  tt_025C_1v80 setup +3.116 path delay   rst_core_n (1, 1043; by u_mt) -> _090536_/A1 (874, 1047; by u_sb1)
    func  tt_025C_1v80 setup +3.149 path delay   u_sample_buffer.wr_gray[1][7]$_DFFE_PP0P_ (1360, 1017; by u_sb2) -> u_sample_buffer.g_dac_lane[1].u_wr_sync.meta[7]$_DFF_PP0_ (1369, 1015; by u_sb2)
    func  tt_025C_1v80 setup +3.297 path delay   rst_core_n (1, 1043; by u_mt) -> _090351_/A1 (594, 120; by u_sb1)
    func  tt_025C_1v80 hold  +0.240 clk_core     frm_carrier[0] (1881, 1631; by u_cs0) -> u_frame_input.in_carrier[0]$_DFF_PP0_ (1165, 1534; by u_ib1)
    func  tt_025C_1v80 hold  +0.268 clk_core     u_slice_scheduler.key[4][12]$_DFF_PP0_ (991, 1333; by u_ib1) -> u_slice_scheduler.node1_rank[2][12]$_DFF_PP0_ (1017, 1333; by u_ib1)
    func  tt_025C_1v80 hold  +0.269 clk_core     u_rrc_shaper.g_tap[7].u_mult_i.low_part[4]$_DFF_PP0_ (1576, 1295; by u_cs0) -> u_rrc_shaper.g_tap[7].u_mult_i.product[4]$_DFF_PP0_ (1576, 1289; by u_cs0)
    func  ff_n40C_1v95 setup +3.577 clk_dac      u_sample_buffer.u_sb1.u_sram (803, 578; by u_sb1) -> u_sample_buffer.read_data[1][22]$_DFF_P_ (1331, 1044; by u_cs0)
    func  ff_n40C_1v95 setup +3.643 clk_dac      u_sample_buffer.u_sb2.u_sram (1576, 578; by u_sb2) -> u_sample_buffer.read_data[2][6]$_DFF_P_ (1768, 1039; by u_cs0)
    func  ff_n40C_1v95 setup +3.646 clk_dac      u_sample_buffer.u_sb2.u_sram (1576, 578; by u_sb2) -> u_sample_buffer.read_data[2][4]$_DFF_P_ (1761, 1036; by u_cs0)
    func  ff_n40C_1v95 hold  +0.117 clk_core     frm_carrier[0] (1881, 1631; by u_cs0) -> u_frame_input.in_carrier[0]$_DFF_PP0_ (1165, 1534; by u_ib1)
    func  ff_n40C_1v95 hold  +0.138 clk_core     u_core_regs.rate[11]$_DFFE_PP0P_ (1162, 1205; by u_ib1) -> u_slice_scheduler.rate_sample[3][5]$_DFF_PP0_ (1198, 1216; by u_ib1)
    func  ff_n40C_1v95 hold  +0.139 clk_core     u_slice_scheduler.key[4][12]$_DFF_PP0_ (991, 1333; by u_ib1) -> u_slice_scheduler.node1_rank[2][12]$_DFF_PP0_ (1017, 1333; by u_ib1)
    shift ss_100C_1v60 setup +12.934 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift ss_100C_1v60 setup +13.046 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift ss_100C_1v60 setup +13.154 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[20]$_DFFE_PP0P_ (804, 1194; by u_sb1)
    shift ss_100C_1v60 hold  +0.543 clk_scan     u_core_regs.u_bridge.rdata[9]$_DFFE_PP_ (752, 1194; by u_sb1) -> u_cfg_port.cfg_rdata[9]$_DFFE_PP0P_ (758, 1200; by u_sb1)
    shift ss_100C_1v60 hold  +0.553 clk_scan     u_sample_buffer.read_addr[1][7]$_DFF_PP0_ (1403, 1006; by u_sb2) -> u_sample_buffer.u_sb1.u_sram (803, 578; by u_sb1)
    shift ss_100C_1v60 hold  +0.556 clk_scan     u_core_regs.u_bridge.rdata[11]$_DFFE_PP_ (754, 1221; by u_sb1) -> u_cfg_port.cfg_rdata[11]$_DFFE_PP0P_ (761, 1227; by u_sb1)
    shift tt_025C_1v80 setup +15.725 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift tt_025C_1v80 setup +15.785 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift tt_025C_1v80 setup +15.838 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[20]$_DFFE_PP0P_ (804, 1194; by u_sb1)
    shift tt_025C_1v80 hold  +0.232 clk_scan     u_core_regs.u_bridge.rdata[9]$_DFFE_PP_ (752, 1194; by u_sb1) -> u_cfg_port.cfg_rdata[9]$_DFFE_PP0P_ (758, 1200; by u_sb1)
    shift tt_025C_1v80 hold  +0.235 clk_scan     u_core_regs.u_bridge.rdata[11]$_DFFE_PP_ (754, 1221; by u_sb1) -> u_cfg_port.cfg_rdata[11]$_DFFE_PP0P_ (761, 1227; by u_sb1)
    shift tt_025C_1v80 hold  +0.241 clk_scan     u_core_regs.u_bridge.rdata[15]$_DFFE_PP_ (761, 1219; by u_sb1) -> u_cfg_port.cfg_rdata[15]$_DFFE_PP0P_ (767, 1229; by u_sb1)
    shift ff_n40C_1v95 setup +16.899 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[1]$_DFFE_PP0P_ (788, 1235; by u_sb1)
    shift ff_n40C_1v95 setup +16.934 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[4]$_DFFE_PP0P_ (785, 1232; by u_sb1)
    shift ff_n40C_1v95 setup +16.963 clk_scan     cfg_addr[9] (1, 2136; by u_ib2) -> u_cfg_port.cfg_rdata[20]$_DFFE_PP0P_ (804, 1194; by u_sb1)
    shift ff_n40C_1v95 hold  +0.097 clk_scan     u_core_regs.u_bridge.rdata[9]$_DFFE_PP_ (752, 1194; by u_sb1) -> u_cfg_port.cfg_rdata[9]$_DFFE_PP0P_ (758, 1200; by u_sb1)
    shift ff_n40C_1v95 hold  +0.098 clk_scan     u_core_regs.u_bridge.rdata[11]$_DFFE_PP_ (754, 1221; by u_sb1) -> u_cfg_port.cfg_rdata[11]$_DFFE_PP0P_ (761, 1227; by u_sb1)
    shift ff_n40C_1v95 hold  +0.101 clk_scan     u_core_regs.u_bridge.rdata[15]$_DFFE_PP_ (761, 1219; by u_sb1) -> u_cfg_port.cfg_rdata[15]$_DFFE_PP0P_ (767, 1229; by u_sb1)

Not checked
-----------

Metal density (the configuration does not ask for it, and the block has no
fill), the inside of the SRAM macros (DRC and LVS take them as black
boxes), and SRAM timing beyond the kit's typical views with their 10%
derate.
