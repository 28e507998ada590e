Banian-MSD interface
====================

This is what is seen at the ports and registers of ``banian_msd``, written so that a testbench can be
built from it alone. The arithmetic that turns channels and received vectors into LLRs is in the
Banian-MSD specification (section Arithmetic) and in the NumPy model, which the LLRs must match bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - CSR reset, low active
   * - ``csr_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle that begins with a rising edge of the modem's 500 MHz clock
   * - ``chest_tdata``, ``chest_tuser``, ``chest_tlast``, ``chest_tvalid``
     - in
     - 96, 5, 1, 1
     - ``clk``
     - channel estimates
   * - ``chest_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``rxv_tdata``, ``rxv_tuser``, ``rxv_tlast``, ``rxv_tvalid``
     - in
     - 96, 5, 1, 1
     - ``clk``
     - received vectors
   * - ``rxv_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``llr_tdata``, ``llr_tuser``, ``llr_tlast``, ``llr_tvalid``
     - out
     - 288, 5, 1, 1
     - ``clk``
     - LLRs
   * - ``llr_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     - address 8, data 32
     - ``csr_clk``
     - AXI4-Lite slave; the address, write and read channels carry no PROT signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains; ``scan_out`` is 0 in functional mode

``csr_clk`` is ``clk`` divided by two inside the block, rising on the core edges that start a cycle in
which ``csr_phase`` is high. The modem drives ``csr_phase`` from the same divider as its 500 MHz clock,
so the AXI4-Lite signals change and are sampled on those edges.

Stream framing
--------------

Every stream is AXI4-Stream: a beat moves on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are
both high. A 96-bit beat holds four complex samples, sample i with I at [24i+11:24i] and Q at
[24i+23:24i+12], each S(12, 9). ``tuser[0]`` marks a first beat and ``tuser[4:1]`` carries a 4-bit tag.

.. list-table::
   :header-rows: 1

   * - stream
     - beat
     - ``tuser[0]``
     - ``tuser[4:1]``
     - ``tlast``
   * - chest
     - column j of H of tone t, beat 4t + j; 3,984 beats a channel
     - first beat of a channel
     - channel tag, read from the channel's first beat only; ignored on other beats
     - last beat of a channel
   * - rxv
     - received vector of one tone; tones 0 to 995 of each OFDM symbol, symbols back to back
     - first beat of a packet
     - packet tag, on every beat
     - last beat of a packet
   * - llr
     - LLRs of one accepted rxv beat, in the order accepted
     - copied from the rxv beat
     - copied from the rxv beat
     - copied from the rxv beat

A packet's tag names the channel it is detected with. LLR k of stream s sits at ``llr_tdata[72s+6k+5 :
72s+6k]`` as a 6-bit two's complement value in [-31, 31]; the first LLRs of a stream are its I bits, most
significant first, then its Q bits, and the LLRs past the constellation's bit count are 0. A positive LLR
favours a 0 bit. The block holds up to six LLR beats. After ``llr_tready`` has been low, the queued beats leave at
most one every two cycles, and a tone's credit is free again on the edge after its beat leaves.

Tag order
~~~~~~~~~

Tags count modulo 16. A tag P is newer than a tag C when (P - C) mod 16 lies in 1 to 7, and older when it
lies in 8 to 15.

Channels
~~~~~~~~

The block holds one channel at a time, EMPTY, LOADING or READY, and marks a channel failed when its
framing breaks. Accepted chest beats are used or dropped as follows.

.. list-table::
   :header-rows: 1

   * - state
     - beat
     - outcome
   * - EMPTY
     - first beat
     - accepted; the channel starts with the beat's tag and becomes LOADING (READY and failed, with
       ``STATUS.CHANNEL_SHORT``, if the beat also carries ``tlast``)
   * - EMPTY
     - other beat
     - accepted and dropped, counted in ``DROPS``
   * - LOADING
     - other beat, count below 3,984
     - accepted as the next column
   * - LOADING
     - ``tlast`` before the 3,984th beat
     - accepted; the channel is READY and failed (``STATUS.CHANNEL_SHORT``)
   * - LOADING
     - 3,984th beat without ``tlast``
     - accepted; the channel is READY (``STATUS.CHANNEL_NO_TLAST``), and later beats are dropped until a
       first beat
   * - LOADING
     - first beat
     - not accepted; the held channel becomes READY and failed (``STATUS.CHANNEL_ABORTED``), and the beat
       waits as below
   * - READY
     - other beat
     - accepted and dropped, counted in ``DROPS``
   * - READY
     - first beat
     - waits (``chest_tready`` low) until the held channel is released, then starts a new channel

