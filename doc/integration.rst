Tomtit-TICAL integration notes
==============================

``tical`` corrects the time-interleave mismatch of one digitizer channel. It is a flat hard block in
ASAP7 at 1.0 GHz with about 50,000 placed instances and nine SRAM macros, and the chip carries four,
one per channel, each with its ADC array abutting the west edge. What is seen at the ports and
registers is defined in the specification (Tomtit-TICAL interface), and the floorplan and clock
structure are explained in the plan (Tomtit-TICAL design plan). These notes give what the chip's
integrator and clock owner need to place, supply, clock and time the four blocks.

Every figure below names the run that produced it. Run full3 built the frozen RTL to GDS with the
flow of release 1.1 and passed sign-off in both modes, and its text views are the ones committed
for release 1.1. Release 1.0 (tag ``v1.0``, run full2) is the same RTL on an outline 0.54 um
wider and 0.27 um taller. Its scan chains run in a different order, and its figures are given in
the notes of that release.

Outline and pins
----------------

The outline is fixed and stays the same from run to run. In release 1.1 the die is 199.80 x
100.98 um and the core 197.64 x 98.82 um, inset by 1.08 um on every side. Release 1.0's die was
200.34 x 101.25 um. Release 1.1 drops the cells that drove nothing, and the outline was derived
again for the same 48% utilization, one row lower and ten sites narrower. The west and south edges
stay where they were, so the east edge moved 0.54 um west and the north edge 0.27 um south, and
the pins along each edge moved with the placement by up to 0.5 um. The abstract and the pin map
below are those of release 1.1.

Every signal pin lies on the die edge, 0.2 um deep and centred on a routing track of its layer
(24 nm wide on M4 and M5, 32 nm on M6). The table below was printed by ``scripts/pin_map.tcl``
from the final database of run full3, the build that release 1.1 repeats. Positions are pin centres
in um from the south-west corner of the die, as y on the west and east edges and as x on the north
and south edges.

.. list-table:: Pin map (run full3)
   :header-rows: 1
   :widths: 26 10 10 10 14 14

   * - Ports
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``adc_b_data``
     - west
     - M4
     - 16
     - 2.56
     - 49.02
   * - ``adc_b_data``
     - west
     - M6
     - 32
     - 10.13
     - 41.42
   * - ``adc_clk_b``
     - west
     - M6
     - 1
     - 25.30
     - 25.30
   * - ``adc_b_frame``
     - west
     - M6
     - 1
     - 26.26
     - 26.26
   * - ``adc_a_data``
     - west
     - M4
     - 16
     - 51.95
     - 98.41
   * - ``adc_a_data``
     - west
     - M6
     - 32
     - 59.54
     - 90.83
   * - ``adc_clk_a``
     - west
     - M6
     - 1
     - 74.70
     - 74.70
   * - ``adc_a_frame``
     - west
     - M6
     - 1
     - 75.66
     - 75.66
   * - ``pclk``
     - north
     - M5
     - 1
     - 152.22
     - 152.22
   * - ``presetn``
     - north
     - M5
     - 1
     - 152.80
     - 152.80
   * - ``acq_run``
     - north
     - M5
     - 1
     - 153.32
     - 153.32
   * - ``psel``
     - north
     - M5
     - 1
     - 153.85
     - 153.85
   * - ``penable``
     - north
     - M5
     - 1
     - 154.43
     - 154.43
   * - ``pwrite``
     - north
     - M5
     - 1
     - 154.96
     - 154.96
   * - ``paddr``
     - north
     - M5
     - 12
     - 155.48
     - 161.48
   * - ``pwdata``
     - north
     - M5
     - 32
     - 162.06
     - 178.91
   * - ``prdata``
     - north
     - M5
     - 32
     - 179.48
     - 196.38
   * - ``pready``
     - north
     - M5
     - 1
     - 196.91
     - 196.91
   * - ``pslverr``
     - north
     - M5
     - 1
     - 197.44
     - 197.44
   * - ``out_data``
     - east
     - M4
     - 96
     - 1.60
     - 99.37
   * - ``out_valid``
     - east
     - M4
     - 1
     - 50.51
     - 50.51
   * - ``scan_in``
     - south
     - M5
     - 12
     - 22.09
     - 76.43
   * - ``scan_out``
     - south
     - M5
     - 12
     - 24.54
     - 78.92
   * - ``core_clk``
     - south
     - M5
     - 1
     - 99.90
     - 99.90
   * - ``test_mode``
     - south
     - M5
     - 1
     - 118.33
     - 118.33
   * - ``scan_en``
     - south
     - M5
     - 1
     - 123.61
     - 123.61
   * - ``rst_n``
     - south
     - M5
     - 1
     - 128.89
     - 128.89

