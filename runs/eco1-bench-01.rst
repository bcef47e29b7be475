eco1-bench-01: zero-weight bins on the release 1.0 RTL and on the patched RTL
=============================================================================

From release 1.1 a covered pixel whose weight ``w = CURVE[k]`` is 0 leaves its
pixel state exactly as it is. Release 1.0 still ran such a hit through the
depth window table. It reset the state to ``W = 0`` when the state was invalid
or more than DW behind, and it moved ``zf`` forward when the hit fell inside
the window. An invalid state and a valid one with ``W = 0`` both resolve to
0x00000000, and ``zf`` never reaches the ports. A test can therefore only see
the difference through a later splat of non-zero weight more than DW from the
zero-weight depth, and every bin below ends with one.

The change to the model, the vectors and the testbench is the verification
patch of ECO 1, applied after the RTL patch to a copy of ``rtl tb model tests``.
We ran the patched bench with the new vectors on the released RTL, where the new
bins must fail, and on the patched RTL, where every run must pass.

Bins
----

The five bins are at the end of the saturation vectors, so they run in the
existing saturation run and the bench keeps its 12 runs. The case writes
``DW = 100`` and the curve 255, 250, 224, 200, 160, 128, 100, 64, 48, 32, 16, 8,
4, 2, 1, 0 to every tile, so ``CURVE[15]`` is the only zero entry. The splats
are of three shapes:

- whole bin: conic terms 0, so ``q = 0`` and ``w = 255`` at every pixel
- rim around a pixel: A = C = 4095 on the pixel's center, which covers the
  center at ``k = 0`` (``w = 255``) and the four pixels beside it at
  ``q = 4095``, ``k = 15`` (``w = 0``)
- half a pixel right of a pixel: A = C = 4095, which covers that pixel and the
  next one at ``q = 1024``, ``k = 4`` (``w = 160``)

==========  ====  ============================================  ==============================
bin         case  splats in order, depth                        1.0 outcome at the rim
==========  ====  ============================================  ==============================
(55, 60)    a     whole bin 5000, rim around (5, 5) 4000,       reset to W = 0, last splat
                  whole bin 5020                                rejected
(56, 60)    b     rim around (10, 9) 3000, whole bin 3500       reset to W = 0, last splat
                                                                rejected
(57, 60)    c     whole bin 5000, rim around (2, 13) 4950,      zf moved to 4950, last splat
                  whole bin 5080                                rejected
(58, 60)    d     band of rows 4 to 6 (C = 4095 on row 5,       reset to W = 0, last splat
                  rows 4 and 6 at ``k = 15``) 2000, whole       rejected
                  bin 2500
(59, 60)    e     rim around (8, 11) 4000, half right of        reset to W = 0, every later
                  (7, 11) 5000, rim 4950, half right 5080,      splat rejected
                  whole bin 5090
==========  ====  ============================================  ==============================

In bin d, tiles 4 to 7 issue pixels 0, 1 and 2 in their first cycle and 9, 10
and 11 in their fourth, all at ``w = 0``, so all three evaluators carry a zero
weight in one cycle. In bin e, pixel (7, 11) is pixel 15 of tile 9 and the only
pixel of that tile that the first four splats cover. Its weights are 0, 160, 0
and 160 in consecutive cycles. We confirmed both issue patterns once in the released
RTL with a monitor of the evaluators' stage 2 that is not part of the bench
(``tile 4 three zero weights, selects 0001 0002 0004`` at cycle 2059 and ``0200
0400 0800`` at 2062, and ``tile 9 p15 lane 0 weight 0, 160, 0, 160`` at cycles
2091 to 2094).

Expected words
--------------

The bench compares every lane. These are the lanes that differ between the two
rules. Every other lane of the five bins has the same word under both.

========  ====================================  ============  ==================  ===========  ===========
case      pixels                                tile, lane    beats               1.0          1.1
========  ====================================  ============  ==================  ===========  ===========
a         (5, 4), (4, 5), (6, 5), (5, 6)        5, 5          2, 8, 12, 18        0x00000000   0x20377878
b         (10, 8), (9, 9), (11, 9), (10, 10)    10, 2         5, 11, 15, 21       0x00000000   0x10965a1e
c         (2, 12), (1, 13), (3, 13), (2, 14)    12, 4         5, 11, 15, 21       0x10143cc8   0x20377878
d         rows 4 and 6, 32 pixels               4 to 7, 4     0, 2, 4, 6,         0x00000000   0x10c81e78
                                                to 7          16, 18, 20, 22
