top-signoff-01: first whole sign-off run of the top
===================================================

``signoff run signoff/ptr_top.toml --record`` on the final database of
top-route-01, after the tile's whole run had passed on the same tile GDS. It
took 1 h 0 min 37 s and 10.6 GB at most, most of it in drc (3,630 s).

.. code-block:: text

   FAIL  crossings    5 of 7 items passed, 138 s
   FAIL  ir           0 of 2 items passed, 932 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 3630 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL ptr_top (not signed off): 27 passed; failed: crossings, ir

Sign-off's slack at its own extraction (ns):

======  ========  ========  ========  ========
mode    setup SS  hold SS   hold TT   hold FF
======  ========  ========  ========  ========
func    +0.081    +0.027    +0.015    +0.009
shift   +1.167    +0.027    +0.015    +0.009
======  ========  ========  ========  ========

Paths that touch the memories rest on their typical-only views, and the tiles
are timed by their Liberty views, so these slacks are estimates and flat timing
was not run. Power on the workload is 266.1 mW, of which 251.4 mW is in the
macros (the tiles at their own run's 13.38 mW each, the memories at the
specification's figures).

The failures, each listed in signoff/pending:

- ``crossings:reset/rst_n``: chains 82 and 83 end on the first stage of the
  reset synchronizers (``u_core_reset_sync.first_stage_n`` feeds
  ``scan_out[82]``, ``u_ring_reset_sync.first_stage_n`` feeds
  ``scan_out[83]``). The stitching must end those chains on another register.
- ``crossings:other/rst_n``: the shift-mode entry matches nothing, because
  sign-off does not search mode shift.
- ``ir``: 4.77% on VDD and 4.67% on VSS against the top's 2.0%, both worst at
  (142.8, 415.0) um in the north margin, above the last row of bumps
  (y = 382 um for VDD, 407 um for VSS).

None of these was fixed in this session.
