Ports and registers
===================

``ammolite_fdr`` takes samples per band on clk_fe, returns them as one time-multiplexed stream on clk_core, and is set
up over the register ring on clk_ring. This page gives what you see at its ports and registers, fully enough to verify
the block from. Every input is registered or synchronized before use, and every output comes from a register, except
clk_core_out.

Ports
-----

==============  ===  =====  ============  ========================================
port            dir  width  timing        meaning
==============  ===  =====  ============  ========================================
clk_sys         in   1      clock         1063.92 MHz, drives clk_core in wide mode
clk_lp          in   1      clock         613.8 MHz, drives clk_core in low-power mode
clk_fe          in   1      clock         102.3 MHz, front-end samples
clk_ring        in   1      clock         50 MHz, register ring
clk_test        in   1      clock         100 MHz, scan shift
rst_core_n      in   1      asynchronous  core domain reset, active low
rst_fe_n        in   1      asynchronous  front-end domain reset, active low
rst_ring_n      in   1      asynchronous  ring domain reset, active low
pwr_lp_sel      in   1      asynchronous  1 asks for clk_lp as the core clock
pwr_lp_active   out  1      clk_lp        1 while clk_lp drives clk_core
test_mode       in   1      static        1 selects clk_test for every flip-flop
scan_en         in   1      static        1 shifts the scan chains
scan_in         in   12     clk_test      scan chain inputs
scan_out        out  12     clk_test      scan chain outputs
fe_i            in   96     clk_fe        in-phase samples, band ``b`` in bits 12b+11:12b
fe_q            in   96     clk_fe        quadrature samples, same layout
fe_valid        in   8      clk_fe        bit ``b`` marks a sample of band ``b``
out_i           out  14     clk_core      in-phase output sample
out_q           out  14     clk_core      quadrature output sample
out_band        out  3      clk_core      band of the output sample
out_valid       out  1      clk_core      1 when out_i, out_q and out_band hold a sample
out_epoch       out  1      clk_core      1 with the first sample of an epoch
clk_core_out    out  1      clock         clk_core forwarded to the correlator bank
ring_in_valid   in   1      clk_ring      ring byte valid
ring_in_sop     in   1      clk_ring      first byte of a packet
ring_in_data    in   8      clk_ring      ring byte
ring_out_valid  out  1      clk_ring      ring byte valid
ring_out_sop    out  1      clk_ring      first byte of a packet
ring_out_data   out  8      clk_ring      ring byte
==============  ===  =====  ============  ========================================

The port budgets, the clk_core_out window and the power-controller handshake are given in :doc:`integration`.

Number formats
--------------

============================  =====  ======================================================  ========================================
quantity                      width  format                                                  unit
============================  =====  ======================================================  ========================================
input sample (fe_i, fe_q)     12     signed two's complement                                 full scale 2^11
output sample (out_i, out_q)  14     signed two's complement, rounded half up and saturated  half an input LSB
phase accumulator             40     unsigned, bits 39:32 integer, 31:0 fraction             input samples
mu                            12     unsigned, accumulator bits 31:20                        1/4096 sample
RATE                          40     unsigned, same as the accumulator                       input samples per grid tick (0.4 to 1.0)
COARSE                        9      unsigned                                                input samples
PILOT_F1, PILOT_F2            32     phase step, read as signed for their order              2^32 = one turn per grid tick
CORDIC angle                  16     unsigned, counterclockwise                              2^16 = one turn
OCC                           16     signed                                                  input samples
GD_EST halves                 32     signed                                                  2^24 per input sample
PH_EST halves                 32     unsigned                                                2^32 per turn
correction delta              32     signed, at most 1/4 sample per dump                     2^32 per input sample
============================  =====  ======================================================  ========================================

The grid tick is 1/102.3 MHz = 9.775 ns. A band at 102.3 MS/s has RATE = 2^32 (the reset value), and a band at
40.92 MS/s has RATE = 0.4 x 2^32 = 0x0066666666. The output carries the input at twice its scale, so an input at full
scale leaves 6 dB of headroom before the output saturates. Interpolation and rotation follow the reference model bit
for bit.

Front-end input
---------------

