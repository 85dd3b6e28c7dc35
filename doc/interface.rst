=====================
Jaeger-FTX interfaces
=====================

This document gives what is seen at the pins of ``ftx_cluster``: its ports, its
registers, the protocols on each group of ports, and the outcome wherever two
requests meet on one slot, bank or register. N is the port number, 0 to 7, and S is
``STARTS_PER_BEAT``, 2 in this design. Every port except the APB group and
``clk_apb`` belongs to ``clk_link``.

Ports
=====

Budgets are the input or output delay in ``func``, counted from the mean clock arrival
at the registers, with a minimum of 0. Every input is driven by a BUFx4_ASAP7_75t_R,
and every output drives 5 fF (APB outputs 10 fF).

PHY, south edge
---------------

=====================  ====  =====  =======  =====================================
Port                   Dir   Width  Clock    Budget
=====================  ====  =====  =======  =====================================
``phy_pN_valid``       out   1      link     590 ps
``phy_pN_sof``         out   1      link     590 ps
``phy_pN_data``        out   256    link     590 ps
``phy_pN_credit``      in    1      link     590 ps
=====================  ====  =====  =======  =====================================

Fabric, north edge
------------------

=====================  ====  =====  =======  =====================================
Port                   Dir   Width  Clock    Budget
=====================  ====  =====  =======  =====================================
``fab_pN_valid``       in    1      link     455 ps
``fab_pN_data``        in    256    link     455 ps
``fab_pN_sop``         in    S      link     455 ps
``fab_pN_sop_dw``      in    3S     link     455 ps
``fab_pN_eop``         in    S      link     455 ps
``fab_pN_eop_dw``      in    3S     link     455 ps
``fab_pN_ready``       out   1      link     455 ps
=====================  ====  =====  =======  =====================================

Receive cluster, east edge
--------------------------

=====================  ====  =====  =======  =====================================
Port                   Dir   Width  Clock    Budget
=====================  ====  =====  =======  =====================================
``rx_pN_ack_valid``    in    1      link     365 ps
``rx_pN_ack_nak``      in    1      link     365 ps
``rx_pN_ack_seq``      in    10     link     365 ps
``rx_pN_dlp``          in    32     link     365 ps
=====================  ====  =====  =======  =====================================

APB, west edge
--------------

=====================  ====  =====  =======  =====================================
Port                   Dir   Width  Clock    Budget
=====================  ====  =====  =======  =====================================
``apb_psel``           in    1      apb      4 ns
``apb_penable``        in    1      apb      4 ns
``apb_pwrite``         in    1      apb      4 ns
``apb_paddr``          in    12     apb      4 ns
``apb_pwdata``         in    32     apb      4 ns
``apb_pstrb``          in    4      apb      4 ns
``apb_prdata``         out   32     apb      4 ns
``apb_pready``         out   1      apb      4 ns
``apb_pslverr``        out   1      apb      4 ns
=====================  ====  =====  =======  =====================================

Clocks, resets and test
-----------------------

=====================  ====  =====  ============  ===================================
Port                   Dir   Width  Edge          Timing
=====================  ====  =====  ============  ===================================
``clk_link``           in    1      north centre  909 ps (``func``), 10 ns (``shift``)
``clk_apb``            in    1      west          10 ns, asynchronous to ``clk_link``
``rst_link_n``         in    1      west          asynchronous, active low
``rst_apb_n``          in    1      west          asynchronous, active low
``scan_en``            in    1      west          constant in each mode
``test_mode``          in    1      west          constant in each mode
``scan_in``            in    35     west          4 ns in ``shift``
``scan_out``           out   35     west          4 ns in ``shift``
=====================  ====  =====  ============  ===================================

