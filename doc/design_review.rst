Design review
=============

The plan was reviewed against the statement of work before design work began, by reviewers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through it and reported the faults that a case could show. A second reading of the plan found six more cases (S1 to S6). The plan as changed during implementation (the edge slots, the tracker machine with its two record ports, the record buffer) was then reviewed again in the same way, by a reviewer given only the requirements and the plan, which gave D1 to D9. The tracker's read-ahead was reviewed the same way (T1 to T10), and so was the clock gating of release 1.1 (P1 to P8), each by one reviewer given only the requirements and the changed plan. The spare cells and the metal-only fix of releases 1.2 and 1.2.1 (plan sections Spare cells and Metal-only fixes) were reviewed the same way, which gave E1 to E13. The area recovery of release 1.3 (plan sections Size, Data flow, Floorplan and Clock gates) was reviewed the same way, by one reviewer given the requirements and the changed plan, which gave A1 to A9. The second pass of spare groups of release 1.3.2 (plan section Spare cells) was reviewed the same way, by one reviewer given the requirements and the changed plan, which gave G1 to G8. The frame parser that reads the FIFO in every cycle and the reset changes of release 1.4 (plan sections Data flow and Processing, with the reset behaviour of the output port and of the calibration banks as stated in the Interface manual) were reviewed the same way, by one reviewer given the requirements and the changed plan, which gave W1 to W14. The table keeps each failing case, its severity, the fix taken into the plan or the reason for none, and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A conductor that opens on line 100 and closes on line 900 needs a summary from line 100 at line 900, but no memory keeps it, and per-track history in flip-flops would take about 0.56 mm2.
     - high
     - The close record is the track summary. The host pairs it with the open record (see S3 for its fields).
     - ``tracks``, ``workload``, each record against the model
   * - R2
     - A line frame cut after 24 words was padded by 1,000 words through a one-word-a-cycle pipeline while the sensor kept sending, and the loss spread over about 15 lines.
     - high
     - A short frame is closed at once by a line-end token with no padding, words beyond the line length are discarded, and both count as input errors.
     - ``frames``
   * - R3
     - With 512 runs at a two-column pitch, 512 new runs can open left of 512 old ones, so 1,024 numbers are live at once and 512 numbers run out.
     - high
     - 10-bit track numbers with a 1,024-number free map. The list length comes from the write count.
     - ``tracks``, ``split_merge`` (512 opens left of 512 closes)
   * - R4
     - Two 784.48 um run lists side by side with a 40 um channel need 1,609 um against a 1.5 mm partition.
     - high
     - Run lists in the west column and track-state macros in the east column, outline about 1.55 by 0.75 mm.
     - partition floorplan run, and the floorplan check in CI (macro legality, channels, orientation)
   * - R5
     - A FIFO bubble moved the run-list write by a cycle, and a six-clock sensor pause put it 21 or 22 cycles after the run's last column.
     - medium
     - The run's last point is the word that completes its falling edge with its smoothing neighbor. The pipeline carries bubbles as invalid slots and keeps neighbor columns across them, so the latency is constant.
     - run builder latency assertion, exercised by ``gaps``
   * - R6
     - A run open at the end of line N was paired with a falling edge at the start of line N+1, and smoothing mixed the two lines.
     - medium
     - Every line header clears smoothing, edge and pairing state. Runs on the first or last column are closed there and marked cut, and their cut edges are left out of the width and gap tests.
     - ``cut``
   * - R7
     - Previous runs p1 (track 3) and p2 (track 7); c1 continues 3, and c2, overlapping p1 and p2, also took 3, so two live runs carried 3 and 7 was freed.
     - medium
     - A current run takes the lowest number among the unclaimed previous runs that it overlaps. A run whose overlaps are all claimed opens a split child.
     - ``split_merge``
   * - R8
     - A width limit written between lines N and N+1 was applied to line N, which the tracker was still passing to the rule checker.
     - medium
     - Configuration takes effect in stream order. Each unit applies a write at the first line whose frame followed it, the rule limits are kept per line, and a read reply follows the records of every earlier line.
     - ``config``
   * - R9
     - With ``host_ready`` low the queue filled and dropped the reply to a read of the drop counter, and a dense first line dropped open records after 384 entries.
     - medium
     - Drops by class (violation at 384, track records at 508, replies in the last four entries), a counter for each class, and at most four reads outstanding.
     - ``backpressure``
   * - R10
     - The SRAM supply pins are upright Metal4 stripes, which only Metal5 can cross, and Metal5 had been left to the top.
     - medium
     - The partition uses Metal5 for straps over its SRAMs, and top-level signals go around it.
     - partition power grid run, unconnected-supply check in CI, sign-off grid and IR checks at both levels
   * - R11
     - 512 previous runs at a 4-column pitch and 256 current runs each covering two: reading 512 entries at one a cycle takes at least 512 cycles, more than the plan's count of 256.
     - medium
     - The track state is split by even and odd list positions over both macros, so the window refills at two entries a cycle, and the cycle model counts the waits. The model and the RTL run the same machine.
     - every run's line statistics records against the model, and ``workload`` (``FIGURE line_cycles``)
   * - R12
     - A trace at 45 degrees with a true width of 80 um spans 113 um along the line.
     - medium
     - None in the function: the statement of work defines the tests on each line's runs. The plan states the direction of measurement and its consequence.
     - ``angle``
   * - S1
     - P1 (track 1) and P2 (track 2); C1 overlaps both and closes 2 as merged, then C2 overlaps only P2, found it unclaimed and continued the closed track 2.
     - high
     - A previous run is claimed as soon as a current run continues it or merges it, so C2 opens a split child.
     - ``split_merge``
   * - S2
     - After a 512-run line, short lines of 256 columns made the run builder write a bank that the tracker was still reading.
     - high
     - At each line header a bank that the tracker has not released makes the whole line be discarded, counted in ``OVERRUNS`` and flagged. Banks alternate by accepted lines.
     - ``tracks`` (overrun case)
   * - S3
     - The close record was to carry the last width, mean height and cut flag, which no memory keeps, and needed 37 bits before any line number.
     - medium
     - The close record carries track, width from the stored whole-column edges, and line. The violation records carry what failed.
     - ``tracks``
   * - S4
     - A soft reset cleared the FIFO's read pointer but not its write pointer, so old words, the reset command among them, were read again.
     - high
     - Both FIFO pointers are kept through a soft reset, and the core discards words until a new header.
     - ``resets``
   * - S5
     - 128 current runs each bridging four previous runs give 384 close records in about 256 cycles into a queue with one write port.
     - medium
     - Merged and closed entries leave through the window head, one a cycle beside the decision, and a buffer of eight records in front of the queue takes what coincides, with counted drops.
     - ``split_merge``, ``backpressure``
   * - S6
     - A 2,048-column line at 4,095 needs a 23-bit sum and a 12-bit count, 67 bits with the cut flags.
     - medium
     - The count is stored less one in 11 bits, and the cut flags are kept per bank beside the run count.
     - ``cut`` (its lengths part, a full line of copper)
   * - D1
     - A line of 200 runs followed by an empty line closed two entries a cycle at its end, and the eight-record buffer dropped 93 close records while the queue held fewer than 110 entries.
     - high
     - The tracker gives at most one track record a cycle, an open or split waiting while the head port closes, and violation records enter the buffer only with three entries free. Track, line-end and statistics records are never dropped before the queue's class thresholds.
     - ``tracks``, ``backpressure``, ``workload`` (record streams against the model)
   * - D2
     - Previous runs that all lie left of the current ones make the decisions wait while the head port closes one a cycle, 1,023 cycles for 512 after 512, and the plan's worst case of 771 was wrong. A run that overlaps exactly four entries needs a fold, since the covering entry must be in the window.
     - medium
     - The worst case is rederived in the plan from the model's table of extreme line pairs (855 cycles at most with rectangular conductors at the time). Two lines of 512 single-column runs that share no conductor took 1,027 cycles, 3 over the goal. The later read-ahead (T1 to T10) brings that line to 1,024, and the boundary cycle between lines stays a listed weakness. The fold rule is kept and stated.
     - ``workload`` (``FIGURE line_cycles``), ``split_merge``, ``boundary`` (the pair at 1,024); open item in the README
   * - D3
     - The output registers run on ``clk_core`` with a phase enable, so the timer checks hold at the ``clk_out`` edge that they do not launch on, and with the -1.0 ns minimum output delay every ``out_*`` port failed hold by about 1 ns.
     - medium
     - A hold multicycle from the output registers to the ``out_*`` ports, with its reason, backed by an RTL assertion that the registers change only after ``out_launch``.
     - sign-off slack and port checks in ``func`` at the fast corner
   * - D4
     - A frame sent right after a soft-reset command reaches the FIFO head inside the four reset cycles, and a core that discards every word until a header could lose it.
     - medium
     - A header that arrives during the soft reset waits in the FIFO and is taken when the reset ends.
     - ``resets`` (a register write right after the command)
   * - D5
     - The text held the profile domain in reset alone with ``rst_n`` low, but ``rst_n`` resets the core too.
     - medium
     - The profile domain has no reset of its own. The text now gives the release order only: the core first, the profile domain two ``clk_prof`` edges after the clock starts.
     - ``resets`` (release with ``clk_prof`` stopped)
   * - D6
     - "One record every two ``clk_out`` cycles" and "``out_valid`` low between records" gave two readings at the pins.
     - medium
     - Records may follow back to back with ``out_valid`` high, and the host frames them by counting beats. ``clk_out`` keeps running through a soft reset.
     - ``workload`` (back-to-back records), ``resets``
   * - D7
     - A rising crossing just above the column start gives a left edge of 16 (a-1), which for a = 1 equals the cut value 0, and cut flags taken from a discarded first run would mark the wrong run.
     - low
     - The edge range is corrected, and the cut flags belong to the stored first and last runs, never derived from the edge value.
     - ``cut``
   * - D8
     - A bump with no top column between two conductors made the gap test depend on whether it counted as the left neighbor.
     - low
     - Gap is measured to the previous kept run.
     - ``cut``, ``config``
   * - D9
     - A sensor pause after a run's last column, or a short frame's last run, delays the run-list write without bound after its last column.
     - low
     - None: the plan measures the 20 cycles from the word that completes the falling edge with its smoothing neighbor, and that latency is constant (12 cycles to the edge bus, 14 to the run list). A pause only delays that word.
     - run builder latency assertion, ``gaps``

