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
macros on an L-shaped outline, three asynchronous clocks (core, DAC at
102.4 MHz, register port at 25 MHz) and full scan in 16 chains.

![Routed layout of the 100 MHz grade](doc/layout.png)

The routed 100 MHz layout before fill: SRAMs in pink, signal wires on met1
to met4, the notch left for the neighbouring encoder dark at the upper
right (`make -f flow/flow.mk pnr-picture-routed`, release 1.5 layout of
26eb5e0 before the clock ECO; the 133 MHz layout is `doc/layout_133.png`).

## Grades

Both grades and the eight-lane derivative are built from one RTL, frozen
at release 1.5 (26eb5e0, `make release-rtl`), on the same corners, DAC and
register clocks and port budgets. The grades share one outline, and only
`clk_core` differs.

| grade | `clk_core` | sign-off configuration | build folder | state |
|---|---|---|---|---|
| 100 MHz | 10 ns | `signoff/wittenoom_mod.toml` | `build/` | release 1.5 record run on 1fbf4b8 **SIGNOFF PASS**, 30 passed; release run on cdaf00d **SIGNOFF PASS**, 31 passed; every own check passed |
| 133 MHz | 7.5 ns | `signoff/wittenoom_mod_133.toml` | `build/g133/` | release 1.5 record run on 7e8dc0b **SIGNOFF PASS**, 30 passed; every own check passed (the reset assertion check as run on 5d48b0f, on the same layout) |
| eight-lane derivative (`GRADE=l8`) | 10 ns | `signoff/wittenoom_mod_l8.toml` | `build/l8/` | release 1.5 record run on e40c9cc **SIGNOFF OPEN**, 29 passed; open: `rtl`, on its two 'tool:' rows only; every own check passed: **not signed off** (only PASS is) |

