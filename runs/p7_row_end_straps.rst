P7: row-end straps for the partition's IR (trial, stopped at global route)
=========================================================================

Started from the partition's floorplan of P6 in a separate checkout with ``THREADS=8``;
nothing of it is in the final databases or in the committed flow.

Cause of the IR miss, read from sign-off's voltage map of SO1 (``ir/VDD.voltage.csv``,
worst drop per 12 x 24 um tile): the drop is 1 to 2 mV over most of the die, and 3.1 to
5.4 mV in the one column of tiles at x = 36 to 48 um, at several heights (the SRAM clock hub
``clkbuf_sram_hub`` at y = 235, ``clkbuf_6_46_0_clk`` at y = 302, and at y = 74 and 170). The
rows there end at x = 39.856 um, at the halo of the bank SRAMs whose clock pins face them, so
the SRAM clock tree's largest buffers sit at these row ends. The last M2-to-M5 via stack of the
regular M5 straps (pitch 5.4 um) is at x = 35.1 um, 4.7 um before the row end, and the cells
past it hang on the thin M1 and M2 rails.

The change tried: an extra M5 pair just inside each row end or row start beside a macro halo
where the last regular stack is more than 3 um away. ``pdngen`` put three pairs (row start at
20.880 um, 3.12 um from its stack; row end at 39.856 um, 4.74 um; row end at 54.400 um in the
middle band, 3.09 um), with the same 218 PDN-0110 warnings at the SRAM pin edge as before.
With them the run also carried the margins for global-route repair that P6's sign-off asks for
(setup 25 ps, hold 15 ps, slew and capacitance 15%).

What it showed:

- Placement first stopped in its repair with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or
  modITerm.`` right after the scan chains were stitched. A fresh session that read the
  stitched database (``5_1_stitch.odb``) repaired it without error, so the run went on with
  placement split in two sessions. The committed flow places in one session, which P6's
  placement passed.
- After placement the flow's own mode read -7.0 ps (P6: +19.9 ps); after the tree the SRAMs led
  their registers by 57.1 ps with one line buffer.
- At global route, before repair: -103.7 ps setup (the flow's one-cycle ``scan_en``) and
  -6.6 ps hold. Setup repair with the 25 ps margin gave up on the ``scan_en`` paths
  (RSZ-0062), and hold repair with 15 ps found 2,330 endpoints.

The run was stopped during that hold repair, so that its detailed routing would not compete
for memory with the sign-off runs and the cluster's rerouting (C5), and its databases were
then overwritten, before the drop could be compared at global route. Whether the row-end pairs
bring the partition's drop under its 0.5% share is therefore not shown; the change stays a
proposal for the partition's next run.
