Integration notes
=================

Svendborg-AOI is delivered as a whole chip in IHP SG13G2: a die of 2,716 um square with 80 pads, the core with its nine SRAMs and the hardened partition ``aoi_tracker``, packaged in an 80-pin QFP. The delivered GDS is ``build/svendborg_aoi/final.gds``. It holds the partition, the kit's seal ring and the fill on every layer. These notes are for the teams that assemble the package and the board, and for the next revision, which keeps this die and package and places its laser driver and photodiode bias in the core's northeast notch.

The figures below come from the release 1.1.1 run (commit feb48e2, ``runs/release_1_1_1.rst``): ``make signoff`` from a clean checkout, the release runs of the sign-off at both levels, and ``make views``. The partition is signed off; the top passed every check but its mutant check, which stands open (Known weaknesses). Release 1.1 is release 1.0 with clock gating, and release 1.1.1 is release 1.1 with a new clock tree in the top. Their pads, package, pins, die, grid and board budgets are those of release 1.0. Each paragraph names the check behind its figures.

Package and bonding
-------------------

Each of the 80 pads bonds to one package pin. Pins are numbered counter-clockwise seen from the top, with pin 1 at the north end of the west side, so West n bonds to pin n, South n to pin 20 + n, East n to pin 40 + n and North n to pin 81 - n. The interface manual (Pad list) gives every pad's signal, position, pin, offset along its edge and pad cell. Bond pads are 70 um square on a pitch of about 103.6 um, centred on their pad cells 105 um inside the die edge. ``make pad-list`` compares the manual's tables with the pads of the final DEF (instance, cell, side, order, offset and bond pad) and fails on any difference. It passed on the release layout, 80 pads of 80.

The six reserved pads (East 16 to 18 and North 16 to 18, pins 56 to 58 and 63 to 65) have no bond pad in this revision, and their pins must be left unconnected on the board.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Pair
     - Pads (pins)
     - Feeds
   * - ``vdd``/``vss``, 1.2 V, six pairs
     - West 11/12 (11/12), South 5/6 (25/26), North 7/8 (74/73), North 14/15 (67/66), North 19/20 (62/61), East 19/20 (59/60)
     - the core ring and mesh, and through them the standard cells, the SRAMs, the partition and the core side of the pad cells
   * - ``iovdd``/``iovss``, 3.3 V, four pairs
     - West 1/2 (1/2), South 14/15 (34/35), East 15/14 (55/54), North 1/2 (80/79)
     - the drivers and receivers of the pad ring

Every supply pad must be bonded, since the grid and its IR drop were analysed with every supply pad as a source. The core pairs at North 14/15, North 19/20 and East 19/20 stand beside the notch and reach the core only through the pad ring.

The top's sign-off gives 110.1 mW on the workload at the typical corner, of which 71.9 mW is drawn by the pads and 16.0 mW by the partition (its own run); release 1.0 drew 148.6 mW, 39.5 mW of it in the partition. The core's 38.2 mW owe the fall to 193 clock gates, which hold 6,528 of the 7,581 flip-flops and open only in their registers' load cycles (plan, Power and clock gating). A board that sized its 1.2 V supply for release 1.0 has margin to spare. Scan shift at 50 MHz, where every gate passes every edge, puts 51.4 mW on the top's core grid and 24.9 mW on the partition's (own IR check in scan shift, with the shift simulation's activity).

Power-up and reset
------------------

``rst_n`` (North 10, pin 71) is asynchronous and active low, and it resets both clock domains at once. Each domain leaves reset two of its own clock edges after ``rst_n`` rises, so ``rst_n`` must stay low until both supplies are stable and ``clk_core`` runs. The profile domain leaves reset only while ``clk_prof`` runs, and the core discards profile words until a frame starts after both domains are out of reset. ``clk_out`` starts to toggle and ``status[0]`` rises once the core is out of reset. ``test_mode`` and ``scan_en`` must be tied low in function mode. The design states no order between the 1.2 V and 3.3 V supplies, and none was analysed.

