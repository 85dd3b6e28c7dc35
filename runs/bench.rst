Bench, coverage and mutants on the RTL
======================================

The top-level testbench (``tb/ftx_cluster_tb.sv``) runs twelve times under Verilator,
once for each plusargs entry of ``design.json``. Signoff's function checks were run on
the cluster's configuration::

   signoff run signoff/ftx_cluster.toml --only design,bench --out build/signoff_tb
   signoff run signoff/ftx_cluster.toml --only mutants,coverage --out build/signoff_tb_mut

First pass
----------

All twelve runs passed, with the figures::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   figures: bench_port_gbps=281.63 bench_nak_replay_cycles=7 bench_nak_replay_worst_cycles=14

The first mutant draw caught 25 of 30 (83.3%, the bar is 85%) and 19 of 20 in control
logic. Coverage reached 100% of lines and 99.7% of branches; the one branch left is the
``test_mode`` bypass of the reset synchronizer. The survivors were::

   rtl/ftx_packer.sv:221: bit 1 of a constant inverted in 'room <= 6'd3'
   rtl/ftx_reset_sync.sv:23: test_mode stuck at 0 as the condition of 'test_mode ? rst_in_n : stage2'
   rtl/ftx_tracker.sv:167: '~nak_taken' stuck at 0, in the logic of u_port7.u_tracker.nak_drop
   rtl/ftx_fabric_slice.sv:74: u_slice7.ready_q stuck at 1 in '3'(occupancy) + 3'(ready_q)'
   rtl/ftx_tracker.sv:126: 'sent_region[ack_seq[SLOT_BITS-1:0]]' stuck at 1
   rtl/ftx_tracker.sv:305: 'drops_nak != '1' stuck at 1   (control)

The bench read the drop counters of only a few ports and at quiet points. Stray and
duplicate ACKs and NAKs now go to all eight ports in the stress runs, and every run
ends by reading STATUS, DROPS and FLITS of every port against the bench's own count.

Second pass
-----------

::

   mutants pass: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants pass: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Three survivors remained over both draws: the reset synchronizer's ``test_mode`` bypass
(no run drove ``test_mode``), the ready register in a fabric slice's occupancy sum (it
only makes ready more cautious), and saturation of the 16-bit NAK drop counter.

Third pass
----------

The bench gained the eight scenarios that the Murphi models gave (``test=cex``, sub-cases
``dead_head_before_live_nak``, ``nak_at_first_send``, ``push_on_dead_pop``,
``ack_during_replay``, ``free_on_last_read``, ``same_bank_replays`` and
``outside_window``; the eighth, full rate, is the workload run), a capture-mode phase
with ``test_mode`` high in ``test=apb_reset``, a flood of 65,540 duplicate NAKs or stale
ACKs on every port at the end of ``test=acknak``, a credit pulse placed around a
PHY_CREDIT load and a chain of 16 APB accesses with no idle cycle in ``test=apb_map``,
and reads of STATUS, DROPS and FLITS during traffic in the stress runs. Two of the new
checks failed on the RTL::

   ERROR 3425.800 ns cycle 3769: port 6: STATUS 03115086 in traffic, OCCUPIED 49 with NEXT_SEQ 134 and ACK_PTR 84
   ERROR 11298.870 ns cycle 12430: port 6: PHY_CREDIT 2 with a pulse counted 1 edge(s) before the load gave 2 flits, expected 3

The tracker counted a flit one edge after its beat-0 grant, so OCCUPIED lagged NEXT_SEQ
by one in that cycle, and the arbiter charged a flit that started on the edge of a
PHY_CREDIT load to the loaded count. The interface specification states the opposite in
both cases, and the RTL was changed to meet it. With both changes all twelve runs pass::

   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        16 of 16 items passed, 117 s
   figures: bench_port_gbps=281.63 bench_nak_replay_cycles=7 bench_nak_replay_worst_cycles=14

The twelve runs take about 20 s of simulation together. The slice's ready timing after
back-pressure is left free by the specification, so its survivor stays. The mutant
figures of this pass are those of the CI run in the README.

What the bench still leaves out: wrap of the 16-bit flit counters, shift mode itself
(scan chains are flushed by no run), fabric-to-PHY latency (free), and exact capture
edges of register reads. With 3-DW TLPs a port reaches about 72.5% of the flit rate,
because the packer runs ahead and its writes meet reads in the same bank. The
specification sets no rate below 4 DW, and the bench checks a floor of 80% of the
ideal 3S/7.375 there.

Fourth pass (bench-4)
---------------------

The specification changed in three places: both reset edges pass the synchronizer and
``fab_pN_ready`` is a register output, PHY_CREDIT loads the counter only before the
port's first flit after a link reset, and DWs outside a TLP are dropped after a link
reset. The bench followed, and gained directed checks for the six cases of the second
design review (S1 to S6 in the design review):

* every run: ``fab_pN_ready`` may change only at a ``clk_link`` edge, with
  ``rst_link_n`` asserted at random points in the cycle; the PHY credit bound is exact
  (flits started never exceed the loaded count plus the pulses since the load);
* ``test=workload`` and ``test=nak``: an enabled port with credits and no NAK pending
  leaves ``phy_pN_valid`` low for at most one cycle;
* ``test=cex``: ``pause_inside_tlp`` (a 300-cycle pause with three beats, and then with
  seven beats, of the next flit written: NOP flits go on back to back and carry the
  last number sent) and ``nak_behind_queued``;