Half-bank A enters on the north half of the west edge and half-bank B on the south half, each with
lane 0 at the north and its forwarded clock and frame marker in the middle of its bus. In front of
each FIFO macro the ADC pins are on M6, because the macro blocks M1 to M4 there, and above and below
it they are on M4. The corrected output leaves on the east edge with ``out_data[0]`` at the north,
``out_data[95]`` at the south and ``out_valid`` between bits 47 and 48. APB, ``pclk``, ``presetn``
and ``acq_run`` sit at the east end of the north edge. ``core_clk`` enters at the middle of the
south edge, with the scan ports (``scan_in[k]`` beside ``scan_out[k]``) to its west and
``test_mode``, ``scan_en`` and ``rst_n`` to its east.

The abstract obstructs M1 to M7 over the whole block, so chip wiring crosses it on M8 and M9 only.
The map of any database can be printed with::

    DATABASE=build/flow/final.odb openroad -exit -no_init -threads 1 scripts/pin_map.tcl

The script ends with ``PIN MAP PASS``, and it fails with ``PIN MAP FAIL`` when the database has no
signal pins or a pin lies off the die edge.

Supply
------

The block has no ring and no supply pin on an edge. Its supply pins are the top straps of its own
grid, vertical M7 straps over the full height of the core. Below them the grid has M6 and M5 straps
and M1 and M2 followpins.

.. list-table:: Supply pins (run full3)
   :header-rows: 1
   :widths: 10 10 10 14 12 22 22

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x of first and last (um)
     - y extent (um)
   * - VDD
     - M7
     - 19
     - 0.544
     - 10.8
     - 4.10 to 198.50
     - 1.07 to 99.91
   * - VSS
     - M7
     - 19
     - 0.544
     - 10.8
     - 3.08 to 197.48
     - 1.07 to 99.91

The chip's M8 mesh should cross every strap and connect to it with V7 vias at each crossing.

Sign-off judged static IR drop at the typical corner on the busy window of the workload, with every
M7 strap held at the supply along its whole length. The block then drew 54.28 mW, about 78 mA at
0.70 V, and its own drop was 1.61% (11.3 mV) on VDD and 1.51% (10.6 mV) on VSS (run full3). The
specification's limit of 3% per rail covers the chip's drop and the block's together, because they
add. The chip's grid may therefore drop at most 1.39% (9.7 mV) on VDD and 1.49% (10.4 mV) on VSS
between the supply and the block's straps. The drop along a strap between two M8 crossings counts in
the chip's share, since sign-off held each strap ideal.
The macro power in these figures is the specification's estimate, so the figures are estimates too.

Clocks
------

.. list-table:: Clocks (arrivals from run full3)
   :header-rows: 1
   :widths: 14 22 11 11 22 20

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Source
     - Mean arrival at the registers, SS / TT / FF
   * - ``core_clk``
     - south, x 99.90 um, M5
     - 1.00 ns
     - 10.0 ns
     - sample PLL divided by 8
     - 234 / 174 / 140 ps
   * - ``adc_clk_a``
     - west, y 74.70 um, M6
     - 1.00 ns
     - 10.0 ns
     - forwarded by half-bank A, any phase
     - 70 / 51 / 41 ps
   * - ``adc_clk_b``
     - west, y 25.30 um, M6
     - 1.00 ns
     - 10.0 ns
     - forwarded by half-bank B, any phase
     - 70 / 51 / 41 ps
   * - ``pclk``
     - north, x 152.22 um, M5
     - 10.0 ns
     - 10.0 ns
     - fabric
     - 71 / 52 / 41 ps