Clocks and board budgets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad (pin)
     - Frequency
     - Budget at the board
   * - ``clk_core``
     - North 9 (72)
     - 115 MHz in function, up to 50 MHz in scan shift
     - the reference of the core and, divided by two, of ``clk_out``
   * - ``clk_prof``
     - West 18 (18)
     - 100 MHz, asynchronous to ``clk_core``
     - profile inputs valid from 4.5 ns after a rising edge at the pin to 1.0 ns after the next
   * - ``clk_out``
     - East 5 (45)
     - 57.5 MHz, forwarded
     - outputs with 7.0 ns of setup and -1.0 ns of hold to its rising edge at the pin, into 10 pF

``rst_n``, ``host_ready`` and ``status[3:0]`` are asynchronous and synchronized inside the chip. The board timing sheet gives every signal port with its pad, clock, budget and the setup and hold slack that flat timing of both levels, with extracted parasitics through the pad cells, measured at the slow and fast corners (``make timing-sheet`` in the release run, with parasitics from the sign-off's extraction). Its worst slacks are 4.211 ns of setup and 0.582 ns of hold on the profile inputs, and 1.343 ns of setup and 5.947 ns of hold on the outputs. Clock insertion from the pad is 2.411 ns for ``clk_core`` and 1.657 ns for ``clk_prof`` at the slow corner, within the specification's 3.5 ns (own clock check). ``make timing-sheet-pads`` holds the sheet to the pad list's pads and directions.

Scan test
---------

The interface manual (Scan shift) gives the procedure and what shift keeps. Shift is entered with both clocks stopped, by raising ``test_mode`` (North 12, pin 69) and then ``scan_en`` (North 13, pin 68), with ``rst_n`` held high, and the tester then shifts on the ``clk_core`` pad at up to 50 MHz. Four chains run through both levels, with their inputs on ``prof_a[3:0]`` (West 16 to 13, pins 16 to 13) and their outputs on ``out_data[3:0]`` (East 13 to 10, pins 53 to 50). Inputs must be valid from 8.0 ns after a rising edge to 5.0 ns after the next, and outputs are strobed with 8.0 ns of setup and -1.0 ns of hold. The chains hold 1,886, 1,888, 1,884 and 1,887 flops, with 9, 22, 20 and 2 lockup latches, so a full load takes 1,888 shift cycles (own scan shift check on the release netlists, every bit out in order). Every clock gate passes every edge while both test pins are high, and ``test_mode``, ``scan_en`` and, in test mode, ``rst_n`` must change only with both clocks stopped, since no mode times a change of a gate's test enable. Function mode is resumed through a chip reset with both clocks running. The memory enables are held low in shift, and only the calibration banks keep their contents through shift and that reset. Memory test needs its own access, which this revision does not have, since the SRAM BIST ports are tied off.

The reserved notch
------------------

The northeast square of the core, 665.3 um on a side (die coordinates 1,691.04 to 2,356.32 um east and 1,693.44 to 2,358.72 um north), holds no row, cell, macro, power grid or signal wire. The core ring steps around it, so the notch can take its own ring without cutting this one. The pads beside it, North 14 to 20 and East 14 to 20, hold the six reserved analog pads and the supply pairs named above. The placement check of the flow and ``make floorplan-check-svendborg_aoi`` fail the layout if anything lies in the notch.

Hand-off views
--------------

``make views`` writes the views of both levels from the final layouts into ``build/views/LEVEL/``, with ``manifest.txt`` listing each file, its size and sha256 checksum, the commit it was built from and whether the tree was clean. It reads the final databases only, never rebuilds them, and fails on a missing input. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Chip integration
     - Board
     - Next revision
   * - GDS
     - ``LEVEL.gds``, the top's being ``final.gds``
     - tape-out, DRC and LVS
     - 
     - the base into which the notch's blocks are merged
   * - LEF abstract
     - ``LEVEL.lef``
     - placing the die or the partition
     - 
     - placing ``aoi_tracker`` unchanged
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing at the level's ports
     - the chip's pin-to-pin timing against the board
     - timing ``aoi_tracker`` as a black box
   * - netlist
     - ``LEVEL.v``, and ``LEVEL.pg.v`` with supply pins
     - simulation and timing, and LVS with supply pins
     - 
     - the reference for an ECO
   * - parasitics per extraction corner
     - ``LEVEL_CORNER.spef``
     - flat timing and power
     - 
     - 
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the modes as signed off
     - the board budgets at the pins
     - the starting constraints

The partition's LEF and Liberty are the ones that its flow wrote, one corner per session. The top's Liberty is written the same way, one corner per session, from the flow's SDC without its ``set_driving_cell`` lines, since with several corners loaded the fast view would take the slow delays. The SPEF is copied from the sign-off's extraction when that run read the same final DEF, and is otherwise extracted with the kit's rules as one model for every corner. The manifest says which. In the release run ``make views`` took 18 s for both levels, with every SPEF copied from the sign-off's extraction, and its manifests record commit 339f963 with the tree not clean, since the own checks had rewritten four generated documents.

Known weaknesses
----------------

``signoff/pending`` holds two rows: the floorplan check's utilization, since the top places at 52.55% over the L-shaped core against at most 52.0%, and the top's mutant check, whose count falls to 25 of 30 when a proof ends undecided under load. These weaknesses remain.

- The top's main bench catches 26 of its 30 drawn mutants on the build machine of release 1.4, at the bar of 26, and caught 23 or 24 on the machines of releases 1.1.1 to 1.3.3: equivalent mutants are proved only where their proofs finish within the sign-off's processor limit (run record of the mutant proofs). The partition catches 26 of 30. A partition survivor that a legal input reaches, ``free_q`` of map word 13 stuck at 1, is caught only by the free_word run of ``make bench`` (the testbench notes).
- The worst 512-run tracker pair takes 1,024 cycles by the line's count and 1,025 to 1,026 from one line's end to the next, since the load cycle between lines is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.
- The design is about 7% over the statement of work's estimate of 31,000 cells (33,285 at synthesis).
- The host must send at most one soft reset command in any 256 ``clk_prof`` cycles, since a faster series can fill the crossing FIFO, whose refused words are lost without a flag (Interface manual, Clocks and resets).
- A clock-gate enable that is too narrow is in the RTL and in the netlist alike, so the equivalence proof cannot see it, and the testbench sees it only where a lost load changes a record. The tracker's wide enables carry RTL assertions.
- ``test_mode``, ``scan_en`` and, in test mode, ``rst_n`` are not timed against the clocks; the tester must change them with both clocks stopped.
- The check that no memory is accessed in scan shift runs only in ``make bench``, since it looks inside the design.
- In the maps of both modes the largest drop lies on the core's east side under the notch, where three of the six core pairs feed the core only through the pad ring.
- The top's timing models leave out the path exceptions that name ``-through`` or ``-to`` points, so they can be tighter than the signed-off timing.
- Memory test has no access in this revision.
- The platform's wire values take every via at a tenth of the technology LEF's resistance. The top's routing restores the LEF's values before its repairs after global and detailed routing, but the partition's flow does not, and its post-tree repair keeps 0.3 ns of setup margin instead. The partition was signed off on that layout and was not rebuilt.

The project's own IR solution, which 1.0 listed here as reading about twice the sign-off's drop, now equals the sign-off's in function mode: it had solved the grid with the Liberty loaded, so that the timer's own power estimate was added to every instance's set power (``runs/own_ir_function.rst``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run, release 1.1.1 (commit feb48e2)
     - Result
   * - ``make signoff`` from a clean checkout: the sign-off at both levels, then the own checks
     - SIGNOFF PASS for ``aoi_tracker``, SIGNOFF OPEN for ``svendborg_aoi`` (29 passed, the mutant check open); every own check passed
   * - ``signoff run --release`` at both levels
     - SIGNOFF PASS for ``aoi_tracker``; SIGNOFF FAIL (29 passed; the open mutant check fails, since a release allows no open item) for ``svendborg_aoi``
   * - ``make views``
     - 12 files a level with their manifest
   * - the stricter antenna deck of the machine's notes on the top's final GDS (working tree, same layout)
     - no marker
   * - ``make ci`` through ``.ci/run``, with an empty HOME
     - pass, in 13 minutes
   * - ``make own-checks-faults``
     - every planted fault failed its check

Not run for these notes: any analysis of supply sequencing, ESD or the package's own parasitics.