e         (7, 11)                               9, 1          31                  0x00000000   0x244c644c
e         (8, 10), (9, 11), (8, 12)             10, 2 and     17, 27 and 1        0x00000000   0x1014c814
                                                14, 6
========  ====================================  ============  ==================  ===========  ===========

In case c, 1.0 gives the first whole-bin splat alone (W = 255) and 1.1 the
mean of both (W = 510). In case e, 1.1 sums the two half-pixel splats and the
whole bin at (7, 11), W = 575. Under 1.0 the rim at 4000 leaves ``zf = 4000``
and ``W = 0``, and all later splats lie more than DW behind it.

We generated the new vectors once more with the released model in place of the
patched one, into a folder of our own. The input files were identical, and
``saturation.out.hex`` differed in exactly these 48 lanes and nowhere else. The
earlier saturation bin with a zero-weight rim, (51, 60), gives the same words
under both rules, because its rim hits lie inside the window of splats that
already cover the pixel and are never followed by one more than DW away.

Commands
--------

From the top of the repository, in our own folder::

   rm -rf build/eco1-verif/src && mkdir -p build/eco1-verif/src && cp -r rtl tb model tests build/eco1-verif/src/
   patch -p1 -d build/eco1-verif/src < eco/eco1/rtl.patch
   patch -p1 -d build/eco1-verif/src < eco/eco1/verification.patch
   (cd build/eco1-verif/src && python3 -m unittest discover -s model && python3 model/gen_cases.py --check)

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --Mdir build/eco1-verif/v10/obj \
       --top-module ptr_top_tb -f build/eco1-verif/v10/bench.f -o ptr_top_tb
   build/eco1-verif/v10/obj/ptr_top_tb +test=saturation +cases=build/eco1-verif/src/tests/cases/ +period_ns=1

``v10/bench.f`` is ``tb/bench.f`` with the two bench files taken from the
patched copy and the released RTL. ``v11/bench.f`` also takes the RTL from the
copy. The tile bench was built the same way from ``tb/tile_bench.f`` and run
with the plusargs of the tile's sign-off configuration. Every run of the top
bench had ``+cases=build/eco1-verif/src/tests/cases/``. The unit tests ran 24
tests (OK), and the generator's check printed ``branches: 50 of 50 exercised``
and exited 0.

Results
-------

=========================  ==================  ==================
run                        release 1.0 RTL     patched RTL
=========================  ==================  ==================
workload                   PASS                PASS
overflow                   PASS                PASS
backpressure               PASS                PASS
saturation                 FAIL, 96 errors     PASS
sparse                     PASS                PASS
cull                       PASS                PASS
empty                      PASS                PASS
ring                       PASS                PASS
hold                       PASS                PASS
core_reset                 PASS                PASS
ring_reset                 PASS                PASS
bus                        PASS                PASS
tile bench, tile 0 seed 1  PASS                PASS
tile 6 seed 7              PASS                PASS
tile 9 seed 10             FAIL, 12 errors     PASS
tile 15 seed 16            FAIL, 41 errors     PASS
=========================  ==================  ==================

The 96 errors of the saturation run are the 48 lanes above, each reported once
against the bench reference and once against the vectors. The bench prints the
first 40. A copy of the bench with a higher print limit, built once in our
folder, gave the rest, among them case e::

   ERROR at 2066.250 ns (cycle 2066): bin 5 (55,60) beat 2 lane 5: expected 20377878, got 00000000
   ERROR at 2101.250 ns (cycle 2101): bin 6 (56,60) beat 5 lane 2: expected 10965a1e, got 00000000
   ERROR at 2133.250 ns (cycle 2133): bin 7 (57,60) beat 5 lane 4: expected 20377878, got 10143cc8
   ERROR at 2160.250 ns (cycle 2160): bin 8 (58,60) beat 0 lane 4: expected 10c81e78, got 00000000
   ERROR at 2193.250 ns (cycle 2193): bin 9 (59,60) beat 1 lane 6: expected 1014c814, got 00000000
   ERROR at 2223.250 ns (cycle 2223): bin 9 (59,60) beat 31 lane 1: expected 244c644c, got 00000000
   saturation: 32 bands; 0 pixel, color and issue places without a sum above bit 15, 0 pixels without a full W
   splat beats waited 952 cycles, pixel beats 0 (longest 0), run ended at 4380 ns with 96 errors
   BENCH FAIL

