C20: the cluster on P14, with the test controller's shift side early and the ECO stages reading as sign-off reads
==================================================================================================================

Trial T6 first, then ``make cluster-views cluster-image THREADS=6`` from synthesis in the main
build folder on P14's final views (``build/igr_port/views``), flow and RTL of ``162587c``. C20
ran from 19:37 to about 21:45 on the run's day, beside P14's sign-off SO22.

What changed since C18 and C19
------------------------------

- RTL (``0de0ae8``): the test controller's slot count in two copies with one value (a simulation
  assertion checks it). The enable registers decode the early copy; the phase marker's func flop
  takes the late one.
- Tree (``flow/partition_clock.tcl``): the slot count, the capture count and the phase marker's
  shift flop share one line to the test controller's mean; on C18 the slot count stood with the
  registers, about 400 ps after gate 7's enable register 400 um away took the clock, and that path
  missed shift setup by 53.1 ps at SS. The lines' long wires are repeated ahead of the line
  corrections, and a clock net with a load beyond the repair's longest wire is left to the tree
  stage's repair (trial T6 stopped there, below).
- Every ECO stage, the stage timing and the final stage read the extracted wires, then the
  constraints, then the wires again, as sign-off does: read before the wires, ``at_mean_arrival``
  chose the budgets' reference on unloaded clock nets. On C18's routes in shift at SS it chose gate
  8's enable register, 108 ps from the mean, where with the wires it takes the phase marker's shift
  flop, and ``scan_phase`` read -45.6 ps of setup for +142.9 ps.

Trial T6
--------

The cluster on views of P14's clock-tree database (``VIEW_SOURCE=6_cts``, P13's insertion delay
as a stand-in), in a work tree of its own, to global routing. Its first tree stage stopped in
the stage's repair with RSZ-3006: the copy of gate 7 that placement made drove 36 of the top's
registers at x 365 to 655 um, its line ran from the copy beside gate 7 to them, and the repair
could not buffer the kept net. With the repair ahead of the line corrections it passed. At global
routing (``estimate_parasitics -global_routing``, one mode and corner a session), the shift path
into gate 7's enable register read +219.6 ps of setup at SS (C18: -53.1 ps) and ``scan_phase``
+9.8 ps against the phase marker's shift flop; func at SS read -83.9 ps on port 0's descriptor
inputs behind three hold buffers, which the ECO stages then recovered on C20.

C20
---

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
tree                   -383.9       +8.2        flow mode (scan_en free); partition pins
                                                348.7 to 357.3 ps on the mean of SS and FF
global route, after    -387.8       +4.3        flow mode; TNS -26,033 ps
detailed route                                  0 markers
threshold-swap ECO     +6.9         -22.2       func; 40 cells one flavour faster
slew ECO               see below                9 leaf buffer copies; 0 markers
hold ECO               see below                24 delay cells, 0 endpoints under 0 ps
=====================  ===========  ==========  ===========================================

The cluster's own timing before the hold ECO (``flow/stage_timing.tcl`` on ``7_4_clock_eco.odb``,
each mode and corner in a session of its own, with the ECO stage's extraction):

======= ====== =========== ================ ========== ===============
Mode    Corner Setup, ps   Setup endpoints  Hold, ps   Hold endpoints
======= ====== =========== ================ ========== ===============
func    SS     +8.29       0                -22.03     7
func    FF     +223.33     0                -11.27     6
capture SS     +8.29       0                -22.03     7
capture FF     +223.33     0                -11.27     6
shift   SS     +65.18      0                -18.83     5
shift   FF     +254.74     0                -11.27     4
======= ====== =========== ================ ========== ===============

The shift setup misses of C18 (-53.1 ps into gate 7's enable register, -45.6 ps at
``scan_phase``) are gone. The hold ECO put one delay cell on each of 24 endpoints (desc and
status registers of port 5, ``u_regs.port_done``, ``u_regs.port_ready_status[4]`` at -7.3 ps at
SS) and left none under 0 ps in any mode at SS or FF by its own sessions.

The tree's lines, each gate's registers against its partition's at each corner (SS, FF, in ps):
the top's registers stand 3.6 to 17.5 ps later than their partitions' at SS and 0.5 to 20 ps
earlier at FF, since the lines of BUFx4 and the partition's tree scale differently between the
corners and the lines are matched on the mean of the two.

SO23: the cluster's sign-off on C20
-----------------------------------

``signoff run signoff/igr_cluster.toml -j 10 --record --out build/signoff/igr_cluster`` on C20's
final database with P14's views, from 21:35 on the run's day. It ended at 22:42 (DRC 3,592 s, on 777 of the die's 3,885 windows, passing)::

    SIGNOFF FAIL igr_cluster (not signed off): 25 passed; failed: routing, slack, levels; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails because the partition's report (SO22) says FAIL.

Slack passed whole: setup and hold in func, capture and shift at SS, TT and FF (the check failed
only because the pending row ``igr_cluster:slack`` named nothing that still fails; likewise
``routing``, 0 markers; both rows are removed). The first setup paths of the reports read
+186.3 ps (func, SS) and +287.5 ps (shift, SS), and hold +7.8 ps (func, SS) and +6.3 ps
(func, FF). Static IR 0.71% (4.45 mV on VDD, 3.80 mV on VSS, limit 1.9%). LVS (metal traced),
equivalence, gate-level simulation, crossings, mutants, coverage, electrical and constraints
pass. The clocks check is open::

    fail port_skew/func/SS/clk_core: 0.08165 ns (at most 0.048485), u_retime6.regs_cfg_valid$_SDFF_PN0_/CLK at 0.7783, mean 0.6966; 3 of 2631 port registers over
    fail slew/func/TT: 116.28 ps (at most 60), cfg_rdata[253]$_SDFF_PN0_/CLK; 19 of 3890 pins over

The slew misses sit on port 7's read-data registers (``cfg_rdata[224]`` to ``[255]``), which
placement spreads over x 365 to 655 um, far from gate 7 at x 978 um, under the copy of gate 7
that placement made (trial T6 showed the same spread); the slew ECO's nine leaf buffer copies did
not reach them. A mutant survives on the changed test controller (``capture_pulses != 2'd0``
stuck at 0 in ``u_test.enable_next``), within the check's bar but wanting a directed case.

.. image:: images/c20_igr_cluster.png
   :width: 600
