Tomtit-TICAL design plan
========================

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Eight sub-ADCs in two half-banks each deliver one sample per 1 GHz cycle. The block moves both
half-banks into ``core_clk``, lines them up on their frame markers, trims each lane's offset and
gain, removes the sampling skew with a polyphase matrix and emits one corrected vector of eight
samples per core cycle. The chip carries four of these blocks, one per channel.

Firmware reaches two memories over APB. The coefficient store holds 24 calibration sets, and the
capture buffer keeps 512 raw vectors that firmware reads back for its background gain and skew
estimation. The block is built flat as one level named ``tical`` in the ASAP7 PDK at 1.0 GHz, with
about 50,000 placed instances and nine SRAM macros.

What is seen at the ports and registers is defined in the specification (Tomtit-TICAL interface),
and where this plan and the specification differ, the specification holds.

Data path
---------

A vector is the eight samples of one core cycle, lane 0 first in time. Half-bank A carries lanes 0
to 3, half-bank B lanes 4 to 7, and lane 0 is the reference lane. Every stage below moves one whole
vector per cycle. Throughput is therefore eight samples per cycle, with no stall anywhere in the
path.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 50 25 12

   * - Stage
     - Unit
     - Cycles
   * - ADC input register to FIFO write (adc clock)
     - ``tical_adc_port``
     - 1
   * - FIFO residence, write edge to read edge, at offset 0
     - 64x64 two-clock register file
     - 2 or 3
   * - FIFO read data registered into the aligned vector
     - ``tical_align``
     - 1
   * - Alignment hold, earlier half-bank only
     - ``tical_align``
     - 0 or 1
   * - Offset subtract, 13x13 gain multiply in two stages, round and saturate
     - ``tical_trim``
     - 3
   * - Look-ahead register for the next vector
     - ``tical_skew``
     - 1
   * - Tap multiplies in two stages, then sum, round and saturate into the output register
     - ``tical_skew_lane``
     - 3
   * - Total at ``READ_OFFSET`` 0, ADC input edge to ``out_data`` launch
     -
     - 11 to 13

Latency budget
~~~~~~~~~~~~~~

Latency is counted as the specification defines it (Tomtit-TICAL interface, section Latency). The
fixed stages add up to 1 + 1 + 3 + 1 + 3 = 9 cycles. The FIFO adds 2 or 3 depending on the phase of
the adc clock against ``core_clk``, and the half-bank whose marker arrives first is held one more
cycle. A sample sees 11 cycles at best and 13 at worst. Each step of ``READ_OFFSET`` adds one cycle
of FIFO residence. With the specification's limit of 15 cycles, the offset is capped at 2, which
puts the worst case at 13 + 2 = 15. There is no spare cycle at the cap, which is why every bench run
checks the latency of every sample and not only the mean.

Alignment
~~~~~~~~~

Each half-bank writes its FIFO on every adc edge, whether or not the channel runs, with four samples
and the frame marker in 49 of the 64 bits. The write pointer crosses into ``core_clk`` in Gray code
through a two-flop synchronizer. The synchronizers sit in R0 to avoid a stale pointer after a long
idle time, because R0 stays clocked while the channel is stopped. They have no reset, so after
``rst_n`` the sequencer compares their pointers only from the sixth ``core_clk`` edge after the
rise, once both stages hold samples taken after each writer's own reset, and a start waits until
both pointers have been seen to move.

At start both read sides begin reading at once, ``READ_OFFSET`` entries behind the newest entry each
can see, and advance one entry per cycle from then on. The alignment logic compares the two marker
streams while both sides run. A marker is paired only with a marker on the other side in the same or
the next cycle, and a marker without a partner in that window is discarded. The side whose marker
came first is then held one cycle for the rest of the run. Because both clocks come from the same
PLL, the read distance stays fixed. The specification requires a marker period of at least 4
vectors, which keeps the markers of two frames out of one pairing window.

The slip monitor records each side's distance ``D`` at lock and flags a slip only outside ``D-1`` to
``D+1``. The wider window is needed because the synchronized pointer can land one cycle early or
late when the two clock edges nearly coincide.

