Interface
=========

Leedsa-PUCCH is seen from outside as eight RE ingest ports, a descriptor port, a result port, an AXI4-Lite register slave and a power handshake with the board regulator. Every port is synchronous to ``clk`` except the AXI4-Lite slave (``axi_aclk``), ``pwr_ag_good`` (asynchronous) and the resets. ``axi_aclk`` rises on every other rising edge of ``clk``, 0 to 100 ps after it (Integration notes, Clocks), so the two domains are timed as one synchronous system.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 888.8 ps (1.125 GHz)
   * - ``axi_aclk``
     - in
     -
     - AXI clock, 1,777.6 ps, ``clk`` divided by two outside the block
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a reset synchronizer
   * - ``axi_aresetn``
     - in
     - async
     - AXI domain reset, active low, asserted asynchronously, released through a reset synchronizer
   * - ``re_data[255:0]``
     - in
     - ``clk``
     - RE beats, slice k on bits 32k+31 to 32k, I in the low half and Q in the high half, two's complement
   * - ``re_valid[7:0]``
     - in
     - ``clk``
     - beat valid, bit k for slice k
   * - ``re_ready[7:0]``
     - out
     - ``clk``
     - beat ready, bit k for slice k
   * - ``desc_data[127:0]``
     - in
     - ``clk``
     - job descriptor
   * - ``desc_valid``
     - in
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - ``clk``
     - descriptor ready
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - result word
   * - ``res_valid``
     - out
     - ``clk``
     - result valid
   * - ``res_ready``
     - in
     - ``clk``
     - result ready
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - ``axi_aclk``
     - write address channel. Bits 1 and 0 of the address and ``s_axi_awprot[2:0]`` are ignored
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - ``axi_aclk``
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - ``axi_aclk``
     - write response channel, always OKAY
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - ``axi_aclk``
     - read address channel. Bits 1 and 0 of the address and ``s_axi_arprot[2:0]`` are ignored
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - ``axi_aclk``
     - read data channel, always OKAY
   * - ``pwr_ag_req``
     - out
     - ``clk``
     - request for ``VDD_AG``, high to power the north row, and held high while ``test_mode`` is high
   * - ``pwr_ag_good``
     - in
     - async
     - regulator reports ``VDD_AG`` in range, through a two-stage synchronizer on ``clk``
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in mission mode
   * - ``test_mode``
     - in
     -
     - test mode, low in mission mode. It turns the clamps off, opens every clock gate and holds ``pwr_ag_req`` high
   * - ``scan_in[355:0]``, ``scan_out[355:0]``
     - in, out
     - ``clk``, ``axi_aclk`` (bits 355 to 350)
     - scan chains, 41 for each slice (slice k on bits 41k+40 to 41k) and 28 for the top (bits 355 to 328, the last six shifting ``axi_aclk`` flip-flops). The ``scan_out`` bits of slices 4 to 7 pass their clamps. ``scan_out`` is tied low in the RTL and stitched in the layout

Every handshake on ``clk`` and ``axi_aclk`` is a valid/ready transfer, in which a beat moves on a rising edge where both are high. A valid, once raised, is held with its data until the transfer. Every handshake output (``re_ready``, ``desc_ready``, ``res_valid`` and the AXI ready and valid outputs) is low from the moment its domain's reset input falls until the logic behind the port has left reset, so no transfer completes while that logic is in reset. A reset of the other domain leaves the logic behind a port running and closes the port only on a clock edge, so that the block and the other side of the port always count the same transfers. This holds for ``desc_ready`` at an AXI reset and for writes to ``CONTROL`` at a core reset (Resets).

.. list-table:: Port rates
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Largest rate
   * - RE ingest
     - one beat a cycle on each port, with up to five idle cycles among the first seven beats of each job, and one before a job's last beat when the source has paused with only that beat granted
   * - descriptors
     - one descriptor every two cycles, because ``desc_ready`` is never high in two consecutive cycles
   * - results
     - one word every two cycles, because ``res_valid`` is low for at least one cycle after every transfer
   * - AXI4-Lite
     - one write and one read in flight at a time. ``s_axi_awready`` and ``s_axi_wready`` rise one edge after their valid at the earliest and stay high for one cycle. ``s_axi_arready`` rises on the edge after the one that transfers a read's data, and falls on the edge that takes an address

