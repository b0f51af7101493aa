Ammolite-FDR specification
==========================

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver.
It takes eight bands from the digital front end, delays each by its own coarse and fractional delay, resamples every
band onto one 102.3 MS/s grid and removes each band's group-delay and phase bias before the correlator bank sees
them. The block is built on ASAP7 for a core clock of 1063.92 MHz and is laid out as one flat level.

This specification describes release 2.0, the six-tap derivative, which is laid out anew in an outline of its own.
Its figures are estimates until its runs measure them. Release 1.3, the signed-off four-tap part, is specified at its
release commit, and :doc:`releases` lists what changed from release to release.

Data flow
---------

Every band has its own input FIFO, delay line and tap window. All logic after the tap windows is shared and
time-multiplexed, with one band's sample in each stage in each cycle.

.. code-block:: text

   fe_i/fe_q  -> input FIFO (8) -> delay line (8) -> tap windows -> Farrow -> CORDIC -> output -> out_*
   (clk_fe)      (clk_fe | clk_core)                                           |
                                                     band state <- bias loops <- pilot correlator

=========================  ======================  =====  ======================  ============================================
unit                       module                  count  clock                   function
=========================  ======================  =====  ======================  ============================================
input FIFO                 fdr_input_fifo          8      clk_fe, clk_core        fakeregfile_64x64, one sample per word, Gray
                                                                                  pointers
delay line                 fdr_delay_line          8      clk_core                fakeram7_256x32, circular, one sample per
                                                                                  word
tap windows                fdr_tap_window          1      clk_core                FARROW_TAPS + 2 samples per band in
                                                                                  flip-flops
scheduler                  fdr_scheduler           1      clk_core                grid counter, tick lengths, band issue
band state file            fdr_band_state          1      clk_core                accumulators, pending corrections, occupancy
                                                                                  check, second add path
interpolator               fdr_farrow              1      clk_core                cubic Farrow, fixed coefficients, Horner in
                                                                                  mu
rotator                    fdr_cordic              1      clk_core                pipelined CORDIC by the band's phase
pilot correlator           fdr_pilot_correlator    1      clk_core                tone oscillators and accumulators per band,
                                                                                  one shared multiply-accumulate
bias loops                 fdr_bias_loops          1      clk_core                LMS update and exponential averager
dump log                   fdr_dump_log            1      clk_core                two fakeram_256x64, one record per dump
output                     fdr_output              1      clk_core                rounding to 14 bits, band tag, epoch strobe
ring node                  fdr_ring_node           1      clk_ring, clk_core      register ring node and handshake
configuration registers    fdr_config_regs         1      clk_core                the register map
clock mux                  fdr_clock_mux           1      clk_sys, clk_lp,        glitch-free mux from standard cells, one
                                                          clk_test                synchronizer per source, scan bypass
reset synchronizers        fdr_reset_sync          7      each domain             three own resets, four far-side copies
=========================  ======================  =====  ======================  ============================================

The correlator is shared because one band's sample leaves the rotator in any cycle. Eight dedicated
correlators would each stand idle most of the time and would add about 30,000 cells. Each band still keeps its own tone
oscillators, accumulators, dump timing and loop state.

Size and FARROW_TAPS
--------------------

The size parameter is FARROW_TAPS, even, from 4 to 8. It sets the length of each Farrow sub-filter and the width of
every tap window. Release 2.0 has six taps, and releases 1.0 to 1.3 have four.

The first synthesis of the full RTL (run synth-taps6, ``make synth`` with the SRAMs) counted 84,886 cells at 6 taps
and 79,831 at 4. The rule of that time took the tap count whose cell count came nearest the planned 50,000, and so
the first releases got four taps. The taps set mostly the tap windows and the Farrow, while the pilot correlator, band
state, bias loops, CORDIC and registers do not scale with them, so the two counts differ by only 6% and no tap count
comes near 50,000. For that 6% the four-tap part gave up 15 dB of interpolation error, which is why the derivative
takes six taps. The split by unit comes from a synthesis with the hierarchy kept (run synth-taps6), on release 1.0's
RTL before the register clock gates.

==============================  ===========  ===========
unit                            4 taps       6 taps
==============================  ===========  ===========
pilot correlator                16,174       16,551
band state file                 14,870       14,927
bias loops                      9,448        9,525
tap windows                     about 8,540  10,900
Farrow interpolator             about 8,480  11,200
CORDIC                          5,695        5,691
configuration registers         5,029        5,051
==============================  ===========  ===========

The model's sine check (``tests/model/test_band.py``, a complex tone against the ideal at every position after the
warm-up) gives these figures when it is run at each tap count. The check asserts the six-tap figure, about 55 dB at
0.10 cycles per sample, and its exact floor stands in the test.

======================================  =========  =========
tone (input rate)                       4 taps     6 taps
======================================  =========  =========
0.05 cycles per sample (102.3 MS/s)     78.4 dB    78.4 dB
0.10 cycles per sample (81.84 MS/s)     39.6 dB    54.9 dB
0.15 cycles per sample (40.92 MS/s)     37.1 dB    69.5 dB
======================================  =========  =========

At 102.3 MS/s mu is always 0, so that row shows the rounding alone.

The first synthesis of the derivative's RTL (``make synth`` at commit 8b9b4e6) counted 79,242 cells, 15,113 of them
registers, and 17,411 um2 of cell area with the SRAMs. The path fixes of commit 590b0f3 (see Timing budgets) brought
it to 78,278 cells and 15,273 registers. Release 1.3 places 9.2% more cells than it synthesizes (buffers, hold buffers
and spare cells), and the same ratio gives the placed estimate below. The ceiling of 100,000 cells stands.

=========================  ===========================  ======================  ============================
cell count                 release 1.3                  release 2.0, estimate   release 2.0, run cut-pass
=========================  ===========================  ======================  ============================
after synthesis            75,145 (run release-1.2b)    78,278 (590b0f3)        79,631
placed, finished layout    82,048 (run release-1.3)     about 87,000            86,616 (85,173 at placement)
ceiling                    100,000                      100,000                 100,000
=========================  ===========================  ======================  ============================

Tap-dependent constants
~~~~~~~~~~~~~~~~~~~~~~~

