===============================
LENTICEL-IGR integration notes
===============================

The cluster (``igr_cluster``) is a hard block of 1,041.8 x 363.4 um (frozen outline) that
receives eight ports of the switch. Its lanes and credits face the SerDes on the south edge, and
its crossbar ports and AHB slave face the spine on the north edge. You place it with its south
edge toward the SerDes of its eight ports. The ports, registers and protocols are specified in
*LENTICEL-IGR interface*, and the design behind them in *LENTICEL-IGR specification*.


Clocks
======

============== ============== ========================================================
Pin            Frequency      Source and use
============== ============== ========================================================
``clk_core``   1.03125 GHz    the core clock, derived from the SerDes reference so that
                              a lane's 51.5625 Gb/s fills 25 of every 33 cycles. It
                              must run at full rate in all three modes, because the
                              test controller divides it for shift.
``clk_fabric`` 500 MHz        the fabric clock of the AHB bus, asynchronous to
                              ``clk_core``. In shift the tester drives it with a period
                              of 4848.485 ps (206.25 MHz).
============== ============== ========================================================

Inside the cluster, ``clk_core`` goes to the test controller in the middle of the north strip,
which drives one clock gate per partition and one for the rest of the top. The clock insertion
delay at the port registers is to be measured, and is given with the Liberty views.


Resets
======

``rst_core_n`` is asynchronous and low active. Hold it low for at least 8 ``clk_core`` cycles with
the clock running, and release it at any time. It is synchronized inside. ``ahb_hresetn`` is the
AHB bus's own reset, synchronous to ``clk_fabric``. The two may be asserted and released in any
order, and either may be pulsed alone while the other domain runs.

After a core reset every port is held in its own port reset, with ``port_ready_pN`` low, until
software brings it up over AHB:

#. Wait until an access to the top's ``ID`` register ends OKAY. Until the core domain is out of
   reset, every access ends with ERROR.
#. For each port, write ``VL_CFG`` and then ``CTRL`` with ``PORT_RESET`` at 1 and the port's mode.
#. Write ``CTRL`` with ``PORT_RESET`` at 0. ``port_ready_pN`` rises before the write ends.

The port returns no credits until the link partner's flow-control packets arrive, one per VL.
The crossbar must send nothing to a port while its ``port_ready_pN`` is low.


Test
====

The test pins are ``test_mode``, ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]`` and
``scan_phase``. There are 34 chains. Chains 4n to 4n + 3 belong to port n, chain 32 to the rest of
the top's core domain and chain 33 to its fabric domain. The test controller makes four shift
phases from ``clk_core``, one core cycle apart in a period of five core cycles, and port n shifts
in phase n mod 4. No chain crosses from one phase to another. The phase and chain plan is in
*LENTICEL-IGR specification*, section *Scan*.

The tester follows these rules:

* Apply a core reset with ``test_mode`` at 0, then set ``test_mode`` to 1 and keep ``rst_core_n``
  high for the rest of the test.
* ``scan_phase`` is 1 in slot 0 of every five-cycle period. Slot 4 is the cycle before it.
* Change ``scan_en`` and every ``scan_in`` bit only in slot 4, and sample every ``scan_out`` bit in
  slot 4. Chain 33 is the exception, and is timed from ``clk_fabric``.
* With ``scan_en`` at 1 at the end of slot 4, the next period shifts every chain by one flop. With
  it at 0, every clock gate passes two at-speed pulses, at the ends of slots 0 and 1 (launch and
  capture), and none after until ``scan_en`` is back at 1 at the end of a slot 4.
* Every stage of a chain inverts, so a bit leaves a chain of odd length inverted. In the placed
  trial (run S1) a partition chain holds 3,061 or 3,062 flops, chain 4n adds the 371 flops of
  retiming group n, chain 32 holds 180 flops and chain 33 holds 104. The lengths of the final
  netlists come with routing.

