Protocol models within four minutes
===================================

``make model`` had taken 5 min 13 s at a load average of 11 to 18, which is over the five minutes
allowed for a model run. The message model explored 6.2 million states and the pipeline model 5.8
million, and building the two verifiers took another 50 s or so. Most of those states were
copies of each other. Each line's value is one bit that flips with every write of the device's
cache, and the budget of new work is renewed whenever the system is idle, so every busy period
was explored once for each of the four value combinations of the two lines.

We now fold those copies together. After each write, both models invert every copy of the written
line, so that the latest value is always false. In the message model the copies are memory, the
cache, the controller's requests and the slots' chunks. The pipeline model adds the ingress
register, the write buffer, the SRAM rows and the line buffers. Every check compares copies of
one line only, so the inversion is a symmetry of both models and changes no result. The pipeline
model's states and rules fired dropped by exactly four. The message model's dropped by slightly
less, because a few of its states have no twin with other values. No size, property, check or
cover was changed, and no configuration was cut, so the runs leave out nothing that they checked
before.

Two patches had to follow the new line numbers. ``model_no_bypass`` had applied only with fuzz,
because its context still showed the SRAM port before the last-beat ECO, and now applies exactly.
None of the broken models failed on a value, and the correct models pass just the same when
memory is left out of the inversion, although a stale memory would then go unseen. So two patches
were added that must fail on stale data. ``model_pull_keeps_memory`` lets the host keep its old
memory when a pulled line arrives, and ``model_stale_evict`` lets a DirtyEvict carry the memory's
stale value instead of the written line. Each stops on its data check, and each passed in a trial
copy whose inversion left memory out::

  model_pull_keeps_memory: error found, 78501 states, 323413 rules fired in 1s
    error:	Assertion failed: .../patched/model_pull_keeps_memory/messages.m:317.3-71: peer reads stale memory after RspIHitI
  model_stale_evict: error found, 132038 states, 285808 rules fired in 1s
    error:	Assertion failed: .../patched/model_stale_evict/pipeline.m:434.3-435.43: forwarded line is not the latest data

Results
-------

All runs were made on 21 December 2026 (UTC) on the shared 15-core machine with 4 verifier
threads, while layout and sign-off jobs ran beside them. The load averages are the one-minute
figures sampled every 10 s during the run, own threads included. The two ``make model`` runs at
17:10:49 and 17:14:12 ran back to back. The models from before the inversion were run from a copy
of the committed files.

=============================== ======================== ========================
figure                          before                   after
=============================== ======================== ========================
messages: states                6,225,317                1,556,105
messages: rules fired           35,492,632               8,871,627
messages: check                 84 s                     22 s
pipeline: states                5,832,628                1,458,157
pipeline: rules fired           17,418,948               4,354,737
pipeline: check                 67 s                     15 s
``make model``, started         17:10:49                 17:14:12
``make model``, load average    4.8 to 7.4               4.9 to 7.5
``make model``, wall clock      3 min 23 s               1 min 26 s
pipeline_wide: states           16,177,848               4,044,462
pipeline_wide: check            188 s                    53 s
``--wide``, started             17:06:35                 16:40:20
``--wide``, load average        3.2 to 8.1               5.3 to 12.1
``--wide``, wall clock          3 min 54 s               1 min 46 s
``make model-broken``, started  16:31:14                 17:32:57
``make model-broken``, load     3.2 to 9.3               6.2 to 8.7
``make model-broken``, wall     3 min 6 s                3 min 15 s
=============================== ======================== ========================

Nine runs after the change, between 16:36 and 17:33, took 1 min 20 s to 1 min 49 s. The one at
16:57:33, at the highest load average of them (7.4 to 10.5), took 1 min 22 s. Building the
verifiers is now most of the time, about 9 s for the message model and 40 to 50 s for the
pipeline model. Every cover was reached in every run. ``make model-broken`` takes longer than
before because it builds the two added patches, and every broken model failed:

======================= ============ ============ ==========================================
broken model            states       rules fired  stops on
======================= ============ ============ ==========================================
pipeline_no_forward     119,640      259,272      line read's data
pipeline_two_beats      2,296,441    6,203,243    line read's data
model_early_read        19,156       63,785       one owner of a line
model_no_bypass         10,401       14,615       one owner of a line
model_pull_keeps_memory 78,501       323,413      peer reads stale memory after RspIHitI
model_stale_evict       132,038      285,808      forwarded line is not the latest data
======================= ============ ============ ==========================================

Not checked
-----------

* The load average stayed below 13 during these runs, so ``make model`` was not timed at 11 to
  18. Scaled by the ratio of the earlier 5 min 13 s at that load to the 3 min 23 s of 17:10:49
  (1.54), the 1 min 26 s of 17:14:12 would become about 2 min 13 s.
* The correct models also pass when the SRAM rows are left out of the inversion, because no
  check reads a row of a line across a write of that line. Copies other than memory were checked
  by reading the models, not by a broken model.
* A value is still one bit, so a copy two writes old would pass the data checks, as before.
