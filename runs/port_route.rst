Partition clock tree and routing at 909 ps
==========================================

These runs take ``ftx_port`` from the RTL of the last commit through synthesis,
placement, the clock tree (``flow/ftx_port/clock.tcl``), global and detailed routing,
fillers and the final report at both corners, on 8 threads (``make port-place
port-cts port-route port-final``). Slack is with propagated clocks, 5% OCV, 27 ps setup
and 8 ps hold uncertainty, and the port budgets counted from the mean clock arrival.
The final figures come from parasitics extracted from the routed layout, read into each
corner on its own.

Placement
---------

The new RTL placed as before::

   worst slack max -6.55
   tns max -29.59
   L     10639 cells   37.6%
   R     11361 cells   40.1%
   SL     6332 cells   22.3%
   28332 cells
   Design area 10013 um^2 53% utilization.

The worst paths are still the PHY output registers to the south pins, which the tree
and repair close later.

Why the trial tree needed 3,914 hold buffers
--------------------------------------------

We went through the trial's hold misses by endpoint before any repair. Three causes
account for nearly all of them.

*SRAM clocks on a register leaf.* fakeram asks 50 ps of hold on every input at every
corner, while a register's clock-to-Q at the fast corner is 20 to 30 ps. Hung on the
leaf net of their nearest register, the SRAMs were clocked level with (or after) the
address and write data registers, and every one of the 552 SRAM inputs missed hold::

   clock: u_ring.u_bank0_hi.u_sram at level 0 (clknet_leaf_21_clk_link_regs): input hold -84.7, read hold 251.4, read setup 276.3 ps
   clock: u_ring.u_bank1_hi.u_sram at level 0 (clknet_leaf_34_clk_link_regs): input hold -111.0, read hold 268.2, read setup 284.2 ps

The read side had over 200 ps of hold to spare, so the SRAM clock can come much
earlier. Each SRAM now gets a clock buffer of the tree's leaf type beside its pin, fed
from the tree net that many levels above the leaf that the inputs meet hold. The
script tries each level and prints the three slacks, so the choice can be read back::

   clock: u_ring.u_bank0_lo.u_sram at level 2 (clknet_2_2_0_clk_link_regs): input hold -6.5, read hold 130.1, read setup 542.6 ps
   clock: u_ring.u_bank0_lo.u_sram at level 3 (clknet_1_1_0_clk_link_regs): input hold 30.6, read hold 87.2, read setup 592.2 ps
   clock: u_ring.u_bank0_lo.u_sram clocked from clknet_1_1_0_clk_link_regs by sram_clock_u_ring_u_bank0_lo_u_sram

No SRAM input needs a hold buffer now, and the read paths gained 150 to 200 ps of setup.

*A delay buffer on the free register trunk.* The tree builder balanced the 104 clock
gates' subtrees against the free register tree with 13 delay buffers, and put one of
them, ``delaybuf_12_clk_link``, at the head of the free tree. The 1,582 free registers
then came 20 ps after the 4,733 gated ones at the fast corner, and the trial's
port budgets, counted from the mean, left the free input registers 40 to 60 ps of hold
short. The clock script measures both groups, and takes delay buffers off the later
group's trunk while each removes more than half the gap::

   clock: free registers +19.5 ps from the gated ones at the fast corner, +14.0 ps at the slow one
   clock: delaybuf_12_clk_link (21.5 ps) leaves the trunk
   clock: free registers +0.6 ps from the gated ones at the fast corner, -19.9 ps at the slow one

*Scan chains across leaf clusters.* The chains are stitched by location after global
placement, before any clock leaf exists, so neighbouring flops often sit on different
leaf buffers or behind different clock gates. With 10 to 20 ps of spread between
leaves, a QN-to-SI link with no logic misses hold whenever the capturing flop is the
later one. These links are now most of what is left.

``HOLD_SLACK_MARGIN`` went from 10 to 6 ps, the difference that flat timing of the
cluster showed, since 10 ps at both corners added a delay cell to many links that
met hold without it. The repair uses ``HB4xp67`` delay cells, which the dont-use list
allows.

===============================  ==============  ==============  ==============
Hold misses before repair        trial (fast)    cts-1 (fast)    cts-2 (fast)
===============================  ==============  ==============  ==============
SRAM inputs                      552 (leaf)      0               0
scan inputs                                      1,545           1,566
from input ports                                 328             309
other register inputs                            35              29
worst                                            -68.6 ps        -51.1 ps
delay cells added                3,914           5,009           3,728
hold after repair (fast)         -40 ps          -43.0 ps        -29.8 ps
===============================  ==============  ==============  ==============

cts-1 had the SRAM clocks moved and a 10 ps hold margin, cts-2 the delay buffer
removed as well and a 6 ps margin. The trial's split by endpoint was not kept.

Clock gate enables
------------------

Before repair the worst setup paths ended on the enables of the clock gates, up to
-164 ps (cts-1) and -132 ps (cts-2)::

   0* | ... | -132.293 | -10986.1 | -3521.8 | 189 | u_packer.u_output_gate.u_icg/ENA

A gate's clock pin is reached about 150 ps before the registers it feeds, so its enable
has that much less of the cycle. Repair closed them by sizing and Vt swaps (128
instances, 113 of them to a faster Vt) with two buffers.

Global route
------------

Global routing on M2 to M6 found no overflow, and its repair with global-route
parasitics left setup met and the input registers of the ACK/NAK port short of hold::

   M2              345465        114644           33.19%             0 /  0 /  0
   M3              486252        204815           42.12%             0 /  0 /  0
   Total          1929846        457959           23.73%             0 /  0 /  0
   final |  0 |  62 |  1 | 0 | 1 | +0.0% |   0.036 | ... | u_packer.u_beat_gate.u_icg/ENA
   final |  0 | 290 |  0 | +0.3% | -36.856 | -417.104 | ack_seq_q[8]$_SDFF_PN0_/D
   [INFO ANT-0002] Found 0 net violations.