Band ``b`` has a sample in a clk_fe cycle when ``fe_valid[b]`` is 1, and the sample is ``fe_i[12b+11:12b]`` and
``fe_q[12b+11:12b]``. Bands are independent, so any set of bits of fe_valid may be 1 in one cycle. There is no
back-pressure. A band can take at most one sample per clk_fe cycle, and its mean rate must match its RATE word.

Sample ``n`` of a band is the n-th sample with ``fe_valid[b]`` set since the band was started, and it is written at
delay-line address ``n mod 256``. Samples of a band whose CONTROL.band_enable bit is 0 are dropped. The first sample
that counts is the first one after the enable has reached the clk_fe side. Wait 16 clk_fe cycles after the ring reply
of the write that sets the bit before you present the band's first sample.

Output stream
-------------

Each issue produces one output sample exactly 34 core cycles after its issue edge. In that cycle out_valid is 1,
out_band holds the band and out_i and out_q hold the sample. In wide mode the eight bands come out in ascending order
at cycles 0 to 7 of every tick. In low-power mode the kept bands come out in ascending order, one in every cycle.
out_valid is 0 in every other cycle. out_i, out_q and out_band carry a sample only while out_valid is 1. out_i and
out_q have no reset, so they are unknown until the first sample has passed. out_valid, out_band and out_epoch are 0
while rst_core_n is asserted. After the reset, out_valid and out_epoch stay 0 until the first sample, and out_band is
free while out_valid is 0.

A band starts at a tick boundary, one or two ticks after the CONTROL write that raises its enable, and every band
raised by one write starts in the same tick. Its tick index ``t`` counts grid ticks from there, parked ticks
included. The issue of tick ``t`` interpolates at position
``P(t) = -COARSE[b] + t * RATE[b] + C(t)`` input samples, where ``C(t)`` is the sum of the corrections that entered the
accumulator before tick ``t``. Sample ``n`` lies at position ``n``. With ``n`` the integer part of ``P(t)``, the output
is interpolated from samples ``n - 2`` to ``n + 3`` (FARROW_TAPS = 6), and at a fraction of 0 it is sample ``n`` itself.
Samples before sample 0 read as zero, so the output is zero until ``n + 3`` reaches sample 0 and is interpolated from
a partly zero window until ``n`` reaches 2 (warm-up). Release 1.3 and earlier releases, at four taps, use samples
``n - 1`` to ``n + 2`` and end the warm-up at ``n = 1``, with the same group delay. The
output is also zero, with out_valid 1, while the band's window refills after a re-centre. The reference model gives
every other output bit for bit.

The epoch count advances once a grid tick and wraps after EPOCH_TICKS + 1 ticks. out_epoch is 1 with the first output
sample in the tick whose count is 0, or with the first sample after it when that tick issues nothing, and 0
otherwise. A re-centre steps the count with the bands, one step at a time, and out_epoch stays 0 while steps are still
due, so a move gives exactly one epoch that is shorter or longer by ``n`` ticks (modulo EPOCH_TICKS + 1). Release 1.0
gave a second strobe when a step passed the count through 0 at a tick on its way, which split that epoch in two.

A band whose enable is 0 has no output. A fall of the enable stops the band's issues from the first core cycle in
which it is 0, and the outputs of the band's earlier issues still leave in the 34 core cycles that follow. A parked
band in low-power mode has no output.

Bias loops
----------

Every band ends a dump each 2^(6 + dump_log2) of its ticks. A dump is kept only when every tick of it had a sample
and no mode switch or re-centre fell inside it (a switch at its first tick does not count, and Re-centre gives the
ticks that a move covers). A kept dump updates the band's LMS estimates and averages when CONTROL.loop_enable is 1.
With loop_enable 0, dumps are still made and logged, but every estimate is held and no correction is made. The loop
gains and loop_enable are read when the dump's result reaches the loops, a few cycles after its last sample.

PILOT_F2 must lie above PILOT_F1 when both are read as signed 32-bit frequencies, because the group-delay error is
taken from tone 1 against tone 2 and changes sign with their order.

The change in the averaged group delay is the band's correction, limited to a quarter sample per dump. The averaged
phase becomes the band's CORDIC angle. For a dump that ends with the sample of tick ``t``:

