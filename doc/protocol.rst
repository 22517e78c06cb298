Host protocol
=============

The generator is controlled over raw Ethernet frames. A host sends a request frame to the
generator and the register and trace engine (clk_eth) answers every request it can parse with one
response frame, or with a short series of frames for a trace readout. There is no IP layer, so the
host and the generator must share one Ethernet segment.

A request carries a session number and a sequence number. The engine executes requests of the
current session strictly in sequence order, answers a repeated request from a response cache
without executing it again, and refuses anything outside its window. Every access into another
clock domain is bounded by a time-out counted on the internal oscillator, so a stopped clock never
holds up the engine.

Frames
------

Frames use EtherType 0x88B5, the first of the two local experimental EtherTypes (0x88B5 and
0x88B6) that IEEE Std 802 sets aside for prototype and vendor-specific protocols on a local
network. No registered protocol will ever be given this value, so a frame of this protocol cannot
be mistaken for a public one, and no registration is needed. The value has no meaning beyond the
local network, which is why the version byte below is checked as well.

The generator answers to the source MAC address of the request. Requests to any other destination
than the generator's own MAC address or the broadcast address are dropped by the MAC, as are
frames with a bad FCS. All fields are big-endian. Offsets count from the first byte after the
EtherType.

.. table:: Request and response header

   ======  =====  ==============================================================
   Offset  Bytes  Field
   ======  =====  ==============================================================
   0       1      version, 0x01
   1       1      opcode, bit 7 set in a response
   2       2      session number
   4       2      sequence number (the nonce in OPEN)
   6       1      status, 0x00 in a request
   7       1      part number of a TRACE_READ response frame, otherwise 0
   8       n      body, by opcode
   ======  =====  ==============================================================

Frames shorter than the Ethernet minimum are padded with zeros. The engine takes the body length
from the opcode and count fields and ignores any padding.

.. table:: Opcodes

   ======  =============  ==========================================  ==============================================
   Code    Name           Request body                                Response body
   ======  =============  ==========================================  ==============================================
   0x01    OPEN           none                                        current session (2), window (1), reserved (1)
   0x02    READ           address (2), reserved (2)                   address (2), reserved (2), data (4)
   0x03    WRITE          address (2), reserved (2), data (4)         address (2), reserved (2), data (4)
   0x04    CAL_UPLOAD     output (1), reserved (1), first index (2),  output (1), reserved (1), first index (2),
                          count (2), reserved (2), values (4 each)    count (2), reserved (2)
   0x05    CAL_ACTIVATE   output (1), reserved (3)                    output (1), reserved (3)
   0x06    TRACE_CONTROL  command (1), reserved (1), depth (2)        state (1), reserved (3), next record (4),
                                                                      trigger record (4), stop record (4)
   0x07    TRACE_READ     first record (4), count (2), reserved (2)   see Trace readout
   ======  =============  ==========================================  ==============================================

Sessions
--------

You open a session with OPEN before any other request. The session number is yours to choose,
and the engine accepts it only if it is newer than the engine's current session in 16-bit serial
arithmetic, that is if (new - current) mod 65536 lies in 1 to 32767. A new session sets the
engine's last executed sequence number to 0 and flushes the response cache. Your first request
then carries sequence number 1.

The sequence field of OPEN carries a nonce that you draw afresh for every OPEN, from a source that
survives a restart of your program (a random number is enough). The engine keeps the nonce of the
session it opened. A repeated OPEN with the current session number and the same nonce is answered
OK again without flushing anything, so you can resend a lost OPEN safely. Any other OPEN that is not
newer is refused with E_SESSION, and the body of the refusal carries the engine's current session,
so a restarted host opens the session after it. The response echoes your session number and nonce,
and you accept only a response that matches both.

A request whose session is not the engine's current session is refused with E_SESSION and not
executed. After power-up or an eth domain reset the engine has session 0, which is never current,
so every request except OPEN is refused until you open a session.

Sequence numbers and the replay window
--------------------------------------

Every request other than OPEN takes the next sequence number, modulo 65536. You can have up to
eight requests outstanding, so the request you send may be at most seven numbers after the oldest
one still unanswered. When a response is lost you resend the same frame with the same sequence
number. You must never use a sequence number for a different request within one session.

The engine holds H, the sequence number of the last request it executed. For a request with
sequence number q it computes d = (q - H) mod 65536 and decides as follows.

