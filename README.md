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
right (`make -f flow/flow.mk pnr-picture-routed`; the 133 MHz layout is
`doc/layout_133.png`).

## Grades

Both grades are built from one RTL, frozen at release 1.0 (`make
release-rtl`), on the same outline, corners, DAC and register clocks and
port budgets. Only `clk_core` differs.

| grade | `clk_core` | sign-off configuration | build folder | state |
|---|---|---|---|---|
| 100 MHz | 10 ns | `signoff/wittenoom_mod.toml` | `build/` | release 1.3 **SIGNOFF PASS** (record and release runs) |
| 133 MHz | 7.5 ns | `signoff/wittenoom_mod_133.toml` | `build/g133/` | release 1.3 **SIGNOFF PASS** (record and release runs) |
| eight-lane derivative (`GRADE=l8`) | 10 ns | `signoff/wittenoom_mod_l8.toml` | `build/l8/` | release 1.4: record run on 4c1cb52 SIGNOFF OPEN (29 passed, `rtl` open as a tool fault); release run on e1c96da **SIGNOFF FAIL** (29 passed; `mutants` with the locked bench alone, `rtl`): **not signed off** (`runs/release-1.4.rst`) |

Release 1.3 replaces the clock trees of release 1.2, which came from the
tree builder's clustering and were picked from three draws by result,
with trunks and reset fan-outs that the flow designs from the floorplan
(`doc/skew_plan.rst`, Trees; `runs/clock-trunks.rst`). The checkout's flow
builds those layouts, so release 1.2's figures (`runs/release-1.2.rst`,
`doc/release-1.2.rst`) no longer come from this tree. From one clean
checkout, with `build/` linked to an empty folder, both grades' record
runs on f8fbbf0 read SIGNOFF PASS, 30 passed, and their release runs
(`--release`) on 4a27310, which adds only the records, read

    SIGNOFF PASS wittenoom_mod: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS wittenoom_mod_133: 31 passed; not applicable: frozen, levels, faults

with every own check of each grade passed in the same `make signoff`
(`runs/release-1.3.rst`, `doc/release-1.3.rst`).

The 100 MHz grade's shaper gives 48.5 to 50 Msym/s in all, so five
carriers at their top rate of 12.8 Msym/s cannot run together there. At
133 MHz the bench's workload window reads the five lanes' demand
(64 Msym/s) rather than the shaper, and the five-carrier run shows that
the grade carries it.

