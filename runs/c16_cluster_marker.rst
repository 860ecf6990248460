C16a and C16b: the ECO stages read as sign-off reads, and the phase marker's shift flop
=====================================================================================

Both runs are of ``igr_cluster`` on P12's views, at eight threads, each in a working copy of
its own with a copy of the build folder.

What SO17 left open on C15, and what each cause was
---------------------------------------------------

* Hold at FF, -2.0 ps on seven lane inputs of port 3. Read in a session with SS and FF
  loaded together, as the flow's stages read, the ports' budgets counted from
  ``desc_block_p1[0]``, 12.7 ps after the core clock's mean at FF; sign-off reads FF alone and
  takes the register nearest the FF mean (``desc_bytes_p5[10]``, 0.005 ps from it). The hold
  ECO therefore read these lanes at +9.6 ps, above its margin of 6 ps, and it also left every
  partition pin out of the inputs' wider margin. The lanes into ``u_port3`` had 118 ps of
  setup at SS in that reading, room for a delay cell; a slower flavour of their port buffer
  (``input839``, BUFx2 of LVT to RVT) gave only 1.9 ps at FF, read in the same session.
* Clock slew at TT, 63.5 ps at ``rdrsp_data_p0[255]``. Its leaf, a BUFx8 at x = 214 um, also
  clocked two ``cfg_rdata`` registers at 261 um, and the pin sat 94 um the other way. The tree
  stage leaves a leaf of two or three registers as it is; the second split pass of the clock
  hook reaches only the gated subtrees' leaves (``clknet_*__leaf_*``).
* Port skew in shift at ``scan_phase``, 140.3 ps at SS. In shift the core clock reaches only
  the test controller's flops; the nine enable registers among them stand early, between
  their gates' clock and the registers, so the shift-mode mean lay about 160 ps before the
  func mean, and the one marker flop, lined to the func mean, could meet only one of them.

Changes
-------

* The hold ECO (``flow/hold_eco.tcl``) measures, for each clock of the ports' budgets, how far
  its own reference register stands at FF from the register nearest the FF mean, and widens
  the inputs' margin by that (6 ps plus the shift, at least 16 ps). A partition's input pin
  takes that margin as well; its delay cell starts beside the pin's driver, since a
  partition's origin is its corner; the endpoints are kept as the timer's pins, since a
  partition's bus pin was not found again by its escaped name (the first C16a attempt stopped
  there, STA-0511).
* The slew ECO (``flow/clock_eco.tcl``) takes every register clock pin over 60 ps of slew at
  SS (``clock_slew_limit_ss_ps``; on C15 the pins read 1.15 to 1.38 times as much at SS as at
  TT, and the next pin read 51.5 ps at SS). It halves that pin's net's loads along the longer
  side until each part spreads no more than 50 um; the part nearest the leaf buffer stays on
  it, each other part moves to a copy of the buffer at its middle, fed from the buffer's own
  input. A net whose loads lie within the span gets its buffer two sizes up instead.
* RTL (``igr_test_ctrl``): the marker comes from two flops with one value, picked by
  ``scan_en``. The clock hook (``flow/partition_clock.tcl``) gives the shift flop
  (``u_test.phase_shift``) a delay line of its own to the mean of the other ungated flops'
  targets (the nine enable registers once each, the six other ungated flops at the
  partitions' mean). An RTL assertion checks that the two flops agree from the second core
  edge on. The partition's synthesis stamp leaves out the top's own files, so the partition
  was not rebuilt (its netlist, synthesized again, came out byte for byte the same).
* Tried and taken back: the clock hook's second leaf split over the tree stage's own leaves
  too (``clknet_*leaf_*``). The copies stretched the nets that feed those leaves, and the
  stage's ``repair_design`` stopped on one of them, which the hook keeps from repair
  (RSZ-3006 on a BUFx16f's net over 143 um, first C16a attempt).

Checks of the RTL change, before the layout
--------------------------------------------

* ``signoff run signoff/igr_cluster.toml --only bench`` on a copy of the changed RTL whose
  ``phase_func`` took slot 1 instead of slot 0: FAIL, 15 of 16, in run ``scan``:
  ``%Error: igr_test_ctrl.sv:92: Assertion failed in igr_cluster_tb.dut.u_test: the phase
  marker's two flops differ``. The same on the changed RTL itself: PASS, 16 of 16.
* ``make four-state`` on the changed RTL: PASS, 116 outputs known over 883 core cycles.
* ``make rtl-split-check``: no partition file names a module of the cluster's top (17 files);
  with a partition file that names ``igr_ahb`` in a comment, and in ``make rtl-split-selftest``
  with a file that instantiates ``igr_test_ctrl``, it fails, as it must.
* The partition synthesized again from the changed RTL tree (``yosys`` on ``flow/synth.tcl``,
  four threads, 31 s): ``1_synth.v`` identical to P12's byte for byte, so the partition's stamp
  was set to the new list's hash in the build cache and the partition was not rebuilt.
* The slew ECO's script is shared with the partition, whose stage stamp hashes it. Its new
  part runs only where the settings give ``clock_slew_limit_ss_ps``, which only the cluster's
  do, so the partition's ECO stage was not run again: its stamp was likewise set in the build
  cache. A build from an empty folder runs it again.

C16a: the ECO stages again on C15's routes
------------------------------------------

From C15's ``7_3_eco.odb`` (C15's synthesis, tree and routes), with the first form of the
clock slew split, which moved the pins over the limit to one copy; on C15's one pin it makes
the same split as the committed form. The slew ECO moved ``rdrsp_data_p0[255]`` to a copy of
its BUFx8 at x = 120.7 um. The hold ECO read its reference 12.4 ps after sign-off's at FF,
took an inputs' margin of 18.4 ps, and added 117 delay cells (the lanes of port 3 had 94 to
110 ps of setup at SS as routed); no endpoint stayed under 0 ps in its reading.