``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` are port N's four chains. Bits 32 and
33 are the top's ``clk_link`` chains and bit 34 its ``clk_apb`` chain.

Fabric protocol
===============

A beat transfers in every cycle in which ``fab_pN_valid`` and ``fab_pN_ready`` are both
high. Ready is a register output and changes only at ``clk_link`` edges. After
``rst_link_n`` falls, ready falls on the third or fourth edge, one edge before the
slice behind it enters reset, so every beat taken is taken by running logic. After
``rst_link_n`` rises, ready rises on the fifth edge at the earliest, once the slice
has left reset. With ``test_mode`` high the reset synchronizer is bypassed, and both
counts are two edges shorter. The source need not hold a beat while ready is low. A beat withdrawn then is
simply not taken.

A beat is eight DWs, DW i in ``fab_pN_data[32i+31:32i]``. Its framing lists up to S TLP
starts and S TLP ends:

* ``sop[i]`` marks start entry i, at DW ``sop_dw[3i+2:3i]``, and ``eop[j]`` marks end
  entry j, at DW ``eop_dw[3j+2:3j]``.
* Entries are used from 0 upward in ascending DW order, so ``sop[1]`` is set only with
  ``sop[0]``, and a later entry names a higher DW.
* A TLP is at least 3 DW long, and its DWs are contiguous. A TLP that does not end in a
  beat runs through DW7, and the next beat carries on from DW0.
* The DWs of a TLP are those from its start through its end. Any other DW is a gap and
  its content is ignored. A beat with no TLP DW at all is accepted and dropped.

For example, with S = 2, a beat that ends a TLP at DW2 and carries a 4 DW TLP in DW3
to DW6 has ``eop = 2'b11``, ``eop_dw = {3'd6, 3'd2}``, ``sop = 2'b01`` and
``sop_dw[2:0] = 3'd3``, and its DW7 is a gap.

The port packs the TLP DWs in the order received, without the gaps, into the TLP
area of successive flits, and a TLP may straddle flits. When the packer finds no TLP
DW waiting (no beat, or only beats without TLP DWs) while it is outside a TLP, it
closes the current flit with zero DWs. How long
the fabric must pause for that to happen is free. A pause inside a TLP only delays
the flit, and NOP flits go out meanwhile.

A link reset loses the accepted part of a TLP that it cuts. After the release the port
discards fabric DWs until the first start marker: an end marker seen outside a TLP
ends nothing, and the DWs up to it are dropped. The fabric may offer the rest of a cut
TLP or restart at a TLP boundary; the port sends the same flits either way.

PHY protocol
============

A flit leaves as eight beats on eight consecutive cycles, beat b on
``phy_pN_data`` in the layout of the specification, with ``phy_pN_valid`` high on
every beat and ``phy_pN_sof`` high on beat 0. Valid stays high across back-to-back
flits and is low only in cycles that carry no beat. ``phy_pN_data`` is undefined
while valid is low.

The port starts a flit, NOP flits included, only while CTRL.ENABLE is 1 and it holds
at least one PHY credit, and each start uses one credit. Each cycle in which
``phy_pN_credit`` is high returns one credit. The count is loaded with PHY_CREDIT when
that value reaches the port before the port's first flit start after a link reset. A
PHY_CREDIT value that arrives later, from a software write or for any other reason,
leaves the count alone until the next link reset, because the count then holds flits
that the PHY has not returned. The count saturates at 255. A start can use a
credit pulse from the second ``clk_link`` edge after the edge that samples it. At any time the port has
started at most as many flits as the loaded count plus the pulses received since.

What a flit carries:

* a payload flit has type 1, its own sequence number and TLP DWs in its TLP area,
* a NOP flit has type 0, the number of the last payload flit sent for the first time
  before it (1023 before the first payload flit after a link reset) and an all-zero
  TLP area,
* a replayed flit has the sequence number and TLP area of the flit it repeats, the
  current DLP word and a new CRC,
* bytes 250 to 255 of every flit are zero.

ACK/NAK and DLP inputs
======================

``rx_pN_ack_valid`` high in a cycle delivers one message to port N. ``rx_pN_ack_nak``
selects a NAK (1) or an ACK (0), and ``rx_pN_ack_seq`` carries its sequence number.
There is no back-pressure. An ACK of N acknowledges every flit through N, and a NAK of
N asks for flit N alone. The specification gives the window and the rules.

``rx_pN_dlp`` is state, sampled in every cycle, without a valid. The DLP word in a
flit equals the value on ``rx_pN_dlp`` at the ``clk_link`` edge that loads beat 4 of
the same flit into the output register. That edge is three edges before the one that
loads beat 7, so we call it the 3-edge rule. For example, if the word changes from A
to B between the edges of beats 3 and 4, the flit carries B. If it changes between
the edges of beats 4 and 5, the flit carries A and the next flit that is stamped
carries B, unless the word changes again first. Inside the cluster the word is taken
by the east pin register at that edge, the port's input register one edge later and
the data-term register one more edge later.

APB protocol
============

The APB port is an APB4 completer without PPROT. An access has a setup phase
(``apb_psel`` high, ``apb_penable`` low) and an access phase (both high), which ends in
the first cycle with ``apb_pready`` high. ``apb_prdata`` and ``apb_pslverr`` are valid in
that cycle. An APB3 requester ties ``apb_pstrb`` to 4'hF.

The decode uses ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` are ignored. Writes honour
``apb_pstrb`` byte by byte. Global registers answer without wait states. A port
register is reached over the crossing into ``clk_link`` and takes wait states, usually
four to eight, whose number depends on the clock phases and on whether the previous
exchange has returned to idle. The testbench must not depend on that number. While
clocks run and the link is out of reset, no access waits for ever.

