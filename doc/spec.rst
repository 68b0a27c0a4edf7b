======================
oahu_sfd specification
======================

1 Design
========

oahu_sfd finds the start-of-frame delimiter (SFD) of an IEEE 802.15.4z HRP UWB
BPRF frame and forms the ranging timestamp of the frame's first path. The radio
chip carries two copies, one per receive antenna, for angle of arrival. Each copy
is one flat block in sky130_fd_sc_hd, restricted to the approved cells of
section 14, with about 37,000 standard cells and nine
sky130_sram_1kbyte_1rw1r_32x256_8 macros in an L-shaped outline. Every unit is
synthesized, placed and routed together, so the block has no partition budgets.

The front end delivers carrier- and timing-corrected samples at 499.2 MS/s, six
per cycle of the 83.2 MHz sample clock, with 4-bit I and Q. It also sends a start
strobe and the preamble code index found by acquisition. oahu_sfd requantizes and
correlates the samples against the loaded preamble code, accumulates the channel
impulse response (CIR) of the symbols that it classifies as preamble, matches the
SFD, raises the SFD strobe and then searches the CIR for the first path. The
result is a 40-bit timestamp in units of 1/128 chip, handed to the packet engine
as a record with a valid/ready handshake. An AHB-Lite slave on the 50 MHz fabric
clock loads the code and thresholds and reads status, results and the CIR.

The block accepts six samples in every cycle and never stalls. Ports, registers
and the outcomes of colliding requests are given in the oahu_sfd interface
specification. The data flow is shown below.

::

  fe_* --> sfd_input --> sfd_correlator --+--------------------> sfd_detector --> sfd_strobe
           (S1)          (S3 to S5)       |                        ^     |
                                          v                      h |     | classes
                                   sfd_delay_buffer --> sfd_accumulator <+
                                   (u_dly0..u_dly2)     (u_cir0..u_cir5)
                                                               |
                         ts_record <-- sfd_frame_ctrl <-- sfd_first_path

  AHB-Lite (hclk) <--> sfd_ahb_slave, sfd_regs <--> sfd_host_bridge (clk_sample)

2 Parameters and constants
==========================

The correlator sample precision SAMPLE_BITS (B below) is the sizing parameter of
the block. It is a parameter of the top module oahu_sfd and accepts 1 to 3. The
plan started at 2. The first full synthesis gave 46,994 to 93,653 cells at 2,
depending on the adder mapping, and the correlator alone shrinks by about 8,300
cells at 1, so the block is built with SAMPLE_BITS = 1, the setting nearest the
planned 37,000 cells. Throughput is the same at every setting. The fixed
constants are listed in the following table.

==============  =====  ==================================================
Constant        Value  Meaning
==============  =====  ==================================================
SYMBOL          508    Samples per preamble symbol (127 chips spread by
                       four)
CODE_LENGTH     127    Chips of the ternary preamble code
SPREAD          4      Samples per code chip
LANES           6      Samples per clk_sample cycle
WINDOW          510    Samples held by the correlator window (85 cycles)
DELAY           1016   Delay of the correlator output ahead of the
                       accumulator (two symbols)
STROBE_LATENCY  11     Cycles from the pins to the strobe (section 3.4)
RESET_LATENCY   1      Cycles from the first edge with rst_sample_n low
                       to the outputs' reset values (section 11)
==============  =====  ==================================================

A cycle k is the clk_sample period that ends at rising edge k. An input in cycle
k is taken by the block at edge k, and an output in cycle k is driven from edge
k-1 and seen at edge k. Each register stage therefore adds one cycle.

3 Sample path
=============

3.1 Requantizer
---------------

