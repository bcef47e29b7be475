counters-01: counter reads at the start of a hold, release 2.4
===============================================================

In release 2.3 the top ring node read the drop and bin counters through two
samples only in the middle of a hold. A node 0 read that entered from ``WAIT``
(the read that opens a hold when it is the kept word) took the counters
themselves at the ring edge at which it entered, and so did a read taken in
``HELD`` while ``status_prior`` still held a sample of an earlier hold. A core
reset clears the counters at a ``clk`` edge, and the grant synchronizer shows
the old grant for up to three ring edges after it, so such a read could
capture the counters as they cleared. In two-state simulation it returns the
count or 0. In silicon a capture within a fraction of a nanosecond of the
clear can give a mix of both values or leave its flops metastable.

Repair
------

The node now counts the samples taken under the current synchronized grant
(``grant_samples``, up to 2) and lets a node 0 read in only when two exist and
agree. A read that is not ready waits in ``WAIT``, and the read data come from
``status_sample`` alone, so no ring register loads from the counters (plan,
section Release 2.4). A kept node 0 read enters two ring cycles later than
before, at the third edge of the grant. The design review of the change found
no fault in the data rule and five faults in the documents (design review,
C1 to C6), all fixed in the documents.

Test
----

The hold run gains a last phase of 40 holds, each opened by a read of one
counter with a read of the other right behind it, while a core reset of 4 to
120 cycles clears both counts. Between holds the ring clock's phase moves by
up to 0.9 ns in 0.1 ns steps, so that the clear, which falls on the ``clk``
grid, lands at every position within the ring cycles around the reads'
entry. A monitor in every run takes each returned counter read back to its
entry edge (35 ring cycles before a receiver takes it) and fails it when it
returns 0 from a clear in the ring cycle before that edge, or when its value
is not what the counters held at the two edges before it (tb/README.rst,
section Counter reads under a core reset).

The 2.3 RTL and the repaired RTL ran the same bench in the project's
simulator. The hold run failed on 2.3 and passed on 2.4 for every seed from 1
to 20, and in Verilator for seeds 1 to 3. The first errors of seed 1 on 2.3:

.. code-block:: text

   ERROR at 28938.370 ns (cycle 28938): node 0 read of register 0x02 entered at ring edge 1413
         although the counters changed from 66 to 0 between edges 1411 and 1412
   ERROR at 33000.270 ns (cycle 33000): node 0 read of register 0x02 entered at ring edge 1616
         and returned 0, while the counters held 3 at edges 1614 and 1615

The phase's summary line, seed 1:

.. code-block:: text

   2.3  hold sweep: 40 holds, 80 counter reads, 15 entered less than a ring cycle after a clear
        and 16 less than a ring cycle before one, nearest clear 0.170 ns from an entry edge,
        15 returned 0 from a clear before entry, 28 did not return the value of the two edges
        before entry
   2.4  hold sweep: 40 holds, 80 counter reads, 16 entered less than a ring cycle after a clear
        and 11 less than a ring cycle before one, nearest clear 0.270 ns from an entry edge,
        0 returned 0 from a clear before entry, 0 did not return the value of the two edges
        before entry

==========================================  =================  =================
figure (seeds 1 to 20)                      2.3                2.4
==========================================  =================  =================
hold run                                    fails every seed   passes every seed
reads failing the clear rule, of 80         14 to 19           0
reads failing the two-edge rule, of 80      27 to 34           0
other 11 runs, seed 1                       pass               pass
==========================================  =================  =================

The phase takes the hold run in Verilator from about 1.5 s to 4.1 s, and the
whole bench to about 10 s for its 12 runs. The clear positions depend only on the ring edges, so
every seed meets the same ones and seeds vary only the traffic. Other runs
were not tried on seeds other than 1 with the new monitor.
