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
macros on an L-shaped outline, three asynchronous clocks and full scan.

It comes in two speed grades built from one RTL:

| grade | `clk_core` | configuration | build | state |
|---|---|---|---|---|
| 100 MHz (releases 1.0 and 1.1) | 10 ns | `signoff/wittenoom_mod.toml` | `make ... ` into `build/` | **signed off**: rebuilt with the tree draws, SIGNOFF PASS in its record run (01923ac) and under the release bars (5a12099), release 1.1 |
| 133 MHz | 7.5 ns | `signoff/wittenoom_mod_133.toml` | `make ... GRADE=133` into `build/g133/` | **not signed off**: SIGNOFF OPEN, two bench figures of the locked workload run pending |

Both grades share the DAC clock (102.4 MHz), the register port clock
(25 MHz), scan shift at 25 MHz, the port budgets, the outline and the
corners. The 133 MHz grade carries five carriers at 12.8 Msym/s together
(64 Msym/s), which the 100 MHz grade cannot (48.5 to 50 Msym/s).

![Routed layout, LANES = 5](doc/layout.png)

The picture is the routed 100 MHz layout of the record run on 01923ac
before fill (SRAMs in pink, signal wires on met1 to met4, the notch for the
neighbouring encoder dark at the upper right), drawn by `make -f
flow/flow.mk pnr-picture-routed` from
`flow/wittenoom_mod/picture_routed.tcl`. The 133 MHz layout, drawn the
same way with `GRADE=133`, is `doc/layout_133.png`.

## Release 1.0 (100 MHz)

Release 1.0 is the routed block with its hand-off views (`handoff/`), the
constraints of both modes, the skew plan with routed arrivals and the
integration notes (`doc/integration.rst`). It was **signed off** on
commit 182cc5b: a clean checkout ran `make signoff SIGNOFF_ARGS=--release`,
which read

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

(`runs/release-1.0.rst`, `doc/release-1.0.rst`). A clean clone of df12eaf,
after the grade split, rebuilt its netlist, layout and all ten views equal
to the released ones (`runs/rebuild-100-df12eaf.rst`).

Since then the tree stage builds the clock trees in three draws and keeps
the one whose latest core or DAC sink is earliest (commit 5e826f0). The
release layout had one more clock-buffer level above the DAC lane gates
than the layout of 0f50434, which put its latest DAC sink at 4.421 ns
against the 4.5 ns ceiling; the cause is traced in
`runs/clk-dac-insertion.rst`. The 100 MHz layout rebuilt with the draws
reaches 3.878 ns (its latest sink is now a core one, 4.104 ns), and its
hand-off views in `handoff/` are those of commit 146763b. A clean checkout
of 01923ac rebuilt that layout and all ten views equal to the committed
ones and ran `make signoff SIGNOFF_ARGS=--record`
(`runs/signoff-100-draws.rst`):

    SIGNOFF PASS wittenoom_mod: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed on the same build. The 100 MHz figures below come
from that run.

## Release 1.1

Release 1.1 holds both grades, built and run from one clean checkout of
01923ac (`runs/release-1.1.rst`, `doc/release-1.1.rst`). After the two
record runs were committed, the same checkout ran `make signoff
SIGNOFF_ARGS=--release` on 5a12099, and every own check passed beside it:

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults

