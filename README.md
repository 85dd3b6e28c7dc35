# Jaeger-FTX

Jaeger-FTX is the selective-replay flit transmit cluster of a PCIe 6.0 switch: eight x4
ports on ASAP7 at 1.1 GHz. Each port is one hardened partition, `ftx_port`, placed eight
times in the top level `ftx_cluster`. A port packs TLPs from the switch fabric into
256-byte flits, keeps every flit that carries TLPs in a 64-flit replay ring of four
SRAMs until the link partner acknowledges it, replays individually NAKed flits, and
stamps the DLP and a CRC-64 on every flit on its way to the PHY. The top holds the
fabric retiming slices, the ACK/NAK and DLP registers, and the APB register block.

The partition is signed off: `signoff run` of `ftx_port` gives SIGNOFF PASS (27 checks,
routing, DRC, LVS, IR drop, timing at every corner and mode, coverage and mutants among
them) on port-eco-3, the third ECO round on its routed run port-route-4. The top is not
signed off. Its run of record is cluster-eco-4 (variant `eco`), the top's ECO on its
routed run cluster-route-7, with the partitions FIXED: DRC passes on the drawn windows,
and without mutants and coverage (which CI runs on the frozen RTL) it passes 23 checks,
the port register skew at every corner and hold at TT among them, and fails setup at SS
(-58.2 ps, fabric inputs of slice 7, the east reset and two PHY credit inputs), hold at
FF (-17.8 ps, PHY credit inputs) and at SS (-3.1 ps, inside two slices), clock slew at TT
(86.3 ps on 25 pins) and the data slew of the two M7 crossings (374.5 ps)
(`runs/cluster_route.rst`). What fails is listed with its figure in `signoff/pending`
(details under Open items).

The late kit update (xp33 cells banned, 15% more wire capacitance on M1 to M7) is taken
as an ECO on the signed partition, now in six rounds: the sixth (port-update6, variant
`update6`) has no xp33 cell, keeps the pins, outline, SRAMs and tap cells (FIXED), and
meets setup and hold at every corner and mode (+0.5 ps and +0.6 ps), PHY output setup
included; its sign-off reads SIGNOFF OPEN with two open items, both on the pending list:
the clock slew at TT on one pin (`phy_credit_q`, 68.1 ps against 60 ps) and the frozen
logic comparison, which the tool cannot make across a kit change (`tool:` row). The
top's update (cluster-update-3, on cluster-eco-4) routes clean with no xp33 cell and the
partitions FIXED (`runs/kit_update.rst`).

![ftx_cluster routed](runs/images/ftx_cluster_route.png)

