Clock leaves and SRAM outputs in the ECO stage
==============================================

A sign-off run on the layout of commit a84db43 (``signoff run
signoff/wittenoom_mod.toml --only`` every check but the bench, coverage,
mutants, gate-level simulation, DRC and LVS, with ``--record``) failed
two checks that had passed on the layout of 0f50434. The placement had
moved with the redrawn notch obstructions, and both misses were narrow
margins of the last run.

::

  FAIL  electrical   17 of 19 items passed, 707 s
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_context_store.u_cs1.u_sram/dout1[16] 27.64 fF (at most 27.56)
  FAIL  clocks       14 of 16 items passed, 1111 s
          fail slew/func/tt_025C_1v80: 163.28 ps (at most 150), u_context_store.read_capture[14]$_DFF_P_/CLK; 15 of 15913 pins over

Causes
------

The ECO stage's own extraction read 23.0 fF on ``u_cs1``'s ``dout1[16]``,
a fifth under sign-off's 27.64 fF, so its repair, which keeps 3% of every
limit in hand, saw nothing to do. Every SRAM output has a limit of
27.56 fF.

The 15 clock pins are all the loads of ``clknet_leaf_1_clk_core``, a
clkbuf_16 leaf whose capture registers lie in one row under the context
store, from x = 2,209 to 2,789 um, with the driver at 2,708 um (626 um of
wire). Its far pins read 270 ps at ss and 168 ps at tt in the project's own timing
on the hand-off parasitics. Below it, twelve leaves read between 235 and
253 ps at ss, about 146 to 157 ps at tt by the same timing, which runs
about 3% above sign-off's. Most are clkbuf_8 leaves of 14 to 20 pins
over 200 um of wire, and two more clkbuf_16 leaves run along rows of
400 um or more.

Fix
---

Both fixes are in ``flow/wittenoom_mod/eco.tcl``, ahead of the ECO's
incremental route.

* The SRAM output pins are held to 22 fF in the ECO session alone, 80% of
  their limit, and ``repair_design`` buffers the nets above it (three
  buf_6 cells).
* A clock leaf whose worst pin reads over 235 ps at ss gets clkbuf_16 as
  its driver (ten leaves), and its pins over 150 um from the driver go,
  one group for each side, to a twin clkbuf_16 at their centre (three
  groups). The twin is fed from the leaf's own input, so its pins keep
  their depth in the tree. A first try put the new buffer after the leaf
  instead, which made the latest ``clk_dac`` pin 4.515 ns at ss, over the
  4.5 ns ceiling.

The ECO then changed 60 cells, against 46 before.

Result
------

``signoff run ... --only electrical,clocks,slack,corners`` on the layout
with the new ECO stage (``SIGNOFF PARTIAL``, 4 of 4 checks passed), and
the routed clock checks
(``make -f flow/flow.mk pnr-clock-check-routed``) on the same layout:

=====================================  ===============  ===============
figure                                 a84db43          with this ECO
=====================================  ===============  ===============
sign-off electrical                    17 of 19         19 of 19
sign-off clocks                        14 of 16         16 of 16
worst clock pin slew at tt, sign-off   163.28 ps        141.28 ps
worst clock pin slew at tt, own        168 ps           146 ps
worst setup, sign-off                  +0.484 ns        +0.485 ns
worst hold, sign-off (shift, ff)       +0.116 ns        +0.097 ns
latest clk_dac sink at ss              4.422 ns         4.421 ns
clk_core skew at ss                    0.379 ns         0.365 ns
cs_read off its plan at ss             0.232 ns         0.202 ns
worst hold, the ECO's own report       +0.078 ns        +0.056 ns
worst setup, the ECO's own report      +0.406 ns        +0.406 ns
=====================================  ===============  ===============

The whole sign-off of the release run has the final figures.
