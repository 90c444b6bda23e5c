B8: the retimed scheduler routed, with setup repaired at every stage
====================================================================

Run P9's placement (RTL of commit ``a28ca1f``) taken through scan
stitching, the clock tree, global and detailed routing, fill and the views
with the flow of commit ``447ff56``, finished with commit ``5f576e4``. Against B7 it has the retimed
scheduler, the clock gates' balance after the tree (``flow/clock_balance.tcl``)
and setup repair at every failing endpoint after placement, after the tree
and at global routing. Scan stitching, the tree and global routing ran at
8 threads, detailed routing at 12 threads alone.

Clock tree and global routing
-----------------------------

.. code-block:: text

   cts: before    gated         8572 sinks  min  526.5  mean  591.4  max  681.5 ps
   cts: after     gated         8572 sinks  min  571.9  mean  607.9  max  681.5 ps
   cts: 95 clock delay buffers
   cts: before repair      worst slack max -233.09    tns max -63709.56
   cts: after setup repair worst slack max  -57.43    tns max  -1474.26
   [INFO RSZ-0032] Inserted 9781 hold buffers.
   [INFO RSZ-0032] Inserted 4142 hold buffers.
   cts: slow  setup   -54.8 ps  tns   -1199.8 ps  hold     4.1 ps  tns       0.0 ps
   cts: fast  setup   122.6 ps  tns       0.0 ps  hold     2.6 ps  tns       0.0 ps
   route: global routing has no overflow
   route: slow  setup   -78.9 ps  hold    -8.9 ps
   route: fast  setup   174.2 ps  hold   -13.3 ps
   route: after setup repair, slow setup -47.6 ps
   [INFO RSZ-0032] Inserted 1364 hold buffers.
   route: slow  setup   -56.7 ps  tns    -672.9 ps  hold     8.0 ps  tns       0.0 ps
   route: fast  setup   172.3 ps  tns       0.0 ps  hold     1.1 ps  tns       0.0 ps

The setup repair after the tree ran for about 40 minutes and stopped at its
iteration cap with 1.5 ns of TNS left. Its first attempt, with a cap of
10,000 iterations, ran at about 1.5 s an iteration and was stopped after 400
of them at -103 ps. The worst path left after the tree runs from the
stage-2 generator's port count into a pool entry's bank field. The
generator's clock gate sits behind four of the balance's delay buffers, so
the path is launched 88 ps after its capture clock.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - B7 (frozen RTL)
     - B8
   * - Setup, placed (ps / ns)
     - -195.4 / -324
     - +4.6 / 0
   * - Setup after the tree, repaired (ps / ns)
     - -302.3 / -516
     - -54.8 / -1.2
   * - Setup at global routing (ps / ns)
     - -337.6 / -639
     - -56.7 / -0.7
   * - Hold at global routing, SS / FF (ps)
     - +14.4 / +3.2
     - +8.0 / +1.1
   * - Hold buffers, tree and global routing
     - 14,286
     - 15,287

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36610.    pass 0, 28:11
   [INFO DRT-0199]   Number of violations = 5827.     pass 1, 35:51
   [INFO DRT-0199]   Number of violations = 4433.     pass 2, 19:57
   [INFO DRT-0199]   Number of violations = 166.      pass 3, 10:39
   [INFO DRT-0199]   Number of violations = 33.       pass 4, 01:50
   [INFO DRT-0267] cpu time = 17:30:06, elapsed time = 01:36:52, memory = 34152.11 (MB), peak = 39299.31 (MB)

The router converged as in B7 (29 violations). Of the 33 left, 30 are
metal spacing (22 on M1 in the hub, 6 on M4 at the field tables' SRAM pin
edges, one each on M3 and M5) and 3 are M2 shorts, two of them near
(44, 261) um and one at (148, 155) um.

Finishing and the project's checks
----------------------------------

The first ``make views`` wrote a netlist that the gate-level simulators
rejected: the clock balance had given each of its 95 delay buffers the name
of its output net, which a Verilog module cannot declare twice, and the
SPEF's name map held both names, so reading it back lost the inner nodes of
those nets. The finish stage now renames such buffers (commit
``5f576e4``), and the tree stage names them apart from the start (commit
``9c75fbd``, after this run). The figures below are from the second
``make views``.

.. code-block:: text

   finish: 95 clock delay buffers renamed apart from their nets
   finish: slow  setup   -42.2 ps  tns    -459.6 ps  hold    -8.1 ps  tns     -79.3 ps
   finish: fast  setup   110.9 ps  tns       0.0 ps  hold   -11.0 ps  tns    -248.7 ps

   corner clock sinks       count      min     mean      max     skew
   slow   clk   registers   16340    310.9    376.0    435.0    124.1
   slow   clk   srams          24    322.8    366.0    391.4     68.6
   slow   clk   sram-local     15    -11.7      8.1     29.4     41.1
   fast   clk   registers   16340    193.8    226.6    259.5     65.7
   fast   clk   srams          24    185.7    214.6    230.7     45.0

   scan: PASS, 16 chains
   fourstate: 6_final PASS
   check: all passed

