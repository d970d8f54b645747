..
   ==========================================================================
   r06_stacked_columns.rst : lanes in stacked macro columns at 54%
   ==========================================================================

==========================================
R06 Stacked macro columns at 54%
==========================================

With lying macros ruled out (R05), lanes 0 to 2 stand in columns of two
stacked upright macros beside a 31 um hub strip on the west edge, and lane
3 keeps an upright tile under the notch (specification, section 9). The
box stays at 271.35 x 180.90 um, 53.64% of the L at the start. Every macro
pin lies on a track, and a scratch global route ended without overflow
after seven extra iterations (38,935 tracks over in the first pass, the
worst spot 120% over lane 2's lower macro). The placement gave:

.. code-block:: text

   setup clk   slow  worst      9.5  total        0.0
   hold  clk   fast  worst      3.5  total        0.0
   clk  9.8  27  g_lane[1].u_lane.u_vector.component[1]  g_lane[1].u_lane.u_vector.row_start_x[15]
   PASS  starting utilization  53.64% of the L (53.5 to 54)
   PASS  placed utilization    57.55% of the L (at most 75)

The first run failed the scan enable rule of the floorplan check: setup
repair had rebuilt the port net of ``scan_en`` into a fan-out of five. The
net is now held after the port buffers are placed, and all 32 rules pass.

Per-lane placement fences were tried again and dropped. Fences on all
lanes cost 75 to 175 ps on the paths between hub and lanes, one on lane 3
alone 1.2 ps. Without them only 17 to 49% of a lane's cells sit in its own
column and channel, and lane 3's logic centres 39 um west of its tile.
