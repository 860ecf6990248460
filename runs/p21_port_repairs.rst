P21: the partition on the pool and link-packet repairs, with the pin streets capped, and trial C24
==================================================================================================

The partition on the RTL of ``2f7a541`` (a dropped packet's blocks counted until the walk frees
them, link packets judged on the bytes within their count), the floorplan of ``4b7852f`` and the
street cap of ``e60c672``, which holds the four pin streets between facing bank macros to 40%
cells during global placement (trial T12 of record *P20*). The build folder was empty, so every
stage ran from synthesis: ``make build/igr_port/7_2_repair.odb THREADS=12`` from 23:58 UTC, then
``make build/igr_port/7_route.odb THREADS=13`` from 01:39 UTC.

The RTL changes move the floorplan by one row: the core is 116.910 x 363.690 um (P19: 363.960
um high) and the die 121.230 x 368.010 um, with 15,441 scan flops in four chains of 3,860 and
3,861. Placement reads the starting utilization at 53.4%.

P21 by stage
------------

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement              -18.3                    ideal clocks; ``bw_valid`` into the write
                                                data of ``u_buf.gen_bank[2].u_high``
tree                   +1.3         +13.6       flow mode; 5,583 hold buffers (P19: 6,038);
                                                registers at 551.2 ps at SS, SRAMs 52.0 ps
                                                ahead
global route, before   -134.2       -67.3
global route, after    -67.4        -16.1       TNS -4,362 ps (P19: -6,739); 1,522 slew and
                                                wire buffers, 89 timing buffers, 292 hold
                                                buffers, 2,059 cells resized; wire
                                                938,805 um; no overflow
=====================  ===========  ==========  ===========================================

After the global route's repair the ten worst setup paths all end at the north bank row's
SRAM inputs (``u_buf.read_bank[1]`` into ``u_buf.gen_bank[2].u_low``, -67.4 ps), which the
clock ECO's SRAM chains serve after routing. With placement estimates of the wires every other
endpoint meets, the worst ``u_parse.main_fc`` (+3.2 ps) and ``lk_rd_valid`` (+4.0 ps). The
worst hold path is ``u_vlbm.input_data[148]`` into ``bw_data[148]`` (-16.1 ps at FF), left to
the hold ECO after routing.

The street cap holds as in T12. Cells whose origin lies in the four streets (the space between
the two macros of each bank, 22.976 x 84 um each):

==================  ==========  =======  =========
Stage               Cells       Flops    Buffers
==================  ==========  =======  =========
global placement    8,000       1,402    1,438
tree                10,779      1,403    4,212
global route        12,468      1,403    5,900
==================  ==========  =======  =========

P19 held 19,084 cells there after global placement and 22,119 after the tree.

.. image:: images/p21_igr_port_global.png
   :width: 240

*P21 after the global route's repair.*

Detailed routing and the ECO stages
-----------------------------------

Detailed routing (``THREADS=13``, from 01:50 UTC) ended clean after eight passes in 1 h 32 min,
with a peak of 36.5 GB, where P20 stopped at 150 markers after 14 rounds in 3 h 12 min:

=======  ===========  ===========  =========
Pass     Violations   P20          Minutes
=======  ===========  ===========  =========
0        36,176       41,011       32
1        6,320        9,801        29
2        4,805        8,708        19
3        229          2,212        9
4        8            1,520        1
5 to 6   3, 3                      1
7        0                         1
=======  ===========  ===========  =========

The wire is 792,518 um long. The route repair stage found no marker and passed the database on.

The threshold swaps (``7_3_eco``) made 1,840 cells one flavour faster (1,817 in the first
round) and none slower for hold, on the stage's own extraction::

    eco: before   worst slack max -74.11   worst slack min -35.65
    eco: after    worst slack max -4.06    worst slack min -35.65

The worst setup path left is ``u_buf.read_bank[1]`` into ``u_buf.gen_bank[2].u_high.u_ram``
(-4.1 ps), an SRAM input; P20's worst after the swaps, ``u_vlbm.freed_vl`` into
``release_base`` (-68.7 ps), no longer appears among the misses. The worst hold path is
``u_vlbm.input_data[148]`` into ``bw_data[148]`` (-35.7 ps at FF).

The clock ECO (``7_4_clock_eco``) gave two SRAMs a clock chain and changed 3 cells, so that 5
nets were routed again beside the 10 trunk nets that lose their rule for the routing; its
router left 0 violations after its first pass (from 03:27 to 03:54 UTC):

==================================  ==========  =========  ==============================
SRAM                                Setup in,   Hold in,   Chain
                                    as routed   as routed
==================================  ==========  =========  ==============================
``u_buf.gen_bank[2].u_high.u_ram``  -4.1        111.2      BUFx2 (RVT) and BUFx4 (LVT):
                                                           setup in +38.3, hold in 85.8
``u_buf.gen_bank[2].u_low.u_ram``   +2.1        88.2       BUFx4 (LVT): +23.1, 75.0
==================================  ==========  =========  ==============================

