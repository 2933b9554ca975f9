Tracker window size
===================

The first synthesis of the whole RTL, at the planned window of four entries, gave 19,674 partition cells and 17,546 top cells, 37,220 in all, against the statement of work's estimate of about 31,000. The window is the plan's sizing parameter, accepted from two to six, so the partition was synthesized alone at each size with one generic flow (Yosys with the slow library), and the model's table of extreme line pairs (``model/tracker_extremes.py``) was run with its window set to the same size.

.. list-table::
   :header-rows: 1

   * - Window
     - Partition cells
     - 512 continuing 512
     - Worst pair found
   * - 2
     - 16,908
     - 1,026
     - 1,026
   * - 3
     - 17,709
     - 516
     - 898
   * - 4
     - 18,587
     - 516
     - 855
   * - 6
     - 20,518
     - 516
     - 685

A window of two takes two cycles for each continuing run, because the decision finds its covering entry in the window only every other cycle, and misses the 1,024-cycle budget on the most ordinary 512-run line. A window of three is therefore the smallest that keeps the budget, and the design takes it. The testbench's cases were regenerated from the model at that size, all eleven runs and the shift run pass, and the workload's figure is 856 cycles (855 at four). The design stays about 17% over the estimate, which no window size can close.

Not checked: the pairs in the table are those that the model's script builds; a search over random pairs was run at a window of four only.