Descriptor
----------

A job is one PRB of one slot. Its descriptor is one 128-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 83:0
     - ``mask``
     - candidate mask, candidate c = 7 x shift + cover. In format 1 bit c names candidate c. In format 0 bit 7m names shift m, bits 7m+3 to 7m+1 give the payload type of a user whose initial shift is m (table below), and bits 7m+6 to 7m+4 are ignored
   * - 84
     - ``format``
     - 0 for PUCCH format 0, 1 for format 1
   * - 88:85
     - ``first_symbol``
     - first OFDM symbol of the PUCCH in the slot, 0 to 13
   * - 92:89
     - ``symbols``
     - symbol count: 1 or 2 for format 0, 4 to 14 for format 1
   * - 97:93
     - ``sequence``
     - base sequence u, 0 to 29
   * - 102:98
     - ``slot``
     - slot number, 0 to 19, which selects the row of the cyclic-shift offset table
   * - 110:103
     - ``tag``
     - job tag, returned in every result word of the job
   * - 111
     - ``full_array``
     - 1 for a 32-antenna job (all eight slices), 0 for a 16-antenna job (slices 0 to 3)
   * - 112
     - ``harq_two``
     - in format 1, 1 for two HARQ-ACK bits (QPSK) and 0 for one bit (BPSK)
   * - 127:113
     -
     - reserved, ignored, sent as zero

Format 0 payload types, for a user whose initial shift is m0 and whose transmitted shift is m0 + d (modulo 12):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Type
     - Payload
     - d and reported bits (b0 b1, SR)
   * - 0
     - no user
     -
   * - 1
     - one HARQ-ACK bit
     - d = 0 reports b0 = 0, and d = 6 reports b0 = 1
   * - 2
     - two HARQ-ACK bits
     - d = 0, 3, 6 and 9 report b0 b1 = 00, 01, 11 and 10
   * - 3
     - one HARQ-ACK bit and SR
     - d = 0 and 6 report b0 = 0 and 1 with SR 0, and d = 3 and 9 report b0 = 0 and 1 with SR 1
   * - 4
     - two HARQ-ACK bits and SR
     - d = 0, 3, 6 and 9 as type 2 with SR 0, and d = 1, 4, 7 and 10 report 00, 01, 11 and 10 with SR 1
   * - 5
     - SR only
     - d = 0 reports SR 1
   * - 6, 7
     - reserved, no user
     -

A descriptor is in error when its symbol count does not suit its format, when ``first_symbol + symbols`` exceeds 14, or when ``sequence`` is 30 or more or ``slot`` is 20 or more. Such a job still takes 48 x min(max(``symbols``, 1), 14) beats on each of its ingest ports, which are dropped, and returns only its end-of-job word, with ``desc_error`` set, ``passes`` and ``users`` zero. It does not update the noise estimate. A 32-antenna job in error still uses all eight ports and waits for an unmute like any other 32-antenna job.

When a descriptor is accepted, its queue entry takes a copy of ``THRESHOLD``, of ``NOISE_FLOOR`` and of the slot's row of the offset table, as the registers stand at the ``clk`` edge that accepts it. Later register writes do not change the job. The outcomes of writes and resets close to that edge are given in Where requests meet.

RE ingest
---------

Each slice has its own ingest port. A job's beats on port k are the REs of antennas 4k to 4k+3, antenna fastest, then subcarrier 0 to 11, then symbol, so a job of n symbols takes 48n beats on each port that it uses. I is in the low half of a beat and Q in the high half, both in two's complement. A 16-antenna job uses ports 0 to 3 only, and a 32-antenna job uses all eight.

When a job is dispatched, each of its ports is granted the job's 48n beats, and a port is ready only while it holds granted beats that it has not yet taken. Beats offered before their job is dispatched wait. The ports run independently, and a port may run up to a whole job ahead of another, because dispatch keeps two jobs in the slices at most.

