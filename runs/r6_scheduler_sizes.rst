R6: the larger scheduler through global routing
===============================================

The flow of commit ``11115b9`` (RTL with the context peak loaded from the
count's next value, 16 key slots, a pool of 36 and a label queue of 12) from
synthesis, with make in a clean clone and a build folder of its own under
``/var/cache``, at 8 threads. It stopped after global routing by plan:
detailed routing takes about three hours here and did not fit the working
session that remained. Figures are the flow's own, not sign-off's.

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

Not run on R6: detailed routing, both ECOs, the finish stage, the views and
sign-off. The build folder keeps every stage to ``5_1_grt.odb`` by content
hash.
