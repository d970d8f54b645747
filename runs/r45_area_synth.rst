.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R45 (commit b1e6a65), synthesized netlist: 9448.1 um2 in 64418 cells. Fill, decap, tap and end cells (0, 0.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2338       82.2        1.3      221.7     305.2      3.2
lane 0 filter              8435      251.4        5.0      934.3    1190.7     12.6
lane 0 SATD                1736       97.4        1.0      155.4     253.9      2.7
lane 0 window read         1257      147.5        1.0       58.9     207.5      2.2
lane 0 control              347       58.4        1.8       11.8      72.0      0.8
lane 1 vector derivation   2373       82.2        1.3      223.0     306.6      3.2
lane 1 filter              8440      251.6        5.0      933.1    1189.6     12.6
lane 1 SATD                1694       97.4        1.0      152.9     251.4      2.7
lane 1 window read         1252      147.5        1.0       58.7     207.3      2.2
lane 1 control              351       58.4        1.8       11.9      72.1      0.8
lane 2 vector derivation   2375       82.2        1.3      222.8     306.3      3.2
lane 2 filter              8294      251.6        5.0      923.8    1180.4     12.5
lane 2 SATD                1709       97.4        1.0      154.7     253.2      2.7
lane 2 window read         1260      147.5        1.0       59.0     207.6      2.2
lane 2 control              349       58.4        1.8       11.7      71.9      0.8
lane 3 vector derivation   2312       82.2        1.3      221.4     305.0      3.2
lane 3 filter              8234      251.5        5.0      917.7    1174.2     12.4
lane 3 SATD                1725       97.4        1.0      157.1     255.5      2.7
lane 3 window read         1263      147.5        1.0       59.3     207.9      2.2
lane 3 control              352       58.4        1.8       12.3      72.5      0.8
source store                668       94.8        2.4       25.0     122.2      1.3
rate adder                 2791      162.1        0.5      230.0     392.6      4.2
minimum network             964       70.0        1.3       77.1     148.4      1.6
result queue                891       86.0        0.0       59.6     145.6      1.5
sequencer                   955      129.2        1.6       48.5     179.2      1.9
register block              529       89.5        2.9       17.4     109.8      1.2
reference load              871      202.7        2.9        9.1     214.7      2.3
reset synchronizers           9        1.8        0.0        0.1       1.9      0.0
top                         642        0.0        0.0       42.8      42.8      0.5
ties                          2        0.0        0.0        0.1       0.1      0.0
total                     64418     3384.4       52.5     6011.2    9448.1    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1223.1     12.9
filter, all lanes               4734.9     50.1
SATD, all lanes                 1013.9     10.7
window read, all lanes           830.3      8.8
control, all lanes               288.5      3.1
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                    11599    3384.4     35.8
lockup latches               0       0.0      0.0
clock gates                200      52.5      0.6
logic                    52617    6011.1     63.6
logic rebuilt by repair      0       0.0      0.0
repair buffers               0       0.0      0.0
hold buffers                 0       0.0      0.0
clock tree                   0       0.0      0.0
spares                       0       0.0      0.0
ties                         2       0.1      0.0
total                    64418    9448.1    100.0
=======================  =====  ========  =======