``ack_seq_q``, ``ack_nak_q`` and ``ack_valid_q`` are reached by the tree about 60 ps
after the mean at the fast corner (259 ps against 193 ps) and 46 ps after it at the slow
corner, so their inputs, with a minimum delay of 0 from the mean, need more delay than
their 86 ps of setup slack can give at the slow corner. Repair stops there
(RSZ-0064). The fix is in the tree, not in the data path: port registers that lie more
than about 20 ps after the mean should move to their leaf's parent net in
``clock.tcl``, which also keeps them within the sign-off bound of 30 ps from the mean.

=======================  ============  ============  ============  ============
Stage                    Setup WNS     Hold WNS      Cells         Runtime
                         (slow)        (fast)
=======================  ============  ============  ============  ============
synthesis                                            26,774        2 min 15 s
placement                -6.6 ps                     28,332        7 min
clock tree, repaired     +0.3 ps       -29.8 ps      about 33,200  7 min 17 s
global route, repaired   +0.04 ps      -36.9 ps      about 33,500  9 min 12 s
=======================  ============  ============  ============  ============

Utilization was 53% after placement, with SLVT at 22.3% of cells. Counts after the tree
include the 3,728 delay cells of cts-2 and 290 more at global route.

Detailed route
--------------

Detailed routing did not converge in the time given. Its first pass took 22 minutes and
left 12,173 violations::

   [INFO DRT-0199]   Number of violations = 12173.
   [INFO DRT-0195] Start 1st optimization iteration.

Where they lie is not known yet, because the router writes its report only every fifth
pass. The 4,000 delay cells and the 552 SRAM pins on M4 along the stack faces are the
first places to look.

Not run: fillers, the final report, GDS, the routed views and sign-off. The scan
chains are not yet ordered by clock leaf, which would remove most of the 1,566 scan
hold misses.

port-cts-3 and port-route-2
---------------------------

The RTL of commit a105eac (packer beat registers as packed arrays, checks that wait for
a reset) from synthesis, with three changes to the tree script and one to global
routing:

* the chains are reordered after the tree in runs of one leaf net
  (``flow/lib/scan_leaf_order.tcl``), keeping each chain's flops, head and tail;
* free port registers more than 20 ps from the mean clock arrival get a clock buffer
  fed from the tree level nearest the mean (``flow/ftx_port/port_registers.tcl``);
* global routing keeps half of M2 and 35% of M3 for pin access
  (``flow/ftx_port/global_route.tcl``), since the first detailed route's violations
  lay almost all on M2 and M3.

::

   scan_leaf_order: chain 0, 1578 flops on 210 leaf nets, leaf changes 1250 before and 209 after
   scan_leaf_order: chain 3, 1579 flops on 185 leaf nets, leaf changes 1341 before and 184 after
   port registers: 2 groups moved, 32 gated registers off the mean left as they are
   Hold before repair
   fast      413 hold endpoints under 0 ps
             117  scan input       worst   -55.1 ps
             285  from input port  worst   -40.3 ps
   After repair
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow          1.0        0.0        0       12.2        0.0        0
   fast         49.3        0.0        0      -15.2     -126.2       11
   hold HB4xp67_ASAP7_75t_R                        716

Scan hold misses before repair fell from 1,566 to 117, and delay cells from 3,728 to
716. The 11 hold misses left at the tree are the ACK/NAK input registers. Global
routing had no overflow, 0 antenna violations, and its repair ended with setup met
(+0.9 ps) and those registers 30.5 ps short of hold::

   final |  1 | 136 | 3 | 0 | 5 | +0.0% |   0.925 | ... | phy_data[218]
   final |  0 |   2 |   0 | +0.4% | -30.470 | -467.088 | ack_nak_q$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO ANT-0002] Found 0 net violations.

Their minimum input delay was 0 from the mean clock, which no delay cell could meet
within their setup slack. The partition's budget now asks 40 ps of the top on the
ACK/NAK and DLP inputs (commit 07fe726, Budgets in the specification); the top can add
delay on its trunks. This run was built before that change, so its repair still chased
them.

Detailed routing on 8 threads converged where port-route-1 had not:

==========  ===========  ==========
Pass        Violations   Time
==========  ===========  ==========
0           10,194       20 min 53 s
1           1,399        31 min 10 s
2           847          18 min
3           39           10 min 22 s
4           4            2 min 22 s
5 and on    3            about 1 min each
==========  ===========  ==========

The router went on through its later passes with three violations left, metal spacing on
M1, M4 and M5, and ended with them after 2 h 12 min (peak 16.2 GB)::

   [INFO DRT-0199]   Number of violations = 3.
   Elapsed time: 2:12:40[h:]min:sec. CPU time: user 51411.05 sys 892.13 (657%). Peak memory: 16237032KB.

The next run should stop the router once it stalls (``DETAILED_ROUTE_END_ITERATION``)
and mend the last spacing errors in a scripted ECO on the routed database.

Final report and sign-off
-------------------------

Fill, the final report with parasitics extracted per corner, and the GDS took 6
minutes. The flow's report (its SDC still with the 0 ps minimum on the ACK/NAK inputs)::

   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow        -23.1     -116.6       13        6.6        0.0        0
   fast         47.5        0.0        0      -22.2     -237.8       27
   L     11424 cells   37.8%
   R     11325 cells   37.5%
   SL     7444 cells   24.7%
   30193 cells
   Design area 10490 um^2 55% utilization.
   hold HB4xp67_ASAP7_75t_R                       1090

The worst setup paths run from the arbiter's beat counter to the stamp's CRC term
registers, ten levels. The views were written from the routed database one corner a
session. ``signoff run signoff/ftx_port.toml --record`` (23 minutes on 8 threads)::

   FAIL  electrical   8 of 13 items passed
   FAIL  slack        31 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   FAIL  routing      5 of 7 items passed
   FAIL  ir           0 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=-0.023105 hold_slack_ns=-0.022121 power_mw=39.098 ...
   SIGNOFF FAIL ftx_port (not signed off): 23 passed; failed: routing, ir, slack, electrical

