=================================
oahu_sfd interface specification
=================================

1 Overview
==========

oahu_sfd has two sides. The sample side, on clk_sample, takes the sample stream
and start strobe from the front end and the timebase, and gives the SFD strobe
and the timestamp record. The host side, on hclk, is a 32-bit AHB-Lite slave for
configuration, status, results and CIR readout. The behaviour behind these ports
is given in the oahu_sfd specification. A cycle k is the period of the port's
clock that ends at rising edge k. An input in cycle k is taken at edge k, and an
output in cycle k is driven from edge k-1.

2 Ports
=======

2.1 Port list
-------------

The ports of the top module oahu_sfd are listed in the following table. The
budget is the maximum input or output delay in func mode, counted from the mean
clock arrival at the port register. The minimum delay is 0 ns at every port.

=============  ===  =====  ==========  =====  ==================================
Port           Dir  Width  Clock       Reset  Budget and notes
=============  ===  =====  ==========  =====  ==================================
clk_sample     in   1                         83.2 MHz, driven by clkbuf_8
rst_sample_n   in   1      clk_sample         Input 4.2 ns. Synchronous, active
                                              low, at least 9 cycles
fe_sample      in   48     clk_sample         Input 4.2 ns. Six samples (section
                                              3)
fe_valid       in   1      clk_sample         Input 4.2 ns. The cycle carries
                                              six samples
fe_start       in   1      clk_sample         Input 4.2 ns. One-cycle start
                                              strobe from acquisition
fe_code_index  in   5      clk_sample         Input 4.2 ns. Preamble code index,
                                              valid with fe_start
tb_time        in   40     clk_sample         Input 6.0 ns. Time of sample 0 of
                                              this cycle
sfd_strobe     out  1      clk_sample  0      Output 6.0 ns. One-cycle pulse
ts_valid       out  1      clk_sample  0      Output 6.0 ns. Record valid, held
                                              until ts_ready
ts_ready       in   1      clk_sample         Input 6.0 ns
ts_record      out  64     clk_sample  0      Output 6.0 ns. Record (section 4)
hclk           in   1                         50 MHz, driven by clkbuf_8
hresetn        in   1      hclk               Input 10.0 ns. Synchronous, active
                                              low, at least 5 cycles
hsel           in   1      hclk               Input 10.0 ns
haddr          in   13     hclk               Input 10.0 ns. Bits 1:0 ignored
htrans         in   2      hclk               Input 10.0 ns
hwrite         in   1      hclk               Input 10.0 ns
hsize          in   3      hclk               Input 10.0 ns. Ignored, every
                                              access is a word
hwdata         in   32     hclk               Input 10.0 ns
hready         in   1      hclk               Input 10.0 ns
hrdata         out  32     hclk        0      Output 11.0 ns
hreadyout      out  1      hclk        1      Output 11.0 ns
hresp          out  1      hclk        0      Output 11.0 ns. 0 OKAY, 1 ERROR
scan_en        in   1                         0 in func mode
test_mode      in   1                         0 in func mode
scan_in        in   8                         Chain inputs
scan_out       out  8                         Tied low in the RTL, chain outputs
                                              after insertion
=============  ===  =====  ==========  =====  ==================================

rst_sample_n has no budget in the requirements. It enters at the notch beside
the sample ports and takes their 4.2 ns. Inside, it reaches only the S1 pin
registers of fe_valid and fe_start and one register without reset beside them;
that registered copy resets the rest of the sample domain a cycle later, with a
whole period to spread across the block. In shift
mode every port has 40% of the 40 ns period as input and output delay, and each
chain shifts on its own clock. Inputs are driven by sky130_fd_sc_hd__buf_2,
outputs see 20 fF, and the notch ports are modelled with 10 fF.

hreadyout, hresp and hrdata take their reset values from the first rising edge
of hclk with hresetn low. sfd_strobe, ts_valid and ts_record take theirs from the
second rising edge of clk_sample with rst_sample_n low (a reset latency of one
cycle) and leave them one edge after the pin is sampled high; fe_valid and
fe_start are not taken from the first edge with rst_sample_n low, and are taken
again from the edge at which it is sampled high. A record handshake at the first
edge with rst_sample_n low completes as usual. The minimum reset lengths are 9
clk_sample cycles and 5 hclk cycles, long enough for the round trip of every
handshake that a reset clears (oahu_sfd specification, section 11). The clocks
run during reset. hreadyout is high during an hclk reset, as
AHB-Lite requires, so an interconnect that selects the block in reset sees no
wait state.

