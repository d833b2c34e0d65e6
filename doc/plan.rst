Design specification
====================

Leedsa-PUCCH detects NR PUCCH format 0 and format 1 users on one PRB of one slot for 32 receive antennas. It is built in ASAP7 at 1.125 GHz from eight identical hardened partitions (``pucch_slice``, four antennas each, instances ``u_slice_0`` to ``u_slice_7``) under a top (``pucch_top``). Every slice of a job processes that job at the same time on its own antennas. The top sums the slices' candidate statistics, ranks the candidates against a noise threshold, decides the HARQ-ACK and SR bits and sends a cancellation command back, so that each later pass detects on a residual from which the users of the previous pass have been removed. Slices 4 to 7 (the north row) run on the switched supply ``VDD_AG`` and are powered down while the cell runs 16 antennas.

What is seen at the ports and registers is specified in Interface, and the arithmetic in Job processing and number formats. Both win over this page. Sizes, powers and cycle counts on this page are planning estimates unless the table of measured figures at the end names the run that measured them.

Slice
-----

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``slice_ingest``
     - takes the beats of the slice's port, packs the four antennas of one RE into a 128-bit word and writes it to the filling residual buffer, 48 beats a symbol for the symbol count of ``job_data``, and drops the beats of a ``skip`` job
   * - ``residual_store``
     - two ``fakeram_256x128`` behind the wrapper ``residual_ram``, used as a ping-pong pair: one fills with the next job while the other holds the job being processed
   * - ``correlator``
     - derotation by the base sequence and the 12-point DFT of each symbol for all four antennas, one word a cycle into 48 bin accumulators (12 bins by 4 antennas)
   * - ``despreader``
     - cover despreading of each cyclic shift over the reference and the data symbols for every cover, the channel estimate of every candidate, written to the estimate store, and, after a command, the read-back of the commanded users' estimates
   * - ``estimate_store``
     - two ``fakeram7_128x64`` behind one wrapper, ``estimate_ram``, whose enable, write and address registers drive both macros (antennas 0 and 1 in one, antennas 2 and 3 in the other). It holds the reference-symbol bins of a pass and the channel estimates that replace them once read
   * - ``slice_statistics``
     - the statistic E and the coherent metric M of each candidate over the four antennas, sent in candidate order on ``stat_data``
   * - ``regenerator``
     - ``REGEN_LANES`` lanes that rebuild the commanded users on every RE and antenna and subtract their sum from the residual
   * - ``slice_control``
     - pass sequencing, the buffer swap, the wait for the command and the estimate step

A slice processes the job in its processing buffer in passes. Pass 1 reads the 12 words of each symbol, one a cycle, into the correlator and then dumps the 12 bins. Bins of reference symbols go to the estimate store and bins of data symbols to spare words of the residual buffer. The despreader then works through the 12 cyclic shifts, one column at a time. For column m it reads the reference and the data bins of that shift in parallel into registers and sends one statistic per cover, working on two covers at a time when the reference and data lengths are equal. From the same reference sums it forms the channel estimate of each candidate of the column, with one estimate multiplier for each of the two covers of a slot, and writes the four-antenna estimate into a word of the column's reference bins that the column has already read (Memories). After the last statistic of the pass the slice waits for its command. A command with ``done`` ends the job and swaps the buffers. Any other command starts a later pass with an estimate step, in which the despreader reads the estimate word of each of the U commanded users once for each antenna and passes the values to the regenerator in user, then antenna order. The step must come first, because the pass's own correlation writes new reference bins over the estimates. Every residual word is then read, corrected by the regenerator and written back, and the corrected word also feeds the correlator, so the cancellation and the correlation of the pass are one sweep. Despreading follows as in pass 1.

Each regenerator lane forms one (user, antenna) product a cycle. The lanes sweep all 16 pairs of a word, with the pairs of absent users contributing nothing, so a word takes w = ceil(16 / ``REGEN_LANES``) cycles whatever the user count. The gain G of each user, antenna and symbol is formed once, by one shared multiplier, into a ring that turns in step with the lanes while they work on the previous symbol, and the lanes multiply it by the phase constant with shifts and adds. The residual word is read on the cycle after the word is decided and written w + 3 cycles after the read. ``REGEN_LANES`` is planned at 2 and accepted from 1 to 4, and it moves the slice's size more than any other choice. With 3 lanes the shared multiplier is slower than the lanes, and each symbol after the first waits a few cycles for its gains.

The residual read, subtract and write sits near the period. The SRAM output is registered before the subtraction, and the write data is registered before the SRAM. Every slice port is registered. Every output comes from a flip-flop with a synchronous reset or is qualified by a valid that is reset, and no SRAM output reaches a port without its read-valid, because the kit's SRAM model drives ``rd_out`` unknown on idle cycles.

Format 0 has no DMRS. All its symbols count as reference symbols with cover 0, so the estimate of each shift is despread from its one or two symbols during the pass, and the cancellation rebuilds every symbol from that estimate with the cover value (2048, 0) and data phase 0.

Top
---

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``ingest_stage``
     - two entries next to the pins of each ingest port, whose free entry samples the port on every edge, and counts of the beats granted to the port by dispatch and of the beats owed while a north port is closed, which it takes and drops, from which ``re_ready`` is formed in registers. ``re_valid`` enters one register, and each beat is counted from it a cycle later
   * - ``ingest_relay``
     - two entries whose ready towards the port is a registered room flag. Each of ports 4 to 7 has two in series, one beside its port stage on the spine and one beside the slice pins in the channel, so that the lane crosses the south row between registers
   * - ``descriptor_queue``
     - four entries, each holding a descriptor with its copies of the slot's offset row, ``THRESHOLD`` and ``NOISE_FLOOR``, dispatched in order to every slice of the job once each shows ``job_ready``. The clamped ``job_ready`` of each north slice is registered in the channel beside its clamp before it crosses to the spine, and a hold-off of 15 cycles after each dispatch still outlasts the last stale view of ``job_ready`` by six cycles. The port takes one descriptor every two cycles at most. The head entry is copied into registers on every edge, and the job word is formed from that copy a cycle after the dispatch decision. The south row takes it through one copy for each half of the row, and each north slice through one more register of its own in the channel, loaded on that slice's grant from the copy below it. The core reset clears each entry's error flag and offset row (Resets). The records of the two jobs in the slices move on the ranker's pop a cycle after it, from a register, and the ranker ignores the popped record in that cycle
   * - ``combiner``
     - sum of E and M over the job's four or eight slices, aligned by handshake and candidate index, in four register stages
   * - ``noise_estimator``
     - the running estimate nu, the threshold T of each job, and the serial division that gives a job's own noise after pass 1
   * - ``ranker``
     - threshold test, streaming selection of the four eligible candidates of largest E, and the HARQ-ACK, SR and owner decisions. The format 0 owner of each of the 12 shifts is held in registers formed from the job's mask, so a detection word only selects it by shift
   * - ``command_issue``
     - the command of each pass, the same word to every slice of the job, to the south row from the spine and to the north row through two more registers
   * - ``result_queue``
     - detection and end-of-job words, with back-pressure to the ranker, from a port register that loads only while empty, so one word leaves every two cycles at most
   * - ``axi_regs``
     - AXI4-Lite slave and register file in the ``axi_aclk`` domain, including the per-slot cyclic-shift offset table
   * - ``power_control``
     - the power sequencer, the clamp enable register, the ``pwr_ag_good`` synchronizer, the clock gates and resets of slices 4 to 7, and ``pwr_ag_req``, with a copy of the clamp enable, clock enable and reset registers beside each north slice
   * - ``iso_clamp``
     - one AND2 of ordinary cells on every output of slices 4 to 7 (148 a slice, 592 in all), placed next to the slice pin, passing the output only while the clamp enable is low

