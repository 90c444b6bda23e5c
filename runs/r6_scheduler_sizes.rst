R6: the larger scheduler, placed and routed
===========================================

The flow of commit ``11115b9`` (RTL with the context peak loaded from the
count's next value, 16 key slots, a pool of 36 and a label queue of 12) from
synthesis, with make in a clean clone and a build folder of its own under
``/var/cache``, at 8 threads, first to global routing; detailed routing
and the ECO stages followed on the same build folder (below). Figures are
the flow's own, not sign-off's.

A trial placement, P12, ran first on an earlier state of the same change
(before the admission path took the lowest vacant slot of each class from
registers): 120,769 cells after synthesis, 125,261 placed, utilization
49.0%, setup +3.3 ps at SS.

.. code-block:: text

   synth: 120127 cells, 15,482 um2
   cells: 124559 standard cells, SLVT 14.5% (limit 32.0%)
   area: cells 18108 um2, macros 28696 um2, utilization 49.1%
   place: worst slack 7.4 ps, total negative slack 0.0 ps
   cts: balanced  free-running  8543 sinks  min  537.8  mean  585.3  max  620.9 ps
   cts: balanced  gated        10403 sinks  min  569.7  mean  585.6  max  608.4 ps
   cts: balance: 185 buffers put in, 7 taken out, 8 late gates left short
   cts: slow  setup   -40.5 ps  tns   -1830.4 ps  hold     5.7 ps
   cts: fast  setup   162.6 ps  tns       0.0 ps  hold     1.3 ps
   route: global routing has no overflow
   route: slow  setup   -70.1 ps  hold    -4.0 ps   (before repair)
   route: slow  setup   -28.0 ps  tns   -1395.6 ps  hold    10.9 ps
   route: fast  setup   179.0 ps  tns       0.0 ps  hold    -1.5 ps  tns -2.0 ps

Placement meets setup, but after the tree the repair stops at -40.5 ps and
global routing at -28.0 ps. Before the tree's repair the worst endpoints
are the port issue registers (``port_req_data``, ``port_req_bank``, -120 to
-136 ps), each at the end of the pool's pick. One such path on the built
tree, at SS:

.. code-block:: text

   u_sched.u_pool.bank[127]_reg/CLK         601.8  launch clock (gated entry)
   bank field fan-out, four buffers         952.8
   bank compare and age AND tree           1126.2
   grant fan-out, three buffers            1270.6
   port data select (OA222)                1405.3
   port_req_data[88]_reg/D                 1476.0
   capture clock 508.5, slack              -109.0

The data path is about 874 ps of the 889 ps cycle, and the launching pool
entries sit on gated branches about 90 ps later than the early
free-running port issue registers. The paths that start at the port issue
registers keep at least +138.8 ps (into the banks' request registers), so
a later clock at the port issue registers (useful skew) or a shorter bank
compare in the pool are the two fixes to weigh before detailed routing.
Neither was tried in this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - R5 (12 slots, pool 24)
     - R6 (16 slots, pool 36)
   * - Cells after synthesis
     - 106,479
     - 120,127
   * - Placed cells, utilization
     - 110,604, 46.8%
     - 124,559, 49.1%
   * - Setup at SS, placement
     - +5.3 ps
     - +7.4 ps
   * - Setup at SS after the tree's repair
     - +8.4 ps
     - -40.5 ps
   * - Global routing: overflow, setup SS, hold SS / FF
     - none, +5.0 ps, +15.4 / -7.7 ps
     - none, -28.0 ps, +10.9 / -1.5 ps

Detailed routing and the ECOs
-----------------------------

Detailed routing then ran on the same build folder from a clone of commit
``cd2eb89`` (flow unchanged from ``11115b9``) at 14 threads. Global routing
was still at -28.0 ps; with no overflow, and with run R4's threshold ECO
having taken -31.0 ps after routing to +1.0 ps, the last violations were
left to the ECO stages rather than to a new layout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40065.   (pass 0, 26 min)
   [INFO DRT-0199]   Number of violations = 5834.    (pass 1, 31 min)
   [INFO DRT-0199]   Number of violations = 4264.    (pass 2, 17 min)
   [INFO DRT-0199]   Number of violations = 102.     (pass 3, 9 min)
   [INFO DRT-0199]   Number of violations = 1.       (pass 4)
   [INFO DRT-0199]   Number of violations = 0.
   cpu time = 17:44:21, elapsed time = 01:24:48, peak = 42787.69 (MB)
   route: 0 routing violations left

The threshold ECO (``flow/eco_swap.tcl``) on the extracted routes, first
with its cap of 8 setup passes (flow of ``cd2eb89``):

.. code-block:: text

   swap: routed       slow  setup   -32.4 ps  tns   -1117.3 ps  hold     3.8 ps
   swap: routed       fast  setup   186.0 ps  tns       0.0 ps  hold   -11.1 ps  tns -97.2 ps
   swap: setup pass 8, 10 endpoints, 16 swaps
   swap: setup swaps  slow  setup   -14.7 ps  tns     -45.3 ps

The eighth pass still made 16 swaps, and RVT and LVT cells were left on the
worst path (a pool entry's bank field into the pool's ``valid`` register),
so the cap went to 24 passes (commit ``ee88b1f``):

.. code-block:: text

   swap: setup pass 16, 2 endpoints, 8 swaps
   swap: setup pass 24, 2 endpoints, 6 swaps
   swap: setup swaps  slow  setup    -4.8 ps  tns      -7.7 ps  hold     3.8 ps
   swap: hold swaps   fast  setup   186.0 ps  tns       0.0 ps  hold    -2.9 ps  tns -4.3 ps
   swap: 478 cells swapped, 25 trial swaps taken back

The worst of the two endpoints left (``u_sched.head_addr_owner[2]_reg``,
-4.8 ps) ends in 195 ps of slew on a net of 11.5 fF with one load, an
AOI211x1 driving the register over a long wire, which costs 46 ps of setup
time; no threshold mends that. The hold ECO stage (``flow/eco_hold.tcl``)
now buffers such misses before its hold repair, with buffers only, since a
resized cell would move locked cells (commit ``467dce2``):

.. code-block:: text

   hold: setup buffers slow  setup     3.0 ps  tns       0.0 ps  hold     3.8 ps
   hold: repaired     slow  setup     3.0 ps  tns       0.0 ps  hold    14.3 ps
   hold: repaired     fast  setup   186.0 ps  tns       0.0 ps  hold     4.0 ps
   hold: tie cell _212506_ moved from (237.8, 22.0) to (164.6, 229.4) um, 4 loads
   hold: 132 new cells (55 setup, 77 hold buffers), 0 resized; 242 nets to route again

The hold ECO's routing (``flow/eco_route.tcl``, 14 threads, one attempt)
worked the whole die in its first two passes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 476.   (pass 0, 26 min)
   [INFO DRT-0199]   Number of violations = 23.    (pass 1, 27 min)
   [INFO DRT-0199]   Number of violations = 24.    (pass 2, 2 min)
   [INFO DRT-0199]   Number of violations = 0.
   cpu time = 11:27:53, elapsed time = 00:55:28, peak = 42597.26 (MB)
   eco: 0 routing violations left

This is the first hold ECO whose routing ran to its end (run R5's was stopped
before its end). The finish stage, the views and their timing model
check (72 arcs a corner within 0.19 ps of the routed block, against 2 ps)
followed. On the views' extraction of the final layout the flow reads:

.. code-block:: text

   views: slow  setup     2.0 ps  tns       0.0 ps  hold    14.4 ps  tns       0.0 ps
   views: fast  setup   186.0 ps  tns       0.0 ps  hold     4.0 ps  tns       0.0 ps
   cells: 138048 standard cells, SLVT 15.0% (limit 32.0%)

``runs/r6_final.png`` is the final layout. The clock report on it (``make
clock-report``, late arrival with OCV at the sinks):

.. code-block:: text

   corner clock sinks       count      min     mean      max     skew
   slow   clk   registers   18946    322.5    369.8    408.8     86.3
   slow   clk   free         8543    332.9    388.2    408.8     75.9
   slow   clk   gated       10403    322.5    354.6    399.0     76.5
   fast   clk   registers   18946    189.9    218.8    244.3     54.4
   slow   clk   pairs-max   36076    -76.2     -7.7     75.6    151.9

Register skew stays over the plan's 60 ps at SS and 35 ps at FF (R4: 110.4
and 68.7 ps); it stands in ``signoff/pending`` as ``clock_skew``.

R6T: sign-off's timing groups
-----------------------------

``signoff run signoff/pcl.toml --only corners,parasitics,slack,clocks,electrical
-j 3`` on a clone of commit ``467dce2`` with R6's build folder (its own
extraction, one session for each mode and corner). Worst slack by kind, from
its ``sta.tsv`` tables:

.. code-block:: text

   func  SS  setup   +2.0 ps  u_sched.u_pool.valid[1]_reg/D
   func  SS  hold   +14.4 ps  fe_out_set[51]_reg/SI
   func  TT  hold   +10.2 ps  u_sched.u_labels.entry[245]_reg/SI
   func  FF  hold    +4.0 ps  port_req_data[357]_reg/D
   func  SS  output setup +33.6 ps (scan_out[4]), output hold +53.9 ps at FF
   shift     the same hold figures; setup +2,063.5 ps at SS

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row pcl:slack: remove the row
   PASS  corners      11 of 11 items passed
   FAIL  clocks       14 of 16 items passed, 4631 s
           fail slew/func/TT: 132.73 ps (at most 60), u_cfg.u_sync_req.meta_reg/CLK; 1 of 19050 pins over
           fail slew/shift/TT: 132.73 ps (at most 60), u_cfg.u_sync_req.meta_reg/CLK; 1 of 19050 pins over
   figures: period_ns=0.889 setup_slack_ns=0.001987 hold_slack_ns=0.003992

The only failing item of ``slack`` is the pending row of R4S's hold misses,
which had nothing left to cover; the row is taken out of
``signoff/pending``. ``clocks`` fails on one clock pin: the first stage of
the APB request synchronizer (``u_cfg.u_sync_req.meta_reg``) hangs directly
on the level-6 branch net ``clknet_6_48__leaf_clk_hub_regs``, which drives
19 leaf buffers, from 52 um south of that branch's buffer, so its clock pin
sees 132.7 ps of slew at TT against 60 ps. Why the tree left it on a branch
net has not been traced; a leaf buffer for that one sink (an ECO on the
routed database) or the cause in the tree's steps are the fixes to weigh.
It stands in ``signoff/pending`` as ``pcl:clocks``. Not run in R6T: the function and logic groups, routing,
antennas, DRC, LVS, power and IR, and the project's own checks; a full
``make signoff`` on this build folder is the next step.