The four clocks are asynchronous to one another inside the block. The adc clocks reach ``core_clk``
only through the two FIFOs and their pointer synchronizers, and ``pclk`` only through the register
port's handshake, so the chip needs no phase relation between them. Both half-banks must still
present the same vector within 0.5 ns of each other (Tomtit-TICAL interface, section Input and
alignment). Sign-off assumed 30 ps of setup uncertainty on the 1 GHz clocks and 300 ps on ``pclk``,
8 ps of hold uncertainty on every clock, and 5% OCV, and the chip's clock jitter must fit within
that uncertainty.

``core_clk`` runs from its pin through a short trunk to six region gates placed just north of the
pin, and a balanced tree below each gate reaches that region's flops and macros. In run full3 the
gates saw the clock 31.4 to 57.4 ps after the pin and the 3,960 sinks 234.4 to 270.4 ps after it, at
SS with extracted parasitics (36.0 ps of skew). At FF the sinks saw it 141.4 to 167.3 ps after the
pin. The adc clocks reached their 58 sinks each within 77.6 ps, and ``pclk`` its 88 sinks within
81.6 ps. The block gates its own regions, so the chip
should deliver ``core_clk`` free-running.

The trunk description (``tical_clock_trunk.txt``) is plain text in sections. Each section has a
title, a header row and rows of columns separated by spaces, with times in ps from the block's
clock pin and places in um, at SS and at FF. It gives the pin and the trunk cells in order of
arrival, the six region gates with their latency and the earliest and latest arrival of their
sinks, the flops and macro clock pins of each region, and for each clock a row per corner with its
earliest, mean and latest sink arrival, insertion and skew. Both SDC files count the port budgets
from the mean arrival, so the chip's clock owner should clock the chip registers that talk to the
block about one mean arrival after the edge reaches the block's pin, and balance the four blocks'
pins alike. Hold at the chip should be judged with the FF models and the FF arrivals, each read in
a session of its own. The last two tables give the setup slack of every gate enable at SS in both
modes and show, path by path from each enable register, that the check is a plain single-cycle
one with no exception. The one exception on an enable pin is the ``shift`` bound on ``rst_n``,
which reaches the enables through the reset bypass while ``test_mode`` holds every gate open and
the tester holds the reset high.

Inside the block the least hold slack at FF is +13.5 ps in both modes in release 1.1 (run full3),
on a skew-matrix register. Release 1.0 had +1.0 ps at the capture RAM's write-data pins. The flow
now repairs hold to 16 ps at the flops and 26 ps at the SRAM pins before routing and to 11 ps on the
routed database, so a chip-level run that times the block flat from its netlist and SPEF keeps
several picoseconds in hand even where it reads the typical-only SRAM views a little lower.

Port budgets
------------

Sign-off times each port against the budget below, and the chip must keep to the same figures. An
input delay is the time after the reference clock edge at which the input settles (max), and the
earliest time at which it may change (min). An output delay is the part of the period that the
chip's path from the pin takes, including the setup of the receiving register (max). An output min
of 0 means that the chip's path may need no hold time from the block. The reference is the mean
arrival of the port's clock at the block's registers (see `Clocks`_), except for the ADC inputs in
``func``, which count from their forwarded clock at the pin. Every input, clocks included, is driven
by ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``adc_a_data``, ``adc_a_frame``
     - ``adc_clk_a``
     - input 400 ps, min and max, from the clock at the pin
     - input 400 ps, min and max
   * - ``adc_b_data``, ``adc_b_frame``
     - ``adc_clk_b``
     - input 400 ps, min and max, from the clock at the pin
     - input 400 ps, min and max
   * - ``acq_run``
     - ``core_clk``
     - input 450 ps, min and max
     - input 450 ps, min and max
   * - ``out_data``, ``out_valid``
     - ``core_clk``
     - output 500 ps max, 0 min
     - output 500 ps max, 0 min
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input 4.5 ns, min and max
     - input 4.5 ns, min and max
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 4.5 ns max, 0 min
     - output 4.5 ns max, 0 min
   * - ``scan_in[k]``
     - chain's clock
     - input 500 ps max, 0 min
     - input 8 ns max, 0 min
   * - ``scan_out[k]``
     - chain's clock
     - output 500 ps max, 0 min
     - output 8 ns max, 0 min
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, 2 ns from the pin to every reset endpoint, no hold check
     - as in ``func``
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

