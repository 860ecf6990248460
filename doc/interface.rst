======================
LENTICEL-IGR interface
======================

You connect to a cluster (``igr_cluster``) through eight sets of port signals, one per partition
and each with the suffix ``_pN`` (N = 0 to 7), an AHB-Lite slave, clocks, resets and test pins. A
partition (``igr_port``) has the same port signals without a suffix, plus the ``cfg_`` bus from the
top. All ports are ``logic``, and directions are seen from the module.

The protocols behind these pins, the packet formats and the lane encodings are defined in
*LENTICEL-IGR specification*.

A signal driven in cycle t is sampled at the rising edge that ends cycle t. "Cycle t + k" is k
cycles of the pin's clock later.


Ports
=====

igr_cluster
-----------

==================== === ===== ========================= ============================================================
Name                 Dir Width Clock                     Meaning
==================== === ===== ========================= ============================================================
``clk_core``         in  1                               core clock, 1.03125 GHz
``clk_fabric``       in  1                               fabric clock, 500 MHz, asynchronous to ``clk_core``
``rst_core_n``       in  1     asynchronous              core-domain reset, low active
``test_mode``        in  1     static                    1 in capture and shift
``scan_en``          in  1     ``clk_core``, slot 4      1 in shift
``scan_in``          in  34    shift phase of each chain chain inputs, bit c for chain c
``scan_out``         out 34    shift phase of each chain chain outputs, bit c for chain c
``scan_phase``       out 1     ``clk_core``              1 in every slot-0 cycle while ``test_mode`` is 1
``lane_data_pN``     in  256   ``clk_core``              lane l's block in bits [64l+63:64l]
``lane_sync_pN``     in  8     ``clk_core``              lane l's sync header in bits [2l+1:2l]
``lane_valid_pN``    in  4     ``clk_core``              bit l is 1 when lane l carries a block
``cred_valid_pN``    out 1     ``clk_core``              a credit limit is presented
``cred_subport_pN``  out 2     ``clk_core``              its subport
``cred_vl_pN``       out 4     ``clk_core``              its IB VL, 0 to 7
``cred_limit_pN``    out 12    ``clk_core``              the credit limit (FCCL) for the partner
``rdreq_valid_pN``   in  1     ``clk_core``              read request
``rdreq_block_pN``   in  8     ``clk_core``              the packet's first block
``rdreq_words_pN``   in  8     ``clk_core``              words to read, 1 to 132
``rdreq_release_pN`` in  1     ``clk_core``              free the blocks as they are read
``rdreq_subport_pN`` in  2     ``clk_core``              the packet's subport
``rdreq_vl_pN``      in  4     ``clk_core``              the packet's IB VL
``rdrsp_valid_pN``   out 1     ``clk_core``              a word of a response
``rdrsp_data_pN``    out 256   ``clk_core``              the word
``rdrsp_last_pN``    out 1     ``clk_core``              last word of the response, returns one read credit
``desc_valid_pN``    out 1     ``clk_core``              a descriptor is offered
``desc_ready_pN``    in  1     ``clk_core``              the crossbar takes it
``desc_subport_pN``  out 2     ``clk_core``              subport
``desc_vl_pN``       out 4     ``clk_core``              IB VL, 0 to 7 or 15
``desc_block_pN``    out 8     ``clk_core``              first block
``desc_bytes_pN``    out 13    ``clk_core``              packet bytes B, VCRC included
``desc_dlid_pN``     out 16    ``clk_core``              DLID from the LRH
``port_ready_pN``    out 1     ``clk_core``              port N takes requests and its outputs are valid
``ahb_hresetn``      in  1     ``clk_fabric``            AHB reset, low active, released on a ``clk_fabric`` edge
``ahb_hsel``         in  1     ``clk_fabric``            slave select
``ahb_haddr``        in  16    ``clk_fabric``            byte address
``ahb_htrans``       in  2     ``clk_fabric``            transfer type
``ahb_hwrite``       in  1     ``clk_fabric``            1 for a write
``ahb_hsize``        in  3     ``clk_fabric``            transfer size, must be 2
``ahb_hwdata``       in  32    ``clk_fabric``            write data
``ahb_hready``       in  1     ``clk_fabric``            the bus is ready
``ahb_hreadyout``    out 1     ``clk_fabric``            the slave ends the data phase
``ahb_hrdata``       out 32    ``clk_fabric``            read data
``ahb_hresp``        out 1     ``clk_fabric``            1 for ERROR
==================== === ===== ========================= ============================================================

