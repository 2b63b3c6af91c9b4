Interface
=========

The correlator has one core clock (``clk``) for the datapath and the
register file, and one APB clock (``pclk``) for the bus bridge. The two are
asynchronous. Everything below is what you see at the ports, which is all
that you need to drive the block and to check it.

Cycles are counted in ``clk`` unless ``pclk`` is named. "Cycle c" is the
clock period that ends with rising edge c, and a value "in cycle c" is the
one that edge c samples. Registered outputs change just after an edge, so
an output that is "high in cycle c" was set by edge c - 1.

Ports
-----

``TAPS`` is 48. Lanes are fixed at 16, so a pulse takes ``TAPS/16`` beats.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.248 GHz (ASAP7) or 187.2 MHz (IHP).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``smp_first``
     - in
     - 1
     - High in the cycle of beat 0 of a pulse.
   * - ``smp_data``
     - in
     - 256
     - One complex sample per lane. Lane l has I in bits 16l+7 to 16l and
       Q in bits 16l+15 to 16l+8, both 8-bit two's complement. In beat g,
       lane l carries tap 16g + l.
   * - ``west_pol``
     - in
     - 1
     - Pulse polarity, taken with beat 0. A 1 inverts the pulse.
   * - ``west_blk``
     - in
     - 1
     - Block strobe, taken with beat 0. A 1 starts a block at this pulse.
   * - ``east_pol``, ``east_blk``
     - out
     - 1 each
     - ``west_pol`` and ``west_blk`` one cycle later, in every cycle.
   * - ``res_valid``
     - out
     - 1
     - High for one cycle for each result.
   * - ``res_full``
     - out
     - 1
     - The history held five blocks when this result was computed.
   * - ``res_peak``
     - out
     - 8
     - Largest median code.
   * - ``res_peak_tap``
     - out
     - 6
     - Lowest tap whose median equals ``res_peak``.
   * - ``res_first_tap``
     - out
     - 6
     - Lowest tap whose median is at least ``res_peak`` minus ``OFFSET``
       (0 if that is negative).
   * - ``res_first_code``
     - out
     - 8
     - Median code of ``res_first_tap``.
   * - ``pclk``
     - in
     - 1
     - APB clock, 250 MHz (ASAP7) or 50 MHz (IHP).
   * - ``preset_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion.
   * - ``apb_addr``
     - in
     - 8
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB3 controls (PSEL, PENABLE, PWRITE).
   * - ``apb_wdata``
     - in
     - 32
     - Write data.
   * - ``apb_rdata``
     - out
     - 32
     - Read data, valid while ``apb_ready`` is high in a read.
   * - ``apb_ready``
     - out
     - 1
     - PREADY.
   * - ``apb_slverr``
     - out
     - 1
     - PSLVERR, valid while ``apb_ready`` is high.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``. Stitched in the
       layout. In the RTL ``scan_out`` is driven low.

The result fields are registered and keep their value until the next
``res_valid``, and a core reset clears them from cycle f + 3.
``east_pol`` and ``east_blk`` have no reset, so the stream
passes through any reset of the instance.

Pulses and blocks
-----------------

Samples
~~~~~~~

A pulse is three beats on consecutive cycles, and ``smp_first`` marks the
first. ``west_pol`` and ``west_blk`` are read in the same cycle as beat 0
and are ignored in every other cycle. ``smp_data`` is ignored when no pulse
is in progress.

A pulse is accepted if no accepted pulse started in the two cycles before
it. Otherwise it is rejected: the beats on ``smp_data`` in those cycles
still belong to the accepted pulse, the rejected pulse adds nothing, and
``STATUS.rejected`` counts it. A rejected pulse still counts as a pulse of
its block, and its strobe still starts a block. Pulses at three cycles or
more apart are all accepted.

Each lane flips the sample when ``west_pol`` is 1 (at nine bits, so -128
becomes +128), then saturates I and Q to the range -CLIP to +CLIP.

Blocks
~~~~~~

A block starts at a pulse with ``west_blk`` set and ends with its
``BLOCK_LEN``-th pulse, counting accepted and rejected pulses alike. For
every tap the block accumulates the clipped I and Q of its accepted
pulses, in 18 bits signed, with no wrap for CLIP up to 127 and up to 1,024
pulses.

- A strobe before the count is reached drops the partial block, which
  gives no result, and ``STATUS.dropped`` counts it. The strobe's pulse is
  pulse 1 of the new block.
- Pulses after a block's end and before the next strobe are not
  accumulated.
