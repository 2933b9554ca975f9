Interface
=========

Svendborg-AOI receives height profiles from a laser-triangulation head on the profile port and returns 32-bit records on the output port. This manual gives what is seen at the ports and registers, with every number that a testbench needs. The processing itself is defined in the plan (Processing and Tracker sections).

Chip ports
----------

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn``. The output port and ``clk_out`` use ``sg13g2_IOPadOut30mA`` to drive 10 pF, and ``status`` uses ``sg13g2_IOPadOut4mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_prof``
     - in
     - 
     - Profile clock from the sensor, 100 MHz
   * - ``prof_sol``
     - in
     - ``clk_prof``
     - Start of frame, high on the first word of every frame
   * - ``prof_valid``
     - in
     - ``clk_prof``
     - Word qualifier, the sensor may pause inside a frame
   * - ``prof_a[11:0]``
     - in
     - ``clk_prof``
     - Even column sample, or the low half of a header or payload word. Scan inputs 0 to 3 in scan shift
   * - ``prof_b[11:0]``
     - in
     - ``clk_prof``
     - Odd column sample, or the high half of a header or payload word
   * - ``clk_core``
     - in
     - 
     - Core clock, 115 MHz, and the scan clock at 50 MHz
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``host_ready``
     - in
     - async
     - Host can take records
   * - ``test_mode``
     - in
     - static
     - Scan mode, low in function
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in function
   * - ``clk_out``
     - out
     - 
     - Forwarded output clock, ``clk_core`` divided by two
   * - ``out_valid``
     - out
     - ``clk_out``
     - A record beat is on ``out_data``
   * - ``out_data[15:0]``
     - out
     - ``clk_out``
     - Record beat, high half first. Scan outputs 0 to 3 in scan shift
   * - ``status[3:0]``
     - out
     - async
     - 0 ready, 1 input error, 2 record dropped, 3 line data lost

Inputs are captured on the rising edge of ``clk_prof``, valid from 4.5 ns after one rising edge at the pin to 1.0 ns after the next. Outputs change on the falling edge of ``clk_out`` and are valid at its rising edge at the board, with 7.0 ns of setup and -1.0 ns of hold into 10 pF.

``status[0]`` is low during a chip reset and during a soft reset, and high otherwise. Bits 1 to 3 are sticky flags, cleared by a chip reset and by a soft reset. ``status[3]`` is set by every line that loses data at the run builder: a line discarded by an overrun, counted in ``OVERRUNS``, and an accepted line whose runs beyond 512 are discarded, counted in ``RUN_OVERFLOW``.

Pad list
--------

There are 20 pads per side, and the chip is packaged in an 80-pin QFP with one pin for each pad. Positions count along each side in the direction that the table's heading gives, position 1 first. Package pins are numbered counter-clockwise seen from the top, with pin 1 at the north end of the west side, so West n bonds to pin n, South n to pin 20 + n, East n to pin 40 + n and North n to pin 81 - n. The offset is the distance of the pad's centre from the die corner at which its side's positions begin, in um on the die of 2,716 um square. Bond pads are centred on their pad cells, 105 um inside the die edge.

