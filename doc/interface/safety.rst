Safety registers
----------------

The safety unit is osc unit 0 (host address 0x10nn, nn the register number). A write takes effect
at the clk_osc edge that samples it. Register numbers without an entry read 0 and ignore writes.
Bit layouts of the cause and active registers and the source indices are given in the safety
specification.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 8 10 48

   * - Reg
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - FAULT_CAUSE
     - [30:0]
     - ro
     - 0x1
     - sticky fault causes since the last accepted clear (bit 0 power-up)
   * - 0x01
     - FAULT_ACTIVE
     - [30:1]
     - ro
     - 
     - fault sources active now, same layout as FAULT_CAUSE
   * - 
     - 
     - [31]
     - ro
     - 0
     - the last clear was refused because a source was active
   * - 0x02
     - SAFE_CTRL
     - [0]
     - w / ro
     - 1
     - write 1 to clear the latch; reads the latch (1 = safe state)
   * - 
     - 
     - [1]
     - rw
     - 0
     - force the safe state while 1
   * - 0x03
     - CLOCK_STATUS
     - [7:0]
     - ro
     - 0xFF
     - stopped flag per source index
   * - 
     - 
     - [15:8]
     - ro
     - 0xFF
     - off-rate flag per source index
   * - 0x04
     - MON_TIMEOUT
     - [7:0]
     - rw
     - 16
     - idle time-out T in osc cycles
   * - 0x05
     - MON_WINDOW
     - [11:0]
     - rw
     - 512
     - rate window W in osc cycles (0 and 1 both give a one-cycle window)
   * - 0x08 + s
     - MON_BOUNDS
     - [11:0]
     - rw
     - see below
     - lower bound of source s
   * - 
     - 
     - [27:16]
     - rw
     - see below
     - upper bound of source s
   * - 0x10 + s
     - MON_COUNT
     - [11:0]
     - ro
     - 0
     - transitions of source s in the last complete window (saturates at 4095)
   * - 0x20
     - RESET_CTRL
     - [8:0]
     - rw
     - 0
     - host reset per domain index, 1 holds the domain in reset. Bit 7 (eth) clears itself once
       RESET_STATUS shows the eth reset, because the host reaches this register through the eth
       domain. A write with bit 7 set also starts the PHY reset pulse (Pins and ports, PHY reset)
   * - 0x21
     - RESET_FORCED
     - [8:0]
     - ro / w1c
     - 0
     - domain held in reset after a register time-out; write 1 to release it
   * - 0x22
     - RESET_STATUS
     - [8:0]
     - ro
     - 0x1FF
     - domain reset seen back in osc, per domain index
   * - 
     - 
     - [24:16]
     - ro
     - 0x1FF
     - reset request driven to each domain

The MON_BOUNDS reset values, {upper, lower}, are 266/192 for ``ref_div`` (s = 0), 200/144 for
ADC 0 to 3 and drv (s = 1 to 5), 233/168 for dp (s = 6) and 118/83 for loop (s = 7). They belong to
W = 512.

Outcomes when requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear written in the same cycle as a fault source becomes active is refused, and the latch stays
set. A clear and a new cause in the same cycle cannot both take effect, so no cause is lost. A
RESET_FORCED release written while the time-out input is high is overridden, and the domain stays
held. MON_WINDOW and MON_BOUNDS are used from the cycle after the write, so the window that is
running when you change them can end early or late and be judged with the new bounds. Change them
with the latch set, or expect the flags of that one window to be wrong.
