Wittenoom-MOD integration notes
===============================

``wittenoom_mod`` is an L-shaped hard block that is placed beside the
encoder. The encoder sits in the notch cut from the block's upper right
corner and talks to it through the frame port, whose pins face it across
the notch's inner edge. The chip drives three unrelated clocks into the
block's left edge, collects the composite DAC stream at the middle of its
bottom edge, and feeds the supplies at the ends of the met5 straps. This
page gives what the chip team needs to place, clock, feed and test the
block.

The clock figures and the hand-off views belong to the release 1.3
layouts, whose clock trees and datapath reset fan-outs are designed
(``runs/clock-trunks.rst``). Other figures come from the 100 MHz grade's
record run on commit 01923ac (``runs/signoff-100-draws.rst``), whose
layout differs from release 1.0 only in its clock trees, unless a row
names another run.

Outline and pins
----------------

The outline is the polygon below. The notch is a box of 1,254 x 1,275 um,
so the encoder's outline must fit inside it with the chip's own spacing
from the two notch edges. The block's abstract
(``handoff/wittenoom_mod.lef``) cuts its obstructions back to the L, so a
chip-level placer sees the notch as free.

Only the notch's inner edge (x = 1,882 um) carries pins toward the encoder:
the 52 frame pins on met3 and the met5 strap ends. Inside the block the
obstructions over the notch start one wide-metal spacing inside this edge
(0.4 um on met3 and 1.6 um on met5, see ``floorplan.rst``), so the encoder's
wires can reach the frame pins from the notch side without meeting a block
shape. The notch's lower edge (y = 1,558 um) has no pins, and no cell,
pin or wire of the block lies inside the notch (``make pnr-check`` fails
on one).

The frame pins span about 208 um of the inner edge at a pitch of 4.08 um.
The encoder's frame port should face them, so that the 3.5 ns budgets
below are spent on logic rather than wire.

The outline and the pin table are generated from the routed DEF and
included here.

.. include:: integration_pins.inc

Signal pins are 2 um long and end on the die edge. They are 0.3 um wide on
met3 and 0.14 um on met2. Supply pins are 3.2 x 1.6 um met5 strap ends.

Clocks
------

Insertion delay
~~~~~~~~~~~~~~~

Each clock has its own tree from its pin. The chip's trees balance against
the mean arrival at the block's flip-flops, because every port budget below
counts from it. The latest sink includes the SRAM clock pins.

========  =====================  =====================  =====================
clock     ss_100C_1v60 (ns)      tt_025C_1v80 (ns)      ff_n40C_1v95 (ns)
          mean / latest          mean / latest          mean / latest
========  =====================  =====================  =====================
clk_core  4.157 / 4.286          2.294 / 2.369          1.534 / 1.588
clk_dac   3.864 / 4.164          2.118 / 2.291          1.396 / 1.520
clk_cfg   3.967 / 3.975          2.133 / 2.139          1.403 / 1.409
========  =====================  =====================  =====================

The figures are counted from the clock pin to each register's clock pin
as the midpoint of the early and late arrival. They come from ``make
integration-insertion`` (``flow/clock_insertion.tcl`` in the layout tool's
timer, log ``build/integration/insertion_<corner>.log``), which reads the
netlist and SPEF of the hand-off views in ``build/pnr/handoff`` with the
layout flow's SDC. The routed clock checks (``make -f flow/flow.mk
pnr-clock-check-routed``) give the same ss and ff means to 1 ps.

Release 1.3 replaced the trees with designed trunks (``skew_plan.rst``),
which moved every clock latency. Against the views of release 1.2 the
``clk_core`` mean at ss is 0.17 ns later (3.985 to 4.157 ns), ``clk_dac``
0.09 ns later (3.776 to 3.864 ns) and ``clk_cfg`` 0.10 ns later, with
0.06, 0.01 and 0.04 ns at ff. The figures belong to the layout of the
release 1.3 record run (``runs/clock-trunks.rst``). A chip balanced to the
release 1.2 views clocks the block's frame-port registers 0.17 ns late at
ss against its own, which takes that much from the encoder's setup into
``frm_`` inputs and gives it to hold on ``frm_ready`` and ``frm_space``;
it must balance to these figures, which belong to the views in
``handoff/``.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, as ``set_input_delay`` and
``set_output_delay`` give it, and counts from the clock's arrival at the
block's register nearest the domain's mean arrival at every corner (the
reference pin that ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl`` picks).
A launching or capturing flip-flop on the chip therefore sees the budget
when its clock arrives at the same time as the block's mean in the table
above. The figures are set in ``constraints/ports.sdc``,
``constraints/scan.sdc`` and ``constraints/wittenoom_mod.shift.sdc``, and
sign-off holds them no easier than the limits file
(``signoff/wittenoom_mod.limits.toml``) and the ``[[timing.port]]``
entries of ``signoff/wittenoom_mod.toml``. A chip that holds the block as
one cell cannot name that reference pin, so the hand-off SDC of each mode
and corner replaces it by its clock arrival at that corner, which makes
the outputs up to 0.35 ns pessimistic (``runs/handoff-views.rst``). The
hand-off SDCs and timing views of release 1.3 are written from the new
trees, so each budget below now counts from the arrivals in the tables
above; the budgets themselves did not change.