.. list-table::
   :header-rows: 1

   * - Pos
     - West (north to south)
     - South (west to east)
     - East (south to north)
     - North (west to east)
     - Pins (W, S, E, N)
     - Offset (um)
   * - 1
     - iovdd
     - prof_b[10]
     - out_data[10]
     - iovdd
     - 1, 21, 41, 80
     - 372.0
   * - 2
     - iovss
     - prof_b[9]
     - out_data[9]
     - iovss
     - 2, 22, 42, 79
     - 476.0
   * - 3
     - prof_a[11]
     - prof_b[8]
     - out_data[8]
     - status[3]
     - 3, 23, 43, 78
     - 580.0
   * - 4
     - prof_a[10]
     - prof_b[7]
     - out_valid
     - status[2]
     - 4, 24, 44, 77
     - 683.0
   * - 5
     - prof_a[9]
     - vdd
     - clk_out
     - status[1]
     - 5, 25, 45, 76
     - 787.0
   * - 6
     - prof_a[8]
     - vss
     - out_data[7]
     - status[0]
     - 6, 26, 46, 75
     - 891.0
   * - 7
     - prof_a[7]
     - prof_b[6]
     - out_data[6]
     - vdd
     - 7, 27, 47, 74
     - 995.0
   * - 8
     - prof_a[6]
     - prof_b[5]
     - out_data[5]
     - vss
     - 8, 28, 48, 73
     - 1098.0 (West 1099.0)
   * - 9
     - prof_a[5]
     - prof_b[4]
     - out_data[4]
     - clk_core
     - 9, 29, 49, 72
     - 1202.0
   * - 10
     - prof_a[4]
     - prof_b[3]
     - out_data[3]
     - rst_n
     - 10, 30, 50, 71
     - 1306.0
   * - 11
     - vdd
     - prof_b[2]
     - out_data[2]
     - host_ready
     - 11, 31, 51, 70
     - 1410.0
   * - 12
     - vss
     - prof_b[1]
     - out_data[1]
     - test_mode
     - 12, 32, 52, 69
     - 1514.0
   * - 13
     - prof_a[3]
     - prof_b[0]
     - out_data[0]
     - scan_en
     - 13, 33, 53, 68
     - 1617.0 (West 1618.0)
   * - 14
     - prof_a[2]
     - iovdd
     - iovss
     - vdd
     - 14, 34, 54, 67
     - 1721.0
   * - 15
     - prof_a[1]
     - iovss
     - iovdd
     - vss
     - 15, 35, 55, 66
     - 1825.0
   * - 16
     - prof_a[0]
     - out_data[15]
     - reserved
     - reserved
     - 16, 36, 56, 65
     - 1929.0
   * - 17
     - prof_sol
     - out_data[14]
     - reserved
     - reserved
     - 17, 37, 57, 64
     - 2033.0
   * - 18
     - clk_prof
     - out_data[13]
     - reserved
     - reserved
     - 18, 38, 58, 63
     - 2136.0
   * - 19
     - prof_valid
     - out_data[12]
     - vdd
     - vdd
     - 19, 39, 59, 62
     - 2240.0
   * - 20
     - prof_b[11]
     - out_data[11]
     - vss
     - vss
     - 20, 40, 60, 61
     - 2344.0

Every pad of a signal or supply uses the cell that its row below gives. Supplies are ``vdd``/``vss`` (core, 1.2 V) and ``iovdd``/``iovss`` (I/O, 3.3 V). The six core pairs feed the core grid, the SRAMs and the core side of the pad cells. The four I/O pairs, one on each side, feed the pad ring's drivers and receivers. The six ``reserved`` pads beside the notch are ``sg13g2_IOPadAnalog`` cells kept for the next revision, with no connection inside the core and no bond pad, so their package pins are not connected in this revision. ``make pad-list`` compares both tables with the pads of the final layout.

.. list-table::
   :header-rows: 1

   * - Signals
     - Pad cell
     - Dir
     - Drive
   * - ``prof_a``, ``prof_b``, ``prof_sol``, ``prof_valid``, ``clk_prof``, ``clk_core``, ``rst_n``, ``host_ready``, ``test_mode``, ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - -
   * - ``out_data``, ``out_valid``, ``clk_out``
     - ``sg13g2_IOPadOut30mA``
     - out
     - 30 mA
   * - ``status``
     - ``sg13g2_IOPadOut4mA``
     - out
     - 4 mA
   * - ``vdd``
     - ``sg13g2_IOPadVdd``
     - supply
     - -
   * - ``vss``
     - ``sg13g2_IOPadVss``
     - supply
     - -
   * - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - -
   * - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - supply
     - -
   * - ``reserved``
     - ``sg13g2_IOPadAnalog``
     - -
     - -

The profile group runs from west 3 to south 13, with ``clk_prof`` at its middle. The output group runs from south 16 to east 13, with ``clk_out`` at its middle and an I/O supply pair at each end. North 14 to 20 and east 14 to 20 stand beside the notch.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Holds
   * - core
     - ``clk_core``, 8.695 ns
     - ``rst_n`` synchronized, and soft reset
     - everything but the capture side of the crossing FIFO
   * - profile
     - ``clk_prof``, 10.0 ns
     - ``rst_n`` synchronized to ``clk_prof``
     - capture registers and the write side of the crossing FIFO
   * - output
     - ``clk_out``, 17.39 ns
     - (generated in the core domain)
     - nothing, ``clk_out`` is only forwarded

``rst_n`` asserts both domains at once and each domain leaves reset two of its own clock edges after ``rst_n`` rises. The profile domain leaves reset only while ``clk_prof`` runs, so the core can leave reset first. While the profile domain is in reset the crossing FIFO reports empty to the core. After either domain leaves reset the core discards profile words until a word with ``prof_sol`` high, so the first frame that is accepted is the first one that starts after both domains are out of reset.

