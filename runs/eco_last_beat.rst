Functional ECO for the last-beat case
=====================================

Release 1.1 gave a snoop accepted in the same cycle as its line's last write-back beat its first
chunk after 11 cycles. The ECO starts that snoop's read from the match stage and takes the row
that is still in the write buffer from the SRAM's write data, which gives 9 cycles, and it was
made on the routed release 1.1 slice by ``make eco`` (Snoop responder design plan, section
Functional ECO). This record covers the trials that set the ECO's placement and repair, and the
figures of the ECO layout against release 1.1.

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

=============================================== ========= ========= =========
``make eco-diff``                               forward   write     write data
                                                from the  data, no  and
                                                buffer    inverters inverters
=============================================== ========= ========= =========
changed endpoints                               1,121     1,121     1,121
new cells                                       1,864     1,212     1,026
released cells removed                          220       217       215
=============================================== ========= ========= =========

The first RTL patch read the write buffer's head place a second time, and the copied cones then
held a new 256-bit 6:1 selection. Taking the beat from the SRAM's write data, which the release's
layout already carries, cut the new cells to 1,212. Letting the comparison reuse the complement
of a layout net through one inverter, where 462 of the new cells' outputs were such complements,
cut them to 1,026.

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

Every way of repair tried added more cells than the goal allows:

============================================================= ======== ========== ===========
trial (on the 1,026-cell patch unless noted)                  added    sign-off   note
                                                              cells    setup
============================================================= ======== ========== ===========
repair to 10 ps, then to 45 ps on the extracted routes        1,518    19.0 ps    slack missed
repair to 50 ps in the functional mode (shipped)              1,615    51.2 ps    cells missed
repair with global-route parasitics (1,212-cell patch)        about    not run    754 buffers
                                                              1,960
repair with released nets held                                about    not run    -125 ps left
                                                              1,100               by estimate
released drivers sized in place, same footprint               about    not run    740 buffers,
                                                              1,630               188 released
                                                                                  ones removed
============================================================= ======== ========== ===========

The buffers sit on about 520 released nets that now also feed the new cones, one or two a net,
92 of them on the SRAM's write data. The goal of 1,231 added cells (the 1,026 new cells plus 20%)
is missed and stands in ``signoff/pending``.

Results
-------

=================================== ================== ==================
slice                               release 1.1        ECO
=================================== ================== ==================
synthesized cells                   25,172             25,416
cells added / removed               --                 1,615 / 215
released cells moved or resized     --                 0 / 0
nets routed again                   --                 3,991
setup slack, sign-off               +57.5 ps           +51.2 ps
hold slack, sign-off                +5.6 ps            +5.7 ps
full-load power                     16.27 mW           16.39 mW
wire length                         217,530 um         242,491 um
first chunk, same-cycle case        11 cycles          9 cycles
=================================== ================== ==================

The ECO figures are from the whole sign-off runs of release 1.2 (``make signoff`` in a clean
checkout of commit cc2c5b4, whose ECO layout is slice-eco-4's DEF byte for byte): the slice's
(about 05:32 to 05:52 on 21 December) ended SIGNOFF OPEN, every check passing but the cell goal,
and the top's (about 05:52 to 06:19) ended SIGNOFF OPEN on its frozen check, which stops on a top
whose layout the ECO left unchanged, and on its level check, which follows the slice's. The top's
own figures are release 1.1's (setup +35.7 ps, hold +12.6 ps, both unchanged); its full-load
power rose from 145.6 to 146.6 mW and its static drop is 0.97%, with the ECO slices. The frozen check held ports, pins, pin order, outline, placement and clock
tree to release 1.1 but for the 215 listed cells, and ``make eco-check-cones`` matched the list
to the old cones. Sign-off's mutants on the ECO sources caught 30 of 30 and 18 of 20 control
mutants, with the same two survivors as release 1.1.
