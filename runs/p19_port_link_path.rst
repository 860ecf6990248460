P19: the partition on the side path for link packets, sized for 53% again, with trials T11 and C23
==================================================================================================

The partition on the RTL of ``5fe9f2e`` (the parser's side path for link packets and the
first-word hold in reassembly) and the floorplan of ``4b7852f``, which sizes the core's height
for the specification's 53% starting utilization from the netlist instead of keeping the
frozen height. ``make port-views THREADS=8`` in the main checkout, whose build folder held
P18's databases, so every stage ran again from synthesis (started 05:27 UTC).

The floorplan gives a die of 121.230 x 368.280 um and a core of 116.910 x 363.960 um (P18:
333.720 um and 329.400 um high), 44,646 um2 against the specification's ceiling of 46,800 um2.
The floorplan check passes 52 of 52 items, the starting utilization at 53.4% of the core::

    check_floorplan: ok   starting utilization: 53.4% of the core (target 53%)
    check_floorplan: ok   south band density: 42.5% of 12982 um2
    check_floorplan: ok   bank_row_0 band density: 57.2% of 3177 um2
    check_floorplan: 52 passed, 0 failed

P19 by stage
------------

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement              +8.5                     ideal clocks; 56% placed; four chains of
                                                3,866 and 3,867 flops
tree                   -10.9        +13.3       flow mode; 6,038 hold buffers; registers at
                                                551.8 ps at SS (P18: 476.0), SRAMs 84.0 ps
                                                ahead
global route, before   -202.3       -43.6
global route, after    -51.4        +8.4        TNS -6,739 ps (P18: -654), 965 endpoints
                                                under 0 by the repair's count; 1,603 slew
                                                buffers, 196 timing buffers, 47 hold
                                                buffers; wire 907,408 um
=====================  ===========  ==========  ===========================================

At the global route the worst paths end at the SRAMs' write data (``u_buf.gen_bank[3].u_high``,
``wd_in``), which the clock ECO's SRAM chains serve after routing. With placement estimates
of the wires, 76 endpoints miss, led by ``lk_rd_valid`` (-36.9 ps), the descriptor registers
``desc_subport``, ``desc_block``, ``desc_bytes`` and ``desc_dlid`` (-28.6 to -19 ps), the lane
registers ``u_deskew.pin_data`` (-21.5 ps) and the credit unit's ``excess``. The taller core
lengthens the paths between the middle band and the north band, and the clock's insertion
delay rose by about 76 ps with it.

.. image:: images/p19_igr_port_global.png
   :width: 240

*P19 after the global route's repair.*

Detailed routing started at 07:04 UTC at ``THREADS=8`` and follows P18's course closely:

=======  ===========  ===========  =========
Round    Violations   P18          Minutes
=======  ===========  ===========  =========
0        41,011       40,351       38
1        9,801        10,243       41
2        8,708        8,758        28
3        2,212        2,526        17
4        1,520        1,983        7
5        1,364        1,804        8
6        1,198        1,739        8
7        1,065        1,672        8
8        1,026        1,610        8
9        660                       8
10       428                       9
11       326                       10
12       153                       10
13       151                       10
14       150                       11
=======  ===========  ===========  =========

P18 ran at ``THREADS=12`` from the same global-route settings. From round 12 on the count stayed at about
150, each round on a single thread. The router was still running its 16th round when this
record was written, and its marker report (written only at its end) was not read. Round 14's
count by kind, all on M2 to M5::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      9      0      4      0
    EOL                  6      0      8      0      4      0      0
    Metal Spacing        5      0     20      0      1      0      0
    Short                7      1     13      0      1      0      2
    eolKeepOut          27      0     27      0     15      0      0
 From round 5 on the router used
about two of its eight threads (15 minutes of processor time in 8 minutes), so the remaining
violations sit in a few regions. The router writes where they are only at its end. Round 3's
count by kind::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     86      0     62      0      3      0
    EOL                  0     83      0     83      0     39      0     17      0      0
    Metal Spacing        3     42      0    195      0     23      0     16      0      0
    Short                0    161     20    233      8     87      1     36      0      1
    eolKeepOut           0    372      0    282      0    255      0     78      0      0

