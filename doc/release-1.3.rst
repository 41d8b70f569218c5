Wittenoom-MOD release 1.3
=========================

Release 1.3 signs off both grades of ``wittenoom_mod`` with clock trees
and datapath reset fan-outs that the flow designs from the floorplan, in
place of the tree builder's clustering that release 1.2 picked from three
draws by result. Both grades are built from the RTL of release 1.0, frozen
at e46a278, on the same outline, ports, constraints' budgets and locked
limits, and both were run from one clean checkout
(``runs/release-1.3.rst``). The release runs rebuilt both layouts from an
empty build folder and gave the record runs' figures.

=========  ==============================================  ================================================
grade      record run (``--record``)                       release run (``--release``)
=========  ==============================================  ================================================
100 MHz    SIGNOFF PASS, 30 passed (commit f8fbbf0)        SIGNOFF PASS, 31 passed (commit 4a27310)
133 MHz    SIGNOFF PASS, 30 passed (commit f8fbbf0)        SIGNOFF PASS, 31 passed (commit 4a27310)
=========  ==============================================  ================================================

Every own check of each grade passed in the same ``make signoff`` target
as its sign-off run. This page lists what changed since release 1.2.

Changes since release 1.2
-------------------------

* Clock trunks. ``flow/clock_trunk.py`` lays out a deferred-merge trunk
  for ``clk_dac`` and for ``clk_core`` on a 10 um grid that avoids the
  macros and the notch, from tap positions that the flow finds by query
  (``flow/wittenoom_mod/trunks.tcl``): on ``clk_dac`` the five lane gates,
  the four SB read faces and the adder; on ``clk_core`` the shaper gate,
  the elbow centre, the IB block, MT, the CS pair and the SB write face.
  Every tap has the same stage count and trunk length from the clock pin.
  clkbuf_16 stages stand at common cuts, chosen fewest first so that no
  stage drives more than 1,600 um of wire or more than four next stages,
  and are sized down level by level to even their arrivals. Every SRAM
  clock pin has its own clkbuf_16 leaf, reached from its macro tap by
  repeaters every 500 um.
* Trees below the taps. The flow fans out by halves below each tap, up to
  eight buffers a level, to regions of at most 40 registers, and pads
  every subtree with clock buffer stages to one target latency per domain
  (about 1.7 ns on ``clk_dac`` and 1.8 ns on ``clk_core`` at the tree
  stage). The tree builder makes only ``clk_cfg``'s tree; the selection
  among draws is gone from the flow (``doc/skew_plan.rst``, Trees).
* ``clk_cfg``'s delay is a chain of clock buffers derived from the new
  trees, and a new clock check holds the three trees' mean arrivals within
  0.3 ns at ss and at ff.
* Reset fan-outs. ``u_reset_dac_dp`` stands beside its pin and
  ``u_reset_core_dp`` at (800, 1030), where the core trunk enters the
  elbow; the floorplan check holds both places. Each datapath reset fans
  out along its domain's trunk topology with buf_16 stages at cuts and by
  halves below each tap. The 133 MHz skew plan's ``core_reset`` and
  ``dac_reset`` groups are back at zero offset
  (``flow/wittenoom_mod/skew_plan_133.csv``).
* The designed nets are held against the flow's repair, again after the
  global-route stage reads its DEF. The ECO stage repairs with a 20% slew
  margin, since sign-off's extraction read one SRAM address pin at
  0.7503 ns where the flow's read 0.619 ns.
* ``make clock-leaves`` builds release 1.2's three leaf clustering settings
  on the designed regions and holds each domain's latest sink to within
  0.15 ns between them; it runs in each grade's ``make signoff``.
  ``make clock-picture`` and ``make clock-tables`` generate the trunk
  pictures and stage tables of the specification.
* ``make cases`` has fifteen bad inputs (clock means and leaf spread
  added; the floorplan case now also moves a synchronizer flop into a
  channel).
* Documents: the specification's section "Clock and reset distribution"
  with the stage tables and pictures of both grades; ``doc/skew_plan.rst``
  with the trees, the reset fan-outs and both grades' routed arrivals;
  ``doc/integration.rst`` with the new clock arrivals at ss, tt and ff;
  review rows H1 to H4 in ``doc/design_review.rst``.
* The hand-off views of both grades were rebuilt from the new layouts
  (``handoff/``, ``handoff/g133/``), each corner's model written in a
  session of its own as before.

Figures that moved, from the record runs (100 MHz / 133 MHz, routed, ss):
``clk_core`` mean 4.157 / 3.960 ns (+0.17 / +0.36 on release 1.2), latest
4.286 / 4.076 ns; ``clk_dac`` latest 4.164 / 4.306 ns; setup slack
+0.127 / +0.297 ns (0.507 / 0.246 in release 1.2), hold +0.100 / +0.145 ns;
worst recovery in func +1.635 / +1.582 ns (0.649 / 0.298); clock power
43.9 / 50.3 mW, total 227.6 / 257.8 mW (217.9 / 242.7). The comparison
table is in ``runs/clock-trunks.rst``.

The RTL and the constraints did not change; the skew plan of the 133 MHz
grade changed only in its two reset groups.

Known limitations
-----------------

* Aims of the designed trees missed after three attempts each
  (``runs/clock-trunks.rst``): latest sink at most 4.0 ns (4.076 to
  4.306 ns), taps within 0.1 ns on ``clk_dac`` (0.120 and 0.154 ns), the
  latest datapath reset pin at most 4.5 ns after its synchronizer (4.98 to
  5.91 ns), and the two grades' ``clk_dac`` means within 0.2 ns
  (0.210 ns). The tree builder makes no levels below the fast taps, as the
  plan asked, since its binary levels cost 0.3 to 0.45 ns each at ss.
* The designed trees are later than release 1.2's and draw more clock
  power. The 100 MHz grade's worst setup slack is +0.127 ns, on a
  ``clk_cfg`` to ``clk_dac`` bridge bound; its three tree means lie
  0.293 ns apart at ss against the 0.3 ns limit.
* Crosstalk on the long trunk and reset nets is not checked; their stage
  nets carry the root rule's double spacing.
* The locked workload run cannot drive the 133 MHz shaper at its own
  limit, since its five lanes ask for less than the shaper gives. The
  shaper's slice and swap bounds at 7.5 ns rest on the project's
  slice-rate and swap-gap checks.
* DRC and LVS take the SRAM macros as black boxes.
* SRAM timing rests on the kit's typical views with a 10% derate.
* Metal density is checked only by the kit's deck, which bounds the
  largest density over the block; minimum and windowed density are left
  to the chip's fill.
* The drop is static only.
* The hand-off views have no timing model of shift mode.
* Two mutants survive the sign-off bench in both grades: lane 2's capture
  register, equivalent at LANES = 5, and ``pl_mapper.sv:580``, which
  ``make slice-rate`` catches (``runs/mutant-survivors.rst``). The release
  runs caught 29 of 30 mutants in both grades, and 19 of 20 (100 MHz) and
  18 of 20 (133 MHz) in control logic; the 133 MHz draw took
  ``rrc_shaper.sv:104``, which ``make proof-second-last`` proves
  equivalent and the command counts as a survivor.