The floorplan check, the IR feed points, the clock report, the scan shift
simulation through all 16 chains and the four-state simulations of the
synthesized and final netlists pass. Against B7 the registers' mean
insertion delay grew from 329.9 to 376.0 ps at SS, with the balance's
delay buffers, and the skew stayed near 124 ps.

.. list-table::
   :header-rows: 1

   * - Routed, extracted (flow's report)
     - B7
     - B8
   * - Setup at SS (ps / ns)
     - -341.0 / -645
     - -42.2 / -0.46
   * - Hold at SS (ps)
     - +0.1
     - -8.1
   * - Hold at FF (ps / ns)
     - -8.9 / -0.19
     - -11.0 / -0.25
   * - Router violations
     - 29
     - 33

A router pass only around the violations
----------------------------------------

The 33 violations and the routed hold misses would need a repair on the
routed database. In a fresh session the router does not keep the routes it
reads: started with ``detailed_route -single_step_dr`` on B8's
``6_route.odb``, so that ``drt::step_dr`` could run violation-only passes
without the first whole-die pass, it ran pin access and then track
assignment for every net (597,517 vertical and 431,614 horizontal wires),
and ``drt::step_dr`` stopped with DRT-0002 ("Detailed routing has not been
run yet"). An ECO on the routed wires has to run in the routing session
itself, after the main passes.

Sign-off
--------

``signoff run signoff/pcl.toml --record -j 14`` on the build, with every
group and both modes, started after the second ``make views`` and took
about two hours. It ended
``SIGNOFF FAIL pcl (not signed off): 23 passed; failed: lvs; open: routing, ir, slack, electrical``,
and wrote its figures to ``runs/signoff.csv``. The failing groups:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1280 s
           fail shorts: 2 shorts: _081550_ to _081557_, _050887_ to _050935_ to _050957_
   OPEN  electrical   7 of 13 items passed, 2773 s
           fail slew/func/SS: 425 pins over; worst hub_rst_reg_leaf_buf_27/A 0.5655 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 2776 s
           fail setup/func/SS: -0.042245 ns (at least 0), u_sched.u_gen2.port_count[1]_reg/QN to u_sched.u_pool.bank[6]_reg/D; 43 of 36349 endpoints miss, by 0.4596 ns in all
           fail hold/func/SS: -0.008086 ns (at least 0), u_sched.u_recent.owner_port[0][0]_reg/QN to u_sched.order_read[1]_reg/SI; 20 of 36344 endpoints miss
           fail hold/func/TT: -0.006738 ns (at least 0), cfg_rdata_fe[103]_reg/QN to bank_ret_data[24]_reg/SI; 44 of 36344 endpoints miss
           fail hold/func/FF: -0.010444 ns (at least 0), cfg_rdata_fe[103]_reg/QN to bank_ret_data[24]_reg/SI; 90 of 36344 endpoints miss
   OPEN  ir           1 of 2 items passed, 3042 s
           fail drop/VSS: 4.6156 % (at most 3), 32.3 mV at g_bank[11].u_bank.u_sram.u_mem (263.53, 44.064)

The routing group lists 32 of the router's 33 violations (22 M1, 1 M3 and
6 M4 metal spacing, 3 M2 shorts); the router's M5 spacing marker on a clock
net is not among them. The other 23 groups passed: lock, size,
structure, design, bench, equiv, coverage, mutants, crossings, gatesim,
grid, rtl, drc, placement, power, parasitics, corners, macros, exceptions,
clocks, constrained, sdc and goals. The
shift mode's hold misses are those of func, and its setup passes. Whether
B7's output setup miss at ``res_valid`` (-82.7 ps) is still there was not
read out of the reports.

LVS fails on the router's two M2 shorts, for which the pending list had no
row when the run started. The slew misses grew from B7's 175 pins at SS to
425. Most are synthesis gates and the scan-enable pins of the label queue,
the recent-key table and the head registers, and the worst are three of the
hub reset tree's leaf buffers. The setup repairs after the tree and at
global routing, which B7 did not run, follow the last slew repair; which of
their moves left the misses was not traced.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - B7
     - B8
   * - Setup, func SS (ps / ns, endpoints)
     - -341.0 / -645.3 (3,973)
     - -42.2 / -0.46 (43)
   * - Hold SS / TT / FF (ps)
     - pass / -5.6 / -8.9
     - -8.1 / -6.7 / -10.4
   * - Slew over 320 ps, SS / TT / FF (pins)
     - 175 / 42 / 65
     - 425 / 232 / 286
   * - VSS drop
     - 4.47%
     - 4.62%
   * - LVS
     - passes
     - two shorts
