.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R65 (release 1.6), routed layout: 11042.1 um2 in 71442 cells. Fill, decap, tap and end cells (88713, 12041.5 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   1951      102.8        1.3      189.4     293.5      2.7
lane 0 filter              7529      314.4        5.0      863.1    1182.5     10.7
lane 0 SATD                1464      121.7        1.0      130.1     252.9      2.3
lane 0 window read         1242      184.4        1.0       60.6     246.1      2.2
lane 0 control              351       73.0        1.8       11.9      86.7      0.8
lane 1 vector derivation   1846      102.8        1.3      178.7     282.8      2.6
lane 1 filter              7587      314.4        5.0      867.6    1187.0     10.7
lane 1 SATD                1519      121.7        1.0      133.8     256.6      2.3
lane 1 window read         1255      184.4        1.0       61.6     247.1      2.2
lane 1 control              342       72.9        1.8       11.6      86.4      0.8
lane 2 vector derivation   1951      102.8        1.3      192.0     296.1      2.7
lane 2 filter              7425      314.3        5.0      852.0    1171.2     10.6
lane 2 SATD                1442      121.7        1.0      129.7     252.5      2.3
lane 2 window read         1251      184.4        1.0       61.3     246.8      2.2
lane 2 control              346       73.0        1.8       11.9      86.8      0.8
lane 3 vector derivation   1931      102.8        1.3      190.1     294.2      2.7
lane 3 filter              7460      314.2        5.0      852.4    1171.6     10.6
lane 3 SATD                1493      121.7        1.0      132.3     255.1      2.3
lane 3 window read         1248      184.4        1.0       59.4     244.9      2.2
lane 3 control              351       73.0        1.8       11.9      86.7      0.8
source store                656      118.5        2.4       24.7     145.5      1.3
rate adder                 2759      202.7        0.5      223.0     426.2      3.9
minimum network             914       87.5        1.3       74.4     163.2      1.5
result queue                874      107.5        0.0       58.2     165.7      1.5
sequencer                   909      161.5        1.6       43.4     206.5      1.9
register block              507      111.9        2.9       15.9     130.7      1.2
reference load              838      253.3        2.9        9.2     265.5      2.4
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         642        0.0        0.0       43.1      43.1      0.4
logic rebuilt by repair    2431        0.0        0.0      285.3     285.3      2.6
repair buffers             5010        0.0        0.0      417.2     417.2      3.8
hold buffers               4081        0.0        0.0      281.3     281.3      2.5
clock tree                 1002        0.0        0.0      180.9     180.9      1.6
spares                      736        0.0        0.0       97.2      97.2      0.9
ties                         90        0.0        0.0        3.9       3.9      0.0
total                     71442     4230.2       52.5     6759.4   11042.1    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1166.6     10.6
filter, all lanes               4712.3     42.7
SATD, all lanes                 1017.2      9.2
window read, all lanes           984.8      8.9
control, all lanes               346.6      3.1
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                    11599    4230.2     38.3
lockup latches               0       0.0      0.0
clock gates                200      52.5      0.5
logic                    46293    5493.5     49.8
logic rebuilt by repair   2431     285.3      2.6
repair buffers            5010     417.2      3.8
hold buffers              4081     281.3      2.5
clock tree                1002     180.9      1.6
spares                     736      97.2      0.9
ties                        90       3.9      0.0
total                    71442   11042.1    100.0
=======================  =====  ========  =======
