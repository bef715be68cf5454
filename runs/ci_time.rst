CI stages side by side (runs ci-time-1 and ci-time-2)
=====================================================

``make ci`` used to run its fifteen stages one after another, each at
``THREADS=8``. It took 2,614 s at its last landing, against the 30 minutes
that the requirements aim at, and its sign-off items ran on release 1.0's RTL
without coverage. ``make function`` now runs ``signoff/bpp_eco1.toml`` with
``--only lock,design,bench,mutants,coverage`` on the ECO's patched copy,
which ``eco1-src`` builds first. ``make ci`` hands the stages to
``scripts/ci_stages.sh``, which starts each one once the stage it follows
has passed and its cores are free. No stage or case was left out. The flow
in CI still builds release 1.0's layout.

Both runs were made on this machine (15 cores, 47 GB) in fresh clones, with
an empty home folder and a build folder of their own:

* ci-time-1 ran the stages of ``make ci`` at 624a16e one by one, as
  ``make TARGET THREADS=8`` in make's order, and timed each.
* ci-time-2 ran ``.ci/run`` (``make ci THREADS=8``) on afcb5e0 with the
  new ``Makefile`` targets, ``scripts/ci_stages.sh`` and
  ``tests/cases/ci_stages/``. The commits between 624a16e and afcb5e0 add
  records, documents and scripts that CI does not run.

Stage times
-----------