In ``shift`` the tester drives the adc clocks like the others, so the ADC inputs count from the mean
arrival there. The scan ports carry nothing in ``func`` and get half a core period each way. In
``shift`` the chip's wiring and the neighbouring block get 8 ns of each 10 ns shift cycle, and the
block keeps 2 ns for its own end of a chain.

In run full3 all these budgets were met in both modes at SS, TT and FF, and the registers on
``core_clk`` port paths were clocked within 17.7 ps of the mean arrival at SS (30 ps allowed).

Scan
----

.. list-table:: Scan chains (run full3)
   :header-rows: 1
   :widths: 10 16 12 30 20

   * - Chains
     - Clock
     - Flops each
     - Region
     - Pattern at ``scan_out``
   * - 0
     - ``adc_clk_a``
     - 55
     - adc_clk_a
     - inverted
   * - 1
     - ``adc_clk_b``
     - 55
     - adc_clk_b
     - inverted
   * - 2
     - ``pclk``
     - 84
     - pclk
     - as shifted in
   * - 3, 4
     - ``core_clk``
     - 422 each
     - R1
     - as shifted in
   * - 5
     - ``core_clk``
     - 436
     - R2
     - as shifted in
   * - 6
     - ``core_clk``
     - 435
     - R2
     - inverted
   * - 7
     - ``core_clk``
     - 458
     - R0 (303 flops), then R3
     - as shifted in
   * - 8
     - ``core_clk``
     - 459
     - R3
     - inverted
   * - 9
     - ``core_clk``
     - 458
     - R3
     - as shifted in
   * - 10
     - ``core_clk``
     - 429
     - R5
     - inverted
   * - 11
     - ``core_clk``
     - 428
     - R5 (268 flops), then R4
     - as shifted in

The ``core_clk`` chains follow the region gates, so that no scan hop runs from one region's tree
into another's. Nine chains cannot hold six regions at 500 flops each, so R0 shares three chains
with R3 and R5 two with R4. Chain 7 runs through R0 and then R3, and chain 11 through R5 and then
R4, each crossing once from the region whose clock arrives later into the earlier one (mean FF
arrivals at the clock stage of run full3: R0 148.6, R3 139.6, R5 144.0, R4 143.5 ps). Release 1.0
stitched by location only, and its chains ran through several regions each, so the scan pattern
that a tester loads into a given flop differs between the two releases. The netlist view ``tical.v`` and the
chain report of the scan simulation give the order of every chain.

In ``shift`` all four clocks run at 100 MHz, ``test_mode`` and ``scan_en`` are held high, and the
tester holds ``rst_n`` and ``presetn`` high while it shifts. ``test_mode`` opens every region gate
and bypasses the reset synchronizers. Each chain holds the flops of one clock only, so no chain
needs a lockup latch. The kit's scan flop has only a QN output, and each stage takes the previous
flop's QN, so every stage inverts. A chain of odd length therefore returns the pattern inverted.
In run release2 the scan shift simulation shifted a pattern through each of the 12 chains and saw
it at ``scan_out`` after exactly the chain's length.

Each ``scan_out`` leaves through an AND gate with ``test_mode``. It holds 0 in functional use and
carries the chain only while ``test_mode`` is high, because the last flops of each chain hold data
without a reset.

Only shifting is timed in ``shift``, because that mode holds ``scan_en`` high. Capture cycles with
``test_mode`` high and ``scan_en`` low are timed by neither mode.

Reset and start
---------------

