Wittenoom-MOD floorplan
=======================

``wittenoom_mod`` is an L-shaped block that wraps around the encoder, whose
frozen outline takes a notch out of the upper right corner. The eleven SRAMs
form three rows across the lower part and a 2x2 block in the upper bar, the
lanes fill the band along the bottom edge, and the mapper, scheduler and
shaper sit in the elbow between the upper bar and the macro rows. This page
gives the sizes and how they were derived. The scripts are in ``flow/``,
and ``flow/check_floorplan.py`` holds every placed layout to the rules
below.

.. image:: layout.png

The picture is the routed 100 MHz layout of release 1.3 (layout of
commit da6efc8, ``make -f flow/flow.mk pnr-picture-routed``) after the ECO
stage and before fill. The eleven SRAMs are pink under their instance names, the
signal wires on met1 to met4 are drawn in the viewer's layer colours, and
the notch is the dark box at the upper right, which no wire enters. The
supply grid, met5, and the tap and filler cells are hidden. The wiring is
densest in the lane band along the bottom edge and in the elbow under the
IB block, and long vertical bundles run through the channels between the SB
banks and beside MT, where the nets between the lanes and the rest of the
block cross the macro rows. The pin groups show on the left edge and at the
middle of the bottom edge, while the frame pins on the notch's inner edge
are too small to see at this scale. ``make -f flow/flow.mk
pnr-picture-routed`` draws it from ``build/pnr/12_eco.def`` with
``flow/wittenoom_mod/picture_routed.tcl`` (``PNR_PICTURE_STAGE`` picks
another stage). The placement density and the global route's congestion of
the placed layout are drawn by ``make pnr-picture`` and ``make
pnr-congestion``.

Outline
-------

The die is the polygon (0, 0) (W, 0) (W, Y) (X, Y) (X, H) (0, H), so the
notch is the box from (X, Y) to (W, H). The notch is the encoder's frozen
1,254 x 1,275 um, 40% of the grades' width and 45% of their height. The
core is the same L drawn 5 um inside the die. The router takes the polygon
as it is, so rows, straps and pins follow the notch. The polygon die also brings a
placement blockage and an obstruction on every layer over the notch, so
that a tool that reads only the bounding box keeps out of it too.

These obstructions are drawn again so that they start one wide-metal
spacing inside the notch edge: 0.17 um on li1, 0.28 um on met1 and met2,
0.4 um on met3 and met4, 1.6 um on met5, and a cut layer's own spacing
(``notch_spacing`` and ``redraw_notch_obstructions`` in
``flow/wittenoom_mod/setup.tcl``). The frame pins and the met5 strap ends
on the notch's inner edge then keep the edge without touching an
obstruction, which the router counted as a short, and the strip is too
narrow for any other shape. Reading a DEF brings back the obstructions on
the edge, so the floorplan and the global route stage both draw them again.

Utilization is the area of the standard cells (logic, flip-flops, buffers
and taps) and the macros over the area of the L-shaped core. Filler and
decap cells do not count. The target is 56% with the layout as placed,
that is after the scan swap, the taps and placement's own repair.

=============================  ==================  ==================
quantity                       first outline       current outline
=============================  ==================  ==================
bounding box W x H             3,100 x 2,800 um    3,136 x 2,833 um
notch W - X by H - Y           1,240 x 1,260 um    1,254 x 1,275 um
inner corner (X, Y)            (1,860, 1,540)      (1,882, 1,558)
L-shaped die                   7.118 mm2           7.285 mm2
L-shaped core                  7.059 mm2           7.226 mm2
macros                         2.942 mm2           2.942 mm2
cells as placed                0.97 mm2 (plan)     1.104 mm2
utilization                    55% (plan)          56.0%
=============================  ==================  ==================

The first outline was planned for 0.97 mm2 of cells. The block is built
with LANES = 5, whose synthesized netlist has 0.866 mm2 in 82,773 cells.
Placement adds the scan flip-flops, the repair buffers and the taps, and
measured 1.104 mm2 on a trial outline. Both sides of the first outline
were scaled by the same factor s until::

    cells + macros = 0.56 x core(s)

where core(s) = 7.118 s^2 - 0.059 s mm2 (the L less its 5 um margin),
which gives s = 1.0117 and an outline of 3,136 x 2,833 um, rounded to whole
microns. The taps grow with the core, which the next placement measured:
56.00%. The outline is set by ``die_width`` and ``die_height`` in
``flow/wittenoom_mod/setup.tcl`` (or ``PNR_DIE_WIDTH`` and
``PNR_DIE_HEIGHT``), and every macro, pin and fence position follows from
it. At LANES = 8 the same rule gave 3,306 x 2,986 um for 1.552 mm2 of
cells.

The check allows 56% plus or minus 1.0 point. One point of utilization is
0.080 mm2, or about 5% of the cell area. Across the floorplan trials on this
netlist the placed cell area moved by under 1%, and rounding the outline to
whole microns moves utilization by 0.03 points, so the check passes those
and fails an RTL change of more than about 5% of the cells. The outline is
then derived again as above.

