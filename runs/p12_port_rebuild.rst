P12: the partition from an empty build folder, with a buffer along the slew pin's wire
=====================================================================================

The partition rebuilt from synthesis on a new machine whose build folder was empty, with the
RTL of ``1c73aa0`` and the flow of ``cae88b3``. Each stage ran at the thread count of the run it
repeats, so that the router and the repairs, which repeat exactly at a fixed count, give the
same layout: synthesis to placement on 11 threads (P9), the tree on 8, global routing on 9,
detailed routing and the threshold-swap ECO on 10 (P10), and the clock ECO with the final
database, views, GDS and picture on 8 (P11, ``make port-views port-image THREADS=8``).

One change from P11: in the clock ECO stage (``flow/clock_eco.tcl``), a load pin that is still
over the 0.32 ns slew limit after its driver went two sizes up moves, with the net's other such
pins, to a new buffer half way between the driver and their centre
(``slew_split_buffer`` in ``flow/igr_port.clock_eco.tcl``, BUFx6f of LVT). On P11 the one pin
open at sign-off (SO8) was ``wire23394/A`` at 0.3895 ns behind a BUFx10: the wire's own
resistance set that edge, so a larger driver could not mend it.

Every stage before the clock ECO repeated P10's figures to the tenth of a picosecond:

=====================  ===========  ==========  ==========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ==========================================
placement              -2.6                     61,049 cells, 53.4% starting utilization
tree                                            13 leaves split; SRAM lead 78.0 ps FF,
                                                115.8 ps SS (P10: the same)
global route, before   -504.9       -4.8        no overflow, 4 min of routing
global route, after    -107.2       +10.4       as P10, start b
detailed route                                  0 markers after 13 rounds (27,802 after the
                                                first), 47 min on 10 threads, 29.8 GB
ECO, before, after     -150.0,      +1.4        1,980 threshold swaps, none for hold
                       -80.8
clock ECO                                       2 drivers two sizes up, 1 net split, 4 SRAM
                                                chains; 15 cells new, resized or moved,
                                                24 nets routed again
final                  +6.9         +0.9        TNS 0; 58% utilization
=====================  ===========  ==========  ==========================================

The stage's own lines::

    clock_eco: _88432_/A over the slew limit, driver ev_noblock_drop$_SDFF_PP0_ from SDFHx1_ASAP7_75t_L to SDFHx3_ASAP7_75t_L
    clock_eco: wire23394/A over the slew limit, driver wire23395 from BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL
    clock_eco: 2 drivers upsized, 1 pins still over the slew limit: wire23394/A
    clock_eco: net net23394 split by slew_split_1 (BUFx6f_ASAP7_75t_L) at (60.10, 157.54) um for wire23394/A
    clock_eco: 1 nets split by a buffer for the slew limit

The SRAM chains and their margins are P11's to the tenth (link SRAM setup in -80.8 -> +3.8 ps at
SS, hold in 57.7 -> 8.3 ps at FF). As on P11, the first detailed route of the ECO stopped with
DRT-1231 at the SE pin of ``u_reasm.g_subport[3].word_data[1][167]``, the stage freed that net
(``net14715``) and routed again to 0 markers in 19 min 47 s on 8 threads (31.6 GB at its peak).
Total wire length went from 701,384 um to 701,292 um, vias from 873,622 to 873,614.

On the final database in the flow's own mode (``build/igr_port/reports/final_*.rpt``): setup
+6.9 ps at SS with no negative slack, hold +0.9 ps at FF, and no pin over a slew, capacitance or
fanout limit (the report of violators is empty); mean register clock arrival 384.1 ps at SS and
247.6 ps at FF, P11's. Sign-off of this database is run SO10.

From an empty folder to the views took 2 h 15 min (14:26 to 16:41 on the run's day), detailed
routing included, on a machine with no other load until the ECO stage.

.. image:: ../doc/images/igr_port_routed.png
   :width: 160
