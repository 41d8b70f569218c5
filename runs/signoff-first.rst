First whole sign-off run
========================

``signoff run signoff/wittenoom_mod.toml --record`` ran once on the layout
of commit db9fc68 (LANES = 5, flow's own trees, routed, filled, GDS merged),
on 2026-12-20. It took 43 minutes, DRC alone 43 of them in parallel with
the rest. The verdict was ``SIGNOFF FAIL``: 22 checks passed, 7 failed.

Passed
------

lock, design, size (82,136 synthesized cells), bench (17 items), coverage,
mutants, equiv, rtl, grid, macros, placement, antenna, routing (6 items,
no marker), lvs (11 items), parasitics, corners, slack (42 items, every
mode and corner), clocks (16 items), sdc, constrained, exceptions and
goals (``slice_cycles`` 128, ``swap_gap_cycles`` 0). Setup slack was
+0.498 ns and hold slack +0.128 ns over both modes and all corners.

Failed, by class
----------------

==============  ================================================================  ==================================================
class           report lines                                                      cause and fix
==============  ================================================================  ==================================================
structure       ``6 latches not listed under [[allow]] what = "latch":            the scan stitch's lock-up latches; listed under
                scan_lockup_10_733 ...``                                          ``[[allow]]`` with their reason
crossings       ``rst_dac_n to u_reset_dac_reg.meta: stage 1 of 2 ... feeds       the stitch put a lock-up latch after a reset
                scan_lockup_11_904, u_reset_dac_reg.synced``                      synchronizer's first stage; every first stage is
                                                                                  now followed in its chain by its own second stage
electrical      ``slew/func/ss_100C_1v60: 1735 pins over; worst rebuffer461/A     the scan enable tree: the flow read the
                5.413 ns (at most 0.75)``                                         functional constraints, whose case analysis holds
                                                                                  ``scan_en`` at 0, so no repair buffered it; the
                                                                                  flow now reads them with ``scan_en`` free
electrical      ``port_buffers: 3 ports meet logic with no buffer or pad          placement now buffers every port first
                between: frm_valid, rst_cfg_n, rst_core_n``
gatesim         ``BENCH FAIL scan_out not tied low`` on the final netlist, every  the bench's own check, true only before the
                run and start                                                     chains are stitched; it now asks for a known
                                                                                  ``scan_out`` only
power, ir       ``the workload test=workload fails on the final netlist``         the same bench check
drc             ``rule/npc.2: 129 of 'npc.2 : min. npc spacing ...' at (1764.02,  decap fill beside and2_0 and similar cells, whose
                1102.80) ...``                                                    nitride poly cut sits near their edge; such decaps
                                                                                  now give way to plain fill
==============  ================================================================  ==================================================

The gate-level runs on the synthesized netlist passed from all four
starts. With the fixes above, ``--only structure,crossings,electrical`` on
the rebuilt layout passed structure (7 of 7) and crossings (10 of 10) and
left electrical with 6 pins up to 0.79 ns over the 0.75 ns slew limit on
two long nets, which the next runs worked on (``runs/route-slew.rst``).

Not run in this pass: power and IR drop (their workload failed on the
bench check), and DRC density, which the configuration does not ask for.