The held channel is released once its packet has ended (below), even while it is still loading. The
block then holds no channel, drops the rest of a released channel's beats as beats with no channel, and
accepts the next first beat. Whenever the held channel changes, the tones of earlier channels still in
the QR engine are dropped. A channel must not reuse the tag of the channel released just before it,
because a first beat of its packet that arrives before the channel starts would be dropped as
``RXV_STALE`` (its tag equals the last released one), and the rest of the packet with it. While a channel
is held, ``chest_tready`` rises only in the cycle after a beat is first offered, so beats are taken at
most every second cycle, twice the rate that the QR engine needs. The QR engine takes one tone every 16 cycles, so a channel takes about
16,000 cycles to load however fast its beats are offered, and ``chest_tready`` falls for that reason too.

Packets
~~~~~~~

A packet runs on the held channel with the same tag. It has not started, is running or has ended. An rxv
beat with tag P meets the held channel's tag C like this.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - no channel held, P newer than the last released channel's tag (or none released since reset)
     - waits
   * - no channel held, P equal to or older than the last released tag
     - accepted and dropped (``STATUS.RXV_STALE``)
   * - P older than C
     - accepted and dropped (``STATUS.RXV_STALE``)
   * - P newer than C
     - the held packet ends (``STATUS.PACKET_NO_TLAST`` if it was running), and the beat waits for its own
       channel
   * - P = C, channel failed
     - accepted and dropped (``STATUS.RXV_FAILED``); a beat with ``tlast`` ends the packet
   * - P = C, packet ended
     - accepted and dropped (``STATUS.RXV_STALE``)
   * - P = C, not started, not a first beat
     - accepted and dropped (``STATUS.RXV_STALE``)
   * - P = C, not started, first beat
     - waits until settings are armed for tag C, then is accepted as tone 0 (below); the packet runs on
       those settings
   * - P = C, running
     - waits until its tone is written, then is accepted as the next tone (below)

Tones run 0 to 995 and wrap at each new OFDM symbol. A beat of a running packet is accepted in the issue
cycle of an 8-cycle frame, when its tone has been written by the QR engine for the held channel and the
LLR output has room for its result, so beats are at least 8 cycles apart, and detection can follow the
QR engine through the first symbol. A first beat inside a running packet is taken as an ordinary beat and
sets ``STATUS.RXV_FIRST``. The frame starts in the first cycle after the core reset ends, so the issue
cycles are cycles 3, 11, 19 and so on from then. Each rxv beat is judged in the cycle before an issue
cycle, on the channel, packet, ``ARM``, written tones and free credits of that cycle; it is taken or dropped
in the issue cycle, and a newer tag ends the held packet in the cycle in which it is judged. Once a packet
has ended, later beats of its tag are dropped as ``RXV_STALE``. A beat with ``tlast`` that is taken as a
tone ends its packet, and so does a failed channel's beat with ``tlast``, which is dropped. The ``tlast``
of a beat dropped as ``RXV_STALE`` ends nothing (for example a beat other than a first beat while its
packet has not started). Each accepted beat that is not dropped gives exactly one LLR beat. A dropped beat
gives none and is counted in ``DROPS``.

Armed settings
~~~~~~~~~~~~~~