The constants below are all that the tap count changes at the registers and in the benches. The RTL derives the
window size, the ID's taps field and both OCC_BOUNDS reset values from FARROW_TAPS (the last two in
``rtl/fdr_config_regs.sv``). The testbench and the unit benches hold the ID and OCC_BOUNDS values as literals of their
own, written from this table and not from the RTL. Against release 1.3's bench, these literals are the only
constants that change, and the probes of the loop bound and the angle lag (see Correction loop) are the only checks
added. The tap offsets, the warm-up and the Farrow coefficients come from the RTL and the model at the same
FARROW_TAPS. The one unit bench that models the window itself (the tap window's survivor bench) takes the window size
and the first tap's offset from FARROW_TAPS in the package.

=======================  ==========================================  =====================  =====================
constant                 rule                                        release 1.3 (4 taps)   release 2.0 (6 taps)
=======================  ==========================================  =====================  =====================
ID                       taps in bits 59:56, revision in 55:48       0x0001_414D_4D4F_4644  0x0602_414D_4D4F_4644
OCC_BOUNDS.high reset    capacity less 26 (see Occupancy)            300                    301
OCC_BOUNDS.low reset     window samples at or ahead, plus 11         16                     17
OCC_BOUNDS reset value   high in bits 24:16, low in bits 8:0         0x012C_0010            0x012D_0011
window size per band     FARROW_TAPS + 2 samples                     6                      8
first tap's offset       1 - FARROW_TAPS / 2                         -1                     -2
=======================  ==========================================  =====================  =====================

Release 1.3 has no taps field, and its bits 59:56 read 0.

Grid and issue
--------------

The grid is counted in core cycles. In wide mode the tick lengths repeat 10, 10, 11, 10, 11, so 5 ticks take 52
cycles and the grid runs at 1063.92 MHz / 10.4 = 102.3 MHz. Band ``b`` is issued at offset ``b`` of every tick. In
low-power mode a tick is 6 cycles at 613.8 MHz, and the six kept bands (CONTROL.lp_bands) are issued at offsets 0 to
5 in ascending band order. Every band's issues are therefore one tick apart in either mode.

=========  ========  ===============  =================  ==============
mode       clk_core  cycles per tick  bands issued       output rate
=========  ========  ===============  =================  ==============
wide       clk_sys   10.4 (mean)      8, 77% of cycles   818.4 MS/s
lowpower   clk_lp    6                6, every cycle     613.8 MS/s
shift      clk_test  none             none               none
=========  ========  ===============  =================  ==============

Each band has a 40-bit unsigned phase accumulator. Bits 39:32 are the delay-line sample index modulo 256 and bits
31:0 are the fraction, whose top 12 bits are mu. The rate word has the same format and is the band's input rate
divided by 102.3 MS/s (0.4 to 1.0), so it does not depend on the mode. An issue reads the band's accumulator, adds the
rate word and the correction in one 40-bit add, and writes the sum back in the same cycle. That single-cycle loop is
what the 8-cycle correction bound of the bias loops requires.

When a band starts (CONTROL.band_enable[b] rising) its sample counter is cleared, and at the next tick boundary its
accumulator is loaded with integer part ``(-COARSE[b]) mod 256`` and fraction 0. Sample ``n`` of the band is written at delay-line
address ``n mod 256``. A band's output values therefore depend only on its input sample sequence and on the number of
grid ticks since its start, never on the timing of the clock crossings. The reference model works in this
issue-index time.

The integer step of an issue is normally 0 or 1, and the tap window shifts by that step. The six taps lie at offsets
-2 to +3 around the position, and the window holds two samples more ahead of them (8 samples, offsets -2 to +5), so a
step of 2 needs no delay-line read in the issue cycle. A larger jump (a start, a re-centre, or a correction past the
window's reserve) refills the window, and the band outputs zero until it is full.

Interpolation, rotation and output
----------------------------------

The Farrow forms the sub-filter outputs c1 to c3 from the six taps of the band's window and evaluates
``((c3 mu + c2) mu + c1) mu + c0``, where c0 is the window sample at the position itself. At mu = 0 the output is
therefore that sample, and the group delay in input samples does not depend on the tap count. The coefficients are
integer constants written by a generator in the model, which also writes the RTL include that holds them. The CORDIC
rotates the 16-bit Farrow output by the band's averaged phase angle (16 bits, 2^16 = 2 pi) with its gain compensated.
It does one micro-rotation in each of its 16 rotation stages, because two in one stage put two 21-bit adds behind the
sign of the angle and miss the 700 ps stage budget at SS. The output stage rounds to 14 bits with saturation and
registers the sample, the band tag and the epoch strobe.

The Farrow's first stage forms 18 constant products per lane (12 at four taps). Each sub-filter then sums six products
instead of four, one adder level more. The first six-tap synthesis estimated the Farrow 111 ps short of the stage
budget (run synth-taps6), but placed at SS with scan flops, clock gates, derates and uncertainty the sums meet it:
the worst sub-filter sum has +4.9 ps and the rest of the Farrow +20.4 ps or more (run rtl-paths). The sums therefore
stay in one stage, and the Farrow takes 8 cycles at six taps as at four. Should a later layout put the sums over, they
are split into a carry-save stage and one carry-propagate add, and that cycle is taken out of the padding.

The latency from the issue edge to the correlator input and to the out_* registers stays exactly 34 cycles, which
fixes the loop timing below. The output stage's input latency is derived from the window, Farrow and rotator
latencies (``WINDOW_LATENCY``, ``FARROW_LATENCY`` and ``CORDIC_LATENCY`` in ``rtl/fdr_pkg.sv``) and is no longer
written as a literal, so a Farrow stage more would take its cycle out of the padding without further edits.

=======================================  ===========  ===========
stage                                    release 1.3  release 2.0
=======================================  ===========  ===========
tap window select                        1            1
Farrow (products, sums, Horner steps)    8            8
CORDIC (angle, quarter turn,             20           20
16 micro-rotations, gain, saturation)
rounding to 14 bits                      1            1
padding                                  3            3
out_* and correlator input registers     1            1
issue edge to correlator input           34           34
=======================================  ===========  ===========

The rotator takes a sample's angle exactly 10 cycles after the sample's issue, as it enters the rotator's first stage.
A Farrow stage more would move that read to issue plus 11 unless the angle were selected in the Farrow's last stage
and carried one register.

Pilot correlator and bias loops
-------------------------------

Every band's correlator mixes the band's output samples with two pilot tones and accumulates four products (I and Q of
each tone) over a dump of 2^(6+dump_log2) ticks, one sample each, with dump_log2 above 10 acting as 10. Each tone has
a 32-bit phase accumulator that advances by its frequency word (PILOT_F1[b], PILOT_F2[b]) once a grid tick for every
band, issued or parked.

At the band's last pilot sample of a dump, the phase difference of the two tones gives the group-delay error and
their mean phase gives the phase error. Each error updates an LMS estimate with a power-of-two step, and an exponential
averager smooths each estimate, as in "Research on Digital Calibration Techniques for High-Speed Time-Interleaved
ADCs" (abstract, the LMS calibration with an exponential averager). The error is formed by accumulation over the dump,
in the manner of the statistical estimators of "Background Calibration Technology for High Speed Time-Interleaved ADC
Based on FPGA" (sections 3.1 to 3.3). The error is normalized by the leading one of the dump magnitude, so the loop
gain depends neither on the pilot level nor on the dump length. The averaged phase becomes the band's CORDIC angle.
The change in the averaged group delay becomes the band's delay correction, in accumulator fraction units, and is
limited to a quarter sample per dump.

Correction loop
~~~~~~~~~~~~~~~

The delay-correction loop is counted from the edge that registers the band's last pilot sample at the correlator
input (cycle 0) to the edge that registers the band's corrected accumulator. It must be 8 cycles or fewer in both
modes.

=====  ==========================================================================
cycle  step
=====  ==========================================================================
0      last pilot sample registered at the correlator input
1      tone mixing products
2      final accumulation, dump registered
3      each tone's dump normalized by its own leading one
4      cross products of the two normalized tones
5      LMS update with saturation, gains and loop_enable read
6      averager step limited to a quarter sample, delta and log record registered
7      group-delay average updated, or the band's issue adds the delta
8      phase average updated (the new CORDIC angle), or the band's issue adds the delta
=====  ==========================================================================

The delta is forwarded into the third operand of the issue add. Because the issue-to-correlator latency is 34 cycles,
the band's next issue after cycle 6 falls 4 ticks after the issue that carried the last sample (41 or 42 cycles in
wide mode) or 7 ticks after it (42 cycles in low-power mode). In issue-index time, a dump that ends with the sample
of issue ``m`` applies its correction at issue ``m+4`` in wide mode and ``m+7`` in low-power mode.

The rotator takes a sample's angle at issue plus 10, so an angle written in cycle 8 first reaches the sample issued
more than 32 cycles after the dump's last one. That is 4 ticks later in wide mode and 6 in low-power mode, for every
band and every place in the 10, 10, 11, 10, 11 pattern. With the average one cycle earlier, the wide-mode lag would
depend on that place, which the model does not follow.

Both figures, the 34 cycles from issue to the correlator input and the angle taken at issue plus 10, must hold
whatever stages the pipeline has. At 35 cycles the band's next issue would fall in cycle 6 for dumps that end at two of the
five places of the wide-mode pattern, where four ticks take 41 cycles. The delta would miss that issue and be applied
a tick later, in cycle 17, against the bound of 8, and the model's correction lag would be wrong for those dumps. An
angle taken at issue plus 11 would reach a sample issued 32 cycles after the dump's last one, so at one place of the
pattern the new angle would arrive a tick earlier than in the model. The testbench asserts the bound of 8 cycles at
every wide-mode place of the pattern and the angle lag of each mode, and every bench run compares the outputs with
the model. :doc:`interface` gives both lags as you see them at the ports.

A delta that finds no issue of its band (a parked, refilling or held-back band) is added into the band's pending
correction, which accumulates. The next issue adds the pending value and any forwarded delta, and subtracts what it
used, so no delta is lost when the loop's write meets an issue.

A dump is kept only when every tick of it had a sample and no mode switch or re-centre fell inside it: a move spoils
every dump that holds a tick from the re-centre's tick to the band's first issue at its new position. Any other
dump leaves every estimate as it was. Each dump writes one record into each of the two log SRAMs.

Occupancy, fill bounds and re-centre
------------------------------------

A FIFO drains into its delay line only while the line has a free word, and a sample leaves the line once it is in the
window, unless a move back may read it again (every band keeps up to 49 samples in its FIFO for that, and at a low
occupancy its line writes no sample ahead of the window). The FIFO, delay
line and window together therefore hold the coarse delay. A band's occupancy is the number of samples written into its
FIFO (the clk_fe count, passed as Gray code) minus the integer position of its accumulator,
so it counts FIFO, delay line and window together. It starts at COARSE when the band starts and is measured once a
tick. The bounds follow from the capacity of one band (derived).

=================================================================  ========  =====================================
item at FARROW_TAPS = 6                                            samples   note
=================================================================  ========  =====================================
FIFO macro and its output register                                 65
buffer between FIFO and delay line                                 1
delay line, with one word kept free                                255
window samples at or ahead of the position (FARROW_TAPS/2 + 3)     6         the window holds FARROW_TAPS + 2
total capacity                                                     327
margin for the Gray pointer passage and one mode switch            26        a switch slips the grid by a few
                                                                             samples, pointer passage by 2
upper bound (OCC_BOUNDS.high reset value)                          301
window samples at or ahead of the position                         6
transfer from FIFO write to window, one tick                       1
margin for the Gray pointer passage and one mode switch            10
lower bound (OCC_BOUNDS.low reset value)                           17
usable coarse range (high minus low)                               284       at least 256, which is 2.5 us at
                                                                             102.3 MS/s
=================================================================  ========  =====================================

Both bounds move up by one against four taps (300 and 16), because the window holds one more sample ahead of the
position, and the usable range stays 284 samples.

A correction is held back in one direction from one sample inside each bound, because the check runs once a tick and
a delta moves the position by up to a quarter sample. The held-back delta waits whole in the pending correction
instead of being cut to the bound, so the applied corrections still add up to the change in the averaged estimate.

The grid slips against clk_fe at every mode switch (the clock is stopped for a few cycles) and drifts with the offset
between clk_fe and the system clocks. The slip is common to all bands, so re-centring one band alone would break the
interband alignment. When a band leaves the bounds, every running band therefore moves by the same whole number of
grid ticks ``n``, chosen to bring the violating band back to its COARSE occupancy. The band state builds the move at
one rate word a cycle and each band adds it at its next issue or parked advance, so the accumulator add keeps its
single extra operand. The tone oscillators, dump counters and epoch count step by ``n`` ticks one step a cycle.

A move back may need more samples behind the window than a 256-word line can hold next to the window itself, because
COARSE may lie anywhere inside the bounds. From an occupancy of 31 to a COARSE of 286 the window goes back 255 samples,
while the line holds 256 words and the window's own 8 samples must stay in it. Each delay line therefore reports how
many samples it still holds behind the window's first tap, and the build of a move back stops one tick before any
band would pass that reach, less two samples for the samples that can arrive before the band applies its move. At a
low occupancy the line writes only the window's own samples, so its reach is at least 248 samples. The rules that you
see at the registers, and where the model differs, are given in :doc:`interface`.

Modes and the mode switch
-------------------------

=========  ========  ==========  =======  ======================================
mode       clk_core  test_mode   scan_en  use
=========  ========  ==========  =======  ======================================
wide       clk_sys   0           0        all eight bands
lowpower   clk_lp    0           0        six bands, system PLL off
shift      clk_test  1           1        scan shift
=========  ========  ==========  =======  ======================================

The chip's power controller selects the source with ``pwr_lp_sel``, and the mux reports the source that drives
clk_core on ``pwr_lp_active``. The core sees the mode through a two-flop copy of that state in clk_core, and the
scheduler changes the tick length and the issue set only at a tick boundary. In low-power mode the two parked bands
keep filling their FIFOs and delay lines, their accumulators advance once a tick on the band state file's second add
path, and their tone oscillators advance with every other band's. A parked band therefore returns aligned, with loop
estimates that still match its pilots. Dumps that span a switch are discarded and every loop estimate is held. The
output must be aligned again within 64 core cycles of the first edge of the new source. Each change of the core's
copy sets STATUS.mode_switch (see Configuration registers). The handshake with the power controller is given in
:doc:`integration`.

Configuration registers
-----------------------

The register map is held in fdr_config_regs in the core domain. The ring node passes each access to it through a
level handshake, and the read value is registered in the answer register, which the ring node sends back. The fields
are given in :doc:`interface`. Three fields let software tell the part and its history apart, and all three stay in
the core domain, so they add no crossing.

========  =====  ===========  ================================================  =======================================
register  bits   field        release 2.0                                       earlier releases
========  =====  ===========  ================================================  =======================================
STATUS    34     mode_switch  sticky, W1C, set when STATUS.lp_active changes    the same in 1.3, reads 0 before
ID        55:48  revision     0x02                                              0x01 in 1.3, 0x00 before
ID        59:56  taps         FARROW_TAPS (6)                                   reads 0
========  =====  ===========  ================================================  =======================================

STATUS.lp_active is the output of the lp_active synchronizer, the core's two-flop copy of the mode. An edge register
holds that copy one core cycle later, and STATUS.mode_switch is set in each core cycle in which the two differ. The
bit is cleared by rst_core_n and by a STATUS write with bit 34 set, and a set in the cycle of the clearing write
wins, as for every STATUS flag. Without it, a switch to low-power mode and back between two reads of STATUS would
leave no trace, although the parked bands held their estimates and stopped their output meanwhile.

The lp_active synchronizer has no reset, and the edge register gets none, so both follow the mode through a core
reset and a core reset in either mode never sets mode_switch. A reset to 0 would set the bit after a core reset in
low-power mode, because the edge register would follow the synchronizer to 0 and the synchronizer would load 1 again
two cycles after release. Only the sticky register takes rst_core_n, through the core's reset synchronizer like
every STATUS flag.

Release 1.3 added STATUS.mode_switch and the revision as a metal ECO on release 1.2's layout. In release 2.0 they are
part of the RTL and the testbench like any other field, and :doc:`releases` describes the ECO.

Clocks
------

============  ======================  ===========  ===========  ================================================
clock         source                  frequency    period       drives
============  ======================  ===========  ===========  ================================================
clk_sys       port, system PLL        1063.92 MHz  0.93992 ns   clk_core in wide mode, its mux synchronizer
clk_lp        port, RF divider        613.8 MHz    1.62919 ns   clk_core in low-power mode, its mux synchronizer
clk_core      mux output              per mode     per mode     core logic, FIFO read sides, all 18 SRAMs,
                                                                clk_core_out
clk_fe        port, front end         102.3 MHz    9.77517 ns   input registers, FIFO write sides
clk_ring      port                    50 MHz       20 ns        ring node
clk_test      port                    100 MHz      10 ns        every scan flip-flop in shift mode
============  ======================  ===========  ===========  ================================================

All five clock ports are asynchronous to each other. clk_sys and clk_lp are defined in all three modes, so the mux's
own synchronizers are timed in every mode.

The clock mux has one branch per source. Each branch has a two-flop synchronizer of the select on its own clock,
with the usual cross-coupled enable from the other branch, and a NAND2 gated by the synchronizer output. The last
synchronizer stage changes on the falling edge of its clock, so the NAND2 enable never changes while that clock is
high. A NAND3 merges the two NAND2 outputs with the gated clk_test branch. Each source thus passes two
inverting SLVT levels in the mux. The cells are instantiated in RTL behind wrapper modules. In shift mode ``test_mode``
also selects clk_test at a test clock mux at the root of the clk_fe and clk_ring trees.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Most of the core's registers hold per-band state that changes at most once in eight core cycles in wide mode (once in
six in low-power mode). Each such bank of 16 or more flip-flops takes its clock from a gate of its own, and the hold
multiplexer in front of it is gone. The band state's reach limits, ten flip-flops a band, take a gate for each band as
well. The gate is ``fdr_register_gate``, an integrated clock gate (ICG) behind a wrapper.
Its enable is forced on while the bank's synchronous reset is asserted, so that a reset reaches every gated flip-flop,
and its test enable is scan_en, so that every gated flip-flop shifts while capture still sees the functional enable.
The SRAM gates keep their own rule and stay off in test mode. A gate drives at most 48 flip-flops, because it is the
leaf driver of its bank in the clock tree. Every gate instance is named ``u_cg_*``, and the layout finds the gates by
that name.

