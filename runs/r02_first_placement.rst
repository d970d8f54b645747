..
   ==========================================================================
   r02_first_placement.rst : first placement with two upright bands
   ==========================================================================

=====================================
R02 First placement, two bands at 50%
=====================================

The first layout kept the plan's two bands of upright lane tiles and grew
the box until they fitted: 281.88 x 187.92 um with a 112.97 x 86.40 um
notch, which lowered the starting utilization to 50.0%. Scan flops were
swapped in after the floorplan and stitched into 16 chains after global
placement (chains 0 to 14 of 756 or 757 flops on ``clk``, chain 15 of 166
on ``hclk``). The detailed placement report gave:

.. code-block:: text

   setup clk   slow  worst     10.7  total        0.0
   setup hclk  slow  worst    510.8  total        0.0
   hold  clk   fast  worst      3.8  total        0.0
   clk  10.7  21  g_lane[1].u_lane.u_hfilter.taps[22]  g_lane[1].u_lane.u_hfilter.filtered[23]
   Cells 72303 (10181.8 um2), SLVT 13424 (18.6%)

Placed timing met the bar of 5% of the period with margin, and the worst paths were in
the lanes' horizontal and vertical filters, 19 to 21 cell stages. The CI
run of the floorplan check then failed on the starting utilization
(50.0% against 54%), since the requirement keeps 54% and changes the tile
arrangement instead. Lane 3's vector, Hadamard and SATD logic also sat
100 to 150 um west of its macros.
