Chalcedony-PCL plan
===================

Chalcedony-PCL is one classifier slice of a service router ASIC. The chip has
16 slices, one for each group of three 100GbE ports. A slice accepts one IPv4
5-tuple key every two core cycles from the parser, finds the highest-priority
matching rule through four field engines and twelve hashed rule banks, and
returns a 32-bit result to the editor in key order. The parser-to-editor
header bus crosses the slice through two core-clock register stages.

The slice is one flat ASAP7 block, level and top module ``pcl``, clocked at
1.125 GHz (889 ps). It holds 24 SRAM macros and is planned at about 50,000
standard cells. The ports, tables and registers are specified in
:doc:`interface`, the scheduler in :doc:`scheduler`, and the locked limits
stand in ``signoff/pcl.limits.toml``.

Units
-----

A key passes the units in this order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Key queue
     - ``pcl_key_queue``
     - Two-entry skid buffer behind a registered ``key_ready``. Starts a key
       at most every second cycle, only with a free context and outside a
       field-table access.
   * - Field engines (4)
     - ``pcl_field_engine``
     - Index, bucket compare and label set for one field
   * - Protocol match
     - ``pcl_proto_match``
     - 16 entries in flops, lowest match wins
   * - Probe scheduler
     - ``pcl_probe_sched``
     - Key contexts, shortcuts for repeated keys and pairs, label crossing,
       hashing, per-bank pick and issue to the probe ports
   * - Request crossbar
     - ``pcl_xbar_req``
     - Probe ports to banks in one cycle
   * - Banks (12)
     - ``pcl_bank``
     - Request register, 256x128 SRAM, compare of both entries, return
       register
   * - Return crossbar
     - ``pcl_xbar_ret``
     - Banks to probe ports in one cycle
   * - Result unit
     - ``pcl_result``
     - Skid buffer to ``res_*``
   * - Header stages (2)
     - ``pcl_hdr_stage``
     - West and east register stages of the through bus
   * - APB completer
     - ``pcl_apb``
     - APB4 on ``pclk``, request and acknowledge toggles to the core
   * - Table access
     - ``pcl_cfg``
     - Read-modify-write of one word in any table, registers and counters

SRAMs, clock gates and synchronizers stand behind the wrappers
``pcl_sram_256x64``, ``pcl_sram_64x256``, ``pcl_sram_256x128``,
``pcl_clock_gate``, ``pcl_sync`` and ``pcl_reset_sync``. The sizing parameter
is ``PROBE_PORTS``, the number of probe ports, which may be 8 to 10.

Size
----

The block synthesizes to 120,127 cells with eight probe ports (run R6),
against the planned estimate of 50,000 cells and the ceiling of 100,000 in
the limits, so the count is an open item. Eight is the smallest allowed
number of ports and so the nearest to the estimate, and ``PROBE_PORTS`` stays
at 8. More than half of the block is the scheduler, and its 16 key slots
with their top-four merges are the largest part. The first synthesis, with
12 key slots, is recorded by unit in ``runs/s1_first_synthesis.rst``, and the
counts by unit at the present sizes are in :doc:`scheduler`.

