Functional ECO for the last-beat case
=====================================

Release 1.1 gave a snoop accepted in the same cycle as its line's last write-back beat its first
chunk after 11 cycles. The ECO starts that snoop's read from the match stage and takes the row
that is still in the write buffer from the SRAM's write data, which gives 9 cycles, and it was
made on the routed release 1.1 slice by ``make eco`` (Snoop responder design plan, section
Functional ECO). Its first layout, at commit cc2c5b4, copied the patch's cones behind every
changed endpoint and missed the goal on added cells (1,615 against 1,231). The layout shipped as
release 1.2 ties one net of the release in their place. This record covers the trials that set
the comparison, the placement and the repair, and the figures of the ECO layout against release
1.1.

Netlist comparison
------------------

The patched RTL synthesized with the release's operator choices has 25,416 cells against the
release's 25,174. Synthesized without them it had 25,712 cells and a different mix of Vt, and
half of its cells had no structural twin in the release, so every trial used the choices.

A structural comparison of the two netlists matched almost nothing, since synthesis had rebuilt
unchanged logic in other forms (an AND3 in one, an inverter of an OR in the other). The
comparison was made functional: both netlists are simulated on shared random values, and an
endpoint whose values agree is compared by a SAT proof. Random values alone found only the 1,024
line buffer registers. The proof found 89 more, among them the SRAM's chip select, write enable
and address and eight clock-gate enables, whose difference needs a snoop that is answered, not
behind another and not written, in a cycle with no queued read and no pull, which random values
did not reach. No proof was left undecided.

=============================================== ========= ========= ========= =========
``make eco-diff``                               forward   write     write data tie of the
                                                from the  data, no  and       read
                                                buffer    inverters inverters condition
=============================================== ========= ========= ========= =========
changed endpoints                               1,121     1,121     1,121     1,121
new cells                                       1,864     1,212     1,026     268
released cells removed                          220       217       215       8
=============================================== ========= ========= ========= =========

The first RTL patch read the write buffer's head place a second time, and the copied cones then
held a new 256-bit 6:1 selection. Taking the beat from the SRAM's write data, which the release's
layout already carries, cut the new cells to 1,212. Letting the comparison reuse the complement
of a layout net through one inverter, where 462 of the new cells' outputs were such complements,
cut them to 1,026.

Most of those 1,026 cells were the control logic behind the 97 changed control endpoints, rebuilt
because synthesis restructures everything that a changed condition reaches. The RTL change only
drops a term (``match_written``) from the read's condition, so the comparison now first looks for
a net of the layout that, tied to a constant, gives the patch's values at every endpoint that it
reaches. Random values never reach the case, so candidates were also tried on 568 counterexamples
that the solver gave for the endpoints found by the proof alone. Eight nets passed, all in the OR
tree of ``match_forward_slots & slot_written``. The tree's last gate, ``_27342_`` (OR4, net ``_11336_``), leaves
the most cells dead, and with its two loads tied high the proof leaves only the 1,024 line buffer
registers changed, with none undecided. The same net tied low is turned down
(``make eco-diff-bad``). The patch then copies the 256 multiplexers of the line word, the
forwarding select's comparison and its two inverters, and one tie cell, and removes the OR4 and
the seven cells behind it.

Placement and repair
--------------------

The first layout placed each new cell at the middle of all the cells it touches. The two selects
of the line buffer's multiplexers have 256 loads each and pulled every multiplexer of the word to
one place, 902 cells moved over 12 rows, and the incremental route was left with an overflow of
7,582 and did not close detailed routing (10,038 violations after four rounds). Placing each new
cell at the middle of its input nets, leaving out nets of more than 12 pins, put the multiplexers
beside the SRAM's pins and routed clean.