The SB row sets the smallest outline. Four banks with their channels and a
30 um keep-out at each end need 3,062 um, so the width cannot fall below
that whatever the cell area.

Eight-lane derivative
---------------------

The derivative (``GRADE=l8``) places 1.572 mm2 of cells at LANES = 8. It
keeps the grades' width of 3,136 um, so the trunks reach no farther
across, and takes all of its added area as height in the lower bar. With
the notch fixed, the L-shaped core at 56% gives::

    (3,136 - 10)(H - 10) - 1,254 x 1,275 = (1.552 + 2.942) / 0.56 mm2

so H = 3,089 um and a bounding box of 3,136 x 3,089 um (9,687,104 um2),
where 1.552 mm2 was the planned cell area with taps and 2.942 mm2 the
macros. The placed layout of release 1.4 measured 56.24%. The flow and the check take the
notch as the encoder's fixed 1,254 x 1,275 um in every configuration; the
grades' 40% and 45% round to exactly that size, so their layouts did not
move. ``PNR_DIE_HEIGHT`` sets the height, and every macro rule below,
counted from the notch, puts the macros 255.3 um higher than in the grades
(the 6.9 um grid rounds the 256 um). The lane band grows from about 560 to
816 um, with lanes c and c + 4 side by side under bank c mod 4.

Five placement rules of the derivative come from its layouts
(``runs/derivative-l8.rst``), each set by a variable of ``flow/flow.mk``
for ``GRADE=l8`` alone:

* ``clk_dac`` and ``rst_dac_n`` sit 289 um below the SB row, as in the
  grades, rather than halfway up the taller band. The farthest DAC tap then
  lies 2,962 um from the pin, as in the grades, and the trunk keeps three
  levels; from halfway up it lay 3,090 um away and took a fourth.
* The lane adder is fenced to the middle 1,200 um of the 120 um band along
  the bottom edge, and each lane's output registers join its own fence.
  Cells of no fence stay out of the lane fences, and with eight lanes the
  adder and the output registers otherwise went above the SB row.
* The DAC register file, the sample buffer's registers that ``clk_dac``
  clocks (its read scheduler, the write pointers' synchronizers and the
  read capture, 725 in all) and the cone in front of them are fenced to a
  55 um strip across the band's width, between the lane fences and the
  read faces' capture strips, and to the bottom edge beside the adder's
  fence. Fenced over the whole band, the register file packed under SB1
  and SB2 over the lanes' own cells; left free, about 370 of the sample
  buffer's registers sat above the SB row and took their clock and reset
  through the channels between banks.
* Each lane's clock gate is placed at its column's middle, at the
  ``clk_dac`` pin's height, so the DAC trunk's taps do not follow the
  placer: lane 7's gate lies 2,935 um of trunk from the pin, inside SB3's
  read face at 2,962 um.
* Clock leaf clusters and reset fan-out parts are split at the SB row's
  middle before they are halved, so that no leaf or reset net spans the
  row.

The core reset synchronizer is placed 528 um below the notch's lower edge
and 800 um from the left edge, which is (800, 1,030) in the grades and
(800, 1,286) in the derivative.

Macros
------

Every face of the kit's 1rw1r SRAMs carries signal pins. Port 0 has its data
on the bottom face and its control on the left face, port 1 its data on the
top face and its control on the right face (in R0). Each macro is turned so
that its read port faces the logic that reads it, and its read face has a
15 um strip of open rows for the capture registers.

=======  =================================  ======  ====================  ===========
macro    instance                           orient  lower left (um)       read face
=======  =================================  ======  ====================  ===========
IB0      ``u_input_buffer.u_ib0.u_sram``    MX      (499.56, 2,040.66)    bottom
IB1      ``u_input_buffer.u_ib1.u_sram``    MX      (1,244.76, 2,040.66)  bottom
IB2      ``u_input_buffer.u_ib2.u_sram``    MX      (499.56, 2,523.66)    bottom
IB3      ``u_input_buffer.u_ib3.u_sram``    MX      (1,244.76, 2,523.66)  bottom
MT       ``u_symbol_table.u_mt.u_sram``     R0      (30.36, 1,185.06)     top
CS0      ``u_context_store.u_cs0.u_sram``   R180    (2,045.16, 1,204.10)  bottom
CS1      ``u_context_store.u_cs1.u_sram``   R180    (2,597.16, 1,204.10)  bottom
SB0      ``u_sample_buffer.u_sb0.u_sram``   MX      (30.36, 667.56)       bottom
SB1      ``u_sample_buffer.u_sb1.u_sram``   MX      (803.16, 667.56)      bottom
SB2      ``u_sample_buffer.u_sb2.u_sram``   MX      (1,575.96, 667.56)    bottom
SB3      ``u_sample_buffer.u_sb3.u_sram``   MX      (2,348.76, 667.56)    bottom
=======  =================================  ======  ====================  ===========

The 512x32 macros measure 683.1 x 416.54 um and the 256x32 ones 479.78 x
397.5 um. The floorplan script finds them by master and by the wrapper's
instance name, and places them by these rules:

* The MT and CS row hangs 40 um below the notch's lower edge, MT 30 um from
  the left edge and CS0 40 um right of the notch's inner corner.
