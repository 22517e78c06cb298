Trace capture and ring
----------------------

The trace unit (``trace_unit``, in ``rtl/mem``) records every converter period of all four
outputs into the trace ring in the upper half of the SRAM, freezes the ring on a trigger with a
pre-trigger depth that you choose, and reads records back for the register and trace engine. The
capture runs in clk_loop, where the loops' inputs and outputs are. The ring writer and reader run
in clk_sram at the SRAM controller's client ports 0 and 1, and the engine side runs in clk_eth.
The host protocol specification (section Trace ring) gives the addressing and the next and
written rules that this section implements.

.. list-table:: Blocks
   :header-rows: 1

   * - Block
     - Clock
     - Work
   * - ``trace_capture``
     - clk_loop
     - period counter, flags and stamp, snapshot of one record, hand-over in 32 words
   * - record crossing
     - clk_loop to clk_sram
     - ``async_fifo``, 16 words of 37 bits (a first-word flag and the word)
   * - ``trace_writer``
     - clk_sram
     - record numbering, ring addresses, state, trigger and stop record, client port 0
   * - ``trace_reader``
     - clk_sram
     - status checks, 32 reads per record on client port 1
   * - beat crossing
     - clk_sram to clk_eth
     - ``async_fifo``, 16 words of 37 bits (a status flag and the word)
   * - ``trace_port``
     - clk_eth
     - TRACE_CONTROL and TRACE_READ ports, record buffer of two records in one DP16KD
   * - ``trace_trigger``
     - clk_dp to clk_sram
     - arc event stretcher, arc fault OR, synchronizers and edge detection

Record format
~~~~~~~~~~~~~

A record holds 288 bits per output, which is 8 words of 36 bits, so 32 words for the four
outputs. Word w of output k holds bits 287 - 36w down to 252 - 36w of that output's 288 bits and
is placed at ring address 0x40000 + (n mod 8192) x 32 + 8k + w for record n. A TRACE_READ frame
packs the 32 words from the most significant bit, so you see output 0's 288 bits first, most
significant bit first, then outputs 1 to 3.

.. list-table:: Fields of one output (bit 287 is the first bit of word 0)
   :header-rows: 1

   * - Bits
     - Field
     - Source and meaning
   * - 287
     - meas_valid
     - ``meas_word_k[192]``
   * - 286:255
     - zim
     - ``meas_word_k[191:160]``, signed
   * - 254:223
     - zre
     - ``meas_word_k[159:128]``, signed
   * - 222:191
     - pf3
     - ``meas_word_k[127:96]``
   * - 190:159
     - pf2
     - ``meas_word_k[95:64]``
   * - 158:127
     - pr1
     - ``meas_word_k[63:32]``
   * - 126:95
     - pf1
     - ``meas_word_k[31:0]``
   * - 94
     - rf_on
     - ``ctl_word_k[43]``
   * - 93:62
     - frequency word of the control word
     - ``ctl_word_k[42:11]``
   * - 61:51
     - duty
     - ``ctl_word_k[10:0]``
   * - 50:19
     - freq_out
     - ``freq_out_k``, the word sent to the dp NCO
   * - 18:6
     - stamp
     - capture periods since the loop domain's reset, modulo 8192
   * - 5
     - complete
     - 1 in every captured record, 0 where a loop reset cut the record (see Resets)
   * - 4
     - new measurement
     - ``meas_new[k]`` was high in some cycle of the period
   * - 3
     - new control word
     - ``ctl_strobe[k]`` was high in some cycle of the period
   * - 2
     - blank
     - ``blank_loop[k]`` was high in some cycle of the period
   * - 1
     - fault
     - ``fault_loop[k]`` was high in some cycle of the period
   * - 0
     - pulse on
     - ``pulse_on_loop[k]`` was high in some cycle of the period

