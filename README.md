# Chalcedony-PCL

Chalcedony-PCL is one 5-tuple packet classifier slice of a service router
ASIC. It takes an IPv4 5-tuple key every two cycles from the parser, finds
the highest-priority matching rule through four field engines and twelve
hashed rule banks, and returns a 32-bit result to the editor in key order.
The parser-to-editor header bus crosses it through two register stages. It
is one flat ASAP7 block at 1.125 GHz with 24 SRAM macros, floorplanned
around its hash-bank crossbar.

![Placed layout](runs/place.png)

The picture is written by `make place` (`flow/image.tcl`) from run P8 on the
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
head's owners were moved a cycle ahead, with no change at the ports (the
bench's figures are the same, byte for byte). Run P8 placed it on the freeze
outline at 46.3% utilization: WNS -150.1 ps and TNS -76 ns at SS, against
-195.4 ps and -324 ns for the frozen RTL (`runs/p8_scheduler_retiming.rst`).
The routed runs below are on the frozen RTL.

The routed figures come from run B6, the flow of commit `04c9959` on the
frozen RTL: placed with 182 port buffers, clock trees built and repaired,
globally routed without overflow, routed in detail for two passes (5,832
violations left, against B4's 10,049), filled, streamed to GDS with its
views, checked by the project's own scripts, and judged by
`signoff run signoff/pcl.toml --record` with every group and both modes. The
design is not signed off. Testbench, coverage and mutation figures come from
that same run. The ECO stage (`flow/eco.tcl`) repaired hold and slew on B6's
routed wires, but its routing rerouted the whole die and was stopped, so B6
was finished from the routed database without it (`runs/b6_routed_eco.rst`).

![Routed layout](runs/route.png)

The routed picture is written by `make views` (`flow/image.tcl`) from run
B6.

B6's sign-off run ended:

    SIGNOFF FAIL pcl (not signed off): 20 passed; failed: rtl, clocks, record; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

| Result | Checks |
|---|---|
| PASS | lock, size, structure, design, bench, equiv, coverage, crossings, mutants, gatesim, grid, placement, power, parasitics, corners, macros, exceptions, constrained, sdc, goals |
| FAIL | rtl, clocks, record: each fails only because its pending row had nothing left under it (the rows were written for B4); the rows are removed since |
| OPEN (on the pending list) | slack, electrical, routing, drc, lvs, ir |
| N/A | antenna (the kit has no antenna rules), frozen, rebuilt, levels (no hardened block), faults (none listed) |

With the three rows removed, every remaining failure has a pending row,
so these results would read SIGNOFF OPEN by the verdict's rules; no run has
shown that yet. The run wrote its 21 main figures to `runs/signoff.csv`,
which the `record` check compares from now on.

Its record is `runs/b6_routed_eco.rst`, and its worst paths are in
`runs/b6_worst_paths.txt`. The worst setup path at SS in `func` runs from
`u_sched.u_slots.g_merge[0].incoming[8]_reg` to
`u_sched.u_slots.g_slot[1].top_stored[26]_reg` (-327.0 ps), launched 81 ps
after its capture clock; the worst hold path is
`u_sched.u_gen2.port_count[0]_reg` to `u_sched.u_slots.held_slot[8][3]_reg/SI`
(-54.1 ps at SS). Static IR drop on VSS is 4.46% (31.2 mV at bank 11's SRAM);
VDD is within 3%.

| Sign-off slack (run B6) | Setup WNS / TNS | Hold WNS / TNS (endpoints) |
|---|---|---|
| func, SS | -327.0 ps / -626.1 ns (4,007 endpoints); output setup -77.5 ps at `res_valid` | -54.1 ps / -19.72 ns (893) |
| func, TT | +20.2 ps | -45.9 ps / -22.81 ns (1,430) |
| func, FF | +154.4 ps | -40.1 ps / -30.37 ns (1,857) |
| shift, SS | +2,351 ps | -54.1 ps / -19.72 ns (893) |
| shift, TT | +2,513 ps | -45.9 ps / -22.81 ns (1,430) |
| shift, FF | +2,597 ps | -40.1 ps / -30.37 ns (1,857) |

The run before, B4 (flow of commit `4672786`), ended
`SIGNOFF FAIL pcl (not signed off): 20 passed; failed: routing, record; open: rtl, ir, drc, lvs, slack, clocks, electrical`,
with setup -291.0 ps at SS, hold -50.2 ps, 10,049 router violations, 288
shorts and the trunk's double-width wires in the DRC deck
(`runs/b4_reset_trees_route.rst`, `runs/b4_worst_paths.txt`).

| Stage (run B6) | SS setup WNS / TNS | SS hold WNS / TNS | FF setup | FF hold WNS / TNS |
|---|---|---|---|---|
| Placement | -195.4 ps / -324 ns | | | |
| Clock tree, repaired | -304.0 ps / -522 ns | -52.0 ps / -17.5 ns | +115.4 ps | -44.8 ps / -27.0 ns |
| Global routing | -333.6 ps / -643 ns | -53.4 ps / -10.7 ns | +120.0 ps | -47.8 ps / -28.4 ns |
| Routed, extracted (flow's report) | -327.0 ps / -626 ns | -54.1 ps / -12.7 ns | +153.2 ps | -40.1 ps / -29.0 ns |

Clock skew at the registers on extracted parasitics is 121.8 ps at SS and
72.7 ps at FF, with a mean insertion delay of 329.9 ps and 195.2 ps; each
SRAM is clocked on average 10.6 ps after the registers within 25 um of its
clock pin at SS (`make clock-report`, run B6).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, 12-probe keys | at least 562 Mpps | 563.2 Mpps | bench `workload` (run B6's sign-off) |
| Rate, 36/3-probe mix averaging 12 | at least 562 Mpps | 438.6 Mpps (missed) | bench `mix` (run B6's sign-off) |
| Rate, web traffic (shared port labels) | at least 562 Mpps | 562.5 Mpps | bench `repeat` (run B6's sign-off) |
| Probe round trip, every bank | at most 6 cycles, equal at every bank | 4 cycles at all 12 banks | bench `latency` |
| Header bus latency | exactly 2 cycles | 2 cycles | bench `latency` |
| Setup at SS, placed | WNS no worse than -45 ps (5% of 889 ps) | -155.8 ps (missed; -195.4 ps in B6) | run B4 |
| Setup at SS, routed | no violation | -327.0 ps, TNS -626.1 ns (missed) | run B6, `signoff` |
| Hold, both modes | no violation | -54.1 ps SS, -45.9 ps TT, -40.1 ps FF (missed) | run B6, `signoff` |
| SLVT share | at most 32% of cells | 14.5% | run B6 |
| Outline aspect | 1.29 to 1.31 | 1.306 | floorplan |
| Utilization | 46% at RTL freeze | 45.9% (15,097 um2 of cells) | run B6 |
| Cells | about 50,000 (estimate) | 103,682 after synthesis, 105,250 placed | run B6 |
| Static IR drop | within 3% per rail | VSS 4.46% (missed), VDD within 3% | run B6, `signoff` |
| Scan chains | at most 16, flushed | 16 chains, every one flushed | run B6, `make scan-sim` |

## Done and open

Done: the specification (`doc/`), the reference model and the cycle-level
scheduler model (`model/`), the full RTL (`rtl/`), a self-checking testbench
with twelve runs (`tb/`, vectors in `tests/cases/`), the constraints by mode
(`constraints/`), and the flow scripts from synthesis to GDS and the
hand-off views (`flow/`, `Makefile`). Runs B4 and B6 took the frozen RTL
through every stage to a routed, filled and streamed database with its
views, and `signoff run` judged each with every group and both modes. The
project's own checks pass on B6: floorplan and scan targets, IR feed
points, clock skew and insertion (reported), the scan shift simulation
through all 16 chains of the final netlist, and the four-state simulation
of the synthesized and the final netlists. Since B6 the `rtl` check
passes (17 of its 52,701 compare points on 20,000 random cycles rather
than a proof) and so does `clocks` (port skew).

Open, each listed in `signoff/pending` with its figure:

- Setup: placed WNS -155.8 ps (B4; -195.4 ps in B6) against -45 ps after
  three placements with RTL changes for timing (P2, P3, P5), and -327.0 ps
  routed in B6. The worst paths are the key slots' top-four merge
  (`runs/p5_freeze_placement.rst`). On top of their logic depth, the clock
  gates' branches reach their registers 80 to 104 ps ahead of the hub's
  free-running registers, which adds that much to the merge paths and makes
  the scan hops between the two miss hold (`runs/b4_worst_paths.txt`,
  `runs/b6_worst_paths.txt`).
- Output setup at `res_valid` misses by 77.5 ps at SS in B6, behind the port
  buffer that the flow now inserts; not analysed yet.
- Hold misses up to 54.1 ps in both modes, and slew on 780 pins at SS: hold
  repair after the tree stops at its buffer cap, and the ECO stage that
  repairs both on the routed wires (hold +8.5/+5.0 ps, 186 slew pins in its
  own report) cannot route its changes yet: in a fresh session the router
  routes the whole die again (`runs/b6_routed_eco.rst`).
- 39 inputs meet only registers with no buffer in B6; `flow/port_buffers.tcl`
  buffers them since. In CI's placement on commit `1637292` it buffered 702
  ports (105,770 cells, WNS -195.4 ps, TNS -323.8 ns at SS); that placement
  has not been routed or signed off.
- Routing: the router left 5,832 violations after its two passes (B4:
  10,049), most of them M2 end-of-line keep-out and M3 spacing against the
  supply via stacks. They give the DRC misses and the 217 LVS shorts.
- Static IR drop on VSS, 4.46% at bank 11's SRAM in the south-east corner,
  32 um from the nearest VSS bump.
- The 36/3-probe mix runs at 438.6 Mpps against 562; one design attempt.
- The cell count is about twice the planned estimate, most of it in the
  scheduler's key slots (`runs/s1_first_synthesis.rst`).
- A detailed routing run needs up to 38 GB, so it cannot share this
  machine's 48 GB with a full sign-off run.

Next: do the ECO's repair in the routing session, after the first detailed
routing, so that the router changes only what the repair touched; balance
the clock gates' branches against the free-running registers; take up the
res_valid output path and the VSS drop in the south-east corner.

## Tools

The project needs `signoff` (the sign-off command installed on the machine),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU Make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `.ci/run` installs the
Debian packages it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan check, and `signoff run --early` on the placed database (about 14 minutes at 8 threads, run on commit `1637292`) |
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