The vector of the matched pair (the alignment vector) and the vectors after the last valid one are
real samples. They are never valid outputs, but they feed the taps of the first and last valid
vectors, which makes those two outputs as exact as any other.

Trim
~~~~

Each lane subtracts its offset at 13 bits, multiplies by the zero-extended 12-bit gain as a 13x13
signed product, adds 1024, shifts right by 11 and saturates to 12 bits. The multiply is split over
two stages. Full scale with a negative offset (``x = 2047``, ``offset = -3``) needs the 13th bit,
which is why the difference is not kept at 12 bits.

Skew correction
~~~~~~~~~~~~~~~

Each of the seven non-reference lanes adds ``TAPS`` weighted samples of its neighbours to its own
sample, with tap offsets taken in the order -1, +1, -2, +2, -3. Lane 0 is only delayed to line up.
That makes 7 x ``TAPS`` multipliers of 12 x 16 bits (28 at ``TAPS`` 4), and every trimmed sample
feeds up to four of them in other lanes.

Taps that fall outside the current vector reach into the previous or the next one, and the matrix
works on three vectors at once. The look-ahead register holds the current vector while the next one
sits in the trim output register. The forward buses run from that trim output register straight into
the first multiply stage of the receiving lane, and we budget about 200 ps of buffered wire for them
inside that stage's 800 ps or so. The backward buses come from a copy of lane 7 (and lane 6 at
``TAPS`` 5) registered in the receiving band.

.. list-table:: Wrap buses between vectors
   :header-rows: 1
   :widths: 10 45 45

   * - ``TAPS``
     - From the next vector
     - From the previous vector
   * - 3
     - lane 0 to lane 7
     - lane 7 to lane 1
   * - 4
     - lane 0 to lanes 6 and 7, lane 1 to lane 7
     - lane 7 to lane 1
   * - 5
     - as for ``TAPS`` 4
     - lanes 6 and 7 to lane 1, lane 7 to lane 2

Coefficients are signed Q0.15 at 16 bits for ``TAPS`` up to 4. At ``TAPS`` 5 they drop to Q0.11 at
12 bits, so that one lane's taps still fit one 64-bit word and the store still holds 24 sets.
``TAPS`` is a parameter of the top, and the model, bench and documents take it as a parameter.

Coefficient store and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A set is ten 64-bit words, three of trim (eight offsets and gains) and seven of taps. A load reads
the ten words into a pending bank, one per cycle. The swap to the active bank is defined per sample.
A flag travels with vector ``V``, and each bank copy is made at the stage that uses it (offset at
trim stage 1, gain at the multiply, taps at the look-ahead register). With the channel stopped the
copy happens at once.

The capture buffer is two banks of three 256x32 macros, 96 bits wide and 512 vectors deep. Capture
writes one raw aligned vector per valid vector, which keeps a stop in mid-capture from leaving a gap
or a duplicate in the buffer.

Units and regions
-----------------

Every module sits in its own file under ``rtl/``. SRAMs, clock gates and synchronizers are used only
through wrappers.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Clock
     - Contents
   * - ``tical``
     - all
     - top level, six region gates, reset synchronizers
   * - ``tical_adc_port``
     - ``adc_clk_a`` or ``adc_clk_b``
     - input register, FIFO write side, Gray write pointer (one per half-bank)
   * - ``tical_align``
     - R1
     - FIFO read pointers, read data register, marker pairing, hold register
   * - ``tical_trim``
     - R1
     - valid and swap flags, eight ``tical_trim_lane``
   * - ``tical_trim_lane``
     - R1
     - offset and gain banks, offset subtract, gain multiply, round and saturate for one lane
   * - ``tical_skew``
     - R2 and R3
     - look-ahead register, wrap buses, reference delay, seven ``tical_skew_lane``
   * - ``tical_skew_lane``
     - R2 or R3
     - tap bank, tap multiplies, sum, round, saturate, output register
   * - ``tical_booth_product``
     - R1, R2 or R3
     - radix-4 Booth partial products of one multiply, used by both lane kinds
   * - ``tical_carry_save``
     - R1, R2 or R3
     - carry-save reduction of partial-product rows to a sum and carry pair
   * - ``tical_coef``
     - R5
     - coefficient macro, loader, pending bank
   * - ``tical_capture``
     - R4
     - six capture macros, write index, armed and done flags
   * - ``tical_ctrl``
     - R0
     - ``acq_run`` register, sequencer, region enables, standby, slip monitor, ``out_valid``, swap
       scheduling
   * - ``tical_apb_pclk``
     - ``pclk``
     - APB3 slave, ``ID``, request toggle, error rules, core reset and standby tracking
   * - ``tical_apb_core``
     - R0
     - core side of the handshake, core-side registers, access sequencing
   * - ``tical_clock_gate``
     - wrapper
     - ``ICGx2_ASAP7_75t_L``
   * - ``tical_reset_sync``
     - wrapper
     - two asynchronous-set flops, bypassed by ``test_mode``
   * - ``tical_sync``
     - wrapper
     - two-flop synchronizer
   * - ``tical_fifo_mem``, ``tical_coef_mem``, ``tical_capture_mem``
     - wrappers
     - the three macro types

