Sensing, demodulation and arc detection
=======================================

Each output has its own ``sense_output`` in the dp domain (clk_dp, 94.92 MHz). It holds the dp
NCO of that output, the demodulators of its voltage and current streams at h = 1, 2 and 3, the
moving-sum cascades, the once-per-RF-cycle readout and the arc detector. One ``arc_pairing``
block merges the four blank requests into the blank levels that go to the drive domain. The
register map of both is in the interface section for sensing.

Every sample is processed in the cycle it arrives, so nothing in the unit is time-multiplexed. A
sample pair enters with ``smp_valid``, is mixed with sine and cosine of h times the NCO phase
(six products per stream), and each of the twelve products runs through four 7-sample moving
sums, rounded between stages. When the NCO carries out of 32 bits, the twelve stage-4 sums of
that sample are rounded to 18 bits and leave together with one ``dm_valid`` strobe.

Ports
-----

.. list-table:: sense_output (parameter UNIT = output number 0..3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst
     - in
     - 1
     - clk_dp and rst_dp (asynchronous assert, synchronous release)
   * - smp_valid, smp_v, smp_i
     - in
     - 1, 12, 12
     - gearbox sample pair, two's complement
   * - lane_ok
     - in
     - 1
     - a sample is taken only when smp_valid and lane_ok are both high
   * - freq_in, freq_load
     - in
     - 32, 1
     - new frequency word, applied by a one-cycle strobe
   * - freq_cur
     - out
     - 32
     - the frequency word F in use (F0 = 102261126 after reset)
   * - dm_valid, dm_data
     - out
     - 1, 216
     - one RF-cycle result, word w = 4 (h - 1) + {0 v_re, 1 v_im, 2 i_re, 3 i_im} at
       [18w+17:18w]. dm_data holds its value between strobes
   * - primed
     - out
     - 1
     - level, aligned with dm_valid
   * - pulse_off
     - in
     - 1
     - level, already synchronized to dp, high while the pulse gate holds the output off
   * - arc_event
     - out
     - 1
     - one-cycle strobe when an arc is declared
   * - arc_blank_req
     - out
     - 1
     - level, this output's own blank for the blank time, held while arc_fault is high
   * - arc_fault
     - out
     - 1
     - level, latched after REFIRE_LIMIT consecutive re-fires, cleared by a write to ARC_FAULT
   * - blank_in
     - in
     - 1
     - level, the blank of this output after pairing
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_rdata
     - 
     - 1, 1, 12, 32, 32
     - dp register bus, unit number UNIT

.. list-table:: arc_pairing (parameter PAIR_RESET, the reset value of pair_mode)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst
     - in
     - 1
     - clk_dp and rst_dp
   * - blank_req
     - in
     - 4
     - arc_blank_req of outputs 0..3
   * - blank
     - out
     - 4
     - registered, blank[k] = blank_req[k], or with pair_mode set the OR of its pair (0+1, 2+3)
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_rdata
     - 
     - 1, 1, 12, 32, 32
     - its own pair_mode register, placed in the page of dp unit 0

The rfg_core connects ``blank[k]`` to ``blank_in`` of output k and to the drive synchronizer.
The pair_mode bit is held by arc_pairing itself, so its reg_rdata must be ORed with those of the
other dp units.

NCO
---

The NCO keeps its phase p and a second accumulator holding 3p, both reset to zero. Every dp cycle
p advances by 6F and the second accumulator by 18F (mod 2^32), so the two never disagree. The
sample presented in a cycle is mixed with the phases held in that cycle. A cycle in which
p + 6F carries out of 32 bits ends an RF cycle. A ``freq_load`` in cycle t loads F, 6F and 18F
at the end of t, so the phase update at the end of t still uses the old increment and
``freq_cur`` shows the new word from t + 1.

Mixers and tables
-----------------

The table index for harmonic h is ((h p) mod 2^32) >> 22, which is p[31:22] for h = 1,
p[30:21] for h = 2 and the top ten bits of 3p for h = 3. Each harmonic has one DP16KD holding
the 1024-entry sine table, with port A reading sine at the index and port B reading cosine at
the index plus 256. The table module ``sense_sine`` is written by the model program
(``demod_check --rom``), so the ROM and the model share one definition.

A sample that is not taken is replaced by zero. The products are re_h = x C and
im_h = (-x) S, so the negation is applied once per stream to the 12-bit sample (13 bits) rather
than to each table output. The table never holds -32768, so every product fits 27 bits. The six
multipliers per stream are inferred as MULT18X18D. Each pair of multipliers (re and im of one
harmonic and stream) sits in its own ``sense_mixer``, whose kept hierarchy gives every multiplier
its own operand registers in the fabric, so that the placer can put them next to it. Each product
is registered twice so that the first register can be placed at its multiplier.

Moving-sum cascade
------------------

Each stage keeps its last seven inputs in a delay line and updates its sum as
S(n) = S(n - 1) + u(n) - u(n - 7), modulo 2^W. The difference and the sum are registered
separately, so a stage adds two cycles. Stage 1 sums the mixer products exactly. The outputs of
stages 1, 2 and 3 are rounded before they enter the next stage, and the readout rounds stage 4.
Every rounding of a value x by d bits is round half up:

.. code-block:: text

   r(x, d) = (x + 2^(d - 1)) >>> d

.. list-table:: Stages of one word
   :header-rows: 1

   * - Stage
     - Input
     - Input bits
     - Sum bits W
     - Output
     - Output bits
     - Output scale
   * - 1
     - mixer product p
     - 27
     - 30
     - u1 = r(S1, 7)
     - 23
     - 2^-7
   * - 2
     - u1
     - 23
     - 26
     - u2 = r(S2, 3)
     - 23
     - 2^-10
   * - 3
     - u2
     - 23
     - 26
     - u3 = r(S3, 3)
     - 23
     - 2^-13
   * - 4
     - u3
     - 23
     - 26
     - sat18(r(S4, 7))
     - 18
     - 2^-20

The output scale is that of the same quantity in an exact cascade, so the readout still carries
2^-20 of the exact stage-4 sum. The ranges follow from ``|p| <= 2048 x 32767 < 2^26`` and the
gain of 7 per stage: ``|S1| < 7 x 2^26 < 2^29``, ``|u1| <= 7 x 2^19 < 2^22``, ``|S2| < 2^25``,
``|u2| < 2^22``, ``|S3| <= 343 x 2^16 + 7 < 2^25``, ``|u3| < 2^22`` and
``|S4| <= 2401 x 2^13 + 7 < 2^25``. Every sum
therefore holds its true value exactly, and the modular wrap inside a stage is harmless.

A rounding by d bits is off by at most 2^(d - 1) of its input LSB, and the stages after it
pass that error on with an absolute gain of 7 each. In units of the exact stage-4 sum, the
worst-case error before the readout is

.. code-block:: text

   343 x 2^6 + 49 x 2^9 + 7 x 2^12 = 21,952 + 25,088 + 28,672 = 75,712

which is 0.072 of an output LSB (2^20). An output word therefore differs from the word
sat18((S + 2^19) >>> 20) of an exact cascade with stage-4 sum S by at most one LSB, and only when
S lies within 75,712 of a rounding boundary. ``demod_check`` compares both on every sample and finds about 1.1 % of the
words one LSB apart (0.001 % at nominal tuning, where the samples repeat every RF cycle), and
none further.

The delay lines and sums are never reset. After configuration (and in simulation) the delay
lines, including the read latches and output registers of the block RAMs, are zero and every
sum holds the half of its own rounding (2^6 for stages 1 and 4, 2^2
for stages 2 and 3). From then on every sum equals that half plus the seven values in its delay
line, whatever resets occur, so the rounded output is just the upper bits of the sum and needs no
adder. A reset of the sums alone would break that relation for good, so do not add one. Because
invalid samples enter as zero and the output is used only when primed, the stage contents left
over from before a reset never reach an output.

Two parameters of ``sense_output`` select where the delay lines are held. All forms give
identical results at the ports in every cycle.

.. list-table:: Delay-line forms
   :header-rows: 1

   * - Parameters
     - Form
   * - DELAY_FLOPS = 0, DELAY_BLOCK = 4'b1111
     - every line in DP16KD block RAM
   * - DELAY_FLOPS = 0, DELAY_BLOCK = 4'b0011 (default)
     - the lines of stages 1 and 2 in DP16KD block RAM, of stages 3 and 4 in distributed RAM
   * - DELAY_FLOPS = 0, DELAY_BLOCK bit s - 1 clear
     - the lines of stage s in distributed RAM (TRELLIS_DPR16X4), with one write-and-read
       position counter per stage
   * - DELAY_FLOPS = 1
     - every line in a chain of flip-flops, whatever DELAY_BLOCK holds

The lines of the stages set in DELAY_BLOCK are packed side by side, word by word, into one
vector that is cut into 36-bit slices, each held in one DP16KD in its 512 x 36 pseudo-dual-port
mode. Every line is written and read in every cycle at the same positions, so lines of any stage
and any word can share a block RAM. With all four stages a word takes 27 + 3 x 23 = 96 bits, the
twelve words 1,152 bits, and 32 block RAMs hold them exactly. Only eight of the 512 words of each
block RAM are used.

The block RAM reads synchronously through its read latch and its output register
(REGMODE OUTREG), which adds two cycles. The read position therefore runs five entries behind
the write position in a ring of eight, and each line still comes back seven cycles after it was
written. Both positions are never reset. The output register is used because the clock-to-output
of the DP16KD without it is about 5 ns, which leaves too little of the 7.9 ns at 127 MHz for the
route to the difference adder. Yosys does not put an inferred memory's output register into the
DP16KD, so the block RAM is instantiated for synthesis (the macro ``SYNTHESIS``, which Yosys
defines). A simulator without that macro runs an equivalent memory with the same read latch and
output register. With ``SYNTHESIS`` defined, the simulation takes the DP16KD instance and needs
the DP16KD model of the testbench primitives.

Readout and primed
------------------

On the sample n that ends an RF cycle, r(S4, 7) of each word (19 bits, from the stage-4 sum
including sample n) is captured and saturated to 18 bits in the next cycle. The twelve words are
loaded into ``dm_data`` together and ``dm_valid`` is high for one cycle.

Sample n is primed when samples n - 27 to n were all taken. The result of sample n is output
only when it is primed. The ``primed`` port shows the flag of the sample whose result would leave
in the same cycle. The sample presented in the first cycle after reset is never taken.

Accuracy
--------

The model program measures the worst power error of each harmonic over 64 combinations of
harmonic phases, with the fundamental at 1,400 LSB and both harmonics at -15 dBc. You can rerun
it with::

   g++ -std=c++17 -O2 model/apps/demod_check.cpp model/demod.cpp model/arc.cpp -o demod_check
   ./demod_check

.. list-table:: Worst power error in percent
   :header-rows: 1

   * - Case
     - Tuning
     - h = 1
     - h = 2
     - h = 3
   * - Bit-exact model, 12-bit samples
     - -5 %
     - 0.081
     - 1.38
     - 1.38
   * - 
     - 0
     - 0.187
     - 1.13
     - 1.75
   * - 
     - +5 %
     - 0.076
     - 1.12
     - 4.56
   * - Bit-exact model, 10 ms sweep from -5 % to +5 %, new F every 190 cycles
     - all
     - 0.258
     - 1.92
     - 5.04
   * - Cascade alone, floating point
     - -5 %
     - 0.004
     - 0.077
     - 0.48
   * - 
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - 
     - +5 %
     - 0.004
     - 0.113
     - 3.86

The floating-point rows show what the four-stage cascade alone rejects. They agree with the
architecture's quick check (0.005, 0.1 and 4 %). At nominal tuning the samples repeat exactly
every RF cycle, so the 12-bit rounding of the test signal does not average out. That floor sets
the h = 2 figure and most of the h = 1 figure in the bit-exact rows. The fundamental power error
stays below 0.26 % across the tuning range, inside the requirement of 1 %. Harmonic power at
h = 2 is good to about 2 %, and at h = 3 to about 5 % at the upper band edge. The rounding
between stages is not visible here. An exact cascade gives the same bit-exact figures to within
0.0001 %.

Arc detector
------------

The detector runs every dp cycle on the rounded stage-2 outputs u2 of h = 1 for V and I. The
magnitude of a stream is

.. code-block:: text

   a = u2_re >>> 5, b = u2_im >>> 5          (18 bits, never saturates)
   m = max(|a|,|b|) + (min(|a|,|b|) >> 2) + (min(|a|,|b|) >> 3)

For a steady sinusoid of amplitude A LSB, m is about 24.5 A, with an estimator error between
-2.8 % and +6.8 % that depends only on the phasor angle. ``demod_check`` measures the
peak-to-peak spread of m on a steady signal with -15 dBc harmonics as 1.1 % at -5 %,
0.01 % at nominal and 0.9 % at +5 %.

In the cycle definitions below, every register on the right is its value in the present cycle
and every register assigned takes its new value in the next cycle. The inputs of the detector
stage are mv, mi (the magnitudes of one sample), pr (that sample's primed flag), po and bi
(``pulse_off`` and ``blank_in`` registered once at the ports).

.. code-block:: text

   own     = blank != 0                       arc_blank_req = own | fault
   eff     = own | fault | bi
   freeze  = !pr | po | eff
   track   = !freeze & settle == 0
   active  = ARC_EN & track & arm_ok
   collapse = mv < thr_v & mi >= veto_collapse
   rise    = mi > thr_i & mv <= veto_rise
   hit     = active & ((V_EN & collapse) | (I_EN & rise))
   fire    = hit & qual >= qual_last
   fire_any = fire | (zfire & !own)
   start   = (pr & !pr') | (!po & po') | (!eff & eff')     (' = previous cycle)

   qual    <= hit ? min(qual + 1, 255) : 0
   qual_last <= max(QUALIFY, 1) - 1            (reset 3)
   blank   <= fire_any ? max(BLANK_TIME, 1) : (own ? blank - 1 : 0)
   arc_event <= fire_any
   count   <= (count cleared ? 0 : count) + arc_event
   settle  <= start ? SETTLE_TIME : (settle != 0 ? settle - 1 : 0)

   ref     <= (!freeze & settle != 0) ? m << 8                         (load)
            : (track & track' & track'') ? clamp(ref + step, 0, 2^26 - 1)
            : ref
   diff    <= (m << 8) - ref                    (27 bits signed)
   step    <= diff >>> max(REF_SHIFT, 4)
   thr_v   <= (ref_v >> 8) >> V_SHIFT
   thr_i   <= (ref_i >> 8) + ((ref_i >> 8) >> I_SHIFT)
   veto_rise <= (ref_v >> 8) + ((ref_v >> 8) >> (I_SHIFT + 1))                 (19 bits)
   veto_collapse <= ((ref_i >> 8) >> V_SHIFT) + ((ref_i >> 8) >> (V_SHIFT + 1)) (19 bits)
   arm_ok  <= (ref_v >> 8) >= ARM_LEVEL

Each stream has its own ref, diff and step (ref_v, ref_i). The reference is a slow exponential
average with 8 fraction bits. Its update uses the difference computed two cycles earlier, which
keeps the adder loop short. With REF_SHIFT of at least 4 this behaves as a first-order average
with a time constant of 2^REF_SHIFT samples. The thresholds, the vetoes and the arming flag
follow the reference one cycle late.

An arc is declared when the voltage magnitude falls below ref_v / 2^V_SHIFT while the current
stays at or above 1.5 ref_i / 2^V_SHIFT, or when the current magnitude rises above
ref_i (1 + 2^-I_SHIFT) while the voltage stays at or below ref_v (1 + 2^-(I_SHIFT + 1)), on
QUALIFY consecutive samples while armed. The output is then blanked for BLANK_TIME cycles, during which the detector is disarmed and the
reference is frozen. The arc count follows arc_event by one cycle, and a new QUALIFY value
applies one cycle after the register takes it, which keeps both off the path from the
comparators.

The reference is frozen, and detection disarmed, while the sample is not primed, while the pulse
gate holds the output off and while this output or its pair partner is blanked. A settle window
of SETTLE_TIME cycles starts when the sample becomes primed, when a pulse starts and when the
effective blank ends. During the window the detector stays disarmed and the reference is loaded
with each new magnitude, so it takes up the level at which the output restarts (soft start, or a
new per-pulse setpoint). After the window the detector re-arms as soon as ref_v reaches
ARM_LEVEL. Note that a SETTLE_TIME of zero leaves the reference from before the arc in place,
so the restart is judged against the level before the arc.

Level changes
~~~~~~~~~~~~~

A change of drive level moves the voltage and the current together, while an arc moves them
apart. The second condition of each criterion (veto_collapse, veto_rise) tells the two apart,
because the reference alone cannot. A reference with a time constant of 2^REF_SHIFT samples lags
a level that rises e-fold every t samples, and the ratio of the magnitude to the reference
settles at 1 + 2^REF_SHIFT / t. With the defaults the current alone would therefore read as an
arc whenever the level rises faster than e-fold in 2.7 us.

The loop's restarts rise much faster than that. After a blank the rail is still ringing down
from its level before the arc when the output restarts, and the profile then raises the duty
from the soft-start value of 57 slots by up to SETPOINT / 16 per period, so its first step
already takes the duty to a quarter of the setpoint duty (245 slots at 1 kW). The rail filter
(10 uH and 1 uF, 50 kHz) spreads each duty step over a few microseconds, steepest at its start,
and the 150 ns ring time of the output stage adds a fast rise at every drive start. In the equivalence harness these restarts rise
e-fold in 0.12 to 0.53 us above ARM_LEVEL at 50 W, 200 W and 1 kW, and the closed-loop model at
200 W showed the same restart blanked again about 10 us after the release. The plant's arc raises
the current 3.2 times within the same 150 ns ring time, about e-fold in 0.13 us. Healthy rises and
arcs therefore overlap in speed, and no reference time constant can separate them.

For a load of constant impedance both streams pass through identical filters and reference
arithmetic, so mv / ref_v and mi / ref_i are equal up to the estimator error of each stream. A
rise fires at mi / ref_i > 2 (I_SHIFT = 0) and is vetoed once mv / ref_v > 1.5. A level rise
can only fire if the impedance falls by more than a quarter while it rises. A collapse fires at
mv / ref_v < 0.5 (V_SHIFT = 1) and is vetoed once mi / ref_i < 0.75, so a level fall can only
fire if the impedance rises by half. Both margins hold at any rate of change, including a drive
that steps from zero. The plant's arc takes the voltage to about 0.13 and the current to about
3.2 times their values before it, so it passes both vetoes by a wide margin, also on a rising
ramp where the references lag. An arc that raises the voltage with the current is not seen by
the rise criterion. The impedance checks below do not depend on the level and still apply. A
drive stop that is neither blanked nor pulse-gated (a drv reset) does not fire the collapse
criterion, because the current falls with the voltage.

The terms zfire and fault belong to the impedance checks below. With PERSIST and Z_FLOOR
written to zero they stay low, and the detector follows the rules above alone.

Persistent arcs
~~~~~~~~~~~~~~~

An arc that outlasts BLANK_TIME is still burning when the output restarts, and the collapse and
rise criteria cannot see it, because the settle window loads ref_v and ref_i with the collapsed
magnitudes. The load impedance (``|V| / |I|``) does not depend on the drive level, so the detector
also keeps a reference of it from before the arc and checks the restarted load against it. The
reference is held as a pair of magnitudes (zref_v, zref_i). The check compares by
cross-multiplication, so it needs no division and no multiplier block.

.. code-block:: text

   zref_v  <= (track' & !recheck) ? ref_v >> 8 : zref_v      (zref_i likewise from ref_i)
   zthr    <= (zref_v * Z_FRACTION) >> 4

   snap    = zc == 0
   zc      <= (freeze | zc == 19) ? 0 : zc + 1
   ztrack  <= track & (snap | ztrack)
   e       <= snap ? mv * zref_i - mi * zthr : e             (exact, signed)
   gate    <= snap ? mi >= Z_MIN : gate
   zend    = track & ztrack & zc == 19
   done    = zend & gate
   low     = e < 0
   healthy = done & !low
   zfire   <= ARC_EN & ((done & low & ((Z_EN & recheck) | (Z_CONT & arm_ok))) | ffire)

   hrun    <= (arc_event | !track | (zend & !healthy)) ? 0
            : healthy ? min(hrun + 1, 15) : hrun
   confirmed = healthy & hrun + 1 >= max(Z_CONFIRM, 1)
   at_limit = REFIRE_LIMIT != 0 & refires + 1 >= REFIRE_LIMIT
   recheck <= arc_event | (recheck & !confirmed)
   refires <= (arc_event & recheck) ? min(refires + 1, 255)
            : (confirmed | clear) ? 0 : refires
   fault   <= (arc_event & recheck & at_limit) | (fault & !clear)

Here track' is the track of the previous cycle, ffire is the result of the impedance floor
below, and clear is high in the cycle after a write request to ARC_FAULT. The test e < 0 means mv / mi < (zref_v / zref_i) x Z_FRACTION / 16, so it fires
when the impedance has fallen below Z_FRACTION sixteenths of the reference. Recheck, the counts
and the fault are booked from arc_event, one cycle after the fire, which keeps them off the path
from the comparators. The fault therefore rises one cycle after the arc_event of the re-fire
that latches it, while own already holds the blank.

While no recheck is pending, the reference pair follows ref_v and ref_i one cycle late, so it
holds the slowly averaged impedance of the running load. Every arc sets recheck, and the pair
then holds the values of the cycle after the arc through the blank, the settle window and the
restart. The restart reloads ref_v and ref_i but never the pair. Recheck clears, and the pair
follows again, only after Z_CONFIRM consecutive evaluations have found a healthy load.

An evaluation takes 20 cycles. The counter zc stays at zero while the detector is frozen and
otherwise runs, through the settle window too, so the first cycle after a freeze takes a
snapshot. The reference check uses only an evaluation that tracked from its snapshot to its
20th cycle (ztrack). Its first evaluation after a settle window therefore starts at the first
snapshot in tracking, 0 to 19 cycles after the first tracking cycle. The RTL forms e with a
shift-add over 18 cycles, one bit of mv and one of mi per cycle from the top, and uses only its
sign. The model computes it directly. Evaluations whose current magnitude is below Z_MIN are
ignored, because the ratio of two small magnitudes is mostly noise. A pending recheck then waits for the first evaluation
with enough current, for example when the drive comes back late through the loop's profile.

After an arc, every evaluation with enough current fires again (a re-fire) while the impedance
is still low. When the drive is back within the settle window, the first evaluation decides,
and arc_blank_req rises 21 to 40 cycles after the first tracking cycle. If blank_in follows
arc_blank_req through arc_pairing, that is SETTLE_TIME + 24 to SETTLE_TIME + 43 cycles after
arc_blank_req fell. This holds for an arc above the impedance floor. An arc below it re-fires
from the floor within the settle window, 16 cycles after the sample that completes the floor's
qualification (20 to 22 cycles after arc_blank_req fell in the harness, where the drive returns
at once).
Z_CONFIRM consecutive healthy results clear recheck and the re-fire count, and the output runs
on. One healthy result is not enough, because the loop can bring the drive back a converter
period or more after the blank. The restart transient then falls after the settle window, and
in the plant model an arcing load reads about half of its normal impedance ratio for the first
60 cycles or so before it settles at the arc's ratio.

Every arc_event while recheck is pending counts as a re-fire. The REFIRE_LIMIT'th consecutive
re-fire latches fault. The fault holds arc_blank_req high, so the output and, in pair mode, its partner
stay blanked, and it shows on the arc_fault port and in STATUS for the loop and the host. Only a
write to ARC_FAULT or rst_dp clears it. The write also clears the re-fire count but leaves
recheck pending, so the restart after the write is checked against the same reference from
before the arc. A clear in the same cycle as the arc_event of a re-fire that reaches the limit
(a write requested one cycle before that arc_event) does not clear the new fault.

With Z_CONT set, the same evaluations also fire whenever the detector is armed, with or without
a pending recheck. This catches an arc that moves the voltage and current less than V_SHIFT and I_SHIFT
allow but drops the impedance below the fraction. A load step or a level ramp leaves the
impedance ratio far above the fraction.

Impedance floor
~~~~~~~~~~~~~~~

The reference checks cannot see an arc that is already burning when the detector starts, such
as an arc that strikes during a dp reset or within the settle window that follows priming, a
pulse start or a blank. The settle window loads ref_v and ref_i with the collapsed magnitudes,
and a reset clears the impedance reference pair. The floor needs no memory at all. It compares
the load impedance of every sample with an absolute value and declares an arc after QUALIFY
consecutive samples below it:

.. code-block:: text

   fs      <= Z_FLOOR * mi                              (22 bits)
   fv      <= 16 * mv
   fg      <= !freeze & mi >= FLOOR_MIN
   flow    <= fg & !freeze & fv < fs
   frun    <= flow ? min(frun + 1, 255) : 0
   ffire   = flow & frun >= qual_last

The product is a registered shift-add of mi, so no multiplier block sits on the detector path.
ffire sets zfire, so a floor result blanks, counts, sets recheck and counts as a re-fire exactly
like any other arc. The floor runs in the settle window and from the first primed sample after
a reset. A Z_FLOOR of zero turns it off, because fv < 0 never holds.

Because the V and I magnitudes come from streams with the same filter and demodulator gain, their
ratio is an impedance. A voltage LSB is 800 V / 2047 and a current LSB 16 A / 2047, so

.. code-block:: text

   mv / mi = |Z| x (2047 / 800) / (2047 / 16) = |Z| / 50 ohm

and the floor sits at Z_FLOOR x 3.125 ohm. The default of 4 puts it at 12.5 ohm. The plant's
plasma of 50 ohm, stepped to 40 ohm, reads 0.8, and its arc of 2 ohm reads 0.04 when the drive
runs at the load's match frequency. The magnitude estimator moves each ratio by about 10 %. With
a reactance X from running off the match frequency, the arc reads sqrt(2^2 + X^2) ohm, and
Q = 4 gives X = 200 (f / fm - fm / f) ohm, so the floor sees the arc to about 2 % off the match
frequency. The phase loop keeps the drive there, and after a reset the drive restarts at the
frequency that the loop held.

Current gate
^^^^^^^^^^^^

The floor has its own current gate, FLOOR_MIN, below the Z_MIN of the reference check. An arc
that burns through a dp or drv reset, or outlasts its blank, meets a drive that restarts on a
rail that the low side has pulled down to about 0 V during the reset or the blank. Its current
then grows from zero over about a microsecond. With the gate at Z_MIN and the 20-cycle
evaluations of the reference check, five of the six arcs that burn through a dp or drv reset in
the full-length band runs drove into the arc for 1,095 to 1,471 ns from the first current at the
ADC pins to the last driven slot. The floor therefore evaluates every sample, and its gate is set
by the noise rather than by the ratio. The same runs now give 509 to 742 ns for all six.

Over 4 million samples of ADC noise alone, the current magnitude has a mean of 7.3 and a largest
value of 34 with the plant's 0.5 LSB, and a mean of 20.6 and a largest value of 91 with the
1.5 LSB of the equivalence harness. At 1.5 LSB the noise passed a gate of 64 in 3,780 samples and
a gate of 96 or more never. A gate of 160 is therefore 1.8 times the largest noise magnitude of
the harness, and at 160 the arc's voltage magnitude is still mostly noise and reads well below a
quarter of the current.

The model program ``floor_margin`` runs the plant with a soft start, low duties (10 and 20
slots), rail steps to the highest duty, the 20 % load steps both ways, drive stops and restarts,
and 30 us arcs at four drive levels. It takes every primed magnitude pair with mi >= FLOOR_MIN
whose last 40 samples were all driven and all healthy or all arcing, and reports 16 mv / mi
against the floor of 4. A second minimum covers every pair whose last 40 samples held no arc,
drive starts and stops included. It then runs the sense model with the drive's blanking
emulated (RF drive and high side off, low side on at the soft-start duty, blank one dp and four
drive cycles late), holds the output off for 1 to 16 us with and without a dp reset, and
restarts at the soft-start duty into a 40 us arc and into a healthy load. Every burst is timed
from its first sample with current at the sense input to arc_blank_req.

.. list-table:: Floor gate on the plant model, every tuning point, load matched at the drive frequency
   :header-rows: 1

   * - Floor evaluation and gate
     - Healthy minimum over the floor
     - Matched arc under the floor
     - Worst restart into an arc
     - Arcs on healthy restarts
   * - every 20 cycles, Z_MIN (512)
     - 2.98
     - 3.61
     - 212 cycles (2,233 ns), rail 0.00 V
     - 0
   * - every sample, 512
     - 2.98
     - 3.61
     - 179 cycles (1,886 ns), rail 0.00 V
     - 0
   * - every sample, 160 (default)
     - 2.72
     - 2.35
     - 72 cycles (759 ns), rail 3.43 V
     - 0
   * - every sample, 96
     - 2.50
     - 1.59
     - 72 cycles (759 ns), rail 3.43 V
     - 0
   * - every sample, 64
     - 2.36
     - 1.15
     - 72 cycles (759 ns), rail 3.43 V
     - 0

A gate below 160 gains nothing on these restarts and loses arc margin to the voltage noise. The
first row is the detector before the floor evaluated every sample, with the same program.

.. list-table:: 16 mv / mi on the plant model with FLOOR_MIN = 160
   :header-rows: 1

   * - Drive frequency
     - Healthy minimum
     - Arc maximum, load matched at the drive frequency
     - Arc maximum, load matched at F0
   * - -5 %
     - 12.21
     - 1.62
     - 8.30
   * - -2.5 %
     - 11.89
     - 1.46
     - 4.36
   * - -1.5 %
     - 11.27
     - 1.70
     - 3.14
   * - F0
     - 12.44
     - 1.48
     - 1.48
   * - +1.5 %
     - 12.03
     - 1.56
     - 3.00
   * - +2.5 %
     - 11.90
     - 1.49
     - 4.43
   * - +5 %
     - 10.88
     - 1.57
     - 7.50

A healthy load therefore stays a factor of 2.7 above the floor at every tuning point, load step,
low duty and restart, with either match, and a matched arc a factor of 2.3 below it. The
minimum over every arc-free pair, drive starts and stops included, equals the healthy minimum at
each point. The ring-down after a drive stop that is neither blanked nor pulse-gated, for example
a drv reset, reads 14.2 or more, because the plant's V and I follow the load impedance at every
instant. Build and run it with::

   g++ -std=c++17 -O2 -Imodel tb/unit/sense/equiv/floor_margin.cpp model/arc.cpp \
       model/demod.cpp model/plant.cpp -o floor_margin
   ./floor_margin

Note that the floor also fires at the release of a blank if the magnitudes still show an arcing
load with the drive on. In the system the drive is off during the blank, so the magnitudes at
the release carry no current above FLOOR_MIN.

A restart whose rail creeps through 0 V is still slow. With a quiet time of 50 us in the -5 %
band case of the top-level testbench, the rail stayed near 0.1 V for 0.5 us after it crossed
0 V, the current magnitude passed 160 only 1.18 us after the first current sample at the ADC
pins, and the burst lasted 1,307.7 ns (1,797.6 ns before the change). No gate above the noise
sees that current earlier, so such a restart can only be kept inside 1 us by the drive and the
loop, which hold the RF drive off until the rail has come back.

Defaults
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Reason
   * - V_SHIFT
     - 1
     - collapse below half of the reference. An arc takes the voltage to a small fraction,
       while a 20 % load step or the 1 % spread at the band edges stays far above it
   * - I_SHIFT
     - 0
     - current above twice the reference while the voltage stays below 1.5 times its own.
       A loop ramp moves both, and a 20 % load step stays below the factor of 2
   * - REF_SHIFT
     - 8
     - 256 samples (2.7 us). An arc developing over a few RF cycles moves the reference by
       under 10 % of its drop
   * - QUALIFY
     - 4
     - rejects single-sample disturbances at a cost of 3 cycles
   * - ARM_LEVEL
     - 1024
     - about 42 LSB of voltage amplitude (2 % of full scale)
   * - BLANK_TIME
     - 949
     - 10 us
   * - SETTLE_TIME
     - 190
     - 2 us, one converter period for the restart or pulse edge to settle
   * - Z_FRACTION
     - 4
     - impedance below a quarter of the reference. The voltage and current full scales are
       800 V and 16 A peak, so mv / mi = 1 is about 50 ohm, and the threshold is about
       12.5 ohm. The plant's arc of 2 ohm gives a ratio near 0.04, and a 20 % load step 0.8.
       The magnitude estimator error of the two streams can move the ratio by about 10 %
   * - Z_MIN
     - 512
     - about 21 LSB of current amplitude, for the reference check. By the plant model's source
       figures, a soft restart at a 7 V rail gives about 3,400 into the plant's arc and about
       1,100 into 50 ohm
   * - REFIRE_LIMIT
     - 3
     - one blank and re-fire take at most BLANK_TIME + SETTLE_TIME + 43 = 1,182 cycles
       (12.5 us), so an arc that persists latches the fault within about 38 us of its start.
       An arc below the floor re-fires early in the settle window, as soon as the drive is back
       above FLOOR_MIN
   * - Z_CONFIRM
     - 8
     - 160 cycles of healthy results, well over the restart transient of the plant model
   * - Z_EN, Z_CONT
     - 1, 1
     - both checks on
   * - Z_FLOOR
     - 4
     - 12.5 ohm, a factor of 2.7 under the lowest healthy reading of the plant model and 2.3
       over its matched arc, as derived under the impedance floor
   * - FLOOR_MIN
     - 160
     - about 6.5 LSB of current amplitude, 1.8 times the largest magnitude of 1.5 LSB noise
       alone, as derived under the current gate

Latency
-------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - dp cycles
   * - smp_valid of sample n
     - dm_valid with the result of sample n
     - 15
   * - smp_valid of sample n
     - u2 including sample n
     - 8
   * - smp_valid of the sample that completes qualification
     - arc_blank_req and arc_event
     - 13
   * - arc_blank_req
     - blank of arc_pairing
     - 1
   * - first tracking cycle after a settle window, load still arcing above the floor
     - arc_blank_req and arc_event of the re-fire
     - 21 to 40
   * - snapshot (zc = 0) whose magnitudes fail the reference check
     - arc_blank_req and arc_event
     - 21
   * - smp_valid of the sample that completes the floor's qualification
     - arc_blank_req and arc_event
     - 16
   * - blank_in or pulse_off
     - detector input (po, bi)
     - 1
   * - freq_load
     - freq_cur and the new increment
     - 1

The stage-2 sum is a 13-sample triangular window, so its group delay is 6 samples (63 ns). With
the defaults, an abrupt collapse of the voltage to 5 % is blanked 21 to 23 cycles (221 to
242 ns) after smp_valid of the first collapsed sample, and a collapse over two RF cycles
(14 samples) after 29 cycles (306 ns). An arc that strikes inside a settle window, or is
burning when the detector starts, is caught by the floor. Its ratio falls below the floor once
about 10 of the 13 samples in the stage-2 window are arcing, and the blank follows 25 to 28
cycles (263 to 295 ns) after the first arcing sample on a 40 or 50 ohm load struck by a 2 ohm arc,
always 16 cycles after the sample that completes the floor's qualification. With the 180 to
200 ns that the rest of the chain adds in the top-level run (418 to 425 ns in all, against 221 to
242 ns in this unit), such an arc is blanked about 445 to 495 ns after it reaches the ADC pins,
inside the 800 ns design budget. The rest of the 800 ns budget from the ADC pins to the last
unblanked drive slot belongs to the ADC, the lane receiver and gearbox, the drive synchronizer
and the serializer.

Reset behaviour
---------------

During rst_dp every output strobe and level (dm_valid, arc_event, arc_blank_req, primed) is low,
dm_data and reg_rdata are zero, F returns to F0 and both phase accumulators to zero. All
registers return to their defaults and the arc count to zero, and a write whose strobe is still
pending when rst_dp rises is dropped. A reset also clears arc_fault,
recheck, the re-fire count and the impedance reference pair, so the first restart after a reset
is not compared with the load from before it. No sample is taken while rst is
high or in the first cycle after it, so a new result needs 28 taken samples and the first RF
cycle end after them. From the first primed magnitude on, the impedance floor is evaluated,
so an arc that burns through the reset is declared as soon as its current reaches FLOOR_MIN.
The
collapse and rise criteria and the reference check need the settle window after priming before
they can fire.
The delay lines and sums keep their contents through a reset, as described above.

Resources and timing
--------------------

.. list-table:: One sense_output, default delay-line form (out of context, run 12 of its run record)
   :header-rows: 1

   * - Resource
     - Per output
     - Four outputs
     - Architecture estimate
   * - LUT sites (TRELLIS_COMB)
     - 6,823
     - 27,292
     - 18,400
   * - Flip-flops
     - 5,042
     - 20,168
     - 
   * - Distributed RAM write ports (TRELLIS_RAMW)
     - 144
     - 576
     - 
   * - DP16KD
     - 20
     - 80
     - 24
   * - MULT18X18D
     - 12
     - 48
     - 48

The LUT figure is 1.48 times the estimate, and the cascade and the distributed RAM of stages 3 and 4
set it. Each output has twelve
cascades of four stages, with two adders per stage. The difference adder is one bit wider than
the stage input and the sum adder as wide as the sum, which makes 12 x 208 = 2,496 adder bits
in carry chains (one LUT site per bit). An exact cascade built the same way (sums of 30, 33, 36
and 39 bits) would need 12 x 268 = 3,216 adder bits.

The delay lines hold 12 x (27 + 23 + 23 + 23) = 1,152 bits of width, seven deep. In distributed
RAM a 16x4 block takes six LUT sites (four as RAM and two for its write port), so the 300 blocks
cost about 1,800 LUT sites per output, and the 48 position counters another 200. In block RAM
they take 32 DP16KD per output and no LUT sites, which saves 1,998 LUT sites and 138 flip-flops
per output. Every line written to a block RAM must travel to the device's block RAM rows and
back in every cycle, and with all four stages there the complete image could not be routed. The
default form therefore keeps the lines of stages 1 and 2 (600 bits per output) in 17 DP16KD and
the lines of stages 3 and 4 in 144 distributed RAM blocks next to their adders, which costs about
950 LUT sites per output and halves the block RAM traffic (place and route record, attempt 11).
The four outputs take 68 DP16KD for the delay lines and 80 with their sine tables. Flip-flop
delay lines (DELAY_FLOPS = 1) were measured before the block RAM form at 5,377 LUT sites and
13,324 flip-flops per output.

In the default form one output reaches 131.5 MHz out of context on the flow's placer seed against
the 127 MHz target. With every line in block RAM it reached 143.3 and 134.9 MHz on seeds 1 and 2 against the
127 MHz target, and 142.0, 138.9 and 137.9 MHz on seeds 1 to 3 with its register bus copy
(``reg_stage``) in front of it, so that the paths from the bus into the unit are timed too. The
worst paths run from a mixer's operand register through its MULT18X18D to the product register
(3.96 ns of logic and 3.1 to 3.5 ns of routing), and from the sine table's read port, which has
no output register, to the operand registers. Before the changes below, the same runs gave
135.2, 138.6 and 144.2 MHz alone and 127.5 and 128.3 MHz behind the bus copy, where the worst
paths ran from the bus copy's request through the write decode into the arc counter's carry and
from a detector register through five LUT levels to fire_any.

Three changes took those paths out. A register write is decoded into one registered strobe per
register, so the bus copy's address reaches no clock enable and no carry. The impedance floor
forms its product by shift-add into a register, so no multiplier block and no long adder sits
between a magnitude and the fire logic. Every multiplier has its own operand registers in a
``sense_mixer`` with a kept hierarchy, because operands shared by three multipliers left 2.4 ns
of routing to the farthest one. Together with the floor's own gate, the changes add 201 LUT
sites and 306 flip-flops per output. Of the flip-flops, about 200 are the operand copies, 37 the
write strobes and their data, 45 the floor's pipeline and FLOOR_MIN less the accumulator it
replaced, and 26 the negated samples.

The block RAM paths are not near the limit, because the output register leaves 0.8 ns of
clock-to-output. The blank counter follows BLANK_TIME while the output is not blanked rather
than being loaded by fire_any, which takes its 24 clock enables off the detector path. The two
level vetoes cost about 250 LUT sites and 38 flip-flops per output, most of it in the two shifts
by a register value. The impedance check costs about 470 LUT sites and 240 flip-flops per output
and no multiplier, because its products are formed by shift-add.

Verification
------------

The equivalence harness drives one sense_output and one arc_pairing with the model alongside and
compares every port in every cycle: the frequency word, dm_valid, all twelve words of dm_data,
primed, arc_event, arc_blank_req, arc_fault and reg_rdata, and the pairing's blank and
reg_rdata. Run it with ``tb/unit/sense/equiv/run.sh`` (option ``--seed=N``). It covers arc-free
loads at -5 %, nominal and +5 % and a sweep across the band, each with a 20 % load step and
-15 dBc harmonics (no arc may be declared), arcs at both band edges and in pulsed operation,
random samples, words, register traffic and resets, full-scale samples, and every register after
reset.

For persistent arcs the harness switches its load off while the output is blanked and restarts
it from a tenth of full level. It checks the event count and ARC_FAULT in each case:

* arcs that persist until the fault latches, at -5 %, nominal and +5 % and with a limit of 1,
  then a clear after the arc has gone and a healthy restart,
* a persistent arc whose drive comes back 350 cycles after each blank and reads healthy for
  its first 60 cycles,
* arcs that clear during the first blank, after two re-fires, and in pulsed operation,
* restarts into a healthy load that must not fire. These come after a partner's blank, after an
  arc with the drive held off past the settle window and then ramped up from zero within 1,000
  to 4,000 cycles, and on a load ramped down to just above and below Z_MIN.

For the impedance floor it adds:

* an arc that burns through a dp reset, and arcs that strike up to 250 cycles after the reset
  ends, at -5 %, nominal and +5 % with the drive held off for up to 120 cycles after the reset.
  Each must be declared and latch the fault after three re-fires,
* arcs that strike 5 to 175 cycles into the settle window after a pulse start or a partner's
  blank, each blanked within 60 cycles and counted once,
* healthy loads through resets, restarts from zero, the soft-start level and full level, pulse
  starts and 20 % load steps both ways, which must never fire,
* the floor's current gate at -5 % and +5 %: noise alone and a healthy load at about 1.3
  FLOOR_MIN for 40,000 cycles each without an arc, then arcing loads that rise from zero over
  400 to 1,900 cycles, which must be blanked with mi between 0.8 and 1.6 times the gate (plus
  150 for the rise within the latency), once with FLOOR_MIN at 160 and once at 512.

For level changes it drives the load from an averaged model of the plant's rail filter and
output stage under the loop's profile, with the loop period at a random phase:

* restarts through the profile from the soft-start duty after partner blanks and own arcs, and
  after the drive was held off past the settle window, at 50 W, 200 W and 1 kW with a rate and
  acceleration of SETPOINT / 16, at 200 W with the closed-loop model's faster profile (33.6 W
  per period, 8.4 W per period squared) and at 1 kW with the profile bypassed (a duty step).
  None may fire,
* arcs (voltage to 0.13, current to 3.2 times, with the 150 ns ring time) that strike while the
  profile raises the rail, at 200 W and 1 kW with every check on, and with only the rise or only
  the collapse criterion enabled and the impedance checks off. Each must fire exactly once.

In the arc tests the drive is off during every blank, and the arc goes out with it.

The register test also reads every register after reset, writes FLOOR_MIN to its largest value
and back, and reads in the cycle right after a write and after two writes in a row, so the
delayed write is compared cycle by cycle.

All 42 cases pass with seeds 1, 2 and 3. Each run is about 3.8 million cycles, so it does not
replace the full-length runs. The harness instantiates the default delay-line form, and without
``SYNTHESIS`` it runs the simulation memory in place of the DP16KD instances. The DP16KD
instances themselves were run through the same harness with ``SYNTHESIS`` defined and the
testbench model of the DP16KD added to the sources, as were the distributed RAM form
(DELAY_BLOCK = 4'b0000) and a mixed form (4'b0101, whose last block RAM holds 24 bits).
