Banian-MSD specification
========================

Banian-MSD is the symbol detector of one 80 MHz segment of a 4x4 Wi-Fi 7 receiver. For every tone it
decomposes the channel once per packet with a sorted QR, keeps Q, R, the reciprocal diagonals and the
detection order in eight SRAMs, and then detects every data symbol of that tone with a list of candidate
branches and max-log LLRs. It is one flat block, ``banian_msd``, hardened on ASAP7 and closed at 1.0 GHz at
SS, 0.63 V, 100 C. The detection scheme is the sorted-QR detection with an ML test over a candidate list
(Jung, "Design and Implementation of Efficient Symbol Detector for MIMO Spatial Multiplexing Systems",
Sections III and IV), extended here with max-log LLRs over the candidate list.

The ports, registers and the behaviour seen at them are in the Banian-MSD interface. This document covers the arithmetic, the units, memory, clocking and floorplan.
The NumPy model in ``model/`` is the executable form of the arithmetic below, and the RTL must be
bit-exact to it.

Data flow
---------

Channel estimates enter on ``chest_*``, four beats a tone (column j of H in beat j). ``chest_in`` frames
them into channels and hands one 4x4 matrix a tone to the QR engine, which returns Q, R, the reciprocal
diagonals and the order of each tone. The tone store writes them to the SRAMs as two 312-bit words.

Received vectors enter on ``rxv_*``, one beat a tone. The tone store reads the tone's two words in the
first slots of an 8-cycle frame, the beat is accepted in the frame's issue cycle, and the detector rotates
the vector, scales it by the constellation's 1/K, forms the candidate list for the first-detected layer,
runs one branch a candidate through the remaining layers, and the select unit turns the branch distances
into LLRs in stream order. ``llr_out`` sends them on ``llr_*``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - rate
   * - CSRs, AXI4-Lite slave
     - ``msd_csr``
     - 500 MHz (``csr_clk``)
   * - channel framing
     - ``msd_chest_in``
     - 4 beats per 16 cycles
   * - sorted QR
     - ``msd_qr_engine``
     - 1 tone per 16 cycles
   * - SRAMs, port schedule, scoreboard
     - ``msd_tone_store``
     - 2 reads and up to 2 writes per 8 cycles
   * - packets, tags, armed settings
     - ``msd_packet_ctrl``
     - 1 beat per 8 cycles
   * - rotation, 1/K, candidates, branches, select
     - ``msd_detector``
     - 1 tone per 8 cycles
   * - output FIFO and credits
     - ``msd_llr_out``
     - 1 tone per 8 cycles

Arithmetic
----------

Notation
~~~~~~~~

Every value is a two's complement integer ("raw") with a stated number of fraction bits. Products and
sums are exact; a value is rounded or saturated only where this section says so.

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s > 0 (round half up, so -2.5 becomes -2), and x for
  s = 0.
- ``sat(x, w)`` clamps x to [-2^(w-1), 2^(w-1)-1]; ``usat(x, w)`` clamps to [0, 2^w-1].
- A complex product is formed exactly, and each of its two components is rounded once.
- S(w, f) is a signed w-bit value with f fraction bits, U(w, f) an unsigned one.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - note
   * - channel estimate h, received x
     - S(12, 9)
     - range [-4, 4)
   * - QR working column v
     - S(15, 11)
     - H shifted left by 2, then updated by projection
   * - QR projection r_kj before storage
     - S(17, 11)
     -
   * - column norm n
     - U(28, 18)
     - exact sum of squares
   * - Q entry
     - S(11, 10)
     - stored
   * - R entry (diagonal and off-diagonal)
     - S(12, 8)
     - stored; the diagonal is never negative
   * - reciprocal diagonal
     - U(12, 8)
     - stored; 4095 when the norm is zero
   * - rotated vector y
     - S(14, 9)
     -
   * - 1/K
     - U(16, 10)
     - seven-entry table
   * - normalized vector u
     - S(20, 8)
     -
   * - branch residual z, error e
     - exact, frac 8
     - at most 22 bits
   * - rounded error e'
     - S(12, 4)
     -
   * - distance D
     - U(16, 4)
     -
   * - LLR scale
     - U(16, 8)
     - CSR
   * - LLR
     - S(6, 0)
     - clipped to [-31, 31]

Sorted QR
~~~~~~~~~

