.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R45 (commit b1e6a65), routed layout: 11634.7 um2 in 77931 cells. Fill, decap, tap and end cells (88838, 11448.9 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2291      102.8        1.3      217.9     322.0      2.8
lane 0 filter              8131      314.2        5.0      911.1    1230.3     10.6
lane 0 SATD                1702      121.7        1.0      153.8     276.6      2.4
lane 0 window read         1254      184.4        1.0       62.0     247.5      2.1
lane 0 control              345       72.9        1.8       12.0      86.8      0.7
lane 1 vector derivation   2336      102.8        1.3      220.4     324.5      2.8
lane 1 filter              8159      314.3        5.0      914.2    1233.6     10.6
lane 1 SATD                1662      121.7        1.0      151.3     274.1      2.4
lane 1 window read         1245      184.4        1.0       61.5     246.9      2.1
lane 1 control              351       73.0        1.8       12.1      87.0      0.7
lane 2 vector derivation   2336      102.8        1.3      219.7     323.8      2.8
lane 2 filter              8062      314.4        5.0      910.8    1230.2     10.6
lane 2 SATD                1679      121.7        1.0      153.6     276.4      2.4
lane 2 window read         1259      184.4        1.0       62.0     247.5      2.1
lane 2 control              345       72.9        1.8       11.8      86.6      0.7
lane 3 vector derivation   2233      102.8        1.3      215.0     319.1      2.7
lane 3 filter              7980      314.3        5.0      898.9    1218.2     10.5
lane 3 SATD                1694      121.7        1.0      155.2     278.0      2.4
lane 3 window read         1252      184.4        1.0       59.3     244.7      2.1
lane 3 control              350       73.0        1.8       12.0      86.8      0.7
source store                668      118.5        2.4       25.7     146.6      1.3
rate adder                 2780      202.7        0.5      229.4     432.6      3.7
minimum network             944       87.5        1.3       75.2     164.0      1.4
result queue                888      107.5        0.0       59.2     166.7      1.4
sequencer                   948      161.5        1.6       47.8     210.9      1.8
register block              528      111.9        2.9       17.0     131.8      1.1
reference load              866      253.3        2.9       11.1     267.3      2.3
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         620        0.0        0.0       44.9      44.9      0.4
logic rebuilt by repair     782        0.0        0.0       89.8      89.8      0.8
repair buffers             4292        0.0        0.0      386.2     386.2      3.3
hold buffers               7921        0.0        0.0      653.0     653.0      5.6
clock tree                 1142        0.0        0.0      190.4     190.4      1.6
spares                      784        0.0        0.0      103.6     103.6      0.9
ties                         93        0.0        0.0        4.1       4.1      0.0
total                     77931     4230.0       52.5     7352.3   11634.7    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1289.5     11.1
filter, all lanes               4912.2     42.2
SATD, all lanes                 1105.1      9.5
window read, all lanes           986.7      8.5
control, all lanes               347.1      3.0
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                    11599    4230.0     36.4
lockup latches               0       0.0      0.0
clock gates                200      52.5      0.5
logic                    51118    5925.3     50.9
logic rebuilt by repair    782      89.8      0.8
repair buffers            4292     386.2      3.3
hold buffers              7921     653.0      5.6
clock tree                1142     190.4      1.6
spares                     784     103.6      0.9
ties                        93       4.1      0.0
total                    77931   11634.7    100.0
=======================  =====  ========  =======
