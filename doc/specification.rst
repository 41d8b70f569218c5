Wittenoom-MOD specification
===========================

Wittenoom-MOD is the modulator core of a DVB-S2X gateway hub. It takes
encoded frames for up to ``LANES`` carriers, builds their physical-layer
frames, maps and shapes the symbols in one shared pipeline, and sums the
carriers, each placed at its own frequency, into one 16-bit I/Q stream for
the DAC. The block is one flat level, ``wittenoom_mod``, in sky130
(sky130_fd_sc_hd) with eleven SRAM macros. The ports, registers and the
outcome of every collision are in ``interface.rst``. This page gives the
signal processing bit by bit, the scheduling rules, and the sizes and
margins that follow from them. The floorplan and the clock plan are in
``floorplan.rst`` and ``skew_plan.rst``.

Data flow
---------

Frames arrive on the ``frm_`` port as 32-bit words with a carrier tag and
are written into that carrier's region of the input buffer. The mapper
reads the words of the carrier in service, builds its PL frames (header,
slots, pilot blocks, dummy frames), maps bits to symbols through the symbol
table and scrambles them. The shaper filters the symbols with a 24-tap
root-raised-cosine interpolator at two samples per symbol and writes the
samples into that carrier's ring in the sample buffer. Each carrier lane
reads its ring on the DAC clock, interpolates by R with a third-order CIC,
scales, and rotates the samples by its phase accumulator. The lane adder
sums the lanes and rounds to 16 bits.

The shaper works in slices. A slice is 64 symbols of one carrier, which
gives 128 samples at one sample per core cycle. Between two slices the
shaper swaps the carrier's context (delay line, scrambler and framing
state) in at most 4 cycles, so at full load one slice takes at most 132
core cycles.

Sizes and rates
---------------

=============================  ===================================================
quantity                       value
=============================  ===================================================
core clock                     100 MHz (``clk_core``)
DAC clock                      102.4 MHz (``clk_dac``)
register clock                 25 MHz (``clk_cfg``)
shaper output                  128 samples every 132 core cycles = 96.97 Msample/s
aggregate symbol rate          48.48 Msym/s
lane interpolation R           4 to 32, any integer
lane input rate                102.4 / R Msample/s (25.6 at R = 4)
highest carrier symbol rate    12.8 Msym/s (R = 4, two samples per symbol)
LANES                          3 to 8
input region per carrier       floor(2048 / LANES) words (256 at LANES = 8)
ring per carrier               256 samples (two slices)
=============================  ===================================================

LANES is limited to 3 to 8. With 9 or 10 lanes the four 512-word sample
banks give less than two slices of ring per carrier, and a 192-sample ring
cannot carry the aggregate rate. Ten carriers at R = 11 need 93.1
Msample/s, below the shaper's 96.97, but a 192-sample ring has room for a
slice only when 64 samples remain, which last 687 core cycles at R = 11,
while the last of ten carriers that became eligible together waits
24 + 9 x 132 = 1,212 cycles. The RTL refuses LANES outside 3 to 8 at
elaboration.

Planned size
------------

The block's size was first estimated at about 88,000 cells as placed for
the planned eight lanes, with three lanes removing about a third of them.
That puts each lane near 9,800 cells and the shared part (frame input,
mapper, shaper, scheduler, buffers and register port) near 9,800 as well.
Synthesis and placement at every LANES from 3 to 8
(``runs/synthesis-lanes.rst``) measured much more for both, while the
fraction held: three lanes are 30% of the placed cells at LANES = 8.

==================  ==============  ==============  ==============
cells               estimate        synthesized     placed
==================  ==============  ==============  ==============
one lane            9,800           12,250          13,700
shared part         9,800           21,400          26,000
LANES = 8           88,000          119,413         135,738
LANES = 5           58,700          82,940          94,795
==================  ==============  ==============  ==============

Counts leave out the SRAMs, taps and fill. Placement adds about 14% more
cells, nearly all of them buffers and inverters of timing-driven placement
and its repairs. LANES is set to 5, the value whose placed count comes
nearest the estimate's 88,000, and the planned size follows from the
measured costs: 26,000 + 5 x 13,700 = 94,500 cells as placed. The
released layout holds 95,486 cells without taps after placement (98,396
after the clock trees, repairs and ECO), and its synthesis 82,842.