The words that the released RTL gave are exactly the 1.0 column, and no
reference disagreement was reported, so the bench reference and the vectors
agree. On the patched RTL::

   saturation: 98 input beats, 10 bins, 17 ring words
   saturation: 32 bands; 0 pixel, color and issue places without a sum above bit 15, 0 pixels without a full W
   splat beats waited 952 cycles, pixel beats 0 (longest 0), run ended at 4380 ns with 0 errors
   BENCH PASS

The bright bins of the saturation run pass on both RTLs. They now follow a
write of ``CURVE[15] = 1``, so the first covered row of each band has a
non-zero weight and every issue place is still reached, and their words are the
same under both rules. The tile bench's random curve writes set about one entry
in ten to 0, which is why two of its four seeds fail on the released RTL
(``bin 7 (72,70, 4 splats) drain cycle 12: expected 1fc8, got 0000`` at tile 9).

The saturation run also ran in the four-state simulator, with the same file
lists, on both RTLs: 96 errors and BENCH FAIL on the released RTL, 0 errors
and BENCH PASS on the patched one.

Sign-off function checks
------------------------

With both patches applied in ``build/eco1/src`` (``make eco1-source``), we ran
the function checks of both ECO configurations, one at a time::

   signoff run signoff/ptr_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco1-verif/signoff-top
   signoff run signoff/ptr_tile_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco1-verif/signoff-tile

The first tile run failed in coverage and mutants, both of which build the
tile bench their own way:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 64 s
           error run: run tile=9,seed=10 of ptr_tile_tb does not pass: BENCH FAIL, after: ERROR at 2523.250 ns (cycle 2523): bin 7 (72,70, 4 splats) drain cycle 12: expected 0000, got 1fc8
   ERROR mutants      0 of 1 items passed, 100 s

Here the bench reference gave the 1.0 word. The reference then tested for the
zero weight as an empty first branch of the reset, reject and accumulate chain.
In the C++ that Verilator generated for those checks the test was missing, while
the same command with ``--binary`` kept it and passed. We made the test a
``continue`` ahead of the chain, like the test for an uncovered pixel. The
sign-off build of the tile bench then passed at all four seeds, and the runs
above were repeated with the new package, with the same results.

==================  ==================================  ==================================
check               ptr_top_eco1                        ptr_tile_eco1
==================  ==================================  ==================================
bench               16 of 16 items, all 12 runs pass    16 of 16 items, through the top
coverage            lines 854 of 854, branches 331 of   lines 412 of 412, branches 129 of
                    331                                 129
mutants, all        27 of 30 (90%)                      29 of 30 (96.7%), 1 proved
                                                        equivalent, 28 of 30 by the top
                                                        bench alone
mutants, control    18 of 20 (90%)                      19 of 20 (95%)
survivors           16, 22, 24, 90, 105                 4, 102
==================  ==================================  ==================================

Both draws are those of release 1.0, mutant for mutant, except that tile
mutant 0 now lies on the changed select register (``bit 6 of 'weight_nonzero ?
stage2_select : '0' stuck at 1``), where the cull run catches it. Every survivor
is the one listed for 1.0 in the testbench notes, with the same reason. Tile
mutant 8, a pass-through bit inverted in every tile, is caught only by the tile
bench, as before.

The resolve unit's blanking term for W = 0 stays in the RTL and was not drawn.
Under 1.1 no valid state has W = 0, so a mutant that drops it is equivalent. We
removed the term by hand in a copy of the patched RTL, and all 12 top runs and
the four tile runs passed.

Not run
-------

- The other eleven runs and the tile bench in the four-state simulator.
- Seeds other than those of the sign-off configurations.
- Gate-level runs of the bench on any netlist of the ECO.
