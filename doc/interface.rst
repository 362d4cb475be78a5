Tomtit-TICAL interface
======================

Tomtit-TICAL takes the raw samples of one digitizer channel from two ADC half-banks, aligns them into
``core_clk``, trims each lane's offset and gain, removes the sampling skew between lanes and emits one
corrected vector of eight samples per core cycle. Firmware reaches the coefficient store and the
capture buffer through an APB3 port. This document gives everything that can be seen at the ports
and registers, so that a testbench can be written from it.

A *vector* is the eight samples of one core cycle, lane 0 first in time. Half-bank A carries lanes
0 to 3 and half-bank B lanes 4 to 7. Samples are 12-bit two's complement. The parameter ``TAPS``
(3 to 5, default 3, chosen from the first synthesis as the plan describes) sets the number of
skew-correction taps per lane.

Ports
-----

===================== ===== ======= ============ ============================================================
Port                  Dir   Width   Clock        Function
===================== ===== ======= ============ ============================================================
``adc_clk_a``         in    1       clock        forwarded clock of half-bank A, 1.00 GHz, any phase
``adc_a_data``        in    48      adc_clk_a    lane ``i`` in bits ``12i+11:12i`` (lanes 0 to 3)
``adc_a_frame``       in    1       adc_clk_a    frame marker of half-bank A
``adc_clk_b``         in    1       clock        forwarded clock of half-bank B, 1.00 GHz, any phase
``adc_b_data``        in    48      adc_clk_b    lane ``4+i`` in bits ``12i+11:12i`` (lanes 4 to 7)
``adc_b_frame``       in    1       adc_clk_b    frame marker of half-bank B
``core_clk``          in    1       clock        1.00 GHz core clock
``rst_n``             in    1       async        channel reset, active low
``acq_run``           in    1       core_clk     1 runs the channel, 0 stops it
``out_data``          out   96      core_clk     corrected lane ``m`` in bits ``12m+11:12m``
``out_valid``         out   1       core_clk     ``out_data`` holds a corrected vector
``pclk``              in    1       clock        100 MHz APB clock
``presetn``           in    1       async        APB reset, active low
``psel``              in    1       pclk         APB3
``penable``           in    1       pclk         APB3
``pwrite``            in    1       pclk         APB3
``paddr``             in    12      pclk         APB3 byte address
``pwdata``            in    32      pclk         APB3
``prdata``            out   32      pclk         APB3
``pready``            out   1       pclk         APB3
``pslverr``           out   1       pclk         APB3
``test_mode``         in    1       static       1 in scan modes: clock gates open, reset synchronizers bypassed
``scan_en``           in    1       static       1 shifts the scan chains
``scan_in``           in    N       chain clock  scan chain inputs
``scan_out``          out   N       chain clock  scan chain outputs
===================== ===== ======= ============ ============================================================

The number of chains ``N`` is given in the plan. In functional use ``test_mode`` and ``scan_en``
are held low and ``scan_out`` carries no meaning.

Data path
---------

Input and alignment
~~~~~~~~~~~~~~~~~~~

Each half-bank presents four samples and its frame marker on every rising edge of its own clock,
whether or not the channel runs. Both half-banks assert the frame marker on the same vector index.
The marker period must be at least 4 vectors, and it need not be constant.

When the channel starts, both FIFO read sides begin reading at once, ``READ_OFFSET`` entries behind
the newest vector that each side can see. The alignment logic then watches both marker streams. A
marker on one side is paired with a marker on the other side in the same cycle or in the next
cycle. The half-bank whose marker came first is delayed by one cycle from then on, and the pair's
vector is the alignment vector. A marker that finds no partner within one cycle is discarded, so a
start that falls between the two markers of one frame simply pairs the next frame. The channel is
then *locked* until it stops.

The half-banks are accepted when their markers reach the read side at most one core cycle apart.
This holds when the two half-banks present the same vector within 0.5 ns of each other, whatever the
phase of either forwarded clock.

