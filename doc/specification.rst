==================================
Receive image specification
==================================

The receive image takes 96 hydrophone elements from four front-end boards, splits every element into four sector bands, forms 64 beams per sector and sends them as UDP over gigabit RGMII. It runs on an LFE5U-85F, speed grade 7, CABGA554. All signal processing runs on one 96 MHz clock (``clk_dsp``) in a fixed schedule with no back-pressure. Back-pressure exists only at the SDRAM and at the Ethernet transmitter.

This document fixes every unit's function, every data format and every number that the bit-exact model and the RTL share. The ports, pins and registers are in the interface document. The pin and bank plan for the hand-off is a document of its own, and the timing budgets of the external interfaces at the pins are in the I/O timing document. Figures that the model computes are in the model results section and name the run that made them.

Notation used below:

- ``rnd(v, s)`` is round half up by ``s`` bits: ``floor((v + 2^(s-1)) / 2^s)``, done in hardware as add then arithmetic shift right.
- ``rhe(v, s)`` is round half to even by ``s`` bits.
- ``satN(v)`` saturates to an ``N``-bit two's complement range and counts the event.
- ``wrapN(v)`` keeps the ``N`` low bits as two's complement (modular).
- All words are two's complement unless marked unsigned. Multi-byte fields on the wire are big-endian.

Time base
=========

``clk_dsp`` runs at 96 MHz, made by PLL A from the 24 MHz sample reference. The element sample period is 80 clocks (1.2 MS/s) and the output period is 40 sample periods (3,200 clocks, 30 kS/s).

The ping timing unit keeps a free-running processing sample counter ``n`` that starts at 0 in the first sample period after the ``clk_dsp`` reset ends, and never restarts. It distributes:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``phase[6:0]``
     - clock within the sample period, 0 to 79
   * - ``sample_mod[11:0]``
     - ``n mod 2560``, which gives the LO index (``n mod 80``), the CIC decimation phase (``n mod 10``), the output period boundary (``n mod 40``) and the ring slot (``floor(n / 40) mod 64``)
   * - ``sample_strobe``
     - asserted for the clock with ``phase = 0``
   * - ``output_strobe``
     - asserted with ``sample_strobe`` when ``n mod 40 = 0``

The output period index is ``k = floor(n / 40)``.

Ping sync and sample clock
==========================

Every board receives the sample clock and the ping sync from this image on true LVDS outputs in its own cable.

The sample clock is high on clocks 0 to 39 of every sample period. The front end samples its ADC on the rising edge, so sample period ``n`` of this image corresponds to one ADC conversion on every board.

The ping sync pair carries a Manchester code at one bit per sample period, because the cable is AC-coupled and a line that is idle between pings would drift to 0 V differential and pick up false edges. Bit ``b`` is sent as level ``not b`` on clocks 0 to 39 and level ``b`` on clocks 40 to 79. The idle bit is 0. A ping is marked by four 1 bits in sample periods ``n_s - 4`` to ``n_s - 1``, where ``n_s`` is the sync sample period of the ping. The front end restarts its sample index at 0 for the sample taken in period ``n_s``. It accepts a marker only after at least four valid 0 bits and ignores a bit with no mid-period transition, so a single noise edge cannot make or hide a marker.

Sync sample periods satisfy ``n_s mod 160 = 0``. The ping period ``P`` in samples is therefore a multiple of 160 (four output periods, 133.3 us). This keeps the LO phase at every sync the same and makes the alignment buffer free of slot collisions across a sync (see the alignment buffer).

Front-end link
==============

Line and characters
-------------------

Each board drives two lanes and a forwarded 192 MHz clock, each an LVDS pair. Each lane carries one bit per clock edge (384 Mb/s), which is 320 line bits or 32 8b/10b characters per sample period. Characters use the standard 8b/10b code (IEEE 802.3 clause 36 tables) with running disparity starting negative, and each 10-bit character is sent bit ``a`` first. The link clock is derived by the front end from our sample clock, so it is frequency locked with unknown phase and slow phase wander.

Lane frame
----------

One frame per lane per sample period:

.. list-table::
   :header-rows: 1

   * - Character
     - Content
   * - 0
     - K28.5 comma
   * - 1, 2
     - sample index, high byte first, counted from the last ping sync modulo 65,536
   * - 3
     - flags: bit 0 set once a ping sync has been seen since the front end locked; bits 7 to 1 front-end status, reported unchanged in a register
   * - 4 to 27
     - 12 samples, 16 bits each, high byte first. Lane 0 carries board elements 0 to 11, lane 1 elements 12 to 23
   * - 28, 29
     - CRC-16, high byte first
   * - 30, 31
     - reserved, sent as D0.0

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over characters 1 to 27, most significant bit of each byte first. Board element ``j`` of board ``k`` (A = 0 to D = 3) is global element ``24k + j``.

A front end may keep its lock and its index count through a stop of the sample clock, as in a short ``reset_n`` of this image, or relock with flag bit 0 clear and restart its count at the next sync. The receiver takes either.

The payload share is 24/32 × 8/10 = 60 %.

Receiver
--------

Each lane goes through one IDDRX2F on the board's 192 MHz edge clock. CLKDIVF makes the geared 96 MHz ``link_clk``, so each lane delivers 4 bits per ``link_clk`` with the earliest bit in bit 0. A gearbox builds 10-bit words, a comma search picks the bit alignment, and the 8b/10b decode table for both lanes sits in one dual-port EBR.

