Esperite-RXDSP interface
========================

Esperite-RXDSP takes four 8-bit ADC lanes and four 10-bit echo/NEXT correction
lanes on the symbol clock, equalizes each pair, decodes the 8-state
four-dimensional PAM5 trellis code and delivers 8 data bits per symbol to the
PCS. Tentative decisions and a timing error go back to the clock-recovery
loop. A configuration endpoint on the management clock holds the coefficient
seeds, step sizes, rate and modulo bound. This note gives what is seen at the
ports and registers, exactly enough to build a bit-accurate model and a
self-checking testbench. The reference model in ``model/`` follows it.

Ports
-----

All pins sit on the north edge, west to east in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``adc_a_data[7:0]`` .. ``adc_d_data[7:0]``
     - in
     - ADC sample of pairs A to D, two's complement
   * - ``adc_strobe``
     - in
     - the cycle carries a symbol (high at full rate, every second or
       fourth cycle at half or quarter rate)
   * - ``corr_a_data[9:0]`` .. ``corr_d_data[9:0]``
     - in
     - echo/NEXT correction of the same symbol, two's complement, in
       quarters of an ADC LSB
   * - ``clk_sym``, ``rst_sym_n``
     - in
     - symbol clock (7.5 ns), asynchronous active-low reset
   * - ``td_a_sym[2:0]`` .. ``td_d_sym[2:0]``
     - out
     - tentative PAM5 decision of each pair, two's complement (-2 to +2)
   * - ``td_terr[7:0]``
     - out
     - Mueller-Muller timing error, two's complement
   * - ``td_strobe``
     - out
     - ``td_*`` carry a symbol
   * - ``dec_data[7:0]``
     - out
     - decoded data bits ``Sd[7:0]`` of one symbol
   * - ``dec_strobe``
     - out
     - ``dec_data`` carries a symbol
   * - ``cfg_in_data[7:0]``, ``cfg_in_valid``
     - in
     - configuration request stream
   * - ``cfg_in_ready``
     - out
     - the endpoint takes the byte on ``cfg_in_data`` in this cycle
   * - ``cfg_out_data[7:0]``, ``cfg_out_valid``
     - out
     - response stream
   * - ``cfg_out_ready``
     - in
     - the controller takes the response byte in this cycle
   * - ``clk_mgmt``, ``rst_mgmt_n``
     - in
     - management clock (40 ns), asynchronous active-low reset
   * - ``test_mode``
     - in
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable; also forces every clock gate open
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - chains 0 to 7 on ``clk_sym``, chain 8 on ``clk_mgmt``

Every output is driven straight from a register. A transfer on either
stream happens in a ``clk_mgmt`` cycle in which valid and ready are both
high. Outputs and the register map are in the table order of their
interface below.

Rates and symbol numbering
--------------------------

The symbol clock stays at 133.33 MHz at every rate. ``adc_strobe`` marks the
cycles that carry a sample, and the correction value of that symbol arrives
in the same cycle. The block counts the strobed samples from 0, starting
with the first strobe after the datapath is released (see `Configured
level`_). Sample ``k`` is ``x[k]``.

Every strobed sample produces one symbol result, ``k``, with the FFE output

    y[k] = (sum over j of x[k-j] * c[j] + 64 * r[k]) >>> 7

over taps ``j = 0 .. FFE_TAPS-1``. The main tap is set by the rate register.

.. list-table::
   :header-rows: 1

   * - ``RATE``
     - strobe
     - main tap
     - correction ``r[k]``
     - main-tap sample to ``td_*``
   * - 0, full
     - every cycle
     - ``c[1]`` (one precursor tap)
     - ``corr[k-1]``
     - 10 cycles
   * - 1, half
     - every second cycle
     - ``c[0]``
     - ``corr[k]``
     - 9 cycles
   * - 2, quarter
     - every fourth cycle
     - ``c[0]``
     - ``corr[k]``
     - 9 cycles

