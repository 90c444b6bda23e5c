R4: the head's flow routed in detail
====================================

``make grt`` and then ``make route`` on a clean clone of commit ``99a15d0``
with ``build/`` linked to R3's build folder under ``/var/cache``. The stage
hashes of synthesis, floorplan, power grid, placement, scan stitching, the
tree and its repair matched their inputs' content, so those stages were kept
from R3 (commit ``c866b8e``, the same files); global routing was redone,
since ``flow/grt.tcl`` changed (the 5 ps hold margin, commit ``7b5714b``).
Global routing ran at 8 threads, detailed routing at its fixed 12 threads.
For part of the router's first two passes, trials of the threshold ECO ran
beside it at 2 threads (below). Figures are the flow's own, not sign-off's.

Global routing
--------------

Trial R3G's figures to the digit, which the flow now gives:

.. code-block:: text

   route: global routing has no overflow
   route: slow  setup   -23.3 ps  hold   -19.3 ps
   route: fast  setup   148.8 ps  hold   -15.8 ps
   route: after setup repair, slow setup 5.0 ps
   route: after design repair, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 237 hold buffers.
   route: slow  setup    -6.4 ps  tns     -16.8 ps  hold     9.4 ps  tns       0.0 ps
   route: fast  setup   153.8 ps  tns       0.0 ps  hold    -0.9 ps  tns      -0.9 ps

No overflow and 6.4 ps short of setup at SS: inside the rule for starting
detailed routing (15 ps). The stage took 26 minutes.

Detailed routing
----------------

Started at 07:33 on the stage's fixed 12 threads. Each pass against B8's
(``runs/b8_repaired_route.rst``), with the router's elapsed and CPU time:

.. list-table::
   :header-rows: 1

   * - Pass
     - R4 violations
     - R4 time (CPU)
     - B8 violations
     - B8 time
   * - pin access
     - 
     - 7:34 (1:25:19)
     - 
     - 
   * - 0
     - 34,095
     - 1:16:51 (13:31:22)
     - 36,610
     - 28:11
   * - 1
     - 5,325
     - 1:45:47 (19:14:12)
     - 5,827
     - 35:51
   * - 2
     - 4,032
     - 51:19 (9:21:14)
     - 4,433
     - 19:57
   * - 3
     - 185
     - 25:05 (4:22:01)
     - 166
     - 10:39
   * - 4
     - 51
     - 4:26 (0:22:01)
     - 33 (B8 stopped here)
     - 1:50
   * - 5, 6 (guide tiles)
     - 8, 8
     - 3:08, 0:15
     - 
     - 
   * - 7, 8 (stubborn tiles, guide tiles)
     - 6, 6
     - 3:56, 0:12
     - 
     - 

The router does B8's work pass for pass (the violation counts stay within
10% of B8's through the fourth pass), but each pass takes 2.4 to 3 times as
long, and the first five passes took 47 CPU hours against 17.5 for the whole
of B8's routing. Pin access, which does not depend on congestion, took 85
CPU minutes here against at most 30 in B4 (3.7 minutes at 8 threads, on a
netlist of about the same size). The slowdown is therefore in the time that
each unit of the router's work takes on this machine, not in more routing
work in this flow; the machine showed 12% steal time during the run, and the
router kept about 10.6 of its 12 threads busy. This corrects R3's reading
(``runs/r3_head_flow.rst``), which put the router's slowness down to the
flow. The cause in the machine is not known, and the flow cannot change it.
The 2-thread trials beside the router did not slow it: its first pass
reached each tenth of the die at the times that R3G's run, alone, did (60%
after 29 minutes).

Threshold ECO: slew, register guards and trial parasitics
---------------------------------------------------------

