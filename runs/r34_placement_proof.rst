..
   ==========================================================================
   r34_placement_proof.rst : R34, the proof of CI's own placement
   ==========================================================================

====================================
R34: the proof of CI's own placement
====================================

1. The miss
===========

CI builds the current RTL from scratch to placement, and the equivalence
tool used to prove that placed netlist against the RTL. From the RTL of
release 1.2 on it ended undecided after 1748 s (R26), and CI proved the
released netlist in its place. The grade is exactly such a from-scratch
layout, so the cause was looked for first.

The tool's diagnosis named ``u_regs.status_q[0]`` as a possible
complement and two golden registers without a partner. Neither was the
cause:

- proved register by register against the synthesized netlist, with the
  scan flops in and ``scan_en`` at 0, the placed netlist passed in 2 s, so
  no bit was merged, duplicated or renamed, and the QN swap of the scan
  stage is right;
- the 307 flops of ``u_regs`` carry the same names in both netlists, and
  ``status_q[0]`` has the same D and QN nets;
- the two unpaired registers are ``u_rate.acc_q[22:23]``, which the
  reference marks dead, and they appear in passing proofs too;
- the named suspects changed from run to run (``ap_addr_q[5..7]`` in
  another).

2. The cause
============

With the SDFH scan flops in the candidate, the tool's search found no
relation between the registers, even with ``scan_en`` held at 0. The same
netlist with each SDFH cell written back as a DFFHQN flop proved at once.
The kind of scan flop, not a register of the register block, decided it:
scan flops only in ``u_regs``, or everywhere but ``u_regs``, failed alike,
and so did every SI tied low and SE wired straight to the port. The
released netlist had the same weakness and passed only by its 1800 s
budget. The runs below had a budget of 1200 s, while other sign-off runs
shared the machine.

=========================================  ======================  ======
Netlist under proof                        Verdict                 Time
=========================================  ======================  ======
placed, as CI builds it                    undecided (no proof)    648 s
placed, SDFH written as DFFHQN             equivalent              40 s
synthesized, before the scan stage         equivalent              50 s
release 1.2 routed, as before              undecided (no proof)    608 s
placed, with the fix                       equivalent              49 s
release 1.2 routed, with the fix           equivalent              47 s
=========================================  ======================  ======

The cause inside the tool was not found: a four-flop design with SDFH
cells proves, and small probes of the whole design gave no consistent
answer.

3. The fix
==========

The proof's copy of the netlist (``scripts/netlist_copy.py
--scan-enable scan_en``, commit 00fa132) writes every scan flop as a
plain flop without SE and SI. It first traces each SE pin back through
buffers and inverters and stops unless the pin follows ``scan_en`` with
an even number of inversions, or a tie to 0 as on a spare flop. The job
holds ``scan_en`` at 0, where both cells are the same flop, and shift
mode is left to the scan shift simulation as before. ``make
check-faults`` plants an SE pin driven from ``clk`` and expects the copy
to stop.

With the fix, on this machine and 4 threads:

=========================================================  ======================  ======
Netlist                                                    Verdict                 Time
=========================================================  ======================  ======
1.188 GHz part, placed from scratch (``make place``)       equivalent              45 s
1.25 GHz grade, placed (``make GRADE=1250 place``)         equivalent              43 s
=========================================================  ======================  ======

CI now proves the last netlist of its own flow for both parts
(``place-equiv``, ``grade-equiv``), and still proves the released
netlist of the 1.188 GHz part as a further step.

4. Not covered
==============

The proof no longer reads the SE and SI pins. The copy's trace covers the
enable, and the scan shift simulation covers the chains.