The north ports (4 to 7) take beats only of 32-antenna jobs. While the block mutes, they still take the beats of the 32-antenna jobs dispatched before the mute command. From the way down of a mute, and from a loss of ``VDD_AG``, until the next unmute completes, they take and drop every beat still granted to them, so that every port stays on a job boundary. At the way down of a mute these are the beats that a 32-antenna descriptor error still owes, because its end-of-job word leaves right after its dispatch, and after a loss they are the beats of the 32-antenna jobs dispatched before the loss or in its cycle. Owed beats come before newly granted ones. Apart from these beats, ``re_ready`` is low on the north ports while the block is muted, muting or unmuting.

Results
-------

Each job returns one detection word for each user detected, in the order of the passes and, within a pass, of decreasing energy (at equal energy, the lower candidate first), followed by one end-of-job word. Jobs return their words in the order of their descriptors. A result word stays on ``res_data`` with ``res_valid`` high for as long as ``res_ready`` is low. The top then starts no further pass until the words of the current one have left, the slices hold their statistics, ingest stops when both residual buffers of a slice are full, and the descriptor queue fills, without a beat, descriptor or word being lost.

Detection word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 01
   * - 61:54
     - ``tag``
     - job tag
   * - 53:52
     - ``pass``
     - detection pass, 1 to 3
   * - 51:45
     - ``candidate``
     - candidate index, 7 x shift + cover
   * - 44
     - ``format``
     - the job's format
   * - 43:42
     - ``harq``
     - bit 42 is b0 and bit 43 is b1. Format 1 with one bit sets only b0
   * - 41
     - ``sr``
     - positive scheduling request in format 0, zero in format 1
   * - 40:37
     - ``owner``
     - initial shift m0 of the user that sent the detected shift in format 0, zero in format 1
   * - 36
     - ``unowned``
     - in format 0, no payload type of the descriptor covers the detected shift, and ``harq``, ``sr`` and ``owner`` are then zero. Zero in format 1
   * - 35
     -
     - zero
   * - 34:0
     - ``energy``
     - combined statistic E of the candidate

End-of-job word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 10
   * - 61:54
     - ``tag``
     - job tag
   * - 53:52
     - ``passes``
     - detection passes run, 1 to 3 (0 for a descriptor error)
   * - 51:48
     - ``users``
     - users detected in the job, 0 to 12
   * - 47
     - ``desc_error``
     - the descriptor was in error
   * - 46
     - ``power_lost``
     - ``VDD_AG`` was lost while the 32-antenna job was in the slices
   * - 45
     - ``noise_updated``
     - the job updated the running noise estimate
   * - 44:32
     -
     - zero
   * - 31:0
     - ``noise``
     - noise per antenna and despread symbol that the job's threshold used. A descriptor error forms no threshold and returns max(nu, F_J) as any job does (Job processing and number formats, Combining, noise and threshold)

A 32-antenna job that is in the slices when ``VDD_AG`` is lost (Power sequence) is finished by slices 0 to 3 alone. Its end-of-job word has ``power_lost`` set, its detection words after the loss are made from slices 0 to 3 and are not specified further, and it does not update the noise estimate.

Registers
---------

The register file sits in the ``axi_aclk`` domain at 12-bit byte addresses, decoded on bits 11 to 2. Unlisted addresses and bits read as 0 and ignore writes, and every access is answered with OKAY. ``s_axi_wstrb`` is honoured byte by byte. A write takes effect on the ``axi_aclk`` edge that raises ``s_axi_bvalid``, and a read returns the register as it stands in the cycle after its address is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x50554343
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 (AXI)
     - bit 0 ``enable``, descriptors are accepted only while it is set. Bit 8 ``mute`` and bit 9 ``unmute`` issue their command once when written with 1 and read as 0. A write that sets both issues neither
   * - 0x008
     - ``STATUS``
     - RO, bit 3 W1C
     - see contents
     - bits 1:0 power state (0 muted, 1 unmuting, 2 unmuted, 3 muting), bit 2 synchronized ``pwr_ag_good``, bit 3 ``power_lost`` (sticky, cleared by writing 1, 0 after an AXI reset), bit 4 an unmute command is pending, bit 5 the core is in reset, bits 10:8 descriptors accepted and not yet dispatched (0 to 4). The bits other than bit 3 follow the core. After a core reset they read 0, except bit 2, which follows the pin, and bit 5, which is high during the reset
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x40 (AXI)
     - bits 7:0, detection threshold in sixteenths
   * - 0x010
     - ``NOISE_FLOOR``
     - RW
     - 0 (AXI)
     - noise floor per antenna and despread symbol
   * - 0x014
     - ``NOISE``
     - RO
     - 0 (core)
     - running noise estimate
   * - 0x100 + 8s
     - ``OFFSET_LO[s]``
     - RW
     - 0 (AXI)
     - slot s (0 to 19), cyclic-shift offsets of symbols 0 to 7, four bits each, symbol l at bits 4l+3 to 4l
   * - 0x104 + 8s
     - ``OFFSET_HI[s]``
     - RW
     - 0 (AXI)
     - slot s, offsets of symbols 8 to 13 at bits 4(l-8)+3 to 4(l-8)

