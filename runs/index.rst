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
A dash marks a figure that the stage does not give. The slack of R07 and
R09 to R11 is the sign-off command's, on extracted parasitics, and their DRC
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
====  ===================  =========  ===============  =======  =====  =====  ========  ===  ========  ==============================