The combiner changes between four and eight inputs only at job boundaries, and it never aligns the slices by fixed delays. A slice takes its command only while it waits for one, and its next pass starts when the command arrives, so a command that reaches the north row two cycles later than the south row only delays that row's statistics, and the alignment by candidate index absorbs it. After a loss of ``VDD_AG`` the combiner stops waiting on the north inputs for the jobs already in the slices.

The eight-way sum sits near the period. Each slice output is registered in the slice and enters a two-entry FIFO in the top next to the slice pins, whose ``stat_ready`` is a registered room flag. The fill flags of both FIFO entries are registered again beside the combiner. The pop decision is registered there, one copy for each row, and again beside each FIFO, so the hop to the north row has a register at both ends. The decision counts the pops that the flags do not show yet, so pops can be two cycles apart, and the combiner takes one candidate every two cycles at most. The sum has four register stages: neighbouring pairs, each row, the north row's sum carried to the spine with the low 17 bits of both rows added, and the high bits with their carry, added as a carry select of two nine-bit parts.

The threshold of job J, T = t A n nu_J (Job processing and number formats, Combining, noise and threshold), is formed once per job, before the ranker tests J's first candidate. The division that gives nu_job runs serially, one quotient bit a cycle, after J's pass 1 and is not in the command loop. If a short job reaches its first test before the previous job's update is done, the ranker waits for the update, so every job uses every earlier job's update.

The command loop runs from a slice's last statistic of a pass to the command in every slice, transport included, and is counted from the slice that sends its last statistic latest. The limit is 14 cycles. Its stages are:

.. list-table:: Command loop
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - last statistic in the slice's output register
   * - 1
     - statistics FIFO next to the slice pins (north row after its clamp)
   * - 2
     - fill flags registered beside the combiner, pop decision
   * - 3
     - pop register on the spine, one for each row
   * - 4
     - pop register beside each FIFO
   * - 5
     - sums of neighbouring pairs
   * - 6
     - sum of each row
   * - 7
     - north row's sum at the spine, with the low 17 bits of both rows added
   * - 8
     - high bits and carry, the combined candidate
   * - 9
     - threshold test, and comparison with the four strongest candidates of the pass
   * - 10
     - command word in the output registers of ``command_issue``, formed from the list as the last insertion leaves it
   * - 11
     - slice input register of the south row, and a register on the way to the north row
   * - 12
     - register in the channel for each pair of north slices
   * - 13
     - slice input register of the north row

That is 13 cycles, one under the limit. A last statistic that arrives while the one before it is still in the FIFO leaves the FIFO no later than one that finds it empty, because pops can come every second cycle. A probe on the slice ports in the testbench's workload, many_users, mute and power_loss runs measures 13 cycles at most. Passes whose command goes to the north row take 13 cycles (76 of 131, every pass of the workload among them) or 12, and passes whose command goes to the south row only take 11. The slices of a job can finish a pass up to 5 cycles apart (many_users), and the loop is counted from the last of them.

Pipeline and cycle budget
-------------------------

Job N+1 is ingested into one residual buffer while job N is processed from the other, so a job of n symbols spends 48n cycles a port on ingest, hidden behind processing. The slices process one job at a time. The result words of a job leave through ``result_queue`` while the next job runs.

The budget below is for the standard load: a 14-symbol format 1 job, three passes, four users cancelled in each later pass, at 2 lanes. The figures are read from the RTL's schedule, with each step taken as not overlapping the next.

.. list-table:: Cycles per job (estimate)
   :header-rows: 1
   :widths: 34 14 18 34

   * - Step
     - Pass 1
     - Each later pass
     - How
   * - estimate step
     -
     - 21
     - 4 users of 4 estimate reads, one for each antenna, and the read pipeline
   * - correlation, with cancellation in later passes
     - 336
     - 1,512
     - 14 symbols of 12 words and 12 dump writes, a word taking 1 cycle in pass 1 and 8 cycles (ceil(16 / 2)) in a later pass
   * - despreading and statistics
     - 305
     - 305
     - 12 columns of about 25 cycles (4 slots of two covers over 4 antennas, the reads of the next column that do not overlap, and about two reads a column that wait for estimate writes)
   * - combine, rank and command
     - 30
     - 30
     - the command loop of 13 cycles and the slice's restart
   * - total
     - 671
     - 1,868
     -

A job therefore takes at most about 671 + 2 x 1,868 = 4,407 cycles against the limit of 4,500, a margin of 2%. The correlator takes the words of the next symbol while it dumps, so in a later pass most of the 168 dump cycles hide behind the regenerator, and the job is expected between about 4,070 and 4,410 cycles. The lane count sets the later passes:

.. list-table:: Cycles per job by lane count (estimate, dumps not hidden)
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``REGEN_LANES``
     - cycles a word (U = 4)
     - later pass
     - job
   * - 1
     - 16
     - 3,212
     - 7,095
   * - 2
     - 8
     - 1,868
     - 4,407
   * - 3
     - 6
     - 1,532
     - 3,735
   * - 4
     - 4
     - 1,196
     - 3,063

One lane misses the throughput limit, so the design needs 2 lanes or more, and at 2 lanes the margin is thin enough that the testbench's workload run (``FIGURE job_cycles``) decides. It measures 4,119 cycles a job, a margin of 8% to the limit.

