Wittenoom-MOD release 1.5
=========================

Release 1.5 repairs the RTL that the 100 MHz and 133 MHz grades and the
eight-lane derivative share, and lays all three out again from synthesis.
The RTL is frozen at 26eb5e0. The run record is ``runs/repairs-1.5.rst``.

=============  ======================================================
config         sign-off
=============  ======================================================
100 MHz        record run on 1fbf4b8: SIGNOFF PASS, 30 passed;
               release run on cdaf00d: SIGNOFF PASS, 31 passed;
               every own check passed
133 MHz        record run on 7e8dc0b: SIGNOFF PASS, 30 passed; every
               own check passed (reset assertion as run on 5d48b0f)
l8             record run on e40c9cc: OPEN, 29 passed; rtl open
               on its two tool rows alone; every own check passed;
               not signed off
=============  ======================================================

Changes since release 1.4
-------------------------

* Carrier enable and stop. ACTIVE bit c reads 1 from the cycle after the
  enable takes effect until the carrier's flush has stopped its lane and
  cleared both ring pointers. A carrier takes words from the cycle after
  its enable, while its fresh context is written, and a write of 1 to
  CARRIER is acknowledged only when the carrier takes words (at once while
  the core datapath is in reset). A 1 written while the carrier stops is
  acknowledged once it has stopped and takes words again.
* Descriptor wait. A carrier waits for a descriptor in every cycle in
  which it takes no words, so the first word that it takes must carry
  ``frm_start``. After ``rst_dac_n`` every enabled carrier takes a
  descriptor offered in the first cycle of ``frm_ready``.
* Scheduling after a stop. A stopped carrier's word need returns to one
  word, so it gets no slice before its first descriptor.
* Reset crossings. The other domain's pin enters a datapath synchronizer
  of its own (``reset_sync_dual``). Its held stage falls on the second
  edge and masks the register files' datapath inputs and the mapper's
  read in the symbol table's collision rule, and the datapath reset lands
  an edge later. Releases keep their timing. ``frm_ready``, ``dac_i`` and
  ``dac_q`` fall with either pin. The register files take every datapath
  input into a flop of their own, so COUNT reads the counter one cycle
  late. A reset pin must stay low for two cycles of ``clk_core`` and two
  of ``clk_dac``.
* Skew plans. ``mt_read`` holds the symbol table's read port for the
  mapper (``clk1``, ``rd_data``) in every configuration.
* Checks. Seven directed benches (``make directed``) and the reset
  assertion check (``make -f flow/flow.mk pnr-reset-assertion``) join
  ``make test``, ``make signoff`` and CI. ``make release-rtl`` holds
  ``rtl/`` to the release 1.5 manifest.
* Layout. The 100 MHz grade takes an ECO stage that puts one clkbuf_4 at
  the ``clk_dac`` root, and the 133 MHz grade one that takes three stages
  out of the ``clk_cfg`` chain, so that the three trees' routed means stay
  within 0.3 ns. A second ECO stage of the 133 MHz grade buffers every
  input port that reaches logic at its pin. The derivative places the AND
  of its two reset pins between them, trims padding stages that overshoot
  their subtree's target, and takes a third ECO stage that gives a long
  reset fan-out net a repeater.
* Documents. The interface states the enable acknowledge, when the
  encoder may send words, the ACTIVE state and the reset timing. It also
  gives the register bits that no row lists, TABLE's 32 bits, the
  composite under ``rst_cfg_n``, a lane stopped and armed again, flush
  drops, accesses during the other datapath's reset and the sharing of an
  overload.

Limitations
-----------

* Only the 100 MHz grade has a release run. CI on 2385718 passed 56 of
  56 steps.
* The derivative is not signed off: its ``rtl`` check keeps its two
  'tool:' rows, so its record run reads SIGNOFF OPEN. At a release its
  own bench alone would catch 83.3% of all mutants, under the 85% bar.
* ``tests/unit`` holds unit benches of the first RTL that no target runs,
  and two of them still drive a port that release 1.5 removed.