The engine runs the sorted modified Gram-Schmidt of the reference (Section III, Table 1). Columns keep
their original index j = 0..3; the set of remaining columns starts as {0, 1, 2, 3}, and V starts as 4H.
The projections keep two more fraction bits than the stored R and Q. With V and r_kj at the stored
precision, the columns of Q drifted from orthogonal by up to 0.005, which moved noiseless 4096-QAM slices by
a level on one channel in five whose smallest R[k][k] lay below 0.75.
For layer k = 0, 1, 2, 3:

1. ``n_j = rnd(sum_i (Re v_ij)^2 + (Im v_ij)^2, 4)`` for every remaining j.
2. ``p = argmin n_j`` over the remaining columns, the lowest j on a tie. ``order[k] = p``, and p leaves
   the set.
3. The reciprocal square root of ``n_p`` gives ``yq`` and the shift ``z`` (below).
4. ``q_ik = sat(rnd(v_ip * yq, 19 - z), 11)`` for each component of each row i.
5. ``R[k][k] = sat(rnd(m16 * yq, 16 + z), 12)`` and ``rinv_k = usat(rnd(yq, 10 - z), 12)`` for z <= 10,
   ``usat(yq * 2^(z-10), 12)`` for z > 10. m16 is defined below.
6. For every remaining j, in rising order:

   - ``r_kj = q_k^H v_j``: ``Re = sum_i (Re q_ik Re v_ij + Im q_ik Im v_ij)`` and
     ``Im = sum_i (Re q_ik Im v_ij - Im q_ik Re v_ij)``, each ``sat(rnd(., 10), 17)``.
   - ``v_ij = sat(v_ij - rnd(r_kj * q_ik, 10), 15)`` for every row i, with this ``r_kj``.
   - The stored entry is ``sat(rnd(r_kj, 3), 12)`` for each component.

When ``n_p`` is zero, Q column k is zero, ``R[k][k]`` is 0, ``rinv_k`` is 4095 and the projections give
zero. The stored R is in sorted order: ``R[k][m] = r_{k,order[m]}`` for m > k.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For ``n >= 1``:

1. z is the largest integer in 0..13 with ``n * 4^z < 2^28``, and ``n' = n * 4^z``, so n' lies in
   [2^26, 2^28).
2. The seed index is ``32 + n'[26:22]`` when ``n'[27]`` is 1, else ``n'[25:21]``.
3. ``g = SEED[index]``, U(12, 12). Entry i < 32 covers m = n'/2^26 in [1 + i/32, 1 + (i+1)/32), entry
   32 + i covers [2 + i/16, 2 + (i+1)/16), and the entry is ``min(floor(4096 / sqrt(m_mid) + 0.5), 4095)``
   with m_mid the middle of its interval.
