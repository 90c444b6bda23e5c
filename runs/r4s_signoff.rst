R4S: sign-off of R4's routed database
=====================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
``0469742`` with ``build/`` linked to R4's build folder: make kept every
stage up to ``6_final`` by its content hash (R4's routing, the threshold ECO
of ``8054363`` and the finish stage), so the target ran the project's own
checks and ``signoff run signoff/pcl.toml --record -j 12``. The clone sat
outside the project's usual place, so the lock was not compared in this run
(``lock`` not applicable); CI compares it on every commit. The run took
3 hours 21 minutes; the routing group ended last (12,043 s), with three of
its tiles checked again in smaller parts. The own checks (floorplan, power
sources, clock report, scan shift and four-state simulation of the final
netlist, views) all passed.

.. code-block:: text

   SIGNOFF FAIL pcl (not signed off): 23 passed; failed: lvs, electrical; open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lvs`` and ``electrical`` fail only on their pending rows, which had nothing
left to cover:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 2287 s
           fail pending/*: nothing fails under the pending row pcl:lvs: remove the row
   FAIL  electrical   13 of 14 items passed, 4513 s
           fail pending/*: nothing fails under the pending row pcl:electrical: remove the row

Both rows are removed with this record. What stays open:

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 4522 s
           fail hold/func/SS: -0.006943 ns (at least 0), scan_in[11] to u_sched.u_ctx.result[11][12]_reg/SI; 1 of 36361 endpoints miss, by 0.006943 ns in all
           fail hold/func/TT: -0.006264 ns (at least 0), scan_in[11] to u_sched.u_ctx.result[11][12]_reg/SI; 1 of 36361 endpoints miss, by 0.006264 ns in all
           fail hold/func/FF: -0.009083 ns (at least 0), scan_in[11] to u_sched.u_ctx.result[11][12]_reg/SI; 7 of 36361 endpoints miss, by 0.02657 ns in all
           (the same three in shift mode)
   OPEN  routing      5 of 6 items passed, 12043 s
           fail rules/Metal_Spacing/M4: 6 in .../routing/violations.txt: g_fe[0].u_fe.bucket_rdata[0] and inst:g_fe[1].u_fe.u_bucket.u_mem at 34.312 307.464 um, g_fe[0].u_fe.index_rdata[0] and inst:g_fe[1].u_fe.u_index.u_mem at 48.342 312.264 um, g_fe[0].u_fe.label_rdata[0] and inst:g_fe[1].u_fe.u_label.u_mem at 81.758 312.264 um and 3 more

Against B8R
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - B8R (B8's database)
     - R4S (R4's database)
   * - Setup WNS at SS, func
     - -42.2 ps (43 endpoints, TNS -0.46 ns)
     - +1.0 ps (met at every corner)
   * - Hold WNS at SS / TT / FF
     - -8.1 / -6.7 / -10.4 ps (20, 44, 90 endpoints)
     - -6.9 / -6.3 / -9.1 ps (1, 1, 7 endpoints; TNS at FF -26.6 ps)
   * - Slew over 320 ps
     - 425 pins at SS, 232 at TT, 286 at FF
     - none (worst 319.7 ps at SS)
   * - Router violations listed by sign-off
     - 32, with 3 M2 shorts
     - 6, no short
   * - LVS
     - two M2 shorts
     - clean (the GDS's wires traced to the cells' pins)
   * - Static IR drop, VDD / VSS
     - 1.46% / 1.43%
     - 1.43% / 1.52%
   * - Power at TT
     - 135.1 mW
     - 135.9 mW
   * - Cell area
     - 16,928 um2
     - 16,532 um2
   * - Wire length
     - 1.237 m
     - 1.265 m

The other groups pass as in B8R; mutants keeps the four known survivors of
``runs/m1_mutants.rst``.

The flow's figures against sign-off's
-------------------------------------

The threshold ECO's own timing (both corners in one session, on the routed
extraction, ``runs/r4_routed_head.rst``) read setup +1.0 ps at SS, as sign-off
does, and hold -16.4 ps at SS and -12.4 ps at FF (16 endpoints), where
sign-off reads -6.9 and -9.1 ps (1 and 7 endpoints). So on R4 the flow's hold
reads 9.5 ps (SS) and 3.3 ps (FF) below sign-off's: the flow is the
pessimistic side, and a repair to its figures with a margin is enough for
sign-off.

The hold misses
---------------

At FF the seven endpoints are the ``scan_in[11]`` port path, three paths from
``hdr_in_data`` ports into the header's first stage (``hdr_mid_data[472]``,
``[492]``, ``[491]``: -5.6, -3.0, -2.8 ps) and one from a field engine into
the header's output stage (``hdr_out_data[383]_reg``, -3.7 ps); the report
lists these five, and the other two are not in it. At SS and TT only the
port path misses: ``scan_in[11]`` enters at its input delay after the
clock's latency and reaches the SI pin of ``u_sched.u_ctx.result[11][12]_reg``
through one wire repeater (``wire4120``, ``BUFx16f_ASAP7_75t_R``), which is
already at RVT, the slowest of the three thresholds, so no swap can slow the
path further. These misses need a cell on the path: that is the hold ECO
stage (``flow/eco_hold.tcl``, ``make hold``, commit ``fc0a333``).

The routing violations
----------------------

The six are the same markers that R4's router left after its 30 passes. Each
is on M4 between the net of the first read-data pin (``rd_out[0]``) of a
field table's SRAM and the SRAM stacked against it: the field tables of
engines 0 and 1 stand one above the other with no gap (``g_fe[1]``'s index
and label SRAMs end at y = 312.24 um, where ``g_fe[0]``'s start; the bucket
SRAMs meet at y = 307.44 um), mirrored at the south for engines 3 and 2, and
the ``rd_out[0]`` pin lies 48 nm from its SRAM's lower edge, so the wire
that leaves it runs next to the neighbour's edge; the router's 23 passes
after it reached these six did not clear them. The fix at the cause is a gap between the stacked tables in the floorplan, which
needs a run from the floorplan; it has not been made.

The hold ECO on R4's database
-----------------------------

``make hold`` (commit ``fc0a333``) on the same build folder, from a second
clone. Its repair session (8 threads, 5 minutes) gave the trial's figures
to the digit:

.. code-block:: text

   hold: routed       slow  setup     1.0 ps  tns       0.0 ps  hold   -16.4 ps  tns     -16.4 ps  1 hold endpoints under 0
   hold: routed       fast  setup   170.3 ps  tns       0.0 ps  hold   -12.4 ps  tns     -42.9 ps  10 hold endpoints under 0
   [INFO RSZ-0032] Inserted 96 hold buffers.
   hold: repaired     slow  setup     1.0 ps  tns       0.0 ps  hold     8.6 ps  tns       0.0 ps  0 hold endpoints under 0
   hold: repaired     fast  setup   170.3 ps  tns       0.0 ps  hold     4.0 ps  tns       0.0 ps  0 hold endpoints under 0
   hold: 96 new cells, 0 resized
   hold: 192 nets to route again

(The counts of endpoints under zero are of paths found with one path an
endpoint; the threshold ECO counted 16 at FF by its own search.) The
routing of the 192 nets then ran twice and was stopped both times in the
router's first pass, which works the whole die although it routes only the
nets without wires:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Threads
     - First pass
     - Stopped
   * - Trial, outside make, beside the sign-off run
     - 6
     - 10% after about 5 minutes, 28 GB after 17 minutes
     - by a memory guard at 4 GB free, to keep the sign-off run alive
   * - ``make hold``, alone at first, then beside run P11
     - 8
     - 10% after 4.5 minutes (19.2 GB), 35.7 GB after 17 minutes, short of
       20%
     - by hand, to give CI the memory

No DRT-1231 stop came in either. At the pace of R4's main routing for the
same pass, the first pass would take over an hour, and the stage's result
is not known. The finish stage therefore still starts from the threshold
ECO (``FINISH_FROM = 6_1_swap``).

Clock skew on the routed wires
------------------------------

From ``make clock-report`` in the same run (own check), late arrival with
OCV at the register sinks of ``6_final.odb``:

.. code-block:: text

   corner clock sinks       count      min     mean      max     skew
   slow   clk   registers   16340    301.7    372.2    412.1    110.4
   slow   clk   free         7768    357.8    388.2    411.9     54.1
   slow   clk   gated        8572    301.7    357.8    412.1    110.4
   slow   clk   pairs-max   30939    -92.8     -5.8     90.3    183.0
   fast   clk   registers   16340    177.3    220.6    245.9     68.7
   fast   clk   gated        8572    177.3    210.7    243.7     66.5
   fast   clk   pairs-min   31960    -57.9      0.2     56.6    114.5

Register skew is 110.4 ps at SS and 68.7 ps at FF (B8: 124.1 and 65.7 ps),
against the plan's 60 and 35 ps; the free-running tree alone is within
54.1 ps at SS, and the spread comes from the gated branches (earliest sink
301.7 ps against 357.8 ps for the free tree's). After the tree's repair on
placement estimates R3 read 49.0 and 37.5 ps, so the routed wires and the
repairs after the tree took skew from 49 to 110 ps at SS. That was not
analysed further in this run.
