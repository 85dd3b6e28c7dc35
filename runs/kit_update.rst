Late kit update
===============

The update bans every xp33 cell and raises wire capacitance per unit length by 15% on
M1 to M7. We take it as an ECO on the signed partition (port-eco-3) and on the top's
routed run, each with its own sign-off configuration (``signoff/ftx_port_update.toml``,
``signoff/ftx_cluster_update.toml``) that keeps the limits and adds a ``[frozen]`` table
against the start database.

The derived kit
---------------

``make kit-update`` runs ``eco/kit_update/derive_kit.py`` on the installed kit and
writes ``build/kit_update``: a copy of the NLDM Liberty folder without the xp33 cells,
the extraction rules with the coupling and fringe columns of every M1 to M7 table scaled
by 1.15 (resistance tables as they were), and the flow's layer RC with the M1 to M7 and
average capacitances scaled alike::

   derive_kit: 120 banned cells out of 106 Liberty files, 2005 rule rows and 9 layer RC
   lines scaled by 1.15

The 120 names are the 30 xp33 functions at the four threshold voltages the folder
holds. The 18 functions that exist only as xp33 were on the frozen flow's dont-use list
from the start, so the signed databases hold only the twelve that have a larger drive.

The ECO stage
-------------

``flow/lib/eco.tcl`` serves both levels, with the update's settings:

* ``eco/kit_update/swap_banned.tcl`` swaps every xp33 cell for the next drive of its
  function at the same threshold voltage (INVxp33 to INVxp67, NAND2xp33 to NAND2xp5,
  NOR2xp33 to NOR2xp67, NAND3xp33 to NAND3x1 and so on) and stops if one is left.
* Parasitics come from a session of their own (``eco/kit_update/extract.tcl``) with the
  derived rules. The session reads the installed Liberty so that the signed netlist can
  be timed before its swaps; every xp33 cell is on its dont-use list. The fill, final
  report and GDS steps then read the derived Liberty, rules and layer RC.
* A pin keeps its wires where its shapes and place stay the same (``ECO_FOOTPRINT``
  geometry): INVxp33 and INVxp67 have the same LEF, and the xp5 cells of the same width
  differ from their xp33 cells in one to three pins.
* Slew, setup (5 ps margin) and hold repair at the new capacitance; cells that changed
  width are legalized with every other cell locked.

port-update-1 (stopped)
-----------------------

The first attempt extracted the parasitics inside the ECO session. The router's first
pass then counted 653,676 violations, printed ``Error2: bp.y() >= ep.y()`` on
zero-length segments, and crashed on ``checkConnectivity break, net in_data[7]``. A DEF
written before and after ``extract_parasitics`` on port-eco-3 shrank from 1,003,586 to
440,922 lines: extraction had rewritten most of the routed wires. Extraction now runs in
its own session and the ECO session reads its SPEF.

port-update-2 (stopped)
-----------------------

With extraction in its own session the ECO ran through: 7,321 cells swapped, 2,273 of
them wider (1,256 NOR2, 355 NAND3, 305 O2A1O1I, 207 NOR3, 75 AOI31, 74 OAI31), then
slew repair (51 resized, 261 buffers), setup repair (38 resized) and 118 hold buffers;
6,673 cells were legalized (largest move 3.5 um) and 8,943 nets lost their wires. The
router stopped in its third pass::

   [ERROR DRT-1231] Pin u_packer.g_ring\[2\].g_lane\[4\].lane_value\[28\]$_DFF_P_/SE does not have access point

It is the stop that cluster-eco-1 and cluster-eco-2 met at the top (``cluster_route.rst``).

port-update-3: the update's first round (variant ``update``)
------------------------------------------------------------

The same run with every net of an instance on a changed net routed again (13,451 more
nets, 22,394 in all), that pin's net besides, and the router's pin access after
legalization (no pin without access). The router ended clean after seven passes (11,041,
1,735, 1,323, 61, 8, 8 and 0 violations; 42 minutes, 16.7 GB); the round took 59 minutes
from extraction to GDS. The flow's figures (its own constraints) before and after the
swaps, on the derived parasitics::

   eco: routed run
   slow        -29.0     -131.4       11       23.7        0.0        0
   fast         52.8        0.0        0        3.2        0.0        0
   eco: after swap_banned.tcl
   slow        -44.7     -549.9       37       23.7        0.0        0
   fast         52.8        0.0        0       -7.7      -16.6        5

``make eco-update-port``: no banned instance, the four SRAMs and the die as signed off,
7,406 cells resized and 379 added. Sign-off of ``update`` (``signoff run -j 8
signoff/ftx_port_update.toml``, variant ``update``, 18 minutes)::

   FAIL  slack        setup/func/SS -39.9 ps (u_arbiter.rd_beat[0] to u_stamp.term_value[12], 42 endpoints);
                      hold/func/FF -10.4 ps (phy_credit to phy_credit_q, 18 endpoints); hold/func/TT -4.4 ps
   FAIL  clocks       port_skew/func/FF 54.3 ps, TT 46.7 ps against 45.45 (ack_nak_q the latest; SS 37.1 ps)
   FAIL  electrical   slew/func/SS 31 pins over 320 ps, lane_value[11]/SI at 455.7 ps
   FAIL  size, ERROR equiv, ERROR gatesim: the frozen synthesis netlist holds xp33 cells
   FAIL  frozen       logic: 13378 changes
   PASS  routing, drc, lvs, ir (0.32%), power (40.7 mW), bench, coverage, mutants, rtl and 14 more

The repairs had timed the signed layout's wires, and 22,394 nets were routed afresh
after them, so the slack came out 46 ps under the repair's own figure. The extra wire
capacitance also slowed the long wires from ``clkbuf_1_1_0``, ``clkbuf_2_2_0`` and the
port repeater to the port registers' leaves at the north edge, which came 45 to 58 ps
after the mean of all registers at FF in sta. ``make port-update-synth`` synthesizes the
frozen RTL with the updated kit (3 minutes, no xp33 cell), and the update's
configuration compares with that netlist.

port-update2: the update's second round (variant ``update2``)
-------------------------------------------------------------