.. table:: Window decision (W = 8)

   ====================================  ==========================================================
   Condition                             Outcome
   ====================================  ==========================================================
   d = 1                                 executed, H becomes q, response cached
   2 <= d <= W                           E_SEQUENCE, not executed, body carries H
   d = 0 or d >= 65536 - W + 1           answered from cache entry q mod W if it holds q,
                                         otherwise E_WINDOW
   any other d                           E_WINDOW, not executed
   ====================================  ==========================================================

E_SEQUENCE means that an earlier request has not arrived. Resend the requests from H + 1 in order.
The engine never buffers a request that arrives early, so the order of execution is always the
sequence order, whatever order the frames arrive in.

The response cache has eight entries, one for each sequence number modulo 8. Each entry holds the
sequence number, opcode, status, address and data of the response. Because you never have more
than eight requests outstanding, every request that you might still resend is either not yet
executed or still in the cache. A duplicate is answered with exactly the response that the first
execution produced, even if the register has changed since. TRACE_READ is the exception: its data
is not cached, and a duplicate is executed again (a readout changes no state).

A frame must not stay in the network while 65,527 further requests are sent, or it could be taken
for a request of the next lap of the sequence number. A minimum-size request takes 672 ns on the
wire, so this holds for any frame younger than 44 ms, which a direct link or a single switch gives.

Register access
---------------

READ and WRITE carry one 16-bit register address and 32 bits of data. Address bits 15 to 12 select
the clock domain (1 osc, 2 dp, 3 loop, 4 drv, 5 eth), bits 11 to 8 the unit within the
domain and bits 7 to 0 the register. Units document their registers in the interface
specification. Unused addresses inside a domain read 0 and ignore writes. A domain number outside
1 to 5 gives E_ADDRESS.

The engine passes an access to a domain through a four-phase request and acknowledge handshake
with a tag, one access at a time. It raises the request only when both its own request and its
synchronized copy of the acknowledge are low. An access is refused at once, without entering the
crossing, in these cases, checked in this order:

#. the crossing of that domain is closed after a time-out (E_CLOSED),
#. the domain is held in reset (E_RESET),
#. the clock monitor flags the domain's clock as stopped (E_CLOCK).

Otherwise the osc domain counts 1024 osc cycles from the launch. At the nominal 62 MHz this is
16.5 us, and 14.4 us to 19.4 us over the +/-15 % tolerance of the oscillator. A normal access
takes under 0.5 us (two synchronizer stages each way at 47.46 MHz and 125 MHz), so the time-out
fires only on a stopped or broken domain. When it fires:

#. the osc reset controller asserts that domain's reset asynchronously, which clears the domain's
   half of the crossing (all but its tag and read data) and returns its registers to their reset
   values,
#. the engine drops its request and answers E_TIMEOUT, which is cached like any other outcome,
#. the crossing is closed, and every later access to the domain gets E_CLOSED.

You clear the fault by writing the fault clear register of the osc reset controller (domain 1,
unit 0). The write is ignored while the domain's clock is still stopped. Once it is accepted, the
reset controller releases the domain's reset on its own clock, and the crossing reopens when the
clock runs, the reset has been released and both sides show request and acknowledge low. An
acknowledge that arrives after the time-out can therefore never complete a later access. The tag is
kept as a second guard, but it is only one bit wide and cannot replace the idle condition (see
Findings).

Error codes
-----------

A request that passes the session and window checks is executed, and its outcome, error or not, is
final and cached. It consumes its sequence number, so you retry with a new one. A request refused
by the checks is not executed and not cached, and you may resend it with the same number.

.. table:: Status codes

   ======  ==========  ========  ===========================================================
   Code    Name        Cached    Meaning
   ======  ==========  ========  ===========================================================
   0x00    OK          yes       executed
   0x01    E_VERSION   no        unknown version byte
   0x02    E_OPCODE    no        unknown opcode
   0x03    E_LENGTH    no        frame shorter than its opcode and count require
   0x04    E_SESSION   no        session not current, or OPEN not newer (body: current session)
   0x05    E_WINDOW    no        sequence number outside the window, or cache entry replaced
   0x06    E_SEQUENCE  no        an earlier request is missing (body: H)
   0x10    E_ADDRESS   yes       domain field outside 1 to 5
   0x11    E_RESET     yes       target domain in reset
   0x12    E_CLOCK     yes       target domain's clock flagged stopped
   0x13    E_TIMEOUT   yes       access timed out, the domain has been reset
   0x14    E_CLOSED    yes       crossing closed after a time-out, fault not yet cleared
   0x20    E_BUSY      yes       calibration activation in progress for this output
   0x21    E_RANGE     yes       output, index, count or command out of range
   ======  ==========  ========  ===========================================================