The scheduler's sizes were set by its cycle model (``python3
model/sched_cycle.py --keys 4000 --sweep``) before the RTL, and are given with
its rates in :doc:`scheduler`: 24 contexts, 16 key slots, a label queue of 12,
a pool of 36 candidates in 12 lanes of three, two keys in each probe
generator, and eight context write ports a stage. Address pairs may also take
the port-pair lanes that a key leaves free. Measured at the key port, the
model gives 0.500 keys a cycle (562 Mpps) for distinct random 12-probe keys
of 4 + 4 + 4, 6 + 2 + 4 and 9 + 1 + 2 probes, web traffic, 32 flows in turn
and repeated keys, in each of 12 random table draws, and the testbench's
``workload`` run measures 562.5 Mpps for each of these. Keys of 4 + 2 + 6
probes stay short at 0.493 keys a cycle in the model and 550.8 Mpps at the
lowest of 12 table draws of 3,000 keys on the testbench (``make
rate-figures``), because their six final probes pass the four final lanes
one a lane a cycle. In the model further 12-probe splits stay short as well
(12 + 0 + 0, 2 + 4 + 6, 9 + 2 + 1, keys of more than eight final probes, and
streams that share address or port parts with the recent keys), and the
testbench measures each of them below the rate (``signoff/pending``, rows
``rate_split_*``). The 36/3 mix stays short of the 562 Mpps that the
requirements ask for while keys average 12 probes, at 0.450 keys a cycle in
the model and 488.9 Mpps on the testbench. That is the lowest of 60 tables
of 3,080 keys in each order of the full keys, with the templates drawn at
random and sent in a fixed cycle, and it falls in the worst order (full keys
placed at random, templates in a fixed cycle). Three design attempts have
missed the mix.
Out-of-order stage-2 loads gain 0.004 keys a cycle in the model. Wider
stages, with eight lanes a stage and ten ports, raise the mix to 0.467 keys
a cycle on the earlier one-key generators for about 39,000 more cells. Only
a crossbar from a pool of 60 entries to ten ports, with 24 key slots and 32
contexts, comes within 0.001 keys a cycle of the target, for about 82,500
more cells and a pick over two cycles. :doc:`scheduler` gives the attempts
at the 12-probe splits.

Column pick of two and 30 contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pick's lane rule holds four 12-probe splits below the rate: every lane
issues at most one probe a cycle, and a key whose final probes outnumber the
four final lanes, or whose stage-1 probes need more than about 5.5 issues a
cycle, leaves column ports idle while their column holds bank winners. The
scheduler changes in two places.

1. Column pick of two. Column r is address lane r, port-pair lane r and
   final lane r, nine entries that reach ports r and r + 4 only. Every bank
   keeps its oldest candidate as now. Every lane then keeps up to two of its
   bank winners, the oldest first, in place of one, and the column's winners
   take ports r and r + 4 in the two rounds of today: each asks first for
   its own port, the oldest request wins a port, and a winner left out asks
   for the other one. One lane may thus issue two probes in a cycle. Two
   winners never address one bank, since each bank has one winner. A column
   issues at most one address-pair probe of each class and at most one final
   probe of each class in a cycle: a younger winner that would break this is
   dropped, and its lane keeps no further winner in that cycle, so each
   class's merge still takes at most four new hits a cycle and the best-hit
   compare at most four final hits. Ports, tags, returns, the write ports
   and the round trip are unchanged; a lane may return twice in one cycle,
   on different ports.
2. Thirty key contexts in place of 24. ``ctx_avail`` is 1 while fewer
   than 30 contexts are in use. With ``res_ready`` low the block then takes
   34 keys (30 in its contexts, two results, two keys in the key queue).
   The peak field of ``CONTEXTS`` (5 bits) holds 30.

In the cycle model (``--mends``, 24 table draws) the change brings keys of
4 + 2 + 6, 2 + 4 + 6, 12 + 0 + 0 and 9 + 2 + 1 probes to 0.500 keys a cycle in
every draw (lowest 0.4999), keeps the part-1 cases at 0.500 and raises the
lowest mix order from 0.440 to 0.453 keys a cycle. Keys that share a part
with the key before them (4 + 0 + 8, 0 + 4 + 8) and 0 + 0 + 12 keys stay
short: they need final probes in free port-pair lanes, out-of-order stage-2
loads and insertion age as well, and some 0 + 0 + 12 draws put more probes on
one bank than any scheduler can issue at the rate. Idle latency, header
latency and the round trip do not change. The estimate is about 3,000 cells
(2,000 for the pick's rank and class terms among the nine entries of each
column, 1,000 for the six contexts), and the pick's paths into the port issue
registers and the pool's valid bits gain the rank and its class term, about
two gate levels.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Words x bits
     - Count
     - Size (um)
     - Area (um2)
   * - Top-byte index
     - ``fakeram_256x64``
     - 256x64
     - 4
     - 16.72 x 42.0
     - 2,809
   * - Boundary bucket
     - ``fakeram7_64x256``
     - 64x256
     - 4
     - 33.25 x 46.8
     - 6,224
   * - Label set
     - ``fakeram_256x64``
     - 256x64
     - 4
     - 16.72 x 42.0
     - 2,809
   * - Rule bank
     - ``fakeram_256x128``
     - 256x128
     - 12
     - 16.72 x 84.0
     - 16,854

