..  ==========================================================================
..  r01_mac_units.rst  Tile size and the choice of MAC_UNITS
..  ==========================================================================

================================================
Run r01 to r03: tile size and the MAC unit count
================================================

The first synthesis of the complete tile RTL at the slow corner gave 35,932
cells with three MAC units, 11,737 of them registers, in 6,307.5 um2 of cell
area. The plan counted on about 26,000 cells and 8,000 registers. The same
RTL with ``MAC_UNITS`` = 2 gave 32,520 cells.

==========  =========  ===========  ==============  ======================
MAC units   Cells      Registers    Block period    Against 26,000 cells
==========  =========  ===========  ==============  ======================
3           35,932     11,737       128             +38%
2           32,520     not read     184             +25%
==========  =========  ===========  ==============  ======================

The register count, not the MAC units, makes the difference. The share store
(96 shares of 30 bits), the result store (three blocks of 28 values of 40
bits), the double-buffered soft symbols and channel column, and the three
register stages of each 256-bit chain and ring word hold about 10,000 of the
registers whatever the unit count. Each MAC unit with its operand selection
costs about 3,400 cells.

``MAC_UNITS`` is set to 2, the count nearest the planned size, as the
specification allows. The block period becomes 184 cycles. No function was
added or removed to move the count. Both counts remain over the plan, and
the tile outline was derived again from the measured area.

The first placement (run r03, three units, before the change) ended at
-113.8 ps of worst setup slack. Every path in the report started at
``chain_in_valid`` and ended at the chain stage's position counter, which
counted from the pin rather than from the entry register, against the 150 ps
budget inside the tile. The counter must count from the registered valid.