The enable of a gate comes from a register, or from one or two gates after registers, because the gate's clock pin
sits one leaf level earlier in the tree than its bank. Where the write condition of a bank was deeper logic, it is
computed one cycle earlier into a register, so the cycle behaviour at every port is unchanged. The enable is timed as
the gate's setup check, against the earlier clock of the gate.

=================================================  =====  =====  ==============================================  ======
bank (instances)                                   gates  flops  enable                                          active
=================================================  =====  =====  ==============================================  ======
pilot correlator accumulators                      32     42     accumulate[b], one band's product cycle         6.31%
(g_accumulator[*].g_product[*].u_cg_accumulator)
pilot correlator tone oscillators (u_cg_tone1,     16     48     oscillator_step, once a tick                    9.60%
u_cg_tone2)
pilot correlator dump registers (u_cg_dump)        4      46     m_dump                                          0.77%
band state accumulators (u_cg_acc)                 8      40     acc_write[b] and band enabled, or a start       6.33%
band state positions (u_cg_position)               8      16     position_write[b] and band enabled, or a start  6.33%
band state pending corrections (u_cg_pending)      8      40     acc_write[b], delta_valid, a start, or a stop   7.05%
band state moves (u_cg_move)                       8      42     stepping, armed[b], or a stop                   0.00%
band state occupancies (u_cg_occupancy)            4      32     tick                                            9.62%
band state bound flags (u_cg_bounds)               1      16     check_valid                                     9.62%
band state reach limits (u_cg_reach)               8      10     check_valid or stepping                         9.62%
bias loop estimates (u_cg_gd_est, u_cg_ph_est)     16     32     loop_clear[b], or a dump of the band with the   0.10%
                                                                 loops on
