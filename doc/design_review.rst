==========================
LENTICEL-IGR design review
==========================

The architecture plan was reviewed before design work by working concrete cases through it, and
the changes made since were reviewed the same way. Each fault found is listed below with the case
that shows it, its severity, the fix or the reason for none, and the test or run that covers it.
Where one fault was found more than once, its row carries every name. Runs are named by what they
do.

Architecture plan
=================

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A packet read block by block ran at 364 to 400 words per 1,000 cycles, against 758
       arriving in a single 4x flow of 4 KB packets.
     - serious
     - A request names a whole packet, and ``igr_buf`` follows the block chain.
     - bench run ``max_packets`` (660 words per 1,000 cycles written, one word a cycle read)
   * - O2, L2
     - The pool was promised to several VLs at once. Four 1x subports each held 65 credits for
       VL0 and sent 260 one-block packets into 192 blocks. Granting pool credits singly in turn
       left every VL short of a 66-credit packet.
     - serious
     - The pool counts promised blocks, charged at the grant, and goes to one VL at a time until
       it can send a maximum packet or reaches its cap.
     - the credit protocol model (and its pool-without-reserve variant), bench run ``pool``
   * - O3, L3, B1
     - With one-word packets and a read every cycle, the link macro was asked for 1.76 accesses
       a cycle.
     - serious
     - The link macro holds links only, at most 0.25 reads and 0.25 writes a cycle. Lengths
       travel in the descriptor and request, free blocks are kept in flops, and dropped chains
       are walked in free cycles.
     - the one-access-a-cycle assertion in ``igr_vlbm`` during every run, bench run
       ``max_packets`` with a 4 KB bad-VCRC packet in mid-flow
   * - O4, B2
     - One-word packets crowded one bank. Draining subport 0 read bank 0 every cycle while its
       new packets waited for it, and forced writes cut reads to 810 to 850 per 1,000 cycles.
     - serious
     - Four free maps by block mod 4, successive packets of a subport in successive banks, an
       8-entry write queue, and a forced write only when it is full.
     - bench run ``drain`` (998 read words per 1,000 cycles, no forced write) and ``workload``
       (1000)
   * - O5
     - VL15 packets arrive without credits and had no drop path once the pool was used up.
     - serious
     - VL15 has a 3-block reserve per subport, and a packet that finds no block is dropped to its
       end and counted.
     - bench run ``pool`` (port 4)
   * - L1
     - A request in the first cycle after a core reset was lost without the crossbar knowing,
       stale descriptors freed blocks of new packets (a free count of 257), and a first-cycle
       AHB write ended OKAY without being sampled.
     - serious
     - ``port_ready`` per port, an allocated-block map that rejects and counts stray releases,
       and ``ahb_hresetn`` used directly by the AHB slave.
     - bench runs ``reset_core``, ``reset_fabric`` and ``reset_port``
   * - L4
     - A truncated packet returned 20 of 66 credits, a PktLen corrupted to 20 words gave
       k - m = -31, and a core reset left the credit limit out of step with the partner.
     - serious
     - ABR is set from the partner's FCTBS in link packets, k and m are counted from what
       arrived, and a PktLen mismatch is dropped as malformed.
     - bench runs ``errors`` (EBP truncation then a link packet, corrupted PktLen) and
       ``reset_core`` (FCTBS at 1,000 and 3,900)
   * - L5
     - Writing 4x over 1x with a packet half received on every subport stranded blocks and
       credits.
     - serious
     - The mode and VL configuration change only in the port's own port reset, and a write
       outside it gets ERROR.
     - bench run ``reset_port``
   * - B3
     - The 10 um gap between the bank rows could not hold the manager, the write queue and the
       link macro.
     - serious
     - Streets of about 20 um hold the write queue and read registers, and a 42 um middle band
       holds the manager and the upright link macro. The partition grew to about 118 x 254 um.
     - runs P2 and ``make port-check`` (band densities 26.7% to 51.8%)
   * - B4
     - The cell limits admit three times the planned size, and a write goal of 1000 words per
       1,000 cycles cannot be reached through the lane framing.
     - serious as read
     - None for the limits, which are ceilings over the customer's estimates. The size is held
       to the estimate by ``DESKEW_DEPTH`` at the first synthesis. The write side is held by an
       assertion of the write-queue bound instead of a goal.
     - run P1 (51,717 cells, ``DESKEW_DEPTH`` set to 3), bench run ``saturation``
   * - B5
     - IR was to be judged at TT, while the targets stand at SS.
     - serious
     - Power and IR are judged at SS at both levels, with the 0.5% and 1.9% split kept.
     - the power and IR checks of sign-off at SS: the partition in run SO1 (76.0 mW, 0.86%, over
       its share); the cluster not run yet (its routing has not finished)

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Short packets just over 32 bytes might need more than one write a cycle. With start and
       end blocks that carry no data, and starts on a row's first lane, a 38-byte packet takes 7
       lane blocks and two writes, so 4 x 25/33 x 2/7 = 0.87 writes a cycle.
     - none
     - None needed, the rate stays under one write a cycle.
     - bench run ``drain`` (38-byte packets on all four 1x subports)
   * - S2
     - Idle VLs could hold the pool, so another VL never got room for a maximum packet.
     - serious
     - Every enabled VL reserves one MTU packet's credits, and a configuration whose reserves
       exceed 256 blocks is refused.
     - the credit protocol model's liveness property, bench runs ``pool`` (one active VL
       beside idle ones) and ``errors`` (reserve-limit register script)
   * - S3
     - A descriptor could leave before every word of its packet was written, while an earlier
       word waited for a bank that was being read.
     - serious
     - A descriptor waits for every word of its packet.
     - the allocation pipeline model (and its early-descriptor variant), bench run
       ``descriptors``
   * - S4
     - The cluster gave no shift-phase signal at its boundary, so the tester could not time
       ``scan_in`` and ``scan_out``.
     - serious
     - ``scan_phase`` marks slot 0, ``scan_en`` changes only in the idle slot 4, and ``scan_in``
       and ``scan_out`` are timed from it.
     - bench run ``scan``, run S1 (the shift simulation through every chain)
   * - S5
     - After a core reset the credit limit was computed from ABR = 0, granting the partner over
       a thousand false credits modulo 4096.
     - serious
     - No credit limit is sent for a VL until a link packet has supplied its FCTBS.
     - the credit protocol model (and its early-limit variant), bench run ``reset_core`` with a
       late first link packet
   * - S6
     - With one bank read in every cycle, a queued write for that bank was never eligible while
       writes for the other banks passed it, so the queue never filled and the write waited
       without bound.
     - serious
     - The oldest write also takes its bank when it has waited 15 cycles, which bounds every
       write to 16 cycles.
     - the allocation pipeline model, bench runs ``descriptors`` and ``saturation``
   * - S7
     - A descriptor-queue overflow handed its chain to the manager, which could hold only two
       such chains while releases kept the free port busy, so a third leaked its blocks.
     - serious
     - The buffer passes the chain's last block too, and dropped chains join a list kept in the
       link macro, any number of them.
     - bench run ``descriptors`` (chains of up to three blocks dropped)