Each failing item is a row of ``signoff/pending`` with its figure: setup -23.1 ps on 13
CRC term registers and -2.5 ps at one PHY output; hold -1.2 ps at one ingress register
in func and -22.1 ps on the ACK/NAK inputs in shift, whose shift constraints still have
the 0 ps minimum; slew over 320 ps on 19 pins, most of them long scan links; no port
buffer on scan_out; three spacing errors; static drop of 0.69% (VDD) and 0.72% (VSS)
against 0.5%, at a clock buffer in the logic column. The rtl check compared the layout
with the frozen RTL (commit dfe7789) and passed. The scan chains of the routed database
shift (``make scan-shift-port``: 1,578, 1,579, 1,579 and 1,579 stages).

port-route-3
------------

The whole partition again from the RTL of the frozen commit, on a fresh machine, with
the changes that port-route-2's sign-off called for:

* ``shift.sdc`` gives the ACK/NAK and DLP inputs func's 40 ps minimum;
* the stacked SRAMs stand four rows apart (the upper one's ``rdata[0]`` pin broke M4
  spacing to the lower one's edge): stacks from 43.776 to 127.776 um and from 128.832 to
  212.832 um;
* M5 straps every 2.7 um instead of 5.4 um, against the static drop;
* setup margin 20 ps, hold margin 9 ps and slew margin 20% in every repair, since
  port-route-2 lost 24 ps of setup and 52 ps of slew between global routing and
  extraction;
* a port buffer at each ``scan_out`` (``flow/lib/scan_stitch.tcl``), kept by the leaf
  reorder;
* the detailed router ends after pass 10;
* an input register more than 80 um from its pin moves to the pin, with the cells
  between them, before the tree (``flow/ftx_port/input_registers.tcl``).

The last was added after a first tree on this placement, which missed setup by 34.4 ps
at ``phy_credit_q``: the placer had taken that register to the credit counter's loads
at the north end, 222 um from its south pin, and the pin's budget leaves about 185 ps
after the pin. Moved, the register lies at its pin and its output has a full cycle::

   input registers: phy_credit_q$_SDFF_PN0_ and 3 cells moved to phy_credit, 225.6 um away
   After repair
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow         19.1        0.0        0        3.0        0.0        0
   fast         57.8        0.0        0       -9.8      -14.3        2
   hold HB4xp67_ASAP7_75t_R                       1206

Global routing had no overflow; its setup repair ended at +19.6 ps, but its hold repair
stopped after 6 buffers at -36.8 ps (``ack_nak_q``), where the tree stage's estimate had
shown +15.3 ps::

   Total          1685360        519221           30.81%             0 /  0 /  0
   final | 0 | 443 | 22 | 2 | 14 | +0.1% |  19.603 | ... | phy_data[229]
   final | 1 |   6 |  0 | +0.7% | -36.758 | -347.112 | ack_nak_q$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The partition sets no lowest clock layer, so global routing may take clock wires down to
M2 and M3, whose resistance the tree's M5 estimate does not see; the next run from the
tree should set ``MIN_CLK_ROUTING_LAYER``. That was left for the routed database's ECO
here, since it would have cost another detailed route.

Detailed routing on 8 threads ended with no violation in 1 h 59 min (peak 16.6 GB). The
first passes found more violations than port-route-2 (the M5 straps at half the pitch
drop twice as many via stacks through M3 and M4):

==========  ===========
Pass        Violations
==========  ===========
0           11,404
1           1,909
2           1,509
3           55
4           16
5, 6        11
7           0
==========  ===========

The flow's final report on the extracted parasitics, each corner read on its own::

   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow         10.0        0.0        0        7.5        0.0        0
   fast         60.4        0.0        0      -18.0      -88.4       14
   fast       14 hold endpoints under 0 ps
              11  from input port  worst   -18.0 ps
               3  register input   worst    -4.3 ps
   L     11196 cells   35.3%
   R     12540 cells   39.6%
   SL     7970 cells   25.1%
   31706 cells
   Design area 10644 um^2 56% utilization.
   hold HB4xp67_ASAP7_75t_R                       1972

Setup is met at every corner; the worst setup paths are now port inputs (``ack_seq[8]``
+10.0 ps, ``in_data`` into the ingress registers), and the CRC term registers that
failed in port-route-2 are off the list. Hold misses 14 endpoints at the fast corner,
for the ECO.

Stage times on 8 threads: synthesis 2 min 44 s, placement about 8 minutes, tree with
repair 17 min, global routing with repair 18 min 23 s, detailed routing 1 h 59 min, fill
and final report 6 minutes.

ECO on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-eco`` (``flow/lib/eco.tcl``) read the routed database with its extracted
parasitics at each corner, repaired slew, setup and hold, legalized only the new and
resized cells, and took the wires off the 312 nets whose pins changed::

   eco: routed run
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow         10.0        0.0        0        7.5        0.0        0
   fast         60.4        0.0        0      -18.0      -88.4       14
   [INFO RSZ-0038] Inserted 29 buffers in 25 nets.
   [INFO RSZ-0046] Found 118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 119 hold buffers.
   eco: 312 nets to route again

Its first try stopped at the legality check, since the repairs' new cells had been
locked with the rest; the script now locks only cells that stand as they stood. The
detailed router then treated the whole partition again: pass 0 took 25 minutes and left
1,193 violations, pass 1 another 25 minutes and 567, on a machine shared with the top's
ECO and a CI run. It was stopped there for time, so the partition's sign-off below is
of the routed database before the ECO (variant ``base``), and ``signoff/ftx_port.toml``
names it. The ECO's router needs the routed run's guides, or a smaller window, before
it can serve as the last stage.

port-route-4
------------

port-route-3's sign-off failed port register skew (66.8 ps against 45.45, 158 of 621
port registers over), hold on the ACK/NAK inputs (-26.6 ps at FF) and one scan slew.
We read the routed tree back against the tree stage's estimate, stage by stage, with
the extracted SPEF at the slow corner (scripts run by hand, not kept). The clock nets
were on M4 and M5 as the platform's ``MIN_CLK_ROUTING_LAYER`` asks; the M2 and M3
lengths in the DEF are the pin stubs. The difference lay in the free register tree,
whose upper nets are 120 to 180 um long:

=================================  ==========  ==========  ==========
Clock buffer input (slow)          estimate    extracted   difference
=================================  ==========  ==========  ==========
``clkbuf_0_clk_link_regs``         119.9       122.1       +2.3
``clkbuf_1_1_0_clk_link_regs``     165.3       176.6       +11.3
``clkbuf_2_2_0_clk_link_regs``     220.1       240.1       +20.0
``clkbuf_3_5__f_clk_link_regs``    284.5       306.4       +21.9
77 free leaf buffers, mean         \-          \-          +17.9
26 clock gates, mean               \-          \-          -6.1
=================================  ==========  ==========  ==========

So the free registers came about 24 ps later against the gated ones than the tree stage
had seen, and the port-register step, which had placed the free port registers within
20 ps of the mean, left the ingress input registers 25 to 69 ps after it once routed.
Read back on the same tree, a clock wire of 32 ohm/um and 0.165 fF/um put free leaves and
clock gates within 7 ps of each other (free -11.6, gates -18.1 ps, spread 5.4 ps).

A first try built the whole tree with that figure. The tree came out different, with
703 setup and 691 hold misses before repair (scan links -81.7 ps at the fast corner,
against port-route-3's 394 and 454), and hold repair stalled; it was stopped in the tree
stage. The run kept here builds and repairs the tree with M5's figure, which gives
port-route-3's tree again, and the port-register step alone reads arrivals with the
extracted figure. It moved 20 groups, among them all of the ingress input registers.
The slew margin went from 20% to 30% for the scan link that read 336.8 ps.

The tree stage's repair ended at +20.0 ps of setup and -17.6 ps of hold at
``ack_seq_q[7]``; global routing had no overflow, and its repair left setup at +18.5 ps
and hold at -39.7 ps on the same register, after adding one buffer (RSZ-0064), while
the path kept 100 ps of setup slack on the tree stage's estimate::

   Total          1685354        520647           30.89%             0 /  0 /  0
   final | 0 | 555 | 30 | 2 | 21 | +0.1% |   18.461 | ... | phy_data[214]
   final | 4 |   1 |  0 | +0.7% | -39.739 | -446.189 | ack_seq_q[7]$_SDFF_PN0_/D
   ack_seq_q[7] hold -17.398666 setup 100.869423

Detailed routing on 10 threads, beside the top's on 5, converged to no violation in
1 h 50 min (peak 17.3 GB): 11,606 violations after pass 0, 2,000, 1,480, 46, then 3 for
two passes and 0. The flow's final report on the extracted parasitics::

   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow          1.7        0.0        0       11.5        0.0        0
   fast         56.7        0.0        0      -21.7     -169.7       13
   fast       13 hold endpoints under 0 ps
              11  from input port  worst   -21.7 ps
               2  register input   worst    -0.2 ps
   32190 cells
   Design area 10693 um^2 56% utilization.
   hold HB4xp67_ASAP7_75t_R                       2245

The worst setup paths are now the ingress input registers (``in_data[173]``, +1.7 ps),
which the port-register step took 20 to 40 ps earlier, as intended.

Stage times: tree with repair 24 min, global routing with repair 21 min 53 s, detailed
routing 1 h 50 min, fill and final report 4 minutes (the machine shared with the top's
router).

ECO
~~~

``make port-eco`` now puts delay cells at the hold misses (``flow/lib/hold_cells.tcl``)
and runs no other repair. Tried first on port-route-3's routed database, 15 cells took
hold from -18.0 to +0.4 ps. On port-route-4::

   hold cells: round 1, 13 cells
   hold cells: round 2, 9 cells
   hold cells: 22 delay cells in all
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow          1.7        0.0        0       19.5        0.0        0
   fast         56.7        0.0        0        0.8        0.0        0
   eco: 35 nets to route again

The detailed router again went over the whole partition: pass 0 took 22 minutes on 10
threads and left 559 violations, and pass 1 was still at 558 after 7 minutes. Where the
violations lie was not read (the router writes its report only every fifth pass); the
new cells stand where fillers stood, among routed wires, which is the first place to
look. That ECO was left running at low priority, and the partition's sign-off below is of
the flow's routed database (variant ``base``).

Sign-off of port-route-4
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 6 signoff/ftx_port.toml --record`` on the flow's routed database
(variant ``base``), 32 minutes beside the top's run::

   SIGNOFF FAIL ftx_port (not signed off): 24 passed; failed: slack, clocks, electrical
   fail hold/func/FF: -0.027163 ns (at least 0), ack_seq[7] to ack_seq_q[7]$_SDFF_PN0_/D; 13 of 13285 endpoints miss
   fail hold/func/TT: -0.013851 ns (at least 0), ack_seq[7] to ack_seq_q[7]$_SDFF_PN0_/D; 10 of 13285 endpoints miss
   fail port_skew/func/TT/clk_link: 0.05228 ns (at most 0.04545), u_ingress.in_credit$_SDFF_PN0_/CLK at 0.2923, mean 0.24; 135 of 621 port registers over
   fail port_skew/func/FF/clk_link: 0.057481 ns (at most 0.04545), u_ingress.in_credit$_SDFF_PN0_/CLK at 0.2578, mean 0.2003; 145 of 621 port registers over
   fail pending/slew/func/SS: nothing fails under the pending row ftx_port:electrical:slew/func/SS: remove the row

=====================================  ===================  ===================
Item                                   port-route-3         port-route-4
=====================================  ===================  ===================
setup, worst corner                    +19.2 ps             +10.1 ps (SS)
hold, slow corner                      -2.4 ps              +6.0 ps
hold, fast corner                      -26.6 ps, 14 ends    -27.2 ps, 13 ends
port register skew, SS / TT / FF       66.8 / 67.0 / 65.9   pass / 52.3 / 57.5
port registers over, SS / TT / FF      140 / 158 / 158      0 / 135 / 145
slew                                   336.8 ps (one pin)   pass
=====================================  ===================  ===================

The electrical check failed only on the pending rows that no longer match a failure,
which are now removed. Routing, DRC, LVS, IR drop, equivalence, gate-level simulation,
crossings, coverage and mutants pass.

ECO runs on port-route-4
------------------------

The ECO stage again, on port-route-4's routed database, this time stopping the detailed
router after its first pass to read what it reports. The 22 delay cells of the earlier
run went in as before, and the router, on 6 threads, took 24 minutes for the pass::

   eco: 35 nets to route again
   [INFO DRT-0199]   Number of violations = 559.
       553 violation type: Metal Spacing
         6 violation type: Short

The spacing markers lie all over the partition, between clock nets that the ECO did not
touch (clock-gate outputs and the first levels of the tree) and the VDD and VSS rails.
The same wires passed sign-off's routing check in port-route-4, which runs the router's
checker afresh. We read the router's source: on a database that already has wires, its
passes 0 to 2 keep every wired net as it is and route only the nets without wires, and
every pass still visits the whole block, which is why a pass costs as much as in the
full run. The six shorts are real. Four lie beside the new cells at the partition's
north-east corner, where the ACK/NAK input registers stand, between two delay-cell nets
and the wires of their neighbours. The other two lie on the new route of one rerouted
net.

Two findings of this run stand:

* The abstract written from the ECO database is identical to port-route-4's, so an ECO
  of this size leaves the top's floorplan valid.
* The final report read 21 nets without parasitics (``pin hold_eco9824:10 not found``),
  because ``insert_buffer`` had given each delay cell and its net the same name. The nets
  are now named ``hold_eco_net*``, and ``make port-eco`` ends with ``flow/lib/net_names.tcl``.
  The final report of this database read hold +0.8 ps at the fast corner and +19.4 ps at
  the slow one, without those 21 nets.

A second attempt took both nets of each short off and ran the router's first pass again.
That made it worse: 9 nets rerouted gave 1,167 markers and 28 nets in shorts, so the
rounds were dropped from ``eco.tcl``. A third attempt with the router's full ten passes
was stopped in its second pass, after 66 minutes, to give the top's detailed route the
cores. None of these databases was signed off. The partition's signed database is still
port-route-4 (variant ``base``), and ``make port-eco`` runs the full passes.

ECO rounds on port-route-4 (port-eco-1 to port-eco-3)
------------------------------------------------------

Three ECO rounds on the routed partition, each on the database of the one before
(``make port-eco``, ``port-eco2``, ``port-eco3``; ``flow/lib/eco.tcl`` with the edits in
``flow/ftx_port/eco_clock.tcl``, ``eco_round2.tcl`` and ``eco_round3.tcl``), 8 threads.

Cause of the port skew and of the ACK/NAK hold. Clock arrivals at the 621 port
registers, read in sta on port-route-4's sign-off parasitics at each corner, against
the mean of all registers: the registers on the eight leaf buffers fed from
``clknet_2_3_0_clk_link_regs`` (the ingress data inputs, ``in_credit`` and the ACK/NAK
inputs) came 49.2 / 58.1 / 63.8 ps after the mean at SS / TT / FF (sign-off's own mean
reads about 6 ps less). That net runs from ``clkbuf_2_3_0`` about 60 um north to the
eight leaf buffers, with 22 fF of pins at its far end::

   Fanout   Cap  Slew  Delay   Time  (FF)
       10  48.4  16.6   64.8  203.2 ^ clkbuf_2_3_0_clk_link_regs/Y
                111.8   33.3        ^ port_clock_clknet_leaf_36_clk_link_regs/A   (wire)
       22  15.5  16.4   26.8  277.1 ^ port_clock_clknet_leaf_36_clk_link_regs/Y

Its wire delay does not shrink with the corner as the gated subtrees' cell delays do, so
the group drifts later towards FF. With the net's resistance halved in those
parasitics, the group came 21 ps earlier at every corner.

Attempts that were stopped:

* The net at twice the width (a non-default rule on M4 to M6): the router's first pass
  ended with 542 markers, 289 of them rect-only on M4 and M5; the kit's rules want each
  via as wide as its wire (V4.M5.AUX.2 and the like). Stopped.
* The widened net's estimate read as a SPEF of that net alone (``read_spef
  -increment``): every other net of the session lost its parasitics (33,064
  unannotated drivers), and the delay-cell step found 500 hold misses a round. Stopped
  in that step; the estimate and the rule were dropped.

