Top routing at 909 ps
=====================

These runs take ``ftx_cluster`` from synthesis to the routed database on 4 threads, with
the committed flow (``make cluster-synth`` to ``make cluster-final``). They start from the
RTL that synchronizes both edges of each reset, in which ``fab_pN_ready`` is the slice's
ready register. Timing in the flow is the slow and fast corners together, with 5% OCV, 27
ps setup and 8 ps hold uncertainty; sign-off times each mode at each corner on its own.

The partition was being rebuilt while these runs were made, and its routed views did not
exist. Its placed views could not serve the clock tree (below), so from cluster-route-2
on the top reads interim views, written like the hand-off views but from a copy of the
partition's clock-tree database (propagated clock, placement parasitics), one corner a
session, by a scratch script outside the repository. Their clock pin has 4.5 fF and an
insertion delay of 236 ps at the slow corner (min 75 ps), against 1,039 fF and 676 ps in
the placed view. The LEF is the same in both. They predate the partition's latest RTL
changes, none of which touches its pins.

cluster-route-1
---------------

Placed views. Placement met (worst slack -0.2 ps at the slow corner, ideal clocks, 27,048
standard cells). The clock tree then came out 5.4 ns deep:

::

   [INFO CTS-0011]  Clock net "clk_link" for macros has 33 sinks.
   [INFO CTS-0011]  Clock net "clk_link_regs" for registers has 453 sinks.
   clock_report: 7180 top registers, arrival 113.3 to 5706.9 ps, mean 5442.5 ps (slow)

The placed view gives the partition's clock pin the load of its whole unbuffered clock
net (1,039 fF) and a maximum insertion delay of 676 ps with a minimum of 0. The tree
builder puts the partitions and all 25 clock gates on one macro tree and pulls it ahead
by that insertion delay, so every gated register hung on 8 pF of partition pins. Nothing
in the top could be judged against such a view.

cluster-route-2
---------------

Clock-tree views of the partition, on route-1's placement, in four tree runs. The tree
builder balanced the partitions well (their flops 16 to 48 ps after the top's mean), but
it left the 453 ungated registers on a tree of their own, 170 ps ahead of the 6,528 gated
ones. The repair after the first tree met:

::

   [INFO RSZ-0094] Found 333 endpoints with setup violations.
          0* | ... | -472.984 | ... |    333 | u_slice7/fab_ready$_SDFF_PN0_/D

These misses came from the flow's own constraints: with ``test_mode`` free, the reset
pins reach every reset register through the synchronizers' bypass, and ``scan_en`` and
``test_mode`` reach the clk_apb registers under the one-cycle crossing bound. Once the
clock tree exists, an input delay counts from a register's clock pin (about 430 ps), so
those bounds lost that much. Both paths exist only in shift mode, whose bound is 10 ns.
The flow constraints now give them the shift bound, and a buffer chain in front of the
ungated tree's root brings it to the gated registers' mean (``balance_register_tree``).
The second tree then met:

::

   [INFO RSZ-0046] Found 7261 endpoints with hold violations.
          0  | ... | -176.078 | -221047.562 | u_east0.dlp[6]$_SDFF_PN0_/D

The 352 east registers, on the ungated tree, arrived 521 to 758 ps at the slow corner
(mean 617, against 586 for the gated registers), because that tree spans the die from a
root over a partition. Each channel's east registers now hang on a clock buffer of their
own (``clock.tcl``), so the tree builder balances them like the gated slices. The spread
of the clk_link registers fell from 243 to 131 ps, but hold repair still put 4,638
buffers on the scan links, because half the links joined flops of different clock gates.
Setup left 11 endpoints, the worst -108 ps at ``u_port7/scan_in[3]``: with ``scan_en``
low nothing on the clk_link scan pins is taken, yet port 7's chains are 600 um from the
west edge, so their functional bound is now the shift cycle. Global routing overflowed at
the east end of the south channel:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion-20: 2,243 gcells, all at x 600 to 680 um and y 0 to 100 um

cluster-route-3
---------------

The chains now run subtree by subtree (the clock gate's net, or each channel's east
registers), west to east. Links that cross subtrees fell from 3,479 to 30 and chain wire
from 14.0 to 10.4 mm; hold buffers after the tree fell from 4,638 to 1,486. The DLP pins
moved into the south channel's height: spread up to 21 um, half of them stood beside port
7 and had to come down the 4 um east margin. Global routing still overflowed at the same
place (3,923 gcells after five extra iterations). At x = 670 um, 783 nets crossed the
south channel: the 256 DLP registers, their 256 pin buffers, port 7's PHY buffers and
their hold buffers all stood in the channel's last 20 um.

cluster-route-4
---------------

The DLP registers stand evenly over the south channel's last 70 um
(``east_registers.tcl``), under port 7. The floorplan check passes all 106 items on this
placement. The tree and its repair:

::

   clock: 96 east registers of the north channel on clkbuf_east_north
   clock: 256 east registers of the south channel on clkbuf_east_south
   clock_report: clkbuf_regs_0_clk_link: 101 registers, 0 buffers ahead, 24.3 ps from the other 6912 registers' mean
   clock_report: 7013 top clk_link registers, arrival 350.2 to 502.1 ps, mean 453.4 ps (slow)
   [INFO RSZ-0094] Found 299 endpoints with setup violations.
       final | ... |  -81.481 | ... |      9 | u_port1/phy_credit
   [INFO RSZ-0032] Inserted 1519 hold buffers.

Global routing at the platform's 25% reserve on every layer still left 22 gcells over
after 30 rounds, all among the DLP registers, and the router asked for less:

::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 13%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

At 13% (``global_route.tcl``) it routed with no overflow after nine rounds:

::

   Total          4825547        516389           10.70%             0 /  0 /  0

The setup repair on global-route parasitics took 17 minutes and left 276 endpoints:

::

   [INFO RSZ-0094] Found 305 endpoints with setup violations.
       0* | ... | -159.579 |   -15137.7 |   -23837.7 |    305 | u_east1.dlp\[17\]$_SDFF_PN0_/D
    final | ... |  -80.323 |   -13060.7 |    -5651.0 |    276 | u_port1/phy_credit
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 294 endpoints with hold violations.

Hold repair added 295 buffers, antenna repair found nothing to repair, and the
incremental routes after each repair ended with no overflow. The stage took 29 minutes.

::

   [INFO RSZ-0032] Inserted 295 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   Total          4825547        516389           10.70%             0 /  0 /  0

Detailed routing on 4 threads then ran for 35 minutes without reporting 10% of its
first pass, and was stopped to give the partition's routing the cores; fill,
extraction, the GDS and sign-off did not run. The top's detailed routing is the next
step, on the partition's routed views and with more threads.

Figures
-------

Route-4's timing, each mode at each corner in a session of its own
(``make cluster-report-stage``), after the tree with placement parasitics and after
global routing with its parasitics:

========  ======  ==========  ==========  ==========  ==========  ==========  ==========
mode      corner  tree setup  tree TNS    tree hold   route setup route TNS   route hold
========  ======  ==========  ==========  ==========  ==========  ==========  ==========
func      slow    -101.0 ps   -6,425 ps   +18.1 ps    -78.3 ps    -5,784 ps   +14.4 ps
func      fast    +81.2 ps    0           +9.0 ps     +77.0 ps    0           +9.3 ps
shift     slow    +671.5 ps   0           +30.7 ps    +660.3 ps   0           +16.6 ps
shift     fast    +789.8 ps   0           +10.0 ps    +785.0 ps   0           -3.1 ps
========  ======  ==========  ==========  ==========  ==========  ==========  ==========

After the tree the worst functional path ran from the east reset flop ``rst_east_n``,
which feeds both channels' east registers, up to 245 um apart, and is clocked 111 ps
after the DLP registers. After global routing the misses are the PHY credit inputs of
ports 0, 1, 6 and 7 (-78 to -43 ps) and the DLP trunk's far end at port 0 (-77 ps at
``u_port0/dlp[1]``). All of them end in partitions whose clock pins come early: the
partitions' flops stand 2 to 78 ps ahead of the top's mean. In shift mode at the fast
corner ``phy_p1_data[3]`` misses hold at its pin by 3 ps, for the same reason.