bias loop averages (u_cg_gd_avg, u_cg_ph_avg)      16     32     loop_clear[b], or the band's average update     0.10%
bias loop log records (u_cg_log)                   4      32     e_valid                                         0.77%
configuration fields (rate, pilot frequencies,     30     18 to  an executed write of the field                  0.01%
coarse delays, CONTROL, EPOCH_TICKS, OCC_BOUNDS)          40
captured request and response (u_cg_access,        4      24 to  capture, answer_load                            0.33%
u_cg_response)                                            32
dump log read records (u_cg_record)                2      32     read_issued                                     0.00%
total                                              168    5,929
=================================================  =====  =====  ==============================================  ======

The active share is the share of core cycles with the enable high in the wide workload (``+test=wide``), as
``scripts/gate_activity.py`` measures it from the testbench, over every cycle after reset and the configuration phase
included. Weighted by flip-flops it is 4.0%. The gates are ICGx5p33DC to ICGx8DC of the SLVT flavour, sized by the
layout to their banks.

These registers stay ungated: the scheduler's counters, every synchronizer and reset synchronizer, the clock mux and
the ring node's clk_ring side, which need every edge; the tap windows (1,536 flip-flops, 8 slots of 24 bits for
each band), whose write condition depends on the issue sum and cannot be made one register deep without a new port on
the sample path; and the Farrow, CORDIC and output pipeline (3,128 flip-flops at four taps), which is busy in 77% of
wide-mode cycles and in every low-power cycle, so that gating by valid would save at most 23% of its clock power in
wide mode and nothing in low-power mode. Against four taps, the windows gain 384 flip-flops, the Farrow, CORDIC and output
pipeline 312 (3,440 at six taps), and the tap windows' start positions add 160, so 856 more ungated sinks hang on the
core tree (``scripts/cells_by_unit.py`` on the floorplan of commit 590b0f3).