``CONTROL.enable`` needs byte 0 of ``s_axi_wstrb``, the two commands byte 1, ``THRESHOLD`` and the clearing of ``STATUS.power_lost`` byte 0. An offset reads back as written, 12 to 15 included, and a job takes an offset of 12 to 15 minus 12. ``axi_aresetn`` resets the register file. It changes neither the power state, nor the clamps, nor the noise estimate, nor any accepted job, because those live in the core domain.

The AXI4-Lite slave takes a write's data only after its address, so a master that offers the data first waits with ``s_axi_wvalid`` high. The next write address is taken only after the previous write's response has been taken. A read may be in flight beside a write.

Power sequence
--------------

Slices 4 to 7 run on ``VDD_AG``, which the board regulator removes while the block is muted. After a core reset the block is muted, with the clamps on, the north clocks stopped, the north slices in reset and ``pwr_ag_req`` low. 16-antenna jobs run on slices 0 to 3 in every state. ``STATUS`` shows the power state.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Behaviour
     - Leaves to
   * - muted (0)
     - clamps on, north clocks stopped, north resets asserted, ``pwr_ag_req`` low. No 32-antenna job is dispatched
     - unmuting, when an unmute is pending, the synchronized ``pwr_ag_good`` has been seen low since the last core reset and the request register is low
   * - unmuting (1)
     - raises ``pwr_ag_req``, waits without a time limit for the synchronized ``pwr_ag_good``, runs the north clocks with the north resets asserted for 16 cycles, releases them and waits 16 cycles more
     - unmuted at the end, muting on a mute command, muted on a loss
   * - unmuted (2)
     - 32-antenna jobs are dispatched, the clamps are off and the north ports are open
     - muting on a mute command, muted on a loss
   * - muting (3)
     - dispatches no further 32-antenna job, lets every dispatched one end, then turns the clamps on, stops the north clocks, asserts the north resets and lowers ``pwr_ag_req``, and waits for the synchronized ``pwr_ag_good`` to be low
     - muted, on that low or on a loss

A command written to ``CONTROL`` on the ``axi_aclk`` edge that follows ``clk`` edge C is taken in the cycle after edge C+1, and the sequencer acts on it at edge C+2. The clock edges of each step at the pins of the block, counted from the edge on which the sequencer sees the synchronized ``pwr_ag_good`` high (unmute) or decides the way down (mute), are given in Integration notes, Power sequence.

To unmute, software writes ``CONTROL.unmute``. The command is pending (``STATUS`` bit 4) until the sequencer leaves the muted state. On the edge on which the unmute ends, the north ingest ports open and 32-antenna dispatch resumes, and the clamps open an edge later. The first 32-antenna job is the first one dispatched after that. Its dispatch also waits for the north slices' ``job_ready``, which reaches the descriptor queue through the clamps and three registers, so it follows the clamps' release.

To mute, software writes ``CONTROL.mute``. No 32-antenna job is dispatched from the edge on which the sequencer acts on the command, and the last 32-antenna job is the last one whose dispatch was decided in the cycle before that edge or earlier. 32-antenna descriptors still in the queue wait for the next unmute. A 32-antenna job counts as ended when the ranker loads its end-of-job word into its output register, and the sequencer decides the way down three edges after the last such load. The ranker loads a word only while its output register is empty, and that register empties only into the result port's data register, so a held result port delays the load once both hold a word. The mute does not wait for the end-of-job word to leave the block. With the port free, the last 32-antenna job's end-of-job word is offered on ``res_data`` four edges before ``pwr_ag_req`` falls. From that decision on the north ports are closed, and they take and drop the beats still granted to them (RE ingest). The mute completes when the synchronized ``pwr_ag_good`` is seen low, no earlier than the fourth edge after ``pwr_ag_req`` falls.