The capture has its own period counter, 0 to 94, which starts at 0 in the first clk_loop cycle
after rst_loop is released. It is not aligned with the loops' counter or the dp period. The
record of a period is taken at the clock edge that ends counter 94. The measurement, the control
word and the frequency word are the values on the ports in that last cycle, which are the latest
ones delivered, because rfg_fixed and the loops change these ports only in the cycle of their
strobe. The five flags cover all 95 cycles of the period. The first record after a loop reset
carries stamp 0.

Rates and ring depth
~~~~~~~~~~~~~~~~~~~~

A capture period is 95 clk_loop cycles, 95 / 47.46 MHz = 2.0017 us. A record of 1152 bits per
period is 575.5 Mb/s, or 15.99 M words/s. The upper half of the SRAM holds 262,144 / 32 = 8192
records, which is 8192 x 2.0017 us = 16.40 ms of trace. The stamp wraps after the same 8192
periods, so a gap in the stamps of the records in one ring shows every lost period unless exactly
a whole ring's worth is lost.

A readout frame of 8 records is 1286 bytes, 10.29 us on the wire, so a readout at the line rate
reads one record per 1.286 us, 24.9 M words/s. Writing and a line-rate readout together use
40.9 M words/s of the SRAM's 100 M words/s, which is 58 % of the 70 M words/s that the
architecture assumes usable. The rate run below measured these figures.

The capture hands the 32 words of a record over in 32 consecutive clk_loop cycles, 0.67 us, and
holds its snapshot until the last word is taken. The writer takes a word in every clk_sram cycle
in which client 0 is granted, and client 0 has the highest priority, so the 16-word crossing
never fills in normal operation. If the hand-over is still running when the next period ends,
that period's record is dropped and counted in ``stat_lost``.

Ring writer
~~~~~~~~~~~

The writer numbers records from 0 after every sram reset, as the protocol says. It keeps next,
the number of records started, and written, the number of records whose 32 writes have all been
accepted. It starts a record when the first word of one arrives from the crossing and the state
lets it write (armed, or triggered before the stop record). It advances next in the cycle in which
it decides to start, which is the cycle before its first write can be offered, so next is
published before the first write of record n destroys record n - 8192. It advances written in the
cycle in which the last write is accepted. When the state does not let it write, it reads the
record's words out of the crossing and drops them, and no number is used.

.. list-table:: Commands (the state changes shown, every other state is left as it is)
   :header-rows: 1

   * - Command
     - In state
     - Effect
   * - STATUS (0)
     - any
     - none
   * - ARM (1)
     - any
     - state armed, P = depth, trigger and stop 0, writing from the next record that arrives
   * - TRIGGER (2)
     - armed
     - state triggered, trigger t and stop t + 8192 - P as for any trigger
   * - FREEZE (3)
     - armed, triggered
     - state frozen, stop = next, trigger left as it is

A trigger in the armed state takes t = next - 1 if a record is being written, otherwise t = next.
The stop record is t + 8192 - P. The writer starts no record numbered stop, and the state
becomes frozen once it is between records with next = stop. The ring then holds records t - P to
stop - 1. A trigger in any other state is ignored. A record that has been started is always
written to its end, also after FREEZE and ARM. The answer of a command carries the state, next, t
and stop as they stand in the clk_sram cycle after the command, so the record in progress may still
complete after a FREEZE is answered. In the idle and armed states t and stop read 0, and after a
FREEZE without a trigger t reads 0.

Triggers
~~~~~~~~

Three sources trigger the trace, each on its rising edge, in the armed state only. A fault that
is already latched when you arm does not trigger until it has been cleared and latches again.

.. list-table:: Trigger sources, from rfg_fixed
   :header-rows: 1

   * - Signal
     - Domain
     - Kind
     - Crossing
   * - ``arc_event[3:0]``
     - clk_dp
     - one-cycle strobes, an arc declared on output k
     - ORed and stretched to a level of 7 dp cycles in a flop, then ``sync2`` into clk_sram
   * - ``arc_fault[3:0]``
     - clk_dp
     - levels, latched arc faults
     - ORed into a flop, then ``sync2`` into clk_sram
   * - ``safe_fault``
     - clk_osc
     - level, the safe-state latch (a flop output)
     - ``sync2`` into clk_sram

