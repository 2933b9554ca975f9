Release 1.2
===========

Release 1.2 is release 1.1.1 with groups of spare cells at both levels and the partition routed with the technology LEF's via resistance and a setup margin of 0.6 ns (``runs/spare_cells.rst``). It changes no function: the RTL, the testbench and the cases are those of 1.1.1, and the locked bench passes as it stands.

The release was made from commit ``3995fab`` (tag ``v1.2``) in a clean clone on an empty build folder, with eight threads, on a build machine with 15 cores of an Intel Xeon at 2.00 GHz and 47 GB. The sign-off runs of ``make signoff`` were made with the release bars (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``), so that each level's run in that pass is its release run. The clone stood beside the lock's folder, so the lock check compared the project with the lock (it had nothing to compare in the clones of earlier releases).

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL svendborg_aoi (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   PASS chain 0 (prof_a[0] to out_data[0]): 1886 flops and 21 lockup latches, each bit out after 1886 clocks, 258 bits in order
   PASS setup/func/slow: worst slack 0.468 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.058 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.287 ns (at most 3.5) over 7605 registers
   PASS ir function/VSS: top 0.285% (at most 2), partition 0.060% (at most 1), sum 0.345% (at most 3)
   PASS ir scan shift/VSS: top 0.233% (at most 2), partition 0.054% (at most 1), sum 0.288% (at most 3)
   PASS spares svendborg_aoi: 3890 registers within 150 um of a group, worst 142.8 um
   80 passed, 0 failed       (pad list)

   make views
   PASS views aoi_tracker: 12 files in build/views/aoi_tracker, commit 3995fab066 (tree not clean), 1 s
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit 3995fab066 (tree not clean), 8 s

   make own-checks-faults
   15 planted faults and cases, each failing its check as planted, none passing

Every own check passed: the scan shift through the four chains of each level (the partition's 913 to 914 flops, the top's 1,886 to 1,887 with 3 to 21 lockup latches), the four-state run after reset, flat timing in both modes at both corners, clock insertion and port skew, IR drop in scan shift, the IR summary of both modes, the pad list, the board timing sheet and the spare check at both levels. The tree was not clean for ``make views``, because ``make signoff`` writes the timing sheet, the IR summary and the IR maps into ``doc/``. The DRC of the top ran without the kit's extra rules, as the sign-off does at a release of over 10,000 cells. The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the top's GDS, which holds the partition (31 rules, 42 minutes). The partition's and the top's final DEF files have the same checksums as those of the working build of the same sources.

The top's only miss is its mutant check, 23 of 30 drawn mutants caught against 26, which stands in ``signoff/pending`` as a fault of the command on this machine. Three of the seven survivors are equivalent mutants whose proofs do not finish within the check's limits here: in this run the proofs of mutants 9, 13 and 30 ran to 16.5, 18.5 and 12.5 s of their 20 s processor limit in the spread step and ended undecided, where the build machine of an earlier session (an AMD EPYC) proved each equivalent in about 2 s and gave 26 of 30 (``runs/mutant_proofs.rst``). The proof of mutant 27 ended proved equivalent in 0.54 s, and it was replaced. The proof logs are kept outside the repository with the build. The other four survivors change no port under any input that the Interface manual defines (``tb/README.rst``). The three attempts of this session gave the same figure: the working build's run, a run of the metal-only fix's configuration, and this release run.

.. list-table:: Release 1.2 against release 1.1.1
   :header-rows: 1

   * - Figure
     - 1.1.1
     - 1.2
   * - partition setup / hold, sign-off
     - +0.866 / +0.066 ns
     - +0.931 / +0.061 ns
   * - top setup / hold, sign-off
     - +0.847 / +0.087 ns
     - +0.646 / +0.058 ns
   * - flat setup (slow) / hold (fast), function
     - +0.847 / +0.074 ns
     - +0.468 / +0.058 ns
   * - scan shift setup / hold, flat
     - +3.227 / +0.066 ns
     - +3.232 / +0.077 ns
   * - profile inputs setup / hold at the pin (timing sheet)
     - +4.21 / +0.58 ns
     - +3.99 / +0.46 ns
   * - output port setup / hold at the pin, 10 pF
     - +1.34 / +5.95 ns
     - +0.68 / +6.67 ns
   * - clock insertion ``clk_core`` / ``clk_prof``, slow corner
     - 2.41 / 1.66 ns
     - 2.29 / 1.48 ns
   * - power, partition / chip less pads / chip
     - 16.02 / 37.39 / 109.28 mW
     - 15.78 / 36.58 / 108.48 mW
   * - IR drop, function, sum of levels, worst rail
     - 0.415%
     - 0.345%
   * - cell area, partition / top
     - 393,195 / 423,947 um2
     - 403,080 / 446,210 um2
   * - utilization over the L at placement
     - 52.1%
     - 53.3%
   * - mutants, top drawn / control; partition
     - 23 / 16 (release 1.1.1 machine); 26 / 18
     - 23 / 16; 26 / 18
   * - coverage, top lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1%

The flat setup slack fell from +0.847 to +0.468 ns and the output port's from +1.34 to +0.68 ns: the spare groups stand among the top's logic, and the router's own timing read the ``out_data[3:0]`` paths as the tightest (``runs/spare_cells.rst``). Both stay inside their budgets. Not rerun: releases 1.0, 1.1 and 1.1.1 from their tags in this session.