The SRAMs are not scanned and have no built-in self-test.


Pins and layers
===============

=================================================================== ====== ===== ========================
Pins                                                                Edge   Layer Place
=================================================================== ====== ===== ========================
``lane_*_pN``, ``cred_*_pN``                                        south  M5    under partition n
``rdreq_*_pN``, ``rdrsp_*_pN``, ``desc_*_pN``, ``port_ready_pN``    north  M7    above partition n
``ahb_*``, clocks, resets, test                                     north  M7    above partitions 3 and 4
=================================================================== ====== ===== ========================

Partition 0 is the westmost. The port budgets below hold in func and capture, with a
BUFx2_ASAP7_75t_R driver and a 4 fF load on every pin.

===================================== ========== ========== ==============
Pins                                  Input, ps  Output, ps Clock
===================================== ========== ========== ==============
``lane_*_pN``                         500                   ``clk_core``
``rdreq_*_pN``, ``desc_ready_pN``     450                   ``clk_core``
``rdrsp_*_pN``                                   420        ``clk_core``
``desc_*_pN``, ``port_ready_pN``                 400        ``clk_core``
``cred_*_pN``                                    450        ``clk_core``
``ahb_*``                             900        900        ``clk_fabric``
===================================== ========== ========== ==============

Each budget counts from the mean clock arrival at the cluster's own registers, those of its
top level: about 0.80 ns after ``clk_core`` at SS in func (run SO17). The partitions' registers
stand 35 ps behind them, so a budget read against the mean of every register of the flat
netlist comes out that much tighter: timed flat, the lane inputs then miss setup at SS by
27.6 ps and the read-response outputs hold at FF in shift by 16.3 ps (run S4).

The cluster routes signals on M1 to M7 and its power mesh on M8 and M9 over its whole area, so
the chip routes nothing over it.


Power
=====

The cluster has one supply, VDD (0.7 V nominal, 0.63 V at the SS corner), and ground VSS. Its power pins are
M9 straps under bump sites on a 50 um grid over the whole cluster, about 120 sites with VDD and
VSS alternating. You place a bump on every site.

Static IR is at most 3% per rail at 1.25 times the functional peak, which is 2.4% at the
measured workload power. The cluster takes all of it, 0.5% inside each partition and 1.9% in the
top, counted from the bumps. The drop up to the bumps is outside this budget. On the workload a
partition draws 76.0 mW at SS (51.0 mW of it the SRAM estimates) and drops 0.86% in func (run
SO1), over its share; the shift-mode figures and the cluster's are still to be measured.


Hand-off views
==============

Every view is delivered for both levels, the partition ``igr_port`` and the cluster
``igr_cluster``. ``make port-views`` writes the partition's under ``build/igr_port/views/``:
the LEF abstract claims M1 to M5 whole and M6 outside the bands kept free for the cluster's
routes, and each Liberty view is written in a session with only its own corner loaded and
from constraints without a port driving cell, so that its clock-to-output and hold figures are
that corner's.

===================== ======================================================== ==================
View                  Contents                                                 Status
===================== ======================================================== ==================
GDS                   routed layout                                            partition
LEF                   outline, pins, blockages, power pins                     partition
Liberty               timing model at SS, TT and FF                            partition
netlist               final Verilog netlist                                    partition
SPEF                  extracted parasitics, one set of rules for every corner  partition
SDC                   constraints for func, capture and shift                  both, in flow/sdc
IR results            static IR in func and in shift                           partition, func
phase and chain plan  chain order, lengths and phases                          built
===================== ======================================================== ==================

The cluster's views come once its detailed routing converges. The cluster was placed and routed
against the partition's views written from its repaired global routes, whose pins and routing
blockages equal those of the final partition.

Until the cluster signs off, the figures in its views rest on the current layout and on the
ASAP7 SRAM models, whose timing is typical-only and whose power figures are estimates.