``signoff run signoff/igr_cluster.toml -j 4 --only slack,clocks,electrical`` on C16a (04:13 to
04:29 on the run's day; not recorded)::

    PASS slack setup/func/SS 0.022249 ns, lane_data_p4[225] to u_port4/lane_data[225]
    PASS slack hold/func/FF 0.006375 ns, scan_in[11] to u_port2/scan_in[3]
    PASS slack hold/shift/FF 0.00683 ns, cfg_rdata[146]$_SDFF_PN0_/QN to u_regs.port_rdata[18]$_DFF_P_/D
    PASS clocks slew/func/TT 39.265 ps (at most 60), u_retime6.regs_cfg_error$_DFF_P_/CLK; 0 of 3886 pins over
    FAIL clocks port_skew/shift/SS/clk_core 0.14027 ns, scan_phase$_DFF_P_/CLK at 0.7642, mean 0.624
    PASS electrical 19 of 19

So on C15's own tree and routes the two ECO changes close hold and clock slew; the shift-mode
port skew needs the RTL change, which C16b carries.

C16b: the cluster from synthesis with the changed RTL
-----------------------------------------------------

``make cluster-views cluster-image THREADS=8`` from synthesis (03:04 to 04:33 on the run's
day, with the clock ECO started again at 03:49 once the slew split took parts). The flow's
figures:

* Synthesis: ``u_test.phase_shift`` and ``u_test.phase_func`` kept, ``scan_phase`` from an
  OAI21 with ``scan_en``; with ``scan_en`` held at 0 or 1, ``sta`` finds no path from the
  unselected flop to ``scan_phase`` on the synthesized netlist.
* Tree: the shift flop's line has 10 buffers; its arrival on the balance corners' mean is
  563.9 ps against a target of 558.0 ps (SS 707.6 ps, FF 420.1 ps), the enable registers
  443 to 485 ps, the six other ungated flops 686 to 699 ps.
* Slew ECO: 27 clock pins over 60 ps at SS (64.8 to 105.7 ps), 24 of them ``cfg_rdata``
  registers, most on four level-2 nets of the subtree of gate 7's clone, which are not named
  as leaves and which no leaf split reaches; 11 copies of leaf buffers and one buffer from BUFx12 to
  BUFx16f; 22 nets routed again to 0 violations.
* Hold ECO: reference 14.5 ps after sign-off's at FF, inputs' margin 20.5 ps, 57 delay cells,
  113 nets routed again to 0 violations.
* The flow's final report, in its own mode with ``scan_en`` free, reads hold -18.2 ps at FF
  from the shift flop to ``scan_phase``: that mode times both flops to the pin against the
  func mean, while each drives it only in its own mode. Sign-off's modes hold ``scan_en``.
* Layout check on C16b: PASS on all nine figures (utilization 87.6%, SLVT 3.0%, hold buffers
  1,304 cells, 95.1 um2, 3.60% of cell area, channels 9.666 um, 15,053 cells in the north
  strip and none outside it).

Its sign-off is SO18, in a record of its own. Its shift simulations were started beside SO18
and stopped unfinished when C16c was started.

C16c: C16b's placement, the partition pins lined up again, far parts of slow clock nets copied
---------------------------------------------------------------------------------------------

``make cluster-views cluster-image THREADS=8`` from the tree on C16b's placement (05:03 to 07:30
on the run's day; the slew ECO stopped once on a pin without an access point whose net the
stage had not freed, was mended to free every such pin, and ran again from 06:12, stopping
twice more at such pins and routing on after freeing them).

