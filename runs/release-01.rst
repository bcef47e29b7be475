release-01: release sign-off of both levels
===========================================

``signoff run signoff/NAME.toml --release`` ran at the tile and then at the
top, in the clone of signoff-03 (commit 772f51f) on the databases that
``make signoff`` had just built and signed off there, with the locked limits
beside the clone. Each run wrote into a folder of its own
(``--out build/release/NAME``), so the signoff-03 reports stayed in place for
the top's levels check. The tile's run took 14 minutes and the top's 26,
most of it the top's DRC deck.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true`` and verdict PASS. The figures equal those
of signoff-03. At a release the tile's own bench does not count, so the tile's
mutants rest on the top bench alone:

==========================  ==================  ==================
tile mutants                signoff-03          release-01
==========================  ==================  ==================
all (bar 26 of 30)          29 of 30            28 of 30
control (bar 14 of 20)      19 of 20            19 of 20
survivors                   4, 102              4, 8, 102
==========================  ==================  ==================

Survivor 8 inverts a pass-through bit in every tile, which cancels in each
column at the top's pins. tb/README.rst lists it with the others.

signoff/pending holds one row, ``top_global_route``, a key of the project's own
(two tracks of global-route overflow at the top, top-grt-02). The command
judges no check under it, and the release passed with it listed. The DRC deck
ran on 36 of the tile's 100 windows and 422 of the top's 2,107, as the command
draws them, and the memories are black boxes with typical-only views, so
every figure that touches them is an estimate.
