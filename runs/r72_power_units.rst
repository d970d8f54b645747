Power by unit, build/signoff/r72
================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of build/signoff/r72; do not edit.

Logic power (power_mw less macro_power_mw): 23.424 mW of 96.743 mW; macros 73.319 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  1944    282    0.028        0.008         0.0083      0.044     0.2%
lane 0 window read        442     282    0.469        0.131         0.0009      0.601     2.6%
lane 0 filter             7032    847    1.508        1.024         0.0312      2.563     10.9%
lane 0 SATD               1494    334    0.508        0.252         0.0035      0.764     3.3%
lane 0 control            357     208    0.082        0.024         0.0012      0.108     0.5%
lane 1 vector derivation  2031    282    0.027        0.008         0.0090      0.045     0.2%
lane 1 window read        445     282    0.470        0.098         0.0009      0.568     2.4%
lane 1 filter             6717    847    1.486        0.962         0.0284      2.476     10.6%
lane 1 SATD               1488    334    0.509        0.249         0.0035      0.761     3.3%
lane 1 control            355     208    0.082        0.030         0.0011      0.113     0.5%
lane 2 vector derivation  1951    282    0.027        0.009         0.0083      0.044     0.2%
lane 2 window read        445     282    0.469        0.131         0.0009      0.601     2.6%
lane 2 filter             7022    847    1.504        0.992         0.0322      2.528     10.8%
lane 2 SATD               1445    334    0.504        0.299         0.0035      0.806     3.4%
lane 2 control            362     208    0.082        0.029         0.0011      0.112     0.5%
lane 3 vector derivation  1937    282    0.027        0.009         0.0080      0.044     0.2%
lane 3 window read        444     282    0.469        0.091         0.0009      0.561     2.4%
lane 3 filter             6974    847    1.504        0.936         0.0317      2.472     10.6%
lane 3 SATD               1456    334    0.507        0.290         0.0035      0.801     3.4%
lane 3 control            355     208    0.081        0.022         0.0011      0.104     0.4%
source store              645     325    0.239        0.053         0.0012      0.294     1.3%
reference load            449     287    0.065        0.006         0.0009      0.072     0.3%
rate adder                1413    175    0.040        0.017         0.0034      0.061     0.3%
minimum network           876     240    0.132        0.001         0.0020      0.135     0.6%
sequencer                 903     443    0.110        0.008         0.0019      0.120     0.5%
register block            500     307    0.047        0.003         0.0010      0.051     0.2%
result queue              866     295    0.408        0.000         0.0012      0.409     1.7%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  669     0      0.002        0.008         0.0005      0.010     0.0%
clock buffers             947     0      1.667        2.559         0.0034      4.229     18.1%
clock gates               189     0      0.142        0.074         0.0001      0.216     0.9%
repair buffers            9282    0      0.404        1.270         0.0297      1.703     7.3%
spares and ties           696     39     0.000        0.000         0.0007      0.001     0.0%
fill and taps             85165   0      0.000        0.000         0.0000      0.000     0.0%
logic                     147305  9929   13.607       9.592         0.2251      23.424    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