The eight-lane derivative `wittenoom_mod_l8` (release 1.4) is the same
RTL at LANES = 8, set by the define `WITTENOOM_LANES=8` in its design file
(`design_l8.json`), at 100 MHz on a 3,136 x 3,089 um outline around the
same notch. From one clean checkout of 4c1cb52, with `build/` linked to an
empty folder, its record run reads

    SIGNOFF OPEN wittenoom_mod_l8 (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

with two 'tool:' rows open in `signoff/pending`: at LANES = 8 the
command's `rtl` check names the bits of the RTL's eight-entry unpacked
arrays by one flat index where the netlist keeps entry and bit, so that
770 registers go unpaired and seven carrier-index registers and six CS
read-address inputs read as differing, while `make equiv-routed` proves
the same routed netlist equivalent to the RTL and the command's `equiv`
check passes the synthesized netlist. From a new clean checkout of
e1c96da, which rebuilt the same layout from an empty build folder, its
release run reads

    SIGNOFF FAIL wittenoom_mod_l8 (not signed off): 29 passed; failed: mutants, rtl; not applicable: frozen, levels, faults

with every own check of the configuration passing in the same target and
all 19 figures equal to the record. At a release the command counts the
locked bench alone, which catches 25 of 30 mutants at LANES = 8 against a
bar of 26 (28 of 30 with the derivative's eight-carrier bench, which
counts only outside a release), and the open tool rows fail as open
items. In both checkouts both grades' netlists, layouts and hand-off
views rebuilt byte-equal to release 1.3's and their GDS equal record for
record but for dates, so their release 1.3 sign-off stands
(`runs/release-1.4.rst`, `doc/release-1.4.rst`). The derivative's routed
layout is `doc/layout_l8.png`.

## Targets and measured figures

Every figure comes from the release 1.3 runs: the record runs on f8fbbf0
and the release runs on 4a27310, which rebuilt both layouts from an empty
build folder and gave the same figures (the sign-off command's checks and,
in the same `make signoff`, the own checks named in the last column;
`runs/release-1.3.rst`, `runs/clock-trunks.rst`). The eight-lane
derivative's column comes from its release 1.4 release run on e1c96da,
whose figures equal those of its record run on 4c1cb52, and the own checks
in the same target (`runs/release-1.4.rst`). The figures
of record are in `runs/signoff.csv`.

| target | 100 MHz | 133 MHz | eight-lane derivative | check |
|---|---|---|---|---|
| 128 samples in at most 132 core cycles | 128 cycles a slice in the workload window | every slice 128 samples in 128 cycles | 128 cycles a slice in the workload window | 100: sign-off `goals`; 133: `make slice-rate GRADE=133` |
| swap gap at most 4 cycles | 0 cycles in the workload window | 0 idle cycles where the next slice was waiting, workload and five-carrier runs | 0 cycles in the workload window | 100: sign-off `goals`; 133: `make swap-gap GRADE=133` |
| 133 MHz: workload window at most 134 cycles a slice (the five lanes' demand, 64 Msym/s) | - | 134 | - | sign-off `goals` |
| five carriers at 12.8 Msym/s together | underflows, and a carrier whose ring runs empty stays silent (specification, Admissible sets) | bit-exact, no underflow, fewest ring samples 23 | eight carriers at R = 9: bit-exact, no underflow, fewest ring samples 22; R = 8 underflows (`make eight-carriers GRADE=l8`, `make case-eight-carriers-r8`) | `make five-carriers GRADE=133`; at 10 ns `make case-five-carriers-100` |
| die at most 8,884,288 um2 | 8,884,288 um2 | 8,884,288 um2 | 9,687,104 um2 (its limit 9,687,104 um2) | sign-off `goals` |
| cells (planned 94,500 at LANES = 5) | 82,842 synthesized, 98,436 placed with taps | 85,675 synthesized, 101,332 placed with taps | 118,728 synthesized, 139,259 placed (planned 88,000, ceiling 176,000) | sign-off `size`, `placement` |
| setup, both modes, three corners | +0.127 ns (func, ss, `clk_cfg` to `clk_dac` bridge bound) | +0.297 ns | +0.412 ns (func, ss) | sign-off `slack` |
| hold, both modes, three corners | +0.100 ns (ff) | +0.145 ns (ff) | +0.071 ns (shift, ff) | sign-off `slack` |
| slew, capacitance, port buffers | 19 of 19 | 19 of 19 | 19 of 19 | sign-off `electrical` |
| clock pin slew at most 150 ps at tt | 139.3 ps | 141.7 ps | 143.1 ps | sign-off `clocks` |
| insertion delay at most 4.5 ns at ss (core / DAC / register port) | 4.286 / 4.164 / 3.975 ns | 4.076 / 4.306 / 4.109 ns | 4.496 / 4.235 / 4.332 ns | `pnr-clock-check-routed` |
| skew among unscheduled flops at most 0.6 ns at ss (core / DAC / register port) | 0.371 / 0.394 / 0.086 ns | 0.333 / 0.431 / 0.023 ns | 0.549 / 0.403 / 0.141 ns | `pnr-clock-check-routed` |
| the three trees' means within 0.3 ns, ss / ff | 0.293 / 0.138 ns | 0.144 / 0.020 ns | 0.224 / 0.122 ns | `pnr-clock-check-routed` |
| skew plan: arrivals within 0.3 ns of plan | all offsets 0, worst 0.175 ns off | all offsets 0 (the reset groups too), worst 0.190 ns off | all offsets 0, worst 0.141 ns off | `pnr-clock-check-routed` |
| hold buffers under 2% of cell area | 0.20% | 0.18% | 0.11% | `pnr-clock-check-routed` |
| latest sink moves at most 0.15 ns between leaf clusterings (core / DAC) | 0.065 / 0.129 ns | 0.117 / 0.048 ns | 0.010 / 0.035 ns | `make clock-leaves` |
| static IR drop at most 3% per rail | 0.610% / 0.601% | 0.618% / 0.607% | 0.448% (VDD and VSS); 0.902% / 0.899% on eight carriers | sign-off `ir` |
| power on the workload at tt | 227.6 mW (clock 43.9 mW) | 257.8 mW (clock 50.3 mW) | 235.8 mW (clock 44.9 mW) with three carriers; 346.4 mW on eight carriers (`make power-eight-carriers GRADE=l8`) | sign-off `power` |
| DRC, LVS, antennas | 0 markers, clean, none | 0 markers, clean, none | 0 markers, clean, none | sign-off `drc`, `lvs`, `antenna` |
| metal density (kit deck, largest over the block) | pass, met1 23.0% | pass, met1 23.0% | pass, met1 23.8% | `make density` |
| equivalence with the RTL | synthesized and routed netlists proved | synthesized and routed netlists proved | synthesized netlist proved (sign-off `equiv`); routed netlist proved (`make equiv-routed`); sign-off `rtl` open as a tool fault | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-routed` |
| coverage at least 90% of lines and branches | 98.7% / 98.0% | 98.7% / 98.2% | 98.7% / 98.0% | sign-off `coverage` |
| mutants killed: 85% of all, 70% of control | 29 of 30; 18 of 20 (record), 19 of 20 (release) | 29 of 30; 18 of 20 (record), 18 of 20 (release) | 28 of 30; 18 of 20 with the eight-carrier bench; the locked bench alone 25 of 30 (release bar 26) and 16 of 20 | sign-off `mutants` |
| hand-off views equal to built, model read back | 10 of 10 equal; within 7 ps | 10 of 10 equal; read back | 10 of 10 equal; within 6 ps | sign-off `rebuilt`; `make views-check` |
| `rtl/` equal to release 1.0 | pass | pass | pass, the top at its default | `make release-rtl` |
| no control output unknown after reset | pass | pass | pass | `make xprop` |
| 16 scan chains shift through | 16 of 16 | 16 of 16 | 16 of 16 | `make scan` |
| each own check fails on its bad input | 15 of 15 | 15 of 15 | 19 of 19 | `make cases` |

The limits copies in `signoff/` equal the locked ones (`signoff lock`), and
`signoff/pending` holds only the derivative's two 'tool:' rows for the
`rtl` check.

## Build, test and sign off

Every target takes `GRADE=100` (the default), `GRADE=133` or `GRADE=l8`
(the eight-lane derivative).

- `make test` is the test command: the sign-off command's source checks
  (lock, design, bench, mutants, coverage), every bench run, the
  slice-rate and swap-gap checks, the LANES test, the four-state reset
  check, the release RTL check, and at `GRADE=133` the five-carrier run.
- `bash .ci/run` installs what it uses and runs `make test`, then the
  three configurations' flows side by side to detailed routing with early
  sign-off; the 100 MHz grade goes on to GDS, views, routed equivalence,
  the density deck and the bad-input cases, the 133 MHz grade runs its
  source checks, bench runs, slice-rate, swap-gap and five-carrier runs,
  and the eight-lane derivative runs its source checks and bench runs at
  LANES = 8, slice-rate, swap-gap, the eight-carrier runs at R = 9 and
  R = 8 and the trunk budget on its tree stage. A fresh clone with an
  empty HOME passed it, 54 steps of 54, on 69f2215, the release 1.4
  records' commit, in 15 minutes (and on e1c96da in 19 minutes, while the
  derivative's release run went on beside it).
- `make views` builds the layout to GDS and the hand-off views into
  `build/`; the committed views are `handoff/`, `handoff/g133/` and
  `handoff/l8/`.
- `make signoff` rebuilds the layout, runs the sign-off command and every
  own check of the grade (floorplan, routed clock checks, leaf-clustering
  spread, views read-back, density, scan shift, release RTL, four-state reset, slice rate, swap
  gap, the five-carrier run at 133 MHz, and for the derivative the trunk
  budget and the eight-carrier runs, both equivalence proofs, bad-input
  cases); `SIGNOFF_ARGS=--record` or `--release` pass through.

The project needs the sign-off command `signoff` (version 1.6d) and the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. Only `SIGNOFF
PASS` from `signoff run` counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions, and which one runs
each step, with its make target, are in
[tools/README.rst](tools/README.rst). `build/` is a link to a folder under
`/var/cache`, made for each checkout and never committed.

## Open points

- Aims of the designed trees that were missed after three attempts each
  (`runs/clock-trunks.rst`): latest sink at most 4.0 ns (best 4.076 ns,
  worst 4.306 ns; the matched trunks bring every tap level with the
  farthest), taps within 0.1 ns on `clk_dac` (0.120 and 0.154 ns), the
  latest datapath reset pin at most 4.5 ns after its synchronizer (4.98 to
  5.91 ns), and the two grades' `clk_dac` means within 0.2 ns (0.210 ns).
  Every target of the specification holds.
- The designed trees are later than release 1.2's: the `clk_core` mean
  rose by 0.17 ns (100 MHz) and 0.36 ns (133 MHz), clock power by 10 and
  14 mW, and the 100 MHz grade's worst setup slack is now +0.127 ns on a
  `clk_cfg` to `clk_dac` bridge bound after the ECO's 20% slew margin.
  The three trees' means at ss lie 0.293 ns apart at 100 MHz, against the
  0.3 ns limit.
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
- Two mutants survive the sign-off bench in both grades: lane 2's capture
  register, equivalent at LANES = 5, and `pl_mapper.sv:580`, which `make
  slice-rate` catches (`runs/mutant-survivors.rst`). The command's draw of
  control mutants differs from run to run: where it draws
  `rrc_shaper.sv:104`, which `make proof-second-last` proves equivalent,
  the control figure reads 18 of 20 (three of release 1.1's four runs).

- The eight-lane derivative is not signed off: its release run on
  e1c96da reads SIGNOFF FAIL. At a release the locked bench alone catches
  25 of 30 mutants at LANES = 8 against a bar of 26; the bench is locked,
  takes no argument that steers a run to the upper lanes, and the
  eight-carrier bench that catches three more counts only outside a
  release. Sign-off's `rtl` check is open as a tool fault (the routed
  netlist proves equivalent in `make equiv-routed`), and an open row
  fails a release. Aims missed: latest `clk_core` sink 4.496 ns (aim
  4.4), `clk_core` skew 0.549 ns (aim 0.45), DAC taps 0.190 ns apart (aim
  0.1), datapath reset pins 4.96 / 5.07 ns (aim 4.5)
  (`runs/derivative-l8.rst`, `runs/release-1.4.rst`).

## Documents

- `doc/release-1.0.rst` to `doc/release-1.3.rst`: each release's
  contents, changes and limitations; `runs/release-1.2.rst` and
  `runs/release-1.3.rst` hold the release runs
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
- `tests/cases/`: the bad input each own check must fail on