2.2 AHB-Lite responses
----------------------

Every access is a word access. Register accesses complete with no wait state,
with two exceptions. A read of a CIR tap waits until the sample domain has served
it (section 7). A write to a configuration register waits while a configuration
copy is in flight. An access that needs the sample domain while the hclk side
sees it in reset (SAMPLE_IN_RESET) gets the two-cycle ERROR response; a CIR read
that is already waiting when the reset arrives ends with ERROR once
SAMPLE_IN_RESET is seen. Only CIR reads need the
sample domain.

3 Sample stream
===============

Each cycle with fe_valid high carries six samples, sample 0 the oldest. Their
fields in fe_sample are listed in the following table. Both rails are 4-bit two's
complement.

=============  =============  ===================
Field          Bits           Meaning
=============  =============  ===================
Sample j       [8j+7 : 8j]    j = 0 (oldest) to 5
I of sample j  [8j+3 : 8j]    -8 to 7
Q of sample j  [8j+7 : 8j+4]  -8 to 7
=============  =============  ===================

A cycle with fe_valid low carries no samples. tb_time gives the time of sample 0
of its own cycle in units of 1/128 chip, with one chip per sample, so it
advances by 768 per cycle when no cycle is skipped. Only the value in a frame's
start cycle is used (tb_start).

4 Strobe and record
===================

sfd_strobe is high for one cycle, 11 cycles after the cycle that carries the
close sample of the final SFD symbol. The record is loaded with ts_valid = 1
within 240 cycles of the strobe. Its fields are listed in the following table.

=====  =====  ==================================================
Bits   Field  Meaning
=====  =====  ==================================================
39:0   TS     RMARKER arrival of the first path at the fe_sample
              pins, taken at the interpolated threshold crossing
              of its leading edge, so it precedes the path's peak
              by an offset that PEAK_FRAC, NOISE_GAIN and the
              leading-edge taps set, in 1/128 chip, modulo 2^40
47:40  Frame  Frame number
56:48  F      CIR tap of the first path
63:57  N_acc  min(N_acc, 127), symbols accumulated into the CIR
=====  =====  ==================================================

The record is held unchanged until a cycle with ts_valid and ts_ready both high,
and ts_valid falls after that cycle. A record formed while ts_valid is high is
dropped and the held record stays unchanged (section 7).

5 Registers
===========

5.1 Access rules
----------------

The registers are in the hclk domain at word addresses. haddr[1:0] and hsize are
ignored. A transfer is taken when hsel, hready and htrans[1] are high, so NONSEQ
and SEQ are treated alike and htrans[0] is not read. Other addresses read 0,
ignore writes and respond OKAY. Writes to
read-only registers are ignored. Reserved bits read 0, except in CODE0 to CODE7,
which store all 32 bits. Reset values apply at hresetn.

5.2 Register map
----------------

The registers are listed in the following table. The configuration registers
(CODE_INDEX to FRAME_LIMIT) are copied to the sample domain, and a frame uses the
values that were active in its start cycle.

==============  ==============  =======  ===========  ========================================
Address         Name            Access   Reset        Meaning
==============  ==============  =======  ===========  ========================================
0x000           ID              RO       0x5FD0_0001  Block identifier
0x004           CTRL            RW       0x0000_0000  Host control
0x008           STATUS          RO, W1C  0x0000_0001  Status and sticky flags (bits 2:1 live)
0x00C           CODE_INDEX      RW       0x0000_0009  Expected preamble code index
0x010 to 0x02C  CODE0 to CODE7  RW       0x0000_0000  Ternary preamble code
0x030           SEED_CFG        RW       0x0000_0008  Seed test
0x034           DET_CFG         RW       0x0008_0620  Windows and classification
0x038           FP_CFG          RW       0x4020_0040  First-path search
0x03C           FRAME_LIMIT     RW       0x0000_4000  Frame time-out
0x040           TS_LO           RO       0x0000_0000  TS[31:0] of the last frame with a record
0x044           TS_HI           RO       0x0000_0000  Upper TS bits and F of that record
0x048           FP_INFO         RO       0x0000_0000  F, peak tap and N_acc of that record
0x04C           PEAK_MAG        RO       0x0000_0000  CIR peak magnitude of that record
0x050           NOISE_FLOOR     RO       0x0000_0000  Noise floor of that record
0x1000 + 4t     CIR[t]          RO                    Tap t = 0 to 507 of the host page
==============  ==============  =======  ===========  ========================================

