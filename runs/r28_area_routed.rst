.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R28 (release 1.2, commit 54798fc), routed layout: 10581.5 um2 in 70890 cells. Fill, decap, tap and end cells (90343, 12502.1 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2317      102.8        1.3      220.6     324.7      3.1
lane 0 filter              6794      309.4        1.3      712.9    1023.7      9.7
lane 0 SATD                1706      121.7        1.0      155.5     278.3      2.6
lane 0 window read         1251      184.4        1.0       61.4     246.8      2.3
lane 0 control              336       73.0        1.8       10.6      85.5      0.8
lane 1 vector derivation   2274      102.8        1.3      216.8     320.9      3.0
lane 1 filter              6799      309.4        1.3      711.8    1022.5      9.7
lane 1 SATD                1682      121.7        1.0      151.8     274.6      2.6
lane 1 window read         1254      184.4        1.0       62.1     247.5      2.3
lane 1 control              338       73.0        1.8       10.9      85.7      0.8
lane 2 vector derivation   2279      102.8        1.3      219.1     323.2      3.1
lane 2 filter              6872      309.2        1.3      720.0    1030.5      9.7
lane 2 SATD                1719      121.7        1.0      155.7     278.5      2.6
lane 2 window read         1254      184.4        1.0       61.7     247.2      2.3
lane 2 control              333       73.0        1.8       10.6      85.4      0.8
lane 3 vector derivation   2286      102.8        1.3      217.5     321.6      3.0
lane 3 filter              6878      309.5        1.3      718.6    1029.4      9.7
lane 3 SATD                1684      121.7        1.0      153.4     276.2      2.6
lane 3 window read         1250      184.4        1.0       60.0     245.4      2.3
lane 3 control              334       73.0        1.8       10.5      85.3      0.8
source store                665      118.5        2.4       26.1     146.9      1.4
rate adder                 2772      200.5        0.5      227.5     428.5      4.0
minimum network             976       87.5        1.3       77.9     166.7      1.6
result queue                888      107.5        0.0       59.2     166.8      1.6
sequencer                   962      161.5        1.6       47.8     210.8      2.0
register block              513      111.5        2.9       16.2     130.7      1.2
reference load              860      253.3        2.9        9.8     266.0      2.5
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         607        0.0        0.0       38.6      38.6      0.4
logic rebuilt by repair     319        0.0        0.0       38.0      38.0      0.4
repair buffers             3608        0.0        0.0      313.2     313.2      3.0
hold buffers               7321        0.0        0.0      602.7     602.7      5.7
clock tree                  941        0.0        0.0      138.5     138.5      1.3
spares                      720        0.0        0.0       95.1      95.1      0.9
ties                         89        0.0        0.0        3.9       3.9      0.0
total                     70890     4207.7       37.8     6336.0   10581.5    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1290.4     12.2
filter, all lanes               4106.0     38.8
SATD, all lanes                 1107.5     10.5
window read, all lanes           987.0      9.3
control, all lanes               341.9      3.2
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                    11536    4207.7     39.8
lockup latches               0       0.0      0.0
clock gates                144      37.8      0.4
logic                    46212    5144.6     48.6
logic rebuilt by repair    319      38.0      0.4
repair buffers            3608     313.2      3.0
hold buffers              7321     602.7      5.7
clock tree                 941     138.5      1.3
spares                     720      95.1      0.9
ties                        89       3.9      0.0
total                    70890   10581.5    100.0
=======================  =====  ========  =======
