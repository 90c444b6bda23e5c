# Chalcedony-PCL

Chalcedony-PCL is one 5-tuple packet classifier slice of a service router
ASIC. It takes an IPv4 5-tuple key every two cycles from the parser, finds
the highest-priority matching rule through four field engines and twelve
hashed rule banks, and returns a 32-bit result to the editor in key order.
The parser-to-editor header bus crosses it through two register stages. It
is one flat ASAP7 block at 1.125 GHz with 24 SRAM macros, floorplanned
around its hash-bank crossbar.

![Placed layout](runs/place.png)

The picture is written by `make place` (`flow/image.tcl`) from run P9 on the
freeze outline: the 24 macros at the north, south and west edges, the
scheduler's hub in the corridor, and the bank logic in the bank-pair
channels.

## State

RTL freeze: commit `d2716a5`. The outline follows from its placed
standard-cell area (15,202 um2 in run P5) at 46% utilization: 270.81 x 352.08 um of core, 272.97 x
356.40 um of die. Later RTL changes need a reason from a report, a review or
a failing test.

One such change followed from the placed timing of runs B4 to B6: the
scheduler's merge compares, the slot reads of the returns and the stage-2
head's owners were moved a cycle ahead (commit `a28ca1f`), with no change
at the ports (the bench's figures are the same, byte for byte). Run P8 placed it on the freeze
outline at 46.3% utilization: WNS -150.1 ps and TNS -76 ns at SS, against
-195.4 ps and -324 ns for the frozen RTL (`runs/p8_scheduler_retiming.rst`).
Run P9 placed the same RTL with the setup repair taking every failing
endpoint rather than the worst one (commit `41b1af9`): WNS +4.6 ps and
TNS 0 at SS, 107,850 cells, SLVT 13.5% (`runs/p9_setup_repair.rst`).
The routed runs below are on the frozen RTL. `make signoff` on the head
builds the retimed RTL, so B7 is rebuilt from a checkout of its own commit.

The routed figures come from run B7, the flow of commit `77d4b18` on the
frozen RTL: placed with 702 port buffers, clock trees built, slew repaired
with a margin and hold repaired in two passes after the tree and again at
global routing, globally routed without overflow, routed in detail for five
passes (29 violations left, against B6's 5,832), filled, streamed to GDS
with its views, checked by the project's own scripts, and judged by
`signoff run signoff/pcl.toml --record` with every group and both modes. The
design is not signed off. Testbench, coverage and mutation figures come from
that same run, on the frozen RTL; CI runs them on the head's RTL.

![Routed layout](runs/route.png)

The routed picture is written by `make views` (`flow/image.tcl`) from run
B7.

B7's sign-off run ended:

    SIGNOFF FAIL pcl (not signed off): 22 passed; failed: drc, lvs; open: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

| Result | Checks |
|---|---|
| PASS | lock, size, design, structure, bench, equiv, placement, coverage, crossings, gatesim, mutants, rtl, grid, power, parasitics, corners, exceptions, constrained, clocks, sdc, macros, goals |
| FAIL | drc, lvs: each fails only because its pending row had nothing left under it; with the rows removed, `signoff run --only drc,lvs` on the same build passed both |
| OPEN (on the pending list) | slack, electrical, routing, ir |
| N/A | antenna (the kit has no antenna rules), frozen, rebuilt, levels (no hardened block), faults (none listed), record (figures written with `--record`, not compared) |

With the two rows removed, every check that still fails has a pending row,
so these results read SIGNOFF OPEN by the verdict's rules; no full run has
shown that verdict yet. The run wrote its 21 main figures to
`runs/signoff.csv`, which the `record` check compares from now on.

Its record is `runs/b7_hold_before_route.rst`, and its worst paths are in
`runs/b7_worst_paths.txt`. The worst setup path at SS in `func` is still
the key slots' merge, from `u_sched.u_slots.g_merge[0].incoming[8]_reg` to
`u_sched.u_slots.g_slot[1].top_stored[26]_reg` (-341.0 ps), launched 78 ps
after its capture clock. The worst hold path at FF runs from
`u_sched.u_pool.bank[50]_reg`, behind a clock gate, to the free-running
`u_sched.u_pool.earlier[540]_reg/SI` (-8.9 ps). Static IR drop on VSS is
4.47% (31.3 mV at bank 11's SRAM); VDD is within 3%.

| Sign-off slack (run B7) | Setup WNS / TNS | Hold WNS / TNS (endpoints) |
|---|---|---|
| func, SS | -341.0 ps / -645.3 ns (3,973 endpoints); output setup -82.7 ps at `res_valid` | passes |
| func, TT | passes | -5.6 ps / -0.03 ns (15) |
| func, FF | passes | -8.9 ps / -0.20 ns (64) |
| shift, SS | passes | passes |
| shift, TT | passes | -5.6 ps / -0.03 ns (15) |
| shift, FF | passes | -8.9 ps / -0.20 ns (64) |

The run before, B6 (flow of commit `04c9959`), ended
`SIGNOFF FAIL pcl (not signed off): 20 passed; failed: rtl, clocks, record; open: routing, ir, drc, lvs, slack, electrical`,
with setup -327.0 ps at SS, hold -54.1 ps (SS) and -40.1 ps (FF), slew over
its limit on 780 pins, 5,832 router violations and 217 LVS shorts
(`runs/b6_routed_eco.rst`, `runs/b6_worst_paths.txt`).

| Stage (run B7) | SS setup WNS / TNS | SS hold WNS / TNS | FF setup | FF hold WNS / TNS |
|---|---|---|---|---|
| Placement | -195.4 ps / -324 ns | | | |
| Clock tree, repaired | -302.3 ps / -516 ns | +3.0 ps | +115.4 ps | -1.5 ps / -0.002 ns |
| Global routing, repaired | -337.6 ps / -639 ns | +14.4 ps | +121.7 ps | +3.2 ps |
| Routed, extracted (flow's report) | -341.0 ps / -645 ns | +0.1 ps | +146.2 ps | -8.9 ps / -0.19 ns |

Clock skew at the registers on extracted parasitics is 121.8 ps at SS and
72.7 ps at FF, with a mean insertion delay of 329.9 ps and 195.2 ps; each
SRAM is clocked on average 10.6 ps after the registers within 25 um of its
clock pin at SS (`make clock-report`, run B7, the same tree as B6).

Since B7, the clock gates that the tree builder leaves early are delayed
against the free-running registers around them (`flow/clock_balance.tcl`,
commit `59448a4`). With the retimed scheduler, run P8 took it through global
routing: setup -259.7 ps after the tree and -290.0 ps at global routing
(TNS -146 and -200 ns), no hold miss at either corner, no overflow
(`runs/p8_scheduler_retiming.rst`). P8 has not been routed in detail.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, 12-probe keys | at least 562 Mpps | 563.2 Mpps | bench `workload` (run B7's sign-off; the same in CI on the head) |
| Rate, 36/3-probe mix averaging 12 | at least 562 Mpps | 438.6 Mpps (missed) | bench `mix` (run B7's sign-off) |
| Rate, web traffic (shared port labels) | at least 562 Mpps | 562.5 Mpps | bench `repeat` (run B7's sign-off) |
| Probe round trip, every bank | at most 6 cycles, equal at every bank | 4 cycles at all 12 banks | bench `latency` |
| Header bus latency | exactly 2 cycles | 2 cycles | bench `latency` |
| Setup at SS, placed | WNS no worse than -45 ps (5% of 889 ps) | +4.6 ps, TNS 0 | run P9 |
| Setup at SS, routed | no violation | -341.0 ps, TNS -645.3 ns (missed) | run B7, `signoff` |
| Hold, both modes | no violation | passes at SS; -5.6 ps TT, -8.9 ps FF (missed) | run B7, `signoff` |
| SLVT share | at most 32% of cells | 14.5% (B7), 13.5% (P9) | runs B7, P9 |
| Outline aspect | 1.29 to 1.31 | 1.306 | floorplan |
| Utilization | 46% at RTL freeze | 46.0% (B7, 15,150 um2 of cells), 46.3% (P9, 15,483 um2) | runs B7, P9 |
| Cells | about 50,000 (estimate) | 105,321 after synthesis, 107,850 placed | run P9 |
| Static IR drop | within 3% per rail | VSS 4.47% (missed), VDD within 3% | run B7, `signoff` |
| Scan chains | at most 16, flushed | 16 chains, every one flushed | run B7, `make scan-sim` |

## Done and open

Done: the specification (`doc/`), the reference model and the cycle-level
scheduler model (`model/`), the full RTL (`rtl/`), a self-checking testbench
with twelve runs (`tb/`, vectors in `tests/cases/`), the constraints by mode
(`constraints/`), and the flow scripts from synthesis to GDS and the
hand-off views (`flow/`, `Makefile`). Runs B4, B6 and B7 took the frozen
RTL through every stage to a routed, filled and streamed database with its
views, and `signoff run` judged each with every group and both modes. B7's
routing leaves 29 violations, and its DRC and LVS checks pass. The
project's own checks pass on B7: floorplan and scan targets, IR feed
points, clock skew and insertion (reported), the scan shift simulation
through all 16 chains of the final netlist, and the four-state simulation
of the synthesized and the final netlists.

Open, each listed in `signoff/pending` with its figure:

- Setup: -341.0 ps routed in B7 on the frozen RTL. B7's worst path is the
  merge that P8 retimes; on top of its logic depth, the clock gates'
  branches reach their registers up to 78 ps ahead of the hub's
  free-running registers. B7's flow repaired setup after placement at the
  worst endpoint only and skipped the repairs after the tree and at global
  routing; run P9 repairs every failing endpoint at each of these stages.
- Output setup at `res_valid` misses by 82.7 ps at SS in B7, from
  `u_rst_core.stage[1]` through the port buffer; not analysed yet.
- Hold misses up to 8.9 ps at FF and 5.6 ps at TT (64 and 15 endpoints),
  and slew on 175 pins at SS, 42 at TT and 65 at FF, which the routes add
  after the repairs on placement and global-route parasitics. The ECO stage
  that would repair them on the routed wires cannot route its changes yet:
  in a fresh session the router's first pass rips up and routes the whole
  die again (`runs/b6_routed_eco.rst`).
- Routing: the router left 29 metal spacing violations after its five
  passes, on M1 in two spots of the hub and on M4 at SRAM pin edges.
- Static IR drop on VSS, 4.47% at bank 11's SRAM in the south-east corner,
  32 um from the nearest VSS bump.
- The 36/3-probe mix runs at 438.6 Mpps against 562 after three design
  attempts: the present design, out-of-order stage-2 loads (+0.002 keys a
  cycle in the cycle model) and wider stages (at best 0.461 keys a cycle
  with two ports a lane, for about 34,000 more cells; only a crossbar from a
  60-entry pool comes within 0.001 keys a cycle of the target, for about
  100,000 more cells). Neither change was built; the mix loses its time in
  the four probe lanes of each stage (`doc/scheduler.rst`).
- The cell count is about twice the planned estimate, most of it in the
  scheduler's key slots (`runs/s1_first_synthesis.rst`).
- A detailed routing run needs up to 39 GB, so it cannot share this
  machine's 48 GB with a full sign-off run.

Next: route P8 (the retimed scheduler with the clock gates' balance); make
the ECO's routing work only on what the repair touched, for example by
running the router's later, violation-only passes after an incremental
route of the changed nets; spread the hub's logic, where the router's
violations gather; take up the res_valid output path and the VSS drop in
the south-east corner.

## Tools

The project needs `signoff` (the sign-off command installed on the machine),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU Make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `.ci/run` installs the
Debian packages it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan check, and `signoff run --early` on the placed database (17 minutes at 8 threads on a clean clone of commit `447ff56`) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | One stage each, into `build/flow/`; a stage is redone when the content of its inputs changes |
| `make synth-units` | Cells by unit on the mapped hierarchy |
| `make check-floorplan` | Holds the placed design to the floorplan targets |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Scan stitching, clock trees and their repair, global routing, detailed routing, the ECO on the routed database (used by `make finish` only with `FINISH_FROM=6_1_eco`), and fill, GDS, DEF and netlist |
| `make views` | The hand-off views in `build/views/` (LEF, netlist, SDC, SPEF, Liberty for SS and FF) and the routed layout picture |
| `make signoff` | Rebuilds what is missing, runs the project's own checks (floorplan, IR feed points, clock skew and insertion, scan shift, four-state reset) and then `signoff run signoff/pcl.toml` with every group and both modes |
| `make power-sources` | Writes the IR feed points under the bump pads (`signoff/pcl.power.toml`) from the power grid |
| `python3 model/gen_cases.py` | Writes the testbench vectors into `tests/cases/` |
| `python3 model/sched_cycle.py --keys 4000 --sweep` | The cycle-level scheduler model and its sizing table |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top module `pcl` |
| `models/` | Simulation models of the SRAM macros |
| `tb/` | Testbench, top module `pcl_tb` |
| `model/` | Reference model, vector generator, scheduler cycle model |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Plan, interface, scheduler and design review |
| `runs/` | Table of runs, run records and the layout picture |
