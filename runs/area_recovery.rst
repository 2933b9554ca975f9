Area recovery (release 1.3)
===========================

Release 1.2 placed at 53.3% over the L-shaped core, with its 106 spare groups (41,000 um2) on the outline that release 1.1.1 had filled to 52.1%. The next revision keeps the die and package, so the outline stays and the area has to come out of the logic. Release 1.3 recovers 27,200 um2 of placed cells and places at 52.51%, which misses the statement of work's 52.0% by 0.51 points, about 18,100 um2. The miss stands as an open item of the floorplan check in ``signoff/pending``.

All layouts below were made on this build machine (15 cores of an Intel Xeon at 2.00 GHz) at five to eight threads, each from its floorplan on. The area tables come from ``make area-table`` (``scripts/area_table.py``), which classes every standard cell by where it came from: the synthesized registers, clock gates and logic (the logic by the unit whose registers it feeds), or the stage and the repair that added it, by the names that the repairs give their cells. Fill, decap, pads and the pad ring's cells are left out, SRAMs and the partition's block too. The router's slack below is its own timing after its routed repair, which reads the top's output ports about 0.45 ns worse than sign-off.

Where the area goes
-------------------

The full tables by class and stage are ``runs/area_tables/release_1_2_aoi_tracker.rst`` and ``release_1_2_svendborg_aoi.rst`` (release 1.2's build, commit ``3995fab``), and ``release_1_3_aoi_tracker.rst`` and ``release_1_3_svendborg_aoi.rst`` (release 1.3's sources, commit ``a17a341``). The main classes at placement, after its repairs, in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - scan flip-flops
     - 232,158
     - 231,202
     - 247,120
     - 231,641
   * - logic, by unit of the registers it feeds
     - 106,611
     - 104,854
     - 115,838
     - 111,473
   * - buffers of the placement's repairs (timing-driven placement and design repair)
     - 27,111
     - 26,966
     - 22,843
     - 22,764
   * - spare groups
     - 10,435
     - 10,435
     - 30,531
     - 28,599
   * - tie cells
     - 6,779
     - 4,456
     - 6,532
     - 4,928
   * - clock gates and lockup latches
     - 2,221
     - 2,221
     - 5,242
     - 6,009
   * - cells of the floorplan's timing repair, and scan multiplexers
     - 539
     - 920
     - 1,564
     - 1,753
   * - total at placement
     - 385,852
     - 381,053
     - 429,670
     - 407,224
   * - total at routing (every cell but fill and decap)
     - 403,080
     - 401,215
     - 446,210
     - 430,263

Scan flip-flops are 59% of release 1.2's placed cells, logic 27%, the spares 5% and the placement's buffers 6%. The clock tree (12,000 um2 in the top and 15,000 in the partition), hold repair (4,800 and 3,000 um2) and the routed repairs come after placement and count only in the routed figure.

Causes examined
---------------