port-eco-1 (``eco_clock.tcl``). Placement estimates of the alternatives, as differences
against the same estimate of port-route-4 (``in_credit``, SS / FF): an LVT repeater at
the leaf buffers' centre +2.7 / -8.0 ps; an SLVT repeater with the leaf buffers in SLVT
-8.8 / -12.2 ps; with ``clkbuf_2_3_0`` in SLVT as well -18.3 / -15.8 ps; a repeater fed
from ``clknet_1_1_0`` came later. The last was built: an SLVT ``BUFx24`` repeater, nine clock buffers to SLVT
(same footprint and pins), 5 delay cells, 105 threshold-voltage swaps of the setup
repair (5 ps margin). The ECO stage now keeps the wires and places of cells swapped to
another threshold voltage (their LEF geometry is the same), and clears the tree's
doubled-spacing rule from nets that keep their wires: on port-route-4 that rule, read
back onto routed clock nets, had given 553 spacing markers in the first pass. 222 nets
routed again::

   [INFO DRT-0199]   Number of violations = 196.    (pass 0, 11 min 14 s)
   [INFO DRT-0199]   Number of violations = 1.      (pass 1, 12 min 46 s)
   [INFO DRT-0199]   Number of violations = 0.      (pass 2)
   [INFO DRT-0267] cpu time = 02:28:11, elapsed time = 00:24:04, memory = 13872.20 (MB), peak = 15863.62 (MB)

