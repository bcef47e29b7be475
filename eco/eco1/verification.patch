--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,6 +42,22 @@
     return Splat(cx=origin(bin_x) + 16 * px, cy=origin(bin_y) + 16 * py, **fields)
 
 
+def whole(bin_x, bin_y, depth, **fields):
+    # A zero conic gives q = 0, so k = 0 at every pixel.
+    return at_pixel(bin_x, bin_y, 0, 0, depth=depth, **fields)
+
+
+def rim(bin_x, bin_y, px, py, depth, **fields):
+    # The four pixels beside the center lie at q = 4095, which is k = 15.
+    return at_pixel(bin_x, bin_y, px, py, depth=depth, a=4095, c=4095, **fields)
+
+
+def between(bin_x, bin_y, px, py, depth, **fields):
+    # Half a pixel right of (px, py): that pixel and the next one at q = 1024, nothing else
+    splat = at_pixel(bin_x, bin_y, px, py, depth=depth, a=4095, c=4095, **fields)
+    return splat._replace(cx=splat.cx + 8)
+
+
 def covers_bin(splat, bin_x, bin_y):
     # The covered region of a positive-definite conic is convex, so the four corner pixels suffice.
     probe = PtrModel()
@@ -164,6 +180,35 @@
     # Two splats of weight 16 on one pixel make W = 32, so an odd sum is a division tie.
     case.add(54, 60, [Splat(cx=origin(54) + 120, cy=origin(60) + 120, depth=7000, a=40, c=40, r=1, g=0, bl=254),
                       Splat(cx=origin(54) + 120, cy=origin(60) + 120, depth=7001, a=40, c=40, r=2, g=5, bl=255)])
+
+    # A zero-weight hit shows at the pins only through a later splat more than DW from its depth, because a
+    # valid state with W = 0 and an invalid state both resolve to 0x00000000.
+
+    # zero-weight rim in front of the window
+    case.add(55, 60, [whole(55, 60, 5000, r=200, g=60, bl=20),
+                      rim(55, 60, 5, 5, 4000, r=10, g=250, bl=10),
+                      whole(55, 60, 5020, r=40, g=180, bl=90)])
+
+    # zero-weight rim on invalid states
+    case.add(56, 60, [rim(56, 60, 10, 9, 3000, r=250, g=250, bl=250),
+                      whole(56, 60, 3500, r=30, g=90, bl=150)])
+
+    # zero-weight rim inside the window, then a splat inside the first one's window only
+    case.add(57, 60, [whole(57, 60, 5000, r=200, g=60, bl=20),
+                      rim(57, 60, 2, 13, 4950, r=10, g=250, bl=10),
+                      whole(57, 60, 5080, r=40, g=180, bl=90)])
+
+    # Rows 4 and 6 at k = 15, so tiles 4 to 7 issue three zero weights in their first and fourth cycles.
+    case.add(58, 60, [at_pixel(58, 60, 7, 5, depth=2000, c=4095, r=250, g=250, bl=250),
+                      whole(58, 60, 2500, r=120, g=30, bl=200)])
+
+    # Pixel (7, 11) is the last of tile 9 and the only one there that the first four splats cover, so the tile
+    # takes one cycle for each and the pixel sees weights 0, 160, 0 and 160 in consecutive cycles.
+    case.add(59, 60, [rim(59, 60, 8, 11, 4000, r=250, g=250, bl=250),
+                      between(59, 60, 7, 11, 5000, r=220, g=20, bl=20),
+                      rim(59, 60, 8, 11, 4950, r=250, g=250, bl=250),
+                      between(59, 60, 7, 11, 5080, r=20, g=20, bl=220),
+                      whole(59, 60, 5090, r=20, g=200, bl=20)])
     return case
 
 
--- a/model/ptr_model.py
+++ b/model/ptr_model.py
@@ -107,9 +107,9 @@
     + ("uncovered", "q below 0")
     + tuple(f"index {k}" for k in range(16))
     + ("depth below 0", "depth above 65535", "color tie")
-    + ("reset invalid", "reset nearer", "reject", "accumulate", "accumulate nearer")
+    + ("zero weight unchanged", "reset invalid", "reset nearer", "reject", "accumulate", "accumulate nearer")
     + ("weight saturated", "red saturated", "green saturated", "blue saturated")