Clock arrival after global routing, slow corner, midway between early and late
(``clock_report.tcl``), against the mean of the top's 7,013 clk_link registers
(578.3 ps; they span 444.6 to 629.3 ps):

=========  ======  =========  =========  ===========
partition  pin ps  inside ps  flops ps   vs mean ps
=========  ======  =========  =========  ===========
u_port0    297.8   235.8      533.6      -44.7
u_port1    264.5   235.8      500.3      -78.0
u_port2    336.4   235.8      572.2      -6.1
u_port3    339.0   235.8      574.7      -3.6
u_port4    317.7   235.8      553.4      -24.9
u_port5    340.4   235.8      576.2      -2.1
u_port6    313.2   235.8      549.0      -29.3
u_port7    314.7   235.8      550.5      -27.8
=========  ======  =========  =========  ===========

After global routing the top has 31,627 standard cells, of them 10,722 buffers and 1,163
clock-tree cells.

=========================  ===========  ===========  ===========  ===========
figure                     route-1      route-2      route-3      route-4
=========================  ===========  ===========  ===========  ===========
partition views            placed       tree         tree         tree
placed slack, slow, ideal  -0.2 ps      -0.2 ps      -15.8 ps     not recorded
standard cells placed      27,048       27,048       27,000       not recorded
standard cells after tree  not built    not recorded not recorded 31,329
hold buffers after tree    not built    4,638        1,486        1,519
clk_link arrival spread    5,594 ps     131 ps       115 ps       152 ps
scan links across trees    3,479        3,479        30           30
global-route overflow      not run      2,243        3,923        0
=========================  ===========  ===========  ===========  ===========

Spreads are the flow's own figure (worst over both corners); route-1's includes the
clk_apb registers. Route-2 kept route-1's placement; route-3 and route-4 ran from
synthesis.

Runtime of route-4 on 4 threads: synthesis 25 s, floorplan 2 min, placement 13 min (10
of them in global placement), clock tree with its repair 3.5 min, global routing 29 min
(8 in pin access, 17 in setup repair).

What this leaves open
---------------------

- Detailed routing, fill, the extracted final report, IR drop, DRC and antenna counts,
  the merged GDS and every sign-off check. The partition's GDS did not exist, so the
  top's GDS could not take it in.
- The partition views are interim ones from its clock-tree database, not its routed
  views; the top's tree must be built again on those, from ``make cluster-views``.
- ``rst_east_n`` drives both channels' east registers; a flop for each channel, placed by
  its registers, would remove the worst path after the tree.
- The partitions' clock pins should be brought to the top's mean like the ungated tree,
  with buffers ahead of each pin, checked against the PHY output budget they then use.

The picture is route-4 after the clock tree, the last stage that was saved.

.. image:: images/ftx_cluster_route.png
   :width: 600

cluster-route-5
---------------