The 24 macros cover 28,696 um2. Every signal pin is on the macro's west edge
on M4. The macros have no bit mask, so a table write reads the row, merges the
32-bit word under its byte strobes and writes the whole row. Read data is valid
in the cycle after the read and is not held. The project's own models in
``models/`` write plainly, where the kit's models OR the new word into the old
one. The Liberty views are typical only, so every timing and power figure that
depends on a macro is an estimate. Each macro's clock is gated by its enable
inside its wrapper, because the Liberty view charges 1.345 pJ on every clock
edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Setup uncertainty
     - Logic
   * - Core
     - ``clk``
     - 889 ps
     - 5.0 ns
     - 27 ps
     - Everything but the APB completer
   * - APB
     - ``pclk``
     - 5.0 ns
     - 5.0 ns
     - 150 ps
     - APB completer and its end of the handshake

The clocks are asynchronous. Hold uncertainty is 8 ps on both. The only
crossing is the configuration handshake: address, data and strobes are held
in ``pclk`` registers while a request toggle crosses through a two-flop
``pcl_sync``, and read data is held in ``clk`` registers while the
acknowledge toggle crosses back. Both toggles are reset by either reset, so a
reset of one side can never leave them out of step.

Each of ``rst_n`` and ``presetn`` enters both domains through its own
``pcl_reset_sync``. Its two flops clear asynchronously and release on the
second edge. That output (``rst_async_n``) only masks ``key_ready`` and
``res_valid``, so that neither port takes part in a transfer from the moment
``rst_n`` falls. A third flop retimes it into the synchronous reset that every
other register uses, so every register of a domain enters and leaves reset on
the same edge. Asynchronous assertion straight into synchronous-reset logic
would reach the flops of one table write at different times and could write a
row's data into another row. No ASAP7 scan flop has an asynchronous reset,
which is a second reason for synchronous resets. Every clock gate's enable
includes its domain's reset, so a synchronous reset reaches registers behind a
closed gate.

The minimum reset length follows from the slowest domain. A reset must pass
three ``pclk`` edges (two synchronizer flops and the retiming flop) before
every ``pclk`` register is in reset, which is 15 ns, and the core domain needs
three ``clk`` edges. The specification asks for 20 ns, four ``pclk`` cycles,
which also flushes both header stages after power-up.

In ``test_mode`` the reset synchronizers are bypassed, so that both resets are
driven from their ports.

Modes and scan
--------------

