# LENTICEL-IGR

LENTICEL-IGR is the ingress cluster of a 40-port InfiniBand HDR switch, built in ASAP7 at a
1.03125 GHz core clock. One cluster (`igr_cluster`, 1,042 x 363 um) places eight copies of a
hardened port partition (`igr_port`, 121 x 334 um) in a row under a strip of shared logic. A
partition takes four lanes of 64b/66b blocks, runs them as one 4x, two 2x or four 1x subports,
checks and stores each packet in its own 256-block buffer (eight 256x128 SRAMs and a 256x32 link
SRAM), returns credits for nine VLs a subport, and serves the crossbar one 256-bit word a cycle.
The top holds the AHB-Lite register slave, one retiming group for each port's crossbar links,
the core clock's spine and the test controller that makes four staggered shift phases for scan.

<img src="doc/images/igr_cluster_routed.png" alt="Routed igr_cluster" width="640">

*The routed `igr_cluster`: eight partitions in a row, the top's logic in the north strip, the
buffers of the lane and credit pins in the thin south strip. Run C16c, the last cluster routed to GDS; C18's routed picture is in its record.*

## Status

Release 1.0 is **not signed off**, and `v1.0` is not tagged.

Neither level signs off on the current RTL (commit `07e4441`), and `make signoff` has not yet
run as one command from a clean checkout. Figures below name their run; runs since commit
`58398e6` were made in one session on the flow of `cdc0160`.

- Partition: the last sign-off, SO19 (SIGNOFF PASS, 27 checks, on P12), stands on the RTL before
  the framing change of `4f17e1a`. P13, rebuilt from an empty folder on that change, misses setup
  by 51.1 ps on its event counter, which `07e4441` mends (P14, on that RTL, reached global
  routing with the counter gone from its worst paths), and its slew ECO's routing left 20
  markers.
- Cluster: the core clock is now a planned spine (specification, *Core clock distribution*). On
  its first build, C18, on P13's views, the partition clock pins line up within 9 ps and come
  about 150 ps earlier at SS than before, and every path through a partition's pins meets when
  timed flat (lanes +31.5 ps of setup at SS and +0.24 ps of hold at FF, against -58.4 ps of
  setup on C16c). C18 stopped in its ECO stages on 12 routing markers of the spine's wiring rule;
  with the rule corrected, C19 routed the same placement to 0 markers. The last cluster sign-off is SO20/SO21 on C16c.

## Targets and results

| Target (specification) | Result | Run | Status |
|---|---|---|---|
| Sign-off of `igr_port` | SIGNOFF PASS, 27 checks, RTL before `4f17e1a` | SO19 (P12) | met on the old RTL; open on the current |
| Core clock 969.697 ps, `igr_port`, SS, 5% OCV | +6.9 ps (P12); -51.1 ps in the flow's report on the framing change | SO19; P13 | open |
| Hold, `igr_port`, every mode and corner | +0.9 ps at FF | SO19 | met on the old RTL |
| Routing, `igr_port` | 0 markers (P12); 20 after P13's slew ECO | SO19; P13 | open |
| Sign-off of `igr_cluster` | SIGNOFF OPEN on C16c (partial runs) | SO20, SO21 | open |
| Core clock, `igr_cluster`, func and capture, SS | -6.9 ps on 41 lane inputs (C16c); +18.2 ps on C18's routes before its ECOs | SO20; C18 | open |
| Hold, `igr_cluster`, every mode and corner | -0.9 ps at FF (C16c); -36.3 ps at SS on C18's routes before its hold ECO | SO20; C18 | open |
| Clock slew at most 60 ps at TT, `igr_cluster` | 63.8 ps at 1 pin (C16c) | SO20 | open |
| Port skew at most 5% of the period, `igr_cluster` | func 37.9 ps, shift 8.2 ps (C16c); partition pins 9.2 ps apart at SS on C18 | SO20; C18 | met on C16c |
| Flat timing across both levels | lanes +31.5 ps setup at SS, +0.24 ps hold at FF; fails on P13's counter and the top's hold before its ECO | C18 with P13 | open |
| Static IR, partition share 0.5%; cluster 1.9% | 0.450% (P12); 0.70% (C16c) | SO19; SO21 | met on those builds |
| Static IR in shift | partition 0.182% (P12); cluster 0.457% (C15) | own checks | not run on the current builds |
| Shift simulation through every chain | 4 chains (P12), 34 chains (C16c) | own checks, S5 | not run on the current builds |
| Coverage at least 90%, mutants 26 of 30 and 14 of 20 | 99.9% and 99.8%; 28 and 20 (partition) | SO19 | met; CI runs them on every commit |
| `read_words_per_kcycle`, a read every cycle | 1000; forced writes 0 in the workload and saturation runs | bench on `07e4441` | met |
| SLVT at most 32%, hold buffers under 10% | partition 6.5% and 3.58% (P12); cluster 0.7% and 4.73% (C16c) | layout check | met on those builds |
| Frozen outline | partition 121.230 x 333.720 um, cluster 1,041.822 x 363.420 um | P13, C18 | met |

## What is closed and what is open

Closed:
- the RTL freeze and its changes below, each with its reason; the directed framing and runaway
  cases in the bench, and the write-queue derivation with its bench figures;