The receiver checks, per lane: comma position (one per 32 characters), code and disparity errors, CRC, and the index sequence (each frame's index is the previous one plus 1 modulo 65,536, or 0 after a sync). A comma is a whole K28.5 code of either disparity at any bit position. Lock is declared after 8 consecutive frames on both lanes that have no code error, a good CRC and the index that follows the frame before. Before lock every frame's index sets the reference for the next, so a wrong index in the first frame after a start-up costs one frame.

After lock each lane keeps the numbering in use and at most one other that is still possible. A frame is accepted when its index is the expected one (the last accepted plus 1), the other numbering's, or one that a sync among the frames since the last clean one would give. Once a lane has taken a sync since lock, a sync can only fall where its count reaches a multiple of 32, because the ping period is a multiple of 160, and before that it can fall anywhere, so a front end that kept its count through a stop rejoins at the next sync. While the numbering in use rests on a single clean frame, a sync that the other numbering allows is possible too, and such a frame is held in the lane until the next clean frame shows which of the two is right. A frame with any other index is refused, is not written and counts as an index error. Only a clean frame moves the numbering: it confirms the one in use, swaps to the other, or starts a new one at a sync. A numbering that rested on a single clean frame and is left behind shows that frame to have had a wrong index, which then counts as an index error. One corrupted index, or a burst of bad frames below the lock threshold, therefore costs exactly its own frames, wherever it falls against a sync and whatever index it reads, on a board in use and on one that waits to join.

Lock is lost on a comma out of place, or when more than 4 of a lane's last 64 frames were bad. A frame is bad when it had a code error, a CRC mismatch or a refused index, or was a clean frame that a later one showed to have had a wrong index, and it counts once however many of these it had.

Alignment buffer
----------------

The second EBR of each link receiver is the alignment buffer and the clock-domain crossing into ``clk_dsp``. It is written in the link domain at slot ``(index mod 32, element)`` and read in the ``clk_dsp`` domain. Each 18-bit word holds the 16-bit sample and the two tag bits ``index[6:5]``. The buffer holds 32 samples of 24 elements, 768 of 1,024 words.

Samples are written as they are decoded, before the CRC has arrived. A CRC-good bit per slot and lane, in LUT RAM, is cleared when the frame's first sample is written and set when its CRC checks good. Beside it, a slot index record per slot and lane keeps ``index[15:7]`` of the last frame accepted into that slot. The slot number, the word's tag and the record together give the full 16-bit index of every word, and the aligner compares it with its own 16-bit read index. A sample is read as missing when that index differs from the read index, its CRC-good bit is clear, or its link is not in use. A frame that arrives after its read, however late, therefore never reads as current. A missing sample reads as zero. While its link is in use it is counted per link (``LINK_MISSING``) and sets the missing-samples flag of the ping. Samples of a link out of use read as zero too, apart from those that a link whose clock stopped had received whole (see Link loss and ping validity), and are reported by the ping-invalid flag and the links-out mask instead.

The read side uses the canonical index of the ping timing unit delayed by the alignment latency ``L`` (register, default 8, range 4 to 24 samples). In sample period ``n`` of ping ``p`` (sync period ``n_s``) the aligner reads canonical index ``q = n - n_s - L``, modulo 65,536 like the front end's index. For ``n < n_s + L`` the reads continue the previous ping, so ``q`` runs on to the previous ping's last indices ``P - L`` to ``P - 1``, and restarts at 0 in period ``n_s + L``. This is the DR-1 fix: there are no stale reads whatever the ping length.

Slot collisions across a sync cannot occur because ``P mod 32 = 0``. The old ping's unread index ``P - L + i`` (read in period ``n_s + i``, ``i < L``) sits in slot ``(i - L) mod 32``, and the new ping's index ``j`` in slot ``j``. The two coincide only for ``j = i - L + 32``, which is written at least ``32 - L`` periods after it is read. With an arbitrary ``P`` the new ping could overwrite unread words of the old one.

Element bus
-----------

The aligner drives one broadcast bus into all four sectors. In each sample period it carries sample ``n`` of all 96 elements, two per clock on 48 consecutive clocks:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bus_valid``
     - asserted on the 48 clocks that carry samples
   * - ``bus_slot[5:0]``
     - 0 to 47
   * - ``bus_data0[15:0]``
     - element ``bus_slot`` (boards A and B)
   * - ``bus_data1[15:0]``
     - element ``48 + bus_slot`` (boards C and D)
   * - ``bus_sample_mod[11:0]``
     - ``n mod 2560`` of the sample carried

Units take the LO index, the decimation phase and the ring slot from ``bus_sample_mod``, never from their own count of clocks, so the aligner's pipeline depth is free.

Sector mixer and decimating filter
==================================

Every sector ``s`` has its center ``f_s = k_s/80`` of the sample rate with ``k = 17, 19, 21, 23`` (255, 285, 315 and 345 kHz). The chain below defines every output word exactly. The model computes it literally, and the RTL computes the same words in a form that suits its memories (see the DDC design below).

Mixer
-----

The LO tables hold, for ``i = 0`` to 79:

- ``lo_cos[i] = round(131071 cos(2 pi k i / 80))``
- ``lo_sin[i] = round(131071 sin(2 pi k i / 80))``

with ``round`` to nearest, ties away from zero. For input sample ``x`` (16 bits) of period ``n`` and ``i = n mod 80``:

- ``mix_i = rnd(x * lo_cos[i], 14)``
- ``mix_q = rnd(-(x * lo_sin[i]), 14)``

Both are 19-bit words with an LSB of 1/8 of the ADC LSB, and neither can overflow because the LO amplitude is below 2^17.

CIC decimator
-------------

A third-order CIC with differential delay 1 decimates by 10 to 120 kS/s on each of I and Q. All state is 29 bits and wraps. In every sample period, for each element and component:

- ``int1 = wrap29(int1 + mix)``
- ``int2 = wrap29(int2 + int1)`` (the new ``int1``)
- ``int3 = wrap29(int3 + int2)`` (the new ``int2``)

In the sample periods with ``n mod 10 = 9`` the comb section runs on ``v = int3``:

- ``comb1 = wrap29(v - v_prev)``
- ``comb2 = wrap29(comb1 - comb1_prev)``
- ``comb3 = wrap29(comb2 - comb2_prev)``

and the CIC output is ``c[j] = comb3`` with ``j = (n - 9) / 10``. The gain is 1,000 and the output magnitude stays below 2^28, so the modular arithmetic gives the true value. After a ``clk_dsp`` reset the chain restarts as if all integrator, comb and FIR state were zero, from the first whole sample period on the element bus.

FIR input
---------

``f[j] = sat21(rnd(c[j], 8))``. The 8 dropped bits are the most that the noise rule allows (see requantization points).

FIR decimator
-------------

A symmetric FIR of ``N`` taps with 18-bit coefficients ``h[t]`` decimates by 4 to 30 kS/s and corrects the CIC droop. DDC output ``m`` is

``y[m] = sat18(rnd(sum over t = 0 .. N-1 of h[t] * f[4m + 3 - t], S_fir))``

for I and Q alike. ``y[m]`` depends on input samples up to period ``n = 40m + 39``, the last sample period of output period ``m``. The model fixes ``N``, ``h`` and ``S_fir`` and writes them into ``rtl/ddc/fir_coefficients.vh``. The RTL computes ``y[m]`` during output period ``m + 1`` and has written it into the sector ring, for all 96 elements, before output period ``m + 2`` begins.

The FIR has 40 taps and ``S_fir = 18``. The DDC gain at the sector center is 24.01 output LSB of complex amplitude per ADC LSB of tone amplitude, so an in-band tone clips at the DDC output above -15.6 dBFS (model results, DDC clip level). This clip level is the price of the noise rule at an 18-bit ring word.

The DDC output word is 18 bits of I and 18 bits of Q. Saturations are counted per sector. Any sector's saturation sets the DDC-saturation flag of the ping, which is shared by the four sectors' packets.

Sector ring and beamformer
==========================

Ring
----

Each sector writes ``y[m]`` of element ``e`` into its ring at slot ``m mod 64``. The ring word is ``{I[17:0], Q[17:0]}`` (I in bits 35 to 18). The ring is 6,144 words in 12 EBRs of 512 × 36, element-major. Lane 0 reads elements 0 to 47 from EBRs 0 to 5 and lane 1 elements 48 to 95 from EBRs 6 to 11.

In output period ``k`` the newest complete slot holds ``y[k - 2]``. The beamformer reads ``y[k - 2 - lag]`` with ``0 <= lag <= 62``, because slot ``(k - 1) mod 64`` is being written.

Steering
--------

For every sector ``s`` and beam ``b`` the host loads a slope ``sigma`` (signed 32 bits, units of 2^-28 output samples per element) and a rate ``rho`` (signed 32 bits, units of 2^-40 output samples per element per output period). The steering unit keeps a 48-bit accumulator in units of 2^-40:

- at range sample 0 of the ping, ``acc = sigma * 2^12``
- after every range sample, ``acc = wrap48(acc + rho)``
- the step for range sample ``r`` is ``step = floor(acc / 2^16)``, in units of 2^-24 output samples

The delay of element ``e`` is ``tau[e] = (e - 48) * step`` in units of 2^-24 output samples, held in 36 bits. Lane 0 starts at ``-48 * step`` and lane 1 at 0, and each adds ``step`` per element. The lane accumulators are second order, with a second difference that stays zero until near-field focusing is added. Element 48 is the phase reference.

From ``tau``:

- integer delay ``d = floor((tau + 2^23) / 2^24)``
- phase ``p = floor((tau * k + 2^12) / 2^13) mod 4096``, which is ``tau * k/2`` output samples in units of 1/4,096 cycle, because the sector center is ``k/2`` times the output rate
- weight ``w = C[p] - j S[p]`` with ``C[p] = round(131071 cos(2 pi p / 4096))`` and ``S[p] = round(131071 sin(2 pi p / 4096))``, read from a quarter-wave table in one dual-port EBR per lane

Beamformer
----------

The ring lag is ``lag = M - t_int(s) + d``, clamped to 0 to 62 and counted when clamped. ``M`` is the base lag and ``t_int(s)`` the whole part of the sector's transmit offset, both from the committed set. Each lane computes one complex multiply-accumulate per clock, beam-outer and element-inner, so a beam takes 48 clocks and 64 beams take 3,072 of the 3,200 clocks. For ring sample ``(yi, yq)``:

- ``re += yi * C[p] + yq * S[p]``
- ``im += yq * C[p] - yi * S[p]``

Products are 36 bits, and the two lane sums are added at the end of each beam into 43-bit ``beam_i`` and ``beam_q``, which cannot overflow.

Range and time reference
------------------------

Range sample ``r`` of ping ``p``, sector ``s``, beam ``b`` is formed in output period ``k = m_s + T_lead + M + r + 2``, with ``m_s = n_s / 40``. It is

``B[r] = sum over e of w(e, b, r) * y_e[m_s + T_lead + r + t_int(s) - d(e, b, r)]``

where ``T_lead`` is the transmit lead in output periods. The transmitter fires sector ``s`` at ``T_lead`` output periods plus the sector's transmit offset after the sync, so the sync always leads the first transmit by at least ``T_lead``. ``T_lead`` must cover the filter history plus the largest steering delay, so that every sample feeding a ping's beams, filter history included, was taken after that ping's own sync plus ``L``. A link that rejoins at a sync therefore serves that whole ping. The CIC and FIR reach back 27 + 390 input samples before the last sample of an output, and ``L`` is at most 24, so ``T_lead >= 11 + d_max`` output periods, where ``d_max`` is the largest integer steering delay in use (model results, minimum transmit lead). The register refuses values below 24, which covers steering delays of up to 13 output samples (0.43 ms, far beyond the 96-element array's own delay spread).