The routed cluster (run cluster-route-7), drawn by `flow/lib/layout_image.tcl`, which
at this scale shows the outlines, the partitions' supply straps and the pins: the eight
partitions in a row, port 0 at the west; the fabric slices and the ACK/NAK trunk lie in
the north channel, the PHY port buffers and the DLP trunk in the south channel. The
routed partition, with its four SRAMs in two stacks, is in
`runs/images/ftx_port_route.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup and hold met at every corner and mode, worst setup +7.2 ps (SS) and hold +3.3 ps (FF), both on `phy_credit_q`. ftx_cluster (sign-off on port-eco-3's views): setup -58.4 ps func slow (266 endpoints, the DLP inputs into the east registers and fabric inputs of four slices), hold -16.2 ps func fast (169 endpoints: PHY credit inputs, fabric inputs, paths inside slice 4), -5.4 ps at TT, -4.6 ps at SS | port-eco-3, cluster-route-7 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-4, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-4, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 32,221 routed, with 2,275 hold delay cells | port-eco-3 (`make targets`) |
| cells at the top | about 13,000 (ceiling 26,000) | 37,826 placed (20,400 logic cells) | cluster-route-7 (sign-off `size`, `placement`) |
| whole cluster | about 190,000 placed cells | 295,594 leaf cells in the flat netlist (each partition copy counted) | port-eco-3, cluster-route-7 (`make targets`) |
| SLVT share | at most 35% of cells | 25.4% partition, 23.5% top, 25.2% whole cluster | port-eco-3, cluster-route-7 (`make targets`) |
| partition utilization | 52% at start | 51.7% at start, 56% routed | port-route-4 |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-route-7 (`make targets`) |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-route-7 (`make targets`) |
| clock arrival at port registers | partition clock pins within 35 ps of their mean; port registers within 105 ps of the flat mean | pass: partition pins within 17.6 ps, the partitions' port registers within 29.3 ps and the top's within 75.7 ps of the flat mean (860.4 ps, slow corner) | port-eco-3, cluster-route-7 (`make targets`) |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases | port-eco-3, cluster-route-7 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-route-4 sign-off, CI function run of the top |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-route-4 sign-off, CI function run of the top |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port: SIGNOFF PASS, 27 checks (routing, DRC on the drawn windows, LVS, IR drop 0.31%, slack and clocks at every corner and mode, equiv, gatesim, crossings, coverage, mutants among them). ftx_cluster (DRC, mutants and coverage left out): 22 checks pass (LVS, routing, gatesim, equiv, crossings, abstract, bench and goals, IR drop); slack, clocks (port register skew at SS, clock slew at TT) and electrical (slew of the M7 crossings) are open, rows in `signoff/pending`; `levels` failed in that run, which started while the partition's ran, and passes alone; DRC, run alone on cluster-route-7, passes on the drawn windows | port-eco-3 (`signoff run --record`), cluster-route-7 (`runs/cluster_route.rst`) |
| late kit update | no xp33 instance at any level, every target met, netlists equivalent to the frozen RTL, outlines, pins and macros unchanged | ftx_port (port-update4): no xp33 instance, SRAMs, tap cells, die and pins as signed off and FIXED (`make eco-update-port`, sign-off `frozen` pins, pin order, outline), equivalent to the frozen RTL resynthesized with the updated kit (`equiv`) and to the RTL (`rtl`), DRC, LVS, IR drop, mutants and coverage pass; setup met at SS, but PHY output setup -7.0 ps at SS, hold -14.8 ps at FF and -7.2 ps at TT, clock slew 63.5 ps at TT on one pin, so not met (SIGNOFF OPEN); 7,834 cells resized, 699 added, 0 removed. ftx_cluster (cluster-update-2, on cluster-route-7): no xp33 instance, partitions and taps FIXED in place, 5,389 cells resized and 969 added, routed clean; its sign-off (without DRC, mutants and coverage) fails setup by 124.1 ps, hold by 85.4 ps at FF, port register skew, clock and data slew (the south east registers behind their M7 crossing) | port-update4 (`signoff run signoff/ftx_port_update.toml --record`), cluster-update-2 (`runs/kit_update.rst`) |

The runs and their records are in `runs/` (table in `runs/README.rst`). What is not met
yet stands in `signoff/pending`, a row each with its figure.

## RTL freeze

The RTL is frozen at commit dfe7789 (Specification, RTL freeze). From then on an RTL change needs a reason from
a report, a review finding or a failing test, written in its commit message.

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
40 minutes at 65ab38c, beside a routing run.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the RTL to GDS, `signoff run` of both levels, and the checks below; outside CI (time and peak memory in `runs/README.rst`) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition stage by stage, and its LEF and one Liberty view per corner |
| `make cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-drt`, `cluster-final` | the top stage by stage, on its copy of the partition views (`make cluster-views`; `PORT_VIEW_STAGE=4_cts` with its own `PORT_VIEWS` writes interim views from the partition's tree) |
| `make port-eco`, `port-eco2`, `port-eco3` | the partition's three ECO rounds on its routed database (variants `eco`, `eco2`, `eco3`; edits in `flow/ftx_port/eco_*.tcl`), each a reroute of the changed nets, fill, final report and GDS; `eco3` is the signed-off partition (`PORT_VARIANT`) |
| `make cluster-eco` | the top's ECO on its routed database (variant `eco`; cluster-eco-4 routed and signed without DRC; not yet the run of record, so `CLUSTER_VARIANT` stays `base`) |
| `make kit-update` | the late kit update derived from the installed kit (`eco/kit_update/derive_kit.py`) into `build/kit_update` |
| `make port-update` to `port-update5`, `port-update-synth`, `port-update-views` | the partition's kit-update ECO rounds on port-eco-3 (variants `update` to `update5`; `update4` is the one signed, `update5` has had only its timing signed), the frozen RTL synthesized with the updated kit, and the updated views for the top (`PORT_UPDATE_VARIANT`, `update4`) |
| `make cluster-update`, `cluster-update-synth` | the top's kit-update ECO on its routed run, and its RTL synthesized with the updated kit |
| `make eco-update-port`, `eco-update-cluster`, `eco-update-bad` | the update's own check (no xp33 cell, macros, tap cells and die in place and FIXED, resized cells of the same function, added cells only buffers) and its bad inputs |
| `make port-check`, `make cluster-check` | floorplan and placement checks of each level |
| `make checks` | scan shift through every chain of both levels, and the four-state run (`checks/README.rst`) |
| `make flat-timing`, `make targets` | flat timing across the hierarchy in sta, and the targets that signoff does not measure |
| `make checks-bad`, `make flat-timing-bad`, `make targets-bad` | each own check on its bad inputs from `tests/cases/`, passing only when the check fails |
| `make model` | the two Murphi models of the replay rules (needs the Debian package `rumur`) |
| `python3 model/ftx_ref.py selftest` | the Python reference model's self-test |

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

- The partition signs off with thin margins: port register skew at FF 45.31 ps against
  45.45 ps (`ack_nak_q` the latest), hold at FF +3.3 ps and setup at SS +7.2 ps on
  `phy_credit_q`. Its clock fix (a repeater and eleven SLVT clock buffers) and its last
  delay cells came in three ECO rounds on the routed database (`make port-eco`,
  `port-eco2`, `port-eco3`), which name the nets and cells of port-route-4; a rebuild
  that changes those names stops with an error in the round that names them.
- Every signal and clock that crosses the partition row runs about 247 um on M7
  without a repeater, and 59 pins read up to 374 ps of slew against 320 ps. A repeater
  halfway needs rows in the gaps between the partitions, which the floorplan keeps free;
  a wider wire breaks the kit's rule that a via be as wide as its wire.
- The south east registers' clock crosses the row the same way: 49 ps ahead of the mean
  at the slow corner once extracted, and the DLP inputs into them miss setup by up to
  58 ps. One BUFx4 ahead of their buffer moves them later (estimate in sta: 24 ps at SS,
  14 ps at FF); in cluster-eco-3 the port register skew then passes at every corner.
- Hold at the top's inputs at FF: the PHY credit inputs into five partitions'
  `phy_credit` pins (-16.2 ps; their setup at SS, 5 to 20 ps, is too short for a delay
  cell), 97 fabric inputs into the slices' pin registers and 62 paths inside slice 4.
- Clock slew at TT, 133.6 ps on 18 pins: four leaves of the ungated register tree run
  106 to 168 um along the north channel (82.6 ps on 22 pins in cluster-eco-3).
- The top's ECO (`make cluster-eco`: the south east delay, two clock pins to nearer
  leaves, wider leaf buffers, 858 delay cells, slew and setup repair with the delay cells
  barred) routed clean as cluster-eco-4. Its sign-off without DRC, mutants and coverage
  passes the port register skew at every corner and hold at TT; setup at SS -58.2 ps
  (295 endpoints, fabric inputs of slice 7 worst), hold at FF -17.8 ps (16 endpoints,
  the PHY credit inputs), hold at SS -3.1 ps (7 endpoints in slice 4), clock slew at TT
  86.3 ps (25 pins) and data slew on the two M7 crossings (374.5 ps) stay. The previous
  attempt (cluster-eco-3) had used a delay cell as a repeater on the ACK/NAK trunk
  (setup -95.8 ps). It becomes the run of record once its DRC has run.
- The detailed router stops on DRT-1231 (a register pin without an access point) in
  ECOs that route thousands of nets again (cluster-eco-1, cluster-eco-2, port-update-2).
  Routing every net of the touched instances again, with the named pin's net, got past
  it each time; its cause is not known (`runs/kit_update.rst`).
- Extraction inside an ECO session rewrites the routed wires (port-update-1), so each
  ECO extracts in a session of its own.
- The top's tree reaches the registers at about 915 ps at the slow corner, against the
  160 ps of top insertion that the OCV share of the budget assumed.
- Flat timing across the hierarchy (`make flat-timing`, port-eco-3 and cluster-route-7):
  setup -143.3 ps (func, slow) on the ACK/NAK trunk into `u_port1/ack_seq_q[7]`, then
  -136.9 ps from the top's port reset register into `u_port7/port_rst_n`; hold -46.5 ps
  (func, slow) and -33.1 ps (func, fast, `phy_credit_q` of port 2), -38.0 and -11.1 ps in
  shift; hold inside the partition copies +8.0 ps at the fast corner. Timed through the
  partitions' Liberty, the top reads none of these paths as that far off.
- The top's DRC check ran on cluster-route-7 merged with port-route-4's partition GDS,
  on the 373 of 1,863 windows that sign-off draws; it has not run on the merge with
  port-eco-3's partition GDS.
- Two mutants survive at the top's sign-off run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and, new in this draw, a
  constant bit inverted in the packer's start-DW FIFO write
  (`fifo_sop_dw[3*start+:3] <= 3'(dw)`), which shows only behind a one-DW TLP, shorter
  than the 3-DW minimum of the fabric protocol, so no legal stimulus reaches it
  (`runs/bench.rst`).
