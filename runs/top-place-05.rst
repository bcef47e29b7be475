top-place-05: keep-outs at the channel mouths
==============================================

The soft blockages now cover only the first 30 um of each channel between tile
rows, from the array's west halo (``--mouth 30``). The placer leaves the spine's
logic in the spine, and repair may still put repeaters there. Runs 05 to 07
used the placeholder with real pins and invented timing, so their figures are
estimates. Runs 10 and 11 used the tile's routed views.

The mouth of the channel between rows 2 and 3 then held 25 cells instead of
386, and its overflow was gone:

.. code-block:: text

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks
   [INFO GRT-9011] Tightest area (55.9, 119.7) (58.1, 122.0) um: 106% of what detailed routing can fill

What was left lay in the spine along the north edge of the region for rows 2
and 3 (y = 119.7 um), all of it vertical: the taps of that copy to tile (2,0)
and the setup words on their way down to the region cross that edge within its
12 um. We widened the regions and compared their shapes:

=============  ===========  =================  ========  ==================
run            tile views   copy region (um)   WNS (ps)  overflow (tracks)
=============  ===========  =================  ========  ==================
top-place-05   placeholder  12 x 24            +80.6     17
top-place-06   placeholder  20 x 24            +57.8     6
top-place-07   placeholder  24 x 32            +28.7     11
top-place-09   routed       20 x 24            +25.9     9
top-place-10   routed       28 x 20            -41.3     5
top-place-11   routed       20 x 16            -3.2      12
=============  ===========  =================  ========  ==================

We kept 20 x 24 um, which gave the best slack with the routed views and leaves
under a dozen tracks of overflow, none of it in a channel. Wider or lower
regions move the last few tracks about but cost slack on the broadcast. Hold
was between +17.4 and +25.3 ps in all six runs, and TNS was 0 in runs 05 to 07
and 09.
