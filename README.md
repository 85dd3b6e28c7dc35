# Jaeger-FTX

Jaeger-FTX is the selective-replay flit transmit cluster of a PCIe 6.0 switch: eight x4
ports on ASAP7 at 1.1 GHz. Each port is one hardened partition, `ftx_port`, placed eight
times in the top level `ftx_cluster`. A port packs TLPs from the switch fabric into
256-byte flits, keeps every flit that carries TLPs in a 64-flit replay ring of four
SRAMs until the link partner acknowledges it, replays individually NAKed flits, and
stamps the DLP and a CRC-64 on every flit on its way to the PHY. The top holds the
fabric retiming slices, the ACK/NAK and DLP registers, and the APB register block.

The design is not signed off. Both levels were routed to no detailed-routing violation
again in runs port-route-4 and cluster-route-6, the top this time on the partition's
routed abstract from its floorplan on. The partition's `signoff run` passes 24 checks,
routing, DRC, LVS and IR drop among them, and fails hold on its ACK/NAK inputs and the
spread of its port registers' clock arrival at the typical and fast corners. The top's
run (without DRC, mutants, coverage and bench, which CI runs on the frozen RTL) is in
`runs/cluster_route.rst`. What fails is listed with its figure in `signoff/pending`
(details under Open items).

![ftx_cluster routed](runs/images/ftx_cluster_route.png)