* Tree: the partition pins lined up again before each correction stand 432.6 to 450.8 ps on
  the balance corners' mean (C16b: 387.2 to 427.3 ps); the gates' registers 897.0 to 920.8 ps
  at SS. The whole tree is about 40 ps later than C16b's.
* Slew ECO: 11 leaf buffer copies, 3 buffers removed whose parts all lay far from them
  (among them the BUFx16f 68 um from its eight registers).
* Hold ECO: this stage's reference stood 16.5 ps before sign-off's at FF, so the inputs' margin
  took its floor of 16 ps; 121 delay cells, 227 nets routed again to 0 violations.
* Layout check: PASS on all nine figures (utilization 87.6%, SLVT 0.7%, hold buffers 1,733
  cells, 126.3 um2, 4.73% of cell area, channels 9.666 um).

``signoff run signoff/igr_cluster.toml -j 6 --only slack,clocks,electrical,routing,lvs`` on
C16c, run SO20 (07:30 to 07:46; not recorded; the whole sign-off was not run on C16c for want
of time)::

    FAIL slack setup/func/SS -0.006873 ns, lane_data_p3[244] to u_port3/lane_data[244]; 41 of 10364 endpoints miss, by 0.1025 ns in all
    FAIL slack hold/func/FF -0.000892 ns, cfg_rdata[229]$_SDFF_PN0_/QN to cfg_rdata[224]$_SDFF_PN0_/SI; 1 endpoint
    PASS clocks port_skew/func/SS/clk_core 0.037939 ns (at most 0.048485), u_regs.port_ready_status[2]$_DFF_P_/CLK at 0.8628, mean 0.8249; 0 of 2631 port registers over
    PASS clocks port_skew/shift/SS/clk_core 0.0081533 ns, u_test.phase_shift$_DFF_P_/CLK at 0.6619, mean 0.6537 (TT 12.2 ps, FF 14.6 ps)
    FAIL clocks slew/func/TT 63.823 ps (at most 60), cfg_rdata[254]$_SDFF_PN0_/CLK; 1 of 3887 pins over
    PASS slack output_setup/func/SS 0.029615 ns ; setup/shift/SS 0.001117 ns, gate 7's enable register to its clone's ENA
    PASS electrical 19 of 19 ; PASS routing 6 of 6 ; PASS lvs 7 of 7

The lanes' setup: the hold ECO's setup bound (20 ps at SS) is read in the stage's own session,
whose reference register here stood before sign-off's, so sign-off read less setup on the lanes
that took delay cells than the stage did; the bound needs the same correction at SS that the
inputs' margin takes at FF, and a negative shift should lower the inputs' margin, not leave it
at its floor. Neither was done. The one clock pin over the slew limit, ``cfg_rdata[254]``, sits
in a part of 46.3 um that the slew ECO gave one copy; a span nearer 25 um would have split it.
The shift-mode setup from gate 7's enable register to its clone's enable (+1.1 ps at SS) is
the thinnest margin left, since the whole tree stands about 40 ps later than C16b's.

So C16c keeps what C16b gained (the shift port skew at ``scan_phase``) and closes the func port
skew again (37.9 ps), while the lanes of port 3 miss setup by 6.9 ps, one scan path into
``cfg_rdata[224]`` misses hold by 0.9 ps and one clock pin reads 63.8 ps at TT.

``signoff run signoff/igr_cluster.toml -j 8 --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,power,ir,corners,parasitics,sdc,constrained,exceptions,levels,goals``
on C16c, run SO21 (07:47 to 07:56, into a folder of its own; not recorded)::

    SIGNOFF PARTIAL igr_cluster (not signed off): 22 passed; not run: mutants, frozen, routing,
    antenna, drc, lvs, slack, clocks, electrical, rebuilt, faults, record

Among them: bench 16 of 16, gate-level runs 24 of 24, coverage, equivalence and the RTL proof,
IR 0.70476% on VDD against 1.9%, and ``levels`` against the partition's SO19. DRC and mutants
were not run on C16c.

