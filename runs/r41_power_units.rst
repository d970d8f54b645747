Power by unit, R41, release 1.2 (commit 54798fc, layout SHA-256 7b4d00a8)
=========================================================================

Written by scripts/power_by_unit.py from the power check's per-instance table and activity and the routed netlist of R41, release 1.2 (commit 54798fc, layout SHA-256 7b4d00a8); do not edit.

Logic power (power_mw less macro_power_mw): 29.779 mW of 103.115 mW; macros 73.337 mW (their Liberty power plus the stated power).

========================  ======  =====  ===========  ============  ==========  ========  ========
unit                      cells   flops  internal mW  switching mW  leakage mW  total mW  of logic
========================  ======  =====  ===========  ============  ==========  ========  ========
lane 0 vector derivation  2312    282    0.028        0.008         0.0099      0.047     0.2%
lane 0 window read        1247    506    0.570        0.175         0.0020      0.747     2.5%
lane 0 filter             6789    847    2.209        1.065         0.0227      3.297     11.1%
lane 0 SATD               1702    334    0.576        0.290         0.0038      0.870     2.9%
lane 0 control            329     200    0.073        0.024         0.0010      0.098     0.3%
lane 1 vector derivation  2269    282    0.028        0.008         0.0105      0.046     0.2%
lane 1 window read        1250    506    0.570        0.196         0.0020      0.768     2.6%
lane 1 filter             6794    847    2.201        1.060         0.0223      3.284     11.0%
lane 1 SATD               1678    334    0.566        0.279         0.0034      0.848     2.8%
lane 1 control            331     200    0.072        0.016         0.0009      0.089     0.3%
lane 2 vector derivation  2274    282    0.028        0.009         0.0115      0.048     0.2%
lane 2 window read        1250    506    0.569        0.116         0.0020      0.687     2.3%
lane 2 filter             6867    847    2.203        1.063         0.0228      3.288     11.0%
lane 2 SATD               1715    334    0.575        0.280         0.0041      0.859     2.9%
lane 2 control            326     200    0.073        0.025         0.0010      0.099     0.3%
lane 3 vector derivation  2281    282    0.028        0.009         0.0104      0.047     0.2%
lane 3 window read        1246    506    0.569        0.136         0.0020      0.708     2.4%
lane 3 filter             6873    847    2.197        1.034         0.0210      3.252     10.9%
lane 3 SATD               1680    334    0.568        0.297         0.0036      0.868     2.9%
lane 3 control            327     200    0.072        0.016         0.0011      0.089     0.3%
source store              656     325    0.240        0.069         0.0012      0.311     1.0%
reference load            849     695    0.129        0.031         0.0022      0.162     0.5%
rate adder                2770    550    0.602        0.046         0.0047      0.652     2.2%
minimum network           971     240    0.132        0.001         0.0021      0.135     0.5%
sequencer                 956     443    0.110        0.008         0.0022      0.120     0.4%
register block            502     306    0.047        0.004         0.0010      0.052     0.2%
result queue              888     295    0.408        0.000         0.0014      0.410     1.4%
reset synchronizers       9       6      0.007        0.000         0.0000      0.007     0.0%
top glue                  607     0      0.001        0.007         0.0005      0.009     0.0%
clock buffers             941     0      2.550        3.467         0.0254      6.042     20.3%
clock gates               144     0      0.109        0.035         0.0000      0.144     0.5%
repair buffers            11248   0      0.695        0.971         0.0274      1.694     5.7%
spares and ties           809     45     0.000        0.001         0.0008      0.002     0.0%
fill and taps             90343   0      0.000        0.000         0.0000      0.000     0.0%
logic                     161233  11581  18.806       10.746        0.2271      29.779    100.0%
========================  ======  =====  ===========  ============  ==========  ========  ========

Clock gates: the share of workload cycles in which the enable is high and in which the gated clock pulses, the registers and macros that each clocks, and the power of those registers and of the tree buffers between gate and registers. Sorted by that power.

