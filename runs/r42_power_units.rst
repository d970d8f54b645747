Power by unit, R42, attempt 1 (trial layout of the RTL of de0eee6 without the rate window)
==========================================================================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of R42, attempt 1 (trial layout of the RTL of de0eee6 without the rate window); do not edit.

Logic power (power_mw less macro_power_mw): 26.808 mW of 100.119 mW; macros 73.311 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2322    282    0.028        0.009         0.0100      0.047     0.2%
lane 0 window read        1245    506    0.511        0.148         0.0023      0.661     2.5%
lane 0 filter             8171    861    1.667        1.121         0.0442      2.833     10.6%
lane 0 SATD               1699    334    0.555        0.281         0.0044      0.840     3.1%
lane 0 control            344     200    0.068        0.025         0.0011      0.094     0.4%
lane 1 vector derivation  2211    282    0.028        0.009         0.0103      0.047     0.2%
lane 1 window read        1247    506    0.510        0.177         0.0020      0.690     2.6%
lane 1 filter             7932    861    1.622        1.026         0.0431      2.691     10.0%
lane 1 SATD               1648    334    0.544        0.271         0.0037      0.818     3.1%
lane 1 control            339     200    0.068        0.027         0.0009      0.096     0.4%
lane 2 vector derivation  2367    282    0.028        0.009         0.0098      0.047     0.2%
lane 2 window read        1250    506    0.510        0.177         0.0020      0.689     2.6%
lane 2 filter             8014    861    1.650        1.089         0.0402      2.779     10.4%
lane 2 SATD               1651    334    0.549        0.281         0.0038      0.833     3.1%
lane 2 control            339     200    0.068        0.019         0.0010      0.088     0.3%
lane 3 vector derivation  2262    282    0.027        0.010         0.0094      0.047     0.2%
lane 3 window read        1244    506    0.508        0.123         0.0022      0.633     2.4%
lane 3 filter             8078    861    1.654        1.067         0.0393      2.760     10.3%
lane 3 SATD               1667    334    0.544        0.280         0.0038      0.828     3.1%
lane 3 control            337     200    0.068        0.022         0.0010      0.091     0.3%
source store              658     325    0.241        0.071         0.0012      0.313     1.2%
reference load            826     695    0.129        0.024         0.0021      0.155     0.6%
rate adder                2782    550    0.603        0.045         0.0049      0.653     2.4%
minimum network           949     240    0.132        0.001         0.0019      0.135     0.5%
sequencer                 952     443    0.111        0.008         0.0023      0.121     0.5%
register block            516     307    0.047        0.003         0.0011      0.051     0.2%
result queue              881     295    0.408        0.000         0.0013      0.410     1.5%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  579     0      0.002        0.005         0.0005      0.007     0.0%
clock buffers             1095    0      2.022        2.780         0.0034      4.805     17.9%
clock gates               200     0      0.149        0.038         0.0001      0.187     0.7%
repair buffers            13813   0      0.925        1.365         0.0614      2.351     8.8%
spares and ties           877     49     0.000        0.000         0.0009      0.001     0.0%
fill and taps             89398   0      0.000        0.000         0.0000      0.000     0.0%
logic                     167902  11642  15.980       10.512        0.3154      26.808    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
u_rate.u_gate_rate                                0.879        0.879   454        20            0.574         0.279
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.497         0.131
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        11            0.471         0.147
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.454         0.126
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.449         0.131
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        15            0.381         0.173
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        7             0.383         0.142
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        9             0.385         0.133
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        9             0.387         0.123
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.307         0.106
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.321         0.090
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.316         0.090
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        6             0.297         0.093
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        6             0.195         0.047
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        8             0.192         0.048
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        6             0.194         0.046
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        6             0.191         0.046
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        5             0.171         0.058
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        5             0.171         0.058
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.057
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.054
u_compare.u_gate_cand                             0.879        0.879   108        6             0.130         0.060
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.072         0.033
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   27         7             0.047         0.041
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   27         9             0.046         0.036
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   27         4             0.046         0.034
u_seq.u_gate_ctl                                  1.000        1.000   34         1             0.054         0.020
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   27         3             0.047         0.027
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.048         0.014
u_seq.u_gate_busy                                 0.882        0.882   32         1             0.045         0.016
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.013
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.046         0.012
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.011
u_src_store.u_gate_data                           0.340        0.340   40         1             0.041         0.007
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         8             0.035         0.011
g_lane[0].u_lane.u_read.u_gate_hold               0.002        0.002   240        9             0.041         0.000
g_lane[3].u_lane.u_read.u_gate_hold               0.002        0.002   240        10            0.041         0.000
g_lane[1].u_lane.u_read.u_gate_hold               0.002        0.002   240        14            0.041         0.000
g_lane[2].u_lane.u_read.u_gate_hold               0.002        0.002   240        8             0.041         0.000
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         3             0.031         0.009
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         4             0.031         0.009
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         1             0.031         0.008
u_ref_load.u_gate_in_data                         0.069        0.069   138        7             0.029         0.007
u_ref_load.g_lane[0].u_gate_data                  0.069        0.069   136        8             0.026         0.007
u_ref_load.g_lane[1].u_gate_data                  0.069        0.069   136        10            0.024         0.007
u_regs.u_gate_ap                                  1.000        0.421   18         3             0.017         0.014
u_ref_load.g_lane[3].u_gate_data                  0.069        0.069   136        6             0.024         0.006
u_ref_load.g_lane[2].u_gate_data                  0.069        0.069   136        6             0.024         0.006
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.019         0.009
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.019         0.008
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.018         0.009
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.019         0.007
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         4             0.018         0.008
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         6             0.018         0.008
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.019         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.018         0.006
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.006
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.018         0.006
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.018         0.006
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         4             0.018         0.006
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.006
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.006
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         4             0.017         0.006
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.006
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.006
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.006
u_regs.u_gate_shadow                              0.127        0.053   134        11            0.011         0.009
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.016         0.005
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.005
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         5             0.012         0.006
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         4             0.014         0.004
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         3             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         4             0.013         0.005
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.013         0.004
u_regs.u_gate_snap                                0.053        0.053   136        5             0.013         0.005
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         10            0.011         0.005
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         5             0.012         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         9             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         3             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         3             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         4             0.012         0.003
u_src_store.u_gate_in_data                        0.084        0.084   40         1             0.009         0.002
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.004
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.004
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.009         0.001
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.008         0.002
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         1             0.007         0.002
u_seq.u_gate_desc                                 0.003        0.003   281        14            0.009         0.001
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          1             0.003         0.006
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         9             0.007         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          4             0.002         0.005
u_src_store.u_gate_hold                           0.002        0.002   40         1             0.006         0.000
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.002
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.004         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        5             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        9             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.000
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.000
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         4             0.001         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.000
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.000
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.000
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.000
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         4             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         1             0.000         0.000
u_regs.u_gate_ctrl                                0.128        0.054   3          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         1             0.000         0.000
u_regs.u_gate_event                               0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
g_lane[2].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[0].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
g_lane[1].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[3].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