The whole cluster was rebuilt from the RTL of the frozen commit on a fresh machine, the
top beside the partition's second pass (port-route-3, ``runs/port_route.rst``) rather
than after it, so that both levels route at once: the top was synthesized and placed on
views written from the partition's placed database, and its tree, global and detailed
routing ran on interim views written one corner a session from the partition's tree
database (``make port-views PORT_VIEWS=build/ftx_port/views_cts PORT_VIEW_STAGE=4_cts``,
clock wires estimated on M5 as in the partition's own tree stage). The abstract of the
placed partition already covers M1 to M6, and equals the interim one byte for byte, so
routing saw the partition as it is at the end. The top ran on 6 threads, the partition
on 8.

Changes against cluster-route-4:

* each partition whose flops come ahead of the top's mean gets buffers in front of its
  clock pin (``balance_partition_clocks`` in ``flow/ftx_cluster/clock_report.tcl``);
* setup margin 20 ps and slew margin 20% in repair, as in the partition;
* fillers only (no decap), and the detailed router stops after pass 12.

With the interim views the partitions' flops came after the top's mean, not ahead of
it, so no buffer was added::

   clock_report: 7013 top clk_link registers, arrival 463.0 to 628.8 ps, mean 573.2 ps (slow)
   clock_report: u_port1: 0 buffers ahead of its clock pin, flops +3.5 ps from the top mean (+3.5 before)
   clock_report: u_port3: 0 buffers ahead of its clock pin, flops +76.6 ps from the top mean (+76.6 before)

The view's insertion delay (329.5 ps slow, 242.3 ps fast) is the tree database's
estimate. The routed partition's view gives 361.5 ps (slow) and 273.2 ps (fast): the
routed partition's clock is 32 ps slower than its tree database promised, so on the
routed views every partition's flops come 44 to 114 ps after the top's mean.

Repair after the tree left setup at -37.0 ps (``u_port1/phy_credit``) and hold at
-7.3 ps with 900 hold buffers. Global routing had no overflow and no antenna violation;
its repair left setup at -24.0 ps on the DLP east registers and hold at +1.1 ps with
330 more hold buffers::

   Total          4825497        517571           10.73%             0 /  0 /  0
   final | 0 | 224 | 2 | 1 | 0 | +0.0% | -24.046 | ... | u_east4.dlp\[27\]$_SDFF_PN0_/D
   final | 0 | 330 | 0 | +0.0% |   1.081 |   0.000 | u_port1/phy_credit

The worst path after global routing (``make cluster-report-stage`` at 5_1_grt, func,
slow) starts at the east reset register ``rst_east_n``, which the tree builder put at the
end of the ungated register tree behind a chain of 21 delay buffers (784 ps after the
clock port, 210 ps after the top's mean), and crosses 500 um to the east registers of
both channels::

   0.00    0.00   clock clk_link (rise edge)
  32.18   47.79 ^ delaybuf_108_clk_link/Y (BUFx8_ASAP7_75t_L)
  ...
  24.23  557.24 ^ clkbuf_regs_0_clk_link/Y (BUFx8_ASAP7_75t_L)
  ...
   5.25  783.64 ^ rst_east_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  ...
                -25.98   slack (VIOLATED)

On the extracted parasitics and the routed views that path has +38.7 ps of setup; the
worst paths move to the DLP inputs (below).

Detailed routing on 6 threads converged to no violation in 1 h 31 min (peak 8.0 GB):

==========  ===========
Pass        Violations
==========  ===========
0           10,032
1           1,000
2           513
3           13
4, 5        1
6           0
==========  ===========

Stage times on 6 threads: synthesis 33 s, floorplan 37 s, placement about 16 minutes
(global placement 12 min 40 s), tree with repair 3 min 18 s, global routing with repair
21 min 51 s, detailed routing 1 h 31 min, fill and final report 7 min 21 s.

The flow's fill and final report then ran with the interim views still in place; the
partition's routed views (written from port-route-3's routed database, one corner a
session) replaced them for everything after. On those views the top's routed database
reads, from ``make cluster-report-stage`` at 6_final (func, slow)::

   worst slack max -82.88
   worst slack min -8.43
   u_east0.dlp[7]$_SDFF_PN0_/D (SDFHx3_ASAP7_75t_SL) 1435.83 1518.71  -82.88 (VIOLATED)
   u_cfg_link.read_hold[31]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  836.51  828.08   -8.43 (VIOLATED)

   Startpoint: rx_p0_dlp[7] (input port clocked by clk_link)
                           751.74  751.74   clock network delay (propagated)
                           365.00 1116.74 v input external delay
        1    2.10   18.29    4.43 1121.17 v rx_p0_dlp[7] (in)
        1    0.86   36.30  108.62 1229.79 v hold15285/Y (HB4xp67_ASAP7_75t_R)

The worst setup paths are the DLP inputs into the east registers, through hold delay
cells that the fast corner asked for; the east registers hang on their own clock
buffers, apart from the mean that the input budgets count from.

ECO
~~~

``make cluster-eco`` on the routed top with the routed views: the repairs took setup
from -84.5 ps to -14.5 ps (247 cells resized, 15 slew buffers) and hold at the fast
corner from -40.2 ps to -13.9 ps (305 hold buffers), with global-route estimates on the
nets they touched, and left 1,038 nets to route again::

   eco: routed run
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow        -84.5    -3596.4      127       -8.4      -26.4        6
   fast        148.2        0.0        0      -40.2     -580.0       34
   final | 0 | 247 | 0 | 0 | 0 | +0.0% | -14.505 | ... | u_port1/phy_credit
   final | 0 | 305 | 0 | +0.0% | -13.924 | -41.116 | u_port2/phy_credit
   eco: 1038 nets to route again

Its detailed routing went over the whole top again (80% of pass 0 after 24 minutes,
1,275 violations) and was stopped for time, so the top's sign-off is of the flow's own
routed database. Two edits tried ahead of the repairs were dropped: moving the east
reset register to an earlier clock (on the extracted parasitics its worst output path
has +38.7 ps, and every earlier tap broke its hold), and moving each partition's clock
pin up the top's tree towards the mean, which loaded the tree builder's delay chain and
moved the top's mean from 571 to 667 ps (arrivals 552 to 891 ps).

Flat timing and the top's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` on the routed databases of both levels: the partition's four chains
shift (1,578, 1,579, 1,579, 1,579 stages) with all four SRAM chip enables low at every
edge, the top's 35 chains shift, and the four-state run has no unknown control output.

``make flat-timing`` (both netlists, each partition copy's SPEF by ``-path``, 286,118
leaf cells, each mode and corner in a session of its own):

=====  ======  ============  ===========  =================================
mode   corner  worst setup   worst hold   hold inside the partition copies
=====  ======  ============  ===========  =================================
func   slow    -162.9 ps     -26.8 ps     +23.6 ps
func   fast    +134.7 ps     -49.4 ps     -9.7 ps at worst (-3.3 to -9.7)
shift  slow    +360.6 ps     -25.6 ps     +23.6 ps
shift  fast    +597.7 ps     -49.4 ps     -9.7 ps
=====  ======  ============  ===========  =================================

The summary compares hold inside the copies with the partition's own final report
(``flow/ftx_port/report_final.tcl``): +23.6 ps flat against +7.5 ps alone at the slow
corner, -9.7 ps flat against -18.0 ps alone at the fast one. Flat timing reads the
partition's ACK/NAK inputs better than the partition alone, because the top's trunk
delays stand where the partition's budget assumes its 40 ps minimum. All four runs fail
on the top's own misses.

Sign-off
~~~~~~~~

``signoff run -j 7 signoff/ftx_cluster.toml --record`` on the flow's routed top (variant
``base``) with the partition's routed views, beside the partition's own run. Its DRC,
which the deck runs in 373 windows over the die, had finished 90 windows after an hour,
and ``levels`` waits on it; the run was stopped there to land this pass, so it wrote no
row to ``signoff.csv``. Its lines so far::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 250 s
   PASS  corners      11 of 11 items passed, 255 s
   FAIL  slack        23 of 30 items passed, 257 s
   PASS  placement    4 of 4 items passed, 259 s
   PASS  grid         7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 914 s
   FAIL  crossings    5 of 6 items passed, 987 s
   FAIL  macros       6 of 7 items passed, 1091 s
   PASS  rtl          6 of 6 items passed, 1103 s
   PASS  routing      6 of 6 items passed, 1233 s
   PASS  coverage     3 of 3 items passed, 1496 s
   PASS  bench        16 of 16 items passed, 1533 s
   PASS  power        4 of 4 items passed, 1557 s
   PASS  gatesim      24 of 24 items passed, 1633 s
   PASS  lvs          7 of 7 items passed, 1890 s
   FAIL  ir           0 of 2 items passed, 1951 s
   PASS  exceptions   3 of 3 items passed, 2449 s
   FAIL  clocks       11 of 16 items passed, 2451 s
   PASS  constrained  19 of 19 items passed, 2452 s
   PASS  sdc          21 of 21 items passed, 2470 s
   PASS  mutants      2 of 2 items passed, 3373 s
           fail setup/func/SS: -0.082882 ns (at least 0), rx_p0_dlp[7] to u_east0.dlp[7]$_SDFF_PN0_/D; 124 of 17076 endpoints miss
           fail hold/func/FF: -0.040217 ns (at least 0), u_east6.ack_seq[4]$_DFF_P_/QN to u_port6/ack_seq[4]; 33 of 16972 endpoints miss
           fail lef/ftx_port: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
           fail drop/VDD: 536.94 % (at most 2), 3.76e+03 mV at u_east0.ack_valid$_SDFF_PN0_ (679.725, 257.04)
           fail drop/VSS: 2.5643 % (at most 2), 17.9 mV at u_east0.ack_seq[6]$_DFF_P_ (679.725, 257.85)
           fail port_skew/func/SS/clk_link: 0.15792 ns (at most 0.04545), u_east1.ack_seq[8]$_DFF_P_/CLK at 0.5498, mean 0.7077
           fail slew/func/TT: 108.3 ps (at most 60), u_cfg_link.u_down_sync.stage1$_DFF_P_/CLK; 47 of 7180 pins over
           note: survivor 21 (all): rtl/ftx_fabric_slice.sv:74: u_slice7.ready_q stuck at 1 ...
           note: survivor 109 (control): rtl/ftx_packer.sv:48: bit 0 of a constant inverted in 'fifo_sop_dw[3*start+:3] <= 3'(dw)' ...