``rst_n`` resets the channel and ``presetn`` the register port with its settings. Both are active
low, may be asserted at any time, and are released synchronously in each domain that they reset.
What each reset alone does, and how an access that meets it ends, is given in the specification
(Tomtit-TICAL interface, sections Clocking, reset and standby, and Requests that meet). The control
registers reset synchronously behind the reset synchronizers, so all four clocks must run while a
reset is asserted and released. Releases 1.1 to 1.4 can restart the channel on FIFO entries
written before the reset after an ``rst_n`` pulse shorter than about 2.5 ns with ``acq_run`` high,
so with those releases ``rst_n`` must be held low for at least 5 ns, the shortest pulse that
their testbench gives in mid-traffic. The specification's rule that ``rst_n`` has no minimum
width holds from release 1.5, which repairs this.

A channel is brought up in this order:

#. With all four clocks running and the half-banks presenting samples and frame markers on every
   edge, ``test_mode`` and ``scan_en`` are held low and both resets are asserted and released.
#. ``ID`` can be read at once, because it is answered in the ``pclk`` domain. Core registers answer
   with ``pslverr`` until the ``pclk`` side has seen the core out of reset, so firmware reads one
   until it answers without an error (section Clocking, reset and standby).
#. ``CONFIG.READ_OFFSET`` is written while the channel is stopped (section Settings and runs).
#. Coefficient words are written if needed, and a set is loaded with ``COMMAND.LOAD``. With the
   channel stopped the set is active once ``STATUS.LOAD_BUSY`` has cleared, and
   ``STATUS.ACTIVE_SET`` shows it (section Coefficient sets).
#. ``acq_run`` is raised. The channel starts in the cycle after it is first sampled high, pairs
   the frame markers of the two half-banks and sets ``STATUS.LOCKED``, and ``out_valid`` rises with
   the first valid vector (sections Input and alignment, and Valid vectors).
#. Capture is armed with ``COMMAND.ARM`` when raw samples are wanted (section Capture buffer).

The channel stops when ``acq_run`` is sampled low, and ``out_valid`` is low from the eighth
``core_clk`` edge after the one that samples it low. ``COMMAND.STANDBY`` closes every clock region
of the core, and only ``rst_n`` ends standby.

Registers
---------

The register map, with its fields, reset values and error rules, is given in the specification
(Tomtit-TICAL interface, section Registers). Release 1.2 carries register map version 2, and
``ID[15:8]`` tells firmware which map it faces. Version 2 adds two sticky over-range flags in
``STATUS`` (``TRIM_OVER_RANGE`` in bit 6, ``OUT_OVER_RANGE`` in bit 7) and ``CLEAR_OVER_RANGE`` in
``COMMAND`` bit 5. A ``COMMAND`` write must now set exactly one of bits 5:0, so 0x20 is accepted
where version 1 answered ``pslverr``. Nothing else at the ports or in the map changed. Firmware
written for version 1 sees bits 7:6 of ``STATUS`` read 0 until a full-scale sample arrives, and
may ignore them. Each block decodes ``paddr[11:0]`` on its own, so the
chip's APB decoder gives each of the four blocks its own ``psel``. An access to a core register
holds ``pready`` low for at most five wait states, and the chip's APB fabric must accept that
wait.

Release 1.2
-----------

