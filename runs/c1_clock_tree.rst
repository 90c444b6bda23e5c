C1: the clock tree built at SS, and scan chains ordered by clock leaf
=====================================================================

Run B8's scan-stitched placement (``4_1_scan.odb`` of the P9 build, RTL
``a28ca1f``) taken through the tree stage and the repair stage with the
flow of commit ``57ff0cf``. The stages ran as ``openroad flow/cts.tcl`` and
``openroad flow/cts_repair.tcl`` with ``FLOW_DIR`` set, at 4 threads, so no
stage stamps were written. Routing and sign-off were not run.

Diagnosis
---------

B8 measured 124.1 ps of register skew at SS and 65.7 ps at FF after routing.
At its tree stage the free-running registers spread over 64 ps and the gated
ones over 110 ps, but no gate's own registers spread over more than 17 ps.
The skew lay between the gates: the builder put the 170 gates' clock pins on
a tree of its own and balanced each gated branch by its mean arrival with
delay buffers, and the gated branches' means still ranged from 551 to
682 ps.

.. code-block:: text

   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 168.
   [INFO CTS-0098] Clock net "clk_hub"
   [INFO CTS-0099]  Sinks 170
   [INFO CTS-0101]  Average sink wire length 217.11 um
   [INFO CTS-0036]  inserted 83 delay buffers
   cts: before    gated         8572 sinks  min  526.5  mean  591.4  max  681.5 ps
   cts: 95 clock delay buffers

The placer had left register gates up to 66 um from their sinks' centroid
(23.6 um on average over all 170 gates). With both corners loaded, the
builder's latency balance takes the first arrival that it finds at a sink,
which can be either corner's. The balance script then delayed 70 early gates
by 95 more buffers.

Hold buffers followed the scan chains. Of the 13,923 hold buffers of B8's
repair after the tree, 8,515 (61%) reach only SI pins and 2,868 more reach
SI pins among others (``scripts/hold_buffers.tcl`` on B8's ``5_cts.odb``;
on a database without hold buffers the script stops with an error).
The chains were stitched by location before the tree, so neighbours in a
chain often hang on different leaves and gates.

Fix
---

The tree stage now loads the slow corner alone, places each register gate
at its sinks' centroid, holds the gates' tree leaves to 10 gates within
50 um, and no longer delays gates after the tree
(``flow/clock_balance.tcl`` only reports). After the tree it takes the scan
chains apart and stitches them again by clock leaf, keeping the 16 chains,
their ports and the chain file (``flow/scan_stitch.tcl``, sourced by
``flow/cts.tcl``). The scan shift simulation passes on a netlist written
from the tree-stage database as the finish stage writes ``6_final.v``, and
fails on the same netlist with chain 3 given one flop too few
(``scan: FAIL, 1 of 16 chains``):

.. code-block:: text

   scan: chains taken apart, 53 scan buffers removed
   scan: 16436 flops in 16 chains, core chains within 1 flops of each other
   scan: PASS, 16 chains

Tree stage
----------

Placement estimates, ``scripts/clock_report.tcl`` with one corner loaded at a
time, and slack with both corners loaded. Skew is the spread of the late
arrival; a pairs range is the capture clock's arrival less the launch
clock's on each endpoint's worst path.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - B8
     - C1
   * - Registers at SS, min / mean / max (ps)
     - 572.6 / 600.3 / 682.9
     - 466.5 / 518.0 / 580.8
   * - Skew at SS: all, free, gated (ps)
     - 110.3, 64.4, 110.3
     - 114.2, 64.4, 114.2
   * - Skew at FF: all, free, gated (ps)
     - 62.8, 57.2, 62.8
     - 74.2, 57.2, 55.6
   * - Register pairs, setup at SS (ps)
     - -96.6 to +93.4
     - -102.6 to +86.8
   * - Register pairs, hold at FF (ps)
     - -58.2 to +51.8
     - -73.0 to +65.3
   * - SRAMs against registers within 25 um, SS (ps)
     - -19.9 to +20.3
     - -15.5 to +33.0
   * - Delay buffers, builder and balance
     - 83 and 95
     - 40 and 0
   * - Setup at SS (ps / ns)
     - -233.1 / -63.7
     - -243.5 / -54.5
   * - Hold at SS (ps / ns)
     - -102.2 / -46.7
     - -50.7 / -5.7
   * - Setup at FF (ps)
     - +110.2
     - +122.7
   * - Hold at FF (ps / ns)
     - -62.5 / -56.5
     - -39.9 / -24.5
   * - Tree stage run time
     - 5 min (8 threads, both corners)
     - 2 min