Several slice stages are split for placed timing. The correlator's dump runs in three stages (select, combine, resolve), so pass 1 spends one more cycle on each data symbol, and each accumulator keeps the carry out of its low 10 bits in a register of its own. The despreader registers the selected antenna's words, cover and sign controls in a stage of its own, keeps its sums as segments that the next stage resolves, and registers its read requests, which it now issues when four reads are left rather than three. The regenerator keeps a second carry apart so that no add in its accumulate loop is wider than 11 bits, and the statistics unit holds its results as segment sums that are resolved on the way to ``stat_data``. ``slice_control`` registers the job's offsets and phase code one cycle behind the buffer choice, which every unit reads two cycles or more after its start. Together these add 21 cycles a job.

Number formats
--------------

All arithmetic is in two's complement integers, with the roundings and saturations of Job processing and number formats, which is the bit-exact reference. The widths that set the datapath are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Width
     - Where defined
   * - RE and residual sample
     - 16 bits I and Q
     - Interface, Top ports
   * - derotated sample z
     - 17 bits
     - Correlation
   * - DFT accumulator
     - 32 bits, exact
     - Correlation
   * - bin Z
     - 16 bits (``round_15``, ``sat16``)
     - Correlation
   * - despread SR and SD
     - 20 bits (``round_11``)
     - Despreading
   * - SRt and SDt
     - 16 bits
     - Statistics
   * - E and M of a slice
     - 32 bits, unsigned and signed
     - Statistics
   * - E and M combined
     - 35 bits
     - Combining, noise and threshold
   * - estimate H
     - 16 bits (``round_14``, ``sat16``)
     - Channel estimates
   * - G and the regenerated sum
     - 17 bits, then ``round_11`` of the exact sum over users
     - Cancellation
   * - constants
     - 2048 scale (13 bits signed), K below 2^14
     - Constants
   * - nu, noise floor, nu_job
     - 32 bits unsigned
     - Combining, noise and threshold
   * - threshold T
     - 50 bits (8-bit t, A up to 32, n up to 14, 32-bit nu)
     - Combining, noise and threshold
   * - unnamed sum S_u
     - 42 bits (up to 84 values of 35 bits)
     - Combining, noise and threshold

Memories
--------

Each slice has four SRAMs behind three wrappers, one for each residual buffer and one for both estimate SRAMs. A residual buffer holds one job, and the estimate store holds the reference bins and the channel estimates of the job being processed.

.. list-table:: Residual buffer words (each ``fakeram_256x128``)
   :header-rows: 1
   :widths: 28 44 28

   * - Words
     - Contents (four antennas of 32 bits)
     - Written by
   * - 12j + k, j < n
     - RE of job symbol j, subcarrier k
     - ingest, then each cancellation pass
   * - 168 + 12d + b, d < n_D
     - correlator output Z of data symbol d, bin b
     - the correlation of each pass
   * - 252 to 255
     - unused
     -

.. list-table:: Estimate store words (both ``fakeram7_128x64``, two antennas of 32 bits each)
   :header-rows: 1
   :widths: 28 44 28

   * - Words
     - Contents
     - Written by
   * - 12r + b, r < n_R
     - correlator output Z of reference symbol r, bin b
     - the correlation of each pass
   * - 12i + ((m + o_r) mod 12), r = i < n_cov
     - estimate H of candidate 7m + i, in place of the bin once column m has read it
     - the despreading of column m in each pass
   * - 84 to 127
     - unused
     -

Column m reads reference symbol r only at word 12r + ((m + o_r) mod 12), so each reference word belongs to one column. The column frees n_R words and writes n_cov estimates, never more, each into the word of the reference symbol whose index is the candidate's cover, so no estimate lands on a bin that another column still has to read. The estimates stay until the next pass's correlation dumps its reference bins over them, which comes after the estimate step has read the commanded users' words.

Each SRAM has one port, used for one read or one write a cycle. The schedule is:

.. list-table:: Port schedule
   :header-rows: 1
   :widths: 22 34 28 16

   * - Phase
     - Residual buffer (processing)
     - Estimate store
     - Cycles
   * - pass 1, each symbol
     - 12 reads of 12j + k, then for a data symbol 12 dump writes
     - for a reference symbol, 12 dump writes
     - 24
   * - despreading, column m
     - n_D reads of 168 + 12d + ((m + o_d) mod 12)
     - n_R reads of 12r + ((m + o_r) mod 12) alongside, and the n_cov estimate writes of column m in cycles without a read
     - about 25 at 14 symbols
   * - estimate step, before a later pass
     - idle
     - one read of each commanded user's estimate for each antenna
     - about 21 for U = 4
   * - later pass, each symbol
     - for each word a read and, w + 3 cycles on, the write of the corrected word, then for a data symbol 12 dump writes
     - for a reference symbol, 12 dump writes
     - 12w + 12, with w = ceil(16 / ``REGEN_LANES``)

Here o_d and o_r are the cyclic-shift offsets of the job symbols that carry data symbol d and reference symbol r. The filling buffer takes one ingest write every four beats and has no other user. The correlator needs the 12 dump cycles because its 48 accumulators serve one symbol at a time.

The estimate store takes one dump write, read or estimate write a cycle. Finished estimate words wait in three slots and are written in cycles in which the despreader issues no reference read. A read gives way when the slots are full or when the words finishing in the next cycle would not fit, which costs about two cycles a column at 14 symbols. The despreader counts as busy until the slots are empty, so the wait for the command, the estimate step and the next correlation never meet a pending write.

Every word that a job reads has been written earlier in the same job. Residual words are read only for j < n, data bins only for d < n_D and reference bins only for r < n_R, all written by the job's ingest or its own correlation. The estimate step reads only the estimates of candidates that the previous pass detected, which that pass wrote, and a ``skip`` job reads nothing. No word left unwritten since power-up is therefore ever read.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Clock
     - Port
     - Period
     - Drives
   * - ``core_clk``
     - ``clk``
     - 888.8 ps
     - the slices (slices 4 to 7 through their clock gates), the top datapath and ``power_control``
   * - ``axi_clk``
     - ``axi_aclk``
     - 1,777.6 ps
     - ``axi_regs``

``axi_aclk`` is ``clk`` divided by two outside the block. Its rising edges fall on every other rising edge of ``clk``, 0 to 100 ps after it at the pins, and every mode's constraints model this window as source latency of ``axi_clk`` (early 0, late 100 ps). Paths between the two clocks are timed as synchronous paths in both directions, and both clock trees are balanced at the registers that cross. The hold check from ``core_clk`` to ``axi_clk`` at the late edge is the one that the window makes hard.