The crossings failure was the configuration's: an entry for shift mode, which sign-off
does not search. With it removed, ``signoff run --only crossings`` passes (5 of 5 items,
101 s). Every other failing item is a row of ``signoff/pending``. DRC and ``levels`` of
the top are still to be read; ``levels`` cannot pass while the partition's run fails.

cluster-route-6
---------------

The top again from its netlist, this time on the partition's routed views from the
start (so the layout carries the routed abstract), with three changes that the
cluster-route-5 sign-off called for.

*Grid at the partition edges.* The 537% drop sat on the whole first VDD rail above the
partitions (y = 257.04 um, every cell from x = 0.3 to 680.8 um), and a 105% drop on the
south channel's last VDD rail (y = 10.26 um). The rows stop 0.54 um from a partition
and the partition's grid keep-out had the same 0.54 um, so the M5 straps ended on those
rails and pdngen dropped their via stacks. The keep-out is now 0.27 um. The VSS
figure (2.56%, 17.9 mV at the channel's east end) came from rails that ran up to 8.7 um
of M1 and M2 past the last M5 strap; M5 now stands every 5.4 um, so no cell is more than
3.4 um of rail from a strap.

*Clock groups to the partitions' flops.* The tree builder left the partitions' clock
pins 73 ps apart at the tree stage and 108 ps apart once routed, and the top's own
registers 30 to 110 ps ahead of the partitions' flops. Read back on the routed top, the
tree stage's M5/M6 clock estimate was right to within 2 ps on average (spread 11.7 ps),
so the fix belongs in the tree stage. After the tree, ``balance_clock_groups``
(``flow/ftx_cluster/clock_report.tcl``) takes the latest group at the slow corner as the
target, a partition counting from its pin arrival plus the view's insertion delay, and
puts BUFx4 delay buffers ahead of each earlier partition's clock pin, the ungated tree's
root, both east register buffers and each of the 25 clock gates::

   clock_report: target 847.4 ps, the latest group (slow)
   clock_report: one BUFx4_ASAP7_75t_L ahead of a clock input adds 25.6 ps
   clock_report: u_port1      0 registers,  7 buffers ahead,  -8.8 ps from the target (-181.5 before)
   clock_report: clkbuf_east_north   96 registers,  8 buffers ahead,  -8.2 ps from the target (-212.5 before)
   clock_report: u_slice0_u_pin_gate_u_icg  272 registers,  7 buffers ahead, +10.5 ps from the target (-157.8 before)
   clock_report: 117 delay buffers in all

Every group ends within 20 ps of the target. A first version that targeted the latest
partition only left the slices' gates 2 and 3 and the configuration link's gate 43 to
65 ps late, since delay can only be added, and was stopped in the tree stage.

*Leaf clusters.* ``CTS_CLUSTER_DIAMETER = 40`` for the 108 ps clock slew at
``u_cfg_link.u_down_sync``, whose BUFx12 leaf drove 23 registers over 110 um.

Global routing ended with no overflow after two rounds of congestion iterations (the
router took the double-spacing rule off ``clknet_0_clk_east_south``). Its repair left
setup at +7.4 ps (``u_port0/dlp[14]``) and hold at -13.5 ps (``u_east6.dlp[13]``).

Detailed routing on 5 threads, beside the partition's, converged to no violation in
2 h 5 min (peak 8.5 GB):

==========  ===========
Pass        Violations
==========  ===========
0           10,670
1           1,116
2           634
3           9
4           0
==========  ===========

Stage times: placement 12 min 30 s of global placement, tree with the group balance and
repair 6 min 23 s, global routing with repair 27 min 15 s, detailed routing 2 h 5 min,
final report 5 min 50 s.

The flow's final report, on port-route-3's routed views and the extracted parasitics::

   u_east3.dlp[19]$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_L) 1553.03 1641.96  -88.93 (VIOLATED)
   u_port1/phy_credit (ftx_port)         487.91  448.50  -39.41 (VIOLATED)

