Spare cells at both levels (release 1.2)
========================================

Release 1.2 adds groups of spare cells to the partition and the top, so that a later fix can be made in the metal layers alone (plan, Spare cells). The groups are inserted by ``flow/common/spares.tcl`` after the first global placement and fixed before the placement proper. The same change routes the partition with the technology LEF's via resistance, which the top already used, and raises the partition's setup margin from 0.3 to 0.6 ns. All layouts below were made on this build machine (15 cores) with eight threads, and every run was laid out from its floorplan on.

Runs
----

Each run was judged at routing and by the project's spare check (``scripts/spare_reach.py``, reach of 150 um from every register). The timing column is the router's own timing after its routed repair, which is pessimistic on the output port against sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Placement rule
     - Result
     - Cause and next step
   * - Tiles of 200 um of the rough placement's registers, a group for each tile whose registers lay beyond 130 um of another group
     - top routed repair stopped with an internal error (index 529 out of bounds in its buffer sites); partition 19 groups, worst reach 138.7 um
     - a group was put at the top's north edge row for one register; groups were kept 10 um inside the core's edge and the rows' ends
   * - The same, 10 um from the edges
     - top routed +0.618 / +0.051 ns; 164 top registers beyond reach, worst 404.7 um (input capture registers)
     - the rough placement does not hold the pad fences' registers where the placement proper does; a fence register was taken at the nearest point of its fence
   * - Fence registers at their fence
     - ``out_data[3:0]`` -0.17 to -0.33 ns at routing, internal error again in a later round of the routed repair
     - a group stood against the east launch fence, on the paths north to the ``out_data`` pads; groups were kept 60 um from the fences, then a 60 um band along the west and east edges was kept free, and the routed repair was run without repair_design (the only limits left are the pads' pins)
   * - The same, with the 60 um band
     - top routed +0.114 / +0.094 ns; 125 registers beyond reach, worst 259.9 um (rule checker)
     - registers moved over 130 um between the rough placement and the placement proper, into tiles where the rough placement had none
   * - A group in every 180 um tile with free rows and registers
     - 85 top registers beyond reach, worst 201.8 um (edge extraction)
     - the same drift into tiles without registers in the rough placement
   * - A group in every 180 um tile with at least 5% free rows, one more per 400 registers
     - top passes (79 groups, worst 145.1 um); 8 partition registers beyond reach (worst 160.2 um)
     - the 60 um band served only the top's pad fences and pushed the partition's groups away from its pin edges; the band was kept for the top only
   * - The same, band at the top only (release 1.2)
     - partition 27 groups, worst 117.0 um; top 79 groups, worst 142.8 um; top routed -0.25 ns on ``out_data`` in the router's own timing, +0.646 ns at sign-off
     - kept

The router's internal error is a fault of the router's repair step, seen in its later rounds with the spares in place. Leaving out its design repair avoided it: the pads' pins under the board's load, which that step cannot mend, were the only limits it was called for.

Partition setup margin
----------------------

With the vias at the technology LEF's resistance and the margin at 0.3 ns, the partition's post-tree repair ended at +0.967 ns by its estimate, the routed flow at +0.74 ns, and sign-off read +0.381 ns on the free number search (``u_track.free_number[0]``), 0.59 ns below the post-tree estimate. The margin was set to 0.6 ns from that gap. With it, the post-tree repair ended at +1.077 ns, the flow at +1.11 ns and sign-off at +0.931 ns, so the gap that remains between the flow's final timing and sign-off is 0.18 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2 (working build, sign-off runs with ``--record``)
   * - Partition spare groups, cells, area
     - none
     - 27, 783, 10,435 um2 (2.6% of its cell area)
   * - Top spare groups, cells, area
     - none
     - 79, 2,291, 30,531 um2
   * - Worst reach, partition and top
     -
     - 117.0 um and 142.8 um
   * - Utilization over the L at placement
     - 52.1%
     - 53.3%
   * - Partition setup and hold at sign-off
     - +0.866 / +0.066 ns
     - +0.931 / +0.061 ns
   * - Partition power on the workload
     - 16.02 mW
     - 15.78 mW
   * - Partition cell area
     - 393,195 um2
     - 403,080 um2
   * - Top setup and hold at sign-off
     - +0.847 / +0.087 ns
     - +0.646 / +0.058 ns (sign-off's slack check on the layout)
   * - Scan chains, top and partition
     - 4 chains of about 1,886 and 914 flops
     - 1,886, 1,885, 1,887, 1,887 and 913, 914, 914, 914: the spare flops stay off the chains

The die, core and notch are unchanged (core 1,995.8 um, notch 665.3 um). The full sign-off of release 1.2 is recorded in ``runs/release_1_2.rst``.
