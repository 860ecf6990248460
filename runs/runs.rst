Runs
====

Every run that decided something, newest last. Timing is setup at SS with 5% OCV and the
clock's setup uncertainty; up to placement with ideal clocks and placement parasitics, after it
with the built tree, and from P6 on with extracted wires. Hold is the worst at FF. The flow's
own mode leaves ``scan_en`` free, so its setup figures after the tree are those of the
scan-enable tree, which sign-off holds still in func and capture and times from the tester's
slot 4 in shift.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 10 10 6 8 6 20

   * - Run
     - Level, what changed
     - Stage
     - WNS, ps
     - TNS, ps
     - Hold
     - Overflow
     - DRC
     - Area
   * - P1
     - ``igr_port``, first synthesis, ``DESKEW_DEPTH`` 4, 38.7 um streets
     - placement
     - -4.9
     - -111.4
     -
     -
     -
     - 51,717 cells, core 148.2 x 258.1 um
   * - P2
     - ``igr_port``, plan width kept, height sized for 53%, 23 um streets
     - placement
     - -1.1
     - -7.2
     -
     -
     -
     - 53,995 cells, die 121.2 x 336.4 um
   * - P3
     - ``igr_port``, ``DESKEW_DEPTH`` 3, chains stitched after global placement, clean clone
     - placement
     - -2.7
     - -32.3
     -
     -
     -
     - 53,232 cells synthesized, 58,189 placed, die 121.2 x 333.7 um
   * - C1
     - ``igr_cluster`` on the P2 abstract
     - placement
     - -134.9 (func)
     - -1,900
     -
     -
     -
     - 8,243 top cells, die 1,041.8 x 366.1 um
   * - C2
     - ``igr_cluster`` with per-port reset and read-back registers, scan pins above their
       partitions, on the P3 abstract, clean clone
     - placement
     - func: no negative slack; flow: -595.0
     - func: 0
     -
     -
     -
     - 9,378 top cells, die 1,041.8 x 363.4 um
   * - B1
     - testbench, twelve runs on the RTL
     - RTL
     - ``read_words_per_kcycle`` 1000
     -
     -
     -
     -
     - all twelve runs pass, 7 s
   * - M1
     - mutants of ``igr_port``
     - RTL
     - 25 of 30 caught
     -
     -
     -
     -
     - control logic 18 of 20
   * - S1
     - shift simulation of both levels
     - placement
     - every chain passes
     -
     -
     -
     -
     - 34 chains at the top, 4 in each partition
   * - P4
     - ``igr_port`` clock tree, SRAMs on their own tree about 60 ps ahead, both corners
     - clock tree
     - -2.6 (flow mode, ``scan_en``)
     - -37.7
     - +9.1
     -
     -
     - 2,127 hold buffers, 21,335 um2
   * - P5
     - ``igr_port`` global routing, a tenth of each layer held back instead of a quarter
     - global route
     - -21.0 (flow mode, ``scan_en``)
     - -6,498
     - +3.0
     - 1,708 at a quarter, 0 at a tenth
     -
     - 253 hold buffers more
   * - P6
     - ``igr_port`` detailed routing, fill of all flavours, extraction, GDS
     - GDS
     - -67.1 (flow mode, ``scan_en``)
     - -54,504
     - -0.2
     - 0
     - 0 router markers
     - 61,716 cells, 21,388 um2, 55.5%
   * - C3
     - ``igr_cluster`` gated clocks balanced against the partitions' insertion delay
     - clock tree
     - -220.8 (flow mode)
     - -1,004
     - +2.8
     -
     -
     - 595 hold buffers, groups within 10 ps at FF
   * - C4
     - ``igr_cluster`` on views of the partition's repaired global routes, routed on M2 to M7
     - detailed route
     - -447.2 (flow mode, before repair)
     - -24,473
     - +6.2
     - 0
     - 0 after 23 rounds (1 h 14 min); first recorded as stopped at round 16, see the record
     - 5,088 hold buffers, 14.0% of cell area
   * - SO1
     - sign-off of ``igr_port`` on P6, every mode, SS, TT and FF
     - sign-off
     - func -19.2 (10 endpoints)
     - -53.5
     - -0.17 (2 endpoints)
     - 0
     - 0 (DRC), LVS clean
     - 76.0 mW, IR 0.86%, see the record
   * - E1
     - ``igr_port``, threshold-swap ECO on P6's routes (89 cells), no wire moved
     - ECO
     - +4.1 (extracted)
     - 0
     - +0.7
     - 0
     - 0
     - 82 cells to SLVT
   * - P7
     - ``igr_port`` trial: M5 pairs at three row ends, routing margins; stopped in global-route repair
     - global route
     - -103.7 (flow mode, before repair)
     -
     - -6.6
     -
     -
     - IR not compared
   * - SO2
     - sign-off of ``igr_port`` on E1, every mode, SS, TT and FF, ``--record``
     - sign-off
     - +4.1
     - 0
     - +0.7
     - 0
     - 0 (DRC), LVS clean
     - 76.0 mW, IR 0.86%, 26 slew pins
   * - C5
     - ``igr_cluster`` on E1's views, south strip of port buffers, gate enables beside their gates
     - detailed route
     - -333.5 (flow mode)
     - -19,162
     - +0.1
     - 0
     - 0 after 19 rounds (43 min)
     - 3,740 hold buffers, 10.03% of cell area
   * - SO3
     - sign-off of ``igr_cluster`` on C4, stopped before mutants and DRC
     - sign-off
     - -138.2 (gate 7 enable)
     -
     - -27.7 (SS)
     - 0
     - LVS clean
     - gatesim 0 of 24, IR 2.37% (see the record)
   * - SO4
     - whole sign-off of ``igr_cluster`` on C5, every mode, SS, TT and FF
     - sign-off
     - -102.0 (42 endpoints, inputs)
     - 
     - -9.8 (104 endpoints, test inputs)
     - 0
     - LVS clean, DRC 43,327 (V6 spacing)
     - gatesim 24 of 24, IR 6.35%, port skew 75.8 ps
   * - S2
     - own checks on the final layouts of E1 and C5
     - checks
     - flat -73.9
     - -1,440
     - flat -16.7 (FF)
     -
     -
     - shift simulation 4 and 34 chains pass
   * - P8
     - ``igr_port`` from the changed RTL, row-end straps, global-route margins
     - ECO
     - +0.2 (-64.9 before)
     - 0
     - +6.7
     - 0
     - 0 after 10 rounds (1 h 13 min)
     - 524 threshold swaps, 56.0% utilization
   * - SO5
     - sign-off of ``igr_port`` on P8, every mode, SS, TT and FF, ``--record``
     - sign-off
     - +0.2
     - 0
     - +0.7
     - 0
     - 0 (DRC), LVS clean
     - 76.2 mW, IR 0.46%, 26 slew pins, 4 clock pins over 60 ps
   * - C6
     - ``igr_cluster`` on E1's views: bundled mesh, pin pieces, V6 cut pitch, no delay buffers above the gates
     - sign-off checks
     - -19.4
     -
     - -13.2 (FF), -35.7 (shift outputs)
     - 0
     - 0 after 5 rounds (31 min)
     - IR passes, 4,262 hold buffers
   * - C7
     - ``igr_cluster`` on P8's views: clock-gate clones kept apart, tie cells beside the gates
     - route
     - -44.9 (flow mode)
     -
     - +2.6
     - 0
     - 0 (24.6 min)
     - 3,857 hold buffers (9.99%); its sign-off was cut off
   * - M2
     - mutants of both levels, directed cases for the survivors
     - RTL
     - cluster 28 of 30 (26 before)
     -
     -
     -
     -
     - control 19 of 20 (15 before); partition 28 and 20 of 20; runt-count miss found and
       fixed in the RTL (``1c73aa0``), after which the counts held
   * - P9
     - ``igr_port``: wire-length limit, leaf split, SRAM row buffers, SRAM lead at FF
     - global route
     - -672.2 before repair (c)
     -
     - -25.6 before repair (c)
     - 0 after 100 extra iterations
     -
     - stopped in hold repair twice; see the record
   * - P10
     - ``igr_port``: row buffer for the link SRAM, tree hold margin 15 ps, tree rule kept
     - final (b)
     - -80.8 (-107.2 at global route)
     - -483.0
     - +1.4
     - 0
     - 0
     - 69,446 cells, 10,635 um2, 58.1%; 5,227 hold buffers (3.58%)
   * - SO6
     - ``igr_port`` sign-off of P10, with the record
     - sign-off
     - -80.8
     - -483 (22 endpoints)
     - +1.4
     -
     - 0
     - FAIL: slack, clocks (stale row); open: electrical (4 slew pins)
   * - CT1
     - ``igr_cluster`` trial trees on the P10 tree-stage views: lines matched on SS and FF,
       enable registers on lines of their own
     - global route
     - -487.1 (flow mode, ``scan_en``)
     - -8,982
     - -19.1
     -
     -
     - 1,085 hold buffers at global route; not signed off
   * - C8
     - ``igr_cluster`` on the P10 partition, lines matched on SS and FF, enable registers on
       lines of their own
     - final
     - -312.2 (flow mode, ``scan_en``); -58.8 on ``desc_ready_p6``
     - -12,204
     - +4.4
     - 0
     - 0
     - 87.7%; hold buffers 12.61% of cell area (5,024 cells); not signed off
   * - P11
     - ``igr_port``: ECO on P10's routes, clock chains for four SRAMs, two slew drivers upsized
     - final
     - +6.8
     - 0
     - +0.9
     - 0
     - 0
     - 69,458 cells, 10,636 um2, 58.1%; 5,227 hold buffers (3.58%)
   * - SO7
     - ``igr_cluster`` sign-off of C8, with the record
     - sign-off
     - -42.9 (``desc_ready_p6``)
     - -1,908 (278 endpoints)
     - -1.6
     -
     - 0
     - FAIL: drc (stale row); open: slack, clocks, electrical, levels
   * - SO8
     - ``igr_port`` sign-off of P11, with the record
     - sign-off
     - +6.8
     - 0
     - +0.9
     -
     - 0
     - FAIL: slack (stale row); open: electrical (1 slew pin)
   * - C9
     - ``igr_cluster`` on P10's views: HB2xp67 for hold repair, threshold-swap ECO
     - final
     - -322.2 (flow mode, ``scan_en``); -30.6 in func mode after the ECO
     - -3,518
     - +2.1
     - 0
     - 0
     - 87.6%; hold buffers 8.03% of cell area (3,041 cells)
   * - SO9
     - ``igr_cluster`` sign-off of C9, with the record
     - sign-off
     - -26.3 (``lane_data_p7``)
     - -575 (88 endpoints)
     - +2.1
     -
     - 0
     - FAIL: drc (stale row); open: slack, clocks, electrical, levels
   * - S3
     - own checks on P11 and C9
     - final
     - -80.8 flat (P10's partition), -25.4 across pins
     -
     - -4.4 flat
     -
     -
     - layout checks, shift simulation and shift IR pass at both levels (cluster 0.457%);
       flat timing fails
   * - P12
     - ``igr_port`` from an empty build folder at the thread counts of P9 to P11, a buffer along
       the slew pin's wire in the clock ECO
     - final
     - +6.9
     - 0
     - +0.9
     - 0
     - 0
     - 58% utilization, 1 net split
   * - SO10, SO11
     - ``igr_port`` sign-off of P12, with the record, before and after the stale pending row
     - sign-off
     - +6.9
     - 0
     - +0.9
     -
     - 0
     - SO11: SIGNOFF PASS, 27 passed
   * - C10
     - ``igr_cluster`` on P12's views, leaf split, slew ECO stage
     - final
     - -20.9 (lanes, extracted)
     -
     - +3.4
     - 0
     - 0
     - hold cells 7.92%
   * - SO12
     - ``igr_cluster`` sign-off of C10, without the record
     - sign-off
     - -21.6
     - -339.8
     - met
     -
     - 0
     - FAIL: stale rows; open: slack, clocks (slew 165 ps at 30 pins)
   * - C11
     - ``igr_cluster``, the top's registers one line buffer ahead of their partitions'
     - final
     - -0.0 (lanes, extracted)
     -
     - +3.5
     - 0
     - 0
     - hold cells 5.14%
   * - SO13
     - ``igr_cluster`` on C11, ``--only slack,clocks,electrical``
     - partial
     - met
     -
     - met
     -
     -
     - clocks open (slew 184 ps at 31 pins)
   * - C12
     - ``igr_cluster``, as C11 with the gated leaves split and lines' ends at their loads
     - final
     - met
     -
     - -0.95
     - 0
     - 0
     - hold cells 5.57%
   * - SO14
     - ``igr_cluster`` sign-off of C12, with the record
     - sign-off
     - +1.8
     - 0
     - -0.95
     -
     - 0
     - OPEN: slack (hold, 1 endpoint), clocks; 26 passed, levels among them
   * - SO15
     - ``igr_port`` sign-off on P12's restreamed GDS, with the record
     - sign-off
     - +6.9
     - 0
     - +0.9
     -
     - 0
     - PASS: 27 checks, every figure as SO11's
   * - C13
     - ``igr_cluster``, leaf trim and split to two registers (stopped twice: the trim took the
       partition pins, then read the leaves' arrivals wrongly)
     - tree
     -
     -
     -
     -
     -
     - stopped
   * - C14
     - ``igr_cluster``, as C12 with the leaf trim, the split to two registers and the hold ECO
     - final
     - -12.2 (lanes, routes)
     -
     - +4.2
     - 0
     - 0
     - hold ECO 0 cells
   * - SO16
     - ``igr_cluster`` on C14, ``--only slack,clocks,electrical``
     - partial
     - +2.5
     -
     - -0.49
     -
     -
     - func port skew 39.1 ps and clock slew 42.3 ps pass; hold open (2 inputs)
   * - C15
     - ``igr_cluster``, as C14 with the top's registers 35 ps ahead and the hold ECO's margins
       6 ps and 16 ps
     - final
     - -9.2 (routes), +22.2 (sign-off)
     -
     - -2.0
     - 0
     - 0
     - hold cells 2.71%, hold ECO 20 cells
   * - SO17
     - ``igr_cluster`` sign-off of C15, with the record
     - sign-off
     - +20.6
     - 0
     - -2.0
     -
     - 0
     - OPEN: slack (hold, 7 lane inputs), clocks (shift port skew, clock slew 63.5 ps at 1 pin); 27 passed
   * - S4
     - own checks on C15 with P12: layout, shift simulation, flat timing, shift-mode IR
     - own checks
     - -27.6 (flat)
     -
     - -16.3 (flat)
     -
     -
     - layout and shift simulation pass; flat timing fails on the ports' budgets; shift IR 0.457%
   * - C16a
     - ``igr_cluster``, C15's routes with the hold ECO against sign-off's reference and the
       slew ECO's leaf copies; ``--only slack,clocks,electrical``
     - final
     - +22.2 (sign-off)
     -
     - +6.4
     -
     - 0
     - hold ECO 117 cells; clock slew 39.3 ps; shift port skew open (old RTL)
   * - C16b
     - ``igr_cluster`` from synthesis with the phase marker's two flops
     - final
     - -4.6 (sign-off)
     -
     - +5.9
     - 0
     - 0
     - hold cells 3.60%; partition pins 40 ps apart
   * - SO18
     - ``igr_cluster`` sign-off of C16b, with the record
     - sign-off
     - -4.6
     -
     - +5.9
     -
     - 0
     - FAIL: levels (stale partition report); open: slack, clocks (func port skew 62.5 ps, clock slew 76.4 ps at 9 pins); shift port skew 13.8 ps passes
   * - SO19
     - ``igr_port`` sign-off on the changed RTL, with the record
     - sign-off
     - +6.9
     - 0
     - +0.9
     -
     - 0
     - PASS, 27 checks
   * - C16c
     - ``igr_cluster`` on C16b's placement: partition pins lined up before each line correction,
       far parts of slow clock nets on leaf copies
     - final
     - -6.9 (sign-off)
     -
     - -0.9
     - 0
     - 0
     - hold cells 4.73%, hold ECO 121 cells; port skew passes in every mode
   * - SO20
     - ``igr_cluster`` on C16c, ``--only slack,clocks,electrical,routing,lvs``
     - partial
     - -6.9
     - -102.5
     - -0.9
     -
     -
     - open: setup on 41 lanes of port 3, hold on 1 scan path, clock slew 63.8 ps at 1 pin; port skew func 37.9 ps, shift 8.2 ps
   * - SO21
     - ``igr_cluster`` on C16c, every check but DRC, mutants and SO20's
     - partial
     -
     -
     -
     -
     -
     - 22 pass: bench, gate-level 24 of 24, coverage, equivalence, IR 0.70%, levels against SO19
   * - S5
     - own checks on C16c with P12: layout, shift simulation, flat timing
     - own checks
     - -58.4 (flat)
     - -12364.1 (flat)
     - -14.9 (flat)
     -
     -
     - layout and shift simulation (34 chains) pass; flat timing fails on the ports' budgets; shift IR not run
   * - C17
     - ``igr_cluster`` trials of the planned clock spine, on views of P13's first start
     - global route
     - -359.3 (flow mode, ``scan_en`` to the gate enables)
     -
     - +0.0
     - 0
     -
     - partition pins 395.3 to 407.4 ps at SS, 240.0 to 253.1 ps at FF (C16c about 550 and 336)
   * - P13
     - ``igr_port`` on the framing change, from an empty build folder, frozen core height
     - final
     - -51.1 (flow mode, the event counter)
     - -100.7
     - -7.6 (flow mode, lanes)
     - 0
     - 20 markers after the clock ECO
     - SRAM chains sized again; not signed off
   * - C18
     - ``igr_cluster`` on the clock spine and P13's views, budgets from the mean of every register
     - detailed route (stopped in the slew ECO)
     - +18.2 (func); flat: lanes +31.5
     -
     - -36.3 (SS); flat: lanes +0.2 (FF)
     - 0
     - 12 RECTONLY markers (spine rule)
     - partition pins 395 to 404 ps at SS, 240 to 249 ps at FF
   * - P14
     - ``igr_port`` on the counter change (``07e4441``), empty build folder; continued from
       detailed routing with SRAM chains sized from its readings and the trunks' rule off for the
       ECO's routing
     - final, sign-off SO22
     - -18.5 (2 endpoints, reset into the framing sums)
     - -35.1
     - -4.4
     - 0
     - 0
     - mean register clock 373.9 ps at SS, 238.4 ps at FF; IR 0.455% func, 0.182% shift
   * - C19
     - ``igr_cluster``, C18's placement, spine rule at double spacing only
     - detailed route
     - -389.9 (flow mode, global route)
     - -2,372
     - +1.2
     - 0
     - 0 after 4 rounds (26 min)
     - in the record of C18
   * - T6
     - ``igr_cluster`` trial on P14's clock-tree views, shift side of the test controller early
     - global route
     - shift +9.8 (SS)
     -
     - +22.5 (SS)
     - 0
     -
     - gate 7's enable register +219.6 ps in shift at SS (C18: -53.1)
   * - C20
     - ``igr_cluster`` on P14 (``162587c``), ECO stages reading wires before constraints
     - final
     - +8.3 (func SS, before the hold ECO)
     -
     - 0 endpoints under 0 after the hold ECO (its sessions)
     - 0
     - 0
     - partition pins 348.7 to 357.3 ps; 24 hold delay cells
   * - P15
     - ``igr_port``, the framing and malformed sums without reset
     - global route (stopped for memory)
     - -158.2 (flow mode, before repair)
     -
     - -71.2 (before repair)
     - 0
     -
     - stopped at detailed routing to free the machine for C20
   * - T7
     - ``igr_cluster`` trial on P16's placed and tree views, gated groups kept over their
       partitions
     - tree (stopped in hold repair on a stand-in insertion delay)
     -
     -
     - -20.1 (lanes, before repair)
     -
     -
     - 288 cells moved; gated nets at most 97 um
   * - P16
     - ``igr_port``, sums without reset, hold ECO stage; ``make signoff`` from a clean
       checkout (R1)
     - final, sign-off SO24
     - +2.77
     - 0
     - +7.67
     - 0
     - 0
     - mean register clock 400.6 ps at SS, 261.1 ps at FF; IR 0.470%; port skew 55.2 ps at one
       chain head
   * - C21
     - ``igr_cluster`` on P16 in R1, gated groups kept over their partitions, hold ECO margin
       10 ps
     - global route
     - -189.6 (flow mode)
     - -28,831
     - -8.0
     - 0
     -
     - partition pins 313.5 to 316.4 ps; 3,299 global-route hold buffers on a reference chosen
       before the wires
   * - P17
     - ``igr_port`` on the repaired RTL (``3dcbeb8``), shift constraints of ``5810b6b``,
       clock ECO port-register step
     - global route
     - -117.5 (flow mode)
     - -36,520
     - -22.9
     - 0
     -
     - starting utilization 58.4%, 65,187 synthesis cells, 15,349 flops; wire 935,301 um
   * - T10
     - ``igr_port`` on ``65f9b4a``, the write queue's registers held between the bank rows
       during a second global placement
     - placement (stopped in the tree stage)
     - -50.3 (ideal clocks)
     - -634
     -
     -
     -
     - buffer manager pushed out of the band; bank select into the write data -21.8 ps
   * - P18
     - ``igr_port`` on ``65f9b4a`` (deskew, reassembly and parser on a mode copy)
     - global route (detailed routing at 1,610 violations after nine rounds at the commit)
     - -105.0 (flow mode)
     - -654
     - +6.1
     - 0
     -
     - starting utilization 58.5%, 65,317 synthesis cells, 15,351 flops; wire 907,193 um; 62
       endpoints under the repair's 25 ps margin (P17: 3,441)
   * - C22
     - ``igr_cluster`` trial on P18's tree views
     - global route
     - -177.4 (shift, ``scan_en``)
     -
     -
     -
     -
     - placement estimates of the wires; six of nine gate enable registers under 0 in shift
   * - P19
     - ``igr_port`` on ``5fe9f2e`` (side path for link packets), core sized for 53% again
     - global route (detailed routing at about 150 violations in rounds 12 to 14 at the commit)
     - -51.4 (flow mode)
     - -6,739
     - +8.4
     - 0
     -
     - starting utilization 53.4%, die 121.230 x 368.280 um; registers at 551.8 ps at SS after
       the tree (P18: 476.0)
   * - T11
     - ``igr_port`` trial: the credit unit's registers held between the bank rows
     - placement
     - +5.2
     - 0
     -
     -
     -
     - street logic 15,814 cells (P19: 17,149); densest bin moves into the middle band; not
       taken
   * - C23
     - ``igr_cluster`` trial on P19's tree views, die 1,041.822 x 397.980 um
     - global route
     - -186.2 (shift, ``scan_en``)
     -
     -
     -
     -
     - placement estimates of the wires; six of nine gate enable registers under 0 in shift;
       168 bump sites
   * - P20
     - ``igr_port``: P19 from its global route, detailed routing to a round limit of 14 with
       the marker report every round, then the route repair stage
     - threshold-swap ECO (the clock ECO's router at 903 violations after its ninth
       pass at the commit)
     - -68.7 (func, extracted)
     -
     - +2.1
     - 0
     - 0 (route repair)
     - 150 markers at the router's limit (3 h 12 min at ``THREADS=12``), all in one spot of
       about 9 x 14 um beside the read-data pins of the north bank row's west macro
   * - T12
     - ``igr_port`` trial: the pin streets held to 40% by partial blockages during global
       placement
     - global route
     - -66.9 (flow mode)
     - -167
     - -2.6
     - 0
     -
     - street cells 10,912 after the tree (P19: 22,119); 4,278 pins in P20's marker spot
       (P19: 7,349); global-route wire 960,638 um (P19: 907,408); tree +0.7 ps;
       not routed
   * - M4
     - ``igr_port`` bench, coverage and mutants on ``2f7a541`` with the two new tests
     - RTL
     -
     -
     -
     -
     -
     - bench 12 of 12 runs; lines 99.4%, branches 99.0%; mutants 28 of 30 and 19 of 20, the
       three survivors of M3
   * - P21
     - ``igr_port`` on ``2f7a541`` (dropped packets' blocks counted until the walk, link packets
       judged within their count), streets at 40% during global placement, from an empty
       build folder
     - sign-off SO25: SIGNOFF FAIL, 25 checks pass; IR 0.762%, port skew 71.8 ps
     - +5.2 (final, flow extraction)
     - 0
     - -2.7 (``bw_data[148]``)
     - 0
     - 0 (8 passes, 1 h 32 min)
     - die 121.230 x 368.010 um, 53.4%; global route -67.4 ps, TNS -4,362, hold -16.1 (flow
       mode); street cells 10,779 after the tree; wire 792,518 um
   * - C24
     - ``igr_cluster`` trial on P21's tree views, die 1,041.822 x 397.710 um; repeaters to the
       gate enable registers from C24d on
     - global route
     - +15.6 (shift, ``scan_en``, C24f)
     -
     -
     -
     -
     - placement estimates of the wires; before the repeaters -48.9 ps (gate 0, after the
       global route's repair); 168 bump sites

Each run that decided something has a short record beside this table: *P1: first synthesis and
placement of igr_port*, *P2: partition width held to the plan*, *P3: the partition from a clean
checkout*, *C1: cluster placement on the
trial abstract*, *C2: the cluster with its timing fixes*, *B1: the testbench on the RTL*, *M1: mutants of igr_port*, *S1: shift
simulation through every chain*, *P4: the partition's clock tree and its SRAM branch*, *P5: global
routing of the partition*, *P6: detailed routing and the final partition*, *C3: the cluster's
gated clocks against the partitions*, *C4: routing the cluster*, *SO1: the partition's first
whole sign-off*, *E1: threshold-swap ECO on the routed partition*, *P7: row-end straps for the
partition's IR*, *SO2: the partition's sign-off after the ECO*, *C5: the cluster again, on the
final partition*, *SO3: sign-off of the C4 cluster*, *SO4: the cluster's whole sign-off*,
*S2: the project's own checks on the final layouts*, *P8: the partition again, from the changed
RTL*, *SO5: the partition's sign-off on the rerun, with the record*, *C6: the cluster's new
grid, pin pieces and clock repairs*, *C7: the cluster with the clock-gate clones kept apart*,
*M2: directed cases for the surviving mutants*, *P9: the partition with the slew, clock-leaf
and SRAM-clock fixes*, *P10: the partition on the changed RTL, to GDS*, *SO6: the partition's sign-off on P10, with the
record*, *CT1: trial trees of the cluster at both corners*, *C8: the cluster on the P10 partition, lines
matched at both corners*, *P11: SRAM clock chains and slew fixes on the routed partition*,
*SO7: the cluster's sign-off on C8, with the record*, *SO8: the partition's sign-off on P11,
with the record*, *C9: the cluster with a delay cell for hold and threshold swaps on its
routes*, *SO9: the cluster's sign-off on C9*, *S3: the project's own checks on P11 and C9*, *P12: the
partition from an empty build folder, with a buffer along the slew pin's wire*, *SO10 and
SO11: the partition's sign-off on P12* and *C10, C11 and C12: the cluster on P12, with SO12
and SO13*, *SO14: the cluster's sign-off on C12*, *SO15: the partition's sign-off on P12's
restreamed GDS*, *C13, C14 and C15: leaf trim, leaf split to two registers, the hold ECO stage,
with SO16*, *SO17: the cluster's sign-off on C15*, *S4: the project's own checks on P12 and
C15*, *C16a and C16b: the ECO stages read as sign-off reads, and the phase marker's shift flop*,
*SO18: the cluster's sign-off on C16b* and *SO19: the partition's sign-off on the changed RTL*;
C16c, SO20 and SO21 are in the record of C16a and C16b, and S5 in *S5: the project's own
checks on C16c with P12*; then *C17: trials of the cluster's planned clock spine* and *P13: the
partition on the framing change, from an empty build folder* and *C18: the cluster on the
planned clock spine, routed, with flat timing* and *P14: the partition on the counter change,
to GDS* (with SO22, its sign-off, and P15, the partition without the sums' reset, stopped at
detailed routing) and *C20: the cluster on P14, with the test controller's shift side early and
the ECO stages reading as sign-off reads* (with trial T6); then *R1: make signoff from a clean
checkout (P16, C21, SO24), with trial T7*; then *P17: the partition on the repaired RTL, with
trial T8*; then *M3: the partition's three surviving mutants*; then *P18: the partition with the
mode copy, with trials T10 and C22*; then *P19: the partition on the side path for link packets,
sized for 53% again, with trials T11 and C23*; then *P20: the partition's detailed routing to a
round limit, the route repair stage, and trial T12*; then *M4: bench, coverage and mutants on
the pool and link-packet repairs* and *P21: the partition on the pool and link-packet repairs,
with the pin streets capped, and trial C24*.