Read in sta with the functional constraints on the extracted result: ``in_credit``
+34.2 / +43.8 / +51.2 ps after the mean at SS / TT / FF, hold at FF -13.0 ps (the ACK/NAK
inputs, whose delay cells the step had judged on estimated parasitics), setup at SS
-7.0 ps (three ``u_ingress.head_framing`` registers).

port-eco-2 (``eco_round2.tcl``): ``clkbuf_1_1_0`` to SLVT (-3.0 ps at FF read the same
way), 5 delay cells, 4 cells resized by the setup repair, 16 nets routed again (pass 0
35 markers, 9 min 53 s; pass 1 1; done in 21 min 21 s). The run stopped after writing its
database, on a change to ``eco.tcl`` made while it ran (openroad reads its script as it
goes); fill, final report and GDS ran from that database. Sign-off's ``slack`` and
``clocks`` on it (``--only``): setup met at every corner; hold at FF -5.5 ps on six
endpoints (``ack_seq_q[0]`` worst, ``phy_credit_q`` -1.3 ps), where the flow's own figures
read -0.5 ps.

port-eco-3 (``eco_round3.tcl``): delay cells at every endpoint under 8 ps in the flow's
figures (20 cells), and the input path of ``phy_credit_q`` to slower threshold voltages
(its two input buffers LVT to RVT, its AND gate SLVT to LVT), chosen in sta on
port-eco-2: hold at FF +2.3 ps and setup at SS 10.4 ps for the buffers alone, all three
to RVT cost 24.5 ps of setup at SS in the flow's figures.
20 delay cells, the three swaps, 40 nets routed again (pass 0 18 markers, pass 1 one,
pass 2 none). The flow's final report, with its own constraints::

   Slack at each corner, extracted
   corner  setup WNS  setup TNS   misses   hold WNS   hold TNS   misses
   slow         -1.8       -1.8        1       19.1        0.0        0
   fast         55.4        0.0        0        8.0        0.0        0

Sign-off of port-eco-3 (``signoff run -j 8 signoff/ftx_port.toml -D variant=eco3
--record``, 28 minutes), with the six partition rows taken out of ``signoff/pending``
since nothing failed under them any more::

   PASS  slack        36 of 36 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 818 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  mutants      2 of 2 items passed, 1675 s
   SIGNOFF PASS ftx_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===================  ===================
Item                                   port-route-4         port-eco-3
=====================================  ===================  ===================
setup, worst corner                    +10.1 ps (SS)        +7.2 ps (SS, phy_credit)
hold, fast corner                      -27.2 ps, 13 ends    +3.3 ps (phy_credit)
hold, typical corner                   -13.9 ps, 10 ends    +13.6 ps
port register skew, SS / TT / FF       44.0 / 52.3 / 57.5  27.2 / 36.8 / 45.3
static drop, VDD / VSS                 pass                 0.31% / 0.26%
=====================================  ===================  ===================

The margins are thin: port register skew at FF is 45.31 ps against 45.45 (``ack_nak_q``
the latest), hold at FF +3.3 ps and setup at SS +7.2 ps, both on ``phy_credit_q``. The
deck ran on 45 of the partition's 225 windows, which sign-off draws. The abstract written
from port-eco-3 is identical to port-route-4's, so the top's floorplan and routing stand.
port-eco-1 and port-eco-2 ran before the free site beside new cells was added to
``eco.tcl``; ``make port-eco`` and ``port-eco2`` run them without it (Rebuild to the
signed partition, below).

