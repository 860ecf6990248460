P11: SRAM clock chains and slew fixes on the routed partition
==============================================================

A second ECO stage on the routed partition of run P10, after its threshold swaps:
``flow/clock_eco.tcl`` with the settings in ``flow/igr_port.clock_eco.tcl``, run by
``make port-views port-image THREADS=8`` (stage ``7_4_clock_eco``, then the final database,
GDS, abstract, Liberty at SS, TT and FF each in a session of its own, and the picture). Nothing
before the ECO changed: every earlier stage of P10 was kept, its stamps unchanged.

Why
---

P10 missed setup at SS on 22 SRAM inputs (sign-off run SO6, -80.8 ps) because the SRAM branch
of the clock tree leads the registers by 128 to 149 ps at SS on the routes, where the tree's
estimate gave about 116 ps, while every SRAM's inputs had 57 to 112 ps of hold to spare at FF.
A smaller lead in the tree had been tried (P10, start c) and its global route overflowed. The
ECO delays only the clock pins of the SRAMs whose inputs are short of setup, by a chain of
buffers between the SRAM's leaf buffer and a new BUFx4 that drives the pin (the pin loads
25 fF, so the chain's small buffers never drive it). RVT BUFx2 slows 1.9 times from FF to SS
at a small load (24.4 against 12.8 ps in the kit's tables), the most setup at SS for the hold
it spends at FF.

The SRAMs before and after, read in the stage on the extracted wires of the routed database
(the chains' own nets counted at their pin loads before routing), in ps
(``build/igr_port/reports/clock_eco_sram.txt``):

================  ================  ============  ==========  =========  =====================
SRAM              setup in (SS)     hold in (FF)  setup out   hold out   chain
================  ================  ============  ==========  =========  =====================
link SRAM         -80.8 -> +3.8     57.7 -> 8.3   261.6       121 -> 165 3 BUFx2 R, BUFx4 L
bank 3 high       -53.0 -> +31.6    98.8 -> 49.0  384 -> 288  85 -> 129  3 BUFx2 R, BUFx4 L
bank 1 high       +3.8 -> +46.6     66.8 -> 41.0  207 -> 158  160 -> 183 1 BUFx2 R, BUFx4 L
bank 2 low        +4.4 -> +46.6     110.3 -> 85.0 257 -> 209  106 -> 128 1 BUFx2 R, BUFx4 L
other five        +8.0 to +132.3    59.7 to 111.7                        none
================  ================  ============  ==========  =========  =====================

The chains add 85 ps at SS and 49 ps at FF (three BUFx2) or 43 and 26 ps (one), 1.7 times
from FF to SS rather than 1.9, since the extra BUFx4 and the leaf buffer's lighter load scale
less.

The same stage drives two nets whose pins were over the 0.32 ns slew limit two sizes larger:
``wire23395`` from BUFx6f to BUFx10 (SLVT), whose wire to ``wire23394/A`` was the worst pin,
and the scan flop ``ev_noblock_drop`` from SDFHx1 to SDFHx3, whose scan output drove
``_88432_/A`` and ``dq_drop_vl[3]``'s scan input. repair_design was tried first: it reads no
extracted wires there (EST-0027, wire-load models, of which the kit has none), and it stopped
the session with a heap corruption ("corrupted double-linked list" in the timer's tag table).

Tried and dropped
-----------------

- Choosing each SRAM's chain in the session by timing candidates in turn (one to five BUFx2 in
  RVT and LVT): after a few chains were inserted and taken out, the timer stopped with a
  segmentation fault in ``sta::ClkInfo::cmp``. Its first readings showed why a chain of
  BUFx2 alone cannot serve: one BUFx2 driving the 25 fF pin added 43 to 64 ps at SS with a
  slow edge. The chains are now the settings', with their reasons there.

Routing
-------

All fill came out before the edits and was placed again after legalisation, 14 cells were
new, resized or moved,
and 23 nets lost their wires (``odb::dbWire_destroy``) between ``global_route
-start_incremental`` and ``-end_incremental``. The first detailed route stopped at 10% of its
first round with DRT-1231, a pin without an access point, at the SE pin of the flop
``u_reasm.g_subport[3].word_data[1][167]``, 140 um from every change; the stage then takes that
net's wires too (``net14715``) and routes again, which ended with 0 markers:

===========  ===========
Round        Markers
===========  ===========
0            185
1            27
2            17
3            0
===========  ===========

The routing that finished took 40 min 21 s on 8 threads and 31.1 GB at its peak; with the
stopped attempt and the loading, the stage took 1 h 26 min. Total wire length went from
701,384 um to 701,398 um and vias from 873,622 to 873,726, so the router kept the rest of the
die's wires. Run E1 had seen a detailed route over the routed partition lay new wires over
the whole die; with the incremental global route around the edits, and only the changed
nets' wires taken off, that did not recur.

Final database
--------------

In the flow's own mode on the extracted wires (``build/igr_port/reports/final_*.rpt``):

- setup +6.8 ps at SS, total negative slack 0 (P10: -80.8 ps, -483 ps);
- hold +0.9 ps at FF (P10: +1.4 ps), between two registers of the read FIFO that the ECO did
  not touch; the link SRAM's inputs read +4.8 ps;
- one pin over the slew limit, ``wire23394/A`` at 0.389 ns (P10: 0.395 ns; four pins at SS in
  SO6); the bigger driver hardly helps, since the wire's own resistance sets that edge, so the
  pin needs a buffer on the wire, which this ECO does not add;
- mean register clock arrival 384.1 ps at SS and 247.6 ps at FF, which the cluster balances
  against (P10's final: 383.4 ps and 246.9 ps).

The views changed with the layout: the abstract's obstructions on the lower layers (the pins
stand where they were) and the Liberty arcs by under 1 ps where the insertion delay moved.

Own checks on this final database: the layout check passes (69,458 cells, 58.1% utilization,
SLVT 6.5%, hold buffers 3.58%); the shift simulation through the four chains of the final
netlist passes (3,205 shift cycles). Sign-off of this database is run SO8.

.. image:: ../doc/images/igr_port_routed.png
   :width: 160
