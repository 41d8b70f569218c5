Metal density of both grades
============================

The block has no metal fill, and sign-off's DRC reads no density rule.
``make density`` runs the kit's density deck
(``sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc``) in KLayout on
the final GDS through ``flow/density_check.py``. The deck takes the area
of li1 and met1 to met5 (drawing, pin and fill data types) over the area of
the boundary layer 235/4 and marks a layer whose clear area, one less the
density, is under its minimum: 40% on li1 and met1 to met4, 24% on met5.
The script reads each layer's figure from the deck's log and the markers
from its report, and fails on a marker, a missing figure, an unreadable
report or a failed deck run. ``make case-density`` runs it on a
100 x 100 um block whose met1 covers 70%, which must fail (``FAIL m1:
density 70.0%`` and one ``m1.pd.1d`` marker); it does.

Runs of 2026-12-21 on the final GDS of the clean checkout of 01923ac, the
layouts of the record runs (``runs/signoff-100-draws.rst``,
``runs/signoff-133.rst``); 244 s and 225 s of the deck, one thread each:

==========  ===============  ===============  ========================
layer       100 MHz          133 MHz          clear area at least
==========  ===============  ===============  ========================
li1         50.7%            50.6%            40% (li1.pd.1d)
met1        23.0%            23.0%            40% (m1.pd.1d)
met2        12.1%            12.2%            40% (m2.pd.1d)
met3         7.7%             7.5%            40% (m3.pd.1d)
met4        10.3%            10.4%            40% (m4.pd.1d)
met5        11.6%            11.6%            24% (m5.pd.1d)
==========  ===============  ===============  ========================

Both read ``PASS density: every layer within the deck's limits, no
marker``.

What this does not cover: the deck checks only the largest density (the
least clear area) over the whole block. No minimum density and no density
in windows was checked, and met3 at 7.5% is sparse. The chip's fill must
bring each layer to the kit's rules over the chip, and its parasitics are
not in the block's extracted figures.