A fall of the synchronized ``pwr_ag_good`` while the sequencer holds ``pwr_ag_req`` high and has seen the supply good (unmuting after ``pwr_ag_good`` was seen high, unmuted, or muting) is a loss of ``VDD_AG``. While muting, a low that the sequencer sees on the edge on which it would decide the way down, or earlier, is a loss, and one seen after that edge is not a loss but the end of the mute. On the edge after the fall the block is muted and the clamp register is set, and the clamps, the north clocks and the north resets follow an edge later, with ``pwr_ag_req`` falling an edge after them. ``STATUS.power_lost`` is set. The 32-antenna jobs already dispatched, including one dispatched in the cycle of the loss, are finished by slices 0 to 3 with ``power_lost`` in their end-of-job word and without a noise update, and their north beats are taken and dropped (RE ingest). A pending unmute stays pending and acts once the synchronized ``pwr_ag_good`` has been seen low.

On a core reset the clamps turn on, the north clocks stop and ``pwr_ag_req`` falls, all on the first ``clk`` edge in reset. The north slices then keep their state, unclocked and clamped, and are reset during the next unmute.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the core domain: every job, the descriptor queue with its entries' error flags and offset rows, the dispatched jobs, the result queue, the noise estimate, slices 0 to 3 and the power sequencer (muted, no unmute pending)
   * - ``axi_aresetn``
     - 4 cycles of ``axi_aclk``
     - the register file and the AXI channels. A write or read in flight is dropped without a response

Both resets assert without a clock, and both clocks must run while they are asserted.

From the moment ``rst_n`` falls, ``re_ready``, ``desc_ready`` and ``res_valid`` are low and ``STATUS`` bit 5 is set. The register file keeps running, so it holds writes to ``CONTROL`` off on its clock edges. A ``CONTROL`` address or data whose ready was already high can still be taken on the first ``axi_aclk`` edge after ``rst_n`` falls, and none is taken after that edge until the register file sees the end of the reset. The core clears on the first ``clk`` edge in reset, the ingest lanes, their dispatch grants, the result port's data register (``res_data``) and the top's logic beside the north row on the second, and slices 0 to 3 by the third. The core leaves reset on the second ``clk`` edge after ``rst_n`` rises, and the ingest lanes and the result port's data register an edge later. ``desc_ready`` can rise on the third edge after ``rst_n`` rises, and ``re_ready`` only once a new job has been dispatched. The register file sees the end of the core reset on the second ``axi_aclk`` edge after ``rst_n`` rises, when bit 5 falls and writes to ``CONTROL`` are taken again. A core reset alone leaves the register file as it was, ``STATUS.power_lost`` included, and every other AXI transfer during it completes normally. A loss that the sequencer sees on the last ``clk`` edge before ``rst_n`` falls may leave ``STATUS.power_lost`` clear. A write to ``CONTROL`` whose address and data were both taken by that first ``axi_aclk`` edge still completes, but the core takes no command while it is in reset, so the block is muted after the reset either way.

From the moment ``axi_aresetn`` falls, the AXI ready and valid outputs are low. On the first ``axi_aclk`` edge in reset ``CONTROL``, ``STATUS.power_lost`` and the AXI channels take their reset values, and no command is issued. ``THRESHOLD``, ``NOISE_FLOOR`` and the offset table take theirs on the fourth ``axi_aclk`` edge in reset. The descriptor queue keeps running, and ``desc_ready`` falls through the clearing of ``CONTROL.enable``. It can still be high in the ``clk`` cycle in which the register file's first edge in reset falls, so a descriptor can be accepted on the ``clk`` edge that ends that cycle, and the queue counts it. Every descriptor accepted before or at an AXI reset copies ``THRESHOLD``, ``NOISE_FLOOR`` and its offset row as they stood before the reset. ``desc_ready`` then stays low until software sets ``CONTROL.enable`` again. The register file leaves reset on the second ``axi_aclk`` edge after ``axi_aresetn`` rises, and ``s_axi_arready`` rises an edge later. An AXI reset alone leaves every accepted job, queued or running, the power state, a pending unmute and the noise estimate as they were.