==========================================  ===========  ======  =========  ============  ============  ==========
clock gate                                  enable high  pulses  registers  tree buffers  registers mW  buffers mW
==========================================  ===========  ======  =========  ============  ============  ==========
g_lane[2].u_lane.u_vfilter.u_gate_pipe      1.000        1.000   636        38            1.269         0.450
g_lane[0].u_lane.u_vfilter.u_gate_pipe      1.000        1.000   636        43            1.266         0.452
g_lane[3].u_lane.u_vfilter.u_gate_pipe      1.000        1.000   636        39            1.264         0.434
g_lane[1].u_lane.u_vfilter.u_gate_pipe      1.000        1.000   636        20            1.258         0.421
u_rate.u_gate_rate                          0.879        0.879   454        19            0.573         0.285
g_lane[1].u_lane.u_read.u_gate_word         1.000        1.000   240        15            0.531         0.221
g_lane[0].u_lane.u_read.u_gate_word         1.000        1.000   240        8             0.514         0.151
g_lane[3].u_lane.u_read.u_gate_word         1.000        1.000   240        10            0.507         0.156
g_lane[2].u_lane.u_read.u_gate_word         1.000        1.000   240        7             0.486         0.154
g_lane[3].u_lane.u_hfilter.u_gate_pipe      1.000        1.000   154        6             0.349         0.106
g_lane[1].u_lane.u_hfilter.u_gate_pipe      1.000        1.000   154        6             0.340         0.115
g_lane[0].u_lane.u_hfilter.u_gate_pipe      1.000        1.000   154        11            0.342         0.103
g_lane[2].u_lane.u_hfilter.u_gate_pipe      1.000        1.000   154        6             0.328         0.107
g_lane[1].u_lane.u_hadamard.u_gate_pipe     1.000        1.000   100        6             0.193         0.083
g_lane[3].u_lane.u_hadamard.u_gate_pipe     1.000        1.000   100        8             0.199         0.075
g_lane[0].u_lane.u_hadamard.u_gate_pipe     1.000        1.000   100        5             0.195         0.068
g_lane[2].u_lane.u_hadamard.u_gate_pipe     1.000        1.000   100        10            0.191         0.071
g_lane[0].u_lane.u_hadamard.u_gate_store    0.340        0.340   208        7             0.194         0.050
g_lane[3].u_lane.u_hadamard.u_gate_store    0.340        0.340   208        7             0.193         0.049
g_lane[1].u_lane.u_hadamard.u_gate_store    0.340        0.340   208        7             0.193         0.049
g_lane[2].u_lane.u_hadamard.u_gate_store    0.340        0.340   208        7             0.194         0.044
u_compare.u_gate_cand                       0.879        0.879   108        5             0.130         0.062
g_lane[2].u_lane.u_gate_pulse               1.000        1.000   27         5             0.052         0.052
u_src_store.u_gate_seq                      1.000        1.000   44         3             0.071         0.030
g_lane[0].u_lane.u_gate_pulse               1.000        1.000   27         6             0.052         0.046
g_lane[1].u_lane.u_gate_pulse               1.000        1.000   27         4             0.052         0.031
u_seq.u_gate_ctl                            1.000        1.000   34         1             0.054         0.022
g_lane[3].u_lane.u_address.u_gate_address   1.000        1.000   25         4             0.052         0.024
g_lane[3].u_lane.u_gate_pulse               1.000        1.000   27         1             0.052         0.020
g_lane[0].u_lane.u_address.u_gate_address   1.000        1.000   25         1             0.057         0.015
g_lane[2].u_lane.u_address.u_gate_address   1.000        1.000   25         1             0.052         0.015
g_lane[1].u_lane.u_address.u_gate_address   1.000        1.000   25         1             0.052         0.014
u_seq.u_gate_busy                           0.882        0.882   32         1             0.045         0.018
u_src_store.u_gate_data                     0.340        0.340   40         1             0.042         0.007
u_src_store.g_lane[0].u_gate_copy           0.340        0.340   40         4             0.032         0.013
g_lane[1].u_lane.u_read.u_gate_hold         0.002        0.002   240        19            0.041         0.001
u_src_store.g_lane[3].u_gate_copy           0.340        0.340   40         1             0.035         0.008
g_lane[3].u_lane.u_read.u_gate_hold         0.002        0.002   240        10            0.041         0.001
g_lane[0].u_lane.u_read.u_gate_hold         0.002        0.002   240        12            0.041         0.001
g_lane[2].u_lane.u_read.u_gate_hold         0.002        0.002   240        7             0.041         0.001
u_src_store.g_lane[2].u_gate_copy           0.340        0.340   40         4             0.031         0.010
u_src_store.g_lane[1].u_gate_copy           0.340        0.340   40         3             0.031         0.009
u_ref_load.g_lane[1].u_gate_data            0.069        0.069   136        14            0.025         0.012
u_ref_load.u_gate_in_data                   0.069        0.069   138        10            0.029         0.007
u_ref_load.g_lane[0].u_gate_data            0.069        0.069   136        9             0.026         0.010
g_lane[3].u_lane.u_gate_control             1.000        1.000   7          3             0.015         0.019
u_ref_load.g_lane[3].u_gate_data            0.069        0.069   136        7             0.025         0.008
g_lane[2].u_lane.u_gate_control             1.000        1.000   7          3             0.015         0.017
u_ref_load.g_lane[2].u_gate_data            0.069        0.069   136        8             0.025         0.007
u_regs.u_gate_ap                            1.000        0.421   18         3             0.018         0.011
g_lane[3].u_lane.u_satd.u_gate_sum          0.340        0.340   25         5             0.019         0.008
g_lane[0].u_lane.u_satd.u_gate_sum          0.340        0.340   25         1             0.020         0.007
g_lane[2].u_lane.u_satd.u_gate_sum          0.340        0.340   25         1             0.019         0.005
g_lane[1].u_lane.u_satd.u_gate_sum          0.340        0.340   25         1             0.019         0.005
g_lane[2].u_lane.u_vector.u_gate_top        0.091        0.092   40         8             0.007         0.013
u_regs.u_gate_shadow                        0.127        0.053   134        9             0.011         0.009
g_lane[1].u_lane.u_gate_control             1.000        1.000   7          1             0.015         0.005
g_lane[0].u_lane.u_gate_control             1.000        1.000   7          1             0.015         0.005
g_lane[2].u_lane.u_vector.u_gate_current    0.091        0.092   68         9             0.011         0.007
u_regs.u_gate_snap                          0.053        0.053   136        6             0.012         0.006
g_lane[1].u_lane.u_vector.u_gate_current    0.091        0.092   68         4             0.011         0.004
g_lane[0].u_lane.u_vector.u_gate_current    0.091        0.092   68         4             0.012         0.004
g_lane[3].u_lane.u_vector.u_gate_current    0.091        0.092   68         4             0.011         0.004
u_src_store.u_gate_in_data                  0.084        0.084   40         1             0.009         0.002
g_lane[3].u_lane.u_vector.u_gate_top        0.091        0.092   40         7             0.007         0.004
u_seq.u_gate_desc                           0.003        0.003   281        14            0.009         0.001
g_lane[3].u_lane.u_hfilter.u_gate_taps      0.115        0.115   25         1             0.008         0.002
g_lane[0].u_lane.u_hfilter.u_gate_taps      0.115        0.115   25         1             0.008         0.002
g_lane[0].u_lane.u_vector.u_gate_top        0.091        0.092   40         1             0.007         0.002
g_lane[1].u_lane.u_vector.u_gate_top        0.091        0.092   40         1             0.007         0.002
g_lane[1].u_lane.u_hfilter.u_gate_taps      0.115        0.115   25         1             0.008         0.002
g_lane[2].u_lane.u_hfilter.u_gate_taps      0.115        0.115   25         1             0.007         0.002
u_ref_load.u_gate_in_ctrl                   1.000        1.000   2          1             0.003         0.006
g_lane[2].u_lane.u_vfilter.u_gate_taps      0.110        0.110   25         1             0.006         0.002
g_lane[3].u_lane.u_vfilter.u_gate_taps      0.110        0.110   25         1             0.006         0.002
g_lane[0].u_lane.u_vfilter.u_gate_taps      0.110        0.110   25         1             0.006         0.002
g_lane[1].u_lane.u_vfilter.u_gate_taps      0.110        0.110   25         1             0.006         0.002
u_rate.g_pass[0].u_gate_cost                0.007        0.007   96         7             0.007         0.001
u_src_store.u_gate_hold                     0.002        0.002   40         1             0.006         0.000
g_lane[1].u_lane.u_vector.u_gate_row        0.028        0.028   68         4             0.004         0.001
g_lane[0].u_lane.u_vector.u_gate_row        0.028        0.028   68         4             0.004         0.001
g_lane[3].u_lane.u_hfilter.u_gate_align     0.115        0.115   7          6             0.002         0.003
g_lane[3].u_lane.u_vector.u_gate_row        0.028        0.028   68         4             0.004         0.001
g_lane[2].u_lane.u_vector.u_gate_row        0.028        0.028   68         4             0.004         0.001
u_ref_load.u_gate_flag                      1.000        1.000   3          0             0.004         0.000
g_lane[0].u_lane.u_gate_step                0.007        0.007   147        7             0.002         0.001
g_lane[2].u_lane.u_gate_step                0.007        0.007   147        10            0.002         0.001
g_lane[2].u_lane.u_gate_walk                0.091        0.092   11         1             0.002         0.001
g_lane[3].u_lane.u_gate_step                0.007        0.007   147        6             0.002         0.001
u_ref_load.g_lane[2].u_gate_en              1.000        1.000   2          0             0.003         0.000
g_lane[1].u_lane.u_gate_step                0.007        0.007   147        10            0.002         0.001
u_ref_load.g_lane[0].u_gate_en              1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[1].u_gate_en              1.000        1.000   2          0             0.003         0.000
u_ref_load.g_lane[3].u_gate_en              1.000        1.000   2          0             0.003         0.000
g_lane[0].u_lane.u_hfilter.u_gate_align     0.115        0.115   7          1             0.002         0.001
g_lane[2].u_lane.u_hfilter.u_gate_align     0.115        0.115   7          1             0.002         0.001
g_lane[3].u_lane.u_gate_walk                0.091        0.092   11         1             0.002         0.001
g_lane[0].u_lane.u_gate_walk                0.091        0.092   11         1             0.002         0.001
g_lane[1].u_lane.u_gate_walk                0.091        0.092   11         1             0.002         0.001
g_lane[1].u_lane.u_hfilter.u_gate_align     0.115        0.115   7          1             0.002         0.000
g_lane[1].u_lane.u_vector.u_gate_gradient   0.007        0.007   84         4             0.001         0.001
g_lane[0].u_lane.u_vector.u_gate_gradient   0.007        0.007   84         4             0.001         0.001
g_lane[2].u_lane.u_vector.u_gate_gradient   0.007        0.007   84         4             0.001         0.001
g_lane[3].u_lane.u_vector.u_gate_gradient   0.007        0.007   84         4             0.001         0.001
g_lane[3].u_lane.u_satd.u_gate_valid        1.000        1.000   1          0             0.002         0.000
g_lane[0].u_lane.u_satd.u_gate_valid        1.000        1.000   1          0             0.002         0.000
g_lane[2].u_lane.u_satd.u_gate_valid        1.000        1.000   1          0             0.002         0.000
g_lane[1].u_lane.u_satd.u_gate_valid        1.000        1.000   1          0             0.002         0.000
g_lane[3].u_lane.u_gate_first               0.086        0.086   4          1             0.001         0.000
u_compare.g_corner[1].u_gate_corner         0.005        0.005   36         4             0.001         0.000
g_lane[0].u_lane.u_gate_first               0.086        0.086   4          1             0.001         0.000
g_lane[2].u_lane.u_gate_first               0.086        0.086   4          1             0.001         0.000
g_lane[1].u_lane.u_gate_first               0.086        0.086   4          1             0.001         0.000
u_compare.g_corner[0].u_gate_corner         0.005        0.005   36         3             0.001         0.000
g_lane[1].u_lane.u_gate_third               0.086        0.086   2          1             0.000         0.000
u_seq.u_gate_steps                          0.007        0.007   32         4             0.000         0.000
u_compare.u_gate_cost                       0.008        0.008   24         1             0.001         0.000
g_lane[3].u_lane.u_vector.u_gate_candidate  0.007        0.007   22         1             0.001         0.000
u_compare.g_corner[2].u_gate_corner         0.003        0.004   36         4             0.000         0.000
g_lane[1].u_lane.u_vector.u_gate_candidate  0.007        0.007   22         1             0.000         0.000
g_lane[2].u_lane.u_vector.u_gate_candidate  0.007        0.007   22         1             0.000         0.000
g_lane[0].u_lane.u_vector.u_gate_candidate  0.007        0.007   22         1             0.000         0.000
u_regs.u_gate_ack                           0.107        0.107   1          0             0.000         0.000
u_regs.u_gate_req                           0.254        0.107   1          0             0.000         0.000
u_seq.u_gate_jobs                           0.003        0.003   32         1             0.000         0.000
g_lane[3].u_lane.u_gate_third               0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_second              0.086        0.086   2          0             0.000         0.000
g_lane[1].u_lane.u_gate_second              0.086        0.086   2          0             0.000         0.000
g_lane[2].u_lane.u_gate_third               0.086        0.086   2          0             0.000         0.000
g_lane[3].u_lane.u_gate_second              0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_second              0.086        0.086   2          0             0.000         0.000
g_lane[0].u_lane.u_gate_third               0.086        0.086   2          0             0.000         0.000
u_seq.u_gate_stall                          0.002        0.002   32         1             0.000         0.000
u_regs.u_gate_ctrl                          0.128        0.054   3          0             0.000         0.000
u_regs.u_gate_event                         0.055        0.055   2          0             0.000         0.000
u_regs.u_gate_enable                        0.054        0.055   1          0             0.000         0.000
u_regs.u_gate_ctrl_hold                     0.126        0.053   1          0             0.000         0.000
u_regs.u_gate_err                           0.003        0.001   2          0             0.000         0.000
u_regs.u_gate_hold                          0.002        0.001   2          0             0.000         0.000
g_lane[1].u_lane.u_read.u_gate_stalled      0.002        0.002   1          0             0.000         0.000
u_src_store.u_gate_prev                     0.002        0.002   1          0             0.000         0.000
g_lane[3].u_lane.u_read.u_gate_stalled      0.002        0.002   1          0             0.000         0.000
g_lane[0].u_lane.u_read.u_gate_stalled      0.002        0.002   1          0             0.000         0.000
g_lane[2].u_lane.u_read.u_gate_stalled      0.002        0.002   1          0             0.000         0.000
==========================================  ===========  ======  =========  ============  ============  ==========
