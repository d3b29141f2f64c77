Bench build with assertions
===========================

``make bench`` builds the testbench in Verilator with ``--assert`` and runs its thirteen runs.
Two earlier builds of this form were stopped after 45 and 60 minutes, both while the compiler
was still working on one generated file. The runs below were made on 21 December between 03:42
and 04:08 on commit 3a2a713, with Verilator 5.046 and gcc 12.4, on a 15-core machine that was
running other compiles at the same time.

Cause
-----

The assertions are not the cause. Verilator 5.046 enables assertions by default (its options
list only ``--no-assert``), and verilating the bench with and without ``--assert`` gave the same
C++ sources byte for byte. Only the dependency and timestamp lists differed. A build without
``--assert`` is the same compile. The four RTL assertions end up in the slice's files, which are
about 1.3 MB each and compile in at most 10.3 s.

The file that does not finish is ``Vsnoop_tb___024root__0.cpp``. Almost all of it is one
function, the coroutine of the ``initial`` block that picks the run by ``+test`` and calls its
task. Verilator inlines every task and function that a process calls, at every call site, so
all the tests and everything below them become one body:

==================================== =================
generated run sequence               release sources
==================================== =================
file size                            23,525,633 bytes
lines in the coroutine               about 319,900
inlined task and function calls      5,064
``co_await`` suspension points       1,055
local variable declarations          9,834
next largest generated file          1,392,448 bytes
==================================== =================

The most frequent inlined calls are ``fail`` (1,221), ``tick`` (1,056), ``random32`` (548),
``channels_quiet`` (286) and ``collect_failures`` (172). We tried to keep the tasks out of line
with ``-fno-inline-funcs``, but Verilator refuses that for tasks that use the module's variables
(``%Error-IMPURE``), which every task of the bench does. A debugger attached to the compiler
after seven minutes showed it in the early per-function optimizations, in ``update_ssa`` called
from ``cleanup_tree_cfg``, at 1.5 GB.

Fix
---

``scripts/bench.sh`` now verilates without building and runs the compile itself. Every generated
file over 8 MB is compiled with the options and precompiled header of Verilator's slow files,
that is without optimization, through a small make file of target-specific settings next to the
generated ones. All other files, including the per-cycle engine of the bench and the RTL, keep
``-Os``. The compile is stopped after 20 minutes and the build then fails. The RTL, the
assertions and the bench are unchanged, so no assertion was rewritten and no synthesis was
needed.

The script also takes the source folder, either as its argument or as ``BENCH_SOURCES``, so
``make bench BENCH_SOURCES=build/eco/last_beat/src`` builds and runs the ECO copy. The default
is the locked ``rtl/`` and ``tb/``. The output goes to ``build/bench`` for the default sources and
to ``build/bench/eco_last_beat_src`` for the ECO copy.

Compile times
-------------

Each object of the release sources was timed on its own, with six jobs in parallel.

===================================== ================================ =======================
compile                               time                             note
===================================== ================================ =======================
``root__0`` at ``-Os`` (before)       not finished after 20 min        stopped
``root__0`` at ``-O1``                not finished after 7.5 min       stopped
``root__0`` with no optimization      80 s                             3.6 GB peak
the other 58 compiles, as generated   151 s in all, 10.3 s at most
``make bench``, release (after)       1 min 56 s                       build and all runs
``make bench``, ECO copy (after)      1 min 55 s                       build and all runs
===================================== ================================ =======================

Runs
----

Every run was made on the Verilator build with assertions. No run of either source reported an
assertion.

============================ ================ =========================
run                          release sources  ECO copy (10_forward only)
============================ ================ =========================
workload                     pass 0.60 s      pass 0.55 s
latency                      pass 0.13 s      FAIL 0.13 s
quarter                      pass 0.09 s      pass 0.10 s
idle                         pass 0.12 s      pass 0.11 s
resets                       pass 0.25 s      pass 0.22 s
registers                    pass 0.04 s      pass 0.03 s
errors                       pass 0.41 s      pass 0.41 s
backpressure, seed 3         pass 0.62 s      pass 0.60 s
mbist                        pass 0.39 s      pass 0.35 s
directed                     pass 0.60 s      pass 0.48 s
random, seed 1               pass 0.54 s      pass 0.47 s
random, seed 2               pass 0.52 s      pass 0.47 s
wake                         pass 0.17 s      FAIL 0.12 s
all runs                     4.6 s            4.2 s
============================ ================ =========================

The two failures on the ECO copy are the bench still holding release 1.1's figure. Each run has
16 errors, one per slice with the clock running and one per slice woken from a stopped clock,
and all of them read as follows::

  BENCH ERROR      slice 0, clock running, write-back beat       in the snoop's cycle: first chunk after 9 cycles, expected exactly 11 (Latency and throughput)
  BENCH ERROR wake slice 0            by a write-back beat       in the snoop's cycle: first chunk after 9 cycles, expected exactly 11 (Latency and throughput)

The latency run of the ECO copy gives ``rsp_latency_cycles 6``, ``data_latency_cycles 9``,
``wake_rsp_latency_cycles 6`` and ``wake_data_latency_cycles 9``. The ECO copy held only
``10_forward.patch``, because no bench patch for the ECO existed yet.

To see that the assertions are live in this build, the bench was built on two copies of the
release RTL with ``survivor_read_behind_snoop.patch`` and ``survivor_release_credit_out.patch``.
Both stopped at their assertion, for example in ``random, seed 1``::

  [240000] %Error: slice_queue.sv:508: Assertion failed in snoop_tb.dut.g_column[3].g_slice[1].u_slice.u_queue.g_read_check[0].read_behind_snoop: read_behind_snoop: place 0 still holds its snoop after a read was allocated for its line
  [37000] %Error: slice_release.sv:130: Assertion failed in snoop_tb.dut.g_column[1].g_slice[0].u_slice.u_release.release_credit_out: release_credit_out: a release is under way with every release credit home

Not checked
-----------

The bad copies of ``dirty_go_ends_entry`` and ``slot_pull_release_apart`` were not built in
Verilator, and ``make check-survivor-assertions-bad`` was not run. The size limit of 8 MB
catches the run sequence while it stays one file. If a later bench splits it into pieces of less
than 8 MB each, those pieces are compiled at ``-Os`` again and the 20-minute limit is what will
show it. Sign-off's own bench build was not examined.
