Design review
=============

The plan was checked against the requirements before any RTL was written,
by working concrete cases through it. Each row gives the case that broke
the plan, how bad it was, what the specification now says, and the bench
run or layout script that shows the fix holds. A second pass over the plan
added rows S1 to S5, and the plan of the 133 MHz grade rows G1 to G4.
Row G5 came from the grade's first sign-off run, not from the review.
Rows H1 to H4 come from the review of the clock and reset distribution of
release 1.3, and rows J1 to J4 from the review of the eight-lane
derivative's plan.
Bench runs are named by their plusargs (``+test=NAME``).

======  ====================================================  ========  ==================================================  ========================================
id      failing case                                          severity  fix                                                 covered by
======  ====================================================  ========  ==================================================  ========================================
R1      Deciding a whole slice ahead, three carriers at       high      The scheduler decides when the mapper has issued    ``workload`` (three
        R = 4 (79% load): the third is granted 396 cycles               the current slice's last symbol, about 24 cycles    carriers at R = 4, no
        after its ring reaches 128 samples and runs 4 to 7              before the swap. The admissible bound is a          underflow)
        samples dry every 528 cycles                                    per-carrier wait (specification, Scheduling)
R2      The room check ignored a granted slice not yet        high      Room counts granted, unwritten samples as used      ``alone`` at R = 4 and
        written: one carrier alone at R = 4 is granted                                                                      R = 32, bit-exact
        twice and overwrites about 19 unread samples
R3      One ``frm_ready`` for every carrier: a slow           high      Registered per-carrier ``frm_space``; words for a   ``frame_port``
        carrier's full region stalls a fast one, which runs             disabled carrier, a bad tag or a carrier awaiting
        dry after 80 us; a bad tag stalls the port for good             a descriptor are accepted, dropped and counted
R4      A frame ending mid-slice made its carrier             high      A carrier at a frame end is eligible; the next      ``constellations`` (frames
        ineligible, and no dummy frame was sent                         frame or a dummy frame follows                      ending mid-slice, a pause
                                                                                                                            with a dummy frame)
R5      The composite could not be checked bit-exactly:       medium    Lanes start on a free-running sample counter at a   every bit-exact run
        the lane start depended on the clock phases                     written START; fixed 40-cycle latency
R6      A reset of one side broke the ring pointer pair       high      Either reset resets both datapaths and both         ``reset_core``,
        (the lane replayed 206 old samples, or the pair                 pointers of every ring through reset                ``reset_dac``
        spanned 300 samples)                                            synchronizers; carriers restart at a frame start
R7      A register-port reset during a bridge transfer        medium    Four-phase level handshake; request and             ``reset_cfg``
        could write the wrong register or make a phantom                acknowledge reset by their own domain; held
        transfer                                                        address and data without reset
R8      CIC and phase state never forgets: an R change        high      All CIC and phase state cleared at every start;     ``alternate`` (R change,
        grows the error to full scale                                   R, GAIN, SHIFT and FREQ taken only at a start;      underflow); gate-level
                                                                        zeros into the CIC on underflow                     runs from random starts
R9      Rings under two slices at LANES 9 and 10              high      LANES limited to 3 to 8, 256-sample rings (see      own LANES test (3 and 8
                                                                        S4)                                                 built and run, 10 refused)
R10     Offsets of 2.0 ns do not fit inside 4.5 ns of         high      Mean arrival about 3.0 ns at ss; late offsets at    skew-plan and insertion
        insertion for far groups                                        most 4.5 ns minus the mean                          scripts on the routed
                                                                                                                            database
R11     A 4-cycle swap cannot move a 340 to 480 bit context   high      Full-context prefetch and write-back registers, a   ``workload``
        through a 64-bit store                                          one-cycle copy at the swap, no store access when    (``slice_cycles`` and
                                                                        a carrier follows itself                            ``swap_gap_cycles``),
                                                                                                                            ``alone``, ``alternate``
R12     Skew cannot close a one-register loop; ripple         medium    Parallel-prefix adders in the CIC integrators,      placed timing at ss
        adders there take 25 to 29 ns                                   the phase accumulator and every CORDIC stage; zero
                                                                        offset on such loops
R13     Hold buffers exceed 2% at the offset ceiling          medium    Offsets zero by default, set only for failing       hold-buffer area script
                                                                        paths, at most about 1.5 ns
R14     MT and the corner input-buffer macros did not fit     medium    MT at about x 30 to 713 with the elbow from x 775;  floorplan check script
                                                                        30 to 60 um between a pin face and any edge
S1      The CIC droops 2.6 dB at half the symbol rate, which  high      The taps divide out the CIC droop (fit at R = 8).   ``model/rrc_taps.py``
        leaves about 21 dB of modulation error after a                  Modulation error after a matched filter is 43 dB    prints the figures
        matched filter; the model has the same droop, so                at R = 4 and 45 dB at R = 32
        bit-exact runs cannot see it
