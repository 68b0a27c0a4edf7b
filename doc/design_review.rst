======================
oahu_sfd design review
======================

1 Scope
=======

The plan was reviewed before design work, apart from its writing and from the
requirements and the plan alone. Concrete cases were worked through it, and
only faults that a case could show were reported. A second review later worked
six more cases through the plan. The specification settles every finding.

The reviews recomputed the following and found them sound: the L outline at 45%
utilization (4.82 mm2 of L core, 1.716 mm2 of macros), three macro columns across
the west arm, the pin counts per edge, the three-stage correlator trees at ss,
the macro read path after the falling edge, the port budgets, the bank map with
taps 504 to 507 in flip-flops and a rotation by 0, 2 or 4, the two-symbol delay
in 171 rows, one CIR read serving both detector and accumulator, the search
budget of about 194 to 210 cycles against 240, and the effect of the cell
restriction on scan (sdfxtp, sdlclkp and dfrtp remain, sdfrtp and dlxtn are
excluded).

2 Findings
==========

The findings are listed in the following table. Findings 1 to 10 come from the
first review, 11 to 16 from the second, 17 and 18 from the first runs of the
model and the testbench, 19 to 23 from the layout and sign-off runs, 24
and 25 from extending the testbench against surviving mutants, and 26 to 36
from a third review, which worked the registered sample reset through the
requirements and the specification alone. Findings 37 and 38 come from the
review of the accumulator's registered write-back (S8). Findings 39 to 48
come from two passes of a review of the pipeline change that shortened the
layout's longest paths (the detector's input stage, stage S2 removed).
Findings 49 to 51 come from probes of the RTL, the constraints and the
own checks after the release run r36. The
last column names the testbench run (+test=NAME), the reference model case or
the implementation run that covers each finding. The sign-off bench runs
registers and staged_config together as +test=configuration, and multipath
and dref as +test=decisions.
Their results are recorded with the runs.

