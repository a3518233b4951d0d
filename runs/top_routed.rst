First clock tree and detailed route of the top
==============================================

Run ``top-753a600``: ``bic_top`` from the strip RTL of commits 19e4a46 to 4f939a2,
synthesized, placed, given its clock tree and routed with ``make route-bic_top`` on 8
threads, with the tile's views written from the routed tile of run ``tile-02c430e``.

The tree is built from the south-center ``clk`` pin by the tree builder, which balances
the tiles' clock pins by the tree path of their Liberty against the strip's registers.
The memory clock pins are taken off before the tree and joined to the leaf of the
register tree nearest each memory afterwards. The tree has 1,572 buffers and 13 levels,
from 245.8 ps at the tile pins to 400.7 ps at the strip's registers (slow corner,
placement estimate), so with the tile's own 142 ps the hierarchy stays near 400 ps of
the 650 allowed. The memories' 50 ps hold at their inputs took 19,392 hold buffers.

Setup fell from -28.3 ps at placement to -84.2 ps after the tree, on a 708 ps path in
``g_network[1].u_inverse`` (pre-add twiddle to rank 3), which repair did not shorten.

Detailed routing first stopped with no access to 2,497 pins: the north tiles sat 0.012
um off the M4 track that reaches their short M3 pins, and the tile abstract's blockage
covered every pin. Macros without a mirror now sit on a multiple of the M4 pitch, and
``flow/lef_pin_access.py`` opens the blockage around each signal pin on its own layer.
The route then ran to its end, but stopped at 6,830 violations, nearly all at the
tiles' M5 pins, where the router lands a via from M6 inside the blockage::

    Metal Spacing M5  4065    Short M6  2530    (y = 101.7 and 231.7 um, the tile edges)

The tile routes its own M6 over those pins, so the blockage cannot simply open there.
Keeping M4 and M6 out of a 0.3 um band along the tile's pin edge left the tile with 15
router violations, so the signed-off tile was kept and the band is set to zero.

===============================  ============  ============
figure                           placed        routed
===============================  ============  ============
setup WNS, slow                  -28.3 ps      -84.3 ps
hold worst, both corners         (ideal)       +1.5 ps
global route overflow            1 edge        5 edges
router violations                n/a           6,830
===============================  ============  ============

Not run: the top's fill, GDS, final DEF, IR sources and any sign-off run of the top.