The eight-lane derivative (``wittenoom_mod_l8``) builds the same RTL at
LANES = 8, from the define ``WITTENOOM_LANES=8``, for a gateway that plays
eight carriers. Its planned size is the estimate for eight lanes, 88,000
cells, doubled into a ceiling of 176,000 as in the grades. Its synthesis
holds 118,728 cells (1.234 mm2 without the SRAMs), and its placement 1.572
mm2 of cells on a 3,136 x 3,089 um outline (``doc/floorplan.rst``). Only
``frm_space`` grows, to 8 bits; the lane adder already sums eight inputs
in fixed levels, so its latency is unchanged. Eight equal carriers are
admissible at R >= 9 (a wait of 24 + 8 x 132 + 20 = 1,100 cycles against
1,125 at R = 9, 45.5 Msym/s in all); at R = 8 they ask 102.4 Msample/s,
more than the shaper gives, and underflow (``make eight-carriers
GRADE=l8``, ``make case-eight-carriers-r8``).

Frame format
------------

A frame is a descriptor word followed by its payload words. The descriptor
is the word sent with ``frm_start`` = 1. Its PLS code comes from
``frm_pls`` in the same transfer, and the frame input stores it in bits
7:0 of the descriptor in place of ``frm_data[7:0]``.

=========  ===========  ==============================================
bits       field        meaning
=========  ===========  ==============================================
7:0        pls          PLS code (from ``frm_pls``)
10:8       modulation   0 QPSK, 1 8PSK, 2 16APSK, 3 32APSK, 4 64APSK,
                        5 128APSK, 6 256APSK; 7 is treated as 6
12         pilots       1 inserts pilot blocks
24:16      slots        S, the number of 90-symbol slots, 1 to 360
                        (0 is treated as 1, above 360 as 360)
=========  ===========  ==============================================

Other bits are ignored.

The payload is S x 90 x b bits, with b = 2 to 8 bits per symbol for
modulation 0 to 6, sent as W = ceil(S x 90 x b / 32) words. Bits are
taken from bit 31 of each word down to bit 0, and bits left over in the
last word are discarded. The encoder must send exactly W payload words
after each descriptor. A normal QPSK FECFRAME is S = 360 (2,025 words) and
a normal 256APSK one S = 90. Carrying S in the descriptor lets one mapper
serve every frame length, including the padded 128APSK ones, without a
table of its own.

PL frame
--------

Each PL frame is a header of 90 symbols, then the S slots of 90 data
symbols, with a pilot block of 36 symbols after slot 16k for each k >= 1
with 16k < S when pilots are on. The frame therefore has
90 + 90 S + 36 P symbols, with P = floor((S - 1) / 16) when pilots are on
and 0 otherwise. A QPSK normal frame with pilots has 33,282 symbols.

Header
  The header bits h(0) to h(89) are the 26 SOF bits of 0x18D2E82 (most
  significant first) and then the 64 PLS bits. Let b1 to b7 be
  ``pls[6]`` down to ``pls[0]``. The 32-bit code word
  c = b1 G1 xor b2 G2 xor ... xor b6 G6 uses the rows G1 = 0x55555555,
  G2 = 0x33333333, G3 = 0x0F0F0F0F, G4 = 0x00FF00FF, G5 = 0x0000FFFF and
  G6 = 0xFFFFFFFF, and c(k) is bit 31 - k of it. The PLS bits are
  y(2k) = c(k) and y(2k+1) = c(k) xor b7, each XORed with bit 63 - j of
  0x719D83C953422DFA for y(j). ``pls[7]`` (the DVB-S2X b0 flag) is
  stored with the frame but does not enter the header in this revision.
  Header symbol i carries s = A (1 - 2 h(i)) with A = 1448, as (I, Q) =
  (s, s) for even i and (-s, s) for odd i. The header is not scrambled.