The modes are ``func`` and ``shift``. The shift mode holds ``test_mode`` and
``scan_en`` at 1 and clocks both ports at 5 ns. Scan uses 16 chains, 15
balanced chains on ``clk`` and one on ``pclk``, stitched by location after
placement and ordered again by clock leaf once the tree is built. Flops are swapped for ASAP7 SDFH scan flops before placement.
These have only a QN output, so every chain inverts between flops. No chain
ends on a synchronizer's first stage. Clock gates are ICG cells whose test
enable is ``scan_en``.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) the core period is 889 ps. After 27 ps
of setup uncertainty and 5% on-chip variation on cells and nets, about 820 ps
remain for logic and wire. The macros have only a typical view and take a 10%
derate. The paths designed for are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - How it is met
   * - Key input to its first register
     - 889 - 355 - 27 = 507 ps
     - The key queue's skid registers sit at the west pins.
   * - Result register to output
     - 889 - 400 - 27 = 462 ps
     - The result skid buffer sits at the east pins.
   * - Header input and output
     - 889 - 445 - 27 = 417 ps each
     - Each header stage sits at its own edge.
   * - Request crossbar, port register to farthest bank
     - About 820 ps
     - About 250 um of buffered wire (170 ps at SS) and 150 ps of one-hot
       select.
   * - Return crossbar into the port return register
     - About 820 ps
     - The return select is registered four cycles ahead.
   * - Bank compare after the SRAM read
     - About 820 ps
     - 218 ps typical access, derated 10%, two 38-bit compares and a choice
   * - Bucket compare
     - About 820 ps
     - The row is registered before ten 24-bit compares, a count and an
       8-bit add.
   * - APB ports
     - 5.0 - 2.5 - 0.15 = 2.35 ns
     - One ``pclk`` register stage at the south pins

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in the SDC). Every input is driven by a
``BUFx4_ASAP7_75t_R``. Outputs carry 4 fF and the header bus 10 fF.

The crossing between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``,
because each toggle's data is held for at least two cycles of the receiving
clock before it is used.

Clock tree
----------

The ``clk`` tree reaches 16,340 registers and the clock pins of the 24 SRAMs.
8,572 of the registers stand behind 146 register clock gates, and every SRAM
behind the gate in its wrapper. ``pclk`` reaches 104 registers. The tree
starts at one ``BUFx12_ASAP7_75t_L`` at the centroid of the hub's registers
and uses that buffer throughout, routed on M4 to M7.

Skew budget
~~~~~~~~~~~

Skew matters between registers that exchange data. At SS a capture clock
that is early comes off the path's setup budget. At FF a capture clock that
is late comes off its hold slack, and a short path that lacks slack needs
one ``BUFx2_ASAP7_75t_R`` for each 14 ps, which is the delay of that hold
buffer at FF. The shortest paths are the scan connections, where a QN pin
drives the next flop's SI pin directly.

.. list-table:: Hold on a direct QN to SI connection at FF
   :header-rows: 1

   * - Term
     - Value
   * - ``SDFHx1_ASAP7_75t_L`` clock to QN, light load
     - 26 ps
   * - SI hold time
     - about 4 ps
   * - Hold uncertainty
     - 8 ps
   * - Slack at zero skew, both flops on one clock leaf
     - 14 ps
   * - 5% derate on about 150 ps of unshared clock path
     - 8 ps
   * - Slack left for skew, flops on different leaves
     - 6 ps

A scan connection between two leaves therefore needs a hold buffer unless
the leaves lie within 6 ps of each other at FF, which no tree of this size
keeps everywhere. Neighbours in a chain must share a clock leaf, which
leaves them 14 ps of hold slack without a buffer. A functional path has at
least one or two gates between its registers, 15 to 30 ps at FF, so a
register pair that exchanges data may differ by 20 ps at FF before most of
its short paths need a buffer. The tree's delay at SS is about 1.6 times
that at FF (376 and 227 ps of mean insertion in run B8), which gives 35 ps
at SS, 4% of the period. Registers far apart exchange data only over long
wires, whose own delay covers hold, so the whole tree may spread over about
twice the pair budget at SS.

.. list-table:: Skew budget for ``clk``
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Neighbours in a scan chain
     - one clock leaf
     - one clock leaf
   * - Registers that exchange data
     - 35 ps
     - 20 ps
   * - All registers and SRAMs
     - 60 ps
     - 35 ps

You read these figures with ``make clock-report``. Its ``pairs`` rows give, for
each endpoint's worst path, the capture clock's arrival less the launch
clock's, setup paths at SS and hold paths at FF, and its ``registers`` row
gives the global spread.

Building the tree
~~~~~~~~~~~~~~~~~

