Host link
---------

The host link is described in the host protocol specification. This section gives what you see
at the link wherever two requests, or a request and the generator's own activity, meet on one
register or resource. Where the order is free, the section says so.

Engine registers
~~~~~~~~~~~~~~~~

Domain 5, unit 0 holds the engine's own registers, at addresses 0x5000 + register. They are read
and written in clk_eth without a crossing, so an access to them never times out. Every register
is 32 bits wide, and ``rst_eth`` returns each to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 8 14 34

   * - Register
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ENGINE_EXECUTED
     - [31:0]
     - ro
     - 0
     - requests executed for the first time (not OPEN), wrapping
   * - 0x01
     - ENGINE_DUPLICATES
     - [31:0]
     - ro
     - 0
     - duplicates answered from the cache, readouts executed again and repeated OPENs
   * - 0x02
     - ENGINE_REFUSED
     - [31:0]
     - ro
     - 0
     - requests refused with E_VERSION to E_SEQUENCE, refused OPENs included
   * - 0x03
     - ENGINE_IGNORED
     - [31:0]
     - ro
     - 0
     - frames taken from the MAC and not answered (another EtherType, or opcode bit 7 set)
   * - 0x04
     - ENGINE_WINDOW
     - [15:0]
     - ro
     - 0
     - current session
   * - 
     - 
     - [31:16]
     - ro
     - 0
     - H, the sequence number of the last request executed
   * - 0x05
     - CAL_STATUS
     - [31:0]
     - ro
     - 
     - activation status of the calibration store, layout in the calibration store section
   * - 0x08
     - MAC_ADDRESS_HIGH
     - [15:0]
     - rw
     - 0x0200
     - reads bytes 0 and 1 of the address in use. A write takes effect with the next write of
       MAC_ADDRESS_LOW.
   * - 0x09
     - MAC_ADDRESS_LOW
     - [31:0]
     - rw
     - 0x00000001
     - bytes 2 to 5. A write sets the whole address at once.
   * - 0x10
     - MAC_RX_ACCEPTED
     - [31:0]
     - ro
     - 0
     - frames accepted by the MAC
   * - 0x11
     - MAC_RX_FCS_ERRORS
     - [31:0]
     - ro
     - 0
     - frames dropped for a bad FCS
   * - 0x12
     - MAC_RX_RUNTS
     - [31:0]
     - ro
     - 0
     - frames under 64 bytes
   * - 0x13
     - MAC_RX_OVERSIZE
     - [31:0]
     - ro
     - 0
     - frames over 1522 bytes
   * - 0x14
     - MAC_RX_ERRORS
     - [31:0]
     - ro
     - 0
     - frames with RX_ER during RX_DV
   * - 0x15
     - MAC_RX_DROPPED
     - [31:0]
     - ro
     - 0
     - frames dropped for want of buffer space
   * - 0x16
     - MAC_RX_FILTERED
     - [31:0]
     - ro
     - 0
     - frames to another destination
   * - 0x17
     - MAC_TX_SENT
     - [31:0]
     - ro
     - 0
     - frames sent
   * - 0x18
     - MAC_TX_DROPPED
     - [31:0]
     - ro
     - 0
     - frames the transmitter dropped

The MAC counters are the MAC's own, shown as they are when the READ executes, and the MAC's
specification says when each one moves. A READ of a counter has already been counted as accepted,
and its own response is not yet counted as sent. Registers of domain 5 that are not listed read 0
and ignore writes. Unit 1 is the flash update unit, in its own section. Units 2 to 15 have no
registers.

The response to the write of MAC_ADDRESS_LOW already comes from the new address, and the MAC takes
frames only for the new address from then on. Write both halves in one go, and send the writes to
the broadcast address if you are not sure which address is in use.

Requests from the host
~~~~~~~~~~~~~~~~~~~~~~

The engine executes requests of the current session one at a time, in sequence order. The order in
which frames arrive never changes the order of execution.