- Cell counts are over the plan's estimates (partition 32,221 against 22,000, whole
  cluster 295,594 against about 190,000).
- `make signoff` has not been run from a clean checkout in one piece; its stages were run
  one by one, the top on its own in the fourth pass (times in `runs/README.rst`).
- The late kit update is not signed off. The partition's fourth round (port-update4)
  meets setup at SS; it misses PHY output setup at SS by 7.0 ps (12 of 295 outputs,
  whose registers launch from the branch that the second round delayed and are SLVT
  already), hold at FF by 14.8 ps (18 endpoints: ring-to-stamp paths whose leaves moved
  when the round rerouted a branch net of the tree, and `phy_credit_q`), hold at TT by
  7.2 ps and clock slew at TT by 3.5 ps on `phy_credit_q`, which that round hung on the
  branch net. The rounds went: update2 setup -53.8 ps (two delay cells as repeaters in a
  row), update3 -18.4 ps (cells resized and rerouted after their repair timed them),
  update4 met by threshold-voltage swaps alone, which keep wires. A fifth round (delay
  cells only, `make port-update5`) routed clean; sign-off of its timing alone reads hold
  -2.0 ps at FF on `phy_credit_q`, hold at TT met, PHY output setup -6.6 ps and clock
  slew 67.8 ps at TT on `phy_credit_q`; its full sign-off has not run. Sign-off's `frozen`
  logic comparison reads the start's xp33 cells with the updated kit's Liberty, which
  lacks them, and counts 13,378 changes (tried again on update3 and update4, the same);
  `checks/eco_update.py` stands in (every resized cell keeps its function, every added
  cell is a buffer or inverter) with `equiv` and `rtl`.
