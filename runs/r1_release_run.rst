R1: make signoff from a clean checkout (P16, C21, SO24), with trial T7
======================================================================

The first run of ``make signoff`` as one command: a fresh clone of ``94ff0cc`` into
``/var/cache/lenticel/release``, with ``build/`` a link to an empty folder, ``make -j2 signoff``
(``THREADS=8``), started at 23:23 UTC on the run's day. It builds the partition (P16) and then
the cluster (C21) to GDS with every ECO stage, runs the sign-off of each level (SO24, SO25), the
own checks (S7) and the hand-off set.

What changed ahead of it
------------------------

- RTL: the partition's framing and malformed sums have no reset (their event registers are
  reset, and a core reset lasts at least 8 cycles). SO22 had read -18.5 ps at SS from ``rst_n``
  into them. The partition's bench passed on the change.
- Partition: a hold ECO stage after the SRAM clock chains (``flow/hold_eco.tcl`` with
  ``flow/igr_port.hold_eco.tcl``), keeping 6 ps at FF and SS, since flat timing reads hold inside
  a partition 4 to 6 ps worse than the partition alone (SO22: -4.4 ps at FF on 3 endpoints).
- Cluster: after global placement each register of a port's gated clock, and the cell that
  drives its data input alone, moves into the partition's span widened by half a channel
  (``flow/place_groups.tcl``), for SO23's clock slew (116.3 ps at port 7's read-data registers,
  up to 613 um from gate 7) and port skew (``u_retime6.regs_cfg_valid``).
- Cluster hold ECO margin 10 ps, up from 6: flat timing (S6) read the top's hold from port 2's
  ``port_ready`` 8.3 ps worse than the stage had on the partition's views.

Trial T7
--------

