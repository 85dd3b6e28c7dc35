# Jaeger-FTX

Jaeger-FTX is the selective-replay flit transmit cluster of a PCIe 6.0 switch: eight x4
ports on ASAP7 at 1.1 GHz. Each port is one hardened partition, `ftx_port`, placed eight
times in the top level `ftx_cluster`. A port packs TLPs from the switch fabric into
256-byte flits, keeps every flit that carries TLPs in a 64-flit replay ring of four
SRAMs until the link partner acknowledges it, replays individually NAKed flits, and
stamps the DLP and a CRC-64 on every flit on its way to the PHY. The top holds the
fabric retiming slices, the ACK/NAK and DLP registers, and the APB register block.

Neither level is signed off. The packer's close rule was mended after the freeze (a
part-filled flit now closes while only beats without TLP DWs wait), so both levels were
laid out again from the mended RTL, and the layouts signed before the mend (port-eco-3,
cluster-eco-5) no longer match it.

The partition's run of record is port-eco-5 (variant `eco2`), the second ECO round on its
routed run port-route-5. `signoff run` of `ftx_port` passes 25 checks (DRC on the drawn
windows, LVS, IR drop, equiv, rtl, gatesim, bench, coverage, mutants and electrical
among them) and misses two items by a small margin: hold at FF on `phy_credit_q`
(-1.1 ps, with +0.7 ps of setup at SS) and port register skew at FF (46.1 ps against
45.45 ps, the fabric input registers) (`runs/port_route.rst`, Layout of the mended RTL).
The top's run of record is cluster-eco-8 (variant `eco`), the top's ECO on its routed run
cluster-route-9, with the partitions FIXED: DRC passes on the drawn windows, and without
mutants and coverage it passes 23 checks (LVS, routing, gatesim, equiv, IR drop, port register skew and every slew among
them) and leaves open setup at SS (-48.6 ps on 14 endpoints: the ACK/NAK trunk into
`u_port0`, the configuration link's read-back registers and seven PHY credit inputs) and
hold at FF (-20.9 ps on 112 endpoints: the DLP inputs into the east registers and paths
inside the slices); `levels` fails while the partition's own run does
(`runs/cluster_route.rst`, Thirteenth pass). What fails is listed with its figure in
`signoff/pending` (details under Open items).

The late kit update (xp33 cells banned, 15% more wire capacitance on M1 to M7) is taken
as an ECO on the partition's run of record. Its first round (port-update-7, variant
`update`) has no xp33 cell and keeps the pins, outline, SRAMs and tap cells (FIXED);
`make eco-update-port` and the scan shift through its four chains pass, and its SLVT
share is 26.7%. Its sign-off passes 24 checks (DRC, LVS, equiv, IR drop, coverage and
mutants among them) and misses setup at SS (-81.5 ps), hold at FF (-13.7 ps), slew on 13
pins and port register skew (66.0 ps at FF); the frozen logic comparison is a `tool:` row.
The rounds that closed these on the layout before the mend edit that layout's cells by
name and are not written for this one, and the top's update has not been run on
cluster-eco-8 (`runs/kit_update.rst`).

![ftx_cluster routed](runs/images/ftx_cluster_route.png)