Calibration tables
------------------

Each output has a staging table of 1536 values in the table store (lower half of the SRAM). Value i
holds coefficient ((j x 3 + h - 1) x 4 + c) x 2 + p, where j is the frequency point (0 to 63), h
the harmonic (1 to 3), c the coefficient (0 c11, 1 c12, 2 c21, 3 c22) and p the part (0 real,
1 imaginary). A value is 18-bit signed Q1.16 in bits 17 to 0 of its 32-bit word, sign-extended.

CAL_UPLOAD writes count values (1 to 256) from the first index into the staging table of one output.
The staging table keeps its contents after an activation, so you can change a few values and
activate again.

CAL_ACTIVATE starts a background copy of the staging table into the calibration unit's shadow bank
through its indirect address and data registers, followed by the activate command, which swaps the
banks at the next dp period boundary. The response is sent when the copy has started. Until the
swap, a CAL_UPLOAD or CAL_ACTIVATE for the same output gets E_BUSY, so the new table is exactly the
staging table as it stood when the activation was executed. The activation status register of the
engine (domain 5, unit 0) shows for each output whether a copy is running and counts completed
activations. If the dp domain times out or is reset during the copy, the status shows the
activation as failed, and you activate again once the domain is back.

Trace ring
----------

The upper half of the SRAM (262,144 words, addresses 0x40000 to 0x7FFFF) holds the trace ring. A
record is one converter period of all four outputs, 8 words of 36 bits per output, so 32 words.
The ring holds 8192 records, which is 16.4 ms at 95 loop cycles per period (2.0017 us).

Records are numbered by a 32-bit count of records started since the last sram domain reset. The
count does not restart when you arm the trace again, so a record number is never reused until the
count wraps after 2.4 hours. Record n is placed at 0x40000 + (n mod 8192) x 32 + output x 8 + word.
All record comparisons use 32-bit serial arithmetic.

The writer sits at the SRAM controller's write port (clk_sram) and keeps two counters:

- next, the number of records started, and
- written, the number of records completely written.

These rules make the readout safe:

#. The writer advances next no later than the cycle in which it issues the first write of the new
   record, because that write destroys record next - 8192.
#. Record n is complete when written - n lies in 1 to 8192. Before reading, the reader reports
   NOT_WRITTEN if it is not, and OVERWRITTEN if next - n > 8192.
#. After issuing the last read of the record, the reader samples next again and reports
   OVERWRITTEN if next - n > 8192. Only then is the record VALID.

The SRAM executes reads and writes in the order they are issued, so a write issued after the
second check cannot change data the reader has already read.

.. table:: TRACE_CONTROL commands

   =======  ========  ==============================================================
   Command  Name      Action
   =======  ========  ==============================================================
   0        STATUS    no change, returns the state and counters
   1        ARM       start writing, with a pre-trigger depth of depth records
   2        TRIGGER   trigger now, as an arc or a fault does
   3        FREEZE    stop at the end of the current record without a trigger
   =======  ========  ==============================================================

A trigger (an arc event, a latched fault, or TRIGGER) in the armed state takes record t, the record
being written or, between records, the next one. The writer then stops before starting record
t + 8192 - P, where P is the pre-trigger depth (0 to 8191), and the ring holds records t - P to
t + 8191 - P. ARM in any state clears the trigger and starts writing again. The response carries the
state (0 idle, 1 armed, 2 triggered, 3 frozen), next, t and the stop record.

Trace readout
-------------

TRACE_READ asks for count records (1 to 64) from the first record. The engine answers with
ceil(count / 8) frames, with part numbers 0 upwards. Each frame body holds the number of its first
record (4 bytes), its record count (1), 3 reserved bytes, and then for each record its number (4),
its status (1), 3 reserved bytes and 144 bytes of data (32 words of 36 bits, packed from the most
significant bit). Data of a record that is not VALID is zero.

.. table:: Record status

   ======  ===========  ==================================================
   Code    Name         Meaning
   ======  ===========  ==================================================
   0       VALID        data is record n, read while it was intact
   1       OVERWRITTEN  the writer reached the slot before or during the read
   2       NOT_WRITTEN  the record is not complete yet
   ======  ===========  ==================================================

A frame of 8 records is 1270 byte times on the wire (preamble, frame, FCS and gap), so a readout
runs at 1.27 us per record against
2.0 us per record written, and you can keep up with a running trace.

