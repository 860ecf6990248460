===========================
LENTICEL-IGR specification
===========================

LENTICEL-IGR is the ingress cluster of a 40-port InfiniBand HDR switch, built in ASAP7. The
switch has five clusters of eight ports. A cluster (``igr_cluster``) places eight copies of one
hardened port partition (``igr_port``) in a row, with the shared logic in a strip along the north
side.

A partition receives the four lanes of one port from the SerDes PCS as descrambled 64-bit blocks,
each with a 2-bit sync header and a valid. It runs them as one 4x subport, two 2x subports or four
1x subports. It aligns the lanes, joins each subport's blocks into 256-bit words, checks every
packet and stores the good ones in 128-byte blocks of its own buffer. Each stored packet is
announced to the crossbar by a descriptor. The crossbar reads the packet back with one request
and frees its blocks with the read that has release set. For every subport the partition keeps
nine virtual lanes (VL0 to VL7 and VL15) and returns flow-control credits to its port's
transmitter.

The top holds the AHB-Lite slave on the fabric clock, one retiming group for each port's crossbar
links, and the test controller that makes the clock phases for staggered scan shift.

What you see at the ports and registers, with its timing, is given in *LENTICEL-IGR interface*.
Placement of the cluster on the chip is covered in *LENTICEL-IGR integration notes*.


Clocks and modes
================

Clocks
------

All partition logic runs on one clock pin, ``clk``. At the top, ``clk_core`` feeds the test
controller, which drives nine clock gates, and ``clk_fabric`` clocks only the fabric side of the
AHB slave. The two are asynchronous.

================================ ==================================== ========== ====== =============
Clock                            Pin                                  Period, ps Setup  Modes
================================ ==================================== ========== ====== =============
``clk_core``                     ``clk_core`` (top), ``clk`` (port)   969.697    30 ps  func, capture
``clk_core``                     ``clk_core``, test controller only   969.697    150 ps shift
``clk_fabric``                   ``clk_fabric``                       2000       60 ps  func, capture
``clk_fabric``                   ``clk_fabric``, from the tester      4848.485   150 ps shift
``clk_shift0`` to ``clk_shift3`` clock-gate outputs                   4848.485   150 ps shift
``clk_shift``                    ``clk`` (port)                       4848.485   150 ps shift
================================ ==================================== ========== ====== =============

Each shift clock is a pulse one core cycle wide, and phase k starts k core cycles after phase 0.
The partition's ``clk_shift`` is its own phase 0.

Hold uncertainty is 8 ps for every clock. Setup, power and IR are signed off at ASAP7 SS
(0.63 V, 100 C), hold at FF, and TT is checked too, all with 5% OCV on cells and nets. The core
frequency follows from the lane rate, as derived in `Lane and write rates`_.

Modes
-----

The mode is set by two pins. The func and capture constraints hold them by case analysis. The
shift constraints leave them free and time them from the tester's launch at the start of slot 4,
as the integration notes give it, so that their paths into the test controller and the scan
enables are checked.

=========== ============= ==========
Mode        ``test_mode`` ``scan_en``
=========== ============= ==========
func        0             0
capture     1             0
shift       1             1
=========== ============= ==========

``scan_en`` must be 0 whenever ``test_mode`` is 0. No clock multiplexer is used.

Test controller and shift phases
--------------------------------

The test controller (``igr_test_ctrl``) owns the nine clock gates, each an ICG behind
``igr_clock_gate``. Gate n (n = 0 to 7) clocks partition n and the top's retiming group of port n.
Gate 8 clocks the rest of the top's core-domain logic. The controller's own flops run on the
ungated ``clk_core`` and are not scanned, because they make the shift clocks.

In func every gate is enabled. While ``test_mode`` is 1 a slot counter runs 0, 1, 2, 3, 4, 0, and
so on, one slot per core cycle. It is held at 4 while ``test_mode`` is 0, so slot 0 starts at the
first edge that samples ``test_mode`` at 1. The output ``scan_phase`` is 1 in every slot-0 cycle
while ``test_mode`` is 1, and 0 otherwise. A gate that passes the pulse of a slot is enabled during
that slot and passes the rising edge that ends it.

``scan_phase`` comes from one of two flops that always hold the same value, picked by ``scan_en``.
In shift the core clock reaches only the controller's flops, most of them the gates' enable flops,
which are clocked early so that each gate's enable setup holds; in func and capture it reaches every
register. The flop that drives the pin in shift is clocked with the controller's flops, the other
with the registers, so that in every mode the pin is launched near the core clock's mean arrival, to
which its budget refers. The select never changes the pin's value, and ``scan_en`` changes only in
slot 4, in which both flops hold 0; a simulation asserts from the second core edge on that the two
flops agree.

In shift, gate n passes the pulse of slot n mod 4, and gate 8 that of slot 0. Slot 4 is idle.
Partitions n and n+4 therefore share a phase, and neighbouring partitions never do.

==== =========== ================ ============== ============== ==============================
Slot Gated edge  Gates that pulse Chains shifted ``scan_phase`` Tester
==== =========== ================ ============== ============== ==============================
0    969.697 ps  0, 4, 8          0-3, 16-19, 32 1
1    1939.394 ps 1, 5             4-7, 20-23     0
2    2909.091 ps 2, 6             8-11, 24-27    0
3    3878.788 ps 3, 7             12-15, 28-31   0
4    none        none             none           0              changes ``scan_en`` and every
                                                                ``scan_in``, samples every
                                                                ``scan_out``
==== =========== ================ ============== ============== ==============================

The gated edge is timed from the start of slot 0. The controller acts on ``scan_en`` as it stands
at the core clock edge that ends slot 4. If it is
1, the five slots that follow are a shift period. If it is 0 and the period that ends was a shift
period, the period that follows is a capture period, in which all nine gates pass the pulses of
slots 0 and 1 (launch and capture) and then stay closed. They stay closed until ``scan_en`` is seen
at 1 at the end of a later slot 4. Test mode entered with ``scan_en`` at 0 therefore passes no
pulse until the first shift. Because
every chain shifts on an edge that ends one of the slots 0 to 3, every ``scan_in`` changed in slot
4 is stable at every capturing edge, and every ``scan_out`` is stable in slot 4. The shift
constraints time each ``scan_in`` from the tester's launch at the start of slot 4 to the edge that
shifts its chain, and each ``scan_out`` from that edge to the tester's strobe at the end of slot 4.
Chain 33 on ``clk_fabric`` is the one exception, and is timed from ``clk_fabric`` itself.

SRAM clocks
-----------

Every SRAM clock pin is clocked about 70 ps ahead of the registers that drive it, from a planned
branch of the partition's clock tree. This meets the macros' 50 ps hold requirement (55 ps with
the derate for a typical-only view) without chains of hold buffers.


Core clock distribution
-----------------------

The ports' budgets count from one mean clock arrival, so every partition's registers must see
the core clock at the same time, and the top's own registers with them. The distribution is
planned from the floorplan (``flow/clock_spine.tcl``) rather than left to the tree builder:

#. ``clk_core`` enters on the north edge above partitions 3 and 4 and drives a root buffer at the
   middle of the eight partition clock pins, in the middle of the north strip.
#. A balanced binary spine of SLVT BUFx12 runs along the strip: from the root to the middles of
   ports 0 to 3 and 4 to 7, and from each of those to a tap between ports 2k and 2k + 1. The
   partition pins are 130.9 um apart, so every segment is 130.9 um long; a segment longer than
   140 um would get evenly spaced repeaters. The spine is its own mirror image about the root,
   so all four taps see the clock at the same time by construction. Its nets are routed at
   double spacing on M4 to M7, at the layers' own width (their width tables allow no double width).
#. Gate n (n = 0 to 7) stands in the strip's first row straight above partition n's clock pin,
   with its enable register beside it, both on the tap of ports n and its neighbour. One BUFx12
   beside the gate drives the partition's pin. A centre tap beside the root drives gate 8 and the
   test controller's own flops.
#. The tree builder builds only below the gated nets, the centre tap and ``clk_fabric``. Each
   gate's own registers (its retiming group; the top registers for gate 8) then wait behind a
   line of buffers, which starts beside the gate, until they see the clock when their
   partition's registers do: at the pin's arrival plus the partition's insertion delay, matched
   on the mean of SS and FF.

