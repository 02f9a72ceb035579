=================
Integration notes
=================

The combiner is one flat hard block, ``combiner``, of 3,513.60 x 1,984.50 um.
Its ports and register ring are given in the combiner interface
specification, and its function and budgets in the combiner specification.

Pins and supplies
=================

==============================  ======  =====================================================
Pins                            Edge    Notes
==============================  ======  =====================================================
``grp_*``                       west    from the far tiles, 4.5 ns of the 9.009 ns period
                                        outside the block
``clk``, ``rst_n``, scan ports  west    near the centre of the edge
``out_*``                       east    to the adjacent serializer, 3.6 ns outside
``ring_*``, ``ring_clk``,       south   18 ns of the 40 ns ring period outside
``ring_rst_n``
==============================  ======  =====================================================

Signal pins are on Metal2 to Metal5, and no signal of the block uses a layer
above Metal5. The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1
straps, 5 um wide at a 100 um pitch, running north-south over the whole
block. TopMetal2 is free for the top level, which joins the straps from
above. The block's own static drop is about 0.7% at 143 mW (the flow's
estimate on the routed layout), so the top level may use most of the 3%
budget. Where the drops add, the share of each level must be agreed.

Clocks and resets
=================

``clk`` reaches the line flops about 2.2 ns (slow) and 1.0 ns (fast) after
the pin, and the SRAM clock pins about 0.95 ns (slow) and 0.37 ns (fast)
ahead of the line flops. ``ring_clk`` reaches its flops about 2.4 ns (slow)
and 1.1 ns (fast) after the pin. The port budgets count from the mean clock
arrival at the registers, so the top level's budgets apply at the pins as
given. Both resets are asserted asynchronously and released inside the
block; ``ring_rst_n`` must stay low for at least 240 ns.

Test
====

Sixteen scan chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` (about 930 flops each) and chain 15 on ``ring_clk`` (1,295 flops).
In mode ``shift`` the tester drives both clocks at 25 MHz with ``scan_en`` and
``scan_mode`` at 1. ``scan_out`` reads 0 while ``scan_mode`` is 0.

Views
=====

``make handoff`` writes the hand-off views of the routed layout into
``build/flow/handoff``:

=================================  ====================================================
File                               Content
=================================  ====================================================
``combiner.gds``                   the merged GDS
``combiner.lef``                   abstract, 219 pins, obstruction on Metal1 to
                                   TopMetal1 over the whole outline
``combiner_{slow,typ,fast}.lib``   functional-mode timing models, each corner written
                                   in a session of its own
``combiner.v``                     routed netlist without fill
``combiner_{slow,typ,fast}.spef``  the router's extraction with the platform's RC rules
``combiner_func.sdc``,             the constraints of each mode as the timer reads them
``combiner_shift.sdc``
=================================  ====================================================

The timing views cover the functional mode only, and leave out the
crossing bounds between ``clk`` and ``ring_clk``. The SPEF files are one RC
model, so sign-off's own extraction (in its folder after ``make signoff``)
is the one to use for the corners.
