Integration notes
=================

Svendborg-AOI is delivered as a whole chip in IHP SG13G2: a die of 2,716 um square with 80 pads, the core with its nine SRAMs and the hardened partition ``aoi_tracker``, packaged in an 80-pin QFP. The delivered GDS is ``build/svendborg_aoi/final.gds``. It holds the partition, the kit's seal ring and the fill on every layer. These notes are for the teams that assemble the package and the board, and for the next revision, which keeps this die and package and places its laser driver and photodiode bias in the core's northeast notch.

The figures below were read at commit ee5ac73 from the final layouts in ``build/``: the top as built after commit 2c8c057 took the vias out of the supply bond pads (final DEF sha256 f8c12e3ad869), and the partition as signed off (final DEF sha256 a7908c09b44a). Each paragraph names the run behind its figures. They will be refreshed from the release build.

Package and bonding
-------------------

Each of the 80 pads bonds to one package pin. Pins are numbered counter-clockwise seen from the top, with pin 1 at the north end of the west side, so West n bonds to pin n, South n to pin 20 + n, East n to pin 40 + n and North n to pin 81 - n. The interface manual (Pad list) gives every pad's signal, position, pin, offset along its edge and pad cell. Bond pads are 70 um square on a pitch of about 103.6 um, centred on their pad cells 105 um inside the die edge. ``make pad-list`` compares the manual's tables with the pads of the final DEF (instance, cell, side, order, offset and bond pad) and fails on any difference. It passed on the final layout, 80 pads of 80.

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

The top's whole sign-off run, recorded under ``runs/``, on the build before the bond-pad change, gives 148.3 mW on the workload at the typical corner, of which 71.9 mW is drawn by the pads and 38.7 mW by the partition's own run. The sign-off's power check alone, run on the layout read here, gives the same 109.6 mW for the top without the partition. Scan shift at 50 MHz draws 50.7 mW from the core supply, 25.9 mW of it in the partition, and the pads another 41.7 mW (own shift check on the layout read here).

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

``rst_n``, ``host_ready`` and ``status[3:0]`` are asynchronous and synchronized inside the chip. The board timing sheet gives every signal port with its pad, clock, budget and the setup and hold slack that flat timing of both levels, with extracted parasitics through the pad cells, measured at the slow and fast corners (``make timing-sheet`` on the layout read here, with parasitics from the sign-off's extraction of it, which left the committed sheet unchanged). At the slow corner its worst slacks are 3.938 ns of setup and 0.465 ns of hold on the profile inputs, and 0.907 ns of setup and 6.556 ns of hold on the outputs. Clock insertion from the pad is 2.992 ns for ``clk_core`` and 1.701 ns for ``clk_prof`` at the slow corner, within the specification's 3.5 ns. ``make timing-sheet-pads`` holds the sheet to the pad list's pads and directions.

Scan test
---------

The interface manual (Scan shift) gives the procedure and what shift keeps. Shift is entered with both clocks stopped, by raising ``test_mode`` (North 12, pin 69) and then ``scan_en`` (North 13, pin 68), with ``rst_n`` held high, and the tester then shifts on the ``clk_core`` pad at up to 50 MHz. Four chains run through both levels, with their inputs on ``prof_a[3:0]`` (West 16 to 13, pins 16 to 13) and their outputs on ``out_data[3:0]`` (East 13 to 10, pins 53 to 50). Inputs must be valid from 8.0 ns after a rising edge to 5.0 ns after the next, and outputs are strobed with 8.0 ns of setup and -1.0 ns of hold. The chains hold 1,875, 1,876, 1,876 and 1,875 flops, with 5, 24, 32 and 6 lockup latches, so a full load takes 1,876 shift cycles (own scan shift check on the final netlists read here, every bit out in order). Function mode is resumed through a chip reset with both clocks running. The memory enables are held low in shift, and only the calibration banks keep their contents through shift and that reset. Memory test needs its own access, which this revision does not have, since the SRAM BIST ports are tied off.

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

The partition's LEF and Liberty are the ones that its flow wrote, one corner per session. The top's Liberty is written the same way, one corner per session, from the flow's SDC without its ``set_driving_cell`` lines, since with several corners loaded the fast view would take the slow delays. The SPEF is copied from the sign-off's extraction when that run read the same final DEF, and is otherwise extracted with the kit's rules as one model for every corner. The manifest says which. A trial of ``make views`` on the layouts read here took 19 s for both levels, with the top's SPEF copied from a sign-off extraction of its layout. With the sign-off's folder of the earlier build, the top's SPEF was extracted instead and the top took 25 s.

Known weaknesses
----------------

The first two items stand in ``signoff/pending``, and the top is not signed off until they close (the README's Open items).

- The top's whole sign-off run found 14,748 markers of two pad-via rules (Pad.gR and Pad.kR) in the pad ring. The layout read here was built after the vias were taken out of the supply bond pads, and its DRC was not run for these notes.
- The top's mutants catch 25 of 30 (83%, where 85% is needed). The survivors change no port in function mode or scan shift.
- Two lines of 512 single-column runs two columns apart that share no conductor take 1,027 tracker cycles, 3 over the 1,024-cycle goal, in the RTL of commit d7874d7 that the layouts implement. Rectangular conductors cannot produce such lines after smoothing.
- The design is about 17% over the statement of work's estimate of 31,000 cells.
- The project's own solution of the function-mode drop gives two to three times the sign-off's. On the layout read here, with the same instance powers and the partition's power left out as in the sign-off's check run alone, it gives 5.22 mV on VDD and 10.9 mV on VSS where the sign-off gives 1.70 and 5.20 mV. The cause has not been traced. Both stay within the top's share of 24 mV.
- In the maps of both modes the largest drop lies on the core's east side under the notch, where three of the six core pairs feed the core only through the pad ring.
- The top's timing models leave out the path exceptions that name ``-through`` or ``-to`` points, so they can be tighter than the signed-off timing.
- Memory test has no access in this revision.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run, on the layouts read here
     - Result
   * - ``make pad-list``, and ``make padlist-cases`` with two pads swapped
     - 80 of 80 pads pass, and the case fails on both swapped pads as it must
   * - the sign-off's parasitics, power and ir checks alone (``signoff run --only``, into a folder of their own)
     - pass, with the partition's power left out, since the partition's sign-off run judged an earlier GDS of the same DEF
   * - own scan shift through every chain of both levels
     - pass
   * - own flat timing at both modes and corners, clock insertion and skew, and ``make timing-sheet``
     - pass, sheet unchanged
   * - own IR drop in scan shift at both levels, and ``make ir-maps`` and ``make ir-summary``
     - pass (IR drop summary)
   * - ``make views``
     - 12 files a level with their manifest, and a failure on a missing input
   * - ``make fault-timing-sheet`` and ``make fault-ir-summary``
     - each check fails on its planted fault (two pads swapped in the pad list, shares of 0.01%)

Not run for these notes: the whole sign-off of either level, DRC and LVS of the top as read here, the four-state run after reset, the other planted faults of the own checks, and any analysis of supply sequencing, ESD or the package's own parasitics.
