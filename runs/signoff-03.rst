signoff-03: full rebuild and sign-off with the locked limits judged
====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 772f51f, with an
empty build folder and the locked limits beside the clone, so that the lock
check had the locked files to compare. It built both levels from RTL to GDS
with their views, ran the sign-off command on the tile and then on the top
against the committed record (runs/signoff.csv, written by record-01 in the
working build from the same commit's scripts), then the own checks and the
hand-off check. It ended with exit status 0 after 43 min 14 s, at most 11.3 GB
in one process.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals are the outline of RTL freeze (die area) at both levels and the
bench's bin overhead and bus latency at the top. Every figure of the record
came out equal to record-01, because the clone rebuilt the same layouts.

What changed since signoff-02
-----------------------------

- The divider's quotient registers are declared from bit 0 and the
  ``[[retimed]]`` entry is gone (tile-signoff-3).
- The scan chains are walked from north to south, as the stitch script meant
  to (top-grt-02).
- The top floorplan has the drain region, the copies' enable gates in their
  regions and the pixel ports between the pixel memories (top-grt-02).
- ``make signoff`` judges the record and no longer writes it, and it runs the
  top's scan shift and the hand-off check as well.

==============================  ===============  ===============
figure                          signoff-02       signoff-03
==============================  ===============  ===============
tile setup, SS                  +48.4 ps         +45.3 ps
tile hold, FF                   +8.2 ps          +9.0 ps
tile cells placed               33,382           32,218
tile wire length                278,529 um       197,448 um
tile power, TT                  13.22 mW         12.48 mW
top setup, SS                   +89.2 ps         +37.1 ps
top hold, FF                    +14.7 ps         +17.9 ps
top power, TT                   263.5 mW         251.0 mW
top IR drop, VDD and VSS        0.99%, 1.72%     0.94%, 1.59%
top global route overflow       8 tracks         2 tracks
flat setup SS, hold FF          +46.0, +9.0 ps   +36.2, +9.0 ps
clk skew, SS and FF             88.1, 58.2 ps    41.8, 41.7 ps
lock, goals, record             N/A              judged, PASS
==============================  ===============  ===============

The top's setup fell with its new placement. Its worst path is inside the
setup unit (``s5_dx`` to ``s6_qx``). The skew fell with the rebuilt layouts of both
levels. We have not traced which change of the trees gave it.

Own checks
----------

::

   SCAN PASS: 5 chains, 6353 flops
   SCAN PASS: 4 chains, 5050 flops, 80 tile chains connected
   XCHECK PASS
   PASS  register file area share   1233.9 of 5053.5 um2 under u_pixel_rf: 24.4% (limit under 50%)
   PASS  SLVT share of cells        1790 of 32218 cells: 5.6% (limit 32%)
   PASS  channels between tiles     9.840 to 9.840 um (limit 10 um), rows north to south, columns west to east
   PASS  bus pins over tile pins    1040 pins, largest x offset 0.000 um (limit 0.001 um)
   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        224.1       0.0      9.0       0.0  met
   func   SS         36.2       0.0     29.7       0.0  met
   shift  FF       1546.3       0.0      9.0       0.0  met
   shift  SS       1184.7       0.0     29.7       0.0  met
   PASS  flat timing
   SS  clk skew   41.8 ps (limit 100): top 4893 registers late 462.1 to 499.7 ps, tile 98272 registers late 458.0 to 488.3 ps; met
   PASS  clk skew
   PASS  SS  port budgets: 16 checks on 1,497 ports
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff

Not checked in this run: the fault targets of the own checks, which ran in
own-checks-01, scan-shift-top-01 and handoff-01. The memories are black boxes
with typical-only views, so every figure that touches them is an estimate.