The routed cluster (run cluster-eco-8), drawn by `flow/lib/layout_image.tcl`, which
at this scale shows the outlines, the partitions' supply straps and the pins: the eight
partitions in a row, port 0 at the west; the fabric slices and the ACK/NAK trunk lie in
the north channel, the PHY port buffers and the DLP trunk in the south channel. The
routed partition, with its four SRAMs in two stacks, is in
`runs/images/ftx_port_route.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup met at every corner (worst +0.7 ps at SS on `phy_credit_q`), hold -1.1 ps at FF on `phy_credit_q` (1 endpoint), met at SS and TT. ftx_cluster (sign-off on port-eco-5's views): setup -48.6 ps func slow (14 endpoints: the ACK/NAK trunk into `u_port0` and `u_port1`, the configuration link's read-back registers, the PHY credit inputs of seven ports), hold -20.9 ps func fast (112 endpoints: DLP inputs into the east registers, paths inside the slices), met at SS and TT | port-eco-5, cluster-eco-8 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-5, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-5, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 31,598 routed, 2,468 of them delay cells | port-eco-5 (`make targets`) |
| cells at the top | about 13,000 (ceiling 26,000) | 37,276 placed (21,059 after synthesis) | cluster-eco-8 (`make targets`, sign-off `size`) |
| whole cluster | about 190,000 placed cells | 290,092 leaf cells in the flat netlist (each partition copy counted) | port-eco-5, cluster-eco-8 (`make targets`) |
| SLVT share | at most 35% of cells | 26.9% partition, 24.1% top, 26.5% whole cluster | port-eco-5, cluster-eco-8 (`make targets`) |
| partition utilization | 52% at start | 51.6% at start, 55.9% routed | port-route-5, port-eco-5 (`make targets`) |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-eco-8 (`make targets`) |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-eco-8 (`make targets`) |
| clock arrival at port registers | partition clock pins within 35 ps of their mean; port registers within 105 ps of the flat mean | pass: partition pins within 7.6 ps, the partitions' port registers within 39.5 ps and the top's within 72.1 ps of the flat mean (714.0 ps, slow corner) | port-eco-5, cluster-eco-8 (`make targets`) |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases, and the partition's chains on its kit update too | port-eco-5, cluster-eco-8, port-update-7 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-eco-5 sign-off, bench-5 |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-eco-5 sign-off, bench-5 |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port (port-eco-5): SIGNOFF FAIL, 25 checks pass (routing, DRC on the drawn windows, LVS, IR drop, equiv, rtl, gatesim, crossings, electrical, coverage, mutants among them); hold at FF (-1.1 ps, `phy_credit_q`) and port register skew at FF (46.1 ps against 45.45 ps) fail, rows in `signoff/pending`. ftx_cluster (cluster-eco-8; mutants and coverage left out, DRC in a run of its own, which passes on the drawn windows): SIGNOFF FAIL, 23 checks pass (LVS, routing, gatesim, equiv, crossings, macros, bench, goals, IR drop, electrical among them), port register skew and clock slew pass at every corner; slack (setup at SS, hold at FF) is open and `levels` fails while the partition fails | port-eco-5 (`signoff run --record`), cluster-eco-8 (`signoff run --record`, `runs/cluster_route.rst`) |
| late kit update | no xp33 instance at any level, every target met, netlists equivalent to the frozen RTL, outlines, pins and macros unchanged | ftx_port (port-update-7, the first round on port-eco-5): no xp33 instance, SRAMs, tap cells, die and pins as signed off and FIXED (`make eco-update-port`, sign-off `frozen` pins, pin order, outline), equivalent to the frozen RTL resynthesized with the updated kit (`equiv`) and to the RTL (`rtl`), DRC, LVS, IR drop, mutants and coverage pass, scan shift through its four chains passes, SLVT 26.7%; setup -81.5 ps at SS, hold -13.7 ps at FF, slew on 13 pins and port register skew 66.0 ps at FF fail, and the frozen logic comparison is a `tool:` row; 7,282 cells resized, 292 added, 0 removed. ftx_cluster: the top's update has not been run on cluster-eco-8, so its sign-off, scan shift and the targets on both update databases are not run | port-update-7 (`signoff run signoff/ftx_port_update.toml --record`, `runs/kit_update.rst`) |

The runs and their records are in `runs/` (table in `runs/README.rst`). What is not met
yet stands in `signoff/pending`, a row each with its figure.

## RTL freeze

The RTL is frozen at commit 5566d40 (Specification, RTL freeze), the freeze of commit
dfe7789 with the packer's close mended for a failing test. From then on an RTL change
needs a reason from a report, a review finding or a failing test, written in its commit
message.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, signoff's lock, design, bench, coverage and
mutant checks at both levels, the four-state run and the kit update check with their bad
inputs, and beside them the
partition's flow through placement with the floorplan and placement checks, a scan shift
through its four chains (and its bad input), and signoff's early run of each level (the
partition on its placed database, the top on its synthesized netlist), and the SRAM
chip-enable check's bad input. A clean checkout took 40 minutes on 15 cores (at 1c7663b, the
machine otherwise idle), 36 minutes at efdafb0 beside a sign-off and a routing run, and
40 minutes at 65ab38c, beside a routing run, 43 minutes at 5ac0ea7 (at low priority,
beside the top's sign-off and DRC runs), and 35 minutes at d0ede1f, the machine otherwise
idle, 37 minutes at ef0cd99 on a new machine, beside the partition's placement and tree, and
31 minutes at 6c459d5, the machine otherwise idle.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the RTL to GDS, `signoff run` of both levels and of their kit updates, and the checks below, the scan shift and the targets on the frozen design's and on the kit update's databases alike; outside CI (time and peak memory in `runs/README.rst`) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition stage by stage, and its LEF and one Liberty view per corner |
| `make cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-drt`, `cluster-final` | the top stage by stage, on its copy of the partition views (`make cluster-views`; `PORT_VIEW_STAGE=4_cts` with its own `PORT_VIEWS` writes interim views from the partition's tree) |
| `make port-eco`, `port-eco2` | the partition's two ECO rounds on its routed database (variants `eco`, `eco2`; edits in `flow/ftx_port/eco_edits.tcl` and `eco_hold_edits.tcl`), each a reroute of the changed nets, fill, final report and GDS; `eco2` is the partition's variant of record (`PORT_VARIANT`) |
| `make cluster-eco` | the top's ECO on its routed database (variant `eco`, cluster-eco-8, the top's run of record, `CLUSTER_VARIANT`) |
| `make kit-update` | the late kit update derived from the installed kit (`eco/kit_update/derive_kit.py`) into `build/kit_update` |
| `make port-update`, `port-update-synth`, `port-update-views` | the partition's kit-update ECO on `eco2` (variant `update`, `PORT_UPDATE_VARIANT`), the frozen RTL synthesized with the updated kit, and the updated views for the top |
| `make cluster-update`, `cluster-update-synth` | the top's kit-update ECO on its ECO run (`CLUSTER_UPDATE_BASE`, `eco`), and its RTL synthesized with the updated kit |
| `make eco-update-port`, `eco-update-cluster`, `eco-update-bad` | the update's own check (no xp33 cell, macros, tap cells and die in place and FIXED, resized cells of the same function, added cells only buffers) and its bad inputs |
| `make port-check`, `make cluster-check` | floorplan and placement checks of each level |
| `make checks` | scan shift through every chain of both levels, and the four-state run (`checks/README.rst`) |
| `make flat-timing`, `make targets` | flat timing across the hierarchy in sta, and the targets that signoff does not measure |
| `make checks-bad`, `make flat-timing-bad`, `make targets-bad` | each own check on its bad inputs from `tests/cases/`, passing only when the check fails |
| `make model` | the two Murphi models of the replay rules (needs the Debian package `rumur`) |
| `python3 model/ftx_ref.py selftest` | the Python reference model's self-test |

The ECO scripts of the layout before the packer's mend edit its cells and nets by name
and are outside the build: `flow/ftx_port/eco_clock.tcl`, `eco_round2.tcl` and
`eco_round3.tcl` (port-eco-1 to -3) and `eco/kit_update/port_clock.tcl`,
`repeaters.tcl`, `port_credit.tcl`, `port_hold.tcl` and `port_vt.tcl` (port-update2 to
port-update6). They run at commit af12668 (`make port-eco`, `port-eco2`, `port-eco3`,
`port-update2` to `port-update6` there).

Tools: the machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS
is signed off. The flow uses OpenROAD and the OpenROAD flow scripts (`$FLOW_HOME`) with
the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3; the layout pictures need `xvfb-run` (Debian package `xvfb`).

## Documents

- `doc/specification.rst`: the design, its pipeline, flit layout, replay rules, resets,
  floorplan, clocking, power, budgets and the RTL freeze
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet
- `doc/integration.rst`: pin order, clocks, resets and the PHY and fabric rules
- `doc/design_review.rst`: the review findings and the runs that cover them

## Open items

Each failing sign-off item has its row in `signoff/pending`. Beyond those:

- Both levels were laid out again from the mended RTL on a new machine with an empty
  build folder, by the committed flow: the partition's routed run and two ECO rounds
  (1 h 5 min, then 19 and 18 min, 8 to 10 threads), the top's flow on the partition's
  routed views (1 h 12 min) and its ECO (47 min). The top's ECO ran while the
  partition's second round was written, so its repairs read the first round's views and
  its final report, GDS and sign-off the second round's; `make signoff` gives the top's
  ECO the second round's views throughout. `make signoff` has not been run whole in one
  piece.
- The partition (port-eco-5) misses two items by a small margin. `phy_credit_q` reads
  hold -1.1 ps at FF with +0.7 ps of setup at SS: the second round's threshold-voltage
  swaps on its input path cost about three times as much setup at SS as they gave hold
  at FF, and the window between the two is now below zero. Port register skew at FF is
  46.1 ps: the fabric input registers on the leaves behind the first round's repeater,
  whose input setup at SS was repaired to a 5 ps margin, so they cannot come earlier
  without a setup miss (`runs/port_route.rst`, Layout of the mended RTL).
- The top (cluster-eco-8): setup at SS -48.6 ps on the ACK/NAK trunk into `u_port0`,
  the configuration link's read-back registers and seven PHY credit inputs; hold at FF
  -20.9 ps on 112 endpoints (DLP inputs into the east registers, paths inside the
  slices), which the ECO, reading the routed run's constraints, did not see. A variant
  reading the level's own constraints (cluster-eco-9, `CLUSTER_ECO_SDC`) reads setup
  -40.5 ps and hold -4.4 ps at sign-off, with port skew, clock and data slew passing;
  DRC, LVS and the other checks were not run on it, so it is not the run of record.
  The PHY credit inputs remain a window problem: sign-off times them against the
  reference register with no reconvergence credit, so the 5% derates fall on both whole
  clock paths, and where setup at SS and hold at FF sum below zero no delay at the top
  closes both (`runs/cluster_route.rst`, The PHY credit window).
- The top's tree takes 445.0 ps to the partitions' clock pins at the slow corner
  (`make targets` on cluster-eco-8), against the 160 ps of top insertion that the OCV
  share of the budget assumed. The partitions set that target: their own insertion and
  the distance from the clock pin to the farthest partition.
- Every signal and clock that crosses the partition row runs about 247 um on M7 without
  a repeater; their slew passes in cluster-eco-8.
- Flat timing across the hierarchy (`make flat-timing`, port-eco-5 and cluster-eco-8):
  setup -148.4 ps (func, slow) on the ACK/NAK trunk into `u_port0/ack_seq_q[7]` and
  -141.9 ps on the DLP trunk into `u_port1/dlp_q[5]`, inside the partition, where
  sign-off through the partition's Liberty view reads -48.6 ps at the pin; hold -41.4 ps
  (func, slow), -32.7 ps (func, fast, `u_east7.dlp[16]`), -45.8 ps (shift, slow, slice 3)
  and -20.8 ps (shift, fast); hold inside the partition copies +8.1 ps at the fast
  corner. The gap between flat and sign-off on the trunks was not traced.
- The late kit update is not signed off at either level. At the partition it is the
  first round (port-update-7): setup, hold, slew and port register skew are open. The
  rounds that closed them on the layout before the mend are not written for this one.
  The top's update has not been run on cluster-eco-8, so `make signoff`'s scan shift and
  targets on the update databases fail at the top until it is. Sign-off's `frozen`
  logic comparison reads the start's xp33 cells with the updated kit's Liberty, which
  lacks them, and counts them removed (13,012 changes on port-update-7): a `tool:` row;
  `checks/eco_update.py` stands in with `equiv` and `rtl`.
- The detailed router stopped on DRT-1231 (a register pin without an access point) in
  ECOs that routed many nets again (cluster-eco-1, cluster-eco-2, port-update-2) and in
  port-eco-4, where the pin access check in a session of its own found no such pin.
  Routing the named pin's net again got past it each time; its cause is not known.
- Extraction inside an ECO session rewrites the routed wires (port-update-1), so each
  ECO extracts in a session of its own.
- Two mutants survive at the top's function run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and a constant bit
  inverted in the packer's start-DW compare (`fifo_sop_dw[3*start+:3] <= 3'(dw)`), which
  shows only behind a one-DW TLP, shorter than the 3-DW minimum of the fabric protocol,
  so no legal stimulus reaches it (`runs/bench.rst`).
- Cell counts are over the plan's estimates (partition 31,598 against 22,000, whole
  cluster 290,092 against about 190,000).