Every ``core_clk`` sink sits behind one of six region gates. A region closes only when nothing in it
can change.

.. list-table:: Clock regions
   :header-rows: 1
   :widths: 14 46 40

   * - Region
     - Contents
     - Closed when
   * - R0 control
     - ``acq_run`` register, sequencer, enable registers, write-pointer synchronizers, slip monitor,
       core side of the register port, status, ``out_valid``
     - in standby only, which firmware enters by command and only ``rst_n`` ends
   * - R1 front
     - FIFO read ports and pointers, alignment, trim
     - the channel has stopped and drained
   * - R2 matrix north
     - lanes 0 to 3 of the matrix and their output registers
     - as R1
   * - R3 matrix south
     - lanes 4 to 7 and the reference delay
     - as R1
   * - R4 capture
     - capture pipeline and the six capture macros
     - not capturing (armed and not done) and no APB capture access in flight
   * - R5 coefficients
     - coefficient macro, loader, pending bank
     - no load running and no APB access to the macro pending

Each gate's enable is its enable register ORed with the core reset, which asserts without a clock.
All six regions therefore clock through a reset and its release, and no region can shut itself off
for good. The enable registers reset to R0 open and the rest closed. A request that sets an enable
register at edge ``e`` gives the region its first edge at ``e+1``, because the gate latches its
enable while the clock is low. Because ``out_valid`` sits in R0 and falls before R2 and R3 close, a
closed region never leaves a stale valid at the port.

Memories
--------

All nine macros are used through wrappers. Their pins lie on one edge, on M4, and they block M1 to
M4. The Liberty views are typical only (218 ps clock to output, 50 ps setup). Sign-off derates them
by 10%, and every figure that rests on them is an estimate. We keep our own simulation model of the
register file in ``macros/`` because the shipped one has the wrong ports.

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 20 7 14 12 29

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Clocks
   * - Half-bank FIFO
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468.2
     - write ``adc_clk_a`` or ``adc_clk_b``, read ``core_clk`` (R1)
   * - Coefficient store
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - 702.2
     - ``core_clk`` (R5)
   * - Capture buffer
     - ``fakeram7_256x32``
     - 6
     - 8.36 x 42.0
     - 2,106.7
     - ``core_clk`` (R4)
   * - Total
     -
     - 9
     -
     - 3,277.1
     -

Clocks, resets and modes
------------------------

