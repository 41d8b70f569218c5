Scan shift through the stitched chains
======================================

The 16 chains were stitched on a copy of the layout's first global placement
of the full design (``make -f tests/scan/scan.mk scan``), a netlist was
written from it, and a marked pattern was shifted through every chain in a four-state
simulation. The cells came from the kit's Liberty functions, the clock gates
from ``tests/scan/clock_gates.v`` and the SRAMs from the bench models. Every
chain came out at exactly its reported length, at three stages of the
layout, and a copy of the netlist with one scan connection cut failed on
that chain alone.

Chains
------

The stitch found 22,333 scan flops behind the three clock ports and gave
each domain chains in proportion to its flops. The shaper's gate and the
eight lane gates each make a branch of their own.

========  =======  ====================================  ======  =========
domain    flops    branches                              chains  length
========  =======  ====================================  ======  =========
clk_core  7,427    free 5,235, shaper gate 2,192         5       1485-1486
clk_dac   14,786   free 1,698, eight lane gates 1,636    10      1478-1479
clk_cfg   120      free 120                              1       120
========  =======  ====================================  ======  =========

Nine chains cross from one branch to another, and each crossing has a
lock-up latch after its last flop in the first branch. Chain 15 would have
ended on ``u_reset_cfg.meta``, the first stage of a synchronizer, so the
stitch moved ``u_reset_cfg.synced`` behind it::

    scan chain 15: u_reset_cfg.synced$_DFF_PN0_ moved to the end, after u_reset_cfg.meta$_DFF_PN0_
    scan_en: 0 SCE pins reconnected, 9 clock gates
    scan_en: 2005 buffers and inverters in 20 levels, widest net 29 loads
    scan chains: 22333 flops in 16 chains, 9 lock-up latches, report build/scan/chains.txt

Shift results
-------------

The bench drives the test clock into all three clock ports with scan_mode
and scan_en at 1 and the resets released. Each chain gets 0011 repeated
with one bit inverted at position 5 + 3 x chain, and scan_out is compared
over 64 bits, starting exactly one chain length after the first bit went
in. The netlist starts from X, so a chain that loses its pattern shows X as
well as wrong bits.

========================  =========  ===================================
netlist                   shift      chain 7 cut
========================  =========  ===================================
after stitching           16 passed  FAIL, 31 of 64 bits wrong from bit 2
after detailed placement  16 passed  FAIL, 31 of 64 bits wrong from bit 2
after a trial clock tree  16 passed  FAIL, 31 of 64 bits wrong from bit 2
========================  =========  ===================================

The cut ties the scan input of chain 7's last flop
(``u_lane[2].u_carrier_lane.gain_taken[8]``) low, so that flop loads 0
where the pattern has 1, which is every other pair of bits::

    chain  7 length  1478 FAIL 31 of 64 bits wrong, first at bit 2
    15 passed, 1 failed
    FATAL: tests/scan/scan_shift_tb.sv:143: SCAN FAIL

Two more checks failed as intended on an earlier placement of the design. A report with chain 3 one flop too long gave ``chain 3 length 1495
FAIL 32 of 64 bits wrong, first at bit 1``, and a cut at the end of chain 7
gave 31 of 64. A trial clock tree on that placement resized six of the
nine clock gates to ``sdlclkp_2``, which is why the clock-gate models cover
all three sizes.

The bench also builds with ``verilator --binary --timing``, as the sign-off
bench does. Run in two states from random register values, on the trial
tree's netlist of the earlier placement, it gave ``16 passed, 0 failed`` and
on the cut copy ``chain  7 length  1466 FAIL 31 of 64 bits wrong``. Each
build took about 6 minutes and each run under a second.

Cost in the layout
------------------

Stitching in nearest-neighbour order took 278 mm of scan wire by flop
distance, against 424 mm for a serpentine through the same branches. The
table compares detailed placement of the layout's own run with the same
placement after stitching. The slacks are by ideal clocks in the functional
mode.

==========================  ===========  ============
                            unstitched   stitched
==========================  ===========  ============
HPWL after legalization     5,274,627    5,508,085
clk_core worst slack (ns)   0.697        0.684
clk_dac worst slack (ns)    0.590        0.400
clk_cfg worst slack (ns)    13.469       13.461
==========================  ===========  ============

The DAC clock loses 0.19 ns, because each scan input adds a pin and wire to
a flop output that is already on a critical path.

Shift timing after the trial tree
---------------------------------

A clock tree was built on the stitched copy (skew 342 ps on clk_core, 370 ps
on clk_dac) and timed it with the shift SDC and placement parasitics,
without any hold repair. Flop to flop, the worst scan hold slack was
+0.53 ns and the worst setup slack +16.6 ns. The paths through lock-up
latches have about half a period of hold slack. The 16 chain heads showed
-4.39 ns of hold from ``scan_in``, with the input budget taken from the
ideal clock edge instead of the mean arrival at the registers that the SDC
asks for. Sign-off has not timed them yet.

Not checked
-----------

* The routed netlist, since the flow stops at detailed placement. The shift
  simulation has to run again on the final netlist.
* Shift-mode hold repair. The functional SDC holds scan_en at 0, so the
  flow's repair never sees the shift paths, and the 0.53 ns above may not
  survive routing.
* The sign-off crossing check of the chain ends.
* Timing in simulation. The cells have no delays, so the run shows
  connectivity and order, and the lock-up latches are only seen to pass
  data.
