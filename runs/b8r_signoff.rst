B8R: sign-off of B8's database with the head's bench and feed points
=====================================================================

``signoff run signoff/pcl.toml --record -j 14`` on run B8's build (routed,
filled and streamed by the flow of commit ``447ff56``, finished with
``5f576e4``), from commit ``2a636b8``. Against B8's own sign-off, the
bench has the ``handshake`` run and both random table sets in one run, the
IR analysis is fed at run I1's feed points, and the pending list has a row
for the router's two M2 shorts. The database is the same. The run took
2 hours 25 minutes (the routing group ended last, at 8,727 s).

.. code-block:: text

   SIGNOFF OPEN pcl (not signed off): 24 passed; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - B8's sign-off
     - B8R
   * - bench, coverage, mutants, gatesim
     - pass
     - pass, with the ``handshake`` run (24 gate-level items)
   * - ir
     - VSS 4.62% (open)
     - pass: VDD 1.46%, VSS 1.43%
   * - lvs
     - two M2 shorts (fail, no pending row yet)
     - the same two shorts (open)
   * - slack
     - setup -42.2 ps at SS; hold -8.1, -6.7, -10.4 ps at SS, TT, FF (open)
     - the same (open)
   * - electrical
     - slew over on 425, 232 and 286 pins at SS, TT and FF (open)
     - the same (open)
   * - routing
     - 32 violations listed (open)
     - the same 32 violations, and 3 shorts read by its own trace (open)

The mutants group keeps the four known survivors of ``runs/m1_mutants.rst``.
Every other group passes as in B8.
