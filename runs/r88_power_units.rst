Power by unit, build/signoff/r88
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r88; do not edit.

Logic power (power_mw less macro_power_mw): 23.699 mW of 98.493 mW; macros 74.795 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2147    282    0.028        0.008         0.0089      0.045     0.2%
lane 0 window read        443     282    0.460        0.115         0.0009      0.576     2.4%
lane 0 filter             7104    847    1.497        0.949         0.0313      2.477     10.5%
lane 0 SATD               1543    334    0.516        0.277         0.0037      0.797     3.4%
lane 0 control            356     208    0.083        0.024         0.0011      0.108     0.5%
lane 1 vector derivation  2176    282    0.028        0.009         0.0088      0.045     0.2%
lane 1 window read        446     282    0.461        0.103         0.0009      0.565     2.4%
lane 1 filter             7172    847    1.503        0.951         0.0327      2.486     10.5%
lane 1 SATD               1526    334    0.507        0.249         0.0033      0.759     3.2%
lane 1 control            360     208    0.084        0.022         0.0011      0.107     0.5%
lane 2 vector derivation  2090    282    0.028        0.008         0.0084      0.044     0.2%
lane 2 window read        439     282    0.460        0.104         0.0009      0.566     2.4%
lane 2 filter             7223    847    1.521        0.949         0.0385      2.509     10.6%
lane 2 SATD               1494    334    0.505        0.262         0.0036      0.770     3.3%
lane 2 control            362     208    0.084        0.022         0.0011      0.107     0.5%
lane 3 vector derivation  2110    282    0.028        0.010         0.0080      0.046     0.2%
lane 3 window read        445     282    0.460        0.089         0.0009      0.550     2.3%
lane 3 filter             7182    847    1.487        0.935         0.0287      2.451     10.3%
lane 3 SATD               1517    334    0.504        0.251         0.0035      0.758     3.2%
lane 3 control            360     208    0.084        0.020         0.0011      0.105     0.4%
source store              646     325    0.238        0.042         0.0013      0.282     1.2%
reference load            449     287    0.099        0.013         0.0009      0.113     0.5%
rate adder                1390    175    0.044        0.025         0.0035      0.072     0.3%
minimum network           898     240    0.133        0.001         0.0020      0.136     0.6%
sequencer                 906     443    0.114        0.008         0.0019      0.124     0.5%
register block            526     311    0.048        0.004         0.0011      0.053     0.2%
result queue              852     295    0.429        0.000         0.0012      0.431     1.8%
reset synchronizers       9       6      0.008        0.000         0.0000      0.008     0.0%
top glue                  709     0      0.003        0.016         0.0005      0.019     0.1%
clock buffers             946     0      1.892        2.657         0.0035      4.552     19.2%
clock gates               189     0      0.148        0.075         0.0001      0.223     0.9%
repair buffers            8937    0      0.523        1.255         0.0370      1.816     7.7%
spares and ties           713     40     0.000        0.000         0.0007      0.001     0.0%
fill and taps             83357   0      0.000        0.000         0.0000      0.000     0.0%
logic                     147022  9934   14.005       9.453         0.2408      23.699    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[0].u_lane.u_read.u_gate_word               0.814        0.814   240        8             0.455         0.135
g_lane[1].u_lane.u_read.u_gate_word               0.814        0.814   240        13            0.441         0.139
g_lane[2].u_lane.u_read.u_gate_word               0.814        0.814   240        11            0.446         0.125
g_lane[3].u_lane.u_read.u_gate_word               0.814        0.814   240        11            0.425         0.126
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        11            0.365         0.122
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        9             0.358         0.117
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        9             0.358         0.114
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.814        0.814   188        8             0.356         0.108
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.302         0.100
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        8             0.304         0.089
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.299         0.094
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.814        0.814   154        7             0.293         0.092
g_lane[0].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        8             0.196         0.052
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        8             0.172         0.071
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        8             0.175         0.067
g_lane[2].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        8             0.192         0.048
g_lane[1].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        8             0.187         0.049
g_lane[3].u_lane.u_hadamard.u_gate_store          0.327        0.327   208        8             0.187         0.045
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        6             0.172         0.058
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.814        0.814   100        6             0.172         0.058
u_compare.u_gate_cand                             0.845        0.845   108        6             0.132         0.062
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.076         0.042
g_lane[0].u_lane.u_address.u_gate_address         0.814        0.814   42         7             0.079         0.037
g_lane[1].u_lane.u_address.u_gate_address         0.814        0.814   42         6             0.076         0.034
g_lane[2].u_lane.u_address.u_gate_address         0.814        0.814   42         6             0.076         0.033
g_lane[3].u_lane.u_address.u_gate_address         0.814        0.814   42         4             0.076         0.031
g_lane[2].u_lane.u_gate_pulse                     0.814        0.814   35         6             0.061         0.038
g_lane[0].u_lane.u_gate_pulse                     0.814        0.814   35         7             0.062         0.037
g_lane[1].u_lane.u_gate_pulse                     0.814        0.814   35         5             0.063         0.035
g_lane[3].u_lane.u_gate_pulse                     0.814        0.814   35         4             0.063         0.032
u_seq.u_gate_ctl                                  1.000        1.000   34         1             0.058         0.021
u_seq.u_gate_busy                                 0.847        0.847   32         5             0.045         0.029
u_ref_load.u_gate_in_data                         0.118        0.118   138        8             0.045         0.013
u_ref_load.u_gate_data                            0.118        0.118   136        9             0.041         0.013
u_src_store.g_lane[1].u_gate_copy                 0.327        0.327   40         4             0.031         0.018
u_src_store.u_gate_data                           0.327        0.327   40         5             0.036         0.013
u_src_store.g_lane[2].u_gate_copy                 0.327        0.327   40         6             0.031         0.016
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.031
u_src_store.g_lane[0].u_gate_copy                 0.327        0.327   40         4             0.031         0.014
u_src_store.g_lane[3].u_gate_copy                 0.327        0.327   40         5             0.030         0.012
g_lane[2].u_lane.u_satd.u_gate_sum                0.327        0.327   25         4             0.020         0.011
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.027
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.012
u_rate.u_gate_rate                                0.123        0.124   79         10            0.019         0.009
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         5             0.018         0.008
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.010
g_lane[0].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.020         0.005
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.008
g_lane[3].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.019         0.006
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         5             0.018         0.008
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.010
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.018         0.008
g_lane[1].u_lane.u_satd.u_gate_sum                0.327        0.327   25         1             0.020         0.005
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         5             0.018         0.008
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.017         0.008
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         6             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.164        0.164   32         4             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.164        0.164   32         4             0.017         0.007
u_regs.u_gate_ap                                  1.000        0.400   18         1             0.017         0.005
u_regs.u_gate_snap                                0.050        0.050   137        7             0.013         0.005
u_regs.u_gate_shadow                              0.126        0.050   134        7             0.011         0.006
g_lane[0].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[1].u_lane.u_vector.u_gate_current          0.088        0.088   68         4             0.012         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.012         0.005
g_lane[2].u_lane.u_vector.u_gate_current          0.088        0.088   68         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         5             0.011         0.005
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         7             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         7             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         7             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         6             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.083        0.083   32         6             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.083        0.083   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         6             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.083        0.083   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.083        0.083   32         4             0.011         0.003
u_ref_load.u_gate_flag                            1.000        1.000   3          1             0.005         0.008
g_lane[3].u_lane.u_vector.u_gate_top              0.088        0.088   40         7             0.008         0.004
u_src_store.u_gate_in_data                        0.080        0.080   40         1             0.009         0.002
g_lane[2].u_lane.u_vector.u_gate_top              0.088        0.088   40         6             0.007         0.004
g_lane[1].u_lane.u_vector.u_gate_top              0.088        0.088   40         4             0.008         0.003
g_lane[0].u_lane.u_vector.u_gate_top              0.088        0.088   40         5             0.007         0.003
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
u_seq.u_gate_desc                                 0.003        0.003   281        15            0.009         0.001
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         7             0.007         0.001
g_lane[3].u_lane.u_gate_walk                      0.088        0.088   11         8             0.002         0.004
g_lane[2].u_lane.u_vector.u_gate_row              0.027        0.027   68         5             0.004         0.002
g_lane[1].u_lane.u_vector.u_gate_row              0.027        0.027   68         4             0.004         0.002
u_src_store.u_gate_hold                           0.002        0.002   40         4             0.005         0.000
g_lane[3].u_lane.u_vector.u_gate_row              0.027        0.027   68         5             0.004         0.002
g_lane[0].u_lane.u_vector.u_gate_row              0.027        0.027   68         5             0.004         0.002
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.004         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.004         0.000
g_lane[1].u_lane.u_gate_walk                      0.088        0.088   11         1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_gate_walk                      0.088        0.088   11         1             0.002         0.001
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_walk                      0.088        0.088   11         1             0.002         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
u_regs.u_gate_event                               0.102        0.102   4          1             0.001         0.001
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         4             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_first                     0.083        0.083   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_third                     0.083        0.083   2          1             0.000         0.001
u_regs.u_gate_ctrl                                0.127        0.051   4          1             0.000         0.000
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         6             0.001         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         6             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         3             0.000         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.003   36         4             0.000         0.000
u_regs.u_gate_req                                 0.252        0.101   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.101        0.101   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.083        0.083   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.083        0.083   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.083        0.083   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_third                     0.083        0.083   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         6             0.000         0.000
u_regs.u_gate_enable                              0.052        0.052   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.125        0.050   1          0             0.000         0.000
u_regs.u_gate_err                                 0.004        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