- the cluster's clock as a planned structure (spine, gates at the partition pins, one tap per
  pair of ports), judged at the tree and global route (C17, C18);
- the budgets' reference, decided in the specification as the mean of every register, with the
  top balanced onto its partitions;
- the hold ECO's timing as sign-off's: each mode and corner in a session of its own with the
  committed constraints (`flow/stage_timing.tcl`), with a comparison against sign-off's figures
  and its self-test;
- `make handoff` with its manifest and self-test, and the generated scan chain table;
- the project's own checks, each with a self-test that fails on a bad input, in CI.

Open (each in `signoff/pending` where sign-off judges it):
- no sign-off of either level on the current RTL; `make signoff` not yet run as one command;
- the cluster's ECO stages, sign-off and the stage-against-sign-off table on a final database
  with the corrected spine rule (C19 routed with it to 0 markers in 4 rounds; not taken further);
- the partition's slew ECO routing markers (P13), cause not found;
- the top's hold at SS, where its lines stand later than the partitions' trees (the hold ECO
  now reads SS; the balance of the two corners is not yet mended at its cause);
- the shift-mode setup path into gate 7's enable register (-53.1 ps at SS on C18) and at
  `scan_phase` (-45.6 ps);
- the threshold-swap and slew ECO stages still time both corners in one session;
- shift-mode IR, the shift simulation and the four-state run on the current builds; the IR
  maps and the hand-off of views from signed-off databases; release 1.0.

Noticed and left alone: the partition's insertion delay (385 ps at SS) is now the larger part of
the lanes' clock path; the saturation run does not saturate the buffer (333 to 566 words a
thousand cycles); some framing cases (an invalid header between packets, an end block outside a
packet) are not defined by the specification; `make chain-table-check` needs built netlists and
is not in CI; sized for 53% on the framing change, the partition's core came out one row taller,
so its floorplan now takes the frozen core height (53.0% on it).

## RTL freeze

The RTL is frozen with this outline (specification, section *Frozen outline*); a later change
needs a reason from a report, a review or a failing test, and keeps the outline.

| Level | Die, um | Core, um | Starting utilization |
|---|---|---|---|
| `igr_port` | 121.230 x 333.720 | 116.910 x 329.400 | 53.4% at the freeze, 53.0% on the RTL of `4f17e1a` |
| `igr_cluster` | 1,041.822 x 363.420 | 1,037.502 x 359.100 | 87.4% |

Changes since the freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| `869288c` | the partition's RTL checks arm after eight cycles of reset; the bench resets both clock domains after the scan test | the cluster's gate-level runs failed 24 of 24 (SO3) |
| `1c73aa0` | one runt and one framing event a subport, counters add every source of a cycle | the bench's `scan` run: four runts in one cycle counted once (M2) |
| `e168aa9` | the phase marker `scan_phase` from two flops picked by `scan_en` | shift-mode port skew at `scan_phase`, 140.3 ps against 48.5 ps (SO17) |
| `4f17e1a` | a loss of alignment counted for each subport of the deskew unit; errors counted once a fault and packets discarded until the next start; packet words counted modulo 8,192; the length assertion skips runaway packets | directed bench cases: framing events on several lanes of one subport in one cycle were counted once; a runaway packet of 8,192 bytes fired the assertion, which was wrong, while the design was right |
| `07e4441` | the framing and malformed events of a cycle summed into a register before the counter adds them | setup -51.1 ps at SS on the partition's counter after the change above (P13) |
| this commit's parent line | the test controller's slot count in two copies with one value: the enable flops decode the early copy, the phase marker's func flop its own late copy | shift-mode setup -53.1 ps at SS from the slot count, which stood with the registers, into gate 7's enable flop 400 um away and about 400 ps earlier in the tree (C18) |

## Building

You need the machine's `signoff` command, which is the project's sign-off and the only judge of
it, Yosys with `read_slang`, OpenROAD and `sta`, KLayout, Verilator 5, Icarus Verilog, Python 3,
the ASAP7 platform in `$FLOW_HOME`, and `rumur` (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, sign-off on each, the project's own checks and the hand-off set |
| `make port-views`, `make cluster-views` | one level through every stage (synthesis, floorplan, grid, scan, placement, clock, routing, the ECO stages, final, GDS) to its views under `build/LEVEL/views/` |
| `make handoff` | the views of both levels in `build/handoff/` with a manifest of sizes, hashes, run and commit |
| `make own-checks` | the project's checks beside sign-off (flat timing, shift simulation, shift-mode IR, four-state reset, layout), each miss held against `signoff/pending` |
| `make stage-timing` | the flow's timing session against sign-off's figures on the cluster's final database |
| `make chain-table` | the scan chain table `doc/chains.rst` from the final netlists |
| `bash .ci/run` | what CI runs |

Every check of the project's own has a self-test that must fail on a bad input. The thread
count is pinned (`THREADS=8`), because placement and routing repeat exactly only at a fixed
count. `build/` is not committed; stages are redone when their inputs' content changes.

## Documents

- [Specification](doc/specification.rst): the design, its floorplan, clocking and sizes.
- [Interface](doc/interface.rst): ports, registers and protocols at the pins.
- [Integration notes](doc/integration.rst): views, budgets, clocks, power, test protocol.
- [Scan chains](doc/chains.rst), generated from the final netlists.
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst): every run that decided something, with its record.
