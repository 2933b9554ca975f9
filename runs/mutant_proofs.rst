Mutant proofs on the build machine of 22 December
=================================================

The sign-off's mutant check was run on commit ``1f25274``, whose RTL, bench and cases are those of release 1.1.1, on a new build machine. The check replaces a drawn mutant when its proof shows that the mutant changes no output under any inputs, and keeps a mutant whose proof is still undecided as a survivor. Each proof runs under a limit of 20 s of processor time, which the check sets on the proof's command line (``mutants/proofs/*.log.cmd``).

Runs
----

Three runs of the top's check and one of the partition's were made, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Drawn, caught by the main bench (26 needed)
     - Control, caught by the main bench (14 needed)
     - Proved equivalent and replaced
     - Check time
   * - ``--only lock,design,bench,coverage,mutants -j 6``
     - ``svendborg_aoi``
     - 26 of 30
     - 16 of 20 (18 with the overload testbench)
     - drawn 9, 13, 27, 30; control 108
     - 200 s
   * - CI (``.ci/run``, ``--only coverage,mutants -j 8``), beside nothing else
     - ``svendborg_aoi``
     - 26 of 30
     - 16 of 20 (18)
     - as above
     - 162 s
   * - ``--only coverage,mutants -j 8``, beside the partition's check at eight threads
     - ``svendborg_aoi``
     - 26 of 30
     - 16 of 20 (18)
     - as above
     - 150 s
   * - ``--only lock,design,bench,coverage,mutants -j 8``
     - ``aoi_tracker``
     - 26 of 30
     - 18 of 20
     - drawn 1 mutant
     - 82 s

Each of the three top runs failed only on its pending row, ``svendborg_aoi:mutants:all``, under which nothing failed any more; the sign-off then asks for the row to be removed, and CI on ``1f25274`` failed on that item alone. The row was removed, and ``signoff/pending`` is empty.

What changed
------------

The mutants numbered 9 (bit 2 of the third trial's constant in the first quotient step of ``rtl/aoi_edge.sv``), 13 (``!second_beat_q`` stuck at 1 in ``head_pop`` of ``rtl/aoi_outport.sv``) and 30 (bit 3 of the ``bit_in_word`` constant in ``rtl/aoi_track.sv``) were survivors in the runs of releases 1.1 and 1.1.1, where the top caught 23 of 30. Here the proofs of 9 and 30 end with "Networks are equivalent" after 1.99 s and 1.91 s, and 13 is proved equivalent as well, so all three are replaced, and the drawn replacements are caught by the main bench. The tb/README's table of mutants that no input reaches gave each of the three a reason why no input of the Interface manual reaches it; the proofs now show that no input at all does.

The draw, the RTL, the bench and the cases are unchanged, and the tools report the versions that ``tools/README.rst`` lists, with ``signoff`` at 1.6d. The whole top run of 1.0's first sign-off spent 793 s on its mutant check, against 150 to 200 s here, so the processors of this machine are several times faster. The proof logs of the earlier runs were not kept, so whether those three proofs ran into the 20 s limit there was not read; that is the likely cause, but it is not shown.

The remaining survivors of the top are 15 (the ``aoi_sync`` stage never reset), 20 (the ``test_mode`` form of the partition's scan-shift signal), 25 (``free_q`` of map word 24 never reset) and 26 (``pool_lw_zero[3]`` stuck at 0) among the drawn mutants, and 95 (``line_cut_left`` never reset) and 97 (``header_free``) among the control mutants, with 96 and 110 caught only by the overload testbench. The partition's are those of release 1.1.1. Every one has its row in ``tb/README.rst``.

Since the proofs run under a processor-time limit, a slower machine can leave the three mutants undecided again and return the top to 23 of 30. The release that follows this record was run on this machine.

Release runs on this machine
----------------------------

``make signoff`` ran on an empty build folder in the working checkout of ``1f25274`` with the pending row removed (14:23 to 15:18, eight threads). The build's inputs are those of ``feb48e2`` (release 1.1.1), since the commits after it change documents and records only, and every recorded figure came out unchanged to the digit. After the commits that removed the row and added the free_word case for ``make bench`` (neither touches a build input), the release runs were made on that build at commit ``8bcb037``, both levels side by side, each into a folder of its own, and then ``make views`` at ``a2aa37b``:

.. code-block:: text

   make signoff
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults
   8 passed, 0 failed        (flat timing: func +0.847 / +0.074 ns, shift +3.227 / +0.066 ns)
   12 passed, 0 failed       (clock check: clk_core insertion 2.411 ns at the slow corner)

   signoff run signoff/aoi_tracker.toml --release     (17:18 to 17:30)
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/svendborg_aoi.toml --release   (17:18 to 18:05)
   PASS  mutants      2 of 2 items passed, 1201 s
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults

   make views
   PASS views aoi_tracker: 12 files in build/views/aoi_tracker, commit a2aa37b76e, 1 s
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit a2aa37b76e, 7 s

CI (``.ci/run`` with an empty HOME, six threads, beside the top's release run) passed on ``a2aa37b`` in 6 minutes. These runs were not made from a separate clean clone, as the releases 1.0 to 1.1.1 were, and no tag was set for them: the next release from a clean checkout should repeat them. Not run here: ``make own-checks-faults`` and the stricter antenna deck, whose last runs were on the identical layouts of release 1.1.1.

Release 1.4 on an AMD EPYC build machine
----------------------------------------

Release 1.4's RTL and bench give a new draw. In the whole sign-off of the top in a working build at commit ``57b7bd6``, on a build machine with 15 cores of an AMD EPYC, the check's proofs showed five drawn mutants and one control mutant equivalent and replaced them (``mutants/mutants.csv``): the constant of edge extraction's subtraction, ``!second_beat_q`` in ``head_pop``, the soft reset header's condition in the parser's read address, a bit of ``arrived_lw_prior`` in the staging order and the ``bit_in_word`` constant, with ``run_index`` never reset in the control set. Two of them, the subtraction's constant and ``bit_in_word``, had stayed undecided on the machine of releases 1.3 to 1.3.3. The top caught 26 of 30 drawn mutants and 16 of 20 control mutants, at the bar, and the check ended 932 s into that run.

CI on commit ``e50cc83``, run beside the release run of release 1.4 with four threads and an empty HOME, failed its mutant check alone: the proof of mutant 10 ended at its limit of 8 frames (``Reached limit on the number of timeframes (8)``), so the mutant stayed a survivor and the top caught 25 of 30 against 26. The same proof had shown the mutant equivalent in the working build's whole sign-off on the same machine. The count therefore still depends on the load on the build machine, and the ``tool:`` row for the top's mutant check stands in ``signoff/pending`` again.

CI on commit ``23f956e``, beside a coverage and mutant run of the working build, again caught 25 of 30 and passed with the check open under the ``tool:`` row. CI on commit ``62d7ad0``, alone on the machine with eight threads, caught 26 of 30 and passed with the check passing.