The cluster on the placed partition of P16, in the main checkout at 4 threads, to the tree
stage, to see the placement change at work. Placement moved 288 cells, the farthest 547.7 um
(port 7) and 224.1 um (port 0). On the tree stage's database before repair every gated clock
net of the top spans at most 97 um (``clknet_0_u_retime7.clk``), against about 600 um for gate
7's net on C20. On views of the placed partition the tree stage's target for the top's registers
was 3,496 ps, since a placed partition has no tree and its clock pin loads every register, so
the trial was repeated on views of the partition's tree database. That one stopped in the tree
stage's hold repair (RSZ-0060, 3,790 buffers) because the insertion delay it was given as a
stand-in (P14's final 373.9 ps at SS and 238.4 ps at FF) did not match those views, as in C17's
trial t4; the lanes read -20.1 ps of hold at FF. The stand-in is not used by the full run,
which reads the partition's own final figures.

P16: the partition
------------------

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement                                       starting utilization 53.4%; 4 chains of
                                                3,116 and 3,117 flops
tree                   -115.3       +4.4        flow mode; 4,874 hold buffers
global route, after    -1.5         +12.5       flow mode; 737 hold buffers (-71.2 ps of hold
                                                before repair, see C21 below)
detailed route                                  0 violations
threshold-swap ECO                              2,722 cells one flavour faster, none for hold
SRAM clock chains                               bank 3 high, bank 0 low, bank 2 high and low
hold ECO, before       +2.77 (SS)   -1.49 (FF)  stage timing, every mode in a session each
hold ECO                                        4 buffers, 0 endpoints under 0 ps
final                                           mean register clock 400.6 ps at SS, 261.1 ps
                                                at FF
=====================  ===========  ==========  ===========================================

The routed partition (``make port-image`` on P16's final database):

.. image:: images/p16_igr_port.png
   :width: 160

SO24: the partition's sign-off
------------------------------

``signoff run signoff/igr_port.toml -j 8 --out build/signoff/igr_port`` from the Makefile,
at 02:28 to 02:47::

    FAIL  slack        54 of 55 items passed, 350 s
            fail pending/*: nothing fails under the pending row igr_port:slack: remove the row
    FAIL  clocks       13 of 15 items passed, 855 s
            fail port_skew/func/SS/clk_core: 0.055226 ns (at most 0.048485), u_buf.u_read.fifo[10][0]$_DFFE_PP_/CLK at 0.4304, mean 0.3752; 1 of 1139 port registers over
    FAIL  record       23 of 24 items passed, 0 s
            fail setup_slack_ns: 0.002766, recorded as -0.018549 (within 0.0194)
    SIGNOFF FAIL igr_port (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup and hold are met in every mode and corner: setup +2.77 ps at SS (func and capture),
hold +7.67 ps at FF; the reset path of SO22 is gone. Static IR 0.470% against 0.5%, power
77.8 mW (51.0 mW of it the SRAMs' estimate), DRC, LVS, equivalence, gate-level simulation,
coverage and mutants (93.3%) pass. The slack row was removed and the record updated from this
run's figures. The clocks check fails on one register: the first flop of a scan chain, whose
scan input comes from a ``scan_in`` pin, sits on a leaf 55 ps after the mean. Scan stitching
picks chain heads by location alone; it stays in ``signoff/pending``.

The run stopped there: the Makefile made the cluster's sign-off wait on the partition's, so a
FAIL stopped ``make`` once the job under way (the cluster's global routing) ended. The
Makefile now runs both levels and every own check whatever a level's verdict and fails at the
end (``scripts/signoff_verdict.py``, with a self-test in CI). The run was resumed at 03:32 in the
same folder on ``b49057c``, which changes only the Makefile, the pending list and the figures
record; every stage stamp was unchanged, and the cluster went on from detailed routing.

C21: the cluster
----------------

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement                                       288 cells of the gated groups moved
tree                   -490.5       +9.3        flow mode; partition pins 313.5 to 316.4 ps
                                                on the mean of SS and FF; 1,393 hold buffers
global route, before   -229.2       -131.9      flow mode; 3,634 hold endpoints
global route, after    -189.6       -8.0        3,299 hold buffers; TNS -28,831 ps
=====================  ===========  ==========  ===========================================

The hold misses at global routing were mostly not real. The stage read the constraints before
the global routes' wires, so the budgets' reference register was chosen on unloaded clock nets:
at FF it stood at 333.2 ps, where the top's registers see the clock near 440 ps, and every input
and scan-enable path missed hold by up to 131.9 ps. Read again after the wires on the same
database, 9 endpoints missed, the worst by 11.8 ps. The hold repair took 62 minutes and put
3,299 buffers on those paths. The stage now reads the constraints after the wires
(``flow/global_route.tcl``); C21 was built before that change, and its extra hold buffers
stand on input and scan-enable paths.

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
detailed route                                  0 violations
threshold-swap ECO     -321.3       -16.7       func, before; the ECO's own session
threshold-swap ECO     -96.4        -16.7       after: 15,923 cells one flavour faster in four
                                                rounds, none for hold
=====================  ===========  ==========  ===========================================

The threshold swaps cannot recover the lanes: the worst path, ``lane_data_p7[57]`` into
partition 7, runs through three HB2xp67 delay cells that the global-route repair put there on
the wrong reference (about 102 ps at SS, already SLVT), and misses setup at SS by 96.4 ps. The
cause is fixed in the flow (``1167d5f``); C21 itself cannot lose those cells without a rebuild
from global routing, which also rebuilds the partition, since the two levels share the stage's
script. C21 goes on to sign-off for its other checks, the clock slew and port skew above all.

The slew ECO that follows found no clock pin over 60 ps at SS, the bound it holds to at the
slow corner, and made no leaf buffer copy; on C20 it had made nine and sign-off still read
116.3 ps at TT at 19 pins. It split two data nets by a buffer for the slew limit. Its detailed
routing was still running when this record was written, so C21's hold ECO,
final stage, views and sign-off (SO25) and the own checks (S7) are not part of this record.

SO24, repeated
--------------

The resumed ``make signoff`` ran the partition's sign-off again on the same database, with the
slack row removed, the port skew row added and the figures record of the first run::

    SIGNOFF OPEN igr_port (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
