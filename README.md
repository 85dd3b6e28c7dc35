# Jaeger-FTX

Jaeger-FTX is the selective-replay flit transmit cluster of a PCIe 6.0 switch: eight x4
ports on ASAP7 at 1.1 GHz. Each port is one hardened partition, `ftx_port`, placed eight
times in the top level `ftx_cluster`. A port packs TLPs from the switch fabric into
256-byte flits, keeps every flit that carries TLPs in a 64-flit replay ring of four
SRAMs until the link partner acknowledges it, replays individually NAKed flits, and
stamps the DLP and a CRC-64 on every flit on its way to the PHY. The top holds the
fabric retiming slices, the ACK/NAK and DLP registers, and the APB register block.

The design is not signed off. Both levels were rebuilt from the frozen RTL to GDS in
runs port-route-3 and cluster-route-5, each routed to no detailed-routing violation. The
partition went through a full `signoff run`; the top's run gave every check but DRC and
`levels`, and was stopped unfinished in its DRC (90 of 373 windows in an hour). What fails is listed with its figure in
`signoff/pending`; the closing items are hold on the partition's ACK/NAK inputs and the
top's DLP and ACK/NAK trunks, the clock arrival spread over the partition's port
registers, and the top's setup on the DLP inputs (details under Open items).

![ftx_cluster routed](runs/images/ftx_cluster_route.png)