The four clocks are mutually asynchronous. The adc clocks cross into ``core_clk`` only through the
FIFOs and their pointer synchronizers, and ``pclk`` crosses only through the register port's
synchronizers and toggle handshake. Setup uncertainty is 30 ps (300 ps on ``pclk``) and hold
uncertainty 8 ps in every mode.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 12 30 36

   * - Clock
     - Period
     - Source and pin
     - Sinks
   * - ``core_clk``
     - 1.00 ns
     - sample PLL divided by 8, south edge, middle
     - about 95% of the registers, seven macros, both FIFO read ports
   * - ``adc_clk_a``, ``adc_clk_b``
     - 1.00 ns
     - forwarded by each half-bank, west edge, phase unknown
     - input registers, write pointer, FIFO write port
   * - ``pclk``
     - 10.0 ns
     - fabric, north edge
     - APB side of the register port

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Reference
   * - ``adc_a_*``, ``adc_b_*``
     - 400 ps input
     - own forwarded clock at the pin
   * - ``acq_run``
     - 450 ps input
     - mean ``core_clk`` arrival at the registers
   * - ``out_data``, ``out_valid``
     - 500 ps output
     - mean ``core_clk`` arrival at the registers
   * - APB
     - 4.5 ns each way
     - mean ``pclk`` arrival at the registers

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. Sign-off also holds
the registers on port paths within 30 ps of the mean arrival. The input and output registers of R0,
R2 and R3 must therefore be placed where the tree meets its common target.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 34 54

   * - Reset
     - Seen in
     - Resets
   * - ``rst_n``
     - ``core_clk``, ``adc_clk_a``, ``adc_clk_b`` through ``tical_reset_sync``, and ``pclk``
       through an asynchronous capture
     - sequencer, alignment, write pointers, loader, capture state, standby, core side of the
       register port with ``COEF_ADDR``, the staged coefficient word, the word that a ``COEF_HI``
       read returns and ``CAP_ADDR`` (``CONFIG`` keeps its value), pending bank (to the identity
       set)
   * - ``presetn``
     - ``pclk``, and ``core_clk`` through its own synchronizer
     - ``pclk`` side of the register port, core side of the handshake, ``CONFIG``, ``COEF_ADDR``,
       the staged coefficient word, the word that a ``COEF_HI`` read returns, ``CAP_ADDR``

Data-path registers have no reset. Control registers reset synchronously, because the kit has no
scan flop with an asynchronous reset. Only the reset synchronizers use asynchronous flops, and they
stay out of the scan chains. ``rst_n`` is captured asynchronously in ``pclk`` so that a pulse
shorter than a ``pclk`` period still ends a waiting access with ``pslverr``. ``presetn`` never
reaches the channel, a load or capture, and the running channel keeps the ``READ_OFFSET`` it copied
at start.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 28 14 14 16 16

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Region gates
     - Reset synchronizers
   * - ``func``
     - as above
     - 0
     - 0
     - by enable
     - in use
   * - ``shift``
     - all four at 100 MHz
     - 1
     - 1
     - open
     - bypassed

Clock tree
----------

The ``core_clk`` pin sits in the middle of the south edge. A short LVT trunk runs from the pin to a
cluster of six region gates placed beside it, and each gate must see the clock within 120 ps of the
pin at the slow corner. We plan for 100 ps. Below each gate a balanced LVT tree reaches the region's
sinks, macro clock pins included. The trunk and upper tree route on M5 and M6.

Insertion target
~~~~~~~~~~~~~~~~

The far end of the tree sets the target. From the gates at mid-south to R0's north-east corner is
about 200 um. The table gives our estimate of that path at SS with RVT clock cells, built from cell
delays at SS and the wire lengths of the floorplan sketch.

.. list-table:: Estimated path to the farthest ``core_clk`` sink at SS, RVT clock cells
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Delay (ps)
   * - Pin to region gate (trunk)
     - 100
   * - Region gate (``ICGx2``)
     - 41 to 51
   * - Two buffered 80 um M5 segments
     - 120
   * - Branch buffer
     - 47
   * - Leaf buffer and wire
     - 67
   * - Total
     - about 370

That would miss the specification's 350 ps insertion limit. The same path with LVT cells comes to
about 310 ps, and we use LVT for the trunk, gates and tree buffers. Every tree is balanced to one
common target near 300 ps. Nearer sinks get delay added to meet it, and the 50 ps left below the
limit covers routed parasitics and the 5% OCV on a 300 ps path (about 15 ps). Because all six trees
aim at the same target, the skew over every ``core_clk`` sink is the spread around it, and the
specification's limit is 80 ps.

Gate enable budget
~~~~~~~~~~~~~~~~~~

