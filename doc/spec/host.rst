Host link
---------

The host reaches the generator through two blocks in the fixed part. The register and trace engine
``host_engine`` (clk_eth) takes request frames from the Ethernet MAC, runs the session, window and
response cache of the host protocol specification, executes each request and hands the response
frames back to the MAC. Register accesses to the osc, dp, loop and drv domains go through the
register crossings ``reg_hub``, which carry each access into its domain and back with the time-out
counted in osc. Domain 5 is the engine's own. The calibration store and the trace unit sit on
their own clk_eth ports of the engine.

The engine implements the host protocol specification as written. This section gives what the
protocol leaves to the implementation: timing, the receive buffer, the bodies of refusals, the
engine registers and the behaviour at resets.

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Stage
     - Clock
     - Work
   * - MAC receive
     - clk_eth_rx
     - preamble and SFD, FCS, length and destination checks, frame buffer of 6,144 bytes and at
       most 32 frames, which is the receive FIFO of the protocol
   * - L
     - clk_eth
     - takes one frame byte by byte, keeps the header fields and up to 256 upload values, then
       reads the session, nonce, H and cache entry q mod 8 and compares them
   * - C
     - clk_eth
     - classifies the request: ignored, refused, OPEN, new, duplicate
   * - X
     - clk_eth
     - one register access, an engine register, the local bus, an upload or activation, a trace
       command, a readout, or the four body words of a cache entry
   * - R
     - clk_eth
     - sends the response to the MAC, copies the body into the cache entry, and writes H, the
       entry and the counters (or, for OPEN, the session, nonce, H and the flush) as it leaves
   * - MAC transmit
     - clk_eth
     - store and forward, padding to 60 bytes, FCS, preamble and gap
   * - ``reg_hub``
     - clk_eth, clk_osc, target clocks
     - domain decode, hand-over to osc, refusal checks, launch, time-out, reply

The engine holds one request at a time. L takes a frame only after the previous request has left
R, so the lookup always sees the tables that request wrote. This is the stall of the protocol's
request pipeline, and the engine needs no other hazard control.

Request timing
~~~~~~~~~~~~~~

Every figure is in clk_eth cycles of 8 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Cycles
   * - L, taking the frame
     - one per byte as the MAC delivers them, 60 for a minimum frame, then 1
   * - lookup, compare, classify, choice and dispatch
     - 5
   * - X
     - 1 for an engine register, 3 for the local bus, 5 for a cache answer, the crossing's time
       for domains 1 to 4 (about 0.4 us to the loop domain), one per value for an upload
   * - R
     - 1, then 38 bytes to the MAC, then 2
   * - TRACE_READ
     - X and R together: 30 + 152 n bytes per frame of n records, at the pace of the reader

With eight requests in flight the unit testbench measured 0.89 us per READ of an engine register
and 1.26 us per READ of the loop domain. A minimum request takes 0.67 us on the wire, so frames
queue in the MAC's buffer while the engine works. A host that keeps within the window of eight has
at most eight frames waiting, well within the buffer's 32. With 32 frames each running into a
time-out a request waits at most 32 x 19.4 us = 621 us, which is still below a host resend time of
1 ms.

Frames
~~~~~~

The engine reads every frame that the MAC passes on. It ignores, without an answer, a frame whose
EtherType is not 0x88B5 and a frame whose opcode has bit 7 set, so that two generators on one
segment never answer each other's responses. It counts both in ENGINE_IGNORED. Every other frame
gets exactly one response, or one per part for a TRACE_READ. The checks run in this order: version,
opcode (1 to 7), length, session, window.

The length is the payload from the version byte to the end of the frame, padding included. The
request needs 8 bytes for OPEN, 12 for READ, CAL_ACTIVATE and TRACE_CONTROL, 16 for WRITE and
TRACE_READ, and 16 + 4 x count for CAL_UPLOAD. Because the MAC passes no frame below 60 bytes,
only CAL_UPLOAD with more than seven values can fail the length check.