The group balance held at the tree stage but not for the south east registers once
routed. The tree builder hung ``clkbuf_east_south`` (at x = 646 um in the south channel)
on ``clkbuf_leaf_8_clk_link`` in the north channel at (676.6, 258.1) um, so the first of
its four delay buffers is driven over about 280 um of wire::

   35.50 1296.33 ^ clkbuf_leaf_8_clk_link/Y (BUFx8_ASAP7_75t_L)
  113.57 1409.90 ^ clkbuf_east_south_delay11495/Y (BUFx4_ASAP7_75t_L)

At the slow corner the DLP registers then come about 180 ps ahead of the reference
register of the input budgets (``u_slice6/pin_entry[86]``, 828.9 ps), and at the fast
corner 60 ps after it, so hold repair put two HB4xp67 cells on each DLP input (230 ps at
the slow corner) and setup misses by up to 88.9 ps. The fix is a tap for each east
register buffer in its own channel before the tree is built. The phy_credit hold misses
(-39.4 ps at ``u_port1``) are the partition's input hold arc (172.7 ps at the fast
corner) against a top path of one buffer.

Sign-off of cluster-route-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first try read no parasitics for 75 nets: ``insert_buffer`` numbers a buffer and
its net with one counter, so the group balance's buffers and nets shared names, which
Verilator also rejected in the scan shift check. ``make cluster-net-names``
(``flow/lib/net_names.tcl``) renamed those nets in the final database and wrote its
netlist, DEF and SPEF again; the tree stage now names its nets apart.

``signoff run -j 8 signoff/ftx_cluster.toml --only ...`` on the renamed database with
port-route-4's routed views, leaving out DRC (hours at the top's size), and mutants,
coverage and bench, which CI runs on the frozen RTL (31 minutes)::

   SIGNOFF FAIL ftx_cluster (not signed off): 16 passed; failed: ir, slack, clocks, electrical, goals; open: macros
   fail setup/func/SS: -0.11454 ns (at least 0), rx_p3_dlp[19] to u_east3.dlp[19]$_SDFF_PN0_/D; 235 of 17076 endpoints miss
   fail hold/func/FF: -0.022078 ns (at least 0), phy_p1_credit to u_port1/phy_credit; 5 of 16972 endpoints miss
   fail port_skew/func/SS/clk_link: 0.072381 ns (at most 0.04545), u_east2.dlp[19]$_SDFF_PN0_/CLK at 0.7325, mean 0.8049; 256 of 2545 port registers over
   fail slew/func/TT: 114.31 ps (at most 60), rst_slice_n$_DFF_P_/CLK; 45 of 7180 pins over
   fail slew/func/SS: 4 pins over; worst wire18349/A 0.6308 ns (at most 0.32), wire18353/A 0.6109 ns (at most 0.32)
   fail lef/ftx_port: 12 differences from the LEF that the layout was made with

``goals`` fails only because the bench, which gives its figures, was left out of this
run. The ``ir`` and part of the ``slack`` and ``clocks`` failures are pending rows that
no longer match a failure, now removed. Static drop is 0.72% on VDD and 1.02% on VSS
(limit 2%).

The worst path of the first try's setup list was the link reset input into its
synchronizer (-98.6 ps): its input delay counted from the registers' mean arrival
(855 ps on this tree) under a bound that ignores clock latency. The reset inputs now
launch at their clock's own edge; ``--only slack,sdc,constrained,exceptions`` with that
change leaves setup at -114.5 ps on 233 endpoints, all of them DLP and fabric inputs,
and hold at -22.1 ps as before.

=====================================  ===================  ===================
Item                                   cluster-route-5      cluster-route-6
=====================================  ===================  ===================
setup, slow corner                     -82.9 ps, 124 ends   -114.5 ps, 233 ends
hold, fast corner                      -40.2 ps, 33 ends    -22.1 ps, 5 ends
hold, slow and typical corners         -8.4 / -12.5 ps      pass
static drop VDD / VSS                  537% / 2.56%         0.72% / 1.02%
port register skew SS / TT / FF        157.9 / 110.0 / 81.9 72.4 / pass / pass
clock slew at TT                       108.3 ps, 47 pins    114.3 ps, 45 pins
data slew                              pass                 630.8 ps, 4 pins
=====================================  ===================  ===================