The enable registers sit in R0 and are clocked at a leaf, near 300 ps after the pin. The gate
latches its enable at the rising edge it receives at about 100 ps. An enable path therefore loses
the 200 ps between the two arrivals from its period, about 1000 - 200 - 30 = 770 ps with the setup
uncertainty, before any cell or OCV term. It must meet setup with no exception.

.. list-table:: Enable path budget at SS (estimate)
   :header-rows: 1
   :widths: 66 17 17

   * - Term
     - ps
     - Remaining
   * - Period
     - 1000
     - 1000
   * - Clock at the enable register (launch)
     - -300
     - 700
   * - Clock at the region gate (capture)
     - +100
     - 800
   * - Setup uncertainty
     - -30
     - 770
   * - Enable register clock to QN (``SDFHx1``, RVT)
     - -95
     - 675
   * - OR with the core reset (``OR2x2``, RVT)
     - -50
     - 625
   * - Gate enable setup (``ICGx2``, LVT)
     - -50
     - 575
   * - OCV, 5% late on launch and early on capture, less the shared trunk
     - -10
     - 565

The cell figures are entries of the kit's SS Liberty tables at moderate slew and load, rounded up.
About 565 ps is left for the wire from R0 to the gate cluster, up to about 200 um, which at the rate
of the clock estimate above is some 150 ps buffered. Hold on these paths has the 200 ps between
launch and capture clocks in hand. Because ``acq_run`` reaches the enables only through a register
in R0, its 450 ps input budget never meets a gate directly.

No enable is a constant net. The flow's timer leaves the registers behind a gate with a constant
enable untimed, which is why R0's enable is a register like the others.

ADC clocks
~~~~~~~~~~

Each adc clock reaches about 60 to 150 sinks and one FIFO write port in the west strip. The trees
stay well inside 350 ps insertion and 80 ps skew. Because the ADC inputs are timed against the clock
at the pin, every picosecond of insertion comes off their hold margin. At the full 350 ps of
insertion, the 400 ps input delay less the insertion and 8 ps of hold uncertainty would leave 42 ps
before the flop's own hold time. Setup has 570 ps plus the insertion for the wire from pin to
register.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle twice as wide as tall at 48% starting utilization. Its area is
(standard-cell area + 3,277 um2 of macros) / 0.48, and its height is the square root of half that.
The height is rounded to whole rows (0.27 um) and the width to whole sites (0.054 um). The plan's
estimate of about 6,000 um2 of cells gives about 19,330 um2, a core of about 197 x 98 um (near 200 x
100 um). The outline was sized from the first synthesis area (see `First synthesis`_) and was
fixed at the RTL freeze as a die of 200.34 x 101.25 um with a core of 198.18 x 99.09 um, the outline
that 48% gives for the frozen netlist. Release 1.1 sweeps the cells that drive nothing after
synthesis, which takes 39 um2 of cells out and would leave that core at 47.80%. Its outline is
derived again from the swept netlist, 6,109.5 um2 of cells: 366 rows by 3,660 sites, a core of
197.64 x 98.82 um at 48.06% and a die of 199.80 x 100.98 um. The floorplan script places these
figures as they are and reports the utilization that they give.

Data flows west to east along eight horizontal lane bands, lane 0 at the north, which keeps the +-1
and +-2 taps within a band or two vertically. The wrap buses span the bands from lanes 0 and 1 to
lanes 6 and 7.

::

                       north: APB, acq_run, pclk, presetn (M5)
      +------------------------------------------------------------------+
      |        |C0 C1|  |C2 C3|  |C4 C5|  | K  |                         |
      | FIFO A |   capture buffer (R4)    |(R5)|  R0 control, APB,       |
      |        +--------------------------+----+  core side              |
   W  | align, trim (R1)       lanes 0-3 (R2)            out lanes 0-3   |  E
      |                                                                  |
      | FIFO B                 lanes 4-7 (R3)            out lanes 4-7   |
      |                                                                  |
      +------------------------------------------------------------------+
          scan ports      core_clk + six region gates       rst_n
                                  south (M5)