Before the routed database was ready, the threshold ECO
(``flow/eco_swap.tcl``) gained a slew pass and two fixes, tried on R3G's
database with placement parasitics (``SWAP_FROM=5_1_grt
SWAP_TRIAL=placement``, 2 threads) and a slew limit of 250 ps set for the
trial (``SWAP_SLEW_LIMIT``), so that the pass finds work:

- Slew: the driver of each pin over its limit is swapped one step faster,
  where hold through it keeps the 2 ps guard. The violator report is read
  line by line; a line that names a violation but is not read, or a count
  that differs from the timer's, stops the stage. A tclsh test of the
  parser stopped on both.
- In the first trial the slew swaps took hold from +7.0 to -11.7 ps at SS
  and from +3.3 to -5.9 ps at FF, though every swap had passed its guard.
  A probe found the cause in the trial's parasitics: after one inverter at
  a header register's output was swapped, the incremental estimate of the
  nets at the swapped cell took the register's scan path from +25.2 to
  -11.7 ps at SS, where estimating afresh gave +25.7 ps. On the routed
  database the SPEF stays as read and no such change occurs. The trial
  modes now write their estimates as SPEF and read it back, which gave
  +25.7 ps for the same swap.
- A register's guard now also times the paths that end at its data inputs,
  whose setup and hold times move with the threshold; before, it read the
  output pins alone.

.. code-block:: text

   swap: routed       slow  setup     8.2 ps  tns       0.0 ps  hold     7.0 ps  tns       0.0 ps
   swap: routed       fast  setup   127.6 ps  tns       0.0 ps  hold     3.3 ps  tns       0.0 ps
   swap: routed: 580 slew, 0 capacitance violations
   swap: setup pass 1, 3 endpoints, 5 swaps
   swap: hold pass 1, 3 endpoints, 1 swaps
   swap: slew pass 1, 580 pins, 558 drivers, 554 swaps
   swap: slew pass 2, 524 pins, 521 drivers, 517 swaps
   swap: slew pass 3, 524 pins, 521 drivers, 0 swaps
   swap: slew swaps   slow  setup    10.2 ps  tns       0.0 ps  hold     7.0 ps  tns       0.0 ps
   swap: slew swaps   fast  setup   133.8 ps  tns       0.0 ps  hold     4.7 ps  tns       0.0 ps
   swap: 1077 cells swapped, 0 trial swaps taken back

(Targets raised for the trial: setup 10 ps, hold 5 ps.) Hold stays at
+7.0 / +4.7 ps with 1,071 slew swaps. Only 56 of the 580 pins came under
the trial's 250 ps: 520 of them are the header output ports (next section),
whose drivers a threshold cannot bring under the limit. On the routed
database the ports carry no slew limit, since the constraints set none.
The earlier trial on global routes (``runs/r3_head_flow.rst``) used the
incremental estimates, so its figures may hold the same error.

Header output stage
-------------------

Both header stages sit at the west edge: the 520 ``hdr_mid_*`` registers at
x 4 to 118 um (mean 33 um) and the 520 ``hdr_out_*`` registers at x 5 to
119 um (mean 35 um), where the plan puts each stage at its own edge
(``doc/plan.rst``, port budgets). Each ``hdr_out`` port is then driven
across the die by one inverter over about 265 um of wire, which reads about
700 ps of slew at the port on placement estimates. Sign-off holds ports to
no slew limit and the output budget is met, so no check fails, but chip
integration sees a slow edge at every header output. A placement bound for
the output stage at the east edge is the fix; it changes placement, so it
is left for a run from placement.

End of detailed routing
-----------------------

The seventh to the twenty-ninth pass each ended with 6 violations: the
router stopped gaining after the seventh, and the stage ran its passes to
the 30th (``flow/route.tcl``), 1 to 4 minutes a pass. The stage took 4 h 51
min of the router's time (51 CPU hours, peak 39.0 GB) and wrote
``6_route.odb`` with 6 violations, all metal spacing on M4:

.. code-block:: text

   route: 6 routing violations left
   violation type: Metal Spacing   (34.294, 48.960) - (34.330, 49.008) on M4
   violation type: Metal Spacing   (81.746, 44.160) - (81.770, 44.208) on M4
   violation type: Metal Spacing   (48.330, 44.160) - (48.354, 44.208) on M4
   violation type: Metal Spacing   (34.294, 307.440) - (34.330, 307.488) on M4
   violation type: Metal Spacing   (81.746, 312.240) - (81.770, 312.288) on M4
   violation type: Metal Spacing   (48.330, 312.240) - (48.354, 312.288) on M4

Of B8's 33 violations, the 22 M1 spacing violations in the hub, the M3 and
M5 ones and the 3 M2 shorts are gone; what is left is the class of 6 on M4
at the field tables' SRAM pin edges, at mirrored heights in the south-west
and north-west tables. Keeping cells back from the pin edge of those
macros (a wider halo on that side or a placement blockage) is the fix at
the cause; it changes placement. No short is left for LVS in the router's
count.

Routed timing
-------------

The threshold ECO stage (``make swap``) extracted the routes (124,382 nets,
4 minutes at 8 threads) and timed them before its first swap, both corners
on the extracted SPEF:

.. code-block:: text

   swap: routed       slow  setup   -31.0 ps  tns    -307.9 ps  hold   -16.4 ps  tns     -16.8 ps
   swap: routed       fast  setup   164.5 ps  tns       0.0 ps  hold   -14.2 ps  tns    -207.9 ps
   swap: routed: 58 slew, 0 capacitance violations

Against B8's sign-off figures (setup -42.2 ps, hold -8.1 ps at SS and -10.4
ps at FF, slew over on 425 pins at SS): setup and slew are better, hold is
worse by about 4 to 8 ps. From global routing to the extracted wires setup
moved by -24.6 ps and hold by -25.8 ps at SS and -13.3 ps at FF.

Threshold ECO on the routes
---------------------------

The stage then swapped 240 cells in 9 minutes at 8 threads (3 trial swaps
taken back by their guards); the list is ``reports/6_1_swap_cells.txt``:

.. code-block:: text

   swap: setup pass 1, 54 endpoints, 77 swaps
   swap: setup pass 2, 3 endpoints, 17 swaps
   swap: setup pass 3, 3 endpoints, 3 swaps
   swap: hold pass 1, 102 endpoints, 87 swaps
   swap: hold pass 2, 17 endpoints, 1 swaps
   swap: hold pass 3, 16 endpoints, 0 swaps
   swap: slew pass 1, 58 pins, 54 drivers, 54 swaps
   swap: slew pass 2, 1 pins, 1 drivers, 1 swaps
   swap: slew swaps   slow  setup     1.0 ps  tns       0.0 ps  hold   -16.4 ps  tns     -16.4 ps
   swap: slew swaps   fast  setup   170.3 ps  tns       0.0 ps  hold   -12.4 ps  tns     -42.9 ps
   swap: slew swaps: 0 slew, 0 capacitance violations

Setup at SS went from -31.0 to +1.0 ps and slew from 58 pins to none. Hold
at FF went from -14.2 to -12.4 ps (TNS -207.9 to -42.9 ps on 16 endpoints
left); the worst hold path at SS (-16.4 ps, one endpoint) starts at the
input port ``scan_in[11]``, where no cell on the path can be swapped. Hold
is the class left after this ECO. The finish stage then wrote the DEF,
netlist and GDS in 3 minutes.

Sign-off
--------

``make signoff`` then ran on R4's build folder, keeping every stage up to
``6_final.odb``: run R4S (``runs/r4s_signoff.rst``). Sign-off confirms the
setup figure (+1.0 ps at SS), reads no slew miss, LVS clean and the router's
same 6 violations, and reads hold at -6.9 ps (SS) and -9.1 ps (FF) on 1 and
7 endpoints, less than this stage's own figures.