Own checks on the third pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On port-route-4 and the renamed cluster-route-6 (the first flat run read the old netlist
and SPEF and failed its annotation check with 75 drivers unannotated)::

   scan shift: 0 of 4 chains failed                       (partition)
   scan shift: 0 of 35 chains failed                      (top)
   func   slow      -145.6      -20.6               22.4 FAIL
   FAIL  worst hold slack -38.7 ps                        (func, fast; inside the copies -0.2 ps)
   FAIL  worst hold slack -16.1 ps                        (shift, fast)
   pass  top: partition clock pins within 19.5 ps of their mean 488.6 ps (at most 35)
   pass  flat: 2072 port registers in the partitions within 33.1 ps of the mean arrival 750.4 ps (at most 105)
   pass  flat: 2544 port registers in the top within 88.8 ps of the mean arrival 750.4 ps (at most 105)
   pass  SLVT 25.0% of 291963 cells, whole cluster, each copy counted (at most 35%)

The clock-arrival targets, which failed on cluster-route-5 (52.9 and 125.6 ps), pass
after the group balance.

cluster-route-7
---------------

The top from synthesis again, on port-route-4's routed views, so that its floorplan uses
the current abstract, on 8 threads. Each change answers a finding of cluster-route-6.

* The south channel's east registers get a clock feed of their own: a BUFx16f
  (``clkfeed_east_south``) in the north channel above them, which the tree builder taps
  among the north channel's sinks, drives the crossing alone.
* The router treats a clock net that reaches register pins as a signal net, on M2 to M4.
  The tree stage now moves each leaf buffer that stands more than 10 um from its loads to
  their centre; 7 buffers of the ungated tree moved 15.0 to 54.6 um.
* The clock groups are balanced in rounds. The first tree of this run measured one
  buffer's delay ahead of the earliest group as 7.9 ps (it also unloaded the driver
  above), put 445 buffers in, and left every group 18 to 512 ps after the target, so that
  run was stopped. In rounds of four fifths of each gap at a nominal 25 ps a buffer, 96
  and then 42 buffers put every group within -11.0 to +11.5 ps of the target (908.5 ps
  at SS).
* M1 to M6 are blocked over the partition row. Blocked over the gaps alone, global
  routing crossed the row in the strips along the partitions' own side edges, outside
  their abstracts' obstructions, and M7 carried nothing; that global route was stopped.
  Blocked over the whole row, 2 um short of the partitions' pin edges, the crossings took
  M7 (2,157 of 506,707 in demand) with no overflow.
* After the flow's global-route repair, ``flow/ftx_cluster/clock_grt.tcl`` measures the
  groups again on global-route parasitics. The south east registers were now the latest
  group, and the others 44 to 79 ps ahead of them; 79 buffers in two rounds brought every
  group within -12.0 to +14.5 ps, and timing was repaired once more.

The tree stage ended at -0.2 ps of setup and -12.6 ps of hold (margins 20 and 10 ps). At
global route, the repair after the second balance left::

   final |  126 |  110 |  0 |  0 |  0 | -0.0% |   17.255 | ... | u_port5/phy_credit
   tns max 0.00
   wns max 0.00
   worst slack min -42.49