On the first round's extracted layout (``make port-update2``), with one edit ahead of the
repairs (``eco/kit_update/port_clock.tcl``): a BUFx4 ahead of every clock branch that
leads to the other registers and the SRAMs (``clkbuf_1_0_0``, ``clkbuf_3_4__f`` to
``clkbuf_3_7__f`` and the four SRAM clock buffers), so that the mean arrival moves later
while the port registers' leaves stay. The flow's figures::

   eco: routed run
   slow        -39.9     -452.7       42        0.2        0.0        0
   fast         51.3        0.0        0       -6.8      -29.6       12
   eco: after port_clock.tcl
   slow        -47.3    -1722.2      131        0.2        0.0        0
   fast         54.9        0.0        0      -13.3     -121.3       16

Slew repair (31 resized, 61 buffers), setup repair to 10 ps (115 resized), 173 hold
buffers; 366 cells legalized, 5,522 nets routed again (673 changed, the rest on the same
instances). The router ended clean after seven passes (11,369 to 0; 48 minutes,
16.6 GB). ``make eco-update-port``::

   pass  0 banned instances
   pass  4 macros, 0 moved, removed or changed
   pass  die area ( 0 0 ) ( 80352 245700 )
   pass  7497 resized cells, 0 of another function
   pass  622 added cells, 0 not a buffer or inverter
   pass  0 removed cells

Sign-off of ``update2`` (``signoff run -j 8 signoff/ftx_port_update.toml --record``,
24 minutes)::

   FAIL  slack        setup/func/SS -53.8 ps (u_arbiter.rd_beat[0] to u_stamp.term_value[9], 22 endpoints);
                      output_setup/func/SS -12.9 ps (u_stamp.phy_data[148], 162 of 295 outputs);
                      hold/func/FF -21.8 ps (u_tracker.g_entry[38].entry[8] to u_tracker.queue_head[8], 10);
                      hold/func/TT -10.5 ps (phy_credit to phy_credit_q)
   FAIL  frozen       logic: 13378 changes
   PASS  clocks       port_skew 36.2 ps at SS, TT and FF (at most 45.45)
   PASS  electrical, equiv, rtl, size, gatesim, routing, drc, lvs, ir (0.32%), power (40.7 mW)
   SIGNOFF FAIL ftx_port_update (not signed off): 26 passed; failed: frozen, slack

=====================================  ==============  ==============  ==============
Item                                   port-eco-3      update          update2
=====================================  ==============  ==============  ==============
kit                                    installed       updated         updated
setup, SS                              +7.2 ps         -39.9 ps        -53.8 ps
PHY output setup, SS                   pass            pass            -12.9 ps
hold, FF / TT                          +3.3 / +13.6    -10.4 / -4.4    -21.8 / -10.5
port register skew, SS / TT / FF       27.2/36.8/45.3  37.1/46.7/54.3  36.2/36.1/36.3
data slew                              pass            31 pins over    pass
xp33 instances                         7,321           0               0
cells resized / added / removed        \-              7,406/379/0     7,497/622/0
nets routed again (sign-off figure)    \-              23,239          23,626
IR drop                                0.31%           0.32%           0.32%
=====================================  ==============  ==============  ==============

The clock edit did what it was for: the port registers sit within 36.3 ps of the mean at
every corner. It costs the PHY outputs, whose registers hang on the delayed branches,
12.9 ps at SS, and the round's setup repair, which timed the first round's wires while
5,522 nets were routed again, left the arbiter-to-stamp paths 53.8 ps short. A third
round on ``update2``'s own parasitics, with the setup repair on the PHY output registers
and the arbiter paths and hold cells at the ten tracker endpoints, is the next step; it
was not run for lack of time.

Sign-off's ``frozen`` logic comparison counts every swapped cell as removed, since it
reads the start database with the updated kit's Liberty, which has no xp33 cell. The
row in ``signoff/pending`` says so (``tool:``), and ``make eco-update-port`` stands in:
each resized cell keeps its function, each added cell is a buffer, delay cell or
inverter, and none is removed. That check failed on its bad inputs
(``tests/cases/eco_update_*.def``: a moved SRAM, an xp33 cell left, a NAND2 turned into
a NOR2) and, before the regular expression took drives such as ``x1p5``, on the real
database, where it named 12 resizes wrongly.

port-update3: the update's third round (variant ``update3``)
-------------------------------------------------------------

