Memory test on the final netlists
=================================

We ran the memory test on the final netlists of both levels. The top's netlist came from the
layout of commit a05727f, the slice's from commit 04d6cc1, and the sources were at commit 5483fbb.
The top was simulated with its eight slices as the slice netlist, the SRAM simulation models and the
kit's cell models. The simulator ran in four states from an unknown start, at zero delay, with
specify blocks off and no SDF, so these runs say nothing about timing.

The harness resets the block, raises ``mbist_mode`` and pulses ``mbist_start``. It then waits up
to 3000 cycles for ``mbist_done`` and reads ``ID``, ``STATUS`` and ``MBIST`` over AXI4-Lite while
still in the test. Next it lowers ``mbist_mode`` and checks that the core reset which follows
keeps the readies low up to edge R+3 and raises them at R+4 (Resets and modes, Memory test), and
that the results stay. Finally it sends one snoop to each slice, each to a line that nobody
holds, and waits for each RspIHitI before sending the next. ``mbist_fail`` is watched in every
cycle from the reset release to the end. The cycle count runs from the edge that samples
``mbist_start`` to the edge after which ``mbist_done`` is high.

``make check-mbist-netlist`` runs the clean case and ``make check-mbist-netlist-bad`` runs the
case with a planted fault.

Results
-------

============================== ======================= =======================================
figure                         clean netlists          stuck bit in slice 5
============================== ======================= =======================================
start to ``mbist_done``        655 cycles              655 cycles
``mbist_fail``                 low throughout          high from 655 cycles after the start
``STATUS[1:0]`` in the test    ``01``                  ``11``
``MBIST``                      ``0x00000000``          ``0x00000400`` (bit 10)
``STATUS[2:0]`` after the test ``001``                 ``011``
readies after the test         low to R+3, high at R+4 low to R+3, high at R+4
snoops answered RspIHitI       8 of 8, 6 cycles each   8 of 8, 6 cycles each
checks                         18 passed               14 passed, 4 failed (expected)
simulation time                2 s                     2 s
============================== ======================= =======================================

From the clean run::

   PASS responder_netlist: MBIST reads 00000000 (failing memories: none)
   PASS responder_netlist: after the test: readies low to edge R+3, at R+4 1111
   PASS responder_netlist: snoop 5 (opcode 3, slice 5, UQID 205): response 00100 UQID 205 after 6 cycles
   responder_netlist: memory test done after 655 cycles, simulation 2 s
   18 passed, 0 failed

Planted fault
-------------

Bit 131 of word 45 in the write-back SRAM of slice 5 (``g_column[2].g_slice[1]``) was held at 0.
The wrapper in the bad case clears that bit of the model's array at every falling edge. Writes
land at rising edges and no read of a word follows its write within half a cycle, so a 1 written
there never reaches a read. The SRAM models themselves were not changed. The first element that
reads 1 at word 45 fails, and the test names exactly that memory::

   FAIL stuck_bit: STATUS in the test: MBIST_DONE 1 MBIST_FAIL 1
   FAIL stuck_bit: MBIST reads 00000400 (failing memories: slice 5 write-back SRAM)
   FAIL stuck_bit: STATUS after the test: MBIST_DONE 1 MBIST_FAIL 1 CORE_RESET 0
   FAIL stuck_bit: mbist_fail low throughout: high after edge 688, 655 after the start
   the bad case fails 4 of 18 checks

Not checked
-----------

* Timing of the test paths. The runs were zero-delay, and the SRAMs were their behavioural models.
* Other faults. Only a single stuck-at-0 bit in one write-back SRAM was planted. No request SRAM
  fault, stuck-at-1, coupling or address fault was tried.
* Snoops that hit, write-back data and the AXI write channel after the test. The snoops all
  missed, so no SRAM was read in functional mode.
* The registers kept their reset values, so ``GATE_EN`` was set and idle slices could stop their
  clocks during the snoops.

The bad case needs both final netlists, so ``checks-bad`` (and with it ``make ci``) now needs
the layouts of both levels as well.