Starts and ends of ci-time-2 are in seconds from the runner's start. Its
``.ci/run`` took 10 s more than the runner (the packages check and the
runner's cases).

==================  ==========  =====  ==============  ==========
Stage               ci-time-1   Cores  ci-time-2       ci-time-2
                    seconds            start to end    seconds
==================  ==========  =====  ==============  ==========
function            324         5      0 to 471        471
model-test          13          1      55 to 73        18
place               213         8      0 to 243        243
check-floorplan     6           1      471 to 482      11
early               414         2      243 to 1,134    891
final               446         8      243 to 827      584
check-final         16          1      839 to 861      22
layout-checks       37          2      827 to 882      55
check-cases         393         4      827 to 1,243    416
gating              12          1      827 to 839      12
xcheck              4           2      0 to 5          5
reset-random        20          2      5 to 50         45
idle-gates          4           2      50 to 55        5
scan-flush          22          2      827 to 858      31
equivalence-final   155         4      827 to 979      152
Total               2,079              0 to 1,243      1,253 (``.ci/run``)
==================  ==========  =====  ==============  ==========

ci-time-1 spent 6,016 s of CPU in 2,079 s, 2.9 cores on average; ci-time-2
spent 6,256 s in 1,253 s, 5.0 cores on average. ci-time-1's function ran the
old items at ``-j 8`` on release 1.0's RTL; ci-time-2's ran the new ones at
``-j 5``, coverage included:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  coverage     4 of 4 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 468 s
   SIGNOFF PARTIAL bpp_eco1 (not signed off): 4 passed; not applicable: lock; ...

Coverage reached 100% of 1,675 lines and 886 branches. The benches caught
29 of 30 mutants and 19 of 20 in control logic, and the two survivors are the
correlator's stage-valid reset and last-block term, as argued in
``runs/ci_first.rst``.
Lock is not applicable in a clone outside the project's folder. In both runs
the routed DEF of release 1.0 is byte for byte that of signoff-12's clean
build (MD5 ``f6f91112...``).

What runs beside what
---------------------

The flow runs ``place`` and ``final`` on 8 threads, the count at which
release 1.0's layout is known to repeat. The sign-off items start beside it
at ``-j 5`` (``FUNCTION_JOBS``, by default the cores that the flow and one
simulation leave). The simulation checks share the last two cores one after
another: ``xcheck``, ``reset-random`` and ``idle-gates`` at 2 threads each
(ci-time-1 ran them at 8) and ``model-test`` on one. Once ``place`` has
passed, ``early`` runs on two CPUs of its own, because sign-off takes its job
count from the CPUs that it may use (ci-time-1's had all 15), and
``check-floorplan`` waits for a free core. Once ``final`` has passed, its 8
cores and the 5 of the finished sign-off items go to the checks of the routed
layout: ``check-cases`` on 4 (the clock report's two sessions of 2 threads),
``equivalence-final`` on 4, ``layout-checks`` and ``scan-flush`` on 2 each,
and ``gating`` on one. ``check-final`` took the core that ``gating`` gave
back. The held cores never add up to more than 15.

The total stays near 21 minutes because of the critical path of ``place``
(243 s), ``final`` (584 s) and ``check-cases`` (416 s), 1,243 s in all. The
next longest path is ``place`` and ``early``, which ended 109 s before
``check-cases``. ``final`` took 138 s more than in ci-time-1, most likely
because ``early``, the sign-off items and the other runs of the machine
shared the cores with it.

The runner logs each stage's start, end, seconds and result to
``build/ci/stages.txt`` and prints it at the end. A stage that follows a
failed one is logged as not run, and CI fails and names every stage that did
not pass. ``tests/cases/ci_stages/run_cases.sh``, which ``make ci`` runs first,
puts the runner on stand-ins of the fifteen targets. With ``final`` failing,
ci-time-2's run of it logged:

.. code-block:: text

   final                  8      1      2       1  failed
   check-cases            4      -      -       -  not run, final did not pass
   ...
   check-final            1      -      -       -  not run, final did not pass
   # CI FAIL, 7 of 15 stages did not pass: final check-cases equivalence-final layout-checks scan-flush gating check-final

With ``xcheck`` failing, it ended in ``CI FAIL, 1 of 15 stages did not
pass: xcheck`` while the stages beside it still passed, and with no failure
in ``CI PASS, 15 stages passed``.

Machine load
------------

Neither run had the machine alone. ci-time-1 started at load 11.8, right
after signoff-12, with two DRC draws of the sign-off command (``-j 2`` each)
beside it all through, and its stages ended at loads of 9.9 to 14.8. ci-time-2
started at load 4.7 with two other DRC draws (``-j 2`` each) and a
simulation in the project's checkout beside it, at nice 5. Its load peaked at
19.3 and was 6.5 at the end, and the machine used at most 15 GB of memory.

Open points
-----------

* Each measurement was run once, on a machine shared with other runs, so the
  stage times may move by a minute or two from run to run.
* The flow was not tried at more than 8 threads. It used 2.4 cores on
  average over its 8 in ci-time-1, and its layout at other counts was not
  compared.
* ``check-cases`` runs its cases one after another inside one target. Run
  side by side, they would shorten the critical path, and ``early`` would
  then lead it.
* The equivalence check's failing case (about 20 minutes) stays out of CI,
  as before, and the ECO's layout and its checks are built only by
  ``make signoff``.

The compact layout in CI (run ci-compact-1)
-------------------------------------------

Once the compact layout had routed and passed sign-off (signoff-15), CI was
moved to it: the sign-off items run on ``signoff/bpp_compact.toml``, the flow
builds the compact layout to GDS, the early check reads its placed DEF, and
every check and case runs on its results (``flow/compact.mk``). Releases 1.0
and 1.1 are built by their own targets outside CI. ``.ci/run`` in a fresh
clone (commit 9f6fe95, the same CI targets as 0c97e46) passed all 17 stages
in 1,006 s, with four DRC draws of the sign-off command beside it from its
fourth minute (load about 16):

======================  =====  ==============  ==========
Stage                   Cores  start to end    seconds
======================  =====  ==============  ==========
eco1-src                1      0 to 0          0
model-test              1      0 to 9          9
compact-xcheck          2      9 to 13         4
compact-reset-random    2      13 to 49        36
compact-idle-gates      2      49 to 53        4
compact-place           8      0 to 174        174
function                5      0 to 442        442
compact-check           1      442 to 448      6
compact                 8      174 to 608      434
compact-gating          1      608 to 626      18
compact-check-final     1      626 to 647      21
compact-clock-slew      2      608 to 681      73
compact-layout-checks   2      608 to 691      83
compact-scan-flush      2      681 to 710      29
compact-equivalence     4      608 to 759      151
compact-check-cases     4      608 to 983      375
compact-early           2      175 to 992      817
Total                          0 to 992        1,006 (``.ci/run``)
======================  =====  ==============  ==========

The critical path is ``compact-place`` and ``compact-early``. The placed and
routed DEFs of this run are byte for byte those of compact-3.

Run ci-verify-1 ran ``make ci THREADS=8 CI_CORES=11`` in a fresh clone of
659481b, the CI targets as they landed, beside four DRC draws. All 17 stages
passed in 1,815 s; with 11 cores the sign-off items got one job and took
1,801 s, which set the total, so the figure is no measure of CI's time.