Data symbols
  Each data symbol takes the next b payload bits, the first as the most
  significant, as a value v. The symbol is the symbol-table entry at
  address base(m) + v, with base = 0, 4, 12, 28, 60, 124, 252 for
  modulation m = 0 to 6 (the table holds all seven constellations in 508
  words). An entry holds I in bits 27:16 and Q in bits 11:0, as 12-bit
  two's complement numbers from -2047 to 2047, and the mapper ignores its
  other bits. The value -2048 must not be written, because a scrambler
  rotation negates it and 12 bits cannot hold +2048.

Pilots
  A pilot symbol is (A, A).

Scrambling
  Every symbol after the header, pilots included, is scrambled. The
  scrambler restarts at the first symbol after each header, with i = 0.
  x and y are the DVB-S2 m-sequences x(i+18) = x(i+7) xor x(i) and
  y(i+18) = y(i+10) xor y(i+7) xor y(i+5) xor y(i). y starts all ones, and
  x starts from the carrier's SCRAMBLE register (bit j is x(j); Gold code
  0 is 0x00001). With z(i) = x(i) xor y(i) and
  z'(i) = x(i + 131072) xor y(i + 131072), the symbol (I, Q) is rotated by
  R(i) = 2 z'(i) + z(i) quarter turns: 0 keeps (I, Q), 1 gives (-Q, I),
  2 gives (-I, -Q) and 3 gives (Q, -I). The shifted sequences need no
  second generator, because x(i + 131072) = x(i+4) xor x(i+6) xor x(i+15)
  and y(i + 131072) is the XOR of y(i+5), y(i+6) and y(i+8) to y(i+15).

Dummy frames
  A dummy frame is a header with PLS code 0x00 and 36 slots of pilot
  symbols (A, A), scrambled, without pilot blocks: 3,330 symbols.

Frame sequence and dummy frames
-------------------------------

A carrier is started by its enable (``interface.rst``). It then waits for
its first descriptor and is not scheduled before it. When one frame ends,
the next frame starts at once if its descriptor is in the input buffer,
and otherwise a dummy frame starts. Each started frame counts in the
carrier's FRAMES or DUMMIES register. A frame may end anywhere in a
slice, and the next frame's header continues the same slice.

Shaper
------

The shaper is a root-raised-cosine interpolator with roll-off 0.20,
pre-compensated for the CIC's droop, with 24 taps h(0) to h(23) at two
samples per symbol. For each symbol s(n) entering the delay line it gives
two samples, phase p = 0 first and then p = 1:

  acc = sum over j = 0 to 11 of h(2j + p) s(n - j)

  y = sat16((acc + 2048) >>> 12)

computed separately for I and Q, where s(n - j) for a carrier are the
symbols of that carrier only (its delay line travels in its context) and
start as zeros when the carrier is enabled. ``>>>`` is an arithmetic
shift and ``sat16`` clips to -32768 to 32767. The taps are 16-bit
integers in ``rtl/rrc_taps_pkg.sv``, which ``model/rrc_taps.py`` derives.
They fit the product of the tap response and the CIC response to a
root-raised-cosine by least squares, for R = 8. Without the
compensation the CIC leaves about 21 dB of modulation error after a
matched filter, which costs 256APSK its margin. With it the error is
43 dB at R = 4 and 45 dB at R = 32 (model/rrc_taps.py, printed when it is
run).

The sample word written to the ring holds I in bits 31:16 and Q in bits
15:0.

Carrier lane
------------

A lane plays its carrier's ring from a start cycle onwards. Let k count
DAC cycles from its start (k = 0 in the start cycle) and let x(j) be the
j-th sample read from the ring, or 0 if the lane underflows for it.
All state below is zero at the start.

CIC interpolator (third order, M = 1)
  The combs run at the input rate, c1(j) = x(j) - x(j-1),
  c2(j) = c1(j) - c1(j-1), c3(j) = c2(j) - c2(j-1). The integrator input
  is u(k) = c3(j) when k = jR and 0 otherwise, and the integrators run on
  every DAC cycle, i1(k) = i1(k-1) + u(k), i2(k) = i2(k-1) + i1(k),
  i3(k) = i3(k-1) + i2(k). All arithmetic is modulo 2^28 in two's
  complement, and v(k) = i3(k) is read as a 28-bit signed number. Its
  gain is R^2, at most 1,024 or 10 bits, so 16 + 10 bits suffice and the
  two spare bits absorb the comb growth.

