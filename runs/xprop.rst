Four-state reset check
======================

``make xprop`` runs ``tests/xprop/xprop_tb.sv`` on the RTL in the
four-state simulator. It holds all three resets for 200 ns, releases them,
and checks ``frm_ready``, ``frm_space``, ``cfg_ack``, ``dac_i``, ``dac_q``
and ``scan_out`` for unknown bits on every core or DAC edge for 40 core
and 200 DAC cycles, with one register read (ID) in between whose data must
be known too.

On commit a665d65 at LANES = 5 it printed ``XPROP PASS``.

The check was seen to fail once on a bad input: a copy of
``rtl/frame_input.sv`` whose reset value of ``frm_ready`` was made ``1'bx``
gave::

    XPROP after reset: frm_ready unknown at 215000
    XPROP after reset: frm_ready unknown at 225000
    XPROP FAIL 4

Not covered: internal registers without reset that do not reach these
outputs (the SRAM capture registers and the bridges' held fields, by
design), and the netlist, which the sign-off command's gate-level runs
start from random states instead.