Each 4-bit rail value x (two's complement, -8 to 7) is requantized to a B-bit
signed value v and an odd mid-rise level. The shift is arithmetic.

::

  v     = x >>> (4 - B)
  level = 2v + 1

The levels are {-1, 1} for B = 1, {-3, -1, 1, 3} for B = 2 and the odd values
-7 to 7 for B = 3. The sample index n counts valid samples. A cycle with
fe_valid low carries no samples and moves nothing in the sample path.

3.2 Correlator
--------------

For every valid sample n the correlator forms, on each rail separately, the sum
below and its scaled and saturated output y.

::

  sum[n] = SUM(k = 0..126) c[k] * level[n - 504 + 4k]
  y[n]   = sat8(sum[n] >>> (B - 1))        saturated to -128..127

Here c[k] in {-1, 0, +1} is chip k of the active code (interface specification,
section 5.5). A received symbol whose first chip arrives at sample S therefore
peaks at S+504 and completes at S+507. The window holds 510 samples (85 cycles,
2,040 bits at B = 2), which is the span from the oldest sample of lane 0 to the
newest of lane 5. Six lanes by two rails give twelve adder trees of 127 ternary
inputs, pipelined in three stages.

The correlator runs on every valid sample, inside or outside a frame. Its window
and trees hold data and are not reset, and only the valid pipeline is reset.
After a sample-domain reset, fe_start is ignored until the window has been
filled (warm-up, section 9), so every y that a frame uses is defined.

3.3 Delay buffer
----------------

The delay buffer holds the correlator output for DELAY = 1016 valid samples, so
that the live symbol s and the delayed symbol s-2 sit at the same tap in every
cycle. One CIR read of tap t then serves both the detector (live sample) and the
accumulator (delayed sample). The spare symbol of delay gives the classification
of symbol s-2 a full symbol to finish, wherever its window closes.

The three macros u_dly0 to u_dly2 each hold two samples of I8/Q8 per word, so
the six lanes of a cycle take one word in each macro. Each macro is written on
port 0 and read on port 1 in every valid cycle, as a circular buffer of 171 rows.
Because 1016 = 6 x 169 + 2, the delayed sample of lane j comes from lane j-2 of
the cycle 169 valid cycles earlier for j >= 2, and from lane j+4 of the cycle
170 valid cycles earlier for j < 2. The previous read word is kept in registers,
so one read per cycle supplies both. The delayed output y_del is aligned with the
CIR read data at stage S7.

3.4 Pipeline and strobe latency
-------------------------------

The sample domain is pipelined as listed in the following table. Stage S1 takes
the pins at edge k. The RTL may move work between S6 and S12, but the strobe
latency of 11 cycles is fixed.

========  ==========  ========================================================
Stage     Edge        Content
========  ==========  ========================================================
S1        k           sfd_input pin registers: requantized levels (6 lanes x
                      2 rails x B bits) entering the window, fe_valid,
                      fe_start, fe_code_index and tb_time
S3 to S5  k+1 to k+3  Correlator adder trees (three stages) and saturation, y
                      registered at S5
S6        k+4         Rotation and transport to the bank lanes, CIR read
                      address captured by the macros (port 1)
S7        k+5         CIR read data registered at the macro pins (h_read),
                      y_del aligned
S8        k+6         CIR taps, live lanes and their controls registered at
                      the detector, write-back data registered
S9        k+7         Per-lane rail products hI*yI and hQ*yQ and CIR
                      magnitudes, write-back data captured by the macros
                      (port 0)
S10       k+8         Sums of the window products of each lane pair, peak of
                      each lane pair
S11       k+9         Running symbol sum D and class margins, block peak
S12       k+10        Classification, CIR peak tracking, SFD match and strobe
                      register, so sfd_strobe is seen in cycle k+11
========  ==========  ========================================================

The requantizer of section 3.1 only selects the top B bits of each rail, so no
logic stands between the pins and the S1 registers. The S1 level registers are
ungated pin registers on clk_sample and take every edge, and the correlator
reads them as the newest six samples of its window. The history behind them is
gated by valid (section 3.2). No stage is numbered S2,
because the stage names follow the register names of the RTL. Frame control
decides a start from the S1 registers and loads the time-out counter at edge
k+1, so the time-out of section 6.7 keeps its count from the start cycle.

No logic precedes the detector's S8 registers, so the data from the bank rows
reaches the detector from register to register. T is a copy of CLASS_THR
registered in the detector a cycle after the configuration is applied, which
section 13.1 allows only between frames. The class margins
16 * D - T * Dref and 16 * D + T * Dref of section 6.4 are kept as running
sums beside D. S12 reads +1 where the first is not negative and -1 where the
second is negative or zero, so the tests of section 6.4 are kept exactly. While
Dref is undefined, which it is from the start of the frame until a symbol
s >= 3 is classified +1 (seed classes never set it), the class follows D alone
as section 6.4 gives. A valid block taken
while accumulating that has no window lanes restarts D and both margins. A
cycle without fe_valid carries no block, so a gap inside a window changes
none of them. Symbol windows carry window lanes only from symbol 3 on, and the
seed phase before it has blocks without them. From symbol 3 on, the next
window opens at least 508 - 2 * DET_PRE - POST >= 242 samples after a close
(section 6.3), so the reference of the last class is in place long before.
Seed results leave the detector at S10 and symbol results at S12. Symbol 3
closes in a later block than seed 2, so a seed result and a symbol result
never fall in one cycle.

If the close sample C_f of the final SFD symbol (section 6.6) arrives at the pins
in cycle k, sfd_strobe is high in cycle k+11 and in no other cycle. The
requirement is counted from the cycle that carries the sample completing the
final SFD symbol. With the strongest path at sample S of that symbol, the window
closes at C_f = S+504+POST and the symbol completes at S+507, so C_f lies
POST-3 samples later, at most 9 samples or 2 cycles. The budget is shown in the
following table.

========================  ======  ========================================
Item                      Cycles  Note
========================  ======  ========================================
Closing sample to strobe  11      S1 to S12
Window margin             2       POST-3 <= 9 samples after the completing
                                  sample
Total                     13      Requirement at most 14, so 1 cycle of
                                  margin
========================  ======  ========================================

The budget assumes that fe_valid stays high from the completing sample to C_f.
Each cycle without fe_valid in between delays C_f, and so the strobe, by one
cycle. The spare cycle covers one such gap, and two or more can exceed the
requirement's 14 cycles. Any gap in a frame sets GAP (section 9), so such a
record is marked.

4 Frame and slot timing
=======================

A frame starts in a cycle with fe_start = 1 and fe_valid = 1 while the sample
domain is idle, warmed up and out of configuration wait, and with fe_code_index
equal to CODE_INDEX. Sample 0 of that cycle is frame sample a = 0, and a counts
valid samples from there. Slot s = floor(a / 508) and tap t = a mod 508. The
timebase value of the start cycle is kept as tb_start.

Frame sample a travels on lane a mod 6. Because 508 = 6 x 84 + 4, slot s begins
on lane 4s mod 6 (lane 0, 4 or 2), and bank t mod 6 receives lane
(t + 4s) mod 6. The lane-to-bank map is therefore a rotation by 0, 2 or 4 that
follows s mod 3. In a cycle that crosses a slot boundary, the lanes before the
boundary carry only taps 504 to 507 of the old slot, which are held in
flip-flops (section 5.1). Every lane that reaches a bank in one cycle therefore
belongs to one slot and one rotation. The rotations
are built from two-input multiplexers.

The memory access pattern follows the slots, but every decision follows the
channel (section 6). Nothing ties fe_start to the channel, so the CIR peak can
fall on any tap.

5 CIR accumulator
=================

5.1 Banks, taps and pages
-------------------------

The CIR holds 508 taps of saturating I16/Q16 in six banks u_cir0 to u_cir5, one
tap per 32-bit word ([15:0] I, [31:16] Q). Tap t < 504 is held in bank t mod 6 at
row page_base + t div 6. Taps 504 to 507 would meet taps 0 and 1 of the next
slot in banks 0 and 1 in one cycle, so they are held in flip-flops instead (four
taps by two pages). Every bank then sees at most one tap per cycle.

The CIR has two pages. Page 0 uses rows 0 to 83 and page 1 rows 128 to 211 of
every bank, each with its own four flip-flop taps. A frame accumulates into the
working page, and the host page holds the last completed frame for readout.

5.2 Read, add and write-back
----------------------------

At every frame sample a >= 1016 while accumulation runs, with a_d = a - 1016 and
t = a mod 508, the accumulator performs the following.

::

  h_read = CIR[t]                         h used by the detector for live sample a
  add    = (class of the symbol whose region holds a_d) == +1
  if 1016 <= a < 1524:  CIR[t] = add ? y[a_d] : 0
  else:                 CIR[t] = sat16(CIR[t] + (add ? y[a_d] : 0))   per rail

The first write of the page (slot 2) does not add the old contents, so a new
frame clears its page without a separate pass. Saturation is to -32768..32767.
For a < 1524 the detector does not use h. Each tap is read once per symbol on
port 1 and written back on port 0, so both ports of every bank are busy in every
cycle from frame sample 1016 until accumulation stops. The read data leaves the macro after the falling edge and is
registered at the macro pins on the next rising edge (S7). The sum is formed in
the next cycle and registered (S8), and the macros capture it one cycle later
(S9). A tap is read again only one symbol later, so the later write hides
nothing.

Accumulation stops at the strobe decision. Writes after it change nothing,
because the delayed stream then lies in the region of symbol s_f-2, whose class
is 0. The CIR after the frame is exactly the state after all adds of the regions
of symbols s <= s_f-3. N_acc is the number of symbols with class +1 whose region
was added, and the record carries min(N_acc, 127).

5.3 Page swap
-------------

On a frame that ends with result RECORD, the pages swap if the synchronized
HOST_HOLD is 0. The host page becomes the page just completed, CIR_FRAME becomes
its frame number and CIR_VALID becomes 1. If HOST_HOLD is 1, no swap takes place
and the next frame reuses the working page. Frames that end with FALSE_START,
TIMEOUT or CODE_MISMATCH never swap.

A host read of a CIR tap is served only while no frame is active, from port 1 of
its bank or from the flip-flop tap of the host page. During a frame neither port
of any bank is free, so the read waits (section 13.3).

6 Symbol decisions
==================

6.1 Registers used
------------------

The decisions use SEED_RATIO (8 bits), DET_PRE (7 bits, 0 to 127), DET_POST
(4 bits), CLASS_THR (4 bits, written T) and FRAME_LIMIT (16 bits). POST is
DET_POST clamped to 3..12. Each symbol s has a close C_s and an open O_s (frame
sample indices) and a class in {+1, 0, -1}.

6.2 Seed symbols
----------------

The CIR is empty for the first three symbols, so symbols 0 to 2 are classified by
their own peak-to-mean ratio of correlator magnitude. Seed s has O_s = 508s and
C_s = 508s + 507. Over a in [O_s, C_s] the detector forms the values below.

::

  m8   = |yI| + |yQ|                      9 bits
  peak = max m8                           ties to the lowest a
  sum  = SUM m8
  pass = 512 * peak >= SEED_RATIO * sum

A seed that passes gets class +1, one that fails gets class 0. If seed 0 fails,
the frame ends at C_0 with result FALSE_START, and nothing has been written into
the page. The a of seed 0's peak is pk_0.

6.3 Windows and close schedule
------------------------------

From symbol 3 on, every decision window is placed on the CIR peak, which is found
again in every window. The closes follow the schedule below.

::

  C_3     = pk_0 + 1524 + POST
  C_(s+1) = pk_s + 508 + POST                     for s >= 3
  O_s     = max(C_(s-1) + 1, C_s - DET_PRE - POST)

Here pk_s is the a of the largest mag16 = ``|hI| + |hQ|`` over the window of symbol
s, with h the CIR value read for that sample (ties to the lowest a). The window
of symbol s is a in [O_s, C_s]. It therefore spans the DET_PRE samples before
the previous peak and the POST samples after it, and a peak that moves within
that span is followed from one symbol to the next. Because O_s > C_(s-1), the
windows never overlap, and from symbol 3 on each close lies at least
508 - DET_PRE >= 381 samples after the previous one. Every received symbol is
therefore decided exactly once.

6.4 Detector sum and classification
-----------------------------------

The detector sum of symbol s >= 3 is exact and signed, and 40 bits hold it.

::

  D_s = SUM(a = O_s..C_s) (hI * yI + hQ * yQ)

Here h is the CIR value read at tap a mod 508 (section 5.2) and y is the
correlator output at a. Dref is D of the most recent symbol s >= 3 classified
+1, and it is undefined until such a symbol exists. The class is then given by
the following rules, with the +1 test made first.

* While Dref is undefined, the class is +1 if D_s > 0 and 0 otherwise.
* Otherwise the class is +1 if 16 * D_s >= T * Dref, -1 if
  16 * D_s <= -T * Dref, and 0 otherwise.

With T = 0 every symbol with D_s >= 0 is therefore +1.

6.5 Accumulator regions
-----------------------

The region of symbol s is the delayed samples a_d in [O_s, O_(s+1)), with
O_0 = 0, O_1 = 508, O_2 = 1016 and O_3 from section 6.3. The region boundary is
the window open, so late paths that arrive after a window closes stay with their
own symbol's classification. A symbol's region is added only if its class is
+1.

6.6 SFD match
-------------

The BPRF SFD of IEEE Std 802.15.4z-2020 (HRP UWB PHY, SFD) is the 8-symbol
sequence below, first to last.

::

  0  +1  0  -1  +1  0  0  -1

When the classes of symbols s-7 to s (with s-7 >= 0) equal it, symbol s is the
final SFD symbol s_f. The strobe then fires (section 3.4), accumulation stops
and the first-path search runs (section 7).

6.7 Time-out
------------

Let L = 16 * max(FRAME_LIMIT, 1). A strobe in cycle start + n, counted from the
start cycle, is in time for n <= L. If no strobe is in time, the frame ends with
result TIMEOUT. The cycles are counted whether or not
fe_valid is high, so a frame always ends, even when the front end stops. The
largest limit is 1,048,560 cycles (12.6 ms). A failed seed 0 reaches frame
control 9 cycles after the cycle carrying C_0, so near the limit the frame
ends with FALSE_START if C_0 lies in cycle start + L - 9 or earlier, and with
TIMEOUT if it lies in start + L - 8 or later.

The strobe register and the frame end load at the same edge. A final SFD symbol
that closes at the edge at which the time-out ends the frame therefore still
gives sfd_strobe, in cycle start + L + 1. That strobe has
no search and no record, and the frame's result is TIMEOUT. No strobe comes
later than that cycle, since symbols close only while the frame accumulates.

7 First-path search and timestamp
=================================

After the strobe the search reads the working page in two passes, at one row
request per cycle. Over taps t = 0 to 507, ``mag[t] = |I| + |Q|`` (17 bits
unsigned).

::

  Pass 1:  peak  = max mag                       ties to the lowest t, tp = its tap
           floor = (SUM mag) >> 9
           thr   = max((floor * NOISE_GAIN) >> 3, (peak * PEAK_FRAC) >> 8)

  Pass 2:  W      = clamp(FP_WINDOW, 1, 508)
           tap(k) = (tp - k) mod 508             for k = 0..W-1
           K      = largest k with mag[tap(k)] >= thr, or 0 if none
           F      = tap(K)
           m1     = mag[F],  m0 = mag[(F - 1) mod 508]
           frac   = 0                             if m0 >= thr
                    128                           else if m1 < thr
                    (128 * (thr - m0)) div (m1 - m0)      otherwise (0 to 128)

The first path is placed in frame samples from pk_f, the CIR peak that the
detector found in the window of the final SFD symbol. The peak tap tp is taken at
the frame sample nearest pk_f, because the strongest path of the whole CIR can lie
after the close of that window when a late path outgrows the earliest one.

::

  d      = ((tp - pk_f) mod 508),  less 508 if it is 254 or more   (-254 to 253)
  a_peak = pk_f + d
  a_F    = a_peak - K

The timestamp is the arrival of the RMARKER of the first path at the fe_sample
pins. The correlator peak of a path lies 504 samples after its first chip, and
the RMARKER lies 508 samples after the first chip of the final SFD symbol, 4
samples (512 units) after the peak. tb_time in a cycle is the time of sample 0 of
that same cycle, so frame sample a arrived at tb_start + 128a.

::

  TS = (tb_start + 128 * (a_F - 1) + frac + 512) mod 2^40

With no gaps tb_time advances by 768 in every cycle. The timestamp counts
samples, not cycles, so a cycle with fe_valid low inside a frame shifts it, and
the frame's status carries the flag GAP.

The record must follow the strobe within 240 cycles. Accumulation stops within 4
cycles, pass 1 takes 85 row reads, pass 2 at most 85, and the interpolation and
timestamp about 20 cycles. The search therefore takes about 194 to 210 cycles.

8 Record
========

The record carries TS in bits 39:0, the frame number in bits 47:40, F in bits
56:48 and min(N_acc, 127) in bits 63:57 (interface specification, section 4). It
is loaded with ts_valid = 1 and held unchanged until a cycle with ts_valid and
ts_ready both high, after which ts_valid falls. A record formed while ts_valid
is still high is dropped, the held record is unchanged, and the new frame's
status gets the flag OVERRUN. The frame still ends with result RECORD, its
results reach the result registers and its page swaps as in section 5.3.

9 Frame sequence
================

The frame number is 8 bits and wraps. It is incremented at every frame start,
CODE_MISMATCH included, and the first frame after a sample-domain reset is
number 1. A frame is active during accumulation and search. The following table
gives the states of the sample domain and what fe_start does in each. A cycle
with fe_start = 1 and fe_valid = 0 is ignored in every state and sets no flag.

==================  ==================================  ========================================
State               Left when                           fe_start with fe_valid = 1
==================  ==================================  ========================================
Warm-up             85 valid cycles have been taken     Ignored, no flag
                    after a sample-domain reset
Configuration wait  A configuration copy has been       Ignored, no flag
                    applied (section 13.1)
Idle                fe_start is taken                   Starts a frame if fe_code_index equals
                                                        CODE_INDEX. Otherwise the frame starts
                                                        and ends at once with CODE_MISMATCH,
                                                        using a frame number.
Accumulation        The strobe (to search),             Ignored, the active frame's status gets
                    FALSE_START at C_0 or TIMEOUT       START_DURING_FRAME
Search              The record is formed (result        Ignored, the active frame's status gets
                    RECORD)                             START_DURING_FRAME
==================  ==================================  ========================================

Warm-up and configuration wait can overlap, and a start needs both to be over.
A record waiting for ts_ready does not make the sample domain busy, so a new
frame starts normally and the held record stays unchanged (section 8). A cycle
with fe_valid = 0 while a frame is active sets the flag GAP. Every frame end
sends one status return to the hclk side (section 13.2).

10 Clocks, modes and scan
=========================

10.1 Clocks
-----------

The block has two clocks, asynchronous to each other, listed in the following
table. The names are used by the constraints and by the sign-off limits.

==========  ==========  ====================  ============  =================  ================
Clock       Port        Functional period     Shift period  Setup uncertainty  Hold uncertainty
==========  ==========  ====================  ============  =================  ================
clk_sample  clk_sample  12.019 ns (83.2 MHz)  40 ns         0.36 ns            0.05 ns
hclk        hclk        20 ns (50 MHz)        40 ns         0.6 ns             0.05 ns
==========  ==========  ====================  ============  =================  ================

The sample domain is pipelined for 12.019 ns at ss_100C_1v60. Port budgets count
from the mean clock arrival at the port registers, so every port has a register
next to its pin. The clock tree uses only clkbuf_2, clkbuf_4, clkbuf_8,
clkinv_2, clkinv_4, clkinv_8 and the integrated clock gate sdlclkp.

10.2 Modes
----------

The block has two modes. In func, scan_en = 0 and test_mode = 0. In shift,
scan_en = 1 and test_mode = 1, and both clocks run at 25 MHz.

10.3 Scan
---------

Full scan uses sky130_fd_sc_hd__sdfxtp flops in eight chains, inserted by the
flow. Seven chains are on clk_sample and balanced within 10% (the longest is at
most 10% longer than the shortest), about 770 flops each. The eighth chain is on
hclk and holds every hclk flop, about 450. No chain crosses a clock, so no lockup
latch is needed (the only lockup latch, dlxtn, has an inverted input and is
excluded). No chain ends on the first stage of a synchronizer. scan_out is tied
low in the RTL and driven by the chains after insertion.

The correlator window and trees, and the accumulator lane and write-back
data registers (tap_sum_s8, write_address_s8, tail_s8, page_s8), are clocked
through sfd_clock_gate, which instantiates
sky130_fd_sc_hd__sdlclkp. The correlator's gate is enabled by the valid
pipeline, and the accumulator's by frame_active or a pending host read. A block
commits only while frame_active is high, so the gate is open at every edge
that registers write-back data. The write enables of the banks and the tap
flip-flops (bank_write_s8, flop_write_s8) keep clk_sample and their reset. The test enable of every gate is scan_en or test_mode, so the gates are
transparent in shift.

11 Resets
=========

Each domain has its own reset input, active low and synchronous to its clock at
the pin. hresetn is released synchronously to hclk by the system, and
rst_sample_n by the chip's reset controller. Neither passes through a two-stage
reset synchronizer, which would hold the logic in reset for two cycles after
release and drop a transfer that starts in the first cycle. A reset is pipelined
inside only where the pipeline releases in step with the data that it guards.
hresetn is used directly. rst_sample_n is used directly only by the S1 pin
registers of sfd_input (in_valid, in_start); it is registered once beside them
at the notch (rst_sample_registered_n, without reset), and that registered copy
resets every other register of the sample domain and feeds the hclk side's
synchronizer. The pin's 4.2 ns input budget (section 17) need then reach only
the pin registers, and the copy has a whole cycle to reach the far side of the
block. The copy releases one cycle after the pin, in step with the S1
registers' data, so a sample presented in the cycle of release is taken. Every flop has a synchronous reset or none,
and only control state is reset, because every scan flop with an asynchronous
reset has five inputs and is excluded.

hresetn acts at the first rising edge with the pin low, and the outputs take
their reset values from that edge. rst_sample_n acts on the S1 pin registers at
the first rising edge with the pin low, so no sample or start is taken from that
edge, and on the rest of the sample domain one edge later: sfd_strobe, ts_valid
and ts_record take their reset values from the second rising edge with the pin
low (RESET_LATENCY, one cycle after the pin's first low edge) and keep them
until one edge after the pin is sampled high again. A record handshake
(ts_valid and ts_ready both high) at the first edge with the pin low completes as
usual. In the cycle between the first and second edges with the pin low the
sample domain still runs: sfd_strobe may be high in it, and ts_valid may be high
with a held record or one formed at the first edge. ts_valid and ts_ready both
high at the second edge is a completed transfer, and with ts_ready low the record
is dropped there, the only case in which ts_valid falls without a transfer. A
status return requested at the first edge is withdrawn at the second, so the
hclk side may miss it. A return that it captures is whole, because the return
bundle is held in registers without reset, and CIR_VALID reads 0 in every read
in which SAMPLE_IN_RESET reads 1. The first cycle after
a sample-domain reset is the cycle that ends at the first edge with the pin
high; fe_valid and fe_start are taken in it, and sfd_strobe and ts_valid are 0
in it and in the next. The clocks must run during reset. No port accepts a
transfer while the logic behind it is in reset.

The minimum lengths are 9 clk_sample cycles for rst_sample_n and 5 hclk cycles
for hresetn. A reset must last until every handshake half that it clears on the
far side has returned to zero and that zero has reached the near side, whose
synchronizers are held in reset and take their first sample at the first edge
out of reset. For hresetn that is the edge that samples the pin high, N x 20 ns
after the first edge with the pin low. For the sample domain it is one edge
later, (M + 1) x 12.019 ns after the first low edge, because its registers take
the registered copy. Each register on a path counts one period of its clock,
which for the first stage of a synchronizer covers every phase of the two
clocks, and each crossing counts its 12.0 ns bound (section 12). The paths are
listed in the following table, with times from the first edge with the pin low
and deadlines at the minimum lengths.

============  ==================  ===================================  =======  ========  =======
Reset         Far half            Registers on the path                Time     Deadline  Margin
============  ==================  ===================================  =======  ========  =======
hresetn       copy_acknowledge    u_copy_request_sync (2),             60.1 ns  100.0 ns  39.9 ns
                                  copy_acknowledge: 3 clk_sample
hresetn       cir_acknowledge     u_cir_request_sync (2),              60.1 ns  100.0 ns  39.9 ns
                                  cir_acknowledge: 3 clk_sample
rst_sample_n  copy_request,       u_sample_reset_sync (2), the         84.0 ns  120.2 ns  36.2 ns
              cir_request         request: 3 hclk
rst_sample_n  return_acknowledge  return_request: 1 clk_sample,        96.0 ns  120.2 ns  24.2 ns
                                  u_return_request_sync (2),
                                  return_acknowledge: 3 hclk
============  ==================  ===================================  =======  ========  =======

Every time includes two crossings of 12.0 ns. The worst cases are 3.0 hclk
cycles for hresetn and 8.0 clk_sample cycles for rst_sample_n, so 4 and 7
cycles would just suffice. The minimum lengths keep a margin of at least one
hclk period, so one more register of either clock on any of these paths still
fits. hresetn does not clear return_request, and a status return in flight is
taken after the reset. Each far side also sees the reset itself, through a
synchronizer fed by the registered copy (SAMPLE_IN_RESET, and the hclk reset
that sets the configuration wait), and that needs less than one period of the
far clock. In RTL simulation the crossings have no delay, so every time in the
table is 24 ns shorter there. The registered copy keeps the pin's length in
cycles, and the pipelines are reset in one edge.

The following table gives what each reset does.

==================  ======================================================================
Reset               Effect
==================  ======================================================================
rst_sample_n alone  The active frame is abandoned without a status return. sfd_strobe,
                    ts_valid and ts_record go to 0 and a pending record is dropped.
                    CIR_VALID goes to 0 and the frame number to 0. Warm-up restarts and
                    configuration wait is set. Staged and active configuration keep
                    nothing (active takes the register reset values until the next copy).
                    The sample halves of the handshakes return to zero. The hclk side sees
                    SAMPLE_IN_RESET, abandons a copy in flight, ends a waiting CIR read
                    with ERROR and sets dirty when the reset ends.
hresetn alone       Registers take their reset values, hreadyout goes to 1, hresp and
                    hrdata to 0, and any transfer is dropped. The copy bundle has no
                    reset and keeps the values of the last copy (section 13.1). The hclk
                    halves of the handshakes return to zero and dirty is set, so a copy
                    of the reset values follows. The sample domain continues the active
                    frame and its record output. Its configuration wait is set while it
                    sees the hclk reset and is cleared by the next applied copy. Status
                    and result registers read their reset values (LAST_RESULT 0,
                    CIR_VALID 0) until the next status return.
Both                Each side does as above. The release order is free. One copy of the
                    reset values follows once both resets are over, and fe_start is
                    accepted after warm-up and that copy.
==================  ======================================================================

12 Clock-domain crossings
=========================

Every crossing is a listed two-flop synchronizer (sfd_sync) or a word held
stable behind a synchronized request. Multi-bit values never pass through
synchronizers. Every crossing path is bounded by set_max_delay
-ignore_clock_latency of 12.0 ns. The single-bit levels HOST_HOLD, FRAME_ACTIVE,
SAMPLE_IN_RESET and the hclk reset seen by the sample side cross by two-flop
synchronizers, each fed from a register. SAMPLE_IN_RESET comes from
rst_sample_registered_n, inverted after the second stage, through a
synchronizer that no reset clears, so that an hclk reset never hides a sample
reset. The hclk reset comes from hresetn_registered. These two source
registers have no reset. A pulse on rst_sample_n shorter
than the minimum length is outside this specification: it can reset the
sample domain unseen by the hclk side, and fe_start is then ignored until the
next configuration copy. The request and acknowledge bits of the three four-phase
handshakes below also cross through sfd_sync, and each side's reset returns its
half to zero. A new request is raised only after the acknowledge of the previous
one has been seen low. A level reaches the far side at most one cycle of its
source clock, 12.0 ns and two cycles of the far clock after it changes. A
status return reaches STATUS at most one clk_sample cycle, 12.0 ns and three
hclk cycles after the frame ends, once the return ahead of it has completed
its handshake.

13 Handshakes
=============

13.1 Configuration
------------------

CODE_INDEX, CODE0 to CODE7, SEED_CFG, DET_CFG, FP_CFG and FRAME_LIMIT cross from
hclk to the sample domain by a four-phase request and acknowledge. The bundle is
loaded into hclk registers of its own when a copy starts and is held there until
the next copy starts. These registers have no reset, so an hclk reset during a
copy leaves the bundle unchanged while the sample side may still capture it. A
frame that starts before the sample side sees the hclk reset therefore uses the
values active before the copy or the whole bundle in flight.

* A write to any of these registers sets dirty.
* A copy starts when dirty is set, no copy is in flight, hresetn is high and the
  sample domain is not seen in reset.
* A write to a configuration register while a copy is in flight waits
  (hreadyout low) until the copy ends.
* A copy in flight is abandoned when the sample domain is seen in reset, and a
  waiting write then completes.
* CFG_PENDING reads dirty or a copy in flight.

The sample side captures the bundle into staging registers and acknowledges at
once. Staged values become active in a cycle in which no frame is active, and a
frame uses the active values of its start cycle, so values never change within
a frame. A write during a frame is therefore applied after the frame. The
correlator's chip decode registers take the code that becomes active at the same
edge, so each block is correlated with the code active while it is in S1, and a
frame that starts right after a copy is applied uses the new code from its
first block, as frame control does.

The configuration wait of the sample side is set by a sample-domain reset and
while the hclk reset is seen (hresetn through a synchronizer). It is cleared
when a copy has been applied, and fe_start is ignored while it is set. A write
that was pending at a sample-domain reset is therefore never lost.

13.2 Status return
------------------

At every frame end the sample side sends a bundle to the hclk side by a
four-phase handshake. It holds the result, frame number, flags, TS, F, tp, peak,
floor, N_acc, CIR_FRAME and CIR_VALID. The hclk side updates STATUS and the
result registers, sets FRAME_DONE and ORs the flags into the sticky bits. A
return that becomes pending behind another is sent after it, and only the latest
pending return is kept. Only CODE_MISMATCH frames can end within one handshake
of each other, and they carry no flags, so no flag is lost this way.

13.3 CIR read
-------------

An AHB read of CIR[t] sends the request (t) from hclk to the sample domain by a
four-phase handshake, and the data phase waits with hreadyout low. The sample
side serves it while no frame is active and returns the data held stable with
the acknowledge. If the sample domain is seen in reset at the request or during
the wait, the read ends with a two-cycle ERROR response. A read that waits at a
frame end is served before any later frame can hold it back, so it waits for one
frame at most.

The worst-case wait, in hclk cycles, is given by the formula below.

::

  wait = 0.601 * (16 * FRAME_LIMIT + 256) + 12

The factor 0.601 is 50 / 83.2, rounded up. The read can arrive just after a
frame starts. The frame then runs for at most 16 * FRAME_LIMIT cycles to its
strobe or time-out, and the search and frame end take at most 256 cycles more.
The last 12 hclk cycles cover the crossings of the request and the acknowledge
and the bank read. At the reset FRAME_LIMIT of 0x4000 the wait is at most
157,715 hclk cycles (3.15 ms), and at 0xFFFF at most 630,351 (12.6 ms).

14 Cell restriction
===================

The chip's yield review approves only part of sky130_fd_sc_hd. A script in the
repository derives the approved list from the installed Liberty at build time.
It only removes cells, by the rules below.

* Every cell with five or more input pins is removed (clock, reset and scan pins
  count).
* Every 4:1 multiplexer is removed.
* Every cell with an inverted input is removed (pins named \*_N, and fahcin).
* Every drive strength above 8 is removed.

Clock nets use only the clock cells of section 10.1. Hold repair uses buffers and
the dlygate4sd family only. Tap, decap, fill and tie cells are kept, and the
Liberty and decks stay as installed. The same script checks every netlist
(synthesis, scan, clock tree, repair and final) and fails on any instance
outside the list.

The reference document Beyond-Silicon Computing: Nano-Technologies, Nano-Design,
and Nano-Systems (section 3.2, VLSI CNFET Nano-Design) describes a logic
transformation during synthesis that steers the mapping away from cell
combinations that are sensitive to defects. Here a plain exclusion list does
that job, and synthesis maps only to the cells that remain.

The restriction shapes the RTL. The correlator trees use full adders (fa and
maj3 are allowed). The bank rotation and other wide selections are trees of
two-input multiplexers, with 3:1 selection built from two of them. Flops use
synchronous reset, since sdfrtp has five inputs. The scan flop sdfxtp, the clock
gate sdlclkp and dfrtp remain.

15 Floorplan
============

15.1 Outline and size
---------------------

The outline is an L. Its bounding box is 3:2 and wide, and the northeast corner
(40% of the width by 45% of the height) is cut out for the front-end block.
Utilization is the area of standard cells, taps and macros over the area of the
L core, as sign-off counts it but without the notch. It is 45% at the floorplan.
The sizes follow from the plan as derived in the following table.

================================  ================  ========================================
Quantity                          Value             Derivation
================================  ================  ========================================
Macro area                        1.716 mm2         9 x 479.78 um x 397.5 um
Cell area (plan)                  0.45 mm2          About 37,000 standard cells with their
                                                    taps
L core                            4.81 mm2          (1.716 + 0.45) / 0.45
Bounding box                      5.87 mm2          L core / (1 - 0.40 x 0.45)
Bounding box sides                2,970 x 1,980 um  3:2, so height = sqrt(5.87 / 1.5) mm
Notch                             1,188 x 891 um    40% of 2,970 and 45% of 1,980
L core at the rounded sides       4.82 mm2          5.881 - 1.059 mm2
Utilization at the rounded sides  44.9%             2.166 / 4.822
West arm                          1,782 um wide     2,970 - 1,188, full height
South arm                         1,089 um high     1,980 - 891, full width
================================  ================  ========================================

The die is the bounding box. The notch carries a hard placement blockage and
routing blockages on met1 to met5, and it has no rows and no grid, so nothing of
the block lies in it. The abstract describes the L with the notch free for the
front end. The final outline is fixed from the first full synthesis at this
utilization, recorded in the flow, and never grows after RTL freeze.

15.2 Regions
------------

The regions follow the data flow. The correlator fills the south arm under the
notch's south-facing edge, next to the sample pins, and reaches into the inner
corner. The delay buffers lie along the south edge close to the correlator. The
CIR banks lie in the upper west arm in two rows of three. The hub below the
bank rows holds the accumulator lanes, the detector products, the rotation, the
detector sum, frame control and the first-path search. The AHB slave and
registers lie on the west edge, and the record and strobe registers on the south
edge west of the delay buffers.

::

   y=1980 +-----------------------------+------------------------+
          | cir3      cir4      cir5    |                        |
          |   (pin registers, routing)  |   notch (front end)    |
          | cir0      cir1      cir2    |   no cells, no metal   |
   y=1089 |                             +--fe_* pins-------------+
     AHB  | regs   hub (lanes, products,     correlator          |
     pins | ahb    rotation, detector,       (under the notch)   |
     scan |        frame control, search)                        |
          |  record, strobe,      dly0      dly1        dly2     |
   y=0    +---timebase pins--------------------------------------+
         x=0                          x=1782                  x=2970

The macro positions follow from the arm sizes as listed in the following table.
All nine macros are placed in orientation R0 with their edges on the row grid.

================  =============  ======  ==============================================
Instances         x (um)         y (um)  Derivation
================  =============  ======  ==============================================
u_cir0 to u_cir2  86, 651, 1217  965     Four channels of (1,782 - 3 x 479.78) / 4 =
                                         85.7 um, bottom row 160 um below the top row
u_cir3 to u_cir5  86, 651, 1217  1522    Top edge 60 um below the north edge
u_dly0            1217           60      West arm beside the junction, below u_cir2
u_dly1, u_dly2    1858, 2414     60      South arm, three gaps of (1,188 - 2 x 479.78)
                                         / 3 = 76 um
================  =============  ======  ==============================================

Every macro has pins on all four edges (port 0 mostly south and west, port 1
mostly north and east), so each needs a routing channel on every side. Macros
block met1 to met4 and signals route only on met1 to met4, so no signal crosses
a macro. The channels between and beside the banks hold only the registers at
the macro pins and the routing. Each bank carries about 100 signals (read data,
write data, addresses, lanes and partial sum). The top row's 300 signals pass
down through the four vertical channels of 85.7 um beside the bottom row. One
channel offers about 186 met2 tracks (0.46 um pitch) and 93 met4 tracks
(0.92 um pitch) before power straps, so the four carry about 1,100 vertical
tracks against 300 signals. Rows narrower than 14 um beside a macro are removed
or blocked.

15.3 Pins
---------

Pins are placed by edge as listed in the following table. Pins on horizontal
edges are on met2 and pins on vertical edges on met3.

==============================================  ====  ========================================
Edge                                            Pins  Ports
==============================================  ====  ========================================
Notch, south-facing edge near the inner corner  55    fe_sample[47:0], fe_valid, fe_start,
                                                      fe_code_index[4:0]
Notch, inner corner                             2     clk_sample, rst_sample_n
West                                            89    AHB-Lite, hclk, hresetn
West, south of the AHB pins                     18    scan_en, test_mode, scan_in[7:0],
                                                      scan_out[7:0]
South, west of the delay buffers                107   tb_time[39:0], ts_ready, sfd_strobe,
                                                      ts_valid, ts_record[63:0]
==============================================  ====  ========================================

15.4 Power grid
---------------

The power grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps are the block's supply pins and follow the chip's met5 pitch, and
the rest of met5 is left to the chip. met4 straps stop at the macros. Over each
macro the met5 straps connect to the macro's met4 supply pins. The notch has no
grid. Signals route on met1 to met4.

16 Power and IR drop
====================

Static IR drop must be at most 3% per rail (54 mV at 1.80 V), at tt_025C_1v80
with the activity of the sustained workload. The block is one level, so the
whole 3% belongs to it. Each macro's power is its Liberty's own power plus
6 mW. The macro models are typical-only, so this figure is an estimate. The
Liberty already gives about 3 mW per macro at the workload, so each macro counts
about 9 mW and the drop is overstated.

17 Targets
==========

The specification's targets are listed in the following table.

=================  ============================================================
Target             Value
=================  ============================================================
Setup              At ss_100C_1v60 with 5% OCV, in func and shift
Hold               At ss_100C_1v60 and ff_n40C_1v95
Setup uncertainty  0.36 ns on clk_sample, 0.6 ns on hclk
Hold uncertainty   0.05 ns
Input delay        Samples (fe_*) and rst_sample_n 4.2 ns, timebase and
                   ts_ready 6.0 ns, AHB and hresetn 10 ns, minimum 0 ns
Output delay       Strobe and record 6.0 ns, AHB 11 ns, minimum 0 ns
Crossings          set_max_delay -ignore_clock_latency at most 12.0 ns
Throughput         6 samples per cycle, no stall
SFD strobe         At most 14 cycles after the sample that completes the final
                   SFD symbol
Timestamp record   Within 240 cycles of the strobe
Static IR drop     At most 3% per rail, with macro power as in section 16
Hold buffers       Under 8% of cell area
Cell list          No instance outside the approved list in any netlist, clock
                   tree and repairs included
Utilization        45% over the L core at the floorplan
Routing            Signals on met1 to met4, supplies on met4 and met5
Scan               Eight chains, the seven clk_sample chains balanced within
                   10%
=================  ============================================================

The macros have a typical-only Liberty, so their timing arcs carry a 10% derate.
Their pin slew limit of 0.04 ns, which no standard cell meets, is kept as a
macro-pin exception with that reason.

18 Units and internal interfaces
================================

18.1 Units
----------

The top module oahu_sfd #(SAMPLE_BITS = 1) instantiates the units listed in the
following table, with their planned size at SAMPLE_BITS = 2.

==============  ================  ============================================  ==============
Instance        Module            Function                                      Planned cells
==============  ================  ============================================  ==============
u_input         sfd_input         Pin registers of the sample ports and         300
                                  requantizer
u_correlator    sfd_correlator    Window and twelve 127-input adder trees,      14,000
                                  saturation to I8/Q8
u_delay         sfd_delay_buffer  Two-symbol delay in u_dly0 to u_dly2,         600
                                  realignment to tap order
u_accumulator   sfd_accumulator   Bank rotation, read, add and write-back of    4,500
                                  the CIR in u_cir0 to u_cir5, flip-flop taps,
                                  two pages
u_detector      sfd_detector      Seed test, products with the CIR, symbol      6,000
                                  sums, classification, peak tracking, SFD
                                  match and strobe
u_frame_ctrl    sfd_frame_ctrl    Frame sequence from start to record,          800
                                  windows, time-out and abort
u_first_path    sfd_first_path    Magnitude, floor and peak, search back from   4,500
                                  the peak, interpolation and timestamp
u_ahb           sfd_ahb_slave     AHB-Lite protocol, decode, waits and ERROR    3,000 for the
                                  responses                                     three host
                                                                                units
u_regs          sfd_regs          Registers and the hclk halves of the
                                  handshakes
u_bridge        sfd_host_bridge   clk_sample halves of the handshakes
(inside units)  sfd_sram_256x32   Macro wrapper                                 200 for the
                                                                                wrappers
(inside units)  sfd_clock_gate    Clock gate wrapper
(inside units)  sfd_sync          Synchronizer wrapper
==============  ================  ============================================  ==============

SRAMs, clock gates and synchronizers appear only behind their wrappers. The
macro instance inside sfd_sram_256x32 is named u_macro, so the macro paths end
in u_delay/u_dly0/u_macro to u_delay/u_dly2/u_macro and
u_accumulator/u_cir0/u_macro to u_accumulator/u_cir5/u_macro.

18.2 Wrappers
-------------

sfd_sram_256x32 wraps sky130_sram_1kbyte_1rw1r_32x256_8. Its ports are clk,
write_enable, write_address[7:0], write_data[31:0], read_enable,
read_address[7:0] and read_data[31:0]. Port 0 of the macro (clk0, csb0, web0,
wmask0[3:0], addr0[7:0], din0[31:0], dout0[31:0]) is used for writes only, with
wmask0 = 4'hF and dout0 unused. Port 1 (clk1, csb1, addr1[7:0], dout1[31:0])
reads. Both macro clocks are clk. Port 1 data is valid after the falling edge
and the wrapper does not register it, so the caller registers it at the macro
pins on the next rising edge. The testbench's own behavioural model of the macro
registers its inputs at the rising edge, writes at the falling edge, updates the
port 1 read data at the falling edge (non-blocking) and prints nothing.

sfd_clock_gate has the ports clk, enable and test_enable and the output gclk. It
instantiates sky130_fd_sc_hd__sdlclkp_1, _2 or _4 with CLK = clk, GATE = enable,
SCE = test_enable and GCLK = gclk. test_enable is scan_en or test_mode.

sfd_sync #(WIDTH = 1, RESET_VALUE = 0) has the ports clk, rst_n (synchronous,
may be tied to 1) and d, and the output q. It is two flops with no logic between
them.

18.3 Input and correlator
-------------------------

The signals of sfd_input other than clk and rst_pin_n are listed in the
following table.
rst_pin_n is the rst_sample_n pin and resets only in_valid and in_start. Every
output is an S1 pin register, and no logic other than the requantizer's bit
selection lies in front of them. rst_sample_registered_n, the pin registered
once without reset in the top level, resets every other sample-domain unit
and feeds the SAMPLE_IN_RESET synchronizer. Lane j of the level vectors is at
[B*j+B-1 : B*j] and carries v of section 3.1 as a B-bit two's complement
value.

=============  =========  =====  ========================================
Signal         Direction  Width  Meaning
=============  =========  =====  ========================================
fe_sample      in         48     Block input pin
fe_valid       in         1      Block input pin
fe_start       in         1      Block input pin
fe_code_index  in         5      Block input pin
tb_time        in         40     Block input pin
in_valid       out        1      S1 register, reset by rst_pin_n
in_start       out        1      S1 register, reset by rst_pin_n
in_code_index  out        5      S1 register, not reset
in_time        out        40     S1 register, not reset
lvl_i          out        6B     Requantized I levels, S1 register, not
                                 reset
lvl_q          out        6B     Requantized Q levels, S1 register, not
                                 reset
=============  =========  =====  ========================================

sfd_correlator #(SAMPLE_BITS) has the ports clk, rst_n, scan_en, test_mode,
code[253:0], lvl_i, lvl_q and lvl_valid, and the outputs y_lanes[95:0] and
y_valid. code is cfg_code_next of the host bridge (section 18.5). Chip k of code
is at [2k+1 : 2k] with 01 for +1, 11 for -1 and 00 or 10 for 0. Lane j of
y_lanes is at [16j+15 : 16j], with yI at [16j+7 : 16j] and yQ at
[16j+15 : 16j+8], both two's complement. lvl_valid is in_valid of sfd_input.
y_valid is registered at S5, exactly 3 cycles after lvl_valid. The window
history and tree registers are not reset and are clocked through
sfd_clock_gate, enabled by valid. Only the valid pipeline is reset.

18.4 First-path search
----------------------

The core starts sfd_first_path and supplies CIR rows through the signals in the
following table. Row r carries taps 6r+j on lane j at [32j+31 : 32j] ([15:0] I,
[31:16] Q). Row 84 carries taps 504 to 507 on lanes 0 to 3 and zero on lanes 4
and 5. The read latency is fixed but free, since the search uses fp_rd_valid,
and one request may be issued per cycle.

=============  ==================  =====  =================================================
Signal         Direction (search)  Width  Meaning
=============  ==================  =====  =================================================
fp_start       in                  1      Pulse, starts the search
fp_window      in                  9      FP_WINDOW
fp_noise_gain  in                  8      NOISE_GAIN
fp_peak_frac   in                  8      PEAK_FRAC
fp_anchor      in                  23     pk_f, frame sample of the CIR peak in the final SFD symbol's window
fp_tb_start    in                  40     tb_start
fp_rd_en       out                 1      Row read request
fp_rd_row      out                 7      Row 0 to 84
fp_rd_valid    in                  1      Row data valid
fp_rd_row_out  in                  7      Row of the returned data
fp_rd_taps     in                  192    Six taps of the row
fp_done        out                 1      Pulse, results valid
fp_ts          out                 40     TS
fp_tap         out                 9      F
fp_peak_tap    out                 9      tp
fp_peak        out                 17     peak
fp_floor       out                 17     floor
=============  ==================  =====  =================================================

The core returns a row three cycles after its request. fp_rd_valid and
fp_rd_row_out come from registers, and each lane of fp_rd_taps passes one
2:1 multiplexer after the bank read register. Its select, which picks the
flip-flop taps of row 84, is a register of its own in every lane, loaded a
cycle earlier from the row in flight, so no row compare drives the 192
selects. The search registers the three signals again on arrival, before it
forms any magnitude, so the wires from the bank rows end at registers.

18.5 Host bridge
----------------

sfd_host_bridge is the clk_sample half of the three handshakes. Its signals
toward the core are listed in the following table. The hclk halves are in
sfd_regs, and sfd_ahb_slave handles the AHB-Lite protocol, decode, waits and
ERROR responses. The request and acknowledge bits cross through sfd_sync.

=========================  ==================  =====  ==================================================
Signal                     Direction (bridge)  Width  Meaning
=========================  ==================  =====  ==================================================
cfg_code_next              out                 254    Code active after the coming edge, the staged
                                                      code in a cycle that applies a copy
cfg_code_index             out                 5      Active CODE_INDEX
cfg_seed_ratio             out                 8      Active SEED_RATIO
cfg_det_pre                out                 7      Active DET_PRE
cfg_det_post               out                 4      Active DET_POST
cfg_class_thr              out                 4      Active CLASS_THR
cfg_fp_window              out                 9      Active FP_WINDOW
cfg_noise_gain             out                 8      Active NOISE_GAIN
cfg_peak_frac              out                 8      Active PEAK_FRAC
cfg_frame_limit            out                 16     Active FRAME_LIMIT
cfg_wait                   out                 1      Configuration wait, fe_start is ignored while 1
host_hold                  out                 1      Synchronized HOST_HOLD
host_rd_req                out                 1      One-cycle pulse, CIR read request
host_rd_tap                out                 9      Tap of the request
frame_active               in                  1      A frame is active, staged values are applied only
                                                      while 0
host_rd_done               in                  1      Pulse, read data valid
host_rd_data               in                  32     CIR word ([15:0] I, [31:16] Q)
status_valid               in                  1      Pulse at every frame end
status_result              in                  3      Result code
status_frame               in                  8      Frame number
status_overrun             in                  1      Flag OVERRUN
status_start_during_frame  in                  1      Flag START_DURING_FRAME
status_gap                 in                  1      Flag GAP
status_ts                  in                  40     TS
status_fp_tap              in                  9      F
status_peak_tap            in                  9      tp
status_n_acc               in                  7      min(N_acc, 127)
status_peak                in                  17     peak
status_floor               in                  17     floor
status_cir_frame           in                  8      Frame number of the host page
status_cir_valid           in                  1      The host page holds a completed frame
=========================  ==================  =====  ==================================================

frame_active is high from the cycle in which a start is decided, so no copy is
applied at an edge inside a frame. The correlator takes cfg_code_next into its
chip decode registers at every edge, so these registers change at the edge at
which the active code changes. A start that enters S1 at that edge is decided
with the new values, and its first block is correlated with the new code.