- If a block's last pulse is rejected, the block still ends. The
  correlator then runs a pulse of zero samples, marked as the block's last,
  in the three cycles that follow the beats of the accepted pulse. A pulse
  that starts in those three cycles is rejected.

Results
~~~~~~~

At each block end the correlator computes, per tap, the magnitude of the
sum and its log code, and writes the code into the history, which holds
the last five blocks:

- ``m = (max(|I|, |Q|) + floor(min(|I|, |Q|) / 4)) >> 2``, at most 40,640.
- A magnitude below 16 is its own code. Otherwise, with the leading one of
  m at bit p, the code is (p - 3) x 16 plus bits p-1 to p-4 of m. Codes run
  from 0 to 207 and rise with m.

Each tap's median is the median of its five history codes, with rows not
written since the last clear read as 0. The result then follows from the
48 medians as the port table describes, ties going to the lowest tap.

``res_valid`` is high in cycle c + 14, where c is the cycle of the last
beat of the block's last pulse. When the last pulse was rejected, c is
the cycle of the last beat of the zero pulse. Results are never lost:
every completed block gives one result, also when early pulses bring two
block ends within six cycles of each other.

Registers
---------

The registers are 32-bit words at byte addresses. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``HIST_CLEAR``: write 1 to clear the history, reads 0.
       bit 1 ``FREEZE``: stops the readback copy at a block boundary.
       bit 2 ``COUNT_CLEAR``: write 1 to clear ``STATUS.rejected`` and
       ``STATUS.dropped``, reads 0.
   * - 0x04
     - ``CLIP``
     - RW
     - 127
     - bits 6 to 0: saturation level, 0 to 127.
   * - 0x08
     - ``BLOCK_LEN``
     - RW
     - 1024
     - bits 10 to 0: pulses per block, 8 to 1,024. A write whose bits 10
       to 0 hold any other value ends with ``apb_slverr`` and changes
       nothing.
   * - 0x0C
     - ``OFFSET``
     - RW
     - 0
     - bits 7 to 0: window below the peak for the first tap.
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - bits 2 to 0 ``rows``: blocks held in the history, 0 to 5.
       bits 15 to 8 ``sequence``: blocks taken by the readback copy since
       the core reset, modulo 256.
       bits 23 to 16 ``rejected``: rejected pulses, stops at 255.
       bits 31 to 24 ``dropped``: dropped blocks, stops at 255.
   * - 0x14
     - ``RESULT``
     - RO
     - 0
     - bits 7 to 0 ``peak``, bits 13 to 8 ``peak_tap``,
       bit 15 ``full``, bits 21 to 16 ``first_tap``, bits 31 to 24
       ``first_code``: the latest result, as on the ``res_*`` ports.
   * - 0x20 + 4k
     - ``MEDIANk``
     - RO
     - 0
     - k from 0 to 11. Byte j (bits 8j+7 to 8j) is the median code of tap
       4k + j in the readback copy.

An access to any other address, and a write to ``STATUS``, ``RESULT`` or
``MEDIANk``, ends with ``apb_slverr``, changes nothing, and reads 0.

``RESULT`` is in every level from release 1.4 on. In release 1.2.1 and
earlier, 0x14 is unmapped like 0x18 and 0x1C.

Result register
~~~~~~~~~~~~~~~

A read of ``RESULT`` returns the fields that the result registers behind
the ``res_*`` ports hold in the ``clk`` cycle in which the read is served.
These are the fields of the latest result whose ``res_valid`` was high in
that cycle or before it, so a read served in the cycle of ``res_valid``
already returns the new result. After a core reset ``RESULT`` reads 0
until the first result of a new block. ``FREEZE`` doesn't stop it, ``HIST_CLEAR`` doesn't
change it, and an APB reset only abandons a read in flight. Because you
can't know the cycle in which a read is served, a read that meets a
result returns either that result or the one before it.

Settings and their timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``CLIP`` and ``BLOCK_LEN`` are taken at each block's first pulse, and
``OFFSET`` when each result is computed, so that one block never mixes two
settings. A write whose ``apb_ready`` comes at least 16 ``clk`` cycles
before a block's first beat 0 (counted from the ``pclk`` edge that samples
``apb_ready`` high to the ``clk`` edge that samples beat 0) applies to that
block. A write that comes
closer to a block start applies either to that block or to the next one,
and the order is free. The same holds for ``OFFSET`` against the cycle of
the result.

History clear
~~~~~~~~~~~~~

