P11: stacked field tables apart, header output stage bound east
================================================================

Two fixes at the causes that run R4S left, both in the floorplan and the
placement, judged at placement. ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and
``flow/place.tcl`` of commit ``a2ac796`` ran outside make, at
6 threads, on R4's synthesized netlist (``1_synth.v``, the same content as
R3's) in a build folder of their own, beside the hold ECO's routing trial;
the settings change makes make redo synthesis as well, which was not run
here. 2 minutes for floorplan and grid, 17 for placement.

The causes
----------

- R4S's 6 router violations are all M4 metal spacing between the wire from
  the first read-data pin (``rd_out[0]``) of a field table SRAM and the SRAM
  stacked against it (``runs/r4s_signoff.rst``). The tables of the two
  engines of a corner abutted (``g_fe[1]``'s index and label SRAMs ended at
  y = 312.24 um, where ``g_fe[0]``'s began), and the pin lies 48 nm from its
  SRAM's lower edge. The technology LEF keeps 72 nm between M4 and a shape
  wider than 25 nm (``SPACINGTABLE ... WIDTH 0.025 0.072``), and the
  neighbour's obstruction covers the whole SRAM on M4.
- The header's output stage sat beside the input stage at the west edge
  (``hdr_out_*`` registers at mean x 35 um in R4), where the plan puts it at
  the east end of the corridor; each ``hdr_out`` port was driven over about
  265 um of wire. A register of the stage has one net to its first-stage
  register and one to its port, so nothing holds it at either end.

The fixes
---------

- ``table_stack_gap_um`` = 0.096 um (two M4 pitches) between the stacked
  tables of a corner, so that the pin stands 0.144 um from the neighbour and
  the SRAMs' M4 pins stay on tracks. The floorplan blocks the gap to cells,
  as it does every gap under the channel width (``floorplan: 6 narrow gaps
  blocked``, against none before).
- An inclusive region, the east ``header_out_bound_um`` = 14 um of the
  corridor, for the 520 output stage registers (``place: 520 header output
  registers bound to the east 14.0 um of the corridor``).
- ``scripts/check_floorplan.tcl`` checks both: the table columns at their
  stacked heights and the gap as the one allowed narrow gap, and a new
  ``header_stages`` item, every output stage register inside its bound. On
  R4's placement (abutting tables, no bound) both fail:

.. code-block:: text

   header_stages          FAIL  outside the east bound: hdr_out_ctrl\[0\]_reg at 52.41 216.14 um; hdr_out_ctrl\[1\]_reg at 37.67 215.59 um; ... and more
   table_columns          FAIL  g_fe\[1\].u_fe.u_bucket.u_mem at y 258.48, expected 258.38; ...
   Error: check_floorplan.tcl, 473 check: 2 checks failed

On P11's placement every item passes:

.. code-block:: text

   channels               pass  every gap is 0, at least 14.0 um, or 0.096 um between stacked field tables
   header_stages          pass  520 output stage registers in the east 14.0 um of the corridor, input stage at mean x 7.8 um
   table_columns          pass  buckets MY at the west edge, index R0, label set MY, flush, stacked 0.096 um apart

Placement against R3
--------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, placement estimates, SS)
     - R3 (R4's placement)
     - P11
   * - Worst setup slack / TNS
     - +6.1 ps / 0
     - +5.3 ps / 0
   * - Standard cells
     - 109,625
     - 110,604
   * - Cell area, utilization
     - 15,633 um2, 46.5%
     - 15,939 um2, 46.8%
   * - SLVT share
     - 13.4%
     - 13.3%
   * - Header input stage, mean x
     - 33 um
     - 7.8 um

The 979 more cells and 306 um2 are the buffers of the 520 wires from the
input stage to the output stage, which now cross the corridor inside the
block instead of from the output stage to the ports. Setup is met at
placement as before. Neither fix is routed yet: whether the gap clears the
six violations is known only after detailed routing, and the header bus's
effect on the hub's congestion only after global routing. A run of the head's
flow from synthesis to sign-off takes about 10 h 20 min here (README).