=================================================  =========  =========
effect                                             wide       low-power
=================================================  =========  =========
correction enters the accumulator add              tick t+4   tick t+7
first output rotated by the new angle              tick t+4   tick t+6
=================================================  =========  =========

The output of the tick whose add carries a correction is still taken at the old position, and the next tick is the
first at the corrected one. A band restart clears its estimates, averages and pending correction.

Dump log records
----------------

When CONTROL.log_enable is 1, every dump, kept or not, writes one record into each log at LOG_PTR.

=====  ========================================
bits   field
=====  ========================================
63:61  band
60     1 when the dump was kept
59:48  dump index since the band's start, wrapping
47:32  error, bits 32:17 of the 33-bit error,
       free in a record whose kept bit is 0
31:0   estimate after the update
=====  ========================================

The delay log holds the group-delay error and GD_EST bits 31:0, and the phase log the phase error and PH_EST bits
31:0. The kept bit does not depend on loop_enable. A dump whose last tick has no sample produces no record.

Register ring
-------------

The ring carries 11-byte packets, one byte in each clk_ring cycle with ring_in_valid at 1 and the first byte with
ring_in_sop at 1. The bytes of a packet need not come in consecutive cycles.

======  ========================================
byte    contents
======  ========================================
0       bit 7 rw (1 write, 0 read), bits 6:0 hop count
1       register address
2 to 9  data[63:0], little-endian (byte 2 holds bits 7:0)
10      status, written by the node that performs the access
======  ========================================

The node acts on the hop count of the first byte.

=========  ========================================
hop count  action
=========  ========================================
0          the node takes the packet, performs the access and sends the answer
1 to 126   the node decrements the hop count and passes the packet on unchanged otherwise
0x7F       an answer from a node further up the ring, passed on unchanged
=========  ========================================

A passed byte that is taken at clk_ring rising edge ``k`` is driven on ring_out_* from edge ``k + 1``, so the next node
takes it at edge ``k + 2``. The node does not count the bytes that it passes, so after a passed first byte it passes
every byte until the next first byte. A node takes the 11 bytes of its packet, performs the access in the core domain,
and then sends the answer as 11 bytes in consecutive cycles. The answer has hop count 0x7F, the same rw bit and address,
the read data for a read or the data as sent for a write, and this status byte:

======  ========================================
status  meaning
======  ========================================
0x01    done
0x03    done, address outside the register map
0x02    not performed, the core domain was in reset
======  ========================================

The node holds one packet at a time. From the last byte of the packet it takes until the last byte of its answer, it
drops every byte that arrives, packets for other nodes included. You must therefore keep one packet at a time on the
ring and send the next one only after the answer to the last has come back. A new first byte inside a packet that the
node is taking abandons that packet. Bytes that arrive before any first byte since a reset or since the node's own
answer are dropped.

The access reaches the core domain through a level handshake. Only data bits 39:0 cross, because no register holds
more, and a write replaces the whole register in one core cycle. The answer's first byte leaves about six clk_ring
cycles after the last byte of the packet (derived from the RTL with clk_core far faster than clk_ring). A read of
LOG_READ takes a few core cycles more, and up to eight more while log writes hold the port.

Registers
---------

All registers are 64 bits wide and live in the core domain. Writes to a read-only register are ignored. Reading an
address outside the map returns 0, a write to it is ignored, and both set STATUS.bad_address and the error bit of the
answer. Unused bits read as 0.

