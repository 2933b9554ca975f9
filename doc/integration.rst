Integration notes
=================

Svendborg-AOI is delivered as the whole chip: the pad ring, the core and the hardened partition ``aoi_tracker`` are laid out here, and the GDS holds the seal ring and fill. These notes are for the team that assembles the package and the board, and for the next revision, which keeps this die and package.

Views
-----

``make signoff`` builds every view from a clean checkout. The results stand under ``build/``, which is not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Chip top
     - Partition
   * - GDS with seal ring and fill
     - ``build/svendborg_aoi/sealed.gds``
     - ``build/aoi_tracker/final.gds`` (merged into the top)
   * - LEF abstract
     - 
     - ``build/aoi_tracker/aoi_tracker.lef``
   * - Liberty per corner
     - 
     - ``build/aoi_tracker/aoi_tracker_{slow,typ,fast}.lib``
   * - netlist after routing
     - ``build/svendborg_aoi/final.v``
     - ``build/aoi_tracker/final.v``
   * - parasitics per corner
     - ``build/signoff/svendborg_aoi/parasitics/``
     - ``build/signoff/aoi_tracker/parasitics/``
   * - constraints per mode
     - ``constraints/svendborg_aoi_func.sdc``, ``_shift.sdc``
     - ``constraints/aoi_tracker_func.sdc``, ``_shift.sdc``

The partition's timing views are written one corner per session from an SDC without driving cells, so its fast view carries the fast clock-to-output times.

Package and board
-----------------

The pad list in the interface manual is the pin assignment. The six core and four I/O supply pairs must all be bonded, since the grid was sized for IR drop with every supply pad as a source. The six reserved analog pads beside the notch have no connection inside the core and are left unbonded in this revision.

The board timing sheet (``doc/timing_sheet.rst``) gives each signal port's budget at the pin and the slack that flat timing of both levels measured at the slow and fast corners. The profile port is timed against ``clk_prof`` at its pin and the output port against the forwarded ``clk_out`` at its pin, into 10 pF. ``rst_n``, ``host_ready`` and ``status`` are asynchronous.

The northeast notch
-------------------

The northeast square of the core, a third of the core's side, holds no cell, macro, power grid or signal wire. The next revision places the laser driver and the photodiode bias there, with their own supplies from the pads beside the notch (north 16 to 18 and east 16 to 18, reserved here). The core ring steps around the notch, so the notch can take its own ring without cutting this one.

Test
----

Scan uses four chains of about equal length, with inputs on ``prof_a[3:0]`` and outputs on ``out_data[3:0]``, selected by ``test_mode`` and shifted with ``scan_en`` at up to 50 MHz on ``clk_core``. Each chain passes through the partition. The SRAMs are disabled during shift, so their contents survive a scan load and memory test needs its own access, which this revision does not have (the SRAM BIST ports are tied off).
