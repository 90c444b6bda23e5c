L1: the rtl check and the widened register arrays
==================================================

The ``rtl`` check compares the final netlist with the RTL register by
register. These runs used the floorplan database (``2_floorplan.odb``) and the
synthesized netlist of the frozen RTL, built by ``make floorplan``, with
``signoff run ... --only rtl`` on a copy of ``signoff/pcl.toml`` whose
``[files]`` pointed at them. The first run, on the script of commit
``6d5f8e4``, failed as the run on B2 had:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 548 s
           fail registers: 6421 of 16134 registers' next states differ from the RTL: u_sched.u_slots.best_priority[1][0], ...
           error macros: 27 of 3328 macro inputs are undecided, with differences elsewhere: g_fe[3].u_fe.u_label.u_mem/addr_in[1], ...

The check's ``points.txt`` splits the 6,421 into 6,366 registers listed as
unmatched and 55 that differ in the random runs. Flat synthesis names many
flops after a top-level net (``bank_ret_data[100]_reg``), but that was not
the cause. With every flop renamed inside its own module before ``flatten``,
the second run still failed with 6,308 unmatched and 109 differing registers.

Every differing register lies in, or reads, an array that Yosys turned into a
memory. The memory passes of ``synth`` widen the words of a small array
before ``memory_map`` turns them into flops, and the synthesis log lists
twelve arrays so widened:

.. code-block:: text

   Widening base width of memory bank_1 in module pcl_xbar_ret$pcl.u_xbar_ret by factor 4.

``u_xbar_ret.bank_1`` is written as eight 4-bit words and was mapped as two
words of 16 bits. The flop ``u_xbar_ret.bank_1[1][0]_reg`` then holds bit 0 of
port 4, while the RTL's ``bank_1[1][0]`` is bit 0 of port 1. The check pairs
the two by name, so ``bank_1`` and every register that reads it
(``select_3``, the return data) differ or are left unmatched.
``u_sched.u_slots.best_priority`` (12 words of 12 bits, mapped as 3 of 48),
``open2`` (12 of 5, mapped as 3 of 20) and ``held_slot`` (12 of 4, mapped as 1
of 48) fail in the same way, and so does the scheduler logic behind them. The
netlist is not functionally different from the RTL, because ``equiv`` passes
and the check proves the netlist once the names are right.

``flow/synth.tcl`` now maps the arrays with ``memory_collect`` and
``memory_map`` right after reading the RTL, ahead of the memory passes, so that
each array keeps its written words and every flop its RTL word and bit.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers
     - Macro inputs
     - Random runs
     - Time
     - Cells, area
   * - Commit ``6d5f8e4``
     - 6,421 of 16,134 differ (6,366 unmatched, 55 differ), 121 undecided
     - 27 of 3,328 undecided
     - 55 registers differ
     - 548 s
     - 103,254, 13,212 um2
   * - Flops renamed before ``flatten``
     - 6,417 of 16,129 differ (6,308 unmatched, 109 differ), 109 undecided
     - 28 of 3,328 undecided
     - 109 registers differ
     - 538 s
     - 103,758, 13,221 um2
   * - Arrays mapped as written (committed)
     - 16,524 of 16,541 proved, 17 on random runs
     - 3,328 of 3,328 proved
     - no difference in 64 runs of 20,000 cycles
     - 492 s
     - 103,682, 13,196 um2
   * - Both changes
     - 16,501 of 16,541 proved, 40 on random runs
     - 3,328 of 3,328 proved
     - no difference in 64 runs of 20,000 cycles
     - 428 s
     - 103,446, 13,198 um2

The renaming before ``flatten`` gives every flop its module path
(``u_apb.req_toggle_reg`` for ``cfg_req_toggle_reg``), but the check does not
need it and proves fewer registers with it. It would also change the names
that the ``[[crossing]]`` entries and ``flow/cts.tcl`` match, so it was left
out.

On the committed script's database ``equiv``, ``size`` and ``crossings`` pass.
``structure`` fails on every floorplan database, before and after the change,
because the scan chains are not stitched yet (an undriven ``SI`` pin on every
flop, and the ``scan_in`` and ``scan_out`` ports). The check was not run on a routed
database, because none has been built from this netlist, and ``gatesim`` and
placement were not run on it either.
