handoff-01: the hand-off package and its check on the signoff-02 databases
==========================================================================

We collected the release 1.0 hand-off and ran the integrator's check on it in
run handoff-dev-01. The build folders were a frozen copy of the signoff-02 build
folders (``SNAP``). The Makefile and scripts were those of commit 2e0cc66 with
``flow/handoff.mk`` and the check's scripts not yet committed (``2e0cc66+``).
The Makefile did not include ``flow/handoff.mk`` yet, so every target ran with
``-f Makefile -f flow/handoff.mk`` and these overrides, at ``THREADS=3``:

::

   TILE_BUILD=$SNAP/ptr_tile TOP_BUILD=$SNAP/ptr_top TOP_TILE_VIEWS=$SNAP/ptr_tile/views
   TOP_TILE_GDS=$SNAP/ptr_tile/6_final.gds HANDOFF=build/handoff-dev HANDOFF_CHECK=build/handoff-dev-check

What ran
--------

``make -n handoff`` lists every stage of both levels in the copy. Each stage's
input hash holds its build folder's absolute path, and the views' hashes and
the flow's settings hold the thread count, so a copy in another folder or a
run at another thread count counts as changed. We therefore ran the collection
and the checks alone (``handoff-files``, ``check-handoff``,
``fault-check-handoff``), after ``make -n`` had shown that none of them starts
a stage.

The copy's top views turned out older than its final database. Its
``views/6_final.v`` differs from ``6_final.v``, and the views' input hash
computed from the copy's final database and the committed constraints differs
from the one stored beside them. The copy's views came from an earlier top
layout. The tile's views match their database, with the hash equal at the
original path and 8 threads. We wrote the top's views again from the signoff-02
database with the views-top recipe alone, into a folder of their own:

::

   make $VIEWS/ptr_top.lef -o $VIEWS/inputs.sha TOP_HANDOFF=$VIEWS ...   # VIEWS=build/handoff-dev-views
   make handoff-files TOP_HANDOFF=build/handoff-dev-views ...
   make check-handoff ...
   make fault-check-handoff ...

==============================  ===========================  ===========================
figure                          views of the copy            views of handoff-dev-01
==============================  ===========================  ===========================
``ptr_top.lef``                 283,109 bytes                295,795 bytes
``clk`` pin load, SS            2.37 fF                      13.02 fF
``clk`` slew at the pin, SS     16.2 ps                      45.6 ps
``clk`` insertion, SS           406.0 to 496.1 ps            371.9 to 472.9 ps
worst input setup slack, SS     +60.6 ps (``pixel_tready``)  +48.1 ps (``pixel_tready``)
==============================  ===========================  ===========================

Both sets pass the check, but only the second belongs to the signed-off
layout. ``make handoff`` cannot mix them, because the collection stops when the
views' netlist differs from the final database's.

The views took 9 s, the collection 10 s (both parasitic extractions and both
SDC sessions), the check 7.5 s at 328 MB and the fault run 2 s. The folder
holds 52 files, 439.7 MB.

Check
-----

.. code-block:: text

   PASS  manifest  52 files, 439.7 MB, every size and sha256 as listed
         ptr_top outline 481.920 x 421.440 um
         north    520 pins on M5, x 139.980 to 468.012 um: isp_bus_in
         south    520 pins on M5, x 139.980 to 468.012 um: isp_bus_out
         west     630 pins on M4, y 102.828 to 343.308 um: clk, pixel_tdata, ... splat_tvalid
         isp_bus_in and isp_bus_out: 520 pairs at the same x offsets
   PASS  pins  ptr_top: 22 ports, 1,670 bits with the same names and directions in the LEF, Liberty ptr_top_SS, Liberty ptr_top_FF and netlist as in the interface specification
   PASS  pins  ptr_tile: 23 ports, 534 bits with the same names and directions in the LEF, Liberty ptr_tile_SS, Liberty ptr_tile_TT and Liberty ptr_tile_FF as in the interface specification
         ptr_tile: 16 instances, 400,029 shapes of its own
         fakeram_256x128: 2 instances, 0 shapes of its own, no layout (black box)
         fakeram7_64x256: 2 instances, 0 shapes of its own, no layout (black box)
   PASS  gds  top cell ptr_top, outline as in the LEF, ptr_tile merged in, fakeram_256x128, fakeram7_64x256 empty
         clk: period 1000 ps, insertion 371.9 to 472.9 ps at the pin (45.6 ps slew), uncertainty 30 ps setup, 8 ps hold
         ring_clk: period 20000 ps, insertion 274.6 to 342.8 ps at the pin (43.1 ps slew), uncertainty 30 ps setup, 8 ps hold
   PASS  SS  splat_*                input  setup                       -68.7 ps at splat_tvalid       budget    400 ps  slack   +165.8 ps
   PASS  SS  pixel_*                input  setup                       -51.0 ps at pixel_tready       budget    500 ps  slack    +48.1 ps
   PASS  SS  pixel_*                output latest clock to output      643.5 ps at pixel_tdata[240]   budget    500 ps  slack   +198.4 ps
   PASS  SS  isp_bus_in*            input  setup                      -165.0 ps at isp_bus_in[202]    budget    550 ps  slack   +112.1 ps
   PASS  SS  isp_bus_out*           output latest clock to output      668.3 ps at isp_bus_out[236]   budget    500 ps  slack   +173.6 ps
   PASS  SS  port budgets: 16 checks on 1,497 ports
         clk: period 1000 ps, insertion 225.3 to 287.4 ps at the pin (22.8 ps slew), uncertainty 30 ps setup, 8 ps hold
   PASS  FF  splat_*                input  hold                        203.4 ps at splat_tdata[93]    budget      0 ps  slack    +13.9 ps
   PASS  FF  pixel_*                output earliest clock to output    303.1 ps at pixel_tdata[44]    budget      0 ps  slack     +7.7 ps
   PASS  FF  isp_bus_in*            input  hold                        195.6 ps at isp_bus_in[113]    budget      0 ps  slack    +21.7 ps
   PASS  FF  ring_in_*, ring_out_*  input  hold                        149.2 ps at ring_in_valid      budget      0 ps  slack    +12.5 ps
         not judged, no budget in the specification: ring_rst_n, rst_n, scan_en, scan_in, scan_out
   PASS  FF  port budgets: 16 checks on 1,497 ports
   PASS  hand-off in build/handoff-dev