At full rate, symbol ``k`` is the symbol whose main-tap sample is
``x[k-1]``. At half and quarter rate it is ``x[k]`` itself. The latency is
counted from the cycle in which the main-tap sample is on the pins to the
cycle in which ``td_strobe`` is high with its decision. The pipeline takes 9
cycles from the newest sample at every rate. At full rate the main tap waits
one cycle for its precursor sample, which gives 10. At half and quarter rate
a precursor tap would cost one full strobe interval (2 or 4 cycles), so the
main tap is the newest sample and the precursor is left to the line, whose
precursor is small at those rates. The coefficient seeds place the main tap
accordingly. ``RATE`` = 3 behaves as quarter rate.

Samples before the first strobe (``x[-1]``, ``x[-2]`` and so on) and
``corr[-1]`` count as 0. ``td_strobe`` is high once for every strobed
sample, so symbol 0 at full rate has only a precursor sample and its
decision is not meaningful. It is still produced and compared.

Line code
---------

PAM5 levels -2 to +2 are coded on ``td_*`` and in the model as 3-bit two's
complement. Each symbol carries ``Sd[7:0]`` plus a parity bit ``Sd8`` from
an 8-state systematic convolutional encoder, as in gigabit copper.

Encoder
~~~~~~~

The encoder state is ``s[2:0]``. For each symbol, with the present state
``s``:

- ``Sd8 = s[0]``
- next state ``{Sd7 ^ s[1], Sd6 ^ s[0], s[2]}`` (bits 2, 1, 0)
- subset index ``j = 4*Sd7 + 2*Sd6 + Sd8``

Each state has four branches, one for each value of ``{Sd7, Sd6}``, and the
four lead to four different states. The predecessors of state ``n`` are the
states ``{n[0], q[1], q[0]}`` for ``q = 0 .. 3``, and the branch from
predecessor ``q`` carries ``Sd7 = n[2] ^ q[1]``, ``Sd6 = n[1] ^ q[0]`` and
subset ``j = 4*Sd7 + 2*Sd6 + q[0]``.

Subsets and points
~~~~~~~~~~~~~~~~~~

The one-dimensional subsets are X = {-1, +1} and Y = {-2, 0, +2}. Each
four-dimensional subset is the union of two type patterns over pairs A, B,
C, D. Pattern 0 has X on pair A.

.. list-table::
   :header-rows: 1

   * - subset
     - pattern 0
     - pattern 1
   * - D0
     - XXXX
     - YYYY
   * - D1
     - XXXY
     - YYYX
   * - D2
     - XXYY
     - YYXX
   * - D3
     - XXYX
     - YYXY
   * - D4
     - XYYX
     - YXXY
   * - D5
     - XYYY
     - YXXX
   * - D6
     - XYXY
     - YXYX
   * - D7
     - XYXX
     - YXYY

Within a pattern, a point has one digit for each pair: for X, digit 0 is -1
and 1 is +1; for Y, digit 0 is -2, 1 is 0 and 2 is +2. The point's index in
its pattern is the mixed-radix number with pair A least significant:

    index = dA + rA * (dB + rB * (dC + rC * dD))

where ``r`` is 2 for an X pair and 3 for a Y pair. ``N0(j)`` is the number
of points of pattern 0 of subset ``j`` (16, 24, 36, 24, 36, 54, 36, 24 for
D0 to D7).

The transmitter maps ``u = Sd[5:0]`` to a point of subset ``j``: pattern 0
with index ``u`` when ``u < N0(j)``, otherwise pattern 1 with index
``u - N0(j)``. The receiver maps a decided point back the same way:
``d = index`` for pattern 0 and ``d = N0(j) + index`` for pattern 1, and
``u = d mod 64``.

Partner and line
~~~~~~~~~~~~~~~~

The link partner precodes the long postcursor tail (Tomlinson-Harashima)
and leaves one short postcursor tap per pair unprecoded. It adds that tap,
``p * a[k-1]``, ahead of its modulo reduction, so the receiver sees after
equalization

    y = 32 * a[k] + p * a[k-1] + 2B * m,   m an integer

in FFE output LSBs, with a level spacing of 32 LSB and a modulo bound ``B``
set by ``MOD_BOUND``. The receiver therefore subtracts ``p * a[k-1]`` for the
survivor's own previous symbol before it folds the result into
``[-B, B)``.

