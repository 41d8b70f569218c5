Whole sign-off run on the final layout
======================================

``signoff run signoff/wittenoom_mod.toml --record`` ran on the layout built
from commit 0f50434: clkbuf_16 on the trunk of every clock tree
(``runs/cts-trunk.rst``), the ECO stage on the routed layout, and and2_0
left out of synthesis and layout repair (``runs/signoff-second.rst``). It
took 95 minutes, 80 of them in DRC. Nothing that sign-off reads changed
between 0f50434 and 301da2b.

::

    PASS  electrical   19 of 19 items passed, 578 s
    PASS  slack        42 of 42 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 906 s
    PASS  power        5 of 5 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1534 s
    PASS  lvs          11 of 11 items passed, 2785 s
    PASS  drc          3 of 3 items passed, 5661 s
    SIGNOFF PASS wittenoom_mod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

======================================  ===================================
figure                                  value
======================================  ===================================
setup slack, worst of func and shift    +0.599 ns (func, ss_100C_1v60)
hold slack, worst of func and shift     +0.088 ns (shift, ff_n40C_1v95)
func setup at ss / tt / ff              +0.599 / +2.851 / +3.533 ns
func hold at ss / tt / ff               +0.489 / +0.218 / +0.107 ns
worst clock slew at tt                  144.7 ps (limit 150)
synthesized cells                       82,842
placed cells (sign-off's count)         97,566
cell area                               1,081,251 um2
wire length                             4.64 m
power on the workload, tt               215.4 mW
static IR drop, VDD / VSS               0.578% / 0.567% (limit 3%)
DRC markers                             0
coverage, lines / branches              98.7% / 98.0%
mutants caught, all / control           29 of 30 / 18 of 20
======================================  ===================================

The mutant draw follows the synthesized netlist, so it differs a little
from that of ``runs/mutant-survivors.rst``. The three survivors here are
``pl_mapper.sv:580`` (no check, see that record), lane 2's capture
register (equivalent at LANES = 5) and ``rrc_shaper.sv:104``, which
``make proof-second-last`` proves equivalent.

Own checks on the same layout
-----------------------------

==========================================  ====================================================
check                                       result
==========================================  ====================================================
``make pnr-check`` (floorplan)              1841 passed, 0 failed; utilization 56.09% of the L core
``pnr-clock-check-routed``                  every check passes; skew 0.309 / 0.342 / 0.039 ns,
                                            insertion 3.919 / 3.949 / 3.849 ns at ss,
                                            hold buffers 0.13%
``make scan`` on ``13_finish``              16 of 16 chains shift through
``make xprop``                              XPROP PASS
``make equiv``, ``make equiv-routed``       EQUIVALENT (exit 0) for both netlists
``make cases``                              every check fails on its bad input
==========================================  ====================================================

Not checked by this run: metal density (the configuration does not ask for
it) and the inside of the SRAM macros, which DRC and LVS take as black
boxes. The router's own check still ends with 104 met3 shorts at the frame
pins on the notch edge, listed as ``router_markers`` in
``signoff/pending``; sign-off's routing check passes.