-    + ("empty pixel", "weight zero", "alpha tie", "alpha clamped", "division tie", "channel clamped")
+    + ("empty pixel", "alpha tie", "alpha clamped", "division tie", "channel clamped")
 )
 
 
@@ -314,6 +314,10 @@
 
     # PIXEL STATE
     def update(self, state, z, w, colors, window):
+        # A zero weight changes nothing, so an invalid state stays invalid and zf stays put.
+        if w == 0:
+            self.events["zero weight unchanged"] += 1
+            return state
         if state is None:
             self.events["reset invalid"] += 1
             return PixelState(z, w, *colors)
@@ -355,8 +359,8 @@
             self.events["empty pixel"] += 1
             return 0
         alpha = self._saturate(self._round(state.w, 4, "alpha"), 255, "alpha clamped")
+        # No update gives a valid state W = 0, but the resolve unit still blanks it, and so does the model.
         if state.w == 0:
-            self.events["weight zero"] += 1
             red = green = blue = 0
         else:
             red, green, blue = (self._saturate(self._divide(total, state.w), 255, "channel clamped")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -87,6 +87,25 @@
         self.assertEqual(model.update(state, 1001, 5, colors, 0), state)
         self.assertEqual(model.update(state, 999, 5, colors, 0), PixelState(999, 5, 1, 2, 3))
 
+    def test_zero_weight_unchanged(self):
+        # zf = 5000 and DW = 100: in front, inside and behind the window
+        model = PtrModel()
+        state = PixelState(5000, 100, 10, 20, 30)
+        for z in (4000, 4899, 4950, 5100, 5101):
+            self.assertEqual(model.update(state, z, 0, (0, 0, 0), 100), state, z)
+        self.assertIsNone(model.update(None, 4000, 0, (0, 0, 0), 100))
+        self.assertEqual(model.events["zero weight unchanged"], 6)
+
+        # zf stays at 5000, so a splat at 5080 still accumulates
+        state = model.update(state, 4950, 0, (0, 0, 0), 100)
+        self.assertEqual(model.update(state, 5080, 5, (1, 2, 3), 100), PixelState(5000, 105, 11, 22, 33))
+
+        # A curve of zeros leaves the whole bin invalid.
+        model.ring(ring_word(NODE_ALL_TILES, 0, 0))
+        states = model.blend([model.setup(Splat(cx=8, cy=8, r=255, g=255, bl=255), 0, 0)])
+        self.assertIsNone(states[0])
+        self.assertEqual(model.resolve(states[0]), 0)
+
     def test_window_without_overflow(self):
         model = PtrModel()
         self.assertEqual(model.update(PixelState(65500, 1, 0, 0, 0), 65535, 1, (0, 0, 0), 100).w, 2)
@@ -122,14 +141,6 @@
         self.assertEqual(model.events["alpha clamped"], 1)
         self.assertEqual(model.resolve(PixelState(0, 4095, 65535, 65535, 65535)), 0xFFFFFFFF)
 
-    def test_weight_zero(self):
-        model = PtrModel()
-        self.assertEqual(model.resolve(PixelState(100, 0, 0, 0, 0)), 0)
-        model.ring(ring_word(NODE_ALL_TILES, 0, 0))
-        states = model.blend([model.setup(Splat(cx=8, cy=8, r=255, g=255, bl=255), 0, 0)])
-        self.assertEqual(states[0], PixelState(0, 0, 0, 0, 0))
-        self.assertEqual(model.resolve(states[0]), 0)
-
     def test_invalid_pixel(self):
         model = PtrModel()
         self.assertEqual(model.resolve(None), 0)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,12 +41,13 @@
 mix of weights and colors. A tile that acts on its own while idle, for example
 by repeating its last word, shows in this bin.
 
-Vector runs also read the cases in ``tests/cases/`` that the reference model
-generates. Each beat of the design is compared with ``NAME.out.hex`` and with the
-bench reference, and each finished bin of the bench reference is compared with
-``NAME.out.hex`` on its own. A disagreement between model and bench is reported
-as a reference disagreement, whatever the design does. ``NAME.bins.hex`` is
-compared with the bench's count of kept splats.
+Vector runs also read the cases that the reference model generates, from
+``tests/cases/`` or the folder that ``+cases`` names. Each beat of the design is
+compared with ``NAME.out.hex`` and with the bench reference, and each finished
+bin of the bench reference is compared with ``NAME.out.hex`` on its own. A
+disagreement between model and bench is reported as a reference disagreement,
+whatever the design does. ``NAME.bins.hex`` is compared with the bench's count
+of kept splats.
 
 Running
 -------
@@ -60,8 +61,13 @@
     build/bench/obj/ptr_top_tb +test=workload +period_ns=1
 
 The four-state simulator takes the same file list, top and plusargs. Its command
-line is given with the other tool commands in ``tools/``. Runs must start in the
-top of the repository, because the vector files are read from ``tests/cases/``.
+line is given with the other tool commands in ``tools/``. Runs start in the top
+of the repository, and the vector folder is relative to it.
+
+The copy that the ECO patch of release 1.1 makes keeps these file lists, which
+name the released sources. Its own sources are listed in
+``designs/ptr_top_eco1.json``, and its runs take
+``+cases=build/eco1/src/tests/cases/``.
 
 =================  ==========================================================
 plusarg            meaning
@@ -70,6 +76,7 @@
 ``+seed=N``        seed of the bench's own traffic (default 1)
 ``+period_ns=P``   core clock period in ns (default 1)
 ``+trace``         prints headers, ring words and hold events
+``+cases=DIR/``    folder of the vector files, with its final slash (default ``tests/cases/``)
 =================  ==========================================================
 
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``. The first 40 errors are
@@ -91,14 +98,15 @@
 backpressure      Random small, large and overflowing bins with gaps on ``splat_tvalid`` and
                   random ``pixel_tready``, then short bins through stalls of 20, 60 and 300
                   cycles.
-saturation        Saturation vectors, with their curve and window written first. Then bins of
-                  bright splats. Whole-bin splats take every color sum of every pixel past bit
-                  15 and to 65535, and W to 4095. In the later bins, bands of rows and columns
+saturation        Saturation vectors, with their curve and window written first, among them
+                  the zero-weight bins below. Then ``CURVE[15] = 1`` and bins of bright
+                  splats. Whole-bin splats take every color sum of every pixel past bit 15
+                  and to 65535, and W to 4095. In the later bins, bands of rows and columns
                   follow eleven whole-bin splats and cover parts of every tile. With covered
                   pixels issued in order, E a cycle, each pixel then reaches every evaluator
-                  that its place in the tile allows while its sums lie above bit 15. The bench
-                  reference checks beforehand that every pixel, color and place is reached. The
-                  band set is complete for E = 3.
+                  that its place in the tile allows while its sums lie above bit 15. The
+                  bench reference checks beforehand that every pixel, color and place is
+                  reached by a hit of non-zero weight. The band set is complete for E = 3.
 sparse            Sparse vectors, then a core reset after a bin has left, with a bin in the
                   pixel state and with a bin waiting in the snapshot banks. The bin after each
                   reset must match a fresh state.
@@ -123,6 +131,36 @@
                   the input of exactly 4 cycles before.
 ================  ===========================================================================
 
+Zero-weight bins
+----------------
+
+A covered pixel whose weight ``CURVE[k]`` is 0 leaves its state as it is. The
+saturation vectors end with five bins on this rule, under the case's curve with
+``CURVE[15] = 0`` and ``DW = 100``. A rim splat has conic terms of 4095 and
+covers its center at ``k = 0`` and the four pixels beside it at ``k = 15``. An
+invalid state and a valid one with W = 0 both resolve to 0x00000000, and the
+ports never show ``zf``. Each bin therefore ends with a splat of non-zero weight
+more than DW from the zero-weight depth, which tells the two apart.
+
+==========  ==================================================  ===================================
+bin         splats and depths                                   a zero weight must not
+==========  ==================================================  ===================================
+(55, 60)    whole bin at 5000, rim around (5, 5) at 4000,       reset a valid state from in front
+            whole bin at 5020                                   of the window
+(56, 60)    rim around (10, 9) at 3000, whole bin at 3500       make an invalid state valid
+(57, 60)    whole bin at 5000, rim around (2, 13) at 4950,      move ``zf`` from inside the window
+            whole bin at 5080
+(58, 60)    rows 4 and 6 at ``k = 15`` and row 5 at ``k = 0``,  act on any of the three evaluators,
+            at 2000, then whole bin at 2500                     which tiles 4 to 7 load with zero
+                                                                weights in one cycle
+(59, 60)    pixel (7, 11) at weights 0, 160, 0 and 160, at      act on a pixel between updates of
+            4000, 5000, 4950 and 5080 in consecutive cycles,    non-zero weight in the cycles
+            then whole bin at 5090                              before and after
+==========  ==================================================  ===================================
+
+The random curve writes of the tile bench set about one entry in ten to 0, so
+the rule also meets random traffic there.
+
 Checks in every run
 -------------------
 
@@ -222,6 +260,19 @@
 top bench alone: 28 of 30 and 19 of 20 (release-01), with tile survivor 8 above
 in addition to 4 and 102.
 
+Release 1.1 draws the same mutants at both levels, except that tile mutant 0
+now lies on the changed select register of the evaluator and is caught by the
+cull run. The top caught 27 of 30 and 18 of 20 and the tile 29 of 30 and 19 of
+20, with the same survivors as above (``--only lock,design,bench,coverage,mutants``
+on the ECO's sign-off configurations).
+
+The resolve unit keeps its blanking term for W = 0 (``stage3_weight == '0`` in
+``blank``), because removing it would be a second change. Under 1.1 no valid
+state has W = 0: an entry becomes valid only through a reset with ``w >= 1``,
+and an accumulation adds ``w >= 1``. A mutant that drops the term is therefore
+equivalent. It is not in the current draw. With the term removed by hand, every
+run of both benches passed.
+
 Special cases
 -------------
 
--- a/tb/ptr_tb_pkg.sv
+++ b/tb/ptr_tb_pkg.sv
@@ -304,6 +304,11 @@
           k = (q < 0) ? 0 : int'(q >>> 8);
           tile = 4 * (py / 4) + px / 4;
           weight = int'(settings.curve[tile][k]);
+
+          // A zero weight leaves the state as it is, even an invalid one. As an empty first branch of the
+          // chain below, this test was dropped in some of the sign-off's Verilator builds.
+          if (weight == 0) continue;
+
           z_full = z0 + px * dzdx + py * dzdy;
           z = (z_full < 0) ? 0 : (z_full > 65535) ? 65535 : int'(z_full);
           weighted_red = (weight * red + 8) >> 4;
--- a/tb/ptr_top_tb.sv
+++ b/tb/ptr_top_tb.sv
@@ -127,6 +127,7 @@
   // VECTORS
   bit                     vector_mode = 1'b0;
   string                  vector_name = "";
+  string                  vector_folder = "tests/cases/";
   logic [SPLAT_WIDTH:0]   vector_in [VECTOR_IN_LINES];
   logic [PIXEL_WIDTH-1:0] vector_out [VECTOR_OUT_LINES];
   logic [RING_WIDTH-1:0]  vector_cfg [VECTOR_CFG_LINES];
@@ -774,7 +775,7 @@
     string suffixes [5] = '{".count.hex", ".in.hex", ".out.hex", ".cfg.hex", ".bins.hex"};
     ok = 1'b0;
     vector_name = name;
-    base = {"tests/cases/", name};
+    base = {vector_folder, name};
     foreach (suffixes[i]) begin
       if (!file_exists({base, suffixes[i]})) begin
         fail($sformatf("vector file %s%s is missing", base, suffixes[i]));
@@ -1344,7 +1345,7 @@
   // its tile's issue order. After eleven of them at CURVE[0] = 255, every color sum lies between 33308 and
   // 40326, and bands over parts of the tiles then issue each pixel behind other numbers of covered pixels.
   // The bins are worked through the bench reference first, to show that every pixel, color and place
-  // modulo E is reached.
+  // modulo E is reached. A hit of weight 0 changes nothing and so reaches no place.
   task automatic test_saturation();
     int whole [9] = '{9, 16, 24, 40, 11, 11, 11, 11, 11};
     int band_count [9] = '{0, 0, 0, 0, 7, 7, 6, 6, 6};
@@ -1357,6 +1358,11 @@
     int unsaturated;
 
     test_vectors("saturation");
+
+    // The vectors leave CURVE[15] = 0. The first covered row of a band lies at k = 15, and for some pixels it
+    // is the only hit at evaluator 0, so it needs a weight.
+    ring_write(RING_NODE_ALL_TILES, 15, 1);
+
     high_ranks = '{default: '{default: 0}};
     full_weight = '{default: 0};
     band_first = 0;
@@ -1465,6 +1471,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", vector_folder));
     trace = $test$plusargs("trace");
     stimulus = new(seed);
     bus_rng = new(longint'(seed) + 101);
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -54,7 +54,10 @@
 ``overflow``    A bin of 300 splats, of which 44 are dropped, then a bin of 10.
 ``saturation``  Full-weight splats that saturate W and the color sums, the whole falloff curve
                 with zero and unit weights, both edges of the depth window and its top at
-                65535, and division ties. Writes a new curve and a window of 100.
+                65535, and division ties. Then zero weights in front of the window, inside
+                it, on invalid states, on three evaluators at once and between updates of
+                one pixel, each followed by a splat that shows whether the state changed.
+                Writes a new curve and a window of 100.
 ``sparse``      Pixels covered in one bin, uncovered in the next and covered far behind in
                 the one after, so that a stale state would show.
 ``cull``        Splats at and past the culling limits, negative and clamped depths, extreme
--- a/tests/cases/saturation.bins.hex
+++ b/tests/cases/saturation.bins.hex
@@ -3,3 +3,8 @@
 00000004
 00000003
 00000002
+00000003
+00000002
+00000003
+00000002
+00000005
--- a/tests/cases/saturation.count.hex
+++ b/tests/cases/saturation.count.hex
@@ -1,3 +1,3 @@
-0000004e
-000000a0
+00000062
+00000140
 00000011
--- a/tests/cases/saturation.in.hex
+++ b/tests/cases/saturation.in.hex
@@ -76,3 +76,23 @@
 000000000000000000000000000003c36
 0fe0001028000028000001b583c803680
 1ff0502028000028000001b593c803680
+000000000000000000000000000003c37
+0143cc80000000000000013883c083708
+00afa0afff000fff000000fa03c583758
+15ab42800000000000000139c3c083708
+000000000000000000000000000003c38
+0fafafafff000fff000000bb83c9838a8
+1965a1e000000000000000dac3c083808
+000000000000000000000000000003c39
+0143cc80000000000000013883c083908
+00afa0afff000fff0000013563cd83928
+15ab4280000000000000013d83c083908
+000000000000000000000000000003c3a
+0fafafafff0000000000007d03c583a78
+1c81e780000000000000009c43c083a08
+000000000000000000000000000003c3b
+0fafafafff000fff000000fa03cb83b88
+01414dcfff000fff0000013883cb83b80
+0fafafafff000fff0000013563cb83b88
+0dc1414fff000fff0000013d83cb83b80
+114c8140000000000000013e23c083b08
--- a/tests/cases/saturation.out.hex
+++ b/tests/cases/saturation.out.hex
@@ -158,3 +158,163 @@
 0000000004ff030204ff030200ff040006ff03021cff03021cff03020dff0202
 06ff03021ffe020220fe030219ff030201ff030210ff030219ff03020dff0202
 0000000002ff030206ff030201ff030202ff030219ff03021ffe020210ff0302
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878100afa0a2037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10fafafa10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e10965a1e
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+203778782037787820377878200f9b6920377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+2037787820377878203778782037787820377878203778782037787820377878
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10fafafa10fafafa10fafafa10fafafa10c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10fafafa10fafafa10fafafa10fafafa10c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10fafafa10fafafa10fafafa10fafafa10c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10fafafa10fafafa10fafafa10fafafa10c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+10c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e7810c81e78
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c81410fafafa1014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c8141014c8141014c814
+1014c8141014c8141014c8141014c8141014c8141014c814244c644c1014c814