A response goes to the source address of its request, from MAC_ADDRESS. It echoes the session,
the sequence number (the nonce for OPEN) and the opcode with bit 7 set, and carries part number 0
unless it is part of a readout. The engine sends 38 bytes, a 16-byte body with zeros after its
fields, and the MAC pads the frame to 60 bytes.

.. list-table:: Response bodies
   :header-rows: 1
   :widths: 34 66

   * - Response
     - Body
   * - OPEN accepted or repeated
     - current session (2), window 8 (1), 0 (1)
   * - E_SESSION, to OPEN and to any other request
     - the same as OPEN, with the engine's current session
   * - E_SEQUENCE
     - H (2), 0 (2)
   * - E_VERSION, E_OPCODE, E_LENGTH, E_WINDOW
     - zero
   * - READ and WRITE, executed
     - address (2), 0 (2), data (4). A READ gives the register on OK and 0 otherwise, a WRITE
       the value written, whatever the status.
   * - CAL_UPLOAD and CAL_ACTIVATE, executed
     - the request's output, first index and count in the protocol's layout, whatever the status
   * - TRACE_CONTROL, executed
     - state, next, trigger and stop as the trace unit answered them. Zero with E_RANGE.
   * - TRACE_READ with E_RANGE
     - first record (4), record count 0 (1), 0 (3), in one frame with part number 0

A refusal does not echo the address of a READ or WRITE. Match a refusal by session, sequence
number and opcode. It is neither executed nor cached, so at worst it makes you resend.

Sessions, window and cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps the current session, the nonce of the OPEN that opened it, H and eight cache
entries, one for each sequence number modulo 8. An entry holds the sequence number, opcode, status
and the 16-byte body of the response. The entry fields are in flip-flops and the bodies in a 32 x
32 distributed RAM, read in four cycles for a cache answer and written in four cycles of R.

Session 0 is never current, and an OPEN of session 0 is refused with E_SESSION. After an eth
reset the engine is at session 0, so it accepts an OPEN of sessions 1 to 32767.

A duplicate whose cache entry holds a TRACE_READ is executed again if it is a TRACE_READ, and
answered E_WINDOW otherwise. Outside the host's rules that is the only case in which the cache
entry matches the number but not the request.

Register access
~~~~~~~~~~~~~~~

READ and WRITE go by the domain field, address bits 15 to 12.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Domain
     - Target
   * - 1 to 4
     - osc, dp, loop and drv through ``reg_hub``, status from its answer (below)
   * - 5, unit 0
     - the engine registers, read in one cycle, listed in the interface specification
   * - 5, unit 1
     - the flash update unit on the local bus: ``loc_req`` for one cycle with ``loc_we``,
       ``loc_addr`` (address bits 11 to 0) and ``loc_wdata``, and ``loc_rdata`` taken two cycles
       after the strobe
   * - 5, units 2 to 15
     - nothing: reads give 0, writes are ignored, status OK
   * - 0 and 6 to 15
     - E_ADDRESS, with no access. Domain 6 (sram) has no registers.

Calibration tables
~~~~~~~~~~~~~~~~~~

CAL_UPLOAD is answered E_RANGE when the output is above 3, the count is 0 or above 256, or
first index + count is above 1536. The engine takes bits 17 to 0 of each value word and ignores
bits 31 to 18. It then checks ``cs_busy`` of the output and answers E_BUSY while it is high.
Otherwise it hands the values to the calibration store one per ``cs_valid`` and ``cs_ready``
transfer, back to back, and answers OK when the store has taken the last one.

CAL_ACTIVATE is answered E_RANGE for an output above 3, answered E_BUSY while ``cs_busy`` of
the output is high, and otherwise makes one transfer with ``cs_activate`` and answers OK when the
store takes it. ``cs_busy`` rises the cycle after the store takes an activation, long before the
next request reaches X, so a second activation or an upload of the same output always sees it.

The store takes no request while it runs an activation, so an upload of another output waits in
X for up to one activation (about 34 us, see Calibration store, Activation). The response comes
that much later.

Trace control and readout
~~~~~~~~~~~~~~~~~~~~~~~~~