Power of the gating
^^^^^^^^^^^^^^^^^^^

The gain is derived from release 1.1's instance power on the wide workload (run release-1.1), before any layout of the
gated design. An idle flip-flop there draws 1.30 to 1.41 uW (bias loops 1.298, configuration registers 1.338, band
state 1.382, pilot correlator 1.405 uW a flip-flop), nearly all of it in its clock pin. A gated flip-flop keeps that
power only in its active share of cycles.

==========================  ============  ===========
item                        gated flops   saving (mW)
==========================  ============  ===========
pilot correlator            2,296         3.00
band state file             1,248         1.64
bias loops                  1,152         1.49
configuration registers     1,089         1.45
dump log                    64            0.09
leaf nets below the gates   5,849         about 1.7
gates, 160 ICGs                           about -0.5
total                                     about 8.9
==========================  ============  ===========

The leaf nets carry about 0.3 uW a sink of the clock tree's 6.9 mW in release 1.1, and they now switch only when
their gate is open. The gates take the place of about as many leaf buffers, and their latches draw somewhat more. From
63.86 mW the gating is thus expected to give about 55.0 mW on the wide workload, and 22.6 mW without the SRAMs. The
sign-off of run release-1.2b measured 55.01 mW and 22.60 mW, and the run records have the figures by unit.

Power at six taps
^^^^^^^^^^^^^^^^^

The estimate starts from release 1.3's power on the wide workload (run release-1.3) and adds what the taps add. The
Farrow's products and sums grow by half and its Horner stages not at all, the tap windows grow by 8/6, and the new
ungated flip-flops add the clock and internal power that an idle flip-flop draws (about 1.2 uW each). The SRAMs do not
change.

==========================================================  ===========
item, wide workload at TT                                   mW
==========================================================  ===========
release 1.3 (Farrow 3.87, tap windows 2.29)                 55.01
Farrow products and sums                                    about +1.0
tap windows, 8 slots for 6                                  about +0.8
about 1,000 ungated flip-flops, clock and internal power    about +1.2
release 2.0, estimate                                       about 58.0
goal                                                        at most 58.5
==========================================================  ===========

The window row already scales the clock power of the windows, so the 384 new window flip-flops may be counted twice
(about 0.5 mW), and the estimate then lies on the high side. The goal is the project's own, set in the sign-off
configuration, and the whole sign-off measures it. The low-power workload has no goal. Its power is reported over the
part of its run in low-power mode, because the run configures the block in wide mode before it switches.

Resets
------

Each domain has its own reset (rst_core_n, rst_fe_n, rst_ring_n), asserted asynchronously and released synchronously
through its synchronizer. Functional flip-flops use the synchronized reset synchronously, because ASAP7's scan
flip-flops have no asynchronous reset. Each reset is also passed as a far-side copy into every domain that shares a
crossing with it (rst_fe_n into clk_core, rst_core_n into clk_fe, rst_ring_n into clk_core, rst_core_n into clk_ring).
A far-side copy passes its synchronizer and then two more flip-flops on the receiving clock, and only the last output
is used. Both its edges are thus synchronous, so an assertion cannot cut a multi-bit write or a FIFO read half way.
What each reset alone does at the ports is given in :doc:`interface`. A front-end reset alone empties every input FIFO,
whose two sides are both held and cleared, while each running band's position moves on, so every running band falls
out of step. The configuration registers
take the core-side copy of rst_fe_n and set STATUS.fe_reset for every band that is enabled while it is asserted, so
that software can tell which bands to restart.

Memories
--------

=============================  =================  ===============  ====================  ================================
instances                      macro              size (um)        clocks                content
=============================  =================  ===============  ====================  ================================
g_band[0..7].u_input_fifo      fakeregfile_64x64  8.36 x 28.0      clk_fe, clk_core      one sample per word, bits 23:0
g_band[0..7].u_delay_line      fakeram7_256x32    8.36 x 42.0      clk_core              one sample per word, bits 23:0
u_log_delay, u_log_phase       fakeram_256x64     16.72 x 42.0     clk_core              one record per dump
=============================  =================  ===============  ====================  ================================

