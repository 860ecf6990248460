C13, C14 and C15: leaf trim, leaf split to two registers, the hold ECO stage, with SO16
=======================================================================================

Three builds of the cluster on P12's views, each ``make cluster-views cluster-image`` from C12's
placement (the tree stage onwards), aimed at SO14's three open cluster items: hold -0.95 ps at
FF on one endpoint, clock slew at TT (94.1 ps at 2 pins) and port skew in func (52.3 ps on 13
port registers).

- The hold ECO stage (``flow/hold_eco.tcl``, settings in ``flow/igr_cluster.hold_eco.tcl``, the
  cluster's final database now comes from it): a delay cell HB2xp67 of RVT ahead of each
  endpoint under its margin at FF on the stage's own extraction, kept only where setup at SS
  keeps 20 ps. Tried first on C12's routed database in a folder of its own: 4 cells (the -0.95
  ps endpoint to +19.3 ps), routed to 0 violations. Two faults were found on the way and are
  mended: extracting in the same session dropped the router's patches (386,032 violations in
  the first pass of detailed routing, stopped; 3 with the extraction in a session of its own),
  and with nothing to mend the stage routed the whole die again (it now writes the database
  unchanged).
- The leaf trim (``flow/partition_clock.tcl``): each gate's leaves more than half a line
  buffer earlier than the gate's registers' mean get line buffers ahead of their own buffer.