TRACE_CONTROL is answered E_RANGE for a command above 3, or for ARM with a depth above 8191.
The other commands pass the depth on and the trace unit ignores it. The engine hands the command
over with ``tc_valid`` and ``tc_ready`` and takes the answer with ``tc_done``.

TRACE_READ is answered E_RANGE for a count of 0 or above 64. Otherwise the engine asks the
trace unit for the whole range with ``tr_valid`` and ``tr_ready`` and builds ceil(count / 8)
frames from the record stream, each with its part number, its first record and up to eight
records. A record takes its number and status from the header beat, then 144 bytes from the 32
data beats, two 36-bit words to nine bytes, most significant bit first. A data beat where a header
is due is dropped, so a frame can never shift by a beat.

A frame of eight records is 1,246 bytes without the FCS, 1,250 with it and 1,270 byte times on the
wire with preamble and gap. That is 10.16 us, or 1.27 us per record, as the protocol states. The
protocol gives the frame as 1,286 bytes on the wire, which is 16 bytes more than the format.

Register crossings
~~~~~~~~~~~~~~~~~~

``reg_hub`` takes one request at a time (``h_valid`` and ``h_ready`` high in one cycle) and answers
it with a one-cycle ``r_valid`` that carries ``r_rdata`` and ``r_status``. ``h_ready`` stays low
from the request to the answer. The domain field ``h_addr[15:12]`` selects osc (1), dp (2), loop
(3) or drv (4). Any other value is answered E_ADDRESS in the cycle after the request, although the
engine never sends one.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 12 18 70

   * - r_status
     - Protocol code
     - Meaning
   * - 0
     - 0x00 OK
     - executed, ``r_rdata`` holds the read data
   * - 1
     - 0x10 E_ADDRESS
     - domain field outside 1 to 4
   * - 2
     - 0x11 E_RESET
     - target in reset at the launch or during the access, or the osc side of the hub in reset
   * - 3
     - 0x12 E_CLOCK
     - target clock flagged (``dom_clk_ok`` low) when the osc side took the request
   * - 4
     - 0x13 E_TIMEOUT
     - no acknowledge within 1024 osc cycles, the crossing is now closed
   * - 5
     - 0x14 E_CLOSED
     - crossing closed after a time-out

The engine maps a nonzero ``r_status`` to the protocol code 0x0F + ``r_status``. ``r_rdata`` is 0
with every error.

The osc side checks, in this order, that the crossing is open, that the target is not in reset
and that its clock is not flagged. It then waits until its own request and the synchronized
acknowledge of that target are both low, raises the request with a tag that toggles at every
launch, and waits for an acknowledge with the same tag. The request word (write flag, 12-bit
address, 32-bit data, tag) is held in osc flops from before the request rises until the next
request arrives. The target half issues ``reg_req`` for one cycle and captures ``reg_rdata``
RD_LAT cycles after that strobe (the strobe cycle counts as 0), then raises the acknowledge with
the read data and the tag held behind it. It drops the acknowledge when it sees the request low.
The tag and the read data are kept through a reset of the target domain, because the osc side
takes them two osc edges after its synchronizer first samples the acknowledge, and a reset in
between must not change them.

.. list-table:: Read latency parameters
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Value in rfg_fixed
     - Reason
   * - RD_LAT_OSC
     - 2
     - unit register and one register in rfg_fixed
   * - RD_LAT_DP
     - 4
     - a bus stage, the unit and two gathering registers
   * - RD_LAT_LOOP
     - 5
     - the two boundary register pairs of the variant part around the loops' own stage
   * - RD_LAT_DRV
     - 3
     - a bus stage, the unit and one register
   * - TIMEOUT_CYCLES
     - 1024
     - osc cycles

A normal access costs, after the request: 3 osc cycles into osc, 2 to launch, 3 target cycles to
the strobe, RD_LAT target cycles, 3 osc cycles for the acknowledge and 4 clk_eth cycles for the
answer. For the loop domain at the nominal osc frequency this is about 0.4 us.

