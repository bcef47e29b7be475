tile-signoff-1: first sign-off of the routed tile
==================================================

These runs judged the database of tile-route-1 (``build/ptr_tile/6_final.def``
and ``6_final.gds``) with ``signoff/ptr_tile.toml``. The first one ran before the
tile had a bench, so it left the function group out. It failed on one check,
which we cleared by configuration. The whole run that followed passed.

=======================  ==============================================  ========  =======
run                      command                                         verdict   time
=======================  ==============================================  ========  =======
signoff-tile-partial-1   ``--only timing,layout,decks,logic,project``    FAIL      15:39
signoff-tile-rtl-1       ``--only rtl``                                  PARTIAL   6:23
signoff-tile-whole-1     whole run, ``--record``                         PASS      31:21
signoff-tile-whole-2     whole run, on the GDS without dates             PASS      28:14
=======================  ==============================================  ========  =======

The partial run's peak memory was not measured. Each whole run peaked at
6.5 GB in one process (``/usr/bin/time -v``).

The rtl check and its fix
-------------------------

The partial run failed rtl, and power, ir and record with it:

::

   FAIL  rtl          4 of 5 items passed, 526 s
           fail registers: 32 of 6365 registers' next states differ from the RTL: drain_data[10], ...
           note: 4 registers of the final netlist have no partner: u_resolve.stage2_quotient[0][8], ...
   ERROR power        the design's bench needs "top" and "files"
   ERROR record       runs/signoff.csv has no row for ptr_tile: run once with --record

The listed points (``rtl/points.txt``) were all in the divider of
``ptr_resolve``. The registers that ``differs`` named were
``stage2_quotient[*][4]`` and ``stage3_quotient[*][1]`` to ``[7]``, and the
ones found only in the netlist were bit 8 of both. The RTL declares these as
``logic [8:4]`` and ``logic [8:1]`` in arrays of two lanes. The check's RTL
reader numbers their bits from 0, so netlist bit 4 of ``stage2_quotient`` was
paired with RTL bit 8, bit 8 found no partner, and the seven bits of
``stage3_quotient`` were each one place off. The output registers
``drain_data`` then differed because they are fed by the mispaired bits.

The netlist is right: the equivalence run proves the routed netlist equal to
the RTL (``make eq-tile TILE_EQ_STAGE=6_final``, EQUIVALENT, with only the
33,915 filler and decap cells dropped). We listed both registers under
``[[retimed]]`` in ``signoff/ptr_tile.toml`` with that reason, so that their
fan-out rests on the check's random runs. The rtl check then passed (6 of 6,
289 of 19,250 points on 20,000 random cycles). A change of those declarations
to ranges from 0 in the RTL would make the entry unnecessary.

Power, IR drop and record failed only because the bench entry of
``designs/ptr_tile.json`` was still empty. Once it named the top-level
testbench (``dut.g_row[0].g_col[0].u_tile``, with ``+test=workload`` first),
the whole run gave these figures:

==============================  ===============================
figure                          signoff-tile-whole-1
==============================  ===============================
setup slack, SS                 +48.4 ps (``u_resolve.stage1_remainder[0][18]``)
hold slack, SS                  +16.5 ps (``bcast_data[107]`` to ``word_data[107]``)
hold slack, FF                  +8.2 ps
port register skew, SS          4.5 ps of 50 (327 port registers)
clock slew at TT                24.6 ps of 60
power, workload at TT           13.38 mW (3.25 mW of it clock)
static IR drop                  0.34% on VDD, 0.36% on VSS (limit 1.0%)
router and deck violations      0 and 0 (18,649 stock markers not judged)
cell area, utilization          5,132.3 um2, 62.8%
bin overhead, bus latency       32 cycles, 4 cycles with 0 spread
==============================  ===============================

The ``--record`` option wrote these figures to ``runs/signoff.csv``, which
later runs compare against.

Rebuild and the GDS dates
-------------------------

A rebuild from the floorplan (tile-rebuild-1, ``make final-tile views-tile``
after changes to comments in the settings) gave byte-equal databases, DEF,
netlist, SPEF and views. Only the GDS differed, in the 1,062 bytes of its record
dates. The top's levels check needs the tile's sign-off on the same GDS file, so
the final stage now zeroes those dates (``flow/ptr_tile/clear_gds_dates.py``).
The whole sign-off on that file (signoff-tile-whole-2) passed with the same
figures, and its record check (19 of 19) matched ``runs/signoff.csv``.

The next rebuild (tile-rebuild-2) stopped at the final stage:

::

   cp: cannot stat '/work/main/build/ptr_tile/5_route.odb': No such file or directory

The global route stage had removed the saved results of the later stages, and
the route stage, whose inputs came out equal, was not redone. Each stage now
removes only its own results. The rebuild after that fix (tile-rebuild-3) gave
files byte-equal to those that signoff-tile-whole-2 judged, and a further
``make final-tile views-tile`` redid nothing.

Not run
-------

The flat timing of the tile inside the top, which the top's own script covers,
was not run here.
