P13 and P14: two-key generators placed
======================================

Runs P13 and P14 synthesized and placed the scheduler with two keys in each
generator, eight write ports a stage and address pairs in the spare
port-pair lanes, with the flow of commit ``10cd1c8`` (8 threads, build
folder of its own). P13 took the RTL of commit ``011f22f``, P14 that of
commit ``c36c764``, in which the generators choose the key after the bank
multiply and the pick's same-class rule reads registered terms. Neither
run went past placement, because both miss the placement target by far.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (``11115b9``)
     - P13 (``011f22f``)
     - P14 (``c36c764``)
   * - Cells after synthesis
     - 120,127
     - 155,170
     - 153,872
   * - Placed cells
     - 124,559
     - 160,178
     - 159,165
   * - Placed cell area (um2)
     - 18,108
     - 22,273
     - 22,197
   * - Utilization
     - 49.1%
     - 53.5%
     - 53.4%
   * - WNS at SS before the repair (ps)
     - -335.0
     - -503.8
     - not read
   * - WNS at SS after placement (ps)
     - +7.4
     - -266.5
     - -233.3
   * - TNS (ns)
     - 0
     - -378.1
     - -436.9

In P13 the worst paths run from the pool's bank fields through the pick
into the port tag and request registers (-266.5 ps), and from the stage-2
generator's port count into the pool's bank fields. The repair after
placement took WNS from -503.8 to -259.8 ps with 3,957 endpoints still
failing. P14 shortens the worst path by 33 ps but leaves TNS larger. The
block needs the scheduler's paths within about 650 ps in the unit estimate
to close at placement (doc/scheduler.rst, Timing), and the estimate reads
878.2 ps for P14's RTL.

The pictures are ``runs/p14_place.png`` (P14's placement). No clock tree,
routing or sign-off was run on either.
