.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R72 (release 1.7), routed layout: 9573.1 um2 in 62140 cells. Fill, decap, tap and end cells (85165, 12371.4 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   1949      102.8        1.3      192.7     296.8      3.1
lane 0 filter              7051      309.3        5.0      786.2    1100.4     11.5
lane 0 SATD                1498      121.7        1.0      133.5     256.3      2.7
lane 0 window read          444      102.8        0.5       15.1     118.4      1.2
lane 0 control              364       75.9        1.8       12.3      90.0      0.9
lane 1 vector derivation   2036      102.8        1.3      202.2     306.3      3.2
lane 1 filter              6736      309.4        5.0      757.7    1072.1     11.2
lane 1 SATD                1492      121.7        1.0      133.4     256.2      2.7
lane 1 window read          447      102.8        0.5       15.2     118.5      1.2
lane 1 control              362       75.9        1.8       12.0      89.8      0.9
lane 2 vector derivation   1956      102.8        1.3      196.0     300.1      3.1
lane 2 filter              7041      309.3        5.0      785.3    1099.6     11.5
lane 2 SATD                1449      121.7        1.0      127.9     250.7      2.6
lane 2 window read          447      102.8        0.5       15.5     118.8      1.2
lane 2 control              369       75.9        1.8       12.7      90.5      0.9
lane 3 vector derivation   1942      102.8        1.3      193.6     297.7      3.1
lane 3 filter              6993      309.4        5.0      784.0    1098.4     11.5
lane 3 SATD                1460      121.7        1.0      130.9     253.7      2.6
lane 3 window read          446      102.8        0.5       15.1     118.5      1.2
lane 3 control              362       75.9        1.8       11.8      89.5      0.9
source store                654      118.5        2.4       24.4     145.3      1.5
rate adder                 1415       63.8        0.5      131.0     195.4      2.0
minimum network             881       87.5        1.3       70.9     159.7      1.7
result queue                866      107.5        0.0       58.3     165.8      1.7
sequencer                   909      161.5        1.6       43.6     206.7      2.2
register block              511      111.9        2.9       16.2     131.0      1.4
reference load              457      104.6        2.1        8.9     115.6      1.2
reset synchronizers           9        2.2        0.0        0.1       2.3      0.0
top                         669        0.0        0.0       44.4      44.4      0.5
logic rebuilt by repair    1014        0.0        0.0      121.9     121.9      1.3
repair buffers             4860        0.0        0.0      387.0     387.0      4.0
hold buffers               3408        0.0        0.0      225.1     225.1      2.4
clock tree                  947        0.0        0.0      164.8     164.8      1.7
spares                      624        0.0        0.0       82.4      82.4      0.9
ties                         72        0.0        0.0        3.1       3.1      0.0
total                     62140     3607.9       49.6     5915.6    9573.1    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1200.8     12.5
filter, all lanes               4370.6     45.7
SATD, all lanes                 1016.9     10.6
window read, all lanes           474.2      5.0
control, all lanes               359.8      3.8
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9890    3607.9     37.7
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.5
logic                    41136    4931.2     51.5
logic rebuilt by repair   1014     121.9      1.3
repair buffers            4860     387.0      4.0
hold buffers              3408     225.1      2.4
clock tree                 947     164.8      1.7
spares                     624      82.4      0.9
ties                        72       3.1      0.0
total                    62140    9573.1    100.0
=======================  =====  ========  =======
