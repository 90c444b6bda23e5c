B3: clock rule on the trunk only, one detailed-routing pass and a half
=====================================================================

The flow of commit ``b984e92`` on run P5's placement and B2's scan chains,
redone from the clock tree with ``make route`` at 8 threads. Two changes
from B2: the double-width, double-spacing rule ``clock_2w2s`` goes on the
671 trunk nets of the clock trees only (B2 put it on all 2,271 clock nets,
the 1,600 leaf nets to the registers' and SRAMs' clock pins included), and
global routing runs without the explicit ``pin_access``, which the detailed
router repeats. The router was bounded at 20 passes.

Clock tree and global routing
-----------------------------

The rule is assigned after the tree is built, so the tree, its repair and
the estimated slack are B2's:

.. code-block:: text

   cts: 671 trunk nets on the clock_2w2s rule, 1600 leaf nets on the default rule
   slow  setup  -313.7 ps  tns -547612.9 ps  hold   -78.6 ps  tns  -37967.2 ps
   fast  setup   104.9 ps  tns       0.0 ps  hold   -66.2 ps  tns  -53573.4 ps
   [INFO GRT-0018] Total wirelength: 1454526 um
   [INFO GRT-0303] Global routing runtime = 00:01:37
   route: global routing has no overflow
   route: slow  setup  -342.2 ps  tns -669465.8 ps  hold   -76.1 ps  tns  -19379.0 ps
   route: fast  setup   157.8 ps  tns       0.0 ps  hold   -62.8 ps  tns  -41900.7 ps

Detailed routing
----------------

Pin access took 10.5 minutes inside the router. The first pass then reached
each tenth of the die at these elapsed times (B2's in brackets):

.. code-block:: text

    10%   3:06  (5:32)        0 violations
    20%  10:45 (17:36)    7,777
    40%  20:23 (39:16)   12,323
    60%  37:04 (72:47)   21,366
    70%  55:16 (113:08)  27,694
    90%  69:40            31,644
   100%  83:24            38,022   peak 39.4 GB

   [INFO DRT-0199]   Number of violations = 48248.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    774      0   1442      0    118      0     67      0
   EOL                  0      0   1691      0    418      0    395      0    101      0     14      0      4
   Metal Spacing      746      0    735      0   1893      0   2575      0   1760      0     66      0     18
   Recheck             14      0   5048      0   3222      0   1367      0    476      0     83      0     16
   Rect Only            0      0      0      0      0      0   3749      0   1423      0     18      0      0
   Short                0      1   2204     57    612     38    914    154    973     21    181     13     52
   eolKeepOut           0      0  11022      0   1361      0   1817      0    516      0     51      0     18

With the rule off the leaf nets, the first pass ran about twice as fast as
B2's, but left as many violations, and memory stayed at 30 to 39 GB. The
second pass reached 10% after 7.5 minutes with all 48,248 violations still
open, the pace of the first. At that pace the router could not end, with 20
passes or with three, in time for fill, GDS, views and a full sign-off run
in this pass, so it was stopped there. Most violations are M2 end-of-line
keep-outs (11,022) and M2/M3 re-checks, then M4/M5 rect-only shapes and
V3/V4 cut spacing; where they gather on the die is not read yet (the router
writes its violation report only at the end of a pass that it finishes).

What followed: run B4 (``runs/b4_reset_trees_route.rst``) routes with the
router stopped after its first pass, so that every sign-off check gets a
first figure on a routed and streamed database.