Valid vectors
~~~~~~~~~~~~~

The alignment vector itself is never valid: it is only a tap input for the first valid vector. The
vector after it is the first valid vector, and every later vector is valid until the channel stops.
The FIFOs are read without a gap while the channel runs, so the vectors on either side of the valid
stream are real samples and are used as tap inputs. After ``acq_run`` is sampled low, the vector
being aligned in that cycle and every later one is not valid, and ``out_valid`` is low from the
eighth ``core_clk`` edge after the one that samples ``acq_run`` low. ``out_valid`` is high for consecutive vectors with no gap
from the first valid vector to the last.

Trim
~~~~

Each lane ``m`` has a signed 12-bit offset and an unsigned 12-bit gain (2048 is unity). For an input
sample ``x`` the trimmed sample is::

    t = sat12( ((x - offset) * gain + 1024) >> 11 )

The difference is formed at 13 bits, the product is a signed 26-bit value, ``>>`` is an arithmetic
shift and ``sat12`` clips to -2048 and 2047. For example ``x = 2047``, ``offset = -3``,
``gain = 2048`` gives ``sat12(2050) = 2047``, and ``gain = 4095`` gives 2047 as well.

Skew correction
~~~~~~~~~~~~~~~

Number the trimmed samples of the stream ``t[n]``, with ``n = 8k + m`` for lane ``m`` of vector
``k``. Lane 0 is the reference and passes unchanged, ``y[8k] = t[8k]``. Each other lane uses the tap
offsets ``d = (-1, +1, -2, +2, -3)``, of which the first ``TAPS`` are used::

    y[8k+m] = sat12( t[8k+m] + ((sum over j of c[m][j] * t[8k+m+d_j]) + 2^(F-1)) >> F )

``F`` is 15 for ``TAPS`` up to 4 (coefficients signed Q0.15, 16 bits) and 11 for ``TAPS`` 5
(signed Q0.11, 12 bits, so that seven lanes of five taps still fit one 64-bit word each). An index
``8k+m+d`` outside vector ``k`` reaches into vector ``k-1`` or ``k+1``. At ``TAPS`` 3 output lane 1
uses lane 7 of the previous vector and output lane 7 uses lane 0 of the next one. At ``TAPS`` 4
output lane 6 also uses lane 0 of the next vector and lane 7 also lane 1.

Latency
~~~~~~~

The latency of a sample is counted from the ``adc_clk_a`` or ``adc_clk_b`` edge at which the block
captures it to the ``core_clk`` edge that launches its corrected value on ``out_data``, rounded up to
whole core periods. It is 11 to 13 cycles at ``READ_OFFSET`` 0 and grows by one per offset step, so
the cap of 2 keeps every sample at 15 cycles or less. Throughput is eight samples per cycle with no
gap while the channel runs.

Coefficient sets
----------------

The coefficient macro holds 256 words of 64 bits. Set ``s`` (0 to 23) occupies words ``10s`` to
``10s+9``:

=========== ====================================================================================================
Word        Contents
=========== ====================================================================================================
``10s+0``   bits 63:0 of the trim block
``10s+1``   bits 127:64 of the trim block
``10s+2``   bits 191:128 of the trim block
``10s+2+m`` taps of lane ``m`` (1 to 7): tap ``j`` in bits ``16j+15:16j`` (``TAPS`` up to 4) or ``12j+11:12j`` (``TAPS`` 5)
=========== ====================================================================================================

In the 192-bit trim block lane ``m`` has its offset in bits ``24m+11:24m`` and its gain in bits
``24m+23:24m+12``. Words 240 to 255 are free for firmware.

A load (``COMMAND.LOAD``) reads the ten words of the chosen set into a pending bank, one word per
cycle, within 16 core cycles of the command reaching the core. The pending set then becomes active
as follows.

