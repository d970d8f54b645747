Power by unit, build/signoff/r81
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r81; do not edit.

Logic power (power_mw less macro_power_mw): 23.589 mW of 98.420 mW; macros 74.831 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2108    282    0.028        0.009         0.0086      0.046     0.2%
lane 0 window read        442     282    0.459        0.099         0.0009      0.560     2.4%
lane 0 filter             7195    847    1.502        0.964         0.0350      2.501     10.6%
lane 0 SATD               1535    334    0.512        0.253         0.0036      0.769     3.3%
lane 0 control            364     208    0.084        0.026         0.0011      0.111     0.5%
lane 1 vector derivation  2069    282    0.027        0.008         0.0084      0.043     0.2%
lane 1 window read        442     282    0.460        0.122         0.0009      0.582     2.5%
lane 1 filter             7065    847    1.472        0.928         0.0259      2.425     10.3%
lane 1 SATD               1479    334    0.491        0.237         0.0032      0.732     3.1%
lane 1 control            366     208    0.084        0.021         0.0011      0.105     0.4%
lane 2 vector derivation  2008    282    0.028        0.009         0.0084      0.046     0.2%
lane 2 window read        441     282    0.460        0.107         0.0009      0.568     2.4%
lane 2 filter             7229    847    1.482        0.933         0.0309      2.446     10.4%
lane 2 SATD               1447    334    0.495        0.281         0.0032      0.778     3.3%
lane 2 control            359     208    0.085        0.028         0.0011      0.115     0.5%
lane 3 vector derivation  1995    282    0.028        0.009         0.0081      0.045     0.2%
lane 3 window read        447     282    0.460        0.082         0.0009      0.543     2.3%
lane 3 filter             7289    847    1.481        0.939         0.0314      2.451     10.4%
lane 3 SATD               1513    334    0.505        0.240         0.0031      0.748     3.2%
lane 3 control            356     208    0.085        0.028         0.0011      0.114     0.5%
source store              646     325    0.238        0.050         0.0012      0.290     1.2%
reference load            449     287    0.099        0.011         0.0009      0.111     0.5%
rate adder                1428    175    0.044        0.021         0.0041      0.069     0.3%
minimum network           935     240    0.133        0.001         0.0021      0.136     0.6%
sequencer                 878     443    0.113        0.007         0.0018      0.122     0.5%
register block            501     307    0.046        0.003         0.0010      0.050     0.2%
result queue              852     295    0.429        0.000         0.0012      0.430     1.8%
reset synchronizers       9       6      0.008        0.000         0.0000      0.008     0.0%
top glue                  626     0      0.002        0.009         0.0004      0.011     0.0%
clock buffers             960     0      1.848        2.642         0.0035      4.494     19.1%
clock gates               189     0      0.148        0.077         0.0001      0.226     1.0%
repair buffers            9680    0      0.573        1.303         0.0368      1.913     8.1%
spares and ties           713     40     0.000        0.000         0.0007      0.001     0.0%
fill and taps             82929   0      0.000        0.000         0.0000      0.000     0.0%
logic                     146944  9930   13.910       9.447         0.2316      23.589    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[1].u_lane.u_read.u_gate_word               0.814        0.814   240        18            0.464         0.153
g_lane[2].u_lane.u_read.u_gate_word               0.814        0.814   240        7             0.451         0.129
g_lane[0].u_lane.u_read.u_gate_word               0.814        0.814   240        10            0.442         0.138
g_lane[3].u_lane.u_read.u_gate_word               0.814        0.814   240        9             0.424         0.141
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        15            0.357         0.140
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        16            0.353         0.135
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        8             0.355         0.112
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        7             0.354         0.110
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.292         0.103
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.298         0.093
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.291         0.097
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.285         0.091
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        8             0.180         0.077
g_lane[2].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        12            0.196         0.048
g_lane[3].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        7             0.188         0.046
g_lane[0].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        7             0.187         0.046
g_lane[1].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        7             0.187         0.046
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        5             0.170         0.061
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        6             0.171         0.060
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        6             0.173         0.057
u_compare.u_gate_cand                             0.845        0.845   108        5             0.132         0.066
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.076         0.040
g_lane[3].u_lane.u_gate_pulse                     0.814        0.814   35         10            0.063         0.049
g_lane[0].u_lane.u_gate_pulse                     0.814        0.814   35         5             0.063         0.041
g_lane[0].u_lane.u_address.u_gate_address         0.814        0.814   42         4             0.076         0.027
g_lane[2].u_lane.u_address.u_gate_address         0.814        0.814   42         4             0.076         0.027
g_lane[1].u_lane.u_address.u_gate_address         0.814        0.814   42         4             0.076         0.027
g_lane[3].u_lane.u_address.u_gate_address         0.814        0.814   42         4             0.076         0.027
g_lane[2].u_lane.u_gate_pulse                     0.814        0.814   35         3             0.064         0.036
g_lane[1].u_lane.u_gate_pulse                     0.814        0.814   35         4             0.063         0.031
u_seq.u_gate_ctl                                  1.000        1.000   34         5             0.057         0.035
u_seq.u_gate_busy                                 0.847        0.847   32         1             0.045         0.017
u_ref_load.u_gate_in_data                         0.118        0.118   138        14            0.045         0.015
u_ref_load.u_gate_data                            0.118        0.118   136        13            0.041         0.015
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.016         0.036
u_src_store.g_lane[2].u_gate_copy                 0.327        0.327   40         4             0.031         0.016
u_src_store.u_gate_data                           0.327        0.327   40         4             0.035         0.011
u_src_store.g_lane[3].u_gate_copy                 0.327        0.327   40         6             0.031         0.013
u_src_store.g_lane[1].u_gate_copy                 0.327        0.327   40         4             0.030         0.011
u_src_store.g_lane[0].u_gate_copy                 0.327        0.327   40         4             0.030         0.011
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          4             0.016         0.025
g_lane[0].u_lane.u_satd.u_gate_sum                0.327        0.327   25         6             0.022         0.012
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.028
u_rate.u_gate_rate                                0.123        0.124   79         10            0.019         0.009
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.010
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.010
g_lane[2].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.020         0.005
g_lane[1].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.020         0.006
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         5             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         3             0.018         0.007
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         5             0.018         0.007
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[3].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.019         0.006
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         5             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         3             0.017         0.007
u_regs.u_gate_ap                                  1.000        0.400   18         1             0.017         0.006
u_regs.u_gate_snap                                0.050        0.050   136        6             0.012         0.005
u_regs.u_gate_shadow                              0.126        0.050   134        7             0.011         0.006
g_lane[2].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[1].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[0].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         8             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         7             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         3             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         3             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vector.u_gate_top              0.088        0.088   40         11            0.008         0.005
g_lane[2].u_lane.u_vector.u_gate_top              0.088        0.088   40         9             0.007         0.006
g_lane[3].u_lane.u_vector.u_gate_top              0.088        0.088   40         8             0.007         0.005
u_src_store.u_gate_in_data                        0.080        0.080   40         1             0.009         0.002
g_lane[1].u_lane.u_vector.u_gate_top              0.088        0.088   40         4             0.007         0.003
u_seq.u_gate_desc                                 0.003        0.003   281        21            0.009         0.001
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         6             0.007         0.000
g_lane[2].u_lane.u_gate_walk                      0.088        0.088   11         8             0.002         0.004
g_lane[3].u_lane.u_gate_walk                      0.088        0.088   11         7             0.002         0.004
g_lane[3].u_lane.u_vector.u_gate_row              0.027        0.027   68         6             0.004         0.002
g_lane[2].u_lane.u_vector.u_gate_row              0.027        0.027   68         4             0.004         0.002
g_lane[0].u_lane.u_vector.u_gate_row              0.027        0.027   68         4             0.004         0.002
u_src_store.u_gate_hold                           0.002        0.002   40         4             0.005         0.000
g_lane[1].u_lane.u_vector.u_gate_row              0.027        0.027   68         5             0.004         0.002
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.005         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.002
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.002
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[1].u_lane.u_gate_walk                      0.088        0.088   11         1             0.002         0.001
g_lane[0].u_lane.u_gate_walk                      0.088        0.088   11         1             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        10            0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[3].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_third                     0.083        0.083   2          1             0.000         0.001
g_lane[3].u_lane.u_gate_second                    0.083        0.083   2          1             0.000         0.001
g_lane[3].u_lane.u_gate_third                     0.083        0.083   2          1             0.000         0.001
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         3             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         4             0.000         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.000         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.003   36         4             0.000         0.000
u_regs.u_gate_req                                 0.252        0.101   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.101        0.101   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.083        0.083   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.083        0.083   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         7             0.000         0.000
u_regs.u_gate_ctrl                                0.127        0.051   3          0             0.000         0.000
u_regs.u_gate_event                               0.052        0.052   2          0             0.000         0.000
u_regs.u_gate_enable                              0.052        0.052   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.125        0.050   1          0             0.000         0.000
u_regs.u_gate_err                                 0.004        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