Software writes ``SETTINGS`` and ``LLR_SCALE`` while ``ARM`` reads 0, then writes 1 to ``ARM``. The
first beat of the packet with the armed tag latches the settings for the whole packet and clears ``ARM``.
The block also clears ``ARM`` when the packet with the armed tag ends before it starts (by a newer tag,
or by the ``tlast`` or a newer tag that ends a failed channel's packet), and when a first beat is waiting whose tag is newer than the armed tag
(``STATUS.ARM_DISCARDED`` in both cases). Software may clear ``ARM`` itself by writing 0. While ``ARM``
is 1, writes to ``SETTINGS`` and ``LLR_SCALE`` are ignored and answered with SLVERR
(``STATUS.SETTINGS_LOCKED``), so a packet never starts on half-written settings.

Registers
---------

Registers are 32 bits wide at word addresses. An address that is not word-aligned, or not in the table,
is answered with SLVERR; a read of it returns 0 and a write changes nothing. Bytes whose ``wstrb`` bit is
0 are not written, and bits that the table does not list read 0. A write to ``ID``, ``CHANNEL`` or
``PACKET`` changes nothing and is answered with OKAY. While ``ARM`` is 1, every write to ``SETTINGS`` or
``LLR_SCALE`` is refused, whatever its strobes; otherwise the constellation check applies only when byte
0 of ``SETTINGS`` is written. A write to ``ARM`` acts only when ``wstrb[0]`` is 1, and a write of 1 to a
set ``ARM`` sends nothing to the core. ``STATUS`` bits 7 to 0 clear only with ``wstrb[0]`` and bits 9 and
8 only with ``wstrb[1]``. A write to ``STATUS``, ``DROPS`` or ``ARM`` takes effect in the core cycle that
begins with the ``csr_clk`` edge on which ``bvalid`` rises, and a read accepted after that edge sees it.
While no channel is held, ``CHANNEL`` reads state 0, failed 0 and tones 0 with the tag of the last
released channel and packet 2 (ended), or 0 after the core reset. ``PACKET`` keeps the last packet's
settings after it ends. Both follow the core reset, not the CSR reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D534430
     - constant
   * - 0x04
     - ``SETTINGS``
     - RW
     - 0
     - [2:0] constellation (0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM, 5 1024-QAM, 6 4096-QAM; a
       write of 7 is answered with SLVERR and ignored), [7:4] tag
   * - 0x08
     - ``LLR_SCALE``
     - RW
     - 0x00000100
     - [15:0] LLR scale, U(16, 8)
   * - 0x0C
     - ``ARM``
     - RW
     - 0
     - [0] armed
   * - 0x10
     - ``STATUS``
     - W1C
     - 0
     - sticky flags, below
   * - 0x14
     - ``DROPS``
     - RO, write clears
     - 0
     - [15:0] chest beats dropped, [31:16] rxv beats dropped; each saturates at 65,535; any write, whatever
       its strobes, clears both
   * - 0x18
     - ``CHANNEL``
     - RO
     - 0
     - [1:0] state (0 EMPTY, 1 LOADING, 2 READY), [2] failed, [7:4] tag, [17:8] tones written, [19:18]
       packet (0 not started, 1 running, 2 ended); 0x00080030 once tag 3's channel is released, however
       its packet ended
   * - 0x1C
     - ``PACKET``
     - RO
     - 0
     - settings latched by the running packet: [2:0] constellation, [7:4] tag, [31:16] LLR scale

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``CHEST_DROP``
     - a chest beat is dropped
   * - 1
     - ``CHANNEL_SHORT``
     - a channel ends on ``tlast`` before its 3,984th beat
   * - 2
     - ``CHANNEL_NO_TLAST``
     - a channel's 3,984th beat has no ``tlast``
   * - 3
     - ``CHANNEL_ABORTED``
     - a first beat arrives while a channel is loading
   * - 4
     - ``RXV_STALE``
     - an rxv beat is dropped for an old tag, an ended packet or a packet that has not started
   * - 5
     - ``PACKET_NO_TLAST``
     - a running packet is ended by a newer tag
   * - 6
     - ``RXV_FAILED``
     - an rxv beat of a failed channel's packet is dropped
   * - 7
     - ``SETTINGS_LOCKED``
     - a write to ``SETTINGS`` or ``LLR_SCALE`` arrives while ``ARM`` is 1
   * - 8
     - ``ARM_DISCARDED``
     - the block clears ``ARM`` without starting its packet
   * - 9
     - ``RXV_FIRST``
     - a first beat inside a running packet is detected

The flags and counters sit on the core side of the block, so an event that lasts one core cycle is never
lost between ``csr_clk`` edges. A flag is set by its event and cleared by writing 1 to it.

AXI4-Lite
~~~~~~~~~

The slave holds one write address, one write data and one read address at a time. ``awready`` and
``wready`` are high while their holding register is empty, so AW and W may come in either order or
together. The write takes place on the ``csr_clk`` edge after both are held, and ``bvalid`` rises with
it; the holding registers empty when B is accepted. ``arready`` is high while no read is held; the data
is taken on the edge that accepts AR and ``rvalid`` rises with it. Responses are OKAY (0) or SLVERR (2).
``bresp``, ``rresp`` and ``rdata``, like ``llr_tdata``, ``llr_tuser`` and ``llr_tlast``, are meaningful
only while their valid is high.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - read and write of one register
     - the read returns the value before the write
   * - ``STATUS`` write of 1 and the flag's event
     - the flag stays set
   * - ``DROPS`` write and a drop
     - the counter reads 1 afterwards
   * - block clears ``ARM`` and software writes 0 or 1 to ``ARM``
     - ``ARM`` ends 0; a software write of 1 to a set ``ARM`` has no effect
   * - write to ``SETTINGS`` or ``LLR_SCALE`` and the block clears ``ARM``
     - the write is judged against ``ARM`` before the cycle: ignored, SLVERR
   * - memory read and write slots
     - never meet: reads use frame cycles 0 and 1, writes 4 and 5; a tone is read only in a frame after
       the one that wrote it
   * - rxv beat for a tone and the QR engine's write of that tone
     - the beat waits for the next frame

A chest beat's drop, ``CHANNEL_SHORT`` and ``CHANNEL_NO_TLAST`` fall in the cycle after its handshake, a new
channel is held from the cycle after that, and ``CHANNEL_ABORTED`` falls in the first cycle in which a first
beat is offered while the channel loads. ``RXV_STALE``, ``RXV_FAILED``, ``RXV_FIRST``, an rxv drop and
``ARM_DISCARDED`` by a failed channel's ``tlast`` fall in the issue cycle, and ``PACKET_NO_TLAST`` and
``ARM_DISCARDED`` by a newer or waiting beat in the cycle before it.

Resets
------

``rst_n`` resets the core and ``csr_rst_n`` the CSRs. Each is asserted asynchronously and released
through its own synchronizer, and the block leaves reset on the third rising edge of its clock after the
port rises (``csr_clk`` edges for the CSR reset). Ready outputs stay low until then. In test mode the
synchronizers are bypassed, and each domain leaves reset on the first edge of its clock after the port
rises.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - afterwards
   * - core alone
     - ``chest_tready``, ``rxv_tready`` and ``llr_tvalid`` low from the moment ``rst_n`` falls; every
       tone in flight and every LLR beat not yet sent are dropped
     - no channel held; CSR values, ``ARM``, ``STATUS`` and ``DROPS`` kept; chest beats are dropped until a
       first beat
   * - CSR alone
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low from the moment ``csr_rst_n``
       falls; a transfer in progress is dropped
     - registers at their reset values, ``ARM`` 0; a running packet keeps its latched settings, and a
       first beat waiting for settings keeps waiting

The core runs to the end of the cycle in which ``rst_n`` falls, and the events of that cycle take effect
in ``STATUS``, ``DROPS`` and ``ARM``. A chest or rxv beat offered in that cycle while its ready was high is
refused at the port, but the block takes it all the same, so a drop, a flag or the taking of ``ARM``
that the beat causes is kept as for a taken beat.

In the first cycle after the core reset ends, ``chest_tready`` is high and a first chest beat offered
then is accepted and starts a channel; ``rxv_tready`` stays low until a channel is held; ``llr_tvalid`` is
low. In the first ``csr_clk`` cycle after the CSR reset ends, ``awready``, ``wready`` and ``arready`` are
high, and a read or write offered then is carried out as usual.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are 1 and ``clk`` runs at 200 MHz. Every clock gate is then
open and the reset synchronizers are bypassed. The core and the CSRs must both be reset after shift.