``flow/cts.tcl`` builds the tree at SS, with the slow corner alone loaded.
Before the tree is built, each SRAM's gate is placed at the SRAM's clock
pin, each register gate at its sinks' centroid, and every gate is sized to
``ICGx4_ASAP7_75t_R``. A gate with more than 128 sinks is split into copies
of at most 128, cut by location, each with the gate's enable, so that no
gate's clock pin comes far ahead of its registers and its enable keeps most
of the cycle (run R2S). The builder puts the gates' clock pins on a tree of
their own, whose leaves are held to 10 gates within 50 um, and balances each
gated branch against the free-running registers with delay buffers of its
own. The flow then balances the whole tree against one target arrival, the
97th percentile of the free-running registers' (``flow/clock_balance.tcl``):
each group of sinks (a buffer's registers, a gate's registers, an SRAM) that
is early gets one ``BUFx12_ASAP7_75t_L`` for each 25 ps, put in at the
highest tree node whose groups below all allow it, and the builder's delay
buffers above late gates are taken out where every gate below is late. On
run C1's tree this took the registers' spread at SS from 114.2 to 51.5 ps
for 15 ps more mean insertion (runs/r1_skew_and_setup.rst).
Once the tree stands, the scan chains are ordered again by clock leaf
(``flow/scan_stitch.tcl``): the flops are grouped by the clock net at their
clock pin, and the groups are walked in the same three columns as the first
stitch, so the 16 chains keep their ports, lengths and clocks. The nets from
the root to the last buffers or gates are then routed at double spacing.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, so that the header bus
crosses the short way. It is fixed at RTL freeze from 46% utilization: the
macro area plus the placed standard-cell area, over 0.46, at a height of 1.3
times the width, snapped to the site and row grid. The trial outline was
258 um wide and 335 um tall (86,430 um2). At RTL freeze the standard-cell
area was taken as 15,163 um2 (13,137 um2 synthesized, times the growth from
synthesis to placement of run P3; the rank compare's own module, added after,
brings synthesis to 13,212 um2), which gives a core of
270.81 x 352.08 um (95,349 um2) and a die of 272.97 x 356.40 um, aspect
1.306. The placed figure on this outline is recorded with its run in
``runs/``. The floorplan check holds the placed utilization within 2 points
of 46%. With the larger scheduler of commit ``11115b9`` the outline stays as
fixed, and run R6 placed 18,108 um2 of cells on it, 49.1% of the core; that
miss stands in ``signoff/pending`` (row ``utilization``).
The die adds a pin margin of 1.08 um east and west and
2.16 um north and south outside the core, so that pins do not cut the vias of
the edge rows.

The regions follow from the macro sizes. A facing pair of banks is 16.72 + 20
+ 16.72 = 53.44 um wide. Its west bank is mirrored (MY) so that its pins face
east, its east bank is unrotated (R0), and the 20 um channel between them
holds the pair's request registers, compare and return registers. Three pairs
abut in a row of 160.3 um. A field-table region is a mirrored column with both
buckets (2 x 46.8 = 93.6 um tall), a 14 um channel, an unrotated and a
mirrored column of two 42 um tables each, and another 14 um channel:
33.25 + 14 + 2 x 16.72 + 14 = 94.7 um. The core must therefore be at least
94.7 + 160.3 = 255 um wide, and so 1.3 x 255 = 331.5 um tall. The tallest
column, 93.6 um of buckets, fits below the corridor's edge at 0.38H for any
height over 246 um. The floorplan script checks these sizes against the
outline. A gap between a macro and the core edge or
another macro is either zero or at least 14 um, since shorter rows get no
tap cells, with one exception: the two engines of a corner stack their
tables 0.096 um (two M4 pitches) apart, a gap blocked to cells. Each SRAM's
first read-data pin lies on M4 48 nm from its lower edge, and with the tables
abutting, the wire from that pin came within the 72 nm that M4 keeps from
the neighbour's obstruction (run R4S); with the gap the pin stands 0.144 um
from it. The columns grow to 93.7 um, still below the corridor's edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Corridor
     - y from 0.38H to 0.62H, full width
     - No macros. The hub (scheduler, probe ports, both crossbars, table
       access) in the middle. Key queue and west header stage at the west
       end, result unit and east header stage at the east end; the east
       header stage's registers are bound to the east 14 um of the corridor,
       since nothing else holds them there.
   * - North banks
     - Flush with the north and east edges, 160.3 um wide
     - Banks 0 to 5 in three abutting facing pairs
   * - South banks
     - Flush with the south and east edges, 160.3 um wide
     - Banks 6 to 11 in three abutting facing pairs
   * - Address engines
     - Flush with the west and north edges, 94.7 um wide
     - Source and destination address tables and logic
   * - Port engines and APB
     - Flush with the west and south edges, 94.7 um wide
     - Source and destination port tables and logic, APB completer near its
       pins