* ``test=link_reset``: a 20 DW TLP cut after its first beat whose rest is offered after
  the release, random cuts on the other ports, and a stale ACK of 1 on port 7;
* ``test=apb_map`` and ``test=apb_reset``: PHY_CREDIT rewritten with three flits
  outstanding, directly and after an APB reset alone.

All twelve runs pass on the RTL of commit 05ee241, in 18.4 s at the top and 21.7 s at
the partition. Each new check was seen to fail on a copy of the RTL with the matching
fault (NOP numbered from the packer, a wait for the eighth write while it is not
presented, PHY_CREDIT reloading a live count, READY slots inside the ACK window, ready
ANDed with the reset pin, ready high in reset, end markers outside a TLP taken), kept in
the build folder only.

=============  ================  ================  ============  =============
Level          Lines             Branches          Mutants       In control
=============  ================  ================  ============  =============
ftx_cluster    100% (699/699)    100% (326/326)    29 of 30      20 of 20
ftx_port       100% (532/532)    100% (236/236)    30 of 30      20 of 20
=============  ================  ================  ============  =============

From ``signoff run --only design,bench,coverage,mutants`` at each level::

   SIGNOFF PARTIAL ftx_cluster (not signed off): 4 passed
   SIGNOFF PARTIAL ftx_port (not signed off): 4 passed
   figures: bench_port_gbps=281.63 bench_nak_replay_cycles=7 bench_nak_replay_worst_cycles=14

The gap check now catches the beat-7 test of the arbiter's wait rule and the tracker's
direct-replay condition, two of the earlier survivors. One survivor is left at the top:
the slice's ready register in its occupancy sum, which only makes ready rise a cycle
later after back-pressure. The specification leaves that timing free, so no test drawn
from it can catch the mutant.

The top's sign-off run of cluster-route-5 drew a second survivor in control logic
(number 109)::

   note: survivor 109 (control): rtl/ftx_packer.sv:48: bit 0 of a constant inverted in 'fifo_sop_dw[3*start+:3] <= 3'(dw)' ...

In the tool's mutated netlist the change is the cast ``3'(dw)`` at ``start = 1`` and
``dw = 0``, so the second start's compare ``fifo_sop_dw[5:3] <= 0`` becomes ``<= 1``.
Enumerating all 2^17 framings of one beat (with ``in_tlp``) through lines 41 to 49 gives
one difference only: ``fifo_sop[1]`` set with ``fifo_sop_dw[5:3] = 1``, which changes
``head_dw_valid[0]``. That needs a second TLP starting at DW 1 behind a first one at
DW 0, so a TLP of one DW. The fabric protocol in the interface document sets the
shortest TLP at 3 DW, the bench drives nothing shorter, and the design makes no such
framing itself, so no legal stimulus reaches the mutant. The RTL itself decodes that
illegal beat differently from the reference model (a one-DW TLP's end is taken as an
orphan end), so a bench run with one-DW TLPs would fail on the design as well. The
survivor stays, and the check passes its bars (29 of 30 and 19 of 20 in that draw).

Beats without TLP DWs (bench-5)
-------------------------------

A fabric that fills its idle cycles with beats whose ``sop`` and ``eop`` are all 0 kept
the packer from closing a part-filled flit: the beat register and the FIFO head stayed
valid, so the close never fired, and the last TLPs of a burst waited while NOP flits went
out. The ``cex`` run now ends with the case ``empty_beats`` (also alone with
``+case=empty_beats``): on every port one to three TLPs of 5 to 59 DW, then 2,000 cycles
of valid beats without TLP DWs, twice, and every TLP DW must be at the PHY within 96
cycles of the last one taken. The bound adds the stages that the specification gives (5
edges into the packer, 2 in it, 8 ring writes, a NOP flit at the boundary, 4 edges from
the read grant to the pins and 8 beats, 35 cycles; 51 with two full flits ahead) and
doubles them. The bench keeps its twelve runs, the most that ``design`` accepts (a
thirteenth entry failed it with ``bench/runs: 13 runs (at most 12)``).

On the RTL before the mend of the packer's close (commit af12668) the case fails on every
port and the other eleven runs pass::

   fail run/test=cex,seed=12: BENCH FAIL, after: ERROR 7963.749 ns cycle 8761: port 0: 5 of 5 TLP DWs not at the PHY 96 cycles after the last was taken, among empty beats

With the mend, ``signoff run signoff/ftx_cluster.toml --only lock,design,bench`` passes 16
of 16 items at 281.63 Gb/s, and the TLPs reach the PHY 20 to 33 cycles after the last DW
is taken. Coverage and mutants on the mended RTL at the top:

=============  ================  ================  ============  =============
Level          Lines             Branches          Mutants       In control
=============  ================  ================  ============  =============
ftx_cluster    100% (717/717)    100% (334/334)    29 of 30      19 of 20
=============  ================  ================  ============  =============

The survivors are the slice's ready register in its occupancy sum and the second start's
compare at DW 0 in ``rtl/ftx_packer.sv`` line 48, both described above; no drawn mutant
of the close survived. Mutants of the mend made by hand in a scratch copy (empty beats
counted as holding a DW in the beat register or at the FIFO head, the accept ranked
above the close in the fill state) fail only ``empty_beats``; the ring count's rank
reversed also fails three stress runs. A close while a TLP DW waits at the FIFO head
fails no run: it closes a flit early after a single empty beat between TLPs, which the
interface allows, since how long the fabric must pause before a close is free.
