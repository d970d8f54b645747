.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of build/signoff/r87: 9794.3 um2 in 63665 cells. Fill, decap, tap and end cells (83357, 12150.2 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2152      102.8        1.3      212.5     316.6      3.2
lane 0 filter              7123      310.1        5.0      800.3    1115.3     11.4
lane 0 SATD                1547      121.8        1.0      139.9     262.7      2.7
lane 0 window read          445      102.8        0.5       15.5     118.8      1.2
lane 0 control              363       75.9        1.8       12.1      89.9      0.9
lane 1 vector derivation   2181      102.8        1.3      213.2     317.4      3.2
lane 1 filter              7191      310.1        5.0      803.2    1118.3     11.4
lane 1 SATD                1530      121.8        1.0      135.3     258.1      2.6
lane 1 window read          448      102.8        0.5       15.5     118.8      1.2
lane 1 control              367       76.0        1.8       12.2      90.0      0.9
lane 2 vector derivation   2095      102.8        1.3      206.9     311.0      3.2
lane 2 filter              7242      310.0        5.0      807.4    1122.4     11.5
lane 2 SATD                1498      121.8        1.0      134.2     257.0      2.6
lane 2 window read          441      102.8        0.5       15.1     118.4      1.2
lane 2 control              369       75.9        1.8       12.5      90.2      0.9
lane 3 vector derivation   2115      102.8        1.3      207.4     311.5      3.2
lane 3 filter              7201      310.0        5.0      805.4    1120.4     11.4
lane 3 SATD                1521      121.8        1.0      135.7     258.5      2.6
lane 3 window read          447      102.8        0.5       15.0     118.3      1.2
lane 3 control              367       76.0        1.8       12.9      90.7      0.9
source store                655      118.5        2.4       24.6     145.4      1.5
rate adder                 1392       63.8        0.5      132.9     197.2      2.0
minimum network             903       87.5        1.3       74.2     163.0      1.7
result queue                852      107.5        0.0       58.3     165.8      1.7
sequencer                   912      161.5        1.6       43.0     206.1      2.1
register block              537      113.4        2.9       17.7     134.0      1.4
reference load              457      104.6        2.1        8.9     115.6      1.2
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         709        0.0        0.0       48.1      48.1      0.5
logic rebuilt by repair    1171        0.0        0.0      140.9     140.9      1.4
repair buffers             4688        0.0        0.0      406.5     406.5      4.2
hold buffers               3078        0.0        0.0      207.5     207.5      2.1
clock tree                  946        0.0        0.0      169.9     169.9      1.7
spares                      640        0.0        0.0       84.6      84.6      0.9
ties                         73        0.0        0.0        3.2       3.2      0.0
total                     63665     3612.6       49.6     6132.1    9794.3    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1256.4     12.8
filter, all lanes               4476.5     45.7
SATD, all lanes                 1036.3     10.6
window read, all lanes           474.3      4.8
control, all lanes               360.9      3.7
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9894    3612.6     36.9
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.5
logic                    42986    5119.7     52.3
logic rebuilt by repair   1171     140.9      1.4
repair buffers            4688     406.5      4.2
hold buffers              3078     207.5      2.1
clock tree                 946     169.9      1.7
spares                     640      84.6      0.9
ties                        73       3.2      0.0
total                    63665    9794.3    100.0
=======================  =====  ========  =======