Gain
  t = sat18(v >>> SHIFT), then g = sat16((t x GAIN + 16384) >>> 15), with
  GAIN unsigned in Q1.15 (0x8000 is 1.0). For R = 2^n, SHIFT = 2n and
  GAIN = 0x8000 give unity gain. For other R software picks
  SHIFT = ceil(2 log2 R) and GAIN = round(2^(15 + SHIFT) / R^2).

Phase accumulator
  P(0) = 0 and P(k) = P(k - 1) + FREQ modulo 2^32. The angle is
  theta(k) = P(k)[31:16], a full turn being 2^16.

CORDIC rotator
  Quarter turns come first: q = theta[15:14] rotates (g_I, g_Q) by q x 90
  degrees, as the scrambler does. The remaining angle is
  z0 = theta[13:0] x 4, in units of 2 pi / 2^18, and x0 = I x 4,
  y0 = Q x 4 as 20-bit signed numbers. Then for i = 0 to 13, with
  d = +1 when z(i) >= 0 and -1 otherwise,
  x(i+1) = x(i) - d (y(i) >>> i), y(i+1) = y(i) + d (x(i) >>> i) and
  z(i+1) = z(i) - d a(i), where a(i) = round(atan(2^-i) x 2^18 / (2 pi)).
  z is 19 bits wide. The lane output is ((x(14) + 2) >>> 2,
  (y(14) + 2) >>> 2) as 18-bit numbers. It carries the CORDIC gain of
  about 1.6468, which the output shift and lane gains take up. This
  follows the CORDIC downconverter of the reference document
  "Sigma-Delta ADC - Bandpass IF Sampling with CORDIC Downconversion",
  section "CORDIC Downconverter", run the other way: the lane rotates by
  +theta where the receiver there mixes with the conjugate.

Lane adder
  sum(k) is the sum of every lane's output in that DAC cycle (a stopped
  lane gives 0), and ``dac_i`` = sat16((sum + r) >>> OUT_SHIFT) with
  r = 2^(OUT_SHIFT - 1) for OUT_SHIFT > 0 and r = 0 otherwise, and the
  same for ``dac_q``.

Latency
  A lane that starts in the DAC cycle in which the sample counter equals
  START contributes its output for k to ``dac_i`` and ``dac_q`` in the
  cycle in which the counter equals START + 40 + k. The counter reads 0
  in the first cycle after the DAC datapath leaves reset, which is on
  the second rising edge of ``clk_dac`` at which both ``rst_dac_n`` and
  ``rst_core_n`` have been high, and counts up by one on every later
  edge.

Underflow
  The lane needs x(j) at k = jR. If its ring holds no sample then, x(j)
  is 0, the ring pointer does not move, and the lane's UNDERFLOW flag is
  set. The lane goes on reading when samples arrive.

Lane start and stop
  A lane is armed by writing 1 to LANE_CTRL bit 0. It starts in the
  cycle in which the counter equals START while it is armed and not
  running, and takes R, GAIN, SHIFT and FREQ at that moment, so a change
  to them takes effect at the next start only. The arm stays set while
  the lane runs, until 0 is written, a flush or ``rst_dac_n``. Writing 0
  stops the lane at once. Its output is 0 from the ``clk_dac`` edge after
  the write lands, and ``dac_i`` and ``dac_q`` lose it 3 cycles later,
  once it has passed the adder. Writing 0 keeps the lane's place in its
  ring. Armed again, it plays on from the first sample that it had not
  read when it stopped.

The lanes follow the reference documents in reverse. Where "RF CIC
Decimator (fixed rate)" (section "Bit growth and accumulator width")
integrates first and combs after the rate change, the lane combs first
and integrates after the zero stuffing, with the same register growth.

Scheduling
----------

The scheduler decides the next slice when the mapper has issued the last
symbol of the current one, about 24 core cycles before the swap.

