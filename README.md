# LENTICEL-IGR

LENTICEL-IGR is the ingress cluster of a 40-port InfiniBand HDR switch, built in ASAP7 at a
1.03125 GHz core clock. One cluster (`igr_cluster`) places eight copies of a hardened port
partition (`igr_port`) in a row under a strip of shared logic. A partition takes four lanes of
64b/66b blocks from the SerDes PCS, runs them as one 4x, two 2x or four 1x subports, checks and
stores each packet in its own 256-block buffer (eight 256x128 SRAMs and a 256x32 link SRAM),
returns flow-control credits for nine VLs a subport, and serves the crossbar's reads at one
256-bit word a cycle. The top holds the AHB-Lite register slave on the fabric clock, one
retiming group for each port's crossbar links, and the test controller that makes the four
staggered shift phases for scan.

<img src="doc/images/igr_port_placed.png" alt="Placed igr_port partition" width="110">

*The placed `igr_port` partition (121 x 334 um): two rows of SRAM banks in facing pairs, the
link SRAM upright between them, lane logic in the south band. Run P3 in the run table.*

This is the trial netlist: both levels are synthesized at full size and placed. Nothing is
routed, so the design is not signed off.

<img src="doc/images/igr_cluster_placed.png" alt="Placed igr_cluster" width="450">

## Targets and results

Figures come from commits `0ff4294` (run P3) and `e188954` (run C2), each built from a clean
checkout, unless the row names another run; the runs are in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Result | Run | Status |
|---|---|---|---|
| Core clock 969.697 ps, SS, 5% OCV, 30 ps uncertainty, `igr_port` placed | WNS -2.7 ps, TNS -32 ps (flow mode, `scan_en` free), func mode +21.0 ps | P3 | within the 48 ps trial margin |
| Core clock, `igr_cluster` placed | func mode: no negative slack; flow mode: -595 ps on the scan-enable tree | C2 | func met, scan enable open |
| `read_words_per_kcycle`, every port 1x at line rate, a read every cycle | 1000 | bench `workload` | met |
| Every word written within the write-queue bound (16 cycles) | asserted at the ports in every run; the 4x saturation run records 333 written words per 1,000 cycles and no forced write | bench `saturation` | met |
| Starting utilization 53% | 53.4% | P3 | met |
| Band densities at most 70% | south 41.3%, bank rows 49.4% and 37.9%, middle 34.0%, north 27.5% | P3 | met |
| A third of M6 free for the top | 1,877 of 5,214 tracks (36.0%) | P3 | met |
| Channels between partitions at most 10 um | 9.67 um | C2 | met |
| SLVT at most 32% of cells | 81 of 58,189 cells at placement | P3 | met so far |
| Cells, partition (plan 24,000, locked ceiling 48,000) | 53,232 after synthesis | P3 | over the plan, see below |
| Cells, top (plan 14,000) | 9,378 after synthesis | C2 | under the plan |
| Hold, hold buffers, IR, DRC, LVS, shift-mode hold and IR | not run: no clock tree or routing yet | | open |

The partition is 2.2 times its planned size. Storage that the plan fixes (the 8-entry write
queue of 256-bit words, the 16-entry descriptor queue, the reassembly words of four subports,
the deskew FIFOs and the credit state of 32 VL pairs) comes to about 12,400 flops, and ASAP7 has
no enable flop, so every held bit costs a flop and a multiplexer. `DESKEW_DEPTH` was set to 3,
the legal depth nearest the plan, after the first synthesis (51,717 cells at a depth of 4). The
derivation is in the specification, section *Deskew depth and cells*.

## What is closed and what is open

Closed: the specification, interface and design-review documents; the two protocol models; the
RTL of both levels; the self-checking cluster testbench with its reference model (all twelve
runs pass, and 28 of 30 mutants over all modules and 20 of 20 in control logic are caught);
the constraints of every mode; the flow through placement at both levels; scan flop swap and
stitching; the shift simulation through every chain of both levels (run S1, on the placed
netlists of an earlier RTL); the floorplan and scan check.

Open, each in `signoff/pending` with its figure where a check exists:
- the scan-enable tree at the cluster (-595 ps in one core cycle), which the tester's protocol
  gives two core cycles; the constraint and its proof are still to be written;
- `cred_vl_pN[3]` is tied low in the partition and has no timing arc, so the cluster's early
  sign-off lists it; the port narrows to three bits in the next round;
- clock trees, routing, GDS, hand-off views, hold, IR in both modes, DRC and LVS at both levels.

## Building

You need the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, Python 3, and the ASAP7 platform in `$FLOW_HOME`. The
protocol models also need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make port-place`, `make cluster-place` | synthesis, floorplan, power grid, scan swap, placement and stitching of one level, under `build/` |
| `make port-check` | the floorplan and scan check of the placed partition |
| `make port-constraints` | every mode's constraints read, every query matched, nothing untimed, placement and supplies legal |
| `make port-shift-sim`, `make cluster-shift-sim` | a pattern through every scan chain of the placed netlist |
| `make model` | the Murphi protocol models and their counterexample variants |
| `signoff run signoff/igr_cluster.toml --only lock,design,bench` | the testbench on the RTL |
| `bash .ci/run` | what CI runs |

`build/` is not committed; point it at a cache folder if you like (`ln -s /var/cache/... build`).

## Documents

- [Specification](doc/specification.rst): the design, its floorplan and clocking.
- [Interface](doc/interface.rst): ports, registers and protocols at the pins.
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)
