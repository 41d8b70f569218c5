Drop analysis with the notch edge unfed
=======================================

The chip feeds the block at the ends of its met5 straps, and sign-off's
drop analysis puts an ideal source at each of them. 92 of the 410 strap
ends (46 on ``VDD``, 46 on ``VSS``) lie on the notch's inner edge, at
x = 1,880.4 um from y = 1,566.3 to 2,822.1 um, where the encoder sits and
may leave no room for the chip's straps. Sign-off's IR check was run
without them to see what the 3% limit rests on.

``make ir-notch-unfed`` writes a copy of ``signoff/wittenoom_mod.toml``
under ``INTEGRATION_DIR`` (``build/integration`` by default) whose
``sources.VDD`` and ``sources.VSS`` lack every point within a strap-end
length (3.2 um) inside the notch's inner edge, and runs ``signoff run
<copy> --only ir`` on it. ``flow/notch_unfed.py`` takes the edge from the
DEF's die polygon (x = 1,882 um), and stops when the configuration's
sources are not exactly the DEF's strap ends or when no point is removed.
For a comparison on the same layout, the check also ran with every feed
(``signoff run signoff/wittenoom_mod.toml --only ir``).

Both runs read a copy of ``build/pnr/final.def`` of the layout built from
commit a84db43 (sha256 990efad3...), passed as ``-D layout=``, and
computed their own power on the bench's workload at tt (216 mW). They took
967 s (fed) and 983 s (unfed), most of it in the workload simulation.

::

    fed:    drop/VDD 0.58517 % (at most 3), 10.5 mV at clkbuf_3_4__f__000707_ (1702, 242.08)
            drop/VSS 0.57556 % (at most 3), 10.4 mV at clkbuf_3_6__f__000707_ (1731.44, 244.8)
            note: static, with ideal supplies: VDD at the 204 points of power.sources; VSS at the 206 points of power.sources
    unfed:  drop/VDD 0.59583 % (at most 3), 10.7 mV at clkbuf_3_4__f__000707_ (1702, 242.08)
            drop/VSS 0.58478 % (at most 3), 10.5 mV at clkbuf_3_6__f__000707_ (1731.44, 244.8)
            note: static, with ideal supplies: VDD at the 158 points of power.sources; VSS at the 160 points of power.sources

=====================================  ==================  ==================
figure (a84db43)                       every feed          notch edge unfed
=====================================  ==================  ==================
feed points VDD / VSS                  204 / 206           158 / 160
worst drop VDD                         0.585% (10.5 mV)    0.596% (10.7 mV)
worst drop VSS                         0.576% (10.4 mV)    0.585% (10.5 mV)
average drop VDD / VSS                 4.40 / 4.34 mV      6.09 / 5.90 mV
worst drop above y = 1,558 um, VDD     0.281% (5.1 mV)     0.586% (10.6 mV)
worst drop above y = 1,558 um, VSS     0.282% (5.1 mV)     0.573% (10.3 mV)
=====================================  ==================  ==================

The worst and average figures are the check's own (items and the
``Average IR drop`` line of ``ir/VDD.log`` and ``ir/VSS.log``). The rows
above y = 1,558 um are the worst terminal voltage in the upper bar, read
from the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. Sign-off
on 0f50434 gave 0.578% and 0.567% with every feed
(``runs/signoff-final.rst``).

The block's worst drop is in the lane band, about 240 um above the bottom
edge and near the middle between the left and right feeds, so losing the
notch edge moves it by only 0.01 points. The upper bar is then fed from
the left edge alone, and its worst drop doubles, to about the value of the
lane band, at two clock buffers of the elbow near x = 1,690 um
(``clkbuf_4_13__f__000705_`` and ``clkbuf_4_8__f__000705_``). The block
therefore stays at 0.6% against its 3% limit with the notch edge unfed, as
long as every strap end on the left and right edges is fed. If the chip
holds the cells to 3% in all, the other 2.4 points are left for its own
grid up to the strap ends, which the check does not see.

The unfed run was repeated on the layout with the ECO of commit c5b8784,
which the release run rebuilds (``make ir-notch-unfed`` on its
``final.def``, 1,001 s), with the same result::

    unfed:  drop/VDD 0.59606 % (at most 3), 10.7 mV at clkbuf_3_4__f__000707_ (1702, 242.08)
            drop/VSS 0.585 % (at most 3), 10.5 mV at clkbuf_3_6__f__000707_ (1731.44, 244.8)

Layouts with the tree draws (both grades)
-----------------------------------------

``make ir-notch-unfed`` and ``make ir-notch-unfed GRADE=133`` ran again on
2026-12-21 on the final layouts of the clean checkout of 01923ac, those
of the record runs (``runs/signoff-100-draws.rst``,
``runs/signoff-133.rst``), in 620 s and 643 s at four threads. The same
92 strap ends came off. The fed figures are the record runs' own::

    100 MHz, unfed:  drop/VDD 0.59972 % (at most 3), 10.8 mV at clkbuf_leaf_66__000705_ (1656.46, 1716.32)
                     drop/VSS 0.59222 % (at most 3), 10.7 mV at clkbuf_7_11_0_clk_core (1868.06, 1664.64)
    133 MHz, unfed:  drop/VDD 0.68267 % (at most 3), 12.3 mV at u_frame_input.write_addr[1][8]$_DFFE_PP1P_ (1584.93, 1797.92)
                     drop/VSS 0.66889 % (at most 3), 12 mV at clkbuf_5_21__f_clk_core (1569.52, 1795.2)

