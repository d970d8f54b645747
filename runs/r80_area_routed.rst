.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of build/signoff/r80: 9796.5 um2 in 64015 cells. Fill, decap, tap and end cells (82929, 12148.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2113      102.8        1.3      209.4     313.6      3.2
lane 0 filter              7214      309.9        5.0      802.0    1116.9     11.4
lane 0 SATD                1539      121.8        1.0      136.2     259.0      2.6
lane 0 window read          444      102.8        0.5       15.2     118.5      1.2
lane 0 control              371       76.0        1.8       12.7      90.5      0.9
lane 1 vector derivation   2074      102.8        1.3      208.3     312.4      3.2
lane 1 filter              7084      309.8        5.0      782.9    1097.7     11.2
lane 1 SATD                1483      121.8        1.0      129.4     252.2      2.6
lane 1 window read          444      102.8        0.5       15.0     118.3      1.2
lane 1 control              373       76.0        1.8       12.5      90.4      0.9
lane 2 vector derivation   2013      102.8        1.3      201.5     305.6      3.1
lane 2 filter              7248      310.0        5.0      803.7    1118.7     11.4
lane 2 SATD                1451      121.8        1.0      126.2     249.0      2.5
lane 2 window read          443      102.8        0.5       15.2     118.5      1.2
lane 2 control              366       76.0        1.8       12.4      90.2      0.9
lane 3 vector derivation   2000      102.8        1.3      194.4     298.6      3.0
lane 3 filter              7308      309.9        5.0      804.2    1119.1     11.4
lane 3 SATD                1517      121.7        1.0      135.0     257.8      2.6
lane 3 window read          449      102.8        0.5       15.5     118.8      1.2
lane 3 control              363       76.0        1.8       12.0      89.9      0.9
source store                655      118.5        2.4       25.2     146.1      1.5
rate adder                 1430       63.8        0.5      133.8     198.2      2.0
minimum network             940       87.5        1.3       75.6     164.4      1.7
result queue                852      107.5        0.0       58.0     165.5      1.7
sequencer                   884      161.5        1.6       41.5     204.5      2.1
register block              512      111.9        2.9       16.3     131.0      1.3
reference load              457      104.6        2.1        8.9     115.6      1.2
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         626        0.0        0.0       40.2      40.2      0.4
logic rebuilt by repair    2020        0.0        0.0      241.7     241.7      2.5
repair buffers             4841        0.0        0.0      404.5     404.5      4.1
hold buffers               2819        0.0        0.0      189.7     189.7      1.9
clock tree                  960        0.0        0.0      169.3     169.3      1.7
spares                      640        0.0        0.0       84.6      84.6      0.9
ties                         73        0.0        0.0        3.2       3.2      0.0
total                     64015     3610.5       49.6     6136.4    9796.5    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1230.1     12.6
filter, all lanes               4452.3     45.4
SATD, all lanes                 1018.0     10.4
window read, all lanes           474.2      4.8
control, all lanes               361.0      3.7
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9890    3610.5     36.9
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.5
logic                    42583    5043.4     51.5
logic rebuilt by repair   2020     241.7      2.5
repair buffers            4841     404.5      4.1
hold buffers              2819     189.7      1.9
clock tree                 960     169.3      1.7
spares                     640      84.6      0.9
ties                        73       3.2      0.0
total                    64015    9796.5    100.0
=======================  =====  ========  =======
