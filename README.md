# LENTICEL-IGR

LENTICEL-IGR is the ingress cluster of a 40-port InfiniBand HDR switch, built in ASAP7 at a
1.03125 GHz core clock. One cluster (`igr_cluster`, 1,042 x 398 um) places eight copies of a
hardened port partition (`igr_port`, 121 x 368 um) in a row under a strip of shared logic. A
partition takes four lanes of 64b/66b blocks, runs them as one 4x, two 2x or four 1x subports,
checks and stores each packet in its own 256-block buffer (eight 256x128 SRAMs and a 256x32 link
SRAM), returns credits for nine VLs a subport, and serves the crossbar one 256-bit word a cycle.
The top holds the AHB-Lite register slave, one retiming group for each port's crossbar links,
the core clock's spine and the test controller that makes four staggered shift phases for scan.

<img src="doc/images/igr_cluster_routed.png" alt="Routed igr_cluster" width="640">

*The routed `igr_cluster` of run C20: eight partitions in a row, the top's logic and the clock
spine in the north strip, the buffers of the lane and credit pins in the thin south strip.*

## Status

Release 1.0 is **not signed off**, and `v1.0` is not tagged. The RTL changed at `3dcbeb8`
(repairs of reassembly, the fabric-reset handshake, the descriptor queue and the length
assertion), at `65f9b4a` (the mode copy beside the receive units), at `5fe9f2e` (the parser's
side path for link packets and the first-word hold in reassembly) and at `2f7a541` (a dropped
packet's blocks counted until the walk frees them, so that the pool never goes below 0 and a
VL15 packet takes its subport's reserve, and link packets judged on the bytes within their
count), each with a bench test that failed before it. The shift constraints changed at
`5810b6b`, the cluster's grid and bumps at `1155fd5`, the floorplan at `4b7852f` (the
specification's 53% starting utilization), the partition's placement at `e60c672` (the pin
streets held to 40% cells during global placement) and the cluster's tree stage at `dd6533e`
(repeaters on the wires to the gate enable registers). **No layout of the current design has
been signed off.**

The new layout of the partition, P21 (RTL of `2f7a541`, outline 121.230 x 368.010 um), ran from
an empty build folder: its detailed routing ended clean after 8 passes in 1 h 32 min, where P20
on the RTL before stopped at 150 markers, and the threshold swaps, the SRAM clock chains and the
hold ECO followed (record *P21* in `runs/`). Its final stage reads setup +5.2 ps at SS and hold
-2.7 ps at FF at one endpoint (`bw_data[148]`, which the hold ECO left short) on the flow's
extraction, and its views and GDS are written; its sign-off SO25 ends SIGNOFF FAIL with 25
checks passing: setup met in every mode and corner, hold -2.7 ps at FF at that one endpoint,
port skew 71.8 ps at one register, static IR 0.762% against 0.5% in func, and the record of
figures not yet written for it. The cluster on P21 exists only as trial C24 on P21's tree views,
to the global route: with the repeaters of `dd6533e`, `scan_en` meets shift's setup into every
gate enable register by at least 15.6 ps on placement estimates of the wires, where C23 read
-186.2 ps. The cluster's layout on P21's final views, its sign-off, IR in func and shift at both
levels, power over the window at both levels, the scan pins in shift on routed layouts and the
hand-off constraints on final databases have not run. The last layouts that finished are the
partition's P16 (sign-off SO24, commit `94ff0cc`) and the cluster's C20 (SO23, commit
`162587c`).

The figures in the table below are of the design before those changes: the partition's from
P16 and SO24 (commit `94ff0cc`), the cluster's from C20 and SO23 (`162587c`). They show what
the flow reached then and are not sign-off figures of the current RTL.

- Partition (SO24): setup and hold met in func, capture and shift at SS, TT and FF (+2.77 ps
  setup at SS, +7.67 ps hold at FF), IR 0.470% against 0.5%, routing and DRC clean, 25 checks
  pass; port skew missed by 6.7 ps at one scan-chain head.
- Partition on the current RTL (P21, not signed off): starting utilization 53.4%; detailed
  routing clean after 8 passes; setup +5.2 ps at SS and hold -2.7 ps at FF at one endpoint
  after the ECO stages; SO25: SIGNOFF FAIL, 25 checks pass, open hold (-2.7 ps), port skew
  (71.8 ps), IR (0.762% against 0.5%, power 85.37 mW over the window) and the record.
