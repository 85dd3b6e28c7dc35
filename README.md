# Jaeger-FTX

Jaeger-FTX is the selective-replay flit transmit cluster of a PCIe 6.0 switch: eight x4
ports on ASAP7 at 1.1 GHz. Each port is one hardened partition, `ftx_port`, placed eight
times in the top level `ftx_cluster`. A port packs TLPs from the switch fabric into
256-byte flits, keeps every flit that carries TLPs in a 64-flit replay ring of four
SRAMs until the link partner acknowledges it, replays individually NAKed flits, and
stamps the DLP and a CRC-64 on every flit on its way to the PHY. The top holds the
fabric retiming slices, the ACK/NAK and DLP registers, and the APB register block.

The design is not signed off. The partition's last routed run is port-route-4, and the
top was rebuilt from synthesis on its abstract in cluster-route-7, with crossings of the
partition row kept on M7, the clock groups balanced again on global-route parasitics and
no detailed-routing violation. The partition's `signoff run` passes 24 checks, routing,
DRC, LVS and IR drop among them, and fails hold on its ACK/NAK inputs and the spread of
its port registers' clock arrival at the typical and fast corners. The top's run
(without DRC, mutants and coverage, which CI runs on the frozen RTL) passes 21 checks and
fails setup on the DLP and fabric inputs, hold on the PHY credit and fabric inputs, the
slew of the M7 crossings and of some clock leaves, and `levels`, since the partition
fails. What fails is listed with its figure in `signoff/pending` (details under Open
items).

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
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup met at every corner, worst +10.1 ps (SS); hold -27.2 ps at FF and -13.9 ps at TT on 13 ACK/NAK input registers, met at SS. ftx_cluster (sign-off on port-route-4's views): setup -58.4 ps func slow (258 endpoints, the DLP inputs into the east registers and fabric inputs of four slices), hold -31.9 ps func fast (PHY credit inputs and 162 fabric inputs), -13.6 ps at TT, -4.6 ps at SS | port-route-4, cluster-route-7 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-4, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-4, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 32,190 routed, with 2,245 hold delay cells | port-route-4 |
| cells at the top | about 13,000 (ceiling 26,000) | 37,826 placed (20,400 logic cells) | cluster-route-7 (sign-off `size`, `placement`) |
| whole cluster | about 190,000 placed cells | 295,346 leaf cells in the flat netlist (each partition copy counted) | port-route-4, cluster-route-7 (`make targets`) |
| SLVT share | at most 35% of cells | 25.1% partition, 23.5% top, 24.9% whole cluster | port-route-4, cluster-route-7 (`make targets`) |
| partition utilization | 52% at start | 51.7% at start, 56% routed | port-route-4 |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-route-7 (`make targets`) |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-route-7 (`make targets`) |
| clock arrival at port registers | partition clock pins within 35 ps of their mean; port registers within 105 ps of the flat mean | pass: partition pins within 17.6 ps, the partitions' port registers within 31.1 ps and the top's within 75.1 ps of the flat mean (861.0 ps, slow corner) | port-route-4, cluster-route-7 (`make targets`) |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases | port-route-4, cluster-route-7 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-route-4 sign-off, CI function run of the top |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-route-4 sign-off, CI function run of the top |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port: SIGNOFF FAIL, 24 checks pass (routing, DRC, LVS, IR drop, equiv, gatesim, crossings, coverage, mutants among them); slack (ACK/NAK hold at TT and FF) and clocks (port register skew at TT and FF) fail, rows in `signoff/pending`. ftx_cluster (DRC, mutants and coverage left out): 21 checks pass (LVS, routing, gatesim, equiv, crossings, abstract, bench and goals, IR drop at 1.25%); slack, clocks (port register skew at SS, clock slew at TT), electrical (slew of the M7 crossings) and levels fail, rows in `signoff/pending` | port-route-4 (`signoff run --record`), cluster-route-7 (`runs/cluster_route.rst`) |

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
  (`flow/lib/hold_cells.tcl`, `make port-eco`) take them to +0.8 ps, and the abstract
  written after the ECO equals the routed one, but on a routed database each pass of the
  detailed router sweeps the whole partition (20 minutes), and one pass left 6 shorts
  beside the new cells. A run with the router's full passes has not finished, so the
  partition's sign-off is of the flow's routed database (variant `base`).
- The partition's port register skew passes at the slow corner since the port-register
  step reads arrivals with a clock wire figure taken from the extracted tree, but fails
  at TT (52.3 ps) and FF (57.5 ps): the step balances at the slow corner, and the free
  registers drift later towards the fast one.
- Every signal and clock that crosses the partition row now runs about 247 um on M7
  without a repeater, and 59 pins read up to 374 ps of slew against 320 ps. A repeater
  halfway needs rows in the gaps between the partitions, which the floorplan keeps free.
- The south east registers' clock crosses the row the same way. Balanced on global-route
  parasitics, they still came 49 ps ahead of the mean at the slow corner once extracted,
  and the DLP inputs into them miss setup by up to 58 ps.
- Hold at the top's inputs: the PHY credit inputs into the partitions' `phy_credit` pins
  (-31.9 ps at FF, -13.6 ps at TT) and 162 fabric inputs into the slices' pin registers
  (-11.3 ps at FF). The global-route hold repair stopped at -42.5 ps on the DLP inputs.
- The clock slew at TT is 133.6 ps on 18 pins (45 before the leaf buffers moved to their
  loads); not yet traced.
- The top's tree reaches the registers at about 915 ps at the slow corner, against the
  160 ps of top insertion that the OCV share of the budget assumed.
- Flat timing across the hierarchy (`make flat-timing`, port-route-4 and
  cluster-route-7): setup -135.4 ps (func, slow) from the top's port reset register
  through two delay cells at the partition's `rst_n` input, hold -48.2 ps (func, fast)
  on a fabric input, -37.4 and -25.3 ps in shift (slow, fast); hold inside the partition
  copies -0.2 ps at the fast corner.
- The top's DRC check was not run in this pass (hours at the top's size).
- Two mutants survive at the top's sign-off run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and, new in this draw, a
  constant bit inverted in the packer's start-DW FIFO write
  (`fifo_sop_dw[3*start+:3] <= 3'(dw)`), which shows only behind a one-DW TLP, shorter
  than the 3-DW minimum of the fabric protocol, so no legal stimulus reaches it
  (`runs/bench.rst`).
- Cell counts are over the plan's estimates (partition 32,190 against 22,000, whole
  cluster 295,346 against about 190,000).
- `make signoff` has not been run from a clean checkout in one piece; its stages were run
  one by one, the top on its own in the fourth pass (times in `runs/README.rst`).
- The late kit update (ECO) has not been started.