Repair to the flow's 10 ps gave sign-off setup slack of 32.1 ps (trial whole run, 04:09 to 04:33)
against the goal of 47.451 ps. The worst path lay in released logic, ``u_table.slot_received0[9]``
to the enable of ``clockgate$_1266``, slowed by new loads on its nets. With the new cones repaired
to 50 ps in the functional mode (test pins held low), sign-off's slack is 51.2 ps. An added round
of repair after extraction of the routed wires found nothing below 45 ps.

On the 1,026-cell patch, every way of repair tried added more cells than the goal allows:

============================================================= ======== ========== ===========
trial (on the 1,026-cell patch unless noted)                  added    sign-off   note
                                                              cells    setup
============================================================= ======== ========== ===========
repair to 10 ps, then to 45 ps on the extracted routes        1,518    19.0 ps    slack missed
repair to 50 ps in the functional mode (cc2c5b4)              1,615    51.2 ps    cells missed
repair with global-route parasitics (1,212-cell patch)        about    not run    754 buffers
                                                              1,960
repair with released nets held                                about    not run    -125 ps left
                                                              1,100               by estimate
released drivers sized in place, same footprint               about    not run    740 buffers,
                                                              1,630               188 released
                                                                                  ones removed
============================================================= ======== ========== ===========

The buffers sat on about 520 released nets that now also fed the new cones, one or two a net,
92 of them on the SRAM's write data.

With the tie, the patch leaves 268 cells to copy, and four trials set its repair:

============================================================= ======== ========== ===========
trial (on the 268-cell patch)                                 added    sign-off   note
                                                              cells    setup
============================================================= ======== ========== ===========
slice-eco-5: repair as at cc2c5b4                             703      not run    445 buffers
slice-eco-6: released nets without a new pin held             501      45.5 ps    slack missed
slice-eco-7: as 6, with a fanout limit of 16 on new nets      535      not run    more buffers
slice-eco-8: as 6, with the dont-use list and a routed        576      53.8 ps    shipped
repair on every violating endpoint
============================================================= ======== ========== ===========

In slice-eco-5 most of the 445 buffers sat on released paths that the ECO had not touched, whose
slack by the placement estimate lay under 50 ps (the output port ``data_uqid[7]``, for one, got
a buffer after its flop). Holding every released net without a pin on a new cell kept repair on
the new cones and on the released nets that feed them. slice-eco-6's sign-off slack (the slack
and frozen checks only) was 45.5 ps, and its worst path ran from the buffer's head pointer
through the write data of bit 27 to ``u_data.line_first[0][27]``, where repair had put an
``HB1xp67`` hold buffer (122 ps) between the release's ``INVxp67`` driver and the new
multiplexer. The ECO script had not applied the flow's dont-use list, which bars those cells, and
the flow's stages each apply it themselves. A fanout limit of 16 on the new nets (slice-eco-7)
built a tree on the select but added buffers elsewhere. slice-eco-8 applies the list and repairs
every violating endpoint on the extracted routes, not only the worst, and its trial sign-off
gave setup +53.8 ps and hold +5.0 ps. Of its 308 repair cells, 258 carry the write data from
the release's small drivers to the new multiplexers, about one a bit, 28 form the select's tree,
and the rest sit on the SRAM's write data pins and a few other released nets that feed new cells.

Results
-------

=================================== ============= ============= =============
slice                               release 1.1   first ECO     ECO, release
                                                  (cc2c5b4)     1.2
=================================== ============= ============= =============
synthesized cells                   25,172        25,416        25,416
cells copied in by the patch        --            1,026         268
cells added / removed               --            1,615 / 215   576 / 8
released cells moved or resized     --            0 / 0         0 / 0
nets routed again                   --            3,991         1,453
cell area                           5,401 um2     5,520 um2     5,454 um2
setup slack, sign-off               +57.5 ps      +51.2 ps      +53.8 ps
hold slack, sign-off                +5.6 ps       +5.7 ps       +5.0 ps
full-load power                     16.27 mW      16.39 mW      16.38 mW
wire length                         217,530 um    242,491 um    233,720 um
first chunk, same-cycle case        11 cycles     9 cycles      9 cycles
=================================== ============= ============= =============