- With the channel stopped the set is active at once: ``STATUS.ACTIVE_SET`` shows it and every
  vector of the next run uses it.
- With the channel running the swap takes place at vector ``V``, the first valid vector that
  carries a frame marker after the pending bank is full. Every sample of vector ``V`` and later is
  trimmed with the new offsets and gains, and every output vector from ``V`` on uses the new taps.

Because taps reach across vectors, outputs ``V-1`` and ``V`` are transitional: output ``V-1`` lane 7
(and lane 6 at ``TAPS`` 4 and 5) applies old taps to samples of ``V`` trimmed with the new set, and
output ``V`` lane 1 (and lane 2 at ``TAPS`` 5) applies new taps to samples of ``V-1`` trimmed with the
old set. That is two mixed products at ``TAPS`` 3, four at ``TAPS`` 4 and six at ``TAPS`` 5. The rule above is exact for every sample, and the reference model applies it the same way.

After ``rst_n`` the active set is the identity (every offset 0, every gain 2048, every tap 0),
reported as set 31.

Capture buffer
--------------

Six 256x32 macros hold 512 raw vectors of 96 bits (lane ``m`` in bits ``12m+11:12m``, before trim).
``COMMAND.ARM`` clears ``CAP_DONE`` and the write index, and capture then writes each valid vector
in order from the next valid vector on, until 512 are written, when ``CAP_DONE`` is set and
``CAP_ARMED`` clears. Armed while the channel is stopped, capture writes nothing until the channel
runs. If the channel stops in mid-capture, capture resumes with the next valid vector of the next
run. ``COMMAND.DISARM`` stops capture and keeps what has been written. Capture takes each valid
vector from the aligned vector register six ``core_clk`` edges before ``out_data`` launches it, so a
vector captured just before ``rst_n`` may never leave on ``out_data``.

Firmware reads vector ``v`` as three words (word ``w`` is bits ``32w+31:32w``) through ``CAP_ADDR``
and ``CAP_DATA``. Each read of ``CAP_DATA`` advances ``CAP_ADDR`` by one word, and after word 2 to
word 0 of the next vector, so 1,536 reads return the whole buffer in order.

Registers
---------

All registers are 32 bits wide at word addresses. The identification register is answered in the
``pclk`` domain, with one wait state. Every other register lives in the core and is reached through
a handshake into ``core_clk``, so an access to it holds ``pready`` low for at most five wait states
until the core answers. Unused bits read 0 and writes to them are ignored.

This is version 2 of the register map, reported in ``ID``. Version 1 (release 1.1) has no
over-range flags, so there ``STATUS`` bits 7:6 read 0 and a ``COMMAND`` write of 0x20 ends with
``pslverr``. Firmware can read the version to learn which map it faces.

========= =============== ====== =====================================================================
Address   Name            Access Fields
========= =============== ====== =====================================================================
0x000     ``ID``          RO     [31:16] 0x71CA, [15:8] version 2, [7:0] ``TAPS``
0x004     ``CONFIG``      RW     [1:0] ``READ_OFFSET`` (0 to 2), reset 0
0x008     ``STATUS``      RO     see below
0x00C     ``COMMAND``     WO     see below; reads return 0
0x010     ``COEF_ADDR``   RW     [7:0] word address in the coefficient macro, reset 0
0x014     ``COEF_LO``     RW     write: stage bits 31:0; read: read the word at ``COEF_ADDR``, return bits 31:0
0x018     ``COEF_HI``     RW     write: write the staged word at ``COEF_ADDR``; read: bits 63:32 of the last read; both advance ``COEF_ADDR``
0x01C     ``CAP_ADDR``    RW     [8:0] vector, [17:16] word (0 to 2; at 3 a ``CAP_DATA`` read returns 0 and moves to word 0 of the next vector), reset 0
0x020     ``CAP_DATA``    RO     captured word at ``CAP_ADDR``, then ``CAP_ADDR`` advances
========= =============== ====== =====================================================================

