run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,pixel_rf_pct,slvt_pct,commit,record
tile-place-1,ptr_tile,detailed placement (ideal clocks),16.1,0.0,-0.9,,,4919.8,25.2,11.2,a9326c4,
tile-cts-bufx12,ptr_tile,clock tree (trial of CTS_BUF_LIST),25.2,0.0,2.0,,,5084.1,24.4,3.9,a9326c4+,tile-route-1.rst
tile-route-1,ptr_tile,clock tree,35.6,0.0,9.8,,,5097.9,24.3,7.9,a9326c4+,tile-route-1.rst
tile-route-1,ptr_tile,global route,22.4,0.0,10.0,0,,5132.3,24.1,7.8,a9326c4+,tile-route-1.rst
tile-route-1,ptr_tile,detailed route,,,,0,0,5132.3,24.1,7.8,a9326c4+,tile-route-1.rst
tile-route-1,ptr_tile,final (extracted),40.5,0.0,9.0,0,0,5132.3,24.1,7.8,a9326c4+,tile-route-1.rst
signoff-tile-partial-1,ptr_tile,sign-off without function checks,48.4,0.0,8.2,,0,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
tile-synth-e3,ptr_tile,synthesis E=3,,,,,,4236.7,26.4,,284f709,tile-synth-1.rst
tile-synth-e4,ptr_tile,synthesis E=4,,,,,,4688.4,29.7,,284f709,tile-synth-1.rst
tile-synth-e4-2,ptr_tile,synthesis E=4 (repeat for the register file share),,,,,,4688.4,29.7,,dd4883d+,tile-synth-1.rst
top-place-01,ptr_top,placement (ideal clocks),51.6,0.0,25.4,2926,,4512.5,,3.3,a9326c4+,top-place-02.rst
top-place-02,ptr_top,placement (ideal clocks),-81.3,-159.5,18.6,184,,4598.9,,4.3,a9326c4+,top-place-02.rst
top-place-03,ptr_top,placement (ideal clocks),74.6,0.0,25.2,302,,4595.7,,3.3,a9326c4+,top-place-03.rst
top-place-04,ptr_top,placement (ideal clocks),-440.9,-8881.1,25.2,123,,5043.3,,6.5,a9326c4+,top-place-04.rst
top-place-05,ptr_top,placement (ideal clocks),80.6,0.0,25.2,17,,4625.8,,3.5,a9326c4+,top-place-05.rst
top-place-06,ptr_top,placement (ideal clocks),57.8,0.0,25.2,6,,4599.8,,3.2,a9326c4+,top-place-05.rst
top-place-07,ptr_top,placement (ideal clocks),28.7,0.0,25.3,11,,4619.0,,3.2,a9326c4+,top-place-05.rst
top-place-08,ptr_top,placement (ideal clocks),-230.1,-1052.7,-45.8,14,,4713.7,,7.7,a9326c4+,top-place-08.rst
top-place-09,ptr_top,placement (ideal clocks),25.9,0.0,24.3,9,,4685.6,,4.6,a9326c4+,top-place-08.rst
top-place-10,ptr_top,placement (ideal clocks),-41.3,-86.8,17.4,5,,4716.1,,5.1,a9326c4+,top-place-05.rst
top-place-11,ptr_top,placement (ideal clocks),-3.2,-3.2,18.0,12,,4687.4,,4.3,a9326c4+,top-place-05.rst
top-place-12,ptr_top,placement (ideal clocks),28.1,0.0,27.4,11,,4675.1,,5.2,a9326c4+,top-place-08.rst
top-cts-01,ptr_top,clock tree,35.5,0.0,16.2,,,4989.5,,5.3,a9326c4+,top-cts-01.rst
top-cts-02,ptr_top,clock tree,29.3,0.0,23.8,,,4890.4,,5.0,a9326c4+,top-cts-01.rst
signoff-tile-rtl-1,ptr_tile,sign-off rtl check after the [[retimed]] entry,,,,,,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
signoff-tile-whole-1,ptr_tile,whole sign-off (PASS),48.4,0.0,8.2,,0,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
tile-rebuild-1,ptr_tile,final (equal to tile-route-1 but for the GDS dates),40.5,0.0,9.0,0,0,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
signoff-tile-whole-2,ptr_tile,whole sign-off on the GDS without dates (PASS),48.4,0.0,8.2,,0,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
tile-rebuild-2,ptr_tile,global route (stopped before final: route database removed),22.4,0.0,10.0,0,,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
tile-rebuild-3,ptr_tile,final (byte-equal to the signed-off files),40.5,0.0,9.0,0,0,5132.3,24.1,7.8,a9326c4+,tile-signoff-1.rst
top-grt-01,ptr_top,global route (crosstalk cures on),-39.7,-65.5,8.2,9320,,,,,0561d33+,top-route-01.rst
top-grt-02,ptr_top,global route (crosstalk cures off),51.3,0.0,6.5,10,,,,,0561d33+,top-route-01.rst
top-grt-G,ptr_top,global route (pixel ports moved),62.4,0.0,10.0,1,,4919.9,,7.3,0561d33+,top-route-01.rst
top-route-01,ptr_top,detailed route,,,,1,0,4919.9,,7.3,0561d33+,top-route-01.rst
top-route-01,ptr_top,final (extracted),78.7,0.0,9.4,1,0,4919.9,,7.3,0561d33+,top-route-01.rst
top-route-02,ptr_top,final (chains end off the reset synchronizers),47.7,0.0,9.4,,,,,,8472283,top-route-02.rst
top-route-03,ptr_top,final (band straps; staging memories clocked by ring_clk),52.4,0.0,8.8,,,,,,7fe26b3-,top-route-02.rst
top-route-04,ptr_top,final (memory leaves by clock; hold margin 20 ps),59.3,0.0,16.8,,,,,,7fe26b3,top-route-02.rst
flat-04,ptr_top,flat timing across the hierarchy (SS setup; FF hold),40.5,0.0,6.5,,,,,,7fe26b3,top-route-02.rst
signoff-tile-whole-3,ptr_tile,sign-off (whole run; SIGNOFF PASS),48.4,0.0,8.2,,0,5132.3,24.1,7.8,7bc9dc2,tile-signoff-2.rst
top-route-05,ptr_top,final (mesh from the die's edges),38.7,0.0,10.2,,0,,,,7bc9dc2+,top-route-03.rst
top-route-06,ptr_top,final (dense mesh; band stubs; corridor M3 and M4),49.6,0.0,12.2,,67,,,,7bc9dc2+,top-route-03.rst
top-route-07,ptr_top,final (M4 straps centred on their own rails),84.9,0.0,16.1,8,0,,,,765951a,top-route-03.rst
signoff-01 tile,ptr_tile,sign-off in make signoff from a clean clone (SIGNOFF PASS),48.4,0.0,8.2,,0,5132.3,24.1,7.8,765951a,signoff-01.rst
signoff-01 top,ptr_top,sign-off in make signoff from a clean clone (SIGNOFF PASS),89.2,0.0,14.7,8,0,5194.8,,,765951a,signoff-01.rst
flat-05,ptr_top,flat timing across the hierarchy (SS setup; FF hold),46.0,0.0,9.0,,,,,,765951a,signoff-01.rst
signoff-02 tile,ptr_tile,sign-off in make signoff from a clean clone (SIGNOFF PASS),48.4,0.0,8.2,,0,5132.3,24.1,7.8,7a5087e,signoff-01.rst
signoff-02 top,ptr_top,sign-off in make signoff from a clean clone (SIGNOFF PASS),89.2,0.0,14.7,8,0,5194.8,,,7a5087e,signoff-01.rst
tile-rebuild-4,ptr_tile,final (quotient registers from bit 0),40.5,0.0,9.0,0,0,5132.3,24.1,7.8,829b98f+,tile-signoff-3.rst
signoff-tile-rtl-2,ptr_tile,sign-off rtl and equiv checks without the [[retimed]] entry (pass),,,,,,5132.3,24.1,7.8,829b98f+,tile-signoff-3.rst
tile-rebuild-5,ptr_tile,detailed placement (scan chains walked north to south),55.0,0.0,-1.5,,,4903.0,25.2,9.8,2e0cc66+,top-grt-01.rst
tile-rebuild-5,ptr_tile,clock tree,29.9,0.0,10.0,,,5019.6,24.6,5.6,2e0cc66+,top-grt-01.rst
tile-rebuild-5,ptr_tile,global route,29.0,0.0,10.0,0,,5053.5,24.4,5.6,2e0cc66+,top-grt-01.rst
tile-rebuild-5,ptr_tile,final (extracted),41.0,0.0,8.1,0,,5053.5,24.4,5.6,2e0cc66+,top-grt-01.rst
top-grt-S,ptr_top,global route (scan chains north to south),44.3,0.0,18.9,184,,,,,2e0cc66+,top-grt-02.rst
top-grt-t1,ptr_top,global route (drain region),49.5,0.0,17.8,5,,,,,2e0cc66+,top-grt-02.rst
top-grt-t2,ptr_top,global route (t1 and copy enable gates),39.7,0.0,13.9,11,,,,,2e0cc66+,top-grt-02.rst
top-grt-t3,ptr_top,global route (t2 and placer route target 0.9),44.3,0.0,19.9,28,,,,,2e0cc66+,top-grt-02.rst
top-grt-t4,ptr_top,global route (t2 and pixel memories 8 um apart),48.3,0.0,18.4,7,,,,,2e0cc66+,top-grt-02.rst
top-grt-t6,ptr_top,global route (t1 and pixel ports between the memories),41.6,0.0,16.0,12,,,,,2e0cc66+,top-grt-02.rst
top-grt-t7,ptr_top,global route (t6 and copy enable gates; adopted),18.2,0.0,17.5,2,,,,,2e0cc66+,top-grt-02.rst
top-grt-t8,ptr_top,global route (t7 and 8 um from ports to memories),46.7,0.0,18.9,6,,,,,2e0cc66+,top-grt-02.rst
top-grt-t9,ptr_top,global route (t7 and pin bands at 30%),33.5,0.0,18.5,16,,,,,2e0cc66+,top-grt-02.rst
top-grt-t10,ptr_top,global route (t7 and drain region between the memories),50.6,0.0,17.4,10,,,,,2e0cc66+,top-grt-02.rst
top-route-08,ptr_top,final (t1 floorplan; extracted),55.4,0.0,17.9,5,0,,,,2e0cc66+,top-grt-02.rst
top-route-09,ptr_top,final (t7 floorplan; extracted),33.2,0.0,15.5,2,0,,,,2e0cc66+,top-grt-02.rst
record-01 tile,ptr_tile,sign-off with --record in the working build (SIGNOFF PASS),45.3,0.0,9.0,,0,5053.5,24.4,5.6,487f143,signoff-03.rst
record-01 top,ptr_top,sign-off with --record in the working build (SIGNOFF PASS),37.1,0.0,17.9,2,0,5215.1,,,487f143,signoff-03.rst
signoff-03 tile,ptr_tile,make signoff in a clean clone with the locked limits (SIGNOFF PASS; lock goals record judged),45.3,0.0,9.0,0,0,5053.5,24.4,5.6,772f51f,signoff-03.rst
signoff-03 top,ptr_top,make signoff in a clean clone with the locked limits (SIGNOFF PASS; lock goals record judged),37.1,0.0,17.9,2,0,5215.1,,,772f51f,signoff-03.rst
flat-06,ptr_top,flat timing across the hierarchy (SS setup; FF hold),36.2,0.0,9.0,,,,,,772f51f,signoff-03.rst
release-01 tile,ptr_tile,signoff run --release on the signoff-03 databases (SIGNOFF PASS),45.3,0.0,9.0,0,0,5053.5,24.4,5.6,772f51f,release-01.rst
release-01 top,ptr_top,signoff run --release on the signoff-03 databases (SIGNOFF PASS),37.1,0.0,17.9,2,0,5215.1,,,772f51f,release-01.rst
eco1-bench-01,ptr_top,zero-weight bins on the 1.0 RTL (saturation FAIL 96 errors) and the patched RTL (PASS),,,,,,,,,dc30bec,eco1-bench-01.rst
eco1-tile-01,ptr_tile,ECO on the released routed tile (9 cells added; 0 moved; 39 nets routed again; flow STA without OCV),36.5,0.0,8.1,0,0,5054.4,24.4,5.6,d180a68,eco1-tile-01.rst
record-02 tile,ptr_tile_eco1,make record-eco1 in the working build (SIGNOFF PASS on the second tile run),40.7,0.0,9.0,0,0,5054.4,24.4,5.6,d180a68,eco1-tile-01.rst
record-02 top,ptr_top_eco1,make record-eco1 in the working build (power and IR renewed after the tile's run),37.1,0.0,17.9,2,0,5215.1,,,d180a68,eco1-tile-01.rst
signoff-04 tile,ptr_tile,make signoff in a clean clone with the locked limits (SIGNOFF PASS; lock goals record judged),45.3,0.0,9.0,0,0,5053.5,24.4,5.6,d180a68,signoff-04.rst
signoff-04 top,ptr_top,make signoff in a clean clone with the locked limits (SIGNOFF PASS; lock goals record judged),37.1,0.0,17.9,2,0,5215.1,,,d180a68,signoff-04.rst
signoff-04 tile eco1,ptr_tile_eco1,make signoff in a clean clone (SIGNOFF PASS; lock goals frozen record judged),40.7,0.0,9.0,0,0,5054.4,24.4,5.6,d180a68,signoff-04.rst
signoff-04 top eco1,ptr_top_eco1,make signoff in a clean clone (SIGNOFF PASS; lock goals frozen levels record judged),37.1,0.0,17.9,2,0,5215.1,,,d180a68,signoff-04.rst
flat-07,ptr_top_eco1,flat timing across the hierarchy on the ECO layouts (SS setup; FF hold),36.2,0.0,9.0,,,,,,d180a68,signoff-04.rst
release-02 tile eco1,ptr_tile_eco1,signoff run --release on the signoff-04 databases (SIGNOFF PASS),40.7,0.0,9.0,0,0,5054.4,24.4,5.6,d180a68,release-02.rst
release-02 top eco1,ptr_top_eco1,signoff run --release on the signoff-04 databases (SIGNOFF PASS),37.1,0.0,17.9,2,0,5215.1,,,d180a68,release-02.rst
top-grt-03 A,ptr_top,final with the 2.0 gates (copy gates in the middle region),50.9,0.0,15.2,13,0,,,,e311717,top-grt-03.rst
top-grt-03 B,ptr_top,final with the copy gates in their copy regions,57.5,0.0,18.0,15,0,,,,7db7a5b,top-grt-03.rst
power-02 tile,ptr_tile,make record (SIGNOFF PASS; 6.60 mW),28.3,0.0,7.8,0,0,5292.3,23.6,8.4,7db7a5b,power-02.rst
power-02 top,ptr_top,make record (SIGNOFF PASS; 153.44 mW),63.9,0.0,13.3,15,0,5423.6,,,7db7a5b,power-02.rst
signoff-05 tile,ptr_tile,make signoff in a clean clone (SIGNOFF PASS; lock goals record judged),28.3,0.0,7.8,0,0,5292.3,23.6,8.4,f3a56d1,signoff-05.rst
signoff-05 top,ptr_top,make signoff in a clean clone (SIGNOFF PASS; flat hold and hand-off bus input hold missed),63.9,0.0,13.3,15,0,5423.6,,,f3a56d1,signoff-05.rst
flat-08,ptr_top,flat timing across the hierarchy on the signoff-05 layouts (SS setup; FF hold),27.8,0.0,-12.7,,,,,,f3a56d1,signoff-05.rst
top-tree-25,ptr_top,make record with the skew bound 25 ps and hold margin 35 ps (SIGNOFF PASS),19.4,0.0,25.3,8,0,5916.8,,,02da606,signoff-05.rst
release-03 tile,ptr_tile,signoff run --release on the power-02 tile (SIGNOFF PASS),28.3,0.0,7.8,0,0,5292.3,23.6,8.4,02da606,release-03.rst
flat-09,ptr_top,flat timing across the hierarchy with the tighter top tree (SS setup; FF hold),18.8,0.0,7.8,,,,,,02da606,release-03.rst
release-03 top,ptr_top,signoff run --release with the tighter tree (SIGNOFF PASS),19.4,0.0,25.3,8,0,5916.8,,,2f801a4,release-03.rst
release-03 clean,ptr_top,make signoff in a clean clone of 2f801a4 (tile SIGNOFF PASS; own checks and hand-off pass; top sign-off run again alone after an out-of-memory kill: SIGNOFF PASS),19.4,0.0,25.3,8,0,5916.8,,,2f801a4,release-03.rst
tile-scan-01,ptr_tile,clock tree with the chains by clock branch (883 hold buffers; 3046 in 2.0),21.5,0.0,9.9,,,5081.9,24.6,8.3,9879158,tile-scan-01.rst
tile-scan-01,ptr_tile,global route with the chains by clock branch,19.0,0.0,10.0,0,,5106.1,24.4,8.2,9879158,tile-scan-01.rst
tile-scan-01,ptr_tile,final (1095 hold buffers; 3547 in 2.0),25.2,0.0,9.0,0,0,5106.1,24.4,8.2,9879158,tile-scan-01.rst
spares-01 tile,ptr_tile,final with spare cells (flow's report),31.1,0.0,8.0,0,0,5364.2,23.4,7.8,5ab1862,spares-01.rst
spares-01 tile sign-off,ptr_tile,signoff run --only timing and layout groups with spare cells (all passed),36.9,0.0,7.6,,,5364.2,,,5ab1862,spares-01.rst
spares-01 top,ptr_top,final with spare cells (flow's report),38.0,0.0,18.1,15,0,6134.0,,4.6,5ab1862,spares-01.rst
base-01 tile,ptr_tile,2.0 final counted by kind (35832 placed; 3547 hold buffers; 2795 on scan inputs),28.3,0.0,7.8,,,5292.3,23.6,8.4,4bbf61c,base-01.rst
base-01 top,ptr_top,2.0 final counted by kind (48733 placed; 15923 hold buffers; 11739 on scan inputs),19.4,0.0,25.3,8,0,5916.8,,2.9,4bbf61c,base-01.rst
top-hold-01 s05,ptr_top,signoff-05 top laid out again: flat hold at FF from the bus entry (256 failing endpoints),57.5,0.0,-10.3,15,,,,,f3a56d1,top-hold-01.rst
top-grt-04 run 1,ptr_top,bound 25 ps margin 10 ps input lead 30 ps (flow final; flat hold -11.6),29.7,0.0,9.6,3,0,,,,dd5297e,top-grt-04.rst
top-grt-04 run 2,ptr_top,bound 40 ps margin 10 ps input lead 30 ps,62.3,0.0,7.9,7,0,,,,dd5297e,top-grt-04.rst
top-grt-04 run 3,ptr_top,bound 60 ps margin 10 ps input lead 30 ps,32.4,0.0,9.8,15,0,,,,dd5297e,top-grt-04.rst
top-grt-04 run 4,ptr_top,bound 60 ps input lead 20 ps parasitics first (adopted settings),52.6,0.0,9.6,23,0,,,,f03202a,top-grt-04.rst
top-grt-04 run 5,ptr_top,bound 25 ps input lead 20 ps parasitics first (flat hold -13.8),21.7,0.0,6.2,8,,,,,f03202a,top-grt-04.rst
top-grt-04 run 7,ptr_top,run 4 with rows cut at the broadcast crossings (global route only),,,,1596,,,,,f03202a,top-grt-04.rst
top-grt-04 run 8,ptr_top,run 4 with the broadcast nets kept after the tree,7.1,0.0,8.1,11,,,,,f03202a,top-grt-04.rst
signoff-06 tile,ptr_tile,signoff run --record in the working build (SIGNOFF PASS),35.8,0.0,8.1,0,0,5149.2,24.3,3.7,473e9d5,signoff-06.rst
signoff-06 top,ptr_top,signoff run --record in the working build (SIGNOFF PASS),50.6,0.0,7.8,1,0,,,2.8,473e9d5,signoff-06.rst
flat-10,ptr_top,flat timing across the hierarchy of 2.1 (SS setup; FF hold),27.4,0.0,9.4,,,,,,b37a790,signoff-06.rst
signoff-06 release tile,ptr_tile,signoff run --release on the 2.1 tile (SIGNOFF PASS; mutants 28 of 30 and 19 of 20),35.8,0.0,8.1,0,0,5149.2,24.3,3.7,473e9d5,signoff-06.rst
release-04 tile,ptr_tile,make signoff in a clean clone (SIGNOFF PASS),35.8,0.0,8.1,0,0,5149.2,24.3,3.7,4f2b05a,release-04.rst
release-04 top,ptr_top,make signoff in a clean clone (SIGNOFF PASS),50.6,0.0,7.8,1,0,,,2.8,4f2b05a,release-04.rst
flat-11,ptr_top,flat timing of 2.1 in the clean clone on the sign-off netlists and parasitics (SS setup; FF hold),31.6,0.0,5.6,,,,,,4f2b05a,release-04.rst
release-04 release top,ptr_top,signoff run --release in the clean clone (SIGNOFF PASS; mutants 30 of 30 and 18 of 20),50.6,0.0,7.8,1,0,,,2.8,4f2b05a,release-04.rst
release-04 release tile,ptr_tile,signoff run --release in the clean clone (SIGNOFF PASS; mutants 28 of 30 and 19 of 20),35.8,0.0,8.1,0,0,5149.2,24.3,3.7,4f2b05a,release-04.rst
top-grt-04 run 9,ptr_top,2.1 with no buffers kept from timing-driven placement (to global route),52.9,0.0,10.0,17,,,,,4f2b05a+,top-grt-04.rst
eco2-tile-01,ptr_tile,metal-only ECO 2 on the routed 2.1 tile (3 pins re-tied, 4 nets routed again),35.9,0.0,7.6,,0,5149.2,24.3,3.7,3798cb3,eco2-tile-01.rst
signoff-07 tile,ptr_tile,signoff run ptr_tile_eco2 --record in the working build (SIGNOFF PASS),35.9,0.0,7.6,,0,5149.2,24.3,3.7,3798cb3,signoff-07.rst
signoff-07 top,ptr_top,signoff run ptr_top_eco2 --record in the working build (SIGNOFF PASS),50.6,0.0,7.8,,0,,,,3798cb3,signoff-07.rst
release-05 tile,ptr_tile,make signoff in a clean clone: 2.1 rebuilt (SIGNOFF PASS),35.8,0.0,8.1,0,0,5149.2,24.3,3.7,9014cf0,release-05.rst
release-05 top,ptr_top,make signoff in a clean clone: 2.1 rebuilt (SIGNOFF PASS),50.6,0.0,7.8,1,0,,,2.8,9014cf0,release-05.rst
release-05 tile eco2,ptr_tile,make signoff in a clean clone: ECO 2 tile (SIGNOFF PASS),35.9,0.0,7.6,,0,5149.2,24.3,3.7,9014cf0,release-05.rst
release-05 top eco2,ptr_top,make signoff in a clean clone: ECO 2 top (SIGNOFF PASS),50.6,0.0,7.8,,0,,,2.8,9014cf0,release-05.rst
flat-12,ptr_top,flat timing of 2.2 in the clean clone on the ECO sign-off netlists and parasitics (SS setup; FF hold),32.5,0.0,5.6,,,,,,9014cf0,release-05.rst
release-05 release tile eco2,ptr_tile,signoff run ptr_tile_eco2 --release in the clean clone (SIGNOFF PASS; mutants 28 of 30 and 19 of 20),35.9,0.0,7.6,,0,5149.2,24.3,3.7,9014cf0,release-05.rst
release-05 release top eco2,ptr_top,signoff run ptr_top_eco2 --release in the clean clone (SIGNOFF PASS; mutants 30 of 30 and 18 of 20),50.6,0.0,7.8,,0,,,2.8,9014cf0,release-05.rst
top-2.3-1,ptr_top,first 2.3 top from the repaired RTL: sign-off clean but for the record; flat hold at FF missed on ring_clk inputs,58.6,0.0,6.1,2,0,5217.8,,5.2,267b012,top-hold-02.rst
top-2.3-2,ptr_top,ring inputs with a 50 ps hold lead (flow figures; flat hold at FF -5.2 ps),52.1,0.0,9.0,,0,,,,3610ae7+,top-hold-02.rst
top-2.3-3,ptr_top,hold on ring_clk endpoints repaired with 15 ps more uncertainty after the clock tree (flow figures; flat hold +9.0 ps),52.1,0.0,9.0,11,0,,,,3610ae7,top-hold-02.rst
release-06 tile,ptr_tile,make signoff in a clean clone (SIGNOFF PASS),26.1,0.0,9.5,0,0,5152.7,24.4,3.3,15f6562,release-06.rst
release-06 top,ptr_top,make signoff in a clean clone (SIGNOFF PASS),54.5,0.0,9.0,11,0,5184.3,,7.1,15f6562,release-06.rst
flat-13,ptr_top,flat timing of 2.3 in the clean clone on the sign-off netlists and parasitics (SS setup; FF hold),17.0,0.0,9.0,,,,,,15f6562,release-06.rst
release-06 release tile,ptr_tile,signoff run --release in the clean clone (SIGNOFF PASS; mutants 28 of 30 and 19 of 20),26.1,0.0,9.5,0,0,5152.7,24.4,3.3,15f6562,release-06.rst
release-06 release top,ptr_top,signoff run --release in the clean clone (SIGNOFF PASS; mutants 30 of 30 and 19 of 20),54.5,0.0,9.0,11,0,5184.3,,7.1,15f6562,release-06.rst
top-grt-05 base,ptr_top,global route of the 2.4 RTL with the 2.3 flow,50.7,0.0,10.0,21,,,,,e231b31,top-grt-05.rst
top-grt-05 base final,ptr_top,GDS of the 2.4 RTL with the 2.3 flow (flat +11.7 SS / +7.5 FF),56.9,0.0,9.2,21,0,,,,e231b31,top-grt-05.rst
top-grt-05 chains 1,ptr_top,global route with broadcast chains and heads beside their sources,25.1,0.0,10.1,9,,,,,e231b31+,top-grt-05.rst
top-grt-05 chains 2,ptr_top,GDS with broadcast chains and heads halfway up the spine; five kept buffers left undriven (flat +11.7 SS / +9.5 FF),33.5,0.0,9.5,6,0,5383.9,,,2a59e10,top-grt-05.rst
record-07 top,ptr_top,signoff run --only bench size placement routing power slack constrained exceptions --record on the chains 2 top,40.9,0.0,9.3,6,,5383.9,,,2a59e10,counters-01.rst
release-07a tile,ptr_tile,make signoff in a clean clone (SIGNOFF PASS),26.1,0.0,9.5,0,0,5152.7,24.4,3.3,68f7b2e,top-grt-05.rst
release-07a top,ptr_top,make signoff in a clean clone stopped after structure equiv and rtl failed on five undriven buffer inputs,,,,6,,,,,68f7b2e,top-grt-05.rst
top-grt-05 chains 3,ptr_top,GDS with every buffer in front of a kept buffer kept (flat +11.7 SS / +9.5 FF; structure equiv rtl pass),27.8,0.0,7.3,4,0,5367.1,,,68f7b2e+,top-grt-05.rst
record-08 top,ptr_top,signoff run --only bench size placement routing power slack constrained exceptions --record on the chains 3 top,42.9,0.0,9.3,4,,5367.1,,,68f7b2e+,top-grt-05.rst
release-07 tile,ptr_tile,make signoff in a clean clone (SIGNOFF PASS),26.1,0.0,9.5,0,0,5152.7,24.4,3.3,a0a7616,release-07.rst
release-07 top,ptr_top,make signoff in a clean clone (SIGNOFF PASS),42.9,0.0,9.3,4,0,5367.1,,2.2,a0a7616,release-07.rst
flat-14,ptr_top,flat timing of 2.4 in the clean clone on the sign-off netlists and parasitics (SS setup; FF hold),17.0,0.0,9.3,,,,,,a0a7616,release-07.rst
release-07 release tile,ptr_tile,signoff run --release in the clean clone (SIGNOFF PASS; mutants 28 of 30 and 19 of 20),26.1,0.0,9.5,0,0,5152.7,24.4,3.3,a0a7616,release-07.rst
release-07 release top,ptr_top,signoff run --release in the clean clone (SIGNOFF PASS; mutants 30 of 30 and 19 of 20),42.9,0.0,9.3,4,0,5367.1,,2.2,a0a7616,release-07.rst
ci-dry-07,ptr_tile,.ci/run in a fresh clone with an empty HOME (exit 0 in 15 min 48 s),,,,,,,,,a0a7616,release-07.rst