The figures of release 1.2 are from its whole sign-off runs (``make signoff`` in a clean checkout of
commit d339b0b, whose ECO layout is slice-eco-8's DEF byte for byte, and whose release 1.1 layouts
equal release 1.1's byte for byte). The slice's run (08:43 to 08:56 on 21 December) gave SIGNOFF
PASS with every goal met: 576 added cells against 1,231, setup 53.8 ps against 47.451 ps, and 9
cycles against 10. The frozen check held ports, pins, pin order, outline, placement and clock tree
to release 1.1 but for the 8 listed cells, and ``make eco-check-cones`` matched the list to the old
cones. Equivalence with the patched synthesis and the RTL check passed. The top's run (08:55 to
09:28) passed 29 checks, its level check among them now that the slice passes, and ended SIGNOFF
OPEN on its frozen check alone, which stops on a top whose own layout the ECO left unchanged (a byte
comparison of the DEF and netlist with release 1.1's stood in; see the frozen check's paragraph
below). The top's own figures are release 1.1's (setup +35.7 ps, hold +12.6 ps); its full-load power
is 146.5 mW with the ECO slices (release 1.1: 145.6 mW, first ECO 146.6 mW), and its static drop
0.97%. Sign-off's mutants on the ECO sources caught 30 of 30 and 18 of 20 control mutants in the
slice, with the same two survivors as release 1.1.

Sign-off's release runs on the same build, at commit 5737d70 with the record, gave SIGNOFF PASS
for the slice (09:47 to 10:03) and SIGNOFF FAIL for the top (10:03 to 10:35) on its frozen check
alone, and both agreed with the record.

The top's frozen check, before and after. Release 1.2's top configuration named release 1.1's routed
top DEF as the frozen start. The ECO top's DEF is a copy of that file, so the check stopped with
"frozen.start is the final layout itself" and compared nothing, and the item stood in the pending
list as a fault of the command, with a byte comparison of the two DEFs and netlists in its place.
The start of a frozen table is the start database, and a start file equal to the final layout is
what the check refuses by design, so that row blamed the command for a setting of the project's.
Release 1.2.1 names release 1.1's routed top database as the start. The router's own final database
could not serve: the check stopped with "incompatible database schema revision 0.139 > 0.129"
(``--only frozen``, 12:48 on 21 December), since sign-off's OpenROAD reads only the older schema.
``make eco-top-start`` therefore reads the DEF that the router wrote from that database into the
open OpenROAD and saves it as a database (it stops on a DEF without routed wires, and did on the
top's placed DEF). With that start, ``--only frozen`` passed 7 of 7 items with no change (12:53 to
12:55, on a database saved by the same steps by hand), and the top's whole run, in a clean checkout
of commit 624f088 on the build of the clean run above (13:03 to 13:27), gave SIGNOFF PASS with 30
checks: netlist, placement, base layers, pins, pin order, outline and clock tree unchanged, 0 cells
added, removed, moved or resized, and every other figure as in release 1.2's run. The pending row
and the byte comparison are gone. Sign-off's release runs on commit 9882c5d (release 1.2.1), on
the same build, gave SIGNOFF PASS for the slice (13:29 to 13:45) and for the top (13:45 to 14:12),
both agreeing with the record. The project's own checks, started in the same build during the
top's run from a checkout whose file dates were newer than the build, wrote the patched sources
and synthesis again with the same content while the run read them, so the top's release run was
repeated alone: SIGNOFF PASS (14:16 to 14:45), 31 checks, the record 36 of 36.

Left open or unchecked: paths through the SRAMs, which rest on typical-only timing views; the top's
frozen start, which is release 1.1's routed database as read from the router's DEF of it, not the
router's database file; and the mutant at place 6 of the slice's queue, which still survives. The
cell figures count every repair buffer as an added cell, since sign-off's frozen check does so.
