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
them) on port-eco-3, the third ECO round on its routed run port-route-4. Rebuilt from an
empty build folder by the committed flow, the partition comes back with port-eco-3's
figures to the last digit and SIGNOFF PASS (28 checks, `record` among them), now with its
SRAMs and tap cells FIXED (`runs/port_route.rst`, Rebuild to the signed partition). The
top is not signed off. Its run of record is cluster-eco-5 (variant `eco`), the top's ECO on its
routed run cluster-route-8, with the partitions FIXED and the top's clock tree built
without the tree builder's latency chains: DRC passes on the drawn windows, and without
mutants and coverage (which CI runs on the frozen RTL) it passes 25 checks, `record`,
clock and data slew and hold at SS and TT among them, and leaves open setup at SS (-37.2 ps on 9
endpoints: the DLP trunk into `u_port1` and seven PHY credit inputs), hold at FF
(-9.7 ps on 9 endpoints: `phy_p2_credit` and eight paths inside slice 2) and port
register skew at FF (45.8 ps against 45.45 ps, two south east registers)
(`runs/cluster_route.rst`, Twelfth pass). What fails is listed with its figure in
`signoff/pending` (details under Open items).

The late kit update (xp33 cells banned, 15% more wire capacitance on M1 to M7) is taken
as an ECO on the signed partition, now in six rounds: the sixth (port-update6, variant
`update6`) has no xp33 cell, keeps the pins, outline, SRAMs and tap cells (FIXED), and
meets setup and hold at every corner and mode (+0.5 ps and +0.6 ps), PHY output setup
included; its sign-off reads SIGNOFF OPEN with two open items, both on the pending list:
the clock slew at TT on one pin (`phy_credit_q`, 68.1 ps against 60 ps) and the frozen
logic comparison, which the tool cannot make across a kit change (`tool:` row). The
top's update (cluster-update-3) ran on cluster-eco-4, the top's former run of record,
and has not been run again on cluster-eco-5: it routes clean with no xp33 cell and the
partitions FIXED and passes DRC, but misses setup, hold, clock and data slew
(`runs/kit_update.rst`).

![ftx_cluster routed](runs/images/ftx_cluster_route.png)