The header bus runs straight across the corridor on M4 and M6, and its west
and east pins lie at the same heights. The crossbar trunks to the north and
south banks run vertically on M5 and M7, across the bus at right angles.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``key_*`` (122), ``hdr_in_*`` (520)
     - 642
   * - East
     - ``res_*`` (34), ``hdr_out_*`` (520)
     - 554
   * - South
     - ``apb_*`` (94), ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 132

The 520 header pins of one edge fit in the corridor's 80 um on two layers,
about 1,660 M4 tracks and 1,250 M6 tracks. The APB pins and ``pclk`` lie below
the port engines, ``clk`` and the test pins in the channels inside the south
bank pairs. The ``clk`` tree is driven from a trunk at the hub's centre, and
each SRAM's clock pin is balanced with the registers next to it.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Follow-pin rails
   * - M5
     - vertical
     - Straps over cells and macros, joined to the macros' M4 rails
   * - M6
     - horizontal
     - Straps, spaced to leave the bus corridor's tracks
   * - M7
     - vertical
     - Straps
   * - M8, M9
     - horizontal, vertical
     - Chip power straps over the block

Signals route on M1 to M7. The M8 and M9 straps are 1.6 um wide at a 25 um
pitch, with VDD and VSS alternating 12.5 um apart. The kit's 0.401 ohm/sq,
which the IR analysis uses, gives them 0.25 ohm/um. Each bank counts at 2.5 mW
and each field table at 1.5 mW on top of the macros' Liberty power, which is
3.0 mW for a macro clocked every cycle. With the macro clocks gated and about
half the cycles in use, the macros take about 39 mW from Liberty and 48 mW of
added estimate. With about 80 mW of logic the slice takes about 170 mW, or
2.0 W/mm2 on the trial outline. The static drop must stay within 3% of the supply (21 mV at
0.7 V) on each rail, and the grid is sized for about 2%.

The chip's VDD and VSS bumps lie on two interleaved 50 um grids, and each bump
is a 16 um pad over an M9 strap of its own net. A VSS bump stands on the VSS
strap 12.5 um west of a VDD column and 25 um north of a VDD row, so no pad
covers a strap of the other net and no two pads touch. The block is
registered on the grid with a VDD column on the westmost VDD strap and a VDD
row on the die's south edge. Each rail then has a feed within 25 um, half the
bump pitch, of every die edge, and every pad except the southern VDD row
covers an M8 crossing of its own net. Pads that overhang the die are kept,
because the chip's bump grid runs on over the neighbouring blocks and such a
bump feeds this block through the part of its strap that lies inside the die.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Pads
     - Nearest feed to the west, east, south and north edges (um)
   * - VDD
     - 18.58 to 268.58
     - 0 to 350
     - 48
     - 18.6, 4.4, 3.6, 4.6
   * - VSS
     - 6.08 to 256.08
     - 25 to 325
     - 42
     - 6.1, 16.9, 17.8, 24.2

The IR analysis is fed every 1.8 um along the strap under each pad, at points
1.6 um long, which covers the whole pad. Note that the IR solver ties the
strap between two M8 crossings to the northern crossing only, so a feed point
that stops short of its own crossing is charged for the strap up to the next
one. ``make power-sources`` writes the points into ``signoff/pcl.power.toml``
from the grid. It stops on a pad over a strap of the other net, on touching
pads and on a rail fed more than 25 um from an edge, and ``make
check-power-sources`` fails when the committed file differs from the grid.

