top-place-03: a region for each broadcast copy
===============================================

The floorplan now traces each register of ``u_broadcast`` through inverters and
buffers to the tiles that it drives. A register that reaches exactly two
neighbouring tile rows belongs to a broadcast copy and is placed in a region at
the west end of the channel between those rows (12 x 24 um, beside the array's
halo). The credit, bank and drain-start registers keep the region at the middle
of the spine. Both copies were found with 169 registers each. The tile was
still the placeholder with real pins and invented timing, so the figures are
estimates.

The broadcast left the middle channel (20 wires there against 118) and the
paths to column 3 were met, but the overflow grew and moved to the mouth of the
channel between rows 2 and 3:

.. code-block:: text

   [INFO GRT-9010] 302 gcell edges exceed the adjusted capacity by 302 tracks
   [INFO GRT-9011] Tightest area (69.5, 108.3) (71.8, 110.6) um: 109% of what detailed routing can fill

Every gcell row of that channel was 2 or 3 tracks over for its first 9 um
(x = 69.5 to 78), and nowhere further east. At x = 116.5 um the channel carried
343 wires, about 20 a gcell row, but at its mouth the rows used 24 to 29. The
placer had filled the mouth with 386 cells: 78 of ``u_collect``'s return
registers (``data_q``, ``valid_q``) for the drains of rows 2 and 3, 145 gates of
their logic and 162 repeaters. Their pins took the placed rows' capacity from
26 tracks down to 15 to 24, and their local nets ran along the channel on top
of the through traffic.

==============================  =============  =============
figure                          top-place-02   top-place-03
==============================  =============  =============
setup WNS, SS, placed (ps)      -81.3          +74.6
TNS (ps)                        -159.5         0
hold WNS (ps)                   +18.6          +25.2
overflow (tracks)               184            302
wires, rows 1 and 2, x = 116.5  281            176
wires, rows 2 and 3, x = 116.5  332            343
standard cell area (um2)        4,598.9        4,595.7
==============================  =============  =============

The worst paths were the setup unit's multiplier stages
(``u_setup.s6_qy[18]``, +74.6 ps). We kept the regions and tried to keep the
spine's logic out of the channels (top-place-04 and top-place-05).
