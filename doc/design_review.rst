Design review
=============

The plan was reviewed by reading it against the requirements before design work (rows DR), and again after those fixes (rows R2). Rows SP are faults found while the specification was written, rows OP are weaknesses suspected in the first review that cannot be settled on paper, and rows R3 are faults and weaknesses found while the trial netlist was reworked for size and timing. Rows R3-27 to R3-30 were found by working cases through the changes that write the estimates to the estimate store, widen the scan ports and stage the power-down. Row R3-31 was found by the power-cycle simulation from an unknown start, rows R3-32 to R3-35 by reading the interface against the RTL, row R3-36 by placed timing, row R3-37 by sign-off's ``rtl`` check on the slice, row R3-38 by working a mute with a descriptor error's north beats outstanding through the RTL, and row R3-39 by searching the other ports for the fault of R3-34. The other suspected weaknesses are settled in the Design specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With 125 um slices and a 288 um top, the north row's north edge is the block's edge, so 160 north scan pins there could only be reached from outside and their 80 outputs had no site for clamps.
     - high
     - Every slice pin is on the south edge, and top ports stand only on edges backed by top area, scan on the west strip.
     - floorplan check of pin sides, top routing without opens, clamp check on the final netlists
   * - DR-2
     - Three format 0 users with two HARQ-ACK bits name all 12 shifts (and a format 1 job may name all 84 candidates), so no candidate is left to estimate the noise, the threshold is 0 and noise is reported and cancelled as users.
     - high
     - A running noise estimate, updated from a job's unnamed candidates when it has at least 8, seeded by ``NOISE_FLOOR`` and never below it.
     - bench: noise-only jobs with 84 named format 1 candidates and with 12 named format 0 shifts, expecting no user
   * - DR-3
     - A 2-symbol format 0 job carries 96 beats a port, but an ingest that waits for 672 takes 576 beats of the next job and offsets every later job.
     - high
     - The descriptor gives the first symbol and the count, REs are taken only after their descriptor, and ingest and processing run over that count.
     - ``+test=mixed_lengths`` (1, 2, 4 and 14 symbols back to back)
   * - DR-4
     - Under sustained load the north row holds job N+1 and the top's north skid buffers hold beats of N+2 when job N ends, so a mute after N lost N+1's north half and left stale beats that misaligned every later job.
     - high
     - The mute acts at the dispatch point, every dispatched 32-antenna job finishes first, the north reset clears the top's north ingest stages, and the combiner changes width only between jobs (with R2-4).
     - ``+test=mute`` under back-to-back traffic, four-state power-cycle simulation of the netlists
   * - DR-5
     - ``re_ready`` from a synchronously reset register stays high for up to 589 ps after ``rst_n`` falls, so the source counts a beat that is then dropped. The same holds for ``desc_ready``, ``res_valid`` and the AXI outputs.
     - high
     - Every handshake output is gated by its own domain's synchronized reset, which asserts without a clock.
     - ``+test=resets``: each reset alone between clock edges during a transfer, and an access in the first cycle after it
   * - DR-6
     - ``axi_aresetn`` during pass 1 returned the offset table and the threshold to reset values, so passes 2 and 3 and the queued jobs used wrong values, and a level mute register would have changed the power state.
     - high
     - Each descriptor copies its offsets and threshold when accepted, and the power state and clamp enable live in the core, commanded by the register file.
     - ``+test=resets``: AXI reset mid-job with four descriptors queued, every result matching the model
   * - DR-7
     - The north row draws 2.4 W/mm2, and with three rails sharing M8 and M9 its ``VDD_AG`` drop was about 2.9%, over the top's share.
     - medium
     - Split of 0.3% in the slice and 2.1% in the top, and each bump modelled as the strap points under a 16 um pad. Over each slice the M8 straps alternate between ``VSS`` and the slice's supply, M9 alternates between ``VSS`` and the supply of the row beneath, and the straps under each bump take its rail (``flow/top/mesh.tcl``). Open: sign-off IR reads ``VDD_AG`` 2.76%, ``VDD`` 2.26% and ``VSS`` 2.57% against 2.1% with this mesh (top-signoff-7), against 4.63%, 3.19% and 2.46% with equal shares (top-signoff-5); 1.64% of ``VDD_AG``'s drop lies between the slices' M6 pins and the M7 straps of the slice grid.
     - sign-off IR at both levels, IR maps of both rails
   * - DR-8
     - An unmute 500 cycles after a mute found ``pwr_ag_good`` still high, opened the clamps at once, and the rail could then fall with the clamps open. A rail lost while unmuted was never seen.
     - medium
     - A four-phase handshake, in which a mute completes only after the synchronized good falls and a fall while the request is high is a loss that closes the clamps at once.
     - ``+test=mute`` (unmute while good is still high), ``+test=power_loss``
   * - DR-9
     - The ``pwr_ag_req`` register sits in a scan chain, so the port toggled during shift and the regulator could remove ``VDD_AG`` mid-test while ``test_mode`` held the clamps open.
     - medium
     - ``pwr_ag_req`` is the register ORed with ``test_mode``.
     - scan shift simulation, which checks that ``pwr_ag_req`` stays high
   * - DR-10
     - The outside divider puts ``axi_aclk`` 34 to 95 ps after ``clk``, so a path from ``clk`` to ``axi_aclk`` with 25 ps of hold slack at ideal clocks fails by about 9 ps at FF.
     - medium
     - A window of 0 to 100 ps at the pins, modelled by source latency in every mode's constraints.
     - sign-off hold at FF and SS with that window
   * - R2-1
     - Losing ``VDD_AG`` during a 32-antenna job hangs the block, because the combiner waits forever on clamped north valids.
     - high
     - The jobs in the slices are finished by slices 0 to 3 with ``power_lost`` and no noise update, and queued 32-antenna jobs wait for the next unmute.
     - ``+test=power_loss``
   * - R2-2
     - The descriptor did not carry what decides the bits, namely the payload of a format 0 user, which sets the meaning of each shift, and whether a format 1 payload has one bit or two.
     - high
     - Format 0 payload type per initial shift in mask bits 7m+3 to 7m+1, and ``harq_two`` in bit 112.
     - ``+test=format0`` (every type, overlapping users, an unowned shift), ``+test=format1``
   * - R2-3
     - A running noise estimate of E values is wrong for the next job once the antenna count or the symbol count changes.
     - medium
     - The estimate is kept per antenna and per despread symbol, and T = t A n nu.
     - ``+test=mute`` and ``+test=mixed_lengths`` against the model
   * - R2-4
     - With the ingest ports in different jobs, "the next job boundary" is different on each port, so the mute had no defined boundary.
     - high
     - ``full_array`` in the descriptor, north ports take only 32-antenna jobs' beats, the mute acts at the dispatch point, and a 32-antenna descriptor at the head waits while muted.
     - ``+test=mute``
   * - R2-5
     - A reset of one domain alone broke the other: ``desc_ready`` was gated only by the core reset, the noise floor was read live, and an unmute written during a core reset was lost.
     - high
     - ``desc_ready`` gated by ``CONTROL.enable``, which the AXI reset clears (R3-34), the noise floor copied at descriptor accept, and ``CONTROL`` writes held while the core is in reset.
     - ``+test=resets``, ``+test=axi``
   * - R2-6
     - After a core reset an unmute can act on the supply-good level left from before the reset.
     - medium
     - After a core reset an unmute is held until the synchronized ``pwr_ag_good`` has been seen low.
     - ``+test=mute`` (unmute right after a core reset with good high), ``+test=resets``
   * - SP-1
     - The north ports were closed while muting, so a 32-antenna job dispatched before the mute command with north beats still to come never finished and the mute never completed.
     - high
     - While muting, the north ports take the beats of the jobs dispatched before the command (Interface corrected).
     - ``+test=mute`` with a north port a whole job behind when the mute is written
   * - SP-2
     - After a loss the source still held the unsent north beats of the jobs dispatched before it, and after the next unmute these were taken as the first 32-antenna job's, as in DR-4.
     - high
     - After a loss the north ports take and drop the beats still owed to those jobs.
     - ``+test=power_loss`` with north beats of two jobs outstanding, then an unmute and 32-antenna jobs against the model
   * - SP-3
     - A fall of ``pwr_ag_good`` while muting, with 32-antenna jobs still running, had no defined outcome.
     - medium
     - A loss is any fall of the synchronized good while the block holds ``pwr_ag_req`` high (Interface corrected).
     - ``+test=power_loss`` with the loss during muting
   * - SP-4
     - A mute command while unmuting, and commands repeated in a state, had no defined outcome.
     - medium
     - Outcomes added to Interface, Where requests meet.
     - ``+test=mute``
   * - SP-5
     - ``desc_ready``, or the core's detection of a command, gated directly by the asynchronously asserted AXI reset changes between ``clk`` edges, where the descriptor queue's or the sequencer's registers can go metastable.
     - medium
     - Closed. ``desc_ready`` comes from registers only and closes through ``CONTROL.enable`` on the ``clk`` edge after the register file's first edge in reset, and the queue counts its accepts from a copy of the same register (R3-34). The command detection keeps the synchronized AXI reset, which must stop the toggles' return to 0 from issuing a command. The toggles change only on ``axi_aclk`` edges, so only a command written on the edge just before the reset falls can meet the gate as it changes, in one register that is read a cycle later. That command acts or is dropped, and both outcomes are allowed (Interface, Where requests meet).
     - ``+test=resets`` with the AXI reset in each cycle of a descriptor transfer and of a command, and ``make descriptor-reset`` (R3-34)
   * - SP-6
     - A ``CONTROL`` write accepted as ``rst_n`` falls, before the register file sees the core reset through a two-stage synchronizer, acts on a core in reset.
     - low
     - The register file takes the core reset through a reset synchronizer of its own on ``axi_aclk``, which asserts with ``rst_n``, and the ready registers of the ``CONTROL`` write handshakes take it, so no ``CONTROL`` write is accepted after the first ``axi_aclk`` edge in reset. A command in a write accepted on that edge lands while the core is in reset and is not acted on (R3-39).
     - ``+test=resets`` with a ``CONTROL`` write in each cycle around the fall of ``rst_n`` (failed before the change, passes after)
   * - SP-7
     - ``STATUS`` read 0x1 (unmuting) after reset, while the block is muted.
     - low
     - Reset value 0x0 (Interface corrected).
     - ``+test=axi``, reads of every register after reset
   * - SP-8
     - With 4 lanes and one user, ceil(4U / lanes) gives 1 cycle a word, but the single-port residual SRAM needs a read and a write for each word.
     - medium
     - A word takes at least 2 cycles, as the regenerator already spaces them.
     - bench with ``REGEN_LANES`` at 4 and one-user passes
   * - SP-9
     - A ``VDD_AG`` that collapses before the synchronized ``pwr_ag_good`` falls lets unknown north outputs through the open clamps for up to four cycles.
     - medium
     - The synchronizer sets the clamp register directly, and the regulator must lower ``pwr_ag_good`` at least 10 ns before the rail leaves its range (Integration notes).
     - ``+test=power_loss`` with north outputs forced unknown 10 ns after ``pwr_ag_good`` falls
   * - SP-10
     - When ``test_mode`` falls after scan, the clamps and ``pwr_ag_req`` follow registers that still hold scan data, so the rail can go with the clamps open.
     - medium
     - ``test_mode`` may fall only while ``rst_n`` is low (Integration notes).
     - scan shift simulation, ending with that sequence
   * - SP-11
     - A user's regenerated signal is the flat channel estimate times the ideal sequence, so cancellation removes its own bins exactly and leaves the leakage of a timing offset into neighbouring shifts. In the bench's vectors, cancelling changes no detection and moves other candidates' energies by less than 0.1%.
     - medium
     - Open, because no such case exists with the specified arithmetic. A cancelled user is regenerated as a flat estimate times its cover and sequence, whose projection onto any other candidate is exactly zero (another shift falls in another DFT bin, and the same shift has an orthogonal cover), so cancellation changes other candidates only by rounding and saturation. In the model, a weak user at -16 dB on cover 1 beside a +24 dB user on cover 0, on a flat channel, has energy 119,452 in pass 1 and 119,456 in pass 2 against a threshold of 120,064. A detection that only cancellation makes needs a channel that the flat estimate does not describe, such as a timing offset, and an estimate that models it.
     - the cancellation arithmetic, word for word against the model in every slice and top bench run; a detection case once the estimate models more than a flat channel
   * - R3-1
     - The first synthesis of the slice gave 149,711 cells (140,099 without buffers) against the size check's 84,000, and placed setup at -801 ps. The arithmetic of every sample was built in full where the schedule allows sharing: the gain G in every regenerator lane and RE, constants selected into general products, and four products per statistic.
     - high
     - Correlator, despreader, statistics and regenerator reworked for size and pipelined (runs/slice_rework.rst): G once per user, antenna and symbol, statistics from six squares, cover constants as registered Booth digits, counter-stepped SRAM addresses. Open until the size check passes.
     - size check at synthesis, placed timing of the slice
   * - R3-2
     - The slice used ``stat_ready`` before any register, and the top formed each slice's ready from the heads of all eight slices, so the ready crossed the die and the slice's emission logic in one cycle (-665 ps placed).
     - high
     - The slice sends from an output and a skid register that ``stat_ready`` only enables, and the top takes each slice's statistics into a two-entry FIFO beside its pins whose ready is a register.
     - every top and slice bench run with statistic back-pressure, placed timing of both levels
   * - R3-3
     - The reworked slice holds about 10,000 flip-flops and the top about 7,300, against 20 chains a slice and 16 in the top at 350 a chain.
     - high
     - 34 chains a slice and 24 in the top (``scan_in[295:0]``), planned at 315 flip-flops or fewer.
     - floorplan check of chains, scan shift simulation
   * - R3-4
     - The requirements ask each slice to write per-candidate channel estimates to its two 128x64 SRAMs. The estimate store holds the reference bins, and the estimates of the commanded users are formed from them in the estimate step, so no estimate is written to an SRAM.
     - medium
     - Closed. The despreader forms the estimate of every candidate in the pass and writes it into a word of its column's reference bins once the column has read them (a column frees n_R words and needs n_cov, never more). Finished words wait in three slots for cycles without a reference read, and a second multiplier serves the second cover of a slot. The estimate step reads the commanded users' words back.
     - every slice bench run, and ``scripts/estimate_write.py``, whose patches (write enable held low, a bit flipped in the written word, a bit flipped in the estimate that the regenerator takes) each make the slice bench fail. Two of them no longer apply (R3-28)
   * - R3-5
     - A mute command in the last cycle of the unmute's settling wait left the clamps released while the sequencer turned to muting.
     - high
     - The clamp release now excludes that case. Found by reading the RTL.
     - The ``mute`` run now writes a mute at 41 offsets of an unmute, from 5 cycles before ``pwr_ag_good`` rises to 35 after, every reset and settling cycle included, and checks every cycle that no ingest port is ready, that ``pwr_ag_req`` falls within 8 cycles and that STATUS ends muted. The bench sees only ports, and with the clamp release of the original RTL put back on a copy it still passes, because a released clamp on a row in reset or muted changes no port. The project's ``clamp-sequence`` check reads all 564 north clamp enables in every cycle of a sweep of 44 mute offsets on the RTL. It passes on the RTL, and on a copy with the original release it fails at offset 32, the last settling cycle, with the clamps open for 92 cycles.
   * - R3-6
     - In the functional mode the scan ports were timed at the core period, so the first and last links of each top chain crossed up to 1 mm in one cycle (-1,358 ps placed).
     - medium
     - ``func`` and ``muted`` leave out the setup of paths from ``scan_in`` and to ``scan_out``, with the reason written in the SDC; ``shift`` times them at 100 MHz and every mode keeps their hold.
     - sign-off timing of every mode
   * - R3-7
     - Once the top stopped reading bits 103 to 96 of the north slices' statistics (the candidate index comes from slice 0), 32 north clamps drive nothing.
     - low
     - Kept, because every output of a north slice is clamped; the clamp check accepts a clamp with no load.
     - clamp check on the final netlists
   * - R3-8
     - The regenerator takes the estimates in user-then-antenna order, and the correlator lowers ``busy`` two cycles before its last bin is written, relying on the regenerator making no port access after its last word and the despreader never reading in its start cycle. Neither rule is written at a port.
     - low
     - Listed as internal rules of the slice; any change to those units must keep them.
     - every slice and top bench run
   * - R3-9
     - Flat synthesis merged the four copies of the clamp-enable register and removed clamps whose outputs nothing read.
     - medium
     - The copies and the clamps carry a keep attribute; four registers and all 508 clamps remain after synthesis.
     - floorplan and clamp checks on the top's netlist
   * - R3-10
     - A 32-antenna job dispatched in the cycle in which ``VDD_AG`` was lost was marked power-lost, but its grant reached the north ingest ports a cycle after their one-cycle drop, with the ports closed. Its north beats were neither taken nor dropped, so the source stalled on them, and after the next unmute they would have been taken as the next 32-antenna job's, as in DR-4.
     - high
     - The drop is held from the loss until the next unmute completes, so every grant to a north port in that time is owed and dropped, that of a job dispatched in the cycle of the loss included.
     - ``+test=power_loss``, case power_loss_race: twelve 32-antenna jobs, each met by a loss one cycle later than the one before, from the descriptor's accept to past its dispatch, with every job either power-lost or run in full against the model and both outcomes required (failed before the change, passes after)
   * - R3-11
     - Timing-driven global placement at the top buffered 168 of the 564 north-row output nets between the slice pin and its clamp, before the flow held those nets, so a powered-down slice's unknown outputs would have reached a buffer on ``VDD`` ahead of the clamp.
     - high
     - The nets are held before global placement (``flow/top/global_place.tcl``).
     - clamp check, failed on top placement 5 and passes on placement 6
   * - R3-12
     - In the placed netlists, synthesis folded the reset of ``g_ingest[5].owed[2]`` into logic that reads the flop's own output, so from an unknown start the flop stays unknown through reset in a four-state simulation, and ``re_ready[5]`` is unknown for 61 cycles. Silicon resets it; the acceptance's power-cycle simulation on netlists would fail.
     - medium
     - The ledger's self-reading registers (allowance, owed count, dropping flag and both ready copies) take their reset through kit AND2 cells with a keep attribute (``reset_gate``), so synthesis cannot fold it into logic that reads their outputs. On the synthesized top these registers then cleared in reset, but ``re_ready[0]`` and ``re_ready[2]`` were unknown again from the first edge after it, for 60 cycles. The credit's symbol count (``symbols_q``) had no reset and loaded only with a credit, and in those lanes synthesis had merged the ``credit_q`` select into the allowance adder, where the unknown count passed a low ``credit_q``. The count now loads on every edge and is zero without a credit, so it is known before the ledger leaves reset, with the same allowance in every cycle.
     - ``make reset-check-top`` on the RTL from an unknown start. The same check on the synthesized top, with the slice's RTL and with the slice's netlist reduced to the logic behind its ``re_ready``, ``job_ready`` and ``stat_valid``, failed before the symbol count change and passes after it. Icarus needs more than 8 GB for eight full slice netlists, so the check with them, the placed netlists and the power-cycle simulation on netlists from an unknown start have not run yet
   * - R3-13
     - In top placement 6 one pointer register selected the head entry's offset row and fields through four-way multiplexers, and the offset shifter and the reduction below 12 followed in the same cycle. Its 797 loads spread over 340 um of spine, and ``job_word[31]`` failed setup by 144.8 ps (35 failing endpoints in the queue).
     - high
     - The head entry is copied into registers on every edge through three copies of the read pointer, one for each half of the row and one for the other fields, and the job word is formed from the copy in the next cycle. Dispatch, the job word and its cycle are unchanged, at 77 more flip-flops.
     - every top bench run, with the workload and many_users logs identical to those of the single pointer; placed timing of the top
   * - R3-14
     - In top placement 9 the ranker's pop moved the record of the next job, about 150 bits, into the head slot in the cycle in which the pop was formed. The pop settles late in the ranker, and ``rec_mask[0][28]`` failed setup by 96.7 ps.
     - high
     - The queue registers the pop and moves the records a cycle later, and the ranker ignores the popped record in that cycle, so both still read the head record straight from registers. ``job_cycles`` is unchanged.
     - every top bench run; placed timing of the top
   * - R3-15
     - The two low bits of a descriptor's slot load only the offset-table lookup beside the register file, so placement drew their port copies 390 um from the pins, behind the ready enable, and ``desc_data[99]`` failed its 445 ps input budget by 72.7 ps. In the next placement the accept register went 500 um from the pins, behind the three-input accept gate, and ``desc_valid`` failed by 74.8 ps.
     - medium
     - The port copies of the descriptor fields load on every edge, because they are read only in the cycle after an accept, and ``desc_valid`` enters a register of its own. The accept is formed a cycle later from that register and a registered copy of the ready, so only wire lies between these pins and their flip-flops.
     - ``+test=desc_error``; placed timing of the ports
   * - R3-16
     - The port of each north slice lies under the south row, so its relay beside the slice pins and its port stage on the spine exchanged ready and valid across the row in one cycle (``g_ingest[4]``, -69.8 ps, 35 endpoints).
     - high
     - A second relay stands beside each north port stage, so every hop has its ready and valid in registers at the far end, and each relay counts its pushes and enables its entries from a copy of its ready, because synthesis otherwise shares the relay's push gate with the far side's pop and the relay's count waits on a round trip across the row. North beats reach their slice a cycle later, which ingest hides behind processing. The relays took the top past the 8,400 flip-flops that 24 chains hold, so the top has 28 chains (``scan_in[299:0]``). The next placement showed that synthesis had merged the four north stages' registers of the open and drop levels into one, beside port 7, which failed at port 4 by 82.1 ps. Those registers now carry keep, and the south ports, which are never closed or dropped, have none.
     - every top bench run; placed timing; floorplan check of chains
   * - R3-17
     - The synchronized core reset reached the dispatch grants and ingest stages along the whole spine in one cycle (``u_core_reset_sync`` to ``credit_valid[5]``, -86.2 ps in top placement 8).
     - medium
     - Each ingest lane takes a register copy of the synchronized reset for its stage and grant. The lane clears on the second edge in reset and leaves it an edge after the core, inside the minimum reset length and before anything can be dispatched to it. Synthesis merged the copies in pairs, so lanes k and k + 4, whose ports stand side by side, share one register.
     - ``+test=resets``; four-state reset check from an unknown start; placed timing
   * - R3-18
     - With the records fixed, the next placement put the job word 600 um east of the north register of slices 4 and 5 (-128.6 ps), and the dispatch decision stepped the head-copy pointers beside the register file (-139.8 ps).
     - high
     - The job word reaches the south row through one copy for each half of the row and the north row through one more register loaded from that copy, so every hop is a register of its own. Each slice receives its job a cycle later, which the hold-off after a dispatch covers. The head-copy pointers step on the registered dispatch, a cycle after the read pointer, since the copy is read only in that cycle.
     - every top bench run; placed timing of the top
   * - R3-19
     - The top's first global route overflowed by 123,380, mostly in the PLL keep-out and over slices 0 and 4. The strip above the keep-out holds the scan ports, and its only way out was the channel between the rows, about 600 horizontal tracks for 600 scan nets and the north row's own wires.
     - high
     - A 12 um gap between the keep-out and slice 0 joins the strip to the spine (``flow/top/floorplan.tcl``), and the top's global route keeps less capacity in reserve on M2 to M7. The overflow fell to 15,428, now in the channel between the rows and on about 50 long nets that the router keeps on M3 over the slices. Open until the top's global route has no overflow.
     - top global route (runs/top_route_2.rst)
   * - R3-20
     - The tree builder hung the slices' clock pins on a branch of its own and delayed it to 950 ps, where the slices' internal latency of 433 ps asked for about 100, so paths across the slice boundary carried up to 856 ps of skew.
     - high
     - The slices take a trunk of their own from the clock port, built by the flow, and delay buffers bring the registers' tree and the trunk to the same arrival (``flow/top/cts.tcl``). Open: the registers' own tree spreads over about 200 ps in each clock, which leaves hold misses of up to 203 ps at the AXI crossings and the AXI ports.
     - top clock tree (runs/top_route_2.rst)
   * - R3-21
     - The functional SDC holds ``scan_en`` by case analysis, so repair left its 11,830 loads in the slice (and 8,256 in the top) on one unbuffered net, 272 ns of slew, and 34 slice inputs met logic without a buffer.
     - medium
     - Placement repairs with the flow SDC, which leaves ``scan_en`` and ``test_mode`` free, after a buffer on every input and a tie cell for each tied load, and global routing repairs slew again on the routed lengths. Open until sign-off's electrical check passes: slice pass 3 reached global route only (runs/slice_route_3.rst).
     - sign-off's electrical check of both levels
   * - R3-22
     - The top's chains are stitched by clock domain, and the six on ``axi_clk`` start at scan ports whose input delay counts from ``core_clk``. Sign-off's early check on top placement 11 fails ``crossings`` in ``func`` and ``muted``: the paths from those ports to the first flops' ``SI`` pins are a ``core_clk`` to ``axi_clk`` crossing with no bound. A false path on the scan inputs alone did not clear it.
     - medium
     - The flow gives the ``axi_clk`` chains the last six ports (``scan_in[299:294]``), and the port constraints time those ports against ``axi_clk``. The early check on top placement 11 then passes every item.
     - ``signoff run --early`` on the top's placed database
   * - R3-23
     - A mute written 3 to 5 cycles before ``pwr_ag_good`` rises completes at once: the request falls while the regulator still raises its supply-good, so the block reports muted while ``pwr_ag_good`` is high at the pin for the regulator's off time. An unmute written straight after finds ``pwr_ag_good`` high and skips the regulator's return to low, and a real supply drop then counts as a loss. Interface, Power sequence, reads a mute as complete when the synchronized ``pwr_ag_good`` has fallen, which it never did here.
     - low
     - Closed. A mute completes only on a low of the synchronized ``pwr_ag_good`` seen from the third cycle after ``pwr_ag_req`` falls, so a rise that began just before the fall has passed the synchronizer and the mute waits for the fall that follows it (Interface, Power sequence).
     - the top bench's ``mute`` run and ``make clamp-sequence``, which both fail on the RTL before the change
   * - R3-24
     - The integration notes have the block turn the clamps on, stop the north clocks and assert the north resets, and then lower ``pwr_ag_req``. The RTL changes the clamp, clock-enable and reset copies and the ``pwr_ag_req`` register on the same clock edge.
     - low
     - Closed. The ``pwr_ag_req`` register falls a cycle after the way down, so the clamp, clock-enable and reset copies beside the slices switch an edge ahead of the port.
     - the top bench's ``mute`` run and ``make clamp-sequence``, whose rule now requires the staged order, which both fail on the RTL before the change
   * - R3-25
     - No bench case had a decided combined metric below 2^17 whose slice pair sums differ in sign, so the top bench could not see a lost carry between the halves of the combiner's row sum (mutant 17 of the top's draw survived every run).
     - medium
     - Fixed in the bench. A ``faded_slices`` job puts two users on one candidate, heard by opposite slice pairs with opposite data phases, and the generator stops if the pair sums lose their opposite signs. A second job does the same across the two rows with the negative side stronger, so that every pair sum is small and positive under a negative combined metric, for mutant 18 of the next draw (bit 25 of a pair sum stuck at 1).
     - top bench ``format1`` run (fails on mutant 17 for ``metric_i`` and ``metric_q``, and on mutant 18 in each of the four pairs)
   * - R3-26
     - The estimate writes of R3-4 took the slice to 12,859 flip-flops, 379 a chain on its 34 chains, over the limit of 350.
     - high
     - 41 chains a slice, 314 flip-flops each (planned at 315 or fewer), so the top has 356 scan ports, slice k on bits 41k to 41k+40 and its own 28 chains on bits 328 to 355.
     - floorplan check of chain lengths, scan shift simulation
   * - R3-27
     - The top's port constraints still time ``scan_in`` and ``scan_out`` bits 294 to 299 against ``axi_clk`` and bits 0 to 293 against ``core_clk``. Since the ports grew to 356, bits 294 to 299 carry slice 7's chains 7 to 12, whose first flip-flops are on ``core_clk``, and the six ``axi_clk`` chains sit on bits 350 to 355, which the flow gives the last six ports. Bits 300 to 355 get no port delay in ``func``, ``muted`` or the flow's SDC, so their hold is unconstrained, and bits 294 to 299 bring back the unbounded crossing of R3-22 in reverse.
     - medium
     - Closed. The port constraints count the scan ports and take the last six as the ``axi_clk`` chains, as the flow does, and every other scan port as ``core_clk``.
     - CI's check for unconstrained endpoints at global placement, and ``signoff run --early`` on the top (crossings in ``func`` and ``muted``)
   * - R3-28
     - Two of the three patches under ``tests/cases/estimate_write`` (``write_off`` and ``data_flip``) edit a single macro ``u_sram`` with a 64-bit ``wd_in`` in ``estimate_ram``. The wrapper now drives ``u_low`` and ``u_high`` from one set of registers, so neither hunk applies (``patch --dry-run`` fails at lines 32 and 33), and ``scripts/estimate_write.py``, whose default is ``write_off``, stops before any bench run. Only ``regenerator_estimate`` still applies.
     - medium
     - Closed. Both patches now act on the despreader's estimate writes alone, one holding ``estimate_write`` low and one flipping a bit of each estimate written, so that the reference bins are still written.
     - ``scripts/estimate_write.py`` with each patch, every one making the slice bench fail, and the unpatched control passing
   * - R3-29
     - The bump sources put each rail on its own 50 um grid, offset by a third of the pitch (``VDD`` and ``VSS`` from 25 and 41.7 um inside the die's corner, ``VDD_AG`` from 58.3 um inside the north row's). Bumps of different rails then stand 16.9 um apart, for example ``VDD_AG`` at (58.3, 288.7) and ``VSS`` at (41.7, 291.7), which a bump array at the specification's 50 um pitch cannot have, so over the north row the model has three bumps where the die offers one. An estimate from a sheet model of the ``VDD_AG`` straps of M8 and M9 alone (a sixth of each layer at 0.4 ohm a square, 37 mW a north slice) gives 1.7% with the modelled bumps, 1.9% with half the sites of one 50 um array over the north row, and 2.9% with a third of them, against the top's 2.1%.
     - medium
     - Fixed in the model. The bump sources now stand on one 50 um array from the die's corner, alternating between ``VDD_AG`` and ``VSS`` over the north row and between ``VDD`` and ``VSS`` elsewhere. Open until sign-off IR is within 2.1% (2.76% on ``VDD_AG`` on top-signoff-7, DR-7).
     - sign-off IR at the top with the new bump sources, IR maps of both rails
   * - R3-30
     - The Integration notes still place all scan ports on the west edge above the keep-out and count 300 chains. The floorplan puts each slice's 82 scan ports at the die edge in its own column, those of slices 4 to 7 on the north edge, so a die routed from the notes misses 656 of the block's 712 scan pins.
     - low
     - Closed. The notes' port table and Test section give 356 chains, each slice's ports at the die edge in its column, south or north, and the top's 28 on the west edge.
     - floorplan check of pin sides, which places the ports as the notes are to state
   * - R3-31
     - From an unknown start, the power-cycle simulation of the sixth round's RTL failed at cycle 773 on ``head_error`` and ``head_row`` of the descriptor queue. The head copies load the entry under the head pointer on every edge, and an entry's error flag and offset row are written only when a descriptor is accepted, so an entry that no descriptor had written loaded an unknown into registers that were known before.
     - medium
     - Closed. The core reset clears every entry's error flag and offset row, at 228 flip-flops with a synchronous clear.
     - ``make power-cycle`` from an unknown start on the RTL (3,128 cycles, 18 result words, no unknown in the top's flops or outputs), every top bench run
   * - R3-32
     - A mute command that reaches the power sequencer in the cycle in which it leaves the muted state for a pending unmute is lost, so the block unmutes although the mute came later. An unmute command in that cycle stays pending through the unmute, and ``STATUS`` bit 4 reads 1 while the block is unmuted.
     - medium
     - Closed. In the muted state a mute command holds the sequencer there and clears the pending unmute, and an unmute command in the cycle that leaves the muted state is not made pending again.
     - top bench run ``command_race``, which sweeps the command's arrival across that cycle and fails on the sixth round's sequencer
   * - R3-33
     - An AXI reset whose first ``axi_aclk`` edge falls before the second ``clk`` edge after a descriptor's accept gives that job an all-zero offset row. The queue reads the row two cycles after the accept and its correction undoes only one table write, so the rule that an AXI reset never changes an accepted job does not hold in this window.
     - low
     - Closed. ``THRESHOLD``, ``NOISE_FLOOR`` and the offset table, with the record of the last table write, clear on the fourth ``axi_aclk`` edge in reset, from three registers in series behind the register file's synchronized reset, and the rest of the register file on the first. The last descriptor that an AXI reset lets in is accepted on the ``clk`` edge after the first (R3-34), so its row is read at least an edge before the table clears, also when ``CONTROL.enable`` takes the reset an edge later than the first of those registers. Every accepted job keeps the values from before the reset.
     - top bench run ``resets``, case ``reset_copies`` (fails on the RTL before the change, passes after)
   * - R3-34
     - ``desc_ready``'s AXI gate and the accept register ``offered_q`` take ``axi_aresetn`` through two synchronizers of their own. A descriptor offered as the reset falls can be counted by the source and not by the queue, or the reverse.
     - low
     - Closed. ``desc_ready`` is its ready register gated only by the core reset, and ``offered_q`` counts the accept from a second register with the same next state. The AXI reset reaches that next state only through ``CONTROL.enable``, which the register file clears on its first edge in reset, so the port closes on the following ``clk`` edge and the pin and the queue take one decision on every edge. A shared synchronizer copy would still have left the edge at which the source samples the pin apart from the one at which the queue samples its copy. ``u_desc_axi_reset_sync`` is removed, and ``offered_q`` no longer samples the AXI reset.
     - ``make descriptor-reset``, 540 trials of the descriptor queue, register file and reset synchronizers with each path of ``axi_aresetn`` delayed on its own, which disagree in 244 trials before the change and in none after
   * - R3-35
     - A core reset turns the clamps on, stops the north clocks and lowers ``pwr_ag_req`` on the same ``clk`` edge, so the staged order of R3-24 (clamps an edge ahead of the request) holds only for the sequencer's own way down.
     - low
     - Open. The north slices are in reset and their outputs are clamped from that edge, and the regulator takes at least two cycles to act, so no unknown reaches the top. Stated in the Integration notes.
     - none yet
   * - R3-36
     - The synchronized core reset clears the result port's 64 data registers at the east pins, about 450 um along the spine from the synchronizer and behind the reset's fanout tree, in one cycle. The seventh round's placement missed setup there by 50.1 ps (``u_core_reset_sync`` to ``res_data[58]``, TNS -3.67 ns).
     - medium
     - The data register clears from a register copy of the core reset (``data_rst_n``) beside the pins, as the ingest lanes do (R3-17). It clears on the second edge in reset and leaves reset an edge later, while ``word_ready`` is still low, so no word is taken or lost that was not before, and ``res_valid`` still falls with ``rst_n``.
     - every top bench run, ``+test=resets`` among them; four-state reset check from an unknown start; placed timing (``top-place-22`` to ``24`` have no failing path into ``res_data``)
   * - R3-37
     - Sign-off's ``rtl`` check on the final netlist of slice pass 6 found 3 of 13,250 registers whose next states differ from the RTL (``u_ingest.active``, ``u_ingest.job_filled`` and ``u_ingest.re_ready``), and every difference came through 16 RTL register bits that synthesis had removed. Bits 1:0 of the ingest's ``last_word`` are always 1, because a job's beats are a multiple of 16, but the register has no reset, so from the check's free start state the RTL's copy can end a job on another beat. The other 14 bits, sum bits 2:0 of the despreader's four estimate products (``h_product``) and bits 1:0 of the regenerator's ``fold_sum``, vary but never reach a result, because the carry row beside them is zero.
     - medium
     - Closed. The 16 bits are taken out of the RTL. ``last_word`` holds bits 7:2 and a job ends on the word whose index is those bits followed by two ones. ``h_product`` holds sum bits 35:3 and ``fold_sum`` bits 29:2, and the adds that read them take the missing bits as zero. Yosys proves each of the three units equivalent to its seventh-round version, with the old ``last_word`` bits 1:0 at their constant value.
     - the slice's bench, coverage and mutants (run ``signoff-slice-r8``, 13 of 13 bench items, 99.7% of lines and 99.4% of branches, 26 of 30 and 16 of 20 control mutants caught), the top bench (12 of 12 runs), and the ``rtl`` check on the next slice pass, which has not run yet
   * - R3-38
     - A mute whose way down is decided while the north ports still owe a 32-antenna descriptor error's beats. The error's end-of-job word leaves right after its dispatch, so the mute need not wait for them. The north resets cleared slices 4 to 7 and the north relays, but the ports' counts of granted beats reset only with the core and kept the error's grant. After the next unmute the north ports forwarded the error's 96 beats a port to the freshly reset slices as the first beats of the next 32-antenna job, whose words came from them (first detection candidate 63 with E = 3,272,886, against candidate 70 with E = 1,124,942 from its own REs), and every later job on the north row was shifted.
     - high
     - Closed. A north port drops while it is closed, so from every way down until the next unmute completes, every beat still granted to it is owed and taken and dropped, as after a loss. The separate drop register of the loss is removed.
     - top bench run ``mute``, case ``mute_error`` (fails on the RTL before the change, passes after)
   * - R3-39
     - ``s_axi_awready`` and ``s_axi_wready`` were closed between ``axi_aclk`` edges by a synchronizer copy of the core reset while a ``CONTROL`` address or data was offered, although the register file does not reset with the core. With ``rst_n`` falling just before an edge, the master could count the transfer and the write channel not, so the write hung until an AXI reset, or the reverse, so the master offered it again. This is the fault of R3-34 at another port.
     - medium
     - Closed. Both readies come from their registers, gated only by the AXI reset, and the core reset holds ``CONTROL`` writes off through their next states. An address or data whose ready was already high is then taken on the first ``axi_aclk`` edge in reset, and its command lands while the core is in reset and is not acted on (SP-6). ``u_core_reset_axi_port_sync`` is removed.
     - ``make control-reset``, back-to-back ``CONTROL`` writes with ``rst_n`` falling from 0 to 10,668 ps after the first write's edge, in which 80 of 535 trials hung before the change and none of 214 after. Only the hung write can show in that simulation, because the pin and the write channel's count are one net there
   * - OP-1
     - Scan flip-flops may reach 7,000 a slice and 5,100 to 6,800 in the top, against 6,300 and 5,040 at 315 a chain. The correlator's 48 accumulators (3,072 flip-flops) and the despreader's store of 14 words (1,792) alone come to about 4,900 a slice.
     - open
     - Measured: about 10,000 a slice and 7,300 in the top after the rework, so the scan ports widened (R3-3).
     - first synthesis of both levels, the CI check of chains, scan shift simulation
   * - OP-2
     - About five hold buffers on each of a slice's 422 SRAM inputs would add about 2,100 cells, 7.5% of the slice.
     - open
     - Measured before the slice size is fixed.
     - slice run through clock tree and hold repair
   * - OP-3
     - Clock skew between port registers spread along 540 um of spine may exceed the 30 ps allowed at ports.
     - open
     - Measured on the routed top.
     - sign-off port skew at the top