The beams are referenced to the DDC output index, not to the acoustic time of flight. The DDC group delay is 208.5 input samples, so range sample ``r`` is centered ``169.5 + L`` input samples before ``40 r`` input samples after the sector's transmit instant. The host removes this fixed offset (148 us at ``L = 8``).

The transmit offset ``t_tx(s)`` is set in 96 MHz ticks (0 to 144,000, 1.5 ms). ``t_int(s) = floor((t_tx(s) + 1600) / 3200)`` and the remainder ``t_tx(s) - 3200 t_int(s)`` (between -1,600 and 1,599 ticks) is reported in the packet header as a range offset.

Requantizer
-----------

``beam16 = sat16(rhe(beam43, shift(s)))`` for I and Q, with ``shift(s)`` from the committed set (0 to 31). Saturations are counted per sector and flagged in the packet.

Requantization points
=====================

Every requantization must add less than 0.1 % of the noise power present at that point for an input at the front end's noise floor. Rounding adds ``q^2/12``, so the noise must be at least 9.13 LSB rms at each point. The front-end noise floor is assumed to be white noise of 2.0 LSB rms at the ADC output. That figure is an assumption of this specification, not a measured one.

.. list-table::
   :header-rows: 1

   * - Point
     - Word
     - Noise at the point (derived)
   * - mixer output
     - 19 bits, LSB 2^-3 ADC LSB
     - 2.0/sqrt(2) × 8 = 11.3 LSB
   * - FIR input
     - 21 bits, 8 CIC bits dropped
     - 11.3 × sqrt(55,252) / 256 = 10.4 LSB
   * - DDC output
     - 18 bits
     - set by ``S_fir`` and ``h``, in the model results
   * - requantizer
     - 16 bits
     - set by ``shift(s)``, in the model results