igr_port
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the partition's gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the cluster
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 0 to 3. ``scan_out`` is tied to 0 in the RTL and stitched after placement.
   * - ``lane_*``, ``cred_*``, ``rdreq_*``, ``rdrsp_*``, ``desc_*``, ``port_ready``
     - as at the cluster
     - as at the cluster
     - the cluster's port signals without the suffix. ``cred_vl`` is 3 bits (VL 0 to 7); the top
       drives bit 3 of ``cred_vl_pN`` at 0.
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - word address, the register's byte offset divided by 4
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_done``
     - out
     - 1
     - one-cycle response
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_done``, the access was refused
   * - ``cfg_rdata``
     - out
     - 32
     - with ``cfg_done``, read data

Every partition signal is on ``clk``. Parameter ``DESKEW_DEPTH`` (default 3, legal 3 to 6) sets
the per-lane deskew FIFO depth.


Lanes
=====

In every cycle, each lane l with ``lane_valid[l]`` at 1 delivers one block,
``lane_sync[2l+1:2l]`` and ``lane_data[64l+63:64l]``. A lane with ``lane_valid[l]`` at 0 delivers
nothing, and its sync and data are ignored. There is no back-pressure. The block types and the
rules for rows, striping and AMs are in *LENTICEL-IGR specification*, section *Lane protocol*.

In 1x and 2x mode a lane may carry at most 25 valid blocks in any 33 consecutive cycles, which is
the line rate. In 4x mode every lane may be valid in every cycle. The lanes of one port need not
be valid in the same cycles, and their skew may be up to ``DESKEW_DEPTH`` - 1 blocks within a
subport. Skew is the number of blocks of the subport's rows that one lane has delivered beyond
another.

The lanes pass to the partition without a top register, and the partition registers them at its
pins. The time from a lane block to anything it causes is not fixed.


Credits
=======

The credit output has no handshake. In a cycle with ``cred_valid`` at 1 it presents one pair of
subport and data VL with its credit limit, and the port's transmitter keeps the latest limit of
each pair. The credit outputs pass to the pins without a top register.

* No pair is presented before a good link packet for it has arrived after the last core reset or
  port reset. Until then ``cred_valid`` is 0.
* In every cycle in which at least one pair has had its link packet, ``cred_valid`` is 1. The pairs
  that have are presented in round-robin order, so with P of them each appears once in every P
  consecutive cycles.
* ``cred_limit`` is (ABR + G) mod 4096, as defined in *LENTICEL-IGR specification*, section
  *Credits and the shared pool*. For each pair it only moves up, modulo 4096, except at a link
  packet for the pair, which sets ABR and can move it either way.
* A pair of a subport that the mode does not have, or of a VL that is not enabled, is never
  presented.

A testbench can check the credits against the buffer with the latest ``cred_limit`` of every
pair. In every cycle in which no packet is in progress on any subport, the sum over the pairs of
(``cred_limit`` - ABR) mod 4096, plus the blocks in use (256 less the free blocks in ``STATUS``), is
at most 256.


Read requests and responses
===========================

A read request is one cycle with ``rdreq_valid`` at 1. It has no ready, because the crossbar holds
twelve read credits per port. A request uses one credit from its ``rdreq_valid`` cycle, and the
credit comes back in the cycle of its response's ``rdrsp_last``. The crossbar must never have more
than twelve requests outstanding. If it does, the behaviour of the port is undefined.

A request names a packet from its descriptor. ``rdreq_block`` is ``desc_block``, ``rdreq_subport``
and ``rdreq_vl`` are the descriptor's, and ``rdreq_words`` is between 1 and ceil(``desc_bytes`` /
32). With ``rdreq_release`` at 1 it must be exactly ceil(``desc_bytes`` / 32), and the packet's
blocks are freed as they are read. A packet can be read any number of times before its release
read. The crossbar must not request a packet after it has sent its release read.

The response returns the requested words in order, one ``rdrsp_valid`` cycle each, with
``rdrsp_last`` on the last. Byte 32i + k of the packet is in bits [8k+7:8k] of word i. Bytes beyond
B in the last word are undefined.