A soft reset (configuration opcode 3) resets the core datapath, the tracker, the record path and the output queue, and clears the counters and the sticky status flags. It keeps the configuration registers, the calibration banks and both crossing FIFO pointers. It takes effect when the command's header leaves the crossing FIFO and lasts four core cycles. A command that follows register writes or calibration loads waits in the FIFO until they have been applied, up to 12 core cycles after the last of their words has left the FIFO, so they are kept. During the soft reset and afterwards the core keeps reading the FIFO and discards every word that is not a header, so a command is never replayed and no old word reaches the datapath. A header that arrives during the soft reset waits in the FIFO until the reset ends and is then taken, so a frame sent right after the command is accepted. ``out_valid`` is low during a chip reset. A soft reset lowers ``out_valid`` and clears ``out_data`` at the first falling edge of ``clk_out`` after it takes effect, and ``out_valid`` stays low to the end of the reset, so the host sees a record's beat or ``out_valid`` low at every sampling edge. A record that was half sent is not completed.

Every command holds the headers behind it in the 32-word crossing FIFO during its reset, and behind writes or loads also during its wait, while the sensor keeps delivering words. The host therefore sends at most one soft reset command in any 256 ``clk_prof`` cycles. A faster series of commands can fill the FIFO, and the words that it refuses are lost without a flag.

The profile domain has no reset of its own. When ``rst_n`` is released while ``clk_prof`` is stopped, the core leaves reset first and runs with an empty FIFO, and the profile domain leaves reset two ``clk_prof`` edges after the clock starts. The first frame accepted is then the first that starts after both domains are out of reset.

``clk_prof`` may stop between frames once two rising edges have followed the last word of a frame: the first captures the word and the second writes it into the crossing FIFO, from which the core takes it with ``clk_core`` alone. A frame whose last word has seen fewer edges waits until the clock runs again.

The calibration banks are not cleared by any reset. A chip reset during a calibration load leaves the columns of that frame undefined, and the host loads the frame again. Columns loaded by earlier frames keep their values.

Frames
------

A frame is a sequence of words with ``prof_valid`` high. Its first word has ``prof_sol`` high and is the header. Every other word has ``prof_sol`` low. Words with ``prof_valid`` low are ignored. A word is 24 bits, ``prof_b`` high and ``prof_a`` low.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``prof_a[11:10]``
     - type
     - 0 line frame, 1 configuration frame, 2 and 3 not used (the frame is discarded and counted as an input error)
   * - ``prof_a[9:8]``
     - opcode
     - configuration frame only: 0 register write, 1 register read, 2 calibration load, 3 soft reset
   * - ``prof_a[7:0]``
     - count
     - configuration frame only: number of payload words, 0 to 255
   * - ``prof_b[11:0]``
     - address
     - configuration frame only: first register index (write, read) or first column (calibration load)

A line frame's header is followed by the line's data words. Data word k carries column 2k in ``prof_a`` and column 2k+1 in ``prof_b``. The line length L (columns) is the ``LINE_LENGTH`` register, so a complete line frame has L/2 data words. A frame that ends early, because the next header arrives, is closed at once and processed as a line of the columns received. Words beyond L/2 are discarded until the next header. Each of these two cases counts one input error for the frame. The bits of the line header other than the type are ignored.

.. list-table:: Configuration frames
   :header-rows: 1

   * - Opcode
     - Payload
     - Effect
   * - 0 register write
     - count words, word i is the 24-bit value for register address + i
     - writes in stream order, see Configuration order
   * - 1 register read
     - none, count ignored
     - one read reply record for register address
   * - 2 calibration load
     - count words, word i loads column address + i: ``prof_a`` offset, ``prof_b`` gain
     - writes the calibration bank of that column
   * - 3 soft reset
     - none
     - soft reset of the core, see Clocks and resets

A configuration frame with fewer payload words than its count applies the words received and counts one input error. Words beyond the count are discarded and count one input error. A register read has no payload, so any word after its header counts one input error for the frame. Words after a soft reset header are discarded and count no error. Register indexes are 0 to 31, and a register write or read frame whose address is 32 or more is discarded and counts one input error. Writes to an unused or read-only index, or past index 31 in a multi-word write, are ignored. A calibration load past column 2,047 is ignored for those words. Read-only registers and unused indexes return 0 in a read except as listed below.

Registers
---------

