Top scan chains stitched by gate
================================

The top's twelve chains of 448 flops were stitched by location after global placement and kept
that order to the end. With the top's clock gates merged to up to 32 flops, about half of the
links joined flops under different gates, and the worst hold of the release 1.0 layouts was such
a link in shift mode at FF: ``u_data_merge.u_queue.storage[627]`` to ``storage[897]``, +5.6 ps,
under ``clockgate$_143`` and ``clockgate$_152``, whose subtrees arrive 38 ps apart. In the slice
the same cause had been met by stitching the chains again after the tree (Design review, R15).

The change
----------

``flow/scripts/top_scan_restitch.tcl`` now runs at the start of the top's post-tree hook, before
timing repair. It groups the top's flops by the clock gate above them (the last tree buffer for a
flop behind no gate), sorts the groups west to east by their centres and cuts the list into the
same twelve strips of 448 flops. Each chain runs up the west half of its strip and down the east
half, group by group, so that both ends stay near its ports on the south edge, which were placed
for the first stitch and do not move. The grouping is shared with the slice's restitch
(``flow/scripts/scan_groups.tcl``); moving it out of the slice's script left the slice's routed
DEF unchanged byte for byte.

The top's slice clock enable registers are ``dont_touch``, which also bars their scan pins, so the
script releases them for the restitch and sets them again after it.

Results
-------

The first layout with the restitch (22:10 to 22:13, eight threads) passed sign-off's slack check
at +40.8 ps setup and +11.6 ps hold, but its final netlist failed the power runs' simulation on
D2H data. Repair had shared an inverter of ``u_registers.read_address[0]`` between functional
loads and the path to ``scan_out[151]``, and the script, walking back from the port, had moved
that inverter's input onto the chain's end (and did the same at three more chains). The walk now
stops at the first stage that feeds anything else and at any inverter, and the 256 buffers that
fed only old links are removed. The top laid out again from its placed database (22:45 to 22:47)
passed sign-off's equivalence and netlist simulation checks (22:48 to 23:09, ``--only``, own
output folders), its slack check (23:25) and the scan flush through all 156 chains. The slice was
not laid out again.

=============================== ==================== ====================
figure                          release 1.0 layout   chains by gate
=============================== ==================== ====================
links between gate groups (2)   2,657 of 5,364       270 of 5,364
scan wire, flop to flop (1)     9.9 mm               32.7 mm
hold buffers after the tree     1,589                1,480
hold buffers at global route    1,673                1,038
hold buffers in the final DEF   3,262                2,504
repair buffers in the final DEF 7,408                7,976
placed cells of the top         25,701               25,431
SLVT share of the top           17.6%                9.0%
flow's final setup / hold (ps)  +26.5 / +6.5         +25.7 / +13.2
sign-off setup, SS (ps)         +30.0                +35.7
sign-off hold, FF (ps)          +5.6                 +12.6
scan flush, 156 chains          pass                 pass
=============================== ==================== ====================

(1) Manhattan distance between the centres of linked flops, summed over the twelve chains.

(2) Counted on each final database, through hold buffers, with the grouping that the restitch
uses.

Hold buffers fell by 758 and the SLVT share by half. The price is wire: a gate's 32 flops are
one entry of a queue, which spans the whole data path, so a chain through whole groups runs
further than one through neighbours. The flow times scan links at the functional clock, since
it leaves ``scan_en`` free, so the longer links took 568 more repair buffers. The router absorbed
the change with no violation, and shift at 10 ns has ample room.

Where the hold margin goes now
------------------------------

The worst hold, +12.6 ps at FF, is one of the 270 links that still join two groups:
``g_column[0].u_steering.wb_valid[1]``, a flop behind no gate clocked from a leaf buffer at
0.226 ns, into ``u_data_merge.u_queue.storage[817]``, behind ``clockgate$_150`` at 0.265 ns. Its
flop-to-flop delay of 42 ps covers the 39 ps between the branches, less the 23 ps of common path
that the timer credits, without a hold buffer. The same link is the worst hold in the functional
and memory-test modes too, since the timer checks a scan input's hold whatever ``scan_en`` holds.
On ``axi_clk`` the worst is +21.0 ps, between two AXI registers (``u_registers.gate_enable`` to
``hysteresis[6]``).

Not run
-------

This record's figures come from partial sign-off runs on top-route-12. The whole runs of release
1.1 rebuilt the same layouts from a clean checkout, with DEFs equal byte for byte, and gave the
same slack (run table). No other order of groups, such as a nearest-neighbour
order within each group, was tried.