Eligibility
  A carrier is eligible when it is active, its lane is not being flushed,
  its ring has room for a slice, and its input buffer holds the words
  that the next slice needs. Room counts a granted slice that is not yet
  written as used, so room means RING - (granted end - read pointer) >=
  128. The words needed are those that the next 64 symbols need from the
  current frame, or the rest of the frame if that is less, counted from
  the mapper's position at the end of the slice in flight. When the
  current frame ends, the next frame or a dummy frame follows, which
  needs no more than the descriptor that may or may not be there, so a
  carrier at a frame end is eligible.

Ranking
  Among eligible carriers, playing carriers come first: those whose lane
  is running and whose ring holds samples. Within each class the carrier
  whose ring would empty first wins, by the smallest (fill x R), where
  fill counts the samples written and granted but not read. Ties go to
  the lowest index. A carrier whose lane has stopped or whose ring has run
  empty can therefore never delay a playing carrier, even when several of
  them become eligible together after an enable or after starvation.

Self-follow
  When the winner is the carrier in service, its context stays live: no
  store access and no swap.

Admissible sets
  A set of playing carriers is admissible when each one's worst wait from
  becoming eligible to its slice's first sample is shorter than the time
  its ring takes to drain from 128 samples. The wait is the decision lead
  (24 cycles), one slice (132 cycles) for every other playing carrier
  that can rank ahead of it, the current slice, and the pipeline latency
  to the ring (about 20 cycles). For n playing carriers the bound is
  24 + n x 132 + 20 < 128 x R / 1.024. Three carriers at R = 4 need
  440 < 500, four need 572 and do not fit. Eight equal carriers need
  R >= 9 (1,100 < 1,125). Stopped and starved carriers rank behind, so
  they do not enter the bound. Above the shaper's rate, a carrier whose
  ring has run empty gets no slice while playing carriers are eligible,
  so it stays silent until the load falls to an admissible set.

Context
-------

A carrier's context is its framing state (frame position, descriptor,
PLS code, input word pointer, the partly used payload word), its
scrambler state and its delay line of 12 symbols (12 x 24 bits). It
takes under 512 bits and is kept as 8 words of 64 bits in the context
store (two 256x32 banks used side by side), at word address 16c + w.
The mapper's part is fetched right after the decision, and the delay line
before the swap, so the swap is a one-cycle copy. The outgoing context is
written back during the next slice. When a carrier's context is fetched
while its own write-back is still in flight, the fetch takes the
write-back registers. Writing a fresh context at an enable waits for a
write-back in flight.

Resets
------

Each domain has its own asynchronous active-low reset, released through a
two-flop reset synchronizer. The core and DAC datapaths (frame input,
input buffer pointers, mapper, scheduler, shaper, contexts, rings, lanes,
adder and the sample counter) are reset by either ``rst_core_n`` or
``rst_dac_n``, each crossing into the other domain through a reset
synchronizer of its own. There the reset asserts on the synchronizer's
second stage, on an edge of that domain's clock, so the registers that
keep their values over it (the register files and the symbol table's
request logic) never see an input change between their own edges.
``frm_ready``, ``dac_i`` and ``dac_q`` fall as either pin falls, through
port reset synchronizers of their own that clear only those output
registers. Registers written through the register port are reset by their
own domain's reset only. ``rst_cfg_n`` resets only the
register port. The effects of each reset alone are in ``interface.rst``.

Scan
----

Every flip-flop is a scan flop. In shift mode ``scan_mode`` and
``scan_en`` are 1 and one 25 MHz test clock drives ``clk_core``,
``clk_dac`` and ``clk_cfg``. Whenever ``scan_mode`` is 1, in shift and in
capture alike, the reset synchronizers are bypassed, so each domain's
reset pin acts on its registers at once and is released at once. There are 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, none crossing a clock
domain. Clock gates are sky130_fd_sc_hd__sdlclkp cells with SCE on
``scan_en``, one for each lane and one for the shaper. The RTL ties
``scan_out`` low, and the layout connects each bit to the last flop of its
chain, so in functional mode ``scan_out`` shows that flop's state and
carries no meaning.