The stretch keeps an event as a level long enough for the synchronizer (73.7 ns against the
20 ns that two clk_sram periods need). Two events closer than the stretch merge into one
trigger, which changes nothing because only the first trigger after ARM counts. The writer takes
a trigger about 60 ns after the event (one dp cycle into the flop, two to three clk_sram cycles in
the synchronizer, one for the edge and two for the trigger itself). Record t is then the record of
the capture period in progress, or of the period before it while that record is still being
written.

Reader and the status checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each record n of a readout the reader compares n with the writer's counters, one cycle after
sampling them:

#. NOT_WRITTEN unless n lies before written in 32-bit serial arithmetic (written - n in 1 to
   2^31 - 1) and, until written first wraps after an sram reset, n is also below written. The
   second condition keeps numbers just below 0, such as 0xFFFFFFF0, from passing as complete after
   an sram reset, when they belong to no record of the new numbering.
#. OVERWRITTEN if next - n > 8192.
#. Otherwise the reader issues the 32 reads of the record on client port 1, samples next again in
   the cycle after the last read is accepted, and reports OVERWRITTEN if next - n > 8192, else
   VALID.

The protocol states its rule 2 as written - n in 1 to 8192. Read literally, that would report a
record older than the ring as NOT_WRITTEN, and the protocol case trace_freeze_pretrigger expects
OVERWRITTEN for such a record. The serial reading above gives OVERWRITTEN, because such a record
fails the overwrite check. Records between 2^31 and 2^32 - 1 behind written read NOT_WRITTEN, as
32-bit serial arithmetic implies.

The read data goes into the beat crossing as it returns, followed by a status word. A record that
fails a check before its reads sends the status word alone. The reader issues a read only while
the crossing has room for all its reads in flight and the status word, so read data never
waits. The engine side fills one of its two record slots with the data words and marks the slot
full when the status word arrives. It then sends the header beat with the status and the 32 data
beats, zero unless the status is VALID. The status therefore always goes out before the data, and
the engine never needs to take back data that turned out to be overwritten.

Where the writer and a reader meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - record being written when checked
     - NOT_WRITTEN, written has not reached it
   * - record not started
     - NOT_WRITTEN
   * - record whose replacement n + 8192 started before the check
     - OVERWRITTEN without reading
   * - record whose replacement starts during the 32 reads
     - OVERWRITTEN at the second check, data zero
   * - record whose replacement starts after the second check
     - VALID, because the controller executes requests in the order it accepts them, so a later
       write cannot change words already read
   * - trigger, FREEZE or ARM during a readout
     - the readout goes on, and each record is judged against the counters when it is checked
   * - frozen ring
     - every record from t - P to stop - 1 that was written since the sram reset reads VALID

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What it does
     - What you see
   * - rst_loop
     - Restarts the capture counter, flags and stamp and empties the record crossing. If the
       writer is inside a record, it completes it with zero words at once, and counts it in
       ``stat_cut``. The writer's state and numbering are kept. ``stat_lost`` is cleared.
     - One record with zero words at its end and complete = 0 in every output that was cut. No
       records for the periods in reset. The next record carries stamp 0 and ends 95 clk_loop
       cycles after the release.
   * - rst_sram
     - Clears the writer (idle, next, written, trigger and stop 0) and the reader, and empties
       both crossings. The capture drops the records of the periods that end while the crossing
       is not ready and counts them in ``stat_lost``. The SRAM keeps its contents.
     - While clk_sram's side is in reset, a command is answered at once with state 0 and next,
       trigger and stop 0, and every record of a readout not yet received by clk_eth's side comes
       back NOT_WRITTEN with zero data. Records already received go out as they were. Afterwards
       numbering restarts at 0, every number reads NOT_WRITTEN until the writer reaches it again,
       and you must ARM again.
   * - rst_eth
     - Clears the engine side, drops the command or readout in progress and any answer on its
       way. The reader leaves its readout and drops the data of reads still in flight before it
       takes the next request.
     - The writer goes on, with state and counters unchanged. A command or readout in the first
       clk_eth cycle after the release is served normally.
   * - rst_dp
     - Clears the arc event stretcher and the arc fault flop.
     - No trigger from the reset itself. The first arc after it triggers as usual.

