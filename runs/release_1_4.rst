Release 1.4
===========

Release 1.4 is a new layout of both levels from RTL that mends four defects found at the ports of release 1.3.3. The change of ``status[3]`` that releases 1.2.1, 1.3.1 and 1.3.3 made as a metal-only fix is part of its RTL, model, cases and Interface manual, and the run_overflow case joins ``make bench`` and takes the angle run's place in both levels' sign-off bench, which it contains whole. The fix's files stay in ``eco/`` outside the build.

Defects and mends
-----------------

**Short frames overflowed the crossing FIFO.** The frame parser spent a core cycle without reading the FIFO for every frame that the next header ended, and for the end slot of every complete line, so a frame of w data words took w + 2 core cycles while the sensor delivers its w + 1 words in 1.15 (w + 1). Frames of up to five words back to back fell behind by a word a frame until the 32-word FIFO refused words, which were lost without a flag. The parser now closes the open frame and takes the header in the same cycle, and a complete line's end slot goes with the next word, so it reads one word every cycle. A slot can then carry a line end with a start, a register read or an input error, which every later stage already took in that order, and a cut frame and a bad header can meet in one slot, so ``in_error`` became a two-bit count.

**A soft reset changed the output pads at a rising ``clk_out``.** The soft reset cleared ``out_valid_q`` and ``out_data_q`` through the asynchronous core reset at whatever core edge it started, half the time at the edge where the host samples. The pad registers are now cleared at once by the chip reset alone, and a soft reset clears them on the next launch edge. Their assertion, which the output hold multicycle rests on, stays on through the soft reset and was rewritten to check each edge forward (``!out_launch |=>``), since its ``$past`` form failed at the first edge of the sign-off's gate-level runs that start with every register at one (below).

**A chip reset could redirect a calibration write.** ``bank_hi_q``, ``bank_addr_q`` and ``bank_wdata_q`` cleared asynchronously and drive the macros' enables, address and data, while ``rst_n`` reaches them at any phase of ``clk_core``. They now have no reset, so a reset drops only the request. ``make bank-reset-check`` holds the pins of the four calibration macros to this on the RTL: it failed 10 of its 17 items on release 1.3.3's RTL and passes all on release 1.4's, and its planted fault (the select back on the reset) fails it.

**The FIFO assertion fired in scan shift.** In shift the profile domain runs on ``clk_core`` and the words on the port are of no account. Every function-mode assertion of the RTL is now held off while ``test_mode`` and ``scan_en`` are high.

The overload bench has a run for each defect that the bench can show, written from the Interface manual: short_lines, short_writes, soft_reset_port and shift_frames. On release 1.3.3's RTL the three input runs stopped at the FIFO assertion (frame 63 of 120, frame 63 of 150, shift cycle 240) and soft_reset_port saw the pads change at 6 rising ``clk_out`` edges; release 1.4's RTL passes all of them (``tb/README.rst``). A fifth run, soft_reset_spacing, holds the host's new rule of at most one soft reset command in any 256 ``clk_prof`` cycles: in the worst pattern a series of 300 commands overflowed the FIFO at a spacing of 99 cycles and passed from 100, and the run fails at 64 and 96. The Interface manual and the plan were made exact in fifteen places, and the changed plan was reviewed again by one reviewer given the requirements and the plan (design review W1 to W14).

Release run
-----------

The release was made in a clean clone of commit ``e50cc83`` on an empty build folder, on a build machine with 15 cores of an AMD EPYC and 47 GB, with eight threads for the layouts and twelve for each sign-off run. CI ran at the same time in a second clean clone with four threads and an empty HOME.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi signoff-svendborg_aoi own-checks THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release
   spares: 0 groups added after the placement proper                          (partition; top: 6)
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1030 s                              (top)
   PASS  record       18 of 18 items passed, 0 s                               (top)
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup/func/slow: worst slack 0.157 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.060 ns (at least 0), 0 endpoints miss
   PASS setup/shift/slow: worst slack 3.324 ns (at least 0), 0 endpoints miss
   PASS hold/shift/fast: worst slack 0.070 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.418 ns (at most 3.5) over 7326 registers
   PASS ir function/VSS: top 0.369% (at most 2), partition 0.059% (at most 1), sum 0.429% (at most 3)
   PASS ir scan shift/VSS: top 0.392% (at most 2), partition 0.057% (at most 1), sum 0.448% (at most 3)
   PASS spares svendborg_aoi: 3649 registers within 150 um of a group, worst 135.9 um (group 76)
   PASS pad list: 80 pads of doc/interface.rst on the pads of build/svendborg_aoi/final.def

