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
standard-cell area (15,202 um2 in run P5) at 46% utilization: 270.81 x
352.08 um of core, 272.97 x 356.40 um of die. Later RTL changes need a
reason from a report, a review or a failing test. One such change followed
from the placed timing of runs B4 to B6: the scheduler's merge compares, the
slot reads of the returns and the stage-2 head's owners were moved a cycle
ahead (commit `a28ca1f`), with no change at the ports (the bench's figures
are the same, byte for byte). The head's RTL is that of `a28ca1f`.

Run P9 placed it with the setup repair taking every failing endpoint
rather than the worst one (commit `41b1af9`): WNS +4.6 ps and TNS 0 at SS,
107,850 cells, 15,483 um2, 46.3% utilization, SLVT 13.5%
(`runs/p9_setup_repair.rst`). The same RTL placed at -150.1 ps in run P8
with the repair at the worst endpoint only.

Run B8 took P9's placement through scan stitching, the clock tree (with
the clock gates' balance), global and detailed routing, fill, GDS and the
hand-off views, with the flow of commit `447ff56` finished by commit
`5f576e4` (`runs/b8_repaired_route.rst`). Setup is now repaired at every
failing endpoint after the tree and at global routing too, where B7 ran no
setup repair at all. From the flow's reports:

| Stage (run B8) | SS setup WNS / TNS | SS hold | FF setup | FF hold WNS / TNS |
|---|---|---|---|---|
| Placement (P9) | +4.6 ps / 0 | | | |
| Clock tree, repaired | -54.8 ps / -1.2 ns | +4.1 ps | +122.6 ps | +2.6 ps |
| Global routing, repaired | -56.7 ps / -0.67 ns | +8.0 ps | +172.3 ps | +1.1 ps |
| Routed, extracted | -42.2 ps / -0.46 ns | -8.1 ps / -0.08 ns | +110.9 ps | -11.0 ps / -0.25 ns |

Global routing has no overflow, and the router leaves 33 violations after
five passes (30 metal spacing, 3 M2 shorts). Clock skew at the registers on
extracted parasitics is 124.1 ps at SS and 65.7 ps at FF, with a mean
insertion delay of 376.0 and 226.6 ps (`make clock-report`). The project's
own checks pass on B8: floorplan and scan targets, IR feed points, the scan
shift simulation through all 16 chains of the final netlist, and the
four-state simulation of the synthesized and final netlists.

![Routed layout](runs/route.png)

The routed picture is written by `make views` (`flow/image.tcl`) from run
B8.

B8 was judged by `signoff run signoff/pcl.toml --record -j 14` with every
group and both modes, on the build of commit `5f576e4`. It ended:

    SIGNOFF FAIL pcl (not signed off): 23 passed; failed: lvs; open: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

| Result | Checks |
|---|---|
| PASS | lock, size, structure, design, bench, equiv, coverage, mutants, crossings, gatesim, grid, rtl, drc, placement, power, parasitics, corners, macros, exceptions, clocks, constrained, sdc, goals |
| FAIL | lvs: the router's two M2 shorts (`_081550_` to `_081557_`, `_050887_` to `_050935_` to `_050957_`); its pending row was written after the run started |
| OPEN (on the pending list) | slack, electrical, ir, routing (32 of the router's 33 violations: 22 M1, 1 M3 and 6 M4 metal spacing, 3 M2 shorts; the router's one M5 spacing marker, on a clock net, is not among them) |
| N/A | antenna (the kit has no antenna rules), frozen, rebuilt, levels (no hardened block), faults (none listed), record (figures written with `--record`, not compared) |

With the lvs row now on the pending list, everything that fails in this
run has a pending row, so its results read SIGNOFF OPEN by the verdict's
rules. The run wrote its 21 main figures to `runs/signoff.csv` (cell area
16,928 um2, power 135.1 mW, wire length 1.237 m).

| Sign-off slack (run B8) | Setup WNS / TNS | Hold WNS / TNS (endpoints) |
|---|---|---|
| func, SS | -42.2 ps / -0.46 ns (43 endpoints) | -8.1 ps / -0.08 ns (20) |
| func, TT | passes | -6.7 ps / -0.11 ns (44) |
| func, FF | passes | -10.4 ps / -0.22 ns (90) |
| shift | as func | as func |

