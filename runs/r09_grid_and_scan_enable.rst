..
   ==========================================================================
   r09_grid_and_scan_enable.rst : denser M5 and M6 straps, scan enable timing
   ==========================================================================

==============================================
R09 Denser power straps and scan enable timing
==============================================

R07 failed the static drop on both rails (VDD 4.26% on the north edge over
lane 1, VSS 4.03% at the source macro) and two DRC rules on the grid. The
M6.W.2 markers sat where the stack from M5 to the 1.6 um M8 strap put a
pad on M6 wider than 640 nm, and the V7.M7.EN.1 markers on the M7 pads of
the same stack. The M5 and M6 straps were brought from a 10.8 um to a
5.4 um pitch, and the M5 to M8 connection was held to eight rows of cuts.

The first build with that grid (trial, commit 36b6d2b with the grid
change) passed IR and DRC but missed setup at sign-off by 128 ps, on the
horizontal filter of lane 2 (``taps[24]`` to ``filtered[31]``, a chain of
ten full adders left in LVT). The flow's own reports showed why: behind
the clock tree the flow timed ``scan_en`` against the functional period,
and the enable's tree of several hundred um to the clock gates and scan
flops missed by up to 306 ps. Repair at global routing judged the target
out of reach and took its work back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -306.837, TNS -69105.6, area +0.0%)
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps
                   over 10 % of the period would stay missed.

Functional mode holds ``scan_en`` low and shift mode times it at 10 ns
with 7.5 ns left after the port budget, so the flow now leaves setup from
the enable to shift mode, and still times its hold. The results of the
three builds are given in the following table (flow figures after the
ECO stage, sign-off figures from ``signoff run --only`` groups).

=====================  ===========  ===========  ==============
Figure                 R07 grid     5.4 um       5.4 um and
                                    trial        enable fix
=====================  ===========  ===========  ==============
Flow setup, SS (ps)    +16.0        -195.4       +13.6
Flow hold, FF (ps)     +8.5         +1.6         +8.6
Sign-off setup (ps)    +25.2        -128.5       +17.8
Sign-off hold (ps)     +4.7         +1.8         +7.8
Static drop VDD        4.26%        2.57%        see R10
Static drop VSS        4.03%        2.92%        see R10
DRC rules failed       2            0            see R10
Placed cells           70,681       70,759       70,125
SLVT share             21.0%        11.0%        27.1%
=====================  ===========  ===========  ==============

The trial's IR and DRC groups were still running while the build with
the enable fix replaced the layout files, so they may have read either
layout. Both carry the same grid, and ``drc`` ran on 107 of the die's 532
windows. The whole run R10 gives the committed layout's figures.
