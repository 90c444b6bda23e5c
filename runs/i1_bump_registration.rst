I1: bump registration and feed points for the static IR drop
==============================================================

Run B8's sign-off read 4.62% (32.3 mV) of static drop on VSS at bank 11's
SRAM in the south-east corner, against the 3% limit. The drop was set by the
feed points rather than by the grid. The last VSS column of bumps stood at
x = 231.1 um on the 272.97 um die, 31 um west of the VSS M7 strap over the
bank, and every VSS feed point stopped 9.2 um (2.3 ohm) of M9 strap short of
the M8 crossing that the solver charged it to. The pad at (231.1, 41) carried
8.7 mA, so about 20 mV came from that stub alone. B8's ``VSS.current.csv``
shows it: the strap segment north of each pad's feed points carries no
current.

Fix
---

``scripts/power_sources.tcl`` (commit ``8a701f0``) registers the block on
the chip's interleaved 50 um bump grids so that each rail has a bump within
25 um, half the pitch, of every die edge. VDD pads stand on the westmost VDD
strap and every 50 um east, in rows from the south edge. Each VSS pad stands
on the VSS strap 12.5 um west of a VDD column and 25 um north of a VDD row.
Pads that overhang the die are kept, because the chip's grid runs on over
the neighbouring blocks, and only the feed points on the strap inside the
die are used. Each pad now feeds its strap every 1.8 um over its whole
16 um. The generator stops on a pad over the other net's strap, on touching
pads, on a missing strap at the bump pitch and on a rail fed more than 25 um
from an edge; each of these was seen to stop it on a modified copy of the
script. The derivation and the hand estimate are in :doc:`../doc/plan`,
section Power. The grid itself is unchanged.

Result
------

``signoff run signoff/pcl.toml --only ir`` at 3 threads on B8's routed
database with only the feed points changed (1,462 s):

.. code-block:: text

   drop/VDD  pass  1.4604 % (at most 3), 10.2 mV at _099140_ (25.245, 177.39)
   drop/VSS  pass  1.4341 % (at most 3), 10 mV at _099077_ (35.829, 187.92)
   static, with ideal supplies: VDD at the 378 points of power.sources; VSS at the 378 points of power.sources

.. list-table::
   :header-rows: 1

   * - Rail
     - B8's feed points
     - I1
   * - VDD
     - 2.15% (15.0 mV) at bank 11's SRAM
     - 1.46% (10.2 mV) at (25.2, 177.4)
   * - VSS
     - 4.62% (32.3 mV) at bank 11's SRAM
     - 1.43% (10.0 mV) at (35.8, 187.9)

Both rails now peak at the west end of the corridor, where the key and
header inputs enter, as the estimate gave (about 11 mV). Bank 11 reads 7.1 mV
on VSS and 5.5 mV on VDD. The group's verdict was FAIL only because the
``pcl:ir`` row of ``signoff/pending`` still stood, and the row is removed.
``make check-power-sources`` passes on the grid for the committed file. The
power figures still rest on the SRAMs' typical Liberty views and the plan's
per-macro estimates.
