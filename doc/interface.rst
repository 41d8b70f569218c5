Wittenoom-MOD interface
=======================

This page says what is seen at the ports and registers of
``wittenoom_mod``, fully enough to verify the block from them. The signal
processing behind the ports is in ``specification.rst``.

Ports
-----

==================  ======  ============  =========  ===================================
port                dir     width         clock      function
==================  ======  ============  =========  ===================================
clk_core            in      1                        core clock, 100 MHz
clk_dac             in      1                        DAC clock, 102.4 MHz
clk_cfg             in      1                        register clock, 25 MHz
rst_core_n          in      1             async      core reset, active low
rst_dac_n           in      1             async      DAC reset, active low
rst_cfg_n           in      1             async      register-port reset, active low
frm_valid           in      1             clk_core   a frame word is offered
frm_ready           out     1             clk_core   the port accepts words
frm_space           out     LANES         clk_core   carrier c's region has room
frm_data            in      32            clk_core   frame word
frm_carrier         in      4             clk_core   carrier tag
frm_pls             in      8             clk_core   PLS code, read with frm_start
frm_start           in      1             clk_core   the word is a frame descriptor
dac_i               out     16            clk_dac    composite, in-phase
dac_q               out     16            clk_dac    composite, quadrature
cfg_req             in      1             clk_cfg    register request (level)
cfg_write           in      1             clk_cfg    1 write, 0 read
cfg_addr            in      12            clk_cfg    word address
cfg_wdata           in      32            clk_cfg    write data
cfg_ack             out     1             clk_cfg    register acknowledge (level)
cfg_rdata           out     32            clk_cfg    read data, valid while cfg_ack
scan_en             in      1             clk_scan   scan shift enable
scan_mode           in      1             static     test mode
scan_in             in      16            clk_scan   scan chain inputs
scan_out            out     16            clk_scan   scan chain outputs
==================  ======  ============  =========  ===================================

All outputs come straight from flip-flops. For timing, inputs are driven
by sky130_fd_sc_hd__buf_2 (clocks by sky130_fd_sc_hd__buf_4), and the
loads are 10 fF on ``frm_`` and ``cfg_`` outputs, 30 fF on ``dac_``
outputs and 10 fF on ``scan_out``. The budgets, from the mean clock
arrival at the registers, are 3.5 ns for ``frm_`` inputs and outputs,
4.9 ns for ``dac_`` outputs, 18 ns for ``cfg_`` inputs and outputs, and
20 ns for ``scan_`` ports against the 40 ns test clock.

Frame port
----------

A word transfers on a rising edge of ``clk_core`` at which ``frm_valid``
and ``frm_ready`` are both 1. ``frm_ready`` falls as ``rst_core_n`` or
``rst_dac_n`` falls, and is 1 from the second cycle after the core
datapath leaves reset, whatever the tag. ``frm_space[c]`` is a registered flag that is 1 while carrier
c's region has room for at least four more words, counting the word
accepted in the same cycle. The encoder may offer a word for carrier c in
a cycle only if ``frm_space[c]`` was 1 in the cycle before, so it can
react through one register of its own and the region still never
overflows. A full region stalls only its own carrier.