Clock and reset distribution
----------------------------

Each clock has a tree of its own from its pin on the left edge. The tops
of the ``clk_dac`` and ``clk_core`` trees are trunks of clkbuf_16 stages
that the layout flow places from the floorplan, with the same number of
stages and the same length from the pin to every tap. The taps are the
lane clock gates, the SB read faces and the lane adder for ``clk_dac``,
and the shaper's gate, the elbow logic, the IB block, MT, the CS pair and
the SB write face for ``clk_core``. Below each tap the registers hang in
regions of at most 40 on one clkbuf_16, reached by a fan-out of up to
eight buffers a level, and every subtree is padded with clock buffer
stages to one target latency per domain. Every SRAM clock pin has a leaf
buffer of its own beside it. ``clk_cfg`` has a short tree behind a chain
of clock buffers that brings its mean arrival to the fast trees', since in
shift mode one clock drives all three. The datapath resets leave their
synchronizers (``u_reset_dac_dp`` beside its pin, ``u_reset_core_dp`` where
the core trunk enters the elbow) on buf_16 fan-outs that follow the same
trunks to the same tap regions. The design, its limits and the measured
arrivals are in ``skew_plan.rst``.

The picture shows the 100 MHz grade's trunks (thick) and reset fan-outs
(dashed), each square a stage and each labelled square a tap. The 133 MHz
grade has the same taps on its own placement (``clock_trunks_133.png``).

.. image:: clock_trunks.png
   :width: 100%

The tables give every trunk stage with its place and its routed output
arrival at ss, and at each tap the mean latency down to its clock pins.
The target latency from tap to register was 1.7 ns for ``clk_dac`` and
1.8 ns for ``clk_core`` at the tree stage, in both grades. They are
written by ``make clock-tables`` from the routed layout of the release's
sign-off run.

100 MHz grade
~~~~~~~~~~~~~

.. include:: clock_trunks.inc

133 MHz grade
~~~~~~~~~~~~~

.. include:: clock_trunks_133.inc

Derived sizes and margins
-------------------------

