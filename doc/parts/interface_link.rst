Link path interface
===================

Front-end cable
---------------

Each board's cable carries two lanes and a forwarded 192 MHz clock from the front end, and the sample clock and ping sync from this image. The line code, the lane frame and its CRC are the specification's (Front-end link), and so are the sample clock and ping sync waveforms (Ping sync and sample clock). Both outputs are registered in the output cells of their pins on ``clk_dsp``, so their edges leave together and the ping sync pair changes only with a sample clock edge. The front end gives index 0 to the sample that it takes at the sample clock rise of period ``n_s``, and that sample is on the element bus in period ``n_s + L``.

A board is used only after its link has locked and a sync has passed. The start-up sequence after every restart loads ``LINK_DELAY[k]`` into the two DELAYF cells (about 560 ``clk_dsp`` clocks at the largest setting). The taps are never searched or tracked, and their choice is in the I/O timing notes. A board then locks after 8 consecutive good frames on both lanes, each with the index that follows the frame before, about 9 sample periods after its clock runs, and rejoins at the first sync after it has locked. Before lock each frame's index sets the reference for the next, whatever count the front end kept through a stop, and a board that receives clean frames always locks without the host.

The receiver handles each fault at the pins as follows. Errors are counted only while the board is locked, and a board that leaves use is restarted and rejoins as above.

.. list-table::
   :header-rows: 1

   * - Fault in a lane frame
     - Receiver
     - Seen by the host
   * - code or disparity error, or a control character other than a comma, in characters 1 to 29
     - the frame's samples on that lane read as missing (zero)
     - ``LINK_CODE_ERRORS``, ``LINK_MISSING`` and flag bit 4 while the board is in use
   * - code or disparity error, or a control character other than a comma, in character 30 or 31
     - the frame's samples are used
     - ``LINK_CODE_ERRORS``
   * - CRC mismatch
     - the frame's samples on that lane read as missing
     - ``LINK_CRC_ERRORS``, ``LINK_MISSING``, flag bit 4
   * - index other than the expected one (the last accepted plus 1), the other numbering's and a possible sync index (link part, Index check)
     - the frame is not written. Both numberings move on by one, and a sync at the refused frame stays possible, so one bad index costs one frame wherever it falls
     - ``LINK_INDEX_ERRORS``, ``LINK_MISSING``, flag bit 4
   * - a possible sync index, with no code error in characters 0 to 2. With ``n`` frames since the last clean frame taken, this is ``k`` up to ``n`` where the expected index is a multiple of 32 plus ``k`` once the lane has taken a sync since lock, and any ``k`` up to ``n`` before that. While the numbering in use rests on a single clean frame, a ``k`` that the other numbering allows by the same rule is possible too
     - written at its own index. A clean one starts a new numbering and the old one is kept. If the next clean frame carries the old numbering, the old numbering resumes and the frame costs itself. If the next clean frame confirms the new numbering and the old one rested on a single clean frame taken as a possible sync, that frame had the wrong index and costs itself. A frame that only the other numbering allows is held until the next clean frame decides, and neither it nor the frame that the numbering in use rests on is read in that time. A held frame that is kept reaches the buffer at character 18 of the frame after the deciding one, so it reads as missing unless ``ALIGN_LATENCY`` exceeds the board's frame latency by about 2.6 sample periods
     - nothing for a sync. Otherwise ``LINK_INDEX_ERRORS`` (counted with the next clean frame), ``LINK_MISSING``, flag bit 4
   * - more than 4 bad frames in a lane's last 64 frames, where a frame with any of the faults above counts once
     - lock lost, link restarted
     - ``LINK_RESTARTS``, flag bit 0 and the links-out bit
   * - comma out of place
     - the lane hunts again, lock lost, link restarted
     - ``LINK_RESTARTS``, flag bit 0 and the links-out bit. Whether it also counts in ``LINK_CODE_ERRORS`` is free
   * - forwarded clock stopped
     - seen from ``clk_dsp`` after about 16 to 22 clocks. Samples received whole before the stop are still used. A stop while the board waits for lock, after its clock has run again for about 8 link clocks, restarts the link domain as well
     - ``LINK_RESTARTS``, flag bit 0 and the links-out bit (``LINK_RESTARTS`` only when the board was in use)
   * - frames that arrive after their read, or a missed ping marker
     - every read is missing, and after 16 such periods the link is restarted
     - ``LINK_MISSING`` (384), ``LINK_RESTARTS``, flag bits 0 and 4 (see Missed sync marker and late front end)

The host can also restart a board with ``CONTROL`` bits 7:4, and every board restarts on an ``ALIGN_LATENCY`` write and on a ``clk_dsp`` reset.

Ports
-----