================================================  ===========  ======  =========  ============  ============  ==========
clock gate                                        enable high  pulses  registers  tree buffers  registers mW  buffers mW
================================================  ===========  ======  =========  ============  ============  ==========
g_lane[2].u_lane.u_read.u_gate_word               0.847        0.847   240        10            0.482         0.131
g_lane[0].u_lane.u_read.u_gate_word               0.847        0.847   240        9             0.481         0.126
g_lane[1].u_lane.u_read.u_gate_word               0.847        0.847   240        16            0.447         0.149
g_lane[3].u_lane.u_read.u_gate_word               0.847        0.847   240        8             0.435         0.130
g_lane[0].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        11            0.356         0.153
g_lane[2].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        8             0.354         0.121
g_lane[1].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        10            0.351         0.113
g_lane[3].u_lane.u_vfilter.u_gate_pipe            0.847        0.847   188        8             0.351         0.107
g_lane[1].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.309         0.091
g_lane[3].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.297         0.103
g_lane[2].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        6             0.304         0.096
g_lane[0].u_lane.u_hfilter.u_gate_pipe            0.847        0.847   154        7             0.299         0.092
g_lane[2].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        21            0.209         0.064
g_lane[3].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        9             0.205         0.047
g_lane[0].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        7             0.190         0.046
g_lane[1].u_lane.u_hadamard.u_gate_store          0.340        0.340   208        7             0.190         0.045
g_lane[2].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.174         0.060
g_lane[0].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.060
g_lane[3].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.172         0.058
g_lane[1].u_lane.u_hadamard.u_gate_pipe           0.847        0.847   100        6             0.171         0.056
u_compare.u_gate_cand                             0.879        0.879   108        6             0.130         0.065
g_lane[1].u_lane.u_address.u_gate_address         0.847        0.847   42         6             0.081         0.035
g_lane[3].u_lane.u_gate_pulse                     0.847        0.847   35         7             0.061         0.046
g_lane[2].u_lane.u_gate_pulse                     0.847        0.847   35         8             0.061         0.046
u_src_store.u_gate_seq                            1.000        1.000   44         4             0.072         0.034
g_lane[1].u_lane.u_gate_pulse                     0.847        0.847   35         7             0.061         0.045
g_lane[0].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.028
g_lane[2].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.027
g_lane[3].u_lane.u_address.u_gate_address         0.847        0.847   42         4             0.077         0.027
g_lane[0].u_lane.u_gate_pulse                     0.847        0.847   35         5             0.062         0.042
u_seq.u_gate_ctl                                  1.000        1.000   34         5             0.055         0.034
u_seq.u_gate_busy                                 0.882        0.882   32         5             0.045         0.029
u_src_store.u_gate_data                           0.340        0.340   40         1             0.042         0.007
u_src_store.g_lane[0].u_gate_copy                 0.340        0.340   40         6             0.032         0.013
u_src_store.g_lane[1].u_gate_copy                 0.340        0.340   40         6             0.032         0.013
u_src_store.g_lane[2].u_gate_copy                 0.340        0.340   40         4             0.032         0.012
u_src_store.g_lane[3].u_gate_copy                 0.340        0.340   40         4             0.032         0.011
g_lane[2].u_lane.u_gate_control                   1.000        1.000   7          5             0.015         0.027
g_lane[3].u_lane.u_gate_control                   1.000        1.000   7          3             0.015         0.019
u_ref_load.u_gate_in_data                         0.069        0.069   138        14            0.027         0.008
u_ref_load.u_gate_data                            0.069        0.069   136        12            0.023         0.008
u_ref_load.u_gate_in_ctrl                         1.000        1.000   2          3             0.003         0.024
u_rate.u_gate_rate                                0.128        0.129   79         10            0.018         0.009
g_lane[2].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.017         0.008
g_lane[2].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.017         0.008
g_lane[1].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[2].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         3             0.018         0.007
g_lane[0].u_lane.u_gate_control                   1.000        1.000   7          1             0.015         0.010
g_lane[2].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[2].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[3].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         4             0.018         0.007
g_lane[1].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.006
g_lane[1].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         5             0.018         0.007
g_lane[3].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         3             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[1].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[0].u_gate_slot   0.171        0.171   32         5             0.017         0.007
g_lane[0].u_lane.u_vfilter.g_low[1].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[3].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[3].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         4             0.017         0.007
g_lane[0].u_lane.u_satd.u_gate_sum                0.340        0.340   25         1             0.019         0.005
g_lane[0].u_lane.u_vfilter.g_low[2].u_gate_slot   0.171        0.171   32         5             0.017         0.006
g_lane[0].u_lane.u_vfilter.g_low[3].u_gate_slot   0.171        0.171   32         5             0.017         0.006
u_regs.u_gate_ap                                  1.000        0.421   18         1             0.017         0.006
u_regs.u_gate_snap                                0.053        0.053   136        6             0.013         0.005
u_regs.u_gate_shadow                              0.127        0.053   134        10            0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         6             0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         6             0.011         0.006
g_lane[2].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[0].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.012         0.005
g_lane[3].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         8             0.011         0.005
g_lane[1].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         7             0.011         0.005
g_lane[3].u_lane.u_vector.u_gate_current          0.091        0.092   68         5             0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         6             0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         8             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         6             0.011         0.005
g_lane[3].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         6             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         7             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[4].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[3].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         3             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[3].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.004
g_lane[2].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[5].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[2].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         5             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_low[4].u_gate_slot   0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[0].u_lane.u_vfilter.g_high[1].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[1].u_lane.u_vfilter.g_high[6].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.004
g_lane[1].u_lane.u_vfilter.g_high[7].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         5             0.011         0.003
g_lane[0].u_lane.u_vfilter.g_high[0].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[3].u_lane.u_vector.u_gate_top              0.091        0.092   40         12            0.007         0.006
g_lane[1].u_lane.u_vfilter.g_high[8].u_gate_slot  0.086        0.086   32         4             0.011         0.003
g_lane[2].u_lane.u_vector.u_gate_top              0.091        0.092   40         6             0.007         0.005
g_lane[1].u_lane.u_vector.u_gate_top              0.091        0.092   40         6             0.007         0.004
u_src_store.u_gate_in_data                        0.084        0.084   40         1             0.009         0.002
g_lane[0].u_lane.u_vector.u_gate_top              0.091        0.092   40         4             0.007         0.003
u_seq.u_gate_desc                                 0.003        0.003   281        14            0.009         0.001
g_lane[3].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[0].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps            0.115        0.115   25         1             0.007         0.002
g_lane[2].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps            0.110        0.110   25         1             0.006         0.002
u_rate.g_pass[0].u_gate_cost                      0.007        0.007   96         5             0.007         0.000
g_lane[3].u_lane.u_gate_walk                      0.091        0.092   11         9             0.002         0.004
u_src_store.u_gate_hold                           0.002        0.002   40         1             0.006         0.000
g_lane[0].u_lane.u_vector.u_gate_row              0.028        0.028   68         4             0.004         0.002
g_lane[1].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[2].u_lane.u_gate_walk                      0.091        0.092   11         8             0.002         0.003
g_lane[2].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[3].u_lane.u_vector.u_gate_row              0.028        0.028   68         5             0.004         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          6             0.002         0.003
u_ref_load.u_gate_flag                            1.000        1.000   3          0             0.004         0.000
u_ref_load.g_lane[0].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[2].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en                    1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en                    1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[0].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[1].u_lane.u_gate_walk                      0.091        0.092   11         1             0.002         0.001
g_lane[2].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[1].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_gate_step                      0.007        0.007   147        10            0.002         0.001
g_lane[3].u_lane.u_gate_step                      0.007        0.007   147        7             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align           0.115        0.115   7          1             0.002         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[2].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_gradient         0.007        0.007   84         5             0.001         0.000
g_lane[0].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_satd.u_gate_valid              1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[2].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[1].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[0].u_lane.u_gate_first                     0.086        0.086   4          1             0.001         0.001
g_lane[3].u_lane.u_gate_third                     0.086        0.086   2          1             0.000         0.001
u_seq.u_gate_steps                                0.007        0.007   32         6             0.000         0.000
u_compare.g_corner[0].u_gate_corner               0.005        0.005   36         4             0.001         0.000
u_compare.g_corner[1].u_gate_corner               0.005        0.005   36         4             0.000         0.000
u_compare.u_gate_cost                             0.008        0.008   24         1             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate        0.007        0.007   22         1             0.000         0.000
u_compare.g_corner[2].u_gate_corner               0.003        0.004   36         4             0.000         0.000
u_regs.u_gate_ack                                 0.107        0.107   1          0             0.000         0.000
u_regs.u_gate_req                                 0.254        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                                 0.003        0.003   32         6             0.000         0.000
g_lane[1].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second                    0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_third                     0.086        0.086   2          0             0.000         0.000
u_regs.u_gate_ctrl                                0.128        0.054   3          0             0.000         0.000
u_seq.u_gate_stall                                0.002        0.002   32         1             0.000         0.000
u_regs.u_gate_event                               0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                              0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                           0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                                 0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                                0.002        0.001   2          0             0.000         0.000
u_src_store.u_gate_prev                           0.002        0.002   1          0             0.000         0.000
================================================  ===========  ======  =========  ============  ============  ==========