Input regions
  The four 512-word banks hold 2,048 words, split evenly. The table gives
  each carrier's region and how long it lasts at the fastest carrier
  (12.8 Msym/s) for QPSK and for 256APSK.

  =====  ============  ============  ==============
  LANES  region words  QPSK (us)     256APSK (us)
  =====  ============  ============  ==============
  3      682           852           213
  4      512           640           160
  5      409           511           128
  6      341           426           107
  7      292           365           91
  8      256           320           80
  =====  ============  ============  ==============

  ``frm_space`` falls while four words of room remain. After it falls,
  at most two more words can arrive (the one in flight and one more
  through the encoder's own register), so two words of margin are left.

Rings
  A ring holds 256 samples, two slices, in every bank arrangement from
  LANES = 3 to 8, with ring c in bank c mod 4 (the lower half for
  c < 4, the upper half above), so that every bank holds a ring from
  LANES = 4 up. A carrier becomes eligible with 128 samples left, which
  last 125 R core cycles (500 at R = 4).

Shaper
  Products of 12-bit symbols and 16-bit taps take 28 bits, and twelve of
  them take 32. The taps of each phase sum in magnitude to 32,177, so a
  full-scale symbol stream (2,047) reaches at most 6.59 x 10^7 before the
  shift by 12, which is 16,090 and leaves 6 dB of headroom in the 16-bit
  sample. ``sat16`` only clips a symbol table that exceeds 12 bits of
  radius.

CIC
  The combs grow by one bit each (19 bits after three). The interpolator's
  gain is R^2, 10 bits at R = 32, so the output needs 26 bits. Integrators
  wrap modulo 2^28, which gives the right output because it fits in 28
  bits.

CORDIC
  Fourteen micro-rotations leave an angle error below atan(2^-13), about
  0.007 degrees, and a gain of 1.64676. A full-scale input vector
  (32,767 on both axes) grows to 76,300, or 305,200 with the two guard
  bits, inside the 20-bit range of 524,287.

Composite
  Each lane gives up to 18 bits, and eight lanes sum to 21 bits. Three
  unity-gain carriers with a peak of 26,500 each need OUT_SHIFT = 2 to
  stay inside 16 bits with their peaks aligned, and software can lower
  each lane's GAIN to share the range.

Context
  The mapper's state takes at most 192 bits and the delay line 288
  (12 symbols of two 12-bit components), 480 bits in all, which fits in 8
  store words of 64 bits. At most 16 words move between the store and
  the registers in one slice of 132 cycles.

RTL freeze
----------

The RTL is frozen at release 1.5, commit 26eb5e0 (LANES = 5 by default).
It differs from the release 1.0 RTL (e46a278) in the carrier enable and
stop sequence, the wait for the first descriptor, the word need of a
stopped carrier and the assertion of each datapath reset in the other
clock domain, each called for by a directed bench under
``tests/directed`` that fails on the older RTL. A later change to ``rtl/``
must name the report line, review finding or failing test that calls for
it.

133 MHz grade
-------------

The 133 MHz grade runs ``clk_core`` at 7.5 ns (133.3 MHz) with 0.225 ns
of setup uncertainty. The DAC clock, the register port clock, scan shift
at 25 MHz, the port budgets (the encoder keeps its own 3.5 ns on each side
of the frame port), the outline, the corners and every other limit are
those of the 100 MHz grade. Its sign-off configuration is
``wittenoom_mod_133``, and ``make TARGET GRADE=133`` builds it in
``build/g133``.

The shaper still takes at most 132 core cycles for a slice of 64 symbols,
so the faster clock raises the aggregate rate from 48.5 to 64.6 Msym/s at
that bound (64,000 / (132 x 7.5 ns)), and to 66.7 Msym/s at the
128-cycle slices that the bench measures. Five carriers at their top rate
of 12.8 Msym/s need 64 Msym/s, so at LANES = 5 they can all run at full
rate together.

The bench's workload run plays every lane at R = 4. At 10 ns the shaper
cannot keep up with five such lanes, so the run's window measures the
shaper at its limit. At 7.5 ns the five lanes ask for one slice every
133.3 cycles, the shaper waits for ring room, and the window reads the
lanes' demand (64 Msym/s, 134 cycles a slice in whole cycles over 99
slices) rather than the shaper. The grade's limits hold that figure to
134 cycles, which it exceeds only once the shaper falls behind the five
lanes, and the five-carrier run shows that the grade carries them. At
7.5 ns the shaper's own bounds of 128 samples in at most 132 cycles and
a swap gap of at most 4 cycles are measured by two checks: the slice-rate
check holds every slice of every bench run to 128 samples in 128
consecutive cycles, and the swap-gap check allows at most 4 idle cycles
at each slice boundary where the next slice was already waiting.

Both grades are built from the release RTL with the same parameters. The grade adds no register stage, faster structure or clock
offset, and so has no elaboration parameter and no added latency. The
release netlist timed at 7.5 ns failed by 2.23 ns in its adders and
products, but those had been synthesized for 10 ns. Synthesized against
the 7.5 ns clock, the same RTL placed with 0.13 ns to spare
(``runs/placed-trial-133.rst``). ``make release-rtl`` holds ``rtl/`` to
the release files.

Admissible sets at 133 MHz
  A ring's 128 samples last 128 x R DAC cycles, which at R = 4 is 5.0 us
  or 666.7 core cycles of 7.5 ns (166.7 R in general). The wait is the
  decision lead of 24 cycles, 132 cycles for each slice ahead, and about
  20 cycles to the ring, and the grade adds nothing to either end. At
  LANES = 5 with five carriers playing, the current slice belongs to one
  of the other four, so the worst wait is 24 + 4 x 132 + 20 = 572
  cycles, 94.7 cycles inside the drain time. Five carriers at R = 4 are
  therefore admissible at LANES = 5. At LANES = 6 to 8 an enabled carrier
  that is not playing can hold the current slice, the bound becomes
  24 + 5 x 132 + 20 = 704 cycles, and only four carriers at R = 4 are
  admissible. At 100 MHz the same five carriers wait 572 of a drain time
  of 500 cycles and run dry.