Every macro sits behind a wrapper that gates its clock with its access enable. The gate is held closed while
test_mode is 1, because in shift mode the access enables come from scan flip-flops and would clock the macros at
random. Read data appears after the edge that
samples the address and is registered beside the macro. Every write is a whole word, because the shipped fakeram model
ORs a write into the old word. The shipped fakeregfile model has the wrong ports, so the project provides its own in
the testbench models. The macro views are typical-only abstracts with 218 ps clock-to-output and 50 ps setup and
hold, so sign-off derates them by 10% and every figure that rests on them is an estimate.

Floorplan
---------

Outline
~~~~~~~

Utilization is counted as standard cells (taps included, fill and decap excluded) plus macros over the core area. The
core is a 3:2 rectangle, long side east-west, at 53% utilization at placement, and the derivative's outline is set by
this rule from its first placement. Until then it is estimated from release 1.2's placement, with the standard cell
area scaled by the synthesized cell count.

=====================================  ==========================  ==========================  ==========
item                                   release 1.2 and 1.3         release 2.0, estimate       release 2.0
                                       (run release-1.2b)                                      measured
=====================================  ==========================  ==========================  ==========
cells after synthesis                  75,145                      about 80,000                79,631
18 macros                              6,086 um2                   6,086 um2                   6,086 um2
standard cells at placement            12,511 um2                  about 13,320 um2            13,454 um2
cells and macros                       18,597 um2                  about 19,400 um2            19,540 um2
utilization at placement               53.1%                       53%                         53.9%
core area                              35,022 um2                  about 36,600 um2            36,280 um2
core at 3:2                            229.2 x 152.8 um            about 234 x 156 um          233.3 x 155.5
die                                    233.6 x 157.1 um            about 238.4 x 160.3 um      237.6 x 159.8
die area                               36,700 um2                  about 38,200 um2            37,978 um2
=====================================  ==========================  ==========================  ==========

Release 1.2's cells and macros are its measured 53.1% of its core, and its standard cells are what remains after the
macros. The derivative's outline was set from its first placement (run rtl-paths: 13,146 um2 of cells and taps and
6,086 um2 of macros) as 576 rows of 4,320 sites, and the measured column is the placement of run cut-pass at commit
8edfaa4, as its floorplan check (``make check``) reports it. The die keeps a margin of 2.16 um on each side of the
core, and the southwest corner stays where the clock mux is, so the die grows by 4.0 um to the east and 2.7 um to the
north. The macros take about a third of the placed area, so a 10% error in the cell estimate moves the core side by
about 3.5%.

The locked sign-off limits hold no die area goal for the derivative. Release 1.2's goal of 37,300 um2 was the
four-tap outline at 53% and has left the limits, and the derivative's own figure joins them as a goal at its RTL
freeze. Until then the project's floorplan check (``make check``) holds every placement to 53% within one point and
the core to 3:2 within 1%.

Placement
~~~~~~~~~

.. code-block:: text

    north: scan ports
    +-------------------------------------------------------------------------+
    | FIFO FIFO | DL4  DL5  DL6  DL7 |                                        |
    |  0    4   |                   |  Farrow        CORDIC     correlator   | east:
    |  1    5   |  tap windows, band state, scheduler          loops, output  | out_*,
    |  2    6   |                   |                                         | clk_core_out
    |  3    7   | DL0  DL1  DL2  DL3 |  ring node   LOG_D  LOG_P               |
    | clock mux, reset synchronizers |                                        |
    +-------------------------------------------------------------------------+
    southwest: clock ports     south: resets, power controller, test, then ring ports

The arrangement is release 1.2's, because the data flow has not changed. The FIFOs stand in two columns of four at
the west edge (112 um of the core height of about 156 um), pins facing east to the core logic. The fe inputs cross
above their obstructions. The delay lines stand in a row of four along the north edge and a row of four along the
south edge (33.4 um wide each), pins facing the channel to their west, so their read data converge on the tap windows
between the rows. The 72 um or so between the rows holds the windows and the band state file. The logs sit on the
south side beside the ring node. The southwest corner is kept free of macros for the clock mux. Macros, pins and
keep-outs are placed by a script that finds them by query and checks orientation and keep-outs.

At six taps the Farrow and the tap windows take about 1,000 um2 more, and the wider core gives that room to the
region between the tap windows and the CORDIC. The 35 spare cell clusters of release 1.2 are placed by the same
script and stay off the scan chains.

The first global route of release 1.2 left 708 tracks of overflow on 659 gcell edges (run release-1.2b). They lay in
three narrow columns of standard cells east of the dump log's SRAMs, where the rate and pilot frequency registers of
the configuration block meet the move registers of the band state and the tone oscillators of the pilot correlator,
at up to 88% cell density after the register bank step. The derivative's placement removes the cause. The flip-flops
of those registers (cfg_rate, cfg_pilot_f1, cfg_pilot_f2, tone1_phase, tone2_phase and the band state's move) are
padded by one site on each side, and a partial placement blockage of 50% covers the columns. The route stage stops
before detailed routing when the first global route reports any overflow.

======  =====================================================  ====
edge    ports                                                  pins
======  =====================================================  ====
west    fe_i, fe_q, fe_valid                                   200
east    out_i, out_q, out_band, out_valid, out_epoch,          34
        clk_core_out
south   rst_*, pwr_lp_sel, pwr_lp_active, test_mode, scan_en,  27
        ring ports
north   scan_in, scan_out                                      24
corner  clk_sys, clk_lp, clk_fe, clk_ring, clk_test (SW)       5
======  =====================================================  ====

The 200 west pins on a west edge of about 156 um leave 0.78 um per pin, many routing tracks on one pin layer.

Clock tree
~~~~~~~~~~

The core tree starts at the mux in the southwest corner. A trunk of three BUFx16f SLVT buffers on M6 and M7 runs
toward the centre of the logic, and a balanced tree of SLVT buffers runs from its end to the leaves. The first trunk
buffer stands at the mux, because the mux's NAND3 cannot drive a length of wire at a clock's slew, and the others
stand at one and two thirds of the way. The trunk is drawn at the least width with twice the least spacing, because
the M6 and M7 width tables allow no width between 0.032 and 0.16 um.
SRAM clock pins hang on the register tree behind their gates. clk_core_out leaves from a leaf near the east edge.
Insertion delay is measured from the clock port to every clk_core sink and must stay within 350 ps, with skew within
80 ps, at every corner in both functional modes. The slow corner binds. The limits hold the routed tree with its
extracted parasitics and the constraints' 5% derates (the latest sink taken late and the earliest early, common trunk
included), because the budgets below count that derate and sign-off times the clock paths with it. The tree without
derates is reported beside it.