.. table:: Requests that meet

   ======================================  ==================================================================
   Case                                    Outcome
   ======================================  ==================================================================
   write then read of one register,        The read returns the written value. A read with a lower
   in one session                          sequence number returns the value before the write, whatever
                                           order the frames arrive in.
   read or write frames arriving out of    A request after a missing one gets E_SEQUENCE and is not
   order                                   executed. You resend from H + 1, given in the response body.
   duplicate of an executed request        Answered from the cache with the first response, data
                                           included, without executing again. A later change of the
                                           register does not show.
   duplicate older than the window         E_WINDOW, not executed.
   duplicate of a TRACE_READ               Executed again. Records may have become OVERWRITTEN meanwhile.
   request of an earlier session           E_SESSION, not executed, even if it was sent before the OPEN
                                           of the current session arrived.
   OPEN repeated with the same nonce       OK again. Nothing is flushed.
   OPEN of session 0                       E_SESSION. Session 0 is never current.
   OPEN while a request waits on a         The OPEN waits in the receive FIFO until the access completes
   stopped clock                           or times out (at most 19.4 us). The older request's response
                                           carries the old session and you drop it.
   two writes of one register              The one with the higher sequence number wins.
   host write and the unit's own update    Order free. A status register updated by its unit can change
   of a status register                    between a write and a read. Units say which registers do this.
   frame of another EtherType, or with     No response, counted in ENGINE_IGNORED.
   opcode bit 7 set
   more than eight requests outstanding    The ninth is refused with E_SEQUENCE or E_WINDOW, or dropped by the
                                           MAC when its buffer of 32 frames is full.
   ======================================  ==================================================================

Domain faults
~~~~~~~~~~~~~

.. table:: Access to a domain that stops or times out

   ======================================  ==================================================================
   Case                                    Outcome
   ======================================  ==================================================================
   access to a domain in reset             E_RESET at once, no effect.
   domain reset during a READ              E_RESET, or OK with the value the register held when it was
                                           read. A READ answered OK never carries a value that the reset
                                           wrote.
   access to a domain with a flagged       E_CLOCK at once, no effect.
   clock
   clock stops during an access            E_TIMEOUT after 14.4 us to 19.4 us. The domain's reset is
                                           asserted and all its registers return to reset values, so a
                                           write that reached the domain before the stop does not
                                           survive. The domain's drives are blanked by that reset.
   access after a time-out, before the     E_CLOSED, no effect.
   fault is cleared
   fault clear while the clock is still    The clear is ignored (OK is returned for the write). Later
   stopped                                 accesses still get E_CLOSED or E_CLOCK.
   access after the fault clear, before    E_CLOSED until the clock runs, the reset has been released
   the crossing has reopened               and the handshake is idle. Then the access executes normally.
   duplicate of the timed-out request      The cached E_TIMEOUT, never a late execution. After the clock
   after the domain is back                returns the timed-out write is not executed.
   acknowledge that arrives after a        Dropped. It can never complete a later access, read or write.
   time-out
   ======================================  ==================================================================

After an E_TIMEOUT, write the domain's configuration again once the crossing has reopened.

Calibration tables
~~~~~~~~~~~~~~~~~~

.. table:: Table upload and activation

   ======================================  ==================================================================
   Case                                    Outcome
   ======================================  ==================================================================
   upload during an activation of the      E_BUSY, nothing written. Upload again after the activation
   same output                             count in the engine status register has moved.
   upload for another output during an     Executed. Outputs are independent, but the response can wait
   activation                              for the end of the activation (up to about 34 us).
   activation during an activation of the  E_BUSY.
   same output
   upload then activate                    The activation uses every value uploaded by requests with a
                                           lower sequence number.
   powers across the swap                  Every dp period uses one coefficient set. The swap takes place
                                           at a dp period boundary.
   ======================================  ==================================================================

Trace ring
~~~~~~~~~~

.. table:: Readout while the writer runs

   ======================================  ==================================================================
   Case                                    Outcome
   ======================================  ==================================================================
   record being written                    NOT_WRITTEN.
   record not yet started                  NOT_WRITTEN.
   record whose slot the writer reaches    OVERWRITTEN, data zero. Never VALID.
   before or during the read
   record read while the ring is frozen    VALID for every record from t - P to the stop record minus 1
                                           that was written.
   trigger during a readout                The readout goes on. Records overwritten before the freeze
                                           show as OVERWRITTEN.
   ARM during a readout                    Order free with respect to the readout frames. ARM is a
                                           request and waits for the readout to finish.
   readout request and arc trigger         Order free. The response of TRACE_CONTROL STATUS gives the
                                           trigger record.
   ======================================  ==================================================================
