Fair picks and mbist_mode timing for release 2.1
================================================

Release 2.1 is release 2.0 with four faults mended, each shown with inputs that keep the
interface's rules (Design review, Findings after release 2.0). Three were starvations in the
slice, and one a check that the documents promised and sign-off never made. All four change the
RTL or the constraints of laid-out levels, so both levels were laid out again by a new run of the
flow, not by an ECO on release 2.0's databases.

Starvations
-----------

The write-back SRAM's port gave the write buffer the port before a new line only at two buffered
beats, and otherwise served every read first. Under a stream of SnpCur hits the slice starts a
line read every other cycle, so the last beat of a new DirtyEvict stayed in the buffer, and the
snoop's or pull's line waited for it for as long as the stream lasted. The pull pick took the
lowest slot with a ready pull, the release pick the lowest ended entry, and the slot release pick
the lowest freed slot, which went only when no entry release was taken. A lower requester that
is ready again each time the resource comes free then passes a higher one for good.

The fix gives each choice a bound. A read that starts while the buffer holds a beat leaves the
port owed to that beat (``write_owed`` in ``slice_data``), and the picks go round robin from the
place after their last take (``pick_after`` and ``above_of`` in the package), with entry and
slot releases taking turns while both wait. The top's choices were already round robin: the
response, release and data merges use ``top_round_robin``, and the AXI slave's read and write
channels are apart. The slice's queue picks its reads and responses round robin from pointers,
and a matched snoop that loses the port joins the queue.

Waits in the starvation bench (Testbench, Starvation cases), counted from the cycle at which the
reference model makes the item due:

=============================== ======================= ======================================
awaited item                    release 2.0's RTL       release 2.1's RTL
=============================== ======================= ======================================
L's line under the SnpCur       not within 200 cycles   13 cycles
stream                          (100 stream lines left)
the same, snoop between beats   not within 200          16
the same, GO_WritePull          not within 200          11
slot 15's pulled line           not within 400 (25      104
                                churn pulls left)
entry 20's release              not within 200          19
entry 21's release              not within 200 (48      22
                                churn releases left)
slot 15's release               not within 200          14
=============================== ======================= ======================================

The locked bench passes every run on the new RTL with 6 cycles to the response, 9 to the first
beat and 9 for a snoop in its line's last beat's cycle. The pipeline model holds the owed write
and passes with every cover, and every broken copy still fails (Protocol models, Results). The
slice's RTL is proved equal, register by register, to release 1.2's with the same picks patched
in (``make equiv-release-slice``, with ``tests/cases/release_fair_picks.patch``).

Mutant draw
-----------

Sign-off draws the mutants from the RTL's expressions, and the new picks change the draw. On the
new RTL the locked bench alone caught 25 of 30 over all modules (83.3%, under the bar of 85%) and
18 of 20 in control logic. The survivors are release 2.0's three that stand on reasoning, mutant
23, which ``survivors_tb`` kills, and a new one that releases a freed slot on the edge of its
line's second read, one cycle early (Testbench, Release 2.1's slice). The sign-off configurations
now count the project's three benches as extra benches, which gives 26 of 30 and 19 of 20 in the
whole runs. A release run counts the locked bench alone, so the slice's release run fails the
mutants bar (see below).

Layout
------

The slice and the top were laid out again with the flow of release 2.0 (runs table,
slice-route-11 and top-route-22). The first top failed in the hold recovery after routing, in
three ways:

* The stage stopped on a hold buffer that drove the D pin of a ``clk_en`` flop, which the flow
  holds beside each slice's pins. Such a buffer now stays.
* It then asked for a buffer on the scan enable's tree, which the flow also holds, for three
  scan paths at 17.4 to 17.8 ps against the port target of 20 ps. A held net now gets none.
* Its last check reported a hold miss of 15.5 ps at FF, from ``h2d_rsp_cqid[7]`` to
  ``u_ingress.go_valid[4]``, but was piped into ``tee``, so make went on to the final stage. That
  path passed four trees of hold buffers in series behind the ingress decode, with 137.4 ps of
  slack at FF. The stage walked each tree on its own and kept each one's 25 ps from the path's
  slack, so together they took out 153 ps.

The slack table now gives each buffer's earliest arrival and the other hold buffers on its worst
path and its worst input-port path, and the buffers are taken upstream first, counting those
already taken above each one in its tree or on those paths. The last check's status now reaches
make. On the same routed database:

=========================== ============================= ==============================
hold recovery               tree by tree                  with the buffers in series
=========================== ============================= ==============================
hold buffers out            2,349 of 4,434                2,303 of 4,434
buffers added               29                            26 (three held-net pins left)
worst hold at FF after      -15.54 ps                     +12.25 ps
worst hold at SS after      not checked, stage went on    +25.43 ps
=========================== ============================= ==============================

Four input-port paths to ``go_valid`` keep 12.3 to 13.5 ps at FF, under the 20 ps that the stage
aims at, because the paths that set them are no buffer's worst path. The last check takes them,
and flat timing reads them from the block's mean register arrival (below).

The whole top run in a clean checkout of commit 69d1313 then failed setup at SS by 4.4 ps, from
``d2h_rsp_ready`` into a response queue's count (3 of 14,732 endpoints), where the flow's final
report had given +5.8 ps::

  FAIL  slack        52 of 54 items passed, 135 s
          fail setup/func/SS: -0.004397 ns (at least 0), d2h_rsp_ready to
          u_response_merge.g_queue[5].u_queue.count[2]$_SDFF_PP0_/D; 3 of 14732 endpoints miss

The path ran through a BUFx2 driving 23.8 fF (93 ps) and three full adders, all RVT. The new setup
swap after the hold recovery times the routed top at SS on extracted wires with the memory test's
constraints and moves every RVT or LVT cell on a path under 20 ps, other than registers and clock
gates, to its SLVT twin, which has the same outline and pins. It swapped 33 cells on 13 paths, the
path above went from -3.8 to +3.7 ps in its own session, and hold stayed at +12.3 ps (FF) and
+25.4 ps (SS). Two paths stay under the target with nothing left to swap.

=================================== ==================== ====================
figure                              top-route-23         top-route-24
=================================== ==================== ====================
sign-off setup at SS                -4.4 ps              +5.3 ps
sign-off hold                       --                   +11.4 ps (FF)
SLVT share of the top's cells       10.4%                10.6%
flat timing, setup at SS            +18.8 ps             +26.3 ps
flat timing, hold at FF             +7.4 ps              +7.4 ps
=================================== ==================== ====================

``make all`` in clean checkouts rebuilt slice-route-11 and top-route-24 with the same DEFs, byte
for byte, in 4.5 minutes for both levels.

mbist_mode
----------

``port_reset = !rst_n || mbist_mode`` reaches the readies, valids, reset pipeline and MBIST flops
without a register, and the chip raises ``mbist_mode`` with ``clk`` running. Every mode held the
port by case analysis, so neither sign-off nor flat timing timed a path from it, though the
layout flow did, with the port free and its 500 ps. The memory test's constraints of both levels
now leave the port free. In that mode the top's ``mbist_mode`` reaches 100 endpoints, and flat
timing reports its worst slack for each check:

============ ======= ============== ======================================================
level        corner  worst slack    worst end
============ ======= ============== ======================================================
top, flat    SS      setup +52.2 ps a root clock gate's enable (``clockgate$_208/ENA``)
top, flat    SS      hold +24.7 ps  ``u_response_merge.d2h_rsp_valid``
top, flat    FF      hold +28.5 ps  ``u_mbist.mbist_read``
slice        SS      setup +151.1   ``in_mbist_mode``, one of 3 endpoints
slice        SS, FF  hold +28.7,    ``in_mbist_mode``
                     +27.7 ps
============ ======= ============== ======================================================

The top's figures are from ``make flat-timing`` on top-route-24 and slice-route-11, whose
``mbist`` runs now carry a ``mbist_mode`` section and fail where the port is held or its slack
is negative (a bad report that held the port fails, ``make check-flat-timing-bad``). The slice's
figures come from a timing session of the slice's final netlist and parasitics with its memory
test constraints, one corner a session, which no make target keeps. The slice's ``mbist_mode``
is launched by the top's broadcast register and meets its first register at once. Sign-off's
slack check times the port in its ``mbist`` mode at both levels, and its reports give the mode's
worst paths, which start elsewhere.

What was not run
----------------

* A release run of the slice counts the locked bench alone for mutants, and there the slice's
  draw stays at 83.3%, under the bar (Testbench, Release 2.1's slice). The release runs on commit
  3654efe failed: the slice on that bar alone (02:16 to 02:27), the top on ``levels`` alone,
  which reads the slice's failed report (02:27 to 02:50); both records compared 37 of 37.
* The setup swap was not tried with a larger target or with resizing, which would move cells; the
  top keeps +5.3 ps of setup in sign-off.
* No ECO on release 2.0's databases was tried: the RTL change reaches three modules of every
  slice copy and the top's outline follows the slice's.
* The slice's ``mbist_mode`` figures come from a session of our own, not from a make target.
