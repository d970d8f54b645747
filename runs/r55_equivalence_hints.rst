..
   ==========================================================================
   r55_equivalence_hints.rst : R55, equivalence proof with synthesis hints
   ==========================================================================

==============================================================
R55: the equivalence proof with the synthesis stages as hints
==============================================================

1. The undecided proof
======================

The equivalence proof of the derivative's routed netlist against its RTL
(``make equiv LEVEL=ame_2lane``) ended undecided at its budget of 1800 s
in R53. Three compare points stayed open, bits 27 to 29 of lane 0's
vertical filter sum, with cones of 4,163 to 5,790 gates over 146 to 176
inputs and registers:

.. code-block:: text

   diagnosis: not decided (budget-exhausted): _4975_[27]:data (4163 gates over 146 inputs
              and registers), _4975_[28]:data (4977 gates over 161 inputs and registers),
              _4975_[29]:data (5790 gates over 176 inputs and registers)
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 3 compare points are not decided:
            _4975_[27]@1, _4975_[28]@1, _4975_[29]@1

A longer budget did not help. With 5400 s, the proof of the routed
netlist was still searching when it was stopped at 3,180 s, and that of
the placed netlist at 1,680 s. The last progress lines of the two runs
were:

.. code-block:: text

   the search is at work, 3180 s of 5400
   the search is at work, 1680 s of 5400

2. The fix
==========

Synthesis now writes its inner stages to ``synth_stages/`` beside the
netlist, and the proof job copies them into its inputs and takes them as
hints (commit dc7f18a, tools README, sections 3 and 6). The hints only
guide the search, and nothing in them is taken as proved. Writing the
stages leaves the netlist unchanged, and both levels' netlists stayed
byte-equal. The derivative's netlist has the same SHA-256 (6afa5c17) as
the one judged in R53.

3. Result
=========

Every netlist was proved equivalent in under half a minute, as given in
the following table.

======================  ===============================  ================
Netlist                 Before                           With the hints
======================  ===============================  ================
derivative, placed      open at 1,680 s of 5,400,        equivalent, 16 s
                        stopped
derivative, routed      INCONCLUSIVE after 1,800 s,      equivalent, 17 s
                        open at 3,180 s of 5,400
part, routed            equivalent (R45)                 equivalent, 27 s
======================  ===============================  ================

The routed netlist of the derivative gave:

.. code-block:: text

   No difference was found.
   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming
            inputs held at constants: scan_en=0; ...
   equiv: passed in 17 s

The derivative's routed DEF was the one of R53 (SHA-256 94adc254).

4. Not checked
==============

The job with hints was run once on a copy of the derivative's placed
netlist with one inverter (``_2188_``) turned into a buffer: it ended
``NOT-EQUIVALENT (exit 1)``, so the hints do not let a difference pass.
This trial is not a make target. Sign-off's own
equivalence group (``equiv``) passed on the derivative in its whole run
(R57), and the project's proof of its routed netlist passed there too.