Most values cross between the clocks as levels. The core reads ``CONTROL.enable``, the offset table, ``THRESHOLD`` and ``NOISE_FLOOR``, and the register file reads the power state, the synchronized ``pwr_ag_good``, the pending unmute, ``NOISE`` and the queue count. The ``mute`` and ``unmute`` commands cross as toggles. The register file inverts a level for each command, and the core acts when the level differs from its own registered copy, so each command acts once whatever the phase. The one core event that the register file records, a loss of ``VDD_AG``, is held for two ``clk`` cycles, so exactly one ``axi_aclk`` edge sees it, and sets the sticky ``STATUS.power_lost`` there. A loss wins over a write that clears the bit in the same cycle.

``pwr_ag_good`` is asynchronous and passes a two-stage synchronizer on ``clk``. It and the two reset inputs are the only asynchronous inputs. Each enters only its synchronizer, and the timing exception on it says so.

Every slice port is registered on both sides, so the paths across a slice's boundary are one register to the next, and the clock trees are built so that the slices' registers and the top's arrive together.

Clock tree
----------

Both clocks enter at the middle of the south edge, and ``flow/top/cts.tcl`` builds their trees in four steps.

The tree builder makes the top registers' trees of ``core_clk`` and ``axi_clk`` from their ports, with ``BUFx12_ASAP7_75t_R`` at the root and ``BUFx4`` to ``BUFx12`` below, and its wire repair then splits every clock wire longer than 100 um. Longer wires kept about 80 ps a stage at FF as at SS, while a pad buffer loses half its delay at FF, so branches padded at SS came 160 ps late at FF.

Each register tree is then padded top down towards its latest register (``flow/top/balance.tcl``). A tree buffer takes as many ``BUFx2_ASAP7_75t_R`` in front of its input as both corners allow, each counted at 30 ps at SS and 15 ps at FF, less the padding already put above it, in two rounds.

The slices take a trunk of their own, which the builder leaves alone, because it hung their clock pins on a branch delayed to 950 ps where the slices' internal latency asked for about 100 ps. The trunk starts at a ``BUFx12_ASAP7_75t_R`` beside the port and runs on ``BUFx12`` repeaters at most 180 um apart, along the spine to each pair of south slices, and up the gap between slices 1 and 2 and along the channel to each pair of north clock gates. Each north slice's gate (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``) stands 1 um west of and 3 um below the slice's clock pin. A pair that arrives more than 25 ps before the latest takes delay buffers in front of its last repeater.

Delay buffers at the port then bring the earlier of the two, the registers' tree or the trunk, to the other, until the slices' registers, at the pin's arrival plus the ``max_clock_tree_path`` latency of the slice's view, are within 20 ps of the mean of the top's ``core_clk`` registers. Delay buffers at the root of ``axi_aclk`` bring its registers, the late 100 ps of its source window included, within 20 ps of the same mean, so the crossings need little hold repair.

The trees are built on the resistance and capacitance of the layers that their global route takes, M6 across and the mean of M5 and M7 up (``flow/top/wires.tcl``), and the global route keeps the clock nets on M5 to M7. Placement buffers the top's signals for slew and length on the mean of M4 and M6 across and of M5 and M7 up, because a route over a slice has only M7 and the long runs along the spine and channels take M4 and M6, and repairs and reports timing on the kit's single figure for signals, which is closer to the routed delay of the longest paths. The top's global route repairs slew and capacitance on its own wires once more after legalization, in up to two rounds, because its first repair places buffers on the straight line between their pins, often over a slice, and legalization moves them into the spine and channels, which left 222 pins over the slew limit on ``top-signoff-6``. Built on M5 alone, the tree of ``top-route-13`` had 200 ps more insertion delay than its routed clock nets. On the placed database of ``top-place-18`` (fifth-round netlist) the registers' arrivals at SS after balancing came to a median of 801.4 ps for 6,740 ``core_clk`` registers (790.3 to 816.1 ps from 5% to 95%) and 839.5 ps for 1,311 ``axi_clk`` registers. The sixth round's tree has not been built yet.

The slice's own tree (``flow/slice/cts.tcl``) is built by the tree builder alone, with the same buffers, on the kit's M5 wire model and without dummy loads, which stop the builder when both corners are loaded. The slice's view carries the tree's latency for the top to balance against.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Implementation and minimum length
   * - ``rst_n``
     - A reset synchronizer on ``clk`` asserts its output at once and releases it on the second edge after ``rst_n`` rises. The top's flip-flops clear on the first ``clk`` edge in reset, except the top's logic beside the north row (through the registered ``north_rst_n``), each ingest lane with its dispatch grant, and the result port's data register, which clear on the second. An ingest lane takes its reset from a register of its own (``lane_core_rst_n``) placed beside the lane, so it also leaves reset an edge after the rest of the core, while nothing has yet been dispatched to it. The result port's data register does the same by the pins (``data_rst_n``), and leaves reset while the queue's ``word_ready`` is still low, so it takes no word earlier than before. The south slices clear by the third edge (the top's slice reset register, then the slice's input register). The register file sees the core reset through a synchronizer on ``axi_aclk`` that also asserts at once, so no write to ``CONTROL`` is taken after the first ``axi_aclk`` edge in reset, and it sees the release two ``axi_aclk`` edges after ``rst_n`` rises. The minimum length of 8 ``clk`` cycles holds the three edges of the deepest clearing path with margin.
   * - ``axi_aresetn``
     - A reset synchronizer on ``axi_aclk`` asserts its output at once and releases it on the second edge after ``axi_aresetn`` rises. The AXI channels, ``CONTROL`` and ``STATUS.power_lost`` clear on the first ``axi_aclk`` edge in reset, and ``THRESHOLD``, ``NOISE_FLOOR`` and the offset table on the fourth. The minimum length of 4 ``axi_aclk`` cycles covers the fourth edge, because the synchronizer holds its output for two edges after ``axi_aresetn`` rises, and the release.

Every handshake output of a port is gated by its own domain's synchronized reset, which asserts without a clock, so no transfer completes from the moment a reset input falls (Interface, Top ports). Each port takes that reset from a copy of the reset synchronizer placed beside its pins, which asserts with the same input and releases on the same edge as the domain's own. A port is gated only by the reset that also clears the logic behind it. The other domain's reset reaches a port's ready only through a register. A gate that closed the pin between edges could let the source and the logic behind the port, which sample the ready at different points, disagree on a transfer. ``res_valid`` is instead the output stage of a reset synchronizer of its own (``handshake_flag``), cleared by ``rst_n`` and loaded from the result queue's next state, so the port comes straight from a register that the placer can put at the pin.

