Router markers at the notch edge
================================

The router's own check on the layout of commit 0f50434 ended with 104
shorts on met3, two at each of the 52 ``frm_`` pins on the notch's inner
edge (x = 1882 um), and its rule check listed 92 more, VDD and VSS shorts
on met5 at the same edge that the router does not count. Sign-off's routing
check passed on that layout, but the markers sat exactly on the edge that
abuts the encoder.

Cause
-----

The pin shapes and the met5 strap ends stop on the notch edge, and so did
two sets of obstructions over the notch. The floorplan script drew its own
blockage with obstructions on met1 to met4, and the polygon die brings a
placement blockage and an obstruction on every layer (wells, li1, met1 to
met5 and the cuts), both from the floorplan and again whenever a DEF is
read, as the global-route stage does. A pin that touches an obstruction on
its own layer is a short to the router. A router experiment on the
global-routed database of 0f50434 showed the cause: with every obstruction
over the notch removed, the detailed route and the rule check both ended at
0, with no wire or via inside the notch (2,433,901 route points read back
from the DEF). With the obstructions moved right by the layer's minimum
spacing, 104 met3 spacing faults were left, because an obstruction is a wide
shape and the kit asks 0.4 um on met3 for shapes over 3 um wide.

Fix
---

``redraw_notch_obstructions`` in ``flow/wittenoom_mod/setup.tcl`` removes
the obstructions and draws one on each routing and cut layer from the notch
edge plus the wide-shape spacing of that layer (li1 0.17 um, met1 and met2
0.28, met3 and met4 0.4, met5 1.6, a cut its own spacing) to the die's
corner. The floorplan stage calls it after the die is made, and the
global-route stage after it reads the DEF. The pins keep their place on the
edge, no wire fits in the strip, and the placement blockage stays as it was.

Result
------

The layout was rebuilt from the floorplan on the same netlist
(``make -f flow/flow.mk pnr-final pnr-views pnr-clock-check-routed``).

==============================  ===============  ===============
router check                    0f50434          this change
==============================  ===============  ===============
detailed route, last round      104 (met3)       0
rule check (check_drc)          196              0
wiring faults                   0                0
worst setup, routed (ss)        +0.59 ns         +0.33 ns
worst hold, routed (ff)         +0.09 ns         +0.11 ns
total wire length               4,644,018 um     4,813,924 um
==============================  ===============  ===============

Setup and wire length moved because placement started from a slightly
different floorplan database, which changes the placer's path. The whole
sign-off on this layout has the final figures.

The abstract LEF of the rebuilt layout (``make views``) still puts the 52
frame pins on the notch edge, facing the encoder, as met3 rectangles from
x = 1880 to 1882 um (``frm_valid`` at y = 1618.59 to 1618.89 um). Its
obstructions are the two boxes of the L on every layer, none inside the
notch, and ``make views-check`` reads the same at every corner::

  PASS tt_025C_1v80 lef: 16 obstructions outside the notch, 203 signal pins on the edges, VDD 204 and VSS 206 met5 shapes

The pending row ``router_markers`` is removed. The route check of
``.ci/run`` now also holds the rule check's count to zero, and its case
in ``tests/cases`` carries the rule check's line.
