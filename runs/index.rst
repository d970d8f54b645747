..
   ==========================================================================
   index.rst : table of Moulins-AME runs
   ==========================================================================

=================
Moulins-AME runs
=================

Each run that decided something is listed in the following table, with its
record. Slack is at SS for setup and at FF for hold, in ps, on ``clk``.
Overflow is the global-route overflow, and DRC the router's violations.
A dash marks a figure that the stage does not give. The slack of R07,
R09 to R11, R16 to R20, R23 to R29, R32 and R35 onward is the sign-off command's, on extracted parasitics, and their DRC
count is that of the KLayout deck's rules that stock blocks do not break.
Areas are standard cells without macros, in um2.

====  ===================  =========  ===============  =======  =====  =====  ========  ===  ========  ==============================
Run   Name                 Commit     Stage reached    WNS      TNS    Hold   Overflow  DRC  Area      Record
====  ===================  =========  ===============  =======  =====  =====  ========  ===  ========  ==============================
R01   first synthesis      31caf14    synthesis        --       --     --     --        --   8,418     ``r01_first_synthesis.rst``
R02   upright, 50%         f46d0bb    detailed place   +10.7    0      +3.8   --        --   10,182    ``r02_first_placement.rst``
R03   vector overflow      6e98744    RTL bench        --       --     --     --        --   --        ``r03_vector_overflow.rst``
R04   first mutants        31caf14    RTL mutants      --       --     --     --        --   --        ``r04_first_mutants.rst``
R05   lying south band     1e96dff+   detailed place   +11.3    0      +3.8   --        --   10,062    ``r05_lying_macros.rst``
R06   stacked columns      c287af3    detailed place   +9.5     0      +3.5   0 (GR)    --   10,112    ``r06_stacked_columns.rst``
R07   first sign-off       b58acce    GDS, sign-off    +25.2    0      +4.7   0         118  10,523    ``r07_first_signoff.rst``
R08   crossings listed     72ba400    sign-off groups  --       --     --     --        --   --        ``r08_crossings_listed.rst``
R09   denser straps        46663bd    sign-off groups  +17.8    0      +7.8   0         0    10,484    ``r09_grid_and_scan_enable.rst``
R10   sign-off pass        a1f7fc1    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r10_signoff_pass.rst``
R11   clean rebuild        0e7ed5c    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r11_clean_rebuild.rst``
R12   outline goal         8017d89    sign-off groups  --       --     --     --        --   10,484    ``r12_outline_goal.rst``
R13   feed points          8017d89    sign-off ir      --       --     --     --        --   10,484    ``r13_feed_points.rst``
R14   gating bench         fc79588    RTL mutants      --       --     --     --        --   --        ``r14_gating_and_stall.rst``
R15   hand-off views       f5272d1    hand-off views   +13.7    0      +8.6   --        --   --        ``r15_handoff_views.rst``
R16   release bars, try    2003fc1    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r16_release_trial.rst``
R17   whole run, draw 5    42f86d9    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r17_whole_run_seed5.rst``
R18   whole run, draw 6    2d7c19b    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r18_release_signoff.rst``
R19   release bars         2d7c19b    GDS, sign-off    +17.8    0      +7.8   0         0    10,484    ``r18_release_signoff.rst``
R20   spare cells          83128df+   GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r20_spare_cells.rst``
R21   survivors            1746461    RTL mutants      --       --     --     --        --   --        ``r21_survivors.rst``
R22   DRC window union     0ef3387    sign-off drc     --       --     --     --        0    10,582    ``r22_drc_windows.rst``
R23   whole run, failed    0ef3387    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r23_release_1_1.rst``
R24   whole run, draw 7    934d962    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r23_release_1_1.rst``
R25   release bars         934d962    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r23_release_1_1.rst``
R26   metal-only change    e4108a6    GDS, sign-off    +17.8    0      +7.8   0         --   10,582    ``r26_release_1_2.rst``
R27   whole run, failed    0e5697c    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r26_release_1_2.rst``
R28   whole run, draw 27   54798fc    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r26_release_1_2.rst``
R29   release bars         54798fc    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r26_release_1_2.rst``
R30   DRC windows, change  54798fc    sign-off drc     --       --     --     --        0    10,582    ``r26_release_1_2.rst``
R31   grade, tool pins     d18d19a+   GDS, sign-off    +16.4    0      +9.0   0         --   10,686    ``r31_grade_1250.rst``
R32   grade, slot pins     d18d19a    sign-off groups  +20.4    0      +7.4   0         --   10,801    ``r31_grade_1250.rst``
R33   grade, effort probe  d18d19a+   global route     +10.5    0      --     0         --   10,642    ``r31_grade_1250.rst``
R34   placement proof      00fa132    proof            --       --     --     --        --   --        ``r34_placement_proof.rst``
R35   grade, whole run     9212ad3    GDS, sign-off    +20.4    0      +7.4   0         0    10,801    ``r35_release_1_3.rst``
R36   grade, draw 41       997ada4    GDS, sign-off    +20.4    0      +7.4   0         0    10,801    ``r35_release_1_3.rst``
R37   part, draw 42        997ada4    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r35_release_1_3.rst``
R38   grade, release bars  997ada4    GDS, sign-off    +20.4    0      +7.4   0         0    10,801    ``r35_release_1_3.rst``
R39   part, release bars   997ada4    GDS, sign-off    +17.8    0      +7.8   0         0    10,582    ``r35_release_1_3.rst``
R40   grade DRC windows    997ada4    sign-off drc     --       --     --     --        0    10,801    ``r35_release_1_3.rst``
R41   1.2 power baseline   54798fc    sign-off power   --       --     --     --        --   10,582    ``r41_power_baseline.rst``
R42   1.4 attempt 1        de0eee6+   GDS, power       +18.1    0      +5.5   0         --   11,692    ``r45_release_1_4.rst``
R43   1.4 attempt 2        de0eee6+   global route     --       --     --     1 edge    --   --        ``r45_release_1_4.rst``
R44   1.4 attempt 3        ff4e054    GDS, power       +10.9    0      +8.5   0         --   11,635    ``r45_release_1_4.rst``
R45   1.4, draw 51         b1e6a65    GDS, sign-off    +17.5    0      +5.4   0         0    11,635    ``r45_release_1_4.rst``
R46   grade, draw 53       997ada4    GDS, sign-off    +20.4    0      +7.4   0         0    10,801    ``r45_release_1_4.rst``
R47   1.4 DRC draws        b1e6a65    sign-off drc     --       --     --     --        0    11,635    ``r45_release_1_4.rst``
R48   1.4 release bars     b1e6a65    GDS, sign-off    +17.5    0      +5.4   0         0    11,635    ``r45_release_1_4.rst``
R49   grade release bars   997ada4    GDS, sign-off    +20.4    0      +7.4   0         0    10,801    ``r45_release_1_4.rst``
R50   1.4 DRC windows      b1e6a65    sign-off drc     --       --     --     --        0    11,635    ``r45_release_1_4.rst``
R51   2-lane first layout  1e92382    GDS              +19.6    0      +8.0   0         --   6,524     ``r51_derivative_size.rst``
R52   2-lane budgets       1e7005f    floorplan check  --       --     --     --        --   --        ``r52_lane_budgets.rst``
R53   2-lane sign-off      67f5add    sign-off groups  +24.1    0      +8.1   0         --   6,585     ``r53_derivative_first_signoff.rst``
R54   1.4 DRC windows      b1e6a65    sign-off drc     --       --     --     --        0    11,635    ``r54_drc_windows.txt``
R55   proof with hints     dc7f18a    proof            --       --     --     --        --   --        ``r55_equivalence_hints.rst``
R56   1.4 survivors        c9154f5    gating bench     --       --     --     --        --   --        ``r56_survivors.rst``
R57   2-lane whole run     c9154f5    GDS, sign-off    +24.1    0      +8.1   0         0    6,585     ``r57_release_1_5.rst``
R58   part whole run       c9154f5    GDS, sign-off    +17.5    0      +5.4   0         0    11,635    ``r57_release_1_5.rst``
R59   2-lane release bars  c9154f5    sign-off         +24.1    0      +8.1   0         0    6,585     ``r57_release_1_5.rst``
R60   part release bars    c9154f5    sign-off         +17.5    0      +5.4   0         0    11,635    ``r57_release_1_5.rst``
R61   2-lane DRC windows   c9154f5    sign-off drc     --       --     --     --        0    6,585     ``r61_drc_windows.txt``
R62   1.5 survivors        1802c84    mutants, faults  --       --     --     --        --   --        ``r62_survivors.rst``
R63   1.4 area baseline    b1e6a65    area tables      --       --     --     --        --   11,635    ``r63_area_baseline.rst``
R64   area attempts        adfae60    global route     +2.5     0      +7.5   0         --   10,943    ``r64_area_attempts.rst``
R65   1.6 whole run        5d7c7d4    GDS, sign-off    +9.0     0      +7.0   0         0    11,042    ``r65_release_1_6.rst``
R66   1.6 release bars     5d7c7d4    sign-off         +9.0     0      +7.0   0         0    11,042    ``r65_release_1_6.rst``
R67   1.6 DRC windows      5d7c7d4    sign-off drc     --       --     --     --        0    11,042    ``r67_drc_windows.txt``
R68   1.6 survivors        e9b316b    mutants, faults  --       --     --     --        --   --        ``r68_survivors.rst``
R69   1.7 candidates       5f34a1f    estimates        --       --     --     --        --   10,020    ``r69_area_candidates.rst``
R70   1.7 changes          5a2211b    GDS, timing      +8.2     0      +9.6   0         --   9,568     ``r70_architecture.rst``
R71   1.7 first whole run  5cce472    GDS, sign-off    +8.2     0      +9.6   0         0    9,568     ``r72_release_1_7.rst``
R72   1.7 whole run        c1f8492    GDS, sign-off    +15.9    0      +10.1  0         0    9,573     ``r72_release_1_7.rst``
R73   1.7 release bars     c1f8492    sign-off         +15.9    0      +10.1  0         0    9,573     ``r72_release_1_7.rst``
R74   1.7 DRC windows      c1f8492    sign-off drc     --       --     --     --        0    9,573     ``r74_drc_windows.txt``
R75   1.7 survivors        5d46267    mutants, faults  --       --     --     --        --   --        ``r75_survivors.rst``
R76   1.7 at 800 ps        c1f8492+   sign-off timing  -26.1    -3687  +10.1  --        --   9,573     ``r76_gap_800.rst``
R77   1.8 attempts         789d883+   GDS, groups      +10.0    0      +5.6   0         --   9,797     ``r77_release_1_8.rst``
R78   1.8 part, first      1b4de3b    GDS, sign-off    +52.0    0      +5.6   0         0    9,797     ``r77_release_1_8.rst``
R79   1.8 grade, disk      1b4de3b    routing          --       --     --     --        --   --        ``r77_release_1_8.rst``
R80   1.8 part whole       9e889cd    GDS, sign-off    +52.0    0      +5.6   0         0    9,797     ``r77_release_1_8.rst``
R81   1.8 grade whole      9e889cd    GDS, sign-off    +10.0    0      +5.6   0         0    9,797     ``r77_release_1_8.rst``
R82   1.8 part bars        9e889cd    sign-off         +52.0    0      +5.6   0         0    9,797     ``r77_release_1_8.rst``
R83   1.8 grade bars       9e889cd    sign-off         +10.0    0      +5.6   0         0    9,797     ``r77_release_1_8.rst``
R84   1.8 DRC windows      9e889cd    sign-off drc     --       --     --     --        0    9,797     ``r84_drc_windows.txt``
R85   1.9 bench on 1.8     9e889cd    RTL bench        --       --     --     --        --   --        ``r85_release_1_9.rst``
R86   1.9 layouts          2a21388    GDS, groups      +58.9    0      +7.2   0         --   9,794     ``r85_release_1_9.rst``
R87   1.9 part whole       ef1500c    GDS, sign-off    +58.9    0      +7.2   0         0    9,794     ``r85_release_1_9.rst``
R88   1.9 grade whole      ef1500c    GDS, sign-off    +16.9    0      +7.2   0         0    9,794     ``r85_release_1_9.rst``
R89   1.9 2-lane whole     a0203b2    GDS, sign-off    +22.9    0      +5.0   0         0    6,552     ``r85_release_1_9.rst``
R90   1.9 part bars        ab62dc3    sign-off         +58.9    0      +7.2   0         0    9,794     ``r85_release_1_9.rst``
R91   1.9 grade bars       ab62dc3    sign-off         +16.9    0      +7.2   0         0    9,794     ``r85_release_1_9.rst``
R92   1.9 2-lane bars      ab62dc3    sign-off         +22.9    0      +5.0   0         0    6,552     ``r85_release_1_9.rst``
R93   1.9 DRC windows      ab62dc3    sign-off drc     --       --     --     --        0    9,794     ``r93_drc_windows.txt``
====  ===================  =========  ===============  =======  =====  =====  ========  ===  ========  ==============================

