.. Written by scripts/area_table.py (make area-table); do not edit.

Standard-cell area of R65 (release 1.6), synthesized netlist: 9108.6 um2 in 60230 cells. Fill, decap, tap and end cells (0, 0.0 um2) and macros (9, 11938.1 um2) are left out.

The following table gives the area by unit; cells that the flow adds form units of their own.

========================  =====  =========  =========  =========  ========  =======
Unit                      Cells  Flops um2  Gates um2  Other um2  Area um2  Share %
========================  =====  =========  =========  =========  ========  =======
lane 0 vector derivation   2071       82.2        1.3      201.8     285.3      3.1
lane 0 filter              7773      251.6        5.0      886.7    1143.3     12.6
lane 0 SATD                1541       97.4        1.0      136.8     235.2      2.6
lane 0 window read         1244      147.5        1.0       57.4     206.0      2.3
lane 0 control              354       58.4        1.8       12.2      72.4      0.8
lane 1 vector derivation   2041       82.2        1.3      199.0     282.6      3.1
lane 1 filter              7851      251.6        5.0      889.9    1146.5     12.6
lane 1 SATD                1560       97.4        1.0      137.1     235.5      2.6
lane 1 window read         1257      147.5        1.0       58.4     207.0      2.3
lane 1 control              349       58.4        1.8       12.0      72.2      0.8
lane 2 vector derivation   2042       82.2        1.3      201.1     284.6      3.1
lane 2 filter              7745      251.5        5.0      883.1    1139.6     12.5
lane 2 SATD                1511       97.4        1.0      134.3     232.7      2.6
lane 2 window read         1252      147.5        1.0       58.0     206.6      2.3
lane 2 control              351       58.4        1.8       12.0      72.3      0.8
lane 3 vector derivation   2047       82.2        1.3      201.8     285.3      3.1
lane 3 filter              7815      251.5        5.0      884.5    1141.0     12.5
lane 3 SATD                1583       97.4        1.0      140.1     238.6      2.6
lane 3 window read         1251      147.5        1.0       58.2     206.8      2.3
lane 3 control              356       58.4        1.8       12.0      72.3      0.8
source store                659       94.8        2.4       24.5     121.6      1.3
rate adder                 2763      162.1        0.5      223.0     385.6      4.2
minimum network             937       70.0        1.3       76.0     147.3      1.6
result queue                883       86.0        0.0       59.5     145.5      1.6
sequencer                   925      129.2        1.6       44.8     175.6      1.9
register block              508       89.5        2.9       16.3     108.7      1.2
reference load              872      202.7        2.9        9.2     214.8      2.4
reset synchronizers           9        1.8        0.0        0.1       1.9      0.0
top                         678        0.0        0.0       41.8      41.8      0.5
ties                          2        0.0        0.0        0.1       0.1      0.0
total                     60230     3384.6       52.5     5671.5    9108.6    100.0
========================  =====  =========  =========  =========  ========  =======

The lanes' units summed over the 4 lanes are given in the following table.

============================  ========  =======
Unit                          Area um2  Share %
============================  ========  =======
vector derivation, all lanes    1137.9     12.5
filter, all lanes               4570.4     50.2
SATD, all lanes                  942.0     10.3
window read, all lanes           826.4      9.1
control, all lanes               289.1      3.2
============================  ========  =======

The following table gives the area by class of cell.

=======================  =====  ========  =======
Class                    Cells  Area um2  Share %
=======================  =====  ========  =======
flops                    11599    3384.6     37.2
lockup latches               0       0.0      0.0
clock gates                200      52.5      0.6
logic                    48429    5671.4     62.3
logic rebuilt by repair      0       0.0      0.0
repair buffers               0       0.0      0.0
hold buffers                 0       0.0      0.0
clock tree                   0       0.0      0.0
spares                       0       0.0      0.0
ties                         2       0.1      0.0
total                    60230    9108.6    100.0
=======================  =====  ========  =======