The routed cluster (run cluster-route-5), drawn by `flow/lib/layout_image.tcl`, which
at this scale shows the outlines, the partitions' supply straps and the pins: the eight
partitions in a row, port 0 at the west; the fabric slices and the ACK/NAK trunk lie in
the north channel, the PHY port buffers and the DLP trunk in the south channel. The
routed partition, with its four SRAMs in two stacks, is in
`runs/images/ftx_port_route.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_link | 909 ps | ftx_port (sign-off, extracted): setup met at every corner, worst +19.2 ps; hold -26.6 ps func fast on 14 ACK/NAK input registers and -2.4 ps at phy_credit_q func slow. ftx_cluster (sign-off on the routed partition views): setup -82.9 ps func slow (124 endpoints, DLP inputs into the east registers), hold -40.2 ps func fast (33 endpoints, ACK/NAK trunk into the partitions) | port-route-3, cluster-route-5 |
| flit rate, slowest port | at least 281.6 Gb/s | 281.63 Gb/s | bench-4, `test=workload` |
| NAK to first replayed beat | at most 8 cycles | 7 from an open boundary, 14 at the worst phase | bench-4, `test=nak` |
| cells per partition | about 22,000 (ceiling 44,000) | 31,706 routed, with 1,972 hold delay cells | port-route-3 |
| cells at the top | about 13,000 (ceiling 26,000) | 32,438 routed, 11,532 of them buffers | cluster-route-5 |
| whole cluster | about 190,000 placed cells | 286,118 leaf cells in the flat netlist (each partition copy counted) | port-route-3, cluster-route-5 (`make flat-timing`) |
| SLVT share | at most 35% of cells | 25.1% partition, 26.2% top, 25.3% whole cluster | port-route-3, cluster-route-5 (`make targets`) |
| partition utilization | 52% at start | 51.7% at start, 56% routed | port-route-3 |
| outline | about 2.5:1, long edge south | 681.102 x 268.380 um (2.54:1); partition 80.352 x 245.700 um | cluster-route-5 |
| top channels | at most 12 um | north 11.88 um, south 10.80 um, gaps 4.32 um | cluster-route-5 |
| scan | four chains per partition, two `clk_link` and one `clk_apb` chain at the top | 1,578/1,579/1,579/1,579 per partition, every SRAM chip enable low through the shift; top chains shift; all on the routed databases | port-route-3, cluster-route-5 (`make checks`) |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off `mutants`) | port-route-3, cluster-route-5 sign-off |
| coverage | 90% of lines and branches | pass at both levels (sign-off `coverage`) | port-route-3, cluster-route-5 sign-off |
| no unknown control output after reset | four-state run | none unknown | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | ftx_port: 22 checks pass, routing, IR drop and DRC among them; slack (hold), clocks (port register skew) and electrical (one slew) fail, with rows in `signoff/pending`. ftx_cluster: 21 checks pass (equiv, rtl, routing, LVS, gatesim, bench, coverage, mutants, electrical and more); slack, macros (interim abstract), IR drop and clocks fail, rows in `signoff/pending`; its DRC (373 windows) and `levels` were stopped unfinished at landing, so the run is not in `runs/signoff.csv` (lines in `runs/cluster_route.rst`) | port-route-3, cluster-route-5 (`signoff run --record`) |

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

- Hold on the partition's ACK/NAK inputs (-26.6 ps at the fast corner) and the spread of
  its port registers' clock arrival (66.8 ps against 45.45 ps): the port-register step of
  the tree (`flow/ftx_port/port_registers.tcl`) left the ACK/NAK group on a late leaf, and
  hold repair after global routing stopped after 6 buffers. The partition sets no lowest
  clock routing layer, so its clock wires may run on M2 and M3: its routed insertion
  delay came out 32 ps longer than the tree stage's estimate.
- The ECO stage (`make port-eco`, `make cluster-eco`, `flow/lib/eco.tcl`) repairs on the
  extracted routed database and reroutes the changed nets, but its detailed routing went
  over the whole block (the partition: 1,193 violations after a 25-minute first pass,
  567 after the second) and was stopped for time at both levels. Its repairs alone took
  the top's setup from -84.5 ps to -14.5 ps and its hold from -40.2 ps to -13.9 ps
  (global-route estimates). Sign-off is of the flow's own routed databases (variant
  `base`).
- The top's setup on the DLP inputs (-82.9 ps, `rx_pN_dlp` into the east registers, with
  hold buffers on the path) and hold on the ACK/NAK trunk into the partitions (-40.2 ps):
  the top's tree was balanced against interim partition views from the partition's tree
  database (insertion 329.5 ps slow), and on the routed views (361.5 ps) every
  partition's flops come 44 to 114 ps after the top's mean.
- The top was routed on the interim abstract, whose obstructions start 0.563 um further
  east than the routed partition's; no top wire lies in that strip (checked on the top's
  DEF), but sign-off's `macros` check compares the abstracts and fails.
- Flat timing across the hierarchy (`make flat-timing`, routed levels): setup -162.9 ps
  (func, slow) and hold -49.4 ps (fast); hold inside the partition copies -9.7 ps at
  worst, against -18.0 ps in the partition's own final report (`runs/cluster_route.rst`).
- Clock-arrival targets (`make targets`, routed levels, slow corner): the partitions'
  clock pins lie within 52.9 ps of their mean (target 35 ps), and the top's port
  registers within 125.6 ps of the flat mean (target 105 ps); the partitions' own port
  registers meet theirs (8.2 ps and 56.9 ps). The top's insertion delay is 374.7 ps
  against the 160 ps that the OCV share of the budget assumed.
- Two mutants survive at the top's sign-off run (the check passes its thresholds): the
  slice's ready register in its occupancy sum, which only makes ready rise a cycle later
  after back-pressure, a timing the specification leaves free; and, new in this draw, a
  constant bit inverted in the packer's start-DW FIFO write
  (`fifo_sop_dw[3*start+:3] <= 3'(dw)`), which shows only behind a one-DW TLP, shorter
  than the 3-DW minimum of the fabric protocol, so no legal stimulus reaches it
  (`runs/bench.rst`).
- The top's DRC and `levels` checks have not been read: the deck runs in 373 windows
  over the top's die, and had finished 90 in an hour when the run was stopped.
- Cell counts are over the plan's estimates (partition 31,706 against 22,000, top 32,438
  against 13,000, whole cluster 286,118 against about 190,000).
- `make signoff` has not been run from a clean checkout in one piece; its stages were run
  one by one in this pass, with the top beside the partition (times in
  `runs/README.rst`).
- The late kit update (ECO) has not been started.
