ports-01: three port rules of the top, release 2.3
==================================================

Simulation of release 2.2 against the interface specification showed three
rules broken at the top's ports. No pixel was wrong in any of them. We
repaired each at its cause in the top's RTL (plan, section Release 2.3) and
added a check for each to the top-level testbench. The bench already has 12
runs, the most that the sign-off command takes, so each check is a phase of
the run of its kind, beside two monitors that check every run.

Splat input past the 256th splat
--------------------------------

The port register and the skid register form a two-entry buffer in front of
the staging write, and ``splat_tready`` fell whenever the skid filled. The
255th and 256th splats of a bin waited there for their writes, which lose
every cycle to setup's reads of the same SRAM, so the 257th, which needs no
write, waited behind them. With 70 whole-bin splats ahead of the bin, setup
read through the bin's culled splats and the stream stood still for 250
cycles. The repair counts the splats at the port and discards those past the
256th there, with a pending bin end for a dropped last beat.

Core reset edge
---------------

``splat_tready`` and ``pixel_tvalid`` were registers that took the
synchronized reset at the same edge as the logic behind them, a cycle after
the reset had taken effect, so a beat could move at that edge into or out of
logic in reset. Both pins are now their registers ANDed with the synchronized
core reset. The ring ports pass the same check: the top ring node enters
reset three ring cycles after its port register.

Counter reads under the hold
----------------------------

A core reset under the hold clears the grant and both counters at one edge,
and in ``HELD`` the top ring node took node 0 reads without looking at the
grant, so a read could copy the counters as they cleared. The first repair
took such words only under the synchronized grant. The review of the plan
(design review, P1) showed that the grant synchronizer still shows a high
grant for up to two ring edges after the clear, and that a 4-cycle reset can
pass unseen, so the node now also samples the counters at every ring edge
under the grant and returns a sample only when the last two agree.

The runs
--------

The previous RTL (release 2.2) and the repaired RTL ran the same bench in the
project's simulator. On the previous RTL the three runs failed on every seed
from 1 to 20. The first errors of seed 1:

.. code-block:: text

   overflow    ERROR at 835.250 ns (cycle 835): bin 0 (3,4): splat 257, past the 256th,
               waited 2 cycles with splat_tready low
   core_reset  ERROR at 2071.250 ns (cycle 2071): pixel beat transferred at a clk edge
               after two edges with rst_n low, with the core in reset
   hold        ERROR at 28258.370 ns (cycle 28258): node 0 word 00010000 taken at ring
               edge 5 after the core reset took effect, with rst_n still low

=============  =========================================  ===============================
run            previous RTL, seed 1                       repaired RTL
=============  =========================================  ===============================
overflow       35 errors. Case A stalls 2 cycles. In the  BENCH PASS
               sweep, 40 to 69 whole-bin splats stall 2
               cycles, 70 stall 3 and then 247, 71
               stall 1, 72 to 90 none
core_reset     84 errors. 23 splat and 20 pixel beats      BENCH PASS
               moved in reset (16 to 29 and 17 to 22
               over seeds 1 to 20)
hold           27 errors. 26 reads taken during the        BENCH PASS
               reset, from ring edge 5 to 30
backpressure   3 errors (monitor of splats past 256)       BENCH PASS
sparse, bus    3 and 1 errors (reset level check)          BENCH PASS
=============  =========================================  ===============================

On the repaired RTL the 12 runs passed in the sign-off command's bench check,
8.2 s of simulation together (42 s with the build), and 120 runs of seeds 1 to
10 passed in the project's simulator. The overflow run now simulates 51 us
instead of 3 us.

Not checked
-----------

- The throughput bound with dropped splats, ``ceil(16/E)*N + D + 40``, is not
  measured by any run.
- The hold phase uses one reset length, 30 ring cycles, and its no-take window
  ends when ``rst_n`` rises, not when the core grants again. The overflow
  sweep's timing does not depend on the seed.
- Which of the count or 0 a read returns when it meets the clear is not
  narrowed by the bench, and a two-state simulation cannot show a mix of the
  two, which the counter samples exclude by design.