The routed cluster (run cluster-eco-5), drawn by `flow/lib/layout_image.tcl`, which
at this scale shows the outlines, the partitions' supply straps and the pins: the eight
partitions in a row, port 0 at the west; the fabric slices and the ACK/NAK trunk lie in
the north channel, the PHY port buffers and the DLP trunk in the south channel. The
routed partition, with its four SRAMs in two stacks, is in
`runs/images/ftx_port_route.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup and hold met at every corner and mode, worst setup +7.2 ps (SS) and hold +3.3 ps (FF), both on `phy_credit_q`. ftx_cluster (sign-off on port-eco-3's views): setup -37.2 ps func slow (9 endpoints: the DLP trunk from `u_east1` into `u_port1`, one `ack_seq` bit, the PHY credit inputs of seven ports), hold -9.7 ps func fast (9 endpoints: `phy_p2_credit`, eight paths inside slice 2), met at SS and TT | port-eco-3, cluster-eco-5 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-4, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-4, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 32,221 routed, with 2,275 hold delay cells | port-eco-3 (`make targets`) |
| cells at the top | about 13,000 (ceiling 26,000) | 37,853 placed (20,400 logic cells) | cluster-eco-5 (sign-off `size`, `placement`) |
| whole cluster | about 190,000 placed cells | 295,653 leaf cells in the flat netlist (each partition copy counted) | port-eco-3, cluster-eco-5 (`make targets`) |
| SLVT share | at most 35% of cells | 25.4% partition, 22.2% top, 25.0% whole cluster | port-eco-3, cluster-eco-5 (`make targets`) |
| partition utilization | 52% at start | 51.7% at start, 56% routed | port-route-4 |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-eco-5 (`make targets`) |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-eco-5 (`make targets`) |
| clock arrival at port registers | partition clock pins within 35 ps of their mean; port registers within 105 ps of the flat mean | pass: partition pins within 14.6 ps, the partitions' port registers within 26.1 ps and the top's within 98.8 ps of the flat mean (708.1 ps, slow corner) | port-eco-3, cluster-eco-5 (`make targets`) |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases | port-eco-3, cluster-eco-5 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-route-4 sign-off, CI function run of the top |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-route-4 sign-off, CI function run of the top |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port: SIGNOFF PASS, 27 checks (routing, DRC on the drawn windows, LVS, IR drop 0.31%, slack and clocks at every corner and mode, equiv, gatesim, crossings, coverage, mutants among them). ftx_cluster (cluster-eco-5; mutants and coverage left out, DRC in a run of its own): SIGNOFF PARTIAL, 25 checks pass (LVS, routing, gatesim, equiv, crossings, macros, bench, goals, levels, record, IR drop 1.27% among them), clock slew and data slew pass at every corner, and DRC passes on the drawn windows; slack (setup at SS, hold at FF) and clocks (port register skew at FF by 0.4 ps) are open, rows in `signoff/pending` | port-eco-3 (`signoff run --record`), cluster-eco-5 (`signoff run --record`, `runs/cluster_route.rst`) |
| late kit update | no xp33 instance at any level, every target met, netlists equivalent to the frozen RTL, outlines, pins and macros unchanged | ftx_port (port-update6): no xp33 instance, SRAMs, tap cells, die and pins as signed off and FIXED (`make eco-update-port`, sign-off `frozen` pins, pin order, outline), equivalent to the frozen RTL resynthesized with the updated kit (`equiv`) and to the RTL (`rtl`), setup +0.5 ps and hold +0.6 ps over every corner and mode, port register skew 35.8 ps, DRC, LVS, IR drop, mutants and coverage pass; one clock pin over the slew limit at TT (68.1 ps) and the frozen logic comparison (`tool:`) open (SIGNOFF OPEN, 26 passed); 7,854 cells resized, 742 added, 0 removed. ftx_cluster (cluster-update-3, on cluster-eco-4, the former run of record; not run again on cluster-eco-5): no xp33 instance, partitions and taps FIXED in place, 5,329 cells resized and 523 added, routed clean, DRC passes (run alone); its sign-off fails setup by 67.1 ps (mutants and coverage pass in a run of their own) (fabric inputs), hold by 53.6 ps at FF and 33.8 ps at TT (PHY credit inputs), port register skew at SS by 1.7 ps, clock slew at TT (90.8 ps) and data slew (22 pins) | port-update6 (`signoff run signoff/ftx_port_update.toml --record`), cluster-update-3 (`runs/kit_update.rst`) |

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
40 minutes at 65ab38c, beside a routing run, 43 minutes at 5ac0ea7 (at low priority,
beside the top's sign-off and DRC runs), and 35 minutes at d0ede1f, the machine otherwise
idle, 37 minutes at ef0cd99 on a new machine, beside the partition's placement and tree, and
31 minutes at 6c459d5, the machine otherwise idle.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the RTL to GDS, `signoff run` of both levels, and the checks below; outside CI (time and peak memory in `runs/README.rst`) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition stage by stage, and its LEF and one Liberty view per corner |
| `make cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-drt`, `cluster-final` | the top stage by stage, on its copy of the partition views (`make cluster-views`; `PORT_VIEW_STAGE=4_cts` with its own `PORT_VIEWS` writes interim views from the partition's tree) |
| `make port-eco`, `port-eco2`, `port-eco3` | the partition's three ECO rounds on its routed database (variants `eco`, `eco2`, `eco3`; edits in `flow/ftx_port/eco_*.tcl`), each a reroute of the changed nets, fill, final report and GDS; `eco3` is the signed-off partition (`PORT_VARIANT`) |
| `make cluster-eco` | the top's ECO on its routed database (variant `eco`, cluster-eco-5, the top's run of record, `CLUSTER_VARIANT`) |
| `make kit-update` | the late kit update derived from the installed kit (`eco/kit_update/derive_kit.py`) into `build/kit_update` |
| `make port-update` to `port-update6`, `port-update-synth`, `port-update-views` | the partition's kit-update ECO rounds on port-eco-3 (variants `update` to `update6`; `update6` is the variant of record), the frozen RTL synthesized with the updated kit, and the updated views for the top (`PORT_UPDATE_VARIANT`, `update6`) |
| `make cluster-update`, `cluster-update-synth` | the top's kit-update ECO on its ECO run (`CLUSTER_UPDATE_BASE`, `eco`), and its RTL synthesized with the updated kit |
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

- Rebuilding from the committed flow: on two new machines with an empty build folder
  the partition's chain (placement to its three ECO rounds and views, 2 h 1 min and then
  1 h 27 min) and the top's flow beside it gave port-eco-3's and cluster-route-7's
  figures exactly, and on the second of them the top's ECO gave cluster-eco-4's, signed
  with the same figures by version 1.6d of the sign-off command
  (`runs/port_route.rst`, Rebuild to the signed partition; `runs/cluster_route.rst`,
  Eleventh pass). The top's present runs of record, cluster-route-8 and cluster-eco-5,
  ran in that build folder from cluster-route-7's placement (which a run from synthesis
  gives again exactly) and have not yet been rebuilt from an empty one. `make signoff`
  has still not run whole in one piece (see `runs/README.rst`, Time and memory of a full
  build).
- The partition signs off with thin margins: port register skew at FF 45.31 ps against
  45.45 ps (`ack_nak_q` the latest), hold at FF +3.3 ps and setup at SS +7.2 ps on
  `phy_credit_q`. Its clock fix (a repeater and eleven SLVT clock buffers) and its last
  delay cells came in three ECO rounds on the routed database (`make port-eco`,
  `port-eco2`, `port-eco3`), which name the nets and cells of port-route-4; a rebuild
  that changes those names stops with an error in the round that names them.
- The top (cluster-eco-5, the run of record): setup at SS -37.2 ps on the DLP trunk from
  the south east registers into `u_port1` and on the PHY credit inputs of seven ports;
  hold at FF -9.7 ps on `phy_p2_credit` and eight paths inside slice 2; port register
  skew at FF 45.8 ps on two south east registers, which the ECO's BUFx4 ahead of their
  clock buffer makes late on this tree. The PHY credit inputs are a window problem:
  setup at SS and hold at FF sum to between -11.8 and +7.5 ps across the eight ports,
  since sign-off times them against the reference register with no reconvergence
  credit, so the 5% derates fall on both whole clock paths (about 56 ps at SS and 37 ps
  at FF), and the partition pin's hold time at FF is 150 ps. Where the sum is negative
  no delay at the top closes both checks (`runs/cluster_route.rst`, The PHY credit
  window).
- A variant of the ECO (cluster-eco-6) read the level's own constraints on the routed
  parasitics (`CLUSTER_ECO_SDC`), so that its figures for the PHY credit inputs match
  sign-off's, and left the BUFx4 out: port register skew then passes (35.4 ps), but with
  delay cells trimmed down to 10 ps of hold on the routed run's parasitics 138 hold
  misses appeared after the full reroute (-12.5 ps at FF), and setup read -41.1 ps; it
  is not the run of record, and its DRC check was stopped unfinished. A third variant
  (cluster-eco-7) with the level's own constraints, no BUFx4 and cluster-eco-5's trim
  reads hold -5.0 ps at FF and passes port skew, but setup -86.1 ps on the DLP trunk into
  `u_port1`: in both variants the trim resized 1,400 to 1,700 cells, the incremental
  global route then stopped, and after the route from the start that trunk read worse
  than in cluster-eco-5 (-37.2 ps). Trimming only
  on paths that miss setup is the next step (`runs/cluster_route.rst`, Twelfth pass).
- Every signal and clock that crosses the partition row runs about 247 um on M7 without
  a repeater. In cluster-eco-5 their slew passes (in cluster-eco-4 two pins read
  374.5 ps against 320 ps); a repeater halfway would need rows in the gaps between the
  partitions, which the floorplan keeps free, and a wider wire breaks the kit's rule that
  a via be as wide as its wire.
- The top's tree now takes 447.2 ps to the partitions' clock pins at the slow corner
  (`make targets` on cluster-eco-5; registers at 708.1 ps on average), against 601.1 ps
  in cluster-eco-4 and the 160 ps of top insertion that the OCV share of the budget
  assumed. The tree builder's latency chains are taken out after the tree
  (`CLUSTER_CTS_DELAY_CHAINS=remove`, now the default); the project's balance brings
  every group to the partitions, each through a chain of BUFx4 of its own (425 at the
  tree, 32 at global route), so the top's registers and the partitions still share only
  the first buffers of the tree. The partitions set that target: their own insertion is
  about 360 ps at SS, and the distance from the clock pin to the farthest partition adds
  about 340 ps.
- Flat timing across the hierarchy (`make flat-timing`, port-eco-3 and cluster-eco-5):
  setup -170.3 ps (func, slow) from `u_east1.dlp[17]` into `u_port1/dlp_q[17]` inside the
  partition, where sign-off, through the partition's Liberty view, reads -37.2 ps at its
  pin; hold -22.5 ps (func, slow, `fab_p5_data` into slice 5) and -25.3 ps (func, fast,
  `phy_p0_credit` into `u_port0/phy_credit_q`), -22.5 and -4.2 ps in shift; hold inside
  the partition copies +8.0 ps at the fast corner. Timed through the partitions'
  Liberty, the top reads none of these paths as that far off; the gap on the DLP trunk
  was not traced.
- The late kit update is not signed off at either level.
  - Partition (port-update6, the sixth round): setup and hold met at every corner and
    mode, but `phy_credit_q`'s clock pin reads 68.1 ps of slew at TT (60 ps limit): the
    fourth round hung it on its leaf buffer's input, a branch net, to meet its hold,
    and the pin lies at the far end of that net. Changing that net means routing it
    again, which in the fourth round moved the leaves under it; with the ECO stage now
    keeping the other wires (below), a round can route that one net and time the result.
  - Top (cluster-update-3, on cluster-eco-4, the partition views of update5 in its
    repairs and of update6 in its final report, GDS and sign-off): setup at SS -67.1 ps
    (682 endpoints, fabric and DLP inputs), hold at FF -53.6 ps and TT -33.8 ps on the
    PHY credit inputs, port register skew at SS 47.1 ps (2 registers in slice 4), clock
    slew at TT 90.8 ps (27 pins), data slew on 22 pins: the two crossings and a delay cell
    (`u_slice0/hold25334`) that the update's hold repair put ahead of a 15-load net in
    slice 0, also 0.9 fF over its capacitance limit. Its DRC check, run alone, passes
    on the drawn windows (`runs/kit_update.rst`).
  - Sign-off's `frozen` logic comparison reads the start's xp33 cells with the updated
    kit's Liberty, which lacks them, and counts them removed (13,378 changes at the
    partition, 12,364 at the top; tried again on every round, the same, and on the
    partition's first round with the command's version 1.6d, the same): a `tool:` row
    at each level; `checks/eco_update.py` stands in (every resized cell keeps its
    function, every added cell is a buffer or inverter, none removed; macros and tap
    cells FIXED in place) with `equiv` and `rtl`.
- The ECO stage (`flow/lib/eco.tcl`): the router's pin access check followed by the end
  of the incremental global route takes the wires off every net, and a cell changed while
  the incremental route runs loses its nets' wires even where only its threshold voltage
  changed. So every round with the pin access check (the partition's update rounds up to
  update5, cluster-eco-3 and -4, the top's update rounds) routed its whole block again,
  while its log counted only the nets it meant to reroute. The stage now skips the check
  when no cell is new or moved, can run the level's edits before the route starts
  (`ECO_PRE_BEFORE_GRT`, used by update6, which kept every wire), and routes whenever a
  net lost its wires. `ECO_PIN_ACCESS=session` runs the check in an openroad session of
  its own on a copy of the legalized database (`flow/lib/pin_access_check.tcl`): tried on
  the rebuilt routed partition with port-eco's edits, it found no pin without access and
  left 225 of 32,642 nets without wires, as the same round without the check; that test
  run was stopped before detailed routing. No round of record uses it yet.
- Up to port-eco-3 the ECO stage set every LOCKED instance back to PLACED, so the signed
  partition as first built (port-eco-3) carried its four SRAMs and 2,521 tap cells
  PLACED, in their places. The rebuild with the current ECO stage keeps them FIXED and
  signs off with the same figures.
- The detailed router stopped on DRT-1231 (a register pin without an access point) in
  ECOs that routed thousands of nets again (cluster-eco-1, cluster-eco-2, port-update-2).
  Routing every net of the touched instances again, with the named pin's net, got past
  it each time; its cause is not known (`runs/kit_update.rst`).
- Extraction inside an ECO session rewrites the routed wires (port-update-1), so each
  ECO extracts in a session of its own.
- Two mutants survive at the top's sign-off run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and a constant bit
  inverted in the packer's start-DW FIFO write (`fifo_sop_dw[3*start+:3] <= 3'(dw)`),
  which shows only behind a one-DW TLP, shorter than the 3-DW minimum of the fabric
  protocol, so no legal stimulus reaches it (`runs/bench.rst`).
- Cell counts are over the plan's estimates (partition 32,221 against 22,000, whole
  cluster 296,505 against about 190,000).
- `make signoff` has not been run from a clean checkout in one piece; its steps were run
  one by one or in chains (times in `runs/README.rst`). It builds the top's flow beside
  the partition's ECO rounds, then the top's ECO beside the partition's update rounds
  (`make -j 2` inside it). On the tenth pass's machine the steps measured add up to
  about 2 h for the partition to its views, 1 h 23 min more for the top's ECO (its flow
  runs beside the partition's rounds), about 3 h for the six update rounds, and then the
  top's update and the four sign-off runs one after the other (the top's DRC alone about
  an hour): longer than one working session, so it has not been started whole.
