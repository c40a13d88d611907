P0 and P1: first synthesis and placement of the full RTL
========================================================

Both runs used the RTL as it stood before the flow was committed (d7eab6e),
at four lanes, with the units not yet all final. They were not rerun.

P0: synthesis
-------------

The first flat synthesis gave 136,076 cells and 2.46 mm2, of which 70,674
were buffers (33,822 ``sg13g2_buf_1``, 13,225 ``buf_2``, 12,057 ``buf_4``,
10,505 ``buf_8``, 1,167 ``buf_16``) that ABC had put in for its delay target
with no notion of placement. A die sized on that area came out at
2,275 x 1,625 um.

Fix: the floorplan stage removes the synthesis buffers (``remove_buffers``)
and shares each tie cell among eight loads, and placement repair buffers from
real wire loads. One tie per load had added another 7,266 cells.

P1: placement
-------------

With that fix the design placed on a die of 2,201 x 1,572 um at 55.9 %
starting utilization::

    slow  setup WNS    0.064 ns  TNS       0.00 ns  hold WNS   -0.417 ns
    fast  setup WNS    3.648 ns  TNS       0.00 ns  hold WNS   -0.175 ns
    cells 74286 (10384 flip-flops, 8236 buffers and delay cells), 5 macros

The hold misses sit almost all on SRAM inputs and are for the clock tree
stage. One bank's capture flip-flop had been placed 1.3 mm from its pins
(slack -0.01 ns) in an earlier try; flip-flops fed directly by a macro output
are now placed in the two rows in front of its pins and held there during
global placement. The SRAM read path then has +0.78 ns.

The solver's stage table showed a spread of 1.98 ns against the 1.5 ns
target. The per-module count of this RTL (92,106 logic cells) put every lane
count above 32,000, which led to L = 2 (see the specification, Lane count).