- The top's kit update (`make cluster-update`, on cluster-route-7: 5,248 xp33 cells, 2,549
  of them wider, 873 hold buffers) routed clean as cluster-update-2 on the second round's
  views and was signed against update4's (without DRC, mutants and coverage): setup at
  SS -124.1 ps (1,460 endpoints, DLP outputs of the south east registers into the
  partitions), hold -85.4 ps at FF and -44.9 ps at TT (DLP inputs into those registers),
  port register skew 54.4/90.5/112.1 ps at SS/TT/FF, clock slew at TT 158.5 ps, data
  slew up to 639 ps on the crossings, one pin over its capacitance limit. It started from
  cluster-route-7, which lacks the top ECO's clock fixes; at 1.15 times the capacitance
  the south east registers' M7 clock crossing (245 ps at SS) puts them 54 to 112 ps
  after the mean. The next update of the top starts from cluster-eco-4
  (`CLUSTER_UPDATE_BASE=eco`). Rows in `signoff/pending`, with the `frozen` logic row
  as at the partition (`tool:`); `make eco-update-cluster` passes.
- Up to port-eco-3, the ECO stage set every LOCKED instance back to PLACED after
  legalization, including those locked before it ran, so the signed partition (port-eco-3)
  carries its four SRAMs and 2,521 tap cells PLACED, in their places. The stage now keeps
  them locked (and locks macros and tap cells whatever their status); update3, update4,
  cluster-eco-4 and cluster-update-2 have them FIXED, and `make eco-update-port` /
  `eco-update-cluster` now require it. A rebuild of port-eco-1 to -3 gives them FIXED too;
  the signed database was not rebuilt.