Requests are answered in the order they were made. The first word of a request comes 6 cycles
after it at the cluster pins (4 at the partition pins), when the port has no earlier response to
finish and no forced write falls in the response. Otherwise it comes in the cycle after the
previous response's last word, or later. Each forced write adds one cycle with ``rdrsp_valid`` at 0,
either before the first word or between two words. Forced writes are counted in
``CNT_FORCED_WRITE``.

.. list-table:: Two requests at the cluster pins, no forced write
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Request
     - Response
   * - t
     - A, 2 words
     -
   * - t + 1
     - B, 1 word
     -
   * - t + 6
     -
     - A word 0
   * - t + 7
     -
     - A word 1, ``rdrsp_last``
   * - t + 8
     -
     - B word 0, ``rdrsp_last``


Descriptors
===========

A descriptor moves in a cycle in which ``desc_valid`` and ``desc_ready`` are both 1. Once
``desc_valid`` is 1 it stays 1 with the same fields until the descriptor moves, unless
``port_ready`` falls, which withdraws it. ``desc_ready`` may be 0 in any cycle. At the cluster
pins the top adds one register stage with a two-entry skid buffer, so ``desc_ready_pN`` is
registered there and a descriptor reaches the pins one cycle after it leaves the partition.

When a descriptor is offered, every word and link of its packet is in the buffer, and the packet
can be read at once. Descriptors of one subport come in the order in which the packets arrived.
The order between subports is free. The crossbar is expected to take descriptors at the rate they
are made, with stalls of at most eight cycles. A longer stall can fill the 32-entry descriptor
queue, and each packet that then finds it full is dropped and counted in ``CNT_DESC_DROP``.


Port ready
==========

``port_ready`` is 1 when the port takes requests and its outputs are valid. At the cluster it
passes through one register, so ``port_ready_pN`` follows the partition's ``port_ready`` one cycle
later. At the partition pins a request while ``port_ready`` is 0 is not allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - ``port_ready_pN``
   * - ``rst_core_n`` falls
     - 0 no later than the seventh ``clk_core`` edge after the fall
   * - ``rst_core_n`` rises
     - stays 0, because ``CTRL.PORT_RESET`` is 1 after a core reset
   * - ``cfg_`` write setting ``CTRL.PORT_RESET``, ``cfg_valid`` in cycle t
     - the partition's ``port_ready`` is 0 from cycle t + 4, ``port_ready_pN`` from t + 5. Both are
       0 before the AHB write ends.
   * - ``cfg_`` write clearing ``CTRL.PORT_RESET``, ``cfg_valid`` in cycle t
     - the partition's ``port_ready`` is 1 from cycle t + 5, ``port_ready_pN`` from t + 6. Both are
       1 before the AHB write ends.

In every cycle in which ``port_ready_pN`` is 0, ``rdrsp_valid_pN`` and ``desc_valid_pN`` are 0,
and ``rdreq_valid_pN`` is ignored. When the crossbar sees ``port_ready_pN`` at 0, every request it has made to the port has ended, answered or not, and
every descriptor it has not yet taken is withdrawn. When ``port_ready_pN`` rises, the crossbar
again holds all twelve read credits and knows none of the port's packets. A request in the first
cycle with ``port_ready_pN`` at 1 is taken and answered.


cfg bus
=======

The ``cfg_`` bus connects ``igr_top_regs`` to each partition's registers through the port's
retiming group, which registers the request on its way in and the response on its way out. At the
partition's pins a request is one cycle with ``cfg_valid`` at 1, and its response is the one cycle
with ``cfg_done`` at 1, exactly 3 cycles later. At ``igr_top_regs`` the response comes 5 cycles
after the request. The top makes one request at a time, so the next ``cfg_valid`` comes no earlier
than the cycle after ``cfg_done``.

======== ==========================================================================
Cycle    Event
======== ==========================================================================
t        ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
t + 2    a read takes the register's value as it stands in this cycle
t + 3    ``cfg_done``, with ``cfg_error`` and, for a read without error, ``cfg_rdata``. A
         write that does not error takes effect from this cycle.
======== ==========================================================================

``cfg_rdata`` is undefined with a write or an error.


AHB-Lite slave
==============

The slave is a 32-bit AHB-Lite slave on ``clk_fabric``. It takes a transfer when ``ahb_hsel``,
``ahb_hready`` and a NONSEQ or SEQ ``ahb_htrans`` meet in an address phase. It answers IDLE and BUSY
with OKAY and no wait state.