========  ===========  =======  =====================  ========================================
address   name         access   reset                  contents
========  ===========  =======  =====================  ========================================
0x00      ID           RO       0x0602_414D_4D4F_4644  block identifier, taps and revision
0x01      CONTROL      RW       0x0000_0000_4666_3F00  band enables, kept bands, dump length, loop gains
0x02      STATUS       RO, W1C  0                      sticky flags and the mode
0x03      EPOCH_TICKS  RW       1023                   grid ticks per epoch, less one, in bits 19:0
0x04      OCC_BOUNDS   RW       0x0000_0000_012D_0011  lower bound in bits 8:0, upper in bits 24:16
0x05      LOG_READ     RW       0                      dump log selection on write, log record on read
0x06      LOG_PTR      RO       0                      dump log write pointer
0x10 + b  RATE[b]      RW       0x01_0000_0000         rate word of band ``b`` in bits 39:0
0x18 + b  COARSE[b]    RW       0                      coarse delay of band ``b`` in bits 8:0
0x20 + b  PILOT_F1[b]  RW       0                      tone 1 phase step per grid tick in bits 31:0
0x28 + b  PILOT_F2[b]  RW       0                      tone 2 phase step per grid tick in bits 31:0
0x30 + b  GD_EST[b]    RO       0                      averaged estimate in bits 63:32, LMS estimate in bits 31:0
0x38 + b  PH_EST[b]    RO       0                      averaged estimate in bits 63:32, LMS estimate in bits 31:0
0x40 + b  OCC[b]       RO       0                      occupancy at the last tick in bits 15:0
========  ===========  =======  =====================  ========================================

CONTROL fields:

=====  ===========  =====  ========================================
bits   field        reset  meaning
=====  ===========  =====  ========================================
7:0    band_enable  0      bit ``b`` runs band ``b``, and a rise restarts it
15:8   lp_bands     0x3F   bands kept in low-power mode, the six lowest set bits are used (set exactly six)
19:16  dump_log2    6      dump length 2^(6 + dump_log2) ticks, values above 10 act as 10
23:20  gd_shift     6      group-delay LMS step 2^-gd_shift
27:24  ph_shift     6      phase LMS step 2^-ph_shift
31:28  avg_shift    4      averager factor 2^-avg_shift
32     loop_enable  0      1 lets kept dumps update the estimates, 0 holds them
33     log_enable   0      1 writes a log record per dump, and a rise restarts the log at address 0
=====  ===========  =====  ========================================

STATUS fields:

=====  ===========  ===========  ========================================
bits   field        access       meaning
=====  ===========  ===========  ========================================
7:0    recentre     sticky, W1C  bit ``b`` set when band ``b`` left the bounds and all bands were moved
15:8   bound        sticky, W1C  bit ``b`` set when a correction of band ``b`` was held back at a bound
16     lp_active    RO           the core's copy of the mode, 1 in low-power mode
17     bad_address  sticky, W1C  an access outside the map was seen
25:18  overflow     sticky, W1C  bit ``18 + b`` set when a sample of band ``b`` found its FIFO full and was dropped
33:26  fe_reset     sticky, W1C  bit ``26 + b`` set when band ``b`` was enabled while the front end was in reset
34     mode_switch  sticky, W1C  set when the core's copy of the mode changed
=====  ===========  ===========  ========================================

A flag raised in the same cycle as the write that clears it stays set.

STATUS.overflow is raised for each sample that is dropped at a full FIFO (see FIFO full and empty below), a few core
cycles after the clk_fe edge that brought it, because the event passes a two-flop synchronizer into the core. Samples
that arrive while rst_fe_n or rst_core_n holds the write side are ignored and raise nothing. It is cleared by
rst_core_n like every STATUS flag, and rst_fe_n leaves it as it is.

STATUS.fe_reset is raised for band ``b`` in every core cycle in which the core's copy of rst_fe_n is asserted and
CONTROL.band_enable bit ``b`` is 1. The copy asserts and releases a few core cycles after the port (see Resets
below). A write of 1 made while the copy is still asserted therefore leaves the bit set, and you should clear it only
after rst_fe_n has risen. The bit is cleared by rst_core_n, and rst_fe_n alone clears no STATUS flag.

STATUS.mode_switch is set in every core cycle in which STATUS.lp_active differs from its value one core cycle
earlier. It therefore records a switch into low-power mode and the switch back, even when both fall between two
reads of STATUS and lp_active reads the same each time. Read STATUS, and if bit 34 is set, the mode has switched
since you last cleared the bit, and the parked bands may have held their estimates and stopped their output
meanwhile. Write 1 to bit 34 to clear it. Like every STATUS flag, it stays set when a switch is seen in the cycle of
the clearing write. rst_core_n clears the bit too. The core's copy of the mode and its value one cycle earlier have
no reset and follow the mode through a core reset, so a core reset in either mode does not set the bit. Release 1.2
and earlier releases read 0 in bit 34.

