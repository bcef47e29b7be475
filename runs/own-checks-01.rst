own-checks-01: the own checks on bad inputs
===========================================

Each of our own sign-off checks ran once on the routed databases of
signoff-02 (commit 7a5087e) and once on a copy with one planted fault, to show
that it fails. The Makefile and scripts were those of commit 5bd13b0 with this
run's fault targets not yet committed (``5bd13b0+``). Every target ran with the
build folders pointed at a frozen copy of the signoff-02 build folders
(``SNAP``) and its output kept under ``build/fault-demo``:

::

   make TARGET TILE_BUILD=$SNAP/ptr_tile TOP_BUILD=$SNAP/ptr_top TOP_TILE_VIEWS=$SNAP/ptr_tile/views \
       CHECKS=build/fault-demo FLAT_SIGNOFF=build/fault-demo/none THREADS=3

We checked each target with ``make -n`` first, and none of them starts a stage
of the flow. ``check-tile`` has the placement as a prerequisite, so the
floorplan script ran by hand on the good DEF, and the new
``fault-floorplan-tile`` target reads the DEF where it lies. The other new
targets are ``fault-flat-timing`` and ``fault-skew``, which share one pair of
sessions. ``flat_session`` takes the SDC as an optional third argument for them.

Results
-------

===================  ============================  ================================  ===========================  ====================================
check                good input                    bad input                         expected failure             result on the bad input
===================  ============================  ================================  ===========================  ====================================
scan shift           SCAN PASS, 6,353 flops        chain 0 with the scan inputs of   chain 0 shifts out early     SCAN FAIL, 646 mismatches on chain 0
                                                   flops 100 and 700 exchanged
reset state of top   XCHECK PASS, 8,304 cycles     ``fifo_count`` of the pixel FIFO  ``pixel_tvalid`` unknown     XCHECK FAIL, 8,286 errors
                                                   without reset
floorplan and scan   13 passed                     south pin of ``isp_bus_out[5]``   bus offsets                  12 passed, 1 failed (bus offsets)
                                                   moved 72 nm east
tile layout targets  0 targets missed, SLVT 7.8%   every LVT cell renamed SLVT       SLVT share of cells          1 target missed, SLVT 100.0%
top layout targets   0 targets missed              staging memory 0 turned FN to N   memory orientation           1 target missed, pins face west
flat timing          PASS, SS setup +40.5 ps       ``clk`` period cut to 900 ps      func SS setup missed         -59.5 ps, TNS -179,335.8 ps, FAIL
skew                 PASS, 83.3 ps SS, 54.4 ps FF  limit cut from 100 to 50 ps       skew missed at both corners  83.3 and 54.4 ps missed, FAIL
===================  ============================  ================================  ===========================  ====================================

Every fault target exited 0, which means that its check failed and printed the
expected line. Every good run exited 0 with its check passing. The cheap checks
took under 6 s each. The fault run of flat timing (extraction of both levels
and two sessions) took 52 s, and the good run (extraction and four sessions)
106 s, each at most 2.8 GB.

Failing lines
-------------

Scan shift (``fault-scan-shift-tile``):

.. code-block:: text

   chain 0: scan inputs of u_pixel_rf/entry_red[14][3]$_DFFE_PP_ (_03679_) and u_resolve.bank_weight[1][14][9]$_DFFE_PP_ (_03743_) exchanged in build/fault-demo/fault-scan-shift-tile/ptr_tile.v
   ERROR: build/fault-demo/fault-scan-shift-tile/scan_shift_tb.sv:56: chain 0: scan_out is 1 after 935 shifts, before the chain's 1535 flops are filled
   ERROR: build/fault-demo/fault-scan-shift-tile/scan_shift_tb.sv:56: chain 0 position 100 (u_pixel_rf/entry_red[14][3]$_DFFE_PP_) holds x after 1535 shifts, expected 0
   chain 0 on clk: 1535 flops, 1631 shifts, 646 mismatches at scan_out
   SCAN FAIL: 32233 errors

Reset state of the top (``fault-xcheck-top``):

.. code-block:: text

   ERROR: scripts/xcheck_top_tb.sv:62: pixel_tvalid is x at core cycle 4
   ERROR: scripts/xcheck_top_tb.sv:62: pixel_tvalid is x at core cycle 5
   XCHECK FAIL: 8286 errors

Floorplan and scan targets (``fault-floorplan-tile``):

.. code-block:: text

   PASS  pin sides and layers   534 signal pins
   FAIL  bus offsets            130 bus bits, unequal: [5]
   PASS  bus band               19.9 um wide, from x = 69.9 um
   12 passed, 1 failed

Layout targets (``fault-targets-tile``, ``fault-targets-top``):

.. code-block:: text

   FAIL  SLVT share of cells        33382 of 33382 cells: 100.0% (limit 32%)
   1 targets missed
   FAIL  memory fakeram_256x128     u_splat_in.g_staging[0].u_sram.u_macro N at (1.152, 336.000) to (17.872, 420.000) um, north half wanted, array from x = 70.080 um, pins face ['west']
   1 targets missed

Flat timing (``fault-flat-timing``), the functional sessions at SS and FF with
the cut period:

.. code-block:: text

   mode   corner   WNS ps    TNS ps  hold ps  hold TNS  verdict
   func   FF        138.2       0.0      9.7       0.0  met
   func   SS        -59.5 -179335.8     24.0       0.0  missed
   FAIL  flat timing needs [('func', 'FF'), ('func', 'SS'), ('shift', 'FF'), ('shift', 'SS')], has [('func', 'FF'), ('func', 'SS')]
   FAIL  flat timing

The worst path is the tile's own, from ``u_resolve.stage0_weight[5]`` to
``u_resolve.stage1_remainder[0][18]`` in the tiles of column 0. The shift
sessions were left out, so the summary also fails for them. The target
therefore requires the ``missed`` verdict on the SS line, which only the setup
miss gives.

Skew (``fault-skew``), on the same two reports:

.. code-block:: text

   FF  clk skew   54.4 ps (limit 50): top 4893 registers late 266.4 to 309.7 ps, tile 98272 registers late 255.2 to 300.2 ps; missed
   SS  clk skew   83.3 ps (limit 50): top 4893 registers late 442.1 to 515.0 ps, tile 98272 registers late 431.7 to 485.7 ps; missed
   FAIL  clk skew

Flat figures against signoff-01
-------------------------------

The good flat run (``make flat-timing skew`` with the same overrides) passed:

==============================  ================  ================
figure                          signoff-01        own-checks-01
==============================  ================  ================
setup slack, func, SS           +46.0 ps          +40.5 ps
hold slack, FF                  +9.0 ps           +9.7 ps
setup slack, shift, SS          +1,151.1 ps       +1,140.0 ps
``clk`` skew, SS and FF         88.1 and 58.2 ps  83.3 and 54.4 ps
==============================  ================  ================

signoff-01 read the parasitics of the sign-off runs. This run had none, so both
levels were extracted by the router with the platform's rules. The parasitics
are the only input that differs. The cut period moved SS setup by exactly 100 ps and left
the clock arrivals as they were, so the skew fault rests on the limit alone.

Not run
-------

- The shift sessions with the cut period, and any hold fault of flat timing.
- The placed-design check (``check-placed-tile``), which has the placement as
  a prerequisite and writes into the build folder.
- The sign-off command itself.

The reset check reads the RTL of the checkout, not the databases. Its RTL was
that of 7a5087e with a pending change to the quotient declarations in
``ptr_resolve.sv``.