Every other transfer crosses into the core domain and waits for it, with ``ahb_hreadyout`` at 0,
so a write that ends OKAY has been done. The number of wait states depends on the phase of the two
clocks and is not fixed. While both domains are out of reset, every access but the first after a
fabric reset ends within 16 ``clk_fabric`` cycles of its address phase. A read returns its data in
``ahb_hrdata`` in the cycle in which it ends OKAY, and ``ahb_hrdata`` is undefined in other cycles.
ERROR is the usual two-cycle response, and an access that ends with ERROR changes nothing.

Resets
------

* While ``ahb_hresetn`` is 0, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. An access in the
  first cycle after ``ahb_hresetn`` rises is taken. It can have extra wait states while an access
  that was under way on the core side when the fabric reset came finishes. It ends within 18
  ``clk_fabric`` cycles of its address phase. That earlier write may or may not have taken effect.
* An access that the core side did before its reset took effect ends with OKAY. Every other
  access from ``rst_core_n`` falling until the fabric side has seen the core domain out of reset
  ends with ERROR, one still waiting for the core side when the reset takes effect included.
* An access whose address phase comes 24 or more ``clk_fabric`` cycles after ``rst_core_n`` rises
  is done normally. The core side reports itself ready only 32 ``clk_core`` cycles after its reset
  ends, so that the fabric side sees even a short core reset. ``rst_core_n`` must be low for at
  least 8 ``clk_core`` cycles, with the clock running.

Address map
-----------

Addresses are byte addresses. Only aligned 32-bit accesses (``ahb_hsize`` = 2, address bits [1:0]
at 0) are allowed.

==================== ================================
Address              Target
==================== ================================
0x0000 to 0x03FF     top registers
0x0400 (n + 1) + o   port n's register at offset o, n = 0 to 7, o = 0x000 to 0x3FC
0x2400 to 0xFFFF     none, ERROR
==================== ================================

A port's window reaches its partition over the ``cfg_`` bus with ``cfg_addr`` = o / 4.


Registers
=========

Reserved bits read as 0, and writes to them are ignored. RO registers have no write effect, and a
write to one is an error.

Top registers
-------------

====== ============== ====== ============ =================================================
Offset Name           Access Reset        Fields
====== ============== ====== ============ =================================================
0x00   ``ID``         RO     0x1C7E_0100  [31:0] cluster identifier
0x04   ``PORT_READY`` RO     0x0000_0000  [7:0] bit n is port n's ``port_ready``
0x08   ``SCRATCH``    RW     0x0000_0000  [31:0] free for software
====== ============== ====== ============ =================================================

Port registers
--------------

====== ====================== ====== ============ ==========================================
Offset Name                   Access Reset        Fields
====== ====================== ====== ============ ==========================================
0x00   ``CTRL``               RW     0x0000_0001  see below
0x04   ``VL_CFG``             RW     0x0042_0501  see below
0x08   ``STATUS``             RO                  see below
0x10   ``CNT_VCRC``           RO     0            packets dropped for a bad VCRC
0x14   ``CNT_MALFORMED``      RO     0            malformed packets, packets beyond their credits,
                                                  packets with no free reassembly entry
0x18   ``CNT_FRAMING``        RO     0            framing errors, EBP, bad link packets
0x1C   ``CNT_VL15_DROP``      RO     0            VL15 packets with no free block
0x20   ``CNT_DESC_DROP``      RO     0            packets dropped with the descriptor queue full
0x24   ``CNT_STRAY_RELEASE``  RO     0            frees of a block that is not allocated
0x28   ``CNT_FORCED_WRITE``   RO     0            writes that took a bank from a read
0x2C   ``CNT_PACKETS``        RO     0            good packets stored, descriptor made
====== ====================== ====== ============ ==========================================

The counters are 16 bits wide in bits [15:0] and saturate at 0xFFFF. Each counts every event of a
cycle, so two events for one counter in one cycle add 2. Only a core reset clears them. The causes
and the counter of each dropped packet are in *LENTICEL-IGR specification*, section *Packet
checks*.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - ``PORT_RESET``
     - 1
     - 1 holds the port in port reset. It is 1 after a core reset, so you can set the mode first.
   * - [2:1]
     - ``MODE``
     - 0
     - 0 for 4x, 1 for 2x, 2 for 1x. 3 is illegal.

