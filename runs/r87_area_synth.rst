.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R87 (release 1.9), synthesized netlist: 8152.3 um2 in 54514 cells. Fill, decap, tap and end cells (0, 0.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2188       82.2        1.3      214.2     297.8      3.7
lane 0 filter              7297      248.3        5.0      812.9    1066.3     13.1
lane 0 SATD                1610       97.4        1.0      144.1     242.6      3.0
lane 0 window read          445       82.2        0.5       15.4      98.1      1.2
lane 0 control              366       60.8        1.8       12.1      74.8      0.9
lane 1 vector derivation   2241       82.3        1.3      217.5     301.1      3.7
lane 1 filter              7354      248.4        5.0      813.5    1066.9     13.1
lane 1 SATD                1617       97.4        1.0      143.9     242.4      3.0
lane 1 window read          448       82.2        0.5       15.3      98.0      1.2
lane 1 control              374       60.8        1.8       12.7      75.3      0.9
lane 2 vector derivation   2172       82.3        1.3      212.0     295.5      3.6
lane 2 filter              7429      248.3        5.0      816.5    1069.7     13.1
lane 2 SATD                1573       97.4        1.0      140.5     238.9      2.9
lane 2 window read          442       82.2        0.5       15.0      97.7      1.2
lane 2 control              372       60.8        1.8       12.5      75.1      0.9
lane 3 vector derivation   2212       82.2        1.3      214.8     298.4      3.7
lane 3 filter              7409      248.3        5.0      819.0    1072.2     13.2
lane 3 SATD                1571       97.4        1.0      139.0     237.5      2.9
lane 3 window read          450       82.2        0.5       15.1      97.9      1.2
lane 3 control              369       60.8        1.8       12.4      75.1      0.9
source store                662       94.8        2.4       24.5     121.7      1.5
rate adder                 1418       51.1        0.5      134.1     185.7      2.3
minimum network             925       70.0        1.3       75.8     147.1      1.8
result queue                857       86.0        0.0       58.8     144.8      1.8
sequencer                   922      129.2        1.6       43.9     174.7      2.1
register block              538       90.7        2.9       18.2     111.7      1.4
reference load              457       83.7        2.1        8.9      94.7      1.2
reset synchronizers           9        1.8        0.0        0.1       1.9      0.0
top                         785        0.0        0.0       48.6      48.6      0.6
ties                          2        0.0        0.0        0.1       0.1      0.0
total                     54514     2891.3       49.6     5211.3    8152.3    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1192.8     14.6
filter, all lanes               4275.1     52.4
SATD, all lanes                  961.4     11.8
window read, all lanes           391.8      4.8
control, all lanes               300.3      3.7
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9894    2891.3     35.5
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.6
logic                    44429    5211.3     63.9
logic rebuilt by repair      0       0.0      0.0
repair buffers               0       0.0      0.0
hold buffers                 0       0.0      0.0
clock tree                   0       0.0      0.0
spares                       0       0.0      0.0
ties                         2       0.1      0.0
total                    54514    8152.3    100.0
=======================  =====  ========  =======
