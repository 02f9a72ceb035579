================================
Combiner interface specification
================================

This is what is seen at the combiner's ports and in its register ring. The
function behind it is in the combiner specification. ``LINES`` is 6 in the
figures below.

Ports
=====

All core-domain inputs are sampled on the rising edge of ``clk`` and all
ring-domain inputs on the rising edge of ``ring_clk``. Every output comes
from a flop.

==================  =====  ========  ========  ==================================================
Port                Dir    Bits      Clock     Function
==================  =====  ========  ========  ==================================================
``clk``             in     1                   core clock, 9.009 ns
``rst_n``           in     1         async     core reset, active low
``grp_sum_0`` to    in     16 each   clk       partial sum of group *g*, two's complement
``grp_sum_7``
``grp_valid``       in     8         clk       bit *g*: ``grp_sum_g`` holds a sample; 0 enters as zero
``grp_start``       in     1         clk       this cycle is slot 0 of a firing's first rotation
``grp_inverted``    in     1         clk       with ``grp_start``: 0 first firing, 1 inverted firing
``out_sum``         out    16        clk       sum field (harmonic), two's complement
``out_diff``        out    16        clk       difference field (fundamental), two's complement
``out_line``        out    3         clk       line of the pair
``out_valid``       out    1         clk       a pair is present; when 0, every ``out_*`` bit is 0
``ring_clk``        in     1                   ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``      in     1         async     ring reset, active low, at least 240 ns
``ring_in``         in     1         ring_clk  serial data into the top of the shift stage
``ring_shift``      in     1         ring_clk  shift the shift stage one place toward ``ring_out``
``ring_capture``    in     1         ring_clk  load the status field into the shift stage
``ring_update``     in     1         ring_clk  load the update stage and raise the request
``ring_out``        out    1         ring_clk  bit 0 of the shift stage
``scan_en``         in     1                   scan shift enable; 0 in functional mode
``scan_mode``       in     1                   test mode; 0 in functional mode
``scan_in``         in     16                  chain inputs (chain 15 on ``ring_clk``)
``scan_out``        out    16                  chain outputs; 0 when ``scan_mode`` is 0
==================  =====  ========  ========  ==================================================

Group ports are on the west edge, the output stream on the east edge, the
ring ports and ``ring_clk``/``ring_rst_n`` on the south edge, and ``clk``,
``rst_n`` and the scan ports near the centre of the west edge.

Input stream
============

``grp_start`` is taken in any cycle in which the core is out of reset. Its
cycle is slot 0, and ``grp_inverted`` is read in the same cycle. Port *g*
carries line (*s* - *g*) mod 8 in slot *s*. Slots for lines 6 and 7 carry
nothing, and their valid bits and data are ignored.

A first-firing start makes every line running, line *L* from slot *L*. An
inverted-firing start makes every line running that is not idle. Samples of a
line that is idle or ended are ignored.

Output stream
=============

The pair of line *L* for a rotation appears in the cycle 10 cycles after the
port cycle of that rotation's group 7, that is in slot (*L* + 7 + 10) mod 8 =
(*L* + 1) mod 8 of the input rotation. ``out_valid`` is 1 only for a
completed address of 0 to 2047 in an inverted firing of a running line.
In every other cycle all ``out_*`` outputs are 0.

Register ring
=============

Chain
-----

The shift stage is 292 + 59 x ``LINES`` bits long (646 at six lines). On each
``ring_clk`` edge with ``ring_shift`` = 1, bit *i* takes bit *i* + 1, the top
bit takes ``ring_in``, and ``ring_out`` shows the new bit 0. The host
therefore shifts bit 0 in first and reads bit 0 out first.

=====================  ==========================  ===========  =============  ==================
Bits                   Field                       Width        Stages         Reset
=====================  ==========================  ===========  =============  ==================
0                      ``update_pending``          1            shift          0
1                      ``table_loaded``            1            shift          0
2 to 3                 spare, captured as 0        2            shift          0
4 + 9 *f* to           coefficient *f* = 8 (*p* -  9 each       all three      shift, active: 0
4 + 9 *f* + 8          1) + *k* of phase *p*                                   update: none
                       (1 to 4), tap *k* (0 to 7)
*B* to *B* + 2         reference group of line     3            all three      as above
                       *L*, *B* = 292 + 59 *L*