TS_LO, TS_HI, FP_INFO, PEAK_MAG and NOISE_FLOOR change only on frames that end
with result RECORD, also when that record overran. Every status return updates
LAST_RESULT, LAST_FRAME, CIR_FRAME and CIR_VALID and sets FRAME_DONE. After an
hclk reset these registers read their reset values until the next status return.

5.3 CTRL
--------

The field of CTRL is given in the following table.

====  =========  ======  =====  ==================================================
Bits  Field      Access  Reset  Meaning
====  =========  ======  =====  ==================================================
0     HOST_HOLD  RW      0      1 keeps the host page: a frame that ends with a
                                record does not swap pages. Crosses to the sample
                                domain as a synchronized level.
====  =========  ======  =====  ==================================================

5.4 STATUS
----------

The fields of STATUS are given in the following table. A write of 1 to a W1C
bit clears it, and a write of 0 leaves it. If a status return sets a flag in the
cycle in which a write clears it, the flag stays set.

=====  ==================  ======  =====  ==================================================
Bits   Field               Access  Reset  Meaning
=====  ==================  ======  =====  ==================================================
0      CFG_PENDING         RO      1      A configuration copy is pending or in flight
                                          (dirty is set after every reset)
1      SAMPLE_IN_RESET     RO      live   The sample domain is in reset, as seen through a
                                          synchronizer
2      FRAME_ACTIVE        RO      live   A frame is active, as seen through a synchronizer
3      CIR_VALID           RO      0      The host page holds a completed frame
6:4    LAST_RESULT         RO      0      Result code of the last status return (section 6)
8      OVERRUN             W1C     0      A record was dropped because ts_valid was still
                                          high
9      START_DURING_FRAME  W1C     0      fe_start came while a frame was active and was
                                          ignored
10     GAP                 W1C     0      A cycle with fe_valid low came while a frame was
                                          active. A cycle in which a start is free at a
                                          frame end (section 7.1) may or may not set it.
11     FRAME_DONE          W1C     0      Set by every status return
23:16  LAST_FRAME          RO      0      Frame number of the last status return
31:24  CIR_FRAME           RO      0      Frame number of the frame in the host page,
                                          undefined while CIR_VALID is 0
=====  ==================  ======  =====  ==================================================

The flags are sticky and are set by the status return of the frame in which the
event happened. CIR_VALID reads 0 from the cycle in which SAMPLE_IN_RESET reads
1, whether read or not, until a later frame swaps pages. While it is 0 the CIR
data are undefined.

5.5 Code and configuration registers
------------------------------------

The fields of the configuration registers are given in the following table.
DET_POST is used clamped to 3..12 and FP_WINDOW clamped to 1..508.

===========  =====  ===================  ======  ======  ========================================
Register     Bits   Field                Access  Reset   Meaning
===========  =====  ===================  ======  ======  ========================================
CODE_INDEX   4:0    CODE_INDEX           RW      9       A start with another fe_code_index ends
                                                         as CODE_MISMATCH
CODEn        31:0   chips 16n to 16n+15  RW      0       Chip k at bits [2(k mod 16)+1 : 2(k mod
                                                         16)] of CODE(k div 16). 01 is +1, 11 is
                                                         -1, 00 and 10 are 0.
SEED_CFG     7:0    SEED_RATIO           RW      8       Seed passes if 512 * peak >= SEED_RATIO
                                                         * sum
DET_CFG      6:0    DET_PRE              RW      32      Window samples before the previous peak
DET_CFG      11:8   DET_POST             RW      6       Window samples after the peak (POST)
DET_CFG      19:16  CLASS_THR            RW      8       Classification threshold T, in
                                                         sixteenths of Dref
FP_CFG       8:0    FP_WINDOW            RW      64      Taps searched back from the peak
FP_CFG       23:16  NOISE_GAIN           RW      32      Threshold over the floor, in eighths
FP_CFG       31:24  PEAK_FRAC            RW      64      Threshold under the peak, in 256ths
FRAME_LIMIT  15:0   FRAME_LIMIT          RW      0x4000  Time-out in units of 16 clk_sample
                                                         cycles