Release 1.2 is release 1.1's database with the over-range flags added as a functional ECO: in
run eco7, 336 cells are added and 99 removed, and no other cell moves. Sign-off's frozen check
judges this against release 1.1's database. The outline, pins, pin order, power grid and clock tree
are release 1.1's, and M7 is unchanged. The new flops are four more sinks on existing leaf nets of
the trees of R0 (three) and R1 (one). For the chip team the views compare as follows (the
committed views of release 1.1, run full3, against those of release 1.2, run eco7).

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - ``tical.lef``
     - none apart from the header (same outline, pins and obstructions)
   * - ``tical_*.lib``
     - arcs recharacterized on the ECO database. The port arcs move by fractions of a picosecond
       to a few picoseconds, since the trim and output nets took new loads and the ``paddr``
       ports' buffers took the new ``pclk`` gates.
   * - ``tical_func.sdc``, ``tical_shift.sdc``
     - the reference pin that stands for the mean ``core_clk`` arrival at the core's ports is now
       ``trim/lane[2].trim_lane/difference[8]$_DFF_P_/CLK`` instead of
       ``trim/lane[4].trim_lane/integer_carry[4]$_DFF_P_/CLK``, because the new sinks and the
       ECO's wires moved the mean, and ``pclk``'s is ``apb/pclk_side/state[1]$_DFF_P_/CLK``.
       The budgets are unchanged.
   * - ``tical_clock_trunk.txt``
     - the same trunk and gates. The region trees' arrivals moved by at most 0.3 ps, ``core_clk``
       has 3,964 sinks instead of 3,960 (R0 310, R1 847), and ``core_clk`` insertion and skew
       at SS are 270.5 ps and 36.0 ps (270.4 ps and 36.0 ps in release 1.1). The worst gate
       enable slack at SS is 367.3 ps (379.0 ps).
   * - ``tical.gds``, ``tical.v``, SPEF
     - rebuilt from the ECO database
   * - scan chains
     - the four new flops each join one chain: R0's flops grow from 303 to 306 and R1's from
       844 to 845 in the chains that take them (see Scan)

The release 1.1 views stay committed in ``views/``, and release 1.2's in ``views/over_range/``.

Hand-off views
--------------

``make views`` copies the GDS into ``build/views`` and writes the other views there from the final
database, each kind in a separate OpenROAD session.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 56 18

   * - File
     - Use
     - Committed in ``views/``
   * - ``tical.gds``
     - layout for the chip's stream-out, in which the SRAM macros stay empty cells under their LEF
       names because the kit's memories have no layout
     - no
   * - ``tical.lef``
     - abstract for chip placement and routing, with the pins, the M7 supply straps and M1 to M7
       obstructed over the whole block
     - yes
   * - ``tical_func_ss.lib``, ``tical_func_tt.lib``, ``tical_func_ff.lib``
     - timing models of the functional mode at SS, TT and FF, for chip timing with the block as one
       cell
     - yes
   * - ``tical_shift_ss.lib``, ``tical_shift_ff.lib``
     - timing models of the shift mode at SS and FF
     - yes
   * - ``tical.v``
     - final netlist without fill and tap cells, for flat chip timing, simulation and LVS
     - no
   * - ``tical_ss.spef``, ``tical_ff.spef``
     - parasitics of that netlist, from one extraction that serves both corners
     - no
   * - ``tical_func.sdc``, ``tical_shift.sdc``
     - the block's constraints of each mode as read on the final database
     - yes
   * - ``tical_clock_trunk.txt``
     - the ``core_clk`` trunk description for the chip's clock owner
     - yes

Each text view carries a header that names the run and the final stage's content key.
``make commit-views`` copies the text views into ``views/``, and only when they name the current
run. Sign-off's ``rebuilt`` check compares each committed view (the LEF, the five Liberty models,
both SDC files and the trunk description) with the one just built, and it fails when they differ.
The GDS, netlist and SPEF are built only and are not committed.

The timing models are written from each mode's constraints without ``set_driving_cell``, because
the model writer would otherwise count the clock port's driving cell into every arc. Each corner
is written alone, since a session with several corners loaded gives the fast model the slow
corner's arcs. Arcs through the SRAM macros rest on their typical-only views and are estimates.

``make check-views`` reads the abstract and each Liberty model under a one-instance top, in a
session of its own, and checks that both carry exactly the netlist's ports. It then applies the
mode's constraints at the top's ports, takes the mean arrivals from the trunk description in place
of the reference pins inside the block, and reports the worst setup and hold slack of every port
group at SS and FF. It fails on a missing pin or arc, an unconstrained port or a negative slack.

Speed grade 1,125 MHz (release 1.3)
-----------------------------------

Release 1.3 is the same block for a 9 GS/s front end. ``core_clk`` is still the sample PLL divided
by eight, so it runs at 1.125 GHz (888.9 ps), and both ADC half-banks forward their clocks at that
rate. ``pclk`` and scan shift stay at 100 MHz. The function is release 1.2's, with register map
version 2, 12 cycles of latency and eight samples per cycle, and the netlist is release 1.2's
synthesized netlist placed and routed anew. The figures below are from run g1125a.

