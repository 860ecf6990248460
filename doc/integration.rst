===============================
LENTICEL-IGR integration notes
===============================

The cluster (``igr_cluster``) is a hard block of 1,041.8 x 398.0 um that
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

Inside the cluster, ``clk_core`` drives a spine of buffers along the north strip with one tap
for each pair of ports. Each port's clock gate stands above its partition's clock pin, and the
test controller's own flops and the gate of the rest of the top hang on a tap in the middle. The
insertion delays are given under *Pins and layers* with the budgets they serve, and in the
Liberty views.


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

This section is the phase and chain plan for the chip's test engineer. The test pins are
``test_mode``, ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]`` and ``scan_phase``. Every
register is a scan flop except the test controller's own and the first stage of each
synchronizer; the SRAMs are not scanned and have no built-in self-test.

Modes
-----

=========== ============= =========== ==========================================================
Mode        ``test_mode`` ``scan_en`` What runs
=========== ============= =========== ==========================================================
func        0             0           every clock gate enabled, the chains closed
capture     1             0           every gate passes a launch and a capture pulse, then stops
shift       1             1           each gate passes one pulse in five core cycles, in its phase
=========== ============= =========== ==========================================================

``scan_en`` must be 0 whenever ``test_mode`` is 0. ``clk_core`` runs at its full rate,
1.03125 GHz, in every mode, because the test controller makes the shift clocks from it.

Reset before test
-----------------

Apply a core reset (``rst_core_n`` low for at least 8 ``clk_core`` cycles with the clock
running) with ``test_mode`` at 0, then set ``test_mode`` to 1 and keep ``rst_core_n`` high for
the rest of the test. Setting ``test_mode`` to 1 starts the slot counter: slot 0 begins at the
first ``clk_core`` edge that samples ``test_mode`` at 1. ``clk_fabric`` must run for chain 33.

Shift phases and slots
----------------------

While ``test_mode`` is 1 the test controller counts slots 0, 1, 2, 3, 4, 0, and so on, one a core
cycle, and ``scan_phase`` is 1 in every slot-0 cycle. A shift period is five core cycles
(4,848.485 ps, 206.25 MHz). Gate n (partition n and retiming group n) passes the clock edge that
ends slot n mod 4, and gate 8 (the rest of the top's core domain) the edge that ends slot 0:

==== ================ ============================= ==============================================
Slot Gates that pulse Chains shifted                Tester
==== ================ ============================= ==============================================
0    0, 4, 8          0 to 3, 16 to 19, 32          ``scan_phase`` is 1
1    1, 5             4 to 7, 20 to 23
2    2, 6             8 to 11, 24 to 27
3    3, 7             12 to 15, 28 to 31
4    none             none                          changes ``scan_en`` and every ``scan_in``,
                                                    samples every ``scan_out``
==== ================ ============================= ==============================================

Partitions n and n + 4 share a phase, and neighbouring partitions never do. No chain crosses from
one phase to another. Chain 33 is on ``clk_fabric``, which no gate passes: the tester shifts it
on ``clk_fabric`` at its shift period of 4,848.485 ps and times its pins from that clock.
``scan_en`` reaches chain 33's flops too, and sign-off times that path with ``clk_fabric`` rising
at the ``clk_core`` edge that ends slot 0, so drive ``clk_fabric`` that way in shift.

Shift and capture
-----------------

* ``scan_en``, ``test_mode`` and every ``scan_in`` bit change only in slot 4, launched from the
  ``clk_core`` edge that starts it, and every ``scan_out`` bit is sampled at the edge that ends
  it, the cycle before ``scan_phase`` is 1. *Test pin timing* below gives the window.
* With ``scan_en`` at 1 at the edge that ends slot 4, the next five slots are a shift period:
  every chain moves by one flop.
* With ``scan_en`` at 0 at that edge after a shift period, the next period is a capture: all
  nine gates pass the pulses of slots 0 and 1 (launch and capture, one core cycle apart) and stay
  closed until ``scan_en`` is seen at 1 at the end of a later slot 4. Test mode entered with
  ``scan_en`` at 0 passes no pulse until the first shift.
* While ``scan_en`` is 1 the cluster's functional outputs (``rdrsp_*``, ``desc_*``,
  ``port_ready_*``, ``cred_*``) carry scan data. They are timed in shift with their functional
  budgets; a chip in which nothing captures them while ``scan_en`` is 1 may leave them unchecked.