``apb_pslverr`` is high, with zero read data, for:

* an address outside the map,
* offsets 0x14 to 0x1C of a port block,
* a port register access, read-only registers included, while LINK_STATE.LINK_UP is 0,
* a port register access still waiting when LINK_UP falls.

A write to a read-only register is ignored without an error. A port register write
that ends with an error leaves its shadow unchanged. One that ends without an error
has updated the shadow.

Registers
=========

Address map
-----------

=====================  ===========  ======================================
Address                Name         Access
=====================  ===========  ======================================
0x000                  ID           RO
0x004                  SCRATCH      RW
0x008                  LINK_STATE   RO
0x00C to 0x0FC         none         PSLVERR
0x100 + 0x20 N + 0x00  CTRL         RW, shadow delivered to port N
0x100 + 0x20 N + 0x04  PHY_CREDIT   RW, shadow delivered to port N
0x100 + 0x20 N + 0x08  STATUS       RO, read from port N
0x100 + 0x20 N + 0x0C  DROPS        RO, read from port N
0x100 + 0x20 N + 0x10  FLITS        RO, read from port N
0x100 + 0x20 N + 0x14  none         PSLVERR (also 0x18, 0x1C)
0x200 to 0xFFC         none         PSLVERR
=====================  ===========  ======================================

Global registers
----------------

The global registers live in the ``clk_apb`` domain and answer during a link reset.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 16 50

   * - Register
     - Bits
     - Access
     - Reset
     - Field
   * - ID
     - [31:0]
     - RO
     - 0x4654_5802
     - 0x4654_5800 + S, for S = 2
   * - SCRATCH
     - [31:0]
     - RW
     - 0
     - free for software, no effect
   * - LINK_STATE
     - [0]
     - RO
     - see below
     - LINK_UP, the link side is out of reset and takes requests, as seen in
       ``clk_apb``
   * - LINK_STATE
     - [1]
     - RO
     - 0
     - DELIVERING, a redelivery is in progress
   * - LINK_STATE
     - [31:2]
     - RO
     - 0
     - reserved

LINK_UP is not cleared by an APB reset. It follows the link side two to three
``clk_apb`` cycles late, and after a link reset it rises only once the APB side has
seen it low.

Port registers
--------------

CTRL and PHY_CREDIT are shadows in the APB block, reset by ``rst_apb_n``. A write
updates the shadow and delivers the resulting value to the port, and a read returns
the shadow. The values in the port are reset by ``rst_link_n`` and delivered again
after every link reset.

STATUS, DROPS and FLITS are read from the port, reset by ``rst_link_n``. All fields of
one read are taken on the same clock edge.

