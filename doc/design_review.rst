=============
Design review
=============

The architecture was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Every finding came with a case that
fails. R1 to R8 are serious and M1 to M13 moderate. The table keeps each finding with
its fix, or the reason for none, and the test or run that covers it.

Coverage names the testbench runs by their plusarg (``+test=workload`` and so on),
the Murphi models run by ``make model``, items of
``signoff run signoff/ftx_cluster.toml`` (or ``signoff/ftx_port.toml`` where the
partition is meant), and the floorplan checks ``make check-floorplan`` (partition)
and ``make cluster-check`` (top). The status names the run, recorded in ``runs/``, in
which the covering check was seen to pass, and is open until then.

.. list-table::
   :header-rows: 1
   :widths: 5 30 31 24 10

   * - ID
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - At full rate both banks are busy in every cycle. Flit N+1's eighth write is
       granted in the last read cycle of flit N. If readiness came from slot state one
       cycle later, the boundary would pass, a NOP flit would go out and the port would
       settle at data, data, NOP, 187.7 Gb/s, under the 256 Gb/s line.
     - A slot is ready on the edge that registers its eighth write grant and can be
       chosen in the next cycle. At a boundary where the next flit is one write short,
       the arbiter waits one cycle instead of starting a NOP flit.
     - ``test=workload`` (``port_gbps`` of 281.6 Gb/s, no NOP flit after the first
       payload flit), ``make model`` (``model/tracker_pipeline.m``)
     - pass (bench-1, ``make model``)

   * - R2
     - Flits 100 to 110 are sent. NAK 103 is replayed, NAK 103 comes again and is
       queued, then ACK 108 frees 100 to 108 while 103 waits. The queue head still
       matches slot 39's tag, the replay is granted and the slot goes back to SENT
       behind the ACK pointer. The packer then stalls for good at flit 167.
     - An ACK frees every slot through N whatever its state, and a free wins over a
       grant on the same edge. A queue head is live only while its slot is in REPLAY
       with the same ten sequence bits. A NAK that meets a queued or leaving replay is a
       duplicate.
     - ``make model`` (``model/replay_messages.m``, no slot occupied outside the
       window), ``test=acknak`` (ACKs overtaking queued NAKs, a full ring), ``test=cex``
     - pass (bench-1, ``make model``)

   * - R3
     - A link reset alone. A status read during the reset is never acknowledged and
       hangs the APB bus. The link-side configuration returns to its defaults while the
       APB registers keep the programmed values. The initial PHY credit count, sampled
       at the release without a synchronizer, can be torn or zero and stop the port
       for good.
     - A link reset keeps every APB register. The port sends nothing until its
       configuration, credit count included, has been delivered again over the
       handshake. A port register access during the reset completes at once with
       PSLVERR and zero data.
     - ``test=link_reset`` (APB access during the reset and in the first cycle after
       it), ``test=apb_map``
     - pass (bench-1)

   * - R4
     - The DLLP input was valid-only. A word presented twice within one flit time
       loses one, a held word is repeated in several flits, and words are taken in
       reset.
     - The east input is ``rx_pN_dlp``, link-layer state rather than events. Each flit
       carries the value registered three edges before its beat 7 leaves, and the
       input is held clear in reset.
     - every run (the scoreboard checks each flit's DLP against ``rx_pN_dlp`` three
       edges before its beat 7), ``test=stress`` (the word changes at every phase)
     - pass (bench-1)

   * - R5
     - At the edges of a link reset. A fabric beat offered at the first edge after the
       asynchronous assertion is taken by a slice that resets on that edge. PHY
       credits returned after a link-only reset add to a full initial count.
     - Both reset edges pass the two-flop synchronizer, and ``fab_pN_ready`` is a
       register output, cleared one edge before the slice enters reset (S5). PHY credits,
       ACKs, NAKs and DLP words are ignored in reset, and the PHY resets its credit
       state with the link. A port grants its slice credits only after its own
       release.
     - ``test=link_reset`` (assertion in mid-traffic at several phases),
       ``test=stress`` (PHY credit stalls and trickles)
     - pass (bench-1)

   * - R6
     - Every partition's south edge lay on the die edge, so each PHY port net met only
       a partition pin. Sign-off requires a buffer at every port, which fails for each
       of the 2,072 PHY pins, and no top cell could be placed there.
     - A south channel of about 10 um holds one buffer per PHY pin under its partition
       pin. The 292 ps from output register to pin are split between the levels (85 ps
       clock-to-Q, 35 ps per port buffer, 28 ps OCV, about 105 ps of clock offset),
       which gives the partition's PHY outputs an external delay of 759 ps (the
       specification's Budgets).
     - ``timing:electrical`` (port buffers), ``timing:sdc`` (PHY budgets)
     - open

   * - R7
     - The north strip, at 30 to 45 um, was a top channel over the 12 um limit. At
       12 um it has 437 horizontal tracks on M4 and M6, and the 360 wires from the
       receive cluster with the APB bus, scan, resets and clock took 90% of them before
       the fabric slices.
     - Every top region is a channel of at most 12 um. The ACK/NAK trunk (96 wires),
       fabric slices, APB block and clock use the north channel, and the DLP trunk
       (256 wires) runs in the south channel to the stamp.
     - ``make cluster-check`` (channel widths), global-route overflow of the top in
       the runs table
     - pass (channel widths in cluster-place-1; global route with no overflow in
       cluster-route-4, after the DLP registers were spread along the south channel)

   * - R8
     - The ECO could not swap every xp33 cell in place. Eighteen functions exist only as
       xp33 and would need new logic, which the frozen logic forbids. The other
       replacements are wider (NAND3 from 0.27 to 0.594 um), so cells move, and macros
       are not a kind that can be frozen.
     - The eighteen functions are on the frozen flow's dont-use list. The ECO resizes,
       legalizes by detailed placement, repairs timing and reroutes. The frozen table
       keeps pins, pin order, outline and logic, and a project script confirms that no
       macro moved.
     - ECO sign-off of the partition and the top (not yet run)
     - open

   * - M1
     - Flit-mode payload flits may be numbered 1 to 1023 in the PCI Express Base
       Specification, wrapping to 1, while this design counts from 0.
     - Not adopted. The numbering is this design's own, like the DLP layout and the
       CRC, the base specification could not be checked here, and the receive cluster
       follows this block. Kept as an open question in the specification.
     - none
     - open question
   * - M2
     - With a register on each side of the partition boundary the ingress credit loop
       is 5 cycles, so a FIFO of 4 entries carries at most 0.8 beat per cycle, against
       the 0.92 that 4 DW TLPs need.
     - The FIFO is sized from the loop's registers, at least 6 entries. It has 8.
     - ``test=workload``
     - pass (bench-1)

   * - M3
     - Measured at every phase, the NAK figure reads up to 14 cycles, because an idle
       port with credits streams NOP flits.
     - A flit already leaving, NOP flits included, is contention. ``nak_replay_cycles``
       is taken from an open boundary, and the worst phase is printed beside it.
     - ``test=nak``
     - pass (bench-1)

   * - M4
     - "Valid is low between flits", read as a forced idle cycle, gives 9-cycle flits,
       250.3 Gb/s.
     - Valid stays high across back-to-back flits.
     - ``test=workload``
     - pass (bench-1)

   * - M5
     - The handshake type was not given. With a two-phase toggle, a reset of one side
       alone leaves request and acknowledge unequal and fires a false broadcast write.
     - Four-phase handshake, with both sides idle out of reset.
     - ``test=link_reset``, ``test=apb_reset``
     - pass (bench-1)

   * - M6
     - The configuration bus to port 7 is about 640 um long, while its request crosses
       a two-flop synchronizer, so the data could arrive after the strobe.
     - A maximum delay of 2,500 ps from the holding registers to every port's capture
       registers, against at least three ``clk_link`` cycles (2,727 ps) between loading
       and use. Checked again after the ECO.
     - ``logic:crossings``, ``timing:constrained`` and ``timing:slack`` at the top, ECO
       sign-off
     - open

   * - M7
     - One synchronous reset net across about 865 um in one cycle.
     - The reset is pipelined into each partition, and ports are released after their
       fabric slices, which get no credits until the port is out of reset.
     - ``test=link_reset``, ``timing:slack`` at the top, flat timing across the
       hierarchy
     - bench part passes (bench-1); timing open

   * - M8
     - The IR-drop split pointed the wrong way. A partition fed over its pins drops
       about 0.2%, while the top's thin M9 with point feeds carries the whole cluster's
       current and drops the most.
     - 2.0% for the top and 0.5% for a partition, with feeds modelled as bump
       footprints at most 50 um apart.
     - ``layout:ir`` of the top and of the partition
     - open

   * - M9
     - At 75 x 215 um and 52% a partition had little more cell area than its scan
       flops and CRC need, and its bands only 47 um of height.
     - About 75 x 235 um, die about 640 x 258 um, settled at RTL freeze.
     - ``make check-floorplan``, first placement
     - pass at placement (port-place-2)

   * - M10
     - The cell estimates were low for the tracker (about 5,000) and the fabric slices
       (about 9,000, ASAP7 having no 2:1 mux cell).
     - Estimates corrected. The first synthesis count sets ``STARTS_PER_BEAT``.
     - first synthesis record in ``runs/``
     - done (synth-s1 to synth-s3)

   * - M11
     - The SRAMs read and write at random during scan shift.
     - The SRAM wrapper holds chip enable low while ``scan_en`` is high.
     - scan shift simulation through every chain
     - the scan shift simulation watches each SRAM's chip enable at every clock edge of
       the shift: all four low on the placed partition of port-route-3 (also in CI), and
       the check fails when one is tied high (``tests/cases/scan_port_sram_ce_high.tcl``);
       SRAM outputs are still tied low in that simulation: closed

   * - M12
     - A NOP flit's sequence field was not defined.
     - It carries the number of the last payload flit sent for the first time, 1023
       before the first payload flit after a reset.
     - every run (the scoreboard checks each NOP flit's number)
     - pass (bench-1)

   * - M13
     - The port has no replay timer and reports nothing back to the link layer.
     - Not adopted. The port's requirements give it no timer, and the link layer that
       runs one sends its replay requests as NAKs. Stated in the specification.
     - none
     - not adopted

Second review
=============

A second reading of the plan against the requirements gave six more cases, S1 to S6.
Each has a directed check in the bench, run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 31 24 10

   * - ID
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - If a NOP flit carried the packer's last assigned number, a fabric pause inside
       a TLP would announce a flit that has not left, and the partner would NAK it.
     - Already so in the RTL: the NOP number is ``next_tx - 1``, the newest payload
       flit the arbiter has chosen, never the packer's. The reference model used the
       packer's number and now follows the specification.
     - ``test=cex`` (case ``pause_inside_tlp``: every NOP flit during a 300-cycle pause inside a TLP carries the last number sent)
     - pass (bench-4)

   * - S2
     - If the arbiter waited at every boundary while seven beats of the next flit
       were written, a fabric pause inside a TLP would stop all flits, DLP words
       included, for as long as the pause.
     - Already so in the RTL: it waits only while the packer presents the eighth
       write, which is granted in that cycle, so a wait lasts one cycle.
     - ``test=cex`` (``pause_inside_tlp``), and in ``test=workload`` and ``test=nak`` a gap check: an enabled port with credits leaves ``phy_pN_valid`` low for at most one cycle
     - pass (bench-4)

   * - S3
     - Loading the PHY credit counter at every delivery of PHY_CREDIT let a rewrite
       of the configuration during traffic (as after an APB reset alone) put more
       flits into the PHY than it has room for.
     - The counter takes PHY_CREDIT only until the port's first flit start after a
       link reset. Later values wait in the shadow for the next link reset.
     - ``test=apb_map`` (port 3: PHY_CREDIT rewritten with three flits outstanding) and ``test=apb_reset`` (port 2: rewrite after an APB reset alone); in every run the bound flits started <= loaded count + credits returned
     - pass (bench-4)

   * - S4
     - A stale ACK from before a link reset, arriving after the packer has completed
       new flits 0 and 1 but before any is sent, would free them if the ACK window
       ended at the next number to assign.
     - Already so in the RTL: the window is [``ack_ptr``, ``next_tx``), flits sent
       only, so the ACK is dropped and counted in DROPS.WINDOW.
     - ``test=link_reset`` (port 7: ACK 1 arrives after the release with flits 0 and 1 complete and unsent; DROPS.WINDOW reads 1, and flits 0 and 1 leave with their data)
     - pass (bench-4)

   * - S5
     - ``fab_pN_ready`` fell straight from the asynchronous reset pin, so the fabric
       could see it change just before its capture edge, and the port's synchronously
       reset flops sampled the same unsynchronized edge.
     - Both reset edges pass the two-flop synchronizer. Ready is a register output,
       cleared one edge before the slice enters reset.
     - every run: a monitor fails if ``fab_pN_ready`` changes other than at a ``clk_link`` edge, with ``rst_link_n`` asserted at random points in the cycle; the scoreboard counts every accepted beat
     - pass (bench-4)

   * - S6
     - After a link reset the fabric may offer the rest of a TLP whose start the
       reset cut off. A packer that took DWs up to the end marker would put payload
       where the partner expects a header.
     - The packer discards DWs outside a TLP: an end marker seen outside a TLP ends
       nothing. Specified in the interface's fabric protocol and in the reference
       model.
     - ``test=link_reset`` (port 2: a 20 DW TLP cut after its first beat, the rest offered after the release; other ports cut TLPs at random points), ``make model-selftest``
     - pass (bench-4)
