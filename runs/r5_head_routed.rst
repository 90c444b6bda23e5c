R5: the head's flow routed, with both ECOs
==========================================

The flow of the head from synthesis, on the floorplan and placement of run
P11 (commit ``a2ac796``: stacked field tables 0.096 um apart, header output
stage bound east), in a build folder of its own under ``/var/cache`` and a
clean clone. Synthesis to the tree ran with make on ``a2ac796``; the tree's
repair and global routing with make on ``1aabdc4`` (the same flow files);
detailed routing and the ECOs with make on ``b4837ca``, whose
``flow/route.tcl`` and ``Makefile`` (commit ``3f414a5``) route at 14 threads,
stop the router after pass 16 and start the finish stage from the hold ECO.
Each stage ran alone on the machine except the clock report below (2
threads, beside global routing). Figures are the flow's own, not
sign-off's.

Tree and its repair
-------------------

.. code-block:: text

   cts: built     free-running  7768 sinks  min  509.9  mean  547.4  max  568.2 ps
   cts: built     gated         8572 sinks  min  480.7  mean  556.7  max  641.0 ps
   cts: balance: 166 buffers put in, 12 taken out, 55 late gates left short
   cts: balanced  free-running  7768 sinks  min  533.5  mean  563.9  max  579.0 ps
   cts: balanced  gated         8572 sinks  min  547.6  mean  572.4  max  608.1 ps
   cts: slow  setup     4.0 ps  tns       0.0 ps  hold     6.2 ps  tns       0.0 ps
   cts: fast  setup   161.3 ps  tns       0.0 ps  hold     3.0 ps  tns       0.0 ps

The repair took 49 minutes at 8 threads, from -243.3 ps (TNS -41.0 ns) to
+8.4 ps, and put in 4,081 and 2,284 hold buffers in its two hold passes
(R3: 4,409 and 3,023). The balance is weaker than R3's on the same netlist:
on P11's placement 55 gates whose sinks arrive late had no delay buffer
above them to take out (R3: 3), so the gated sinks spread over 60.5 ps
against R3's 49.1 ps. The clock report on ``5_cts.odb`` (late arrival with
OCV, placement estimates):

.. code-block:: text

   corner clock sinks       count      min     mean      max     skew
   slow   clk   registers   16340    532.7    566.2    607.9     75.2
   slow   clk   free         7768    532.7    561.2    577.4     44.7
   slow   clk   gated        8572    544.9    570.6    607.9     63.0
   slow   clk   pairs-max   31078    -50.5      1.7     55.2    105.7
   fast   clk   registers   16340    329.8    345.8    369.4     39.6
   fast   clk   pairs-min   31969    -31.8      0.3     32.7     64.4

Register skew at SS is 75.2 ps against R3's 49.0 ps at the same stage and
the plan's 60 ps budget; at FF 39.6 ps against 37.5 ps. Not taken up in
this run: the tree stage was kept as built.

Global routing
--------------

.. code-block:: text

   route: global routing has no overflow
   route: slow  setup   -23.8 ps  hold   -17.6 ps
   route: fast  setup   196.6 ps  hold   -12.9 ps
   route: after setup repair, slow setup 5.0 ps
   route: after design repair, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 131 hold buffers.
   route: slow  setup    -5.9 ps  tns      -6.7 ps  hold    15.4 ps  tns       0.0 ps
   route: fast  setup   197.3 ps  tns       0.0 ps  hold    -7.7 ps  tns     -18.1 ps

No overflow and 5.9 ps short of setup at SS: inside the rule for starting
detailed routing (15 ps). The stage took 28 minutes. The hold repair ended
at +5.0 ps in its own figures; the legalization and incremental routes after
it took FF hold to -7.7 ps (R4: -0.9 ps), which is left to the ECOs.

Detailed routing
----------------

Started at 20:44 on the stage's fixed 14 threads (``ROUTE_THREADS``, commit
``3f414a5``), alone on the machine. Each pass against R4's:

.. list-table::
   :header-rows: 1

   * - Pass
     - R5 violations
     - R5 time (CPU)
     - R4 violations
     - R4 time (CPU)
   * - pin access
     -
     - 5:17 (1:11:54)
     -
     - 7:34 (1:25:19)
   * - 0
     - 34,142
     - 45:22 (9:49:53)
     - 34,095
     - 1:16:51 (13:31:22)
   * - 1
     - 5,131
     - 1:07:05 (14:43:56)
     - 5,325
     - 1:45:47 (19:14:12)
   * - 2
     - 3,663
     - 39:42 (8:29:25)
     - 4,032
     - 51:19 (9:21:14)
   * - 3
     - 130
     - 19:25 (3:59:22)
     - 185
     - 25:05 (4:22:01)
   * - 4
     - 9 (8 M1 spacing, 1 M3 short)
     - 3:55 (0:14:19)
     - 51
     - 4:26 (0:22:01)
   * - 5
     - 0
     - 0:22 (0:00:30)
     - 8
     - 3:08

.. code-block:: text

   [INFO DRT-0267] cpu time = 37:17:34, elapsed time = 02:56:00, memory = 34742.49 (MB), peak = 40757.98 (MB)
   route: 0 routing violations left

The router ended clean after its sixth pass, in 2 h 56 min (R4: 4 h 51
min to 6 violations after 30 passes); peak memory 40.8 GB at 14 threads
(R4: 39.0 GB at 12). The 6 M4 spacing violations at the stacked field
tables' pin edges, which R4 kept to its last pass, are gone with the 0.096
um gap. Each pass needed about 28% fewer CPU hours than R4's for about the
same violation counts, so the machine's speed per unit of the router's work
differed between the two runs; the two extra threads account for the rest.
Wire length 1,305,938 um and 1,348,939 vias (R4: 1,265,018 um and
1,345,855), the longer wires with the header output stage at the east end.

Threshold ECO on the routes
---------------------------

The stage extracted the routes (124,066 nets) and timed them before its
first swap, both corners on the extracted SPEF:

.. code-block:: text

   swap: routed       slow  setup   -37.4 ps  tns    -169.2 ps  hold     8.3 ps  tns       0.0 ps
   swap: routed       fast  setup   194.2 ps  tns       0.0 ps  hold   -17.0 ps  tns    -704.1 ps
   swap: routed: 9 slew, 0 capacitance violations

Against R4 (setup -31.0 ps, hold -16.4 ps at SS and -14.2 ps at FF): hold
at SS is met, with the header output stage now at its own edge and the
``scan_in[11]`` path no longer the worst, and hold at FF is 2.8 ps worse.
From global routing to the extracted wires setup moved by -31.5 ps at SS and
hold by -9.3 ps at FF.

In its first run the swaps stopped at their cap of 4 passes with the setup
swaps still gaining (3 swaps in the fourth pass) and 2 endpoints at
-1.9 ps: the enables of the recent-key table's two clock gates
(``u_sched.u_recent.u_gate.u_icg`` and ``_part1``), launched at
``u_sched.u_pool.valid[4]_reg`` 152 ps after the gates' clock arrives. Commit
``c3af9b6`` raises the cap to 8 passes; the stage then ran again:

.. code-block:: text

   swap: setup pass 4, 2 endpoints, 3 swaps
   swap: setup pass 5, 2 endpoints, 5 swaps
   swap: setup pass 6, 2 endpoints, 4 swaps
   swap: setup pass 7, 2 endpoints, 1 swaps
   swap: setup swaps  slow  setup     0.2 ps  tns       0.0 ps  hold     8.3 ps  tns       0.0 ps
   swap: hold pass 1, 260 endpoints, 179 swaps
   swap: hold pass 2, 26 endpoints, 11 swaps
   swap: hold pass 3, 13 endpoints, 0 swaps
   swap: hold swaps   fast  setup   194.2 ps  tns       0.0 ps  hold   -10.6 ps  tns     -24.1 ps
   swap: slew pass 1, 9 pins, 4 drivers, 3 swaps
   swap: slew pass 2, 4 pins, 1 drivers, 0 swaps
   swap: slew swaps: 4 slew, 0 capacitance violations
   swap: 246 cells swapped, 0 trial swaps taken back