Datapath arithmetic
-------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift, which
rounds toward minus infinity. ``sat_n`` clips to the range of an n-bit
signed number. ``rnd_8(v)`` is ``v / 256`` rounded to the nearest integer
with halves away from zero, ``(v + 128) >>> 8`` for ``v >= 0`` and
``-((128 - v) >>> 8)`` for ``v < 0``.

FFE (S2 to S3)
~~~~~~~~~~~~~~

The live coefficient ``c16[j]`` is 16-bit signed with 14 fraction bits
(range -2 to +2). The FFE multiplies with ``c[j] = c16[j] >>> 6``, 10 bits.
The products are exact (18 bits) and the sum is carried at full width
(21 bits), so ``y[k]`` is exact and fits in 14 bits signed. A coefficient of
1.0 gives 2 output LSB for each ADC LSB. Each product
uses the coefficient in force when its sample arrived (see `Coefficient
timing`_).

Modulo reduction (S4)
~~~~~~~~~~~~~~~~~~~~~

``B = 80 + MOD_BOUND[4:0]`` (80 to 111) and ``M = 2B``. With no saturation
ahead of it:

.. list-table::
   :header-rows: 1

   * - ``y``
     - ``y'``
   * - ``y >= 3B``
     - ``y - 2M``
   * - ``B <= y < 3B``
     - ``y - M``
   * - ``-B <= y < B``
     - ``y``
   * - ``-3B <= y < -B``
     - ``y + M``
   * - ``y < -3B``
     - ``y + 2M``

``y'`` lies in ``[-B, B)`` whenever ``|y| < 5B``, which covers the precoded
range. Beyond it, ``y'`` keeps the remainder of the fold and is not clipped.

Branch metrics (S5 to S6)
~~~~~~~~~~~~~~~~~~~~~~~~~

The live postcursor tap ``p12`` is 12-bit signed with 4 fraction bits, and
``p = p12 >>> 4`` (8 bits, LSB per level). For each pair and each value
``v`` of the previous symbol (-2 to +2):

    t = y' - p * v
    z(v) = t - M if t >= B;  t + M if t < -B;  t otherwise

``z`` is kept exact in 15 bits. The one-dimensional decisions and
distances of ``z``:

- X: decision +1 if ``z >= 0``, else -1
- Y: decision +2 if ``z >= 32``, -2 if ``z < -32``, else 0
- distance ``min((|z - 32 * decision|) >> 1, 31)``, 5 bits

S6 forms the two-dimensional metrics of pairs AB and CD for every pair of
previous values (25) and every pair of types (XX, XY, YX, YY): the sum of the
two distances, 0 to 62.

ACS (S7)
~~~~~~~~

Each state ``n`` holds a path metric ``PM[n]`` (10 bits, modulo 1024) and
the previous symbols of its survivor on each pair. For next state ``n`` there
are eight candidates, index ``i = 2q + t`` for predecessor ``q`` and pattern
``t`` of the branch's subset. Candidate ``i`` has the metric

    PM[s] + m_AB + m_CD  (mod 1024)

where ``s = {n[0], q}``, and ``m_AB`` and ``m_CD`` are the two-dimensional
metrics of the pattern's types, taken at the previous symbols of state
``s``'s survivor. Metric ``a`` precedes ``b`` when
``(a - b) mod 1024 >= 512``. The winner is the candidate that no other
precedes, the lowest index among equals. The new ``PM[n]`` is the winner's
metric, the new previous symbols of state ``n`` are the winner's four
one-dimensional decisions, and the survivor entry of state ``n`` is
``{q, u}`` with ``u`` from the winner's point. Path metrics never differ by
more than 248, so the order is exact. All path metrics and previous symbols
start at 0.