The CIC noise gain ``sqrt(sum h_cic^2) = sqrt(55,252) = 235.1`` is exact for the third-order, ``R = 10`` response.

Ping timing and the committed set
=================================

A ping starts at a sync period ``n_s`` with ``n_s mod 160 = 0``. Ping numbers count up from 0 after the ping enable is set. The first sync is the first qualifying period at least 160 samples after a committed set with ping enable arrives.

The committed set holds every setting that shapes a ping. It is double-buffered and swaps only at a sync:

- ping period (output periods, a multiple of 4)
- range window (output samples, default 14,000)
- transmit lead ``T_lead`` (output periods)
- base lag ``M``
- the four transmit offsets, the four requantizer shifts
- the steering table (256 slopes and 256 rates)

The host writes the spare set through registers and then writes the commit register with the number of the ping that the set is for. A commit for a ping that has already started is refused in the reply. At the sync of ping ``p`` the spare set becomes current if it was committed for ``p``. Otherwise the current set is kept. If the spare set was written since the last swap but not committed for ``p``, the ping is flagged (steering kept). A ping period shorter than ``T_lead + M + window + 3`` output periods is refused at commit.

Link loss and ping validity
===========================

A link is lost on a stopped forwarded clock (detected from ``clk_dsp`` by a clock activity counter), on lost lock, or on errors above the threshold. The processing side takes the link out of use at once, resets that link domain alone and lets it hunt again. A relocked link rejoins at the first sync after it has locked, from period ``n_s + L``.

A link whose forwarded clock stops keeps the samples that it had received whole. The aligner goes on reading the board after it has left use, uses every sample that it finds present, and stops at the end of the first sample period in which neither lane had taken in a frame of the read index. From then on the board reads as zero until it rejoins. The beams of a stopped board therefore depend only on the stop as seen at the pins, and not on the clock in which it was detected. A clock that stops after the last bit of frame ``q`` takes frame ``q`` with it, because a frame's CRC is checked a few link clocks after its end, so the board reads as zero from sample ``q``. A link that leaves use for any other reason reads as zero from the clock of the state change. A relocked link is used again from sample 0 of the ping at which it rejoins. It locks about 9 sample periods after its clock returns, so a clock that returns at least 16 sample periods before a sync rejoins at that sync. A clock that stops again while its link waits for lock restarts the link domain, once the clock has been seen running after the restart, so a link that receives clean frames always locks about 9 sample periods after its clock's last return and rejoins without the host.

A link in use is also lost when at least one of its samples reads as missing in each of 16 sample periods in a row. A front end that has missed a sync marker, or whose frames arrive after they are read, delivers no usable sample, and this rule takes it out of use early in the ping instead of leaving it in use with every sample zero. A front end that misses the marker of ping ``p`` therefore makes ping ``p`` invalid, and the link rejoins at the next sync, where the front end restarts its index. A burst of CRC, code or index errors below the error threshold reads as missing in at most 8 periods in a row (4 frames per lane), so it cannot trigger the rule.