Tracker line boundary
---------------------

The change that starts a line's list reads during the previous line's last decisions, with a bypass from the write register, was reviewed in the same way, with the requirements and the plan only. Its line boundary was worked cycle by cycle by hand from the rules of the Tracker section. No model or simulation was run for it. Short lines of one to three runs, a current line with nc = 0, two empty lines in a row and the free map at the boundary agree with the plan's rules and its table. A number closed in the last cycle of a line can open in the next line's cycle 0, and its close record still comes ahead of the line end and the open. The plan was then changed for T2 to T10, and T1 was not adopted; each row gives the answer ahead of the fix that was proposed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Two lines of 512 single-column runs two columns apart that share no conductor, after a 512-run line. The line's count is 1,024, but the previous line's done cycle, which is also the load cycle, is in neither line's count, so the tracker takes 1,025 cycles from the previous line's done cycle to its own, and 1,026 where the load comes a cycle later, which is the plan's bound. A core that takes two points a cycle gives a 2,048-column line 1,024 cycles, so at a sustained rate the tracker still misses the budget by 1 to 2 cycles a line. D2 listed this case as a miss. The read-ahead takes 3 cycles off the line (1,028 to 1,025 done to done), but the pass rests on a count that leaves out the shared cycle.
     - high
     - Not adopted. The count keeps its definition (cycle 0 to the done cycle), since the count before the change also left out the one boundary cycle between lines. The plan now states that the pair takes 1,025 cycles from one done cycle to the next, 1,026 at the bound, which misses the budget read as a sustained line period by 1 to 2 cycles with no overrun at the 1,178-cycle line period. It stays a listed weakness with D2. Proposed: Count a line from the previous line's done cycle, or from the cycle in which its bank is found full if that is later, to its own done cycle. The pair is then 1,025 cycles (1,026 at the bound) and stays a listed miss with D2, unless the load is moved into the previous line's last active cycle.
     - ``boundary`` (the pair after a 512-run line, counts of 512 and 1,024 printed and held to 1,024 in every run); the boundary cycle between lines is a stated weakness and is not measured
   * - T2
     - An empty line, then a line N of six new runs, then any line whose bank is already full. N decides in cycles 0 to 5 and is done in cycle 6. The read-ahead reads positions 0 and 1 in cycle 2 and positions 2 and 3 in cycle 4, so the load comes in cycle 6, and its read of positions 4 and 5 meets the write of position 5, decided in cycle 5. With five runs the load in cycle 5 reads position 4 as it is written. The plan bypasses only a read-ahead of position j - 1 and states that no other read can meet a write.
     - high
     - Fixed in the plan (Bypass): the bypass serves every read that meets the write of its own position, and the plan names both cases, a read-ahead of position j - 1 and the load-cycle read of positions 4 and 5 when np' is 5 or 6. Proposed: Apply the bypass to every previous-list read that meets the write of its own position, and state the two cases in which that happens: position j - 1 during the read-ahead, and the current line's last entry in a load cycle when the next line's np is 5 or 6.
     - ``boundary`` (five runs, whose load reads position 4 as it is written, and six runs, whose load reads positions 4 and 5 as 5 is written). The kit's macro model returns the old word, not unknown data, so the run relies on that word being another entry. A copy of the tracker without the bypass fails ``boundary`` and ``tracks``
   * - T3
     - The sequence of T2, with a read-ahead that reads a single entry whenever only one position below j is unrequested. Positions 0, 1 and 2 are then read alone in cycles 1, 2 and 3, and STG holds three entries from cycle 5. Step 4 issues no read while STG and the reads in flight hold more than two entries, and the load needs four entries requested, so neither happens again and the tracker stops. The plan does not say whether a read of two entries waits until both positions are below j.
     - high
     - Fixed in the plan (Read-ahead): a read of two positions waits until both are below j, and a single position is read only as the last of the list. Proposed: State that a read-ahead read takes the next two positions only when both are below j, and a single position only when it is the last of the list.
     - ``boundary`` (the sequences of T2); the assertion on the load's cycle was not written, since it would have to look inside the design
   * - T4
     - A previous line of one run at column 10 and a current line of four runs right of it, with the next line's bank already full. The head port closes the entry in cycle 0, the runs open in cycles 1 to 4, and the read-ahead issues positions 0 and 1 in cycle 3. In cycle 4 the covering test of step 2a, read as written, finds an entry in flight, the empty window cannot fold, and the last run never decides, so the line never ends. Steps 2a and 4 and the done test use rd, the reads in flight and STG without saying which line they belong to, and the Read-ahead and Load paragraphs use np and nc for both lines.
     - medium
     - Fixed in the plan (Read-ahead): steps 2 to 4 and the done test concern the current line only, and the next line's lengths and requests are np', nc' and rd'. Proposed: Say in steps 2a and 4 and in the done test that these are the current line's reads and entries, keep the read-ahead's request count apart from rd, and give the next line's lengths their own names (for example np' and nc').
     - ``boundary`` reaches the read-ahead with a 304 to 306-cycle current line, since a short line's next bank fills only after its done cycle from the pins; a four-run line's load waits a cycle for its fourth entry, and a copy without that condition fails ``boundary``
   * - T5
     - The bypass puts its word in place of the macro's word when the read arrives, which is at the capture register beside the track-state macro's pins. Timing budgets allows no logic on that path but the calibration bank mux, with about 1.4 ns left at the slow corner. The write register also takes the next entry in the cycle after the write, so its word is gone a cycle before the read arrives.
     - medium
     - Fixed in the plan (Bypass): the written word is copied into a register of its own and replaces the macro's word in the cycle after its capture, so no logic is added between the macro and its capture register. Proposed: Keep the position and word of the last write in a register of their own for the two cycles to the read's arrival, and name the bypass in Timing budgets as the track-state read path's one 2:1 mux with a registered select.
     - partition sign-off setup at the slow corner on the changed RTL (all 42 items passed), ``boundary``
   * - T6
     - Line N is being tracked from bank A, and bank B holds line N+1, full and read ahead, when a soft reset arrives. The plan clears the read-ahead, a pending load, both lists and the free map, but does not say what happens to the banks' held and full states, to the reads in flight, to N's end, or to N+1. If B stays full, N+1, a line from before the reset, is loaded as the first line after it. If A and B stay held, every later header finds its bank unreleased and every line is discarded as an overrun. The same holds for a reset between N's done cycle and the load of N+1, and for one with the tracker idle.
     - high
     - Fixed in the plan: a soft reset resets the tracker and the run builder as the chip reset does, releases and empties both banks, drops the reads in flight, gives no line-end or statistics record for a cut line, and the first header after it takes bank 0. Proposed: State that a soft reset releases both banks, clears their full flags and run counts and drops the reads in flight, that it gives no line-end or statistics record for a line that it cuts (or name the records that it gives), and which bank the first header after it takes, as after the chip reset.
     - ``boundary`` (soft resets 21 cycles after the next bank is full, in a done cycle with the load pending, and with the tracker idle, each followed by a register read and then a header)
   * - T7
     - With the load in the done cycle t, the next line decides its first run in t + 1, so that run, its track record and its violation record reach the rule checker one cycle after ``trk_line_end``. Under the former rule at least two idle cycles separated them. The plan does not say that the finished line's line-end and statistics records go ahead of the next line's records, how many records the buffer takes in t + 1, or that the rule checker uses the next line's limit set and its first-run gap rule from t + 1.
     - medium
     - Fixed in the plan: the current line's line-end and statistics records leave ahead of every record of the next line, the rule checker delays all three kinds alike, and it takes the next line's limits on ``trk_line_end``. Proposed: State the order at the boundary as every record of line N, then its line-end and statistics records, then the records of line N+1, and that the rule checker applies the limits of N+1 and takes its run 0 as the first of its line from t + 1. Otherwise hold the next line's cycle 0 until the rule checker has taken the line end.
     - ``boundary`` (``WIDTH_MAX`` set to 40 between two lines, the second line's first run failing only the new limit)
   * - T8
     - A header that reaches the run builder in the done cycle of the line that holds its bank. The bank is released in that cycle, but the plan does not say whether the header's test sees the release, so the line is accepted by one reading and discarded as an overrun, counted in ``OVERRUNS``, by the other.
     - medium
     - Fixed in the plan: the release is registered, so a header finds the bank free from cycle t + 1. Proposed: State the first cycle in which a header finds the bank released (the done cycle or the one after it), and use the same cycle in the model.
     - ``boundary`` (headers 34 and 35 cycles before a done cycle, counted as overruns, and 37 after it, accepted); a header in the done cycle itself cannot be placed from the pins
   * - T9
     - The first line after the chip reset and a line after an idle tracker are loaded at b + 3, or b + 2 when np = 0, where b is the cycle in which the bank is found full. The change removed the rule that tied the start to the run builder's write of the line's last run, and b is not defined against that write or against the line end of a line with no kept run. With np = 0 and nc = 0 the state that the load waits for is empty, so the rule loads in cycle b or b + 1 while the table gives b + 2. The load sets the done cycle and so the release that the overrun test sees.
     - medium
     - Fixed in the plan: a bank shows full from the second cycle after the run builder closes its line, and the table's row gives b when np' and nc' are both 0. Proposed: Define the cycle in which a bank is found full, for example the cycle after the run builder writes the line's last run or takes the line end of a line with no kept run, and make the table's row for np = 0 and nc = 0 follow the rule, or the rule wait for both streams to move.
     - ``boundary`` (an empty first line loaded at b, the line behind it at b + 2, a line after an idle tracker at b + 3)
   * - T10
     - The plan states that a line's state at cycle 0 is the same for every length of read-ahead, and by its rules the window, STG and reads in flight then equal the former state at cycle 3. Every count should then fall by exactly 3, as the window-size table and three rows of the extreme pairs do. The pair of 512 runs and 256 runs over two falls from 515 to 513, the pair of 512 runs at a 3-column pitch and 341 runs of 4 columns falls from 855 to 853, and the pair of 512 runs at a 3-column pitch and 512 runs at a 4-column pitch rises from 643 to 895.
     - low
     - Fixed in the plan: the extreme pairs were rerun with the model's read-ahead (``python3 model/tracker_extremes.py``), every pair has np > 0, and each count is 3 less than before. Proposed: Rerun the model's extreme pairs with the read-ahead and give the figures with the run that made them, or state which boundary cycles differ for these three pairs.
     - the model's extreme pairs, and every run's statistics records against the model
   * - P1
     - The track-state and run-list selects now follow the issue conditions, so the whole decision (covering test, candidates, the record wait, the refill count) lies ahead of four macro select pins about 0.4 mm from the window logic, where 1.0 had registered state; Timing budgets gives no figure for the SRAMs' inputs, and the change saves under 2 mW.
     - medium
     - Kept, and timed: the SRAMs' inputs had about 5 ns to spare, and the plan (Memory selects) names the new paths.
     - partition sign-off setup at the slow corner on the gated layout (all 42 items passed, worst +0.94 ns); the select pins' own slack, 1.40 to 1.85 ns, read in an OpenSTA session on that layout and the sign-off's extraction (run record of the gating)
   * - P2
     - A soft reset drives ``rst_core_n``, and the plan opened every core gate under it; a gated configuration register that the soft reset keeps, behind such a gate, would load its write bus at every edge of the reset and change a limit without a register write. Registers without a reset load their inputs while the reset lasts.
     - high
     - Fixed in the plan (Clock gates): a gate's reset is the reset of the registers that it holds, one reset a gate. The configuration registers and the threshold copies have gates on the chip reset alone (``rst_core_hw_n``); registers without a reset sit behind a ``rst_core_n`` gate only where nothing reads them after a reset before they are written.
     - ``resets`` (a soft reset after the line length and width limit are written, with later lines that rely on the kept line length, and register reads after it); the RTL's gates were read for their reset nets. No netlist query compares each gate's reset with its registers'; listed as a weakness.
   * - P3
     - ``test_mode & scan_en`` reaches about 190 gates' test pins and every scan mux, and ``rst_n`` reaches the gates' reset term directly in test mode; neither mode times a change of either, so a change near a clock edge can give a runt edge on one gated branch.
     - low
     - Stated in the plan: ``test_mode``, ``scan_en`` and, in test mode, ``rst_n`` change only with the clocks stopped, as the scan muxes already required; the crossing entry for the test pins says the same.
     - not timed, and no run changes a test pin with the clock running; the rule stands for the tester in the interface manual's Scan shift section. Listed as a weakness.
   * - P4
     - The gate's clock pin is 0.6 to 1.2 ns ahead of its registers'; the enables keep 6.5 to 7 ns, but the next map's enable is early only if decoded from the registered new entry, and the plan gave no insertion figures.
     - low
     - Fixed in the plan: the next map's enable is decoded from the registered entry in its write cycle; the enable budget is stated.
     - clock-gating setup at every gate in the partition's and the top's sign-off timing (worst gate enable in the partition +1.47 ns at the slow corner); insertion from the pads by the project's clock-tree check
   * - P5
     - The saving was estimated from value changes, which bound a gate's open share from below, and the tree's saving assumed most of each flop's tree below its gate; the partition's saving alone does not reach the chip's goal.
     - low
     - Fixed in the plan (Load shares): the estimate counts only the levels below the gates, gives the bound with the wide enables open always, and says that the chip goal rests on the top's gates too.
     - sign-off power at both levels on the gated layouts against both goals
   * - P6
     - The tables disagreed on group sizes (busy map 1,183 or 1,216 flops, window 192 for three entries).
     - low
     - Fixed: every gate's flops are counted in the synthesized netlist.
     - the plan's tables
   * - P7
     - Equivalence compares the gated netlist with the gated RTL, so an enable that is too narrow is in both; the testbench sees it only where a lost load changes a record, and an enable that is too wide only costs power.
     - medium
     - The wide enables (run queue, staging, window) have RTL assertions that a closed gate moves no entry read later, run in every testbench run; each was seen to fire with its enable narrowed. The exact enables are the registers' 1.0 load conditions moved onto the gate.
     - every testbench run (assertions in ``aoi_track``); a too-narrow enable outside those three is seen only through the records, listed as a weakness
   * - P8
     - Stitching by location across about 190 gated clock nets would put a lockup latch at every change of gated branch, hundreds of latches.
     - medium
     - Fixed in the flow: a branch behind a gate counts as its gate's clock, so lockup latches stand only between clocks (the partition's first gated layout had 1,805 and now has none).
     - the scan reports of both levels and the project's shift check through every chain
   * - E1
     - Reach is taken in a straight line, but wires run along the axes: a register at a 180 um tile's corner is 127 um from the middle in a straight line and 180 um by wire, and the fix's OR2 needs three such wires, about 0.16 to 0.32 ns at the slow corner, not the plan's 0.1 ns. The rule bounds the distance to the changed register only.
     - medium
     - Fixed in the plan: the 150 um is a straight-line figure between centres, the check's measure, and each new wire at that limit costs 0.2 to 0.3 ns at the slow corner, which a path into a sticky flag can afford. The spare is chosen by the sum of its distances to all three pins.
     - the spare check on both final layouts (worst 117.0 and 142.8 um); the fix's sign-off timing on the changed path
   * - E2
     - 1,995.8 um is 11 tiles of 180 um and a strip of 15.8 um, so the east and north strips get groups that the edge margins and the 60 um band push away; a fence register at a tile corner can then be beyond 150 um for fences deeper than 60 um, and the plan gave no fence depth.
     - medium
     - The fences are 40 um deep (stated in the plan). No rule for strips: the final layouts are held to the reach by the check instead.
     - the spare check on the final layouts of 1.2, which passes at both levels
   * - E3
     - The rule gives at least 26 groups in the partition's channel, not the 19 stated, and the clause of one more group per 400 registers cannot fire there.
     - medium
     - Fixed: the plan's table gives the measured counts of release 1.2 (27 and 79 groups), and says that the extra groups fall in the top only.
     - the flow's spare report at placement and the spare check
   * - E4
     - A spare flip-flop or clock gate that a fix takes adds a sink to a clock tree, which the fix's frozen comparison of the tree refuses; those cells are 41% of a group's area, and a used spare flop stays off the chains.
     - medium
     - No change to the mix, since a register or a gate is what a late fix most often needs. The plan states that such a fix needs a configuration that does not keep the clock tree and rests on the clock-tree check, fast-corner hold and the scan shift simulation.
     - not run: the first fix takes a gate only; listed in the README's weaknesses
   * - E5
     - A long new wire into a spare's input can break the antenna ratio (an OR2 input of 0.18 um2 allows 36 um2 of metal), and no diode may be added; the kit's deck counts the driver's diffusion anywhere on the net.
     - medium
     - The fix's script runs the router's antenna repair, which hops layers with jumpers and adds no cell (it put one jumper on one net of the fix), and then the router's antenna check. No diode is put in the groups.
     - the router's check in the fix's script (no violation), the sign-off's antenna check, and the stricter antenna deck on the fix's GDS at the release
   * - E6
     - Nothing shows that the rebuilt release is the layout that was taped out: a changed tool or kit can move cells, and the fix would pass its comparison against a rebuild that differs from the masks.
     - high
     - Each release records the tool and kit versions, and the fix's release clone rebuilds release 1.2 and compares the rebuilt top's DEF and the merged GDS's layers with those of the release 1.2 clone.
     - the release record of 1.2.1 (checksums of both clones)
   * - E7
     - The frozen table compares the database, not the GDS: a new cell library or a fill step that also redraws Activ, GatPoly or TopMetal fill would change base masks while DRC, LVS and the table pass.
     - high
     - Added: an own check compares the fix's GDS with the release's on every layer outside Metal1 to Metal5 and Via1 to Via4, shape for shape after merging, and fails on any difference.
     - ``scripts/gds_base_layers.py`` in the fix's own checks
   * - E8
     - The table lets any wire on Metal1 to Metal5 change and bounds only cells added and moved; the router may tear up and reroute neighbors, clock nets included, unchecked.
     - medium
     - The fix's script destroys the wires of the touched nets only, and the sign-off's figure of nets rerouted is recorded with the fix.
     - the fix's sign-off figures (nets_rerouted) in the fix's record
   * - E9
     - The project's own checks were not among the fix's checks; a script that deleted a tie net would leave six spare inputs floating, which DRC, LVS and equivalence pass.
     - medium
     - Fixed: make signoff runs every own check on the fix's layout too, and the spare check counts a spare whose output drives a net as taken and requires every other spare input on a tie net.
     - ``make own-checks-eco`` in make signoff
   * - E10
     - The status pins have no output budget in the plan, and the fix changes status[3].
     - low
     - Fixed in the plan: each status pin comes straight from its register and is bounded at 15 ns with no hold check, as the constraints of every mode already were.
     - the sign-off's timing and exceptions checks in both modes
   * - E11
     - The 60 um band leaves out the south edge, which output pads also use, so groups may stand on the paths of those pads.
     - low
     - No change: the record output pads of ``out_data`` and ``out_valid`` stand on the east side; the output paths are timed at sign-off with the spares placed.
     - the top's sign-off timing of every output port in both modes
   * - E12
     - The top's figures were missing, and the mix came from the partition's netlist only.
     - medium
     - Fixed: the top's groups are placed and measured (79 groups, 30,531 um2, utilization 53.3% over the L against 52 +- 3%), and the top's netlist is shown to lead with the same types.
     - the floorplan check and the spare check on the top
   * - E13
     - Wording and figures: a British spelling, inexact figures, a register count that differs from the clock-gate section's, and an uncited run.
     - low
     - Fixed in the plan.
     - the plan
   * - A1
     - With the outline and the spare groups kept, 52.0% at placement needs about 46,000 um2 less cell area than release 1.2's 53.3%, and the registers and ties that release 1.3 takes out give about half of that, so placement lands near 52.5%. The plan gives no expected figure.
     - high
     - Not met. The plan now gives release 1.3's figure (52.5%) and says that the bound is missed. The miss stands in ``signoff/pending`` as an open item of the floorplan check, with its figure and cause. Re-deriving the spare mix from the 1.3 netlists, as proposed, was left out, since the groups are kept as in release 1.2.
     - the floorplan check on the placed top; ``runs/area_recovery.rst``
   * - A2
     - A register removed by mistake is missing from the RTL and the netlist alike, so the equivalence proofs cannot see it, and the plan does not say how the constants and pairs were found.
     - high
     - The plan now says how: synthesis's analysis of the release 1.2 RTL found each constant and each equal pair, and lane B's copies have lane A's inputs. Every run of the testbench and of the overload testbench was also compared between the release 1.2 RTL and the release 1.3 RTL with the register changes, at the chip's pins on both clock edges and at the partition's pins, and the traces are the same. A proof of the release 1.2 RTL against release 1.3's passed for the partition and ended undecided for the top, which is no pass. No assertion was added for the invariants.
     - the trace comparison (16 runs); the partition's proof
   * - A3
     - Bit 0 of the line length is said to be always even without support: a host that writes 2,047 would read back 2,046 and lose a column.
     - medium
     - No change: the interface manual's register table has bit 0 of ``LINE_LENGTH`` ignored on a write, and the release 1.2 RTL already cleared it, which is why synthesis found it constant. The plan now cites the manual. No run writes an odd length.
     - the interface manual; synthesis's analysis of release 1.2
   * - A4
     - The line-cycle figure now comes from the rule checker's first line-end stage, and the plan does not show that it loads, holds and resets as the configuration unit's own copy did, for a read after the line end has passed, a read after a soft reset, or a line end in the cycle of a reply.
     - medium
     - No change: the configuration unit's copy and the checker's stage loaded the same value under the same condition with the same reset, which is why synthesis found them equal, so every reply is the same in all three cases. The figure now crosses from the checker to configuration, a path that sign-off times.
     - ``resets``, ``config``; the trace comparison; sign-off timing
   * - A5
     - The utilization bounds are judged after the placement's repairs, a point that CI might not reach.
     - medium
     - No change: ``make ci`` places both levels with their repairs (``place-aoi_tracker``, ``place-svendborg_aoi``) and runs the floorplan check on them, where the miss shows as open.
     - ``make ci``
   * - A6
     - Driving the 544 macro inputs makes them timed and loaded nets: the write enable of a run list drives 64 mask pins, the masks get setup and hold checks, and a mask net can toggle in scan shift. The tied values, the pins that stay tied and the net saving are not stated.
     - low
     - Fixed in the design and the plan: the masks and the read port's inputs now follow the inverted shift hold-off, which is static in function and in capture, so they neither toggle with the writes (which had raised the partition's power by 1.05 mW) nor in shift but for its start and end. The tied values and the pins that stay tied are listed, with the reason for the test inputs. The saving at placement, after the buffers that repair adds, is in the area record.
     - sign-off timing (setup and hold at both corners, both modes); the own IR check in scan shift; ``runs/area_recovery.rst``
   * - A7
     - The changed figures do not reconcile: the top's flops fall from 3,926 to 3,647 while 243 registers go, the partition's 15 are said to be five pairs, and the spare mix still gives 3,655 partition registers.
     - low
     - Fixed in the plan: the counts are given against release 1.2's 3,890 and 3,655 registers (3,926 was an older netlist's figure), the partition's pairs are words (the run's left edge, 11 bits, and four single bits), none of them an output register, and the spare mix is marked as taken from release 1.2's partition.
     - the synthesized netlists' register counts
   * - A8
     - The reason given for the 49.0% floor does not hold: a loss smaller than 3.5 points passes it, such as a lane.
     - low
     - Fixed in the plan: the floor catches only a gross loss, and the equivalence proofs and the testbench catch a lost unit.
     - the floorplan check's planted case
   * - A9
     - The plan leaves unclear whether the partition's outline is kept and what the metal-only fix of ``status[3]`` is made on.
     - low
     - Fixed in the plan: the partition keeps release 1.2's window channel and outline, since a channel sized from release 1.3's netlist lost a row and broke the top's 40 um macro channel, and the fix is made again on release 1.3's routed top as release 1.3.1, with the same patch, which applies to the changed RTL.
     - the fix's sign-off on release 1.3
   * - G1
     - The 40 um channel between the output queue's SRAM and the east edge lies inside the edge band, so no group can stand there, and its registers, up to 188 um from a group, would stop the layout at the pass's 145 um.
     - high
     - The 188 um were the first rule's alone. The pass's groups stand at the channel's two ends (the SRAM's 219.8 um side lies along the edge), which brings its registers to 140.6 um before legalisation. The plan now says so and gives the figures.
     - the top's placement log of release 1.3.2 (the pass's lines), the spare check on both final layouts
   * - G2
     - The stop at 145 um leaves a register 5 um of the 15 um that the plan keeps for legalisation and the clock tree, and no displacement was measured.
     - medium
     - The plan now says that the registers at the stop's edge have 5 um and that the spare check on the final layout holds them. A stop at 140 um would halt the layout on the channel's registers, which no free point brings nearer. In the working build of release 1.3.2 the farthest register went from 140.6 um before legalisation to 139.3 um on the final layout.
     - the spare check on both final layouts
   * - G3
     - A span of 20 um of one row holds about 76 um2, against a group's 386 um2, and "free" is not defined while the cells still overlap.
     - medium
     - Fixed in the plan: the 20 um span only places the group's point, and its cells then take the free sites nearest that point one by one, as in the first rule. Before legalisation a site is free of the fixed cells, the macros' halos, the fences' margins and the edge bands, and legalisation moves the standard cells off the new groups.
     - the flow's legalisation report, the floorplan check's notch and macro items, the spare check
   * - G4
     - The procedure leaves open whether a register brought nearer but not within 135 um draws group after group, how ties are broken and how many groups may be added.
     - medium
     - Fixed in the plan and the script: a register draws one group at most, the cells are taken in the database's order, and the pass stops the layout after 40 groups.
     - the final DEF checksums of the working build and of the release clones of release 1.3.2
   * - G5
     - The new groups land on logic that is placed and repaired, so legalisation moves cells after the repairs, and the channel's groups stand near the output queue and the output port, whose budget a spare group once broke.
     - medium
     - No change to the rule. The clock tree's repairs and the routed repair follow legalisation, and the sign-off timing of release 1.3.2 is compared with release 1.3's in its record.
     - the top's sign-off (setup, hold and port budgets in every mode) and the timing sheet of release 1.3.2
   * - G6
     - The pass raises utilization, which already misses 52.0%, and a layout that passed the check (release 1.2's top at 142.8 um) would still get groups.
     - medium
     - The plan gives the figure with the pass's groups counted, 52.58% at placement, and the open item in ``signoff/pending`` was updated to it. A group costs about 0.011 point of utilization, and the target of 135 um is kept for the margin that G2 gives.
     - the floorplan check on the placed top
   * - G7
     - A pass whose query matched nothing would add no group and look like a good result.
     - medium
     - Fixed in the script and the plan: the pass stops the layout where it finds no group or no flip-flop, and it reports the flip-flops that it measured and the farthest distance (3,647 in the top and 3,640 in the partition, the spare check's counts). CI lays out the partition to its final layout and the top to placement, so the pass runs there at both levels.
     - the placement logs of both levels, the spare check's register counts
   * - G8
     - The plan does not say which release carries the pass, and the metal-only fix takes the nearest free spare with no limit on its distance.
     - low
     - Fixed in the plan: the pass is part of release 1.3.2's flow, and release 1.3.3 is the fix of ``status[3]`` on release 1.3.2's routed top, compared with its rebuilt database. The fix's log gives the distance from the spare to the pins that it joins, and its sign-off judges the changed path's timing.
     - the fix's sign-off on release 1.3.2 (frozen, goals, slack)
   * - W1
     - The plan does not say how a complete line ends. If it ended only at the next header, its last run would wait for that header; if by count, its end needs a slot after the last word, which a bubble cannot give.
     - medium
     - Fixed in the plan (Data flow): a complete line ends by its count, and its end slot follows the last data word in the next cycle, with the next word or alone. The parser gives the end slot whether or not the FIFO holds a word, and a data word after a complete line counts one input error.
     - ``frames``, ``short_lines`` (overload bench), run latency assertion
   * - W2
     - In a slot that carries a line's end and the next header, a stage that clears its neighbor columns first would smooth the last column wrongly, and a read in that slot could see a count before or after the closing line.
     - medium
     - Fixed in the plan: every stage finishes the old line with its old state and then takes the header. The lanes smooth the last column from the kept column before the start clears it, the run builder closes the line before it opens the next, and a read waits for every line accepted before it (Interface manual, Ordering and shared resources).
     - ``short_lines`` (reads behind short lines), ``frames``
   * - W3
     - A register write cut by a bad header makes two input errors in one slot, and the plan does not say whether a bad header closes the open frame or whether the counter can step by two.
     - medium
     - Fixed in the plan: every header closes the open frame, the words received are applied (Interface manual, Configuration frames), and ``INPUT_ERRORS`` adds up to two a cycle.
     - ``short_writes`` (overload bench), ``frames``
   * - W4
     - Lines of 0 to 2 data words at the full rate come faster than the tracker frees a bank, so many are discarded as overruns, and the plan gives no turnaround figure or shortest safe line.
     - medium
     - No change: the plan and the manual state that short lines after another can be discarded whole and are counted in ``OVERRUNS``. Which ones are discarded depends on the tracker's cycles, so the overload runs check the counters and the replies, not the records of each short line.
     - ``short_lines`` (overload bench)
   * - W5
     - If a register write committed in the configuration unit ahead of the accept of a short line's header, that line would take the new limits.
     - medium
     - No change: a write token comes two slots after a line's start at the soonest, since the write's header takes a slot, and the limit set is copied in the accept cycle one slot after the start.
     - ``config``, ``short_lines``
   * - W6
     - If the soft reset command stayed at the FIFO's head through the reset, or the read pointer took the soft reset, the command would repeat or old words would be parsed again.
     - high
     - Fixed in the plan: the command is read in the cycle in which it starts the reset, and the FIFO's read side is reset by the chip reset alone, as the RTL already does and the Interface manual states (a command is never replayed).
     - ``resets``, ``soft_reset_port`` (overload bench)
   * - W7
     - A write still in the front pipeline when the soft reset falls would be lost, and the plan bounds neither the command's wait nor the FIFO's backlog after it.
     - medium
     - Fixed in the plan and the Interface manual: the command waits at most 12 cycles for the writes and loads ahead of it, holds the core for four, and the host sends at most one command in any 256 ``clk_prof`` cycles.
     - ``resets``, ``soft_reset_spacing`` (overload bench)
   * - W8
     - A soft reset that clears the output pad registers at any core edge changes ``out_valid`` and ``out_data`` inside the host's hold window after a rising ``clk_out``.
     - high
     - Fixed in the RTL and the Interface manual: the chip reset alone clears the pad registers at once, a soft reset clears them at the next launch edge, and the ``clk_out`` divider is on the chip reset only. The output port's assertion stays on through the soft reset, so the output hold multicycle holds in every case.
     - ``soft_reset_port`` (overload bench), the output port's assertion in every bench run
   * - W9
     - A calibration write whose address, data or macro select follows a register on the asynchronous reset can be redirected by a chip reset near a clock edge.
     - medium
     - Fixed in the RTL: the select, address and data registers of the write have no reset, so a reset drops only the request and loses at most the word in flight. A check on the RTL holds every calibration macro's pins to this.
     - ``make bank-reset-check`` (in CI) and its planted fault
   * - W10
     - A calibration write that reached its bank later than a data read could meet the read on the single-port bank.
     - low
     - No change: a calibration slot's write and a data slot's read both use the bank one cycle after their slot, and a slot is one or the other.
     - ``workload``, ``cut`` (loads between lines)
   * - W11
     - The plan says that ``status[3]`` marks lines that lose data in the tracker, though both losses happen at the run builder, and does not say whether a discarded line's runs count in ``RUN_OVERFLOW``.
     - low
     - Fixed in the plan and the Interface manual: losses at the run builder, and only runs of an accepted line count in ``RUN_OVERFLOW``.
     - ``run_overflow``
   * - W12
     - The plan does not name the release that carries the parser change.
     - low
     - Fixed in the plan and the release records: release 1.4 is a new layout from the changed RTL, with the ``status[3]`` change in it, and its size, utilization and power are measured again.
     - release 1.4's runs
   * - W13
     - In scan capture, with ``test_mode`` high and ``scan_en`` low, the function-mode assertions see scan-loaded state.
     - low
     - No change: capture is simulated only on netlists, which carry no assertions.
     - none needed
   * - W14
     - Read frames at the full rate could give more replies than the configuration unit holds.
     - low
     - No change: the host keeps at most four reads outstanding (Interface manual, Output queue and drops), and a fifth read is dropped and counted in ``DROP_REPLY``.
     - ``reply_flood`` (overload bench)