*B* + 3 + 7 *g* to     delay of group *g* of       7 each       all three      as above
*B* + 9 + 7 *g*        line *L*
=====================  ==========================  ===========  =============  ==================

Each field is LSB first (its lowest bit at the lowest position).
Coefficients are two's complement with 128 as unity. Delays are unsigned
rotations, 0 to 127. The table is bits 4 to 645, 642 bits, and the update and
active stages hold exactly those bits. The active stage sits in the core
domain, the delay and reference slices of each line inside that line.

The update stage has no reset. It keeps the last table loaded, across ring
resets too, and is undefined after power-up until the first ``ring_update``.

Operations
----------

At each ``ring_clk`` edge while the ring domain is out of reset:

==================  ===============================================================
Input               Action
==================  ===============================================================
``ring_capture``    bits 0 to 3 take ``update_pending``, ``table_loaded``, 0, 0 as
                    they were before the edge; the other bits hold;
                    ``ring_shift`` is ignored in that edge
``ring_shift``      shift by one place (when ``ring_capture`` is 0)
``ring_update``     if ``update_pending`` is 0: the update stage takes bits 4 and
                    up of the shift stage as they were before the edge, and
                    ``request`` is set; if 1: ignored
==================  ===============================================================

``ring_update`` acts alongside a capture or a shift in the same edge. The
update stage then takes the table bits from before that edge's shift.

Status
------

==================  ===================================================================
Bit                 Meaning
==================  ===================================================================
update_pending      ``request`` or the ring's synchronized ``acknowledge``; an update
                    is waiting or its handshake has not finished
table_loaded        the core has copied a table since its last reset; crosses through
                    two ``ring_clk`` flops
==================  ===================================================================

Requests that meet
==================

========================================  =============================================================
Case                                      Outcome
========================================  =============================================================
accumulates of one line to one address    the result equals the accumulates applied in port order;
in consecutive cycles                     every write still in flight is forwarded
bank read and write of one address in     the read data is not used; the write in flight is forwarded
one cycle
first-firing contribution of the first    overwrites the address, even for a zero (dropped) sample
group
``ring_update`` against a first-firing    the core's two synchronizer flops sample ``request`` on its
start                                     edges; the start copies if ``request`` was set by a
                                          ``ring_clk`` edge before core edge *c* - 1, where *c* is the
                                          start's port cycle; a later update waits for the next
                                          first-firing start
``ring_update`` during an inverted        ``request`` is set; the copy waits for the next first-firing
firing                                    start
``ring_update`` while                     ignored; the update stage holds, and ``request`` still
``update_pending`` is 1                   clears through the handshake
``ring_capture`` with ``ring_shift``      capture wins; no shift in that edge
``ring_update`` with a shift or capture   the update takes the table bits from before the edge
two first-firing starts within 16         the second start copies again if the request is still 1 and
cycles while a copy runs                  ``acknowledge`` 0; the coefficient load restarts from it
inverted-firing start while idle          ignored; lines stay idle
``grp_start`` at other than a whole       cut rotations are written, but emit nothing, with undefined
number of rotations                       values in slots 0 to *L* - 1 after the start
core reset during a copy                  the copy stops; the active stage is cleared; ``request`` is
                                          still 1 and is served at the next first-firing start
ring reset during a copy                  the copy finishes with the update stage, which the reset
                                          does not clear; ``acknowledge`` returns to 0 afterwards
a sample, ``grp_start``, shift, capture   ignored
or update while its domain is in reset
the same in the first cycle after the     accepted; the domain leaves reset at the first, second or
domain leaves reset                       third rising edge of its clock after the pin rises, so a
                                          transfer at the second or third edge may or may not be
                                          taken, and one from the fourth edge on is taken; the host
                                          holds its controls idle through the third edge
========================================  =============================================================

Timing at the ports
===================

================================  ===================  ========================
Ports                             Budget outside       Driver and load
================================  ===================  ========================
``grp_*``                         4.5 ns of 9.009 ns   sg13g2_buf_2, 10 fF
``out_*``                         3.6 ns of 9.009 ns   20 fF
``ring_*`` inputs and output      18 ns of 40 ns       sg13g2_buf_2, 20 fF
all ports in mode ``shift``       18 ns of 40 ns       sg13g2_buf_2, 20 fF
================================  ===================  ========================

Budgets count from the mean clock arrival at the block's registers.
