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

![Placed layout, LANES = 5](doc/layout.png)

The picture is the placement density of commit 09c99c2 (cells yellow, SRAMs
red, the notch for the neighbouring encoder at the upper right).

## Status

The block is **not signed off**. RTL, model, bench, constraints and the
layout flow through detailed placement are in; the clock trees, routing and
the first whole sign-off run are being brought up. The figures below name
the run and commit that gave them.

| target (specification) | measured | source |
|---|---|---|
| 128 samples per 132 core cycles | 128 cycles per slice | bench `workload`, `signoff --only bench`, commit 28ddbb3 |
| swap gap at most 4 cycles | 0 cycles | same run |
| cells about 88,000 as placed | 95,073 (LANES = 5; LANES = 4 gives about 81,000) | `runs/place-lanes5.rst` |
| utilization 56% of the L core | 56.00% | `runs/place-lanes5.rst`, commit 09c99c2 |
| setup at ss, 100 / 102.4 / 25 MHz | placed, ideal clocks: +0.02 / +0.19 / +14.7 ns | `runs/place-lanes5.rst` |
| hold at ss and ff, both modes | not measured yet (no clock tree) | |
| skew 0.6 ns, insertion 4.5 ns, skew plan | not measured yet | `doc/skew_plan.rst` |
| hold buffers under 2% of cell area | not measured yet | |
| static IR drop 3% per rail | not measured yet | |
| coverage 90% lines and branches | 98.6% lines, 97.7% branches | `signoff --only coverage` on commit e46a278 |
| mutants 85% (all) and 70% (control) | 26 of 30, 18 of 20 | `signoff --only mutants` on commit 28ddbb3 |
| bench, 12 runs under 40 s | 12 of 12 pass, 47 s including the build | `signoff --only lock,design,bench` |

What is closed: the specification and review table (`doc/`), the bit-exact
model and its self-test, the RTL of every unit, the twelve bench runs, the
four-state reset check, coverage, mutants, equivalence of the synthesized
netlist with the RTL, early sign-off (sdc, constrained, exceptions, taps)
on the placed layout, the crossings check, and the floorplan check.

What is open: clock trees and the skew plan's routed arrivals, routing,
GDS, DRC and LVS, power and IR drop, hold in both modes at both corners,
and the whole sign-off run. `signoff/pending` lists what sign-off still
fails.

## Building and testing

The test command is `make test`: the sign-off command's source checks
(lock, design, bench, mutants), every bench run in the simulator, and the
LANES test (3 and 8 built and run, 10 refused). `bash .ci/run` adds
synthesis, the layout through placement, early sign-off, the crossings and
floorplan checks and the equivalence proof.

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs |
| `make synth` | synthesis at LANES = 5 into `build/synth/` |
| `make place` | floorplan, grid, scan, placement into `build/pnr/` |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make early` | early sign-off on the placed layout |
| `make signoff` | the whole sign-off run |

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
