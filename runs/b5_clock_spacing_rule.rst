B5: register arrays as written, and the clock trunk at default width
====================================================================

The flow of commit ``e8b1157`` on the frozen RTL, rebuilt from synthesis
with ``make route`` at 8 threads. Two changes from B4:

- synthesis maps the register arrays as written (``runs/l1_rtl_check.rst``),
  so that the ``rtl`` check pairs every flop with its own RTL bit;
- the clock trunk's rule keeps the default wire width on M4 to M7 and only
  doubles the spacing (``clock_1w2s``), because at double width the trunk
  broke the rectangles-only rule of M4 and M5 in 3,289 of B4's 10,049 routing
  violations, and sign-off's deck found 916 even-multiple widths and 883
  bends on M4 in its sample (``runs/b4_reset_trees_route.rst``).

.. code-block:: text

   cells: 105069 standard cells, SLVT 14.6% (limit 32.0%)
   area: cells 15079 um2, macros 28696 um2, utilization 45.9%
   place: worst slack -195.4 ps, total negative slack -312228.0 ps
   cts: 605 trunk nets on the clock_1w2s rule, 1616 leaf nets on the default rule
   cts: hold repair stopped at its buffer limit: RSZ-0060
   route: global routing has no overflow
   route: slow  setup  -341.8 ps  tns -625534.0 ps  hold   -53.4 ps  tns  -10948.7 ps
   route: fast  setup   168.1 ps  tns       0.0 ps  hold   -47.7 ps  tns  -26200.2 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - B4 SS setup WNS / TNS
     - B5 SS setup WNS / TNS
     - B4 hold SS / FF
     - B5 hold SS / FF
   * - Placement
     - -155.8 ps / -215 ns
     - -195.4 ps / -312 ns
     - 
     - 
   * - Clock tree, repaired
     - -254.5 ps / -394 ns
     - -304.0 ps / -507 ns
     - -50.3 / -44.9 ps
     - -52.0 / -44.8 ps
   * - Global routing
     - -281.4 ps / -490 ns
     - -341.8 ps / -626 ns
     - -55.1 / -41.8 ps
     - -53.4 / -47.7 ps

The new netlist (103,682 cells against 103,254) placed 40 ps worse, on the
same paths as before (the key slots' top-four merge into ``top_stored``).
That is within the spread seen between placements of nearly equal netlists
(B4's first try gave -215.7 ps), and the synthesis change alters no logic,
so it stays.

The detailed router was killed by the kernel's out-of-memory handler in its
first pass, after it had reached 20% of the die (5,381 violations, 29.7 GB at
that mark), while B4's full sign-off run held about 15 GB. The router needs up to 41 GB
(B4's peak), so it cannot share this machine with a sign-off run. B5 has no
routed figures, and the effect of the new trunk rule on routing is not
measured yet.