The 100 MHz grade is therefore **signed off** as release 1.1. The 133 MHz
grade's run under the release bars (on a291afd) read `SIGNOFF FAIL
wittenoom_mod_133: 30 passed; failed: goals` on its two open bench
figures, so that grade ships with its views and records but is not
released.

## 133 MHz grade

The 133 MHz grade runs the release RTL unchanged (`make release-rtl`),
synthesized against 7.5 ns. The release netlist timed at 7.5 ns missed by
2.23 ns in adders that synthesis had built for 10 ns; synthesized for
7.5 ns the same RTL placed with +0.13 ns (`runs/placed-trial-133.rst`), so
no register stage, faster structure or elaboration parameter was added
(specification, section "133 MHz grade"). The grade's skew plan clocks the
two datapath reset synchronizers 1.0 ns early, after routed recovery had
missed by 0.13 and 0.27 ns (`doc/skew_plan.rst`). Its views are in
`handoff/g133/`.

A clean checkout of commit 54e6f57 ran `make signoff GRADE=133
SIGNOFF_ARGS=--record` (`runs/signoff-133.rst`), and the clean checkout of
01923ac ran it again after the 100 MHz grade's record run, with the same
verdict and figures:

    SIGNOFF OPEN wittenoom_mod_133 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every check but the goals passed, and so did every own check. The two
open items stand in `signoff/pending`: the locked workload run reports
134 cycles per slice (limit 132) and a swap gap of 6 cycles (limit 4),
because at 7.5 ns the shaper outruns the five R = 4 lanes and the run's
window measures their demand. Those lanes ask for a slice every
133.3 cycles, so no shaper that keeps its rings from overflowing can show
132 on this workload. The bench is locked as it stood at release 1.0. The
grade is therefore not signed off, and its run under the release bars
failed on the same two figures (`runs/release-1.1.rst`).

## After release 1.1

Two own checks came after the release: `make swap-gap`, which judges each
slice boundary where the next slice was already waiting
(`runs/swap-gap.rst`), and `make density`, the kit's density deck on the
final GDS (`runs/density.rst`). The drop with the notch edge unfed was
run again on both grades' layouts (`runs/ir-notch-unfed.rst`). A clean
checkout of 4d02a59 then ran `make signoff` for each grade, with every own
check, the new ones included (`runs/signoff-4d02a59.rst`): the 100 MHz
grade read `SIGNOFF PASS wittenoom_mod: 31 passed`, the 133 MHz grade
`SIGNOFF OPEN wittenoom_mod_133 (not signed off): 30 passed; open: goals`,
every own check passed in both, and both layouts came out equal to those
of the record runs, so the figures below stand.

## Status

Targets of the specification against the measured figures. The 100 MHz
column is the record run on 01923ac (layout with the tree draws,
`runs/signoff-100-draws.rst`); the 133 MHz column is the record run on
54e6f57, repeated with equal figures on 01923ac (`runs/signoff-133.rst`).

| target (specification) | 100 MHz, record run | 133 MHz, record run | source |
|---|---|---|---|
| 128 samples per 132 core cycles | 128 cycles per slice | 134 (pending: the lanes' demand, see above); `make slice-rate` 12 of 12 | sign-off `goals` |
| swap gap at most 4 cycles | 0 cycles | 6 (pending, same cause); 0 idle cycles at all 261 boundaries where the next slice was waiting (`make swap-gap`, after the record run) | same |
| aggregate rate, recorded only | 50.0 Msym/s (computed from 128 cycles) | 63.7 Msym/s | same |
| five carriers at R = 4 without underflow (133 MHz) | underflows, as the specification says (`make case-five-carriers-100`) | bit-exact, no underflow, fewest ring samples 23 | `make five-carriers` |
| cells (planned 94,500 at LANES = 5) | 97,545 placed cells in sign-off, 82,842 synthesized | 100,573 after placement with taps, 85,675 synthesized | sign-off `size`, `placement` |
| outline goal, die at most 8,884,288 um2 | 8,884,288 um2 | 8,884,288 um2 | sign-off `goals` |
| utilization 56% of the L core at the start | 56.09% | 56.18% | `make pnr-check` |
| setup, both modes, 3 corners | +0.507 ns (func, ss, DAC clock) | +0.246 ns (func, ss) | sign-off `slack` |
| hold, both modes, 3 corners | +0.104 ns (shift, ff) | +0.088 ns (func and shift, ff) | same |
| slew, capacitance and port buffers | 19 of 19 pass | 19 of 19 pass | sign-off `electrical` |
| clock pin slew 150 ps at tt | 140.2 ps | 139.3 ps | sign-off `clocks` |
| skew among unscheduled flops 0.6 ns (ss) | 0.298 / 0.263 / 0.046 ns | 0.422 / 0.358 / 0.040 ns | `pnr-clock-check-routed` |
| insertion delay 4.5 ns at ss (core / DAC / cfg) | 4.104 / 3.878 / 3.880 ns | 3.802 / 4.225 / 3.778 ns | same |
| skew plan: arrivals within 0.3 ns of plan | all offsets 0, worst 0.129 ns off | two at -1.0 ns (built -0.970, -0.840), worst 0.160 ns off | same |
| hold buffers under 2% of cell area | 0.19% | 0.16% | same |
| static IR drop 3% per rail | 0.583% / 0.575% | 0.591% / 0.58% | sign-off `ir` |
| power on the workload (tt) | 217.9 mW | 242.7 mW | sign-off `power` |
| DRC, LVS, antennas | 0, clean, none | 0, clean, none | sign-off `drc`, `lvs`, `antenna` |
| equivalence with the RTL | both netlists proved | both netlists proved | `make equiv`, `make equiv-routed`, sign-off `equiv`, `rtl` |
| coverage 90% lines and branches | 98.7% / 98.0% | 98.7% / 98.2% | sign-off `coverage` |
| mutants 85% (all) and 70% (control) | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| hand-off views | committed equal to built; model within 7 ps | committed equal to built; model within 7 ps | sign-off `rebuilt`, `make views-check` |
| no control output unknown after reset | pass | pass | `make xprop` |
| scan: 16 chains shift through | 16 of 16 | 16 of 16 | `make scan` |
| own checks fail on bad inputs | 11 of 11 (13 with `case-swap-gap` and `case-density`, added after the record run) | 11 of 11 (13 likewise) | `make cases` |

The limits copies in `signoff/` equal the locked ones (`signoff lock`).

What stays open, each with its reason:

- 133 MHz grade: the two bench figures above (`signoff/pending`), so the
  grade is not signed off, and its release run failed on them. Release
  1.1 signs off the 100 MHz grade only.
- No run at 7.5 ns keeps the shaper busy for a whole window. `make
  swap-gap GRADE=133`, added after release 1.1, judges each slice boundary
  where the next slice was already waiting instead: 261 of them in the
  workload and five-carrier runs, each with no idle cycle
  (`runs/swap-gap.rst`).
- DRC and LVS take the SRAM macros as black boxes. Metal density is
  checked only by the kit's density deck, which bounds the largest density
  over the block and passes on both grades (`make density`, added after
  release 1.1, `runs/density.rst`); minimum and windowed density are not
  checked, and the chip's fill must meet them.
- SRAM timing rests on the kit's typical views with a 10% derate.
- Two mutants survive the sign-off bench in both grades: lane 2's capture
  register, which is equivalent at LANES = 5, and `pl_mapper.sv:580`,
  which `make slice-rate` catches (`runs/mutant-survivors.rst`).
- Narrow margins at 133 MHz: core reset recovery +0.16 ns at ss, hold
  +0.088 ns at ff, setup +0.246 ns on the frame input.

## Building and testing

Every target takes `GRADE=100` (the default) or `GRADE=133`, which picks
the grade's sign-off configuration, functional SDC, skew plan, bench period
and build folder (`build/` or `build/g133/`).

The test command is `make test`: the sign-off command's source checks
(lock, design, bench, mutants, coverage), the release RTL check, every
bench run in the simulator, the slice-rate check bound into the shaper, the
swap-gap check beside the workload run, the LANES test (3 and 8 built
and run, 10 refused), the four-state reset check, and the proof that one
surviving mutant is equivalent; at `GRADE=133` it
adds the five-carrier run. `bash .ci/run` runs `make test` and, for both
grades side by side, synthesis, equivalence, placement, early sign-off,
crossings, the floorplan check, placed slack and the detailed route with
its log check; the 100 MHz grade goes on to GDS, views, the views
read-back, routed equivalence and the bad-input cases, and the 133 MHz
grade's lock, design and bench checks, bench runs, slice-rate,
five-carrier and swap-gap runs follow, and the 100 MHz grade's GDS
goes through the density deck. A fresh clone of 4d02a59 with an empty
HOME passed it, 35 steps of 35, in 21 minutes.

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs |
| `make slice-rate` | the bench runs with the shaper's slice-rate check bound in |
| `make swap-gap` | the workload run (and at `GRADE=133` the five-carrier run) with the swap-gap check bound in |
| `make five-carriers GRADE=133` | five carriers at R = 4 from one START, bit-exact, no underflow, fewest ring samples printed |
| `make release-rtl` | holds `rtl/` to the release 1.0 manifest |
| `make synth` | synthesis at LANES = 5 into `build/synth/` |
| `make place` | floorplan, grid, scan, placement into `build/pnr/` |
| `make final`, `make views` | clock trees, routing, ECO, fill, GDS and hand-off views |
| `make density` | the kit's density deck on the final GDS |
| `make views-check` | the abstract and timing models read back against the flat block |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make equiv-routed` | proves the routed netlist equal to the RTL, scan held off |
| `make cases` | runs each own check on its bad input, which it must fail |
| `make early` | early sign-off on the placed layout |
| `make signoff` | the layout rebuilt, the whole sign-off run and every own check |
| `make -f flow/flow.mk pnr-group-slack` | worst slack into each skew-plan group, per corner and mode |
| `make integration-tables`, `make integration-insertion`, `make ir-notch-unfed` | the generated tables and figures of `doc/integration.rst` |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used)
and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. Only
`SIGNOFF PASS` from `signoff run` counts as signed off, with
`signoff/wittenoom_mod.toml` for the 100 MHz grade and
`signoff/wittenoom_mod_133.toml` for the 133 MHz grade. The synthesis,
layout, simulation and equivalence tools, their
versions and which one runs each step are in [tools/README.rst](tools/README.rst).
Verilator, Yosys, OpenROAD and KLayout serve the pictures, the GDS merge and
what the sign-off command runs.

