top-place-04: soft blockages over whole channels (rejected)
===========================================================

To keep the collect logic out of the channel mouths we put a soft placement
blockage over each of the three channels between tile rows, from the array's
west halo to the east core edge. The tile was still the placeholder with real
pins and invented timing, so the figures are estimates.

The channels then had no room for the broadcast repeaters either. Repair put
3,015 of them in the south margin and 2,858 in the north margin, and the
broadcast followed them there (163 broadcast wires in the north margin at
x = 219 um, none before). Timing broke down on the detours:

.. code-block:: text

   worst slack max -440.9
   tns max -8881.1
   standard cells 40961, area 5043.3 um2, SLVT 6.5%

==============================  =============  =============
figure                          top-place-03   top-place-04
==============================  =============  =============
setup WNS, SS, placed (ps)      +74.6          -440.9
TNS (ps)                        0              -8,881.1
hold WNS (ps)                   +25.2          +25.2
overflow (tracks)               302            123
standard cells                  34,634         40,961
==============================  =============  =============

The overflow fell only because the wires moved into the margins, where they
still overflowed along the south edge. We kept the channels open for repeaters
and blocked only their west ends (top-place-05).