.. list-table:: ``VL_CFG``
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [7:0]
     - ``VL_ENABLE``
     - 0x01
     - bit v enables data VL v. VL15 is always enabled.
   * - [10:8]
     - ``MTU``
     - 5
     - MTU code 1 to 5 for 256, 512, 1024, 2048 and 4096 bytes. It sets each VL's reserve.
   * - [23:16]
     - ``POOL_CAP``
     - 66
     - credits a pair may hold beyond its reserve, 0 to 255

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``PORT_READY``
     - the partition's ``port_ready``
   * - [7:4]
     - ``LANES_LOCKED``
     - bit 4 + l is 1 while lane l is locked
   * - [16:8]
     - ``FREE_BLOCKS``
     - free blocks, 0 to 256

A port's registers can be read and written while the port is in port reset.

Register errors
---------------

An access ends with ERROR, and changes nothing, when any of these holds:

* the address is outside the map, unaligned, or ``ahb_hsize`` is not 2
* the offset is not one of the registers above
* it writes an RO register
* it writes ``CTRL`` with a new ``MODE`` while ``PORT_RESET`` is 0 before the write
* it writes ``CTRL`` with ``MODE`` = 3
* it writes ``VL_CFG`` while ``PORT_RESET`` is 0
* it writes ``VL_CFG`` with an ``MTU`` code of 0, 6 or 7
* it writes ``CTRL`` or ``VL_CFG`` so that, with the register's other value unchanged, the reserves
  exceed the buffer, which is when
  nsub(``MODE``) x (popcount(``VL_ENABLE``) x mtu_credits(``MTU``) + 3) > 256, with nsub = 1, 2 and 4
  for 4x, 2x and 1x and mtu_credits as given in *LENTICEL-IGR specification*, section *Credits
  and blocks*
* the core domain is in reset, as described under `Resets`_

A ``CTRL`` write that keeps ``MODE`` is allowed whatever ``PORT_RESET`` holds, so you can set
``PORT_RESET`` while the port runs. A ``CTRL`` write may clear ``PORT_RESET`` and change ``MODE``
together when ``PORT_RESET`` was 1.

Changing the mode
-----------------

To change a port's mode, you write:

#. ``CTRL`` with ``PORT_RESET`` at 1 and the old ``MODE``
#. ``VL_CFG``, if the new mode's reserves need fewer VLs or a smaller MTU
#. ``CTRL`` with ``PORT_RESET`` at 1 and the new ``MODE``
#. ``CTRL`` with ``PORT_RESET`` at 0

The reset configuration (4x, VL0, MTU 4096) must be changed this way before 1x mode is allowed,
because four reserves of 69 blocks exceed the buffer. After the port reset the port has 256 free
blocks, presents no credit until link packets arrive, and has every lane unlocked until its next
AM.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - two requests for one packet, one with release
     - Answered in request order. A request made before the release read returns the packet.
   * - a request for a packet after its release read
     - A crossbar error. The data is undefined. A free of a block that is free is counted in
       ``CNT_STRAY_RELEASE`` and ignored, and a free of a block that holds a newer packet frees
       it under that packet.
   * - a request in a cycle with ``port_ready_pN`` at 0
     - Ignored. No response and no credit return, and the crossbar already holds its credits.
   * - a request in the last cycle before ``port_ready_pN`` falls
     - Ended by the fall, answered or not.
   * - a descriptor offered when ``port_ready_pN`` falls
     - Withdrawn. It is not offered again.
   * - descriptors of packets ending on two subports at about the same time
     - The order between the subports is free.
   * - two pairs asking for the last pool credit
     - One pair gets it. Which one is free.
   * - a link packet and a data packet on one pair
     - ABR follows them in lane order. The next ``cred_limit`` of the pair after the link packet
       has taken effect uses its FCTBS.
   * - an AHB access during a core reset
     - ERROR, as described under `Resets`_.
   * - an AHB access when ``ahb_hresetn`` falls
     - The access ends with the reset. A write may or may not have taken effect.
   * - an AHB read of a counter while events are counted
     - The value is the count in one cycle between the address phase and the end of the access.
       Which cycle is free.
   * - a ``PORT_RESET`` write while packets arrive or wait
     - Every packet in the port is lost without a count, every block is freed, and the credit
       state is cleared.