Own checks on port-eco-3: the scan shift through its four chains passes, every SRAM
chip enable low, and ``make targets`` passes in full (SLVT 25.4% of 32,221 cells; port
registers within 11.0 ps of their copy's mean latency at SS, 19.9 ps at FF). Flat timing
with cluster-route-7 (``make flat-timing``)::

   func   slow      -143.3      -46.5               22.1 FAIL
   func   fast       129.7      -33.1                8.0 FAIL
   shift  slow       378.2      -38.0               22.1 FAIL
   shift  fast       620.7      -11.1                8.0 FAIL

The worst flat setup path is the ACK/NAK trunk into ``u_port1/ack_seq_q[7]``, then the
top's port reset register into ``u_port7/port_rst_n`` (-136.9 ps); the worst flat hold
at FF is ``phy_credit`` of port 2 (-33.1 ps). Hold inside the copies is +8.0 ps at FF,
against +3.3 ps in the partition's own sign-off.

Rebuild on a new machine
------------------------

The build folder was lost with the machine, so the partition was built again from the
committed flow (``make port-place``, then ``make port-cts``, 8 and 10 threads as the runs
of record). The tree did not come out as port-route-4's::

   port registers: 21 groups moved, 32 gated registers off the mean left as they are
   final |  1 | 408 | 26 | 7 | 5 | +0.1% |  12.553 | -8855.0 | 0.0 | 1 | phy_data[2]
   final |  2 | 474 |  0 | +1.7% | -19.365 | -150.587 | ack_valid_q$_SDFF_PN0_/D

port-route-4 kept port-route-3's placement, which had been repaired at a 20% slew
margin; the margin rose to 30% for the later stages before port-route-4 ran, and the
committed flow placed at 30% (26 buffers in 12 nets, against 10 in 5 at 20%). Placed
again at 20% on 8 threads and with the tree on 10, the rebuild gave port-route-3's
input register move and port-route-4's tree to the last digit::

   input registers: phy_credit_q$_SDFF_PN0_ and 3 cells moved to phy_credit, 225.6 um away
   port registers: 20 groups moved, 32 gated registers off the mean left as they are
   final |  1 | 402 | 22 | 4 | 7 | +0.0% |  20.004 | -8795.5 | 0.0 | 0 | phy_data[218]
   final |  1 |   3 |  0 | +1.5% | -17.636 | -144.473 | ack_seq_q[7]$_SDFF_PN0_/D
   hold HB4xp67_ASAP7_75t_R                       1552

The flow now repairs placement at 20% (``flow/ftx_port/place_margin.tcl``) and pins the
thread count of every step of a run of record in the Makefiles (placement 8, tree and
routing 10, the ECO rounds 8; the update rounds 8, 8, 6, 6, 4, 4; the top's flow 8, its
ECO 4, its update 6). Two more settings came in with port-eco-3 and would have changed a
rebuild of the rounds before it: the free site beside new cells and the small buffer for
hold misses under 10 ps. ``make port-eco`` and ``port-eco2`` now run without them.

Global routing of the rebuilt tree was started and stopped for time in that pass. Tree
stage: 22 min 23 s (first try) and 29 min (the reproduced one, beside the first try's
routing); placement 17 to 20 minutes.

Rebuild to the signed partition
-------------------------------

On the next machine, again with an empty build folder, the whole chain ran from the
committed flow in one go (``make port-place``, ``port-cts``, ``port-route``,
``port-final``, ``port-eco``, ``port-eco2``, ``port-eco3``, ``port-views``, at the thread
counts pinned in the Makefile), with the top's flow starting beside it once the routed
run existed. Each step gave its run of record's figures:

=================  =======================================  ================  ========
Step               Figures equal to the run of record       Time              Peak
=================  =======================================  ================  ========
placement          (through the tree's figures)             6 min 40 s        1.2 GB
tree               225.6 um input register move, 20         8 min 0 s         1.2 GB
                   groups, +20.004 / -17.636 ps, 1,552
                   delay cells
routing            global route 520,647 of 1,685,354,       44 min 29 s       17.3 GB
                   +18.461 / -39.739 ps; detailed route
                   11,606, 2,000, 1,480, 46, 3, 3, 0
final report       slow +1.7 / +11.5, fast +56.7 /          3 min 3 s         2.3 GB
                   -21.7 ps, 32,190 cells, 2,245 delay
                   cells
port-eco           5 delay cells, 222 nets routed           16 min 56 s       16.3 GB
                   again, 196, 1, 0 markers
port-eco2          5 delay cells, 16 nets, 35 markers       23 min 6 s        16.5 GB
port-eco3          20 delay cells, 40 nets, 18 markers;     17 min 16 s       16.7 GB
                   slow -1.8 / +19.2, fast +55.4 / +8.0
views              LEF and three Liberty views              1 min 29 s        0.8 GB
=================  =======================================  ================  ========

From an empty folder to the partition's views took 2 h 1 min of wall time (the machine
was faster than the one of the earlier passes: placement took 6 min 40 s against 17
minutes before, detailed routing 44 minutes against 1 h 50 min). Sign-off of the rebuilt
partition (``signoff run -j 6 signoff/ftx_port.toml``, 16 min 56 s, beside the top's
detailed route)::

   PASS  slack        36 of 36 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 647 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ftx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are port-eco-3's to the last digit: setup +7.223 ps at SS, hold +3.288 ps at
FF, port register skew 45.31 ps, 32,221 placed cells, 302,932 um of wire, 39.96 mW, static
drop 0.31%; ``record`` compares them with ``runs/signoff.csv`` and passes. The difference
is the placement status: the rebuilt database holds its four SRAMs and 2,521 tap cells
locked (FIXED), since the ECO stage no longer frees them, where port-eco-3 had left them
PLACED in the same places.


The same chain on a third machine (eleventh pass, Intel Xeon at 2.6 GHz, 15 cores), again
from an empty build folder, gave the same figures step by step (tree +20.004 / -17.636
ps; detailed route 11,606, 2,000, 1,480, 46, 3, 3, 0; ECO rounds 5, 5 and 20 delay cells
with 196 / 35 / 18 markers in their first passes, ending at 0) in 1 h 26 min 41 s:
placement 5 min 25 s, tree 6 min 44 s, routing 37 min 26 s (17.5 GB), final report
2 min 17 s, the three ECO rounds 11 min 6 s, 11 min 18 s and 11 min 30 s (16.2 GB), views
56 s. Sign-off now runs version 1.6d of the command; on the rebuilt partition
(``signoff run -j 5 signoff/ftx_port.toml``, 12 min 51 s, beside the top's detailed
route) it reads SIGNOFF PASS with 28 checks, ``record`` among them (setup +7.223 ps,
hold +3.288 ps, 39.957 mW, 32,221 cells: port-eco-3's figures).

Layout of the mended RTL (port-route-5, port-eco-4, port-eco-5)
--------------------------------------------------------------

The packer's close rule changed (commit 5566d40), so the partition was laid out again
from synthesis by the committed flow on a new machine with an empty build folder
(``make port-final``, 8 threads for placement and 10 for the tree and routing, 1 h 5 min
to GDS). The netlist moved little (26,489 cells after synthesis), but placement, the tree
and every ECO target moved with it, so the three rounds of port-eco-1 to -3, which edit
cells by name, do not apply. Detailed routing converged as before::

   [INFO DRT-0199]   Number of violations = 11161.   (pass 0)
   ... 1980, 1454, 39, 2, 2, 0

The flow's final report of port-route-5 (variant ``base``) read setup +2.2 ps at SS and
hold -13.9 ps at FF (10 endpoints). Sign-off on it (``--only`` the structural checks,
``slack``, ``clocks``, ``electrical`` and ``ir``)::

   fail hold/func/FF: -0.020538 ns, ack_seq[6] to ack_seq_q[6]; 14 of 13285 endpoints miss
   fail slew/func/SS: 2 pins over; worst u_ring.read_q[1]/SI 0.3377 ns (at most 0.32), hold8470/Y 0.3363 ns
   fail drop/VDD: 0.50271 % (at most 0.5), 3.52 mV at clkbuf_3_5__f_clk_link_regs (21.87, 210.87)
   fail slew/func/TT: 67.428 ps (at most 60), u_ring.read_q[1]/CLK; 2 of 6315 pins over
   fail port_skew/func/TT/clk_link: 0.04767 ns (at most 0.04545), ack_seq_q[2]/CLK at 0.2918, mean 0.2441
   fail port_skew/func/FF/clk_link: 0.054036 ns (at most 0.04545), 143 of 621 port registers over

Causes, read in sta on its parasitics with the partition's own constraints, one corner a
session:

* Port skew: the port tree's nine leaves on ``clknet_2_3_0_clk_link_regs`` (ACK/NAK
  inputs, ``in_credit``, fabric input registers) came 31 to 38 ps after the mean of the
  port registers at FF and TT, the others within -24 to +4 ps, the same long net to the
  north edge as in port-route-4.
* Clock slew: ``u_ring.read_q[1]`` and ``u_tracker.slot_filling[13]`` hang on
  ``clkbuf_leaf_26`` 90 um north of them, beside a dummy load, 90 ps after the mean.
* Data slew: a hold delay cell (``hold8470``) drives the 50 um scan link into
  ``u_ring.read_q[1]/SI``.
* Static drop: the peak sits under ``clkbuf_3_5__f`` and the dummy load ``clkload3``
  stacked on it, both BUFx24; the next worst spot reads 2.35 mV.

port-eco-4 (variant ``eco``, ``make port-eco``, ``flow/ftx_port/eco_edits.tcl``, 8
threads): an SLVT BUFx24 repeater at the nine leaf buffers' centre and the leaf buffers to
SLVT; the two far registers to ``clkbuf_leaf_7``, 10 um from them (182 ps or more of
setup into them at SS, 42 ps or more of hold out of them at FF); ``clkload3`` to a
BUFx12f of the same input capacitance; delay cells under a 4 ps hold margin (21 cells);
slew repair (74 buffers on 51 nets, 30% margin) and setup repair (18 threshold-voltage
swaps, 5 ps margin). The round now reads the partition's own SDC on the routed
parasitics (``ECO_SDC``), and its figures matched sign-off's: setup +6.7 ps and hold
-21.1 ps on the routed run against sign-off's +6.7 and -20.5 ps. Three attempts:

* The first also took ``clkbuf_2_3_0`` and ``clkbuf_1_1_0`` to SLVT. After the edits the
  ECO read setup at SS -27.6 ps on 67 endpoints (half the tree had come earlier);
  stopped in the repairs.
* The second, without them (-12.2 ps on 13 endpoints after the edits, +5.0 ps after the
  setup repair), stopped in the router's first pass:
  ``[ERROR DRT-1231] Pin u_packer.beat_data\[17\]$_DFF_P_/SE does not have access point``.
  The same happened with pin access checked in a session of its own
  (``ECO_PIN_ACCESS=session``, no pin found without an access point).
* The third routed that pin's net again (``flow/ftx_port/eco_reroute_pins.txt``): 205
  nets, markers 943, 43, 24, 2, 2, 0; 18 min 36 s.

Sign-off of port-eco-4 (same checks as on port-route-5): electrical, ir and clock slew
pass; setup at SS -12.2 ps on ``u_ingress.head_framing[7]`` (three delay cells of the
round's hold step on its D pin, 40.9 ps of hold left at FF), hold at FF -8.2 ps on
``phy_credit_q`` and -7.7 to -5.3 ps on four ``ack_seq_q`` bits.

port-eco-5 (variant ``eco2``, ``make port-eco2``, ``flow/ftx_port/eco_hold_edits.tcl``,
no repairs): one delay cell on ``head_framing[7]`` removed (setup +24.3 ps after it);
``phy_credit_q``'s leaf buffer to SLVT and its two input buffers from LVT to RVT; delay
cells under an 8 ps margin. The swaps did not pay: the ECO read ``phy_credit_q`` at hold
-1.9 ps and setup +0.55 ps after them, against -8.2 / +19.1 ps before, so the window
between setup at SS and hold at FF went from +10.9 ps to -1.3 ps, and no delay cell
fitted. 17 min 40 s, markers 48, 9, 6, 0.

Sign-off of port-eco-5 (``signoff run -j 6 signoff/ftx_port.toml --record``, 14 min 36
s)::

   FAIL  slack        34 of 36 items passed, 251 s
           fail hold/func/FF: -0.001094 ns (at least 0), phy_credit to phy_credit_q$_SDFF_PN0_/D; 1 of 13285 endpoints miss
   FAIL  clocks       9 of 10 items passed, 582 s
           fail port_skew/func/FF/clk_link: 0.0461 ns (at most 0.04545), u_ingress.input_data[86]$_DFF_P_/CLK at 0.2494, mean 0.2033; 9 of 621 port registers over
   PASS  drc          3 of 3 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 871 s
   SIGNOFF FAIL ftx_port (not signed off): 25 passed; failed: slack, clocks

=====================================  ===================  ===================
Item                                   port-route-5         port-eco-5
=====================================  ===================  ===================
setup, worst corner                    +6.7 ps (SS)         +0.7 ps (SS, phy_credit)
hold, fast corner                      -20.5 ps, 14 ends    -1.1 ps, 1 end (phy_credit)
hold, typical corner                   -8.5 ps, 9 ends      met
port register skew, TT / FF            47.7 / 54.0 ps       met / 46.1 ps
clock slew, TT                         67.4 ps, 2 pins      met
data slew                              2 pins over          met
static drop, VDD                       0.503%               met
=====================================  ===================  ===================

LVS, DRC on the drawn windows, equiv, rtl, gatesim, bench, coverage and mutants pass;
the 16 figures went to ``runs/signoff.csv``. The partition is not signed off. Both misses
are on the pending list. The port skew at FF would need the fabric input registers
earlier, which their setup at SS (repaired to a 5 ps margin) does not leave room for;
``phy_credit_q`` needs its window back, which a delay cell or a slower gate alone cannot
give at a ratio of about 2.3 between their delays at SS and at FF.