ID fields:

=====  ==========  ==================  ===============================================================
bits   field       value               meaning
=====  ==========  ==================  ===============================================================
63:60              0
59:56  taps        6                   FARROW_TAPS, the Farrow's tap count, 0 in release 1.3 and
                                       earlier releases
55:48  revision    0x02                0x01 in release 1.3, 0x00 in release 1.2 and earlier releases
47:0   identifier  0x414D_4D4F_4644    the block, the same in every release
=====  ==========  ==================  ===============================================================

ID reads 0x0602_414D_4D4F_4644 in release 2.0 and 0x0001_414D_4D4F_4644 in release 1.3, so software tells the two
parts apart by it. Read a taps field of 0 as four taps, because the releases before 2.0 have four taps and no taps
field.

OCC_BOUNDS resets to a lower bound of 17 and an upper bound of 301 samples. Release 1.3 and earlier releases reset
to 16 and 300, because their window holds one sample less ahead of the position. The same usable range of 284
samples lies between the bounds in every release, and :doc:`specification` derives them.

LOG_READ and LOG_PTR:

==============  ====  ========================================
register        bits  meaning
==============  ====  ========================================
LOG_READ write  8     log to read, 0 delay log, 1 phase log
LOG_READ write  7:0   address of the next record to read
LOG_READ read   63:0  the selected record, after which the address increments
LOG_PTR         7:0   address of the next record to be written
LOG_PTR         8     1 once the log has wrapped since log_enable last rose
==============  ====  ========================================

Resets
------

Each reset acts on its own domain at the first edge of its clock after the port falls. Its far-side copy in each
domain that shares a crossing with it is fully synchronous and acts two edges of that domain's clock later.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - reset alone
     - what happens
     - ports meanwhile
   * - rst_core_n
     - Every core register returns to its reset value, the register map included, so every band stops and its
       estimates are cleared. The answer of the last ring access has no reset, so an access that the core performed
       before the reset keeps its answer. The FIFO write sides are held cleared through their copy of the reset. The dump log
       restarts at address 0. The clock mux has no reset and keeps clk_core running, and STATUS.lp_active keeps
       following the mode.
     - out_valid and out_epoch are 0. fe inputs are ignored. A ring packet for this node is answered with status
       0x02.
   * - rst_fe_n
     - The input registers and FIFO write sides are cleared, and every FIFO loses the samples it held. Each FIFO read
       side stays empty for 64 core cycles after its copy of the reset is released. The core keeps running, so the
       position of every running band moves on without its samples and its occupancy falls. STATUS.fe_reset is set
       for every band that is enabled while the core's copy of the reset is asserted.
     - fe inputs are ignored.
   * - rst_ring_n
     - The ring node returns to idle and drops any packet it holds. The core half of the handshake restarts from idle
       through its copy of the reset, and it serves a new request only after it has seen the request low. Register
       values and the datapath are untouched.
     - ring_out_valid is 0 and ring input is dropped.

STATUS.fe_reset tells you that the front end was reset and which bands were running through it. After rst_fe_n you
must restart every band whose bit is set (clear its enable, then set it again) and start its samples as after any
start, because its sample count no longer matches its position. Once rst_fe_n has risen, write 1 to those bits to
clear them. A band that you enable again while the reset is still asserted has its bit set again, although it is
restarted, so clear the bits after the reset in every case. Clear the
enables before or during the reset where you can. A band left running can otherwise fall below the lower bound and
re-centre every band, and you must then also clear STATUS.

A ring write that the core had already performed when rst_ring_n fell stays performed, but it is never answered, so
you must read the register back. No write is ever performed twice. No port accepts a transfer while the logic behind
it is in reset.

==========================  ========================================
port                        first transfer taken after the reset
==========================  ========================================
ring_in_*                   the byte at the third clk_ring rising edge after rst_ring_n rises
ring_in_* after rst_core_n  a packet whose last byte is taken at the third clk_ring rising edge after rst_core_n
                            rises or later, and an earlier packet is answered with status 0x02