Each corner prints 16 lines, a setup and a hold line for the inputs and the
outputs of every group. Above are the SS setup lines and the tightest FF hold
lines, and the west edge's port list is shortened. Figures count from the clock edge at the block's pin. A setup slack adds
the late end of the insertion to an input's requirement, and subtracts the
early end from an output's delay; hold takes the other ends. The tightest
margin is the earliest pixel output at FF, +7.7 ps.

Bad inputs
----------

``fault-check-handoff`` renames ``isp_bus_in[7]`` to ``isp_bus_in[700]`` in a
copy of the LEF and raises the setup arc of ``pixel_tready`` by 600 ps in a
copy of the SS view. Both checks failed, and the target exited 0:

.. code-block:: text

   FAIL  pins  ptr_top: isp_bus_in[7] (input) is in the interface specification but not in the LEF
   FAIL  pins  ptr_top: isp_bus_in[700] (input) is in the LEF but not in the interface specification
   FAIL  pins  ptr_top: isp_bus_in and isp_bus_out differ in x offset (largest 0.0 um, 2 unpaired)
   FAIL  SS  pixel_*                input  setup                       549.0 ps at pixel_tready       budget    500 ps  slack   -551.9 ps
   FAIL  SS  pixel_* inputs setup
   FAIL  SS  port budgets: 1 missed

``handoff-files`` pointed at the copy's own top views stopped before writing
anything:

.. code-block:: text

   FAIL  the views in $SNAP/ptr_top/views were not written from $SNAP/ptr_top/6_final.odb

By hand we also fed the port judgement a truncated view, a figures file without
``splat_tvalid``, one with an earliest arc missing and one with an unreadable
line. Each ended in a ``FAIL`` line and exit status 1.

SDC read back
-------------

By hand, one session for each mode and corner read the corner's cell and tile
views, the memories' views, the hand-off netlist, its SPEF and its SDC, as an
integrator would. The slacks match the final report of the signoff-02 top,
whose sessions read the project's own SDC:

======  ======  ================  ================  =================
mode    corner  setup, hand-off   hold, hand-off    final report
======  ======  ================  ================  =================
func    SS      +84.9 ps          +36.8 ps          +84.9, +38.1 ps
func    FF      +245.6 ps         +16.1 ps          +245.6, +16.1 ps
shift   SS      +1,123.4 ps       +36.8 ps          +1,123.8, +38.1 ps
shift   FF      +1,519.7 ps       +16.1 ps          +1,519.6, +16.1 ps
======  ======  ================  ================  =================

The hand-off SDC names a different register near the mean clock arrival as its
ports' reference, because it was written on the extracted parasitics. Its worst
SS hold path is therefore a port path, from ``splat_tdata[85]`` into
``u_splat_in.skid_data[85]``, 1.3 ps below the final report's.

Side findings
-------------

- The two SPEF files are byte for byte equal, since the kit has one set of
  extraction rules. They differ from the flow's own extraction, on which the
  views rest, in 45 places: the numbering of a few nodes and resistances in the
  fourth digit.
- An SS view written once more without the derates of the constraints moved
  the setup arc of ``pixel_tready`` from -52.1 to -85.1 ps (at zero slew) and
  left the clock-to-output arc of ``pixel_tdata[240]`` and the clock tree arcs
  as they were. The views' constraint arcs carry the 5% derate, and their delay
  arcs do not.

Not checked
-----------

- ``make handoff`` with its view targets, which needs the rebuild under way.
- The SDC read-back above is not part of ``check-handoff``.
- Reading the files in the SoC's own tools, and an LVS of the hand-off GDS
  against the hand-off netlist (sign-off ran LVS on the same database).
- The budgets of the reset, scan enable and scan ports, which the specification
  does not give.
