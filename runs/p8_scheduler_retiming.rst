P8: the scheduler's merge, slot reads and stage-2 head a cycle ahead
=====================================================================

The RTL of this record's commit, after the freeze at ``d2716a5``, on the flow
of commit ``59448a4`` through placement (``make place`` at 4 threads into a
build folder of its own). The reason for the change is the placed timing of
runs B4 to B6: the key slots' top-four merge, the lane select ahead of the
merge's slot read, and the stage-2 head's slot reads gave about 2,000 of
B6's 3,312 failing endpoints. Nothing at the ports changes cycle by cycle:

- Each arriving address-pair hit is compared with the other arriving hits
  and with the four kept pairs that the next merge reads, and the merge
  ranks its entries from these registered compare bits. When the merge of
  the same cycle writes that slot, each compare bit is moved to the
  position that the merge gives its entry.
- The slot that a class's returns will address is decoded from the tag
  pipeline's stage before the return register and registered, so the slot
  read and the forward decision start at flip-flops.
- The stage-2 head keeps its address and port owners and a one-hot copy
  beside it, queued with the slot at admission, and every slot has a
  registered stage-1-done flag.

Assertions check each new register against what it replaces. The bench's
figure lines are the same as before, byte for byte (563.2 Mpps sustained,
438.6 Mpps mix, round trip 4 at all 12 banks, header 2), and the mutants
check passes (``signoff run --only lock,design,bench`` and ``--only
mutants``).

.. code-block:: text

   synth: 105,321 cells, 13,452.9 um2 (frozen RTL: 103,682 cells, 13,195.5 um2)
   cells: 107569 standard cells, SLVT 13.7% (limit 32.0%)
   area: cells 15450 um2, macros 28696 um2, utilization 46.3%
   place: worst slack -150.1 ps, total negative slack -76240.9 ps
   check: all passed

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - B6 (frozen RTL)
     - P8
   * - WNS (ps)
     - -195.4
     - -150.1
   * - TNS (ns)
     - -324
     - -76
   * - Failing endpoints
     - 3,312
     - 1,412
   * - Placed cells
     - 105,250
     - 107,569
   * - Cell area (um2)
     - 15,097
     - 15,450
   * - Utilization
     - 45.9%
     - 46.3%

The failing endpoints by group (worst slack in ps, endpoint count), from
``find_timing_paths`` on the placed database:

.. code-block:: text

   -150.1    20 u_sched.u_pool.bank -> u_sched.u_pool.g_port[].slot_q
   -133.0   240 u_rst_core.stage -> u_key_queue.entry
   -129.8    38 u_sched.u_pool.valid -> u_sched.order
   -126.7    45 u_sched.u_slots.g_merge[].read_upper -> g_merge[].incoming_wins_old
   -126.7     4 u_sched.u_labels.fill -> u_sched.u_recent.same_whole
   -116.6   144 g_bank[].u_bank.u_sram.u_mem/rd_out -> bank_ret_data
   -107.7   150 u_sched.u_pool.bank -> port_req_data

The merge is no longer the worst path. The pool's pick of a probe for each
port (its bank compare over the pool's 24 entries, then the port's slot
select) is, followed by the core reset into the key queue and the pool's
valid bits into the admission order. The compare of an arriving hit with
the kept pairs is mapped by the flat delay mapping into a ripple of
majority gates, as the rank compare behind each bank was before it was
mapped on its own.

This is the fourth placement with RTL changes for timing (P2, P3, P5, P8),
and WNS is still 105 ps short of -45 ps. The picture in ``runs/place.png``
is P8's: the hub's logic fills a dense block east of the corridor's centre,
where the detailed router leaves most of its violations.

Clock tree and global routing
-----------------------------

P8 went on through ``make grt`` (4 threads) with the flow of commit
``a28ca1f``, which adds the clock gates' balance (``flow/clock_balance.tcl``)
to B7's repairs:

.. code-block:: text

   cts: before    free-running  7768 sinks  min  574.3  mean  591.8  max  638.3 ps
   cts: before    gated         8572 sinks  min  526.5  mean  591.4  max  681.5 ps
   cts: after     gated         8572 sinks  min  571.9  mean  607.9  max  681.5 ps
   cts: registers gates against the registers around them: min -11.7  mean 21.5  max 86.6 ps
   cts: 95 clock delay buffers
   [INFO RSZ-0032] Inserted 9754 hold buffers.
   [INFO RSZ-0032] Inserted 4065 hold buffers.
   cts: slow  setup  -259.7 ps  tns -145591.0 ps  hold     4.6 ps  tns       0.0 ps
   cts: fast  setup   114.6 ps  tns       0.0 ps  hold    -0.9 ps  tns      -0.9 ps
   route: global routing has no overflow
   route: slow  setup  -290.9 ps  hold   -41.9 ps
   route: fast  setup   129.6 ps  hold   -25.5 ps
   [INFO RSZ-0032] Inserted 1358 hold buffers.
   route: hold repair stopped: RSZ-0060
   route: slow  setup  -290.0 ps  tns -200022.8 ps  hold     7.8 ps  tns       0.0 ps
   route: fast  setup   127.6 ps  tns       0.0 ps  hold     0.3 ps  tns       0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - B7 (frozen RTL, no balance)
     - P8
   * - Setup after the tree, repaired (ps / ns)
     - -302.3 / -516
     - -259.7 / -146
   * - Setup at global routing (ps / ns)
     - -337.6 / -639
     - -290.0 / -200
   * - Hold buffers, tree and global routing
     - 14,286
     - 15,177

The early clock gates were delayed by 95 buffers, and gates up to 87 ps
late are left as they are. Before its repair, hold at global routing read
-41.9 ps (SS) and -25.5 ps (FF), against -0.3 and -12.2 ps in B7. The
clock delay buffers, whose nets are estimated as M5 after the tree, are a
likely cause, which was not checked. The repair stopped at its 1% cap and
still left no miss. P8 has not been routed in detail.