Both levels gave SIGNOFF PASS with the release bars, and every own check passed, with the scan shift through all eight chains. The whole run took 52 minutes. The final DEF files of both levels have the same SHA-256 checksums in the clone and in the working build (partition ``a94be166...``, as in releases 1.3 and 1.3.2, since its netlist did not change; top ``be32f2ae...``), and the clone wrote the same timing sheet. The floorplan check on the working build's placed top, the same layout, gave 52.55% utilization over the L, open in ``signoff/pending`` against its 52.0% bound, and passed every other item. The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the clone's GDS of the top (31 rules, 24 minutes). ``make views`` then wrote the hand-off views of both levels in the clone (12 files each, tree not clean, since the own checks had written the IR summary, which is committed from the clone).

.. list-table:: Release 1.4 against release 1.3.3
   :header-rows: 1

   * - Figure
     - 1.3.3
     - 1.4
   * - top setup / hold, sign-off
     - +0.577 / +0.066 ns
     - +0.357 / +0.060 ns
   * - flat setup (slow) / hold (fast), function
     - +0.577 / +0.061 ns
     - +0.157 / +0.060 ns
   * - flat setup / hold, scan shift
     - +3.662 / +0.079 ns
     - +3.324 / +0.070 ns
   * - profile inputs, setup / hold at the pin (timing sheet)
     - +4.21 / +0.49 ns
     - +4.16 / +0.50 ns
   * - output ports, setup / hold at the pin, both modes
     - +0.76 / +1.46 ns
     - +0.72 / +1.50 ns
   * - clock insertion ``clk_core`` / ``clk_prof``, slow
     - 2.45 / 1.71 ns
     - 2.42 / 1.57 ns
   * - power, partition / chip / chip less pads
     - 15.74 / 108.74 / 36.84 mW
     - 15.74 / 108.34 / 36.45 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.354% / 0.407%
     - 0.429% / 0.448%
   * - cells at synthesis, partition / top
     - 16,213 / 17,187 (patched RTL)
     - 16,213 / 17,072
   * - utilization at placement / routed, over the L
     - 52.58% / 53.73%
     - 52.55% / 53.65%
   * - mutants caught, top drawn / control
     - 24 / 16
     - 26 / 16
   * - spare groups, worst reach, partition / top
     - 118.6 / 139.3 um
     - 118.6 / 135.9 um

The worst setup path of the flat timing runs from the core reset synchronizer to the enables of the partition's map-word clock gates, whose latch opens while the gate is in reset, and that of the top alone is the same reset at the partition's pin. The reset tree of the new top is slower to the partition than release 1.3.2's, and no repair was tried, since every path meets its bar.

What failed or went unchecked
-----------------------------

- The first whole sign-off of the partition on the changed RTL failed its gate-level check in all 24 runs: the output port's assertion, in its ``$past`` form with the pad registers now on the chip reset alone, failed at the first clock edge of the runs that start with every register at one, where ``core_sync_n`` is still high and ``$past`` has no history. A Verilator build of the main bench with unique initialization showed the same failure in the resets run and none with the forward form, which then passed every gate-level run. ``make bench`` builds without that initialization and did not see it.
- CI in a clean clone of ``e50cc83``, run beside the release run with four threads, failed its mutant check alone (25 of 30, mutant 10's proof at its frame limit), which put the top's ``tool:`` row back in ``signoff/pending`` (``runs/mutant_proofs.rst``). CI passed on ``23f956e`` with the check open under that row (25 of 30, beside another sign-off run) and on ``62d7ad0`` and ``547c676`` alone on the machine with the check passing (26 of 30).
- The four mends were not laid out as an ECO on release 1.3.3's routed top: the parser's change is logic throughout the input unit, so both levels were laid out afresh from the changed RTL.
- Releases 1.0 to 1.3.3 were not rebuilt. The metal-only fix's rules in ``eco/`` were not run at this commit, since they build only at the commits that ``eco/README.rst`` names.
- The design review's cases W4 and W5 were worked from the plan and the RTL; no run measures which short lines the tracker discards (design review W4).