Request pipeline
----------------

The engine handles one request at a time in four stages on clk_eth:

.. table:: Engine stages

   ======  ===============================================================================
   Stage   Work
   ======  ===============================================================================
   L       takes the next frame from the receive FIFO, reads the session and H registers,
           and issues the read of cache entry q mod 8
   C       classifies the request with the values read in L and the cache data
   X       executes, for as many cycles as the access, activation start or readout needs
   R       writes H and the cache entry (or, for OPEN, the session, H and the flush) and
           sends the response
   ======  ===============================================================================

The engine status registers (domain 5, unit 0) count executed requests, requests answered from the
cache and refused requests.

L takes a frame only in a cycle in which C, X and R are all empty. The request in R writes its
tables in the cycle it leaves, so the next lookup, one cycle later at the earliest, sees them. This
stall is the only hazard control. The pipeline has no bypass, and it needs none because a request
takes at least 84 cycles on the wire and a register access under 0.5 us. Frames that arrive while
a request waits in X are held in the receive FIFO, and a frame that does not fit is dropped like a
lost frame. The receive FIFO is the MAC's receive buffer, which holds up to 32 frames. With a full
buffer of register requests each timing out, a request waits at most 32 x 19.4 us = 621 us, and an
upload queued behind a table reload (about 160 us) adds to that, which is still well under a host
resend time of 1 ms.
Any resend time is safe, because a resend that meets its own request in the FIFO is answered from
the cache.

Model checking
--------------

Two Murphi models check the protocol before the RTL is written. They are run with rumur by
make model, which needs the Debian package rumur. Both use Rumur's deadlock check in its stuck
mode, invariants and assertions for ownership, data and order, and a liveness property for
progress.

.. table:: Models

   =====================  =======================================================================
   Model                  Contents
   =====================  =======================================================================
   messages.m, link       host, link that loses, duplicates and reorders (2 frames each way),
                          sessions with host restart, window 2, sequence modulo 4, a domain
                          whose clock never fails
   messages.m, clock      the same host and engine over a link of one frame each way that loses
                          frames, with clock stop, restart and permanent loss, the crossing,
                          the osc time-out, domain reset, fault clear and reopening
   pipeline.m             the four engine stages cycle by cycle with session, H and cache tables,
                          arbitrary frames from the receive FIFO, one target register with
                          acknowledge or time-out, and the trace writer and reader on a ring of
                          2 records of 2 words
   =====================  =======================================================================

.. table:: Checks

   ===================================================  ===========  ===========================
   Check                                                Kind         Model
   ===================================================  ===========  ===========================
   a response answers the request it is matched to      ownership    messages (host assertion)
   the domain executes only the access in progress      ownership    messages (assertion)
   an access completes only with its own acknowledge    ownership    messages (assertion)
   a cached response went to the request that made it   ownership    messages, pipeline
   a read returns the last written or reset value       data         messages (assertion)
   the register equals its reference when idle          data         messages (invariant)
   a VALID record holds only that record's words        data         pipeline (assertion)
   a pre-trigger record survives the freeze             data         pipeline (invariant)
   requests execute once, in sequence order             order        messages, pipeline
   no state without an enabled rule                     deadlock     both (stuck mode)
   the host can always finish, the pipeline can drain   progress     messages clock, pipeline
   ===================================================  ===========  ===========================

Results
~~~~~~~

The four runs of make model, 3 threads each, each limited to 300 s:

.. table:: Model runs

   ==================  ==========  ============  ======  ======
   Run                 States      Rules fired   Time    Result
   ==================  ==========  ============  ======  ======
   messages link       3,352,170   30,607,371    30 s    pass
   messages clock      9,989,142   63,424,436    184 s   pass
   pipeline requests   531,962     2,365,831     17 s    pass
   pipeline trace      6,457,952   32,223,904    179 s   pass
   ==================  ==========  ============  ======  ======

Each check was seen to fail once on a planted fault (make model-broken). The constants that plant
them stay in the models, all false.