Registers are 24 bits wide. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``LINE_LENGTH``
     - rw
     - 2048
     - line length in columns. Bit 0 is ignored, and values are clamped to 256 to 2,048. Reads return the even, clamped value in use (257 reads 256, 4,096 reads 2,048)
   * - 1
     - ``THR_LOW``
     - rw
     - 512
     - [11:0] substrate threshold T\ :sub:`low`
   * - 2
     - ``THR_HIGH``
     - rw
     - 1536
     - [11:0] top threshold T\ :sub:`high`
   * - 3
     - ``WIDTH_MIN``
     - rw
     - 0
     - [14:0] smallest run width, 1/16 column
   * - 4
     - ``WIDTH_MAX``
     - rw
     - 32767
     - [14:0] largest run width, 1/16 column
   * - 5
     - ``HEIGHT_MIN``
     - rw
     - 0
     - [11:0] smallest mean height
   * - 6
     - ``HEIGHT_MAX``
     - rw
     - 4095
     - [11:0] largest mean height
   * - 7
     - ``GAP_MIN``
     - rw
     - 0
     - [14:0] smallest gap to the left neighbor, 1/16 column
   * - 16
     - ``LINE_COUNT``
     - ro
     - 0
     - [15:0] line frames received, wrapping
   * - 17
     - ``INPUT_ERRORS``
     - ro
     - 0
     - [15:0] frames with an input error, saturating
   * - 18
     - ``DROP_VIOLATION``
     - ro
     - 0
     - [15:0] violation records dropped, saturating
   * - 19
     - ``DROP_TRACK``
     - ro
     - 0
     - [15:0] track, line-end and line-statistics records dropped, saturating
   * - 20
     - ``DROP_REPLY``
     - ro
     - 0
     - [15:0] read reply records dropped, saturating
   * - 21
     - ``OVERRUNS``
     - ro
     - 0
     - [15:0] lines discarded because their run-list bank was still in use, saturating
   * - 22
     - ``RUN_OVERFLOW``
     - ro
     - 0
     - [15:0] runs discarded beyond 512 in a line, saturating
   * - 23
     - ``MAX_LINE_CYCLES``
     - ro
     - 0
     - [10:0] largest tracker cycle count of any line

The rw registers keep their values through a soft reset. The ro registers are cleared by it.

Records
-------

A record is 32 bits. Bits [31:29] give its type. Line numbers count line frames from the last chip or soft reset, starting at 0, including lines discarded by an overrun. Fields named "line" carry the low bits of that number. Column fields are whole columns, and edges are in 1/16 column.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Bits
   * - 0
     - violation
     - [28] width, [27] height, [26] gap, [25:16] track, [15:5] left column, [4:0] line
   * - 1
     - track open
     - [28:19] track, [18:8] left column, [7:0] line
   * - 2
     - track close
     - [28:19] track, [18:8] width in whole columns, [7:0] line
   * - 3
     - split
     - [28:19] new track, [18:9] parent track, [8:0] line
   * - 4
     - merge
     - [28:19] merged track, [18:9] surviving track, [8:0] line
   * - 5
     - line end
     - [28:13] line, [12:3] run count, [2:0] 0
   * - 6
     - line statistics
     - [28:18] tracker cycles (saturating at 2,047), [17:12] ``DROP_VIOLATION`` [5:0], [11:6] ``DROP_TRACK`` [5:0], [5:0] ``DROP_REPLY`` [5:0]. The counters are read as the record enters the output queue, so they can include drops of the next line's records
   * - 7
     - read reply
     - [28:24] register index, [23:0] value

The violation record names the run's track, its left edge rounded down to a whole column, and the tests that failed. A track close record names the line in which the track was first missing and the width of its last run from the stored whole-column edges (right minus left). The last mean height and the cut flag are not in the close record: the violation records of the track's runs carry what failed, and the host has the open record for the track's extent. A merge record names a track that ends because a run of this line joined it to a lower-numbered one. Where one run joins more than the tracker's window holds, the merges are reported in steps, each naming the lowest number found so far, so the host follows the chain to the surviving track. The line end and line statistics records follow the last record of their line.

Output port
-----------

