Power by unit, R44, attempt 3 (trial layout of commit ff4e054)
==============================================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of R44, attempt 3 (trial layout of commit ff4e054); do not edit.

Logic power (power_mw less macro_power_mw): 25.827 mW of 99.151 mW; macros 73.325 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2286    282    0.028        0.009         0.0086      0.045     0.2%
lane 0 window read        1250    506    0.511        0.154         0.0019      0.666     2.6%
lane 0 filter             8112    861    1.634        1.077         0.0395      2.750     10.6%
lane 0 SATD               1698    334    0.544        0.278         0.0035      0.825     3.2%
lane 0 control            338     200    0.069        0.028         0.0010      0.098     0.4%
lane 1 vector derivation  2331    282    0.028        0.008         0.0092      0.045     0.2%
lane 1 window read        1241    506    0.510        0.212         0.0020      0.724     2.8%
lane 1 filter             8140    861    1.648        1.080         0.0412      2.769     10.7%
lane 1 SATD               1658    334    0.544        0.278         0.0039      0.826     3.2%
lane 1 control            344     200    0.069        0.025         0.0010      0.094     0.4%
lane 2 vector derivation  2331    282    0.027        0.009         0.0085      0.044     0.2%
lane 2 window read        1255    506    0.511        0.179         0.0020      0.692     2.7%
lane 2 filter             8043    861    1.661        1.085         0.0415      2.787     10.8%
lane 2 SATD               1675    334    0.543        0.276         0.0036      0.823     3.2%
lane 2 control            338     200    0.068        0.028         0.0011      0.097     0.4%
lane 3 vector derivation  2228    282    0.027        0.010         0.0081      0.046     0.2%
lane 3 window read        1248    506    0.508        0.113         0.0019      0.623     2.4%
lane 3 filter             7961    861    1.628        1.025         0.0373      2.690     10.4%
lane 3 SATD               1690    334    0.543        0.283         0.0031      0.829     3.2%
lane 3 control            343     200    0.067        0.019         0.0010      0.088     0.3%
source store              659     325    0.240        0.071         0.0012      0.312     1.2%
reference load            855     695    0.129        0.031         0.0022      0.162     0.6%
rate adder                2778    556    0.132        0.019         0.0052      0.156     0.6%
minimum network           939     240    0.132        0.001         0.0021      0.135     0.5%
sequencer                 942     443    0.111        0.008         0.0024      0.121     0.5%
register block            517     307    0.047        0.003         0.0011      0.051     0.2%
result queue              888     295    0.408        0.000         0.0014      0.410     1.6%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  620     0      0.002        0.006         0.0006      0.008     0.0%
clock buffers             1142    0      1.830        2.683         0.0039      4.517     17.5%
clock gates               200     0      0.148        0.075         0.0001      0.223     0.9%
repair buffers            12995   0      0.812        1.297         0.0482      2.157     8.4%
spares and ties           877     49     0.000        0.000         0.0009      0.001     0.0%
fill and taps             88838   0      0.000        0.000         0.0000      0.000     0.0%
logic                     166769  11648  15.167       10.371        0.2891      25.827    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.492         0.145
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        14            0.494         0.132
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.461         0.129
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.445         0.129
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        15            0.384         0.160
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        20            0.383         0.160
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        13            0.382         0.139
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   202        9             0.377         0.117
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        10            0.316         0.095
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        9             0.313         0.089
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        9             0.304         0.088
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        8             0.298         0.088
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        10            0.192         0.049
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        10            0.191         0.048
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        10            0.193         0.045
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        9             0.191         0.046
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        8             0.172         0.065
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        10            0.173         0.063
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        10            0.172         0.064
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        10            0.170         0.064
u_compare.u_gate_cand                             0.879        0.879   108        10            0.130         0.067
u_rate.u_gate_rate                                0.171        0.171   460        38            0.117         0.059
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.072         0.039
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   27         7             0.046         0.046
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   27         8             0.046         0.045
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   27         4             0.046         0.038
u_seq.u_gate_ctl                                  1.000        1.000   34         1             0.054         0.020
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   27         4             0.047         0.025
u_seq.u_gate_busy                                 0.882        0.882   32         3             0.045         0.026
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.049         0.014
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.015
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.014
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   25         1             0.045         0.013
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         1             0.041         0.007
u_src_store.u_gate_data                           0.340        0.340   40         1             0.040         0.007
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.028
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         4             0.031         0.012
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         5             0.031         0.011
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.016         0.027
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         4             0.030         0.012
g_lane[0].u_lane.u_read.u_gate_hold               0.002        0.002   240        8             0.041         0.000
g_lane[1].u_lane.u_read.u_gate_hold               0.002        0.002   240        20            0.041         0.000
g_lane[3].u_lane.u_read.u_gate_hold               0.002        0.002   240        9             0.041         0.000
g_lane[2].u_lane.u_read.u_gate_hold               0.002        0.002   240        11            0.041         0.000
u_ref_load.u_gate_in_data                         0.069        0.069   138        10            0.029         0.008
u_ref_load.g_lane[0].u_gate_data                  0.069        0.069   136        9             0.025         0.008
u_ref_load.g_lane[3].u_gate_data                  0.069        0.069   136        10            0.025         0.007
u_ref_load.g_lane[2].u_gate_data                  0.069        0.069   136        11            0.024         0.007
u_ref_load.g_lane[1].u_gate_data                  0.069        0.069   136        11            0.024         0.007
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         8             0.018         0.009
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.012
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         6             0.018         0.008
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.018         0.008
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         7             0.017         0.008
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.008
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         5             0.017         0.008
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         6             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.006
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.018         0.005
u_regs.u_gate_ap                                  1.000        0.421   18         1             0.017         0.006
u_regs.u_gate_shadow                              0.127        0.053   134        10            0.011         0.006
u_regs.u_gate_snap                                0.053        0.053   136        11            0.012         0.005
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         10            0.011         0.006
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         5             0.013         0.005
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         6             0.013         0.005
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         4             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         7             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.013         0.004
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         7             0.012         0.005
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.012         0.005
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         6             0.013         0.004
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.013         0.004
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         8             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.096        0.096   32         7             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         6             0.011         0.005
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         7             0.011         0.005
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         6             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.096        0.096   32         5             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.096        0.096   32         4             0.012         0.004
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.096        0.096   32         4             0.012         0.004
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          1             0.003         0.011
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         9             0.007         0.005
u_src_store.u_gate_in_data                        0.084        0.084   40         6             0.009         0.003
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         5             0.007         0.004
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         5             0.007         0.003
u_seq.u_gate_desc                                 0.003        0.003   281        21            0.009         0.001
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.008         0.002
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         10            0.007         0.001
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         8             0.004         0.002
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         6             0.004         0.002
u_src_store.u_gate_hold                           0.002        0.002   40         1             0.006         0.000
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         7             0.004         0.002
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         7             0.004         0.002
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         5             0.002         0.003
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         3             0.002         0.002
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.004         0.000
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        11            0.002         0.001
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        11            0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        9             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        11            0.002         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         8             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         9             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         9             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         8             0.001         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         5             0.000         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         4             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         6             0.000         0.000
u_regs.u_gate_ctrl                                0.128        0.054   3          0             0.000         0.000
u_regs.u_gate_event                               0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
g_lane[2].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
g_lane[1].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[0].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
g_lane[3].u_lane.u_read.u_gate_stalled            0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
