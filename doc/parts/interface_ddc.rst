Sector mixer and decimating filter interface
============================================

Ports
-----

``sector_ddc`` has one parameter, ``K`` (17, 19, 21 or 23), which selects the LO tables of the sector. Every port is in ``clk_dsp``, and every output is a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - ``clk_dsp`` and its reset, asserted asynchronously and released on a clock edge
   * - ``bus_valid``, ``bus_slot``
     - in
     - 1, 6
     - element bus beat, slot 0 to 47. Every sample period must carry 48 consecutive beats in slot order, and the periods must follow each other without a gap
   * - ``bus_data0``, ``bus_data1``
     - in
     - 16, 16
     - element ``bus_slot`` and element ``48 + bus_slot``, two's complement
   * - ``bus_sample_mod``
     - in
     - 12
     - ``n mod 2560`` of the sample carried, the same on all 48 beats
   * - ``ring_we``
     - out
     - 1
     - one ring write of ``ring_data0`` and ``ring_data1``
   * - ``ring_element``
     - out
     - 6
     - bus slot of the two elements written, 0 to 47 (lane 1 element = 48 + this)
   * - ``ring_slot``
     - out
     - 6
     - ``m mod 64`` of the output ``y[m]`` written
   * - ``ring_data0``, ``ring_data1``
     - out
     - 36, 36
     - ``{I[17:0], Q[17:0]}`` of ``y[m]`` for element ``ring_element`` and for element ``48 + ring_element``
   * - ``saturation_event``
     - out
     - 1
     - high with a ring write in which one or more of the four words saturated
   * - ``saturation_count``
     - out
     - 32
     - saturated output words since the reset, I and Q counted separately. Sticks at 2^32 - 1

The inputs are registered once before use, so the bus may come straight from a pipeline register elsewhere on the die. Nothing in the unit depends on the clock of the sample period at which the bus starts.

Ring writes
-----------

Output ``y[m]`` uses samples up to period ``40m + 39``. It is written during output period ``m + 1`` counted on the bus, that is after the beat with ``bus_slot = 0`` and ``bus_sample_mod mod 40 = 0`` of period ``40(m + 1)``:

- 48 writes, one per bus slot in increasing order, one every 40 clocks;
- the write of slot ``i`` is 61 + 40 ``i`` clocks after that beat, so all 96 elements are written 1,259 clocks before output period ``m + 2`` starts;
- each write carries both lanes of one slot.

``saturation_event`` is high in the clock of the write that saturated. ``saturation_count`` counts the same words one clock later. Each saturated word counts as one, so a write adds 0 to 4.

After a reset
-------------

During ``rst`` the unit takes no bus beat and makes no ring write, ``saturation_event`` is low and ``saturation_count`` is zero. After the release it starts on the first beat with ``bus_slot = 0``, so a burst that was under way at the release is not used. Call that beat's period ``n0``. The outputs are those of the specification's chain started from zero state at ``n0``, as if every earlier sample were zero. The first ring write is of ``y[m0]``, where ``m0`` is the least ``m`` with ``40m + 39 >= n0``, during output period ``m0 + 1``. No write of an earlier output follows the reset, and a beat in the first clock after the release is taken like any other.

When events meet
----------------

.. list-table::
   :header-rows: 1

   * - Events in one clock
     - Outcome
   * - ``rst`` during a ring write sequence
     - the writes stop at once, and the output they belonged to is not written again
   * - ``rst`` released in a burst
     - the rest of that burst is ignored, the unit starts with the next period
   * - saturation in the last write before ``rst``
     - ``saturation_count`` is cleared, the word is not counted