``clk_out`` toggles on every rising edge of ``clk_core`` once the core is out of the chip reset, and keeps running through a soft reset. Each record leaves as two beats on consecutive ``clk_out`` cycles, high half first, with ``out_valid`` high on both. Records can follow back to back with ``out_valid`` high throughout, so the host frames them by counting beats from a rising ``out_valid``. ``out_data`` holds the last beat while ``out_valid`` is low, and is 0 after a chip or soft reset. A record starts only at a falling edge of ``clk_out`` at which the synchronized ``host_ready`` is high, so ``host_ready`` must stay high for at least two ``clk_out`` cycles for a record to start. Once started, a record is always completed, so it is never split across a stop. ``host_ready`` goes through a two-stage synchronizer, so the port can start one more record up to three ``clk_out`` cycles after ``host_ready`` falls. The port can send one record every two ``clk_out`` cycles, 28.75 M records/s.

Output queue and drops
----------------------

Records wait in a 512-entry queue. A record is dropped instead of written when the queue holds at least the entries given for its class, and its class counter counts it. The ``status[2]`` flag is set by any drop. Which records are dropped while the queue is near a threshold is free, and the counters give how many. The host keeps at most four register reads outstanding, so read replies never find the queue full.

.. list-table::
   :header-rows: 1

   * - Class
     - Records
     - Dropped at
   * - violation
     - type 0
     - 384 entries used
   * - track
     - types 1 to 6
     - 508 entries used
   * - reply
     - type 7
     - 512 entries used

In a cycle the tracker gives at most one track record and the rule checker at most one violation record, while the queue takes one record a cycle. A buffer of eight records in front of the queue takes them in that order. A violation record enters the buffer only while it has at least three free entries at the start of the cycle, counted before that cycle's track record enters and without the record that leaves in it, and is otherwise dropped and counted in ``DROP_VIOLATION``. Track, line-end and line-statistics records always enter, and read replies enter only while the buffer is empty, so none of them is lost before the queue, where the class thresholds above apply. Records that are not dropped leave in the order given here and in the plan's Tracker section.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - calibration load against line reads
     - Loads are applied in stream order. A load that follows line N in the stream is applied after the last calibration read of line N and before the first read of line N+1. Every line is calibrated with the banks as loaded by the frames before it.
   * - configuration write against lines in flight
     - Each unit applies a write at the start of the first line whose frame follows the write. Thresholds and line length act on line N+1 when written between lines N and N+1, and rule limits are checked on line N+1's runs even though line N is still being tracked.
   * - register read against records in the queue
     - A read reply is queued after the line statistics record of every line whose frame preceded the read. Configuration registers return the value written before the read in the stream. Counters return their value when the reply is queued, which includes every earlier line and may include the start of later ones.
   * - two register writes to one index in a frame
     - the later word wins
   * - track numbers
     - A number leaves use when its track closes or merges, and becomes free again only when the tracker finishes that line, so it is never reused in the line in which it ended. A new track takes the lowest free number.
   * - run-list banks
     - Accepted lines alternate between the two banks. A line whose bank is still being read by the tracker at the line's header is discarded whole, counted in ``OVERRUNS`` and flagged on ``status[3]``, and produces no records. The next accepted line is tracked against the last accepted one.

Scan shift
----------

Scan shift is entered with both clocks stopped, by raising ``test_mode`` and then ``scan_en``. ``clk_core`` then clocks every register at the 20 ns scan period, the profile domain through the test clock mux, and ``rst_n`` acts on the registers directly. The chip enables of all nine memory macros are held low, so no macro is read or written at any ``clk_core`` edge while both test pins are high. The soft reset is held off. Every clock gate passes every edge while both test pins are high. ``test_mode``, ``scan_en`` and, with ``test_mode`` high, ``rst_n`` are changed only with both clocks stopped: the chip does not time a change of them against a clock, and a change near an edge can cut a clock pulse on one gated branch. Function mode is resumed by stopping ``clk_core``, asserting ``rst_n``, lowering both test pins, and releasing ``rst_n`` with both clocks running, as after power-up.

Only the calibration banks are kept through shift and the chip reset that ends it. Words driven on the profile port during shift, calibration loads and register writes included, have no effect after that reset.

.. list-table::
   :header-rows: 1

   * - State
     - After shift and the chip reset
   * - calibration banks
     - as loaded before shift
   * - configuration registers
     - reset values
   * - counters and status flags
     - cleared
   * - tracks
     - none, so the first line after the reset opens its tracks from number 0
   * - records in the queue or half sent
     - lost
   * - run lists, track state and output queue
     - contents undefined, and never read before they are written again

Partition ports
---------------

The partition ``aoi_tracker`` holds the run builder, the tracker and their four memories. All its ports are on ``clk_core``. It takes no configuration register, so the ``cfg_*`` group of the plan is empty.