===========  =======  ====  =====  ======================================================
Reg          Bits     Acc   Reset  Field
===========  =======  ====  =====  ======================================================
CTRL         [0]      RW    0      ENABLE. While 0 the port starts no flit, NOP flits
                                   included, but still takes fabric beats until its
                                   ring is full. A flit already leaving completes.
CTRL         [31:1]   RO    0      reserved
PHY_CREDIT   [7:0]    RW    0      initial PHY credit count. A value delivered
                                   before the port's first flit start after a link
                                   reset loads the port's counter. Later writes
                                   change only the shadow, which the next link
                                   reset delivers.
PHY_CREDIT   [31:8]   RO    0      reserved
STATUS       [9:0]    RO    0      NEXT_SEQ, the number of the next flit the packer begins, ahead of written flits not yet sent
STATUS       [19:10]  RO    0      ACK_PTR, the oldest flit not yet acknowledged
STATUS       [26:20]  RO    0      OCCUPIED, ring slots not FREE, 0 to 64
STATUS       [30:27]  RO    0      reserved
STATUS       [31]     RO    0      ENABLED, CTRL.ENABLE as delivered to the port
DROPS        [15:0]   RO    0      WINDOW, ACKs and NAKs outside the window,
                                   saturating at 0xFFFF
DROPS        [31:16]  RO    0      NAK, duplicate NAKs and NAKs that found the queue
                                   full, saturating at 0xFFFF
FLITS        [15:0]   RO    0      SENT, payload flits started for the first time,
                                   wrapping
FLITS        [31:16]  RO    0      REPLAYED, replays started, wrapping
===========  =======  ====  =====  ======================================================

The drop and flit counters are cleared only by a link reset.

Where requests meet
===================

Each row gives the outcome, or says that the order is free and what stays true
either way.

Slots and banks
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ACK of N while a NAK of M (M not after N) is queued
     - The ACK frees slot M. The queue entry is then dead and is popped without a
       replay, so flit M is not sent again.
   * - ACK of N while a replay of M (M not after N) is leaving, or is granted on the
       edge of the free
     - The replay leaves whole, with its original data, because its bank takes no
       write until its last read. The slot stays FREE after it. FLITS.REPLAYED counts
       it.
   * - NAK of N, then an ACK covering N one or more cycles later
     - The NAK is judged against the window before the ACK moves it. Flit N is
       replayed if the replay started before the free, and not otherwise. Which one
       happens depends on the flit boundary and is free. Flit N is replayed at most
       once, and slot N mod 64 is FREE afterwards.
   * - ACK and NAK in the same cycle
     - Cannot happen. A port receives at most one message per cycle.
   * - NAK of N while slot N mod 64 is being written (refilled with N+64, or N not yet
       sent)
     - N is outside the window. The NAK is dropped and DROPS.WINDOW counts it.
   * - NAK of N while flit N is in REPLAY (queued or leaving)
     - Duplicate. Dropped and counted in DROPS.NAK. A NAK of N after the replay's last
       beat queues a new replay.
   * - NAK of N, in the window, with the queue full
     - Dropped and counted in DROPS.NAK. The flit stays SENT.
   * - replay read and packer write in the same bank and cycle
     - The read wins. The write waits, for as long as that bank is read.
   * - ACK free and a write grant into the same slot on the same edge
     - The free wins. The packer sees the slot FREE one cycle later, so the write of
       the new flit's beat 0 waits that cycle.
   * - ACK or NAK of a number before ``ack_ptr`` (stale or repeated)
     - Outside the window. Dropped and counted in DROPS.WINDOW.

PHY credits and enable
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - credit pulse in the same cycle as a flit start
     - Both count. The counter is unchanged (one in, one out).
   * - credit pulse with the counter at 255
     - The counter stays at 255, and that credit is lost.
   * - PHY_CREDIT arriving at the port, before its first flit start since the link
       reset, on the same edge as a credit pulse
     - The loaded value wins and the pulse is lost.
   * - PHY_CREDIT arriving at the port in the cycle of its first flit start since the
       link reset
     - The value is loaded, and the start is charged to it on the next edge.
   * - PHY_CREDIT arriving at the port after its first flit start since the link
       reset, from a software write or after an APB reset
     - The counter keeps its live count. The value waits in the shadow for the next
       link reset.
   * - CTRL.ENABLE cleared while a flit is leaving
     - The flit completes. No flit starts after it until ENABLE is 1 again.
   * - credit pulses while ENABLE is 0
     - They are counted as usual.