Time-out and closed crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time-out counts 1024 osc cycles from the cycle in which the osc side takes the request, so it
also covers the wait for an idle handshake. That is 16.5 us at 62 MHz and 14.4 us to 19.4 us over
the +/-15 % tolerance of the oscillator (1024 / 71.3 MHz and 1024 / 52.7 MHz). A flagged clock
during an access does not end it early. The access then runs into the time-out, so a request that
a stopped domain has already captured is always followed by that domain's reset.

When the time-out fires, the osc side drops the request, answers E_TIMEOUT, raises
``xing_timeout[d]`` and closes the crossing. The reset controller turns ``xing_timeout[d]`` into a
forced reset of the domain. ``xing_timeout[d]`` stays high until ``xing_clear[d]`` arrives while
``dom_clk_ok[d]`` is high, and it is low in the cycle of that clear, so that the reset controller
releases its forced bit in the same cycle. A clear while the clock is flagged is ignored and the
domain stays held. The crossing reopens when all of these hold: the clear has been taken, the
domain has been seen in reset since the time-out, the clock is not flagged, the domain is out of
reset, and the request and the synchronized acknowledge are both low. Until then every access to
the domain is answered E_CLOSED.

A target that enters reset during an access ends it at once with E_RESET, unless the osc side's
synchronizer has already sampled the acknowledge. The access is then answered OK with the value
read before the reset. The target half comes
out of every reset unarmed and takes a request only after it has seen the request low, so a
request left high across a short reset is never executed. A strobe is therefore never issued
while the domain is in reset, nor for an access that has already been answered. The
acknowledge synchronizers in osc come out of reset high for the same reason, so no launch can
take an acknowledge left high by an earlier access.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Reset alone
     - What it does
     - What you see
   * - ``rst_eth``
     - Clears the engine: session 0, H 0, every cache entry, the counters, MAC_ADDRESS back to
       02:00:00:00:00:01, the request in progress and its response. The hub drops the access in
       osc with its reply. Closed crossings stay closed.
     - No response to the request in progress. Every request is refused with E_SESSION until you
       open a session. A frame in the first cycle after the release is taken.
   * - ``rst_eth_rx``
     - Clears the MAC's receive side. The engine is not affected.
     - The frame on the wire is lost. You resend it after your time-out.
   * - ``rst_osc``
     - Reopens every crossing and holds the targets in reset (rfg_fixed releases them with osc).
       An access waiting in clk_eth is answered E_RESET.
     - The session and the cache stay. Register values of the held domains are lost.
   * - ``rst_dp``, ``rst_loop``, ``rst_drv``
     - Clears the target half of the crossing except its tag and read data. An access in flight
       is answered E_RESET, or OK with the value read if its acknowledge reached osc first.
     - E_RESET until the osc side sees the domain out of reset, then the access executes.
   * - ``rst_sram``
     - Nothing in the engine. The trace unit answers commands with state 0 and records as
       NOT_WRITTEN, and the calibration store shows every output busy.
     - TRACE_CONTROL and TRACE_READ answered at once, uploads and activations E_BUSY.

During ``rst_eth`` every valid and ready output of the engine (``rx_ready``, ``tx_valid``,
``h_valid``, ``loc_req``, ``cs_valid``, ``tc_valid``, ``tr_valid``, ``rec_ready``) is low.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out-of-context runs of ``host_engine`` alone (``tb/unit/host_engine/ooc.sh``, yosys
synth_ecp5 -nowidelut and nextpnr-ecp5 with the static placer at 166 MHz, a third above clk_eth):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - LUT4 after synthesis
     - 2,222, plus 189 CCU2C carry cells
   * - TRELLIS_COMB after packing
     - 2,794
   * - TRELLIS_FF
     - 1,940
   * - DP16KD
     - 1 (the 256 x 18 upload value buffer)
   * - TRELLIS_DPR16X4
     - 16 (the 32 x 32 cache bodies)
   * - MULT18X18D
     - 0
   * - clk_eth, seeds 1, 2 and 3
     - 174.7, 171.1 and 177.6 MHz against 125 MHz

The LUTs go mostly to the engine register read (25 words of 32 bits), the four response words with
their eight sources, the 304-bit header shift register of the sender and the 32-bit counters. The
worst paths run through the sender's byte choice and the enables of the response words.