The edge bus carries one slot a cycle. Slot k of a line carries column 2k-1 in position 0 and column 2k in position 1, so that every crossing in a slot is known once data word k has been read, and a run's falling edge always leaves a fixed number of cycles after the word that completes it. Slot 0 has no column in position 0, and the line's last slot, which comes with ``edge_end``, carries column L-1 in position 0 and nothing in position 1. Within a slot the run builder takes crossing 0, column 0, crossing 1, column 1, in that order. A line that starts on copper gives a rise in position 1 of slot 0 at 0. A run still open at the last column is closed by a fall in position 1 of the last slot at 16 (L-1), and the run builder marks as cut a rise in position 1 of slot 0 and a fall in position 1 of the slot that comes with ``edge_end``. An empty line gives ``edge_start`` and then ``edge_end`` with no column. The slot that comes with a line's ``edge_end`` can also carry the next line's ``edge_start``, in which case the run builder closes the line and then opens the next one.

``trk_line_end`` can come in the same cycle as the line's last ``run_valid`` and last track records. Those are recorded first, then the line end and line statistics records.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - datapath reset, includes the soft reset
   * - ``edge_valid``
     - in
     - 1
     - the slot carries columns 2k-1 and 2k (those that exist)
   * - ``edge_start``
     - in
     - 1
     - line header, clears the run builder's line state
   * - ``edge_end``
     - in
     - 1
     - line end, after the slot's columns if ``edge_valid`` is also high
   * - ``edge_rise0``, ``edge_fall0``
     - in
     - 1
     - a crossing between columns 2k-2 and 2k-1
   * - ``edge_pos0``
     - in
     - 15
     - its position in 1/16 column
   * - ``edge_rise1``, ``edge_fall1``
     - in
     - 1
     - a crossing between columns 2k-1 and 2k, the start on copper at column 0, or the cut close at column L-1
   * - ``edge_pos1``
     - in
     - 15
     - its position in 1/16 column
   * - ``edge_top0``, ``edge_top1``
     - in
     - 1
     - column 2k-1 or 2k is a top column
   * - ``edge_height0``, ``edge_height1``
     - in
     - 12
     - its smoothed height
   * - ``run_valid``
     - out
     - 1
     - a decided run, in column order
   * - ``run_first``
     - out
     - 1
     - the first run of its line
   * - ``run_track``
     - out
     - 10
     - its track number
   * - ``run_left``, ``run_right``
     - out
     - 15
     - its edges in 1/16 column
   * - ``run_sum``
     - out
     - 23
     - the sum of its top columns' heights
   * - ``run_count``
     - out
     - 12
     - the number of its top columns, 1 to 2,048
   * - ``run_cut_left``, ``run_cut_right``
     - out
     - 1
     - the edge lies on the first or last column
   * - ``trk_head_valid``
     - out
     - 1
     - the window head leaves with a record
   * - ``trk_head_merge``
     - out
     - 1
     - the record is a merge, else a close
   * - ``trk_head_track``, ``trk_head_into``
     - out
     - 10
     - the track, and for a merge the surviving one
   * - ``trk_head_width``
     - out
     - 11
     - close only: the track's last width in whole columns
   * - ``trk_dec_valid``
     - out
     - 1
     - the decision gives a record
   * - ``trk_dec_type``
     - out
     - 2
     - 0 open, 1 split, 2 merge
   * - ``trk_dec_track``, ``trk_dec_other``
     - out
     - 10
     - the new or merged track, and the parent or surviving one
   * - ``trk_dec_left``
     - out
     - 11
     - open only: the run's left column
   * - ``trk_line``
     - out
     - 16
     - the number of the line being tracked
   * - ``trk_line_end``
     - out
     - 1
     - the tracker finished the line, with ``trk_runs`` and ``trk_cycles``
   * - ``trk_runs``
     - out
     - 10
     - the line's run count
   * - ``trk_cycles``
     - out
     - 11
     - the line's tracker cycle count, saturating
   * - ``stat_accept``
     - out
     - 1
     - a line header was accepted
   * - ``stat_overrun``
     - out
     - 1
     - a line was discarded by an overrun
   * - ``stat_run_overflow``
     - out
     - 1
     - a run beyond 512 was discarded
   * - ``scan_in[3:0]``, ``scan_en``, ``test_mode``
     - in
     - 
     - scan, stitched in the layout
   * - ``scan_out[3:0]``
     - out
     - 
     - scan, low in the RTL