===========  =====  ===================  ======  ======  ========================================

Chip 127 (CODE7 bits 31:30) is unused and reads back as written. The code as
seen by the correlator is {CODE7, ..., CODE0}[253:0].

5.6 Result registers
--------------------

The fields of the result registers are given in the following table. All are
read-only and reset to 0.

===========  =====  =========  ============================
Register     Bits   Field      Meaning
===========  =====  =========  ============================
TS_LO        31:0   TS[31:0]   Timestamp, low bits
TS_HI        7:0    TS[39:32]  Timestamp, high bits
TS_HI        16:8   F          First-path tap
TS_HI        31:17             Reserved, reads 0
FP_INFO      8:0    F          First-path tap
FP_INFO      24:16  tp         Peak tap
FP_INFO      31:25  N_acc      min(N_acc, 127)
PEAK_MAG     16:0   peak       Largest CIR magnitude
NOISE_FLOOR  16:0   floor      (SUM of CIR magnitudes) >> 9
CIR[t]       15:0   I          Tap t, I
CIR[t]       31:16  Q          Tap t, Q
===========  =====  =========  ============================

6 Result codes
==============

The result codes in STATUS.LAST_RESULT are listed in the following table.

====  =============  ========================================================
Code  Name           Meaning
====  =============  ========================================================
0     NONE           No frame since the reset
1     RECORD         The SFD was found and a record formed (it may have
                     overrun)
2     FALSE_START    Seed 0 failed its peak-to-mean test
3     TIMEOUT        No strobe within 16 * max(FRAME_LIMIT, 1) cycles of the
                     start
4     CODE_MISMATCH  fe_code_index differed from CODE_INDEX at the start
====  =============  ========================================================

7 Requests that meet
====================

7.1 Outcomes
------------

The following table gives the outcome wherever two requests meet on one
address or resource, and the order where it is free.

