..
   ==========================================================================
   r05_lying_macros.rst : south band with lying macros at 54%
   ==========================================================================

=====================================
R05 South band with lying macros
=====================================

To keep 54% the box was sized by area alone (271.35 x 180.90 um, notch
108.9 x 81.5 um), lanes 0 and 1 stayed upright in the north band, and
lanes 2 and 3 lay with their macros east-west, 84 x 70 um a tile.
Utilization was 53.64% at the start and 57.48% after placement, and the
detailed placement met timing:

.. code-block:: text

   setup clk   slow  worst     11.3  total        0.0
   hold  clk   fast  worst      3.8  total        0.0

The new pin-reachability rule of the floorplan check then failed: both
routers found no access point for 1,036 pins, exactly those of the four
lying macros. Their pins are small M4 shapes on one long edge, and the
macro blocks M1 to M4 over its whole area. On its side the pin edge runs
along M4, so no wire can leave a pin. The arrangement was dropped.

Per-lane placement fences were tried on this floorplan. Made after the
scan swap they were timing-neutral (+10.9 ps) and kept each lane's logic
within about 5 um of its channel; made before the swap, or covering the
whole L without corridors, they cost 80 to 330 ps.
