CI on a clean clone
===================

``bash .ci/run`` was run on fresh clones of main with an empty ``HOME`` and the locked limits beside
the checkout, as CI runs it.

The first attempt, at commit ``cb64563``, failed within a minute. ``make ci`` starts the sign-off
checks and the placement flow side by side with ``make -j2``, and the flow's own make inherited the
job server:

.. code-block:: text

   make[2]: *** No rule to make target 'build/flow/results/asap7/dethead/ci/2_1_floorplan.sdc',
            needed by 'build/flow/results/asap7/dethead/ci/2_floorplan.sdc'.  Stop.

The flow's make is now called with ``-j1`` (commit ``3dcbd89``). The next attempts passed:

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
     - notes
   * - ``3dcbd89``
     - pass
     - about 26 min
     - mutants 2 of 2 items in 567 s, three survivors (``test_buf.v:6``, ``nms_unit.v:462``, ``cfg_regs.v:217``)
   * - ``cedde11``
     - pass
     - about 26 min
     - mutants 2 of 2 items in 557 s, one survivor (``nms_unit.v:462``); bench runs 43 s in all
   * - ``f522d1b``
     - pass
     - 18 min 52 s
     - coverage in CI, with the changed floorplan and power grid placed through global placement; mutants
       2 of 2 items in 671 s
   * - ``53af4f9``
     - pass
     - 16 min 23 s
     - the filled M8 and M9 grid placed through global placement, niced beside a running ``make signoff``;
       mutants 2 of 2 items in 601 s

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 557 s
           note: survivor 90 (control): rtl/nms_unit.v:462: u_nms_unit.pass_init inverted in
           'pair_valid | pass_init', in the logic of u_nms_unit.iss_enable
   PASS  constrained  33 of 33 items passed, 212 s
   PASS  sdc          44 of 44 items passed, 213 s

The early sign-off run on the CI's placed database judged lock, placement (taps), constrained,
exceptions and sdc in every mode. The run time is above the 20 minutes aimed at: the mutants take
about 9.5 minutes and the placement without timing passes about 16, side by side.

Clean clone of ``307e8ed``
--------------------------

``.ci/run`` on a fresh clone of ``307e8ed`` with an empty HOME, after the reset change, the bench
changes and the ECO, clock-tree, hand-off and marker-map targets, ended with ``rc 0`` in 15 min 41 s
(``real 15m41.435s``). The planted faults of the floorplan, SDC and flow checks and of the four-state
reset check failed as they must. The commits after it touch ``mk/eco.mk``, ``README.md`` and
``runs/`` only, and ``make -n ci`` reads the same.

Clean clone of ``7b8334b``
--------------------------

``.ci/run`` on a fresh clone of ``7b8334b`` with an empty HOME, after the all-word weight check of the
resets run, the ECO-stage changes and the hand-off in ``make signoff``, ended with ``rc 0`` in 15 min
49 s (949 s). Bench 14 of 14 items in 212 s, coverage 4 of 4, mutants 2 of 2 items in 582 s with no
survivor noted, and the planted faults of the floorplan, SDC, flow and four-state reset checks failed
as they must. The commits after it touch ``README.md``, ``doc/`` and ``runs/``, and ``901528f`` moves
the branch-register search into ``flow/scripts/clock_branch.tcl`` and names that file in
``scripts/flow_stamps.py`` and ``mk/eco.mk``.

Clean clone of ``976d345``
--------------------------

After ``901528f`` the same run on a fresh clone of ``976d345`` with an empty HOME ended with ``rc 0``
in 16 min 57 s (1,017 s).

Clean clone of ``02dc516``
--------------------------

``.ci/run`` on a fresh clone of ``02dc516`` (the eighth run's records and the ``rtl`` row in
``signoff/pending``) with an empty HOME ended with ``rc 0`` in 15 min 14 s (914 s), run while the
eighth run's pictures were drawn. Bench 14 of 14 and mutants 2 of 2 passed. The commits after it
change only README.md and files under ``runs/``.

