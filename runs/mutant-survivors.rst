Mutant survivors of the bench
=============================

The sign-off command's mutant check on commit ff9b5f0 met its bars but
left seven mutants that no run of ``wittenoom_mod_tb`` caught. Each is
answered with a better test or, where the ports cannot tell the mutant from
the design, with the reason. Nothing in ``rtl/`` or in the draw was
changed. The new checks went into the existing runs, so the bench still
has its twelve runs.

Every check was seen to fail on a scratch copy of ``rtl/`` with the
mutation put in by hand (only in the instance the check named) and to pass
on the real RTL. The copies were simulated with the project's simulator
from their own file list, all twelve runs each.

Survivors and checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - survivor
     - check that now catches it
     - failing message on the mutated copy
   * - 2, ``pl_mapper.sv:580``, ``pop_count[1]`` inverted in the
       ``words_reserved`` update
     - ``make slice-rate``: every bench run with a check bound into
       ``rrc_shaper`` that each slice writes its 128 samples in 128
       consecutive core cycles. It runs outside the sign-off bench, whose
       design check refuses a bench that reaches inside the design
     - ``BENCH FAIL slice of carrier 1: no sample in its core cycle 5,
       after 4 of 128`` in ``reset_cfg``, and the same in
       ``constellations``, ``table_writes``, ``alternate`` and
       ``reenable``
   * - 19, ``lane_sum.sv:84``, ``u_lane_adder.u_sum_q.total`` never reset
     - ``reset_dac``: in test mode (``scan_mode`` = 1) a 1 ns pulse on
       ``rst_dac_n`` between two DAC edges while two lanes play, then
       ``dac_i`` and ``dac_q`` must read 0 for 8 DAC cycles
     - ``BENCH FAIL composite (0, 4393) in DAC cycle 1 after a reset pulse
       in test mode``
   * - 21, ``reset_sync.sv:12``, ``u_reset_core_reg.synced`` never reset
     - ``reset_core``: a second core reset falls while a SLICES read is
       acknowledged on the core side, a quarter core period before the
       first register edge that could take the acknowledge; the read must
       wait for the reset and return 0
     - ``BENCH FAIL SLICES read across the core reset reads 14, 14 before
       it``
   * - 27, ``gain_stage.sv:79``, lane 3 ``u_gain_q``, ``g_partial[3].bits[3]``
       inverted into the first carry-save majority
     - ``alone``: lane 3 plays a second stream at R = 4 with GAIN 0x7313,
       every DAC cycle compared with the model
     - ``BENCH FAIL 9 composite mismatches``, the first being
       ``MISMATCH epoch 0 count 13345 (130437.3 ns): expected (6257,
       2749), seen (6258, 2749)``
   * - 93, ``carrier_lane.sv:146``, lane 2 loads ``held`` while
       ``rd_valid`` is 0
     - none, equivalent at LANES = 5, see below
     - (all twelve runs pass)
   * - 99, ``slice_scheduler.sv:323``, ``flight_count == 2'd2`` stuck at 0
       in ``in_flight``
     - ``reenable``: nine more disables of carrier 0 that step in 12-cycle
       steps across the decision for its next slice, while carrier 1's
       slice is still on its way to the ring; lane 0 then plays the fresh
       stream and is compared with the model
     - ``BENCH FAIL 3249 composite mismatches``, the first being
       ``MISMATCH epoch 0 count 39860 (389372.8 ns): expected (5305,
       2976), seen (5633, 3290)``
   * - 110, ``rrc_shaper.sv:104``, ``pop`` inverted as the condition that
       loads ``second_last``
     - none, equivalent, see below
     - (all twelve runs pass)

Why the old runs missed them
----------------------------

19
  ``total`` reloads the sum of the two reset ``quad`` registers on every
  DAC edge in reset, and the synchronized reset stays low for at least two
  edges, so in functional mode the register is always zero again before
  the released ``dac`` register reads it. Only test mode, where
  ``scan_mode`` takes the reset straight from the pin, can release the
  reset before the next edge. The specification bypasses the synchronizers
  with ``scan_mode`` in shift mode. The check relies on the same bypass
  with ``scan_en`` = 0, and on the rule that the composite stays 0 after
  any reset until a lane plays.

21
  The mutant holds the core register reset off until the next core edge,
  and everything it clocks then is reset again in the same time step. The
  only thing that outlives that edge is a register-port acknowledge that a
  ``clk_cfg`` edge samples in between. The core acknowledge rises 25 ns
  after ``core_req``, and the next register edge comes 40 ns after it, so
  the reset is placed after the last core edge and a quarter core period
  (2.5 ns) before that register edge. The read is then an access to a
  domain in reset, which must wait and complete after it.