Tentative decisions and timing error (S8 to S9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The best state is the state whose new path metric no other precedes, the
lowest index among equals. ``td_*`` carry its new previous symbols,
``a[k]``. With ``zt[k]`` the value ``z(a[k-1])`` of each pair for symbol
``k`` (``a[-1]`` and ``zt[-1]`` are 0):

    td_terr = sat_8((sum over pairs of zt[k-1] * a[k] - zt[k] * a[k-1]) >>> 4)

The tentative error of each pair, ``et[k] = sat_5((zt[k] - 32 * a[k]) >>> 2)``,
is stored with the sample and the decision for the LMS.

Survivor memory, traceback and decoded data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol ``k`` is in segment ``g = k div 32`` at position ``k mod 32``. Its
survivor word (8 bits for each state, state ``n`` in bits ``8n+7:8n``, ``q``
above ``u``) is written to bank ``g mod 4`` at address
``32 * ((g div 4) mod 2) + k mod 32``.

While segment ``g`` is written, the traceback engine reads segment ``g-1``
from its last position down, starting at the best state of its last symbol,
and follows ``n <- {n[0], q}``. The state it reaches is the start state of
segment ``g-2``. While segment ``g`` is written, the decode engine reads
segment ``g-3`` from its last position down, from the start state found one
segment earlier, and produces for each position ``Sd7 = n[2] ^ q[1]``,
``Sd6 = n[1] ^ q[0]``, ``Sd[5:0] = u`` and the four final decisions of the
point ``u`` of subset ``4*Sd7 + 2*Sd6 + q[0]``. A 32-entry LIFO restores
the order, and segment ``g-4`` leaves on ``dec_data`` in order, one symbol
for each symbol written. The first decoded symbol leaves with the survivor
write of symbol 128. The traceback depth is 32 to 63 symbols.

``dec_strobe`` is high exactly for the symbols that leave. Decoded data of
symbol ``k`` leaves in the cycle given under `Latency`_.

LMS
~~~

The LMS of each pair runs on final decisions ``af[k]`` in the order they
leave the decoder. For each it reads the history word of symbol ``k``: the
sample ``x[k]``, the tentative decision ``a[k]`` and ``et[k]``. The final
error, in units of 4 LSB, is

    ef[k] = et[k] + 8 * (a[k] - af[k])

Over each segment ``L`` of 32 final decisions it accumulates, with
``sgn(x)`` = +1 for ``x >= 0`` and -1 otherwise, and ``sgn3`` = -1, 0, +1:

    acc[j] += ef[k] * sgn(x[k-j])       for every tap j
    accp   += ef[k] * sgn3(af[k-1])

Samples before ``x[0]`` and ``af[-1]`` count as 0. After the last decision
of each segment the taps take the values below where adaptation is on and
not frozen, and both accumulators are then cleared whatever ``CTRL`` says:

    c16[j] <- sat_16(c16[j] - rnd_8(acc[j] << FFE_STEP))
    p12    <- sat_12(p12 + rnd_8(accp << POST_STEP))

The rounding is symmetric, so errors of either sign move a tap alike and the
update has no bias: a converged equalizer does not drift at small steps.
Large steps can make the adaptation unstable. A shifted sum less than 128
from zero leaves the tap as it is.

Signal quality
~~~~~~~~~~~~~~

From release 1.2 each pair measures its mean squared final error for the
management firmware, which chooses the line rate and decides when to
retrain. The final decisions of a pair are counted in windows of 1,024,
which are 32 LMS segments: window ``w`` holds the decisions of symbols
``1024w`` to ``1024w + 1023``. Over each window the pair sums ``ef[k]^2``,
and after the window's last decision ``SQ`` takes

    SQ = (sum over the window of ef[k]^2) >> 6

and the sum restarts at 0 for the next window. ``SQ`` is 16 times the mean
of ``ef^2``, so with ``ef`` in units of 4 LSB it reads as a mean squared
error in squared LSB of the FFE output (a level spacing is 32 LSB). Note
that ``ef`` is the error floored to a multiple of 4 LSB, so small errors
read high: a steady error of -1 LSB gives ``SQ`` = 16.

``et`` lies in -16 to 15 and ``a[k] - af[k]`` in -4 to 4, so ``|ef| <= 48``
and ``ef^2 <= 2,304``. A window sums to at most 2,359,296, which needs 22
bits, and ``SQ`` is at most 36,864, which fits 16 bits unsigned with no
saturation.

A window ends in the cycle after its last decision whatever ``CTRL`` says,
with adaptation on, off or frozen (``CTRL`` bit 2 stops the coefficient
updates, not the measurement). ``SQ`` reads 0 from a symbol reset and while
the datapath is held cleared, so after every reload it reads 0 until the
first window after the reload completes. That is after symbol 1023 leaves
the decoder, about 1,170 cycles after the first strobe at full rate, 2,320
at half and 4,620 at quarter rate. A read of a pair whose current window is
open returns the last completed window, and a partial window is never
shown. The first window after a reload holds the start-up symbols too
(symbol 0 at full rate has no meaningful decision), so it can read higher
than the windows after it. A low value and 0 look alike: an error that
stays within 0 to 3 LSB sums to 0.

All four pairs end their windows in the same cycle, but four reads are
four transfers, so a read of pair A and a later read of pair D can fall on
either side of a window end.

``SQ`` is read through the live-read path with its statuses (status 1 while
the symbol domain is in reset or not configured). With ``dec_strobe`` of the
window's last symbol in cycle ``c``, ``SQ`` holds the new value from cycle
``c + 6``. A live read returns the value held in the cycle in which the
symbol domain takes the request, so a request taken in cycle ``c + 5`` or
earlier returns the old window and one taken from ``c + 6`` on the new.

Coefficient timing
~~~~~~~~~~~~~~~~~~

The update from segment ``L`` takes effect for the FFE products of samples
``k >= 32 * (L + 6)`` and for the S5 step of symbols ``k >= 32 * (L + 6)``.
The update is ready before that point at every rate, since segment ``L``
leaves the decoder with the survivor writes of segment ``L + 4``. The live
registers read back through the endpoint hold the newest update, which may
be ahead of the one in use. This holds while ``adc_strobe`` keeps the
spacing of its rate. After a longer gap an update may take effect one
segment earlier.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``adc_strobe`` with sample ``x[k]``
     - ``t(k)``
   * - ``td_strobe`` with symbol ``k``
     - ``t(k) + 9``
   * - survivor write of symbol ``k``
     - ``t(k) + 8``
   * - ``dec_strobe`` with symbol ``k``
     - ``t(k + 128) + 8 + D_DEC``

``D_DEC`` is the decode pipeline's fixed depth, 4 cycles. ``td_strobe`` and
``dec_strobe`` are low in every other cycle. Between strobes ``td_*`` and
``dec_data`` hold the values of the last symbol that they carried, and read
zero after the datapath was cleared until its first symbol. A symbol whose pipeline is
cleared by ``configured`` falling before it leaves is dropped.

Configured level
----------------

The symbol domain holds copies of the programmable registers and a level,
``configured``. While ``configured`` is low the datapath is held cleared:
its valid bits, path metrics, survivor and history sequencing, LIFO, LMS
accumulators and sample counters are kept at their reset values, strobes are
ignored, and ``td_strobe`` and ``dec_strobe`` stay low. Stage registers
whose valid bit is low may hold any value, which no output uses. When it rises, the
live taps hold the seeds and sample counting starts at 0 with the next
strobe. A reload therefore always starts the datapath afresh, and no symbol
received before it is joined to one received after it.

Configuration stream
--------------------

Packets
~~~~~~~

A request packet starts with a header byte: the command in bits 7:4 and the
number of bytes that follow in bits 3:0.

.. list-table::
   :header-rows: 1

   * - header
     - bytes that follow
     - meaning
   * - ``0x13``
     - address, data[15:8], data[7:0]
     - write
   * - ``0x21``
     - address
     - read
   * - any other
     - as bits 3:0 say
     - unknown command: the bytes are taken and dropped, and ``STATUS``
       bit 2 is set; no response

Each read returns one response packet of four bytes: ``0xA0 | status``,
the address, data[15:8] and data[7:0].

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - data valid
   * - 1
     - live value unavailable: the symbol domain is in reset or not
       configured; data 0
   * - 2
     - address not mapped; data 0

A write to an address that is not writable changes nothing and sets
``STATUS`` bit 3. The management controller shares ``rst_mgmt_n``, so both
ends restart on a packet boundary after that reset.

Flow control
~~~~~~~~~~~~

The endpoint handles one packet at a time. ``cfg_in_ready`` is high while
the endpoint waits for a byte of a packet and low otherwise: after the last
byte of a write until its transfer to the symbol domain is done, after the
last byte of a read until the last byte of its response has been taken,
during a reload, and while the management domain is in reset. Bytes may
arrive in consecutive cycles, and packets may follow one another with no
gap. A response byte stays on ``cfg_out_data`` with ``cfg_out_valid`` high
until ``cfg_out_ready`` takes it.

Registers
~~~~~~~~~

Registers are 16 bits. Seeds and live values of pair A to D use the pair
index ``p`` = 0 to 3 and the tap index ``j`` below ``FFE_TAPS``; other tap
addresses are not mapped.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - address
     - name
     - access
     - fields and reset value
   * - ``0x00``
     - ``CTRL``
     - rw
     - bit 0 adapt FFE, bit 1 adapt postcursor, bit 2 freeze (stops every
       update), bit 3 reload (write 1 to reload; reads 0); reset 0
   * - ``0x01``
     - ``RATE``
     - rw
     - bits 1:0; reset 0 (full)
   * - ``0x02``
     - ``MOD_BOUND``
     - rw
     - bits 4:0, ``B = 80 + value``; reset 0
   * - ``0x03``
     - ``STEP``
     - rw
     - bits 3:0 ``FFE_STEP``, bits 7:4 ``POST_STEP``; reset 0
   * - ``0x10 + 16p + j``
     - FFE seed
     - rw
     - ``c16`` seed; reset 0x4000 (1.0) for ``j`` = 1, else 0
   * - ``0x50 + p``
     - postcursor seed
     - rw
     - ``p12`` seed, bits 11:0, read sign-extended; reset 0
   * - ``0x90 + 16p + j``
     - live FFE tap
     - ro
     - ``c16`` in use by the LMS
   * - ``0xD0 + p``
     - live postcursor
     - ro
     - ``p12``, sign-extended
   * - ``0xD4 + p``
     - ``SQ``
     - ro
     - signal quality of the pair, unsigned (see `Signal quality`_);
       reset 0; from release 1.2
   * - ``0xF0``
     - ``STATUS``
     - ro
     - bit 0 configured, bit 1 symbol domain in reset, bit 2 unknown
       command seen, bit 3 bad write address seen (bits 2 and 3 clear when
       read), bits 15:8 ``FFE_TAPS``

Bits not listed read 0 and are ignored on write. The programmable registers
(``CTRL`` to ``STEP`` and the seeds) live in the management domain. A write
updates the register and, unless the symbol domain is in reset, transfers
it to the symbol domain's copy before the endpoint takes the next byte.
``CTRL``, ``RATE``, ``MOD_BOUND`` and ``STEP`` act as soon as they arrive
there. A change of ``RATE`` in traffic moves the correction lane's
alignment for the symbols in the FFE at that moment, so a change of line
rate is followed by a reload (``CTRL`` bit 3), which restarts the datapath.
Seeds reach the live taps only at the end of a reload.

Transfers and reloads
~~~~~~~~~~~~~~~~~~~~~

Each transfer is one four-phase request and acknowledge between the
domains, which carries an address, 16 bits of data and two flags, first and
last. The holding registers for address and data in both directions have no
reset, so a transfer that a reset cuts either completes with its own data
or does not happen. A live read uses the same handshake and the symbol
domain returns the value it holds in the cycle it takes the request, so a
read that meets an LMS update returns the value before or after it, never
a mix.

A reload transfers every programmable register in address order (``CTRL``,
``RATE``, ``MOD_BOUND``, ``STEP``, the FFE seeds, the postcursor seeds), the
first flagged first and the last flagged last. A ``CTRL`` write with bit 3
sends no transfer of its own, since the reload's first transfer carries
``CTRL``. The first transfer clears
``configured`` and opens the reload. The last sets ``configured`` and loads
the live taps from the seeds, but only if the reload is still open; a
symbol reset closes it. The endpoint starts a reload:

- after ``rst_mgmt_n`` ends,
- when ``CTRL`` bit 3 is written with 1,
- whenever it reads ``configured`` low while the symbol domain is out of
  reset.

A reload starts only between packets and holds ``cfg_in_ready`` low until
its last transfer is acknowledged and ``configured`` has been seen high.

Resets
~~~~~~

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own domain. ``rst_sym_n`` also clears a synchronizer
on ``clk_mgmt`` directly, which holds its output low until the second
``clk_mgmt`` edge after the reset ends. The endpoint reads that output only
through a second two-stage synchronizer, which only ``rst_mgmt_n`` clears,
so no management register sees the reset at a different edge from another.
Even a one-cycle pulse shows in the management domain for at least two
``clk_mgmt`` cycles, from the second or third edge after the reset is
asserted. After its reset the symbol side takes no request until it has
seen the request low, so it never takes one raised before the reset. With
``test_mode`` high the reset synchronizers are bypassed, but the endpoint's
view of ``rst_sym_n`` still comes through both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - ``rst_sym_n`` alone
     - The datapath, its survivor, history and LMS state, ``SQ`` and the
       register copies clear, and ``configured`` falls. The endpoint keeps accepting
       packets: writes update its registers, reads of its own registers
       answer normally and live reads answer status 1. A transfer that was
       waiting is dropped by the endpoint and may still complete on the
       symbol side with its own data. Once the reset has ended the endpoint
       reloads every register before it takes the next packet.
   * - ``rst_mgmt_n`` alone
     - The endpoint's registers return to their reset values,
       ``cfg_in_ready`` and ``cfg_out_valid`` are low, and a response in
       progress is dropped. The datapath keeps running on its copies. A
       transfer in flight completes on the symbol side with its own data or
       not at all. After the reset ends the reset values are reloaded, and
       the datapath restarts.
   * - one-cycle ``rst_sym_n`` in traffic
     - As ``rst_sym_n`` alone. Outputs stop, the endpoint reloads, and the
       datapath restarts at sample 0 with the next strobe after
       ``configured`` rises.
   * - symbol reset during a reload
     - The reload's last transfer finds the reload closed and leaves
       ``configured`` low, so the endpoint reloads again.
   * - access in the first cycle after a reset ends
     - After ``rst_mgmt_n``: ``cfg_in_ready`` stays low until the reload is
       done, and the byte is taken then. After ``rst_sym_n``: the endpoint
       takes the byte at once if it is between packets and no reload has
       started; the reload follows that packet.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - seed write and LMS update
     - Independent registers; the seed reaches the live tap at the next
       reload, and LMS updates are stopped from the first transfer of a
       reload to its last.
   * - live read and LMS update in one cycle
     - The value before the update.
   * - live read of ``SQ`` and a window end
     - The symbol domain takes the request in one cycle and returns the
       value held then. Taken in or before cycle ``c + 5`` of `Signal
       quality`_ it returns the old window, from ``c + 6`` the new one. All
       16 bits load at one edge, so the value is never a mix.
   * - live read of ``SQ`` and a reload
     - A read that arrives while a reload runs waits for it (``cfg_in_ready``
       is low) and answers 0 unless a window has completed since. A read
       taken while ``configured`` is low, such as one in the first cycle
       after ``rst_sym_n`` ends, answers status 1 and data 0.
   * - live read and ``rst_sym_n``
     - Status 0 with the value that the tap held before the reset, if the
       endpoint took the acknowledge at a ``clk_mgmt`` edge before the
       first one at which it sees the reset; otherwise status 1 and data 0.
       A read is never answered from the cleared taps.
   * - write of ``CTRL`` with reload and a pending reload
     - One reload.
   * - write of ``CTRL`` with reload during ``rst_sym_n``
     - The reload runs at once and the reset voids it. The endpoint reloads
       again once the reset has ended.
   * - write of ``CTRL`` or ``STEP`` and an LMS update
     - The update takes ``CTRL`` and ``POST_STEP`` once and ``FFE_STEP`` for
       each tap as it updates it, one a cycle from tap 0, so a new
       ``FFE_STEP`` may reach only the later taps of that update.
   * - back-to-back packets
     - Taken in order with no gap, each after the previous one's transfer
       or response.
   * - unknown command
     - Dropped by its length; framing continues with the next header.
   * - read response under back-pressure
     - Held until taken; the next packet waits.

Test
----

With ``scan_en`` high every clock gate passes the clock and every flop
shifts its chain. Chains 0 to 7 hold the ``clk_sym`` flops and chain 8 the
``clk_mgmt`` flops. No chain ends on a synchronizer's first stage.
``scan_out`` is low in the RTL; the chains are stitched in the layout.
