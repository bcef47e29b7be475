signoff-05: first full rebuild of release 2.0, flat hold and bus input hold missed
===================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit f3a56d1, with an
empty build folder and the locked limits beside the clone. It built both
levels from RTL to GDS with their views, signed them off against the committed
record, ran the own checks and collected and checked the hand-off folder. It
took 47 min 46 s, at most 13.1 GB in one process, and ended with exit status 2.

Both levels signed off, with lock, goals (power and outline included) and
record judged, and with the figures of power-02:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The scan shift of both levels, the clock gate check (31 gates in the tile and
18 in the top, 5,822 and 2,843 registers behind them), the four-state reset
check and the target checks passed. Two own checks failed:

.. code-block:: text

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        258.8       0.0    -12.7    -872.5  missed
   FAIL  flat timing
   FAIL  FF  isp_bus_in*            input  hold                        222.1 ps at isp_bus_in[79]     budget      0 ps  slack     -3.9 ps
   FAIL  hand-off in build/handoff

Cause
-----

The same flat session in the working build, with every hold path listed, gave
303 failing endpoints at the bus feedthrough registers (``u_feedthrough``,
the bus from one tile row into the next), 7 at tiles' first scan registers
and two at top registers. The clock pins of the 16 tiles spread from 132 to
173 ps at FF. The tiles of column 1 came early (tile (1,1) at 132 ps under
tile (0,1) at 150 ps), so the bus from the later tile into the earlier one
lost hold. In release 1.1 the whole clock spread across tiles and top was
41.7 ps at FF, and now 81.5 ps. The top's tree builder ran with a skew bound of
60 ps, which 1.1's tree met with room, while the 2.0 tiles' gated branches
change the tiles' insertion and the top now has gated branches of its own.
The top's own sign-off reads the bus through the tiles' timing views and gave
+13.3 ps of hold, 26 ps more than flat timing. The hand-off check's miss at
``isp_bus_in[79]`` is the same kind of path at the north edge, read in the
block's own Liberty view.

Fix
---

The top's tree is now bounded to 25 ps of skew and its hold is repaired to a
35 ps margin (commit 02da606 of ``flow/ptr_top/config.mk``, tried first in a
copy of the top build):

==================================  ============  ============
top, figure                         signoff-05    fixed tree
==================================  ============  ============
tile clock pins at FF               132 to 173    148 to 166
flat hold at FF, func               -12.7 ps      +7.8 ps
flat setup at SS, func              +27.8 ps      +12.1 ps
clock spread across levels, SS      89.3 ps       77.4 ps
clock spread across levels, FF      81.5 ps       48.2 ps
top setup at SS (flow)              +57.5 ps      +12.1 ps
top hold at FF (flow)               +18.0 ps      +26.1 ps
global route overflow               15 tracks     8 tracks
==================================  ============  ============

The flat figures of the fixed tree were taken with the flow's own parasitics
of the top, not the sign-off's extraction. The run that signs the fix off is
recorded in release-03.
