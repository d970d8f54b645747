.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R80 (release 1.8), synthesized netlist: 8148.3 um2 in 54692 cells. Fill, decap, tap and end cells (0, 0.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2204       82.2        1.3      217.3     300.8      3.7
lane 0 filter              7414      248.1        5.0      816.3    1069.4     13.1
lane 0 SATD                1636       97.4        1.0      145.5     244.0      3.0
lane 0 window read          444       82.2        0.5       15.0      97.8      1.2
lane 0 control              373       60.8        1.8       12.7      75.3      0.9
lane 1 vector derivation   2152       82.3        1.3      214.8     298.4      3.7
lane 1 filter              7280      248.1        5.0      796.3    1049.3     12.9
lane 1 SATD                1578       97.4        1.0      139.2     237.7      2.9
lane 1 window read          444       82.2        0.5       14.9      97.7      1.2
lane 1 control              374       60.9        1.8       12.6      75.3      0.9
lane 2 vector derivation   2165       82.3        1.3      214.9     298.5      3.7
lane 2 filter              7443      248.2        5.0      817.9    1071.1     13.1
lane 2 SATD                1610       97.4        1.0      143.2     241.6      3.0
lane 2 window read          443       82.2        0.5       15.0      97.8      1.2
lane 2 control              371       60.8        1.8       12.6      75.2      0.9
lane 3 vector derivation   2210       82.2        1.3      214.7     298.3      3.7
lane 3 filter              7499      248.1        5.0      819.6    1072.8     13.2
lane 3 SATD                1624       97.4        1.0      145.5     243.9      3.0
lane 3 window read          450       82.2        0.5       15.3      98.1      1.2
lane 3 control              369       60.8        1.8       12.2      74.9      0.9
source store                655       94.8        2.4       24.1     121.3      1.5
rate adder                 1460       51.0        0.5      135.9     187.5      2.3
minimum network             951       70.0        1.3       76.6     147.9      1.8
result queue                860       86.0        0.0       59.0     145.0      1.8
sequencer                   911      129.2        1.6       43.3     174.1      2.1
register block              513       89.5        2.9       16.7     109.1      1.3
reference load              457       83.7        2.1        8.9      94.7      1.2
reset synchronizers           9        1.8        0.0        0.1       1.9      0.0
top                         791        0.0        0.0       48.9      48.9      0.6
ties                          2        0.0        0.0        0.1       0.1      0.0
total                     54692     2889.5       49.6     5209.2    8148.3    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1196.0     14.7
filter, all lanes               4262.6     52.3
SATD, all lanes                  967.2     11.9
window read, all lanes           391.3      4.8
control, all lanes               300.8      3.7
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                     9890    2889.5     35.5
lockup latches               0       0.0      0.0
clock gates                189      49.6      0.6
logic                    44611    5209.1     63.9
logic rebuilt by repair      0       0.0      0.0
repair buffers               0       0.0      0.0
hold buffers                 0       0.0      0.0
clock tree                   0       0.0      0.0
spares                       0       0.0      0.0
ties                         2       0.1      0.0
total                    54692    8148.3    100.0
=======================  =====  ========  =======