S2      Carriers with empty rings overtake a playing          high      Playing carriers (lane running, ring not empty)     ``enable_burst``
        carrier: seven carriers enabled at R = 32 beside                rank ahead of stopped and starved ones, which
        one at R = 4 make it underflow                                  therefore stay out of the admissible bound
S3      A quick disable and enable races the old slice: the   high      An enable takes effect only after the old slice     ``reenable``
        write-back overwrites the fresh context and the                 has ended, its write-back finished, the lane
        ring still holds old samples                                    stopped and both ring pointers cleared by a
                                                                        flush handshake
S4      With 9 or 10 lanes a 192-sample ring cannot carry     high      LANES limited to 3 to 8 (specification, Sizes and   own LANES test
        the aggregate rate: ten carriers at R = 11 underflow            rates)
S5      A carrier that follows itself could count the same    high      The decision waits for the mapper's last symbol     ``starve_recover``
        input words for two slices                                      of the slice, and the words needed are counted
                                                                        from the mapper's position at that point
G1      One RTL for both grades would change the released     high      The grade adds no structure, so there is no         ``make release-rtl`` (pass;
        100 MHz design: one more register stage in the                  elaboration parameter: the release RTL              its bad input fails); a
        multipliers adds about 650 scan flops and a cycle               synthesized against 7.5 ns places with +0.13 ns     clean rebuild of df12eaf
        of latency there too, and its netlist, layout and               (``runs/placed-trial-133.rst``). ``rtl/`` stays     equal to release 1.0
        views no longer rebuild                                         the release files                                   (``runs/rebuild-100-df12eaf.rst``);
                                                                                                                            the bench of both
                                                                                                                            configurations; LANES 3
                                                                                                                            and 8 (``make lanes``)
G2      Five carriers at R = 4 were claimed without the       medium    Admissibility derived again for 7.5 ns              five-carrier run at
        admissibility rule: 24 + 5 x 132 + 20 = 704 cycles              (specification, 133 MHz grade): 572 of 666.7        7.5 ns, bit-exact, no
        against 666.7 cycles of drain                                   cycles at LANES = 5 with no added latency; four     underflow, fewest ring
                                                                        carriers at R = 4 from LANES = 6                    samples 23 (lane 4)
G3      The aggregate-rate goal could not fail on its own     medium    The grade's limits hold no aggregate rate; the      ``make five-carriers`` passes at 7.5 ns;
                                                                        grade is held by the five-carrier run, an extra     ``make case-five-carriers-100``
                                                                        bench of ``wittenoom_mod_133``                      underflows lane 4 at 10 ns
G4      The planned offsets were not needed, and an SRAM      medium    Every plan group stays at zero: no failure at the   skew-plan table at 7.5 ns
        group's offset gives its read no time                           tree stage at 7.5 ns was caused by where the        (``skew_plan.rst``);
                                                                        clock arrives. The two datapath reset               ``make -f flow/flow.mk
                                                                        synchronizers are clocked 1.0 ns early, after       pnr-clock-check-routed
                                                                        routed recovery missed by 0.13 and 0.27 ns;         GRADE=133``
                                                                        no SRAM pin moves