DLP word
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rx_pN_dlp`` changes while a flit is being stamped
     - The flit carries the value at the edge of its beat 4 (3-edge rule). A value
       present for less than a flit time may go out in no flit.
   * - flit replayed after the DLP word changed
     - The replay carries the current word, by the same rule, and a CRC computed
       over it.

APB and the configuration crossing
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - port register access during a link reset
     - Once LINK_UP reads 0, completes without wait states, with PSLVERR and zero read
       data. A write is dropped and its
       shadow is unchanged. Global registers answer normally, and LINK_UP reads 0 once
       the APB side has seen the reset.
   * - port register access waiting for the crossing when a link reset is asserted
     - Completes with PSLVERR once the APB side sees LINK_UP fall. A write may or may
       not have reached the port before the reset (free). Its shadow is unchanged
       either way, and the redelivery after the reset sets the port from the shadow.
   * - port register access during a redelivery
     - Waits until DELIVERING is 0, then proceeds. A write therefore lands after the
       redelivered value, and the port ends with the written value. A PHY_CREDIT value
       loads the counter only if it arrives before the port's first flit start.
   * - link reset during a redelivery
     - The redelivery stops. After LINK_UP rises again, a new one runs from port 0.
   * - APB reset during a port register access
     - The access is lost to the requester. If the link side has already seen the
       request, it completes there with the held data. If not, it may or may not reach
       the port (free). The shadows are 0 after the reset either way.
   * - APB reset during a redelivery
     - The redelivery stops and none starts after the APB reset. Ports not yet served
       keep their link reset values (ENABLE 0). Software writes the configuration
       again, as after every APB reset.
   * - APB reset alone, port running
     - The port keeps its configuration and keeps running. CTRL and PHY_CREDIT read
       0 (the shadows) until software writes them.

First cycle after a reset
-------------------------

Counting ``clk_link`` edges after ``rst_link_n`` rises, the synchronizer releases
after edge 2, the fabric slices and the ports' ``rst_n`` after edge 4, and the ports'
registered reset and the east registers after edge 5. On assertion the east registers
enter reset on the same edge as the ports' ``rst_n``. The APB reset ends two ``clk_apb`` edges after ``rst_apb_n``
rises. The rows give what an access in the first cycle after that sees.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - fabric beat in the first cycles after a link reset
     - Taken only when ``fab_pN_ready`` is high. Ready may rise as soon as the slice
       is out of reset, before the port is. The slice then holds the beats until the
       port grants its credits. Ready rises on the fifth edge after ``rst_link_n`` rises
       at the earliest; beyond that the number of cycles before the first ready is
       free. No beat is lost or taken twice.
   * - PHY after a link reset
     - ``phy_pN_valid`` stays low until CTRL.ENABLE = 1 has been delivered again. Credit
       pulses that arrive before PHY_CREDIT is delivered are overwritten by the load.
       The PHY returns none then, since it resets its credit state with the link and
       has received no flit.
   * - ACK or NAK in the first cycles after a link reset
     - It never changes a slot. Ignored while the east registers or the port are in
       reset, and outside the (empty) window after that, where DROPS.WINDOW counts
       it. Whether one near the release is counted is free.
   * - port register access within 4 ``clk_apb`` cycles after ``rst_link_n`` rises
     - Free. It completes with PSLVERR if LINK_UP is not yet seen, or waits for the
       redelivery and then completes normally.
   * - port register access later after a link reset
     - Waits for the redelivery, then completes normally.
   * - global register access in the first cycle after the APB reset ends
     - Normal, without wait states.
   * - port register access in the first cycle after the APB reset ends
     - Normal, with wait states, if the link is up. An exchange cut by the reset is
       first allowed to return to idle.