A ping is invalid when any link is out of use at any time from ``n_s + L`` until its last range sample is formed. A link lost after a ping's last range sample has been formed leaves that ping valid, because none of its samples are affected. Because of the transmit lead, this covers the whole filter history. A link that fails in ping 10 and relocks within ping 11 makes pings 10 and 11 invalid, and ping 12 is valid. The ``clk_dsp``, Ethernet and register domains are not reset.

Beam packets
============

A UDP packet carries one sector, 5 range samples and 64 beams (1,280 bytes) behind a 32-byte header. The payload is range-major, then beam, then I and Q, each 16 bits big-endian. Every sector sends 2,800 packets per 14,000-sample ping, 24,000 packets per second for all four, which is 264.6 Mb/s on the wire.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x4D42
   * - 2
     - 1
     - header version, 1
   * - 3
     - 1
     - sector, 0 to 3
   * - 4
     - 4
     - ping number
   * - 8
     - 4
     - sequence number: live packets count from 0 after the ping enable; a resent packet carries the resend counter instead
   * - 12
     - 2
     - first range sample
   * - 14
     - 1
     - range samples in the packet, 5
   * - 15
     - 1
     - flags, below
   * - 16
     - 4
     - PPS seconds of the ping's sync
   * - 20
     - 4
     - ``clk_dsp`` ticks from the last PPS edge to the sync
   * - 24
     - 2
     - transmit offset remainder, signed ticks
   * - 26
     - 1
     - links out of use during the ping so far, bit ``k`` for board ``k``
   * - 27
     - 1
     - beams in the packet, 64
   * - 28
     - 4
     - reserved, 0

A sector sends ``ceil(W / 5)`` packets per ping. When the window ``W`` is not a multiple of 5 the last packet carries the remaining range samples and its count field says how many.

Flags: bit 0 ping invalid, bit 1 resent, bit 2 truncated, bit 3 steering kept, bit 4 samples missing, bit 5 DDC saturation in the ping so far, bit 6 ring lag clamped, bit 7 requantizer saturation in this packet. Ping-level flags are set in every packet sent after the event and in the last packet of the ping for every sector, so the host decides a ping's validity from its last packet.

Rates and margins
=================

.. list-table::
   :header-rows: 1

   * - Path
     - Need
     - Capacity
     - Derivation
   * - lane payload
     - 12 samples × 16 bits per sample period
     - 384 Mb/s line rate
     - 24 of 32 characters carry samples, and 8b/10b keeps 8 of 10 bits: 60 %
   * - element bus
     - 96 samples per sample period
     - 160 per sample period
     - two elements per clock on 48 of 80 clocks
   * - sector FIR
     - 48 elements × 40 taps per lane and output period
     - 3,200 clocks
     - 1,920 MAC clocks per lane for I and for Q
   * - beamformer lane
     - 64 beams × 48 elements = 3,072 clocks per output period
     - 3,200 clocks
     - 128 clocks left for the pipeline and the beam sums
   * - ring lag
     - ``M - t_int + d`` for ``t_int`` 0 to 45 and the steering delays in use
     - 0 to 62
     - 64 slots, one being written
   * - Ethernet, live beams
     - 24,000 packets/s × 1,378 bytes = 264.6 Mb/s
     - 1,000 Mb/s
     - 1,312-byte payload plus UDP, IPv4, Ethernet, FCS, preamble and gap
   * - Ethernet, live and resends at the same rate
     - 529 Mb/s
     - 1,000 Mb/s
     - resends never delay a live packet
   * - SDRAM, ping store writes
     - 1,024 bytes per output period, 245.8 Mb/s
     - 96 MHz × 16 bits = 1.54 Gb/s raw, about 1.07 Gb/s usable
     - one row of 512 words per output period, 512 of 3,200 clocks
   * - SDRAM, writes and resend reads
     - 491.5 Mb/s
     - about 1.07 Gb/s usable
     - 1,024 of 3,200 clocks, refresh about 1.3 %
   * - ping store
     - 2 × 14,000 rows
     - 32,768 rows
     - a slot of 16,384 rows holds 409 m of slant range at 1,500 m/s

Control datagrams
=================

The host sends control datagrams to UDP port 0x4D43 (19,779). Beam packets go from port 0x4D42 to the destination address and port in the registers. A control datagram is:

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x4D43
   * - 2
     - 1
     - opcode: 1 register write, 2 register read, 3 resend request
   * - 3
     - 1
     - count of entries
   * - 4
     - 4
     - sequence number
   * - 8
     - 8 × count
     - entries: for a write, 4-byte address and 4-byte data; for a read, 4-byte address and 4 bytes ignored