Board ``k`` is A to D for ``k`` = 0 to 3. Ports in ``clk_dsp`` are registered outputs unless marked.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_dsp``, ``rst_dsp``
     - in
     - 1
     - 
     - processing clock and its reset, asserted asynchronously and released on a clock edge
   * - ``link_clk``
     - in
     - 4
     - 
     - geared link clock of each board
   * - ``link_rst``
     - out
     - 4
     - ``link_clk[k]``
     - link domain reset of board k. Asserted at once when ``link_restart[k]`` rises, released on the third ``link_clk[k]`` edge after it falls. It stays asserted while the link clock is stopped
   * - ``link_restart``
     - out
     - 4
     - ``clk_dsp``
     - high while board k is held in restart, at least 16 clocks per restart and throughout ``rst_dsp``. This is the port to drive the pad cells' start-up sequence (``restart`` of ``link_io``), because ``link_rst`` cannot be released while the divider that makes ``link_clk`` is held
   * - ``lane_bits``
     - in
     - 32
     - ``link_clk[k]``
     - board k lane l at ``[(2k + l)·4 +: 4]``, earliest bit in bit 0
   * - ``sample_strobe``, ``phase``, ``sample_mod``, ``sync_strobe``
     - in
     - 1, 7, 12, 1
     - ``clk_dsp``
     - ping timing. ``sample_strobe`` with ``phase = 0``, ``sample_mod`` valid with it, ``sync_strobe`` only together with ``sample_strobe``
   * - ``align_latency``
     - in
     - 5
     - ``clk_dsp``
     - ``L``, 4 to 24. Any change restarts every link
   * - ``restart_request``
     - in
     - 4
     - ``clk_dsp``
     - one-clock pulse per board
   * - ``bus_valid``, ``bus_slot``
     - out
     - 1, 6
     - ``clk_dsp``
     - high on 48 consecutive clocks of every sample period, phases 6 to 53, with ``bus_slot`` 0 to 47
   * - ``bus_data0``, ``bus_data1``
     - out
     - 16, 16
     - ``clk_dsp``
     - element ``bus_slot`` (boards A and B) and element ``48 + bus_slot`` (boards C and D), zero when missing or when the board's samples are not used (see Samples of a board out of use)
   * - ``bus_sample_mod``
     - out
     - 12
     - ``clk_dsp``
     - ``n mod 2560`` of the period in which the sample is read. The sample was taken in period ``n - L``
   * - ``link_locked``
     - out
     - 4
     - ``clk_dsp``
     - board k's link domain is locked, through a two-flop synchronizer
   * - ``link_in_use``
     - out
     - 4
     - ``clk_dsp``
     - board k's samples are used
   * - ``missing_event``
     - out
     - 1
     - ``clk_dsp``
     - the bus word in this clock is a sample of an in-use link read as missing (one or both words)
   * - ``crc_errors``, ``code_errors``, ``index_errors``, ``missing_samples``, ``restarts``
     - out
     - 128 each
     - ``clk_dsp``
     - 32-bit counters, board k at ``[32k +: 32]``
   * - ``fe_status``
     - out
     - 64
     - ``clk_dsp``
     - board k at ``[16k +: 16]``: lane 1 flags in bits 15 to 8, lane 0 flags in bits 7 to 0

Element bus timing
------------------

The bus of a sample period starts 6 clocks after the clock with ``sample_strobe``, so slot ``s`` is on the bus at phase ``s + 6`` of the same period. The bus runs in every period after the first sample strobe that follows ``rst_dsp``, whether links are in use or not. A board that is not in use contributes zeros.

In period ``n`` the bus carries the samples that the front ends took in period ``n - L``. Across a sync this continues unchanged: in periods ``n_s`` to ``n_s + L - 1`` the bus carries the last ``L`` samples of the old ping, and in period ``n_s + L`` sample 0 of the new one.

Link in use
-----------

``link_in_use[k]`` rises 3 clocks after the sample strobe of period ``n_s + L``, before the first read of that period. ``n_s`` is the first sync for which ``link_locked[k]`` is high in the clock of its sync strobe or in the clock after. It falls:

- 1 clock after ``restart_request[k]``, 3 clocks after a change of ``align_latency``;
- 1 clock after ``link_locked[k]`` falls (comma out of place, or more than 4 errors in a lane's last 64 frames);
- about 16 to 22 clocks after ``link_clk[k]`` stops;
- 2 clocks after the bus word of board k's last read (bus slot 23 for boards A and C, 47 for B and D) in the 16th sample period in a row in which at least one read of board k was missing. That is phase 31 or 55 of the period, before the next period's reads.

Bus words of a board read after ``link_in_use[k]`` falls are never counted as missing. The packet flags follow ``link_in_use[k]`` and are the beam path's job.

Samples of a board out of use
-----------------------------

Which samples of board k the bus carries around a loss is fixed by the frames, not by the clock in which ``link_in_use[k]`` changes.

.. list-table::
   :header-rows: 1

   * - Event at board k
     - Bus words of board k
   * - ``link_clk[k]`` and the lanes stop after the last bit of the frame of index ``q``
     - every sample up to index ``q - 1`` whose frame passed its CRC, as in use. Zero from index ``q`` (the frame cut off by the stop) until the board rejoins
   * - lost lock, missing run, ``restart_request[k]`` or a change of ``align_latency``
     - zero from the first read after ``link_in_use[k]`` falls until the board rejoins
   * - the board rejoins at sync ``n_s``
     - every sample from index 0 of the new ping, read in period ``n_s + L``. The samples of the old ping read in periods ``n_s`` to ``n_s + L - 1`` are zero

Frames that failed their CRC before a stop read as zero, on one lane or both, and the whole frames after them are still used. A read of a frame lost to the stop that comes before ``link_in_use[k]`` falls is counted as missing. The link locks about 9 sample periods after ``link_clk[k]`` returns, so a board whose clock returns at least 16 sample periods before a sync rejoins at that sync. Closer to the sync it may rejoin there or at the next one.

Counters
--------

Every counter is 32 bits, is cleared only by ``rst_dsp`` and wraps. A link restart does not clear them.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``crc_errors``
     - lane frames whose CRC did not match, while the link domain was locked. A character with a code error enters the CRC as the byte that the decode gives it: 0x00 for a code that is no character, its own byte for a disparity error or a control character
   * - ``code_errors``
     - characters that are not valid 8b/10b for the running disparity, and control characters outside character 0, while locked
   * - ``index_errors``
     - lane frames whose index was refused, and frames taken with a possible sync index that a later clean frame showed to be none, while locked. The second kind is counted at character 30 of the clean frame that shows it, or at character 31 when that frame shows two
   * - ``missing_samples``
     - bus words of an in-use board that were missing (full index other than the read index, or CRC-good bit clear). It increments 2 clocks after the ``missing_event`` clock
   * - ``restarts``
     - times ``link_in_use[k]`` fell

Error counts reach ``clk_dsp`` through a synchronizer and are added about 5 clocks after the event in the link clock. The CRC error of a frame is counted when its character 29 is decoded. ``fe_status`` takes the flags character of every lane frame with a good CRC and no code error, a few clocks later. It keeps its last value through a link restart.

Missed sync marker and late front end
-------------------------------------

A word is used only when its full 16-bit index equals the aligner's read index, and a board that misses at least one sample in each of 16 periods in a row is restarted. The table gives what a testbench sees for board k when nothing else goes wrong. ``n_s(p)`` is the sync period of ping ``p``.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``missing_samples`` (``LINK_MISSING[k]``)
     - ``restarts`` (``LINK_RESTARTS[k]``)
     - ``link_in_use[k]``
     - Ping flags
   * - front end k misses the marker of ping ``p`` and sees the next one, frames clean, ``P`` not a multiple of 65,536
     - grows by exactly 384: every read of periods ``n_s(p) + L`` to ``n_s(p) + L + 15``
     - grows by exactly 1
     - falls in period ``n_s(p) + L + 15`` and rises again in period ``n_s(p + 1) + L``, 3 clocks after its sample strobe
     - ping ``p`` invalid (bit 0) and samples missing (bit 4) with links-out bit k, in every packet of the ping. Pings ``p - 1`` and ``p + 1`` are not affected
   * - front end k sends clean frames that arrive at least one period after their reads (``D >= L + 1``), for example ``L + 100`` periods late
     - grows by exactly 384 in every ping that board k joins
     - grows by exactly 1 in every ping that board k joins
     - rises in period ``n_s + L`` of each ping after board k has locked and falls in period ``n_s + L + 15``
     - every ping invalid with links-out bit k, and samples missing (bit 4) in every ping that board k joins

In both cases the CRC, code and index error counters do not move. Board k contributes zero to the element bus for every sample of ping ``p`` in the first case, and for every sample in the second. No word of board k is ever used with the wrong index. The link relocks about 10 periods after it leaves use, so the next ping is reached for any legal ping period.

When events meet
----------------

.. list-table::
   :header-rows: 1

   * - Events in one clock
     - Outcome
   * - ``restart_request[k]`` while board k is held
     - the 16-clock hold starts again
   * - ``restart_request[k]`` and a loss of board k
     - one restart, counted once if the board was in use
   * - the 16th period of a missing run and a loss of lock, a stopped clock or a restart request
     - one restart, counted once
   * - ``align_latency`` change and ``restart_request``
     - every board restarts, each counted once if it was in use
   * - sync strobe while a board is in ``READY``
     - the board joins at ``n_s + L``
   * - ``link_locked[k]`` rises in the clock of a sync strobe or the clock after
     - the board joins at this sync. If it rises later, it waits for the next sync
   * - sync strobe while waiting for ``n_s + L``
     - the wait restarts from the new sync
   * - ``rst_dsp`` ends, sample strobe or restart request in the first clock after it
     - both are taken
   * - ``link_clk[k]`` stops again while board k waits for lock, in the start-up sequence after a restart request or a stop
     - the link domain is restarted once the clock has been seen running since the hold, and the board locks after the clock's last return. A clock that never ran since the hold is not a new stop