A word is accepted and dropped, and counts in DROP_COUNT, when its tag is
LANES or above (also setting BAD_TAG), when its carrier takes no words,
when its carrier is waiting for a descriptor and ``frm_start`` is 0, or
when its region is full (also setting that carrier's OVERFLOW flag). A
carrier takes words from the cycle after its enable, and waits for a
descriptor until it has taken one (see Carrier enable and disable).

Register port
-------------

A transfer is a four-phase handshake on ``clk_cfg``. The controller
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
held, the block raises ``cfg_ack`` when the write has taken effect or the
read data is on ``cfg_rdata``, the controller drops ``cfg_req``, and the
block drops ``cfg_ack``. The controller must hold the request inputs
until it sees ``cfg_ack`` and keep ``cfg_req`` low until ``cfg_ack`` has
fallen. ``cfg_ack`` stays 0 while the register port is in reset.

Registers in the core and DAC blocks are reached over a bridge with
two-flop synchronizers each way. A core register takes about 4 core and 4
register cycles. An access waits only while the registers of its own
domain (the domain column under Registers) are in reset, and then takes
effect exactly once. A DAC register is therefore served at once during
``rst_core_n`` alone, and a core register during ``rst_dac_n`` alone,
although both datapaths are in reset. COUNT reads 0 while ``rst_core_n``
or ``rst_dac_n`` holds the datapaths. An address that no register decodes
reads 0 and ignores writes.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Per-carrier registers
repeat for c = 0 to LANES - 1. RW1C bits clear where 1 is written.

=================  ===========  ======  ======  ========  =========================================
address            name         domain  access  reset     bits
=================  ===========  ======  ======  ========  =========================================
0x000              ID           cfg     RO      see bits  31:16 0x574D, 15:8 revision 0x01, 3:0 LANES
0x001              SCRATCH      cfg     RW      0         31:0 free for software
0x100              ACTIVE       core    RO      0         c: carrier c is active
0x101              SLICES       core    RO      0         31:0 slices started, wraps
0x102              DROP_COUNT   core    RO      0         31:0 words dropped, wraps
0x103              OVERFLOW     core    RW1C    0         c: a word arrived for a full region
0x104              BAD_TAG      core    RW1C    0         0: a word arrived with a tag >= LANES
0x200 + 8c         CARRIER      core    RW      0         0: enable
0x201 + 8c         SCRAMBLE     core    RW      0x00001   17:0 start state of x
0x202 + 8c         RATE         core    RW      4         5:0 the lane's R, for ranking
0x203 + 8c         FRAMES       core    RO      0         31:0 frames started, wraps
0x204 + 8c         DUMMIES      core    RO      0         31:0 dummy frames started, wraps
0x400 to 0x5FF     TABLE        core    RW      none      symbol table entry (address - 0x400),
                                                          all 32 bits stored and read back, a
                                                          symbol uses 27:16 and 11:0
0x800              OUTPUT       dac     RW      0         2:0 OUT_SHIFT
0x801              COUNT        dac     RO      0         31:0 sample counter, at the read
0x802              UNDERFLOW    dac     RW1C    0         c: lane c has underflowed
0x900 + 8c         LANE         dac     RW      0         0: arm (write), 0: armed or running (read),
                                                          1: running (read only)
0x901 + 8c         RATIO        dac     RW      4         5:0 R, 4 to 32 (others read back as
                                                          written and play as the nearest bound)
0x902 + 8c         GAIN         dac     RW      0x8000    15:0 Q1.15
0x903 + 8c         SHIFT        dac     RW      4         4:0
0x904 + 8c         FREQ         dac     RW      0         31:0 phase increment per DAC cycle
0x905 + 8c         START        dac     RW      0         31:0 start count
=================  ===========  ======  ======  ========  =========================================

Bits that a row does not list read 0 and ignore writes, except in TABLE.
RATE and RATIO are separate copies of one setting in two clock domains.
Software writes both with the same value.

Carrier enable and disable
--------------------------

Writing 1 to CARRIER bit 0 of a stopped carrier makes it active. It takes
words from the next core cycle and waits for its first descriptor, while a
fresh context (at a frame start, delay line zero) is written for it, and
it is scheduled once both are in place. ``cfg_ack`` for the write rises
only when the carrier takes words, so the encoder may send the descriptor
in any cycle after it has seen ``cfg_ack``. While the core datapath is in
reset the write is acknowledged at once, and the carrier takes words from
the first cycle in which ``frm_ready`` is 1. Writing 0 makes an active
carrier stop:
it is no longer scheduled, its slice in flight ends normally and its
context write-back finishes, and then its ring is flushed by a handshake
with the DAC side, which stops the lane (LANE bit 0 reads 0) and clears
both ring pointers. Words still in its input region are discarded, and
they do not count in DROP_COUNT. Only then does the carrier count as
stopped. A 1 written while it is stopping takes effect when it has
stopped, and is acknowledged when the carrier takes words again, so a
quick disable and enable can never resume the old frame or play old
samples. ACTIVE bit c reads 1 from the cycle after the enable takes effect
until the carrier has stopped, and 0 while the core datapath is in
reset.

Lanes
-----

The sample counter runs from the DAC datapath's reset release. A lane
starts at the count in START while armed (``specification.rst``). To play
a carrier, software enables it, writes its lane registers with a START
some way ahead of COUNT, and arms the lane. The composite output is then
known to the cycle, so every summed sample can be checked.

Collisions
----------

==============================================  ===================================================
case                                            outcome
==============================================  ===================================================
table write and mapper read of one entry in     the read returns the old entry, and the write
one cycle                                       lands one cycle later
context write-back and fetch of one carrier     the fetch takes the write-back registers, so it
                                                returns the newest context
fresh context at enable against a write-back    the fresh context is written after the
                                                write-back
ring write and lane read                        never meet: writes go only to free places and
                                                reads only to filled ones, each seen through
                                                synchronized pointers
frame write and mapper read of a region         never meet: a full region refuses the write
carrier that follows itself                     no swap and no store access, the context stays
                                                live
two register requests                           the port takes one at a time by its handshake
register access while the registers of its      the access waits and completes once after
domain are in reset                             that reset is released
word for a full region, a disabled carrier,     accepted, dropped and counted (see Frame port)
a bad tag or a carrier awaiting frm_start
==============================================  ===================================================

Resets
------

===============  =================================================================================
reset alone      effect
===============  =================================================================================
rst_core_n       core registers return to their reset values, so every carrier is disabled. The
                 core datapath is reset at once and the DAC datapath on the second ``clk_dac``
                 edge after the pin falls: input regions, contexts and rings are
                 discarded, both pointers of every ring are cleared, lanes stop and the sample
                 counter restarts from 0 when both resets are high. DAC registers keep their
                 values, so a lane that was armed or running starts again when the counter
                 next equals its START.
                 ``frm_ready`` is 0 until the core datapath is out of reset.
rst_dac_n        DAC registers return to their reset values, so every lane is disarmed. The DAC
                 datapath is reset at once and the core datapath on the second ``clk_core``
                 edge after the pin falls, with the effects above. Core registers keep their
                 values, so every enabled carrier is enabled again with a fresh context once
                 both datapaths are out of reset, takes words from the first cycle in which
                 ``frm_ready`` is 1, and waits for a descriptor.
rst_cfg_n        only the register port. A request in flight is dropped, and its write into
                 the core or DAC has taken effect once or not at all.
===============  =================================================================================

From the fall of ``rst_core_n`` or ``rst_dac_n``, ``dac_i`` and ``dac_q``
are 0, and they stay 0 until a lane plays. Each of the two pins must be
held low for at least two cycles of ``clk_core`` and two of ``clk_dac``,
so that the other datapath's reset synchronizer sees it.