27
  The first play of lane 3 used GAIN 0x7fff, which is -1 modulo 2^15, so
  the fraction under the rounding point is minus the term and never comes
  within 128 of the rounding step. The inverted bit changes the product by
  exactly 2^7, which only shows when it carries across that step. With
  0x7313 the fractions spread evenly, row 5 is off, and half the products
  carry the error.

99
  The mutant forgets a slice that is second in flight, so a carrier that is
  disabled after the decision for its next slice but before the slice
  ahead of it has reached the ring is flushed at once. Its own slice then
  lands in the emptied ring and is played after the re-enable. The old
  rounds of ``reenable`` disabled carrier 0 at random points in the slice
  schedule and never hit that window, which is about 30 core cycles once
  every 1,024 DAC cycles. The new rounds restart lane 0 40 DAC cycles
  behind lane 1's phase, so carrier 1 is decided first and carrier 0 right
  after it, and step the disable across that point. On the real RTL three
  of the nine disables fell inside the window.

Not caught by the bench
-----------------------

2 (one core cycle inside a slice, not seen at the ports)
  The specification does not describe the mapper's word queue. Its depth,
  the reservation and the framer's wait for it are the RTL's own design,
  so there is no rule of the specification to check them against. On the
  RTL the reservation never exceeds 3 and always equals the words held
  plus the payload reads on their way (checked in every cycle of all
  twelve runs), so the depth test never holds the framer. The mutant takes
  two off the count in every cycle without a pop, so it wraps through 6,
  4, 2 and 0 from the first cycle after reset. It then holds the framer
  while the queue has room (7 to 387 times a run) and skips prefetches (8
  to 551 times a run).

  The first answer said that the shaper never waits. That holds at full
  load, where the first symbols of the next slice wait in the shaper's
  FIFO before the swap. It does not hold for a slice that starts on an
  idle shaper, which takes the first symbol as soon as it arrives while
  the mapper is only a symbol or two ahead of it. After a swap to a context
  without a partly used word the reservation starts at 0, and the
  mutant's count is 6 and then 4 in the next two cycles, so it skips the
  prefetch for the first data symbol that needs a word and holds the
  framer for a cycle at that symbol. The word lands two cycles late, the
  shaper has no symbol for sample 5, and the slice takes 129 core cycles.
  This happened in 17 slices of ``reset_cfg``, ``constellations``,
  ``table_writes``, ``alternate`` and ``reenable``. The specification
  (Data flow) says that a slice "gives 128 samples at one sample per core
  cycle", so this is a specified rule that the mutant breaks.

  A check of that rule is bound into ``rrc_shaper``
  (``tests/whitebox/slice_rate_check.sv``). After the first ring write of
  a slice, each of the next 127 core cycles must write a sample of the
  same carrier, and a datapath reset starts the count again. It passes all
  twelve runs on the RTL. On a copy of ``rtl/`` whose line 580 reads
  ``- {1'b0, ~pop_count[1], pop_count[0]}``, simulated from its own file
  list, it fails in those five runs with the message in the table. The
  project's simulator and Verilator, built as the sign-off bench builds
  it, gave the same results. The sign-off command's bench passed with the
  check in (17 of 17 items), but its design check failed with
  ``bench/inside: 1 places where the bench reaches inside the design:
  tb/slice_rate_check.sv:56 bind rrc_shaper``. The bench must not reach
  inside ``dut``, because the gate-level runs repeat it on the flat
  netlist. The check therefore runs as its own target, ``make
  slice-rate``, in ``make test``, CI and ``make signoff``, and ``make
  case-slice-rate`` shows it failing on the mutated copy
  (``tests/cases/words_reserved.sed``). A reservation check bound into
  ``pl_mapper`` (the reservation at most the depth and equal to the words
  held plus those on their way) also fails on the mutant in the first
  cycles after reset, but it comes from the RTL and not from the
  specification, so it was not kept.

  At the ports the missing cycle cannot show. A lane takes one sample
  every R DAC cycles, at least 4 DAC cycles or 3.9 core cycles apart,
  while the shaper writes one in every core cycle. So a lane that had
  sample 0 of a slice in time needs sample j at least 3.9 j core cycles
  later, and the mutant writes it at most j + 2 cycles later. Traces of
  both versions over all twelve runs had the same ring data in the same
  order and the same order of slices. In four runs the decisions after
  such a slice came one core cycle later (15 decisions in all), ring
  writes came one or two cycles later in five runs, and ``frm_space``
  changed in other cycles in eleven. The specification fixes none of
  these. It gives the decision as "about 24 core cycles before the swap"
  and the latency to the ring as "about 20 cycles", and it allows 132
  cycles for a slice. The sign-off command's mutant check therefore still
  counts this mutant as a survivor, while ``make slice-rate`` catches it.

93 (equivalent at LANES = 5)
  Lane 2 reads ring 2 in bank 2, which it shares with no lane below
  LANES = 7. The capture register of the bank changes only on the edge at
  which ``rd_valid`` rises, and holds until the lane's next reply, so the
  mutant takes the same word one cycle late, 5 or 6 cycles after the
  request instead of 4 or 5. The first comb reads ``held`` at jR + 8, and
  the next reply cannot change the capture register before the end of
  jR + 7, so the comb sees the same sample. The CIC inputs of lane 2 were
  the same in every cycle of all six runs that play it. At LANES = 7 and 8
  lane 6 shares the bank, and the mutant would take its replies.

110 (equivalent)
  ``second_last`` is read only in ``issue_last <= second_phase &&
  second_last``. ``second_phase`` is ``pop`` one cycle late, and two pops
  are never adjacent, so in a cycle with ``second_phase`` = 1 the mutant
  holds the value loaded in the cycle before the pop, when ``remaining``
  already had its value at the pop. A three-step induction in Yosys on the
  sequencing logic, copied as it stands with ``head_valid``, ``slice_go``,
  ``slice_self`` and ``line_ready`` left free, proved ``issue_last`` equal
  for both versions.

Bench time
----------

All twelve runs pass on the real RTL, and the workload run still prints
``FIGURE slice_cycles 128`` and ``FIGURE swap_gap_cycles 0`` (and the same
start and end times as before). The second play of ``alone`` and the nine
new ``reenable`` rounds add 377 us of simulated time to the 3,013 us of
all runs.

=============================================  ============  ============
measure                                        before        after
=============================================  ============  ============
simulated time, all runs                       3,013 us      3,390 us
wall time, all runs, project simulator         17.6-19.5 s   13.5-17.7 s
wall time, all runs, sign-off (Verilator)      13.5 s        8.3 s
=============================================  ============  ============

The wall times come from a shared machine and differ more between two
runs than between the two benches.

Sign-off
--------

``signoff run signoff/wittenoom_mod.toml --only bench,coverage,mutants``
on the bench above:

::

    PASS  bench        17 of 17 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 212 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 700 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 2 (all): rtl/pl_mapper.sv:580: u_pl_mapper.pop_count[1] inverted in 'words_reserved + 3'(read_payload || read_ahead) - {1'b0, pop_count}', in the logic of u_pl_mapper.words_reserved (Yosys's $sub, pin B, bit 1 of 2)
            note: survivor 93 (control): rtl/carrier_lane.sv:146: u_lane[2].u_carrier_lane.rd_valid inverted as the condition of 'held <= rd_data;', in the logic of u_lane[2].u_carrier_lane.held

Mutants 19, 21, 27 and 99 are now caught, by ``reset_dac``,
``reset_core``, ``alone`` and ``reenable``. The draw was not quite the
same as in the first run: mutant 107 is now ``pl_mapper.sv:328``
(``phase != PH_HEADER`` inverted in the logic of ``x_state``), which
``frame_port`` catches, and the numbers after it moved up by one, so the
``second_last`` mutant (110 above) was not drawn this time. In all, 29 of
30 over all modules and 19 of 20 in control logic are caught, against bars
of 26 and 14.

Not done
--------

Survivor 2 is caught by ``make slice-rate`` and not by the sign-off
bench, so the sign-off mutant check still counts it as a survivor.
Survivor 93 is equivalent only at the LANES the sign-off command checks.
The hand-made mutant copies were run in the project's simulator only,
apart from the copy of survivor 2, which also ran in Verilator. The
sign-off command ran its own mutants of the same places in Verilator, with
the result above. The mutant check was not run again for survivor 2, since
neither the bench nor the RTL changed.

The project's simulator had run the bench without a time unit, so it
rounded the DAC half period of 4.883 ns to 5 ns and ``clk_dac`` ran at
10 ns in ``make sim``, while the sign-off runs use 1 ns/1 ps and
9.766 ns. The ``reenable`` check, whose timing depends on the DAC clock,
was run both ways on the real RTL and on the copy of mutant 99 (3,249 and
3,250 mismatches on the copy, none on the RTL). The bench now sets
``timeunit 1ns`` and ``timeprecision 1ps`` itself, and all twelve runs
pass in ``make sim`` with the same workload figures (128 and 0 cycles,
239,575 to 357,060 ns).

The check of survivor 21 places the reset by the 10 ns and 40 ns clocks of
the bench (``+period_ns=10``). The check of survivor 19 relies on the reset
bypass of test mode, which the specification now states for shift and
capture alike, as the RTL has it (``reset_sync.sv``).