The routed cluster (run cluster-route-6), drawn by `flow/lib/layout_image.tcl`, which
at this scale shows the outlines, the partitions' supply straps and the pins: the eight
partitions in a row, port 0 at the west; the fabric slices and the ACK/NAK trunk lie in
the north channel, the PHY port buffers and the DLP trunk in the south channel. The
routed partition, with its four SRAMs in two stacks, is in
`runs/images/ftx_port_route.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup met at every corner, worst +10.1 ps (SS); hold -27.2 ps at FF and -13.9 ps at TT on 13 ACK/NAK input registers, met at SS. ftx_cluster (sign-off on port-route-4's views): setup -114.5 ps func slow (233 endpoints, the DLP inputs into the east registers and slice 6's fabric inputs), hold -22.1 ps func fast (`u_port1/phy_credit` and the APB read registers) | port-route-4, cluster-route-6 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-4, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-4, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 32,190 routed, with 2,245 hold delay cells | port-route-4 |
| cells at the top | about 13,000 (ceiling 26,000) | 34,443 placed (20,400 logic cells), with 117 clock delay buffers | cluster-route-6 (sign-off `size`) |
| whole cluster | about 190,000 placed cells | 291,995 leaf cells in the flat netlist (each partition copy counted) | port-route-4, cluster-route-6 (`make flat-timing`) |
| SLVT share | at most 35% of cells | 25.1% partition, 24.1% top, 25.0% whole cluster | port-route-4, cluster-route-6 (`make targets`) |
| partition utilization | 52% at start | 51.7% at start, 56% routed | port-route-4 |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-route-6 (`make targets`) |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-route-6 (`make targets`) |
| clock arrival at port registers | partition clock pins within 35 ps of their mean; port registers within 105 ps of the flat mean | pass: partition pins within 19.5 ps, the partitions' port registers within 33.1 ps and the top's within 88.8 ps of the flat mean (750.4 ps) | port-route-4, cluster-route-6 (`make targets`) |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases | port-route-4, cluster-route-6 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-route-4 sign-off, CI function run of the top |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-route-4 sign-off, CI function run of the top |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port: SIGNOFF FAIL, 24 checks pass (routing, DRC, LVS, IR drop, equiv, gatesim, crossings, coverage, mutants among them); slack (ACK/NAK hold at TT and FF) and clocks (port register skew at TT and FF) fail, rows in `signoff/pending`. ftx_cluster (DRC, mutants, coverage and bench left out): 16 checks pass (LVS, routing, gatesim, equiv, crossings, IR drop at 0.72%/1.02%); slack, clocks, electrical (one long net's slew) and macros (abstract of the previous partition run) fail, rows in `signoff/pending` | port-route-4 (`signoff run --record`), cluster-route-6 (`runs/cluster_route.rst`) |

The runs and their records are in `runs/` (table in `runs/README.rst`). What is not met
yet stands in `signoff/pending`, a row each with its figure.

## RTL freeze

The RTL is frozen at commit dfe7789 (Specification, RTL freeze). From then on an RTL change needs a reason from
a report, a review finding or a failing test, written in its commit message.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, signoff's lock, design, bench, coverage and
mutant checks at both levels, the four-state run and its bad input, and beside them the
partition's flow through placement with the floorplan and placement checks, a scan shift
through its four chains (and its bad input), and signoff's early run of each level (the
partition on its placed database, the top on its synthesized netlist), and the SRAM
chip-enable check's bad input. A clean checkout took 40 minutes on 15 cores while two
routing runs shared the machine.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the RTL to GDS, `signoff run` of both levels, and the checks below; outside CI (time and peak memory in `runs/README.rst`) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition stage by stage, and its LEF and one Liberty view per corner |
| `make cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-drt`, `cluster-final` | the top stage by stage, on its copy of the partition views (`make cluster-views`; `PORT_VIEW_STAGE=4_cts` with its own `PORT_VIEWS` writes interim views from the partition's tree) |
| `make port-eco`, `make cluster-eco` | repairs on the extracted routed database and a reroute of the changed nets, in the flow variant `eco` (not yet run to its end) |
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

- Hold on the partition's ACK/NAK inputs (-27.2 ps at the fast corner): the flow's hold
  repair stops on them with 100 ps of setup left. The ECO stage's delay cells
  (`flow/lib/hold_cells.tcl`, `make port-eco`) took them to +0.8 ps on the extracted
  database, but its detailed route of the 35 changed nets went over the whole partition
  and still had 558 violations after 30 minutes, so it was stopped; sign-off is of the
  flow's routed database (variant `base`). The ECO router needs a smaller window or the
  routed guides before it can be the last stage.
- The partition's port register skew passes at the slow corner since the port-register
  step reads arrivals with a clock wire figure taken from the extracted tree, but fails
  at TT (52.3 ps) and FF (57.5 ps): the step balances at the slow corner, and the free
  registers drift later towards the fast one.
- The top's setup on the DLP inputs (-114.5 ps) and its port register skew at the slow
  corner (72.4 ps): the tree builder tapped the south east registers' buffer from a leaf
  in the north channel, 280 um away, so these registers come about 180 ps ahead of the
  budgets' reference at the slow corner and 60 ps after it at the fast one, and hold
  repair put two delay cells on every DLP input. Each east register buffer needs a tap
  in its own channel before the tree is built.
- The top's group balance (`balance_clock_groups` in `flow/ftx_cluster/clock_report.tcl`)
  added 117 BUFx4 delay buffers. The top's tree now reaches the partitions' clock pins at
  488.6 ps and the registers at about 850 ps (slow corner), against the 160 ps of top
  insertion that the OCV share of the budget assumed.
- The top was routed on port-route-3's abstract; sign-off reads port-route-4's, whose
  obstructions start 18 nm further in. The top needs its floorplan rebuilt on the
  current abstract.
- One net repair-buffered across the partition row on M7 has 630.8 ps of slew at its far
  buffer; the clock slew at TT is 114.3 ps on 45 pins (cause not traced).
- Flat timing across the hierarchy (`make flat-timing`, routed levels, renamed top
  netlist): setup -145.6 ps (func, slow), hold -38.7 ps (func, fast), -16.1 ps (shift,
  fast) and -12.0 ps (shift, slow); hold inside the partition copies -0.2 ps at the fast
  corner, where the partition alone reads -27.2 ps on inputs that the top drives in the
  flat run.
- The top's DRC and `levels` checks were not run in this pass (DRC takes hours at the
  top's size).
- Two mutants survive at the top's sign-off run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and, new in this draw, a
  constant bit inverted in the packer's start-DW FIFO write
  (`fifo_sop_dw[3*start+:3] <= 3'(dw)`), which shows only behind a one-DW TLP, shorter
  than the 3-DW minimum of the fabric protocol, so no legal stimulus reaches it
  (`runs/bench.rst`).
- Cell counts are over the plan's estimates (partition 32,190 against 22,000, whole
  cluster 291,995 against about 190,000).
- `make signoff` has not been run from a clean checkout in one piece; its stages were run
  one by one in this pass, with the top beside the partition (times in
  `runs/README.rst`).
- The late kit update (ECO) has not been started.