4. ``m16 = rnd(n', 12)``, which lies in [2^14, 2^16] and needs 17 bits, ``a16 = rnd(g * g, 8)``,
   ``b = rnd(m16 * a16, 16)``, ``c = 3 * 2^14 - b``.
5. One Newton step: ``yq = usat(rnd(g * c, 13), 15)``, U(15, 14), close to ``1/sqrt(m)``.

Then ``1/sqrt(n)`` in the units of H is ``yq * 2^(z - 27)``, which is where the shifts of steps 4 and 5 of
the QR come from.

Detection
~~~~~~~~~

The constellation is set per packet (``const`` 0 to 6: BPSK, QPSK, 16-, 64-, 256-, 1024- and 4096-QAM).
With nb bits a symbol (1, 2, 4, ..., 12), a QAM dimension has ``L = 2^(nb/2)`` levels, the odd integers
from -(L-1) to L-1. BPSK has L = 2 on I and the single level 0 on Q.

1. Rotation: ``y_k = sum_i conj(q_ik) x_i``, each component ``sat(rnd(., 10), 14)``.
2. 1/K: ``u_k = sat(rnd(y_k * INVK[const], 11), 20)`` with INVK = 1024, 1448, 3238, 6636, 13351, 26742,
   53503 (``floor(1024 sqrt(E) + 0.5)`` for the mean energies E = 1, 2, 10, 42, 170, 682, 2730). A noiseless
   u is then R times odd integers.
3. Slicing: for a component s with frac 16, ``a = 2 * floor(s / 2^17) + 1``, clamped to [-(L-1), L-1]. The
   Q component of BPSK is always 0.
4. Candidates, layer 3: ``s = u_3 * rinv_3`` (frac 16), a per component as in 3, and a direction per
   component: +1 when ``s >= a * 2^16``, else -1; -1 when a = L-1, +1 when a = -(L-1). Branch b takes
   ``a + 2 (dI_b dirI, dQ_b dirQ)`` with the offsets (dI, dQ) = (0,0), (1,0), (0,1), (1,1), (-1,0), (0,-1),
   (-1,1), (1,-1) for b = 0..7. A branch whose point lies outside the constellation (for BPSK, any dQ other
   than 0) is invalid, and its datapath values are unspecified. For BPSK the Q direction is unused. With
   four branches the list is the 2x2 cell of points around s, so every branch is
   valid from 16-QAM up, two are valid for BPSK, and four for QPSK.
5. Layers k = 2, 1, 0 in each branch: ``z_k = u_k - sum_{m>k} R[k][m] c_m`` (exact, frac 8),
   ``s = z_k * rinv_k`` (frac 16), and ``c_k`` is its slice.
6. Distance: ``e_k = z_k - R[k][k] c_k`` with ``z_3 = u_3``, ``e'_k = sat(rnd(e_k, 4), 12)`` per component,
   ``D = usat(rnd(sum_k (Re e'_k)^2 + (Im e'_k)^2, 4), 16)``.
7. Bits: a level a of a dimension with L levels has index ``j = (a + L - 1) / 2`` and Gray code
   ``g = j xor (j >> 1)``. With ``h = nb / 2`` bits a dimension, LLR t < h of a stream is bit h-1-t of the
   I code and LLR h + t is bit h-1-t of the Q code, so the first LLR is the most significant I bit.
   BPSK has one LLR, whose bit is ``(a_I + 1) / 2``.
8. LLRs: sorted layer k carries stream ``order[k]``. For each stream and each of its nb bits, D0 and D1 are
   the least D over the valid branches whose bit is 0 and 1. ``LLR = clamp(rnd((D1 - D0) * scale, 12),
   -31, 31)``. A positive LLR favours 0. Where no valid branch has a 1 the LLR is +31, and where none has a
   0 it is -31. LLRs t >= nb are 0.

Noiseless tones detect exactly for every constellation on channels whose smallest R[k][k] is at least
1.0 and whose samples do not clip (the model's tests). A tie between branches changes no LLR, because an LLR depends only on the distances, so the model and the
RTL need no tie rule in the select unit. A zero or very small norm gives a saturated reciprocal, and the
slices then clamp to the constellation's edge.

Memory
------

The eight ``fakeram7_2048x39`` macros act as one 2,048 x 312 single-port memory with a common address.
Tone t uses words 2t and 2t+1, so 996 tones use 1,992 words. A tone holds 600 bits: Q as 32 fields of 11
bits, R and the reciprocals as 20 fields of 12 bits, and the order as four 2-bit indices.

Each macro holds a 78-bit slice of a tone: its bits [38:0] at address 2t and [77:39] at address 2t+1. A
field may straddle the two words of one macro, never two macros. Word w of a tone is the concatenation of
the eight macros' words, macro m at bits [39m+38 : 39m].

Q field f (0 to 31) is entry ``e = f / 2 = 4k + i`` (sorted column k, row i), I for even f and Q for odd
f. R field g (0 to 19) is ``R[k][k]`` for g = k < 4; the off-diagonal pair p, in the order (0,1), (0,2),
(0,3), (1,2), (1,3), (2,3), as I in g = 4 + 2p and Q in g = 5 + 2p; and ``rinv_k`` in g = 16 + k.

.. list-table:: Bit map of one tone
   :header-rows: 1

   * - macro
     - slice bits
     - contents
   * - 0 to 3
     - [11h+10 : 11h], h = 0..6
     - Q field 7m + h; bit 77 is 0
   * - 4
     - [11h+10 : 11h], h = 0..3
     - Q fields 28 to 31
   * - 4
     - [55:44], [67:56]
     - R fields 0 and 1
   * - 4
     - [75:68]
     - order[k] at [69+2k : 68+2k]; bits 77 and 76 are 0
   * - 5 to 7
     - [12h+11 : 12h], h = 0..5
     - R field 2 + 6(m-5) + h; bits 77 to 72 are 0

The rotation reads macros 0 to 4, and the branches read macros 4 to 7.

Port schedule
~~~~~~~~~~~~~

The memory runs a fixed 8-cycle frame counted by a free-running 3-bit counter f.

.. list-table::
   :header-rows: 1

   * - f
     - memory
     - tone store
   * - 0
     - read word 2t of the next tone t
     -
   * - 1
     - read word 2t+1
     - read data of word 2t valid, captured into a staging register
   * - 2
     -
     - read data of word 2t+1 valid; both words captured into the context register
   * - 3
     -
     - issue cycle: an rxv beat of tone t may be accepted
   * - 4
     - write word 2t' of a finished tone t'
     -
   * - 5
     - write word 2t'+1
     -
   * - 6, 7
     - idle
     -

A read of tone t is issued only when the scoreboard shows tone t written for the held channel. The
macros' read data is valid only in the cycle after a read, since the kit's model drives X otherwise. The
context register holds the tone's fields from f = 3 until the next frame's capture at f = 2, which covers
the issue cycle and the seven cycles after it. The QR engine's results wait in a two-tone buffer, which
drains at one tone per 8 cycles while it fills at one per 16. When the held channel changes (a channel
starts or is released), the QR engine drops every tone in its slots and the tone store empties its buffer
and scoreboard, so the store takes only the held channel's results. A tag cannot tell them apart, since
several channels can change within the engine's 124 cycles.

Internal interfaces
-------------------

Every unit in the core domain uses ``clk`` and a synchronous active-high reset ``rst`` from the core reset
synchronizer. Matrix fields are packed as below everywhere.

.. list-table:: Packing
   :header-rows: 1

   * - bus
     - width
     - layout
   * - H matrix
     - 384
     - column j at [96j+95 : 96j]; within a column, sample i as on the ports (I at [24i+11:24i], Q at
       [24i+23:24i+12])
   * - Q
     - 352
     - entry e = 4k + i at [22e+21 : 22e], I in the low 11 bits
   * - R diagonal
     - 48
     - R[k][k] at [12k+11 : 12k]
   * - R off-diagonal
     - 144
     - pair p at [24p+23 : 24p], I in the low 12 bits
   * - reciprocals
     - 48
     - rinv_k at [12k+11 : 12k]
   * - order
     - 8
     - order[k] at [2k+1 : 2k]

``msd_qr_engine``: ``flush``, ``h_valid``, ``h_ready``, ``h_tone[9:0]``, ``h_tag[3:0]``,
``h_matrix[383:0]`` in; and ``out_valid``, ``out_ready``, ``out_tone[9:0]``, ``out_tag[3:0]``,
``out_q[351:0]``, ``out_rdiag[47:0]``, ``out_roff[143:0]``, ``out_rinv[47:0]``, ``out_order[7:0]`` out. A
matrix is taken when ``h_valid`` and ``h_ready`` are both high, and a result is held until ``out_ready``.
With ``out_ready`` high the engine takes a matrix every 16 cycles. Tones leave in the order they entered.
``flush`` (a start or release of the held channel) empties every slot at once.

``msd_detector``: ``scan_en`` for its clock gates, ``issue`` (one cycle, only in the frame's issue cycle),
``issue_x[95:0]``,
``issue_user[4:0]``, ``issue_last``, ``issue_const[2:0]``, ``issue_scale[15:0]``, and the context
``ctx_q``, ``ctx_rdiag``, ``ctx_roff``, ``ctx_rinv``, ``ctx_order``, which stay stable from the issue cycle
through the seven cycles after it. ``issue_x``, ``issue_user``, ``issue_last``, ``issue_const`` and
``issue_scale`` are sampled with ``issue``. Out: ``out_valid`` (one cycle, exactly ``DETECT_LATENCY`` cycles
after ``issue``), ``out_llr[287:0]``, ``out_user[4:0]``, ``out_last``. The detector never stalls. ``rst``
drops every issue in flight, and no ``out_valid`` follows for them. The parameter
``NUM_BRANCHES`` (2 to 8) sets the branch count.

``msd_llr_out``: ``reserve`` (the issue pulse) takes a credit, ``credit_ok`` says one is free, ``push``
with the detector's outputs writes the FIFO, and the AXI4-Stream side drives the ``llr_*`` ports. A credit
returns when its beat leaves.

QR engine
---------

A tone moves through eight 16-cycle slots that advance together, so eight tones are in flight and one
leaves every 16 cycles, 124 cycles after its matrix was taken. The slots share one reciprocal square root
unit for all four layers, a normalization unit that scales two rows a cycle and two projection lanes, on
a fixed schedule within the 16 cycles (square roots at cycles 19, 57, 86 and 113 of a tone's life).
Every product wider than about 8 bits is formed as sliced partial products and summed in carry-save
stages over two cycles. The engine stops only when a finished tone waits for the tone store, which the
store's two-tone buffer and its one-write-per-8-cycles drain never let happen.

The units' operand registers read the slots as they stand in the cycle before the operand is used. A row
that a unit writes in that same cycle is not in the slots yet, so the operand takes it straight from the
unit's output. This keeps a unit's rounding and clamp, the slots' write select and the operand's read
select out of one cycle, and gives the same operands as a read of the slots' next state.

Latency
-------

Latency runs from the rxv handshake to the llr handshake of the same tone with ``llr_tready`` high. The
bound is 40 cycles. The beat is accepted in the issue cycle, the detector gives its result exactly
``DETECT_LATENCY`` = 34 cycles later, and the LLR FIFO's head register adds one, so the latency is 35
cycles whenever the FIFO is empty. Every multiplier wider than about 8 by 8 bits takes two stages at
1.0 GHz, which is why the detector needs more cycles than the first plan's 34 in total.

.. list-table::
   :header-rows: 1

   * - step
     - unit
   * - rotation, the first-detected layer first, each product split in two partial products
     - ``msd_det_rotate``
   * - normalization by 1/K, split in two partial products
     - ``msd_det_normalize``
   * - reciprocal scaling of layer 3 and the candidate list, with the products that all branches share
     - ``msd_det_candidates``
   * - layers 2, 1 and 0: cancel, scale, slice; distance terms
     - ``msd_det_branch``
   * - least distance per bit over the valid branches, LLR scale, clip and reorder
     - ``msd_det_select``
   * - output register
     - ``msd_llr_out``

The detector's units share multipliers between the stages of different tones, which relies on issues
being a whole number of frames apart. The frame schedule gives exactly that, since beats are accepted
only in the issue cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - port, west edge
     - 1.0 ns
     - everything but the CSRs
   * - ``csr_clk``
     - clock gate ``u_csr_clock_gate`` on ``clk``, enabled every second cycle
     - 2.0 ns
     - AXI4-Lite and the CSRs

``csr_phase`` is registered by ``csr_phase_q``, which has no reset, and enables the CSR clock gate. The
register delays the phase by one cycle and the gate's latch by half a cycle more, so ``csr_clk`` passes the
``clk`` edge two cycles after the one that sampled ``csr_phase`` high. That edge starts a cycle of the same
parity, so ``csr_clk`` rises on the same core edges as the modem's 500 MHz clock and sits on the core
tree. In the constraints ``csr_clk`` is a generated clock with edges {1 2 5} of ``clk`` on the gate's
output. Because the two clocks come from one source, paths between them are timed as ordinary synchronous
paths, and no synchronizer stands between the core and the CSRs.

Each reset is asserted asynchronously and released by its own synchronizer (``msd_reset_sync``): two flops
with an asynchronous clear, and a third, plain flop gives the synchronous reset that every other flop uses.
An asynchronous assertion that reached synchronous-reset flops directly could reset one flop of a handshake
at one edge and its partner at the next, through the skew of the reset tree. The reset ports themselves
gate only the ready and valid outputs (``chest_tready``, ``rxv_tready``, ``llr_tvalid`` and the AXI4-Lite
readies and valids), so that these fall the moment a reset asserts. The handshakes inside are formed from
flops of ``clk`` alone (``ready_q`` and ``rst``, the synchronizer's third flop), and the two cleared flops
of a synchronizer drive only its third flop. In functional mode, no register that the core reset keeps
(the CSR values, ``ARM``, ``STATUS`` and ``DROPS``) and no clock gate enable therefore has an input that
changes with ``rst_n`` between clock edges, while a beat offered at the moment of assertion may be counted
or not. The project's ``async-reset-cone`` check holds the synthesized netlist to this.
ASAP7 has no scan flop with an asynchronous reset, so the four synchronizer flops with a clear stay out of
the scan chains.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, ``clk`` runs at
200 MHz, every clock gate is held open by its SE pin, and the reset synchronizers are bypassed. Full scan
uses 16 chains of ``SDFH`` flops, whose QN output inverts along the chain. The functional constraints
hold ``scan_en`` at 0. The shift constraints hold only ``test_mode`` at 1 and leave ``scan_en`` free, so
its paths to the SE pins of the scan flops, the clock gates' test enables and the ``scan_out`` gates (587 ps at SS through a tree of
18,000 loads in run 31) are timed for setup and hold against the 5 ns shift clock. The flow
stages also free ``scan_en`` after reading the functional constraints, so that these paths are repaired for
hold there too, and drop only its setup paths, because ``scan_en`` is constant in functional operation.

Clock tree
~~~~~~~~~~

``clk`` enters at the west pin. Its sinks are the 17,800 registers in the logic band, the 86 clock
gates, and the eight macro clock pins at the top of the four channels, 165 um above the band. Every
budget of the block counts from the registers' mean arrival, so the tree is judged by how close the
port registers and the macros come to that mean (the sign-off limit is 50 ps at every corner), and by
the spread of all registers, which costs setup and hold on paths between leaves.

The tree is built in six steps in the clock tree stage, all at SS:

#. The builder makes an H-tree for the ungated registers and a second one for the clock gates,
   each gate with a tree of its own below it. It chooses each net's clustering itself (30 sinks
   within 50 um for the ungated registers, 10 to 30 within 50 um under the gates). Fixed settings
   of 16 sinks within 30 um, and of 10 within 20 um with gates clustered in pairs, gave a wider
   spread on run 16's placement (run 19). The buffers are BUFx4, BUFx8 and BUFx12 in LVT with a
   BUFx12 root. Wires are estimated on M5, and the clock is routed on M4 to M7 without a
   non-default rule.
#. A gated group of up to 32 registers loses the builder's subtree and hangs on one BUFx12 beside
   its gate. A gate sits at the root of its group's subtree and is clocked ahead of its registers
   by the subtree's delay, which its enable loses, so the gate's own arrival moves later by what the
   subtree took beyond that buffer (11 to 25 ps for the 53 such groups, run 26). When such a group
   is early, the balancing below puts its string ahead of the gate, not between gate and buffer.
   One buffer holds the detector's groups (at most 42 by 11 um) to 42 ps of clock pin slew at TT,
   but the chest window's 16 groups spread 24 or 25 registers over about 70 by 44 um and read up
   to 116.2 ps against the 60 ps limit (run 28). Such a group is cut in halves across the longer
   side of its registers' box until each part spans at most 60 um (width plus height) and holds at
   most 8 registers (parts of 12 or 13 read up to 65.4 ps at TT when routed, run 30), and the gate
   itself is split: each part gets a copy of the gate (an ICGx4, the wrapper's function with more
   drive) at its centre, on the same enable, scan enable and clock, driving its registers with no
   buffer between. Two other cuts were tried on run 28's placement (run 30): a level of BUFx8
   buffers below the group's buffer, as the ECO did in run 29, put the registers about 25 ps later
   where the balancing never saw it; and one gate driving a BUFx8 for each part took its registers
   106 ps after its clock pin as an ICGx4 (190 ps as an ICGx1), against the builder's 95, so the
   gate came earlier and its enable lost setup.
#. The gates are moved onto the registers' tree. With two trees that part at the root, a path
   from an ungated register into a gated group shares almost none of its clock path, and the 5%
   derates on the 550 ps that it does not share cost it about 55 ps (run 20). Each gate is tapped
   from the registers' tree net near it that arrives at least 50 ps ahead of the gate's own
   arrival. A tree net so chosen gets as few BUFx8 feeds as its gates' spread allows, because each
   extra load on a tree net also delays the registers below it: with a feed for every gate, one
   net took 28 loads and its registers came about 40 ps later (run 23). A feed serves the gates
   within 40 um of the first one that it took, eight at most: a single feed for all of a net's
   gates carried up to 36 loads once the chest window's gates were split, 26 of them across 136 by
   102 um, and their inputs read 404 ps of slew at SS against 320 (run 30). Strings of BUFx2, about
   18 ps each, bring each gate back to its own arrival, in five rounds that trim or extend them
   and move a gate that is late with one buffer left to an earlier net. Every gate keeps at least
   one buffer of its string, beside it, so that its clock pin sees a sharp edge: a gate on a
   shared feed's net directly took 102.7 ps of wire delay and a setup time of 119.3 ps on its
   enable, where a sharp clock gives about 60 (run 30). The gates' own tree is then removed. On run 21's placement, with the scan flops also free to resize, the worst
   register-to-register path after the hold stage went from -73.0 to -28.9 ps at SS (run 23), and
   with the small groups on one buffer to -20.5 ps (run 26).
#. The builder balances gated and free branches only coarsely. It left the groups under the
   gates up to 60 ps ahead of the mean, among them the LLR buffer's output registers. Each leaf
   net whose registers come more than 20 ps ahead of the mean gets a string of BUFx2 ahead of its
   driver (a clock buffer or a gate), one for each 18 ps that it lacks, in two rounds. Late leaves
   are left as built: feeding them from the net above their parent loaded that net, and its other
   leaves came 40 ps later still.
#. The macros get branches of their own, built after the tree (below).
#. Setup is repaired at SS. Hold is repaired in a later stage (below). ``csr_clk``'s hold paths
   are repaired there one corner a session, because with SS and FF loaded together ``csr_clk`` takes
   the slow latency up to its gate at FF too, and the repair then inserts buffers for misses that do
   not exist.

A clock gate sits at the root of its own subtree, so it is clocked ahead of its registers by the
subtree's delay, and its enable has that much less of the period. The chest input once had one gate
for each column of 96 flops, clocked about 215 ps ahead of them, and its enable, which comes from
``chest_tvalid`` at the 500 ps port budget through six gates, missed setup at SS by 59 ps in run 17.
Each column now has four gates of 24 flops, placed among their leaves. The rxv slot gates met with
15 ps in run 17 and keep one gate for each slot; every gate's enable is read again after the tree.

The hold stage repairs hold in six sessions. The functional mode's hold paths, those of csr_clk
left out, are repaired with SS and FF loaded together, since repair keeps setup only at the corners
that it loads: at FF alone it lengthened paths that setup at SS needed (run 27's ECO trials), and the
setup repair at SS that followed undid hold at FF. csr_clk is generated at its clock gate, and with two
corners loaded it takes the slow latency up to the gate at FF too, so its hold paths are repaired one
corner a session, at FF and then SS. The shift mode follows at FF and at SS, and the last session,
with SS and FF loaded, repairs setup and then hold once more. Hold repair may use the
HB delay cells (each placed beside its endpoint), which the platform's list of barred cells leaves
out with every drive under 1. From the tree stage on, repair may also size the scan flops and swap
their threshold voltage. They are barred in synthesis only so that it does not use them, and run 21
kept 17,656 of its 17,870 flops as SDFHx1 in LVT, with about 70 ps from clock to output at SS.

The macros' arrival is chosen from their own paths. In the whole sign-off run 17 their pins came
148 ps after the registers' mean at SS (105 ps at FF), and the four path classes stood as below.
Clocking the macros earlier by d moves each class by d, in the direction given.

.. list-table:: SRAM paths in run 17, and at the registers' mean
   :header-rows: 1

   * - class
     - run 17
     - moves by
     - at the mean
   * - write data and address setup, SS
     - +363 ps
     - -d
     - +215 ps
   * - write data and address hold, FF
     - -31 ps
     - +d
     - +74 ps
   * - read data capture setup, SS
     - +416 ps
     - +d
     - +564 ps
   * - read data hold, FF
     - +220 ps
     - -d
     - +115 ps

At the registers' mean every class keeps over 70 ps, and 20 ps either side of it keeps every
class above 50 ps, the hold that the macro's view asks at its inputs. The target is therefore
the mean, within 20 ps. Each pair of macros that face each other across a channel shares a
branch: a BUFx12f feed at the channel's foot drives the 165 um up the channel to a BUFx12f beside
the two pins, which keeps their slew under 60 ps. The feed is tapped from the ungated net of the
tree whose arrival lands the pins on the mean. The stage measures the branch's own delay on the
nearest net, tries the four nets within 160 um that should fit best, and keeps the nearest to the
mean. A net that lands the pins early gets BUFx2 ahead of the feed, one for each 18 ps, and each of
them counts 3 ps against its net in the ranking. On run 16's placement the nets alone put the pins
11 ps ahead to 8 ps behind the mean (run 19). Once the gates' tree was gone, the nets alone left one
channel 44 ps late, and the strings were added (run 23).

Floorplan
---------

The eight macros are 20.33 x 166.6 um with every pin on the west edge on M4: read data at the south end,
address, control and clock at the north end. They stand in one row flush with the north core edge, in R0
(pins west) and MY (pins east), as four pin-to-pin pairs around 20 um channels, with neighbouring pairs back
to back. Each channel carries the 184 signal pins of its two macros and serves as the vertical bus between
them and the logic band below. The band is about 120 um high and runs west to east as the CSRs and QR
engine, the tone store control, the rotation, the branches and the select unit, so that each unit lies next
to the channel that feeds it and the select unit lies over the LLR pins.

.. list-table:: Derived sizes
   :header-rows: 1

   * - quantity
     - value
     - from
   * - macro area
     - 27,097 um2
     - 8 x 20.33 x 166.6
   * - macro row width
     - 243 um
     - 8 x 20.33 + 4 channels of 20 um
   * - logic area, after the tree and hold repair
     - 22,738 um2 (about 6,500 um2 at first estimate)
     - run 13: 49,835 um2 with the macros
   * - core
     - 375.300 x 288.630 um (108,323 um2); first estimate about 308 x 237 um
     - 46% utilization at 1.3:1
   * - logic band
     - about 120 um
     - core height less the macro height

Utilization is the area of cells (taps included, fill and decap left out) plus macros over the core,
measured on the routed design. The outline is sized from the placed area after clock tree and hold repair
of the first full pass and then fixed.

The synthesized netlist came out at about three times the first estimate (18,300 um2 of logic at two
branches), so the trial outline was 380 x 292 um, on which the routed design of the first full pass
ended at 45.6% (run 10). The outline is fixed at RTL freeze from the area after the clock tree and hold
repair of the landed netlist (49,835 um2 with the macros, run 13) at 46% and 1.3:1: a core of
375.300 x 288.630 um (108,323 um2) in a die of 379.620 x 292.950 um (111,210 um2), with 2.16 um
margins. The limits hold the die to this outline as the goal `die_area_um2` (at most 111,210 um2). The band below the macro row is then about 120 um high. The macro row is narrower than the
core, which leaves a strip of about 66 x 167 um beside each outer macro. Soft blockages keep logic out of these strips and out of the channels, as they would otherwise
draw units away from the band. In a trial without the strip blockages, the QR engine climbed the west
strip and its square-root unit ended 150 um above the rest of the engine (run 05 in the run records). The whole
netlist is therefore placed in the band, at about 45% of its area.

The clock enters at the west edge and is built as one tree, described under the clock tree below.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps, and M7, M8 and M9 a mesh. Macro grids strap each macro's
M4 rails on M5. Static IR drop is judged with feed points on M9 at a 50 um pitch for each rail, where the
modem die's bumps land, with 3 mW for each active macro, against 3% of the supply. Signal routing uses M1
to M7.

The grid stage lays the M8 and M9 straps in VSS and VDD pairs every 25 um, 1.6 um wide. Every second
VDD strap carries a column of VDD bumps 50 um apart, and the VSS bumps sit on the straps between them,
25 um off in both directions. That gives 48 VDD and 35 VSS bumps on the die. With that mesh alone the
static drop reached 3.2% on VSS and 2.7% on VDD (run 31), spread smoothly over the logic in the south
half of the die and highest 31 um south of the nearest VSS bump row, which points at the top mesh
rather than at a rail. The kit allows M8 and M9 no wider than 2 um, and neither layer carries signals,
so the second ECO round adds a pair midway between the grid stage's own on both layers, with the grid's
via arrays at every new crossing (M8 to M9, and M7 to M8 where a new M8 strap crosses an M7 strap of
its net). On run 31's ECO layout that took VSS to 1.43% and VDD to 1.11% (the sign-off's ir group on a
trial copy, run 32). The bumps stay on the grid stage's straps. We take a bump pad as 16 um across, covering 16 um of its
strap, so each bump feeds the strap at five points 4 um apart rather than at one, which would overstate the drop
in the thin M9. ``scripts/bump_sources.py`` writes these points into ``signoff/bumps.toml``.
