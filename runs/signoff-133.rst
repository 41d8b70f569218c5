Sign-off record of the 133 MHz grade
====================================

A clean checkout of commit 54e6f57 (``git clone`` into a fresh folder,
``build/`` linked to an empty folder under ``/var/cache``) ran ``make
signoff GRADE=133 SIGNOFF_ARGS=--record``. It synthesized the block against
the 7.5 ns clock, built the layout to GDS and views in ``build/g133``, ran
the whole sign-off of ``signoff/wittenoom_mod_133.toml`` with ``--record``
and then every own check. It took 1 h 54 min, and the make exited 0.

The same target ran again on the clean checkout of commit 01923ac, right
after the 100 MHz grade's record run there (``runs/signoff-100-draws.rst``),
so that both grades stand from one checkout. The layout and all ten views
built equal to those in ``handoff/g133/``, the verdict was the same (29
passed, goals open on the same two figures), every figure it wrote to
``runs/signoff.csv`` equalled that of the first run, and every own check
passed with the figures below. It took 54 min (the sign-off command 51),
and the make exited 0. The check times below are those of the first run.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  bench        17 of 17 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  electrical   19 of 19 items passed, 679 s
    PASS  slack        42 of 42 items passed, 697 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 857 s
    PASS  clocks       16 of 16 items passed, 1091 s
    PASS  power        5 of 5 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1653 s
    PASS  rtl          6 of 6 items passed, 2994 s
    PASS  lvs          11 of 11 items passed, 3012 s
    PASS  drc          3 of 3 items passed, 5726 s
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_slice_cycles: 134 (at most 132) [open: ...]
            fail bench_swap_gap_cycles: 6 (at most 4) [open: ...]
    SIGNOFF OPEN wittenoom_mod_133 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

The grade is therefore not signed off. Everything passed but the two bench
figures of the locked workload run, which stand in ``signoff/pending``. That
run plays five carriers at R = 4, which take 128 Msample/s. At 7.5 ns the
shaper writes a sample every cycle of a slice (133.3 Msample/s), so it waits
for ring room and the run's window (99 slices in 13,237 cycles) measures
the lanes' demand, not the shaper. The bench is locked as it stood at
release 1.0 and cannot be changed here. ``make slice-rate GRADE=133``
holds every slice to 128 samples in 128 consecutive cycles in all twelve
runs, and the five-carrier run below passes, but no run at 7.5 ns
saturates the shaper, so the swap gap at this period is shown only by the
same RTL at 10 ns (0 cycles in the 100 MHz runs). The aggregate rate,
recorded only, reads 63.68 Msym/s from the 134-cycle figure.

Figures of record (``runs/signoff.csv``, rows ``wittenoom_mod_133``):

============================  =========================================
figure                        value
============================  =========================================
setup, worst                  +0.246 ns (func, ss, frame input)
hold, worst                   +0.088 ns (func and shift, ff)
power on the workload         242.7 mW (216.0 mW at 100 MHz)
static drop                   0.591% (10.6 mV), limit 3%
clock pin slew at tt          139.3 ps, limit 150 ps
synthesized cells             85,675
cells after placement         100,573 (with taps)
coverage                      98.7% lines, 98.2% branches
mutants                       29 of 30, 18 of 20 in control logic
DRC, LVS                      0 markers, clean (SRAMs as black boxes)
============================  =========================================

Own checks
----------

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check GRADE=133`` (floorplan)    1841 passed, 0 failed; utilization 56.18% of the L
                                            core after placement, against 56.04% for the
                                            release placement at 100 MHz
``pnr-clock-check-routed``                  every check passes; skew 0.422 / 0.358 / 0.040 ns
                                            and insertion 3.802 / 4.225 / 3.778 ns at ss; the
                                            reset groups built -0.970 and -0.840 ns against
                                            -1.0; hold buffers 0.16%
``make views-check``                        15 port groups within 7 ps of the flat block at
                                            ss, tt and ff (tolerance 20 ps)
``make scan`` on ``13_finish``              16 of 16 chains shift through
``make release-rtl``                        ``rtl/`` is the RTL of release 1.0
``make five-carriers``                      BENCH PASS at 7.5 ns, no underflow flag; fewest ring
                                            samples 121 / 97 / 72 / 47 / 23 (lanes 0 to 4)
``make xprop``                              XPROP PASS
``make slice-rate``                         12 of 12 bench runs pass
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              all 11 checks fail on their bad inputs
==========================================  ====================================================

