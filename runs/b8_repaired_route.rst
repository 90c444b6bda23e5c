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