``HIST_CLEAR`` sets ``rows`` to 0 and makes every row read as 0 in later
medians. A clear that arrives while a block end is passing through the
history and median is held until that block's last group has left the
median, so all 48 medians of one result come from the same history. A
clear therefore applies either before a block's codes are written or
after its medians are taken. A core reset also clears the history.

Readback copy
~~~~~~~~~~~~~

The ``MEDIANk`` registers read a copy of the 48 medians. The copy samples
``FREEZE`` when a block's first group of 16 medians reaches it. If
``FREEZE`` was 0, the copy takes all three groups of that block and
``sequence`` counts up by one, in the cycle when the first group is taken.
If it was 1, the copy keeps the whole previous block. So the copy both
stops and resumes at block boundaries, and while ``FREEZE`` is set the
twelve words all come from the block that ``sequence`` names. Without
``FREEZE`` a series of reads may span a block boundary. The copy takes a
block's medians in cycles c + 8 to c + 10, with c as for ``res_valid``.

APB transfers
-------------

The bridge is an APB3 slave in the ``pclk`` domain. It passes every
transfer to the ``clk`` domain by a four-phase handshake and finishes it
when the answer returns, so every transfer has wait states (about 4 to 6
``pclk`` cycles with ``clk`` faster than ``pclk``). ``apb_ready`` is high
for exactly one cycle per transfer. Transfers are served one at a time, in
order, and a read returns the value in the register at the ``clk`` cycle
when the request is served. A read of ``STATUS`` and a change of its
fields in the same cycle give either value. A write and a block start
meet as described under settings.

Each transfer either takes full effect and ends without ``apb_slverr``, or
takes no effect and ends with ``apb_slverr``.

The ``pclk`` period must be more than twice the ``clk`` period. ``pclk``
may stop while no transfer is open.

Resets
------

Either reset may be shorter than a clock period.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, and for three cycles after it rises, the
correlator ignores pulses, and the stream still passes from west to east.
Take cycle 0 as the cycle in which ``rst_n`` rises, away from a ``clk``
edge: a pulse whose beat 0
is in cycle 3 or later is treated normally, and earlier ones are ignored
(not counted, not rejected). A core reset sets every register to its reset
value, clears the history, the readback copy and the counts, and closes
any open block, so accumulation starts at the next strobe. Take cycle f as
the cycle in which ``rst_n`` falls: a result that is due in cycle f, f + 1 or
f + 2 is still given, and from cycle f + 3 ``res_valid`` stays low until a
result of a new block. A block cut by the reset gives no result.

A transfer whose access phase begins while ``rst_n`` is low ends with
``apb_slverr`` and has no effect. A transfer that is waiting for its
answer when ``rst_n`` falls either was served in the ``clk`` domain before
the reset and ends without ``apb_slverr``, or ends with ``apb_slverr`` and
has no effect. The bridge sees the reset through three ``pclk`` flops, so
the first outcome is possible only for a transfer that ends within four
``pclk`` cycles of the falling edge. Either way a write never takes effect
after the reset: every register reads its reset value once the reset has
ended, until it is written again. A transfer whose setup phase begins at
or after the 8th rising edge of ``pclk`` after ``rst_n`` rises is served
normally. One that begins earlier either is served or ends with
``apb_slverr``.

APB reset
~~~~~~~~~

``apb_ready`` is low from the cycle after the one in which ``preset_n``
falls and while ``preset_n`` is low, and the core keeps running with its
registers unchanged. A transfer that is open when ``preset_n``
falls is abandoned, and a write among them may or may not take effect. Take ``pclk``
cycle 0 as the cycle in which ``preset_n`` rises: a transfer whose access
phase is in cycle 2 or later, or began in cycle 0 or 1, is served, and one that was already waiting is
served from then on.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, and both clocks run at
100 MHz (ASAP7) or 25 MHz (IHP). A capture cycle at the same clocks has
``scan_mode`` at 1 and ``scan_en`` at 0. ``scan_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``preset_n`` drive the resets directly,
and ``scan_en`` opens every clock gate. Chains 0 to 7 hold the ``clk``
flops and chain 8 the ``pclk`` flops. ASAP7's scan flop has only an
inverting output, so a chain can pass a bit inverted, and the layout's
chain list states the parity of each chain.

Instances in a row
------------------

Instances abut west to east, each ``east_*`` pair driving the next
``west_*`` pair. Each instance delays the stream by one cycle, so instance
k of a row must receive its samples k cycles after instance 0.
