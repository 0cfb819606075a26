=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements. Each row below has a failing case that can be shown, the fix that went into the specification, and the test or run that covers it. Rows from DR-13 on were found after the first review. The coverage column says what has run so far. A test listed as planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the read index at the canonical index minus ``L``, the first ``L`` reads after a sync ask for indices 65,528 to 65,535 while the buffer holds the old ping's last indices. They agree only when the ping length is a multiple of 128, so a 24,000-sample ping has 768 stale reads per ping.
     - serious
     - The read index is the canonical index delayed by ``L`` samples and restarts ``L`` samples after the sync. LO and decimation phase run free.
     - link unit test (ping lengths not multiples of 128); top-level cases ``dr1_period_300`` and ``dr1_period_292``
   * - DR-2
     - A receive FIFO whose write side alone is reset shows 724 entries to the reader, which replays old register writes and resend requests. A transmit FIFO reset on the read side resends old packet bytes.
     - serious
     - A crossing is cleared as a whole when either side resets, both ports stay not ready until both sides are out of reset, received datagrams enter only after the FCS check, and a ``clk_dsp`` reset restarts the links.
     - Ethernet unit test (each reset alone in mid-frame); top-level cases ``dr2_reset_*``
   * - DR-3
     - A resend of ping n-1 accepted just before sync n+1 takes 117 ms for one sector, while ping n+1 overwrites the slot at 30 rows per ms, so about 680 packets of ping n+1 go out labelled n-1.
     - serious
     - Slot ping number and written-row mark are checked for every row in the SDRAM arbiter, and an overtaken resend stops and is reported.
     - Murphi models of the resend protocol; ping store cases in the test plan (not run, the ping store is not built)
   * - DR-4
     - A link that fails 0.2 ms before sync n+1 and relocks 0.5 ms after it leaves ping n+1 formed from 72 of 96 elements with no flag.
     - serious
     - Every ping whose samples, filter history included, contain a link out of use is flagged invalid.
     - beam unit test (flag timing); top-level case ``dr4_loss_before_sync``
   * - DR-5
     - The DDC memories were sized by storage. Each lane moves 174 bits of CIC state each way per clock, which needs 5 EBRs in 512 × 36 mode per lane.
     - serious
     - CIC order 3, memories sized by bits per clock, arithmetic in the specification.
     - model report EBR count; full-device utilization in the run record
   * - DR-6
     - The CRC arrives about 60 link clocks after a frame's first sample is written, so a corrupt frame was read as good data without a flag.
     - serious
     - CRC-good bit per slot and lane. A failed frame reads as missing, zero-filled, counted and flagged.
     - link unit test; top-level case ``dr6_crc_errors``
   * - DR-7
     - The DDC output clips at about -14.7 dBFS for an in-band tone.
     - minor
     - Saturate and count at the DDC output and state the level.
     - model report clip level; DDC unit test; top-level case ``dr7_tone_above_clip``
   * - DR-8
     - Phase steering of a beam whose delay spread exceeds one output sample loses up to about 1.65 dB at the band edge.
     - minor
     - The ripple requirement is shown at the DDC output and the model reports the band-edge loss of steered beams.
     - model report
   * - DR-9
     - At 9.1 LSB rms rounding adds 0.1006 % of the noise power.
     - minor
     - 9.13 LSB rms at every requantization point.
     - model report, per-point noise table
   * - DR-10
     - A ping sync during a multi-datagram table load mixes two pings' steering values.
     - minor
     - Swap only a set committed for that ping. Otherwise keep the current set and flag the ping.
     - beam unit test; top-level case ``dr10_sync_during_load``
   * - DR-11
     - CLKDIVF L0 and R0 take only ECLK0 and L1 and R1 only ECLK1.
     - minor
     - The two boards of a side use different ECLK indices.
     - I/O-only place and route; full-device placement
   * - DR-12
     - An unregistered EBR read (4.8 ns on grade 7) feeding logic misses the out-of-context margin.
     - minor
     - EBR output registers on every read that feeds logic.
     - out-of-context timing of each unit
   * - DR-13
     - The alignment buffer is addressed by ``index mod 32``. The index restarts at a sync, so with a ping length ``P`` where ``(P - L) mod 32`` lies between ``32 - L`` and ``32 - latency``, the new ping's first frames overwrite old-ping words before they are read. With ``L = 12`` and ``P mod 32 = 8`` the tag check cannot see it when ``P - 8`` is a multiple of 128.
     - serious
     - Sync periods fall on multiples of 160 samples, so ``P mod 32 = 0`` and the old and new slots never meet while both are live. The ping period register is in output periods and must be a multiple of 4.
     - link unit test; top-level cases ``dr1_*``
   * - DR-14
     - The ping sync pair is AC-coupled and idle between pings, at least 0.467 s apart. It drifts to 0 V differential and noise makes false edges, so a board restarts its index in mid-ping or misses a sync.
     - serious
     - The sync pair carries a continuous Manchester code at one bit per sample period, with four 1 bits marking a ping. A single noise edge cannot make or hide a marker.
     - beam unit test (sync waveform); top-level front-end model decodes the code
   * - DR-15
     - A link that relocks after the next sync costs a third ping. The FIR reaches 0.3 to 0.5 ms back, so a sector that transmits at the sync reads filter history from before the link was used again.
     - serious
     - The sync leads the first transmit by the transmit lead ``T_lead``, at least the filter history plus the largest steering delay, so every ping's history lies after its own sync plus ``L``.
     - model report (minimum ``T_lead``); top-level case ``dr4_loss_before_sync``
   * - DR-16
     - A repeated commit whose reply was lost marks a half-loaded spare table as committed, and it goes live at the next sync without a flag.
     - serious
     - The commit write names the ping it is for and is refused once that ping has started. A repeated sequence number is answered with the stored reply and not executed again.
     - host unit test; top-level case ``dr10_sync_during_load``
   * - DR-17
     - The transmit offset, base lag and requantizer shift are plain settings, so a host write in mid-ping moves the rest of the ping by up to 45 samples with no flag.
     - serious
     - Transmit offsets, base lag, requantizer shifts, window, transmit lead and ping period are part of the committed set that swaps at the sync.
     - beam unit test (committed set swap)
   * - DR-18
     - A resend of ping 11 during ping 12 takes its header flags and time stamp from the live ping, so an invalid ping is resent as valid with another ping's time stamp.
     - serious
     - Each slot keeps its ping's header state, updated until the ping ends, and resent headers are built from it.
     - Murphi models; ping store cases in the test plan (not run, the ping store is not built)
