Wittenoom-MOD release 1.4
=========================

Release 1.4 adds the eight-lane derivative ``wittenoom_mod_l8``: the
release RTL at LANES = 8, at 100 MHz, on a 3,136 x 3,089 um outline around
the encoder's fixed notch, under its own locked limits. The two grades of
release 1.3 stay as released: from the same clean checkout their netlists,
layouts, GDS and hand-off views rebuilt equal to release 1.3's, so their
release 1.3 sign-off stands (``runs/release-1.4.rst``).

=============  ==============================================  ==============================================
config         record run (``--record``, commit 4c1cb52)       release run (``--release``, commit e1c96da)
=============  ==============================================  ==============================================
l8             SIGNOFF OPEN, 29 passed, ``rtl`` open as a      SIGNOFF FAIL, 29 passed; failed ``mutants``
               tool fault                                      (the locked bench alone, 25 of 30 against 26)
                                                               and ``rtl`` (the open tool rows); every own
                                                               check passed
100 MHz        release 1.3 stands: rebuilt equal to 1.3        rebuilt equal to release 1.3 again
133 MHz        release 1.3 stands: rebuilt equal to 1.3        rebuilt equal to release 1.3 again
=============  ==============================================  ==============================================

Changes since release 1.3
-------------------------

* RTL. The top's LANES default reads the define ``WITTENOOM_LANES``, 5
  without it; this is the only change to ``rtl/``. ``make release-rtl``
  keeps every other file's hash, proves the top's preprocessed tokens
  without the define equal to release 1.0's, and fails on a changed
  default (``make case-release-rtl-default``).
* Configuration. ``design_l8.json`` sets the define;
  ``signoff/wittenoom_mod_l8.toml`` includes the locked
  ``signoff/wittenoom_mod_l8.limits.toml``; the constraints are the
  100 MHz grade's (``constraints/wittenoom_mod_l8.*.sdc``); every make
  target takes ``GRADE=l8`` and builds in ``build/l8/``.
* Notch. The flow and the floorplan check take the notch as the encoder's
  fixed 1,254 x 1,275 um in every configuration. The grades' 40% and 45%
  round to exactly that size, so their layouts did not move.
* Derivative floorplan (``doc/floorplan.rst``). The grades' width, the
  added area as height in the lower bar, macros 255.3 um higher, the DAC
  pins 289 um below the SB row as in the grades, the lane adder fenced to
  the middle of the bottom edge, the DAC register file and the sample
  buffer's ``clk_dac`` registers in a 55 um strip under the read faces, and
  the lane clock gates placed at their columns' middles.
* Clock trees. The grades' trunk scripts with 13 ``clk_dac`` taps (eight
  lane gates, four SB read faces, the adder); a clock buffer chain at the
  ``clk_dac`` root that brings its mean within 0.3 ns of ``clk_core``'s;
  leaf clusters and reset fan-out parts split at the SB row first
  (``doc/skew_plan.rst``). ``make -f flow/flow.mk trunk-budget GRADE=l8``
  holds the tree stage's latest sinks to the farthest tap at 0.88 ns/mm
  plus one stage.
* Second ECO round (derivative only). On a fresh extraction of the routed
  layout it sizes up drivers of pins near a slew or load limit, sizes
  loads of macro pins near their load limit down, repairs setup by sizing,
  splits clock leaves whose pins read over 232 ps at ss, and puts antenna
  diodes on nets within 5% of a ratio.
* Function. The eight-carrier bench (``tests/eight_carriers/``) starts
  eight carriers at R = 9 from one START, bit-exact with no underflow, and
  prints the fewest ring samples; its restart run overflows every
  carrier's region, then stops, flushes and restarts the odd and then the
  even lanes with new settings. The R = 8 run must report underflow
  (``make case-eight-carriers-r8``). The sign-off configuration runs both
  as an extra bench.
* Power on eight carriers. ``make power-eight-carriers GRADE=l8`` measures
  power and static drop at tt on the eight-carrier run's full-load window,
  since the locked workload's window plays three carriers.
* Views and documents. Hand-off views in ``handoff/l8/``; the derivative's
  sections in ``doc/integration.rst``, ``doc/floorplan.rst``,
  ``doc/skew_plan.rst`` and ``doc/specification.rst``; review rows J1 to
  J4 in ``doc/design_review.rst``; ``make gds-compare`` compares a GDS
  with a reference record by record.
* CI runs the derivative's source checks, its bench runs at LANES = 8 and
  its flow to detailed routing with early sign-off as a third lane.

Limitations
-----------

* The derivative is not signed off under the release bars: its release
  run reads SIGNOFF FAIL. It fails the mutant bar: at a release the
  command counts the locked bench alone, which catches 25 of 30 mutants
  at LANES = 8 (bar 26); the bench is held as it stood at release 1.0, takes no argument that steers
  a run to another lane, and leaves the workload window and the upper
  lanes' stops and restarts unexercised at eight lanes. The derivative's
  own eight-carrier bench brings the count to 28 of 30, but counts only
  outside a release (``runs/derivative-l8.rst``).
* Sign-off's ``rtl`` check stays open in ``signoff/pending`` as a tool
  fault: at LANES = 8 its register pairing reads seven carrier-index
  registers and six CS read-address inputs as differing from the RTL,
  while ``make equiv-routed`` proves the routed netlist equivalent to the
  RTL and the command's ``equiv`` check passes the synthesized netlist. The
  check names the bits of the RTL's eight-entry unpacked arrays by one
  flat index where the netlist keeps entry and bit, so 770 registers go
  unpaired. A pending row also blocks a release.
* Aims missed: the latest ``clk_core`` sink is 4.496 ns (aim 4.4 ns,
  limit 4.5 ns), ``clk_core`` skew 0.549 ns (aim 0.45 ns), the ``clk_dac``
  taps 0.190 ns apart (aim 0.1 ns), and the latest datapath reset pins
  4.96 and 5.07 ns after their synchronizers (aim 4.5 ns). The
  ``clk_core`` insertion is 4 ps under its limit.
* The locked workload's power window plays three carriers. The
  eight-carrier figure (346.4 mW at tt, drop 0.902%) comes from the
  project's own run on the eight-carrier bench's activity, without cell
  delays, with the SRAMs' power as the configuration states it.
* As in the grades: SRAM timing on typical views with a 10% derate, DRC
  and LVS with the SRAMs as black boxes, static drop only, no timing model
  of shift mode, and metal density checked only as the largest density
  over the block.
