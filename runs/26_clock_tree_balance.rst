Tile clock pins and the control region's clock
===============================================

Two clock figures of the top moved once the flow extracted its wires as
sign-off does (record 19). The sixteen tile clock pins, which the hand-built
binary tree had kept within 2 ps on the router's extraction, spread over
6.0 to 12.1 ps at SS, against 5 ps in the lateral budget. And the mean clock
arrival of the row's registers, from which flat timing counts the port
budgets, lay 13 to 21 ps from the mean of the top's own registers, from
which sign-off counts them, in either direction from run to run.

Tile clock pins
---------------

Walking the tree from each tile pin to the root showed no single bad
branch. Each of the four levels below the middle added 1 to 4 ps between
its two halves, and the halves on the control region's side came late. The
nets of each level had the same resistance within 2%, so the differences
came from the neighbours' coupling, which the sign-off extraction puts at a
few nodes of each wire. The trunk and the tile tree now route at three times
the spacing on M6 and M7 (commit fa2e49d). Wires of 0.16 um, the next width
that the layers allow, were tried as well: the ECO's reroute then moved
clock wires of the control region and the stage stopped, so they were
dropped.

The control region's clock
--------------------------

The tree balances the control region against the tiles at the root with
whole delay buffers. Two causes were tried in turn. The tile views give only
the earliest and latest register, and the balance took their midpoint; the
tile's own timing now measures where its mean lies (0.47 to 0.48 of the way,
commit 7d4b4d0), which moved the estimate by about 1.5 ps only. The larger
cause was the buffer step: one buffer there moves the control region by 20
to 50 ps, so the balance had stopped up to 26 ps off. The last of those
buffers is now trimmed by its size to the least gap (commit 004f30a), and a
second version that tried only strong buffers, to sharpen the edge at the
tile tree's root, gave a larger gap and a wider pin spread and was dropped.

.. list-table:: Flat figures at SS after routing, ps
   :header-rows: 1

   * - Run
     - Grade
     - Tile pin spread
     - Row mean less the top's mean
     - Worst flat setup of the row
   * - 74c864b
     - 1.5 GHz
     - 12.1
     - 
     - +9.5
   * - 74c864b
     - 1.40625 GHz
     - 6.7
     - 
     - +3.6
   * - fa2e49d (spacing)
     - 1.5 GHz
     - 3.2
     - +13.0
     - -1.3 (``event_ready``)
   * - fa2e49d (spacing)
     - 1.40625 GHz
     - 3.3
     - +16.5
     - -0.0 (``event_ready``)
   * - trimmed, width frozen
     - 1.5 GHz
     - 2.8
     - +7.3
     - +18.9
   * - trimmed
     - 1.40625 GHz
     - 5.3
     - -2.3
     - +11.8
   * - trimmed, width frozen
     - 1.40625 GHz
     - 2.3
     - +6.0
     - +15.4

With the trim both grades count their port budgets from within 2.3 ps of the
same mean in flat timing and at sign-off, inside the 30 ps of the port
register window. The first trimmed build still read 5.3 ps between the tile
pins of the 1.40625 GHz grade at SS. Once the control region's width was
frozen with the outline (the smaller event FIFO had narrowed it), the final
builds read 2.3 ps (1.40625 GHz) and 2.8 ps (1.5 GHz) at SS, and the row's
mean lies 6.0 and 7.3 ps after the top's own. The spread still moves by a
few picoseconds from one routing of the tree to the next, which the flat
skew check reports at every build.