The worst region is the south-east corner. Bank 11's SRAM takes 2.2 mW from
Liberty and 2.5 mW of added estimate, 6.7 mA on each rail at 0.7 V. On VSS its
current rises through the macro's M4 rails, M5, M6 and the one VSS M7 strap
over the bank (x = 262.3 um) to four M8 straps, and runs along M8 to the
nearest fed crossing. Each 25 um span of the M7 strap between M8 crossings
gathers about 2 mA, which gives 2 mA x 18.4 ohm / 8 = 4.6 mV, and M6, M5 and
the macro rails add about 1.5 mV. Run B8 fed VSS from x = 231.1 um, 31 um
west of that M7 strap, and each of its pads stopped 9.2 um of strap
(2.3 ohm) short of the crossing that the solver charged it to.

.. list-table:: Expected VSS drop at bank 11
   :header-rows: 1

   * - Term
     - Run B8's pattern
     - This pattern
   * - Strap from the feed points to the pad's M8 crossing
     - 2.3 ohm x 8.7 mA = 20 mV
     - 0
   * - M8 to the bank's M7 strap, four straps in parallel
     - 31 um, 1.9 ohm x 6.7 mA = 13 mV
     - 6.2 um, 0.39 ohm x 6.7 mA = 2.6 mV
   * - M7, M6, M5 and the macro rails
     - 6 mV
     - 6 mV
   * - Estimate
     - 39 mV (5.6%)
     - 9 mV (1.2%)
   * - Sign-off
     - 32.3 mV (4.62%)
     - 7.1 mV (1.02%)

The 8.7 mA is the current of B8's pad at (231.1, 41) in the sign-off's current
report, the largest of any pad. On VDD two M7 straps cross the bank, and B8's
nearest VDD column stood 49 um west of it. The M8 term alone then gives about
20 mV, against the run's 15.0 mV. The new VDD column at x = 268.58 um lies
over the bank's east M7 strap, which leaves only a few mV at bank 11. The worst
drop then moves to the densest logic, at the west end of the corridor where
the key and header inputs enter (about 7 mW in 50 by 45 um, 3 W/mm2). B8
measured 10.9 mV on VDD there from much the same feeds. The expected worst
drop is therefore about 11 mV (1.6%) on either rail, within the 2% that the
grid is sized for, so the straps are left as they are.

The sign-off's IR check on run B8's routed database, with only the feed points
changed, gives the figures below. Both rails now peak at the west end of the
corridor, as estimated. At bank 11 the run gives 7.1 mV on VSS and 5.5 mV on
VDD. The hand estimate is about a fifth high at bank 11 with either pattern,
because it leaves out the current that M9 and the M8 straps north of the bank
carry sideways.

.. list-table:: Worst static drop
   :header-rows: 1

   * - Rail
     - Run B8's pattern
     - This pattern
   * - VDD
     - 2.15% (15.0 mV) at bank 11's SRAM
     - 1.46% (10.2 mV) at (25.2, 177.4)
   * - VSS
     - 4.62% (32.3 mV) at bank 11's SRAM
     - 1.43% (10.0 mV) at (35.8, 187.9)

Verification
------------

``model/pcl_model.py`` computes each key's result from table images and
writes the vectors in ``tests/cases/`` that the self-checking testbench reads.
``model/sched_cycle.py`` is the cycle-level model of the scheduler that set
its context count and pool size before the RTL. The testbench never looks
inside the design. It measures a bank's round trip from the latency of idle
keys whose probes all go to that bank, with the fixed latency that
:doc:`interface` states, and prints the figures that the locked goals read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - ``sustained_mpps`` (workload run, the lowest draw over its
       random-label 12-probe workloads: distinct keys, web traffic, flows in
       turn and the shapes 6 + 2 + 4, 4 + 2 + 6 and 9 + 1 + 2)
     - at least 562
   * - ``round_trip_max_cycles``
     - at most 6
   * - ``round_trip_min_cycles``
     - equal to the maximum
   * - ``header_latency_cycles``
     - exactly 2

