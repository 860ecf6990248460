P20: the partition's detailed routing to a round limit, the route repair stage, and trial T12
=============================================================================================

P20 is P19's partition (RTL of ``5fe9f2e``, floorplan of ``4b7852f``) from the same databases up
to the global route's repair, with detailed routing run again under the flow of ``d38a25f``:
the router writes its marker report after every round and stops after 14 rounds
(``flow/igr_port.droute.tcl``), and a new stage, the route repair (``flow/route_fix.tcl``),
takes the markers that are left. Every stage up to the global route kept its stamp, so only
detailed routing ran again. ``make build/igr_port/7_1_droute.odb THREADS=12`` in the main
checkout, started 11:53 UTC.

Detailed routing
----------------

The router gave the same counts as P19's at ``THREADS=8``, round for round, in 3 h 12 min
(peak 35.6 GB), against P19's 3 h 30 min to its 14th round:

=======  ===========  =====================================================
Round    Violations   Where (the marker report of the round)
=======  ===========  =====================================================
0        41,011
1        9,801        bank rows 2,765 and 2,550, middle 2,327, south 1,772,
                      north 387; 2,205 in the 20 um bin at x 20, y 240
2        8,708
3        2,212
4 to 8   1,520 to
         1,026
9        660          657 in the bin at x 20 um, y 240 um
10       428
11       326
12       153
13       151          150 in the report at the limit, 149 of them in that bin
=======  ===========  =====================================================

From round 9 on, every marker lies in one spot of about 9 x 14 um, x 21.5 to 29.7 um and y 240
to 254 um (one at y 211 um). It is the south-west corner of the west pin street of the north
bank row, beside ``u_buf.gen_bank[2].u_high.u_ram`` (mirrored, x 2.16 to 18.88 um, y 244.608 to
328.608 um). That macro's read-data pins ``rd_out[0]`` to ``rd_out[53]`` lie on M4 on its east
edge between y 244.6 and 260 um, beside the M6 band kept free for the cluster at y 239.16 to
245.16 um, and their data leave there for the read multiplexers in the middle band. The 150
markers at the limit, by kind::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      9      0      4      0
    EOL                  6      0      8      0      4      0      0
    Metal Spacing        5      0     20      0      1      0      0
    Short                7      1     13      0      1      0      2
    eolKeepOut          27      0     27      0     15      0      0

On the global route's database the spot (x 18 to 42 um, y 236 to 262 um) holds 1,766 cells
with 7,475 signal pins at 39% cell area; the street below it in the south bank row (x 18 to
42 um, y 150 to 200 um) 4,295 cells at 48.5%, which the router cleared by round 9. The spot is
not the densest in cells: it is where the macro's read data escape.

.. image:: images/p20_igr_port_spot.png
   :width: 400

*P20 after detailed routing (``7_1_droute.odb``), x 8 to 48 um and y 226 to 270 um: the
mirrored macro of bank 2 at the upper left and its partner at the upper right, the pin street
between them, the M6 bands kept free for the cluster (shaded), the middle band below. The last
markers lie at x 21 to 30 um and y 240 to 254 um, across the lower band and the macro's
corner, where its read-data wires leave on M4.*

Route repair
------------

The route repair stage (``make build/igr_port/7_route.odb``) spreads the cells within 2 um of a
marker by a site on each side, with those within 5 um free and every other cell locked
(``flow/igr_port.route_fix.tcl``), and routes again the nets of the markers, of every cell
within 1 um of a marker and of every cell that moved. Its first round on P20 padded 494 cells
and moved 152 of 1,187 free ones (largest move 0.7 um). Its tries:

- ``8f4ce0b`` before it: the incremental global route ran 35 minutes on one thread in its maze
  rounds over the spot and was stopped. It now takes five rounds of congestion repair and
  keeps its guides with the overflow.
- ``8f4ce0b``: the router stopped after its first pass with DRT-1231 (no access point) at the
  scan-enable pin of ``u_vlbm.u_credit.abr[101]``, a flop that the spreading had moved. A stop
  there now frees that pin's net and routes again (``584bd3a``), as the slew and hold ECOs do.