==============================  =====  =========  ===========  ===========
ports                           mode   clock      input (ns)   output (ns)
                                                  max / min    max / min
==============================  =====  =========  ===========  ===========
``frm_`` inputs                 func   clk_core   3.5 / 0
``frm_ready``, ``frm_space``    func   clk_core                3.5 / 0
``dac_i``, ``dac_q``            func   clk_dac                 4.9 / 0
``cfg_`` inputs                 func   clk_cfg    18.0 / 0
``cfg_ack``, ``cfg_rdata``      func   clk_cfg                 18.0 / 0
``scan_in``, ``scan_out``       func   own chain  1.0 / 0      1.0 / 0
every data port                 shift  clk_scan   20.0 / 0     20.0 / 0
==============================  =====  =========  ===========  ===========

The ``frm_`` inputs are ``frm_valid``, ``frm_data``, ``frm_carrier``,
``frm_pls`` and ``frm_start``, and the ``cfg_`` inputs are ``cfg_req``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. In func mode each scan port
is timed against the clock of its own chain, so that none is left
untimed. In shift mode the data ports are ``scan_in``, ``scan_out`` and
every ``frm_``, ``cfg_`` and ``dac_`` port.

Inputs are timed with a sky130_fd_sc_hd__buf_2 driver (buf_4 on the
clocks), and outputs with 10 fF (30 fF on ``dac_i`` and ``dac_q``). Setup
uncertainty is 0.30 ns on ``clk_core``, 0.293 ns on ``clk_dac`` and 1.2 ns
on ``clk_cfg`` and ``clk_scan``, and hold uncertainty 0.05 ns, which the
chip's jitter and skew at the clock pins must stay within. Cells and wires
carry a 5% on-chip derate (``constraints/electrical.sdc``). Every minimum
is 0 ns. An input path on the chip may therefore be as short as zero from
the reference arrival, and on the outputs the chip's own wire delay must
cover the hold time of its capturing flip-flop.

The resets are asynchronous and reach only the reset synchronizers. Their
paths are bounded to 5 ns from the pin (``constraints/crossings.sdc``) and
have no hold check. ``scan_mode`` is static. ``scan_en`` is held constant
in both modes, so its switch is not timed (see Scan).

The DAC bus
~~~~~~~~~~~

``dac_i`` and ``dac_q`` go to the DAC serializer elsewhere on the chip.
The limits file gives them 4.9 ns of the 9.766 ns ``clk_dac`` period
("Composite output to the DAC serializer"), ``constraints/ports.sdc`` sets
it as the output delay, and ``interface.rst`` states it. The block uses
the rest of the period and meets it with room to spare, since the
``dac_out`` group has +2.660 ns of setup slack at ss under the hand-off
SDC (``make views-check`` in the record run). The 4.9 ns belong to the chip
and cover the wire from the bottom edge to the serializer, the
serializer's setup, and any difference between the serializer's
``clk_dac`` arrival and the block's mean arrival. The outputs come
straight from flip-flops, with 30 fF of load assumed. As an example, if
the serializer's clock arrives 0.2 ns before the block's mean and its
setup is 0.1 ns, the 32 wires may take 4.6 ns at ss.

The test clock
~~~~~~~~~~~~~~

In shift mode one 40 ns test clock (``clk_scan``, 25 MHz) drives all three
clock pins, and paths between the three trees, for example where core and
DAC registers meet in the sample buffer, become paths of one clock. A
delay chain at the root of ``clk_cfg`` brings that tree near the two fast
ones (``skew_plan.rst``), and hold repair covers what remains. The ss
means lie 0.46 ns apart (table above), and sign-off's worst hold slack
over both modes and all corners is +0.097 ns, in shift at ff. It assumes that the test clock reaches the three
pins at the same instant, so the skew between the three pins on the chip's
test clock must stay below that margin. Hold buffers on the chip cannot
mend a larger skew, because the paths that it breaks run between the
block's own trees.