The test controller's flops stand on the centre tap, each group behind a line of its own:

- each gate's enable register beside its gate, lined to halfway between its gate's clock and the
  registers', so that the enable reaches the gate's latch before the gate's clock and leaves a
  cycle from the test controller's decode;
- the shift-side flops (the slot count that the enables decode, the capture count and the phase
  marker's shift flop) on one line to the mean of the other test-controller flops, which is the
  core clock's mean arrival in shift, when the core clock reaches only these flops; the phase
  marker's shift flop drives ``scan_phase`` in shift, so its budget counts from about its own
  arrival;
- the phase marker's func flop and its own copy of the slot count with the registers, since
  ``scan_phase`` counts from the registers' mean in func and capture.

The slot count is kept in two copies with one value (a simulation assertion checks it) because
one count cannot serve both ends: at the registers' mean it launched about 400 ps after gate 7's
enable register took the clock, 400 um away, and the decode missed shift setup by 53.1 ps at SS
(run C18); at the enable registers' arrival it would need about 190 ps of hold delay at SS into
the func flop of the phase marker. With the copies, the path into gate 7's enable register has
+219.6 ps at global routing (trial T6).

Each gate thus drives the same small load (its partition's branch buffer and its line's first
buffer), so the partition pins line up from the structure, and the gated nets span a partition's
width. The earlier structure, with the gates at the middle of the strip and nets of up to 500 um
to ports 0 and 7, needed delay lines, leaf trims and re-alignments of the pins, and a rebuild
after one added flop gave a different tree (run C16b: pins 40 ps apart).

The budgets' reference is the mean clock arrival at every register of the cluster, the
partitions' included. That is the arrival that chip integration sees when it times the cluster
flat, and it does not depend on how the registers are shared between the levels. Because the
top's registers are balanced onto their partitions' registers, the mean of the top's registers
alone, which the cluster's own sign-off reads on the partitions' views, is the same arrival
within a few picoseconds, so both checks read the budgets as defined here. Earlier builds
balanced the top's registers 35 ps ahead of their partitions', which only moved margin from
hold to setup at the cluster's sign-off, and is no longer done.

The lanes' window is set by the length of the clock path that the lane capture registers do not
share with the reference: sign-off gives no reconvergence credit on a port budget, so the 5% OCV
falls on the whole insertion delay, early on one side and late on the other. Each 100 ps of
insertion at SS costs about 10 ps of setup, and each 100 ps at FF about 10 ps of hold, which the
lanes' hold buffers pay for at about three times their delay at SS. On the global routes of
run C18 the partition pins see the clock at 395 to 404 ps at SS and 240 to 249 ps at FF, about
150 ps and 90 ps earlier than on C16c, within 9.2 ps of one another; timed flat on its detailed
routes with the partition of run P13, the lanes keep +31.5 ps of setup at SS and +0.24 ps of hold
at FF, where C16c missed setup by 58.4 ps. The top's lines of buffers and the partitions' trees
scale differently between the corners: matched on their mean, the top's registers stand about
10 ps later than the partitions' at SS and 13 ps earlier at FF (C18). On run C20, the build on the
partition of run P14 (its registers 373.9 ps behind its pin at SS and 238.4 ps at FF), the tree
stage put the partition pins at 348.7 to 357.3 ps on the mean of SS and FF, 8.6 ps apart, and
each gate's registers 3.6 to 17.5 ps after their partition's at SS and 0.5 to 20 ps before them
at FF; sign-off (SO23) met setup and hold in every mode, with the clock slew and port skew
misses given in the README's open list.


Resets
======

Every flop has a synchronous reset or none, because ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Reset
     - Source
     - Clears
     - Keeps running
   * - Core reset
     - ``rst_core_n``, asynchronous, low active. It passes ``igr_reset_sync`` and then a two-flop
       reset pipeline to the partition's synchronous ``rst_n``. The first pipeline flop is shared,
       and the second sits in each port's retiming group, on the port's own gate.
     - every core-domain flop of the top and of all partitions, registers and counters included.
       ``CTRL.PORT_RESET`` comes back at 1, so every port stays in port reset.
     - the fabric side of the AHB slave, which answers every access with ERROR
   * - Port reset
     - ``CTRL.PORT_RESET`` of one port, registered once in ``igr_port`` as ``unit_rst``
     - every unit of the partition except ``igr_port_regs``, and the valids of the port's
       retiming group. Blocks, descriptors, queued requests, credit state and lane alignment are
       lost.
     - the port's registers and counters, the other ports, the top
   * - Fabric reset
     - ``ahb_hresetn``, synchronous to ``clk_fabric``, used directly
     - the fabric side of the AHB slave
     - the whole core domain

A reset of one domain alone leaves the others running, and no port accepts a transfer while the
logic behind it is in reset. A port reset counts no event.

Port ready
----------

Each partition drives ``port_ready``, and the top passes it out through one register as
``port_ready_pN``. It is low from the start of a core reset or a port reset until every register
behind the port, including its retiming group, is out of reset. While the partition's
``port_ready`` is low the retiming group clears its request, response and descriptor valids, so
nothing from before the reset leaves the cluster afterwards.

While ``port_ready_pN`` is low the crossbar sends no request. When it rises, the crossbar holds all
twelve of its read credits for the port and none of the port's earlier descriptors. Requests made
before the fall may or may not be answered, and the crossbar treats them as ended. The cycle-level
timing is in *LENTICEL-IGR interface*, section *Port ready*.

AHB across resets
-----------------

One request and one acknowledge cross between the fabric and core domains through ``igr_sync``
for each access, and the fabric side holds ``ahb_hreadyout`` low until the core side has done the
access, so a write that ends OKAY has been performed. The crossing must survive either reset
alone. Neither reset can start an access that was not made on the bus, perform one twice, or end
one with OKAY without performing it. An access still waiting for the core side when a core reset
takes effect ends with ERROR. After a fabric reset, the first access can see extra wait states
until an access that was already under way on the core side has finished.

The fabric reset clears the state of the fabric side and its response, but not the request toggle
or the request fields. An access that the core side has not yet acknowledged therefore keeps the
two toggles apart, and the first access after the reset waits in its data phase until that
acknowledge has crossed back, and only then sends its own request. While the fabric side sees the
core side not ready, it holds its request toggle at 0. The core side copies that toggle into its
acknowledge toggle before it reports ready again, so the toggles agree after every core reset,
power-on included, and nothing crossing at the time is executed.

A change crosses ``igr_sync`` at the second or third edge of the receiving clock. The longest
access is to a port register. The core side starts it at most three ``clk_core`` edges after the
request toggle changes, and toggles the acknowledge nine cycles after the start (one cycle to
decode, one to send on the ``cfg_`` bus, five for the port's response, one to register it and one
to toggle), so at most 12 ``clk_core`` cycles (11.6 ns) after the request. The fabric side sees
that acknowledge within the next three ``clk_fabric`` edges, at most 8 cycles (16 ns) after it
sent the request. A request is sent at the end of the cycle after the address phase, and the
access ends two cycles after the acknowledge is seen, so an access ends within 12 ``clk_fabric``
cycles of its address phase, counting both phases.

The fabric reset is low for at least one cycle, so an access that it cut sent its request no
later than the end of the second cycle before the first address phase after the reset. Its
acknowledge is seen 8 cycles later, which is 6 cycles after the first access would otherwise have
sent its request. The first access after a fabric reset therefore ends within 12 + 6 = 18
``clk_fabric`` cycles of its address phase.


Lane protocol
=============

Blocks
------

In every cycle each lane l presents ``lane_valid[l]``, a 2-bit sync header and a 64-bit block.
Byte 0 of the block is in bits [7:0] and is the first byte on the wire.

============ =========================================
Sync header  Block
============ =========================================
2'b01        data block, 8 packet bytes
2'b10        control block, type in bits [7:0]
2'b00, 2'b11 invalid header, a framing error
============ =========================================

====== ====== ====================================================================
Type   Name   Fields and meaning
====== ====== ====================================================================
8'h1E  IDLE   all other bits 0
8'h4B  AM     bits [15:8] lane number 0 to 3 within the port, bits [63:16] 48'h5A5A_C3C3_0F0F
8'h78  SDP    start of a data packet, all other bits 0
8'h55  SLP    start of a link packet, all other bits 0
8'hE1  EOP    end of packet, bits [11:8] valid bytes 1 to 8 of the preceding data block
8'hFE  EBP    end of a packet that the transmitter aborted, bits [11:8] as for EOP
====== ====== ====================================================================

The receiver ignores the bits of IDLE, SDP, SLP, EOP and EBP other than the type and the byte
count, and the bytes of the last data block beyond the count.

Striping and rows
-----------------

A subport of width W carries one stream of blocks, striped over its lanes. Block i of the stream
is on lane (first lane + i mod W).

====== ========= ====================================
Mode   Subports  Lanes
====== ========= ====================================
4x     1         subport 0 on lanes 0 to 3
2x     2         subport 0 on lanes 0, 1, subport 1 on lanes 2, 3
1x     4         subport s on lane s
====== ========= ====================================

After deskew the W lanes of a subport present one row of W blocks in the same cycle. The
transmitter keeps these rules:

* SDP and SLP stand only on the subport's first lane, and the rest of that row is IDLE. The
  packet's data blocks start on the first lane of the next row and follow in stream order.
* The end block follows the last data block directly, in the same row or on the first lane of the
  next row, and the rest of that row is IDLE.
* Between packets every block is IDLE or AM.

Data block j of a packet (j = 0, 1, ...) therefore lands at byte offset 8 (j mod 4) of 256-bit
word j / 4 (rounded down), and in 4x mode a row of four data blocks is exactly one word.

Alignment markers and deskew
----------------------------

The transmitter sends an AM on all four lanes of the port in the same row, every 1024 rows. The
receiver needs no fixed AM period and aligns on each AM. AMs are removed in deskew and never
reach reassembly.

Deskew (``igr_deskew``) registers the lanes at the pins and writes each lane's valid blocks into a
FIFO of ``DESKEW_DEPTH`` entries of 67 bits (the block, its sync header and a flag for an AM that
carries the lane's own number). A lane locks on its first AM that carries its own
lane number. A subport's group of lanes is aligned when every lane of the group has an AM at the
head of its FIFO, and from then on rows are read from the group's FIFOs together. In 1x mode each
lane is a group of its own.

An aligned group loses alignment when the AMs of its lanes do not reach the heads of their FIFOs
in the same row, or a FIFO overflows. This covers skew beyond ``DESKEW_DEPTH`` - 1 blocks, a
missing AM, an AM with the wrong lane number or pattern, and a block lost or added on one lane.
Blocks that arrive while a group is not aligned are discarded without a count. The packet in
progress on the subport is aborted, one framing error is counted, and the group aligns again as
soon as every lane has an AM at the head of its FIFO, on the same AM row if the AMs arrived within
``DESKEW_DEPTH`` - 1 blocks.

The tolerated skew between the lanes of a subport is therefore ``DESKEW_DEPTH`` - 1 blocks, which
is 2 blocks (2.56 ns) at the depth of 3 that the first synthesis set.

Framing errors
--------------

Each of the following is a framing error. It is counted once, and the packet in progress, if any,
is ended as aborted and dropped.

* a packet with no data block
* a data block outside a packet
* SDP or SLP inside a packet
* an end block whose byte count is 0 or more than 8
* an EBP, which ends the packet as aborted
* an invalid sync header inside a packet
* loss of alignment, as above

A framing error is counted once for the fault, not once for each block it spoils. After an error
other than SDP or SLP inside a packet, the subport discards its blocks without a count until the
next SDP or SLP, so a data block that follows an error, in the same row or later, adds nothing.
This keeps ``CNT_FRAMING`` a count of faults: a lost SDP would otherwise count every data block
of its packet. A data block after a good packet's end starts such a run too, and is counted once.
After a core or port reset the subport also discards its blocks without a count until its first SDP
or SLP.
Errors on different subports are separate faults and are counted separately, also in the same
cycle, so two 2x subports that lose alignment in one row add 2.

A data packet shorter than 10 bytes is dropped by reassembly as malformed and never reaches the
parser. Neither does a packet aborted before the parser has taken any of its words, which
reassembly drops with its framing error counted once, at the fault. A word is committed when the
block after its last data block arrives and shows whether the word ends the packet. Reassembly
offers a packet's first word to the parser only once the packet's second word is committed or the
packet has ended, so every packet aborted after 1 to 8 data blocks, by a start block, an EBP, a bad
end block, an invalid sync header or a loss of alignment, is dropped in this way.


Packets
=======

Data packets
------------

A data packet of B bytes runs from the LRH to the ICRC (4 bytes) and the VCRC (2 bytes), with
B = 4 PktLen + 2.

====== ===================================================
Bytes  LRH field
====== ===================================================
0      VL [7:4], LVer [3:0]
1      SL [7:4], reserved [3:2], LNH [1:0]
2, 3   DLID, byte 2 is the high byte
4, 5   5 reserved bits, PktLen [10:0], byte 4 is the high byte
6, 7   SLID
====== ===================================================

VL values 0 to 7 and 15 are valid. VL 8 to 14 is malformed.

VCRC is a reflected CRC-16 with polynomial 0x100B (reflected constant 0xD008), initial value
0xFFFF and final XOR 0xFFFF, taken over bytes 0 to B-3. It is stored low byte first in bytes B-2
and B-1::

    crc = 0xFFFF
    for b in bytes[0 : B-2]:
        crc ^= b
        repeat 8 times: crc = (crc >> 1) ^ (0xD008 if crc & 1 else 0)
    vcrc = crc ^ 0xFFFF

Link packets
------------

A link packet follows an SLP and carries one flow-control update. It has exactly one data block
with 6 valid bytes, ended by EOP with a byte count of 6.

====== =======================================================
Bytes  Field
====== =======================================================
0      Op [7:4] (0 normal, 1 init), FCTBS [11:8]
1      FCTBS [7:0]
2      VL [7:4], FCCL [11:8]
3      FCCL [7:0]
4, 5   LPCRC, low byte first
====== =======================================================

LPCRC is the same CRC-16 as VCRC, over bytes 0 to 3. Op 0 and Op 1 are handled alike. A link
packet with a bad LPCRC, another length or Op above 1 is discarded and counted as a framing
error. One for VL15 is discarded without a count, and one for a VL that is not enabled is
discarded without a count too. Only the bytes within a link packet's count are read, so one of 1
or 2 bytes has no VL and is counted as one of another length. The partner's FCCL is not used. Link packets never enter the
buffer.

Packet checks
-------------

The parser checks every data packet at its end block. The packet is good when its VCRC matches,
B = 4 PktLen + 2, 10 <= B <= 4224, its VL is valid and enabled (VL15 is always enabled), and it was
not aborted. The MTU code does not enter this check. It sets only the reserve, as described in
`Credits and the shared pool`_.

A packet that fails is dropped and counted once, by the first row that applies:

================================================ ===========================================
Cause                                            Counter
================================================ ===========================================
aborted by a framing error, EBP or lost lanes    ``CNT_FRAMING``, counted when the error was seen
VCRC does not match                              ``CNT_VCRC``
any other failed check                           ``CNT_MALFORMED``
more words than its pair's credits (overrun)      ``CNT_MALFORMED``
no free reassembly entry                         ``CNT_MALFORMED``
no free block for VL15                           ``CNT_VL15_DROP``
descriptor queue full                            ``CNT_DESC_DROP``
================================================ ===========================================

A packet whose VL is invalid or not enabled is given no block at all. Its words are discarded as
they arrive and it is counted at its end.


Units and pipeline
==================

Data enters a partition at the south edge and leaves at the north edge.

================= ================= ===========================================================
Unit              Module            Job
================= ================= ===========================================================
Lane deskew       ``igr_deskew``    registers the lanes at the pins, removes AMs, aligns the
                                    lanes of each subport
Reassembly        ``igr_reasm``     removes framing, joins each subport's blocks into 256-bit
                                    words with start, end and byte count, holds up to 5 words
                                    per subport for the parser, drops runts and packets aborted
                                    before the parser takes a word of them
Header parser     ``igr_parse``     one parser shared by the subports in time slots, reads VL,
                                    PktLen and DLID, checks VCRC and the packet, takes link
                                    packets out of the stream, with a side path that takes a
                                    link packet from the head of another subport in the same
                                    cycle
VL buffer manager ``igr_vlbm``      allocates and links blocks, frees them, keeps credits and
                                    the shared pool, drives the credit output
Buffer            ``igr_buf``       four data banks, write queue, bank arbitration, read engine,
                                    descriptor queue
Configuration     ``igr_port_regs`` the port's registers on the ``cfg_`` bus, and its counters
================= ================= ===========================================================

Every unit except ``igr_port_regs`` is reset by ``unit_rst`` = not ``rst_n`` or
``CTRL.PORT_RESET``. ``igr_port_regs`` is reset by ``rst_n`` alone.

The deskew, reassembly and parser units read the mode from ``unit_mode``, a copy of
``CTRL.MODE`` registered next to them, because the configuration register stands in the north
band and the mode steers logic throughout the south band. The copy lags ``CTRL.MODE`` by one
cycle. ``CTRL.MODE`` changes only in a write made while ``PORT_RESET`` is 1, and that holds
``unit_rst`` high through the next cycle, so the copy equals ``CTRL.MODE`` in every cycle in
which ``unit_rst`` is low. An assertion in ``igr_port`` checks this in every simulation. The
buffer manager reads ``CTRL.MODE`` itself, because its pool is set up from the configuration
while ``unit_rst`` is high.

The parser's slots follow the mode. In 4x every cycle belongs to subport 0, in 2x the cycle's
parity selects the subport, and in 1x the cycle count mod 4 does. In each cycle the parser takes
the oldest word of the slot's subport or, if that subport has none, of the next subport in
round-robin order that has one. The manager passes at most one word a cycle to the buffer,
with the block and word it has allocated.

The latencies that the architecture fixes are these:

============================================ ====== ==================================================
Path                                         Cycles Stages
============================================ ====== ==================================================
read request to first word, partition pins   4      input register, SRAM address, bank read register,
                                                    output register
read request to first word, cluster pins     6      top input register, the partition's 4, top output
                                                    register
link read in ``igr_vlbm`` for ``igr_buf``    1      link macro read
SRAM read                                    1      data valid after the edge that samples the address
``cfg_`` request to response                 3      input register, decode, output register
descriptor or ``port_ready`` through the top 1      retiming register, a two-entry skid buffer for
                                                    descriptors
pool grant loop                              1      compare, select and update of the pool count
============================================ ====== ==================================================

The latency from a lane block to the descriptor of its packet is not fixed. It depends on the
parser slot, the write queue and the packets ahead in the descriptor queue.

The top has four units: ``igr_ahb`` (the AHB-Lite slave), ``igr_top_regs`` (top registers,
``cfg_`` master, reset synchronizer and the shared reset stage), ``igr_xbar_retime`` (one per
port: the crossbar links, a register on each direction of the ``cfg_`` bus and the port's last
reset stage) and
``igr_test_ctrl``. Lanes and credits pass between the cluster pins and the partitions without a
top register.


Buffer
======

Blocks, banks and rows
----------------------

The buffer holds 256 blocks of 128 bytes, each four 256-bit words. It has four banks, and each
bank is two ``igr_sram_256x128`` macros side by side, one for each half of the word. Word w of
block b is in bank (b + w) mod 4 at row b. Word i of a packet is word i mod 4 of block i / 4 (rounded
down, counted from 0) of its chain, so a packet's words sweep the banks.

The link macro (``igr_sram_256x32``) holds each block's next-block link in bits [7:0], with bits
[31:8] written 0. Lengths are carried in the descriptor and the request, so the link macro is
written once when a packet takes its next block, and read once when a packet read crosses into
the next block.

Allocation
----------

Free blocks are kept in flops as four 64-bit free maps, one for each value of block mod 4. A
256-bit map of allocated blocks is kept beside them.

A packet's first block comes from the map ``start_bank[s]`` of its subport s, or the next map that
has a free block. ``start_bank[s]`` advances by one with each packet of the subport, so
successive one-word packets land in successive banks. Each later block of the packet comes from
the same map as the packet's previous block, with the same fallback. When a packet takes its next
block, ``link[prev] = next`` is written to the link macro.

A freed block can be allocated again from the cycle after it was freed. A free of a block that is
not in the allocated map changes nothing and is counted in ``CNT_STRAY_RELEASE``.

Bank arbitration and the write queue
------------------------------------

A read has priority at its bank and a fixed latency. Writes wait in a write queue of 8 entries,
placed beside the banks' write data pins. In each cycle the read, if any, takes its bank, and the
oldest queued write whose bank is not being read issues. Two writes to one bank issue oldest
first. The oldest write takes its bank from the read in two cases only: the queue is full and a
new word arrives, or the oldest write has waited 15 cycles (``WRITE_WAIT_LIMIT`` of 16). The read
pipeline then stalls one cycle, and the forced write is counted in ``CNT_FORCED_WRITE``.

The second rule is needed because the first alone gives no bound. With bank 0 read in every
cycle (one packet read again and again, or one-word packets that all start in bank 0), a word
for bank 0 is never eligible, while words for the other banks pass it one a cycle, so the queue
never fills. With both rules, a word that reaches the buffer on ``bw_*`` in cycle a is written at
the macro pins in one of the cycles a + 1 to a + 16. At most one word arrives a cycle, so queued
words have distinct ages, and a word that reaches age 15 is the oldest, because an older one
would have reached the limit first. Both rules force that same entry. The testbench asserts the
bound and counts forced writes.

Read engine
-----------

Read requests wait in a 12-entry FIFO and are served one at a time, in order, one word a cycle.
The next request's first word follows the previous request's last word in the next cycle. The
engine follows the chain itself. When it starts block b and more words follow, it reads
``link[b]`` and has the next block one cycle later, well before it is needed. The manager gives
these link reads priority over link writes and chain walks. A forced write adds one cycle to the
response in which it falls.

With release set, each block is freed after the bank read of its last word has been issued. A
write to the block by a later packet can only follow the free, so it cannot reach the response.

Descriptors
-----------

A good packet gets a descriptor (subport, VL, first block, bytes B, DLID). Descriptors leave in
the order in which their packets' last words reached the buffer. A descriptor leaves only when
every word of its packet has been written to its bank and every link of its chain is in the link
macro, and when every earlier descriptor has left. A descriptor that leaves the partition
therefore names a packet that can be read at once, and the packets of one subport and VL keep
their order.

The descriptor queue has 32 entries, counting the descriptor on ``desc_valid`` and those whose
words are still queued. An entry is taken when a good packet's last word reaches the buffer. If none is free, the packet is dropped, its chain is handed to the manager to be freed,
and the drop is counted in ``CNT_DESC_DROP``.


Credits and the shared pool
===========================

Credits and blocks
------------------

A credit is InfiniBand's 64-byte flow-control unit, and a block is the buffer's 128-byte unit. A
packet of B bytes costs k = ceil(B / 64) credits and takes m = ceil(B / 128) blocks, both counted
from the bytes that arrived. Every credit granted is backed by a whole block, because a one-credit
packet takes one block.

The manager keeps, for each pair of subport s (below the mode's subport count) and enabled data
VL v:

======= =========================================================================================
Name    Meaning
======= =========================================================================================
ABR     adjusted blocks received, 12 bits in credits. Set to FCTBS by a good link packet for the
        pair, raised by k when a data packet ends on the pair, good or dropped. A packet that
        reassembly drops never reaches the manager, and the partner's next link packet corrects ABR.
G       credits granted and not yet used, (FCCL - ABR) mod 4096
U       blocks in use by the pair's packets, counted from each packet's end until the block is freed
E       entitlement, G + U
R       reserve, ``mtu_credits(MTU)``
fc_seen set by the first good link packet for the pair after a core or port reset
======= =========================================================================================

``mtu_credits`` is 6, 10, 18, 34 and 66 for MTU codes 1 to 5 (256 to 4096 bytes), which is one
maximum packet of that MTU. VL15 has a reserve of 3 blocks per subport and no credits.

Invariant and reserve
---------------------

The shared pool counts promised blocks::

    pool = 256 - (sum of all reserves) - (sum over pairs of max(0, E - R))

The invariant over the partition is that the sum of E over all pairs, plus the VL15 blocks in
use, never exceeds 256, in every cycle. Blocks of a packet still arriving are covered by the
credits it is using, which stay in G until its end.

Every enabled data VL of every subport has a reserve of one MTU packet, so an idle VL can never
hold the pool while another VL waits for room for a maximum packet. A configuration whose
reserves exceed the 256 blocks is refused when it is written, by the rule in *LENTICEL-IGR
interface*, section *Register errors*. `Pool arithmetic`_ lists what this allows.

Grant loop
----------

The grant loop visits one enabled pair with fc_seen set in each cycle, in round-robin order. It
compares, selects and updates in one cycle, and each visit sees the pool count of the cycle before.

* If E < R, the pair is granted R - E (G rises by R - E), and the pool does not change.
* Otherwise, if the pair owns the pool or no pair does, E - R < ``POOL_CAP`` and the pool is above
  0, the pair is granted up to min(pool, ``POOL_CAP`` - (E - R), R - G) from the pool. The pool
  falls by the grant and the pair becomes the owner.
* The owner gives up the pool when its G reaches R, so it can send a maximum packet, or when
  E - R reaches ``POOL_CAP``.

An implementation may grant in smaller steps per visit. What must hold is that there is at most
one owner, the pool never goes below 0, and the invariant holds in every cycle. Pairs without
fc_seen get nothing and keep G at 0.

In ``igr_vlbm`` a visit takes four pipeline stages (read, room, grant, apply), and the grant
stage compares, selects and updates the pool in one cycle. A visit is skipped only when a grant to
the same pair is still being applied. Packet ends and frees only lower G and E, so a visit that
read the pair earlier can only grant less than it should, never more. A grant that meets a free on
its pair in one cycle is added to it. A grant that meets a packet end on its pair is applied one
cycle later on top of the end's result, and the loop grants nothing in that cycle. The pool starts
from the configuration in force when the unit's reset ends, so ``MODE`` may change in the same
``CTRL`` write that clears ``PORT_RESET``.

Packet ends and frees
---------------------

When a data packet of k credits and m blocks ends on a pair, good or dropped, ABR rises by k,
G becomes max(0, G - k) and U rises by the blocks the packet holds, which is m unless it ran out
of blocks. E falls by the k - m credits the packet did not need,
and the pool rises by whatever part of that fall lay above R. The blocks of a dropped packet stay
in U until the manager's walk of its chain frees them, so the pool never promises a block that is
still held. A dropped VL15 packet's blocks likewise stay among its subport's VL15 blocks in use
until the walk frees them.

A block is freed by a read with release set, by the walk of a dropped packet's chain, or by the
walk after a descriptor-queue overflow. Each free lowers U of the pair by one, and the pool rises
by whatever part of the fall in E lay above R. Chains are walked in the link macro's free cycles,
and a walk steps only in cycles with no free from a release read.

A dropped packet's chain and a chain dropped by the descriptor queue join one list kept in the
link macro, newest first. Adding a chain costs one link write into the chain's last block, which
then holds a record of the chain it interrupts: bits [7:0] the next block, [13:8] the blocks left, [17:14] the VL, [19:18] the
subport, [20] whether another chain follows and [21] whether the next block is its chain's last.
Bits [31:22] are 0, and a plain link word has bits [31:8] at 0. Any number of chains can wait,
and their blocks stay counted until the walk frees them. The buffer gives the manager each chain
that the descriptor queue drops by its first and last block (``dq_drop_first``,
``dq_drop_last``).

The manager counts a packet's words modulo 8192, so that ABR, which is kept modulo 4096, rises by
exactly k for a packet of any length, a runaway far beyond 4224 bytes included.

A data packet may take blocks only within the credits that its pair held when its first word
arrived: word w (counted from 0) is taken only while ceil((w + 1) / 2) is at most that G. The
first word beyond it is refused, the manager frees what the packet took, and the packet is
dropped to its end and counted in ``CNT_MALFORMED`` at its end, only if the parser passed it (a
packet the parser failed is counted there once). The refused packet still consumes the credits
it found and still raises ABR by k. A partner that overruns its credits therefore loses its own
packets only, and a credited packet of another pair always finds a block.

Flow-control packets
--------------------

The parser passes every good link packet for an enabled data VL to the manager, which sets ABR of
that pair to its FCTBS and sets fc_seen. A link packet and the end of a data packet on one pair
take effect in the order in which they arrived on the lanes. Because ABR is taken from the
partner, a lost or truncated packet, a corrupted length or a reset cannot leave a credit limit
wrong for good.

Credit output
-------------

No credit limit is sent for a pair until fc_seen is set, so that a credit limit is never computed
from the ABR of 0 left by a reset. In every cycle in which some pair has fc_seen, one such pair is
sent on ``cred_valid`` with ``cred_limit`` = (ABR + G) mod 4096, in round-robin order over those
pairs. ``cred_vl`` carries the IB VL number.

VL15
----

VL15 has no credits and no link packets. A VL15 packet takes blocks from its subport's reserve of
3. One that finds no free block in that reserve is dropped to its end and counted in
``CNT_VL15_DROP``. Its descriptor and request carry VL 15.


Port mode changes
=================

A mode change in mid-traffic would strand the blocks and credits of packets half received on
the old subports, and the reserves would be recomputed over blocks still in use. ``CTRL.MODE``
and ``VL_CFG`` therefore change only while the port is held in its own port reset, with
``port_ready`` low, and a write that would change them outside it gets ERROR and changes nothing.
The register sequence is given in *LENTICEL-IGR interface*, section *Changing the mode*.


Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - a read and a release read of one packet
     - Served in request order, one at a time. A read queued before the release read gets the
       packet. See the last row for one queued after it.
   * - a release of a block and a new packet's write to it
     - The block is freed only after the bank read of its last word has issued, so the write
       cannot reach the response.
   * - a read and a write on one bank
     - The read takes the bank and the write waits in the write queue. A full queue with a new
       word forces the oldest write, and the read stalls one cycle.
   * - two queued writes on one bank
     - Oldest first.
   * - two pairs, of one or two subports, asking for the last pool credit
     - One visit per cycle, so one pair gets it. Which one is free. The other gets nothing until
       the pool rises, and the pool never goes below 0.
   * - a grant and a packet end on one pair in one cycle
     - Both take effect, the grant one cycle after the end. The invariant holds after both.
   * - a link packet and a data packet end on one pair
     - Applied to ABR in lane order.
   * - a free and an allocation of one block
     - The block can be allocated from the cycle after the free.
   * - a free from a release read and one from a chain walk in one cycle
     - The walk yields. The release read's free takes effect, and the walk steps in a later
       cycle.
   * - a link read by the read engine and a link write or walk read
     - The read engine's link read goes first.
   * - an AHB access during a core reset
     - ERROR. An access already waiting for the core side when the reset takes effect ends with
       ERROR.
   * - a read of a packet after its release read
     - A crossbar error. The data is undefined. A release of a block that is free is counted in
       ``CNT_STRAY_RELEASE`` and ignored, but one of a block that has been allocated again frees
       it under another packet.


Scan
====

Every register is a scan flop except the test controller's and the first stage (``stage1``) of
each ``igr_sync`` and ``igr_reset_sync``, which no chain may include. The SRAMs are not scanned.
ASAP7's SDFH scan flops have only QN, so every stage of a chain inverts. A bit reaches
``scan_out`` inverted when its chain has an odd number of flops. Scan is inserted after the
floorplan by the project's own script, the flop swap before placement and the stitching by
location after it.

Chains and phases
-----------------

Each partition has four balanced chains. No chain crosses a phase boundary, since a flop on a
later phase would take the new value in the same shift period. Chain 4n runs through partition n's
chain 0 and then through port n's retiming group, which is on the same gate.

=================== ============================================ ============== ===============
Chain               Flops                                        Gate           Phase (slot)
=================== ============================================ ============== ===============
4n                  partition n chain 0, then retiming group n   n              n mod 4
4n + c, c = 1 to 3  partition n chain c                          n              n mod 4
32                  the rest of the top's core domain            8              0
33                  the fabric domain                            ``clk_fabric`` set by the tester
=================== ============================================ ============== ===============

Chain c enters at ``scan_in[c]`` and leaves at ``scan_out[c]``.

Functional paths between phases, the ``cfg_`` bus and the reset pipelines among them, are timed
in shift against one core cycle less 150 ps, and are pipelined to meet it. In the placed trial a
partition chain holds 3,061 or 3,062 flops, and chain 4n adds the scan flops of retiming group n.

The shift simulation shifts a pattern through every chain of the final netlists of both levels,
with the four phases made by the test controller.


Floorplan
=========

Partition
---------

A partition is about 118 x 254 um, with the banks in two rows of two. Each bank's two macros
(16.72 x 84 um, pins on one long side, M1 to M4 blocked) stand upright as a facing pair, one
mirrored, so the pair shares a channel of about 20 um for its pins. The channels of the two rows
line up into two vertical streets. The streets carry the write data up from the south band and
the read data up to the north band, and hold the write-queue entries and each bank's read
register beside the macro pins.

::

    y = 254  +----------------------------------------------------------+
             | north band: read output, descriptors, cfg, pins          |
    y = 242  +----------------------------------------------------------+
             | [bank 2 MY] street [bank 2]  [bank 3 MY] street [bank 3] |
    y = 158  +----------------------------------------------------------+
             | middle band: buffer manager, link macro upright          |
    y = 116  +----------------------------------------------------------+
             | [bank 0 MY] street [bank 0]  [bank 1 MY] street [bank 1] |
    y =  32  +----------------------------------------------------------+
             | south band: deskew, reassembly, parser, lane pins        |
    y =   0  +----------------------------------------------------------+

=============== ========= =======================================================
Band            Height    Contents
=============== ========= =======================================================
north           about 12  read output register, descriptor queue, ``igr_port_regs``, north pins
bank row        84        banks 2 and 3, the western macro of each pair mirrored
middle          about 42  ``igr_vlbm``, the link macro (8.36 x 42 um) upright, pins toward the manager
bank row        84        banks 0 and 1, as above
south           about 32  ``igr_deskew``, ``igr_reasm``, ``igr_parse``, south pins
=============== ========= =======================================================

Across, the two facing pairs take 2 x (16.72 + 20 + 16.72) = 106.9 um of the 118 um, and the rest
is the margin at each side and between the pairs. The outline is sized from the first synthesis
so that the starting utilization is 53%, as derived in `Utilization and outline`_.

Partition pins are on M5. The lane and credit pins are on the south edge, and the crossbar,
descriptor, ``port_ready``, ``cfg_``, clock, reset and test pins on the north edge.

Cluster
-------

The cluster is one row of eight partitions, west to east (port 0 to port 7), with channels of at
most 10 um between them and a strip about 25 um high along the north for the top's logic. A first
estimate of the outline was 1,030 x 290 um, and the placed trial (run C1) is 1,041.8 x 366.1 um,
because the partition grew taller (see `Deskew depth and cells`_). Port n's retiming group sits in the strip above
partition n. Global placement does not keep it there by itself: the registers that talk to the
AHB slave in the middle of the strip are pulled toward it, and on run C20 port 7's read-data
registers lay up to 613 um from gate 7, where the clock slew limit failed at 19 of them (SO23).
After global placement, each register that a port's gate clocks, with the cell that drives its
data input alone, is therefore moved into its partition's span widened by half a channel
(``flow/place_groups.tcl``), and the long wire is left to the data side, which repair buffers. On
trial T7 this moved 288 cells, up to 548 um, and every gated net of the tree then spans at most
97 um. The test controller, the AHB slave and the top registers sit in the middle of the
strip, above partitions 3 and 4. The clock gates of ports 0 to 7 stand above their partitions'
clock pins, fed by a spine along the strip (see `Core clock distribution`_).

Sign-off wants a buffer at every switching port, so the cluster keeps ten rows (2.7 um) along
its south edge under the partitions, which hold only the buffers of the lane and credit pins and
the tie cells of the constant ones; the north strip is 22.3 um high, and the die is unchanged
(run C5).

The cluster's lane and credit pins lie on the south edge, each directly under the partition pin it
feeds, on M5. Each port's crossbar, descriptor and ``port_ready`` pins lie on the north edge above
its partition, on M7. The AHB, clock, reset and test pins lie on the north edge above partitions 3
and 4.

Layers
------

Partitions route M1 to M6 and keep a third of the M6 tracks free, in horizontal bands, for the
top's routes over them. The top routes up to M7, and M8 and M9 carry power.

Power grid and bumps
--------------------

A partition's grid has M1 and M2 rails, M5 straps, and M6 straps brought out as its power pins.
The top adds M7 straps onto the partition pins, M8 straps over the whole cluster that alternate
between the rails every 4 um, and M9 straps under the bumps. The bumps stand on a 50 um pitch over
the whole cluster, 168 sites in 21 columns of 8, centred on the die. The sites of a column are all
of one rail and land on M9 straps of that rail. The columns alternate between VSS and VDD,
starting with VSS in the west, which gives 88 VSS and 80 VDD sites. For IR analysis each bump is a
source on the M9 straps under its 16 um pad.

Static IR is at most 3% per rail at 1.25 times the functional peak, which is 2.4% at the
workload's measured power. The 2.4% is shared out between the levels because their drops add.

=========== ===== ===========
Level       Share At 0.63 V
=========== ===== ===========
partition   0.5%  3.2 mV
top         1.9%  12.0 mV
=========== ===== ===========

The workload is every port in 1x mode at line rate with minimum-size packets and a read every
cycle. Power is taken over its measurement window, the 3,000 cycles that follow the ports'
bring-up and 600 cycles of warm-up. Shift IR is held to the same limits with activity from the
shift simulation. Power and IR are judged at SS. Each SRAM counts 3.0 mW (256x128) or 0.8 mW
(256x32) on top of its Liberty figures, which is 24.8 mW per partition. The measured figures are
to be added after the first routed run.


Sizes and margins
=================

Lane and write rates
--------------------

A lane carries 51.5625 Gb/s as 66-bit blocks, which is 781.25 M blocks a second, or 25 of every
33 cycles of the 1.03125 GHz core clock. A block lasts 1.28 ns.

The framing costs lane blocks. A packet of d data blocks on a subport of width W takes one row for
its start block and ceil((d + 1) / W) rows for its data and end block, and it writes ceil(d / 4)
words. The 1x mode gives the highest write rate, because there a row is a single lane block, so a
packet's start and end blocks cost the least. A 1x packet takes d + 2 lane blocks, and the four subports together deliver
4 x 25/33 lane blocks a cycle.

======== =========== =========== ===== ==============
Bytes B  Data blocks Lane blocks Words Writes a cycle
======== =========== =========== ===== ==============
10       2           4           1     0.76
34 to 38 5           7           2     0.87
42       6           8           2     0.76
66 to 70 9           11          3     0.83
4224     528         530         132   0.75
======== =========== =========== ===== ==============

The table is for 1x mode with all four subports at line rate.

The worst case is a packet just over 32 bytes. A 38-byte packet needs 2 writes in 7 lane blocks,
so 4 x 25/33 x 2/7 = 0.87 writes a cycle. For n words the ratio n / (4n - 1) is largest at n = 2,
so no size does worse. In 2x mode a subport writes at most one word in two rows (0.76 writes a
cycle for the port), and in 4x at most n words in n + 1 rows (below 0.76). AM rows lower all of
these slightly. Writes therefore stay below one a cycle at line rate in every mode.

Reassembly holds each subport's words until the parser takes them. The parser's main path takes
one word a cycle. It gives each cycle to the subport that owns its slot if that subport has a
word, and otherwise to the next subport in round-robin order that has one. A subport therefore
gets all of its own slots and also the slots that the others leave unused. In the same cycle the
side path takes one link packet, a single word that starts with an SLP, from the head of another
subport, in the same round-robin order. Both paths have three stages from the queue to the
manager, so a link packet and the end of a data packet of one subport reach the manager in lane
order, and the manager takes an update from each path in one cycle. The two updates belong to
different subports, and therefore to different pairs.

A packet's first word is offered only once its second word is committed or the packet has ended.
A packet cut after d data blocks costs d + 1 lane blocks, and with d up to 8 the parser has taken
none of its words, so reassembly drops it whole, as it drops a runt. With d = 4n + 1 and n at
least 2 it writes n + 1 words, and the most is 3 words in 10 lane blocks (n = 2).

The words that only the main path can take are therefore those of data packets and of packets cut
after 9 data blocks or more. In 1x they come at no more than 4 x 25/33 x 3/10 = 0.91 a cycle for
the port (0.87 for whole packets, as in the table), and at no more than 0.227 a cycle from one
subport, against the 0.25 of its own slots. Link packets add one word in three lane blocks, so a
1x subport commits at most 25/33 / 3 = 0.2525 words a cycle, and the four subports together 1.01.
The two paths take up to two words a cycle, and a link packet at a subport's head goes on the side
path unless the main path takes it first or another subport's link packet is chosen. In 2x a
subport commits at most one word in two rows (0.38 a cycle) against 0.5 slots, and in 4x at most
one word a row against one slot a cycle.

Each subport has 5 entries (``ENTRIES``), the word under assembly included. A new word needs a free
entry, and the word that the parser takes in the same cycle is not counted as free. With its own
slots alone, a 1x subport at line rate keeps at most 3 data words waiting while a fourth is under
assembly. The worst case is 38-byte packets, whose words are offered two at a time, 8 of them in
22 cycles against at least 5 slots. Its link packets leave on either path.

A word that finds no free entry drops its packet and is counted in ``CNT_MALFORMED``. If the
parser has taken no word of the packet, its words are removed from the queue, and otherwise the
last word held ends it as aborted. No held word is overwritten. At a legal lane rate this does
not happen in any mode. The testbench's ``reasm_link_rate`` test holds all four 1x subports of
every port at line rate with link packets alone, with data packets among them, and with packets
cut after 5 data blocks among data packets, and checks that every good packet is stored and
offered, that every pair's credits follow its last link packet and that ``CNT_MALFORMED`` stays 0.

In 4x mode the partition also accepts a block on every lane in every cycle, which the saturation
run uses. Writes then reach at most n words in n + 1 rows of one cycle each, and with n at most
132 that is below 0.993 a cycle. The 1x and 2x modes are sized for the line rate only.

Read rate and latency
---------------------

The crossbar reads one word a cycle from every port, sustained. A request names a whole packet, so
the engine needs no help from the crossbar between blocks, and consecutive requests follow each
other without a gap.

====================================== =========
Stage                                  Cycle
====================================== =========
request at the cluster pins            t
top input register                     t + 1
partition input register               t + 2
SRAM samples the address               t + 3
bank read register                     t + 4
partition output register              t + 5
top output register, first word out    t + 6
====================================== =========

Each register or the SRAM takes the word at the edge that starts the cycle given.

The crossbar holds twelve read credits per port and gets one back with each response's last word.
Twelve cover the six-cycle latency and up to six more cycles before the crossbar reuses a
returned credit, so one-word requests can run at one a cycle.

The link macro sees at most one read per block read (0.25 a cycle at one word a cycle) and one
write per block taken (below 0.22 a cycle), and chain walks use the cycles left over.

Descriptor queue
----------------

A descriptor is made at most once a cycle. The most that can be made on average is in 1x with
10-byte packets, one per 4 lane blocks per subport, so 4 x 25/33 / 4 = 0.76 a cycle. The crossbar
accepts descriptors at the rate they are made, with stalls of at most eight cycles, and the queue
is sized for two such stalls back to back with one ready cycle between them.

An entry is counted from the cycle after its packet's last word reaches the buffer until the cycle
in which its descriptor moves. While ``desc_ready`` is 1, a descriptor moves two cycles after the
last write of its packet, and because at most one is made a cycle, the ones ahead of it never
hold it longer. With the reads following the banks in rotation every word is written by
a + 11 (see `Write queue`_), so an entry is held for at most 13 cycles, and at most 13 entries are
queued when the first stall begins. The two stalls and the ready cycle between them last 17
cycles, in which up to 17 descriptors are made and one moves, so the queue then holds
13 + 17 - 1 = 29 entries. The descriptor made in the next cycle takes the 30th. The queue has 32
entries, the next power of two, which keeps the pointers to a plain wrap bit.

When one bank is read in every cycle, a word can wait 16 cycles and an entry is held for 18. One
descriptor a cycle over the 35 cycles from 18 before the first stall to the end of the second
would then need 35 entries, but the lanes cannot deliver it. A 1x lane carries at most 27 blocks
in 35 cycles, which end at most 7 packets of 4 blocks, so the four subports make at most 28
descriptors, which the 32 entries hold. 2x and 4x make at most one descriptor every two cycles.

At the cluster pins the top's output register and skid entry hold two more descriptors. The skid
entry takes the partition's descriptor in the first stalled cycle, so the partition sees the same
two stalls one cycle later.

Write queue
-----------

Under the rules of `Bank arbitration and the write queue`_ the queue writes one word in every
cycle unless every queued word is for the bank being read. The oldest word goes first, and when
the read holds its bank, the oldest word for another bank goes instead. A queued word therefore
waits in a cycle only if an older word is written or its own bank is read. A full queue writes its
oldest word in the cycle in which a word arrives, so at most seven older words are queued when a
word arrives. A word that reaches the buffer in cycle a is written by cycle a + 8 + n, where n is
the number of cycles after a in which its bank is read while it waits, and by a + 16 in any case.

The longest wait is therefore 16 cycles. A word waits that long only if its bank is read in at
least 8 of the 15 cycles a + 1 to a + 15, and it is forced in cycle a + 16 if its bank is read then
too. When the reads follow the banks in rotation, a bank is read at most 3 times in 11 cycles, so
n is at most 3, every word is written by a + 11 and the age limit never acts.

The queue grows only in a cycle that writes nothing, which is a cycle in which every queued word
is for the bank being read. It can therefore be full with a word arriving only after seven words
for the bank being read have been queued together. The words of a packet sweep the banks, and
while every free map has a block, successive packets of a subport start in successive banks, so
in the long run each bank receives a quarter of the words. When one bank is read in every cycle
(one packet read repeatedly, or one-word packets that all sit in one bank), each word for that
bank is forced once, by the age limit or by the full queue, and no other word is. That is a
quarter of the writes, at most 0.87 / 4 = 0.22 a cycle, and leaves at least 782 reads in 1,000
cycles. When the free blocks are all in one map, every one-word packet lands in that bank, and up
to 0.76 writes a cycle can be forced.

=========================================== ============ ====================
Reads, one a cycle                          Longest wait Forced writes
=========================================== ============ ====================
one subport's one-word packets, in order    11 cycles    none
one bank                                    16 cycles    0.22 a cycle at most
one bank, with all free blocks in its map   16 cycles    0.76 a cycle at most
=========================================== ============ ====================

The one-subport drain reads the one-word packets of one subport in the order in which they
arrived, one a cycle, while all four 1x subports write at up to 0.76 a cycle. As long as every
free map has a block, its packets start in successive banks, so the reads follow the banks in
rotation and no word waits past a + 11. For the queue to fill, seven words for one bank would
have to be queued together, so all seven would have arrived in the 10 cycles before. The parser
passes at most one word a cycle, so the four subports together deliver at most 10 words in 10
cycles. The one-word packets of one subport lie in successive banks, so a subport that delivers n
of them brings at most ceil(n / 4) words for one bank. Over four subports whose n add up to at
most 10, that is at most 5 words for one bank in 10 cycles. The queue never
fills and the age limit never acts, so the drain needs no forced write.

Pool arithmetic
---------------

The buffer has 256 blocks. The reserves take nsub (n R + 3) of them for n enabled data VLs, and the
rest is the shared pool. The largest n that the configuration limit allows is:

=========== ======= ====== ====== ======= =======
Mode        MTU 256 512    1024   2048    4096
=========== ======= ====== ====== ======= =======
4x          8       8      8      7       3
2x          8       8      6      3       1
1x          8       6      3      1       0
=========== ======= ====== ====== ======= =======

A 1x port cannot therefore use an MTU of 4096. At the reset configuration (4x, VL0, MTU 4096,
``POOL_CAP`` 66) the reserves are 66 + 3 = 69 blocks and the pool is 187. A pair can hold at most
R + ``POOL_CAP`` credits. The pool goes to one pair at a time until that pair can send a maximum
packet, so no pair is left short of one.

Deskew depth and cells
----------------------

=================== ============ =======================================
Unit                Cells (plan) Cells, first synthesis of each unit
=================== ============ =======================================
``igr_deskew``      4,000        4,721 at a depth of 4, 3,590 at 3
``igr_reasm``       5,000        11,959
``igr_parse``       4,500        4,723
``igr_vlbm``        5,000        13,765
``igr_buf``         4,500        16,357
``igr_port_regs``   1,000        1,095
partition           24,000       51,717 at a depth of 4 (flat, run P1)
top, own logic      14,000       8,243 (flat, run C1)
=================== ============ =======================================

The unit figures come from each unit synthesized alone (Yosys and ABC at 969.697 ps on the RVT
SS views), the partition and top figures from the flow's flat synthesis.

The partition is 2.2 times the plan at its first synthesis, and 2.7 times (65,187 cells, run P17)
on the repairs of ``3dcbeb8``, which added two reassembly words a subport and 16 descriptor
entries. The storage that the plan fixes comes to about 15,100 flops:
the write queue (8 x 256 bits), the descriptor queue (32 x 43), the request FIFO (12 x 23), the
read path (2 x 256), the reassembly words (4 subports x 5 x 256), the deskew FIFOs (4 lanes x
``DESKEW_DEPTH`` x 67), the parser's two 256-bit stages and the credit state of 32 pairs. ASAP7
has no flop with an enable and no multiplexer cell, so each held bit costs a flop and a select
of two or three gates, and the QN-only flops add an inverter where the true output is read. No
function was cut to come nearer the plan, and nothing was added to reach it. The top is under
its plan because the retiming groups hold about 450 flops per port, not the 1,000 the estimate
allowed.

One more deskew entry adds 4 x 67 = 268 flops with their write enables and read selects, about
1,100 cells a step. ``DESKEW_DEPTH`` was 4 at the first synthesis and was then set to 3, the legal
depth (3 to 6) nearest 24,000 cells. The tolerated skew follows as ``DESKEW_DEPTH`` - 1 = 2 blocks.

Utilization and outline
-----------------------

The eight data macros take 8 x 16.72 x 84 = 11,236 um2 and the link macro 351 um2, 38.7% of a
118 x 254 um core (29,972 um2). A starting utilization of 53%, counted as standard cells and
macros over the core, leaves about 4,300 um2 for 24,000 cells, an average of 0.18 um2 a cell.

======================== ========= ====== ====== =======
Band                     Area, um2 Cells  um2    Density
======================== ========= ====== ====== =======
south                    3,776     13,500 2,430  64%
middle, less link macro  4,605     5,000  900    20%
streets                  6,720     3,000  540    8%
north                    1,416     2,500  450    32%
======================== ========= ====== ====== =======

The band densities are estimates at 0.18 um2 a cell, with ``igr_buf`` split between the streets
and the north band.

The south band is the one to watch, against a limit of 70% for each band at global placement. The
cluster is 8 x 118 + 7 x 10 = 1,014 um across plus margins, so 1,030 um, and 254 + 25 um plus the
south pin margin, so 290 um.

Outline
-------

The partition's floorplan sizes the core's height from the synthesized netlist, with every flop
counted at the size of its scan twin, so that the starting utilization is 53%. Starting
utilization counts standard cells and macros over the core before port buffers and repair. The
cluster's outline follows from eight partitions in a row, the 10 um channels and the north strip
(22.3 um over a 2.7 um south strip since run C5). The outline below is that of the RTL with the
reassembly repairs, the side path for link packets and the accounting of dropped packets (runs
P21 and C24). An RTL change that moves the partition's height by a row moves both outlines.

================ ==================== ==================== =====================
Level            Die, um              Core, um             Starting utilization
================ ==================== ==================== =====================
``igr_port``     121.230 x 368.010    116.910 x 363.690    53.4%
``igr_cluster``  1,041.822 x 397.710  1,037.502 x 393.390  87.9%
================ ==================== ==================== =====================

The cluster's figure is mostly the partitions, which fill 87.4% of its core. Its own cells sit
in rows of the north strip, and the buffers of its south pins in the ten rows of the south strip
(see `Cluster`_).

As built on run P16 (sign-off SO24), the partition has 53,231 cells after synthesis and 70,169
placed cells after scan, the tree and repair, of which 12,467 are registers. Its standard cells
take 10,653 um2 and its macros 11,587 um2, 58.1% of the core at the end against 53.4% at the
start, with 700,391 um of signal wire. Its registers see the core clock 375.2 ps after the clock
pin at SS, 292.5 ps at TT and 245.1 ps at FF (the mean that sign-off reads). The cluster's
figures as built come with its sign-off on the same partition.

Pins and streets
----------------

A partition has 286 pins on its south edge (lanes 268, credits 18) and 416 on its north edge
(crossbar 282, descriptors 45 with ready, ``port_ready``, ``cfg_`` 76, clock, reset and test 12).
At four M5 tracks (0.192 um) per pin they need 55 um and 80 um of the 118 um edge. The cluster has
2,296 pins on its south edge and 2,789 on its north edge (328 per port, AHB 91, clocks, resets
and test 74). At four M7 tracks (0.256 um) a port's north pins need 84 um above its partition.

Each street carries at most about 800 vertical wires (the write data, the read data of two banks,
addresses and enables). Over the street and its two macros there are about 550 M3 tracks and
1,100 M5 tracks, since the macros block only M1 to M4.


Protocol models
===============

Two Murphi models check the protocols before and beside the RTL. You run them with ``make model``
(rumur, outside CI). Each model passes as written, and each has variants with the rules that the
second review replaced, which must give a counterexample. The make target fails if a model finds
an error or a variant finds none.

================== =============================================================================
Model              What it checks
================== =============================================================================
credit protocol    One subport, two VLs, five blocks, MTU of two credits, a reserve of one MTU
                   packet for each VL and a pool of one block. The link partner, in-order lanes
                   that may cut a packet short, the credit loop, a one-entry descriptor queue, a
                   crossbar with one read credit, and a core reset at any time. It checks that
                   credits held by the partner plus blocks in use and in flight never exceed the
                   buffer, that the pool count equals the free share, that every credited packet
                   finds a block, that a read returns its own packet's data, that no response
                   comes without a request, and (as a liveness property) that the active VL can
                   always reach a maximum packet's credits while the other VL stays idle.
allocation         The write queue (two entries), two banks, three blocks, packets of one or two
pipeline           words, the read engine, the age and full rules for forced writes, descriptor
                   release, and descriptor stalls, one rule per core cycle. It checks that a read
                   returns the word its packet wrote, that the queue never overflows, that no write
                   waits past the bound, and that every write and descriptor is eventually done.
================== =============================================================================

The variants and the counterexamples they give are these.

================================= ================================================================
Variant                           Counterexample
================================= ================================================================
credit limit before the first     After a core reset the partner still counts its earlier blocks.
flow-control packet               A limit made from ABR = 0 lands inside the partner's modulo
                                  window and grants more credits than the buffer has blocks.
pool shared without reserves      An idle VL takes the pool up to a maximum packet, the active VL
                                  is left one credit short of its maximum packet, and never gets
                                  it.
descriptor released when its last A packet's first word waits for a bank that is being read,
word is written                   its second word passes it, the descriptor leaves, and the read
                                  of the packet returns the row's earlier contents.
================================= ================================================================

Each counterexample is a case of the testbench (the late first flow-control packet after a core
reset, one active VL with the others idle, and the early-descriptor case).

The models leave out the following. Credits and blocks are counted one to one (a packet is one
block of one or two credits), so multi-block chains, link writes and chain walks are not modeled.
VL15, the subports and mode changes are left out. The descriptor queue, the crossbar's credits
and the write queue are at their smallest sizes. The pipeline model has no link macro and treats
a block's words as written by one packet at a time. The credit model needs about three minutes on
two threads, the pipeline model about twenty seconds.