Macro placement
~~~~~~~~~~~~~~~

The macros are placed from the data flow.

- The FIFOs stand at the west edge beside their ADC pins, A in the north half and B in the south.
  They are mirrored so their pins face east into the alignment logic.
- The six capture macros and the coefficient macro stand in one row along the north edge, next to
  the APB pins and R0 that read and write them. The capture row starts about 40 um in from the west
  edge to leave room for the FIFO read logic.
- Capture macros are mirrored in pairs so their pins face a shared channel of about 10 um, and the
  coefficient macro's pins face east towards R0 and its loader.
- The middle of the south edge stays free of macros for the clock pin and the gate cluster.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Layer
   * - West
     - ``adc_clk_a``, ``adc_clk_b``, ``adc_a_*``, ``adc_b_*`` (100 pins)
     - M4 where the edge is free, M6 in front of a FIFO
   * - East
     - ``out_data`` lane 0 to lane 7 north to south, ``out_valid`` (97 pins)
     - M4
   * - North
     - APB, ``pclk``, ``presetn``, ``acq_run`` (84 pins)
     - M5
   * - South
     - ``core_clk`` in the middle, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

Only M6 can carry an ADC wire east across a FIFO, because the macros block M1 to M4 over 56 um of
the west edge and M5 and M7 run vertically. Signals and clocks route on M1 to M7, and M7 also
carries the supply straps.

Keep-outs
~~~~~~~~~

- A placement halo around every macro.
- Soft blockages over the pin channels between mirrored capture macros, which leave room for
  buffers only.
- No macro in the middle of the south edge, where the clock root and region gates are placed.

The floorplan rule check in CI holds the placed design to these rules: utilization, keep-outs, pin
sides and layers, macro orientation, scan chains and routing layers.

Power grid
----------

The standard-cell rails are M1 followpins with M2 followpins over them. Straps on M5 and M6 carry
the supply across the core and over the macros, whose M4 supply pins connect to M5. The top straps
on M7 are the block's supply pins, and the chip's M8 mesh reaches them from above.

Static IR drop is judged at the typical corner from the M7 pins, at the points where the chip's
straps cross them, on the busy window of the workload. The specification's limit is 3% of the 0.70 V
supply on each rail, which is 21 mV of droop on VDD and 21 mV of bounce on VSS. The chip's drop
down to M7 adds to the block's own, so the two levels share that limit, and whatever the block
does not use is left to the chip's grid (see the integration notes). The bench marks the busy window with
FIGURE lines, because the idle stretch would otherwise dilute the load by about a quarter.