* The SB row sits a 100 um band below the MT and CS row, from 30 um off the
  left edge. It is mirrored, so port 0 faces up to the shaper and port 1
  down to the lanes.
* The IB block keeps 40 um from the top edge and from the notch's inner
  edge. Its read ports face down to the mapper, so the upper pair reads
  into the channel between the rows.
* A macro keeps at least 30 um from any edge, so no row next to it is
  narrower than 14 um and every row gets its taps.
* Channels are at least 60 um. Between the SB banks they are about 90 um,
  because every net between the lanes and the rest of the block passes the
  SB row there. With 60 um channels the global route lacked 4,559 tracks,
  nearly all in those channels, and with 90 um it lacks 160.
* Left edges lie on the 27.6 um strap pitch counted from x = 30.36 um, and
  top edges 0.8 um above a multiple of 6.9 um, where SRAM pins routed cleanly
  on other sky130 blocks. Everything is on the 5 nm manufacturing grid.

Channels and fences
-------------------

Channels between macros, and the keep-outs between macros and the edges,
carry soft placement blockages. Global placement then keeps logic out of
them, while repair can still put buffers there. The 15 um strips at the read
faces stay open.

Each lane is fenced during global placement into a column of the lane
band, from 120 um above the bottom edge to the capture strip under the
banks. The columns split the band evenly in the banks' order (lane c reads
bank c mod 4), so at LANES = 5 lanes 0 and 4, which share SB0, take the
first two columns and lanes 1 to 3 the other three. Giving both of SB0's
lanes the half-columns under SB0 alone packed that corner far denser than
the rest of the band. The fence holds the lane's registers and the logic cone
that drives them, which the script traces through the netlist because a flat
netlist names only the registers after their module. The lanes' output
registers stay free, so the lane adder and its output registers can take
the 120 um band along the bottom edge. Without fences the placer pulled
lanes 0 and 1 up to the register port and spread the gain multipliers over
a millimetre, which cost 3.2 ns. The fences are removed after global
placement, because repair buffers belong to no fence and legalisation would
push them out.

Pins
----

Signal pins are 2 um long and sit on met3 on the vertical edges and on met2
on the bottom edge.

=======================================  =========================  ========================
ports                                    edge                       place
=======================================  =========================  ========================
``frm_*``                                notch's inner edge, x = X  centred between Y and
                                                                    the IB block, 4.08 um
                                                                    apart
``dac_i``, ``dac_q``                     bottom                     centred on W / 2, 4.6 um
                                                                    apart
``clk_dac``, ``rst_dac_n``               left                       middle of the lane band
``clk_core``, ``rst_core_n``             left                       band between the SB row
                                                                    and MT
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``,   left                       centred in the upper bar,
``scan_*``                                                          4.08 um apart
=======================================  =========================  ========================

Each clock enters at the band where its logic is, so each tree starts close
to its registers.

Power grid
----------

The grid has met1 rails along the rows, met4 straps upright and met5 straps
across, both 1.6 um wide at a pitch of 27.6 um. The pitch is four times
6.9 um and thirty met4 tracks, so macro edges on it line up with the grid.
The met4 straps sit 6.9 um and 20.7 um past each pitch point, clear of the
macros' left edges. Each SRAM's supply ring has met4 bars on both sides,
which the met5 straps cross and join. Signals use met1 to met4 only, and the
grid uses met4 and met5.

The met5 straps run from edge to edge and are the block's supply pins. Each
strap has a pin 3.2 um long at each end, on the left edge and on the right
edge or the notch's inner edge, which is where the chip feeds the block and
where the drop analysis puts its sources. The supply nets are ``VDD`` and
``VSS``.

Taps and scan flip-flops
------------------------

sky130_fd_sc_hd__tapvpwrvgnd_1 taps stand every 27.6 um along each row,
staggered by half that from one row to the next, so every cell lies within
15 um of a tap on both wells. Rows are cut 5 um around each macro.

Every flip-flop is swapped for its scan twin after the floorplan (dfrtp to
sdfrtp, dfxtp to sdfxtp, edfxtp to sedfxtp and so on, at the same drive).
Until the chains are stitched, each SCE pin is on ``scan_en``, its final
net, and each SCD pin on the flip-flop's own output. The flip-flop then
holds its state while shifting, and no tie cells are spent on pins that
stitching reconnects.

Checks
------

``make pnr-check`` runs ``flow/check_floorplan.py`` on
``build/pnr/placed.def``. It reads only the DEF and the kit's LEF files, and
fails on any of these:

* the die is not an L whose notch is the encoder's 1,254 x 1,275 um, or
  utilization is off 56% by more than 1.0 point,
* an instance is unplaced, or a cell, pin or wire lies in the notch,
* a macro is missing, turned otherwise than in the table, outside the L
  core, off the grids, closer than 30 um to an edge or overlapping another,
* two facing macros are less than 60 um apart, or a channel under 150 um is
  less than half covered by soft blockages,
* a port is not on its edge, a signal pin or wire is above met4, or a supply
  pin is not a met5 strap end on a side edge.
