..
   ==========================================================================
   r04_first_mutants.rst : first coverage and mutant run
   ==========================================================================

============================
R04 Coverage and mutants
============================

``signoff run --only coverage,mutants`` on the first full RTL gave 99.6% of
lines and 97.9% of branches, 27 of 30 mutants over all modules and 19 of
20 in control logic caught (3 min 53 s). Four mutants survived:

.. code-block:: text

   survivor 1: rtl/ame_rate.sv:54: u_rate.u_gate_rate.enable stuck at 1
   survivor 2: rtl/ame_compare.sv:140: '~stall' stuck at 1, in u_compare.u_gate_cost.enable
   survivor 25: rtl/ame_affine_vector.sv:224: bit 2 of a constant inverted in 'current_y < -25'sd2097160'
   survivor 110: rtl/ame_regs.sv:103: u_regs.ap_valid_q stuck at 1 in 'ap_valid_q & ~hrst'

Survivor 110 kept the first cycle of the error response on for any
captured address phase, including IDLE transfers to unmapped offsets. The
registers run now sends IDLE and BUSY transfers to an unmapped offset and
with a byte size, and it fails on that mutant (checked in the simulator on
a patched copy of the RTL).

The other three are listed as weaknesses, not answered by a test:

- Survivor 25 moves the clip threshold from -2,097,160 to -2,097,156
  eighths. Every vector in between rounds to -131,072 either way, so the
  mutant changes no result. The proof did not finish within its minute.
- Survivor 1 opens the rate register group's clock gate every cycle. The
  registers then take values that nothing reads before the next load.
- Survivor 2 ignores the stall at the cost register. The block holds one job
  at a time and pushes its result only after the last cost, so the queue
  cannot fill, and the stall cannot rise, while a job's pipeline is busy.
  The stall paths inside the lanes are kept because the stall must reach
  every pipeline register, but no port sequence exercises them mid-job.
