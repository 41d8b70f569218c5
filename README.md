# Wittenoom-MOD

Wittenoom-MOD is the modulator core of a DVB-S2X gateway hub. It takes
encoded frames for up to five carriers, builds their PL frames (header,
pilots, dummy frames, scrambling), maps QPSK to 256APSK through a
programmable table, and shapes the symbols with one shared 24-tap
root-raised-cosine interpolator that serves the carriers in 64-symbol
slices. Each carrier then has its own lane on the DAC clock: a third-order
CIC interpolator by 4 to 32, a gain, and a phase accumulator with a CORDIC
rotator. The lanes are summed into one 16-bit I/Q stream. The block is one
flat level, `wittenoom_mod`, in sky130 (sky130_fd_sc_hd) with eleven SRAM
macros on an L-shaped outline, three asynchronous clocks (100, 102.4 and
25 MHz) and full scan.

![Routed layout, LANES = 5](doc/layout.png)

The picture is the routed layout of commit 0f50434 before fill (SRAMs in
pink, signal wires on met1 to met4, the notch for the neighbouring encoder
dark at the upper right), drawn by `make -f flow/flow.mk
pnr-picture-routed` from `flow/wittenoom_mod/picture_routed.tcl`.

## Status

The block is **signed off**: `signoff run signoff/wittenoom_mod.toml`
read `SIGNOFF PASS wittenoom_mod: 29 passed` on the layout built from
commit 0f50434 (RTL frozen at e46a278), recorded in
`runs/signoff-final.rst` and `runs/signoff.csv`. The figures below come
from that run and from the own checks on the same layout, unless the
source column names another run.

| target (specification) | measured | source |
|---|---|---|
| 128 samples per 132 core cycles | 128 cycles per slice | sign-off `goals`, final run |
| swap gap at most 4 cycles | 0 cycles | same |
| cells about 88,000 as placed | 95,491 placed at LANES = 5, without taps (LANES = 4 gives about 81,000); 82,842 synthesized | `placed.def` of the final layout, sign-off `size` |
| utilization 56% of the L core at the start | 56.09% | `make pnr-check`, final layout |
| setup at 100 / 102.4 / 25 MHz, both modes, 3 corners | +0.599 ns worst (func, ss) | sign-off `slack`, final run |
| hold at every corner, both modes | +0.088 ns worst (shift, ff) | same |
| slew, capacitance and port buffers | 19 of 19 items pass | sign-off `electrical`, final run |
| skew among unscheduled flops 0.6 ns (ss) | 0.309 / 0.342 / 0.039 ns (core / DAC / cfg) | `make -f flow/flow.mk pnr-clock-check-routed`, final layout |
| insertion delay 4.5 ns at ss | 3.919 / 3.949 / 3.849 ns | same |
| skew plan: offsets within 2.0 ns, arrivals within 0.3 ns of plan | all offsets 0, worst group 0.150 ns off | same |
| hold buffers under 2% of cell area | 0.13% (232 cells) | same |
| static IR drop 3% per rail | 0.578% VDD, 0.567% VSS | sign-off `ir`, final run |
| power on the workload (tt) | 215.4 mW, 100% of pins annotated | sign-off `power`, final run |
| DRC, LVS, antennas | 0 DRC markers, LVS clean, no antenna fault | sign-off `drc`, `lvs`, `antenna`, final run |
| equivalence with the RTL | synthesized and routed netlists proved, scan held off | `make equiv`, `make equiv-routed`, sign-off `equiv`, `rtl` |
| coverage 90% lines and branches | 98.7% lines, 98.0% branches | sign-off `coverage`, final run |
| mutants 85% (all) and 70% (control) | 29 of 30, 18 of 20 | sign-off `mutants`, final run |
| bench, 12 runs under 40 s | 12 of 12 pass, about 15 s in the simulator | `make sim` |
| no control output unknown after reset | pass | `make xprop` |
| scan: 16 chains shift through | 16 of 16 on the final netlist | `make scan SCAN_LAYOUT=build/pnr SCAN_STAGE=13_finish` |

What is closed: the specification and review table (`doc/`), the bit-exact
model, the RTL of every unit (frozen at e46a278), the bench, coverage and
mutants, scan, clock trees and the skew plan's routed arrivals, routing,
the ECO stage, GDS and hand-off views, equivalence, and every own check
(floorplan, clock trees, scan shift, four-state reset), each of which
fails on its bad input in `tests/cases/` (`make cases`).

What is open or outside the command:

- `router_markers` in `signoff/pending`: the router's own check ends with
  104 met3 shorts at the 52 frame pins, whose shapes end on the notch's
  inner edge, which the router takes as an obstruction. Sign-off's routing
  check, which runs the router's checker afresh, passes.
- The requirement of about 88,000 placed cells: the nearest LANES from
  above gives 95,491 and the next one down about 81,000. The locked limits
  set `cells = 176000`, which bounds only the synthesized count from above,
  so the command does not measure the requirement; the table above does,
  and `placed_cells` in `signoff/pending` keeps the item open.
- Mutant survivors: `pl_mapper.sv:580` has no check (only the timing of
  `frm_space` and the order of tied slices move, which the specification
  leaves free); lane 2's capture register is equivalent at LANES = 5 only;
  `rrc_shaper.sv:104` is proved equivalent (`make proof-second-last`). See
  `runs/mutant-survivors.rst`.
- Metal density is not checked, and DRC and LVS take the SRAM macros as
  black boxes.

## Building and testing

The test command is `make test`: the sign-off command's source checks
(lock, design, bench, mutants), every bench run in the simulator, the
LANES test (3 and 8 built and run, 10 refused), the four-state reset
check, and the proof that one surviving mutant is equivalent. `bash .ci/run` adds
synthesis, the layout through the ECO stage, fill and GDS, early sign-off,
the crossings and floorplan checks, the bad-input cases, the equivalence
proofs of the synthesized and routed netlists, and holds placed and routed
slack and the router's markers to `signoff/pending`.

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs |
| `make synth` | synthesis at LANES = 5 into `build/synth/` |
| `make place` | floorplan, grid, scan, placement into `build/pnr/` |
| `make final`, `make views` | clock trees, routing, ECO, fill, GDS and hand-off views |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make equiv-routed` | proves the routed netlist equal to the RTL, scan held off |
| `make cases` | runs each own check on its bad input, which it must fail |
| `make early` | early sign-off on the placed layout |
| `make signoff` | the layout rebuilt, the whole sign-off run and every own check |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used)
and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. Only
`SIGNOFF PASS` from `signoff run signoff/wittenoom_mod.toml` counts as
signed off. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are in [tools/README.rst](tools/README.rst).
Verilator, Yosys, OpenROAD and KLayout serve the pictures, the GDS merge and
what the sign-off command runs.

The block is one flat level, so there is no flat timing across a hierarchy
to script.

## Documents

- `doc/specification.rst`: the signal processing bit by bit, scheduling,
  sizes and margins
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/floorplan.rst`, `doc/skew_plan.rst`: floorplan and clocking
- `doc/design_review.rst`: the review table
- `runs/`: one table of runs (`runs.csv`) and a record of each run that
  decided something
- `tests/cases/`: the bad inputs that each own check must fail on; every
  test input here is written by the project, so there is no
  `tests/fixtures/`
