P9: setup repair at every failing endpoint
==========================================

The RTL of commit ``a28ca1f`` (as P8), placed from P8's synthesis, floorplan
and power grid with one change in ``flow/place.tcl``. The setup repair after
placement ran with ``-repair_tns 0`` and 20 passes, which makes the resizer
work on the worst endpoint only. In P8 it stopped at -150.1 ps with 1,412
endpoints failing, after 903 moves (898 of them threshold swaps).

On P8's placed database, the same repair with ``-repair_tns 100`` and 100
passes took every failing endpoint and reached +0.0 ps in 87 s (191 buffers,
728 cells resized), and -3.3 ps after legalization. The stage now repairs
with those settings and a 10 ps margin, which covers the legalization step.

.. code-block:: text

   [INFO RSZ-0094] Found 1882 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    |  Viol
          0* |       0 |       0 |        0 | ... | -313.122 |  -177662.6 |   1882
       final |       5 |    1324 |      290 | ... |   10.001 |        0.0 |      0
   cells: 107850 standard cells, SLVT 13.5% (limit 32.0%)
   area: cells 15483 um2, macros 28696 um2, utilization 46.3%
   place: worst slack 4.6 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - P8
     - P9
   * - WNS (ps)
     - -150.1
     - +4.6
   * - TNS (ns)
     - -76
     - 0
   * - Failing endpoints
     - 1,412
     - 0
   * - Placed cells
     - 107,569
     - 107,850
   * - Cell area (um2)
     - 15,450
     - 15,483
   * - SLVT share
     - 13.7%
     - 13.5%

The worst paths of P8 (the pool's pick, the core reset into the key queue,
the pool's valid bits into the admission order, the merge compares and the
bank returns) were short by 92 to 150 ps with weak gates on long wires and
synthesis buffer chains of ten loads a stage. Sizing and buffering by the
resizer fixed all of them, so none of them needed a change to the RTL.
The placed worst path is now a field engine's hash into its label SRAM
(+4.6 ps), followed by the merge compares (+6.4 ps).

Removing the synthesis buffers before global placement (``remove_buffers``)
was tried on the same placement inputs with the old repair settings and
rejected. The resizer's trees for the nets that lost their buffers were
worse than the chains: -657 ps after design repair against -313 ps, and
-407 ps after the setup repair against -150 ps.

The repair after the clock tree and the repair at global routing had been
skipped whenever setup missed by more than 5% of the period, on the reading
that such misses come from logic depth. They now run in the same way as the
placement repair. Their figures are in the record of the routed run.

Registered bank matches (trial P10)
-----------------------------------

After the tree, P9's worst paths start at the pool's entries: their bank
fields into the pick of a probe for each port, and their slot classes into
admission (see the record of the routed run). Trial P10 kept a registered
bank match for each of the 276 entry pairs, written from the incoming
entries and the stored ones, and each entry's class one-hot beside it. Both
new registers have assertions, which fired on a deliberately broken copy of
the RTL, and the bench's figure lines, coverage and mutants were unchanged.

It was not kept. The compare moved onto the stage-2 generator's entry
select, and P10 placed at -142.8 ps (TNS -57 ns) with the match registers
as endpoints, against +4.6 ps for P9. Synthesis gave 106,559 cells
(13,618 um2), 1,238 more than P9's RTL.