- The gated leaves are split down to two registers (the tree stage's split stops at four).

C13 (flow of ``375a985`` and ``20e13fc``) and its rerun were stopped: the first trimmed the
partitions' clock pins as early leaves (15 buffers each, and every line 15 more to follow); the
second, with the pins left out, trimmed gate 0's late leaves. Read leaf by leaf, switching
corners between small sets of pins, the timer's means did not add up to the gate's own (leaves
averaging 669.6 ps against 713.0 ps for the same 448 registers read at once, in a debugging copy
of the stage); read one corner at a time over the gate's whole set, the leaves came out in the
order that a fresh session gives (``5749c71``).

- C14, flow of ``5749c71``, 8 threads: the trim (gate 0: 7 leaves, 9 buffers, its leaves from
  703.8 to 742.0 ps on the tree's estimate; gate 6: 12 leaves, 15 buffers; the clone of gate 7:
  5 leaves, 5 buffers), the split and the hold ECO at a margin of 3 ps, which found no
  endpoint under it.
- C15, flow of ``01a6fe4``: as C14, and the top's registers
  35 ps ahead of their partitions' (``partition_balance_offset_ps``, was -20), 8 threads for
  every stage; the hold ECO with a margin of 6 ps, and 16 ps for the top's registers with a
  path from an input port.

SO16: C14's slack, clocks and electrical
----------------------------------------

``signoff run signoff/igr_cluster.toml --only slack,clocks,electrical -j 6 --out
build/signoff/c14_partial`` (23:39 to 23:53)::

    PASS slack setup/func/SS 0.002514 ns (at least 0), lane_data_p4[225] to u_port4/lane_data[225]
    FAIL slack hold/func/FF -0.000492 ns (at least 0), rdreq_words_p2[6] to port_rdreq_words[22]$_DFF_P_/D; 2 of 10360 endpoints miss
    PASS clocks port_skew/func/SS/clk_core 0.039089 ns (at most 0.048485), rdrsp_data_p0[141]$_DFF_P_/CLK at 0.7645, mean 0.8036; 0 of 2631 port registers over
    PASS clocks slew/func/TT 42.309 ps (at most 60), rdrsp_data_p0[255]$_DFF_P_/CLK; 0 of 3886 pins over
    FAIL clocks port_skew/shift/SS/clk_core 0.13273 ns (at most 0.048485), scan_phase$_DFF_P_/CLK at 0.7736, mean 0.6409
    PASS electrical slew/func/SS 0 pins over; worst _09899_/C 0.2806 ns (at most 0.32)

The trim and the split closed the func port skew (52.3 to 39.1 ps) and the clock slew (94.1 to
42.3 ps at TT). Two things were left:

- The lane inputs held only +2.5 ps (the flow's ECO stage read -12.2 ps on port 4's lanes): the
  trim left each gate's registers 1 to 10 ps behind its target, since the lines correct only a
  half step, so the core clock's mean, from which the lanes' input delay counts, came 14 ps
  later at SS than on C12. C15 puts the top's registers 35 ps ahead of their partitions'; on
  C14's routes the top's scan inputs into the partitions had kept 13.2 ps of hold at FF and the
  partitions' credit outputs 68.5 ps of setup at SS.
- The hold miss is an input timed from the register nearest the core clock's mean: the flow's
  stage took ``desc_block_p1[0]`` (gate 1, 458.7 ps at FF) as that register and read +12.7 ps;
  sign-off took ``rdrsp_data_p6[203]`` (gate 6, 445.0 ps) and read -0.49 ps. The stage's margin
  for such endpoints is now 16 ps.

=====================  =============  =============
Stage, flow mode       C14            C15
=====================  =============  =============
tree, setup / hold     -361.7 / +8.4  -332.8 / +8.2
global route, after    -332.3 / +4.6  -311.3 / +4.7
detailed route         19.5 min       18.1 min
threshold swaps        192            64
func on the routes     -12.2 / +4.2   -9.2 / -10.2
hold ECO               0 cells        20 cells
final, setup / hold    -256.0 / +4.2  -281.9 / +6.6
hold cells, share                     975, 2.71%
utilization, SLVT                     87.6%, 0.9%
=====================  =============  =============

The flow's own mode leaves ``scan_en`` free, so its setup is the scan-enable tree's; the "func
on the routes" row is the ECO stage's functional reading at SS and FF before its swaps.

C15's hold cells and layout figures are the layout check's (``make layout-check
DESIGN=igr_cluster``), which passes all nine checks on C15 after one change to the check: three
of the hold buffers that the global-route repair put on lane pins of ports 1 and 7 (``hold6973``,
``hold7002``, ``hold7015``, HB2xp67 between the pin and its input buffer) stood in the row of the
south pins' buffers, and the north-strip check counted only buffers there as the pins' own; a
hold delay cell on a pin's net now counts as the pin's too (``c0084fe``). C14's layout was not
checked. The hold ECO of C15 (``reports/hold_eco.txt``)::

    hold_eco: u_regs.port_rdata[15]$_DFF_P_/D: hold -10.53 ps at FF, setup 468.9 ps at SS as routed, margin 6.0 ps
    hold_eco: port_rdreq_words[30]$_DFF_P_/D: hold 4.04 ps at FF, setup 202.5 ps at SS as routed, margin 16.0 ps
    hold_eco: 20 delay cells added, 0 endpoints still under 0 ps

C15's ``--only slack`` run before SO17 (``build/signoff/c15_slack``): setup +22.2 ps at SS (the
lanes of port 4), and hold at FF -2.0 ps on 7 lane inputs of port 3, which the offset moved
earlier and which the flow's stages read above their margins (their input delay counts from
another reference register there)::

    PASS slack setup/func/SS 0.022215 ns (at least 0), lane_data_p4[225] to u_port4/lane_data[225]
    FAIL slack hold/func/FF -0.002038 ns (at least 0), lane_data_p3[105] to u_port3/lane_data[105]; 7 of 10360 endpoints miss
    PASS slack hold/shift/FF 0.006588 ns (at least 0), cfg_rdata[146]$_SDFF_PN0_/QN to u_regs.port_rdata[18]$_DFF_P_/D

A delay cell there would cost about 30 ps of setup at SS, more than the flow's reading of the
lanes (+7.6 ps) allows; a slower flavour of their input buffers (a few picoseconds, no new wire)
is the next step and was not tried.
