Rule M4.W.3 and the top's timing after the grid change
=======================================================

The top's whole sign-off of 10:12 on the previous day's layout failed DRC on rule M4.W.3 (an M4
shape whose vertical width is an even multiple of the 24 nm minimum), 342 markers in the windows
that it checked, and none in the slice's windows. Running that one rule of the kit's deck over the
whole GDS of each level (KLayout, 32 s at the top) found four edges, all in one via cell of the
slice, ``VIA_via4_5_216_96_2_1_250_58``::

    M4.W.3  VIA_via4_5_216_96_2_1_250_58  edge (-0.108,-0.048; -0.108,0.048)
    M4.W.3  VIA_via4_5_216_96_2_1_250_58  edge ( 0.108, 0.048;  0.108,-0.048)

The slice held 183 of them, all over the request SRAM. Its own grid had M5 straps 0.216 um wide
there, and the power-grid generator joined them to the SRAM's M4 pins with a generated via whose
M4 fills the pin's 96 nm height. The write-back SRAM's 0.12 um straps take the kit's fixed via,
whose M4 is 24 nm high. The slice's own sign-off had passed DRC. It checks sampled windows, and we
did not look up whether one of them covered the request SRAM. A generated via of one row (``-max_rows 1``) kept the 96 nm M4 with a
wider enclosure, so the request SRAM's straps are now 0.12 um wide as well. The rule then found
nothing in the slice or the top. Sign-off's DRC, which checks sampled windows, passed on the new
layouts in the whole runs and on other draws of windows (the slice with ``--seed 2`` and ``3``,
the top with ``--seed 2``).

Top timing
----------

The new slice layout moved the slice's timing views by up to 30 ps a pin, and the top, rebuilt
on them with nothing else changed, went from +15.4 ps to -49.2 ps of setup in the flow's final
report. Rebuilding the old commit gave +15.4 ps again, so the flow repeats and the views alone
moved the result. Sign-off's slack check read -31.7 ps, in two groups::

    fail setup/func/SS: -0.031698 ns, d2h_data_ready to u_data_merge.pending_count[11]; 17 of 15332
    endpoints miss
    -0.0280  g_column[3].g_slice[0].u_slice  to  u_data_merge.d2h_data_data[73]

The first path ran from the link's late ``d2h_data_ready`` through the grant into a three-bit
adder of full adders. The pending count is now worked out for both outcomes and the grant picks
one, as the committed count already was. The second runs the 8:1 data merge along 340 um of spine
with x1 inverters as repeaters. The router's repair had stopped on its default price of area
while the top's cells fill a few percent of its die, and the scan_en paths, which cannot meet
1 GHz in the flow's constraints, held it back. The top's repairs now price area low and close the
ends within reach.

Flat timing then found the top's side of ``clk_en`` at 255 ps for one slice copy, over its 250 ps
budget, although the gate's own check had 398 ps in hand. The enable flop also drives the
register read-back, and at x1 its output took 169 ps. The enable flops are now the x4 scan flop,
held from resizing.

======================================= ============ =========== ============ =============
layout of the top                        flow final   sign-off     sign-off     flat timing
                                         setup (ps)   setup (ps)   hold (ps)    setup / hold
======================================= ============ =========== ============ =============
before the grid change (rebuilt)         +15.4        --           --           --
after the grid change                    -49.2        -31.7        +11.2        -47.4 / +11.2
repair priced, reachable ends closed     +15.7        --           --           --
and the pending counts picked late       +40.1        --           --           +40.3 / +10.7
and x4 enable flops                      +14.5        +21.3        +7.5         +25.1 / +7.2
and every port buffer kept (final)       +41.8        +51.0        +7.5         +40.3 / +5.1
======================================= ============ =========== ============ =============

The whole sign-off of the x4 layout failed its electrical check at once: three input ports
(``mbist_start``, ``s_axi_awaddr[2]`` and ``[3]``) met logic with no buffer, because the
repairs at the new price of area had taken their buffers out. The repairs now keep every port's
buffer, and that layout is the final one.

The last rows show how far a small change moves the top: with the x4 flops the flow's report
lost 25 ps of setup on paths that do not pass through them, through a new placement. SLVT cells rose from 6.9% to 12.6%
of the top's cells and cell area by 6%. The sign-off figures are ``--only slack`` runs on each
layout, the flat figures ``make flat-timing``.