Setup at SS +0.2 ps; hold at FF -10.6 ps on 8 endpoints, left to the hold
ECO. The 4 pins left over the slew limit are at FF, all on one net: a
TIELOx1 at (237.7, 16.1) um drives four D pins of ``u_sched.u_slots``
(``held_final_slot`` registers) at about (167, 205) um over about 260 um
of wire (48.6 fF), 337.7 ps of slew against 320 ps. A threshold does not
change a tie cell's drive. Synthesis maps each module's constants to one
tie cell (``hilomap -singleton``), and no stage keeps a tie cell near its
loads.

Hold ECO
--------

``flow/eco_hold.tcl`` on the threshold ECO's database, with commit
``c775248``'s move of tie cells more than 20 um from their loads:

.. code-block:: text

   hold: routed       fast  setup   194.2 ps  tns       0.0 ps  hold   -10.6 ps  tns     -24.1 ps  8 hold endpoints under 0
   hold: repaired     slow  setup     0.2 ps  tns       0.0 ps  hold    22.7 ps  tns       0.0 ps  0 hold endpoints under 0
   hold: repaired     fast  setup   194.2 ps  tns       0.0 ps  hold     4.0 ps  tns       0.0 ps  0 hold endpoints under 0
   hold: tie cell _188086_ moved from (237.7, 16.1) to (166.6, 205.9) um, 4 loads, the farthest 267.6 um away
   hold: 1 tie cells moved to their loads
   hold: 77 new cells, 0 resized: hold11540 ... hold11616
   hold: 154 nets to route again: ...

77 hold buffers (R4: 96), the one tie cell moved, 154 nets to route again,
with every other cell locked; placement is legal after it. The figures are
the flow's, on the threshold ECO's extraction with the changed nets on
placement estimates. The repair ran twice, before and after the tie move
was added (the same 77 buffers, 153 nets the first time).

Routing of the hold ECO's nets
------------------------------

Started once before the tie move and stopped by hand 12 minutes in, to put
the move in (the first pass at 10% after 3:57 at 14 threads and 21.0 GB,
against 1:45 for the main routing's first pass). Started again on
``c775248``'s repair and stopped by hand in its pin access, to leave the
machine to the project's CI run. If the first pass kept the first
attempt's ratio to the main routing's (3:57 against 1:45 to 10%), it alone
would take about 1 h 40 min (an estimate, not measured), so this routing
needs most of a session ahead of sign-off.

Against R4
----------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own; SS unless named)
     - R4 (flow of ``99a15d0``, threshold ECO ``8054363``)
     - R5 (flow of ``c775248``)
   * - Register skew after the tree's repair, SS / FF (ps)
     - 49.0 / 37.5 (R3)
     - 75.2 / 39.6
   * - Hold buffers at the tree's repair
     - 4,409 and 3,023
     - 4,081 and 2,284
   * - End of global routing: setup; hold SS / FF (ps)
     - -6.4; +9.4 / -0.9
     - -5.9; +15.4 / -7.7
   * - Detailed routing: time at its threads; violations left
     - 4 h 51 min at 12; 6 (M4 spacing at the stacked tables)
     - 2 h 56 min at 14; 0
   * - Routed, before the ECOs: setup; hold SS / FF (ps)
     - -31.0; -16.4 / -14.2
     - -37.4; +8.3 / -17.0
   * - After the threshold ECO: setup; hold SS / FF (ps); slew misses
     - +1.0; -16.4 / -12.4; 0
     - +0.2; +8.3 / -10.6; 4 pins on one tie net
   * - After the hold ECO's repair: hold SS / FF (ps)
     - +8.6 / +4.0 (96 buffers, not routed)
     - +22.7 / +4.0 (77 buffers, routing below)

Layout picture
--------------

``runs/r5_route.png``: ``6_route.odb`` written as DEF by ``write_def`` in a
session of its own and drawn by ``flow/image.tcl`` (``IMAGE_STAGE=6_route``,
KLayout in batch mode); the finish stage, which writes the DEF that ``make
views`` draws, has not run on R5.

State
-----

Kept in the build folder by content hash: every stage to
``6_2_hold_repair.odb``. Not done: the detailed routing of the hold ECO's
154 nets (``make hold``), the finish stage and sign-off. ``make signoff``
from a clean checkout of the head on this build folder redoes only those.