The worst setup path runs from `u_sched.u_gen2.port_count[1]_reg` to
`u_sched.u_pool.bank[6]_reg`, and the worst hold path at FF from
`cfg_rdata_fe[103]_reg` to the scan input of `bank_ret_data[24]_reg`
(`runs/b8_worst_paths.txt`). Slew is over its 320 ps limit on 425 pins at
SS, 232 at TT and 286 at FF, worst 565.5 ps at a reset tree leaf buffer's
input. Static IR drop on VSS is 4.62% (32.3 mV at bank 11's SRAM); VDD is
within 3%. DRC passes.

The run before, B7 (flow of commit `77d4b18`, frozen RTL), was judged by
`signoff run signoff/pcl.toml --record` with every group and both modes and
ended
`SIGNOFF FAIL pcl (not signed off): 22 passed; failed: drc, lvs; open: routing, ir, slack, electrical`,
where drc and lvs failed only on pending rows with nothing left under them
(`runs/b7_hold_before_route.rst`, `runs/b7_worst_paths.txt`). Its setup at
SS was -341.0 ps (TNS -645.3 ns), hold -8.9 ps at FF, slew over its limit
on 175 pins at SS, VSS drop 4.47%, and 29 router violations.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, 12-probe keys | at least 562 Mpps | 563.2 Mpps | bench `workload` (CI on the head) |
| Rate, 36/3-probe mix averaging 12 | at least 562 Mpps | 438.6 Mpps (missed) | bench `mix` (CI on the head) |
| Rate, web traffic (shared port labels) | at least 562 Mpps | 562.5 Mpps | bench `repeat` (CI on the head) |
| Probe round trip, every bank | at most 6 cycles, equal at every bank | 4 cycles at all 12 banks | bench `latency` |
| Header bus latency | exactly 2 cycles | 2 cycles | bench `latency` |
| Setup at SS, placed | WNS no worse than -45 ps (5% of 889 ps) | +4.6 ps, TNS 0 | run P9 |
| Setup at SS, routed | no violation | -42.2 ps, TNS -0.46 ns (missed) | run B8, `signoff` |
| Hold, both modes | no violation | -8.1 ps SS, -6.7 ps TT, -10.4 ps FF (missed) | run B8, `signoff` |
| SLVT share | at most 32% of cells | 13.5% | run P9 |
| Outline aspect | 1.29 to 1.31 | 1.306 | floorplan |
| Utilization | 46% at RTL freeze | 46.3% (15,483 um2 of cells) | run P9 |
| Cells | about 50,000 (estimate) | 105,321 after synthesis, 107,850 placed | run P9 |
| Static IR drop | within 3% per rail | VSS 4.62% (missed), VDD within 3% | run B8, `signoff` |
| Scan chains | at most 16, flushed | 16 chains, every one flushed | run B8, `make scan-sim` |

## Done and open

Done: the specification (`doc/`), the reference model and the cycle-level
scheduler model (`model/`), the full RTL (`rtl/`), a self-checking testbench
with twelve runs (`tb/`, vectors in `tests/cases/`), the constraints by mode
(`constraints/`), and the flow scripts from synthesis to GDS and the
hand-off views (`flow/`, `Makefile`). Placed timing at SS meets its target
(run P9). Run B8 took the head's RTL through every stage to a routed,
filled and streamed database with its views; the project's own checks pass
on it, and `signoff run` judged it with every group and both modes. Runs B4, B6 and B7 did the same for the frozen RTL, and
`signoff run` judged each with every group and both modes.

Open, each listed in `signoff/pending` with its figure:

- Setup at SS after routing: -42.2 ps, TNS -0.46 ns in B8's sign-off (43
  endpoints). The worst paths after the tree run from the stage-2
  generator and the pool's entries, behind clock gates that the balance
  delays, into the pool and the admission order (`runs/b8_repaired_route.rst`).
  The repair after the tree stops at its iteration cap.
- Hold misses up to 8.1 ps at SS, 6.7 ps at TT and 10.4 ps at FF in both
  modes (20, 44 and 90 endpoints), and slew over its limit on 425 pins at
  SS, 232 at TT and 286 at FF, which the routes add after the repairs on
  placement and global-route parasitics. The ECO stage that would repair
  them on the routed wires cannot route its changes yet: in a fresh session
  the router routes the whole die again, with or without its single-step
  mode (`runs/b6_routed_eco.rst`, `runs/b8_repaired_route.rst`).
- Routing and LVS: the router left 33 violations after its five passes in
  B8, 30 metal spacing (22 on M1 in the hub, 6 on M4 at SRAM pin edges) and
  3 M2 shorts, which LVS finds as two shorts between signal nets.
- Static IR drop on VSS, 4.62% at bank 11's SRAM in the south-east corner
  in B8, 32 um from the nearest VSS bump.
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

Next: make the ECO's routing work only on what the repair touched, for
example by running the router's later, violation-only passes after an
incremental route of the changed nets, to take up the routed hold and slew
misses; raise the iteration cap of the repair after the tree, or move the
pool's stored fields out of the stage-2 generator's reach; spread the hub's
logic, where the router's violations gather; take up the VSS drop in the
south-east corner.

## Tools

The project needs `signoff` (the sign-off command installed on the machine),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU Make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `.ci/run` installs the
Debian packages it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan check, and `signoff run --early` on the placed database (17 minutes at 8 threads on a clean clone of commit `447ff56`, 19 minutes on `0d6082c` beside a sign-off run) |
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