The hold repair spent 30 minutes on the DLP inputs into the south east registers at the
fast corner and stopped at -42.5 ps (RSZ-0064). Detailed routing converged to no
violation in 1 h 41 min (11,216 violations after pass 0, 1,131, 674, 6 and 0; peak
9.0 GB). The flow's final report on the extracted parasitics, with its own SDC::

   u_east7.dlp[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1672.28 1709.46  -37.18 (VIOLATED)
   u_slice0/pin_entry[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  971.78  958.73  -13.06 (VIOLATED)

Stage times: synthesis to placement 19 minutes, tree 6 min 44 s, global routing 61
minutes (36 of them the second balance and its repair), detailed routing 1 h 49 min,
fill, final report and GDS 8 minutes.

``signoff run -j 8 signoff/ftx_cluster.toml --only ...`` on port-route-4's routed views,
leaving out DRC (hours at the top's size) and mutants and coverage, which CI runs on the
frozen RTL, took 35 minutes::

   SIGNOFF FAIL ftx_cluster (not signed off): 21 passed; failed: macros, slack, levels; open: clocks, electrical
   fail setup/func/SS: -0.058389 ns (at least 0), rx_p7_dlp[4] to u_east7.dlp[4]$_SDFF_PN0_/D; 258 of 17076 endpoints miss, by 3.705 ns in all
   fail hold/func/FF: -0.031852 ns (at least 0), phy_p2_credit to u_port2/phy_credit; 171 of 16972 endpoints miss, by 0.4674 ns in all
   fail hold/func/TT: -0.013561 ns (at least 0), phy_p2_credit to u_port2/phy_credit; 8 of 16972 endpoints miss
   fail hold/func/SS: -0.004587 ns (at least 0), u_slice4/spill_valid$_SDFF_PN0_/QN to u_slice4/head_entry[89]$_DFF_P_/D; 4 of 16972 endpoints miss
   fail port_skew/func/SS/clk_link: 0.048954 ns (at most 0.04545), u_east2.dlp[25]$_SDFF_PN0_/CLK at 0.8666, mean 0.9156; 88 of 2545 port registers over
   fail slew/func/TT: 133.64 ps (at most 60), u_slice3/credits[2]$_SDFF_PN0_/CLK; 18 of 7180 pins over
   fail slew/func/SS: 59 pins over; worst wire11353/A 0.3742 ns (at most 0.32), wire11449/A 0.3664 ns (at most 0.32)
   fail pending/lef/ftx_port: nothing fails under the pending row ftx_cluster:macros:lef/ftx_port: remove the row
   fail ftx_port: build/signoff/ftx_port/report.json says FAIL

The abstract check now passes, since the floorplan was made on the current abstract, and
the stale row is removed. ``levels`` fails because the partition's own run fails. The
bench ran in this run, so ``goals`` passes. LVS, routing, gate-level simulation,
equivalence, crossings and IR drop (1.25% at worst, limit 2%) pass.

The long data net of cluster-route-6 now crosses on M7, and it is no longer the worst
slew, but every crossing of the row is now about 247 um of M7 without a repeater, and
59 pins read 320 to 374 ps of slew at the slow corner. A crossing needs a repeater
halfway, which needs rows in the gaps between partitions, and the floorplan keeps those
gaps free of cells. The south east registers came 49 ps ahead of the mean at SS once
extracted, although the second balance put their group at the target on global-route
parasitics, and the DLP inputs into them miss setup by up to 58 ps. The fast-corner hold
misses are the PHY credit inputs (8) and fabric inputs into the slices' pin registers
(162, -11.3 ps at worst).

=====================================  ===================  ===================
Item                                   cluster-route-6      cluster-route-7
=====================================  ===================  ===================
setup, slow corner                     -114.5 ps, 235 ends  -58.4 ps, 258 ends
hold, fast corner                      -22.1 ps, 5 ends     -31.9 ps, 171 ends
hold, typical and slow corners         pass                 -13.6 / -4.6 ps
port register skew SS / TT / FF        72.4 / pass / pass   49.0 / pass / pass
clock slew at TT                       114.3 ps, 45 pins    133.6 ps, 18 pins
data slew, slow corner                 630.8 ps, 4 pins     374.2 ps, 59 pins
partition abstract                     fail                 pass
static drop, worst rail                1.02%                1.25%
=====================================  ===================  ===================

Own checks on cluster-route-7 and port-route-4: the scan shift of the top passes (35
chains), and every target passes, the clock-arrival ones included::

   pass  flat: 2544 port registers in the top within 75.1 ps of the mean arrival 861.0 ps (at most 105; worst u_slice3/pin_entry[82]$_DFF_P_/CLK (fab_p3_data[82]))
   pass  SLVT 23.5% of 37826 cells, top (at most 35%)
   FAIL  worst setup slack -135.4 ps                     (flat, func, slow)
   FAIL  worst hold slack -46.7 ps                       (flat, func, slow)
   note  hold inside the partition copies 22.5 ps at worst      (slow; -0.2 ps at the fast corner)

The flat run's worst setup path is the top's port reset register into
``u_port7/port_rst_n``, through two HB4xp67 delay cells that the partition's own hold
repair put on its ``rst_n`` input (313 ps in the first): the partition's reset budget
(0 to 400 ps) and the top's long reset wire do not add up. Its worst hold path is a
fabric input into a slice's pin register (``fab_p0_data[218]``), -48.2 ps at the fast
corner. All four flat runs::

   func   slow      -135.4      -46.7               22.5 FAIL
   func   fast       146.6      -48.2               -0.2 FAIL
   shift  slow       378.2      -37.4               22.5 FAIL
   shift  fast       620.7      -25.3               -0.2 FAIL

Top DRC on cluster-route-7
--------------------------

Sign-off's DRC check alone (``--only drc``, -j 6) on cluster-route-7's GDS, merged with
port-route-4's partition GDS, ran beside the partition's ECO runs::

   PASS  drc          3 of 3 items passed, 7036 s
           note: the deck ran on 373 of the die's 1863 windows; --seed draws others
           note: 307787 markers lie in 16 rules that stock blocks break too, and are not judged

The deck ran on a sample of windows, which sign-off draws; the other 1,490 windows were
not checked. The top's GDS was merged again later with port-eco-3's partition GDS (below),
and the deck has not run on that merge.

cluster-eco-1 (stopped twice)
-----------------------------

An ECO of the routed top (``make cluster-eco``, ``flow/ftx_cluster/eco_top.tcl``, 6
threads) on the partition views of port-route-4, read in sta on cluster-route-7's
sign-off parasitics first:

* The south east registers came 28.3 ps before the mean of the top's registers at SS,
  8.7 ps after it at TT and 29.8 ps after it at FF: their clock crosses the partition
  row on 247 um of M7, a wire delay that does not scale with the corner. One BUFx4 ahead
  of ``clkbuf_east_south`` adds about 24 ps at SS and 14 ps at FF. At twice the width the
  crossing would lose 43 ps at every corner (and the four crossing signals' slew would
  drop from 366 and 374 ps to 205 and 228 ps at SS), but the kit's rules want each via
  as wide as its wire (see ``port_route.rst``), so the crossings stay as they are.
* Four leaves of the ungated register tree run 106 to 168 um along the north channel.
  ``u_slice3/credits[2]`` (133.6 ps of clock slew at TT) stands 110 um west of its leaf
  buffer and 4 um from u_slice3's other credit registers, and moves to their leaf;
  ``u_cfg_link.phase[3]`` moves to the leaf that ends 2 um from it; the four leaf buffers
  go from BUFx12 to BUFx24.
* Delay cells at the hold misses, slew repair (20 buffers, 3 cells resized) and setup
  repair to 5 ps (38 cells resized), with the four crossing signals kept from the
  repairs.

The flow's own figures before routing (the flow's constraints, which leave the scan
enable free and so count shift paths in every corner)::

   eco: routed run
   slow        -37.2     -887.6       77      -13.1     -531.9      147
   fast        155.1        0.0        0      -43.4    -3844.8      682
   hold cells: 858 delay cells in all
   eco: after eco_top.tcl
   slow        -14.6      -38.3        6        1.4        0.0        0
   fast        155.1        0.0        0      -30.7     -167.4        9

The nine fast misses left are the PHY credit inputs, whose setup at SS (5 to 20 ps) is
too short for a delay cell. 1,667 nets went to the router, and its first pass stopped
at 30% both times::

   [ERROR DRT-1231] Pin u_slice1/spill_entry\[148\]$_DFF_P_/SE does not have access point

once with the new cells where the legalizer put them, once with a free site kept on
either side of each new or resized cell (now in ``eco.tcl``). The pin's net is a
scan-enable branch; whether a delay cell went ahead of that pin, and what blocks its
access, has not been traced. The top is signed off as the flow routed it.

Sign-off of cluster-route-7 on port-eco-3's views
-------------------------------------------------

The top's copy of the partition views was taken from port-eco-3 (``make cluster-views
PORT_VARIANT=eco3``; the abstract is byte for byte port-route-4's), and the top's GDS
merged again with port-eco-3's partition GDS (``do-gds``). Sign-off without DRC, mutants
and coverage (``--only``, -j 6, 48 minutes, beside the partition's sign-off)::

   OPEN  electrical   7 of 13 items passed, 820 s
   OPEN  slack        23 of 30 items passed, 826 s
   OPEN  clocks       13 of 16 items passed, 2870 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ftx_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ftx_cluster (not signed off): 22 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt; not run: coverage, mutants, drc, faults, record

``levels`` ran at the start of the top's run, while the partition's sign-off of the same
GDS was still running; alone afterwards (``--only levels``) it passes::

   PASS  levels       1 of 1 items passed, 16 s

=====================================  ===================  ===================
Item                                   port-route-4 views   port-eco-3 views
=====================================  ===================  ===================
setup, slow corner                     -58.4 ps, 258 ends   -58.4 ps, 266 ends
hold, fast corner                      -31.9 ps, 171 ends   -16.2 ps, 169 ends
hold, typical / slow corner            -13.6 / -4.6 ps      -5.4 / -4.6 ps
port register skew SS / TT / FF        49.0 / pass / pass   49.0 / pass / pass
clock slew at TT                       133.6 ps, 18 pins    133.6 ps, 18 pins
data slew, slow corner                 374.2 ps, 59 pins    374.2 ps, 59 pins
levels                                 fail                 pass (alone)
=====================================  ===================  ===================

Hold at FF on the PHY credit inputs came from -31.9 to -16.2 ps with the partition's
slower ``phy_credit`` input path; at TT the credit inputs pass. The hold misses left at
FF are the credit inputs of five partitions, 97 fabric inputs into the slices' pin
registers and 62 paths inside slice 4 from its pin registers.

cluster-eco-2 and cluster-eco-3
-------------------------------

The same ECO again (6 threads), with two additions in ``eco.tcl`` for the top:

* every signal net of an instance that has a pin on a changed net is routed again
  (``ECO_REROUTE_INSTANCES``), and the nets of the pins named by earlier stops
  (``flow/ftx_cluster/eco_reroute_pins.txt``): 1,666 changed nets became 8,316;
* cluster-eco-3 only: after legalization the router's own pin access runs (6 minutes),
  and new or moved cells beside a pin left without an access point would move away
  (``ECO_PIN_ACCESS``). It found none::

     eco: pin access round 1, 0 pins without an access point:

cluster-eco-2 passed the first stop and ended its first pass with 7,356 violations,
then stopped in the third pass on another register pin, a data pin whose net was being
routed again::

   [ERROR DRT-1231] Pin u_slice0/pin_entry\[201\]$_DFF_P_/D does not have access point

cluster-eco-3 routed clean: 12,100, 1,379, 657, 23 and 0 violations in five passes
(1 h 33 min, 9.6 GB). Whether the pin access step or the extra net changed the router's
course is not known; the stop is not understood, and the same stop came in the
partition's kit update (``kit_update.rst``).

Sign-off of cluster-eco-3 (``signoff run -j 4 signoff/ftx_cluster.toml -D variant=eco``,
without DRC, mutants and coverage, 46 minutes beside the kit update's runs)::

   FAIL  slack        setup/func/SS -95.8 ps, u_east0.ack_seq[6] to u_port0/ack_seq[6], 274 endpoints;
                      hold/func/FF -18.4 ps, phy_p2_credit to u_port2/phy_credit, 9 endpoints; hold/func/SS -0.9 ps
   FAIL  clocks       slew/func/TT 82.6 ps at u_cfg_link.phase[3] CLK, 22 pins over (port skew passes at every corner)
   FAIL  electrical   slew/func/SS 20 pins over, _2493_/A at 549.5 ps; capacitance wire25205/Y 24.5 fF (at most 23.04)
   SIGNOFF FAIL ftx_cluster (not signed off): 23 passed; failed: slack, clocks, electrical

=====================================  ===================  ===================
Item                                   cluster-route-7      cluster-eco-3
=====================================  ===================  ===================
setup, slow corner                     -58.4 ps, 266 ends   -95.8 ps, 274 ends
hold, fast corner                      -16.2 ps, 169 ends   -18.4 ps, 9 ends
hold, typical / slow corner            -5.4 / -4.6 ps       pass / -0.9 ps
port register skew at SS               49.0 ps              pass
clock slew at TT                       133.6 ps, 18 pins    82.6 ps, 22 pins
data slew, slow corner                 374.2 ps, 59 pins    549.5 ps, 20 pins
=====================================  ===================  ===================

The one BUFx4 ahead of ``clkbuf_east_south`` brought the south east registers to the
mean, and the delay cells left only the PHY credit inputs short of hold at FF. The worst
setup path is new: slew repair buffered the ACK/NAK wire from ``u_east0`` to port 0 with
a delay cell (``wire25193``, HB1xp67, 170 ps and 369 ps of slew at SS), since the delay
cells are not on the ECO's dont-use list. With them kept from slew repair the ECO should
run again; the crossings' slew and the PHY credit window stay. The top's run of record
stays cluster-route-7.