+-----+------------------------------------+----------+------------------------------------+------------------------+
| No. | Failing case                       | Severity | Fix or reason for none             | Covered by             |
+=====+====================================+==========+====================================+========================+
| 1   | Symbol decisions were framed by    | serious  | After the seeds every window is    | +test=phases,          |
|     | fe_start. A symbol whose first     |          | placed on the CIR peak and closes  | +test=workload         |
|     | chip arrives at S peaks at S+504,  |          | POST samples after it. The chain   | (sfd_latency_cycles),  |
|     | on any tap. With sums closing at   |          | from the closing sample to the pin | model latency_phases   |
|     | tap 507 and the peak on tap 120,   |          | is 11 cycles, 13 with the window   | and peak_edges         |
|     | the strobe came 76 cycles after    |          | margin.                            |                        |
|     | the final SFD symbol, and only     |          |                                    |                        |
|     | peaks on taps 492 to 507 met 14    |          |                                    |                        |
|     | cycles. Paths after the peak mixed |          |                                    |                        |
|     | two symbols in one decision.       |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 2   | The first AHB transfer after       | serious  | Both resets are synchronous at the | +test=resets (write,   |
|     | hresetn was lost. A two-stage      |          | pins and used directly. A reset    | read and fe_start in   |
|     | reset synchronizer held the slave  |          | pipeline inside releases in step   | the first cycle after  |
|     | in reset until the third edge,     |          | with its data.                     | each reset, alone and  |
|     | while the interconnect accepted a  |          |                                    | together)              |
|     | NONSEQ in the first cycle.         |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 3   | hreadyout low had no bound. A CIR  | serious  | The time-out counts clk_sample     | +test=timeout_read,    |
|     | read during a frame stalled the    |          | cycles whether or not fe_valid is  | model timeout          |
|     | bus for the frame, and with        |          | high, at most 16 x 65,535. The     |                        |
|     | fe_start followed by fe_valid held |          | worst-case wait is 0.601 * (16 *   |                        |
|     | low the frame never ended.         |          | FRAME_LIMIT + 256) + 12 hclk       |                        |
|     |                                    |          | cycles. A sample-domain reset ends |                        |
|     |                                    |          | the wait with ERROR.               |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 4   | A configuration write was lost     | serious  | Four-phase handshakes whose halves | +test=resets (each     |
|     | across a reset of the sample       |          | each reset returns to zero. The    | reset in each cycle of |
|     | domain alone. With a toggle        |          | end of a sample-domain reset sets  | a copy, a status       |
|     | handshake the reset cleared the    |          | dirty, and a configuration wait    | return and a CIR read, |
|     | receiving flag, and later frames   |          | ignores fe_start until the copy is | then a frame on the    |
|     | ran on the old threshold while the |          | applied. An hclk reset does the    | last written           |
|     | host read back the new one.        |          | same with the reset values.        | configuration)         |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 5   | Lane logic between the two bank    | serious  | The bank rows spread over the      | Placement and global   |
|     | rows did not fit. Two rows of      |          | upper west arm, 60 um below the    | route of the real      |
|     | 397.5 um macros in the 891 um      |          | north edge and 160 um apart.       | floorplan, runs/       |
|     | above the junction left 96 um for  |          | Channels hold only pin registers   | (congestion map, no    |
|     | three channels, while about 7,000  |          | and routing, and lanes and         | overflow before        |
|     | lane and product cells (85,000     |          | products sit in the hub below the  | detailed routing)      |
|     | um2) and 670 signals were planned  |          | rows.                              |                        |
|     | in at most 102,000 um2.            |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 6   | Seed symbols entered the CIR       | minor    | Seeds are classified by their own  | +test=false_start,     |
|     | unclassified. A start on noise     |          | peak-to-mean ratio. A failed seed  | model false_start      |
|     | overwrote the page with three      |          | writes nothing, and a failed seed  |                        |
|     | blind symbols.                     |          | 0 ends the frame as FALSE_START.   |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 7   | The plan let the host read the     | minor    | The read waits, bounded as in      | +test=timeout_read     |
|     | idle page during accumulation in   |          | finding 3.                         |                        |
|     | one sentence and made it wait in   |          |                                    |                        |
|     | the next.                          |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 8   | The strobe and record outputs did  | minor    | A reset acts at the first rising   | +test=resets (reset    |
|     | not fall at reset assertion. With  |          | edge with the pin low, the clocks  | while ts_valid waits   |
|     | synchronous reset ts_valid stayed  |          | run during reset, and outputs take | for ts_ready)          |
|     | high until the next edge, or       |          | their reset values from that edge. |                        |
|     | through the reset with a stopped   |          |                                    |                        |
|     | clock.                             |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 9   | The hclk scan chain could not be   | minor    | The 10% balance applies to the     | Scan shift simulation  |
|     | balanced with the others. About    |          | seven clk_sample chains. The hclk  | through every chain,   |
|     | 450 hclk flops stood against seven |          | chain holds every hclk flop.       | which reports the      |
|     | chains of about 770 clk_sample     |          |                                    | chain lengths          |
|     | flops, and both padding and        |          |                                    |                        |
|     | mixed-clock chains are excluded.   |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 10  | Macro power counts twice. Sign-off | minor    | None. The 6 mW is kept because it  | Power and IR-drop run, |
|     | adds the 6 mW per macro to the     |          | can only overstate the drop, and   | runs/                  |
|     | Liberty's own power (about 3 mW at |          | the documents state macro power as |                        |
|     | the workload), so each macro       |          | the Liberty's plus 6 mW, an        |                        |
|     | counts about 9 mW.                 |          | estimate.                          |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 11  | Late multipath fell into the next  | serious  | The window spans DET_PRE samples   | +test=multipath, model |
|     | symbol's decision. With paths of   |          | before the peak to POST samples    | multipath_late         |
|     | 1.0 at P and 0.9 at P+20 and the   |          | after it, and the accumulator      |                        |
|     | window closing 12 samples after P, |          | region of a symbol begins at its   |                        |
|     | every sum was a[n] + 0.81 a[n-1].  |          | window open. A late path stays out |                        |
|     | In the SFD a true 0 then gave 0.81 |          | of the sums and is added with its  |                        |
|     | and a true +1 gave 0.19, so no     |          | own symbol's class.                |                        |
|     | threshold worked and the SFD was   |          |                                    |                        |
|     | missed.                            |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 12  | A CIR readout interrupted by a     | serious  | CTRL.HOST_HOLD keeps the host      | +test=hold             |
|     | frame mixed two frames. The host   |          | page, and frames that end          |                        |
|     | had read taps 0 to 200 of frame A  |          | meanwhile reuse the working page.  |                        |
|     | when frame B started. The read of  |          | STATUS.CIR_FRAME names the frame   |                        |
|     | tap 201 waited through B, whose    |          | in the host page.                  |                        |
|     | page then became the host page,    |          |                                    |                        |
|     | and the host got 201 taps of A and |          |                                    |                        |
|     | 307 of B, all with OKAY.           |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 13  | A peak chosen from the first noisy | serious  | The peak is found again in every   | Model peak_moves,      |
|     | symbols broke the strobe bound.    |          | window, and the closes follow      | +test=multipath,       |
|     | With paths at tap 100 (1.00) and   |          | C(s+1) = pk(s) + 508 + POST, with  | +test=workload         |
|     | tap 130 (0.97), noise made 130 the |          | POST the clamped DET_POST. Each    | (sfd_latency_cycles)   |
|     | peak. The window then closed 33    |          | window opens DET_PRE + POST        |                        |
|     | samples after the final SFD symbol |          | samples before its close, so every |                        |
|     | completed, and the strobe came     |          | received symbol is decided exactly |                        |
|     | after 16 to 17 cycles.             |          | once.                              |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 14  | The instant that the timestamp     | serious  | TS is the RMARKER arrival of the   | +test=workload,        |
|     | marks was undefined. The CIR       |          | first path at the fe_sample pins,  | +test=phases,          |
|     | crossing lies at S+504, while the  |          | tb_start + 128 * (a_F - 1) + frac  | +test=mismatch_gap,    |
|     | packet engine expects the RMARKER  |          | + 512 modulo 2^40. tb_time is the  | model workload and gap |
|     | at S+508, 512 units (2.4 m) later. |          | time of sample 0 of its own cycle. |                        |
|     | The sample to which tb_time        |          |                                    |                        |
|     | belongs was not stated, and one    |          |                                    |                        |
|     | cycle is 768 units (3.6 m).        |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 15  | No outcome was given for a new     | serious  | fe_start is accepted while a       | +test=overrun, model   |
|     | frame while the previous record    |          | record waits, and the held record  | overrun                |
|     | waited for ts_ready. Designs could |          | never changes. A record formed     |                        |
|     | lose the new frame, overwrite a    |          | meanwhile is dropped, with the     |                        |
|     | valid record, or stall the search  |          | sticky flag OVERRUN. fe_start      |                        |
|     | and break the host read bound.     |          | during accumulation or search is   |                        |
|     |                                    |          | ignored, with the flag             |                        |
|     |                                    |          | START_DURING_FRAME.                |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 16  | hreadyout was driven low in reset, | serious  | hreadyout resets to 1, and the     | +test=resets,          |
|     | which AHB-Lite forbids. An         |          | other outputs to 0.                | +test=registers        |
|     | interconnect whose data-phase      |          |                                    | (hreadyout during      |
|     | select resets to this slave saw    |          |                                    | reset and in the first |
|     | HREADY low through the reset, and  |          |                                    | cycle after it)        |
|     | an IDLE transfer in the first      |          |                                    |                        |
|     | cycle after release got a wait     |          |                                    |                        |
|     | state.                             |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 17  | The first path was placed in frame | serious  | The peak is placed at the frame    | model multipath_late   |
|     | samples from the close of the      |          | sample nearest pk_f, the CIR peak  | (frame 2),             |
|     | final window. With paths 0.9 at P  |          | that the detector tracked in the   | +test=multipath,       |
|     | and 1.0 at P+20 the strongest path |          | final window (offset folded into   | model unit test        |
|     | lies after that close, so the      |          | -254 to 253).                      | test_place_peak        |
|     | timestamp came one symbol (65,024  |          |                                    |                        |
|     | units) early. Found on             |          |                                    |                        |
|     | multipath_late at SAMPLE_BITS = 1. |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 18  | A STATUS read in the cycle that    | serious  | The sticky flags are read from     | +test=registers (every |
|     | captured a status return showed    |          | their registers, cleared at once   | phase of a return),    |
|     | FRAME_DONE and the new flags with  |          | by a write but set by a return     | +test=workload         |
|     | the previous frame's result and    |          | only from the next cycle, so a     |                        |
|     | number, so the host cleared        |          | read never mixes two returns.      |                        |
|     | FRAME_DONE and lost that frame.    |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 19  | The flow's own SDC leaves scan_en  | moderate | In the flow's SDC, scan_en and     | runs r05 and r06 (setup|
|     | and test_mode free for hold repair |          | test_mode are held to the 40 ns    | repair after the tree  |
|     | of shift paths, so their 7,000     |          | shift period by a max delay. The   | met +0.003 ns); shift  |
|     | loads were timed at 12 ns. Design  |          | shift mode times them with its own | mode in sign-off       |
|     | repair chains such nets (40 buf_8, |          | budgets.                           |                        |
|     | 17 ns), and timing repair then     |          |                                    |                        |
|     | chased 7,514 endpoints at -16 ns.  |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 20  | The CIR read data leave the SRAM   | moderate | Partly fixed. The tree of r10 has  | runs r07 and r10       |
|     | after the falling edge, with half  |          | no delay buffers and clocks the    | (clock tree)           |
|     | a period to the registers at the   |          | SRAMs with the registers. After    |                        |
|     | pins, while write data and address |          | that tree the read paths kept      |                        |
|     | travel from the hub. The placer    |          | +1.14 ns and the write data to     |                        |
|     | put the pin registers up to seven  |          | din0 +0.02 ns at ss (placement     |                        |
|     | wire buffers from the macros, and  |          | estimate). The pin registers are   |                        |
|     | the tree builder delayed the SRAM  |          | still placed by the placer, eight  |                        |
|     | clocks by 86 delay buffers, which  |          | wire buffers from their macro.     |                        |
|     | left both paths near zero slack.   |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 21  | Banks 2k and 2k+1 always take the  | minor    | The RTL declares one address       | run r10 (sign-off rtl  |
|     | same row, so their port 1 address  |          | register for each bank pair        | group on the r10       |
|     | registers hold equal values. Flat  |          | (read_address, write_address_s6,   | netlist)               |
|     | synthesis merged them, and the     |          | write_address_s7).                 |                        |
|     | surviving names did not match the  |          |                                    |                        |
|     | RTL registers, so the netlist-to-  |          |                                    |                        |
|     | RTL comparison reported 21         |          |                                    |                        |
|     | registers and 21 SRAM address pins |          |                                    |                        |
|     | as different.                      |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 22  | The tree builder hung each clock   | moderate | clock_gates.tcl feeds each gate    | run r10 (clock tree)   |
|     | gate on a leaf of the sample tree, |          | from a trunk net that arrives its  |                        |
|     | so gated branches arrived 1 to 3   |          | branch depth early, through a      |                        |
|     | ns after the free registers, and   |          | clkbuf_8 at the trunk buffer. The  |                        |
|     | balancing them as a separate tree  |          | gate enables keep over 2.3 ns of   |                        |
|     | cost 86 delay buffers and 7 to 8   |          | slack.                             |                        |
|     | ns of insertion delay.             |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 23  | At a placement density of 0.40 the | serious  | Placement density 0.25, and design | run r11 (global-route  |
|     | hub's horizontal routing was       |          | and timing repair on the global    | probes, then the full  |
|     | saturated, and global routing      |          | routes' parasitics, which carry    | flow from placement)   |
|     | cleared its overflow by sending    |          | the detours, ahead of detailed     |                        |
|     | short nets round the SRAM rows:    |          | routing. make guide-map counts     |                        |
|     | 2-pin nets of 300 um were routed   |          | the detours of each global route.  |                        |
|     | at up to 4.7 mm, and at r10 232    |          |                                    |                        |
|     | such nets took 407 mm beyond their |          |                                    |                        |
|     | pins. The placement estimate could |          |                                    |                        |
|     | not see it; the extracted setup    |          |                                    |                        |
|     | fell to -2.6 ns and 9,206 pins     |          |                                    |                        |
|     | broke the slew limit.              |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 24  | During and after a reset of the    | moderate | RTL after freeze (4111e9a):        | +test=reset_crossing,  |
|     | sample domain alone, STATUS still  |          | sfd_regs clears cir_valid while    | run sample_reset_cir   |
|     | read CIR_VALID 1 with the old      |          | SAMPLE_IN_RESET reads 1, and a     | _valid; make bench-    |
|     | CIR_FRAME (0x0101001a while        |          | status return captured then is     | misses                 |
|     | SAMPLE_IN_RESET read 1), until the |          | taken whole but for CIR_VALID. The |                        |
|     | next status return. The interface  |          | run sample_reset_cir_valid failed  |                        |
|     | (section 5.4) and the reset table  |          | on 02e6971 and joins the sign-off  |                        |
|     | of the specification want          |          | bench list.                        |                        |
|     | CIR_VALID 0 until a later frame    |          |                                    |                        |
|     | swaps pages.                       |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 25  | The register map of the interface  | minor    | The register map now reads         | interface register map |
|     | gave SEED_CFG the reset value      |          | 0x0000_0008.                       | against the RTL and    |
|     | 0x0000_0018, while the field       |          |                                    | the model              |
|     | table, the RTL, the model and the  |          |                                    |                        |
|     | bench use 8.                       |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 26  | The sample domain runs for one     | serious  | Section 11 of the specification    | +test=reset_crossing,  |
|     | cycle after the first edge with    |          | now gives that cycle: a strobe or  | run reset_latency (one |
|     | rst_sample_n low (RESET_LATENCY),  |          | record may show, a handshake at    | reset against a held   |
|     | and the specification said nothing |          | the second edge completes, and     | record, with ts_ready  |
|     | of sfd_strobe, ts_valid and a      |          | with ts_ready low the record is    | low and high); no      |
|     | record handshake in that cycle,    |          | dropped there, the only fall of    | sweep of reset offsets |
|     | nor when ts_valid may fall without |          | ts_valid without a transfer.       | around every output    |
|     | a transfer.                        |          | Resetting the outputs from the pin | event                  |
|     |                                    |          | was not taken, since it brings     |                        |
|     |                                    |          | back the port budget path.         |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 27  | The minimum reset lengths were     | serious  | Section 11 of the specification    | +test=reset_crossing,  |
|     | derived from the far side seeing   |          | now derives each length from the   | run reset_length (each |
|     | the reset, not from a handshake's  |          | round trip of the handshakes that  | reset alone and both at|
|     | round trip. Worked through with    |          | the reset clears, one period per   | minimum length in each |
|     | the specification's figures, the   |          | register and 12.0 ns per crossing: | cycle of a copy, a     |
|     | margin is 4 ns for rst_sample_n at |          | 96.0 ns for rst_sample_n           | status return and a CIR|
|     | 8 cycles and 8 ns for hresetn at   |          | (return_acknowledge) and 60.1 ns   | read, at 8 hclk phases)|
|     | 4, and one more register in either |          | for hresetn (the copy and CIR      |                        |
|     | reaction path would let a stale    |          | acknowledges). The minimum lengths |                        |
|     | request or acknowledge through.    |          | are 9 clk_sample and 5 hclk        |                        |
|     |                                    |          | cycles, a margin of 24.2 and       |                        |
|     |                                    |          | 39.9 ns, in the specification, the |                        |
|     |                                    |          | interface, the integration notes   |                        |
|     |                                    |          | and both benches. The run passes   |                        |
|     |                                    |          | ("1248 cases, 0 failed") and joins |                        |
|     |                                    |          | the sign-off bench list. RTL       |                        |
|     |                                    |          | simulation has no crossing delay,  |                        |
|     |                                    |          | so 8 and 4 cycles pass as well,    |                        |
|     |                                    |          | and hresetn first fails at         |                        |
|     |                                    |          | 1 cycle. One more flop on the CIR  |                        |
|     |                                    |          | request synchronizer passes at     |                        |
|     |                                    |          | 5 cycles and fails at 2, where the |                        |
|     |                                    |          | RTL passes. A stale half after a   |                        |
|     |                                    |          | sample reset is hidden by warm-up  |                        |
|     |                                    |          | and shows in no run.               |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 28  | hresetn resets the configuration   | serious  | RTL after freeze (3cb665f):        | +test=reset_crossing,  |
|     | registers that form the copy       |          | sfd_regs holds the bundle in       | run hclk_reset_copy    |
|     | bundle while a copy may be in      |          | registers of its own without reset | (hresetn in each hclk  |
|     | flight, so the sample side can     |          | (copy_code to copy_frame_limit),   | cycle of a copy at     |
|     | capture a mix of old and reset     |          | loaded when a copy starts, and no  | three phases, a start  |
|     | values and apply it to a frame     |          | copy starts during hresetn, so an  | in each of the four    |
|     | that starts before it sees the     |          | hclk reset leaves a bundle that    | clk_sample cycles      |
|     | hclk reset. The fault predates the |          | the sample side may still capture  | after it)              |
|     | reset change.                      |          | unchanged. Section 13.1 of the     |                        |
|     |                                    |          | specification and section 8.1 of   |                        |
|     |                                    |          | the interface now say so. The run  |                        |
|     |                                    |          | passes ("hclk reset across a copy: |                        |
|     |                                    |          | 108 cases, 108 starts decided      |                        |
|     |                                    |          | before release, 38 frames started, |                        |
|     |                                    |          | 0 on the reset values") and joins  |                        |
|     |                                    |          | the sign-off bench list. The 323   |                        |
|     |                                    |          | flip-flops add 1,341 cells and     |                        |
|     |                                    |          | 10,940 um2 in synthesis.           |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 29  | A status return requested at the   | serious  | RTL after freeze (43bd323): STATUS | +test=reset_crossing,  |
|     | first edge with rst_sample_n low   |          | masks CIR_VALID with               | run sample_reset       |
|     | is withdrawn at the second, so the |          | SAMPLE_IN_RESET, because the       | _return (first low     |
|     | hclk side may miss it or capture   |          | cir_valid register is cleared one  | edge from the edge     |
|     | its bundle after the sample side   |          | edge after the level rises, and a  | before the record      |
|     | has reset the live fields          |          | return captured just before the    | through the return     |
|     | (LAST_FRAME 0 with LAST_RESULT     |          | rise set it. The return bundle has | handshake, three       |
|     | RECORD).                           |          | no reset, so a return that the     | phases)                |
|     |                                    |          | hclk side captures is whole, and   |                        |
|     |                                    |          | section 11 of the specification    |                        |
|     |                                    |          | now says so instead of allowing    |                        |
|     |                                    |          | reset fields. The run passes       |                        |
|     |                                    |          | ("status return across a sample    |                        |
|     |                                    |          | reset: 42 cases, 38 whole, 4 not   |                        |
|     |                                    |          | applied, 0 mixed, 0 with CIR_VALID |                        |
|     |                                    |          | 1 after SAMPLE_IN_RESET") and      |                        |
|     |                                    |          | joins the sign-off bench list.     |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 30  | The CIR readout of the interface   | minor    | The readout compares CIR_FRAME and | +test=reset_crossing,  |
|     | (section 7.2) compared CIR_FRAME   |          | CIR_VALID of two STATUS reads.     | run sample_reset_cir   |
|     | alone, which a sample-domain reset |          |                                    | _valid shows CIR_VALID |
|     | between the reads leaves           |          |                                    | 0 through the reset    |
|     | unchanged.                         |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 31  | The hclk side's view of            | minor    | Section 12 gives the synchronizer  | +test=resets (both     |
|     | SAMPLE_IN_RESET was not defined    |          | without reset, fed from            | resets, either order)  |
|     | through an hclk reset.             |          | rst_sample_registered_n, so an     |                        |
|     |                                    |          | hclk reset never hides a sample    |                        |
|     |                                    |          | reset.                             |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 32  | A pulse on rst_sample_n shorter    | minor    | Section 12 states the outcome and  | none (outside the      |
|     | than the minimum can reset the     |          | puts such a pulse outside the      | specification)         |
|     | sample domain unseen by the hclk   |          | specification.                     |                        |
|     | side, and fe_start is then ignored |          |                                    |                        |
|     | until the next copy, with nothing  |          |                                    |                        |
|     | visible to the host.               |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 33  | The sources of the two reset       | minor    | Section 12 names                   | signoff crossings      |
|     | crossings were not named.          |          | rst_sample_registered_n and        |                        |
|     |                                    |          | hresetn_registered, both registers |                        |
|     |                                    |          | without reset.                     |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 34  | The unit interface of sfd_input    | minor    | Section 18.3 gives rst_pin_n as    | signoff rtl and equiv  |
|     | listed one reset, and the source   |          | sfd_input's only reset and names   |                        |
|     | of the registered copy was not     |          | rst_sample_registered_n, which     |                        |
|     | given.                             |          | resets every other sample-domain   |                        |
|     |                                    |          | unit. Since stage S2 left (finding |                        |
|     |                                    |          | 39) sfd_input has no second reset  |                        |
|     |                                    |          | port.                              |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 35  | Some lines contradicted the        | editoria | The interface, sections 2.2 and    | +test=resets           |
|     | change: the hclk registers 'not    | l        | 8.2, now read so. The Levels row   |                        |
|     | reset by rst_sample_n' (CIR_VALID  |          | of 8.1 and the wording of the      |                        |
|     | and dirty change), and an access   |          | reset of both domains were not     |                        |
|     | that 'never waits' on a sample     |          | changed.                           |                        |
|     | domain in reset (a waiting CIR     |          |                                    |                        |
|     | read ends with ERROR only once     |          |                                    |                        |
|     | SAMPLE_IN_RESET is seen).          |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 36  | 'First cycle after the reset' was  | editoria | Section 11 defines it as the cycle | +test=resets (first    |
|     | ambiguous for rst_sample_n, whose  | l        | that ends at the first edge with   | cycle after each       |
|     | release reaches the S1 registers   |          | the pin high, in which fe_valid    | reset),                |
|     | one edge before the rest of the    |          | and fe_start are taken and the     | +test=reset_latency    |
|     | domain.                            |          | outputs are still 0.               |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 37  | The write-back registers added at  | minor    | Closed. The four registers take    | make bench-checks (a   |
|     | S8 (tap_sum_s8, write_address_s8,  |          | clk_lanes. A block is only         | check bound into the   |
|     | tail_s8 and page_s8, 218 flops)    |          | committed while frame_active holds | accumulator fails a    |
|     | are clocked by clk_sample          |          | the gate open, and section 10.3    | run that registers a   |
|     | directly, so they take every edge, |          | says so. bank_write_s8 and         | write-back with the    |
|     | between frames too. Section 10.3   |          | flop_write_s8 stay on clk_sample   | gate closed)           |
|     | places the accumulator's lane and  |          | with their reset.                  |                        |
|     | write-back registers behind        |          |                                    |                        |
|     | sfd_clock_gate.                    |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 38  | The comment on the tap flip-flop   | editoria | Closed (a comment change after     | none (comment only)    |
|     | reads in sfd_accumulator still     | l        | 68c25bb): the comment now          |                        |
|     | says that two blocks in flight     |          | says three blocks, the write at    |                        |
|     | have not written back when a block |          | S9, and that a tap is read again   |                        |
|     | reads its taps at S6. With the     |          | at least 84 cycles after its read  |                        |
|     | write at S9 there are three.       |          | and 81 after its write lands, so   |                        |
|     |                                    |          | the reads stay correct.            |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 39  | The detector's new input stage     | serious  | Stage S2 held no logic (the        | +test=phases,          |
|     | took the strobe to 12 cycles, and  |          | requantizer selects bits), so it   | +test=workload         |
|     | the budget of section 3.4 reached  |          | is removed and the S1 pin          | (sfd_latency_cycles),  |
|     | the requirement's 14 with no cycle |          | registers take the levels. The     | model latency_phases   |
|     | to spare. One fe_valid gap after   |          | strobe stays at 11 cycles and the  |                        |
|     | the completing sample, or a        |          | budget at 13.                      |                        |
|     | completing sample read from an     |          |                                    |                        |
|     | earlier path than the CIR peak,    |          |                                    |                        |
|     | then broke it.                     |          |                                    |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 40  | Reading the class 'from the signs' | minor    | Section 3.4 states the tests       | +test=decisions (case  |
|     | of the running margins loses the   |          | exactly: +1 where the first margin | class_edges: each test |
|     | zero case of -1 (16 * D + T * Dref |          | is not negative, -1 where the      | at margins -4, 0 and   |
|     | = 0 is -1 in section 6.4).         |          | second is negative or zero.        | +4, the nearest to     |
|     |                                    |          |                                    | zero at SAMPLE_BITS 1) |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 41  | 'A block without window lanes      | minor    | Section 3.4 restarts them only on  | +test=mismatch_gap     |
|     | restarts' the running sums could   |          | a valid block taken while          | (case window_gaps: 1   |
|     | be read to restart them in a gap   |          | accumulating. A cycle without      | to 3 gap cycles in the |
|     | cycle inside a window.             |          | fe_valid carries no block.         | windows of symbols 3   |
|     |                                    |          |                                    | to 14)                 |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 42  | The 242-sample separation of       | minor    | Section 3.4 limits the claim to    | +test=phases (case     |
|     | windows was claimed after every    |          | symbol 3 on. Seed windows carry no | seed_adjacent: symbol  |
|     | close, but the window of symbol 3  |          | detector window lanes, so the seed | 3's window opens at    |
|     | can open right after the close of  |          | phase restarts the sums before     | the sample after seed  |
|     | seed 2.                            |          | symbol 3.                          | 2's close)             |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 43  | Section 3.4 called Dref undefined  | minor    | Section 3.4 now says a symbol from | +test=decisions (case  |
|     | until 'the first +1 of the frame', |          | 3 on classified +1, and that seed  | dref: symbol 3 with a  |
|     | which a seed class already gives,  |          | classes never set Dref.            | negative sum before    |
|     | against section 6.4.               |          |                                    | Dref exists, and a     |
|     |                                    |          |                                    | frame 12 dB weaker     |
|     |                                    |          |                                    | after a strong one)    |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 44  | Two or more fe_valid gaps between  | minor    | None in the design. Section 3.4    | +test=mismatch_gap     |
|     | the completing sample and C_f      |          | states that the budget assumes no  | (case final_gaps: 0, 1 |
|     | delay the strobe past the          |          | gap there and that one gap fits    | and 2 gaps, strobe 13, |
|     | requirement's 14 cycles (DET_POST  |          | the spare cycle. Any gap sets GAP, | 14 and 15 cycles after |
|     | 12, completion on lane 5).         |          | so such a record is marked.        | the completing sample, |
|     |                                    |          |                                    | GAP set)               |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 45  | Staged configuration can be        | minor    | Closed. The correlator's chip      | +test=configuration    |
|     | applied at the edge at which a     |          | decode registered the active code, | (run staged_config:    |
|     | start waiting in the S1 registers  |          | one edge behind the bundle that    | B's start swept from   |
|     | is decided, so the first block of  |          | frame control decides with. It now | two cycles before to   |
|     | the new frame could see the old    |          | loads the code being applied at    | three after A's        |
|     | code and later blocks the new one. |          | the same edge (cfg_code_next of    | ts_valid rise; each B  |
|     |                                    |          | the bridge), and sections 13.1,    | matches the all-old or |
|     |                                    |          | 18.3 and 18.5 state the rule.      | the all-new outcome)   |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 46  | No rule says what a strobe one     | minor    | Closed. Section 6.7 states the     | +test=timeout_read     |
|     | cycle after the time-out limit     |          | rule as a formula: with L = 16 *   | (case timeout_edge:    |
|     | does (strobe without record, no    |          | max(FRAME_LIMIT, 1), a strobe in   | strobes at start + L,  |
|     | strobe, or a record).              |          | cycle start + n is in time for n   | L + 1 and L + 2)       |
|     |                                    |          | <= L, one in cycle start + L + 1   |                        |
|     |                                    |          | is sent with TIMEOUT and no        |                        |
|     |                                    |          | record, and none comes later. The  |                        |
|     |                                    |          | run found the RTL's time-out a     |                        |
|     |                                    |          | cycle early (a strobe at start + L |                        |
|     |                                    |          | ended TIMEOUT); the counter's load |                        |
|     |                                    |          | was fixed in 1191395.              |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 47  | Section 10.3 put every accumulator | editoria | Section 10.3 names the gated data  | make bench-checks      |
|     | write-back register behind the     | l        | registers, the gate's enable and   |                        |
|     | gate, while bank_write_s8 and      |          | the rule that the gate is open at  |                        |
|     | flop_write_s8 stay on clk_sample.  |          | every commit.                      |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 48  | Sections 3.2, 10.3 and 18.3        | editoria | Section 3.4 says the S1 level      | signoff rtl and equiv  |
|     | described a fully gated window,    | l        | registers take every edge and the  |                        |
|     | while the S1 level registers are   |          | gated history lies behind them.    |                        |
|     | ungated pin registers, and 18.3    |          | Section 18.3's text and table      |                        |
|     | named ports its table lacks.       |          | agree.                             |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 49  | A CIR read that waits at a frame   | serious  | Closed. The host read issues on    | +test=timeout_read     |
|     | end is held through the next frame |          | the frame state (frame_running)    | (run read_at_end:      |
|     | when that frame starts in the      |          | instead of frame_active, whose     | starts from 3 cycles   |
|     | first idle cycle (a start one      |          | term for the start's deciding      | before to 1 after      |
|     | cycle before ts_valid rises, or    |          | cycle held it back, and the tap is | ts_valid rises, three  |
|     | right after a false start or       |          | divided by six in the request      | chained frames, starts |
|     | time-out); a stream of such frames |          | cycle, so a read that arrives in a | 1 to 17 cycles after a |
|     | stalls the bus without bound.      |          | frame's last cycles is ready at    | false start)           |
|     |                                    |          | its end (f96328a, 2b1e8a7).        |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 50  | Shift mode held scan_en at 1 by    | serious  | Shift mode leaves scan_en free and | signoff slack (shift   |
|     | case analysis, so no sign-off mode |          | times every SCE pin against its    | mode); make            |
|     | timed the scan enable net against  |          | own flop's clock, with the delay   | scan-enable-check      |
|     | its 16.0 ns input budget, and only |          | against the other clock a false    |                        |
|     | a flow-only bound of 32 ns         |          | path for setup. The flow gives the |                        |
|     | applied. The net had become a      |          | port the shift budget and builds a |                        |
|     | chain of about 50 buffers, 23 ns   |          | buffer tree by location after      |                        |
|     | long at ss.                        |          | global placement (a5460c6).        |                        |
|     |                                    |          | Integration notes sections 7 and 8 |                        |
|     |                                    |          | say what the chip must time.       |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
| 51  | The hold-area check counted only   | minor    | Closed. The check counts every     | make hold-area (bad    |
|     | cells named hold<N>, while the     |          | class of hold cell by name and     | inputs: 0.1% limit,    |
|     | clock stage and the ECO insert     |          | every delay cell by master, and    | every class left out)  |
|     | delay cells under other names.     |          | fails on a cell named like a hold  |                        |
|     |                                    |          | cell in no class.                  |                        |
+-----+------------------------------------+----------+------------------------------------+------------------------+