Every datagram is answered to its source address and port with the same header, a status byte and per-entry results (read data, or the status of a write). A datagram is not executed again when its sequence number is its host's last executed one or up to 1,023 behind it, for up to four hosts. It is answered with the stored reply if that reply is its own, and with datagram status 6 otherwise. Register accesses in one datagram are executed in order, and datagrams are executed in arrival order.

Clock domains and resets
========================

.. csv-table::
   :file: parts/clocks.csv
   :header-rows: 1

The netlist root is where the clock starts in the routed netlist, behind its clock buffers. Every flip-flop, block RAM port, LUT RAM write port and I/O register takes the clock that its clock pin traces back to, and a clock pin that traces to no root in this table is an error. The global networks, buffers and resets as placed are gathered in the clock and reset plan.

Crossings are made only through these structures:

- link k to ``clk_dsp``: the alignment buffer, CRC-good bits and slot index records, and lock and error status through two-flop, toggle and Gray-code synchronizers. A buffer word is read ``L - D`` sample periods after it is written, where ``D`` is the frame's arrival latency in sample periods (cable, front end and receiver). Every sample is read in time while ``D < L``. A later frame reads as missing through its CRC-good bit or its index, never as wrong data
- ``clk_dsp`` to link k: the restart request and delay settings, held static while the link is in reset
- ``eth_rx_clk`` to ``clk_dsp``, ``eth_rx_clk`` to ``eth_tx_clk`` (ARP and echo requests) and ``clk_dsp`` to ``eth_tx_clk``: asynchronous FIFOs with Gray-coded pointers. Receive and transmit event counts cross into ``clk_dsp`` as 4-bit Gray counts, and RXC activity as a toggle
- ``clk_dsp`` to both Ethernet clocks: the device MAC and IP addresses, quasi-static, through two-flop synchronizers
- PPS into ``clk_dsp``: a two-flop synchronizer
- PLL lock into ``clk_dsp``: two-flop synchronizers
- external reset into ``clk_dsp``: a reset synchronizer, asserted at once and released on its third edge, and one more such synchronizer per unit behind it, all released on the same clock. Each sector's ring and beamformer, and each part of the host path (datagram entry register, control engine, register file, health and flash unit, packetizer with the beam stream multiplexer, PPS timer with the beam stream entry and LEDs, ping store), sits behind a third synchronizer of its own and leaves reset three clocks later. The SDRAM controller sits behind a fourth, after the ping store's, and leaves reset three clocks after the ping store
- DTR outputs into ``clk_dsp``: two-flop synchronizers, and a reading only after all eight bits have held for 16 clocks

Every domain has its own reset, asserted asynchronously and released synchronously to its own clock. What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Effect
   * - ``clk_dsp``
     - ``reset_n`` pin, PLL A unlocked
     - Clears all processing state, registers to their reset values, counters to zero and the ping enable. Restarts every link and both Ethernet FIFOs. The next ping starts only after the host configures and commits again
   * - link k
     - ``clk_dsp`` reset, link restart register, link lost
     - Clears link k's receiver. The link is out of use until it relocks and the next sync passes. Nothing else is reset
   * - ``eth_rx_clk``
     - ``clk_dsp`` reset, RXC stopped
     - Drops the frame being received. The receive FIFO is cleared as a whole and both its ports stay not ready until both sides are out of reset. A datagram that had already crossed whole into the ``clk_dsp`` side's datagram buffer is still handed to the register unit, because it can no longer be torn
   * - ``eth_tx_clk``
     - ``clk_dsp`` reset, PLL B unlocked
     - Ends the frame being sent (the PHY sees it cut short). The transmit FIFO is cleared as a whole, both ports not ready until both sides are out of reset. Beam packets lost this way are counted in ``TX_LOST``, and packets offered while the transmit side is held find no room and are counted in ``TX_DROPPED``. ``phy_reset_n`` stays high, so the PHY keeps its link

A received datagram enters the receive FIFO only after its FCS has checked good, so a reset never passes on a torn datagram.

Crossing table
--------------

