.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R72 (release 1.7), synthesized netlist: 7976.1 um2 in 52736 cells. Fill, decap, tap and end cells (0, 0.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2044       82.2        1.3      200.2     283.8      3.6
lane 0 filter              7205      247.5        5.0      797.6    1050.1     13.2
lane 0 SATD                1542       97.4        1.0      136.2     234.6      2.9
lane 0 window read          444       82.2        0.5       15.0      97.7      1.2
lane 0 control              374       60.7        1.8       12.8      75.3      0.9
lane 1 vector derivation   2108       82.2        1.3      206.5     290.1      3.6
lane 1 filter              6921      247.7        5.0      773.6    1026.3     12.9
lane 1 SATD                1541       97.4        1.0      136.5     235.0      2.9
lane 1 window read          447       82.2        0.5       15.1      97.9      1.2
lane 1 control              369       60.7        1.8       12.3      74.9      0.9
lane 2 vector derivation   2050       82.2        1.3      202.6     286.2      3.6
lane 2 filter              7185      247.5        5.0      796.2    1048.7     13.1
lane 2 SATD                1553       97.4        1.0      136.3     234.7      2.9
lane 2 window read          447       82.2        0.5       15.3      98.1      1.2
lane 2 control              370       60.8        1.8       12.5      75.0      0.9
lane 3 vector derivation   2058       82.2        1.3      202.8     286.4      3.6
lane 3 filter              7168      247.7        5.0      798.2    1050.9     13.2
lane 3 SATD                1520       97.4        1.0      134.8     233.3      2.9
lane 3 window read          446       82.2        0.5       15.0      97.8      1.2
lane 3 control              368       60.7        1.8       12.1      74.7      0.9
source store                659       94.8        2.4       24.4     121.5      1.5
rate adder                 1443       51.0        0.5      133.5     185.1      2.3
minimum network             913       70.0        1.3       75.0     146.3      1.8
result queue                870       86.0        0.0       58.9     145.0      1.8
sequencer                   915      129.2        1.6       43.6     174.4      2.2
register block              512       89.5        2.9       16.7     109.1      1.4
reference load              457       83.7        2.1        8.9      94.7      1.2
reset synchronizers           9        1.8        0.0        0.1       1.9      0.0
top                         796        0.0        0.0       46.6      46.6      0.6
ties                          2        0.0        0.0        0.1       0.1      0.0
total                     52736     2886.9       49.6     5039.6    7976.1    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1146.4     14.4
filter, all lanes               4175.9     52.4
SATD, all lanes                  937.6     11.8
window read, all lanes           391.5      4.9
control, all lanes               300.0      3.8
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9890    2886.9     36.2
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.6
logic                    42655    5039.5     63.2
logic rebuilt by repair      0       0.0      0.0
repair buffers               0       0.0      0.0
hold buffers                 0       0.0      0.0
clock tree                   0       0.0      0.0
spares                       0       0.0      0.0
ties                         2       0.1      0.0
total                    52736    7976.1    100.0
=======================  =====  ========  =======