R15's slack is the hand-off netlist's, timed again with the views' SPEF.
R31's figures are the flow's own at its route stage. R33 gives the probe
with a higher mapping effort; the probe without FAx1 reached +8.6 ps and
12,153 um2 at global route.

DRC window draws
================

Each whole run draws 107 of the die's 532 windows of about 10 um for the
deck, weighted by the signal wires in each; ``--seed`` gives another
draw. The draws of release 1.0 are listed in the following table. Their
union, computed later by ``make drc-union``, covered 232 of the 444
windows that hold layout (52%).

=========  ===========================  =========
Draw       Runs                         Result
=========  ===========================  =========
default    R07 (118 markers), R09,      0 since
           R10, R16, R19                R09
2, 3, 4    R11 (``--only drc``)         0
5          R17                          0
6          R18                          0
=========  ===========================  =========

The draws of release 1.1, on the spare layout, and their union are
listed in the R22 record.

The draws of release 1.2, and the windows of its changed wires, are
listed in the R30 record (section 6 of ``r26_release_1_2.rst``).

The draws of the 1.25 GHz grade and their union are listed in the R40
record (section 5 of ``r35_release_1_3.rst``, ``runs/r40_drc_windows.txt``).

The draws of release 1.4 and their union are listed in the R50 record
(section 5 of ``r45_release_1_4.rst``, ``runs/r50_drc_windows.txt``).
R42 to R44 give the flow's own timing at its last stage and sign-off's
power; R46 made the grade from b1e6a65 in a checkout of 997ada4.
R51 is the first layout of the two-lane derivative, with the flow's own
timing after detailed routing and the area of its routed cells before
the spares.
R54, R61 and R67 are unions of DRC draws (``make drc-union``); R54 starts from
R50's listing with ``--earlier``, since R50's run folders were gone.
R57 to R60 ran on clean clones of release 1.5's commit.
R64 gives attempt 2's flow figures at global route; the record lists
the other attempts and probes. R65 and R66 ran on a clean clone of
release 1.6's commit; R65 is open and R66 fails on the area goal.
R69 gives estimates only. R70 is the first layout of release 1.7's RTL
in its own tree, timed by sign-off's slack group. R71 to R73 ran on clean
clones; R71 failed on the project's floorplan check, and R72 and R73
are release 1.7.
R76 times release 1.7's layout at the grade's 800 ps, and its TNS is
sign-off's, in ps. R77 gives attempt 2's sign-off slack at 800 ps; R79
stopped in the flow on a full disk. From R78 on, one layout serves both
parts: the part's runs (R78, R80, R82) give slack at 842 ps and the
grade's (R81, R83) at 800 ps. R85 is the locked design bench's
``rst_compute`` run on release 1.8's RTL; R86 gives sign-off's slack at
842 ps for the part in the work tree, with the grade's and the
derivative's in the record. From R87 on, the part's runs give slack at
842 ps and the grade's at 800 ps; R87 failed on one planted fault
(section 4 of the record).