+--------------------------+--------------------------------------+--------------------------------+
| Case                     | Outcome                              | Order                          |
+==========================+======================================+================================+
| CIR read while a frame   | The data phase waits with hreadyout  | A read that waits at a frame   |
| accumulates or searches  | low until the frame ends, and the    | end is served before any later |
|                          | read is then served. The wait is at  | frame can hold it back.        |
|                          | most 0.601 * (16 * FRAME_LIMIT +     |                                |
|                          | 256) + 12 hclk cycles.               |                                |
+--------------------------+--------------------------------------+--------------------------------+
| CIR read while no frame  | Served after the two crossings,      | A read that follows another at |
| is active                | within 16 hclk cycles, also while a  | once first waits for the       |
|                          | record waits for ts_ready            | earlier handshake to complete. |
+--------------------------+--------------------------------------+--------------------------------+
| CIR read while the       | Two-cycle ERROR, without waiting     | ERROR or OKAY follows          |
| sample domain is in      |                                      | SAMPLE_IN_RESET as seen at the |
| reset                    |                                      | request.                       |
+--------------------------+--------------------------------------+--------------------------------+
| Sample-domain reset      | Two-cycle ERROR                      | A read whose data acknowledge  |
| during a waiting CIR     |                                      | is seen before the reset       |
| read                     |                                      | completes OKAY.                |
+--------------------------+--------------------------------------+--------------------------------+
| Configuration write      | Completes, unless a copy is in       | Once CFG_PENDING reads 0,      |
| during a frame           | flight. It is copied and staged, and | every frame that starts after  |
|                          | applied after the frame ends. The    | the next cycle with no frame   |
|                          | frame keeps the values of its start  | active uses the written        |
|                          | cycle.                               | values.                        |
+--------------------------+--------------------------------------+--------------------------------+
| Configuration write      | Waits until the copy ends or is      | A copy never starts in the     |
| while a copy is in       | abandoned by a sample-domain reset,  | cycle in which a configuration |
| flight                   | then completes and sets dirty, so    | write completes.               |
|                          | another copy follows                 |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Several configuration    | Each sets dirty. A frame that starts | To change values together, the |
| writes                   | between two copies uses the values   | host writes them and the frame |
|                          | of the first.                        | that starts after CFG_PENDING  |
|                          |                                      | reads 0 uses them all.         |
+--------------------------+--------------------------------------+--------------------------------+
| Configuration write      | Completes, and the copy follows the  |                                |
| while the sample domain  | reset                                |                                |
| is in reset              |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Applied copy and         | The frame uses either the earlier or | Free for a start within two    |
| fe_start near the same   | the new values, never a mix          | cycles of the copy's capture   |
| cycle                    |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start while a frame   | Ignored. The active frame's status   |                                |
| is active                | carries START_DURING_FRAME.          |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start near the end of | A start in the cycle in which        | Free in the two cycles before  |
| a frame                  | ts_valid rises, or later, starts a   | ts_valid rises, and within 16  |
|                          | new frame. One earlier is ignored    | cycles after the deciding      |
|                          | with the flag. A start in the cycle  | cycle of a frame that ends     |
|                          | carrying C_0 is ignored with the     | without a visible record (the  |
|                          | flag. A start in the time-out cycle, | cycle carrying C_0, the        |
|                          | or in the cycle in which an          | time-out cycle, or an overrun) |
|                          | overrunning record is formed, starts |                                |
|                          | a new frame.                         |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start during warm-up  | Ignored, no flag                     |                                |
| or configuration wait    |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start with fe_valid   | Ignored in every state, no flag.     |                                |
| low                      | Inside a frame the cycle sets GAP.   |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start with a wrong    | A frame starts and ends at once with |                                |
| fe_code_index while idle | CODE_MISMATCH. It uses a frame       |                                |
|                          | number and sends a status return,    |                                |
|                          | and no page swaps.                   |                                |
+--------------------------+--------------------------------------+--------------------------------+
| fe_start while a record  | A frame starts normally. The held    |                                |
| waits for ts_ready       | record is unchanged.                 |                                |
+--------------------------+--------------------------------------+--------------------------------+
| ts_ready held low when   | The new record is dropped and the    | A record formed in the cycle   |
| the next record is       | held one stays unchanged. The new    | of a transfer (ts_valid and    |
| formed                   | frame's status carries OVERRUN, its  | ts_ready high) is dropped,     |
|                          | result is RECORD, the result         | since ts_valid is still high   |
|                          | registers update and the pages swap  | in that cycle.                 |
|                          | as usual.                            |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Strobe and time-out in   | A strobe within 16 *                 | A strobe in the last cycle of  |
| one frame                | max(FRAME_LIMIT, 1) cycles of the    | the limit is in time. A strobe |
|                          | start cycle is in time, and the      | one cycle later is still sent, |
|                          | frame then ends with its record.     | with result TIMEOUT and no     |
|                          |                                      | record. None comes later.      |
+--------------------------+--------------------------------------+--------------------------------+
| HOST_HOLD written near a | The pages swap if the synchronized   | Free for a write within the    |
| frame end                | HOST_HOLD is 0 at the frame end      | synchronizer delay of the      |
|                          |                                      | frame end. CIR_FRAME shows     |
|                          |                                      | which applied.                 |
+--------------------------+--------------------------------------+--------------------------------+
| CIR readout interrupted  | With HOST_HOLD set, the host page    | See section 7.2                |
| by a frame               | and CIR_FRAME are kept and the frame |                                |
|                          | reuses the working page. With        |                                |
|                          | HOST_HOLD clear, the waiting read    |                                |
|                          | and later ones return the new frame, |                                |
|                          | and CIR_FRAME changes.               |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Status return and CIR    | Both reach the hclk side             | Free                           |
| read data                |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Status return and a W1C  | The flag stays set                   | Set wins                       |
| write to the same flag   |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+
| Status returns close     | Sent in order. Only the latest       | Only CODE_MISMATCH frames end  |
| together                 | pending return is kept.              | that close, and they carry no  |
|                          |                                      | flags.                         |
+--------------------------+--------------------------------------+--------------------------------+
| Write to a read-only     | Ignored, OKAY, also while the sample |                                |
| register or a CIR        | domain is in reset                   |                                |
| address                  |                                      |                                |
+--------------------------+--------------------------------------+--------------------------------+

7.2 CIR readout
---------------

A readout that must come from one frame is made with HOST_HOLD set. The host
writes CTRL.HOST_HOLD = 1, reads STATUS, reads the taps and reads STATUS
again. Equal CIR_FRAME with CIR_VALID 1 in both reads shows that every tap came
from that frame; a sample-domain reset between the reads clears CIR_VALID. A frame that ended
shortly before HOST_HOLD reached the sample domain may still have swapped, and
its status return can reach the hclk side after the first read of CIR_FRAME,
which is why the second read is needed. The host then writes
CTRL.HOST_HOLD = 0. Frames that end while HOST_HOLD is set keep their results in
the result registers, but their CIR is overwritten by the next frame.

8 Resets
========

8.1 Resets during a crossing
----------------------------

The outcome of a reset of either domain during each crossing is given in the
following table. Each side's reset returns its half of a handshake to zero, and
a new request is raised only after the previous acknowledge is seen low.

+--------------------+--------------------------------------+--------------------------------+
| Crossing           | rst_sample_n during it               | hresetn during it              |
+====================+======================================+================================+
| Configuration copy | The hclk side abandons the copy and  | The request returns to zero    |
|                    | a waiting write completes. Dirty is  | and dirty is set with the      |
|                    | set when the reset ends. The sample  | reset values. The bundle in    |
|                    | side keeps nothing staged, takes the | flight has no reset and stays  |
|                    | register reset values as active and  | unchanged, so a frame that     |
|                    | waits for the next copy.             | starts before the sample side  |
|                    |                                      | sees the reset uses the values |
|                    |                                      | active before the copy or that |
|                    |                                      | bundle, whole. The sample side |
|                    |                                      | then sets its configuration    |
|                    |                                      | wait and drops its             |
|                    |                                      | acknowledge, and later frames  |
|                    |                                      | wait for the copy of the reset |
|                    |                                      | values.                        |
+--------------------+--------------------------------------+--------------------------------+
| Status return      | The abandoned frame sends no return. | A return in flight is applied  |
|                    | A return in flight is applied whole  | before the reset or again      |
|                    | or not at all.                       | after it, never in part. The   |
|                    |                                      | registers read reset values    |
|                    |                                      | until it lands.                |
+--------------------+--------------------------------------+--------------------------------+
| CIR read           | Two-cycle ERROR, unless the data     | The transfer is dropped. The   |
|                    | acknowledge was already seen         | sample side drops its          |
|                    |                                      | acknowledge when the request   |
|                    |                                      | falls, and the next CIR read   |
|                    |                                      | waits until it is low.         |
+--------------------+--------------------------------------+--------------------------------+
| Levels             | FRAME_ACTIVE reads 0 and             | HOST_HOLD returns to 0, so the |
|                    | SAMPLE_IN_RESET 1, each after the    | next frame that ends with a    |
|                    | synchronizer delay                   | record swaps pages.            |
+--------------------+--------------------------------------+--------------------------------+
| Record handshake   | ts_valid and ts_record go to 0 and a | No effect                      |
|                    | held record is dropped               |                                |
+--------------------+--------------------------------------+--------------------------------+

8.2 First cycle after a reset
-----------------------------

The outcome of a request in the first cycle after each reset ends is given in
the following table. The minimum reset lengths are 9 clk_sample cycles and 5
hclk cycles, and both resets may overlap in any order.

============  ===================  ==================================================
Reset         Request              Outcome
============  ===================  ==================================================
hresetn       IDLE transfer        OKAY with no wait state, since hreadyout was 1
                                   during the reset
hresetn       Register read        Reset values. CFG_PENDING reads 1.
hresetn       Configuration write  Completes. It waits only if the copy of the reset
                                   values is already in flight.
hresetn       CIR read             Served as in section 7, or ERROR if
                                   SAMPLE_IN_RESET is seen
hresetn       fe_start             Ignored until the copy of the reset values has
                                   been applied
rst_sample_n  fe_valid             The samples enter the correlator window and count
                                   toward warm-up
rst_sample_n  fe_start             Ignored through warm-up (the first 85 valid
                                   cycles) and until a copy has been applied
rst_sample_n  ts_ready             No effect, ts_valid is 0
rst_sample_n  CIR read             ERROR while SAMPLE_IN_RESET still reads 1, then
                                   served with CIR_VALID 0
rst_sample_n  Register access      As usual. The hclk registers are not reset by
                                   rst_sample_n, but CIR_VALID reads 0 from
                                   SAMPLE_IN_RESET on and dirty is set when
                                   the reset ends.
Both          Any                  As after each reset alone. One copy of the reset
                                   values follows once both are over.
============  ===================  ==================================================
