Power by unit, build/signoff/r87
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r87; do not edit.

Logic power (power_mw less macro_power_mw): 23.832 mW of 97.129 mW; macros 73.297 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2147    282    0.028        0.008         0.0090      0.045     0.2%
lane 0 window read        443     282    0.470        0.127         0.0009      0.598     2.5%
lane 0 filter             7104    847    1.529        0.990         0.0318      2.551     10.7%
lane 0 SATD               1543    334    0.522        0.286         0.0037      0.812     3.4%
lane 0 control            356     208    0.081        0.023         0.0011      0.105     0.4%
lane 1 vector derivation  2176    282    0.028        0.009         0.0090      0.045     0.2%
lane 1 window read        446     282    0.470        0.115         0.0009      0.586     2.5%
lane 1 filter             7172    847    1.531        0.991         0.0332      2.556     10.7%
lane 1 SATD               1526    334    0.512        0.256         0.0033      0.771     3.2%
lane 1 control            360     208    0.082        0.021         0.0011      0.105     0.4%
lane 2 vector derivation  2090    282    0.027        0.008         0.0085      0.043     0.2%
lane 2 window read        439     282    0.470        0.117         0.0009      0.587     2.5%
lane 2 filter             7223    847    1.548        0.985         0.0391      2.572     10.8%
lane 2 SATD               1494    334    0.510        0.269         0.0036      0.783     3.3%
lane 2 control            362     208    0.082        0.022         0.0011      0.105     0.4%
lane 3 vector derivation  2110    282    0.027        0.009         0.0081      0.045     0.2%
lane 3 window read        445     282    0.469        0.098         0.0009      0.568     2.4%
lane 3 filter             7182    847    1.519        0.975         0.0292      2.523     10.6%
lane 3 SATD               1517    334    0.509        0.257         0.0035      0.770     3.2%
lane 3 control            360     208    0.082        0.020         0.0011      0.103     0.4%
source store              646     325    0.240        0.046         0.0013      0.287     1.2%
reference load            449     287    0.065        0.007         0.0009      0.073     0.3%
rate adder                1390    175    0.040        0.022         0.0035      0.066     0.3%
minimum network           898     240    0.132        0.001         0.0020      0.135     0.6%
sequencer                 906     443    0.111        0.008         0.0019      0.120     0.5%
register block            526     311    0.048        0.004         0.0011      0.053     0.2%
result queue              852     295    0.408        0.000         0.0012      0.409     1.7%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  709     0      0.002        0.012         0.0005      0.015     0.1%
clock buffers             946     0      1.835        2.580         0.0035      4.418     18.5%
clock gates               189     0      0.142        0.073         0.0001      0.215     0.9%
repair buffers            8937    0      0.519        1.205         0.0370      1.761     7.4%
spares and ties           713     40     0.000        0.000         0.0007      0.001     0.0%
fill and taps             83357   0      0.000        0.000         0.0000      0.000     0.0%
logic                     147022  9934   14.047       9.542         0.2434      23.832    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        8             0.475         0.134
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        13            0.460         0.137
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        11            0.466         0.123
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        11            0.441         0.125
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        11            0.360         0.120
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        9             0.354         0.116
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        9             0.354         0.113
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        8             0.353         0.107
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.314         0.099
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        8             0.317         0.088
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.311         0.092
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.305         0.090
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.201         0.052
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.197         0.048
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        8             0.173         0.070
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        8             0.177         0.066
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.191         0.048
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.191         0.044
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.173         0.057
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.173         0.057
u_compare.u_gate_cand                             0.879        0.879   108        6             0.130         0.061
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   42         7             0.080         0.037
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.072         0.040
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   42         6             0.077         0.034
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   42         6             0.078         0.032
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.031
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   35         6             0.061         0.038
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   35         7             0.061         0.037
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   35         5             0.062         0.035
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   35         4             0.062         0.031
u_seq.u_gate_ctl                                  1.000        1.000   34         1             0.055         0.020
u_seq.u_gate_busy                                 0.882        0.882   32         5             0.045         0.028
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         4             0.032         0.018
u_src_store.u_gate_data                           0.340        0.340   40         5             0.037         0.013
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         6             0.033         0.015
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         4             0.032         0.014
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.030
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         5             0.031         0.011
u_ref_load.u_gate_in_data                         0.069        0.069   138        8             0.027         0.007
u_ref_load.u_gate_data                            0.069        0.069   136        9             0.024         0.007
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         4             0.019         0.011
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.025
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.012
u_rate.u_gate_rate                                0.128        0.129   79         10            0.018         0.009
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.008
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.020         0.005
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.008
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.006
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.008
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.020         0.005
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.008
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         6             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.009
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
u_regs.u_gate_ap                                  1.000        0.421   18         1             0.017         0.005
u_regs.u_gate_snap                                0.053        0.053   137        7             0.013         0.005
u_regs.u_gate_shadow                              0.127        0.053   134        7             0.011         0.006
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         4             0.012         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.005
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         7             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         7             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         6             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         7             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         6             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.003
u_ref_load.u_gate_flag                            1.000        1.000   3          1             0.004         0.008
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         7             0.008         0.004
u_src_store.u_gate_in_data                        0.084        0.084   40         1             0.009         0.002
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         6             0.007         0.003
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         5             0.007         0.003
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
u_seq.u_gate_desc                                 0.003        0.003   281        15            0.009         0.001
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         7             0.007         0.001
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         8             0.002         0.004
u_src_store.u_gate_hold                           0.002        0.002   40         4             0.006         0.000
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.002
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
u_regs.u_gate_event                               0.108        0.108   4          1             0.001         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         4             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
u_regs.u_gate_ctrl                                0.128        0.054   4          1             0.000         0.000
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         6             0.001         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         6             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         3             0.000         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         4             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         6             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