The grade is a drop-in for the 1 GHz block. Its outline, pins, pin order, pin layers and macro
placement equal release 1.1's, which the project's drop-in check compares shape by shape. Its
abstract (``views/tical_1125/tical.lef``) differs from release 1.2's only in two more obstruction
layers, the SLVT implants (``SLVTN`` and ``SLVTP``) over the whole block, because ten cells of the
grade use SLVT.

.. list-table:: What the grade changes for the chip
   :header-rows: 1
   :widths: 30 70

   * - View or figure
     - Change
   * - ``tical_func_ss.lib``, ``tical_func_tt.lib``, ``tical_func_ff.lib``, ``tical_shift_ss.lib``,
       ``tical_shift_ff.lib``
     - written from the grade's database and constraints, in ``views/tical_1125/``. Use them in
       place of release 1.2's for a chip that runs the block at 1.125 GHz.
   * - ``tical_func.sdc``, ``tical_shift.sdc``
     - clocks of 888.9 ps, the Gray pointer bound at 710 ps (80% of a write period), the
       ``pclk`` and ``core_clk`` bounds at one core period (888.9 ps) and the reset bound at two
       (1,777.8 ps). The port budgets are the neighbours' figures and are unchanged: ADC data
       400 ps from the forwarded clock, ``acq_run`` 450 ps, corrected output 500 ps, APB 4.5 ns.
       The output stage therefore has 358.9 ps after the mean clock arrival, and ``acq_run``
       408.9 ps to its registers.
   * - ``tical_clock_trunk.txt``
     - the same trunk and six gates. The gates see the clock 31.5 to 57.3 ps after the pin, and
       the 3,964 sinks 233.5 to 272.9 ps after it at SS (39.5 ps of skew) and 138.1 to 167.2 ps at
       FF. The ADC clocks reach their 58 sinks within 78.5 ps at SS. The worst gate enable slack
       at SS is 268.6 ps.
   * - supply
     - the busy window draws 60.8 mW at TT with the macros scaled to 1.125 GHz, and the block's
       own drop is 1.81% (12.6 mV), which leaves the chip's grid 1.19% of the 3% limit.
   * - ``tical.gds``, ``tical.v``, SPEF
     - built from the grade's final database and not committed

``make release`` builds the grade, and ``make grade-views`` writes its views into
``build/grade_1125/views``. The text views name run g1125a in their header.

Power recovery at 1 GHz (release 1.4)
-------------------------------------

Release 1.4 is release 1.2's function at 1 GHz, placed and routed anew from release 1.2's
synthesized netlist for the chip's power budget, and it replaces release 1.2's views in the chip.
Register map version 2, 12 cycles of latency and eight samples per cycle are release 1.2's. The
figures below are from run lp6 in the working build, whose final database run release7 built
again, byte for byte, by ``make release`` of ``2cb3e16`` in a clean clone. Release 1.4's views
are committed at that commit, in ``views/low_power/``, and name run lp6 in their header.

Its outline, pins, pin order, pin layers and macro placement equal release 1.1's (the project's
drop-in check), so ``views/low_power/tical.lef`` has the same pins as release 1.2's and differs
only in its obstructions. No cell of release 1.4 is SLVT.