Where requests meet
-------------------

Edges are rising edges. An ``axi_aclk`` edge falls 0 to 100 ps after a ``clk`` edge, so a register written on an ``axi_aclk`` edge is seen by the core from the next ``clk`` edge on.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - descriptor offered while four accepted descriptors wait for dispatch
     - ``desc_ready`` stays low and the descriptor waits
   * - descriptor offered while ``CONTROL.enable`` is clear or ``rst_n`` is asserted
     - ``desc_ready`` is low and the descriptor waits
   * - write clearing ``CONTROL.enable`` while a descriptor is offered
     - ``desc_ready`` falls on the ``clk`` edge one cycle before the ``axi_aclk`` edge of the write, so that ``clk`` edge is the last on which a descriptor can be accepted. A write setting the bit raises ``desc_ready`` on the ``clk`` edge after the ``axi_aclk`` edge of the write
   * - write to ``THRESHOLD``, ``NOISE_FLOOR`` or the offset table as a descriptor is accepted
     - the job takes the registers as they stood at its accepting ``clk`` edge, so a write on the ``axi_aclk`` edge that follows that ``clk`` edge acts only on later descriptors. The offset row is read two cycles after the accept, and a table write landing in between is undone in the job's copy
   * - ``axi_aresetn`` asserted while a descriptor is offered or just after one is accepted
     - a descriptor offered up to the ``clk`` edge after the register file's first edge in reset can be accepted, and the queue counts the same descriptors as the source. Each runs with the register values from before the reset (Resets)
   * - ``axi_aresetn`` asserted just after a command is written to ``CONTROL``
     - a command written on the ``axi_aclk`` edge that follows ``clk`` edge C acts if ``axi_aresetn`` falls after ``clk`` edge C+1. If the reset falls between that ``axi_aclk`` edge and C+1, the command either acts or is dropped
   * - AXI write and read in flight together, at any addresses
     - a read whose address is taken before the edge that raises ``s_axi_bvalid`` returns the value before the write, and one taken on that edge or later returns the written value. The write's effect waits a cycle when it meets the cycle in which a read takes its value
   * - write data offered before its address
     - the data waits with ``s_axi_wvalid`` high until the address has been taken
   * - second write address while a write is in flight
     - it waits until the first write's response has been taken
   * - write to ``CONTROL`` while the core is in reset
     - its address, or its data if the address was taken by the first ``axi_aclk`` edge after ``rst_n`` falls, waits until the register file sees the end of the reset. A write whose address and data were both taken by that edge completes, its ``enable`` bit is written, and a command in it is not acted on if it lands while the core is in reset
   * - ``mute`` and ``unmute`` written together
     - neither command is issued. ``enable`` is written
   * - loss of ``VDD_AG`` and a write clearing ``STATUS.power_lost``
     - a loss seen on the ``axi_aclk`` edge of the write leaves the bit set. A loss seen on an earlier edge is cleared by the write
   * - mute command while 32-antenna jobs are dispatched or queued
     - the dispatched ones run in full, and the mute completes after the last one has ended. Queued ones wait for the next unmute, and the queue behind them waits too
   * - 32-antenna job whose dispatch is decided in the cycle before the sequencer acts on a mute command
     - the job runs on all eight slices, and the mute completes after its end-of-job word. Seen from the ports, a 32-antenna descriptor accepted around a mute command either runs in full before the mute completes or waits for the next unmute, and either order is allowed
   * - mute command while unmuting
     - acted on at once, up to the cycle in which the unmute ends, and the clamps stay on. The block turns to muting and completes the mute on a low of the synchronized ``pwr_ag_good``. No 32-antenna job can have been dispatched
   * - mute command while muting or muted
     - no effect on the power state. It cancels a pending unmute, also in the cycle in which the sequencer would leave muted for that unmute, which then does not start
   * - unmute command while muting
     - it is pending (``STATUS`` bit 4) and acts when the mute completes. A later mute command cancels it
   * - unmute command while unmuting or unmuted
     - ignored, also in the cycle in which the sequencer leaves muted for an earlier unmute
   * - unmute command after a core reset while ``pwr_ag_good`` is still high
     - it is pending until the synchronized ``pwr_ag_good`` has been seen low
   * - unmute command while muted after a loss
     - it acts once the synchronized ``pwr_ag_good`` has been seen low, which a loss implies, so ``pwr_ag_req`` may be low for a single cycle
   * - loss of ``VDD_AG`` in the cycle of a 32-antenna job's dispatch decision
     - the job counts as in the slices. It is finished by slices 0 to 3 with ``power_lost`` set, and the north ports take and drop its beats. Seen from the ports, a 32-antenna descriptor accepted shortly before a loss either finishes with ``power_lost`` or waits for the next unmute and runs in full, and its end-of-job word tells which
   * - loss of ``VDD_AG`` and a mute command in the same cycle
     - the loss is taken and the block is muted. The mute command has no further effect
   * - loss of ``VDD_AG`` while unmuting, after ``pwr_ag_good`` was seen high
     - the block is muted and ``STATUS.power_lost`` is set. No job is affected
   * - 32-antenna descriptor at the head of the queue while muted, muting or unmuting
     - it waits, and the queue behind it waits, until an unmute completes
   * - job dispatched while its ports still hold beats of an earlier job
     - each port takes its beats in job order, and the new grant adds to the beats that the port still holds
   * - result port held off
     - ``res_valid`` stays high with the word on ``res_data``. The block stops as described in Results, and nothing is lost
   * - next job ready while the previous job's noise update is still being computed
     - the previous job's end-of-job word waits for its update, and the next job's threshold is formed after that word, so every job uses the updates of all earlier jobs