G5      Found at the grade's first sign-off, not in the       high      The grade's limits hold the window to 134 cycles a  the grade's sign-off under the corrected
        review: the grade's limits held the workload run's              slice (the lanes' demand over 99 slices) and drop   limits: SIGNOFF PASS, 30 passed (record
        slice and swap-gap figures to the 100 MHz bounds.               the swap-gap goal and the recorded rate. The        run on acd5c3c,
        Its five R = 4 lanes ask for a slice every 133.3                shaper's 128 samples in at most 132 cycles and its  ``runs/release-1.2.rst``); at 7.5 ns
        cycles at 7.5 ns, the shaper waits for ring room,               gap of at most 4 cycles at 7.5 ns rest on the       ``make slice-rate`` 12 of 12, ``make
        and the window read 134 and 6 with no idle swap                 slice-rate and swap-gap checks                      swap-gap`` 0 idle cycles at 261
        cycle, so no design could meet 132 and 4 there                                                                      boundaries, ``make five-carriers``
                                                                                                                            passes
H1      Matching the taps of the release 1.3 plan left the    high      One target latency per domain from tap to register  routed clock checks of both grades'
        small subtrees early: an SB read face is one clock              (about 1.7 ns for clk_dac and 1.8 ns for clk_core   release 1.3 record layouts: subtrees
        pin and its capture registers one stage below its               at the tree stage, the gates' subtrees); every      1.76 to 2.02 ns, skew 0.371/0.394 ns
        tap, while a lane's registers sit well below its                other subtree padded up to it with clock buffer     (100 MHz) and 0.333/0.431 ns (133 MHz),
        gate, so the capture registers, the adder and output            stages; the routed clock check reports each tap's   every plan group within 0.19 ns, SRAM
        registers, MT, the CS pair and the SB write face                arrival and subtree latency; the specification      pins within 0.21 ns of target; shift
        would clock about 0.85 ns early, past the plan's 0.3            lists each SRAM clock pin against its target        hold in sign-off
        ns and the 0.6 ns skew limit, with shift hold short             (skew_plan.rst, Trees)
        into the lanes
H2      The clk_cfg delay matched the fast trees at ss only:  medium    The chain in front of clk_cfg is made of clock      routed clock checks: means 0.293 ns
        delay cells shrink to about a third at ff while the             buffers (clkbuf_1 to clkbuf_16); the clock checks   apart at ss and 0.138 at ff (100 MHz),
        trees shrink to about half, so the clk_cfg mean                 hold the three trees' means within 0.3 ns of each   0.144 and 0.020 (133 MHz); hold buffers
        would lead by about 0.4 ns at ff and about 90                   other at ss and at ff (a check of its own, failed   0.20% and 0.18% of the cell area
        crossing bits would each need hold delay in shift               on its bad input by make case-clock-means)
H3      The core reset synchronizer cannot sit at its         medium    u_reset_core_dp placed in the first legal rows      floorplan check of both record layouts;
        trunk's root, because clk_core enters into the                  where the core trunk enters the elbow (800, 1030)   133 MHz sign-off with zero offsets:
        channel between SB0 and MT, where only capture                  and u_reset_dac_dp beside its pin; the floorplan    worst recovery at ss +1.58 ns, routed
        registers and buffers may be placed                             check holds both places (failed on its bad input,   reset groups within 0.19 ns of zero
                                                                        a synchronizer flop moved into the channel under
                                                                        MT); both fan-outs counted from there
H4      The plan kept the 100 MHz views as released while     medium    Release 1.3 replaces both grades' views; the        views rebuilt and read back in both
        moving its clock latencies, so an integration                   integration notes give each clock pin's new mean    grades' sign-off (rebuilt entries, make
        balanced to them would clock the frame port's                   and latest arrival at ss, tt and ff and the change  views-check); integration.rst
        registers off by the change                                     against release 1.2 (clk_core mean at ss 0.17 ns
                                                                        later at 100 MHz, 0.36 ns later at 133 MHz), with
                                                                        the port budgets counted from them
J1      Growing the outline in both directions put clk_core   high      Keep the grades' width and take the added area as   make trunk-budget GRADE=l8 on the
        over the insertion ceiling: the farthest core taps              height in the lower bar (3,136 x 3,089 um); budget  release placement: 4.401 / 4.104 ns
        moved about 140 um across and 126 um up (about 0.23             each trunk from its farthest tap at 0.88 ns/mm      against 4.479 / 4.172 ns; routed 4.496
        ns at 0.88 ns/mm), and lane 7's gate landed past                plus one stage; measure the latest sinks at the     / 4.235 ns (pnr-clock-check-routed),
        SB3's read tap                                                  tree stage before the outline is final              under the 4.5 ns ceiling, clk_core 0.096
                                                                                                                            ns over the 4.4 ns aim
                                                                                                                            (runs/derivative-l8.rst,
                                                                                                                            runs/release-1.4.rst)
J2      The flow cut the notch as 40% of the width and 45%    medium    The notch is the encoder's fixed 1,254 x 1,275 um   floorplan check of the derivative's
        of the height and the floorplan check failed any                in the flow and the check for every configuration;  release placement (1,937 passed,
        other share, so a larger outline would have cut a               the grades' shares round to exactly that size       56.24%), failed on its bad input (notch
        notch larger than the encoder                                                                                       2 um wider, make case-floorplan); both
                                                                                                                            grades rebuilt in the release checkout
                                                                                                                            equal to release 1.3
                                                                                                                            (runs/release-1.4.rst)
J3      Setting LANES by a define changes rtl/ and fails the  medium    The top's LANES default reads WITTENOOM_LANES, 5    make release-rtl in all three
        release RTL check, which compares every file with               without it, the one change to rtl/; the check       configurations, failed on a changed
        release 1.0 by hash                                             keeps every other file's hash and proves the top's  default (make case-release-rtl-default);
                                                                        tokens without the define equal to release 1.0's    the locked bench at LANES = 8 reads ID 8
                                                                                                                            in all 12 runs; both grades' netlists
                                                                                                                            byte-equal to release 1.3's
J4      The derivative's cell ceiling was looser than the     medium    Planned size 88,000 cells, doubled into 176,000     locked limits in
        grades'                                                         (264,000 synthesized at most)                       signoff/wittenoom_mod_l8.limits.toml
                                                                                                                            (LOCK PASS); 118,728 synthesized cells;
                                                                                                                            sign-off size check 2 of 2 in the
                                                                                                                            release run (runs/release-1.4.rst)
======  ====================================================  ========  ==================================================  ========================================