Every path from a register, RAM or pin of one clock to a register, RAM or hard-cell input of another clock is one of the crossings below. The table is read by the crossing check (``tools/check_crossings.py``), which ``flow/pnr.sh`` runs on every seed of a full-device run. A row gives the clocks on both sides (``pad`` for a pin input, ``async`` for a hard-cell output with no clock, which are PLL lock and the DTR outputs), the synchronizer kind, regular expressions on the routed names of the launching and capturing cells, the bound and the reason. ``{k}`` stands for board 0 to 3 and ``{b}`` for its letter a to d.

.. csv-table::
   :file: parts/crossings.csv
   :header-rows: 1

.. list-table::
   :header-rows: 1

   * - Kind
     - Structure
     - What the check requires of every path
   * - ``two_flop``
     - two-flop synchronizer (``sync_bit``)
     - ends on the data input of a flip-flop whose output feeds only a second flip-flop of the same clock, with no LUT on the way
   * - ``toggle``
     - toggle register into a two-flop synchronizer (``pulse_sync``)
     - as ``two_flop``
   * - ``gray``
     - Gray-coded counter or FIFO pointer into a two-flop synchronizer
     - as ``two_flop``, and the skew bound
   * - ``handshake``
     - multi-bit value held still while its toggle crosses
     - ends on a flip-flop with a clock enable, with no LUT on the way, within the delay bound
   * - ``static``
     - setting that changes only while its destination is held in reset or its edge clock is stopped
     - listed cells only
   * - ``reset``
     - asynchronous assertion into a reset synchronizer or an I/O register's reset
     - ends on an asynchronous reset pin
   * - ``buffer``
     - block RAM or LUT RAM written on one clock and read on the other
     - listed cells, and the bound where one is given
   * - ``interface``
     - pin input taken by a register
     - listed cells; its timing belongs to the interface budget

The bounds are:

- ``skew under 1 period``: the spread of routed delay (clock-to-out and route) over the bits of one counter into one synchronizer must be under the shorter of the two clock periods. A sample then sees at most one bit in flight, also when the source is the faster clock and could step twice within a destination period.
- ``delay under N destination periods``: the worst routed delay of every path of the row.
- ``leads X by N source periods``: the worst delay of this row minus the best delay of row ``X`` must be under ``N`` source periods, where ``N`` is the least number of source clocks between a write of this row and the next write of ``X`` that it must precede.

The handshake delays come from the RTL:

- Link flags: the flags register is loaded one link clock before its toggle. The toggle passes two flip-flops and the flags are taken on the clock after, so they have two ``clk_dsp`` periods from the first sample of the toggle.
- FIFO packet lengths: a length is written on the clock that steps the committed packet count. The count passes two flip-flops, its binary register and the waiting flag before a packet starts, three read clocks or more. The bound of two read periods keeps a clock in hand.
- Alignment buffer: a slot's CRC-good bit is cleared on the clock after character 2 of a frame, the slot index record is written on the clock after character 3, at least 2 link clocks later, and the bit is set on the clock after character 29, 65 link clocks after the record. The last sample of a frame is written into the buffer EBR at least 2 link clocks before its bit is set. The first two intervals are the ``leads`` bounds of the CRC-good and record rows, so the argued write order is checked in the routed delays.

We chose the routed JSON and the SDF of the same run as the check's input. nextpnr-ecp5 does not judge a path between two clocks and reports only the worst one per clock pair, so its report cannot show that every path ends in its synchronizer. The routed JSON has the cell names, connections, clock pins and routing but no delays. The SDF has the routed delay of every wire and every cell arc, in minimum and maximum figures. The check traces every path between clocks through LUTs, carry logic and LUT RAM read ports, and fails on a path that no row lists, a path that does not end in its row's synchronizer, a row with no path, a bound that is not met, an unparsed row or input, and a clock net that reaches clock pins without routing.

The figures leave out three things:

- nextpnr gives the global and edge clock networks no delay, so differences in clock insertion delay are not in the figures. They are common to the bits of one Gray counter and do not change its skew.
- The write-to-output time of a LUT RAM and the array of a block RAM are not in the timing database. A LUT RAM path starts at the RAM output, which is the same for both rows of an order bound, and a block RAM crossing has no routed delay at all.
- Paths into hard cells without a clock (DTR start, USRMCLK, PLL inputs) are not crossings and are not checked.

.. include:: parts/link.rst

.. include:: parts/ddc.rst

.. include:: parts/beam.rst

.. include:: parts/host.rst

.. include:: parts/health_flash.rst

.. include:: parts/eth.rst

.. include:: parts/pingstore.rst

.. include:: parts/sdram.rst

.. include:: parts/model.rst