A register whose next state reads its own output must take its reset through a gate that synthesis keeps. Otherwise synthesis can fold the reset into the logic that reads the output, and a four-state simulation of the netlist from an unknown start then holds the register unknown through reset, although silicon resets it. The ingest stage's ledger registers (the allowance, the owed count, the dropping flag and both copies of the ready) therefore take their reset through kit AND2 cells with a keep attribute, behind the wrapper ``reset_gate``.

A core reset alone clears every job, the descriptor and result queues, the noise estimate, the pending unmute and the power sequencer, which returns to muted with the clamps on and ``pwr_ag_req`` low from the first ``clk`` edge in reset. Unlike the sequencer's way down, a core reset switches the clamp, clock-enable and request registers on the same edge. The north slices' clocks stop at that edge, so they keep their state unclocked and are reset during the next unmute. The register file keeps its contents, ``STATUS.power_lost`` included, and keeps serving reads and writes, except that writes to ``CONTROL`` wait while it sees the core in reset. Its write channel holds them off through the ready registers alone, so a ``CONTROL`` address or data whose ready was already high is still taken on the first ``axi_aclk`` edge in reset. The core's registered copies of the command toggles have no reset and follow the toggles during the reset, while the command detection is held clear, so a command issued then acts neither during nor after it. A ``CONTROL`` write whose address and data were taken by the first ``axi_aclk`` edge in reset may therefore act or be discarded, and the block is muted after the reset either way.

The queue entries load their descriptor's fields on every edge while they are free, but their error flag a cycle after the accept and their offset row three cycles after it, and only then. The copy of the head entry, which the job word is formed from, reads every entry in turn as the head pointer passes it. The core reset therefore clears each entry's error flag and offset row. Without that, an entry that no descriptor had written since power-up loaded unknown values into the head copy in a four-state simulation from an unknown start (``make power-cycle``, ``u_descriptor_queue.head_error`` and ``head_row``).

An AXI reset alone clears the register file, ``STATUS.power_lost`` and ``CONTROL.enable``. The core sees it only through the registers of the register file, and through the command detection of ``power_control``, which counts no command while the synchronized AXI reset is asserted, so the toggles returning to 0 issue none. The descriptor port has no AXI reset gate. ``desc_ready`` and the queue's accept register (``offered_q``) are two copies of one ready register, whose next state takes ``CONTROL.enable``, so the clearing of the bit closes the port on the ``clk`` edge after the register file's first edge in reset and the source and the queue count the same descriptors. A descriptor accepted on that edge reads its offset row two ``clk`` cycles later. ``THRESHOLD``, ``NOISE_FLOOR`` and the offset table therefore clear three ``axi_aclk`` edges after the rest of the register file, from three registers in series behind its synchronized reset, so every accepted descriptor copies them as they stood before the reset. The third register covers an ``enable`` that takes the reset an edge later than the first register does. Accepted jobs, the power state and the noise estimate live in the core and do not change.

Modes
-----

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 12 34 54

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``core_clk`` 888.8 ps, ``axi_clk`` 1,777.6 ps
     - ``scan_en`` 0 and ``test_mode`` 0, with the clamp enable left as a timed register output so that its release is timed
   * - ``muted``
     - as ``func``
     - as ``func``, with the clamp enable 1 and the clock gates of slices 4 to 7 off
   * - ``shift``
     - both clocks 10 ns, in phase
     - ``scan_en`` 1, ``test_mode`` 1

Capture runs at speed and is timed as ``func``. The slices are signed off in ``func`` and ``shift``. In operation the block is either unmuted, running 16-antenna and 32-antenna jobs, or muted, running 16-antenna jobs on slices 0 to 3 until a 32-antenna descriptor reaches the head of the queue and waits there.

Power domains
-------------

``VDD`` supplies the top and slices 0 to 3. ``VDD_AG`` supplies slices 4 to 7 and is switched by the board regulator. ``VSS`` is common. Both supplies have the same voltage, so there are no level shifters. Each slice has only ``VDD`` and ``VSS`` pins, and the top joins the north row's ``VDD`` pins to ``VDD_AG``.

Every output of slices 4 to 7 passes an ``iso_clamp`` in the top, on ``VDD``, before any other load. The clamp is an AND2 of the slice output with the inverse of the clamp enable, so a clamped output is 0. The clamp enable of each north slice is a copy of the clamp register of ``power_control``, placed beside that slice and gated off by ``test_mode``. A clamp stands next to its slice pin, and the net between the pin and the clamp is excluded from repair buffering, so the clamp stays the first load.

``pwr_ag_req`` is a copy of the sequencer's request register, whose only load is the port, ORed with ``test_mode``. Scan needs every slice powered, and during shift that register carries scan data, which must not reach the regulator.

The sequencer has four states, which ``STATUS`` shows.