update2's setup miss came from two delay cells in a row: slew repair in the first two
rounds had taken HB1xp67 as the repeater on long wires (158 of the 651 repeaters named
``wire<N>`` in update2, 29 of them from the placement flow), and ``wire10243`` with
``wire10242`` cost 206 ps at SS on ``u_arbiter.rd_beat[0]`` to ``u_stamp.term_value``.
The third round (``make port-update3``, on update2's own extracted layout) swaps every
delay cell on a repeater site for the BUFx2 of its threshold voltage
(``eco/kit_update/repeaters.tcl``) and bars delay cells from slew and setup repair
(``ECO_REPEATER_DONT_USE``; hold repair may still use them). The flow's figures::

   eco: routed run
   slow        -53.8     -380.1       22        0.2        0.0        0
   repeaters: 158 delay cells on repeater sites to BUFx2
   eco: after repeaters.tcl
   slow        -13.8      -74.6       22       12.7        0.0        0
   fast         40.9        0.0        0      -21.8      -49.2       10

Slew repair (13 buffers), setup repair to +0.1 ps (286 resized: 136 larger, 150 to
another threshold voltage; RSZ-0062 short of the 10 ps margin), 37 hold buffers; 515
cells legalized, 890 nets changed and 2,094 more on their instances, 2,984 routed again.
The router ended clean after seven passes (11,308, 1,741, 1,279, 56, 5, 5 and 0
violations; 53 minutes, 15.8 GB peak). The ECO stage kept the SRAMs and tap cells locked
(``eco: 2525 instances held locked``). ``make eco-update-port
ECO_PORT_DEF=.../update3/6_final.def``::

   pass  0 banned instances
   pass  4 macros, 0 moved, removed or changed
   pass  4 macros FIXED, 0 not
   pass  2521 tap cells, 0 moved, removed or changed
   pass  2521 tap cells FIXED, 0 not
   pass  die area ( 0 0 ) ( 80352 245700 )
   pass  7801 resized cells, 0 of another function
   pass  699 added cells, 0 not a buffer or inverter
   pass  0 removed cells

Sign-off of ``update3`` (``signoff run -j 6 signoff/ftx_port_update.toml -D
variant=update3``, 26 minutes beside the top's two routers)::

   OPEN  frozen       4 of 5 items passed (logic: the tool row)
   OPEN  slack        30 of 36 items passed
        fail setup/func/SS: -0.01843 ns, u_arbiter.rd_beat[0]$_DFF_P_/QN to u_stamp.term_value[46]$_DFF_P_/D; 14 of 13285 endpoints miss
        fail output_setup/func/SS: -0.007782 ns, u_stamp.phy_data[245]$_DFF_P_/QN to phy_data[245]; 22 of 295 endpoints miss
        fail hold/func/TT: -0.01021 ns, phy_credit to phy_credit_q$_SDFF_PN0_/D; 1 of 13285 endpoints miss
        fail hold/func/FF: -0.019113 ns, phy_credit to phy_credit_q$_SDFF_PN0_/D; 1 of 13285 endpoints miss
   PASS  clocks       10 of 10 items passed
   FAIL  record       17 of 18 items passed (setup -0.01843 against update2's recorded -0.053759)
   SIGNOFF FAIL ftx_port_update (not signed off): 26 passed; failed: record; open: frozen, slack

The remaining setup misses run through cells that the round resized and whose nets it
routed again: ``place5657`` (BUFx3, fanout 20, 124 ps) and ``_32283_`` (OA22x2 R, 123
ps) on the worst path. phy_credit_q's leaf (``clkbuf_leaf_41``) hangs on the branch
that the second round delayed, 54 ps after the input reference at FF, and in sta on the
sign-off parasitics no leaf within 60 um comes earlier than 262 ps at FF; its setup at
SS is +37.8 ps, too little for a delay cell, which costs about twice its FF delay at SS.
The leaf buffer's input is 24.0 ps earlier at FF and 39.6 ps at SS.

While reading this round's log, the ECO stage's footprint rule turned out to count the
threshold-voltage implant shapes (RVTN, SLVTN and the like), which the kit draws as
obstructions: with ``ECO_FOOTPRINT`` geometry every threshold-voltage swap was legalized
with the new cells, free to move, instead of staying locked. The rule ``routing`` counts
only shapes on routing and cut layers; the rounds before keep ``geometry``, as they ran.

port-update4: the update's fourth round (variant ``update4``)
-------------------------------------------------------------

``make port-update4`` on update3's extracted layout, with the footprint rule
``routing``, so that threshold-voltage swaps stay locked with their wires. Edits ahead of
the repair (``eco/kit_update/port_credit.tcl``): phy_credit_q's clock pin from its leaf
net to the leaf buffer's input net (``clknet_3_3__leaf_clk_link_regs``), and the BUFx10
on its input (``place6792``) from R to SL. Setup repair by threshold voltage only
(``SETUP_MOVE_SEQUENCE=vt_swap``, no pin swap, cloning, buffer removal or last gasp), no
slew or hold repair. The flow's figures::

   eco: routed run
   slow        -18.4      -92.6       14       12.2        0.0        0
   fast         42.5        0.0        0      -12.1      -12.1        1
   eco: after port_credit.tcl
   slow        -18.4      -92.6       14       21.4        0.0        0
   fast         42.5        0.0        0        6.7        0.0        0
   [INFO RSZ-0051] Resized 42 instances: 0 up, 0 up match, 0 down, 42 VT

Six cells legalized, 14 nets changed and 83 routed again. The router still swept the
whole partition in each pass (11,390, 1,756, 1,295, 43, 13, 13 and 0 violations; 1 h 7
min on 6 threads, 15.8 GB peak). Its sign-off (``signoff run -j 4
signoff/ftx_port_update.toml -D variant=update4``)::

   PASS  slack        setup/func/SS (pending row now stale)
   FAIL  slack        output_setup/func/SS -7.0 ps, u_stamp.phy_data[245] to phy_data[245], 12 of 295 outputs;
                      hold/func/FF -14.8 ps, u_ring.rd_data[216] to u_stamp.term_beat[216], 18 endpoints
                      (phy_credit_q -12.1 ps among them); hold/func/TT -7.2 ps, phy_credit_q, 2 endpoints
   FAIL  clocks       slew/func/TT 63.5 ps at phy_credit_q CLK (at most 60), 1 pin
   OPEN  frozen       logic (the tool row)
   PASS  the other 24 checks that ran (DRC, bench, mutants, coverage, gatesim and record not run)

With the pending rows rewritten to these figures, the full run of record (``signoff run
-j 4 signoff/ftx_port_update.toml --record``, variant ``update4``, 42 minutes) ends::

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN ftx_port_update (not signed off): 25 passed; open: frozen, slack, clocks; not applicable: antenna, rebuilt, levels, goals, faults, record

Setup at SS is met. phy_credit_q gained only 7 ps of hold at FF instead of the 24 ps that
sta had read before the edit, and its clock pin now sees the branch net's slew (63.5 ps
at TT): the branch net was routed again for its new pin, and the leaves under it moved,
which also put the 17 ``u_ring.rd_data`` to ``u_stamp.term_beat`` paths under hold at
FF. An edit on a branch net of the tree is routed again like any other changed net, so
its delays are not those that sta read on the extracted layout. The PHY outputs left
short launch from the branch that the second round delayed (``clkbuf_1_0_0``): their
register, inverter and buffer are SLVT already.

port-update5: the update's fifth round (variant ``update5``, not signed in full)
---------------------------------------------------------------------------------

``make port-update5`` on update4's extracted layout: delay cells only
(``eco/kit_update/port_hold.tcl``, ``hold_cells.tcl`` with an 8 ps margin: 43 cells in
three rounds), no repair, footprint rule ``routing``. 43 cells legalized, 74 nets changed
and 186 routed again; the router ended clean after eight passes (11,285, 1,705, 1,281,
55, 12, 3, 3 and 0 violations; 1 h 31 min on 4 threads, 15.2 GB peak). The flow's final
figures::

   slow          2.7        0.0        0       21.5        0.0        0
   fast         43.2        0.0        0        3.9        0.0        0

``make eco-update-port ECO_PORT_DEF=.../update5/6_final.def`` passes (7,834 resized, 742
added, 0 removed; SRAMs and taps FIXED). Sign-off of the timing alone (``signoff run -j
12 signoff/ftx_port_update.toml -D variant=update5 --only slack,clocks,electrical``),
run at landing::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        output_setup/func/SS -6.6 ps, u_stamp.phy_data[245] to phy_data[245], 13 of 295 outputs;
                      hold/func/FF -2.0 ps, phy_credit to phy_credit_q, 1 endpoint; hold at TT met
                      (the pending rows of update4 for TT hold are stale here)
   OPEN  clocks       slew/func/TT 67.8 ps at phy_credit_q CLK (at most 60), 1 pin

The delay cells closed the ring-to-stamp hold paths and all but 2 ps of phy_credit_q's
at FF. update5 is not the variant of record: its full sign-off has not run.

cluster-update-1 (variant ``update``)
-------------------------------------

``make cluster-update`` on cluster-route-7 against the first round's partition views
(6 threads, at low priority beside the partition's runs for most of it). The flow's
figures on the derived parasitics, before and after the swaps::

   eco: routed run
   slow       -138.0    -1647.8      100      -28.3    -1600.3      248
   fast        106.2        0.0        0      -76.5    -6086.7      870
   swap_banned: 5248 cells swapped, 2549 of them wider

Slew repair (24 resized, 95 buffers), setup repair (131 resized), 1,157 hold buffers;
4,131 cells legalized, no pin without access, 23,415 nets routed again. The router ended
clean after seven passes (13,188, 1,622, 892, 18, 2, 2 and 0 violations; 1 h 55 min,
10.3 GB), and the round took 2 h 28 min to the merged GDS. ``make eco-update-cluster``::

   pass  0 banned instances
   FAIL  8 macros, 8 moved, removed or changed: u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
   pass  die area ( 0 0 ) ( 681102 268380 )
   pass  5373 resized cells, 0 of another function
   pass  1253 added cells, 0 not a buffer or inverter
   pass  0 removed cells

The partitions stand where they stood, with the same orientation, but they and 1,263
tap cells are PLACED in the ECO's DEF where cluster-route-7 has them FIXED. ``eco.tcl``
locks the unchanged cells around legalization and afterwards sets every LOCKED instance
back to PLACED, including those that were locked before it ran. The same happened in
every earlier ECO: port-eco-1 left the partition's four SRAMs and 2,521 tap cells
PLACED, so the signed partition carries them so (same places; sign-off's checks pass),
and cluster-eco-3 did it to the top. The fix is to restore only the instances the ECO
locked; it was found at landing and is not made yet. The top's update has no sign-off
and must run again with the second round's views.

The partition layout picture was not drawn again: at its scale the swapped cells do not
show, and the SRAMs, pins and straps are those of port-eco-3.

cluster-update-2 (variant ``update``)
-------------------------------------

``make cluster-update`` again on cluster-route-7 (4 threads), against the second round's
partition views (``make port-update-views`` from update2), with delay cells barred from
slew and setup repair and the instances locked before the ECO kept FIXED. The flow's
figures on the derived parasitics::

   eco: routed run
   slow        -95.6    -1759.0      106      -32.9    -1627.1      248
   fast        107.7        0.0        0      -74.9    -5861.2      829
   swap_banned: 5248 cells swapped, 2549 of them wider

Slew repair (24 resized, 95 buffers), setup repair (139 resized, 119 of them to another
threshold voltage; RSZ-0062), 873 hold buffers for 1,380 endpoints (RSZ-0064: not all
within margin); 3,862 cells legalized, 7,505 nets changed and 22,716 routed again. The
router ended clean after eight passes (12,979, 1,618, 954, 21, 2, 1, 1 and 0 violations;
2 h 42 min on 4 threads, 9.2 GB peak). ``make eco-update-cluster``::

   pass  0 banned instances
   pass  8 macros, 0 moved, removed or changed
   pass  8 macros FIXED, 0 not
   pass  1263 tap cells, 0 moved, removed or changed
   pass  1263 tap cells FIXED, 0 not
   pass  die area ( 0 0 ) ( 681102 268380 )
   pass  5389 resized cells, 0 of another function
   pass  969 added cells, 0 not a buffer or inverter
   pass  0 removed cells

Its GDS was merged again with update4's partition GDS, and it was signed against
update4's views (``make port-update-views PORT_UPDATE_VARIANT=update4``, then the
flow's ``do-gds``): ``signoff run -j 4 signoff/ftx_cluster_update.toml --only`` every
check but DRC, mutants and coverage::

   FAIL  slack        setup/func/SS -124.1 ps, u_east1.dlp[20] to u_port1/dlp[20], 1,460 of 17,076 endpoints;
                      hold/func/FF -85.4 ps, rx_p4_dlp[4] to u_east4.dlp[4], 266 endpoints;
                      hold/func/TT -44.9 ps, 163 endpoints; hold/func/SS -2.8 ps, 4 endpoints in slice 4
   FAIL  electrical   slew/func/SS 80 pins over, wire11463/A 639.3 ps; capacitance place11031/Y 36.8 fF (at most 23.04)
   FAIL  clocks       port_skew/func/SS 54.4 ps (u_east1.dlp[5], 243 of 2,545 over), TT 90.5 ps, FF 112.1 ps;
                      slew/func/TT 158.5 ps at u_slice3/credits[2] CLK, 34 pins over
   FAIL  frozen       logic: 12,368 changes (the start's xp33 cells read without Liberty, as at the partition)
   FAIL  levels       ftx_port: no run of its own has judged this GDS
   PASS  lock, size, structure, design, crossings, grid, parasitics, placement, corners, equiv, power,
         routing, rtl, macros, lvs, bench, ir, gatesim, exceptions, constrained, sdc, goals
   SIGNOFF FAIL ftx_cluster_update (not signed off): 22 passed; failed: frozen, slack, clocks, electrical, levels

``levels`` looked for the partition's run under its own name; with the update's report
named in the ``[[macro]]`` table (``build/signoff/ftx_port_update/report.json``) it reads
OPEN, as the partition update is. The worst setup path shows the cause: the south east
registers' clock leaves ``clkfeed_east_south`` on ``wire11463``, a BUFx12f that drives
the M7 crossing of the partition row (245 ps at SS), and arrives at ``u_east1.dlp[20]``
at 1,066 ps; the DLP wire from there into ``u_port1/dlp[20]`` reaches 877 ps of slew.
This update started from cluster-route-7, without the top ECO's clock fixes; the next
one starts from cluster-eco-4 (``CLUSTER_UPDATE_BASE=eco``).

port-update5: full sign-off
---------------------------

``signoff run -j 4 signoff/ftx_port_update.toml --record`` with variant update5 (33 min;
figures in ``runs/signoff.csv`` until update6's run replaced them)::

   FAIL  slack        output_setup/func/SS -6.6 ps, u_stamp.phy_data[245] to phy_data[245], 13 of 295 outputs;
                      hold/func/FF -2.0 ps, phy_credit to phy_credit_q, 1 endpoint;
                      the pending rows of hold at TT (update4's) fail as stale: nothing fails under them
   OPEN  clocks       slew/func/TT 67.8 ps at phy_credit_q CLK (at most 60), 1 pin
   OPEN  frozen       logic: 13,378 changes (tool row)
   PASS  25 checks, DRC, LVS, IR (0.32%), power (40.9 mW), equiv, rtl, gatesim, bench,
         coverage and mutants among them; port register skew 37.3 ps
   SIGNOFF FAIL ftx_port_update (not signed off): 25 passed; failed: slack; open: frozen, clocks

The ``frozen`` figures of this run gave the first sign of what the next section
describes: 24,402 nets rerouted and 1,619 cells moved since port-eco-3, where the five
rounds' own counts add up to far fewer.

What the ECO stage kept
-----------------------

The rounds' logs count the nets whose wires the stage takes off (update5: 186), and the
records above repeat those counts. A test on update5's database in a session of its own
(read, fillers out, the level's global route settings, ``global_route
-start_incremental``, ``detailed_placement``, ``pin_access``, ``global_route
-end_incremental``) counted the nets with wires after each step::

   start 33415, detailed_placement 33415, pin_access 33415, end of the incremental route 0

The router's pin access, followed by the end of the incremental global route, takes the
wires off every net. Every round run with ``ECO_PIN_ACCESS=1`` (the partition's update
from port-update-3, the variant ``update``, to port-update5; cluster-eco-3 and -4;
cluster-update-1 to -3) therefore routed the whole block again from the new guides, which is why each first pass counted over 10,000
markers and took an hour at the partition, and why the branch nets of the tree moved in
update4 where sta on the extracted layout had foreseen nothing. The routed results were
signed as they were drawn; only the counts of nets routed again were wrong. The port ECO
rounds port-eco-1 to -3 ran without pin access.

A second test: a cell swapped to another threshold voltage while the incremental route
runs loses its nets' wires at its end (``clkbuf_leaf_41`` swapped: ``clknet_leaf_41`` and
``clknet_3_3`` without wires), the same swap before the route starts keeps them.

``flow/lib/eco.tcl`` now leaves pin access out when no cell is new or moved, runs the
level's edits before the incremental route starts when ``ECO_PRE_BEFORE_GRT=1``, counts
the nets routed at the start that have no wires before detailed routing, and routes
whenever there is one (detailed routing is skipped only when every wire stands). Rounds
with new or moved cells still route the whole block again; a pin access check that
leaves the other wires alone is not written yet.

port-update6: the update's sixth round (variant ``update6``, the variant of record)
---------------------------------------------------------------------------------

Threshold-voltage swaps only, chosen in sta on update5's sign-off layout, parasitics and
effective constraints (which read -6.60 ps and -2.03 ps, as sign-off did), each swap
tried with ``replace_cell`` on the same parasitics:

* the leaf buffers of the failing PHY output registers are BUFx24 L; swapping
  ``clkbuf_leaf_42`` to SL alone brought PHY output setup from -6.6 to -4.0 ps at SS
  (about 2.6 ps a leaf); all 21 leaves of the output registers with less than 6 ps at SS
  to SL: PHY output setup +1.7 ps, worst setup at SS +1.06 ps, hold at FF unchanged;
* ``hold_eco9808`` (BUFx2 SL) on phy_credit_q's input to R: hold at FF from -2.0 to +0.7
  ps; the input's setup at SS is then +2.0 ps, so no more delay fits: ``wire2008`` to L
  read setup -1.4 ps, ``place6792`` to R -10.3 ps, ``_30581_`` to R -4.9 ps;
* phy_credit_q's clock slew (68.1 ps at TT) stays: its pin lies at the far end of the
  branch net ``clknet_3_3``, and the swaps do not reach it.

``eco/kit_update/port_vt.tcl`` makes the 22 swaps and checks each cell's name and master;
``make port-update6`` runs them with no repair, no pins to reroute and
``ECO_PRE_BEFORE_GRT=1``. Attempts:

1. Swaps inside the incremental route, pin access run: no net kept its wires; with no
   net counted as changed, detailed routing was skipped, and the final report stopped on
   ``RCX-0107: Nothing is extracted out of 33443 nets``. This found the first defect
   above.
2. Pin access left out, swaps still inside the incremental route: 26 clock nets and one
   signal net (the swapped cells' nets) without wires in the GDS. A timing sign-off of
   that layout read setup -19.8 ps at phy_credit_q: not a layout to judge; it found the
   second defect.
3. ``ECO_PRE_BEFORE_GRT=1``: all 33,415 routed nets keep their wires, no net is routed
   again, detailed routing is skipped; the round took 25 minutes to the GDS on 4
   threads.

``make eco-update-port`` on update6::

   pass  0 banned instances
   pass  4 macros, 0 moved, removed or changed
   pass  4 macros FIXED, 0 not
   pass  2521 tap cells, 0 moved, removed or changed
   pass  2521 tap cells FIXED, 0 not
   pass  die area ( 0 0 ) ( 80352 245700 )
   pass  7854 resized cells, 0 of another function
   pass  742 added cells, 0 not a buffer or inverter
   pass  0 removed cells

Timing sign-off first (``--only slack,clocks,electrical``): setup +0.53 ps and hold
+0.56 ps over both modes and all corners, PHY output setup met, electrical pass, clock
slew at TT 68.1 ps at phy_credit_q CLK (open); the five pending rows of PHY output setup
and hold failed as stale and were removed.

The full sign-off, ``signoff run -j 4 signoff/ftx_port_update.toml --record`` (variant
update6, 40 minutes; figures in ``runs/signoff.csv``)::

   PASS  slack        36 of 36 items passed (setup +0.53 ps, hold +0.56 ps)
   OPEN  clocks       slew/func/TT 68.098 ps (at most 60), phy_credit_q$_SDFF_PN0_/CLK; 1 of 6315 pins over
   OPEN  frozen       logic: 13378 changes (tool row)
   PASS  drc          3 of 3 items passed (45 of the die's 225 windows)
   PASS  lock, placement, size, structure, grid, design, equiv, lvs, macros, crossings, parasitics,
         electrical, corners, routing, bench, power, coverage, rtl, exceptions, constrained, sdc,
         ir, gatesim, mutants
   SIGNOFF OPEN ftx_port_update (not signed off): 26 passed; open: frozen, clocks

Port register skew 35.8 ps, IR drop 0.32%, power 41.1 mW. Every failure is on the
pending list; the update at the partition is one clock pin short of its timing. That pin
(phy_credit_q's clock, at the far end of the branch net the fourth round hung it on)
needs the branch net changed, which reroutes it and moves the leaves under it; with the
wires now kept by the stage, the next round can reroute that one net alone and time the
result before routing.

cluster-update-3 (variant ``update``, on cluster-eco-4)
-------------------------------------------------------

``make cluster-update`` with ``CLUSTER_UPDATE_BASE=eco`` (now the default) on 6 threads,
against update5's partition views (``make port-update-views`` with update5, before the
sixth round), with the footprint rule ``routing`` so that threshold-voltage swaps keep
their place. The first attempt stopped after legalization::

   [WARNING DPL-0005] Overlap check failed (3).
    u_east5.ack_seq\[3\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps hold15486 (HB4xp67_ASAP7_75t_R)

Setup repair had widened three of the top's placed port registers, which the stage holds
locked and so does not legalize. The stage now gives such a held cell its master back
after the repairs (a swap that keeps the footprint stands); a second attempt stopped on
the lookup of the register's escaped name in the timer, and the third swaps the master
through the database. Third attempt::

   swap_banned: 5244 cells swapped, 2549 of them wider
   slew repair: 19 resized, 79 buffers; setup repair: 84 resized (61 to another threshold voltage)
   17 hold buffers (RSZ-0064: not all hold checks within margin)
   eco: 3 held cells resized by the repairs restored to their master
   eco: 3330 cells to legalize with 0 free sites beside them, 35546 locked
   eco: 21063 nets to route again

The router ended clean after seven passes (13,763, 1,629, 1,020, 58, 2, 2 and 0
violations; 1 h 18 min on 6 threads, 9.7 GB peak); as the section on what the stage kept
explains, pin access had taken every wire off, so this was a full route. The round took
2 h 25 min from extraction to the merged GDS. Before its fill and final report ran, the
top's copy of the partition views had been replaced by update6's (``make
port-update-views``): its merged GDS holds update6's partition, and its final report and
sign-off read update6's views, while its repairs had read update5's (the two differ in
the PHY output registers' leaf buffers and one hold buffer).

``make eco-update-cluster`` (start cluster-eco-4)::

   pass  0 banned instances
   pass  8 macros, 0 moved, removed or changed
   pass  8 macros FIXED, 0 not
   pass  1263 tap cells, 0 moved, removed or changed
   pass  1263 tap cells FIXED, 0 not
   pass  die area ( 0 0 ) ( 681102 268380 )
   pass  5329 resized cells, 0 of another function
   pass  523 added cells, 0 not a buffer or inverter
   pass  0 removed cells

Sign-off without DRC, mutants and coverage (``signoff run -j 6
signoff/ftx_cluster_update.toml --only`` the rest, 32 minutes)::

   FAIL  slack        setup/func/SS -67.1 ps, fab_p6_data[80] to u_slice6/pin_entry[80], 682 of 17,076 endpoints;
                      hold/func/FF -53.6 ps, phy_p0_credit to u_port0/phy_credit, 9 endpoints;
                      hold/func/TT -33.8 ps, 7 endpoints; hold at SS met
   FAIL  electrical   slew/func/SS 22 pins over, u_slice0/_2818_/A 546.5 ps; slew at TT 19 pins, FF 3 pins (the crossings);
                      capacitance u_slice0/hold25334/Y 23.96 fF (at most 23.04)
   FAIL  clocks       port_skew/func/SS 47.1 ps (u_slice4/pin_valid, 2 of 2,545 over), TT and FF pass;
                      slew/func/TT 90.8 ps at u_cfg_link.phase[3] CLK, 27 pins over
   OPEN  frozen       logic: 12,364 changes (tool row)
   OPEN  levels       ftx_port: the partition update's report says OPEN
   PASS  lock, size, structure, design, placement, grid, parasitics, corners, equiv, crossings, macros,
         power, routing, rtl, bench, lvs, gatesim, ir, exceptions, constrained, sdc, goals
   SIGNOFF FAIL ftx_cluster_update (not signed off): 22 passed; failed: slack, clocks, electrical; open: frozen, levels

Against cluster-update-2 (which started from cluster-route-7) setup is 57 ps better,
hold at FF 32 ps better, the south east registers no longer set the port skew, and the
data slew is down from 80 pins to 22. What is new: hold repair put a delay cell
(``u_slice0/hold25334``, HB4xp67) ahead of a 15-load net in slice 0, 25 um long, which
reads 546 ps of slew at its loads and is 0.9 fF over its capacitance limit; the slew and
setup repairs may not use delay cells (``ECO_REPEATER_DONT_USE``), and hold repair ran
after them. The PHY credit hold at FF grew from -17.8 ps (cluster-eco-4 on port-eco-3's
views) to -53.6 ps. The pending rows of the update were rewritten to this run; three of
the old rows had their reason joined to their name (no space after a long name), so
sign-off read them as items of their own.

Its DRC check ran alone on the merged GDS (``signoff run -j 5
signoff/ftx_cluster_update.toml --only drc``, 7,025 s)::

   PASS  drc          3 of 3 items passed, 7025 s
           note: the deck ran on 373 of the die's 1863 windows; --seed draws others
           note: 309550 markers lie in 16 rules that stock blocks break too, and are not judged

A second run of slack, clocks, electrical and frozen against the rewritten rows read
every failure under its row (SIGNOFF PARTIAL, open: frozen, slack, clocks,
electrical). Mutants and coverage, which judge the RTL, were not run on the update.

The layout picture, drawn as the others by ``flow/lib/layout_image.tcl``, is
``runs/images/ftx_cluster_update.png``: at this scale it is cluster-route-7's.

Function checks of the top's update
-----------------------------------

The top's update configuration had not run its function checks. ``signoff run -j 4
signoff/ftx_cluster_update.toml --only lock,design,bench,coverage,mutants`` (20 minutes)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 1218 s
   figures: bench_port_gbps=281.63 bench_nak_replay_cycles=7 bench_nak_replay_worst_cycles=14

The two survivors are the ones the top's own runs drew before (``bench.rst``). The
layout checks of that configuration were not run again, since the build folder was lost
with the machine.

The frozen logic comparison with the command's version 1.6d
-----------------------------------------------------------

On the eleventh pass's machine the update's first round ran again from the rebuilt
signed partition (``make kit-update port-update``, 25 minutes on 8 threads; the router's
passes 11,041, 1,735, 1,323, 61, 8, 8 and 0 markers). Sign-off's ``frozen`` check alone
on it, with version 1.6d of the command (``signoff run -j 4 signoff/ftx_port_update.toml
-D variant=update --only frozen``, 44 s)::

   OPEN  frozen       4 of 5 items passed, 43 s
           fail logic: 13378 changes: _23945_ (removed), _23946_ (removed), u_packer.output_data[33] (removed), ...

The count is the one of every earlier try, so the ``tool:`` rows of both levels stand.
The later update rounds and the top's update were not rebuilt on this machine, so the
comparison was not tried on them again.

The update on the layout of the mended RTL (port-update-7)
----------------------------------------------------------

The update's later rounds edit cells of the layout before the packer's mend by name, so
on the new partition (port-eco-5, variant ``eco2``) the update is its first round alone
(``make kit-update port-update``, variant ``update``, 8 threads, 28 min 16 s): 7,282
cells resized, 292 added, none removed; with ``ECO_PIN_ACCESS`` 1 every net was routed
again (32,046 nets; 10,947, 1,730, 1,354, 43, 7, 7 and 0 markers). The flow's final
report read setup -81.5 ps at SS (195 endpoints) and hold -17.4 ps at FF (147).

Sign-off (``signoff run -j 5 signoff/ftx_port_update.toml --record``, 22 min 6 s)::

   OPEN  frozen       4 of 5 items passed, 106 s
           fail logic: 13012 changes: u_packer.output_data[45] (removed), _23656_ (removed), ...
   FAIL  electrical   9 of 13 items passed, 132 s
           fail slew/func/SS: 13 pins over; worst u_packer.g_ring[0].g_lane[1].lane_value[7]$_DFF_P_/SI 0.4548 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 140 s
           fail setup/func/SS: -0.081461 ns (at least 0), u_packer.beat_valid$_SDFF_PN0_/QN to u_packer.g_side[1].lane_value[30]$_DFF_P_/D; 195 of 13285 endpoints miss
           fail hold/func/FF: -0.013715 ns (at least 0), in_data[174] to u_ingress.input_data[174]$_DFF_P_/D; 130 of 13285 endpoints miss
   FAIL  clocks       7 of 12 items passed, 708 s
           fail port_skew/func/FF/clk_link: 0.065958 ns (at most 0.04545), u_ingress.input_data[86]$_DFF_P_/CLK at 0.3017, mean 0.2358; 143 of 621 port registers over
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1321 s
   SIGNOFF FAIL ftx_port_update (not signed off): 24 passed; failed: slack, clocks, electrical; open: frozen

LVS, equiv (against the frozen RTL synthesized with the updated kit), rtl, gatesim, IR
drop, routing, coverage and mutants pass; the 16 figures went to ``runs/signoff.csv``.
The two clock slew rows of the earlier update (``phy_credit_q`` at TT) were flagged with
nothing under them and were removed; the misses above are the new rows. As on the
earlier layout, the first round leaves the port tree's north leaves late (66.0 ps at FF)
and setup and slew open; the rounds that closed them there are not written for this
layout.

The project's own checks on the update, as ``make signoff`` now runs them:

* ``make eco-update-port``: pass (no banned instance, SRAMs and 2,521 tap cells FIXED in
  place, die as signed, 7,282 resized cells of the same function, 292 added buffers and
  inverters, none removed).
* Scan shift through the partition's four chains on ``update``
  (``make scan-shift-port PORT_VARIANT=update``): pass, every SRAM chip enable low.
* Targets: the partition's floorplan targets on ``update`` with the frozen top
  (``checks/targets_floorplan.tcl``): pass, SLVT 26.7% of 31,890 cells, 26.4% of the
  whole cluster. The top's update was not built this pass, so the top's scan shift and
  the targets on both update databases (``make signoff``'s second targets run) were not
  run.

The update on the signed partition (port-update-8 and port-update-9)
-------------------------------------------------------------------

The partition's third round (port-eco-6, variant ``eco3``) is signed off, and the update
starts from it (``make port-update``, variant ``update``, 8 threads, 31 min 10 s beside
the partition's sign-off): 7,201 xp33 cells swapped (2,150 of them wider), slew repair
(35 resized, 242 buffers), setup repair (43 resized, 27 of them by threshold voltage),
50 hold buffers; 6,504 cells legalized; with ``ECO_PIN_ACCESS`` 1 every net was routed
again (32,046 nets; 10,725, 1,800, 1,316, 44, 10, 10 and 0 markers). This is
port-update-8. Its sign-off (``signoff run -j 3 signoff/ftx_port_update.toml --record``,
29 min 31 s beside three other runs)::

   FAIL  electrical   (stale rows: slew at FF passes; slew at SS 8 pins over, u_packer.g_ring[0].g_lane[1].lane_value[7]/SI 464.6 ps)
   OPEN  slack        setup/func/SS -0.090398 ns, u_packer.beat_valid$_SDFF_PN0_/QN to u_packer.g_side[1].lane_value[30]$_DFF_P_/D; 166 of 13285 endpoints miss
                      hold/func/FF -0.014263 ns, in_data[189] to u_ingress.input_data[189]$_DFF_P_/D; 99 of 13285 endpoints miss
   OPEN  clocks       port_skew/func/SS 46.4 ps, TT 54.5 ps, FF 61.2 ps (u_ingress.input_data[86]; 10, 143, 143 of 621 over)
   OPEN  frozen       logic: 13012 changes (the tool row)
   PASS  drc, lvs, equiv, rtl, gatesim, routing, ir, coverage, mutants and the rest
   SIGNOFF FAIL ftx_port_update (not signed off): 24 passed; failed: electrical; open: frozen, slack, clocks

The second round (port-update-9, variant ``update2``, ``make port-update2``,
``eco/kit_update/update_vt.tcl``) swaps threshold voltage only. The swaps were chosen by
``flow/lib/vt_whatif.tcl`` on port-update-8's sign-off parasitics and constraints, one
corner a session, which read sign-off's -90.4 ps and -14.3 ps: every cell on the worst
path into each endpoint within 3 ps of a setup miss to SLVT (delay cells and the
capturing register excepted; 320 cells for 196 endpoints, then 28 more in a second pass
with the first lists applied), and every buffer and delay cell on the worst path into
each endpoint within 1 ps of a hold miss one step up (100 cells for 103 endpoints, 87 of
them input delay cells HB3xp67 from LVT to RVT). The list is
``eco/kit_update/update2_swaps.txt``. In sta the swaps read setup -35.3 ps at SS
(8 endpoints) and hold -9.4 ps at FF (80), with nothing under zero at TT or in shift
mode at SS and TT. They ran before the incremental global route; every net kept its
wires and detailed routing was skipped; 5 min 58 s to the GDS.

Sign-off of port-update-9 (``signoff run -j 4 signoff/ftx_port_update.toml --record``,
with the two stale slew rows removed and the rows rewritten afterwards to its figures;
22 minutes)::

   OPEN  frozen       logic: 13012 changes (the tool row)
   OPEN  electrical   slew/func/SS: 6 pins over; worst u_packer.g_ring[0].g_lane[1].lane_value[7]$_DFF_P_/SI 0.4646 ns, wire9279/Y 0.4616 ns
   OPEN  slack        setup/func/SS: -0.035292 ns, u_packer.to_end[2]$_SDFFE_PP0P_/QN to u_packer.g_side[1].lane_value[30]$_DFF_P_/D; 8 of 13285 endpoints miss
                      hold/func/FF: -0.009376 ns, in_data[189] to u_ingress.input_data[189]$_DFF_P_/D; 80 of 13285 endpoints miss
   OPEN  clocks       port_skew/func/SS 46.4 ps, TT 54.5 ps, FF 61.2 ps (as in port-update-8)
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1316 s
   SIGNOFF OPEN ftx_port_update (not signed off): 24 passed; open: frozen, slack, clocks, electrical

=====================================  ===================  ===================
Item                                   port-update-8        port-update-9
=====================================  ===================  ===================
setup, SS                              -90.4 ps, 166 ends   -35.3 ps, 8 ends
hold, FF                               -14.3 ps, 99 ends    -9.4 ps, 80 ends
port register skew, SS / TT / FF       46.4 / 54.5 / 61.2   46.4 / 54.5 / 61.2
data slew, SS                          8 pins               6 pins
=====================================  ===================  ===================

The rest needs cells placed and routed: the setup paths have every cell in SLVT but
their delay cells; the hold misses need more delay on the fabric inputs, whose port
registers sit late on the port tree's north leaves, which the extra capacitance slows
(the same leaves set the port skew); the slew pins are a long scan link and its
repeater. port-update-9 is the update's variant of record (``PORT_UPDATE_VARIANT``
update2), and the top's update reads its views at sign-off.

The top's update on cluster-eco-10 (cluster-update-4, stopped)
--------------------------------------------------------------

``make cluster-update`` on cluster-eco-10 (variant ``eco3``) against port-update-8's views
(``update``), 6 threads, with no free site beside moved cells (``ECO_PADDING`` 0, as
cluster-update-3 ran): 4,488 cells legalized, 24,916 nets changed or on changed
instances, and with pin access checked in the session every net routed again. The
router's violations went 14,657, 2,789, 2,290, 1,374, 1,318, 1,279, 1,263, then 1,234
in the eighth, ninth and tenth passes (shorts on M2 the most, 429; end-of-line keep-out
on M2 and M4), about 6 minutes a pass. It was stopped in the eleventh pass, since
cluster-update-3 had ended clean in seven. The next attempt keeps one free site beside
each new or moved cell (``CLUSTER_UPDATE_PADDING`` 1), as the top's own ECO does, and
reads port-update-9's views (``make port-update-views`` with ``update2``).

The top's update on cluster-eco-10, second attempt (cluster-update-5, stopped)
------------------------------------------------------------------------------

``make port-update-views`` with ``update2`` (port-update-9's views), then ``make
cluster-update`` with one free site beside each new or moved cell, 6 threads: 4,327
cells legalized, 24,495 nets routed again (every net, as the pin access check in the
session takes the wires off). The router's violations went 17,197, 3,517, 2,932, 1,658,
1,576, 1,541 (end-of-line keep-out on M2 and M4 and shorts on M2 the most), the same
stall as cluster-update-4's a few hundred higher. It was stopped there, for lack of time
to route on. The free site beside moved cells is not what stalls the router. Seen in the
ECO session's log: the legalization of the 4,327 cells moved them 0.3 um on average and
17.3 um at most, yet read the half-perimeter wire length 7% longer (291,842 um before,
313,212 um after), where cluster-eco-9's legalization of 414 cells read no change; this
was not followed further. Where the markers lie was not read, since the router writes its report only at its end; the next
step is to stop the router after a set number of passes
(``detailed_route -droute_end_iter``), read that report and the congestion at the
markers, and find what differs from cluster-update-3, which ended clean.

So on the current layout the top's update has no routed database: its sign-off, the
top's ``make eco-update-cluster``, its scan shift and the targets on both update
databases were not run. The partition's side of those checks ran on port-update-9:
``make eco-update-port`` passes (7,579 resized cells of the same function, 292 added
buffers and inverters, none removed, SRAMs and 2,521 tap cells FIXED in place), the scan
shift through its four chains passes with every SRAM chip enable low, and its floorplan
targets with the frozen top pass (``make targets-floorplan PORT_VARIANT=update2``: SLVT
27.8% of 31,890 cells, 27.3% of the whole cluster; utilization at the end 56.5%).
