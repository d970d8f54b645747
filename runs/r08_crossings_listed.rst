..
   ==========================================================================
   r08_crossings_listed.rst : structure and crossings with their entries
   ==========================================================================

=======================================
R08 Structure and crossings listed
=======================================

After R07 the configuration named each crossing with its scheme (the two
reset pins into their synchronizers, the request, acknowledge and reset
state through two-stage synchronizers, and the CTRL and snapshot holding
registers as data qualified by them) and allowed the 30 unread AHB-Lite
inputs. ``signoff run --only structure,crossings`` on the R07 layout
(commit 72ba400) then gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    8 of 8 items passed, 73 s
         note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The check holds the structure of the crossing, not the stability of the
held data while a domain resets. The bench's ``rst_both`` run sweeps the
compute reset over every cycle of a round trip and checks CTRL against
STATUS.ENABLED after each, which a zero-delay simulation can show only as
a clean old or new value.
