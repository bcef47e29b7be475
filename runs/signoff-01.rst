signoff-01: full rebuild and sign-off of both levels
====================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 765951a with an empty
build folder. It built the tile and the top from RTL to GDS with their views,
ran ``signoff run --record`` on the tile and then on the top, and then the
project's own checks. It ended with exit status 0 after 47 min 43 s, at most
11.7 GB in one process.

::

   SIGNOFF PASS ptr_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ptr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in the clone, which has no locked limits
beside it. In the working repository it passes (2 of 2 items), and the limits
files are the locked ones.

Sign-off figures
----------------

==============================  ======================  ======================
figure                          ptr_tile                ptr_top
==============================  ======================  ======================
setup slack, SS, func           +48.4 ps                +89.2 ps
hold slack, worst corner        +8.2 ps                 +14.7 ps (FF)
setup slack, SS, shift          +3,811.9 ps             +1,132.6 ps
power on the workload, TT       13.22 mW                263.5 mW
static IR drop                  0.36%                   0.99% VDD, 1.72% VSS
DRC                             0 judged markers        0 judged markers
LVS                             0 opens, 0 shorts       0 of 45,854 nets open
mutants                         28 of 30, 19 of 20      27 of 30, 18 of 20
coverage                        100% lines, branches    100% lines, branches
==============================  ======================  ======================

The top's worst setup path runs from ``pixel_tready`` to
``u_pixel_out.space[1]``, and its worst hold path at FF from
``u_collect.valid_q[8]`` to the scan input of ``u_collect.data_q[158]``. The
memories are black boxes with typical-only views, so paths and power that touch
them are estimates. The DRC deck ran on 36 of the tile's 100 windows and 422 of
the top's 2,107, as the command draws them.

Own checks
----------

::

   SCAN PASS: 5 chains, 6353 flops
   8304 core and 415 ring cycles checked, 62 bins in, 46 bins (1498 beats) out, 97 ring words taken, 84 returned
   XCHECK PASS
   PASS  register file area share   1239.4 of 5132.3 um2 under u_pixel_rf: 24.1% (limit under 50%)
   PASS  SLVT share of cells        2612 of 33382 cells: 7.8% (limit 32%)
   PASS  channels between tiles     9.840 to 9.840 um (limit 10 um), rows north to south, columns west to east
   PASS  bus pins over tile pins    1040 pins, largest x offset 0.000 um (limit 0.001 um)

Flat timing across the hierarchy, the top's netlist with all 16 tile netlists
and the sign-off runs' parasitics:

======  ======  ==========  ==========  =======
mode    corner  setup (ps)  hold (ps)   verdict
======  ======  ==========  ==========  =======
func    SS      +46.0       +23.3       met
func    FF      +235.9      +9.0        met
shift   SS      +1,151.1    +23.3       met
shift   FF      +1,539.8    +9.0        met
======  ======  ==========  ==========  =======

Skew of ``clk`` across the top's 4,893 and the tiles' 98,272 registers: 88.1 ps
at SS and 58.2 ps at FF, against 100 ps.

Repeat at the final testbench (signoff-02)
------------------------------------------

The testbench changed after 765951a: the traffic generator's fix, which widens
the random stimulus in Verilator, and the tile bench run as an extra bench.
``make signoff THREADS=8`` ran again in a fresh clone of commit 7a5087e and
ended with exit status 0 after 47 min 31 s:

::

   SIGNOFF PASS ptr_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ptr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The layout, timing, IR, flat timing and skew figures are the same as above.
Tile mutants are 29 of 30 and 19 of 20 with the tile bench, the top's 27 of 30
and 18 of 20. Power on the workload is 13.22 mW a tile and 263.6 mW for the
block. Every own check passed.
