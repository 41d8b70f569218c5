Wittenoom-MOD release 1.0
=========================

Release 1.0 is the routed ``wittenoom_mod`` block at LANES = 5, the
modulator core for up to five carriers, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros), with its hand-off views, constraints and documents.
It is built from commit 182cc5b. A clean checkout of the project,
with ``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff`` on commit 9091daa, which synthesized the block, built it to GDS
and views, and ran the whole sign-off and every own check. Sign-off failed
DRC on a fault of the GDS merge alone. In the same checkout, brought to
182cc5b, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the GDS, ran
the whole sign-off under the release bars (``SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults``) and every own
check again. Both runs are recorded in ``runs/release-1.0.rst``. Later
commits change only documents, run records and the ``make
integration-insertion`` target, which no release build reads.

Contents
--------

==========================================  ============================================================
item                                        where
==========================================  ============================================================
RTL (frozen at e46a278)                     ``rtl/``, file list ``rtl/files.f``
constraints, func and shift                 ``constraints/wittenoom_mod.func.sdc``,
                                            ``constraints/wittenoom_mod.shift.sdc`` and the files they
                                            source
abstract                                    ``handoff/wittenoom_mod.lef``
timing models at ss, tt and ff              ``handoff/wittenoom_mod.<corner>.lib``
hand-off SDC, each mode and corner          ``handoff/wittenoom_mod.<mode>.<corner>.sdc``
GDS, netlist, SPEF at each corner           built by ``make views`` into ``build/pnr/`` and
                                            ``build/pnr/handoff/``, not committed
skew plan and routed arrivals               ``doc/skew_plan.rst``
integration notes                           ``doc/integration.rst``
specification, interface, floorplan         ``doc/specification.rst``, ``doc/interface.rst``,
                                            ``doc/floorplan.rst``
design review                               ``doc/design_review.rst``
run records                                 ``runs/``, figures of record in ``runs/signoff.csv``
==========================================  ============================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Sign-off's
``rebuilt`` check held every committed view equal to the one the release
run built, and ``make views-check`` timed the abstract and models against
the flat routed block at each corner.

Tools
-----

The release run used the sign-off command ``signoff`` 1.6d, which runs its
own Verilator 5.046, Yosys 0.69, OpenROAD 26Q2, KLayout 0.30.8, Magic
8.3.629 and Netgen 1.5.321, and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros. Synthesis, layout, simulation and equivalence ran in
the project's own tools, whose versions and steps are listed in
``tools/README.rst``. KLayout's Python module merged the GDS and cut the
abstract's obstructions.

Known limitations
-----------------

* Metal density is not checked and the block has no metal fill. The
  chip's fill must meet the kit's density rules, and its parasitics are
  not in the SPEF.
* DRC and LVS take the SRAM macros as black boxes.
* The SRAMs have typical Liberty views only. Every corner uses them under
  a 10% cell derate, which is an estimate of the slow and fast corners.
* The drop analysis is static, at tt power on the bench's workload, with
  ideal sources at the strap ends. It holds 0.6% of the 3% limit with or
  without the feeds on the notch edge (``runs/ir-notch-unfed.rst``).
* Shift mode has no timing model. The chip times scan shift on the netlist
  and SPEF under the shift SDC. The capture cycle and the switch of
  ``scan_en`` are timed in neither mode.
* The hand-off SDC makes the output budgets up to 0.35 ns pessimistic,
  since a chip cannot name the block's reference pins
  (``runs/handoff-views.rst``).
* Two mutants survive the sign-off bench (lane 2's capture register,
  equivalent at LANES = 5, and ``pl_mapper.sv:580``, which the own check
  ``make slice-rate`` catches, ``runs/mutant-survivors.rst``).
* Narrow margins: hold +0.097 ns in shift at ff, the latest DAC sink
  4.421 ns against the 4.5 ns ceiling at ss, and a clock pin slew of
  141.3 ps against 150 ps at tt.
* The placed cell count is 95,486, against the first estimate of about
  88,000. The specification's planned size, corrected from measured costs,
  is 94,500 at LANES = 5.
* The release run's first ``make signoff`` (commit 9091daa) failed DRC on
  a GDS merge fault, which commit b05cd45 mends. The second run rebuilt
  the GDS in the same checkout and passed. The two runs share the layout
  database and views (``runs/release-1.0.rst``).
