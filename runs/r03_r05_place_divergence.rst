r03 and r05: global placement diverged in the bank-pair regions
===============================================================

Both runs stopped in global placement:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum, and the HPWL has significantly worsened.

In r03 each bank-pair region (336 um2, the 8 x 42 um channel between two
banks) held ten gates, the only cells then serving one pair alone. The
ten were pulled against the channel edge by their far inputs, so the
region's overflow stalled between 0.16 and 0.25 while the top level
spread and the wirelength grew by a quarter. The placer takes that for
divergence. The regions were neither too small nor over the halos.

We added a register stage per pair on the bank address, enables and
write data in the RTL (138 flops a pair) and fenced those in r05. The
same pull came back. The region's overflow fell to 0.156 by iteration 80
and rose to 0.256 by iteration 170. Making every member FIRM stopped
placement at once (GPL-0304), since the region then has no movable cell.

The fix, used from r06 on, places the pair registers by script before
global placement, each level with the bank pin it drives, and groups
them in their region after it. Detailed placement then reported no cell
in a wrong region and no overlap.