- ``584bd3a``: the router's first pass stopped at the same pin; its net (``net18375``) lost its
  wires and the second attempt went through. The router's passes then left 6,592, 1,109, 721,
  181, 51, 31, 22, 5 and 5 violations (from 16:08 UTC; the first pass over the whole die took
  about 16 minutes and made markers wherever the nets it routes again run, the later ones
  about 3 minutes each), and its 9th pass (the router's stubborn-tiles pass) left 0. The stage
  ended at 17:20 UTC, 53 minutes for its router (peak 37.3 GB), with one round::

      detailed routing: 150 markers
      round 1: 152 cells moved, 852 nets routed again, 0 markers left

  Wire 768,479 um (760,225 um before).

Threshold swaps on the routed wires
-----------------------------------

The first ECO stage (``7_3_eco``, threshold swaps that keep every wire) read the routed
database's extracted wires at SS in func::

    eco: before              worst slack max -291.17   worst slack min 2.08
    eco: 1611 swaps, 0 of them for hold
    eco: after               worst slack max -68.73    worst slack min 2.08

The worst paths after the swaps end in the credit unit (``eco_setup.rpt``)::

    u_vlbm.freed_vl[1] -> u_vlbm.u_credit.release_base[4]   -68.7
    u_vlbm.freed_vl[0] -> u_vlbm.u_credit.release_base[1]   -60.0
    u_vlbm.freed_vl[0] -> u_vlbm.u_credit.release_base[5]   -36.7
    u_buf.read_bank[0] -> u_buf.gen_bank[3].u_high.u_ram      -1.4

On the first, the capture register's clock arrives at 413.2 ps and the launch register's at
491.4 ps, and one gate (``_072411_``, OA22x2) takes 257.8 ps of the path's 947 ps; which of the
two the route repair's moves caused, if any, was not read. Read from the database
(``7_3_eco.odb``), the path runs from the west street of the north bank row (``freed_vl[1]`` at
x 36.7, y 301.3 um) down into the middle band (``free_pair[1]``, 15 pins at y 231 to 243 um),
through a NAND2x1 in the spot (``_072272_`` at x 30.0, y 244.1 um) that drives 10 pins up to
y 263 um, to the OA22x2 at y 263.0 um, back down to y 242.7 um and up again to
``release_base[4]`` at y 277.6 um: about 150 um of wire for registers 25 um apart. The clock ECO (SRAM chains and
slew) and the hold ECO do not repair setup on such paths.

Clock ECO
---------

The clock ECO stage (``7_4_clock_eco``, from 17:21 UTC) gave four of the nine SRAMs a clock
chain (``u_buf.gen_bank[3].u_high.u_ram``: setup at its inputs -1.4 ps as routed, +41.3 ps with
the chain, hold 62.5 ps), changed 36 cells and took the non-default rule off the clock's trunk
nets for the routing, so that 83 nets were routed again, the trunks among them. Its router's
passes left 8,000, 2,476, 1,935, 1,464, 1,381, 1,169, 1,034, 969 and 903 violations by 19:07
UTC, about eight to ten minutes a pass after the first, and it was still running when this
record was last written, so its database is not kept; where its markers lie was not read (this stage's router writes no report per round).

Not yet run on P20: the end of the clock ECO, the hold ECO, the final stage, the views, the GDS
and sign-off; the cluster on the final views.

Trial T12: the pin streets at 40% during global placement
---------------------------------------------------------

In a checkout of its own with P19's databases up to scan, at ``THREADS=3``, global placement
ran with a partial placement blockage of 40% over each of the four pin streets (between the
facing macros of a bank, x 18.88 to 41.856 um and 79.312 to 102.336 um, the height of each bank
row), taken off again after global placement, since legalisation read it as a full blockage
(DPL-0036 on the first try). Counted on the databases:

==================================  ===============  ===============
                                    P19              T12
==================================  ===============  ===============
street cells after placement        19,084 (37.6%)   7,962 (15.6%)
street cells after the tree         22,119 (42.6%)   10,912 (21.1%)
spot of P20's last markers,         7,349 pins,      4,278 pins,
after the tree                      37.0%            25.6%
west street, south bank row,        14,515 pins,     7,032 pins,
after the tree                      44.6%            23.3%
middle band, west (x 10 to 45 um)   21,533 pins      22,528 pins
placement wire (HPWL)               539,475 um       576,849 um
setup after placement               +8.5 ps          -23.5 ps
setup after the tree (flow mode)    -10.9 ps         +0.7 ps
TNS after the tree                  -24.3 ps         0
hold buffers at the tree            6,038            4,836
==================================  ===============  ===============

T12 halves the logic in the streets and takes 43% of the pins out of the spot where P20's
markers stay, for 7% more placement wire; the middle band beside the link macro keeps its
density. Its global route (``make build/igr_port/7_2_repair.odb``, same settings) read, after
repair:

====================  ===================  ===================
After repair          P19                  T12
====================  ===================  ===================
setup, flow mode      -51.4 ps             -66.9 ps
TNS                   -6,739 ps            -167.3 ps
hold                  +8.4 ps              -2.6 ps
wire                  907,408 um           960,638 um
overflow              0                    0
====================  ===================  ===================

T12's worst setup paths run from the parser's ``u_parse.s2_sop`` into ``pw_len[10]`` (-66.9 ps)
and ``pw_len[11]`` (-46.3 ps), inside the south band; the SRAM write data that make most of
P19's TNS are at -20.5 ps at worst (``u_buf.gen_bank[2].u_high.u_ram``). Hold misses are 2.6 ps
at most (``u_deskew.pin_data[172]``). T12 was not routed, so whether it removes the spot is not
known; the settings do not take it yet, and its change to ``flow/place.tcl`` (the option
``place_street_density``, the blockages taken off after global placement) is not in the tree.