A second session of the clock ECO stage was started by mistake at 03:34 UTC (``make
cluster-bumps``, whose prerequisites reach the partition's views) beside the first and stopped
before it wrote a database; both wrote to ``logs/7_clock_eco.log``, so that log holds lines of
both. The stage's database is the first session's.

Trial C24: the cluster on P21's tree views, and the scan-enable wires
---------------------------------------------------------------------

The cluster on views written from P21's tree database (``VIEW_SOURCE=6_cts``), with the
partition's register clock taken from that stage's SRAM clock report (551.2 ps at SS, 325.6 ps
at FF) into the latency report that the cluster's tree stage reads, to the global route at
``THREADS=3``. Its die is 1,041.822 x 397.710 um, and its grid's bump record keeps 168 sites,
each 0.135 um lower than C23's. ``scan_en`` into the gate enable registers was read in shift at
SS with the shift constraints, the built tree and placement estimates of the wires (a script
outside the flow), setup slack in ps:

=======================================  =======  =======  =======  =======
Build                                    Gate 0   Gate 6   Gate 7   Worst
=======================================  =======  =======  =======  =======
C24, tree                                -118.6   -95.2    -26.3    gate 0
C24, after the global route's repair     -48.9    -34.3    -18.9    gate 0
C24b (test inputs 520 ps in the flow's   -13.2    +7.5     -49.4    gate 1,
mode), after the global route's repair                              -114.0
C24d (placement's buffers out, six       +17.7    +38.3    -87.3    gate 7
LVT repeaters to gate 7), tree
C24e (repeaters kept from repair), tree  -19.8    -12.7    -38.4    gate 7
C24f (SLVT repeaters), tree              +34.9    +15.1    +9.0     gate 7
C24f, after the global route's repair    +41.9    +20.9    +15.6    gate 7
=======================================  =======  =======  =======  =======

The tree stage puts each enable register beside its gate, up to 504 um from the logic cell that
drives it (gate 7), after placement has buffered the wire for the register's old place; on C24
the last placement buffer before gate 0's register drove 73 fF at 1.1 ns of slew. The cluster's
global route repairs no setup (``route_repair_setup 0``), so the flow's budget alone (C24b)
moved the misses between gates. The tree stage now takes those buffers out and puts SLVT
BUFx6f repeaters at most 80 um apart on the straight line, kept from repair, since the tree
stage's setup repair took three of gate 7's six out again (C24d). The reading on a routed
cluster, and sign-off's own, are still to come.

The flow's own mode still reads -518.6 ps of setup on the scan-enable tree after the global
route on C24f (-432.9 ps on C24), the figure that the run table's note on the flow's mode
describes.

Hold ECO, final stage and views
-------------------------------

Before the hold ECO, the stage's timing of every mode in a session each read setup +6.87 ps at
SS (func and capture; shift +55.90 ps) and hold -35.63 ps at FF at 97 endpoints and -5.41 ps at
SS at 9. The hold ECO added 254 delay cells and routed 425 nets again (0 violations after its
router's passes, 03:54 to 04:54 UTC). By the stage's own count 14 endpoints were still under 0
ps at FF, led by ``bw_data[148]`` (-35.63 ps before, 3 cells added of 32 that setup allowed).

The final stage, on its own extraction of the routed wires::

    final: mean register clock arrival 472.5 ps over 3862 registers at SS
    final: mean register clock arrival 309.8 ps over 3862 registers at FF
    worst slack max 5.21
    worst slack min -2.70

The worst setup path is ``desc_ready`` into ``desc_block[6]`` (+5.2 ps at SS); the one hold
miss of the report is ``u_vlbm.input_data[148]`` into ``bw_data[148]`` (-2.7 ps at FF), the
endpoint that the hold ECO could not close. The abstract, the three timing views and the GDS
were written from the final database by 05:02 UTC.

.. image:: images/p21_igr_port_final.png
   :width: 160

*P21's final database.*

SO25: the partition's sign-off, in part
---------------------------------------

``make port-signoff THREADS=10`` (``signoff run signoff/igr_port.toml -j 10``) on the views
and GDS above, from 05:02 UTC. When this record was written its checks had read::

    PASS  size, placement, structure, design, grid, crossings, equiv, bench, coverage, lvs,
          parasitics, electrical, corners, macros
    FAIL  slack        51 of 54 items passed, 768 s
            fail hold/func/FF: -0.002701 ns (at least 0), u_vlbm.input_data[148]$_DFF_P_/QN to
              bw_data[148]$_DFF_P_/D; 1 of 32016 endpoints miss
            fail hold/capture/FF: the same
            fail hold/shift/FF: the same, 1 of 47457 endpoints

    PASS  exceptions, constrained, sdc
    OPEN  clocks       9 of 15 items passed, 2028 s
            fail port_skew/func/SS/clk_core: 0.071842 ns (at most 0.048485),
              u_regs.malformed_events[2]$_SDFF_PN0_/CLK at 0.5147, mean 0.4428; 1 of 1144 port
              registers over (the same register at TT, 64.2 ps, and FF, 59.4 ps, and in capture)

    PASS  routing, power, gatesim (24 of 24), drc, mutants, rtl, goals
    FAIL  ir           1 of 2 items passed, 2841 s
            fail drop/VDD: 0.76159 % (at most 0.5), 4.8 mV at clkbuf_6_49__f_clk (81.864, 181.71)
    FAIL  record       13 of 24 items passed
    SIGNOFF FAIL igr_port (not signed off): 25 passed; failed: ir, slack, record; open: clocks

Setup is met in every mode and corner. The hold miss is the one the final stage reported. Power
over the workload's window (1,029.7 to 3,939.7 ns) is 85.37 mW, and the static IR drop on VDD
in func is 0.762% against the partition's 0.5% (SO24 on P16: 0.470%), at a clock buffer in the
middle band east of the link macro; its cause was not examined. The record check compares with
``runs/signoff.csv``, which still holds SO24's figures. The run read ``signoff/pending`` as it
stood before the slack row was added, so slack counts as failed; the pending list now holds the
slack, clocks, IR and record misses with these figures. DRC ran on 97 of the die's 481
windows, the tool's sample.