fe_* after rst_fe_n         the sample at the third clk_fe rising edge after rst_fe_n rises
fe_* after rst_core_n       the sample at the fifth clk_fe rising edge after rst_core_n rises
==========================  ========================================

Where requests meet
-------------------

Delay line
~~~~~~~~~~

Each delay line is single-port, and a write from the FIFO and a read into the window of the same band can fall in one
cycle. The read wins, because a window refill is on the issue path, and the sample waits in a one-sample buffer until
the first cycle without a read. A sample is not written over before it has entered the window, because the buffer
writes into the line only while fewer than 255 of its words hold samples that the window has not taken.

The line also keeps the samples behind the window that a move back (see Re-centre) reads again. Every band holds back
up to 49 samples in its FIFO and buffer. Its line writes over a word only while more than 49 samples wait, or while
it holds fewer than the window's 8 samples (6 at four taps) from the window's first tap on. The line therefore keeps
at least 248 samples behind the window's first tap (250 at four taps), and the FIFO and the line keep the last 305
samples received. A move back uses up the samples that it goes back over, until the band has received as many again.
A move forward to an occupancy below about 55 reaches samples that still wait in the FIFO, so the band outputs zero
for up to about 10 ticks in wide mode and 17 in low-power mode while the FIFO, at one sample every two core cycles,
refills the window.

FIFO full and empty
~~~~~~~~~~~~~~~~~~~

A FIFO drains into its delay line only while the line may write (see Delay line). It holds up to 50 samples, and it
fills only when the delay line is full.
A FIFO is judged full against its copy of the read pointer in clk_fe, which lags by a few cycles. A sample that
arrives while the FIFO is full is not written and not counted, and it sets the band's bit of STATUS.overflow. Every
later sample of the band then lies one position earlier than its count says, and you must restart the band to align
it again. This cannot happen while the occupancy
stays inside OCC_BOUNDS, because the upper bound lies 26 samples below the band's capacity. An empty FIFO gives
nothing to its delay line, and the band's occupancy falls until a correction is held back or the band leaves the lower
bound. A FIFO of a band whose enable is 0 is drained, one sample every two core cycles, and its samples are dropped at
the delay line. When the band stops inside OCC_BOUNDS, its FIFO is empty within 200 core cycles, less than the 22
clk_ring cycles (440 ns at 50 MHz) that the answer to the write and the next packet take, so the next write may set
the enable again. With clk_ring faster than 50 MHz, keep the enable at 0 for 200 core cycles, so that none of the
samples that the band held back counts as a sample of the new run.

Fill bounds and corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A band's occupancy is the number of samples written into its FIFO minus the integer position of its accumulator. It
starts at COARSE, and it is measured once a tick and can be read in OCC. COARSE must therefore lie inside OCC_BOUNDS.

A correction is held back in one direction once the occupancy is within one sample of a bound. At OCC_BOUNDS.low + 1
or below, a correction that would advance the position waits, and at OCC_BOUNDS.high - 1 or above, one that would
retard it waits. A held-back correction is not cut to the bound. It waits whole in the band's pending correction and
enters at the first issue at which its direction is free again. STATUS.bound is set for the band at each issue that
holds one back. Corrections also wait while the band's window refills.

Re-centre
~~~~~~~~~

When a running band's occupancy is below OCC_BOUNDS.low or above OCC_BOUNDS.high at a tick, every running band is
moved by the same whole number of ticks ``n``. The lowest-numbered such band sets ``n``, which is its occupancy minus
its COARSE divided by its RATE, rounded to the nearest tick (at most 511). A move back is cut to the samples that the
delay lines still hold: its build stops one tick before any running band would go back further than its line holds
behind the window (see Delay line), less two samples. A move back at RATE 1.0 is thus never cut while it takes no band
back by more than 246 samples (248 at four taps), or 245 (247) at a lower RATE, and leaves every band at an occupancy
of 300 or less, unless one of them moved back within the last 140 ticks. The move is built at one tick a cycle, and
each band applies it at its next issue or parked advance by adding ``n`` times its own RATE to its accumulator, so the
issue after that one is the band's first at its new position. Each tone oscillator and dump counter steps by ``n``
ticks too, one tick a cycle from the samples of the re-centre's tick on, which is before the band's own jump, and the
epoch count steps while the move is built. The violating band thus returns to its COARSE occupancy, or stops short of
it after a cut move, and the interband alignment is kept. A dump counter steps modulo the dump length, so the dump in
progress ends at the counter's next wrap. When the counter's own steps pass over the dump's last count, that dump ends
with no log record, and the next dump takes its index.