Verification
~~~~~~~~~~~~

``tb/unit/host_engine/run.sh`` builds the engine, ``reg_hub`` and one register file per domain at
the read latencies of rfg_fixed, a forced-reset latch like that of the reset controller, a clock
monitor that flags a clock 0.3 us after it stops, and a two-cycle register file on the local bus.
When ``rtl/eth/eth_mac.v`` exists the frames pass through it at the GMII byte level, so a
corrupted frame is dropped by the MAC's own FCS check. The C++ harness stands in for the
calibration store (staging tables, busy time, status image) and for the trace unit (ring, writer,
trigger, freeze, the reader's three checks), and holds a reference model of the protocol. The
model takes every frame the engine takes and predicts every response byte for byte. After the
whole run at 62 MHz it repeats the register traffic, the domain resets and the late-write time-out
with the oscillator at 52.7 and 71.3 MHz, and times every time-out against 1024 periods of the
oscillator in use. ``tb/unit/host_engine/laps/run.sh`` replays the two cases that need a lap of the sequence number,
65,535 requests each, and the first-cycle check, with a MAC stand-in in the harness. The first
script runs in about 30 s and the second in about 55 s, builds included.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Check
     - What it shows
     - Result
   * - sessions, window, cache
     - every refusal and its body, OPEN rules, duplicates from the cache with no execution,
       ignored frames, E_ADDRESS
     - 10 pass
   * - registers
     - every domain, engine registers and MAC counters, MAC_ADDRESS change, local bus, rate
     - 9 pass
   * - calibration
     - four tables of 1536 values, ranges, E_BUSY during an activation, cached upload
     - 5 pass
   * - trace
     - commands, readouts of 1 to 64 records, statuses, ranges, repeated readout, a stray beat,
       stalls
     - 10 pass
   * - random
     - 3,000 requests over a link with 3 % loss, 3 % duplicates, 5 % reordering and 3 %
       corrupted frames each way, host restarts every 400 requests, checked by the model and by
       each write's own value on the buses
     - 4 pass
   * - resets
     - dp, loop and drv pulses in mid-traffic, a request at 100 points around each release, osc
       resets at 40 points of a read and 80 around the release
     - 6 pass
   * - eth resets
     - eth at 40 points of a write, eth in a readout and an upload, eth_rx in a frame, no output
       active in reset
     - 3 pass
   * - protocol cases
     - all twelve cases of tests/cases/protocol, each to its end, with every response against the
       model
     - 12 pass
   * - first cycle
     - a frame waiting at the release of rst_eth is taken in the first cycle after it
     - 1 pass

Each group of checks was seen to fail on a fault planted in a copy of its unit, and passed again
once the fault was removed.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Planted fault
     - Caught by
   * - ``rx_ready`` left high during ``rst_eth``
     - eth resets
   * - the E_SEQUENCE range one number too wide
     - sessions, window, cache
   * - ENGINE_DUPLICATES reads the refused count
     - registers
   * - E_BUSY never given
     - calibration
   * - two nibbles of the record packing swapped
     - trace
   * - a repeated readout answered from the cache
     - trace
   * - the host model's window one too wide
     - random
   * - the crossing's error codes one too high (E_RESET read as E_CLOCK)
     - resets
   * - OPEN accepted for any other session
     - protocol cases (stale_open)
   * - no cache flush on OPEN
     - protocol cases (flushed_entry)
   * - the engine leaves reset one state before L
     - first cycle

The top-level testbench does not yet run with the engine, because rfg_fixed does not instantiate
it yet. No gate-level run was made.

Known issues
~~~~~~~~~~~~

* The calibration store and trace ports have no time-out in the engine. Both units answer on their
  own during an sram reset, but a unit that never answered would hold the engine.
* A host reset of the eth domain (reset controller index 7) loses the response to the write that
  sets it, and the session with it. Open a new session afterwards.
* The engine uses 2,794 LUT4 equivalents after packing, which with the MAC and the flash update
  exceeds the 3,800 LUTs of the requirements' unit table.
