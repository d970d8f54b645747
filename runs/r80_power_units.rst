Power by unit, build/signoff/r80
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r80; do not edit.

Logic power (power_mw less macro_power_mw): 23.727 mW of 97.077 mW; macros 73.350 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2108    282    0.028        0.009         0.0087      0.046     0.2%
lane 0 window read        442     282    0.469        0.113         0.0009      0.583     2.5%
lane 0 filter             7195    847    1.535        1.011         0.0355      2.582     10.9%
lane 0 SATD               1535    334    0.517        0.259         0.0036      0.780     3.3%
lane 0 control            364     208    0.082        0.026         0.0011      0.109     0.5%
lane 1 vector derivation  2069    282    0.027        0.008         0.0085      0.043     0.2%
lane 1 window read        442     282    0.469        0.134         0.0009      0.604     2.5%
lane 1 filter             7065    847    1.500        0.967         0.0265      2.493     10.5%
lane 1 SATD               1479    334    0.497        0.244         0.0032      0.744     3.1%
lane 1 control            366     208    0.082        0.020         0.0011      0.103     0.4%
lane 2 vector derivation  2008    282    0.027        0.009         0.0085      0.045     0.2%
lane 2 window read        441     282    0.469        0.119         0.0009      0.590     2.5%
lane 2 filter             7229    847    1.509        0.971         0.0315      2.512     10.6%
lane 2 SATD               1447    334    0.500        0.289         0.0032      0.792     3.3%
lane 2 control            359     208    0.083        0.029         0.0011      0.113     0.5%
lane 3 vector derivation  1995    282    0.027        0.008         0.0082      0.043     0.2%
lane 3 window read        447     282    0.469        0.090         0.0009      0.560     2.4%
lane 3 filter             7289    847    1.512        0.979         0.0319      2.522     10.6%
lane 3 SATD               1513    334    0.511        0.247         0.0031      0.760     3.2%
lane 3 control            356     208    0.083        0.028         0.0011      0.112     0.5%
source store              646     325    0.240        0.055         0.0012      0.296     1.2%
reference load            449     287    0.065        0.006         0.0009      0.072     0.3%
rate adder                1428    175    0.041        0.018         0.0041      0.063     0.3%
minimum network           935     240    0.132        0.001         0.0021      0.135     0.6%
sequencer                 878     443    0.110        0.007         0.0018      0.119     0.5%
register block            501     307    0.047        0.003         0.0010      0.051     0.2%
result queue              852     295    0.407        0.000         0.0012      0.409     1.7%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  626     0      0.002        0.008         0.0004      0.010     0.0%
clock buffers             960     0      1.793        2.566         0.0035      4.362     18.4%
clock gates               189     0      0.142        0.075         0.0001      0.218     0.9%
repair buffers            9680    0      0.570        1.243         0.0370      1.850     7.8%
spares and ties           713     40     0.000        0.000         0.0007      0.001     0.0%
fill and taps             82929   0      0.000        0.000         0.0000      0.000     0.0%
logic                     146944  9930   13.952       9.541         0.2343      23.727    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        18            0.484         0.151
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        7             0.471         0.128
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.463         0.136
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.440         0.140
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        15            0.353         0.138
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        16            0.350         0.134
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        8             0.351         0.111
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        7             0.349         0.109
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.303         0.102
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.309         0.092
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.303         0.096
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.296         0.090
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        8             0.181         0.076
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        12            0.201         0.048
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        7             0.191         0.046
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        7             0.191         0.045
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        7             0.191         0.046
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        5             0.171         0.061
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.059
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.174         0.057
u_compare.u_gate_cand                             0.879        0.879   108        5             0.130         0.065
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   35         10            0.062         0.049
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.072         0.038
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.078         0.026
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.027
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.026
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.026
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   35         5             0.062         0.041
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   35         3             0.063         0.036
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   35         4             0.062         0.031
u_seq.u_gate_ctl                                  1.000        1.000   34         5             0.054         0.034
u_seq.u_gate_busy                                 0.882        0.882   32         1             0.045         0.017
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.034
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         4             0.032         0.016
u_src_store.u_gate_data                           0.340        0.340   40         4             0.037         0.011
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         6             0.032         0.013
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         4             0.032         0.011
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         4             0.031         0.011
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          4             0.015         0.023
u_ref_load.u_gate_in_data                         0.069        0.069   138        14            0.027         0.009
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         6             0.021         0.011
u_ref_load.u_gate_data                            0.069        0.069   136        13            0.023         0.009
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.027
u_rate.u_gate_rate                                0.128        0.129   79         10            0.018         0.009
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.009
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         3             0.017         0.006
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.018         0.005
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         3             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
u_regs.u_gate_ap                                  1.000        0.421   18         1             0.017         0.006
u_regs.u_gate_snap                                0.053        0.053   136        6             0.012         0.005
u_regs.u_gate_shadow                              0.127        0.053   134        7             0.011         0.006
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         8             0.011         0.005
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         7             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         3             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         3             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         11            0.008         0.005
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         9             0.007         0.006
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         8             0.007         0.005
u_src_store.u_gate_in_data                        0.084        0.084   40         1             0.009         0.002
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
u_seq.u_gate_desc                                 0.003        0.003   281        21            0.009         0.001
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.007         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         6             0.007         0.000
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         8             0.002         0.004
u_src_store.u_gate_hold                           0.002        0.002   40         4             0.006         0.000
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         7             0.002         0.004
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         6             0.004         0.002
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.002
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.002
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.004         0.000
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        10            0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        6             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          1             0.000         0.001
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         3             0.001         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
u_seq.u_gate_steps                                0.007        0.007   32         4             0.000         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         4             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         5             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         7             0.000         0.000
u_regs.u_gate_ctrl                                0.128        0.054   3          0             0.000         0.000
u_regs.u_gate_event                               0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
