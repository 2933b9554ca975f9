Plan
====

Svendborg-AOI checks copper conductors on a printed circuit board against width, height and spacing rules while a laser-triangulation head scans the board. The sensor streams height profiles of up to 2,048 columns a line. The chip calibrates and segments each profile, finds the conductor edges, links the conductors of successive lines into tracks, and reports rule violations and track events to the host as 32-bit records. It is built in IHP SG13G2 at 115 MHz with nine SRAM macros and one hardened partition, and ships in an 80-pin QFP. The ports, frames, registers and records are given in the interface manual. This plan is the specification of the processing, the units, the floorplan and the clocking.

Data flow
---------

Profile words enter on ``clk_prof``, cross into ``clk_core`` through an asynchronous FIFO and are processed at two columns a core cycle. Records leave on the forwarded clock ``clk_out``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - Input unit
     - ``aoi_input``
     - top
     - captures profile words, crossing FIFO, frame parsing, line-end tokens, soft reset
   * - Configuration
     - ``aoi_config``
     - top
     - register file, rule-limit sets per line, register reads, counters, status flags
   * - Segmentation lanes
     - ``aoi_seg_lane`` (two)
     - top
     - calibration bank access, offset and gain, smoothing, classification. Lane A takes even columns, lane B odd ones, and lane A's stage flags and threshold copies serve both
   * - Edge extraction
     - ``aoi_edge``
     - top
     - half-height crossings interpolated to 1/16 column, at most two a cycle
   * - Run builder
     - ``aoi_run_builder``
     - partition
     - pairs edges into runs and writes the run list, bank choice and overrun
   * - Tracker
     - ``aoi_track``
     - partition
     - matches the runs of a line against the previous line's, track numbers, track events
   * - Rule checker
     - ``aoi_rules``
     - top
     - width, height and gap tests, record formatting, the record buffer
   * - Output queue
     - ``aoi_outq``
     - top
     - 512-entry queue with drops by class
   * - Output port
     - ``aoi_outport``
     - top
     - two beats a record on ``clk_out``, ``host_ready``
   * - Clocks and resets
     - ``aoi_clkrst``
     - top
     - reset synchronizers, soft reset, test clock mux, ``clk_out`` divider

The front pipeline, from the FIFO's read side to the run builder, moves every cycle and never stalls. The frame parser reads a word in every cycle in which the FIFO holds one, whatever the frames' lengths: a header closes the open frame and is taken in the same cycle, so a line's end slot can also carry the next line's start, a register read or an input error. A complete line ends by its count, and its end slot follows its last data word in the next cycle, with the next word or alone. In a slot that carries both, every stage finishes the old line with its old state and then takes the header, and an end with no column in it gives no column. A cut frame and a bad header can meet in one slot, so ``INPUT_ERRORS`` adds up to two a cycle. Only a soft reset command and the headers behind it wait in the FIFO. The command waits until the register writes and calibration loads ahead of it have left the front pipeline, at most 12 cycles, is then read, and holds the core in reset for four cycles, during which headers wait. The FIFO's read side is reset by the chip reset alone (Clocks and resets in the Interface manual). An empty FIFO gives an invalid slot (a bubble), and every stage passes it on. The smoothing and edge stages keep their neighbor columns across bubbles. Configuration tokens (register write, register read, calibration load) travel in the same slots as line data, so every unit sees them in stream order.

Processing
----------

All arithmetic is on unsigned integers unless stated. Column c of a line holds the sample x\ :sub:`c` (12 bits). L is the number of columns received for the line: ``LINE_LENGTH`` for a complete frame, or twice the data words received for a short one.

