Integration notes
=================

These notes are for the SmartNIC top owner who places Tinos-RXV. They grow with the layout. Figures
that are not measured yet are marked as open.

Hand-off views
--------------

Each level is handed over as GDS, LEF, Liberty for the SS, TT and FF corners, netlist, SPEF and SDC,
all built by ``make`` from this repository. The PLL ``core_pll`` comes with its own LEF, Liberty and
simulation model in ``views/core_pll``, written from the analog data sheet figures (40 x 30 um, 60 ps
output latency, lock valid 300 ps after a reference edge, 150 ps setup and 50 ps hold on its
configuration pins). Routed views are open until the first full pass.

Clocks
------

The parser, the DMA write engine and the transmit scheduler must be clocked from ``core_clk_out``. Every
port budget counts from the mean clock arrival at the block's registers, and ``core_clk_out``'s latency
against that arrival is given here once the clock tree is built (open).

``ring_clk`` and ``ref_clk`` are asynchronous to the core and to each other. In scan shift the tester
drives ``ref_clk`` at 100 MHz with ``test_mode`` high.

Supplies
--------

The block takes ``VDD`` and ``VSS`` from the chip's bumps on M9 at a 40 um pitch, and the PLL takes its
own 0.7 V ``VDDPLL`` (3 mA) from a dedicated bump. The ``VSS`` strap over the PLL, in line with the
other ``VSS`` straps, is a bump line too. Of the 2% static IR budget, 1.5% belongs to the top and 0.5% to
each partition.

Resets
------

The three resets may be applied in any order. ``rst_n`` must be low for at least 8 core cycles,
``ring_rst_n`` for 8 ring cycles and ``pll_rst_n`` for 8 reference cycles. After ``pll_rst_n`` the core
stays in reset until the PLL has been locked for 64 reference cycles.