The mean insertion fell by 82 ps at SS, and with the scan order the hold TNS
fell by 88% at SS and 57% at FF, but the skew budget of the plan (60 ps at SS, 35 ps at FF,
35 and 20 ps between registers that exchange data) is missed by about a
factor of two. The free-running tree alone spreads over 64 ps, with 89% of its
registers between 500 and 530 ps and a tail of 172 registers near the south
edge, around (104, 3 to 33) um, at up to 570 ps. The gates still disagree, and the builder's own delay buffers set
by how much:

.. code-block:: text

   builder delay buffers ahead of the gate   0    1    2    3    4
   gates                                    21   56   40   39   14
   mean arrival of their registers (ps)    490  512  522  551  570
   free-running registers (ps)             523

Each delay buffer adds about 25 ps at SS. The 24 context gates, which drive
their 16 registers directly, got three or four of them (75 to 100 ps) where their
shorter branches lacked about 40 ps, while the gates with the deepest
branches (92 ps below the gate on average) got none.

Repair stage
------------

``flow/cts_repair.tcl`` unchanged, at 4 threads. Its first run was killed at
iteration 680 of the setup repair, when another job on the machine ran it
out of memory, and was started again.

.. code-block:: text

   cts: after setup repair
   worst slack max -45.56
   tns max -861.08
   [INFO RSZ-0046] Found 19081 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9771 hold buffers.
   cts: hold repair stopped at its buffer limit: RSZ-0060
   [INFO RSZ-0046] Found 1331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1822 hold buffers.
   cts: slow  setup   -43.0 ps  tns    -817.0 ps  hold     8.3 ps  tns       0.0 ps
   cts: fast  setup   108.6 ps  tns       0.0 ps  hold     3.9 ps  tns       0.0 ps

.. list-table::
   :header-rows: 1

   * - After the repair stage
     - B8
     - C1
   * - Setup at SS (ps / ns)
     - -54.8 / -1.20
     - -43.0 / -0.82
   * - Setup at FF (ps)
     - +122.6
     - +108.6
   * - Hold at SS / FF (ps)
     - +4.1 / +2.6
     - +8.3 / +3.9
   * - Hold buffers, first and second pass
     - 9,781 and 4,142
     - 9,771 and 1,822
   * - Hold buffers reaching only SI pins
     - 8,515 of 13,923
     - 5,528 of 11,593
   * - Hold buffers reaching SI pins among others
     - 2,868
     - 2,624
   * - Repair stage run time
     - 49 min (8 threads)
     - 47 min (4 threads)

The hold buffers fell by 2,330 (17%), those on scan paths alone by 2,987.
Most of the rest stems from the first hold pass, which repairs to a flat
25 ps margin without derates or pessimism removal. A scan connection on one
clock leaf has about 14 ps of slack at FF, so that pass still buffers it,
and it stopped at its cap of 8% of the instances in both runs. The worst
setup endpoint after the tree was the enable of a gate moved to its
registers' centroid (``g_bank[5].u_bank.u_cg_access.u_icg/ENA``, -92.6 ps
for the first 740 iterations), which the repair then moved past.

Trials that did not help
------------------------

Each ran on the same inputs at the tree stage, with the slow corner alone
and the gates at their sinks' centroid.

- ``-no_insertion_delay -balance_levels``: the gates' clock pins joined the
  register tree, and the level balance added no buffer. The gated registers
  came 123 ps behind the free-running ones (mean 571.7 against 448.3 ps).
- ``-delay_buffer_derate 0.5``: the builder still inserted 40 delay
  buffers, and every figure stayed the same.
- ``-no_insertion_delay`` with each gate's clock pin moved up its branch to
  the buffer whose arrival its registers needed (196 moves in two passes):
  the long wires loaded the upper levels, and the free-running registers
  spread from 448 to 659 ps.
- The same with a ``BUFx12`` tap at the chosen buffer ahead of each moved
  gate (236 moves in two passes): the gates came within -45 to +53 ps of the
  registers around them, but the registers spread from 418.6 to 576.5 ps,
  the free-running ones alone over 101 ps.

Not checked
-----------

Routing, extraction and sign-off did not run, so the skew after routing and
the hold buffers at global routing are not known. The stage stamps were not
written, and the scan shift simulation ran on the tree-stage netlist only.
The tree misses the plan's skew budget, and the gates' balance by the
builder's delay buffers is the next thing to fix. The first hold pass's flat
margin, which buffers scan connections that share a leaf, was left as it is.
