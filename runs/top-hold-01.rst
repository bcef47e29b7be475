top-hold-01: the 26 ps between flat timing and the top's own timing
=====================================================================

signoff-05 read hold at FF 26 ps worse in flat timing (-12.7 ps) than the
top's sign-off through the tiles' views (+13.3 ps), and release 2.0 answered
with a 25 ps skew bound and a 35 ps hold margin at the top. We laid out the
top of signoff-05 again (skew bound 60 ps, hold margin 20 ps, the tile of
power-02) in a work tree of its own. Its flow figures equal signoff-05's
(setup +57.5 ps at SS, hold +18.0 ps at FF), and ``make flat-timing`` on it
read hold -10.3 ps at FF with the flow's own extraction.

Which paths fail
----------------

With every failing hold endpoint of that flat session listed, 256 endpoints
fail, and none of them is on the bus between tile rows:

.. code-block:: text

    248  u_feedthrough D of tiles (0,0) and (0,1)   from isp_bus_in   (bus entry)
      7  word_data SI of tiles                      from scan_in
      1  u_collect SI                               from scan_in

The worst bus path between rows (tile (0,0) into tile (1,0), bit 3) holds with
+43.4 ps flat, with sign-off's extraction of both levels. On the 2.0 layout
the same comparison for bit 125 from tile (1,2) into tile (2,2) gives +50.0 ps
flat and +50.1 ps through the view. So signoff-05's reading of the bus between
rows was wrong: every failing path starts at an input port.

One path, arrival by arrival
----------------------------

``scripts/compare_path.tcl`` times one bus bit into a tile, flat (both
netlists, each tile with its parasitics) and through the tile's view, on the
same top netlist, parasitics and constraints. Bit 113 of tile (0,1)
(``isp_bus_in[243]``) at FF, with the constraints read before the parasitics
as the 2.0 flat session read them (``COMPARE_SDC_FIRST=1``):

==================================================  ==========  ==========
term, FF                                            flat        view
==================================================  ==========  ==========
budget reference register                           tile (3,1)  top
reference early arrival (input delay 0)             230.5 ps    256.2 ps
data at the tile pin (two buffers of the top)       251.9 ps    277.7 ps
required at the tile pin, from its clock at 170.1   259.0 ps    259.2 ps
slack                                               -7.1 ps     +18.6 ps
==================================================  ==========  ==========

The reference register is ``word_data[100]`` of tile (3,1) flat and
``u_setup.g_entry[5].entry_data[100]`` through the views. The requirement at
the tile pin counts the tile's tree, the register's hold, the uncertainty and
the tile's own input buffers (flat), or the view's hold arc of 81.0 ps.

Every term but the reference of the port budget is the same, and the
reference differs by 25.7 ps, which is the whole gap. The budgets count from
the mean clock arrival at the registers: the SDC asks for a register whose
arrival lies nearest that mean and sets the input delay against it. Two
things move that register:

- **When it is chosen.** It is chosen by its arrival at the moment the
  constraints are read. The flat session, the stage reports and the flow's
  repair after the clock tree read the constraints before the parasitics, so
  the register was picked by its arrival without wires. The tile register
  chosen in flat timing has a mean arrival of 249.5 ps with parasitics, 21 ps
  before the mean of 270.9 ps. Sign-off reads the parasitics first.
- **What the mean covers.** Through the views the tiles' registers are hidden,
  so the mean covers the top's 4,893 registers (275.7 ps at FF). Flat, it
  covers all 103,165 (270.9 ps), because the tiles' registers are clocked
  5 ps earlier than the top's.

With the parasitics read first, the same path gives +10.3 ps flat and +16.4 ps
through the view: 6.1 ps are left, the second cause. At SS the reference
differs by 5.2 ps (flat +18.1 ps, view +23.3 ps), because at SS both analyses
pick a register of the top.

The hand-off check reads the block as an integrator does, from its Liberty
view, and takes the input hold against the earliest register insertion of the
view (``min_clock_tree_path``). That lay 17.6 ps before the flow's reference
in release-03 (hand-off +17.4 ps at a 35 ps margin).

Fix
---

- The flat session, the stage reports of both levels and the repair after the
  clock tree of both levels now read the parasitics before the constraints,
  as sign-off does.
- Every input's hold budget leads the mean clock arrival by 20 ps
  (``input_hold_lead`` in ``constraints/ptr_top_ports.sdc``), which covers the
  view's earliest insertion (17.6 ps) and the flat mean (6.1 ps). The lead is
  a tighter budget than the specification's, so sign-off's constraint check
  still holds, and only the input paths pay for it.
- With the inputs covered on their own, the top's hold margin returns from
  35 ps to 10 ps, as in the tile, and the skew bound of the top's tree from
  25 ps back to 60 ps.

Margin and bound, step by step
------------------------------

Each step was laid out from the floorplan to GDS and judged by flat timing at
SS and FF, the hand-off check and the top's own timing. Runs 1 to 3 still had
the constraints read before the parasitics in the flow (but not in flat
timing), runs 4 and 5 had the fix. The run numbers are those of top-grt-04.

=====================  ======  =====  ====  ===============  ==========  =========  =======  ==========
run                    margin  bound  lead  flat hold, FF    hand-off,   top setup  top      skew SS /
                       (ps)    (ps)   (ps)                   bus entry   at SS      cells    FF (ps)
=====================  ======  =====  ====  ===============  ==========  =========  =======  ==========
2.0 (release-03)       35      25     0     +7.8             +17.4       +19.4      48,733   77.2 / 48.2
1                      10      25     30    -11.6 scan in    +14.1       +29.7      43,783   77.2 / 65.2
2                      10      40     30    +7.9             +24.9       +62.3      38,214   84.7 / 53.7
3                      10      60     30    +7.6             +52.1       +32.4      38,006   58.3 / 35.9
5                      10      25     20    -13.8 scan in    +8.0        +21.7      42,713   79.6 / 64.7
4                      10      60     20    +0.3 ring scan   +24.3       +52.6      39,020   52.9 / 42.4
=====================  ======  =====  ====  ===============  ==========  =========  =======  ==========

The tight bound of 2.0 is what fails: at 25 ps the scan inputs into the tiles
miss hold flat by 12 to 14 ps, and about 3,400 hold buffers go onto the bus
exit (base-01 counts 763 there in 2.0). At 60 ps flat timing and the hand-off pass, the skew across
tiles and top is the lowest of the runs, and setup rises to +52.6 ps, well
above 2.0's +19.4 ps. The thinnest path of run 4 was a ring chain's scan input
into a tile, +0.3 ps flat at a 20 ps lead, so the release takes a lead of
25 ps. The figures of the release itself are in signoff-06.