- **Logic mapped for delay.** None found. A synthesis of each level at a 12 ns and at a 20 ns clock gave the same area as at 8.695 ns within 0.2%, and synthesis with an area goal gave the same netlist. Synthesis already builds the logic for area where the clock leaves time. Its highest effort gave 2,900 um2 less in the partition and 1,500 um2 less in the top at placement, with the router's slack unchanged, and release 1.3 uses it.
- **Design repair beyond the kit's limits.** Little. In release 1.2's routed netlists the repairs' buffers (3,202 in the top, 3,387 in the partition, 48,600 um2) serve mostly nets of more than eight loads, the library's fanout limit. A tree for each such net needs at least 2,416 and 2,225 buffers, so about 1,950 buffers, some 14,000 um2, go beyond the count that the limit calls for, and these are on nets that repair also buffers for slew, capacitance or timing. The scan enables (3,890 and 3,656 loads) and the resets (3,664 loads in the partition) take 2,500 buffers, 18,500 um2, between them, 22 to 37% over the least tree. The top's capacitance margin of 40% (the extraction reads long nets 1.4 to 1.6 times the estimate) cost only 500 um2: a run at 20% placed 429,215 against 429,670 um2.
- **Upsizing.** None of note. Resizing grew the synthesized logic by 1,346 um2 in the partition and 129 um2 in the top at placement; apart from the scan swap, the cells that placement upsized add under 1,500 um2 at both levels.
- **Hold buffers.** Not examined further. They come after placement, 7,900 um2 at both levels at routing in release 1.2 and 8,000 um2 in release 1.3.
- **Logic that the RTL repeats.** Found. Synthesis keeps every register by name, so registers that held a constant or always equalled another one were built. A synthesis with a free register policy, which is not used for the release since the sign-off pairs registers by name, listed 106 such register bits in the top and 15 in the partition. Release 1.3's RTL removes them and 137 more of lane B that had lane A's inputs: 243 registers and nine clock gates in the top, 15 registers in the partition (plan, Size; design review A1 to A9).
- **Tie cells.** Found. The router's repair gives every tied macro input a tie cell of its own: 930 tie cells in the partition and 702 in the top drove one SRAM pin each, 11,800 um2. Of these, the write masks and the read ports' unused write data and masks (544 pins) now follow the inverted shift hold-off, which is static in function. The test inputs stay tied, since a driven test input would be an endpoint without a timing check.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 12 20

   * - Change
     - Partition placed, um2
     - Top placed, um2
     - Utilization
     - Router slack, partition / top
     - Outcome
   * - release 1.2
     - 385,852
     - 429,670
     - 53.28%
     - +1.06 / +0.17 ns
     - 
   * - placement keeps none of its timing-driven repairs (``GPL_KEEP_OVERFLOW`` 0)
     - 381,104
     - 432,274
     - 53.22%
     - +0.78 / +0.81 ns
     - not taken: the design repair after it buffers the same nets (2,381 and 2,817 buffers), and the routed areas came out 240 um2 lower and 4,700 um2 higher
   * - macro tie cells shared, eight pins each
     - 386,482
     - 430,635
     - 53.33%
     - +1.06 / +0.17 ns
     - reverted: the placement's design repair split every shared tie again (810 added in the partition, with runs of two, four or eight pins alike)
   * - the router's repairs spend slack for area
     - 383,856
     - 430,769
     - 53.25%
     - +0.64 / +0.17 ns
     - not taken: 900 um2 for 0.4 ns of the partition's slack, and 4,600 um2 more at routing
   * - the same, with a lower price of speed
     - 384,034
     - 429,973
     - 53.22%
     - +0.56 / +0.21 ns
     - not taken: 1,500 um2 for 0.5 ns
   * - synthesis buffers removed at the floorplan (``REMOVE_ABC_BUFFERS``)
     - 387,881
     - 431,532
     - 53.39%
     - +1.03 / +0.29 ns
     - not taken: 3,900 um2 more
   * - top's capacitance margin 20% in place of 40%
     - 385,852
     - 429,215
     - 53.27%
     - +1.09 / +0.42 ns
     - not taken: 500 um2, against the margin's measured reason
   * - synthesis at high effort
     - 384,050
     - 429,267
     - 53.22%
     - +1.05 / +0.31 ns
     - superseded by the highest effort
   * - synthesis at its highest effort
     - 382,956
     - 428,169
     - 53.16%
     - +1.05 / +0.28 ns
     - taken
   * - and the SRAMs' masks and read-port inputs on the write enables and the write data
     - 380,407
     - 426,800
     - 53.05%
     - +0.47 / +0.18 ns
     - changed: the masks toggled with every write, and the partition's power rose by 1.05 mW (macro power 7.90 to 8.95 mW)
   * - and the registers that the RTL repeated
     - 380,166
     - 405,350
     - 52.43%
     - +1.02 / +0.34 ns
     - taken; a first run with the partition's window channel sized from the smaller netlist lost a row and put the output queue's SRAM 37.8 um from the partition, so the channel of release 1.2 is kept
   * - with the masks and read-port inputs on the inverted shift hold-off in place of the write enables (release 1.3)
     - 381,053
     - 407,224
     - 52.51%
     - +1.11 / +0.34 ns
     - taken; the 1,900 um2 over the run before are within the spread of these layouts (the top's lockup latches alone moved by 1,200 um2 with the chains)

The runs differ at the partition's reset input, whose recovery path through the reset's buffer tree is the partition's worst in the router's timing (+0.47 to +1.09 ns); the layout of release 1.3 gives +1.11 ns there.

Result
------

Release 1.3 places at 52.51% (788,277 um2 of cells and 1,071,035 um2 of SRAM over 3,540,779 um2), against 53.28% for release 1.2. Routed, with every cell but fill and decap, it fills 53.73% against 54.23%. Of the 27,245 um2 recovered at placement, 16,400 um2 are scan flip-flops (15,500 um2 in the top), 6,100 um2 logic, 3,900 um2 tie cells and 1,900 um2 the five spare groups that the same placement rule gives fewer in the top, since the top's tiles hold fewer registers. The spare rule and its mix are those of release 1.2, but its reach is not: in release 1.3's top, 30 registers lie beyond 150 um of a group (worst 187.7 um, the rule checker's line-end records), which the spare check found in the release runs (``runs/release_1_3.rst``). The spare check was not run on the working layouts of this record, which is how the miss got through to the release.

The remaining 18,100 um2 would have to come from the scan flip-flops and logic that the function needs, or from the spares, which stay. The repairs' buffers over the least trees (about 14,000 um2) are the largest share left that the function does not fix, and the router gave no setting that took them out: every attempt on them came out within 2,000 um2 of release 1.2 or above it. The miss stands in ``signoff/pending`` with its figure and cause.

Cells at synthesis against the estimate of 31,000: 16,217 in the partition and 16,901 in the top, 33,118 in all, about 7% over (release 1.2: 16,883 and 17,788, 34,671, about 12% over). These are the synthesis results' counts, pads and tie cells included; the sign-off's size check gives its own figures in the release record.

Release 1.3.2: spare groups after the placement proper
------------------------------------------------------

Release 1.3.2 keeps release 1.3's logic and adds a second pass of spare groups after the placement proper (plan, Spare cells), so that every register of the top has a group within reach again. In a working build at commit ``ff42b5e`` it added six groups to the top, 2,318 um2, and none to the partition, whose final DEF is the same as release 1.3's. The top's table is ``runs/area_tables/release_1_3_2_svendborg_aoi.rst``.

.. list-table:: Top, release 1.3 and 1.3.2 (working builds, um2)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.2
   * - spare groups, worst reach on the final layout
     - 74, 187.7 um
     - 80, 139.3 um
   * - placed cells, after the placement's repairs
     - 407,224
     - 409,543
   * - routed cells, every cell but fill and decap
     - 430,263
     - 430,160
   * - utilization at placement over the L
     - 52.51%
     - 52.58%
   * - utilization routed over the L
     - 53.73%
     - 53.73%

The routed top came out 103 um2 smaller than release 1.3's in spite of the new groups, since the repairs after placement added less. Utilization at placement misses the 52.0% bound by 0.58 points, about 20,500 um2, and the open item in ``signoff/pending`` gives the new figure.

Release 1.4: calibration write registers off the reset
------------------------------------------------------

Release 1.4 changes the input unit, the output port and the lanes (``runs/release_1_4.rst``). The parser gained a few cells, and the 70 registers of the two lanes' calibration writes lost their reset, which maps them to smaller flip-flops. In a working build at commit ``e50cc83`` the top placed at 52.55% over the L and routed at 427,621 um2, 2,539 um2 less than release 1.3.2, with 80 spare groups and the worst reach at 135.9 um (``runs/area_tables/release_1_4_svendborg_aoi.rst``). The partition's netlist and layout are those of release 1.3.2. Utilization at placement still misses the 52.0% bound, and the open item in ``signoff/pending`` gives the new figure.