.. list-table:: Power sequencer
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Behaviour
     - Leaves to
   * - muted
     - clamps on, north clocks stopped, north resets asserted and ``pwr_ag_req`` low, with no 32-antenna job dispatched
     - unmuting on a pending unmute command, once the synchronized ``pwr_ag_good`` has been seen low since the last core reset and the request register is low
   * - unmuting
     - raises ``pwr_ag_req``, waits without a time limit for the synchronized ``pwr_ag_good``, runs the north clocks with the north resets asserted for 16 cycles, releases them, waits 16 cycles, turns the clamps off and opens the north ports
     - unmuted at the end, muting at once on a mute command, muted on a loss
   * - unmuted
     - 32-antenna jobs are dispatched
     - muting on a mute command, muted on a loss
   * - muting
     - dispatches no further 32-antenna job and, once every dispatched 32-antenna job has ended, turns the clamps on, stops the north clocks and asserts the north resets (clearing the top's north ingest stages) on one edge, and lowers ``pwr_ag_req`` a cycle later
     - muted on the first edge, from the fourth after ``pwr_ag_req`` falls, that follows a cycle with the synchronized ``pwr_ag_good`` low, or at once on a loss before the clamps turn on

The 16 reset cycles cover the reset path into the slice, three registers, with margin. The 16 cycles after release let every north output settle at its reset value before the clamps open. On the way down, the copies of the clamp, clock-enable and reset registers beside the slices switch an edge ahead of the ``pwr_ag_req`` register, so the clamps are on before the regulator can see the request fall. The mute reads the synchronized ``pwr_ag_good`` no earlier than in the cycle before the fourth edge after the request falls, which is the pin as sampled on the second edge after the fall. A supply-good that the regulator raised just before the fall has passed both synchronizer stages by then, with a cycle to spare for a late resolution, and the mute waits for the fall that follows it. The sequencer holds a count of five cycles from its decision to reach that point. A 32-antenna job counts as ended, for muting, when the ranker loads its end-of-job word into its output register, without waiting for the result port. A descriptor error's end-of-job word leaves right after its dispatch, so at the way down the north ports can still hold all of its grant. The north resets clear the north relays and skid buffers, but not the ports' counts of granted beats, which reset only with the core. A north port therefore drops while it is closed (its drop is the inverse of ``north_open``). It turns every beat still granted to it into owed beats and takes and drops them, from every way down until the next unmute completes, so beats left from before a mute never reach a freshly reset slice.

A loss of ``VDD_AG`` is a fall of the synchronized ``pwr_ag_good`` while the sequencer holds ``pwr_ag_req`` high and has seen the supply good, which covers unmuted, unmuting after the good signal rose, and muting before the clamps turn on. The synchronizer output sets the clamp register directly, and the copies beside the slices follow a cycle later, so the clamps are on within five ``clk`` cycles of the fall at the pin. The sequencer stops the north clocks and asserts the north resets on the same edge as the clamp register, lowers ``pwr_ag_req`` a cycle after the copies, sets ``STATUS.power_lost`` and enters muted. A pending unmute stays pending and acts once the synchronized ``pwr_ag_good`` has been low. The jobs already in the slices are finished by slices 0 to 3 with ``power_lost`` in their end-of-job word and without a noise update, and the north ports take and drop the beats still owed to them, so that the first 32-antenna job after the next unmute starts on a job boundary on every port. A job dispatched in the cycle of the loss is one of them. Its grant reaches the ports a few cycles after the loss, while they are closed, so they drop its beats too. The outcomes of commands that meet a state change, and of a loss that meets the clearing of ``STATUS.power_lost``, are given in Interface, Where requests meet.

Scan
----

Every flip-flop is a scan flip-flop except those of the synchronizers, the reset synchronizers and the result port's valid flag, the instances whose names match ``*_sync.*``. The flow swaps them in at the floorplan (``flow/common/scan.tcl``), each ``DFFHQNx`` becoming the ``SDFHx`` of the same drive and flavour, with ``scan_en`` on its scan enable and its own output on its scan input until the chains are stitched, so that every scan input is timed and none pulls on placement. The kit's scan flip-flop has only an inverted output, so every link of a chain inverts.

The chains are stitched after global placement. The scan flip-flops are sorted from west to east and cut into strips of equal count, one a chain, and each strip is walked north in its west half and back south in its east half, so that both ends of a chain lie near the south edge. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the flow writes the order of every chain to ``reports/chains.txt``. At the top each chain stays in one clock domain, so no chain needs a lockup latch. The top has 22 chains of ``core_clk`` flip-flops and 6 of ``axi_clk`` flip-flops, which take the last six ports (350 to 355), whose port constraints count from ``axi_clk``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 14 30 40

   * - Level
     - Chains
     - Capacity at 315 and 350 a chain
     - Measured
   * - slice
     - 41
     - 12,915 and 14,350
     - 12,859 flip-flops, longest chain 314 (``slice-place-11``)
   * - top
     - 28 (22 and 6)
     - 8,820 and 9,800, of which 1,890 and 2,100 on ``axi_clk``
     - 8,689 flip-flops, longest chain 329 (``top-place-11``, fourth RTL round). The sixth round's top has not been counted yet

A chain holds at most 350 flip-flops, and chains are planned at 315 or fewer. The slice's 41 chains leave 56 flip-flops below the plan and 1,491 below the limit. The chain counts are fixed from synthesis. They grew from the first estimate's 20 and 16 when the reworked slice came to about 10,000 flip-flops and the statistics FIFOs took the top past 6,600. The top's went to 28 when the second relay of each north ingest lane took it past the 8,400 that 24 chains hold, and the slice's from 34 to 41 when the estimate writes brought it to 12,859, 379 a chain on 34 chains.

Slice k's chains take ports 41k to 41k+40 and stand at the die edge in its own column, the south row's on the south edge under the slice's scan pins and the north row's on the north edge on M7. The north row's ``scan_out`` nets pass their clamps first, and their port buffers stand in the channel below the slice at the port's x, since no row lies within reach of the north edge there. A slice's chains therefore reach it straight across the spine or over the slice on M7 and never run along the channel between the rows. With every scan port on the west edge, the slices' 544 scan nets ran along that channel and made most of the overflow of ``top-groute-13`` (7,775). The top's own 28 chains, ``scan_en`` and ``test_mode`` stand on the west edge above the keep-out. Shift and the test rules are given in Integration notes, Test.

Floorplan
---------

Slice
~~~~~

A slice is a rectangle at 52% utilization, routed on M1 to M6, with all its signal pins on the south edge and its supply pins on M6. The macros are fixed: ``fakeram_256x128`` is 16.72 x 84.0 um and ``fakeram7_128x64`` is 16.72 x 21.6 um, 3,531 um2 for the four.

The first estimate of 28,000 cells a slice (4,100 um2) counted the datapath at its word widths only. It left out most of the arithmetic that the cycle budget needs at 1.125 GHz and about 12,000 flip-flops of pipelining, so it is replaced by the size of each unit mapped alone after the rework for size and timing. The planned size is 104,000 cells a slice at ``REGEN_LANES`` 2, buffers and ties aside, and the size check allows twice that, 208,000, because synthesis settings alone move the count by half.

.. list-table:: Slice cells by unit (planned)
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - What sets it
   * - ``despreader``
     - 37,800
     - 24 products a cycle for the pass to meet the cycle budget
   * - ``correlator``
     - 29,600
     - one 128-bit word a cycle into a 1,792-bit store, dumped in three stages
   * - ``slice_statistics``
     - 19,900
     - the energy and correlation of each candidate, held as segment sums
   * - ``regenerator``
     - 16,500
     - a complex product a cycle in each of 2 lanes, and the shared gain multiplier
   * - total
     - 104,000
     - with ingest, control and the SRAM wrappers, about 12,860 flip-flops among them

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 34 24 42

   * - Item
     - Value
     - Derivation
   * - die
     - 192.456 x 192.510 um
     - frozen with the RTL, and filled to 52.0% by the netlist of slice pass 4
   * - core
     - 191.376 x 191.430 um, 36,635 um2
     - 0.54 um in from each die edge, 709 rows of 0.27 um
   * - cells, taps and SRAMs at the floorplan
     - 19,343 um2, 52.8% of the core
     - slice pass 5, without synthesis's 8,258 fanout buffers of 5 to 16 loads (610 um2), which placement's repair rebuilds to the wires it finds. With them 54.5%, and 55.6% after placement (``slice-place-11``)
   * - SRAM column
     - 16.72 x 111.6 um
     - residual SRAM 84.0, 4 um for the halos of both SRAMs, estimate SRAM 21.6, 2 um halo above it
   * - datapath between the columns
     - 153.9 um
     - 191.376 - 2 x (16.72 + 2)
   * - pin edge
     - 153.9 um
     - the south edge between the columns' halos, from 19.26 to 173.20 um

The outline stays fixed from the RTL freeze on. The floorplan script takes it as given and reports the utilization that results, and the floorplan check holds it within a point of 52%, counted without synthesis's buffers. Taking those buffers out of the netlist instead left nets of up to 3,806 loads, and the first repair in global placement had not finished after 30 minutes (``slice-place-12``).

The residual SRAMs stand in the south corners of the core, each with its estimate SRAM above it, so that they sit next to the ingest pins. The SRAM pins are on M4 along one long edge. The east column is placed unrotated and the west column mirrored about the vertical axis, so that both pin edges face the datapath in the middle. The halos cut the rows around the SRAMs. The signal pins stand on M5, at least two tracks apart, and the pin edge is shared in proportion to the pin counts, from west to east ingest (34), jobs (69), clock and reset (2), commands (53), statistics (106) and scan (83). Signals cross the SRAMs on M5 and M6, which the SRAMs leave free.

Top
~~~

The top has two rows of four slices, all placed unrotated, so the north row's pins face the channel between the rows and the south row's face the spine. ``flow/top/floorplan.tcl`` takes the slice's size from its LEF and derives the outline. The first estimate's 125 um slices gave about 600 x 288 um, and the frozen slice gives 889.326 x 423.090 um.

.. code-block:: text

   y=423.1 +-----------+-----------+-----------+-----------+-------+
           | u_slice_4 | u_slice_5 | u_slice_6 | u_slice_7 | east  |
           |           |           |           |           | block |
   y=230.4 +-----------+-----------+-----------+-----------+-------+
           |                 channel between the rows                |
   y=218.5 +-----+--+-----------+-----------+-----------+-----------+--+
           |west |  | u_slice_0 | u_slice_1 | u_slice_2 | u_slice_3 |  |
           |strip|  |           |           |           |           |  |
   y=60    +-----+  |           |           |           |           |  |
           | PLL |  |           |           |           |           |  |
   y=26    |keep-|  +-----------+-----------+-----------+-----------+  |
           | out |                      spine                          |
   y=0     +-----+-----------------------------------------------------+
           x=0  x=60 x=71.9                                       x=889.3

.. list-table:: Top sizes
   :header-rows: 1
   :widths: 26 28 46

   * - Item
     - Value
     - Derivation
   * - channel
     - 11.9 um
     - between the rows, between the slices of a row and east of slice 3, so that ``place_macro``'s snap to the grid keeps every channel within 12 um
   * - width
     - 889.326 um
     - keep-out 60, channel 11.9, 4 slices of 192.456 and 4 channels, 889.324 um, rounded up to the 0.054 um site
   * - height
     - 423.090 um
     - spine 26, slice 192.510, channel 11.9, slice 192.510, 422.920 um, rounded up to the 0.27 um row
   * - south row
     - x 71.9 to 877.4, y 26.0 to 218.5 um
     - pushed east by the keep-out and one channel
   * - north row
     - x 0 to 805.5, y 230.4 to 422.9 um
     - flush with the west edge, one channel above the south row
   * - east block
     - 83.8 x 192.7 um
     - east of the north row
   * - spine
     - 829.3 x 26 um
     - from the keep-out to the east edge
   * - west strip
     - 60 x 158.5 um, with a channel from it down to the spine
     - above the keep-out, below the channel between the rows
   * - area outside the slices and the keep-out
     - 76,267 um2
     - 376,265 - 8 x 37,050 - 3,600, of which 13,745 um2 in the six channels between the slices of a row, which take no cells

The top's own logic was first estimated at 18,000 cells. The synthesis that met placed timing has 48,600, with the ingest relays, the register copies beside the north row and the statistics FIFOs that timing across the die needs, and that is the planned size. The size check allows twice it, 97,200. On ``top-place-18`` the cells, taps and slices fill 81% of the core, and the top's own cells and taps, about 7,500 um2, take about 12% of the 62,500 um2 open to them.

The spine holds the ingest stage of every port with the first relay of each north lane, the descriptor queue, and, at its middle, the combiner, ranker and command issue, with the result queue at its east end. The channel between the rows holds the north row's clamps (148 a slice), the top registers next to the north pins (the statistics FIFO, the second ingest relay, the job and command registers, the registered ``job_ready`` and the copies of the power registers), the four north clock gates and the buffers of the north row's scan ports. Global placement moves every north clamp, every register behind a clamp and every register that drives a north slice input into the channel after it has run (1,116 cells on the sixth round's netlist), because a region holding them there made it diverge (``GPL-0307``). The nets from the north slices' outputs to their clamps are held whole before placement, so the clamp stays the first load. The east block holds ``axi_regs`` and ``power_control``, and the west strip the port buffers of the top's own scan chains. The channel between the keep-out and slice 0 joins the west strip to the spine.

The channels between the slices of a row take no cells. Their rows, taps and end caps are removed and a placement blockage covers each, because ``top-place-16`` put 20,789 cells there, and nets between two such channels crossed a slice horizontally, where only M8 runs that way. They stay open to routing. Legalization reaches 30 um across and 110 um up and down, since a cell left in one of those channels can be 96 um from a free row.

Top signals route on M2 to M7, over the slices on M7 only, whose abstracts cover M1 to M6. M7 is vertical, so horizontal top routes stay in the spine, the channels and the east block. The spine offers about 1,620 horizontal tracks (674 on M2, 541 on M4, 406 on M6) and the channel between the rows about 740 (308, 248 and 186). Each slice is crossed by 3,007 M7 tracks at 64 nm, of which the grid's M7 pairs cover 1.632 um in every 3.6 um. The global route reaches up to M8 with none of its capacity, because with M7 on top the router closed M7 over every slice whose M6 is obstructed. ``top-groute-14`` (fifth-round netlist on this floorplan, no tree) has no overflow, with M2 at 17.3%, M4 at 19.6%, M6 at 10.3% and M7 at 4.1% of their tracks. The sixth round's top has not been routed yet.

The ports stand only on edges backed by top area or, for the slices' scan ports, in the slices' own columns. Their edges and positions are given in Integration notes, Outline and pins. The keep-out holds no rows, cells or signal routes.

Power grid
----------

The static IR drop may be 3% on each rail at 1.25 times the sustained 32-antenna power, which is 2.4% at the workload's power. The drops of the two levels add, so the limit is shared as 0.3% inside a slice, from its pins to its cells, and 2.1% in the top, from the bumps to the slice pins and the top's cells. At 0.70 V that is 2.1 mV and 14.7 mV. The planning estimate of 37 mW a slice and 25 mW in the top gives about 1.0 W/mm2 over the north row and 0.85 W/mm2 over the block.

The slice (``flow/slice/pdn.tcl``) has rails on M1 and M2 along its rows, M5 straps of 0.12 um in pairs every 2.7 um, and M6 straps of 0.288 um in pairs every 5.4 um, which are its supply pins. M5 stands at half the M6 pitch to shorten the rails between straps, because at 5.4 um the drop reached 0.367% at the clock buffers above the west SRAMs. Over each SRAM, M5 straps every 1.08 um join its M4 supply pins to M6, because with the core's M5 straps alone the estimate SRAM's pins dropped 0.65%. Slice pass 4 dropped 0.243% on ``VDD`` and 0.249% on ``VSS`` (``slice-signoff-4``). Pass 5 has the same grid and has not been measured.

The top (``flow/top/pdn.tcl``) has rails on M1 and M2 along its own rows and M5 straps of 0.216 um in pairs every 5.4 um in the spine, the channels and the east block. The slices cut the M5 straps, and stacked vias join the straps to M8 through six rows of cuts at 78 nm, because the default cut arrays of the stack failed the V6 spacing and M6 width rules (20,740 and 321 markers in ``top-signoff-2``, on ``top-route-12``). Over each slice, M7 straps of 0.544 um in pairs every 3.6 um join the slice's M6 pins to the M8 straps of the slice's supply, ``VDD`` over the south row and ``VDD_AG`` over the north row; sign-off feeds a slice's current in at the middle of each M6 pin, and with pairs every 10.8 um the M6 run from there to the nearest strap of the rail (up to 4.06 um) held 1.64% of ``VDD_AG``'s drop (``top-mesh-4``). M8 and M9 carry the mesh that the bumps land on (Integration notes, Bumps and supplies). ``flow/top/mesh.tcl`` rebuilds both layers after pdngen: over each slice the M8 straps alternate between ``VSS`` and the slice's supply, M9 alternates between ``VSS`` and the supply of the row beneath, and the straps under each bump take its rail. M8 keeps pdngen's straps and nets over the spine, the channels and the east block, where the stacked vias from M5 land, so the mesh leaves M1 to M7 exactly as they were and can be rebuilt on a routed layout. The top's M5 straps were widened from 0.12 um every 10.8 um after the drop on ``top-route-12`` reached 4.30% on ``VDD`` and 4.46% on ``VSS`` at the clock buffers along the spine's north edge. After the grid is built the flow stops on any supply pin without a net and on an open grid of ``VDD``, ``VDD_AG`` or ``VSS``, and on any north scan port within a spacing of an M7 strap.

``VDD_AG`` is the tight rail, since it has half the bump sites over the north row. The first grid, 1.6 um straps of each rail every 25 um with each bump taken as one point, dropped 6.07% on ``VDD``, 5.42% on ``VDD_AG`` and 9.51% on ``VSS`` (``top-signoff-3``, on ``top-route-13``). With equal shares of 2.0 um straps every 3.1 um over the whole block and 16 um pads, sign-off read 3.19%, 4.63% and 2.46% (``top-signoff-5``), and with the present mesh 2.26%, 2.76% and 2.57% (``top-signoff-7``), against the top's 2.1%. Of the present drop on ``VDD_AG``, 1.64% stays with M8 and M9 at nearly no resistance: each slice's current enters the analysis at its M6 supply pins and runs up to 4 um on M6 to the nearest M7 strap of the slice grid, so the share can only close with denser M7 straps over the slices, which also carry the top's signals.

Measured figures
----------------

Each planning figure is replaced here by its measured value, together with the run that produced it. The top of the sixth RTL round has not been routed or signed off yet, so no routed figure of it stands here.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - Plan
     - Measured
     - Run
   * - cycles per job, standard load, 2 lanes
     - 4,070 to 4,410 (limit 4,500)
     - 4,119
     - testbench, ``+test=workload`` (``FIGURE job_cycles``)
   * - command loop
     - 13 cycles (limit 14)
     - 13 cycles
     - ``make command-loop`` on the sixth round (workload, many_users, mute and power_loss)
   * - cells a slice, buffers aside
     - 104,000 (size check 208,000)
     - 117,290
     - synthesis of slice pass 5, sign-off's size check
   * - cells of the top's own
     - 48,600 (size check 97,200)
     - 47,445
     - the sixth round's top synthesis, sign-off's size check
   * - scan flip-flops and longest chain, slice
     - 41 chains of 315 or fewer
     - 12,859, longest 314
     - ``slice-place-11``
   * - scan flip-flops and longest chain, top
     - 28 chains of 315 or fewer
     - 8,689, longest 329 (fourth round), not counted on the sixth
     - ``top-place-11``
   * - slice utilization at the floorplan
     - 52% of the frozen outline
     - 52.8% without synthesis's fanout buffers, 54.5% with them, 55.6% placed
     - ``slice-place-11``
   * - top outline
     - 889.326 x 423.090 um
     - 889.326 x 423.090 um, 81% of the core with the slices' outlines
     - ``top-place-18``
   * - top global route
     - no overflow
     - no overflow on the fifth-round netlist and this floorplan, 7,775 with every scan port on the west edge
     - ``top-groute-14``, ``top-groute-13``
   * - spread of the top's ``core_clk`` registers after balancing, SS
     - each tree padded to its latest register at SS and FF
     - 790.3 to 816.1 ps from 5% to 95%, median 801.4 ps
     - tree on ``top-place-18``'s database, fifth-round netlist
   * - power a slice and in the top
     - 37 mW and 25 mW
     - not measured
     -
   * - static IR drop, slice
     - limit 0.3%
     - 0.243% (``VDD``) and 0.249% (``VSS``) on pass 4, pass 5 not measured
     - ``slice-signoff-4``
   * - static IR drop, top
     - about 1.9% on ``VDD_AG`` (limit 2.1%)
     - not measured on the present grid, 9.51% (``VSS``) on the first one
     - ``top-signoff-3``
   * - routed timing and sign-off of the sixth round
     - met at both levels
     - slice pass 5 reads setup -37.2 ps and hold +16.6 ps on its extracted wires before its ECO stage, and the top has not been routed
     - ``slice-route-11``