Power
-----

The block has no supply ring. The chip feeds ``VDD`` and ``VSS`` at the
ends of the met5 straps, 1.6 um wide at a pitch of 27.6 um with the two
nets alternating every 13.8 um. Every strap runs from the left edge to the
right edge below y = 1,558 um and to the notch's inner edge above it, and
has a 3.2 um pin at each end. The pin table above lists them by edge.
Sign-off's drop analysis puts an ideal source at each strap end, as listed
in ``sources.VDD`` and ``sources.VSS`` of ``signoff/wittenoom_mod.toml``
(written from the layout's grid by ``make power-sources``).

===================  ========  ========  ====================
edge                 VDD ends  VSS ends  y range (um)
===================  ========  ========  ====================
left, x = 1.6        102       103       6.9 to 2,822.1
right, x = 3,134.4   56        57        6.9 to 1,552.5
notch, x = 1,880.4   46        46        1,566.3 to 2,822.1
===================  ========  ========  ====================

The x of a strap end is the centre of its pin. The drop check holds each
rail to 3% of 1.8 V (``ir_drop_pct`` in the limits file), statically, at
the power of the bench's workload at tt.

============================================  ===========  ===========  =============================
case                                          VDD          VSS          source
============================================  ===========  ===========  =============================
every strap end fed, sign-off                 0.610%       0.601%       ``runs/release-1.3.rst``
                                              (11.0 mV)    (10.8 mV)    (release run)
notch edge unfed, same layout                 0.622%       0.611%       ``runs/ir-notch-unfed.rst``
                                              (11.2 mV)    (11.0 mV)    (``make ir-notch-unfed``)
============================================  ===========  ===========  =============================

With every feed, the worst drop lies in the lane band near the bottom
edge, which the left and right feeds serve. Without the notch edge the
upper bar is fed from the left alone, and its worst drop rises from 0.30%
to 0.62%, at the elbow below the notch (x = 1,650 to 1,700 um), just above
the lane band's 0.61%. The encoder may therefore cover the notch edge. Every strap end on the left and right
edges must be fed, and the drop of the chip's own grid up to them comes on
top of these figures.

Reset and start-up
------------------

Each domain has an asynchronous, active-low reset (``rst_core_n``,
``rst_dac_n``, ``rst_cfg_n``), asserted at once and released through a
two-flop synchronizer on its own clock. The core and DAC datapaths are
reset by either ``rst_core_n`` or ``rst_dac_n``, the registers written
through the register port only by their own domain's reset, and the
register port only by ``rst_cfg_n``. A release therefore takes effect on the
second edge of the domain's clock, so the clocks must run while the resets
are released. The other domain's datapath enters reset on the second edge
of its own clock after the pin falls, so ``rst_core_n`` and ``rst_dac_n``
must each stay low for at least two cycles of ``clk_core`` and two of
``clk_dac``. ``frm_ready``, ``dac_i`` and ``dac_q`` fall with either pin.

A start-up goes as follows:

#. Hold ``scan_mode`` and ``scan_en`` at 0 and all three resets low while
   the supplies and the three clocks settle. The four-state reset check
   holds them for 200 ns (``runs/xprop.rst``), at least five cycles of
   each clock.
#. Release the resets in any order. While ``rst_core_n`` or ``rst_dac_n``
   is low, ``dac_i``, ``dac_q`` and ``frm_ready`` are 0, and ``cfg_ack``
   stays 0 while ``rst_cfg_n`` is low. A carrier enabled while the core
   datapath is in reset takes words from the first cycle in which
   ``frm_ready`` is 1.
#. ``frm_ready`` rises on the second core cycle after the core datapath
   leaves reset, and the sample counter starts from 0 once both
   ``rst_core_n`` and ``rst_dac_n`` are high.
#. Software writes the symbol table, the carrier and lane registers, and
   arms the lanes with a START some way ahead of COUNT
   (``interface.rst``). The outputs stay 0 until a lane plays.

Register port across domain resets
----------------------------------

The register port on ``clk_cfg`` reaches the core and DAC registers over
bridges with two-flop synchronizers each way. A transfer is a four-phase
level handshake: the controller raises ``cfg_req`` with the other request
inputs held, the block raises ``cfg_ack``, the controller drops
``cfg_req``, and the block drops ``cfg_ack``. A core register takes about
4 core and 4 register cycles.

======================================  =============================================
case                                    outcome
======================================  =============================================
access to a core register while         waits, and completes exactly once after that
``rst_core_n`` is low, or to a DAC      reset is released. The other reset does not
register while ``rst_dac_n`` is low     delay it
``rst_cfg_n`` during a transfer         the request is dropped, and a write into the
                                        core or DAC has taken effect once or not at
                                        all
``rst_core_n`` alone                    core registers reset, every carrier disabled,
                                        both datapaths reset, DAC registers kept
``rst_dac_n`` alone                     DAC registers reset, every lane disarmed, both
                                        datapaths reset, core registers kept
register port in reset                  ``cfg_ack`` stays 0
address that no register decodes        reads 0, writes are ignored
======================================  =============================================

The controller must hold the request inputs until it sees ``cfg_ack`` and
keep ``cfg_req`` low until ``cfg_ack`` has fallen. A waiting access holds
the port, which takes no other transfer meanwhile, so software that holds
``rst_core_n`` or ``rst_dac_n`` low should leave that domain's registers
alone until the reset is released.

Scan
----

Every flip-flop is a scan flip-flop, stitched in the layout into 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``. No chain crosses a clock
domain. Chains that pass from one clock-gate branch to another hold the
bit of the earlier branch in a lock-up latch (sky130_fd_sc_hd__dlxtn_1,
named ``scan_lockup_*``). The lengths below come from the stitch report of
the released layout (``build/scan/chains.txt``, written by
``flow/wittenoom_mod/scan_stitch.tcl``).

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A lock-up latch adds
no shift cycle, so the longest chain sets a load at 1,066 test clock
cycles, or 42.6 us at 25 MHz.

=======  ========  ====================  ===================
chains   domain    length (flip-flops)   lock-up latches
=======  ========  ====================  ===================
0 to 5   clk_core  1,065 or 1,066        one, in chain 3
6 to 14  clk_dac   1,043 or 1,044        one each in chains
                                         7, 9, 10, 11 and 13
15       clk_cfg   120                   none
=======  ========  ====================  ===================

The 15,907 scan flip-flops split into 6,392 on ``clk_core``, 9,395 on
``clk_dac`` and 120 on ``clk_cfg``, and each domain has chains in
proportion to its flip-flops.

The test inputs work as follows:

* ``scan_mode`` = 1 selects test mode. It bypasses the reset synchronizers,
  so each reset pin acts on its registers at once, and it must stay 1
  through shift and capture.
* ``scan_en`` = 1 shifts and opens every clock gate, and ``scan_en`` = 0
  with ``scan_mode`` = 1 captures. It drives a tree of 1,715 buffers and
  inverters in 32 levels (``build/pnr/logs/scan_stitch.log``),
  whose delay neither mode times (see the last section).
* The tester holds every reset high during shift, and drives the 40 ns
  test clock into ``clk_core``, ``clk_dac`` and ``clk_cfg`` together.
* In normal operation ``scan_mode`` and ``scan_en`` are tied to 0, and
  ``scan_out`` shows the state of each chain's last flip-flop, which has
  no meaning.

The tester gets 20 ns of the 40 ns test clock on every ``scan_`` port and
on the functional ports in shift mode (``constraints/wittenoom_mod.shift.sdc``,
``[[timing.port]]`` with ``modes = ["shift"]`` in the sign-off
configuration). ``runs/scan-shift.rst`` shows every chain shifting a
marked pattern through at exactly its length, and ``make scan`` on the
finished netlist of the record run passed 16 of 16.

Hand-off views
--------------

The committed views lie in ``handoff/``, and sign-off's ``rebuilt`` check
holds them equal to a fresh build. The GDS, the netlist and the parasitics
are built but not committed. The corners are ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, with the max, nominal and min extraction rules.
``runs/handoff-views.rst`` records the read-back of the release run; in
the record run every port group lay within 7 ps of the flat block.

=================================================  ==================  ==============  ======================================
file                                               corner and mode     make target     checked by
=================================================  ==================  ==============  ======================================
``handoff/wittenoom_mod.lef``                      none                ``make views``  abstract line of ``make views-check``,
                                                                                       sign-off ``rebuilt``
``handoff/wittenoom_mod.<corner>.lib``             each corner, func   ``make views``  ``make views-check`` (within 20 ps),
                                                                                       sign-off ``rebuilt``
``handoff/wittenoom_mod.func.<corner>.sdc``        each corner, func   ``make views``  ``make views-check``, sign-off
                                                                                       ``rebuilt``
``handoff/wittenoom_mod.shift.<corner>.sdc``       each corner, shift  ``make views``  sign-off ``rebuilt`` only
``build/pnr/final.gds``                            none                ``make final``  sign-off ``drc`` and ``lvs``          
``build/pnr/handoff/wittenoom_mod.v``              none                ``make views``  flat side of ``make views-check``,
                                                                                       ``make equiv-routed`` (on ``final.v``
                                                                                       of the same database)
``build/pnr/handoff/wittenoom_mod.<corner>.spef``  each corner         ``make views``  flat side of ``make views-check``,
                                                                                       ``pnr-clock-check-routed`` (ss,
                                                                                       ff), ``make integration-insertion``
=================================================  ==================  ==============  ======================================

The Liberty views are timing models of func mode. Shift mode has none, so
the chip times scan shift on the netlist with its parasitics under the
shift SDC.

133 MHz grade
-------------

The 133 MHz grade is the same block with ``clk_core`` at 7.5 ns. Outline,
pins, supplies, reset order, register access and scan are as above, and
so are the port budgets, whose setup uncertainty on ``clk_core`` is
0.225 ns (3% of the period). Its views are in ``handoff/g133/`` and carry
the same cell and library names as the 100 MHz grade's, so a chip holds
one grade or the other.

========  =====================  =====================  =====================
clock     ss_100C_1v60 (ns)      tt_025C_1v80 (ns)      ff_n40C_1v95 (ns)
          mean / latest          mean / latest          mean / latest
========  =====================  =====================  =====================
clk_core  3.960 / 4.076          2.188 / 2.245          1.462 / 1.506
clk_dac   4.074 / 4.306          2.233 / 2.355          1.482 / 1.563
clk_cfg   4.104 / 4.109          2.225 / 2.232          1.467 / 1.473
========  =====================  =====================  =====================

The figures come from ``make integration-insertion GRADE=133`` on the
layout of the grade's release 1.3 record run. The datapath reset
synchronizers are no longer clocked early, since their fan-outs now meet
recovery at 7.5 ns with zero offsets. Against release 1.2 the
``clk_core`` mean at ss is 0.36 ns later (3.604 to 3.960 ns), ``clk_dac``
is 0.004 ns earlier and ``clk_cfg`` 0.34 ns later, with 0.16, 0.01 and
0.07 ns at ff. A chip balanced to the release 1.2 views of this grade
clocks its encoder 0.36 ns early against the block's frame-port registers
at ss, which takes that much from hold on ``frm_ready`` and ``frm_space``;
it must balance to these figures, which belong to the views in
``handoff/g133/``.

==========================================  ===========  ===========
figure                                      100 MHz      133 MHz
==========================================  ===========  ===========
power on the workload, tt                   227.6 mW     257.8 mW
static drop, every strap end fed, VDD       0.610%       0.618%
static drop, every strap end fed, VSS       0.601%       0.607%
==========================================  ===========  ===========

The figures are those of the release 1.3 release runs
(``runs/release-1.3.rst``). The faster core adds 30 mW, and the drop
stays a fifth of the 3% limit. With the notch edge unfed (``make
ir-notch-unfed GRADE=133``) the worst drop moves to the elbow below the
notch and reads 0.733% on VDD and 0.713% on VSS
(``runs/ir-notch-unfed.rst``).

Eight-lane derivative
---------------------

The derivative ``wittenoom_mod_l8`` is the same block at LANES = 8 with
``clk_core`` at 10 ns: eight carriers, eight lanes and an 8-bit
``frm_space``. Its ports, registers, reset order and scan are those above;
only the outline, the pin positions, the clock latencies and the power
differ. Its views are in ``handoff/l8/`` and carry the same cell and
library names as the grades', so a chip holds one configuration. All
figures in this section belong to the layout of the release 1.4 runs
(``runs/release-1.4.rst``).

The outline keeps the grades' width and the encoder's notch and grows
256 um in height (``floorplan.rst``, Eight-lane derivative). The notch's
lower edge is at y = 1,814 um, and the notch's inner edge at x = 1,882 um
carries the frame pins as in the grades. The table is generated from the
derivative's routed DEF (``make integration-tables GRADE=l8``).

.. include:: integration_pins_l8.inc

========  =====================  =====================  =====================
clock     ss_100C_1v60 (ns)      tt_025C_1v80 (ns)      ff_n40C_1v95 (ns)
          mean / latest          mean / latest          mean / latest
========  =====================  =====================  =====================
clk_core  4.238 / 4.496          2.332 / 2.459          1.557 / 1.648
clk_dac   4.015 / 4.235          2.186 / 2.325          1.435 / 1.539
clk_cfg   4.230 / 4.332          2.276 / 2.332          1.493 / 1.522
========  =====================  =====================  =====================

The figures come from ``make integration-insertion GRADE=l8`` on the
derivative's hand-off views. Against the 100 MHz grade the ``clk_core``
mean at ss is 0.08 ns later and ``clk_dac`` 0.15 ns later, so a chip
balances to these figures and not to the grade's. The ``clk_dac`` tree
has a clock buffer chain at its root that brings its mean within 0.3 ns of
``clk_core``'s (``skew_plan.rst``).

The supplies are fed at the met5 strap ends as in the grades: 111 ``VDD``
and 112 ``VSS`` ends on the left edge (y = 6.9 to 3,070.5 um), 65 and 66
on the right edge (up to y = 1,800.9 um) and 46 each on the notch's inner
edge (x = 1,880.4 um, y = 1,814.7 to 3,070.5 um), as listed in
``signoff/wittenoom_mod_l8.toml``.

==============================================  ==========================
figure                                          derivative
==============================================  ==========================
power at tt, locked workload (three carriers)   235.8 mW (clock 44.9 mW)
power at tt, eight carriers at R = 9            346.4 mW (clock 65.3 mW)
static drop, locked workload, VDD / VSS         0.448% / 0.448%
static drop, eight carriers, VDD / VSS          0.902% / 0.899%
==============================================  ==========================

The locked-workload figures come from the derivative's release 1.4 record
run, the eight-carrier ones from ``make power-eight-carriers GRADE=l8`` on
the same layout (the eight-carrier bench's full-load window, 79,180 to
362,220 ns). The worst drop on eight carriers lies in the lane band near
(1,500, 370) um. The chip should plan for the eight-carrier figure.

Estimates and unchecked items
-----------------------------

The following rest on estimates, or were not checked by any run named on
this page:

* SRAM timing. The kit's SRAMs have a typical Liberty view only
  (TT_1p8V_25C), which every corner uses. Their cell delays carry a 10%
  derate instead of the 5% of the standard cells
  (``constraints/electrical.sdc``), which is an estimate of the slow and
  fast corners, not a characterization. Their 0.04 ns slew limit on address
  and mask pins, the last point of their own tables, is replaced by the
  0.75 ns of the SDC (``[[timing.macro_pin]]`` in the sign-off
  configuration).
* SRAM internals. DRC and LVS take the macros as black boxes, so only
  their abstracts and pins are checked.
* Metal density. The block has no metal fill. The kit's density deck,
  which bounds only the largest density over the block, passes on both
  grades (``make density``, ``runs/density.rst``: met1 23%, met2 12%,
  met3 7.5 to 7.7%, met4 10%, met5 12%). No minimum density and no
  windowed density was checked. The chip's fill must bring every layer to
  the kit's density rules, and the fill's parasitics are not in the SPEF.
* Drop analysis. The IR figures are static, at the workload's power at tt,
  with ideal sources at the strap ends. The chip's own grid up to those
  ends, dynamic drop and electromigration are not included.
* Power. The 227.6 mW (257.8 mW at 133 MHz) of sign-off is the tt figure
  on the bench's workload. No other corner or workload was run.
* Scan capture and ``scan_en``. Only func and shift are timed. The capture
  cycle (``scan_mode`` = 1, ``scan_en`` = 0) is not a mode of the SDC, and
  the switch of ``scan_en`` between shift and capture is timed in neither
  mode. Until it is timed, the tester should change ``scan_en`` a whole
  test clock period before the next active edge. The shift runs of
  ``runs/scan-shift.rst`` have no cell delays, so the lock-up latches were
  only seen to pass data.
* Insertion delay at tt. The tt figures come from the project's own
  report on the hand-off SPEF (``make integration-insertion``), not from a
  sign-off check. Its ss and ff figures match those of
  ``pnr-clock-check-routed`` to 1 ps.
* GDS. The GDS holds mask layers only. The routing blockages of the
  layout database, the notch's among them, are not streamed, so a tool that
  reads the GDS alone does not see the notch as blocked.
* Hand-off views. Shift mode has no timing model, and the ``rst_`` and
  ``scan_`` ports are not in the read-back of ``make views-check``
  (``runs/handoff-views.rst``).
