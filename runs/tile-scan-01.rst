tile-scan-01: the tile's scan chains by clock branch
====================================================

Release 2.0 stitched each tile chain by place alone, in stripes across its
band. With 31 gates on ``clk`` the neighbours on a chain often sit on different
branches, so each chain changed branch 825 to 1,042 times. At every such hop
the capture flop's leaf insertion can exceed the launch flop's, and hold repair
buffered those scan inputs. We counted the hold buffers of the 2.0 database by
following each one's output through buffers to the register pins it serves:
2,795 of its 3,547 reach a scan input (SI), and 2,717 of the 2,745 scan inputs
that they serve sit at a hop.

The stitcher now walks each band one clock branch at a time
(``SCAN_ORDER = branch`` in the tile's settings). A flop's branch is found by
tracing its clock net back through buffers and inverters to the first gate's
output or to the port. The parts of a band go east by their west ends and
turn north and south in turn, so a hop runs along the band edge, and the part
with the second westmost end comes last, to bring the chain back to its ports.

We split a branch at the band edge rather than give whole branches to bands.
The branches overlap across most of the tile: both snapshot banks (976 flops
each) reach from 2 to 91 um in y with their centres at 48.5 um, and every
register-file entry spans about 10 to 85 um. Whole branches by centroid would
put the two banks alone at about 2,000 flops in one chain, and no chain would
stay a band. The split keeps the 2.0 lengths and bands exactly.

The top keeps place order (``SCAN_ORDER`` unset). On its 2.0 database nearly
every scan input has a hold buffer, within one branch as well as at hops
(chain 82 has 12 hops and 1,627 of its 1,629 scan inputs buffered), because the
top repairs hold to a 35 ps margin. The branch order alone would not remove
those buffers.

Results
-------

Both layouts come from the same scripts, with the 2.0 figures read from the
release 2.0 build. Slack is in ps from the stage reports (SS setup, FF hold).

.. code-block:: text

   [INFO FLW-0902] Chain 0 on clk: 1535 flops, 27 branch hops, scan_in[0] to scan_out[0].
   [INFO FLW-0902] Chain 3 on clk: 1536 flops, 31 branch hops, scan_in[3] to scan_out[3].

=============================  =========================  =========================
figure                         release 2.0 (place)        tile-scan-01 (branch)
=============================  =========================  =========================
chain lengths                  1535, 1536, 1535, 1536,    unchanged
                               211
hops, chains 0 to 4            1042, 825, 959, 865, 0     27, 31, 31, 31, 0
hop wire, chains 0 to 3 (um)   1857, 1835, 2255, 1519     197, 309, 127, 168
hold buffers at CTS            3,046                      883
  serving SI / data            2,316 / 730                89 / 794
hold buffers at 6_final        3,547                      1,095
  serving SI / data            2,795 / 752                130 / 965
CTS setup SS / hold FF         +19.1 / +9.6               +21.5 / +9.9
global route setup / hold      +11.1 / +10.0              +19.0 / +10.0
final setup / hold             +19.1 / +8.1               +25.2 / +9.0
cells at 6_final               35,832                     33,267
cell area (um2)                5,292.3                    5,106.1
=============================  =========================  =========================

Global route ends without overflow and detailed route with no violations, as
before. Scan shift (``SCAN PASS: 5 chains, 6353 flops``), the gate check, the
placed check, equivalence of the placed netlist and the early sign-off pass,
and both fault twins fail as they must.

What is left
------------

- The data hold buffers are port-input paths and no scan path: 462
  ``bcast_data``, 357 ``isp_bus_in`` and 64 ``ring_in_data`` at 6_final. Hold
  repair at global route added 97 on ``isp_bus_in`` where 2.0 added none, with
  the same constraints, so we read it as the spread of the tree between
  placements and left ``HOLD_SLACK_MARGIN`` at 10 ps, whose reason (flat
  timing reads inner hold a few ps worse) still holds.
- The 130 SI buffers serve 118 scan inputs: 69 at the remaining hops and 49
  between flops of one branch, where the leaf skew within the branch needs them.
- The top was not laid out again. Its place order comes from the same code
  as before, so its chains should come out unchanged, with the hop count added
  to its record.