Release 1.5 repairs five faults of the shared RTL and one row of the skew
plans (`runs/repairs-1.5.rst`, `doc/release-1.5.rst`): ACTIVE now reads 1
until a stopped carrier's flush has finished; a carrier takes words from
the cycle after its enable, and the enable's `cfg_ack` waits for that; the
first word that a carrier takes must carry `frm_start`; a re-enabled
carrier gets no slice before its first descriptor; each datapath reset
asserts in the other clock domain on that domain's edge, a cycle after a
mask on the register files' datapath inputs; and the `mt_read` group of
each skew plan holds the mapper's read port. Each RTL fault has a directed
bench under `tests/directed` that fails on the older RTL. All three
configurations were laid out again from synthesis. Two ECO stages on the
routed layouts keep the three clock trees' means within 0.3 ns: one
clkbuf_4 at the `clk_dac` root in the 100 MHz grade, and three clkbuf_1
stages taken out of the `clk_cfg` chain in the 133 MHz grade. A third ECO
stage gives the 133 MHz grade's `rst_dac_n` and `scan_mode` back the
buffer at their pins that timing repair had removed, and the derivative
places its port reset gate between the two reset pins and trims padding
stages that overshoot their subtree's target. The record runs read

    SIGNOFF PASS wittenoom_mod: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS wittenoom_mod_133: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN wittenoom_mod_l8 (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

The 100 MHz grade's release run, `make signoff SIGNOFF_ARGS=--release`
in a fresh clone of cdaf00d whose build folder began empty this session,
reads `SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen,
levels, faults`, and every own check in the same make passed. No release
run was made of the 133 MHz grade or of the derivative (whose `rtl`
check keeps its two 'tool:' rows, so a release run could not pass).

The 100 MHz grade's shaper gives 48.5 to 50 Msym/s in all, so five
carriers at their top rate of 12.8 Msym/s cannot run together there. At
133 MHz the bench's workload window reads the five lanes' demand
(64 Msym/s) rather than the shaper, and the five-carrier run shows that
the grade carries it. The eight-lane derivative `wittenoom_mod_l8` is the
same RTL at LANES = 8, set by the define `WITTENOOM_LANES=8` in its design
file (`design_l8.json`), at 100 MHz on a 3,136 x 3,089 um outline around
the same notch (`doc/layout_l8.png`).

## Targets and measured figures

The 100 MHz column comes from its release 1.5 record run on 1fbf4b8: the
sign-off command's checks and, in the same `make signoff`, the own checks
named in the last column. Its release run on cdaf00d measured the same
figures. The 133 MHz column comes from its record run
(`make signoff GRADE=133 SIGNOFF_ARGS=--record`) on 7e8dc0b, with its own
checks in the same make. The derivative's column comes from its record
run (`signoff run signoff/wittenoom_mod_l8.toml --record`) on e40c9cc and
from `make own-checks GRADE=l8` on the same layout. The reset assertion
and bad-input rows of the 133 MHz and derivative columns come from
`make -f flow/flow.mk pnr-reset-assertion` and `make cases` on 5d48b0f,
on the same layouts. The figures of record are in `runs/signoff.csv`.

| target | 100 MHz | 133 MHz | eight-lane derivative | check |
|---|---|---|---|---|
| 128 samples in at most 132 core cycles | 128 cycles a slice in the workload window | every slice 128 samples in 128 cycles | every slice 128 samples in 128 cycles (`make slice-rate GRADE=l8`) | 100: sign-off `goals`; 133: `make slice-rate GRADE=133` |
| swap gap at most 4 cycles | 0 cycles in the workload window | 0 idle cycles where the next slice was waiting, workload and five-carrier runs | 0 idle cycles, workload and eight-carrier runs (`make swap-gap GRADE=l8`) | 100: sign-off `goals`; 133: `make swap-gap GRADE=133` |
| 133 MHz: workload window at most 134 cycles a slice (the five lanes' demand, 64 Msym/s) | - | 134 | - | sign-off `goals` |
| five carriers at 12.8 Msym/s together | underflows, and a carrier whose ring runs empty stays silent (specification, Admissible sets) | bit-exact, no underflow, fewest ring samples 23 | eight carriers at R = 9: bit-exact, no underflow, fewest ring samples 22; R = 8 underflows (`make eight-carriers GRADE=l8`, `make case-eight-carriers-r8`) | `make five-carriers GRADE=133`; at 10 ns `make case-five-carriers-100` |
| die at most 8,884,288 um2 | 8,884,288 um2 | 8,884,288 um2 | 9,687,104 um2 (its limit 9,687,104 um2) | sign-off `goals` |
| cells (planned 94,500 at LANES = 5) | 82,730 synthesized, 96,688 placed | 85,959 synthesized | 118,787 synthesized | sign-off `size`, `placement` |
| setup, both modes, three corners | +0.533 ns (func, ss) | +0.482 ns (func, ss) | +0.387 ns (func, ss) | sign-off `slack` |
| hold, both modes, three corners | +0.122 ns (shift, ff) | +0.077 ns | +0.090 ns (shift, ff) | sign-off `slack` |
| slew, capacitance, port buffers | 19 of 19 | 19 of 19 | 19 of 19 | sign-off `electrical` |
| clock pin slew at most 150 ps at tt | 145.9 ps | 145.0 ps | 149.3 ps | sign-off `clocks` |
| insertion delay at most 4.5 ns at ss (core / DAC / register port) | 4.356 / 4.139 / 4.007 ns | 4.319 / 4.232 / 4.116 ns | 4.381 / 4.289 / 4.114 ns | `pnr-clock-check-routed` |
| skew among unscheduled flops at most 0.6 ns at ss (core / DAC / register port) | 0.372 / 0.298 / 0.062 ns | 0.464 / 0.443 / 0.074 ns | 0.452 / 0.475 / 0.078 ns | `pnr-clock-check-routed` |
| the three trees' means within 0.3 ns, ss / ff | 0.221 / 0.103 ns | 0.087 / 0.048 ns | 0.227 / 0.111 ns | `pnr-clock-check-routed` |
| skew plan: arrivals within 0.3 ns of plan | all offsets 0, worst 0.054 ns off | all offsets 0 (the reset groups too), worst 0.097 ns off | all offsets 0, worst 0.108 ns off | `pnr-clock-check-routed` |
| hold buffers under 2% of cell area | 0.24% | 0.19% | 0.15% | `pnr-clock-check-routed` |
| latest sink moves at most 0.15 ns between leaf clusterings (core / DAC) | 0.030 / 0.035 ns | 0.031 / 0.009 ns | 0.106 / 0.039 ns | `make clock-leaves` |
| datapath reset into the register files: no path with the mask set, the mask's paths timed | no path; mask +5.095 / +1.898 ns setup, +0.410 / +0.371 ns hold (core / DAC) | no path (two DAC lane arms blocked by their own state, see below the table); mask +2.532 / +2.206 ns setup, +0.507 / +0.603 ns hold | no path; mask +5.173 / +1.427 ns setup, +0.582 / +0.728 ns hold | `pnr-reset-assertion` |
| static IR drop at most 3% per rail | 0.613% | 0.627% | 0.449% | sign-off `ir` |
| power on the workload at tt | 230.6 mW (clock 47.0 mW) | 261.1 mW (clock 53.9 mW) | 236.7 mW | sign-off `power` |
| DRC, LVS, antennas | 0 markers, clean, none | 0 markers, LVS pass, antennas pass | 0 markers, LVS pass, antennas pass | sign-off `drc`, `lvs`, `antenna` |
| metal density (kit deck, largest over the block) | pass, met1 23.1% | pass, met1 23.1% | pass, met1 24.0% | `make density` |
| equivalence with the RTL | synthesized and routed netlists proved; sign-off `rtl` passes | synthesized and routed netlists proved; sign-off `rtl` passes | synthesized and routed netlists proved (`make equiv`, `make equiv-routed`) | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-routed` |
| coverage at least 90% of lines and branches | 98.9% / 98.2% | 98.9% / 98.4% | 98.9% / 98.4% | sign-off `coverage` |
| mutants killed: 85% of all, 70% of control | 29 of 30; 17 of 20 | 29 of 30; 18 of 20 | 28 of 30; 18 of 20 | sign-off `mutants` |
| hand-off views equal to built, model read back | 10 of 10 equal; read back within 2 ps | 10 of 10 equal; read back within 11 ps | read back within 7 ps | sign-off `rebuilt`; `make views-check` |
| `rtl/` equal to release 1.5 | pass | pass | pass, the top at its default | `make release-rtl` |
| no control output unknown after reset | pass | pass | pass | `make xprop` |
| directed benches | 5 of 5 (the mutant benches came later); 8 of 8 on 51061bf | 7 of 7; 8 of 8 on 51061bf | 7 of 7; 8 of 8 on 51061bf | `make directed` |
| 16 scan chains shift through | 16 of 16 | 16 of 16 | 16 of 16 | `make scan` |
| each own check fails on its bad input | 20 of 20 (the reset-leak case came later) | 21 of 21 | 21 of 21 | `make cases` |
| `clk_dac` trunk within its budget (derivative) | - | - | latest sink 4.131 ns at the tree stage against 4.172 ns | `make -f flow/flow.mk trunk-budget GRADE=l8` |

The reset assertion check (`flow/reset_assertion.tcl`) sets each datapath
reset synchronizer's held stage to 0 and looks for a path from its output
stage through a cleared flop into a register file input. An endpoint that
held alone does not block is tried again with its own flop's output at 0
and at 1, and passes only if neither leaves a path and that flop is not
cleared from the synchronizer. In the 133 MHz grade synthesis merged the
mask of `lane_arm[3]` and `lane_arm[1]` with their hold term
(`lane_arm & ~(lane_flush & hold_n)`), so these two pass that way: with
the arm at 1 the hold term holds the next state, with the arm at 0 the
flush term's other input is 0 (`runs/repairs-1.5.rst`).

The limits copies in `signoff/` equal the locked ones (`signoff lock`), and
`signoff/pending` holds only the derivative's two 'tool:' rows for the
`rtl` check, which the record run on e40c9cc tried again (signoff 1.6d).

## Build, test and sign off

Every target takes `GRADE=100` (the default), `GRADE=133` or `GRADE=l8`
(the eight-lane derivative).

- `make test` is the test command: the sign-off command's source checks
  (lock, design, bench, mutants, coverage), every bench run, the directed
  benches, the slice-rate and swap-gap checks, the LANES test, the
  four-state reset check, the release RTL check, and at `GRADE=133` the
  five-carrier run.
- `bash .ci/run` installs what it uses and runs `make test`, then the
  three configurations' flows side by side to detailed routing with early
  sign-off; the 100 MHz grade goes on to GDS, views, routed equivalence,
  the density deck and the bad-input cases, the 133 MHz grade runs its
  source checks, bench runs, slice-rate, swap-gap and five-carrier runs,
  and the eight-lane derivative runs its source checks and bench runs at
  LANES = 8, slice-rate, swap-gap, the eight-carrier runs at R = 9 and
  R = 8, the trunk budget on its tree stage and its route after its first
  ECO stage. A fresh clone with an empty HOME passed it, 56 steps of 56,
  on 593005e and 4687070 (release 1.5).
- `make views` builds the layout to GDS and the hand-off views into
  `build/`; the committed views are `handoff/`, `handoff/g133/` and
  `handoff/l8/`.
- `make signoff` rebuilds the layout, runs the sign-off command and every
  own check of the grade (`make own-checks`: floorplan, routed clock
  checks, leaf-clustering spread, views read-back, reset assertion,
  density, scan shift, release RTL, four-state reset, directed benches,
  slice rate, swap gap, the five-carrier run at 133 MHz, and for the
  derivative the trunk budget and the eight-carrier runs, both equivalence
  proofs, bad-input cases); `SIGNOFF_ARGS=--record` or `--release` pass
  through.

The project needs the sign-off command `signoff` (version 1.6d) and the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. Only `SIGNOFF
PASS` from `signoff run` counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions, and which one runs
each step, with its make target, are in
[tools/README.rst](tools/README.rst). `build/` is a link to a folder under
`/var/cache`, made for each checkout and never committed.

## Open points

- The derivative is not signed off. Its record run on e40c9cc reads
  SIGNOFF OPEN: every check passed but `rtl`, which is open on its two
  'tool:' rows alone. Its `drc` check ended 139 minutes into the run (the
  deck itself ran about 111 minutes, beside low-priority layout builds);
  the configurations now set `patience = 3`, since
  the command's 90 minutes had stopped the run on ab8dda0 without a
  verdict. At a release its mutant bar would also miss: the design's own
  bench alone catches 83.3% of all mutants (85% needed), and only with
  the eight-carrier bench does it reach 93.3%.
- The derivative's two 'tool:' rows for the `rtl` check (`signoff/pending`)
  were tried again in its record run on e40c9cc (signoff 1.6d), and the
  check still pairs flat and nested names of its eight-entry arrays wrongly
  (777 registers, 6 macro inputs). `make equiv-routed GRADE=l8` proves the
  routed netlist equivalent to the RTL.
- The 133 MHz grade has no release run of release 1.5; its record run
  passed. CI on 8e0955f (`bash .ci/run` in a fresh clone with an empty
  HOME) passed 56 of 56 steps in 34 minutes, as on 2385718. It judges the derivative's route after its first
  ECO stage, since its detailed route alone ends at -0.16 ns of setup on
  the register port's reads of the DAC register file, with two wire loops,
  which that stage repairs.
- Aims of the designed trees missed after three attempts each
  (`runs/clock-trunks.rst`): latest sink at most 4.0 ns, taps within
  0.1 ns (release 1.5: 0.124 / 0.102 ns at 100 MHz), and the latest
  datapath reset pin at most 4.5 ns after its synchronizer (release 1.5:
  5.9 to 6.3 ns at 100 MHz, 5.0 to 6.5 ns in the derivative). The
  derivative's aim of 0.45 ns skew is missed too (0.452 / 0.475 ns), while
  its latest sink now meets its 4.4 ns aim (4.381 ns). Every target of the specification
  holds.
- The locked workload run cannot drive the 133 MHz shaper at its own
  limit (its five lanes ask for less than the shaper gives), so at 7.5 ns
  the 132-cycle slice and the 4-cycle swap gap rest on the project's
  slice-rate and swap-gap checks.
- DRC and LVS take the SRAM macros as black boxes, and SRAM timing rests
  on the kit's typical views with a 10% derate.
- Metal density is checked only as the largest density over the block
  (`make density`); minimum and windowed density are left to the chip's
  fill. The drop is static only.
- The hand-off views have no timing model of shift mode.
- The directed benches check at the ports and through a listed set of
  register file inputs; they do not cover `rst_cfg_n` together with a
  datapath reset, scan mode, or both datapath pins falling together.
  `tests/unit` holds unit benches of the first RTL that no target runs;
  two of them still drive the removed `carrier_start`.
- The release 1.5 record runs caught 29 of 30 mutants at both grades, and
  17 (100 MHz) and 18 (133 MHz) of 20 in control logic. Of the survivors,
  the two of `sample_buffer.sv:274` are caught by the directed bench
  `lane_pointer`, lane 2's capture register (`carrier_lane.sv:146`) by
  `lane_hold` only at eight lanes, since at five lanes the mutant changes
  no port, and `pl_mapper.sv:580` only by the slice-rate check
  (`runs/repairs-1.5.rst`). The derivative's record run left
  `carrier_lane.sv:92` (lane 5's `stopping` stuck at 1, which keeps its
  clock gate open) alive; the directed bench `lane_gate` catches it.

## Documents

- `doc/release-1.0.rst` to `doc/release-1.5.rst`: each release's
  contents, changes and limitations; `runs/release-1.2.rst` to
  `runs/release-1.4.rst` hold the release runs, and
  `runs/repairs-1.5.rst` the repairs of release 1.5 and their runs
- `doc/specification.rst`, `doc/interface.rst`: signal processing,
  scheduling, the 133 MHz grade, ports, registers and resets
- `doc/integration.rst`: outline, pins, clocks, power, reset, scan and
  hand-off views for the chip team
- `doc/floorplan.rst`, `doc/skew_plan.rst`: floorplan, clock trees and the
  skew plan of each grade
- `doc/design_review.rst`: the review table and how each row is covered
- `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something; `runs/derivative-l8.rst` follows the eight-lane
  derivative's layouts
- `tests/cases/`: the bad input each own check must fail on;
  `tests/directed/`: the directed benches of the release 1.5 repairs