.. list-table:: What release 1.4 changes for the chip against release 1.2
   :header-rows: 1
   :widths: 30 70

   * - View or figure
     - Change
   * - ``tical_func_ss.lib``, ``tical_func_tt.lib``, ``tical_func_ff.lib``, ``tical_shift_ss.lib``,
       ``tical_shift_ff.lib``
     - written from release 1.4's database with the same constraints, in ``views/low_power/``. Use
       them in place of release 1.2's.
   * - ``tical_func.sdc``, ``tical_shift.sdc``
     - release 1.2's constraints, read on release 1.4's database: the same clocks, budgets and
       exceptions, with the reference pins' mean arrivals of release 1.4's tree.
   * - ``tical_clock_trunk.txt``
     - the same trunk and six gates, 31.1 to 77.3 ps after the pin at SS. The 3,964 ``core_clk``
       sinks see the clock 215.1 to 271.6 ps after the pin at SS (56.5 ps of skew) and 127.0 to
       164.0 ps at FF (37.0 ps). The SRAM clocks are early by plan: the file's last section, the
       SRAM clock offset, gives each SRAM's arrival and its offset from the median flop, 23.4 to
       35.9 ps at SS and 13.1 to 21.8 ps at FF for the ``core_clk`` SRAMs, with the flops spread
       over 37.5 ps at SS. The FIFO write clocks are 53.8 and 53.1 ps ahead of the ADC flops at
       SS, and the ADC clocks reach their 58 sinks within 105.4 and 103.7 ps. A chip clock owner
       who balances ``core_clk`` against the block takes the flops' mean arrival, not the SRAMs'.
   * - supply
     - the busy window draws 52.20 mW at TT, of which 19.61 mW is standard cells against release
       1.2's 54.42 and 21.83 mW (89.8%), with the macros unchanged at 32.59 mW. The block's own
       static drop is 1.60% on VDD and 1.51% on VSS, which leaves the chip's grid about 1.4% of
       the 3% limit. For four channels the cells draw 8.86 mW less than release 1.2's.
   * - ``tical.gds``, ``tical.v``, SPEF
     - built from release 1.4's final database and not committed

At ``2cb3e16`` ``make lp-views`` writes release 1.4's views into ``build/low_power/views``.

The short-reset repair (release 1.5)
------------------------------------

Release 1.5 is release 1.4 with the repair of short ``rst_n`` pulses, and it replaces release
1.4's views in the chip. Its netlist is release 1.2's with the channel controller taken from the
synthesis of the repaired RTL, and release 1.4's flow placed and routed it anew. Its outline,
pins, pin order, pin layers and macro placement equal release 1.1's (the project's drop-in
check). The figures below are from run lp8 in the working build. Its views are committed in
``views/low_power/`` and name run lp8 in their header, and ``make lp-views`` writes them into
``build/low_power/views``.

.. list-table:: What release 1.5 changes for the chip against release 1.4
   :header-rows: 1
   :widths: 30 70

   * - View or figure
     - Change
   * - function
     - ``rst_n`` has no minimum width. With ``acq_run`` held high, ``STATUS.RUNNING`` reads 1 from
       the sixth or seventh ``core_clk`` edge after ``rst_n`` rises (specification, section
       Requests that meet), where releases 1.1 to 1.4 gave the third or fourth, and the first
       corrected vector follows that much later. Register map, latency and throughput are
       release 1.4's.
   * - ``tical_func_*.lib``, ``tical_shift_*.lib``, ``tical_func.sdc``, ``tical_shift.sdc``
     - written from release 1.5's database with release 1.4's constraints. Use them in place of
       release 1.4's.
   * - ``tical_clock_trunk.txt``
     - the same trunk and six gates, 31.6 to 77.6 ps after the pin at SS. The 3,966 ``core_clk``
       sinks see the clock 216.9 to 273.7 ps after the pin at SS (56.8 ps of skew) and 127.4 to
       165.8 ps at FF (38.4 ps). The ``core_clk`` SRAMs lie 20.9 to 37.8 ps ahead of the median
       flop at SS and 9.4 to 23.4 ps at FF, with the flops spread over 38.3 ps at SS. The FIFO
       write clocks are 53.2 and 45.0 ps ahead of the ADC flops at SS, and the ADC clocks reach
       their 58 sinks within 103.6 and 116.9 ps.
   * - supply
     - the busy window draws 52.30 mW at TT, of which 19.71 mW is standard cells (90.3% of release
       1.2's, 0.10 mW more than release 1.4's), with the macros at 32.59 mW. The block's own static
       drop is 1.60% on VDD and 1.51% on VSS.
   * - ``tical.gds``, ``tical.v``, SPEF
     - built from release 1.5's final database and not committed