``STATUS`` fields (reset value in brackets):

====== ===================== ====================================================================================
Bits   Field                 Meaning
====== ===================== ====================================================================================
0      ``RUNNING``           the channel is started, aligning, locked or draining [0]
1      ``LOCKED``            the half-banks are paired, from the pairing until ``acq_run`` is sampled low [0]
2      ``SLIP``              sticky: a FIFO read distance left its window while locked [0]
3      ``LOAD_BUSY``         a load or its swap is in progress [0]
4      ``CAP_ARMED``         capture is armed and not done [0]
5      ``CAP_DONE``          512 vectors have been captured since the last arm [0]
6      ``TRIM_OVER_RANGE``   sticky: a trimmed sample of a valid vector was -2048 or 2047 [0]
7      ``OUT_OVER_RANGE``    sticky: a lane of ``out_data`` was -2048 or 2047 while ``out_valid`` was high [0]
12:8   ``ACTIVE_SET``        set in use; 31 is the identity after reset [31]
====== ===================== ====================================================================================

``COMMAND`` fields; a write must set exactly one of bits 5:0:

====== ===================== ====================================================================================
Bits   Field                 Action
====== ===================== ====================================================================================
0      ``LOAD``              load the set in bits 12:8
1      ``ARM``               arm capture from the next valid vector
2      ``DISARM``            stop capture
3      ``CLEAR_SLIP``        clear ``STATUS.SLIP``
4      ``STANDBY``           enter standby
5      ``CLEAR_OVER_RANGE``  clear ``STATUS.TRIM_OVER_RANGE`` and ``STATUS.OUT_OVER_RANGE``
====== ===================== ====================================================================================

Errors
~~~~~~

An access ends with ``pslverr`` high and changes nothing in these cases (read data is then 0):

- an address that is not in the table, or with ``paddr[1:0]`` not zero
- a write to ``ID``, ``STATUS`` or ``CAP_DATA``
- a write to ``CONFIG`` while ``STATUS.RUNNING`` is 1, or with ``READ_OFFSET`` 3
- a ``COMMAND`` write that sets none or more than one of bits 5:0 (0x20 is accepted, 0x21 is not)
- ``LOAD`` while ``LOAD_BUSY`` is 1, or with a set above 23
- ``STANDBY`` while ``RUNNING`` or ``LOAD_BUSY`` is 1
- a read of ``CAP_DATA`` while ``CAP_ARMED`` is 1
- any access other than to ``ID`` while the core is in reset or in standby

Clocking, reset and standby
---------------------------

The four clocks are unrelated. Each reset is asserted at once, wherever it is seen, and released
synchronously in each clock domain.

``rst_n`` resets the channel: sequencer, alignment, loader, capture state, standby and the core side
of the register port. It has no minimum width: a pulse of any width resets the channel as a long
one does, and ``pclk`` sees it too. The channel stops at once and ``out_valid`` is low from the
first ``core_clk`` edge in reset. A ``pclk`` access that is waiting for the core when ``rst_n`` is
asserted ends with ``pslverr`` within three ``pclk`` cycles, and core registers answer with
``pslverr`` after one wait state until the core is out of reset and the ``pclk`` side has seen it,
for at most four ``pclk`` cycles after ``rst_n`` rises, or after ``presetn`` rises where ``presetn``
is asserted within those four cycles. ``COEF_ADDR``, the staged coefficient word,
the word that a ``COEF_HI`` read returns and ``CAP_ADDR`` return to 0, as under ``presetn``, and
``CONFIG`` keeps its value. The pending coefficient bank returns to the identity, and the memories
keep their contents.

The core leaves reset on the second ``core_clk`` edge after ``rst_n`` rises. A start then also waits
until the write pointers of both half-banks are seen to move, so with ``acq_run`` held high
``STATUS.RUNNING`` reads 1 from the sixth ``core_clk`` edge after ``rst_n`` rises, or from the
seventh where a pointer synchronizer resolves late, and the channel starts on the edge after.

