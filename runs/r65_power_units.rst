Power by unit, build/signoff/r65
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r65; do not edit.

Logic power (power_mw less macro_power_mw): 25.054 mW of 98.365 mW; macros 73.311 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  1946    282    0.028        0.008         0.0067      0.043     0.2%
lane 0 window read        1238    506    0.509        0.161         0.0019      0.672     2.7%
lane 0 filter             7510    861    1.597        1.025         0.0351      2.657     10.6%
lane 0 SATD               1460    334    0.504        0.245         0.0033      0.752     3.0%
lane 0 control            344     200    0.068        0.021         0.0009      0.090     0.4%
lane 1 vector derivation  1841    282    0.027        0.008         0.0068      0.042     0.2%
lane 1 window read        1251    506    0.510        0.169         0.0019      0.681     2.7%
lane 1 filter             7568    861    1.601        1.003         0.0378      2.641     10.5%
lane 1 SATD               1515    334    0.507        0.254         0.0032      0.765     3.1%
lane 1 control            335     200    0.067        0.022         0.0009      0.090     0.4%
lane 2 vector derivation  1946    282    0.027        0.008         0.0069      0.042     0.2%
lane 2 window read        1247    506    0.510        0.191         0.0020      0.703     2.8%
lane 2 filter             7406    861    1.564        0.964         0.0342      2.562     10.2%
lane 2 SATD               1438    334    0.504        0.289         0.0035      0.797     3.2%
lane 2 control            339     200    0.068        0.023         0.0010      0.091     0.4%
lane 3 vector derivation  1926    282    0.027        0.009         0.0067      0.042     0.2%
lane 3 window read        1244    506    0.511        0.100         0.0019      0.612     2.4%
lane 3 filter             7441    861    1.588        0.968         0.0365      2.593     10.3%
lane 3 SATD               1489    334    0.509        0.302         0.0032      0.815     3.3%
lane 3 control            344     200    0.067        0.021         0.0010      0.089     0.4%
source store              647     325    0.238        0.053         0.0011      0.292     1.2%
reference load            827     695    0.129        0.025         0.0021      0.156     0.6%
rate adder                2757    556    0.132        0.016         0.0046      0.152     0.6%
minimum network           909     240    0.132        0.001         0.0017      0.135     0.5%
sequencer                 903     443    0.109        0.007         0.0018      0.119     0.5%
register block            496     307    0.047        0.003         0.0010      0.051     0.2%
result queue              874     295    0.408        0.000         0.0012      0.409     1.6%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  642     0      0.002        0.007         0.0005      0.009     0.0%
clock buffers             1002    0      1.759        2.648         0.0038      4.411     17.6%
clock gates               200     0      0.148        0.075         0.0001      0.223     0.9%
repair buffers            11522   0      0.661        1.595         0.0522      2.308     9.2%
spares and ties           826     46     0.000        0.000         0.0008      0.001     0.0%
fill and taps             88713   0      0.000        0.000         0.0000      0.000     0.0%
logic                     160155  11645  14.563       10.224        0.2665      25.054    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.496         0.136
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        11            0.470         0.145
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.457         0.129
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        8             0.432         0.130
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        18            0.382         0.151
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        10            0.383         0.137
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        10            0.384         0.126
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        11            0.378         0.114
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.305         0.091
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        8             0.292         0.100
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.297         0.092
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.297         0.090
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        9             0.182         0.084
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.206         0.046
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        5             0.179         0.064
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        9             0.194         0.048
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.191         0.049
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.191         0.049
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.064
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        5             0.171         0.061
u_compare.u_gate_cand                             0.879        0.879   108        6             0.130         0.067
u_rate.u_gate_rate                                0.171        0.171   460        23            0.117         0.055
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.073         0.035
u_seq.u_gate_ctl                                  1.000        1.000   34         6             0.054         0.037
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   27         6             0.047         0.045
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   27         5             0.047         0.037
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   27         4             0.047         0.036
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   27         4             0.047         0.033
u_seq.u_gate_busy                                 0.882        0.882   32         4             0.045         0.026
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.046         0.015
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.046         0.014
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.046         0.014
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.013
u_src_store.u_gate_data                           0.340        0.340   40         1             0.039         0.007
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.028
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         4             0.032         0.011
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         4             0.032         0.011
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         4             0.032         0.011
g_lane[0].u_lane.u_read.u_gate_hold               0.002        0.002   240        12            0.041         0.000
g_lane[1].u_lane.u_read.u_gate_hold               0.002        0.002   240        9             0.041         0.000
g_lane[2].u_lane.u_read.u_gate_hold               0.002        0.002   240        9             0.041         0.000
g_lane[3].u_lane.u_read.u_gate_hold               0.002        0.002   240        11            0.041         0.000
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          3             0.015         0.024
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         1             0.032         0.007
u_ref_load.u_gate_in_data                         0.069        0.069   138        14            0.030         0.008
u_ref_load.g_lane[0].u_gate_data                  0.069        0.069   136        7             0.024         0.007
u_ref_load.g_lane[1].u_gate_data                  0.069        0.069   136        7             0.024         0.008
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         5             0.020         0.011
u_ref_load.g_lane[3].u_gate_data                  0.069        0.069   136        8             0.025         0.007
u_ref_load.g_lane[2].u_gate_data                  0.069        0.069   136        6             0.024         0.006
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.024
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         8             0.018         0.009
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         6             0.018         0.008
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         3             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         6             0.018         0.007
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         3             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.009
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.006
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.018         0.005
u_regs.u_gate_ap                                  1.000        0.421   18         1             0.017         0.006
u_regs.u_gate_shadow                              0.127        0.053   134        10            0.011         0.006
u_regs.u_gate_snap                                0.053        0.053   136        6             0.013         0.005
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         7             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         8             0.012         0.005
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         5             0.012         0.005
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         7             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         8             0.012         0.005
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         8             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         6             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         7             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         5             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         7             0.013         0.004
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         7             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         3             0.013         0.004
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         4             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         4             0.013         0.003
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         3             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         5             0.012         0.003
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         12            0.008         0.007
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         6             0.007         0.004
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         7             0.007         0.004
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         5             0.007         0.004
u_src_store.u_gate_in_data                        0.084        0.084   40         1             0.009         0.002
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
u_seq.u_gate_desc                                 0.003        0.003   281        16            0.009         0.001
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         6             0.007         0.000
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         8             0.002         0.004
u_src_store.u_gate_hold                           0.002        0.002   40         1             0.006         0.000
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.001
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.001
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.001
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.004         0.000
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         3             0.002         0.002
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         6             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         6             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         6             0.000         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         6             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         6             0.000         0.000
u_regs.u_gate_ctrl                                0.128        0.054   3          0             0.000         0.000
u_regs.u_gate_event                               0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
g_lane[0].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[2].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[3].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[1].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