.. list-table:: Macro power for IR analysis (the specification's estimates)
   :header-rows: 1
   :widths: 34 12 18 18

   * - Macro
     - Count
     - Each (mW)
     - Current each (mA)
   * - ``fakeram_256x64``
     - 1
     - 3
     - 4.3
   * - ``fakeram7_256x32``
     - 6
     - 2
     - 2.9
   * - ``fakeregfile_64x64``
     - 2
     - 2
     - 2.9

The nine macros draw 19 mW together, about 27 mA at 0.70 V. Standard-cell power comes from the
workload activity on the routed netlist.

Scan
----

In ``shift`` all four clocks run at 100 MHz, ``test_mode`` opens every region gate and bypasses the
reset synchronizers, and ``scan_en`` selects the scan path. Each chain holds flops of one clock
only, which keeps every shift path inside one clock and avoids lockup latches.

Chains hold at most 500 flops, and we aim at about 450 to leave room for flops that later repair or
ECO steps may add. A clock with ``F`` flops gets ``ceil(F / 450)`` chains, and ``N`` is the sum over
the four clocks. Chain 0 carries the ``adc_clk_a`` flops, chain 1 ``adc_clk_b``, chain 2 ``pclk``
and every later chain ``core_clk``, since each of the first three clocks is expected to hold well
under 450 flops. For example 9,000 flops on one clock would give 20 chains of 450. No chain starts
or ends on a synchronizer stage, and the asynchronous reset synchronizers are in no chain.

Flops are swapped to ``SDFH`` cells by a database script after the floorplan, because
``scan_replace`` fails on this kit. The kit's scan flop has only a QN output, as does the flop that
synthesis maps to. Every stage of a chain inverts, and the shift simulation expects the pattern at
``scan_out`` inverted when the chain length is odd. Chains are stitched by location after global
placement. The scan ports stand in the RTL from the start, with ``scan_out`` tied low until the
chains are stitched; stitching removes the buffer and tie that drove each ``scan_out`` before.

From release 1.1 the ``core_clk`` chains are stitched by clock region, so that no scan hop runs
from one region tree into another, where the skew between the trees
had to be mended by hold buffers. Chains of at most 500 flops inside one region would need 11
``core_clk`` chains, and there are 9 (R0 303, R1 844, R2 871, R3 1,072, R4 160 and R5 697 flops in
release 1.0). So R1 and R2 each make two chains, and exactly two pairs of regions share chains:
R0 with R3 in three chains and R5 with R4 in two. In each pair one chain crosses once, from the
region whose clock arrives later into the one whose clock arrives earlier, so that the crossing hop
gains hold slack. The order is read from the clock stage's mean early arrivals at FF. On the swept
netlist these were R0 148.6, R3 139.6, R4 143.5 and R5 144.0 ps, so R0 leads into R3 and R5 into
R4, the other way round from what release 1.0's layout suggested. Inside a region each chain takes
a vertical stripe, north through its west half and back south through its east half.

The last flops of a chain hold data without a reset, so a raw chain output would be unknown for
many cycles after reset in functional use. Stitching therefore puts an AND gate with ``test_mode``
in front of each ``scan_out``. In ``shift`` the gate passes the chain, and in ``func`` every
``scan_out`` holds 0.

Verification
------------

The specification and a Python reference model come before the RTL. The SystemVerilog testbench is
written from the specification, checks every output against the model bit for bit, and checks the
latency of every sample in every run, printing ``FIGURE latency_cycles N`` with the worst value. The
runs together take under 40 s.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives and checks
   * - ``workload``
     - sustained traffic that measures throughput (``FIGURE samples_per_cycle``), marks the busy
       window and ends with a 5,000-cycle idle stretch, giving the activity for power
   * - ``swap``
     - coefficient load and swap in mid-traffic, exact across the transitional outputs, and a load
       while stopped
   * - ``capture``
     - arm while stopped, start, stop in mid-capture, finish, disarm and read all 1,536 words back
   * - ``startstop``
     - starts and stops with idle stretches of 1,000 and 1,022 cycles, region gates closing, first
       and last valid vectors, every ``READ_OFFSET``
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, mid-load and mid-capture, a short pulse during a waiting
       access, and an access in the first ``pclk`` cycle after release
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic and in mid-transfer, with an access in the first ``pclk``
       cycle after release
   * - ``apb``
     - every error case and every pair of requests that can meet on one address or memory
   * - ``phase``
     - adc clock phases and half-bank skew up to the accepted limit, starts between two frame
       markers, the marker period at its minimum, phases near the synchronizer's capture window
   * - ``trim``
     - full scale with a negative offset and gains 0, 2048 and 4095
   * - ``standby``
     - entry, refused entry while running or loading, accesses in standby, exit by ``rst_n``

``signoff run`` judges ``tical`` in both modes. Our own scripts cover the rest.

.. list-table:: Own scripts
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - scan shift simulation
     - a pattern through every chain of the stitched netlist
   * - four-state reset simulation
     - in Icarus, from unknown state, that no control output is unknown after reset
   * - clock report
     - from the routed database, each region gate's latency and each domain's insertion and skew
       at SS
   * - idle-power ratio
     - standard-cell power of the idle stretch over the busy window, routed netlist, at most 15%
   * - SLVT share
     - SLVT instances at most 25% of all instances
   * - floorplan rules
     - in CI, the rules listed under `Keep-outs`_

First synthesis
---------------

The outline, ``TAPS`` and the chain count are fixed from the first synthesis at full size, which
is recorded as run syn1 in the run records. ``TAPS`` is chosen so that the matrix comes nearest the
specification's 34,000 instances, within the accepted 3 to 5. The first synthesis chose 3, and a
recount on the frozen RTL (run syn2) confirms it. The matrix comes to 32,685 instances at 3 taps,
44,050 at 4 and 40,624 at 5, so ``TAPS`` is 3. Five taps come out below four because their Q0.11
coefficients are 12 bits wide, which makes every product smaller. The measured column below
is from run pl3 (commit ``4a8188f``), after the multiplier rewrite that placement timing called for.

.. list-table:: First synthesis against the plan
   :header-rows: 1
   :widths: 40 34 26

   * - Quantity
     - Plan estimate
     - Measured (pl3)
   * - Standard-cell area
     - about 6,000 um2
     - 6,605 um2 at placement
   * - Instances, whole block
     - about 50,000
     - 49,498 at synthesis
   * - Instances, matrix
     - about 34,000 at ``TAPS`` 4
     - 32,239 at ``TAPS`` 3
   * - ``TAPS``
     - 4
     - 3
   * - Core outline
     - about 197 x 98 um
     - 197.64 x 98.82 um
   * - Flops per clock
     - about 60 to 150 on each adc clock, most on ``core_clk``
     - 55, 55, 84 (``pclk``), 3,947 (``core_clk``)
   * - Scan chains ``N``
     - sum of ``ceil(F / 450)`` over the clocks
     - 12 (1, 1, 1 and 9)

RTL freeze
----------

The RTL is frozen at commit ``92ab32b``, the last commit that changed ``rtl/``. On that RTL the
bench passes all ten runs with 98.1% of lines and 96.5% of branches covered, 28 of 30 and 17 of 20
mutants are caught, and run full1 took the full-size design from synthesis to a GDS that passes
``signoff run`` in both modes. From here on, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

Over-range flags as a functional ECO
------------------------------------

After release 1.1 the chip team asked for two sticky over-range flags (register map version 2,
given in the specification). The change is made on release 1.1's signed-off database and not by
a new build, so the frozen RTL and every script that builds that database stay as they are. The
RTL patch and the bench patch live in ``eco/over_range/`` and are applied to a copy.

The logic follows the clock regions. The trim detect sits in R1 beside the trim output registers
and compares bits 10:0 of each lane with its sign bit in a small module of its own
(``tical_sign_mismatch``), so that synthesis keeps one XOR on each trim output bit. The trim output
nets carry the skew matrix, so each may take one new gate input and no more. The detect register
is reset by the core reset and cleared by ``load_all``, because a short ``rst_n`` can leave the trim
stage's valid frozen at 1 when R1 closes, and R0 takes it only while the channel is locked or
draining. The output detect sits in R0 beside ``out_valid``, and both sticky bits sit in the core
side of the register port with the other status bits.

The ECO script compares the resynthesized netlist with the database by register name. Random
vectors on the registers and ports find most differences, and every root whose cone touches a
patched module is proved equal or different by SAT, since a difference such as the new
``COMMAND`` check shows only for one address and one data bit. The changed cones are copied into
the database, the start cells that only they used are removed, and each new cell is placed beside
its loads with every start cell locked. A new flop is placed beside the nearest flop of its own
region tree, joins that flop's clock leaf and scan enable, and enters a chain of its region
between two of the stitch's chain units, never between a synchronizer's two stages. The new
paths are repaired with every start cell and net marked do-not-touch, on global-route estimates
for the nets whose pins changed and release 1.1's extraction for the rest. Only the nets whose
pins changed lose their wires, and a net whose pins end as they began keeps its start wire. They
are routed in a scratch copy of the database in which every other net holds its wire as special
wires, so that the router can neither rip up an unchanged net nor need its pins, and the routed
wires are spliced back. The new routes stay below M7. A held net on which the router stops for
want of an access point (DRT-1231), or that its violations name after nine iterations, is routed
too in the next attempt and counts against the limit below.

The ECO's targets are release 1.1's, and in addition no start cell moved, at most 400 cells added,
at most 2% of the start database's 48,068 nets rerouted and M7 unchanged, which sign-off's frozen
check and goals judge.