``presetn`` resets the ``pclk`` side of the register port and, through its own synchronizer in
``core_clk``, the core side of the handshake and the registers ``CONFIG``, ``COEF_ADDR``, the
staged coefficient word, the word that a ``COEF_HI`` read returns and ``CAP_ADDR``. The channel, a load in progress and capture are not
affected, and a running channel keeps the ``READ_OFFSET`` that it took at its start.

After either reset both ends of the handshake start from the same state, so no transfer is replayed
or invented. An access may start in the first ``pclk`` cycle after ``presetn`` is released and is
answered normally once the core side is out of reset.

``STANDBY`` closes every clock region of the core, the control region included. Only ``rst_n`` ends
standby. While in standby ``acq_run`` is ignored and every access other than to ``ID`` ends with
``pslverr`` after one wait state.

Settings and runs
~~~~~~~~~~~~~~~~~

``CONFIG`` is held in the core and may be written only while the channel is stopped. The channel
copies ``READ_OFFSET`` once at its start, so a setting can never change under a running channel and
both half-banks use the same value.

``acq_run`` is registered on ``core_clk``. The channel starts in the cycle after it is first
sampled high and stops when it is sampled low. After ``rst_n`` the start waits for the core and the
write pointers as described in section Clocking, reset and standby. A stop drains the pipeline, after
which the data path's clock regions close. Up to and including the ninth ``core_clk`` edge after the
one that samples ``acq_run`` low, ``out_data`` carries the corrected vectors that follow the last valid
one, and it then holds the last of them until the channel starts again or ``rst_n`` is asserted.
``STATUS.RUNNING`` stays 1 until the regions have closed, at the ninth ``core_clk`` edge after the one
that samples ``acq_run`` low.

Slip monitor
~~~~~~~~~~~~

When the channel locks, each read side records the distance ``D`` between its synchronized write
pointer and its read pointer. While locked, a distance outside ``D-1`` to ``D+1`` sets
``STATUS.SLIP``. Near the capture window of the pointer synchronizer the distance can alternate
between ``D`` and ``D+1`` in a quiet run, which is why the window is three entries wide.

Over-range flags
~~~~~~~~~~~~~~~~

Two sticky bits in ``STATUS`` tell firmware that the channel has reached full scale.
``TRIM_OVER_RANGE`` is set by a trimmed sample of -2048 or 2047 in a valid vector, and
``OUT_OVER_RANGE`` by a lane of ``out_data`` at -2048 or 2047 while ``out_valid`` is high. Only the
12-bit value counts, so a sample that lands on 2047 without clipping sets the flag as well. Only
valid vectors count, so the vectors before lock, the alignment vector and the drain after a stop
never set either flag. The two flags can differ, because skew correction can pull a sample off full
scale or push one onto it. For example a trimmed 2047 in lane 7 sets ``TRIM_OVER_RANGE``, but a
negative tap on lane 0 of the next vector can bring output lane 7 down to 1997, which leaves
``OUT_OVER_RANGE`` clear.

A full-scale sample sets its flag at a fixed ``core_clk`` edge, called its set edge here, which is
counted from the edge ``F`` that launches the sample's vector on ``out_data`` with ``out_valid``
high. The flag reads 1 in the core from the set edge on.

=================== ======================================================= ==========
Flag                Sample                                                  Set edge
=================== ======================================================= ==========
``OUT_OVER_RANGE``  a lane at full scale in the vector launched at ``F``    ``F+2``
``TRIM_OVER_RANGE`` a trimmed sample at full scale in that vector           ``F-2``
=================== ======================================================= ==========

``TRIM_OVER_RANGE`` is set before the vector leaves the block because the trim output is four
stages ahead of ``out_data``.