- Cluster (SO23 on C20): setup and hold met in every mode and corner, routing and DRC clean, IR
  0.71% against 1.9% (on the old bumps, twice a rail what the chip can place); clock slew and
  port skew open.
- Flat timing across both levels (S6, on C20 and P14): within 5 ps of its bounds.

## Targets and results

| Target (specification) | Result | Run | Status |
|---|---|---|---|
| Sign-off of `igr_port` | SIGNOFF FAIL: 25 checks pass; port skew at one chain head open; record and a stale pending row failed, since mended | SO24 (P16) | open |
| Core clock 969.697 ps, `igr_port`, SS, 5% OCV | +2.77 ps in func and capture, shift met | SO24 | met |
| Hold, `igr_port`, every mode and corner | +7.67 ps at FF | SO24 | met |
| Clock slew and port skew, `igr_port` | slew 38.1 ps; port skew 55.2 ps against 48.5 ps at 1 of 1,139 port registers (func, capture) | SO24 | open |
| Routing and DRC, `igr_port` | 0 markers, DRC clean | SO24 | met |
| Sign-off of `igr_cluster` | SIGNOFF FAIL: 25 checks pass incl. DRC; routing and slack failed only on stale pending rows, since removed; levels fails on the partition's FAIL; clocks open | SO23 (C20) | open |
| Core clock, `igr_cluster`, every mode, SS | met in func, capture and shift at SS, TT and FF | SO23 | met |
| Hold, `igr_cluster`, every mode and corner | met in every mode and corner after the hold ECO (24 delay cells) | SO23 | met |
| Clock slew at most 60 ps at TT, port skew at most 48.5 ps, `igr_cluster` | slew 116.3 ps at 19 of 3,890 pins; port skew 81.7 ps at 3 of 2,631 registers (func, capture); shift skew met | SO23 | open |
| Routing and DRC, `igr_cluster` | 0 markers; DRC clean (777 of 3,885 windows, the tool's sample) | SO23 | met |
| Flat timing across both levels, every mode at SS and FF | setup -3.55 ps (SS, lane input of port 6), hold -2.29 ps (SS), -4.41 ps (FF, inside the partition); flow SPEFs | S6 | open |
| Static IR, partition 0.5%, cluster 1.9% (func, 1.25 times the workload peak) | partition 0.470%; cluster 0.71% (SO23) | SO24; SO23 | met |
| Static IR in shift | partition 0.182%; cluster not run on C20 | S6 | partition met; cluster not run on C20 |
| Shift simulation through every chain, final netlists | partition 4 chains pass; cluster 34 chains pass (3,661 shift cycles) | S6 | partition met; cluster met |
| Coverage at least 90%, mutants | coverage passes at both levels; mutants 28 of 30 and control 19 of 20 at the partition (18 of 20 on `79cbf36`, before `overrun_behind`) | `signoff --only` on `79cbf36` and `af52708` | met |
| `read_words_per_kcycle`, a read every cycle | 1000; forced writes 0 in the workload and saturation runs | bench on `0de0ae8` | met |
| Starting utilization 53% in each partition | 53.4% of the core (floorplan check: 53% within one point) | P19 | met |
| Die area at most 46,800 um2 (partition) and 433,100 um2 (cluster) | 121.230 x 368.010 um = 44,614 um2; 1,041.822 x 397.710 um = 414,343 um2 | P21, C24 | met (layout not signed off) |
| No good packet lost at a legal lane rate | `reasm_link_rate`: four 1x subports of every port at line rate with link packets alone, with data packets and with cut packets, `CNT_MALFORMED` 0, every good packet offered | bench on `af52708` | met |

## What is closed and what is open

Closed:
- the RTL freeze and its changes below, each with its reason; the directed framing and runaway
  cases in the bench, and the write-queue derivation with its bench figures;
- the cluster's clock as a planned structure (spine, gates at the partition pins, one tap per
  pair of ports, the test controller's shift side on a line of its own), judged at the tree and
  global route: partition pins 348.7 to 357.3 ps on the mean of SS and FF (C20);
- the budgets' reference, decided in the specification as the mean of every register, with the
  top balanced onto its partitions;
- the ECO stages time as sign-off does: wires read before the constraints, one mode and corner
  a session for the hold ECO and the stage table, with a comparison against sign-off's figures
  and its self-test;
- the shift-mode setup misses of C18 (gate 7's enable register, `scan_phase`);
- the partition's clock ECO: SRAM chains sized from each build's readings, and its routing clean
  with the trunks' rule off for the ECO (P13 and P14 had stuck at 20 and 19 markers);
- `make handoff` with its manifest and self-test, the generated scan chain table, the IR
  pictures (`make ir-maps`) with their self-test.

Also closed: the partition's setup (the sums without reset) and hold (a hold ECO stage) in
SO24; the surviving mutant of the test controller's capture term, now killed by a directed
check of each port's gated edges in the bench (seen failing on the mutant, not yet rerun by
sign-off's mutation check); `make signoff` running every level and own check whatever a
level's verdict.

Closed on the current commit, in RTL, bench, constraints and documents (none of it is yet
judged by sign-off on a layout):
- a dropped packet's blocks counted where the specification counts them until the walk frees
  them (`2f7a541`), so the pool never goes below 0 and a VL15 packet takes its subport's
  reserve whatever the pool holds: `vl15_pool_drop` (a VL15 packet behind a VL 0 packet cut
  after 11 to 28 blocks with the pool at 0) failed on every port before it (the VL15 packet
  refused, `CNT_VL15_DROP` 1) and passes after; the pool assertion no longer allows for dropped
  blocks, and the bench's 12 runs pass with it;
- link packets judged on the bytes within their count on both parser paths (`2f7a541`):
  `link_short_framing` (link packets at the 1x line rate, one in four of 1 or 2 bytes with a
  VL15 link packet beyond the count) read `CNT_FRAMING` 462 to 513 of 950 to 1,026 short
  packets a port before it and counts every one after;
- no good packet lost at a legal lane rate (`5fe9f2e`): the parser's side path takes a link
  packet from the head of another subport in the cycle that its slot gives to one subport,
  with a second flow-control port into the credit unit at the same stage, so that each
  subport's lane order holds; reassembly offers a packet's first word only once its second
  word is committed or the packet has ended, so a packet aborted after 1 to 8 data blocks
  takes no parser slot. `reasm_link_rate` failed on the RTL before it (`CNT_MALFORMED` 29 to
  31 with link packets alone, good data packets never offered among them) and passes after;
  `abort_credit_vl` checks that packets cut after 5 to 8 data blocks leave their pair's
  credit limit alone (seen failing with the hold removed on a scratch copy); the
  specification's rate derivation covers both paths, and the stated loss is gone;
- the floorplan at the specification's 53% starting utilization (`4b7852f`), the check held
  to 53% within one point again, both outlines, the bump array (168 sites) and the locked
  die-area limits following;
- the surviving mutant of the credit test at a packet's end (`arrive_credits != end_consumed`
  stuck at 1), now caught by `overrun_behind` (a one-word packet 0 to 2 rows behind a packet
  that used its pair's last credit);
- the six repairs of `3dcbeb8`, each with a bench test seen failing on the RTL before it
  (`reasm_link_burst`, `reasm_cut_packets`, `ahb_reset_cut`, `desc_double_stall`,
  `abort_credit_vl`, `framing_after_end`, `runaway_length`), the bench's 12 runs passing at the
  partition and the cluster, mutants 93.3% (28 of 30, control 19 of 20); the specification's
  rate derivation (link and cut packets) and descriptor-queue depth;
- the mode copy of `65f9b4a` beside deskew, reassembly and the parser, with its assertion seen
  failing on a register block that accepts a mode change outside port reset; the bench's 12
  runs pass on it at the partition and the cluster (CI on `a806975`);
- the scan pins, `scan_en` and `test_mode` timed in shift from the tester's clock at slot 4,
  with the integration notes giving the tester the launch and strobe that are timed (read on
  the partition's tree database of a build of `a791084`: `scan_out` +49.5 ps at SS, the rest
  with wide margins; on the cluster, read only on trials C22 and C23, where `scan_en` misses,
  as listed below, and `scan_out` meets by 97.9 ps on C23);
- the hand-off constraints written per mode and corner by `write_sdc` and read alone in a fresh
  timer by `make handoff` (its self-test fails a bad pin and a sourced file; not yet run on a
  final database);
- the cluster's bumps on a 50 um array of 147 sites in alternating rail columns, with the grid's
  top straps under them (the record's check fails the old grid);
- power at both levels over the workload's measurement window, read from the figures the run
  prints.

Open (each in `signoff/pending` where sign-off judges it):
- a layout of both levels on the current RTL, constraints and grid, and its sign-off: the
  partition's P21 is through its final stage, views and GDS, with one hold miss of -2.7 ps at FF
  (`bw_data[148]`) and its sign-off SO25 at SIGNOFF FAIL (hold, port skew, IR 0.762% against
  0.5%, record); the cluster on P21's
  final views has not been built beyond trial C24 (tree views, global route), so the cluster's
  sign-off, IR in func and shift at both levels on the bump array of 168 sites, both levels'
  power over the workload's window and IR from it, the scan pins in shift on the routed layouts
  and `make handoff` on final databases have not run (record *P21*);
- `scan_en` and `test_mode` into the test controller in shift: the repeaters of `dd6533e` take
  the worst gate enable register from -48.9 ps (C24, after the global route's repair, as the
  flow stood before them) to +15.6 ps (trial C24f, gate 7, placement estimates of the wires);
  not yet read on a routed cluster, so the row in `signoff/pending` stays with C23's -186.2 ps
  until a sign-off run reads it;
- three mutants survive the bench: `~room_below` stuck at 1 and `eligible[1]` stuck at 0 in
  `igr_vlbm_credit`, and `input_valid` stuck at 1 in the overrun term of `igr_vlbm`; record *M3*
  argues that no legal input shows any of them (a k-induction proof for the second, monitors
  over the bench for the others, both on scratch copies of the RTL that are not kept), so no
  test was added; run M4 on `2f7a541` left the same three;
- the partition's port skew at one port register, 71.8 ps against 48.5 ps at SS
  (`u_regs.malformed_events[2]`, SO25 on P21; SO24 read 55.2 ps at a scan-chain head), and
  its hold miss of -2.7 ps at FF at `bw_data[148]` (SO25);
- the cluster's clock slew and port skew (SO23 on C20; C21 carries the fix, not yet signed off),
  flat timing within 5 ps of its bounds (S6), the cluster's shift-mode IR;
- C21 was built before the global-route stage read its constraints after the wires, so it
  carries 3,299 hold buffers on input and scan-enable paths that a correct reference does not
  need (R1);
- one whole `make signoff` from a clean checkout without a stop, and release 1.0;
- the threshold-swap and slew ECO stages still time both corners in one session.

Noticed and left alone: a shift-mode reading of trial C24 at SS with the project's own script
(not sign-off's) shows `scan_en` into the top's scan-enable pins (`port_cfg_wdata` registers on
`clk_shift3`) missing hold by up to 367 ps from the tester's launch, the same before and after
the repeaters of `dd6533e`; sign-off's shift hold check met on C20 (SO23), and the difference
between the two readings was not examined; a packet that reassembly drops (a runt, or one aborted after 1 to 8 data
blocks) leaves the partner that many credits short on its pair until the pair's next link
packet, and the specification sets no rate for link packets; whether a packet cut after exactly
9 data blocks reaches the manager depends on when the parser takes its first word, which the
specification does not bound; the packet-check table's overrun row does not point to the
per-word credit rule in *Packet ends and frees*; a data block after an SDP in the SDP's own row,
and an SDP after an end block in the end block's row, are still not examined (only a data block
after an end is); the one-bank case of the descriptor-queue derivation assumes a packet's end
reaches the buffer a fixed time after its lane block, which the shared parser slots vary by a
few cycles (32 entries cover up to 5 cycles of it, not proved); the flow's SRAM write-data paths
fan one multiplexer out to four SRAMs in two bank rows (holding the write queue between the
rows, trial T10, read 45 ps worse at placement, so the option `place_middle_registers` is left
unset); the partition's insertion delay (374 ps at
SS) is now the larger part of the lanes' clock path; the saturation run does not saturate the
buffer (333 to 566 words a thousand cycles); some framing cases (an invalid header between
packets, an end block outside a packet) are not defined by the specification; `make
chain-table-check` needs built netlists and is not in CI; the flow's own mode (test pins free)
puts hold buffers on a few input paths that cost setup at SS (port 0's descriptor inputs in
trial T6), which the ECO stages recovered.

## Outline and RTL changes

The partition's floorplan sizes its core for the specification's 53% starting utilization from
the synthesized netlist (specification, section *Outline*), and the cluster's outline follows
from the partition's. An RTL change needs a reason from a report, a review or a failing test.

| Level | Die, um | Core, um | Starting utilization |
|---|---|---|---|
| `igr_port` | 121.230 x 368.010 | 116.910 x 363.690 | 53.4% (P21) |
| `igr_cluster` | 1,041.822 x 397.710 | 1,037.502 x 393.390 | 87.9% (C24) |

The outline was frozen at 121.230 x 333.720 um from the first synthesis until `4b7852f`, which
held the repaired RTL at 58.5% of the core (P18).

Changes since the first freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| `869288c` | the partition's RTL checks arm after eight cycles of reset; the bench resets both clock domains after the scan test | the cluster's gate-level runs failed 24 of 24 (SO3) |
| `1c73aa0` | one runt and one framing event a subport, counters add every source of a cycle | the bench's `scan` run: four runts in one cycle counted once (M2) |
| `e168aa9` | the phase marker `scan_phase` from two flops picked by `scan_en` | shift-mode port skew at `scan_phase`, 140.3 ps against 48.5 ps (SO17) |
| `4f17e1a` | a loss of alignment counted for each subport of the deskew unit; errors counted once a fault and packets discarded until the next start; packet words counted modulo 8,192; the length assertion skips runaway packets | directed bench cases: framing events on several lanes of one subport in one cycle were counted once; a runaway packet of 8,192 bytes fired the assertion, which was wrong, while the design was right |
| `07e4441` | the framing and malformed events of a cycle summed into a register before the counter adds them | setup -51.1 ps at SS on the partition's counter after the change above (P13) |
| `0de0ae8` | the test controller's slot count in two copies with one value: the enable flops decode the early copy, the phase marker's func flop its own late copy | shift-mode setup -53.1 ps at SS from the slot count, which stood with the registers, into gate 7's enable flop 400 um away and about 400 ps earlier in the tree (C18) |
| `a593f7d` | the partition's framing and malformed sums without a reset (their event registers are reset, and a core reset lasts at least 8 cycles) | setup -18.5 ps at SS from the reset input into the sums on the reset's longest wire (SO22) |
| `3dcbeb8` | reassembly: 5 words a subport, a word only into a free entry, packets aborted before the parser takes a word dropped like runts, unused parser slots to the next subport with a word, aborted packets' bytes counted 8 a data block, a data block after an end in its row counted; the AHB request toggle and fields kept through a fabric reset; a 32-entry descriptor queue; the length assertion only below 255 words | directed bench cases of each fault: 1x link packets back to back overflowed reassembly and lost packet starts, a fabric reset during a port access gave the next access the old response, two eight-cycle descriptor stalls dropped packets, a packet cut after one block was charged to VL 0, a data block after an end in its row went uncounted, a packet over 8,192 words fired the length assertion |
| `65f9b4a` | deskew, reassembly and the parser read `unit_mode`, a copy of `CTRL.MODE` registered beside them, with an assertion that the copy equals the mode while the units run | the partition's reassembly words missed setup by 44.6 ps at SS after the global route's repair on paths that start at the mode register in the north band (P17) |
| `5fe9f2e` | the parser's side path takes a link packet from the head of another subport in the same cycle, with two flow-control ports into the credit unit; reassembly offers a packet's first word only once its second is committed or the packet has ended | `reasm_link_rate`: with link packets back to back on all four 1x subports at line rate, reassembly overflowed on every port (`CNT_MALFORMED` 29 to 31), and with data packets among them good packets were never offered |
| `4b7852f` | the partition's core height sized for 53% again; both outlines follow | the frozen outline held the repaired RTL at 58.5%, against the specification's 53% |
| `2f7a541` | a dropped packet's blocks stay in its pair's U (a VL15 packet's among its subport's VL15 blocks) until the walk frees them, the stream's dropped chains joining the descriptor queue's record list; a VL15 packet takes blocks by its subport's reserve alone; the parser's side path reads a link packet's bytes within its count only | `vl15_pool_drop`: a VL15 packet behind a packet cut within its pair's reserve, with the pool at 0, was refused on every port (`CNT_VL15_DROP` 1), since the drop took the pool below 0 until the walk; `link_short_framing`: 1- and 2-byte link packets with VL 15 beyond the count went uncounted (`CNT_FRAMING` 462 to 513 of 950 to 1,026 a port) |
| `e60c672` | the partition's pin streets held to 40% cells during global placement | detailed routing of P19 and P20 stalled in one spot at the mouth of a pin street (150 markers); trial T12 halved the streets' logic |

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
