Placed trial of the 133 MHz grade
=================================

The release 1.0 placement was timed with ``clk_core`` at 7.5 ns; then
the unchanged RTL was synthesized against the 7.5 ns constraints and placed
with the release floorplan and flow. Both are timed at ss_100C_1v60
with ideal clocks, placement parasitics, scan flops, clock gates, the SDC's
derates (5% on cells and wires, 10% on the SRAMs) and 0.225 ns of setup
uncertainty. The scripts are ``flow/failing_endpoints.tcl`` and
``flow/endpoint_classes.py``; the numbers below are from those runs on
2026-12-21 (layout of commit 182cc5b, and build/g133 of commit f5c9c57).

Release placement at 7.5 ns
---------------------------

``placed.def`` of the release build read with
``constraints/wittenoom_mod_133.func.sdc``:

::

   tns max -788.93
   worst slack max -2.23
   1027 failing endpoints in 33 classes
   group           count   worst       tns  class
   clk_core           80   -2.23     -92.6  u_rrc_shaper.g_tap[*].u_mult_i.product[*]/D
   clk_core           20   -2.12     -20.9  u_slice_scheduler.key_low[*][*]/D
   clk_core           22   -1.99     -21.6  u_slice_scheduler.key_high[*][*]/D
   clk_core           45   -1.95     -30.1  u_rrc_shaper.group_q[*][*]/D
   clk_core           90   -1.88     -87.9  u_rrc_shaper.g_tap[*].u_mult_q.product[*]/D
   clk_core            5   -1.80      -6.6  u_frame_input.frm_space[*]/D
   clk_core          108   -1.65     -91.1  u_rrc_shaper.g_tap[*].u_mult_i.high_part[*]/D
   clk_core          122   -1.63    -105.8  u_rrc_shaper.g_tap[*].u_mult_q.low_part[*]/D
   asynchronous       13   -0.43      -5.3  u_sample_buffer.wr_done[*][*]/RESET_B

The worst paths are adders built as ripple chains. The product's last
stage (``low_part`` to ``product[26]``) passes 3 full adders and 20
other gates in series, and ``key_low`` passes 8 full adders. That netlist
was synthesized against 10 ns, and synthesis builds each sum only as fast
as that clock asks (at 10 ns these paths met with their ripple carries).
The recovery misses come from the reset tree that repair buffered for
10 ns, 20 buffers from the synchronizer to the far sample-buffer flops.

The grade's own synthesis
-------------------------

The same RTL (``make release-rtl`` passes) synthesized against
``constraints/wittenoom_mod_133.func.sdc`` and placed by the release flow
(``make synth GRADE=133``, ``make -f flow/flow.mk pnr-place GRADE=133``):

=============================  ==============  ===============
figure                         release, 10 ns  grade, 7.5 ns
=============================  ==============  ===============
synthesized cells              82,853          85,686
registers                      15,907          15,907
sums built for speed           19              29
placed utilization             56.04%          56.13%
placed worst slack, clk_core   +0.191 (10 ns)  +0.132 (7.5 ns)
placed worst slack, clk_dac    +0.315          +0.569
failing endpoints              0               0
=============================  ==============  ===============

The classes that failed above are now the nearest ones, all met:

::

   group           count   worst  class
   clk_core            5    0.13  u_frame_input.frm_space[*]/D
   clk_core           13    0.18  u_rrc_shaper.group_i[*][*]/D
   clk_core           39    0.22  u_rrc_shaper.g_tap[*].u_mult_q.high_part[*]/D
   clk_core           13    0.23  u_rrc_shaper.group_q[*][*]/D
   clk_core            8    0.26  u_rrc_shaper.g_tap[*].u_mult_q.product[*]/D
   clk_core            5    0.27  u_slice_scheduler.key[*][*]/D
   clk_core            2    0.48  u_slice_scheduler.key_low[*][*]/D
   clk_core            5    0.51  u_rrc_shaper.g_tap[*].u_mult_i.product[*]/D

Placed timing is inside 5% of 7.5 ns with no RTL change, so the flow went
on to the clock trees with the release RTL. After the trees and repair
(``post_cts.log``) the grade reads +0.137 ns setup at ss and +0.150 ns
hold at ff (shift), and global routing +0.12 ns after repair, with no
failure caused by where a clock arrives. No register stage, faster
structure or scheduled offset was added, so the grade has no elaboration
parameter and no added latency.

What this trial does not show
-----------------------------

Placement parasitics and ideal clocks only. The routed figures of the
grade are in its sign-off record.