STATUS.recentre is set for the violating band once its move is built. A moved band outputs zero until its window has
refilled. Every dump that holds a tick from the re-centre's tick to the band's first issue at its new position is
discarded, and the loops hold their estimates over it. A dump is also discarded while the steps of a long move are
still under way, which can last a few ticks past the band's first issue at its new position. A new re-centre waits
until every band has applied its move and 16 ticks have passed since the last one.

The reference model moves every band at the same tick and holds back a correction only when the sum would leave the
bounds, so it does not model the clamp and re-centre timing of the RTL bit for bit.

Pending correction against an issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A correction delta is forwarded into the band's next issue. When the delta is registered in a cycle in which the band
has no issue (a parked, refilling or held-back band), it is added into the band's pending correction. An issue uses the
pending value plus any delta forwarded in that cycle, and subtracts what it used from the pending value. When the two
have opposite directions at a bound, each is held back or entered according to its direction, so one can enter while the
other waits. The sum of the corrections applied to a band and its pending value therefore always equals the sum of its
deltas.

Log write against a ring read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each log SRAM has one port. A dump's log write always takes it. A ring read of LOG_READ waits in a core-side register
for the first cycle with no log write, reads the whole 64-bit record in that cycle and returns it. A record written
while the read waits is therefore returned in its new form. Dumps end at most once a cycle and only in issue cycles,
so a read waits at most eight cycles.

Configuration writes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write replaces a whole register in one core cycle, so no unit sees a partly written value.

============  ========================================================================
register      takes effect
============  ========================================================================
RATE          at the band's next issue or parked advance, and in a re-centre under way
PILOT_F1, F2  at the next tone step
COARSE        at the band's next start, and as the target of the next re-centre
band_enable   a rise at the next tick, a fall at once and without effect on other bands
lp_bands      at the next switch into low-power mode
dump_log2     at the start of the band's next dump
gains         when a dump's result reaches the loops
log_enable    at the next dump, a rise restarting the log at address 0
OCC_BOUNDS    at the next tick
EPOCH_TICKS   at the next tick, and a count already past the new value wraps to 0 at that tick
============  ========================================================================

Mode switch
~~~~~~~~~~~

The power controller raises pwr_lp_sel to enter low-power mode and lowers it to return. The sequence is given in
:doc:`integration`. The core sees the new mode through a two-flop copy of the mux's state. The mode of each tick is
taken from that copy in the second last cycle of the tick before, and a wide tick after a low-power one starts the
10, 10, 11, 10, 11 pattern from its beginning. Each change of the copy sets STATUS.mode_switch. After rst_core_n the
scheduler starts in wide mode and takes low-power mode, if pwr_lp_active is 1, at the first tick boundary. This first
switch uses the reset value of lp_bands (0x3F), so bands 0 to 5 are kept. Dumps that span the switch are discarded and
the loop estimates are held. Output samples stay bit-exact with the model, and the output is aligned again within 64
core cycles of the first edge of the new source.

Parked bands
~~~~~~~~~~~~

In low-power mode the bands outside the kept set are parked. They keep accepting samples, their accumulators advance
once a tick by their RATE on the second add path, and their tone oscillators advance once a tick. A parked band has
no output and ends no dump, so its estimates are held. A delta that was on its way when the band was parked waits in
the pending value and is applied at the first issue after the return to wide mode. The first output after the return
is the one of the tick in which the band is issued again, and it is bit-exact with the model.

Scan
~~~~

In shift mode (test_mode 1) every SRAM clock gate is held closed, because the access enables come from scan
flip-flops and would clock the macros at random. The macros keep their contents and are not tested by the chains.
The reset synchronizers are held released while test_mode is 1.
