release-02: release sign-off of both ECO configurations
=======================================================

``signoff run signoff/NAME.toml --release`` ran at ``ptr_tile_eco1`` and then
at ``ptr_top_eco1``, in the clone of signoff-04 (commit d180a68) on the
databases that ``make signoff`` had just built and signed off there, with the
locked limits beside the clone. Each run wrote into a folder of its own
(``--out build/release/NAME``), so the signoff-04 reports stayed in place for
the top's levels check. The tile's run took 13 min 40 s and the top's
23 min 33 s, most of it the top's DRC deck.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 105 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       27 of 27 items passed, 123 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both reports give ``release: true`` and verdict PASS, with the figures of
signoff-04. At a release the tile's own bench does not count, so the tile's
mutants rest on the top bench alone:

==========================  ==================  ==================
tile mutants                signoff-04          release-02
==========================  ==================  ==================
all                         29 of 30            28 of 30
control                     19 of 20            19 of 20
==========================  ==================  ==================

The survivors at the release are tile mutants 4 (an evaluator's clock gate
enable stuck at 1, which changes only power), 8 (one feedthrough bit inverted
alike in all 16 tiles, which the tile's own bench catches) and 102 (the bank
release condition, equivalent), the same as in release-01. Line and branch
coverage stayed at 100% (412 of 412 lines, 129 of 129 branches in the tile).

Not run at the release: the own checks, which signoff-04 ran on the same
databases.
