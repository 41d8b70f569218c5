Swap gap at the slice boundaries, 133 MHz grade
===============================================

The 133 MHz grade's two open sign-off items are the locked workload run's
``slice_cycles`` (134, limit 132) and ``swap_gap_cycles`` (6, limit 4).
The run divides the core cycles of its window by the slices started in
it, and takes the gap as that quotient less 128. Its five carriers at
R = 4 take 128 Msample/s, and at 7.5 ns the shaper writes 133.3 Msample/s
within a slice, so the shaper waits for ring room in part of the window and
the quotient measures the lanes' demand (64,000 / (133.3 x 7.5 ns) is
64.0 Msym/s, their rate). No run at 7.5 ns keeps the shaper busy for a
whole window, so the window never shows the swap alone. This record
covers the own check that looks at each swap instead.

The check
---------

``tests/whitebox/swap_gap_check.sv`` is bound into ``wittenoom_mod``
beside a bench run. The scheduler may grant a slice once the mapper has
ended the last one and its ranking has settled (sequence idle, settle
count zero). A grant in the first such cycle means that a carrier was
already waiting with ring room and input words, so the shaper had its
next slice at once. For every such slice the check counts the idle core
cycles between the last ring write of the slice before and the first ring
write of this one, and fails above 4, the locked limit of
``bench_swap_gap_cycles``. Slices granted later, after the scheduler
waited for a ring to make room, are counted apart and not judged. Each
slice is matched to its grant by carrier; a slice with no grant of its
carrier, or a run with fewer than 20 judged boundaries, fails.

``make swap-gap`` runs the check with the bench's workload run
(``+test=workload``, the run that prints the two locked figures) at the
grade's period, and at ``GRADE=133`` also with the five-carrier bench
(``tests/five_carriers``). Each run must end with ``BENCH PASS`` and
``SWAP PASS``. It is part of ``make test``, ``make signoff`` and CI.

Runs
----

RTL of commit a724449 (the release RTL, ``make release-rtl``), simulator
of ``tools/README.rst``, four threads, 2026-12-21:

``make swap-gap GRADE=133``::

    BENCH 99 slices in 13237 core cycles
    FIGURE slice_cycles 134
    FIGURE swap_gap_cycles 6
    SWAP granted at once: 144 boundaries, largest gap 0 core cycles (limit 4), by gap 0:144 1:0 2:0 3:0 4:0
    SWAP waited for ring room: 53 boundaries, largest gap 3850 core cycles (not judged)
    pass swap gap, workload at 7.5 ns
    FIGURE five_slice_cycles 133
    SWAP granted at once: 117 boundaries, largest gap 0 core cycles (limit 4), by gap 0:117 1:0 2:0 3:0 4:0
    SWAP waited for ring room: 27 boundaries, largest gap 2369 core cycles (not judged)
    pass swap gap, five_carriers at 7.5 ns

``make swap-gap`` (10 ns)::

    FIGURE slice_cycles 128
    FIGURE swap_gap_cycles 0
    SWAP granted at once: 167 boundaries, largest gap 0 core cycles (limit 4), by gap 0:167 1:0 2:0 3:0 4:0
    SWAP waited for ring room: 31 boundaries, largest gap 2822 core cycles (not judged)
    pass swap gap, workload at 10 ns

At 7.5 ns, every one of the 261 boundaries where the next slice was
waiting had no idle cycle: there the shaper writes 128 samples in 128
cycles (``make slice-rate GRADE=133``) and starts the next slice in the
cycle after, which is 128 cycles a slice and a gap of 0 against the limits
of 132 and 4. The same run's window reads 134 because about a quarter of
its boundaries (53 of 197, counting from reset) waited for ring room. The
largest waits, thousands of cycles, are at the start, where the rings fill
before the lanes play.

Bad input
---------

``make case-swap-gap`` runs the check on a copy of ``rtl/`` whose
scheduler lets its ranking settle for 40 cycles after each slice in place
of 4 (``tests/cases/settle_slow.sed``). The check fails on the workload
run at both periods::

    BENCH FAIL slice of carrier 0 granted at once starts 19 idle core cycles after the last one, limit 4

With a settle count of 7 (three cycles more, a one-off run not kept as a case)
the gap stayed 0, so the decision lead covers a few cycles of slower
ranking before a slice boundary opens a gap.

What this does not show
-----------------------

- The check is white-box: it reads the scheduler's sequence state, settle
  count, grant and winner by name. A change of those names stops the run,
  which then fails.
- It judges boundaries, not a sustained rate. A window in which the
  shaper is busy from start to end at 7.5 ns was not run: five R = 4
  carriers are the most that LANES = 5 can play, and at the DAC clock of
  the specification they ask for less than the shaper gives.
- The two locked figures stay open in ``signoff/pending``; this check does
  not replace them.