Core reset recovery across the die, which the review left open, meets by
0.16 ns on the core side and 0.95 ns on the DAC side at ss, with the two
synchronizers clocked about 1 ns early (``doc/skew_plan.rst``).

Worst paths
-----------

``flow/worst_paths.py`` lists the worst three setup and hold paths of each
mode and corner, with the place of each end (x, y in um, and the nearest
SRAM). The worst setup path at ss is the frame input, from the
``frm_start`` and ``frm_carrier`` pins on the notch edge to the
``frm_space`` registers about 200 um inside it, which the encoder's 3.5 ns
budget leaves 3.8 ns of the 7.5 ns period. Next comes the mapper's symbol
table address in the upper bar. Hold is tightest at ff on the shaper's
stage carrier registers and the scheduler's rank keys beside ``u_cs0``,
in both modes.

::

    func  ss_100C_1v60 setup +0.246 clk_core     frm_start (1881, 1627; by u_cs0) -> u_frame_input.frm_space[2]$_DFF_PP1_ (1681, 1659; by u_ib1)
    func  ss_100C_1v60 setup +0.250 clk_core     frm_carrier[1] (1881, 1635; by u_cs0) -> u_frame_input.frm_space[4]$_DFF_PP1_ (1716, 1648; by u_cs0)
    func  ss_100C_1v60 setup +0.258 clk_core     u_pl_mapper.s1_value[2]$_DFF_PP0_ (1161, 1757; by u_ib1) -> u_pl_mapper.mt_rd_addr[7]$_DFF_PP0_ (898, 1458; by u_ib1)
    func  ss_100C_1v60 hold  +0.447 asynchronous u_reset_core_dp.synced$_DFF_PN0_ (928, 1161; by u_sb1) -> u_context_store.writeback_line[21]$_DFFE_PP0P_ (1218, 1333; by u_ib1)
    func  ss_100C_1v60 hold  +0.447 asynchronous u_reset_core_dp.synced$_DFF_PN0_ (928, 1161; by u_sb1) -> u_context_store.writeback_line[44]$_DFFE_PP0P_ (1220, 1341; by u_ib1)
    func  ss_100C_1v60 hold  +0.459 clk_core     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    func  tt_025C_1v80 setup +1.965 clk_core     frm_start (1881, 1627; by u_cs0) -> u_frame_input.frm_space[2]$_DFF_PP1_ (1681, 1659; by u_ib1)
    func  tt_025C_1v80 setup +1.987 clk_core     frm_carrier[1] (1881, 1635; by u_cs0) -> u_frame_input.frm_space[4]$_DFF_PP1_ (1716, 1648; by u_cs0)
    func  tt_025C_1v80 setup +2.181 clk_core     frm_carrier[0] (1881, 1631; by u_cs0) -> u_frame_input.frm_space[3]$_DFF_PP1_ (1718, 1659; by u_cs0)
    func  tt_025C_1v80 hold  +0.184 clk_core     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    func  tt_025C_1v80 hold  +0.196 clk_core     u_slice_scheduler.key_low[1][1]$_DFF_PP0_ (1576, 1129; by u_cs0) -> u_slice_scheduler.key[1][1]$_DFF_PP0_ (1576, 1142; by u_cs0)
    func  tt_025C_1v80 hold  +0.198 clk_core     u_rrc_shaper.stage_carrier[1][2]$_DFF_PP0_ (1550, 1259; by u_cs0) -> u_rrc_shaper.stage_carrier[2][2]$_DFF_PP0_ (1561, 1183; by u_cs0)
    func  ff_n40C_1v95 setup +2.639 clk_core     frm_start (1881, 1627; by u_cs0) -> u_frame_input.frm_space[2]$_DFF_PP1_ (1681, 1659; by u_ib1)
    func  ff_n40C_1v95 setup +2.676 clk_core     u_symbol_table.u_mt.u_sram (30, 1095; by u_mt) -> u_symbol_table.tbl_rdata[2]$_DFF_P_ (1164, 1123; by u_cs0)
    func  ff_n40C_1v95 setup +2.686 clk_core     u_context_store.u_cs1.u_sram (2487, 1114; by u_cs1) -> u_context_store.read_capture[39]$_DFF_P_ (1461, 1088; by u_cs0)
    func  ff_n40C_1v95 hold  +0.088 clk_core     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    func  ff_n40C_1v95 hold  +0.089 clk_core     u_rrc_shaper.stage_carrier[1][2]$_DFF_PP0_ (1550, 1259; by u_cs0) -> u_rrc_shaper.stage_carrier[2][2]$_DFF_PP0_ (1561, 1183; by u_cs0)
    func  ff_n40C_1v95 hold  +0.096 clk_core     u_slice_scheduler.key_low[1][1]$_DFF_PP0_ (1576, 1129; by u_cs0) -> u_slice_scheduler.key[1][1]$_DFF_PP0_ (1576, 1142; by u_cs0)
    shift ss_100C_1v60 setup +10.740 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[23]$_DFFE_PP0P_ (1060, 1189; by u_ib1)
    shift ss_100C_1v60 setup +10.942 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[29]$_DFFE_PP0P_ (1049, 1170; by u_ib1)
    shift ss_100C_1v60 setup +10.991 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[27]$_DFFE_PP0P_ (1067, 1186; by u_ib1)
    shift ss_100C_1v60 hold  +0.459 clk_scan     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    shift ss_100C_1v60 hold  +0.473 clk_scan     u_rrc_shaper.stage_carrier[1][2]$_DFF_PP0_ (1550, 1259; by u_cs0) -> u_rrc_shaper.stage_carrier[2][2]$_DFF_PP0_ (1561, 1183; by u_cs0)
    shift ss_100C_1v60 hold  +0.474 clk_scan     u_slice_scheduler.key_low[1][1]$_DFF_PP0_ (1576, 1129; by u_cs0) -> u_slice_scheduler.key[1][1]$_DFF_PP0_ (1576, 1142; by u_cs0)
    shift tt_025C_1v80 setup +14.816 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[23]$_DFFE_PP0P_ (1060, 1189; by u_ib1)
    shift tt_025C_1v80 setup +14.883 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[29]$_DFFE_PP0P_ (1049, 1170; by u_ib1)
    shift tt_025C_1v80 setup +14.907 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[27]$_DFFE_PP0P_ (1067, 1186; by u_ib1)
    shift tt_025C_1v80 hold  +0.184 clk_scan     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    shift tt_025C_1v80 hold  +0.196 clk_scan     u_slice_scheduler.key_low[1][1]$_DFF_PP0_ (1576, 1129; by u_cs0) -> u_slice_scheduler.key[1][1]$_DFF_PP0_ (1576, 1142; by u_cs0)
    shift tt_025C_1v80 hold  +0.198 clk_scan     u_rrc_shaper.stage_carrier[1][2]$_DFF_PP0_ (1550, 1259; by u_cs0) -> u_rrc_shaper.stage_carrier[2][2]$_DFF_PP0_ (1561, 1183; by u_cs0)
    shift ff_n40C_1v95 setup +16.394 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[23]$_DFFE_PP0P_ (1060, 1189; by u_ib1)
    shift ff_n40C_1v95 setup +16.433 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[29]$_DFFE_PP0P_ (1049, 1170; by u_ib1)
    shift ff_n40C_1v95 setup +16.448 clk_scan     cfg_addr[10] (1, 2140; by u_ib2) -> u_cfg_port.cfg_rdata[27]$_DFFE_PP0P_ (1067, 1186; by u_ib1)
    shift ff_n40C_1v95 hold  +0.088 clk_scan     u_rrc_shaper.stage_carrier[0][0]$_DFF_PP0_ (1562, 1200; by u_cs0) -> u_rrc_shaper.stage_carrier[1][0]$_DFF_PP0_ (1564, 1180; by u_cs0)
    shift ff_n40C_1v95 hold  +0.089 clk_scan     u_rrc_shaper.stage_carrier[1][2]$_DFF_PP0_ (1550, 1259; by u_cs0) -> u_rrc_shaper.stage_carrier[2][2]$_DFF_PP0_ (1561, 1183; by u_cs0)
    shift ff_n40C_1v95 hold  +0.096 clk_scan     u_slice_scheduler.key_low[1][1]$_DFF_PP0_ (1576, 1129; by u_cs0) -> u_slice_scheduler.key[1][1]$_DFF_PP0_ (1576, 1142; by u_cs0)

Not checked
-----------

Metal density, the SRAMs' insides in DRC and LVS, and SRAM timing beyond
the typical views (10% derate) are left as in release 1.0. The run was
made with ``--record``, not under the release bars, which an open item
would fail.
