B7: hold repaired before routing, and the router run past its whole-die passes
===============================================================================

The flow of commit ``77d4b18`` on the frozen RTL (``d2716a5``), from B6's
synthesis (the same inputs), with the 702 port buffers of commit
``1637292``. Placement, the clock tree and global routing ran at 8 and 12
threads beside other work, and detailed routing at 12 threads alone. Against
B6 it changes three things, all aimed at what B6 left after routing:

- After the tree, ``repair_design`` runs with a 20% slew and capacitance
  margin, and a second hold pass, with derates and pessimism removal on,
  follows the capped first one (``flow/cts_repair.tcl``).
- Global routing repairs the hold misses that the routes add, with at most
  1% more buffers (``flow/grt.tcl``).
- Detailed routing runs five passes rather than two (``flow/route.tcl``).

The clock gates' balance of commit ``59448a4`` came later and is not in B7.

Placement, clock tree and global routing
----------------------------------------

.. code-block:: text

   cells: 105770 standard cells, SLVT 14.5% (limit 32.0%)
   area: cells 15150 um2, macros 28696 um2, utilization 46.0%
   place: worst slack -195.4 ps, total negative slack -323796.9 ps
   [INFO RSZ-0038] Inserted 562 buffers in 282 nets.
   cts: after design repair, 4 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 9589 hold buffers.
   cts: hold repair stopped at its buffer limit: RSZ-0060
   [INFO RSZ-0032] Inserted 3403 hold buffers.
   cts: slow  setup  -302.3 ps  tns -515741.8 ps  hold     3.0 ps  tns       0.0 ps
   cts: fast  setup   115.4 ps  tns       0.0 ps  hold    -1.5 ps  tns      -2.4 ps
   route: global routing has no overflow
   [INFO RSZ-0032] Inserted 1294 hold buffers.
   route: slow  setup  -337.6 ps  tns -639151.7 ps  hold    14.4 ps  tns       0.0 ps
   route: fast  setup   121.7 ps  tns       0.0 ps  hold     3.2 ps  tns       0.0 ps

The exact hold pass took hold after the tree from -52.0 ps (SS) and
-44.8 ps (FF) in B6 to +3.0 and -1.5 ps, for 3,403 buffers on top of the
capped pass's 9,589. The hold repair at global routing took 27 minutes for
1,294 buffers, which is slow but left no hold miss at either corner.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35668.    pass 0, 27:55
   [INFO DRT-0199]   Number of violations = 5936.     pass 1, 38:21
   [INFO DRT-0199]   Number of violations = 4333.     pass 2, 22:44
   [INFO DRT-0199]   Number of violations = 214.      pass 3, 12:02
   [INFO DRT-0199]   Number of violations = 29.       pass 4, 02:05
   [INFO DRT-0267] cpu time = 18:40:29, elapsed time = 01:43:11, memory = 32824.84 (MB), peak = 38843.86 (MB)

The first three passes rip up and route the whole die; the fourth, the
first that works only around violations, removed 95% of what was left. The
29 violations after the fifth pass are all metal spacing: 23 on M1 in two
spots of the hub (x 175 to 186 um, y 128 to 163 um) and 6 on M4 at SRAM
pin edges (x 34, 48 and 82 um).

Fill, GDS, views and the flow's report
--------------------------------------

.. code-block:: text

   finish: slow  setup  -341.0 ps  tns -645419.2 ps  hold     0.1 ps  tns       0.0 ps
   finish: fast  setup   146.2 ps  tns       0.0 ps  hold    -8.9 ps  tns    -187.8 ps

The project's own checks all passed: floorplan and scan targets, the IR
feed points against the grid, the scan shift simulation (16 chains, each
flushed), and the four-state simulation of the synthesized and the final
netlists. The clock report on extracted parasitics gives the same figures
as B6 to 0.1 ps (skew 121.8 ps at SS and 72.7 ps at FF, mean insertion
329.9 and 195.2 ps); the tree stage was the same as B6's.

Sign-off
--------

The project's own checks above ran first, and then
``signoff run signoff/pcl.toml --record -j 8`` on the build (the
configuration and pending list of commit ``77d4b18``):

.. code-block:: text

   SIGNOFF FAIL pcl (not signed off): 22 passed; failed: drc, lvs; open: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - B6
     - B7
   * - slack, setup func SS
     - -327.0 ps, 4,007 endpoints, TNS -626.1 ns
     - -341.0 ps, 3,973 endpoints, TNS -645.3 ns
   * - slack, output setup func SS
     - -77.5 ps at res_valid
     - -82.7 ps at res_valid
   * - slack, hold SS / TT / FF (both modes)
     - -54.1 / -45.9 / -40.1 ps (893 / 1,430 / 1,857 endpoints)
     - passes / -5.6 / -8.9 ps (0 / 15 / 64 endpoints)
   * - electrical, slew over 320 ps, SS / TT / FF
     - 780 / 139 / 172 pins
     - 175 / 42 / 65 pins (worst 431.8 ps)
   * - drc
     - 11 of 14 rule items fail
     - passes
   * - lvs
     - 217 shorts
     - passes
   * - ir, VSS
     - 4.46%
     - 4.47%

``drc`` and ``lvs`` failed in this run only because their pending rows
had nothing left under them. With the rows removed, ``signoff run
--only drc,lvs`` on the same build gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 503 s
   PASS  drc          3 of 3 items passed, 1790 s
   SIGNOFF PARTIAL pcl (not signed off): 2 passed; not run: ...

Setup got 14 ps worse at SS than in B6: the worst path is the same merge
path, with 78 ps of clock skew against it, and the 14,286 hold buffers
lengthen some paths. Hold misses only at TT and FF, by at most 8.9 ps, on
scan hops from gated to free-running registers, as in B6, which the
routed wires moved after the repair at global routing. The slew left at SS is on
the key slots' wide enable nets and on long wires that the repair on
placement parasitics did not see.

What followed
-------------

The clock gates' balance (commit ``59448a4``) and the scheduler's
retiming (commit ``a28ca1f``) were taken through global routing in run P8
and are the next to be routed. The ECO stage still rips up the whole die
in its routing and was not run.