The first round alone left as many violations as P18's, at 53.4% instead of 58.5%, so
utilization is not the cause. Counted on the global route's database in bins of 10 x 10 um,
the densest bins are the pin streets between the bank macros (x 20 to 40 um beside bank 0 and
bank 2, x 90 um beside bank 1), with up to 1,707 signal pins and 72% of the bin in cells,
against about 1,200 pins a bin in the south band. The four street regions (2 x 2 x 23 x 84
um) hold 23,698 cells: 17,151 logic cells, 5,400 buffers and 1,147 hold buffers, where the
specification's estimate was 3,000. Besides the write queue's 1,240 data registers, which
belong there, the streets hold 747 registers of the credit unit (``u_vlbm.u_credit``), 438 of
the descriptor queue (``u_buf.u_desc``) and 180 of the allocator, which the plan puts in the
middle and north bands. P16, which routed clean, had about 3,000 fewer flops (12,465 in its
chains against 15,465) before the repairs of ``3dcbeb8`` deepened the reassembly queues and the
descriptor queue.

Not yet run on P19: the ECO stages, the final stage, the views and sign-off, and the cluster
on the final views. The next routing of this design should write the router's marker report
at each round (``detailed_route -drc_report_iter_step``), so that the regions that hold the
last violations can be read while it runs.

Trial T11: the credit unit between the bank rows
------------------------------------------------

To judge at placement whether the streets can be emptied of logic that belongs elsewhere,
trial T11 set the flow's option ``place_middle_registers`` to ``u_vlbm.u_credit.*`` (the
whole width as its span) in a checkout of its own with P19's databases up to scan, at
``THREADS=6``. The option moved 1,179 registers into the band between the bank rows (y 200.6 to
242.6 um) and placed the rest again around them. Counted on the placed databases:

=============================  ============  ============
Placed database                P19           T11
=============================  ============  ============
setup, ideal clocks            +8.5 ps       +5.2 ps
street logic cells             17,149        15,814
credit unit registers there    747           0
allocator registers there      180           318
descriptor registers there     438           253
densest 10 um bin, pins        1,595         1,706
=============================  ============  ============

The streets lose 8% of their logic, but the densest bins move into the middle band beside
the link macro (x 20 to 40 um, y 200 to 240 um), which grows denser than P19's streets were,
and setup at placement is 3.3 ps worse. T11 is therefore not taken into the settings. It was
not routed.

Trial C23: the cluster on P19's tree views
------------------------------------------

The cluster in a checkout of its own (a copy of the main checkout's files at ``4b7852f`` with
P19's build folder copied beside it), on views written from P19's tree database
(``VIEW_SOURCE=6_cts``), with the partition's register clock read from that database with
placement estimates of the wires (452.3 ps at SS and 280.5 ps at FF, against C22's 399.9 and
250.0), to the global route at ``THREADS=6``. Its floorplan gives the die of 1,041.822 x 397.980
um, and its grid the bump record of 168 sites on the 50 um array (21 columns of 8, 88 VSS and
80 VDD), which ``signoff/igr_cluster.bumps.toml`` now holds. In the flow's own mode the tree
stage read -465.0 ps of setup and the global route -332.5 ps after repair (hold -14.4 ps), on the
scan-enable tree that the flow leaves free.

In shift at SS, with the shift constraints and placement estimates of the wires, ``scan_en``
misses setup into six of the nine gate enable registers, as on C22::

    u_test.gen_gate[0].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4288.04 4474.24 -186.20 (VIOLATED)
    u_test.gen_gate[7].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4300.74 4475.88 -175.14 (VIOLATED)
    u_test.gen_gate[6].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4300.15 4390.42  -90.27 (VIOLATED)
    u_test.gen_gate[1].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4286.64 4370.34  -83.71 (VIOLATED)
    u_test.gen_gate[8].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4175.15 4214.94  -39.78 (VIOLATED)
    u_test.gen_gate[5].u_gate.en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 4307.55 4336.34  -28.79 (VIOLATED)

``u_port0/scan_en`` meets by 157.8 ps and ``scan_out`` by at least 97.9 ps (``scan_out[29]``).
The trial was not routed.
