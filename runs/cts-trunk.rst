Clock tree trunk buffers
========================

The routed layout of commit 3ce53f2 met every clock check but one: the
latest ``clk_dac`` sink arrived at 4.675 ns at ss, over the 4.5 ns
insertion ceiling. The DAC flip-flops sit in five lane columns spread over
the 3.1 mm bottom band, so the tree has nine levels from the left-edge pin.
The clock path of the latest sink (``u_sample_buffer.read_data[1][13]``)
showed where the time went::

    clkbuf_3_1__f_clk_dac/X  (clkbuf_16)  0.485
    clkbuf_4_2_0_clk_dac/X   (clkbuf_4)   0.417
    clkbuf_5_5_0_clk_dac/X   (clkbuf_4)   0.559   slew 0.362
    clkbuf_6_6_0_clk_dac/X   (clkbuf_4)   0.518
    clkbuf_7_7__f_clk_dac/X  (clkbuf_16)  0.474

The tree builder had put clkbuf_4 on three trunk levels with long wires.
The trees were rebuilt from the same placement (``7_detail_place`` of
commit 3ce53f2, synthesis unchanged) with two other buffer choices, and
each was taken through routing, the ECO stage and the hand-off extraction.

=============================  =============  =============  =============
figure (ss unless noted)       stock list     no clkbuf_4    clkbuf_16
                                                             trunk
=============================  =============  =============  =============
clk_core skew / insertion      0.460 / 3.918  0.618 / 4.097  0.263 / 3.758
clk_dac skew / insertion       0.515 / 4.675  0.469 / 4.183  0.369 / 4.086
clk_cfg skew / insertion       0.038 / 4.091  0.054 / 3.900  0.083 / 3.748
clock buffers core/dac/cfg     344/626/22     392/466/12     345/624/17
hold buffers, share of area    0.17%          0.15%          0.13%
setup / hold after routing     +0.59/+0.09    +0.59/+0.10    +0.35/+0.14
setup / hold after the ECO     +0.44/+0.09    +0.56/+0.07    +0.42/+0.09
=============================  =============  =============  =============

Skew and insertion come from ``pnr-clock-check-routed`` (skew among the
unscheduled flip-flops, insertion over all sinks), slack is the flow's own
over func and shift at ss and ff. Without clkbuf_4 anywhere, the DAC tree
met its ceiling but the shaper's gated branch came late and ``clk_core``
skew went over 0.6 ns. With ``-tree_buf`` set to clkbuf_16, the builder
keeps the small sizes at the leaves and uses clkbuf_16 above them, and
every clock check passes with at least 0.23 ns of room. Every skew plan
group stayed within 0.09 ns of its zero offset. The flow now builds the
trees that way (``flow/wittenoom_mod/cts.tcl``).

A third choice, clkbuf_8 on the trunk, was stopped at the tree stage: its
latencies came out at 5.28 ns on ``clk_core`` and 5.13 ns on ``clk_dac``.
