..  ==========================================================================
..  integration.rst  Notes for chip integration of the node
..  ==========================================================================

=====================================
Stilbite-DET node: integration notes
=====================================

1 Hand-off views
================

The node is handed over as a hard macro with the views listed below. Each is
built by ``make`` from a clean checkout into ``build/`` and is never
committed.

=====================================  ==========================================
View                                   File
=====================================  ==========================================
Node layout                            ``build/node/final.gds``
Node abstract                          ``build/node/stilbite_node.lef``
Node netlist                           ``build/node/final.v``
Node parasitics                        ``build/node/final.spef``
Node timing views                      ``build/node/stilbite_node_slow.lib``,
                                       ``..._typical.lib``, ``..._fast.lib``
Node constraints                       ``constraints/node_func.sdc``,
                                       ``constraints/node_shift.sdc``
West-edge pin order                    ``build/node/pin_order.txt``
Tile layout, abstract and netlist      ``build/tile/final.gds``,
                                       ``build/tile/stilbite_tile.lef``,
                                       ``build/tile/final.v``
Tile timing views                      ``build/tile/stilbite_tile_slow.lib``,
                                       ``..._typical.lib``, ``..._fast.lib``
=====================================  ==========================================

The Liberty views of both levels are written one corner a session, without
the constraints' driving cell, so that the fast view keeps the fast corner's
clock-to-output. The node's views time its own top paths with the tiles by
their views. The SRAMs are the kit's ``fakeram_256x128`` and
``fakeram_256x64``, which have no layout and stay black boxes in the GDS.

2 Placement in the chip
=======================

Every signal pin lies on the west edge, on M6, in the order of the chain
spine from south to north: chain in, load, priors, chain out. The clocks,
resets, test and status pins sit between these groups. The node is meant to
face the chain spine with that edge, so two columns of nodes face each other
across the spine. Signal routing inside the node uses M1 to M7. The supply
pins are the M8 and M9 straps of the node's mesh, and the chip's grid must
join them on M9.

3 Clocks and resets
===================

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 500 MHz, asynchronous to
each other. In the shift mode every clock runs at 100 MHz with ``scan_en``
and ``test_mode`` high. Both resets are active low, asserted asynchronously
and released synchronously inside the node, and must be held for at least
16 ns. Port budgets count from the mean clock arrival at the node's port
registers, as the constraints state.

4 Chain links
=============

Neighbouring nodes connect ``chain_out_*`` of the upstream node to
``chain_in_*`` of the downstream one, with ``credit`` and the two ``up``
levels running back. The specification, section 8.6, gives the credit and
restart rules. A word takes 35 cycles from ``chain_in`` to ``chain_out``
when its block is ready and nothing stalls. The first node of the chain is
configured as the chain head by its CONFIG packet and leaves its
``chain_in_sender_up`` low.

5 Known limits
==============

A reset of one node alone in mid-block restarts the credits of its links but
not the word position of the chain, so the neighbours must be reset and
configured together. The README lists the targets that are still open.