Calibration. Column c uses calibration word c, which a calibration load sets to an offset o\ :sub:`c` (12-bit two's complement, -2,048 to 2,047) and a gain g\ :sub:`c` (12 bits, value g/2,048). The calibrated height is

  s = x + o, taken as 0 where negative; h = min(4095, floor(s * g / 2048)).

The banks are not cleared by any reset, so the host loads every column that it uses before the first line.

Smoothing. y\ :sub:`c` = floor((h\ :sub:`c-1` + 2 h\ :sub:`c` + h\ :sub:`c+1`) / 4), with h\ :sub:`-1` = h\ :sub:`0` and h\ :sub:`L` = h\ :sub:`L-1`. A line header clears the neighbor columns, so no column of one line reaches another.

Classification. With T\ :sub:`low` = ``THR_LOW`` and T\ :sub:`high` = ``THR_HIGH``, column c is top if y\ :sub:`c` >= T\ :sub:`high`, else substrate if y\ :sub:`c` < T\ :sub:`low`, else sidewall. The half-height level is M = floor((T\ :sub:`low` + T\ :sub:`high`) / 2).

Runs. A run is a maximal range of columns a to b with y\ :sub:`c` >= M for every c in it. Its edges, in 1/16 column, are

- left: 0 if a = 0 (cut), else 16 (a-1) + floor(16 (M - y\ :sub:`a-1`) / (y\ :sub:`a` - y\ :sub:`a-1`)), which lies in 16 (a-1) to 16 a;
- right: 16 (L-1) if b = L-1 (cut), else 16 b + floor(16 (y\ :sub:`b` - M) / (y\ :sub:`b` - y\ :sub:`b+1`)), which lies in 16 b to 16 b + 15.

Its height sum is the sum of y\ :sub:`c` over its top columns, and its count the number of its top columns. A run with no top column is discarded, since it never reached the conductor level. At most 512 runs a line are kept. Later runs of an accepted line that have a top column are discarded and counted in ``RUN_OVERFLOW``. Width and gap are measured along the profile line, so a conductor that crosses the line at an angle reads wider by the inverse cosine of that angle, and two conductors parallel to the line are never neighbors in one line.

Rules. For each kept run in column order, with width w = right - left and gap = left - (right of the kept run before it in the line):

- width fails if w < ``WIDTH_MIN`` or w > ``WIDTH_MAX``, tested only when neither edge is cut;
- height fails if sum < ``HEIGHT_MIN`` x count or sum > ``HEIGHT_MAX`` x count, which compares the mean height with the limits without a divider;
- gap fails if gap < ``GAP_MIN``, tested for every kept run but the first of its line.

The cut flags belong to the stored runs: a run is cut on the left when it starts at column 0 and on the right when it ends at column L-1, and a discarded run passes its flag to no other run.

A run with any failure gives one violation record. The limits used for a line are those written before its header in the stream.

Run list
--------

The run lists are two single-port 512x64 macros used in ping-pong. A run is stored as left edge [63:49], right edge [48:34], height sum [33:11] and count minus one [10:0]. The largest run, 2,048 top columns at 4,095, has a sum of 8,386,560, which needs the 23 bits, and its count of 2,048 fits as 2,047. Only the first run of a line can be cut on the left and only the last on the right, so the run builder keeps two cut flags and the run count for each bank beside the macro.

Accepted lines alternate between the banks. At a line header the run builder takes the next bank, and if the tracker has not yet released it, the whole line is discarded as an overrun. The tracker releases a bank when it finishes that bank's line. At the sensor's full rate a 2,048-column line lasts 1,178 core cycles, so a tracker whose count stays within 1,024 cycles, and which takes at most 1,026 cycles from one line's end to the next (Tracker), never causes an overrun on full-length lines. Short lines after a dense line can, and are then discarded whole rather than overwriting runs that are still being read.

Tracker
-------

The track state holds two lists of up to 512 entries in column order, one for the line being read and one for the line being written. An entry holds the track number [31:22], the left edge rounded down to a whole column [21:11] and the right edge rounded up to a whole column [10:0]. List position i is stored in macro i mod 2 at address 256 p + floor(i / 2), where p is the list's half. The tracker reads two entries a cycle, one through each macro's read port, and writes one a cycle, alternating between the macros.

For a run C of the line being tracked, lw = floor(left / 16) and rw = ceil(right / 16). A previous entry P overlaps C if P.left <= C.rw and C.lw <= P.right.

The tracker is a cycle-by-cycle machine with a window of W previous entries (W = 3, see Size). The reference model implements the same machine, and the line boundary below defines the cycles that a line's count includes.

State at the start of a cycle:

- WIN: up to W previous entries in list order, each with the flags claimed (continued by a current run) and merged (with the surviving number ``into``).
- STG: up to six previous entries that have been read but have not entered the window.
- Previous-list reads in flight, each arriving in STG two cycles after it is issued, and rd, the number of entries requested. np is the previous list's length.
- CQ: up to three current runs that have been read, in order, with their reads in flight arriving two cycles after issue. nc is the line's run count and j the number decided.
- carry: for a run whose overlaps exceed the window, the lowest unclaimed number so far (``cmin``, may be empty), whether any entry overlapped, and the lowest number among them (``omin``).
- the free map of 1,024 track numbers, which changes within a line only by allocation.

An entry is finished when j = nc, or when CQ holds C[j] and entry.right < C[j].lw. Finished entries form a prefix of WIN, because the entries' right edges increase along the list. An entry is pending when it is merged, or when it is neither claimed nor merged; a pending entry leaves with a record (merge or close).

In each cycle, all on the state at the start of the cycle:

1. Head port. Among the finished prefix of WIN, every claimed entry ahead of the first pending one is dropped with no record, and the first pending entry leaves with its record: close (track, width = right - left) if unclaimed, merge (track, into) if merged. If the prefix holds no pending entry, all of it is dropped.
2. Decision port. If j < nc and C[j] is in CQ:

   a. Decide, if the window covers C[j], that is, if WIN holds an entry with left > C[j].rw, or if all np entries have been requested and none is in flight or in STG. O is the set of window entries that overlap C[j], and U those of O that are neither claimed nor merged. Let the candidates be the numbers of U and carry ``cmin``. Note that the covering entry must itself be in the window, so a run that overlaps W entries needs a fold for the last of them.

      - With candidates, C[j] continues the lowest candidate t. Every entry of U is claimed, and every entry of U other than t is marked merged into t. If ``cmin`` is not empty and not t, the decision gives the record merge (``cmin``, into t).
      - Without candidates but with an overlap (O or the carry), C[j] opens the lowest free number n as a split child, with the record split (n, parent = the lowest number in O and ``omin``).
      - Otherwise C[j] opens the lowest free number n, with the record open (n, C[j].lw).

      The run leaves on ``run_*`` with its number, its entry (number, lw, rw) is written to the new list, j increases, and the carry is emptied.
   b. Fold, if the window does not cover C[j], holds W entries, and none of them is finished. Every window entry then overlaps C[j], and the head entry h leaves the window. Its own pending record, if it is merged, leaves on the head port, which is otherwise idle in this cycle. If h is neither claimed nor merged, it joins the carry: it becomes ``cmin`` if that is empty, and otherwise the higher of h and ``cmin`` gives the record merge (higher, into lower) on the decision port and the lower stays as ``cmin``. In every case ``omin`` takes h's number into account.
   c. Otherwise the decision waits.

   The tracker gives at most one track record a cycle: a decision that would give a record waits in a cycle in which the head port gives one. A fold never gives two, since a merged head entry gives its record on the head port and does not join the carry.
3. Refill. After the cycle's departures, up to two entries move from STG into WIN while it has room. Entries that are read ahead for the next line stay in STG until its load cycle.
4. Reads. A previous-list read of two entries (one if only one remains) is issued when rd < np and STG, after this cycle's refill, and the reads in flight hold at most two entries. A run-list read is issued when runs remain and CQ, after this cycle's decision, and its reads in flight hold at most two runs. A read issued in cycle c is in flight in cycle c+1 and in STG or CQ in cycle c+2.

The line is done at the start of the first cycle in which j = nc, rd = np, and no previous entry of the line is in flight, in STG, in WIN or in the carry. In this cycle (the done cycle, t below) the tracker releases the bank and reports ``trk_line_end``. The release is registered, so a header finds the bank free from cycle t + 1 on.

Read-ahead. The next accepted line is read while the current line finishes. Its previous list is the list that the current line writes, so its length np' is the current line's nc, and its nc' runs are in the other bank. Its requests are counted apart from rd, in rd' and in a run count of its own, and at its load np', nc' and rd' become np, nc and rd. Steps 2 to 4 and the done test concern the current line's reads and entries only. Each of the two read streams moves to the next line, once that line's bank is full, in the cycle after the current line has stopped using it:

- run-list reads, after a cycle that starts with all nc runs of the current line requested;
- previous-list reads, after a cycle in which all np entries of the current line have been requested, none is in flight and STG is empty after the refill.

The run builder shows a bank full from the second cycle after it closes the bank's line, which is after the write of the line's last run, and b below is the first such cycle. Without a current line both streams move in cycle b + 1. Read-ahead issues reads by the rules of step 4 with np' and rd', and with two limits. The next line's entries stay in STG, and a previous-list read takes only positions that the current line has decided, that is positions below j. A read of two positions waits until both are below j, and a single position is read only when it is the last of the list, so reads stay in pairs that start at even positions. Read-ahead therefore holds at most four entries in STG, and its runs queue in CQ behind the current line's own, which are decided first.

Bypass. An entry is written in the cycle after its decision, and the macro gives undefined data for a read of the address that it writes in the same cycle. Two reads can meet such a write: a read-ahead of position j - 1, and the read of positions 4 and 5 in a load cycle at t when np' is 5 or 6 and the current line decided its last entry in cycle t - 1. In the cycle of such a read the tracker copies the written word into a register of its own, and in the cycle after the macro's word is captured it takes the copy in place of that word. No logic is added between the macro and its capture register. No other read of the list meets a write.

Load. The next line's load cycle is the first cycle in which the current line is done, or there is none, and the read-ahead has reached this state:

- min(np', 2) entries are in STG and rd' >= min(np', 4);
- the first run has been requested, if nc' > 0.

Where np' and nc' are both 0 this state holds at once. In the load cycle the tracker takes the line's run count, cut flags and line number, the entries in STG move into WIN as in step 3, and reads are issued as in step 4. The line has no head port or decision in it. The next cycle is the line's cycle 0. At its start WIN holds entries 0 and 1, STG entries 2 and 3, and entries 4 and 5 are in flight (fewer where np is smaller), whatever the length of the read-ahead. Run 0 is in CQ and at least two runs have been requested. From then on the run-list reads keep two runs requested ahead of the decisions, so they never delay a decision, and the line's decisions and records fall in the same cycles for every length of read-ahead.

Count. The cycle count of a line is the number of cycles from its cycle 0 to its done cycle, and is reported in the line statistics record. The load cycle and any cycle in which the tracker waits for a load are in no line's count. The count therefore depends on the two lists alone. The reference model computes it by running two cycles of read-ahead from the empty state and the load cycle before cycle 0. From one done cycle to the next the tracker takes the later line's count, one cycle for the boundary (the load cycle, which is the earlier line's done cycle when nothing waits) and the waits of the table below. Before the read-ahead the boundary took the same one cycle, the done cycle in which the next line started, and no count included it either.

Free map. The next line's free map is the complement of the numbers in the list that the current line wrote. It is formed in one cycle, the first cycle of the current line with j = nc, in which its last entry, if any, is written. That cycle is at the latest the done cycle, so the lowest free number is ready in cycle 0 of the next line. The numbers that closed or merged in the current line are free from the next line on.

Line boundary. The following table gives the load cycle at each kind of boundary. The previous-list stream moves to the next line in the cycle after the current line's last previous entries enter WIN (after its cycle 0 when they are all in WIN by then), and the load comes two cycles after that at the earliest. A load at t therefore needs them to enter WIN in cycle t - 3 or earlier. Entries that enter WIN in a cycle leave it in a later one, so they enter in cycle t - 2 at the latest.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Load cycle
   * - current line of five runs or more, its last previous entries entering WIN in cycle t - 3 or earlier
     - t
   * - as above, its last previous entries entering WIN in cycle t - 2
     - t + 1
   * - current line of fewer than five runs, whose positions 1 and 3 are decided late for the read-ahead
     - t + 2 at the latest
   * - current line with nc = 0, so the next line has np' = 0 and reads no previous entries
     - t + 2 at the latest, t when the current line gives two close records or more
   * - no current line (the first line after a reset, or the tracker idle)
     - b + 3, b + 2 when np' = 0, b when np' = 0 and nc' = 0
   * - next line's bank found full only in cycle b
     - the later of the above and b + 3 (b + 2 when np' = 0)

A line with nc = 0 and np = 0 is done at the start of its cycle 0, with a count of 0. A line with np = 0 can decide its first run in cycle 0, since the covering test of step 2a finds every entry requested. A line that the run builder discards as an overrun never fills a bank, so no read-ahead or load sees it. The current line's bank is released in its done cycle, and the bank being read ahead stays held until its own line is done, so the overrun rule of the run list is unchanged.

The line-end and statistics records of the current line leave ahead of every record of the next line. The next line decides first in cycle t + 1, and the rule checker delays track records, violation records and line ends by the same number of cycles, so they stay in the tracker's order. The rule checker takes the next line's limits on ``trk_line_end``, and the first run of a line loaded at t is tested against them.

A soft reset resets the tracker and the run builder as the chip reset does. The read-ahead, a pending load, the reads in flight, both lists and the free map are cleared, both banks are released and empty, and the first header after the reset takes bank 0. A line that the reset cuts gives no line-end or statistics record. The first line after it starts with no current line, np = 0 and every number free, as after the chip reset.

In a cycle, the records leave in the order track record, then the violation record of the run decided in that cycle. A previous entry is claimed as soon as a current run continues it or merges it, so a later run that overlaps only claimed entries opens a split child, and a number that closed or merged is never continued.

Worst case for a 512-run line after a 512-run line. The first decision can come in cycle 0, since the read-ahead has filled the window and CQ by then. The tracker decides at most one run a cycle and gives at most one track record a cycle, so a line takes at least the larger of its decisions (with their folds and waits) and its track records. While the runs of one line mostly continue those of the previous one, records are few and the decisions set the count: 512 runs after the same 512 take 513 cycles. The count grows with the records. Where every run of both lines is new or ends, a line gives 1,024 track records and takes 512 + 512 = 1,024 cycles, which meets the goal with no cycle to spare. The testbench's budget run (``make bench-budget``) gives that count for such a pair. Without the read-ahead the same line took 3 + 512 + 512 = 1,027 cycles, because both lists took two cycles to read and a cycle to enter the window after the line's start. Such a line follows a 512-run line, so its load comes at t + 1 at the latest, and the tracker takes 1,025 to 1,026 cycles (1,024 + 1, plus one where the load waits) from one done cycle to the next. Read as a line period rather than a count, the goal is missed by one to two cycles for this pair. The sensor delivers a full-length line every 1,178 cycles at the most, so the period causes no overrun.

That case needs 1,024 distinct runs in two lines of 2,048 columns, that is single-column runs two columns apart in both lines. The three-tap smoothing turns rectangular conductors two columns apart into a flat profile, so with conductors of any height and the reset thresholds the densest pitch is three columns. The model's table of extreme line pairs (``python3 model/tracker_extremes.py``, with the read-ahead) gives the following counts. Every pair has np > 0, so each count is 3 less than the same machine gave without read-ahead.

.. list-table::
   :header-rows: 1

   * - Previous line
     - Current line
     - Cycles
   * - 512 runs of 2 columns at a 4-column pitch
     - the same 512 runs
     - 513
   * - 512 runs at a 3-column pitch
     - one run over all of them
     - 514
   * - 512 runs of 2 columns at a 4-column pitch
     - 256 runs, each over two of them
     - 513
   * - 341 runs from column 1,025 that all close
     - 341 new runs left of them
     - 682
   * - 170 runs from column 1,537 that all close
     - 512 new runs left of them
     - 682
   * - 512 runs of 2 columns at a 4-column pitch
     - 128 runs, each over four of them
     - 641
   * - 512 runs at a 3-column pitch
     - 512 runs of 2 columns at a 4-column pitch
     - 895
   * - 512 runs at a 3-column pitch
     - 341 runs of 4 columns at a 6-column pitch
     - 853

Profiles held within a few codes of the half level, with ``THR_LOW`` equal to ``THR_HIGH``, can still give runs two columns apart, and two such lines that share no conductor take the full 1,024 cycles. Such a line still ends within the 1,178-cycle line period, so no overrun follows at full-length lines. The workload's largest count, ``FIGURE line_cycles``, is held to 1,024 by the specification's goal.

Track numbers are 10 bits with a 1,024-number free map. At a line's start at most 512 numbers are in use (the previous list), and the line allocates at most 512, so a number is always free. A number is never reused in the line in which it ended.

Size
----

The statement of work estimates about 31,000 standard cells. The first synthesis of the whole RTL, with the window at the planned four entries and registers kept by name, gave 19,674 cells in the partition and 17,546 in the top, 37,220 in all, before scan. Nearly half of the partition's 3,674 registers are the two 1,024-bit track-number maps, which the plan's numbering rule needs.

The window size W is the plan's sizing parameter. A trial synthesis of the partition alone at each size (Yosys with the slow library, the same generic flow for all, so the counts compare with each other but not with the figures above) and the model's extreme line pairs (``model/tracker_extremes.py`` with the model's window set to W) give the following.

.. list-table::
   :header-rows: 1

   * - W
     - Partition cells
     - Worst tracker count found
   * - 2
     - 16,908
     - 1,023 (512 runs that continue 512)
   * - 3
     - 17,709
     - 895
   * - 4
     - 18,587
     - 852
   * - 6
     - 20,518
     - 682

A window of two leaves one cycle of the 1,024-cycle budget on ordinary lines, because a decision then finds the covering entry in the window only every other cycle. A window of three is the nearest size to the estimate that keeps the budget with a margin on such lines, so W = 3. The trial counts above are from the tracker before its read-ahead. With the window of three, the project's synthesis gives 18,682 partition cells before the read-ahead and 19,852 with it (the bypass and the one-cycle free map), and 17,457 in the top, 37,309 in all. The design is therefore about 20% over the estimate, and no function was cut or added to approach it. The clock gates of release 1.1 take the load muxes off the gated registers: synthesis then gives 16,883 partition cells and 17,823 in the top, 34,706 in all, about 12% over the estimate.

Release 1.3 removes registers that hold a constant or always equal another register, which synthesis had built because it keeps every register by name. Lane B uses lane A's stage flags and threshold copies, and the configuration unit takes its line-cycle figure from the rule checker's first line-end stage. The constant fields of the read replies, the line-end and violation records and the calibration words are not stored, and neither are bit 0 of the line length, which the interface manual has a write ignore, the third bit of the buffer's drop count, which never exceeds three, and bit 0 of the edge divider's triple divisor, which equals the divisor's. In the partition five pairs of registers that always agree share one register each. This takes 243 of release 1.2's 3,890 registers and nine clock gates out of the top and 15 of its 3,655 registers out of the partition. Synthesis then gives 16,671 partition cells and 17,214 in the top, 33,885 in all, and with the SRAM wrappers below and synthesis at its highest effort, as release 1.3 is built, 16,217 and 16,901, 33,118 in all, about 7% over the estimate. Each removed register was found constant or equal to its partner by synthesis's analysis of the release 1.2 RTL, or, for lane B's copies, by having the same inputs as lane A's, and every run of the testbench and of the overload testbench gives the same values at the chip's and the partition's pins, cycle by cycle, on the release 1.2 RTL and on the RTL with these register changes.

The SRAM wrappers of release 1.3 drive the write masks and the read port's unused write data and mask from the inverted shift hold-off (``sram_off``), where release 1.2 tied the masks high and the read port's inputs low. In function and in capture the hold-off is low, so the masks are high as before, and in scan shift it is high only while the selects are held low, so no stored or read value changes. The layout then needs no tie cell for each of these 544 inputs, since the router's repair gives every tied macro input a tie cell of its own. The masks could also follow the write enable, but then they toggle with every write, which raised the partition's power by 1.05 mW (macro power 7.90 to 8.95 mW) on the workload. The test inputs, the enables of the unused port directions and the delay selects stay tied (test inputs and the read port's write enable low, the write port's read enable low, the delay selects high). A test input driven by a signal would be an endpoint without a timing check, since its checks refer to the test clock, which is tied.

Front pipeline latency
----------------------

A run is complete when its falling edge is known, which needs the two columns after its last column, because of smoothing. The run's last point is therefore the word that holds the second of them, and the run must be in the run list within 20 core cycles of that word leaving the FIFO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - FIFO read and frame alignment
     - 1
   * - calibration read (address register, macro)
     - 2
   * - bank mux and offset
     - 1
   * - gain multiply
     - 2
   * - smoothing
     - 1
   * - classification
     - 1
   * - edge interpolation, 5-bit quotient
     - 4
   * - pairing
     - 1
   * - run-list write
     - 1
   * - total
     - 14

The pipeline has no stall, so the latency is the same for every run. The run builder asserts that every run-list write comes a fixed number of cycles after the slot that completed the run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (hold, setup)
   * - ``clk_core``
     - pad, north
     - 8.695 ns in ``func``, 20.0 ns in ``shift``
     - 0.05, 0.26 ns
   * - ``clk_prof``
     - pad, west, asynchronous to ``clk_core``
     - 10.0 ns
     - 0.05, 0.30 ns
   * - ``clk_out``
     - ``clk_core`` divided by two, on its own pad
     - 17.39 ns
     - 0.05, 0.26 ns

In ``shift`` (``test_mode`` and ``scan_en`` high) every register is clocked from the ``clk_core`` pad. The profile domain's clock passes a test clock mux, the resets come straight from ``rst_n``, the soft reset is held off, the SRAM enables are held low, and every clock gate passes every edge. Four scan chains take ``prof_a[3:0]`` and drive ``out_data[3:0]``.

Floorplan
---------

The core is a square of side S less its northeast square of side S/3, which is kept free of cells, macros, power grid and signal routing for the next revision's laser driver and photodiode bias. The L-shaped area is 8/9 S\ :sup:`2`. Utilization is the standard-cell area of both levels plus the SRAM area over that L-shaped area, measured by the project's own check, since the bounding box would count the notch.

.. list-table:: SRAM area
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - calibration banks
     - 416.64 x 191.34
     - 4
     - 0.319
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - run lists
     - 784.48 x 191.34
     - 2
     - 0.300
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - track state, output queue
     - 685.49 x 219.77
     - 3
     - 0.452
   * - total
     - 
     - 
     - 9
     - 1.071

At 52% utilization, S = sqrt((A\ :sub:`cells` + 1.071 mm2) / (0.52 x 8/9)). The first estimate of 0.63 to 0.75 mm2 of standard cells gives S of 1.92 to 1.98 mm. The die adds the pad ring (180 um pad cells, bond pads and the seal ring) on each side. The outline was fixed from the measured area at RTL freeze, and up to release 1.2 the flow derived S and the die from the synthesized area (``scripts/die_size.py``). From release 1.3 the outline of release 1.2 is kept, since the next revision keeps this die and package: the flow passes the core height of 1,995.84 um to the script, which then only estimates the utilization on it. At the freeze the top's cells took 0.371 mm2 with scan flops and the placed partition's 0.385 mm2, which with the SRAMs gives S = 1,988.1 um. The flow rounds the core to 1,995.8 um on the site grid, with a notch of 665.3 um, and the placed design fills the L to 52.2%. The die is 2,716 um, set by the core and the ring of pad cells, bond pads and seal ring around it, since 20 pads a side alone would allow 2,240 um.

Utilization is judged at placement, after the placement's repairs and with the spare groups placed, and must be 52.0% at most. The floorplan check also fails below 49.0%: with the outline kept, a placement that far below the target would mean a gross loss of logic, 106,000 um2 of cells, more than any unit of the top holds. A smaller loss, such as a lane, passes this bound, and the equivalence proofs and the testbench are what catch it. The spare groups of release 1.2 raised the placement from 52.1% to 53.3% on the same outline. Release 1.3 recovers area from the logic and keeps the groups' rule. It places at 52.5%, and release 1.3.2, whose second pass of spare groups adds six groups to the top (Spare cells), at 52.6%. Release 1.4, with the calibration write registers off the reset, places at 52.55%, so the bound is missed by about half a point and stands as an open item of the floorplan check. The figures, the causes found and the attempts are in ``runs/area_recovery.rst``. The partition keeps release 1.2's window channel of 368.4 um and so its outline: sized from release 1.3's smaller netlist, the channel lost a row, and the top's output queue SRAM then stood 37.8 um from the partition, under the 40 um channel.

The data flow runs up the west side, across the middle and out at the east.

- The input unit stands against the west edge, with its capture registers within 200 um of the ``clk_prof`` pad, which sits low on the west edge at the middle of the profile pad group.
- The calibration banks form a 2x2 block in the northwest part of the core, the upper row with pins down and the lower row mirrored with pins up, and both lanes sit in the channel between them.
- Edge extraction lies between the lanes and the partition.
- ``aoi_tracker`` stands in the south part of the core between the input unit and a routing channel for the south output pads at its east end, with a channel below it for the south profile pads.
- The rule checker, output queue and output port sit in the east part below the notch, with the ``clk_out`` divider and the output registers within 200 um of the ``clk_out`` pad.
- Configuration, the reset synchronizers and the ``clk_core`` entry sit near the north pads.

The partition is 784.48 + 40 + 685.49 um of macros and channel wide, plus 20 um halos, so about 1.55 mm. Its run lists stand in its west column and its track-state macros in its east column, the upper row with pins down and the lower row mirrored with pins up, around a horizontal central channel whose middle holds the window logic. The height follows from the central channel, which must hold the partition's cells at 70% row density. The first estimate of 0.75 mm left 270 um of channel, in which global placement needed 101% of the rows, so the flow sized the channel from the synthesized cell area, which gave 1,550.9 by 854.3 um in release 1.2. From release 1.3 that channel of 368.4 um is kept as a setting. Every SRAM has its pins on one edge, which faces the logic, and macros keep channels of at least 40 um. The partition routes on Metal1 to Metal5, with Metal5 straps over its own SRAMs, and top-level signals go around it through the channels at its south and east sides.

Power and clock gating
----------------------

Release 1.0 had no clock gate, and every one of its 7,540 flip-flops took every edge of its clock. Its sign-off power report, from the workload run at the typical corner and the 8.695 ns period, gives:

.. list-table:: Power of release 1.0, mW
   :header-rows: 1

   * - Group
     - ``aoi_tracker``
     - chip top, its own share
   * - sequential
     - 16.96
     - 19.71
   * - clock network
     - 11.87
     - 7.23
   * - memory macros
     - 9.74
     - 7.49
   * - combinational
     - 0.94
     - 2.74
   * - pads
     - 
     - 71.92
   * - total
     - 39.50
     - 148.58, or 76.67 less the pads

Sequential and clock power are 55.8 of the 76.7 mW that the chip draws apart from its pads. A flip-flop costs about 4.6 uW at 115 MHz whatever its data, nearly all of it in its clock pin, and the tree above it about 3 uW more. The goals on the same workload, corner and period are a quarter less: at most 29.6 mW for ``aoi_tracker`` and at most 57.5 mW for the chip less its pads. They stand as goals in the levels' sign-off configurations.

Load shares
~~~~~~~~~~~

``make load-share`` dumps the chip in the testbench's workload run and counts, for every flip-flop of the synthesized netlists, the cycles of its own clock in which it takes a new value. On the 1.0 RTL the window from the release of ``rst_n`` to the end of the run holds 20,390 ``clk_core`` and 17,731 ``clk_prof`` cycles. A third of the flops load in under 1% of the cycles, and the mean over all flops is 21.6%. The groups that decide the gating:

.. list-table:: Load shares of release 1.0's registers in the workload run
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Loaded, % of cycles
   * - tracker
     - next map, by 32-number word
     - 1,024
     - 1.05 on average, 2.14 in the busiest word
   * - tracker
     - busy map, its word flags and first free numbers
     - 1,183
     - 0.07
   * - tracker
     - run queue ``cq_word``
     - 192
     - 34.75
   * - tracker
     - run-list read registers ``list_reg``
     - 128
     - 32.23 for both, about 16 each
   * - tracker
     - staging and window entries
     - 344
     - 29 to 33 (widths 3)
   * - tracker
     - track-state read registers ``state_reg``
     - 64
     - 14.97
   * - run builder
     - run-list write register
     - 74
     - 32.23
   * - input unit
     - crossing FIFO words ``store_q`` (``clk_prof``)
     - 800
     - 2.9 each word
   * - edge extraction
     - pipeline ``stage_q``
     - 406
     - 81.08
   * - rule checker
     - record buffer ``entry_q``
     - 256
     - 1.14
   * - rule checker
     - track records, line-end records
     - 96, 96
     - 36.91, 0.07
   * - lanes
     - calibration write pipeline ``wdata_q``
     - 240
     - 0.04
   * - configuration
     - read replies, limit sets
     - 96, 138
     - 0.03, 0.01
   * - output queue
     - read capture, head, write data
     - 96
     - 9 to 14

A share counts the cycles in which a register takes a new value; a gate opens on its enable, which is the same or wider, so the shares bound the saving from above. With each group behind a gate, its flops save about (1 - open share) of their clock-pin power. For the partition that is about 13 mW of its 17 mW of sequential power; even with the run queue, staging and window gates open in every cycle it is 11 mW. The tree below a gate saves in the same proportion, but only the levels below the gates: the levels above still drive the gates' clock pins at full rate, so of the partition's 11.9 mW of clock network perhaps 4 to 7 mW go. That puts the partition at about 20 to 24 mW against its goal of 29.6 mW. The chip less its pads must lose 19.2 mW; the partition gives 15 to 19 mW of it, and the top's groups in the table (FIFO words, record buffer and records, calibration write pipeline, replies and limit sets, output queue) about 7.6 mW of sequential power and 2 to 3 mW of tree, so the chip goal rests on the top's gates as well as the partition's. The edge pipeline loads in four cycles of five and is not gated. The quarter is within reach at both levels with every function kept. The measured figures are in the run record of release 1.1's gating.

Memory selects
~~~~~~~~~~~~~~

Each SRAM select is active only in a cycle that reads or writes a word that is used. In 1.0 the tracker's reads were issued a cycle ahead of the decision that needed them: the track-state read ports were selected in 33.5% of the cycles, and 18.6% of the cycles read a word that no register took, which at 36 pJ a read is about 0.8 mW a macro; the run lists wasted 1 to 3.5% of the cycles in the same way. The selects now follow the tracker's issue conditions, which are the same ones that count the reads in flight, so no read is taken that no register captures. This puts the decision logic ahead of the four macros' select pins, about 0.4 mm from the window logic, where 1.0 had registered state; the SRAMs' inputs had 5 ns to spare, and the gated layout's slack at those pins is given in the run record. The calibration banks read in every data slot and write in every calibration slot, and the output queue reads and writes only for its records, so they stay as they were.

Clock gates
~~~~~~~~~~~

Every gate is the wrapper ``aoi_clk_gate`` around the library's scan clock gate: a latch that is open while the clock is low holds the enable over the high phase, and an AND passes the clock. A register group that shares a load enable gets one gate, and a group of under about eight flops gets none.

- The enable is formed from registers on the gate's own clock through a few gates. The gate's clock pin lies higher in the tree than its registers, by the gate and its subtree, about 0.6 to 1.2 ns, so its latch sees the enable that much earlier than the registers would see a load condition; with clock-to-output and the gate's setup the enable keeps 6.5 to 7 ns of the 8.695 ns period. An enable that would come from the tracker's decision logic is replaced by a wider one (the run queue and the new-entry registers open while a run is at the head, and keep their own selects inside), which loads more often but keeps the decision path off the gate. The next map's enable is decoded from the registered new entry, in the cycle of its write.
- A register behind a gate stands in an ``always_ff`` on the gated clock. Where the registers that the gate holds would load values that no later cycle reads (the staging and window entries beyond their counts, the run queue's words beyond its count), the gate stays closed in those cycles: the staging entries open while an entry is staged or arriving, the window while it holds an entry or the staging does, so every entry that is read later is the same as in 1.0.
- The test enable of every gate is ``test_mode`` and ``scan_en``, the same condition that holds the SRAM selects low. In ``shift`` every gate passes every edge, so the chains shift as before and keep their count and balance. In capture (``test_mode`` without ``scan_en``) and in function the gates follow their enables. ``test_mode`` and ``scan_en`` change only with the clocks stopped, as for the scan muxes: neither mode times a change of a gate's test enable, and the tester's patterns must keep to that.
- The scan chains are stitched with the branches behind gates counted as their gate's clock, so a chain needs a lockup latch only where it passes between clocks, not between a gate's branch and a free one. In shift all of them are one balanced tree.
- An enable that is wider than its registers' load condition (run queue, staging, window) has an assertion in the RTL that a closed gate moves no entry that is read later, which every testbench run checks. An enable that is too narrow is in the RTL and the netlist alike, so the equivalence proof cannot see it; the testbench sees it wherever a lost load changes a record.
- A gate is open while the reset of its registers is low, and a gate's registers share one reset. The registers reset asynchronously in any case, but a gate that opens in reset gives them an edge in reset, as an ungated register has, which a simulation that starts with the reset already low needs. The reset of a gate is the reset of the registers that it holds: the configuration registers and the threshold copies of lane A and the edge unit, which a soft reset keeps, have gates on the chip reset alone (``rst_core_hw_n``), the rest of the core's gates open under ``rst_core_n``, which the soft reset also drives, and the FIFO's write-side gates open under the profile domain's reset. Registers without a reset of their own (FIFO words, record-buffer entries, the output queue's capture) sit behind a gate on ``rst_core_n`` only where nothing reads them after a reset before they are written again, since they load their inputs while it lasts. In function the reset's release is synchronous to the gate's clock, so the enable that follows it is timed like any other. In test mode the resets come straight from ``rst_n``, and the tester releases ``rst_n`` with the clock stopped.
- Never gated: the synchronizer stages (``aoi_sync``, ``aoi_reset_sync``, the FIFO's pointer crossings), the clock and reset logic in ``aoi_clkrst``, the output port's registers on ``clk_out``'s phase, the profile capture registers beside the pads, and the partition's output registers, so that the ports' budgets and the partition's timing views keep a clock path without a gate.

The gates of the partition, with the flops behind each gate counted in the synthesized netlist (3,050 of its 3,640 flops):

.. list-table:: Clock gates of ``aoi_tracker``
   :header-rows: 1

   * - Gates
     - Registers
     - Flops
     - Enable
   * - 32
     - next map, one 32-number word each
     - 1,024
     - the map moves on, or the new entry's number falls in the word
   * - 32
     - busy map word, its free flag and first free number
     - 1,183
     - the map moves on
   * - 2
     - run-list read register of each bank
     - 128
     - a run-list read of that bank in flight
   * - 2
     - track-state read register of each macro
     - 64
     - a track-state read of that macro in flight
   * - 1
     - run queue and new-entry registers
     - 233
     - a run at the head, or a run-list word arriving
   * - 1
     - staging entries
     - 176
     - an entry staged or arriving
   * - 1
     - window entries
     - 168
     - the window or the staging holds an entry
   * - 1
     - run-list write register (run builder)
     - 74
     - a run is kept for the list

Gating inferred by synthesis is not used: every gate above is in the RTL, and the measured shares of what remains ungated (pipelines and counters that load in most cycles) leave no group where an inferred gate would pay.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is a cell of the netlist, placed by the placer with its enable logic and its registers, and the tree builder builds a tree below each gate and balances the gated branches against the free ones. The tree's settings: the leaves drive at most eight pins (the library's fanout limit), the skew limit is 0.15 ns in the partition and 0.2 ns in the top, the tree builder chooses the distance between its buffers, and the gates' own clock pins, which are timed for setup of the enable, come from the same tree. The insertion from the pad must stay within 3.5 ns at the slow corner, and the project's clock-tree check measures it and the skew at the port registers from the flat timing sessions. The top's tree is balanced to the partition's registers. In release 1.1 a fixed buffer distance of 100 um made the trunk from the ``clk_core`` pad to the partition's clock pin a chain of 24 inverters, 1.73 ns long, and ten of the rule checker's gated registers reached 3.516 ns. With the distance left to the tree builder the partition's registers sit up to 2.13 ns behind the pad and the last register 2.41 ns (``runs/clock_insertion.rst``).

The top's gates follow the same rules. Where a register used to load in every cycle, its gate opens in the cycles in which its value is read next, and the load condition stays inside; the signals between the units are the same in every cycle as in 1.0 wherever they are valid, and the edge bus into the partition, which the partition reads in every cycle, stays ungated.

.. list-table:: Clock gates of the top, by unit
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Enables, and their share of the workload's cycles
   * - input unit
     - 36
     - the 32 crossing FIFO words on ``clk_prof`` (25 flops each), the FIFO's output register, the frame parser's word count and slots, its header fields and its line length
     - a write to the word (2.9% each); the FIFO holds a word (81%); a word at the head (81%); a header (0.25%); a write of register 0 (0.03%)
   * - segmentation lanes
     - 16 and 7
     - the token stages of the calibration write and register read pipeline (lane A), the bank address and data, the column stages (selected sample, calibrated sample, products, height), the kept column and the threshold copies (lane A)
     - a write or read token entering the stage (0.1%); a data or calibration slot (80%); a calibration write (5%); the stage's data flag (70%); their own load conditions
   * - edge extraction
     - 10
     - the column fields of three stages (284 flops), the token fields, the kept pair and the threshold copies
     - the entry's valid flag (70%); a write or read token (0.1%); their own load conditions
   * - configuration
     - 20
     - the eight configuration registers, the two limit sets, the read replies and the counters
     - a write of that register (0% in the workload); a line end or an accepted header (0.1%); a read token or a reply (0.2%); each counter's step (0 to 9%)
   * - rule checker
     - 17
     - the track, line-end and violation record stages, the run capture and its limit copy, the test stage, and the eight record-buffer entries
     - each stage's valid flag (7.3%, 0.07%, 32%); an arriving record for the entry (1.2% each)
   * - output queue
     - 6
     - the entry count, the write pointer, address and data, the written and read pointers, the read capture and the head
     - a record at the queue or a pop (9 to 16%); a write or a read (9%); a captured read (9%)

The top holds 112 gates after synthesis, with 3,265 of its 3,647 flops behind them: 891 in the input unit, 380 and 153 in the lanes, 459 in edge extraction, 457 in configuration, 781 in the rule checker and 144 in the output queue. Left ungated: the edge bus and its flags, which the partition reads in every cycle, the lanes' smoothing and column outputs, which are zero in bubbles, the slot index and address (80% busy), and the groups of fewer than eight flops.

Power grid and IR drop
----------------------

The core ring follows the L outline and joins the supply pads. A TopMetal2 and TopMetal1 mesh covers the L but not the notch, with Metal5 straps over the SRAMs to their Metal4 supply pins. The partition has its own grid up to TopMetal1, where its supply pins are, and the top joins it from TopMetal2. The static IR drop limit of 3% of each rail is shared as 2% for the top and 1% for the partition, in ``func`` and in ``shift``, because their drops add. Scan shift switches more than the function, so the grid and the supply pads are sized from the shift simulation's activity as well as from the sustained workload's. The SRAM enables are held low in ``shift`` to cut shift power, in the way that blocking logic is used in Low-Power Design and Test, Lecture 8 (Test Power), section on DFT for test power reduction.

Timing budgets
--------------

At the slow corner an SRAM gives read data 6.4 to 6.7 ns after its clock, about 7.0 ns with the 5% derate. With 0.26 ns of uncertainty, about 1.4 ns is left for wire, one 2:1 mux with a registered select and setup. Every SRAM output is therefore captured by a register next to its pins, and the calibration bank mux is the only logic between an SRAM and its capture register. That path sets the core clock.

Profile inputs are valid from 4.5 ns after a ``clk_prof`` edge at its pin to 1.0 ns after the next one, and are captured on the next edge. With a data path delay D from the pin to the capture register and a clock insertion delay C, setup needs 4.5 + D <= 10.0 + C - 0.30 - t\ :sub:`setup` and hold needs 1.0 + D >= C + 0.05 + t\ :sub:`hold` at the fast corner. Setup has more than 5 ns to spare, so the ``clk_prof`` tree is kept short (the capture registers stand beside the pads) and hold is met by data delay where C exceeds D by more than about 0.9 ns.

``out_data`` and ``out_valid`` are launched on the core edge at which ``clk_out`` falls, half a ``clk_out`` period (8.695 ns) before it rises. With the 7.0 ns output delay and 0.26 ns of uncertainty, 1.43 ns are left for the difference between the data and the clock paths from their registers through the pads into 10 pF. Both paths start at registers on the same core edge and pass the same pad type, so the difference is the on-chip wire and buffering, which the placement of the divider and the output registers beside the ``clk_out`` pad keeps small. Hold has the whole half period. Clock insertion from the pad is at most 3.5 ns for ``clk_core`` and ``clk_prof``, the partition's own tree included. The host reads ``status[3:0]`` at any time, so each status pin comes straight from its register and is bounded at 15 ns from it, with no hold check.

Scan and test
-------------

Four scan chains of about equal length are stitched by location after the first global placement, each with a segment inside the partition, with a lockup latch wherever a chain passes between clocks and no chain ending on a synchronizer's first stage. A branch behind a clock gate counts as its gate's clock, since every gate passes every edge in shift. A short simulation shifts a pattern through every chain on the final netlist and gives the activity for the ``shift`` IR analysis.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made in the metal layers alone. Each group holds the cell types that the synthesized netlists use most, in rough proportion to their use, with at least one of each kind that a small fix needs. The mix was taken from release 1.2's synthesized partition, whose counts the table gives, and release 1.3 keeps it.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use in the partition's netlist
   * - ``sg13g2_inv_1``
     - 3
     - 2,426
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 984 and 1,908
   * - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - 1,957, 1,662 and 1,476
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 184 and 167
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 75 and 87
   * - ``sg13g2_mux2_1``
     - 1
     - 6 (the top's scan muxes are of this type)
   * - ``sg13g2_buf_2``
     - 1
     - 452
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 3,655 registers (3,648 ``dfrbpq_1`` and 7 ``dfrbpq_2``), each a scan flip-flop after the scan swap
   * - ``sg13g2_slgcp_1``
     - 1
     - 72
   * - ``sg13g2_tielo``
     - 7
     - 56 inputs at a fanout of 8

The top's netlist leads with the same types (``a22oi_1`` 3,161, ``inv_1`` 2,461, ``nand2_1`` 1,196, ``o21ai_1`` 1,136) and has more XOR and XNOR (997), so the same mix serves both levels. A group is 29 cells and 386 um2, of which 127 um2 are the two flip-flops. Every input is tied low through the group's tie cells, with at most eight inputs on a tie cell, which is the library's fanout limit. A flip-flop's reset is held, so its output is a known 0 in the four-state run, and its clock is tied, so it joins no clock tree and no scan chain. Outputs stay open. Every spare is named ``spare_g<group>_<cell>_<index>``.

Every register must have a group within 150 um, measured in a straight line between the register's centre and the middle of the group, which is what the project's spare check holds each final layout to. The wires of a fix run along the axes, up to 1.4 times that distance, so a gate taken at the limit adds about 0.2 to 0.3 ns at the slow corner on each new wire, which a path into a sticky flag or a counter can afford but a path near the clock period cannot. The groups are placed from a first, rough global placement, before the placement proper. The core is cut into square tiles of 180 um, so every point of a tile lies within 127 um of the tile's middle. Each tile that holds free rows and registers of the rough placement gets a group at the middle of its free rows, and one more for every 400 of its registers, at their middle, so the groups follow the logic's density. A register of a pad fence is counted at the nearest point of its fence, where the placement proper puts it. A tile with less than 5% of its area in free rows gets no group, since its registers lie within reach of a neighbor's. The extra groups fall in the top, where tiles of edge extraction and of the input FIFO hold more than 400 registers; in the partition no tile holds that many.

The placement proper then moves registers away from where the rough placement had them. With release 1.3's netlist the first rule gave the top 74 groups, and 30 registers of the rule checker's records ended up to 188 um from a group, most of them in the 40 um channel between the output queue's SRAM and the core's east edge, where the edge band bars spares. So from release 1.3.2 a second pass follows the placement proper at both levels. Once it has placed the cells and made its repairs, and before legalisation, it measures every flip-flop against the middles of the groups there. The flip-flop farthest from any group, if beyond 135 um, draws a new group at the middle of the flip-flops beyond 135 um within 135 um of it. Where that middle is taken, the group moves to the nearest point that has 20 um of free row, and its cells then take the free sites nearest that point one by one, as in the first rule, so they gather in a few rows there. A flip-flop draws one group at most. One that no free point brings nearer (one inside that channel) keeps the distance it has. The pass stops the layout where such a distance exceeds 145 um, where it finds no group or no flip-flop, or after 40 groups, and it reports the flip-flops that it measured and the farthest distance. The 15 um below the check's 150 um is for the cells that legalisation and the clock tree's repairs still move. The flip-flops at the stop's edge have 5 um, and the spare check on the final layout is what holds them. The pass gives the same mix and numbers its groups on from the first rule's. It takes the cells in the database's order, so a layout repeats exactly at a fixed thread count. Where the first rule already reaches every flip-flop within 135 um it adds nothing, as in the partition. In release 1.3.2 it adds six groups to the top (80 in all), the farthest flip-flop stands 140.6 um from a group before legalisation and 139.3 um on the final layout, and utilization at placement, which counts every group, rises from 52.51% to 52.58%. In release 1.4.1 it adds seven (81 in all), and the farthest flip-flop stands 135.6 um from a group on the final layout.

Groups stand in free rows only, out of the macros' halos, the partition and the notch, and 10 um inside the rows' ends and the core's edge. In the top they also keep 60 um clear of the pad fences (40 um deep along the core's edge) and of the core's west and east edges, where the paths from the fences to the pads run with tight budgets. A first layout with groups against the east fence missed the output budget of ``out_data[3:0]`` by 0.17 to 0.33 ns at the flow's routed timing (``runs/spare_cells.rst``). The first rule's groups are fixed before the placement proper, so the placer, the repairs and the tree work around them. The second pass's groups are fixed before legalisation, which moves the cells that they cover. The utilization figures include them.

.. list-table:: Spare cells at each level (final layouts of release 1.2)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the level's cell area
     - Worst reach (um)
   * - ``aoi_tracker``
     - 27
     - 783
     - 10,435
     - 2.6%
     - 117.0
   * - ``svendborg_aoi``
     - 79
     - 2,291
     - 30,531
     - 6.8%
     - 142.8

The project's spare check (``scripts/spare_reach.py``) holds each final layout to the reach and holds every input of a spare that no fix has taken to a tie net. A spare flip-flop or clock gate that a fix takes adds a sink to a clock tree, which the fix's comparison of the tree refuses, so such a fix needs a configuration that does not keep the clock tree and rests instead on the clock-tree check, hold at the fast corner and the scan shift simulation, and its register stays off the chains.

Metal-only fixes
----------------

A fix after tape-out changes only Metal1 to Metal5 and their vias. The frozen release's database is rebuilt by make, and the fix is a script on its routed top. The script finds its spares by query (the nearest free group of the wanted type to the changed register), disconnects them from their tie cells, connects them into the changed nets, destroys the wires of exactly the touched nets, and reroutes them incrementally, with every other wire kept. Fill on the changed layers is redone and the GDS is written again. The RTL, model, test and interface changes of the fix are a patch that make applies to a copy of the sources. The fix has its own sign-off configuration, which takes the top's limits unchanged and compares the layout with the release's routed top: the same cells in the same places, fill included, the same pins, outline and clock tree, and changes on Metal1 to Metal5 alone, with no cell added or moved.

The first such fix widens ``status[3]``. It rises for every line that loses data at the run builder, which is a line discarded by an overrun or a run discarded beyond 512 in a line. The RTL change is one term in the sticky flag's update (``run_overflow_pulse_q`` beside ``overrun_q``), which is clocked without a gate, and both registers sit in the top's configuration unit, so the partition is not touched.

Release 1.2.1 made this fix on release 1.2's routed top, release 1.3.1 on release 1.3's and release 1.3.3 on release 1.3.2's, with the same patch and layout script. From release 1.4 the change is part of the RTL and of the layout.