Slice ports
-----------

``pucch_slice`` registers every input port, ``rst_n`` included, and drives every output from a register. Every valid and ready output is reset, and no SRAM output reaches a port without its read-valid.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock, through a clock gate in the top for slices 4 to 7
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register of the top
   * - ``re_data[31:0]``, ``re_valid``, ``re_ready``
     - in, in, out
     - RE beats, as at the top port
   * - ``job_data[66:0]``, ``job_valid``, ``job_ready``
     - in, in, out
     - job dispatch. ``job_ready`` is high while a residual buffer is free, and every other cycle while only one is free
   * - ``stat_data[103:0]``, ``stat_valid``, ``stat_ready``
     - out, out, in
     - candidate statistics
   * - ``cmd_data[51:0]``, ``cmd_valid``
     - in, in
     - cancellation command. The slice takes it only while it waits for one, and the top sends one command a pass to each slice of the job after every slice's last statistic, so the port needs no ready
   * - ``scan_en``, ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, in, out
     - scan. ``scan_out`` is tied low in the RTL and stitched in the layout

A slice takes the beats of an accepted job also while it processes the previous one. A job's statistics follow its last beat and the previous job's ``done`` command, a ``skip`` job sends none, and a command may come in any cycle after the pass's last statistic.

``job_data`` holds the cyclic-shift offset of job symbol j (0 to 13) at bits 4j+3 to 4j, taken from the slot's row at ``first_symbol + j`` and reduced below 12 (zero past the last symbol and for a descriptor error), the symbol count at bits 59:56 (clamped to 1 to 14), the format at bit 60, the base sequence at bits 65:61 and ``skip`` at bit 66, which marks a descriptor error whose beats the slice takes and drops.

``stat_data`` holds the statistic E (unsigned) at bits 31:0, the coherent metric M at bits 63:32 (real) and 95:64 (imaginary, both signed), the candidate index at bits 102:96, and ``last`` at bit 103, set on the pass's last statistic.

``cmd_data`` holds ``done`` at bit 0 (the job ends, no cancellation) and the user count U (0 to 4) at bits 3:1. For user u (0 to 3), bits 12u+10 to 12u+4 hold the candidate index and bits 12u+15 to 12u+11 the data phase in 24ths of a turn (0 to 23). The top sends the phase 0 for format 0 and, for format 1, 3, 21, 9 and 15 for the bits b0 b1 of 00, 01, 10 and 11.
