..
   ==========================================================================
   r03_vector_overflow.rst : bench finding on the subblock vector width
   ==========================================================================

==============================
R03 Subblock vector overflow
==============================

The smoke run of the bench failed on its directed extreme-vector cases
(tags 26 and 27: 8x32, 4-parameter, CPMVs (-131072, -131072) and
(-131072, 131071), and the mirror case):

.. code-block:: text

   field cost: got 16372, expected 4

The unrounded vector of the last subblock row is -142,605,856, which needs
29 bits signed, and the lane held it in 28. The wrapped vector pointed at
the far window edge and added 2 x 8,184 of SATD. A copy of the model that
wraps at 28 bits reproduced the RTL exactly, also on random job 37 of seed
26. The sums and walk registers were widened by one bit, and all twelve
runs passed (sign-off bench run, 100 s with the build). The specification
now gives the 29-bit bound with this example.