.. table:: Planted faults

   ===========================  ======================================================  ==========
   Fault                        Failure reported                                        States
   ===========================  ======================================================  ==========
   no reset on time-out         register differs from its reference while idle          7,380
   synchronizer kept in reset   domain executes a request the engine no longer awaits   31,595
   no idle wait                 access completed by the acknowledge of another request  928,334
   register without reset       register differs from its reference while idle          13,100
   any session accepted         outstanding request refused by session or window        7,690
   window not reset             outstanding request refused by session or window        11,115
   window not reset, no flush   cached response given to another request                5,250
   lookup one cycle early       request executed twice or out of order                  21,146
   cache not flushed            duplicate answered with another response                58,568
   no time-out                  liveness "pipeline drains" violated                     166,554
   next published late          record returned as valid holds other data               94,069
   no second check              record returned as valid holds other data               58,368
   freeze one record late       pre-trigger record lost while frozen                    76,110
   ===========================  ======================================================  ==========

The stuck-state check fired once while the message model was written, on the end state of the
bounded host after it has used every session number. That state now has an idle rule. No planted
fault was made for the stuck check, because every state of both models has the link, clock or
environment rules enabled, so progress is checked by the liveness properties instead.

The state counts of the fault runs are those at the first error, which vary a little from run to
run with three threads. Two further runs gave no result. The cache without flush passes the message model (4,403,304 states), and the
tag removed with the idle wait kept did not finish in 300 s. The message model with no time-out did
not finish in 300 s either, so the progress property is seen failing only in the pipeline model.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The full combination of a reordering link and clock faults did not finish in five minutes (over
88 million states), so messages.m is checked in the two configurations above. The reordering and
duplicating link is therefore not combined with clock loss, the domain access in the link
configuration takes no time, and duplicates in the clock configuration come only from resends.
The models use a window of 2 and sequence numbers modulo 4 rather than 8 and 65536, sessions 1 and 2
without wrap, one host restart, one target register holding 0 or 1, and one target domain. The
three immediate refusals (E_CLOSED, E_RESET, E_CLOCK) are one status in the model. The pipeline
model leaves out calibration upload and activation (E_BUSY), multi-record readout, record number
wrap beyond a distance of 3, and the crossing, which messages.m covers. TRACE_CONTROL is modelled as
trigger and re-arm events rather than requests.

Findings
~~~~~~~~

Writing the models forced these decisions: session numbers chosen by you and accepted only
forward, a nonce for a resent OPEN, execution strictly in sequence order with early requests
refused rather than buffered, every executed outcome cached, trace readout not cached, one request
in the engine at a time, and a domain reset as the defined result of a time-out.

The models found the following.

#. Sequence lap. The first message model failed twice on the first set of rules. A duplicate
   response kept in the link for a lap of the sequence number completed a new request with the
   same number, and a request kept for a lap was executed as a new one before the host had sent
   that number again. The engine cannot detect either, so the frame lifetime rule was added
   (Sequence numbers and the replay window). Cases sequence_lap and stale_response.
#. The time-out reset is what stops the late 800 W write. Without it, a write that the domain took
   before its clock stopped stays in the register after E_TIMEOUT. With a request synchronizer left
   off the reset, the domain executes the captured request as soon as its reset is released. Both
   the registers and the domain's half of the crossing must be on the reset. Case
   timeout_late_write.
#. The one-bit tag does not keep out a late acknowledge. Without the idle wait, an acknowledge left
   high in the engine's synchronizer by a time-out matches the tag two launches later and
   completes a write with a read's acknowledge. The engine therefore launches only with request and
   synchronized acknowledge low, and the crossing reopens only when both sides show them low. Case
   late_acknowledge. A toggle handshake was not modelled, because the closed crossing refuses the
   second request instead of letting it cancel the first.
#. Sessions must only move forward. If any other session is accepted, a resent OPEN of session 1
   that arrives after session 2 takes the engine back, and the host's requests are refused. Case
   stale_open.
#. The window reset on OPEN is what lets a restarted host in (review finding R7). Without it the
   first requests of the new session fall in the duplicate range. Case restart_window.
#. The cache flush is not needed by a host that keeps the rules. It matters for a request numbered
   0 or 65535 right after OPEN, which the pipeline model's arbitrary frames produce, so it is kept.
   Case flushed_entry.
#. Lookup must wait for R to be empty as well as C and X. A duplicate looked up in the cycle in
   which its original retires reads the old H and cache entry and is executed twice. Case
   back_to_back_duplicate.
#. The writer must publish next no later than the first write of a record, and the reader must
   check again after its last read. Either fault returns a torn record as VALID. Cases
   trace_overwritten_during_read and trace_record_being_written.
#. The writer stops before record t + 8192 - P. One record later loses record t - P. Case
   trace_freeze_pretrigger.
#. Without the osc time-out, a request to a domain whose clock has died holds the pipeline for
   good, and the fault clear queues behind it. Case r7_dead_clock.
