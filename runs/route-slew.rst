Slew after routing
==================

After the scan enable tree was buffered, sign-off's electrical check still
found a few pins over the SDC's 0.75 ns max transition at ss. Each is on a
long net that the global-route repair saw under the limit: sign-off
extracts the routed wires and reads 5% to 13% more slew than the
global-route estimate on them. The first net ran about 900 um along the
bottom band, where global routing is tightest, and the later ones along
the left edge from a port buffer.

Three settings of the global-route repair were tried, each from the same
post-tree database, and checked each with
``signoff run ... --only electrical``:

=======================================  ===========  ==========  ===========  ==========
repair_design at global route            pins over    worst slew  setup slack  hold slack
=======================================  ===========  ==========  ===========  ==========
no margin                                6            0.790 ns    +0.58 ns     +0.10 ns
10% slew and capacitance margin          4            0.828 ns    +0.59 ns     +0.09 ns
10% margin, wires at most 600 um         2            0.845 ns    +0.28 ns     +0.13 ns
20% margin, wires at most 400 um         2            0.802 ns    +0.11 ns     +0.11 ns
=======================================  ===========  ==========  ===========  ==========

Slack is the flow's own after detailed routing, over both modes at ss and
ff. Each tighter setting fixed the nets it was aimed at and left a new long
net over the limit elsewhere, while it cost setup slack, so the flow keeps
the 10% margin. The remaining pins are left to an ECO on the routed
database, where the extracted wires are known.