``.ci/run`` on a fresh clone of ``0db2799`` (the ``box_decode`` change, the global-route
legalization reach, the shorter resets run and the frame run's new last frame), with an empty HOME
and the locked limits beside the checkout, ended with ``rc 0`` in 21 min 18 s (1,278 s), run beside
the ninth run's detailed route. Bench 14 of 14, coverage 4 of 4, mutants 2 of 2 and the placement
checks passed, and every planted fault failed its check.

Clean clone of ``ae1f92f``
--------------------------

``.ci/run`` on a fresh clone of ``ae1f92f`` (the bench for both releases, the first ECO's patch,
scripts and configuration, and the model comparison without the derates), with an empty HOME, ended
with ``rc 0`` in 16 min 5 s (15:43:07 to 15:59:12). The clone had no locked limits beside it, so the
lock check of both configurations read N/A. The patched copy's design and bench passed 14 of 14 items
in 216 s, and its four-state reset check passed. For release 1.0, bench 14 of 14, coverage 4 of 4,
mutants 2 of 2 items in 621 s and the placement checks passed, and every planted fault failed its
check. The ECO's placement on four threads and a router check of 1.0's block, stopped after 8 min,
ran beside it.

``.ci/run`` on a fresh clone of ``791b95e`` (after the ECO script's placement by the legalizer, the shell
glob of ``eco1-synth`` and the records), with an empty HOME and no locked limits beside it, ended with
``rc 0`` in 17 min 31 s (16:27:12 to 16:44:43), with nothing else running. The patched copy's bench
passed 14 of 14 items in 202 s. For release 1.0, bench 14 of 14 in 249 s, coverage 4 of 4, mutants 2 of
2 items in 722 s and the placement checks passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``330dbff`` (the ECO's route of the whole block, the hand-off's early
models and port-measured output tables, and the records), with an empty HOME and no locked limits
beside it, ended with ``rc 0`` in 39 min 21 s (20:52:39 to 21:32:00). It ran beside both sign-offs of
``make signoff``, whose two sessions and tools kept the machine's load near 30, so the time is not
comparable with the runs above. The patched copy's bench passed 14 of 14 items in 629 s. For release
1.0, bench 14 of 14 in 751 s, coverage 4 of 4, mutants 2 of 2 items in 1,704 s and the placement
checks passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``47f6482`` (release 1.1's records), with an empty HOME and no locked
limits beside it, ended with ``rc 0`` in 16 min 9 s (22:42:33 to 22:58:42), with nothing else running.
The patched copy's bench passed 14 of 14 items in 202 s. For release 1.0, bench 14 of 14 in 251 s,
coverage 4 of 4, mutants 2 of 2 items in 615 s and the placement checks passed, and every planted fault
failed its check.

``.ci/run`` on a fresh clone of ``2981c96`` (the chain report without its unused reset-synchronizer
branch), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in 18 min 12 s
(23:23:21 to 23:41:33). It ran beside the synthesis and placement of a fresh clone's ``make signoff``
on eight threads and a comparison of the models on two. The patched copy's bench passed 14 of 14 items
in 229 s. For release 1.0, bench 14 of 14 in 277 s, coverage 4 of 4 in 282 s, mutants 2 of 2 items in
662 s and the placement checks passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``68480a1`` (the goal on nets rerouted, the key of the patched copy's
synthesis and records), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in
20 min 6 s (04:09:27 to 04:29:33), with nothing else running. The patched copy's bench passed 14 of 14
items in 295 s. For release 1.0, bench 14 of 14 in 329 s, coverage 4 of 4 in 354 s, mutants 2 of 2
items in 824 s and the placement checks passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``1a83237`` (the two sign-offs of ``make signoff`` one after the
other), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in 18 min 1 s (09:29:38
to 09:47:39). It ran beside release 1.1's own checks and hand-off in the tenth run's third part. The
patched copy's bench passed 14 of 14 items in 245 s. For release 1.0, bench 14 of 14 in 265 s,
coverage 4 of 4 in 282 s, mutants 2 of 2 items in 694 s and the placement checks passed, and every
planted fault failed its check.

``.ci/run`` on a fresh clone of ``4070119`` (release 1.1's hand-off only after a sign-off that exited
0), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in 19 min 15 s (10:20:57 to
10:40:12), with nothing else running. The patched copy's bench passed 14 of 14 items in 219 s. For
release 1.0, bench 14 of 14 in 272 s, coverage 4 of 4 in 258 s, mutants 2 of 2 items in 711 s and the
placement checks passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``eb80df2`` (release 1.2's RTL, constraints, bench and documents), with
an empty HOME and no locked limits beside it, ended with ``rc 2`` in 613 s, beside the eleventh run's
ECO stage. Bench 14 of 14 items, coverage 4 of 4 and mutants 2 of 2 passed, and the early sign-off run
on the CI placement failed ``sdc`` on two items: no ``[[timing.port]]`` gave the reset pins' test-mode
input delay. The planted faults, the four-state reset check and the reset bypass proof did not run,
since make stopped there. ``c06ac6a`` adds the port entry.

``.ci/run`` on a fresh clone of ``c06ac6a`` (the reset pins' port entry), with an empty HOME and no
locked limits beside it, ended with ``rc 0`` in 10 min 29 s (00:42 to 00:52), with nothing else heavy
running. Bench 14 of 14, coverage 4 of 4, mutants 2 of 2 and the placement checks passed, the early
run passed its ``sdc`` check, the four-state reset check and the reset bypass proof passed, and every
planted fault failed its check, the bypass proof's among them.

``.ci/run`` on a fresh clone of ``b89b05e`` (the bench's weight-staging task), with an empty HOME and no
locked limits beside it, ended with ``rc 0`` in 10 min 18 s (01:06 to 01:17), with nothing else
running. Bench 14 of 14, coverage 4 of 4, mutants 2 of 2, the placement checks and the early run passed,
the four-state reset check and the reset bypass proof passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``5068138`` (the strengthened bench and the twelfth run's records), with
an empty HOME and no locked limits beside it, ended with ``rc 0`` in 13 min 51 s (04:48 to 05:02),
beside the release run on the twelfth run's database. Bench 14 of 14 in 276 s, coverage 4 of 4 and
mutants 2 of 2 in 635 s passed, the placement checks and the early run passed, the four-state reset
check and the reset bypass proof passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``38be35e`` (the bench's aborted-trailer function and task, after the
twelfth run's sign-off), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in
12 min 24 s (06:03 to 06:16), with nothing else running. Bench 14 of 14 in 254 s, coverage 4 of 4 and
mutants 2 of 2 in 576 s passed, the placement checks and the early run passed, the four-state reset
check and the reset bypass proof passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``47e97bb`` (the integration notes with release 1.2's figures), with an
empty HOME and no locked limits beside it, ended with ``rc 0`` in 12 min 31 s (15:34 to 15:46), with
nothing else running. Bench 14 of 14 in 254 s, coverage 4 of 4 and mutants 2 of 2 in 571 s passed, the
placement checks and the early run passed (``sdc`` 44 of 44), the four-state reset check and the reset
bypass proof passed, and every planted fault failed its check.

``.ci/run`` on a fresh clone of ``a06e865`` (the resets run reading STATUS after each commit sweep
step), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in 21 min 30 s (03:06 to
03:28), with nothing else running. Bench 14 of 14 in 403 s, coverage 4 of 4 in 410 s and mutants 2 of 2
in 997 s passed, the placement checks and the early run passed (``sdc`` 44 of 44), the four-state reset
check and the reset bypass proof passed, and every planted fault failed its check. The bench printed
that its runs took 50 s in all, over the 40 s it aims at. On the same machine a bench-only run
of the bench before this change took 398 s (its runs 49 s in all, beside other runs), against 254 s in
the CI run of ``47e97bb``. The change itself adds 466 core cycles to the resets run.

``.ci/run`` on a fresh clone of ``e5b23f1`` (the commit sweep's STATUS check through ``reg_read``, and
this session's run record), with an empty HOME and no locked limits beside it, ended with ``rc 0`` in
19 min 52 s (03:40 to 04:00), with nothing else running. Bench 14 of 14 in 414 s, coverage 4 of 4 in
419 s and mutants 2 of 2 in 919 s passed (30 of 30 and 20 of 20 caught), the placement checks and the
early run passed (``sdc`` 44 of 44), the four-state reset check and the reset bypass proof passed, and
every planted fault failed its check. The bench printed no note on its runs' time.