* Every stage of a chain inverts (ASAP7's scan flops give only QN), so a bit leaves a chain of
  odd length inverted.

Test pin timing
---------------

In shift the tester's clock has the shift period. It rises at the ``clk_core`` edge that starts
slot 4 (the edge that ends slot 3, which gates 3 and 7 pass) and falls at the edge that ends
slot 4. You launch every test input from the first edge and sample every ``scan_out`` bit at the
second. Each time counts from the mean clock arrival at the registers that the pin meets:

====================================== ================ =========== ======================================
Pins                                   Tester edge      Budget, ps  Counted from
====================================== ================ =========== ======================================
``scan_in[4n+c]``, ``scan_in[32]``     start of slot 4  input 400   the registers on gate n (gate 8)
``scan_en``, ``test_mode``             start of slot 4  input 400   the test controller's flops
``scan_out[4n+c]``, ``scan_out[32]``   end of slot 4    output 400  the registers on gate n (gate 8)
====================================== ================ =========== ======================================

An input may change from the time of its tester edge on, and must be stable 400 ps after it. It
must not change earlier, because the registers on gates 3 and 7 take their clock at that edge.
An output is stable from 400 ps before the time of its tester edge until at least that time,
since its next change comes at the edge that ends its gate's next slot. With these edges a
``scan_in`` bit has two to five core cycles to its first flop, ``scan_en`` has one core cycle to
the test controller's enable registers and two to five to the scan enable pins, and a
``scan_out`` bit of gates 3 and 7 has one core cycle to the sample.

While ``test_mode`` is 0 the test controller rests in slot 4, so you can raise ``test_mode``
after any ``clk_core`` edge, within the same window. In func and capture every test pin counts
400 ps from the core clock's mean arrival at the cluster's registers, like the ports under *Pins
and layers*. ``scan_phase`` counts 400 ps from the core clock's mean arrival in every mode,
which in shift is the test controller's flops, since the core clock reaches nothing else then.

Chains
------

There are 34 chains. Chains 4n to 4n + 3 belong to port n: chain 4n + c passes through chain c of
partition n, and chain 4n continues through retiming group n. Chain 32 holds the rest of the
top's core domain and chain 33 its fabric domain. *LENTICEL-IGR scan chains* lists every chain of
both levels on the final netlists (level, instance, chain, ``scan_in`` and ``scan_out`` pins, flop
count, clock gate, slot); it is generated from those netlists by ``scripts/chain_table.py``
(``make chain-table``). The shift simulation shifts a pattern through every chain of both levels
on the same netlists, with the phases made by the test controller.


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

Each budget counts from the mean clock arrival at every register of the cluster, the
partitions' included, which is the arrival you see when you time the cluster flat with its
partitions' netlists (*LENTICEL-IGR specification*, section *Core clock distribution*). The top's
own registers are balanced onto their partitions' registers, so the mean of the top's registers,
which the cluster's sign-off reads on the partitions' timing views, is the same arrival within a
few picoseconds at each corner. On the cluster's tree stage of run C20 the partition clock pins
see the clock 348.7 to 357.3 ps after ``clk_core`` (mean of SS and FF), and the partition of run
P14 puts its registers 373.9 ps (SS) and 238.4 ps (FF) behind its pin; at sign-off (SO23) the
mean arrival at the top's port registers was 696.6 ps at SS. Sign-off gives no reconvergence credit on a port budget, so
at the lanes the 5% OCV falls on the whole insertion delay on both sides of the check.

The cluster routes signals on M1 to M7 and its power mesh on M8 and M9 over its whole area, so
the chip routes nothing over it.


Power
=====

The cluster has one supply, VDD (0.7 V nominal, 0.63 V at the SS corner), and ground VSS. Its power pins are
M9 straps under 168 bump sites on a 50 um grid over the whole cluster. The sites form 21 columns
of 8, centred on the die, and the columns alternate between VSS and VDD from the west. You place
a bump on every site.

====== ======= ===== ==================================
Rail   Columns Sites Column centres (um)
====== ======= ===== ==================================
VSS    11      88    x = 20.911 + 100 k, k = 0 to 10
VDD    10      80    x = 70.911 + 100 k, k = 0 to 9
====== ======= ===== ==================================

The rows lie at y = 23.990 + 50 j um (j = 0 to 7) from the die's south-west corner, and each pad
is 16 um square.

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

===================== ======================================================== ============================================
View                  Contents                                                 Status
===================== ======================================================== ============================================
GDS                   routed layout                                            partition: P14 (SO22); cluster: C20 (SO23)
LEF                   outline, pins, blockages, power pins                     partition: P14; cluster: C20
Liberty               timing model at SS, TT and FF                            partition: P14; cluster: C20
netlist               final Verilog netlist                                    partition: P14; cluster: C20
SPEF                  extracted parasitics, one set of rules for every corner  partition: P14; cluster: C20
SDC                   constraints for func, capture and shift, one file for    written by ``make handoff`` from the final
                      each mode at SS, TT and FF                               databases; none written yet
IR results            static IR in func and in shift                           partition: func SO22 (0.455%), shift S6
                                                                               (0.182%); cluster: func SO23 (0.71%),
                                                                               shift not run on C20
phase and chain plan  the test section above and *LENTICEL-IGR scan chains*    chain table from P14 and C20
===================== ======================================================== ============================================

``make handoff`` gathers the views of both levels from their final databases into
``build/handoff/`` with a manifest (level, view, corner or mode, size, sha256, run and commit)
and fails on a view that is missing or empty. Neither level signs off yet. The statuses above
name the last pair of builds signed off together, P14 and C20: P14 missed setup by 18.5 ps on
the reset into two sum registers and hold by 4.4 ps inside (SO22), and C20, on P14's views,
met setup and hold in every mode but missed the clock slew limit at 19 pins and the port skew
limit at 3 registers (SO23). The partition's next build, P16, meets setup and hold in every mode
and corner and misses only the port skew limit, by 6.7 ps at one register (SO24, SIGNOFF OPEN);
the cluster on it, C21, was not yet signed off when these notes were written. Every status above
is of the design before the repairs of ``3dcbeb8``, the mode copy of ``65f9b4a``, the shift
constraints of ``5810b6b`` and the bump array of ``1155fd5``; no view of the current design has
been signed off, and the cluster's IR figure above rests on the earlier bumps. A trial of the
cluster on the current partition's tree views (C22) misses the ``scan_en`` budget of *Test pin
timing* by up to 177 ps at the gate enable registers of ports 0 and 7, so that budget is not yet
met.

Each constraint file is written from the level's final database with its extracted wires and
only that corner's Liberty loaded, as the timer holds the mode after reading it
(``flow/handoff_sdc.tcl``). Every port budget is stated against the clock pin of the register
nearest the level's mean clock arrival (``-reference_pin``), and in shift the tester's budgets
are numbers resolved against that corner's mean arrival. A file sources nothing and reads no
environment variable. At chip level you prefix the reference pins with the cluster's instance
path. Before the manifest is written, every file is read in a timer session of its own, in an
empty folder, with only its level's netlist and that corner's Liberty, and the hand-off fails on
any warning or error of that read (``scripts/check_handoff_sdc.py``).

Until the cluster signs off, the figures in its views rest on the current layout and on the
ASAP7 SRAM models, whose timing is typical-only and whose power figures are estimates.