A gated bank's clock passes the mux, the trunk and the tree like any other, and then its register gate in the place
of a leaf buffer, so the gate is a stage of its own (mux, trunk, tree, gate, leaf net). Each gate is placed at the
centre of its bank's flip-flops after global placement, with the flip-flops drawn to within 12 um of it, and sized from
ICGx4 to ICGx8DC to the delay of a leaf buffer at SS (38 ps). The banks of the configuration registers and of the
loops are not drawn in: their wide buses meet in one column east of the logs, and drawn in they overflowed the global
route there (run overflow-trials). Their leaf nets are therefore longer, and their gates take more of the gate
stage. The tree builder takes every gate as a leaf. It builds
nothing below a gate and drives the gate's clock pin early by the gate's delay, so the bank arrives with the ungated
registers. The clock report gives the gated and ungated registers and the gate stage apart.

The tree builder balances the leaves on estimated wires. Routed, the long branches (those to the SRAM gates in the
west above all) come out up to 16 ps faster than it planned. The routed ECO therefore reads the earliest and the
latest sink of each leaf driver (leaf buffer, register gate or SRAM gate) in both functional modes at SS, with the
derates, and moves a driver whose earliest sink lies more than 74 ps before the latest sink to the next slower
threshold voltage. The cell keeps its footprint and pins, so no wire moves.

The far sink of release 1.2 lies about 316 um (Manhattan) from the mux, so a trunk in RVT or on lower layers would
not meet the limit. The two sources differ only in their own NAND2, so insertion depends on the mode by a few ps.

The derivative's die is about 5 um wider and 3 um taller, so the far sink moves about 8 um further from the mux. The
trunk, tree and leaf stage of release 1.2 take 275 ps over its 316 um, less than 0.9 ps a micrometre, and at that
rate the 8 um add about 7 ps, derate included. Buffer delay does not grow with the distance, so the average rate lies
on the safe side. About 2 ps of it falls on the trunk, which follows the centre of the logic east and north, and the
rest on the tree levels. The 1,000 new ungated sinks lie in the Farrow region, in the middle of the core and not at
the far end of the tree.

==========================================  ======  ==============  ==============  ==========
item at SS, 0.63 V, 100 C, derated (ps)     budget  release 1.2     release 2.0     release 2.0
                                                    measured        estimate        measured
==========================================  ======  ==============  ==============  ==========
port buffer and wire to the mux             25      26              26              not traced
NAND2 and NAND3 in the mux                  50      32              32              not traced
trunk toward the centre of the logic        80      77              79              not traced
tree levels above the leaves                130     156             161             not traced
leaf buffer or register gate, and leaf net  40      42              42              17.3 to 42.7
subtotal                                    325     333             340             not traced
late derate, 5%                             16      in above        in above
latest sink                                         336.3           about 343       331.6
margin to the limit                         9       13.7            about 7         18.4
insertion limit                             350     350             350             350
==========================================  ======  ==============  ==============  ==========

Release 1.2's column follows the clock path to a register on the latest leaf net of run release-1.2b in low-power mode
at SS (333 ps), and its latest sink arrives 3.3 ps later. The derivative's measured column is the clock report of run
cut-pass (``make clock-report``) in low-power mode at SS with derates. Its latest sink arrives at 331.6 ps with
71.2 ps of skew, and the register gates take 17.3 to 42.7 ps. The path was not traced stage by stage. The latest sink
came in about 11 ps earlier than estimated, and in wide mode at SS the figures are 326.2 and 71.8 ps. The trunk ends a
third of the way short of the centre, so the tree's first level carries that last third. The trunk and its route to the
east edge are laid out first on the derivative's floorplan, and ``make clock-report`` with ``CLOCK_REPORT_STAGE=cts``
reads the tree stage and holds it 10 ps inside the limits before the design is routed.

=================================================  =========
skew item                                          ps
=================================================  =========
leaf balance after tree synthesis                  40
derate on the paths below the common point, 5%     25
margin                                             15
skew limit                                         80
=================================================  =========

Release 1.2 measured 74.1 ps of skew at wide SS (run release-1.2b). The longer tree adds about 0.3 ps of derate below
the common point, so the derivative's skew is estimated at about 75 ps, and run cut-pass measured 71.8 ps (wide
SS). The limits stay 350 ps and 80 ps in both functional modes.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 and M6, M7 straps where the drop needs them, and a mesh on M8 and M9.
Signals route on M1 to M7. The feed points stand for the chip's bumps, one per rail every 50 um, each fed over its
16 um pad on M9. The hierarchy is one flat level, so the whole 3% of each rail is this level's.

The SRAMs carry a large share of the power, and 16 of the 18 macros sit in the west 40% of the core. The kit's notes
give a drop of 2.7% at 1.6 W/mm2 for a mesh with one feed point per bump at 50 um. The drop scales with the local
power density, so 3% allows about 1.8 W/mm2 on that mesh, and the estimate below shows that the west region needs a
denser one.

=============================================================  ================
item (typical corner, 0.7 V)                                   value
=============================================================  ================
rail limit, 3% of 0.7 V                                        21 mV
west region, 40% of the 23,747 um2 core                        0.0095 mm2
SRAM power in it (8 x 1 mW + 8 x 2 mW)                         24 mW
clock-pin energy of its macros, gated by access (estimate)     5 mW
logic power in it (estimate)                                   10 mW
power density                                                  4.1 W/mm2
drop at the base mesh, scaled                                  7%
mesh density needed over the west region                       2.3 x base
=============================================================  ================

The west region therefore gets M7 straps and M8 and M9 at half their pitch over the macros, and the SRAM clocks are
gated by access. Sign-off measures whether that is enough. The budget per rail is shared out along the path from the bump.

==========================================  ======
segment                                     mV
==========================================  ======
bump pad and M9 feed                        2
M9 and M8 mesh                              5
vias and straps on M7, M6 and M5            6
rails on M2 and M1 to the cells             6
margin                                      2
total                                       21
==========================================  ======

Every figure here rests on the SRAMs' stated power and on estimates of logic power, so it is an estimate until
sign-off measures the drop on the routed database.

