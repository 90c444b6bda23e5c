Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan against the requirements gave the cases S1 to S5, the review of the
larger scheduler gave T1 to T6 (see `Larger scheduler`_), and the review of
the two-key generators gave U1 to U9 (see `Two keys a generator`_). The table keeps each
failing case, its severity, the fix, and the test or run that covers it. Run
names are those of the testbench (``design.json``), and flow runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst of one flow repeats the same probes. A bank that receives
       three of a key's twelve probes limits the rate to one key in three
       cycles (375 Mpps), which happens for 69% of label tuples.
     - serious
     - A key whose label tuple equals that of one of the last four admitted
       keys follows it and issues no probes.
     - Run ``repeat`` prints the rate and the ``FOLLOWS`` count, and its
       last phase expects keys to follow across label-set entries that
       differ only beyond their counts. The ``workload`` run uses distinct
       tuples.
   * - R2
     - With pick and port assignment in separate stages, picked candidates
       stay in the pool for the next pick. With 16 contexts a 36/3 probe
       mix reaches only 532 Mpps.
     - serious
     - Winners leave the pool in the cycle they are picked. 24 contexts. The
       cycle model sets both before the RTL.
     - ``model/sched_cycle.py`` (figures in :doc:`scheduler`). Runs
       ``workload`` and ``mix``, with peak context occupancy.
   * - R3
     - Zero-extended ports all have top byte 0, so the whole port field
       shares ten boundaries. Ports 22, 23, 25, 53, 80 and 110 need eleven.
     - serious
     - Ports enter as ``{port, 16'h0}``. An index entry selects a group of
       1, 2 or 4 bucket rows, each row with its own base.
     - Run ``tables`` with the well-known port set and six /24 subnets in one
       /8.
   * - R4
     - Adding 10.1.128.0/17 under 10/8 shifts later intervals and takes at
       least five word writes. A key in between reads a wrong interval.
     - serious
     - New rows and label sets go into spare places, and one write of the
       index word switches the top byte over.
     - Run ``update`` checks every result against the old or the new
       tables.
   * - R5
     - Five address-pair hits for one key made the plan drop the key with
       hit 0, losing even the default rule.
     - moderate
     - The four pair hits with the highest priority are kept, final probes
       are issued, and overflow is set.
     - Run ``tables``, the five-pair case.
   * - R6
     - ``presetn`` alone cleared one end of the handshake, so the core took
       it for a new request and a later transfer completed early. A core
       reset alone let a write land after its PSLVERR answer.
     - serious
     - Both ends of the handshake are reset by either reset. An access that
       overlaps a reset ends with PSLVERR and is made in full or not at
       all. ``IDSTAT`` answers from the ``pclk`` domain.
     - Run ``sweep``: each reset alone across a table write, and both
       together. Run ``resets``: an access right after each reset. Run
       ``handshake``: each reset alone and both together in every core
       cycle of an engine write, a bank read and a ``CTRL`` read, and an
       access started in each ``pclk`` cycle around a release.
   * - R7
     - A stream of keys on bank 3 kept it busy in every cycle, so an APB
       write to bank 3 waited without bound.
     - serious
     - A pending configuration access takes the bank out of the pick. The
       key queue holds back for field-table accesses. The worst-case APB
       latency is stated.
     - Run ``update`` checks the stated latency of a bank write during a
       single-bank stream.
   * - R8
     - ``rst_n`` falling just before an edge let the registered ``key_ready``
       accept a key that the reset then discarded. Clearing the header
       stages on a slice reset dropped headers.
     - moderate
     - ``key_ready`` and ``res_valid`` are masked by the asynchronously
       asserted reset. The header stages have no reset.
     - Run ``resets``: a key presented as ``rst_n`` falls. Run
       ``latency``: the header bus through both resets.
   * - R9
     - A full result buffer behind a clock gate kept two results through a
       reset, because the gate stayed closed.
     - moderate
     - Every clock gate's enable includes its domain's reset.
     - Run ``resets``: a reset while ``res_ready`` is low.
   * - R10
     - The lock sets ``cells = 100000`` while the requirements estimate
       50,000, so the size check passes up to 150,000 cells.
     - moderate
     - Not adopted. The 50,000 is an estimate and ``cells`` is a ceiling
       against gross error. ``PROBE_PORTS`` is set at the first synthesis to
       come nearest the estimate, with no padding and no cut function.
     - Cell count by unit at the first synthesis, in ``runs/``.
   * - R11
     - Two buckets side by side with 14 um channels did not fit an 85 um
       region, and the bank rows needed 160.3 um where 160 were given.
     - serious
     - Regions derived from the macro sizes: 94.7 um field-table regions and
       abutting 53.44 um bank pairs, a core of at least 255 x 331.5 um.
     - ``flow/floorplan.tcl`` checks the sizes. ``scripts/check_floorplan.tcl``
       and the placed layout picture.
   * - R12
     - The power total left out the macros' Liberty power, so the drop came
       to 3.7 to 4.6%, over the 3% limit.
     - serious
     - Each SRAM's clock is gated by its enable. The IR analysis is fed at
       several points under each bump pad. The budget is about 170 mW.
     - Sign-off power and IR checks on the routed database.
   * - R13
     - The outline goal read ``height_um / width_um``, which no check
       reports.
     - serious
     - The goal reads ``die_height_um / die_width_um``.
     - ``signoff run`` goals check on the placed database.
   * - R14
     - A rough count gave about 78,000 cells at eight ports, mostly in the
       return path that writes up to eight returns a cycle into the
       contexts.
     - serious
     - Returns for one context are combined before they update it. The
       first synthesis reports cells by unit.
     - Cell count by unit at the first synthesis, in ``runs/``.
   * - R15
     - A key stays about 25 cycles, and about 31 under load, so 16 contexts
       fill at 562 Mpps.
     - moderate
     - Merged with R2: 24 contexts, set by the cycle model.
     - As R2.
   * - S1
     - Web traffic: every key has the same two source-port and two
       destination-port labels and different address labels. Nothing merges,
       the same four port-pair probes repeat for every key, and two of them
       share a bank for 43% of label choices. That bank then takes 2.67
       probes per key, which limits the rate to 422 Mpps.
     - serious
     - The address part and the port part of a key are compared separately
       with the last four admitted keys. A matching part issues no probes and
       takes the earlier key's pair hits.
     - Cycle model, web case. Run ``repeat``, web traffic, prints its rate.
   * - S2
     - Under back-pressure every key of one flow follows the one before, so
       no key probes again. A rule cleared over APB keeps hitting for as long
       as the flow lasts.
     - serious
     - A bank write marks every key then in the scheduler as not to be
       followed, so a key accepted after the write sees the new table.
     - Run ``update``: a rule change during a continuous backlogged flow.
   * - S3
     - An asynchronously asserted reset reaches the synchronous-reset gates
       of a table write at different times, so part of the row address is
       cleared while the write enable is kept, and another row is written.
     - serious
     - Every internal reset is asserted and released on a clock edge by a
       retiming flop after the reset synchronizer. The asynchronous assertion
       only masks ``key_ready`` and ``res_valid``.
     - Structure of ``pcl_reset_sync``, and the ``crossings`` check of
       sign-off, which passes on the netlist of run B2 (``rst_n`` and
       ``presetn`` under its reset scheme). Run ``sweep``
       asserts each reset during table writes. RTL simulation cannot show
       the skew itself.
   * - S4
     - Rules on destination ports 67, 68, 69, 80, 88, 110 and 123 need
       twelve boundaries between 64 and 127, which a fixed quarter split
       puts in one ten-boundary row.
     - serious
     - The index word holds three 8-bit split values, and the row offset
       counts the splits at or below field bits 23:16.
     - Run ``tables`` with that port set.
   * - S5
     - When the pool holds the last probes of a heavy key and single final
       probes of several light keys, returns for more contexts than the
       context array has write ports arrive in one cycle, and one is lost.
       The key never completes and blocks every later key.
     - serious
     - The context array has four write ports a stage, one for each class
       of key slot (slot index modulo 4). A key enters a generator only when
       no probe of its class is left in that stage's pool, so one cycle's
       returns reach at most one slot a write port. Assertions in
       ``pcl_probe_sched`` fail on a dropped return and on two slots of one
       class.
     - Cycle model, 36/3 mix. Run ``mix``, whose heavy keys are followed by
       light keys on one bank, and run ``random``.

Larger scheduler
----------------

The scheduler was later enlarged to 16 key slots, a pool of 36 candidates
and a label queue of 12, so that distinct 12-probe keys and web traffic with
random labels reach one key every two cycles. The change was reviewed in the
same way, by reviewers who read only the requirements, the plan, the
scheduler document and the cycle model. Rates are in keys a cycle at the key
port over 12 table draws of 3,000 keys, and the cases marked ``--cases`` are
printed by ``python3 model/sched_cycle.py --cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Keys of exactly 12 probes that put more than four probes into one
       group of four lanes miss the rate, because each lane issues at most
       one probe a cycle. A key with 3x3 address labels (9 + 1 + 2 probes)
       runs at 0.333, 4x2 address labels at 0.403, six final probes at
       0.459 and 3x2 address labels at 0.463.
     - serious
     - None within the cell count. Wider stages were the third attempt on
       the 36/3 mix and cost about 39,000 cells. The open rate item covers
       every key with more than four probes in a lane group, and the
       12-probe rate is stated for keys of 2x2 labels in each pair of
       fields.
     - ``--cases``, the 12-probe shapes. Run ``mix``. Listed in
       ``signoff/pending`` (``mix_rate``).
   * - T2
     - The plan kept the block within the 100,000-cell ceiling at about
       92,000 cells. The block already synthesized to 106,479 cells, and the
       new sizes add about 17,600 by the scheduler document's rules.
     - serious
     - The plan gives the synthesized count of the new sizes against the
       ceiling. Nothing is cut, and the count stays an open item.
     - Run R6's synthesis (``runs/``). Listed in ``signoff/pending``
       (``cell_count``).
   * - T3
     - The pick at 36 entries was adopted without a timing figure, and the
       bank pick and the port select each gain a level.
     - serious
     - The pool was synthesized before the layout. The unit estimate of the
       pick into the port issue registers grows from 693 to 711 ps, and the
       placed block meets setup at SS (run R6).
     - Runs P12 and R6 (``runs/``), and sign-off timing.
   * - T4
     - Flows that repeat just beyond the four recent keys issue the same
       probes in turn, so one bank can take more than its share. In the
       worst of 12 draws, six flows in turn run at 0.457, 32 flows at 0.486
       and five or eight flows at 0.494.
     - moderate
     - None in the scheduler. Eight recent keys would fix cycles of up to
       eight flows for about 3,500 cells. The rate is stated for probes
       that spread evenly over the banks, and the integration notes say so.
     - ``--cases``, the flows in turn.
   * - T5
     - With ``res_ready`` held low in bursts the 24 contexts fill. Low for 16
       of every 64 cycles gives 0.491, and 24 of every 96 gives 0.454.
     - moderate
     - The integration notes state the longest ``res_ready`` burst that keeps
       the rate (6 cycles).
     - ``--cases``, the ``res_ready`` bursts.
   * - T6
     - Table writes cost rate. With one bank blocked for 6 cycles in every
       45 (bank writes back to back over APB), distinct 12-probe keys
       average 0.4933 keys a cycle.
     - minor
     - The rate is stated without table writes, and the integration notes
       give the loss. The cycle model does not carry ``bank_block``, and the
       figure comes from a copy of it with the block added.
     - No run of the project. Run ``update`` checks results across writes,
       not the rate.

Two keys a generator
--------------------

The generators were then given two keys each, the write ports went from four
to eight a stage, and address pairs may take the spare port-pair lanes, so
that 12-probe keys with more than four address pairs, and flows in turn,
reach one key every two cycles (T1 and T4). The change was reviewed in the
same way, on the requirements, the plan, the scheduler document and the
cycle model with the change's options, before the RTL was judged. Rates are
in keys a cycle, the lowest of 3 to 12 table draws of 3,000 keys.
``--splits`` and ``--attempts`` are options of ``python3
model/sched_cycle.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A stream whose address part repeats from a key within the four
       recent keys, and whose port part repeats from another, issues only
       final probes. Keys of 0 + 0 + 12 probes run at 0.312, 3 + 0 + 9 at
       0.385, 4 + 0 + 8 at 0.396 and 0 + 4 + 8 at 0.409, about as before,
       because four final lanes place at most 8 final probes in two cycles.
     - serious
     - None in this change. Eight final lanes would still leave 0 + 0 + 12
       at 0.480. The rate is listed as missed for keys with more than 8
       final probes, and for these streams.
     - ``--splits`` (shared parts).
   * - U2
     - Splits the change leaves short: 12 + 0 + 0 (3x4 address labels, no
       port pair) at 0.462, 2 + 4 + 6 and 4 + 2 + 6 at 0.492, and 9 + 2 + 1
       at 0.4985. The spill rule lets a class issue at most four address
       pairs a cycle, and the four final lanes issue one probe each.
     - serious
     - None within the merge of four new hits. A merge of eight would cost
       about 3,200 cells a class and a rank level on the worst path.
       Listed with its figures.
     - ``--splits``. Bench run ``workload``, shape b (4 + 2 + 6), a listed
       miss.
   * - U3
     - If a key of the class of the older key could enter while that key
       places its last probe, both keys' returns meet on one write port
       (in the 36/3 mix the model stops on a write-port conflict).
     - serious
     - The class check counts every key that is in the generator at the
       start of the cycle, including one that places its last probe.
     - RTL assertions on the write ports and on two keys of one class in a
       generator. Every bench run.
   * - U4
     - The spill rule adds a class compare and an age compare of two lane
       winners in series on the pick, the longest path family of the
       scheduler.
     - moderate
     - Timed in the unit estimate and at placement (see the scheduler
       document, Timing).
     - Unit synthesis, run R7.
   * - U5
     - The room check for a load depends on this cycle's placement of two
       keys, and the slot choice grows from four to eight class candidates,
       on the admission paths.
     - moderate
     - The older key's count of probes left is a register, so the younger
       key's lanes come from one rank over the free lanes.
     - Unit synthesis, run R7.
   * - U6
     - The generators rank and select over eight lanes and two keys on the
       path into the pool entries.
     - moderate
     - As U5, the next probes of both keys are built from registers.
     - Unit synthesis, run R7.
   * - U7
     - The change was estimated at 12,000 cells, leaving out the best-hit
       compares, the read registers of the new classes and the wider
       address ranking. A recount gives about 15,700.
     - moderate
     - The synthesized count is given and listed against the ceiling.
     - ``make synth-units``, run R7's synthesis.
   * - U8
     - Six flows of 4 + 4 + 4 keys in turn put 13 of their 72 probes on one
       bank in a draw, which caps the rate at 0.4615 whatever the scheduler
       does.
     - minor
     - None, because each bank takes one probe a cycle. The rate is stated
       for probes that spread over the banks, as for bursts.
     - ``--cases``, the flows in turn.
   * - U9
     - The aim named every 12-probe key, but the change lists only
       4 + 2 + 6 as short.
     - minor
     - The scheduler document gives every split with its rate, and the
       misses are listed.
     - ``--splits``.