``COMMAND.CLEAR_OVER_RANGE`` clears both flags. The core executes the write in one cycle, and the
clear takes effect at the ``core_clk`` edge ``C`` that ends it. A set and a clear at the same edge
leave the flag set. So ``OUT_OVER_RANGE`` stays clear for vectors launched up to edge ``C-3`` and
is set again by one launched at ``C-2`` or later, and ``TRIM_OVER_RANGE`` stays clear for vectors
launched up to ``C+1`` and is set again by one launched at ``C+2`` or later.

Edge ``C`` cannot be seen at the ports, but it lies after the ``pclk`` edge that samples the write's
access phase (``psel`` and ``penable`` high) and before the ``pclk`` edge that samples ``pready``
high. A ``STATUS`` read takes its value at a ``core_clk`` edge inside the same two ``pclk`` edges of
its own transfer, and it sees every set made at an earlier edge. A testbench can therefore count a
sample whose set edge is at or before the first of these ``pclk`` edges as cleared, one whose set
edge is at or after the second as setting the flag again, and accept either value for a sample in
between.

``rst_n`` clears both flags and ``presetn`` leaves them as they are, as with ``SLIP``. After
``rst_n`` both flags stay 0 until a full-scale sample of a valid vector, even when the channel was
at full scale as the reset came. Standby leaves the flags as they are, but only ``rst_n`` ends
standby, so firmware must read them before it writes ``STANDBY``. A stopped channel never sets
either flag.

Requests that meet
------------------

========================================================== ==================================================
Requests                                                   Outcome
========================================================== ==================================================
APB access to the coefficient macro during a load          the access waits until the load has read its ten words
``LOAD`` and an APB macro access                           cannot meet: both arrive through the one handshake
APB read of ``CAP_DATA`` while capture is armed            ``pslverr``, ``CAP_ADDR`` unchanged
``ARM`` while capture is armed                             capture restarts at index 0
``acq_run`` rises while a load reads its words               the start waits until the ten words are read
``acq_run`` falls while a swap is pending                  the swap is made at the stop: ``ACTIVE_SET`` shows the new set and ``LOAD_BUSY`` clears before ``RUNNING`` reads 0, the vectors of the drain keep the old set, and the next run uses the new set from its first vector
``acq_run`` falls during a load                            the load completes, and the set is used from the next run
``acq_run`` falls during capture                           capture pauses until the next valid vector
``acq_run`` rises while the channel drains                 the drain completes, and the channel starts as if ``acq_run`` had first been sampled high on the ninth edge after the one that sampled it low; a rise that is low again at that ninth edge is ignored
``rst_n`` during a load or capture                         both end; the pending bank returns to the identity
``presetn`` during a load, capture or run                  not affected
``rst_n`` or ``presetn`` during an APB access              the access ends with ``pslverr`` (``rst_n``) or is dropped (``presetn``); it may or may not have taken effect, and nothing is carried out after the reset
access in the first ``pclk`` cycle after ``presetn``       served normally
access in the first ``pclk`` cycle after ``rst_n``         ``pslverr`` until the ``pclk`` side has seen the core out of reset, for at most four ``pclk`` cycles after ``rst_n`` rises, or after ``presetn`` rises where ``presetn`` is asserted within those four cycles
``acq_run`` high in the first cycle after ``rst_n``        ``STATUS.RUNNING`` reads 1 from the sixth or seventh ``core_clk`` edge after ``rst_n`` rises, once both write pointers are seen to move
``CONFIG`` write in the cycle in which the channel starts   ``pslverr``, because the start has already copied ``READ_OFFSET``
``STANDBY`` written as ``acq_run`` is first sampled high     either ``STANDBY`` ends with ``pslverr`` and the channel starts, or ``STANDBY`` is accepted and the channel does not start
``CLEAR_OVER_RANGE`` and a flag set at the same edge       the flag stays set
========================================================== ==================================================