The block is one flat level, so there is no flat timing across a hierarchy
to script.

## Documents

- `doc/release-1.0.rst`, `doc/release-1.1.rst`: what release 1.0 contains
  and its limitations, and what release 1.1 changes
- `runs/release-1.1.rst`, `runs/signoff-100-draws.rst`,
  `runs/signoff-133.rst`: the runs of release 1.1 and the two grades'
  sign-off records
- `runs/placed-trial-133.rst`, `runs/clk-dac-insertion.rst`: the 133 MHz
  grade's placed trial and the trace of the DAC tree's insertion delay
- `runs/swap-gap.rst`, `runs/density.rst`, `runs/ir-notch-unfed.rst`,
  `runs/signoff-4d02a59.rst`: the swap-gap check at 7.5 ns, the density
  deck on both grades, the drop with the notch edge unfed, and both
  grades' sign-off with every own check from a clean checkout, all after
  release 1.1
- `doc/integration.rst`: outline, pins, clocks, power, reset, scan and
  views for the chip team
- `doc/specification.rst`: the signal processing bit by bit, scheduling,
  sizes and margins
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/floorplan.rst`, `doc/skew_plan.rst`: floorplan and clocking
- `doc/design_review.rst`: the review table
- `handoff/`, `handoff/g133/`: the committed hand-off views of the two
  grades
- `runs/`: one table of runs (`runs.csv`) and a record of each run that
  decided something
- `tests/cases/`: the bad inputs that each own check must fail on; every
  test input here is written by the project, so there is no
  `tests/fixtures/`