Timing budgets
--------------

Core stage
~~~~~~~~~~

Setup is met at SS, 0.63 V, 100 C with 5% derates on cells and nets. A register-to-register stage gets the
following, with SDFHx1 figures from the SS library.

================================================  ===========  =============
item                                              wide (ps)    lowpower (ps)
================================================  ===========  =============
period                                            939.92       1629.19
setup uncertainty, 3%                             28.2         48.9
clock-to-output, 80 ps with 5% derate             84           84
setup                                             30           30
skew and clock derate on the non-common path      40           40
left for logic and wire, derated                  757.7        1426.3
logic and wire before the 5% derate               721          1358
allocated per stage                               700          700
================================================  ===========  =============

Wide mode binds, and every pipeline allocation is made against 700 ps. The 21 ps left is for wire that placement
does not see. The accumulator read, add and write-back of the issue must fit this one stage.

SRAM read
~~~~~~~~~

A macro's clock passes its wrapper's clock gate, so it arrives later than the clock of the register beside it.

================================================  ===========
item (wide mode)                                  ps
================================================  ===========
period                                            939.92
setup uncertainty                                 28.2
clock gate on the macro clock                     45
access, 218 ps with 10% derate                    240
setup of the capturing register                   30
skew                                              40
left for wire and logic, derated                  556.7
before the 5% derate                              530
================================================  ===========

Read data is registered beside the macro, and the tap window takes it a cycle later. The address and enable paths
into a macro have the same figures, with the macro's 50 ps setup (55 ps derated) in place of the register's.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and the registers on port paths must lie within
30 ps of that mean.

==============================================  ===========  =============
out_* item                                      wide (ps)    lowpower (ps)
==============================================  ===========  =============
period                                          939.92       1629.19
output delay                                    425          735
setup uncertainty                               28.2         48.9
left from the mean clock to the pin             486.7        845.3
register later than the mean                    30           30
clock-to-output, derated                        84           84
output buffer (BUFx4) into 5 fF, derated        72           72
left for wire                                   300.7        659.3
==============================================  ===========  =============

The output registers sit at the east edge, so the margin covers the wire from the last pipeline stage. Hold at the
pins at FF is met with 24 ps to spare even when a register is 30 ps early (40 ps clock-to-output and 22 ps of buffer
against 8 ps of uncertainty).

===========  =============  ===========  ============  ===================================
port group   clock          delay (ns)   left (ns)     note
===========  =============  ===========  ============  ===================================
fe_*         clk_fe         4.4          5.08          crosses the FIFO columns at the west
ring_* in    clk_ring       9.0          10.4
ring_* out   clk_ring       9.0          10.4
===========  =============  ===========  ============  ===================================

Forwarded clock
~~~~~~~~~~~~~~~

The correlator bank is clocked by clk_core_out, so its arrival is bounded as well. clk_core_out is a generated clock
on its own port. Its edge at the pin must come 0 to 120 ps after the mean clock arrival at the out_* registers, at
every corner in both functional modes. out_* is also timed against clk_core_out, with the same output delays as
against clk_core.

=============================================  ===========  ===========
item, from the registers' mean arrival (ps)    SS           FF
=============================================  ===========  ===========
register offset                                -30 to 30    -30 to 30
clock-to-output                                80 to 95     40 to 45
output buffer                                  68 to 75     22 to 28
out_* at the pins                              118 to 200   32 to 103
clk_core_out at its pin                        0 to 120     0 to 120
=============================================  ===========  ===========

Without repair, out_* could change up to 90 ps before the clk_core_out edge at FF. The hold check against
clk_core_out (0 ps output delay and 8 ps uncertainty) makes the router add up to about 100 ps to those paths, which
the 300 ps of wire margin at SS affords. out_* then change at least 8 ps after the clk_core_out edge and at least
425 ps (wide) before the next one. The measured window is reported for each routed run.

Scan
----

Full scan runs in 12 chains whose lengths differ by at most one. Flip-flops are swapped for scan cells after the
floorplan and stitched by location after the first global placement, with a lockup latch where a chain crosses from
one clock tree to another. Once the clock tree stands, each chain is reordered so that the flops of one leaf net or
register gate follow each other. The chain keeps its members, its ends and its lockup latches. A shift path inside one
leaf net has no clock skew to pad. With the HB delay cells in hold repair, this took the hold buffers of the layout
from 3,210 (run release-1.2) to 1,027 (run release-1.2b). The clock mux synchronizers and the reset synchronizers are
left off the chains, because a shifted value would reach a clock enable or a reset. They are plain flip-flops in
wrapper modules. No chain ends on a synchronizer's first stage, and scan_en gets a buffer tree. The spare flip-flops
are off the chains as well.

Targets
-------

===========================================  =========================================  ===========================
target                                       limit                                      measured by
===========================================  =========================================  ===========================
setup, hold, slew, capacitance, fanout       every mode at SS and FF                    sign-off
port budgets, port-register skew             as above                                   sign-off
placed timing before the clock tree          wide mode at SS within 5% of the period    early sign-off
size                                         about 87,000 placed cells (estimate),      sign-off and a project
                                             ceiling 100,000                            script
interpolation error                          about 55 dB below a tone at 0.10 cycles    the model's sine check
                                             per sample
throughput                                   818.4 MS/s wide, 613.8 MS/s low-power      testbench
issue-to-output latency                      34 core cycles                             testbench assertion
delay-correction loop and angle lag          8 core cycles at every place of the        testbench assertions
                                             pattern, angle at issue plus 10
global-route overflow                        0 before detailed routing                  the route stage
static IR drop                               3% per rail                                sign-off
insertion delay and skew                     350 ps and 80 ps in both functional        project script
                                             modes
utilization and outline                      53%, 3:2, die area as a goal from RTL      project script, sign-off
                                             freeze                                     from RTL freeze
SLVT share                                   at most 35% of cells                       project script
scan                                         12 chains within one flop, ordered by      project script
                                             clock leaf, every chain flushed
power, wide workload                         at most 58.5 mW                            sign-off
power, low-power workload                    reported                                   sign-off
mode switch on the netlist                   no mux pulse shorter than 469.96 ps, no    project script
                                             FIFO sample lost or repeated, estimates
                                             held, aligned within 64 cycles
===========================================  =========================================  ===========================

The switch test runs on a zero-delay netlist at 1 fs resolution, where a steady wide-mode pulse is exactly half the
clk_sys period. The measured figures are recorded in runs/.