Reset runs
~~~~~~~~~~

Three bench runs hold the block to the reset rules of :doc:`interface`, and the
``latency`` run passes the header bus through each reset. Every reset in them
lasts the minimum length that :doc:`interface` gives, with both clocks running,
except three random-state rounds of ``resets``, which hold it 5 to 15 ns
longer. Each reset is asserted and released outside the 25 ps around every
clock edge. The ``handshake`` run starts from random contents of every register
and memory (``+verilator+rand+reset+2`` in its plusargs), and the design's
assertions are held off until the core reset has reached every register.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Cases
     - Checks
   * - ``resets``
     - ``rst_n`` alone and ``presetn`` alone in mid-traffic, both together,
       a key presented as ``rst_n`` falls, a core reset with results held on
       a stalled link, ``rst_n`` at the full key rate, and four resets from
       random traffic states. An APB write starts in the first ``pclk``
       cycle after each release.
     - ``key_ready`` and ``res_valid`` fall with ``rst_n`` and stay low, no
       result from before a core reset appears, ``key_ready`` rises within
       5 cycles, the counters read 0, and keys miss until the protocol entry
       is written again. Keys and their results carry on through
       ``presetn``. The write after ``rst_n`` ends with PSLVERR in its first
       access cycle and changes nothing, and the write after ``presetn`` is
       made without PSLVERR.
   * - ``sweep``
     - Each reset alone and both together, asserted every 1.1 ns (3.7 ns
       for both) across a field-table write.
     - The write ends with PSLVERR when the reset fell before its last
       cycle, and never when the reset fell after it completed. The word
       holds the old or the new value, and the new one whenever there was no
       PSLVERR.
   * - ``handshake``
     - Power-up from a random state with ``presetn`` alone and then
       ``rst_n`` alone. ``presetn`` alone in mid-traffic, and ``rst_n``
       alone right after writes of ``CTRL`` and a protocol entry. Each
       reset alone and both together, asserted in every core cycle of a
       field-table write, a bank write (row read and row write included), a
       bank read and a ``CTRL`` read, from before the setup edge to two
       cycles after completion, and both 7.3 ns apart in every third cycle
       of the field-table write. The bank write goes to the empty entry of
       a row whose other entry holds a final rule of the loaded tables. A
       bank write and a ``CTRL`` read started in every ``pclk`` cycle from
       one before to five after a release, at two phases of the reset.
     - The checks of ``sweep`` for every access, and a read without PSLVERR
       returns its word. After each bank write point the rest of the row
       reads as before, and a key that hits the row's final rule gets it.
       The next access completes without PSLVERR within 8 cycles, and the
       run fails if any core cycle of a transfer got no reset. An access
       that starts in the first cycle after ``rst_n`` ends with PSLVERR, one
       after ``presetn`` waits at most 3 cycles, and every access runs
       normally once ``IDSTAT`` shows the core out of reset.
       After power-up every register holds its reset value and every
       protocol entry is invalid. ``presetn`` changes neither ``CTRL`` nor
       the counters, and ``rst_n`` leaves both written words at their reset
       values, so a request from before either reset is not carried out
       again after it. Keys still find the tables written before all of
       these resets.
   * - ``latency``
     - The header bus through ``rst_n``, ``presetn`` and both.
     - Every output word is the input of exactly two cycles earlier.

Two cases are left to other checks. A random start with both resets applied
together is not run on the RTL, because one run has one start state. The
sign-off ``gatesim`` check repeats every run on the netlists from random
states, where both resets start together and are held for 30 ns. A release
inside the setup and hold window of a synchronizer flop cannot be simulated,
so the reset synchronizers rest on the sign-off ``crossings`` check.