No port accepts a transfer while the logic behind it is in reset. ``tc_ready``, ``tr_ready`` and
``rec_valid`` are low during rst_eth, and ``c0_valid`` and ``c1_valid`` are low during rst_sram.
The engine ports stay ready during rst_sram, because they answer on their own.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Structure
     - Bound
   * - record words
     - clk_loop
     - clk_sram
     - ``async_fifo`` 16 x 37, record_fifo
     - 10.0 ns
   * - TRACE_CONTROL command (15 bits), readout request (39 bits)
     - clk_eth
     - clk_sram
     - ``hs_word``, command_crossing and request_crossing
     - 8.0 ns
   * - TRACE_CONTROL answer (98 bits)
     - clk_sram
     - clk_eth
     - ``hs_word``, answer_crossing
     - 8.0 ns
   * - record beats
     - clk_sram
     - clk_eth
     - ``async_fifo`` 16 x 37, beat_fifo
     - 8.0 ns
   * - rst_eth, rst_sram
     - clk_eth, clk_sram
     - clk_sram, clk_eth
     - ``reset_sync``, eth_to_sram and sram_to_eth
     - not timed
   * - arc event level, arc fault level
     - clk_dp
     - clk_sram
     - ``sync2``, trigger.dp_to_sram
     - 10.0 ns
   * - ``safe_fault``
     - clk_osc
     - clk_sram
     - ``sync2``, trigger.osc_to_sram
     - 10.0 ns

Each bound is one period of the faster clock of the pair, as for the other crossings.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/trace/ooc.sh`` synthesizes ``trace_unit`` with ``synth_ecp5 -nowidelut`` and places and
routes it out of context with nextpnr-ecp5 (static placer, seed 1), each clock a third above its
frequency. The figures are those of ``runs/trace``.

.. list-table:: trace_unit, out of context
   :header-rows: 1

   * - Resource or clock
     - Figure
   * - LUT4, CCU2C
     - 1,603, 216
   * - TRELLIS_COMB after placement
     - 2,281
   * - TRELLIS_FF
     - 2,520
   * - TRELLIS_DPR16X4 (the two crossings)
     - 20
   * - DP16KD (record buffer)
     - 1
   * - clk_sram, target 133.3 MHz
     - 142.6 MHz
   * - clk_eth, target 166.7 MHz
     - 199.6 MHz
   * - clk_loop, target 63.3 MHz
     - 140.6 MHz
   * - clk_dp, target 126.6 MHz
     - 485.2 MHz

About half of the LUTs select the word being handed over from the 1152-bit snapshot. With a
one-hot select ORed over the 32 words the capture takes 855 LUT4, against 1,081 with a binary
multiplexer.

Verification
~~~~~~~~~~~~

``tb/unit/trace/run.sh`` runs the unit in Verilator with all four clocks, a stand-in of the SRAM
controller's client ports (fixed priority, one request per cycle, in order, a read latency of 3 to
8 cycles and random stalls, chosen by the seed), a reference model of the record content and an
engine model. It checks every written record bit for bit against the model and its address, the
status of every record read against the writer's history, the data of every VALID record, the
trigger record against the records in progress in the trigger's time window, freezing with depth
0, 4096 and 8191, a FREEZE in the cycle a record starts (armed and triggered) and at every
clk_sram cycle of the record period, and the resets above. ``tb/unit/trace_rate/run.sh`` runs the unit with
``sram_ctrl`` and the SRAM model of ``tb/common`` and a readout paced at the line rate.
``tb/unit/trace/mutants.sh`` plants faults in copies of the RTL. Results are in ``runs/trace``.

Not covered here: the unit inside rfg_fixed and the top-level testbench, the trigger crossings'
metastability (only the routed bounds can cover it), and the calibration store's traffic on
client port 2 alongside the trace.