========================================  ==================  ==================  ==================  ==================
figure (01923ac)                          100 MHz, fed        100 MHz, unfed      133 MHz, fed        133 MHz, unfed
========================================  ==================  ==================  ==================  ==================
worst drop VDD                            0.583% (10.5 mV)    0.600% (10.8 mV)    0.591% (10.6 mV)    0.683% (12.3 mV)
worst drop VSS                            0.575% (10.3 mV)    0.592% (10.7 mV)    0.579% (10.4 mV)    0.669% (12.0 mV)
worst drop above y = 1,558 um, VDD        0.286% (5.1 mV)     0.600% (10.8 mV)    0.354% (6.4 mV)     0.683% (12.3 mV)
worst drop above y = 1,558 um, VSS        0.287% (5.2 mV)     0.592% (10.7 mV)    0.353% (6.4 mV)     0.669% (12.0 mV)
========================================  ==================  ==================  ==================  ==================

The rows above y = 1,558 um come from each run's ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` (worst terminal voltage in the upper bar). With
every feed, the worst drop of both layouts stays in the lane band near
the bottom edge. Unfed, the upper bar's drop doubles, as on the release
layout, but it now passes the lane band's and becomes the block's worst:
at the elbow below the notch, x = 1,570 to 1,880 um and y = 1,660 to
1,800 um, where the frame input's registers and the core tree's buffers
sit. The 133 MHz grade draws 25 mW more and reads 0.68%. Both stay under
a quarter of the 3% limit with the notch edge unfed.

Layouts with the designed clock trunks (release 1.3)
-----------------------------------------------------

``make ir-notch-unfed`` and ``make ir-notch-unfed GRADE=133`` ran again on
2026-12-22 on the final layouts of the clean checkout of 4a27310, those of
the release 1.3 release runs (``runs/release-1.3.rst``), in 410 s and
458 s at four threads. The same 92 strap ends came off (158 and 160
points left). The fed figures are the release runs' own sign-off IR
check::

    100 MHz, unfed:  drop/VDD 0.62222 % (at most 3), 11.2 mV at u_rrc_shaper.g_tap[5].u_mult_q.low_part[3]$_DFF_PP0_ (1696.25, 1694.56)
                     drop/VSS 0.61083 % (at most 3), 11 mV at clk_dac_fan_lane1_417378 (1653.24, 206.72)
    133 MHz, unfed:  drop/VDD 0.73294 % (at most 3), 13.2 mV at clk_core_group_rrc_shaper_016863 (1587.46, 1765.28)
                     drop/VSS 0.71339 % (at most 3), 12.8 mV at clk_core_group_rrc_shaper_016863 (1587.46, 1762.56)

========================================  ==================  ==================  ==================  ==================
figure (4a27310)                          100 MHz, fed        100 MHz, unfed      133 MHz, fed        133 MHz, unfed
========================================  ==================  ==================  ==================  ==================
worst drop VDD                            0.610% (11.0 mV)    0.622% (11.2 mV)    0.618% (11.1 mV)    0.733% (13.2 mV)
worst drop VSS                            0.601% (10.8 mV)    0.611% (11.0 mV)    0.607% (10.9 mV)    0.713% (12.8 mV)
average drop VDD / VSS                    4.66 / 4.60 mV      6.43 / 6.24 mV      5.12 / 5.05 mV      7.21 / 6.99 mV
worst drop above y = 1,558 um, VDD        0.299% (5.4 mV)     0.622% (11.2 mV)    0.380% (6.8 mV)     0.733% (13.2 mV)
worst drop above y = 1,558 um, VSS        0.302% (5.4 mV)     0.605% (10.9 mV)    0.381% (6.9 mV)     0.713% (12.8 mV)
========================================  ==================  ==================  ==================  ==================

The rows are read as above; the upper-bar rows are percentages of 1.8 V.
With every feed, the worst drop of both grades is in the lane band near
the bottom edge, at the DAC lane fan-out buffers near x = 1,650 to
1,700 um. Unfed, the upper bar's drop doubles again and becomes the
block's worst on ``VDD``, at the elbow below the notch (x = 1,590 to
1,700 um, y = 1,690 to 1,770 um), where the shaper's registers and the
``clk_core`` group buffers of the designed tree sit. The designed trees
add clock power (10 and 14 mW), so the figures rose from those on 01923ac
by 0.02 points at 100 MHz and 0.05 points at 133 MHz. Both grades stay
under a quarter of the 3% limit with the notch edge unfed.

Not checked: the drop is static, at tt power on one workload, with ideal
sources. Dynamic drop, electromigration, the other corners and a chip that
also leaves part of the left or right edge unfed were not run.
