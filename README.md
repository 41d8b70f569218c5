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

The picture is the routed layout of release 1.0 before fill (SRAMs in
pink, signal wires on met1 to met4, the notch for the neighbouring encoder
dark at the upper right), drawn by `make -f flow/flow.mk
pnr-picture-routed` from `flow/wittenoom_mod/picture_routed.tcl`.

## Release 1.0

Release 1.0 is the routed block with its hand-off views (`handoff/`), the
constraints of both modes, the skew plan with routed arrivals and the
integration notes (`doc/integration.rst`). It is **signed off**. A clean
checkout of the project, with `build/` linked to an empty folder under
`/var/cache`, built the block and ran `make signoff` on commit 9091daa,
where every check passed but DRC, on a fault of the GDS merge that commit
b05cd45 mends. Brought to commit 182cc5b, the same checkout ran `make
signoff SIGNOFF_ARGS=--release`, which rebuilt the GDS, ran the whole
sign-off under the release bars and every own check again. Sign-off read

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

Both runs are recorded in `runs/release-1.0.rst`, and `doc/release-1.0.rst`
lists what the release contains, the tools that built it and its known
limitations. Commits after 182cc5b change only documents, run records and the
`make integration-insertion` target, which no release build reads.

What stays open, each with its reason:

- The clean checkout's `make signoff` was run twice, first on commit
  9091daa (every check but DRC passed) and then on 182cc5b in the
  same checkout after the GDS merge was mended, which rebuilt only the GDS.
  The layout database and the views of both runs are the same files.
- Metal density is not checked, and DRC and LVS take the SRAM macros as
  black boxes. The chip's fill must meet the density rules.
- SRAM timing rests on the kit's typical views with a 10% derate.
- Two mutants survive the sign-off bench: lane 2's capture register,
  which is equivalent at LANES = 5, and `pl_mapper.sv:580`, which the
  sign-off bench cannot see at the ports and which `make slice-rate`
  catches with a check bound into the shaper (`runs/mutant-survivors.rst`).
- Narrow margins: hold +0.097 ns in shift at ff, clock pin slew
  141.3 ps against 150 ps at tt, and the latest DAC sink 4.421 ns against
  the 4.5 ns ceiling at ss.

## Status

The figures come from the release run on the layout built from commit
9091daa, unless the source column names another run.

| target (specification) | measured | source |
|---|---|---|
| 128 samples per 132 core cycles | 128 cycles per slice | sign-off `goals` |
| swap gap at most 4 cycles | 0 cycles | same |
| cells about 88,000 as placed (an estimate, corrected in the specification's planned size to 94,500 at LANES = 5) | 95,486 after placement without taps, 98,396 after the trees, repairs and ECO; 82,842 synthesized | `placed.def` and `final.def`, sign-off `size` |
| outline goal, die at most 8,884,288 um2 | 8,884,288 um2 (3,136 x 2,833 um bounding box) | sign-off `goals` |
| utilization 56% of the L core at the start | 56.09% | `make pnr-check` |
| setup at 100 / 102.4 / 25 MHz, both modes, 3 corners | +0.485 ns worst (func, ss) | sign-off `slack` |
| hold at every corner, both modes | +0.097 ns worst (shift, ff) | same |
| slew, capacitance and port buffers | 19 of 19 items pass | sign-off `electrical` |
| clock pin slew 150 ps at tt | 141.3 ps | sign-off `clocks` |
| skew among unscheduled flops 0.6 ns (ss) | 0.365 / 0.295 / 0.057 ns (core / DAC / cfg) | `make -f flow/flow.mk pnr-clock-check-routed` |
| insertion delay 4.5 ns at ss | 3.914 / 4.421 / 4.004 ns | same |
| skew plan: offsets within 2.0 ns, arrivals within 0.3 ns of plan | all offsets 0, worst group 0.202 ns off | same |
| hold buffers under 2% of cell area | 0.15% (228 cells) | same |
| static IR drop 3% per rail | 0.585% VDD, 0.576% VSS; 0.596% / 0.585% with the notch edge unfed | sign-off `ir`; `make ir-notch-unfed` (`runs/ir-notch-unfed.rst`) |
| power on the workload (tt) | 216.0 mW | sign-off `power` |
| DRC, LVS, antennas | 0 DRC markers, LVS clean, no antenna fault | sign-off `drc`, `lvs`, `antenna` |
| router's own check | 0 markers (was 104 met3 shorts at the frame pins) | `runs/route-notch.rst` |
| equivalence with the RTL | synthesized and routed netlists proved, scan held off | `make equiv`, `make equiv-routed`, sign-off `equiv`, `rtl` |
| coverage 90% lines and branches | 98.7% lines, 98.0% branches | sign-off `coverage` |
| mutants 85% (all) and 70% (control) | 29 of 30, 18 of 20 | sign-off `mutants` |
| bench, 12 runs under 40 s | 12 of 12 pass, about 15 s in the simulator | `make sim` |
| hand-off views | committed views equal the built ones; model against flat block within 4 ps at every corner | sign-off `rebuilt`, `make views-check` |
| no control output unknown after reset | pass | `make xprop` |
| scan: 16 chains shift through | 16 of 16 on the final netlist | `make scan SCAN_LAYOUT=build/pnr SCAN_STAGE=13_finish` |

The limits copy in `signoff/` equals the locked one (`signoff run --only
lock`), and `signoff/pending` is empty.

## Building and testing

The test command is `make test`: the sign-off command's source checks
(lock, design, bench, mutants, coverage), every bench run in the
simulator, the slice-rate check bound into the shaper, the LANES test (3
and 8 built and run, 10 refused), the four-state reset check, and the
proof that one surviving mutant is equivalent. `bash .ci/run` adds
synthesis, the layout through the ECO stage, fill, GDS and hand-off views,
the views read-back, early sign-off, the crossings and floorplan checks,
the bad-input cases, the equivalence proofs of the synthesized and routed
netlists, and holds placed and routed slack and the router's markers to
`signoff/pending`.

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs |
| `make slice-rate` | the bench runs with the shaper's slice-rate check bound in |
| `make synth` | synthesis at LANES = 5 into `build/synth/` |
| `make place` | floorplan, grid, scan, placement into `build/pnr/` |
| `make final`, `make views` | clock trees, routing, ECO, fill, GDS and hand-off views |
| `make views-check` | the abstract and timing models read back against the flat block |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make equiv-routed` | proves the routed netlist equal to the RTL, scan held off |
| `make cases` | runs each own check on its bad input, which it must fail |
| `make early` | early sign-off on the placed layout |
| `make signoff` | the layout rebuilt, the whole sign-off run and every own check |
| `make integration-tables`, `make integration-insertion`, `make ir-notch-unfed` | the generated tables and figures of `doc/integration.rst` |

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

- `doc/release-1.0.rst`: what release 1.0 contains and its limitations
- `doc/integration.rst`: outline, pins, clocks, power, reset, scan and
  views for the chip team
- `doc/specification.rst`: the signal processing bit by bit, scheduling,
  sizes and margins
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/floorplan.rst`, `doc/skew_plan.rst`: floorplan and clocking
- `doc/design_review.rst`: the review table
- `handoff/`: the committed hand-off views
- `runs/`: one table of runs (`runs.csv`) and a record of each run that
  decided something
- `tests/cases/`: the bad inputs that each own check must fail on; every
  test input here is written by the project, so there is no
  `tests/fixtures/`
