Bit-exact model
===============

The Python package ``mbes_model`` in ``model/`` is the reference for every word of the receive chain. It follows the specification's DDC, ring and beamformer, steering, requantizer, beam packet and lane frame definitions literally, in int64 numpy arrays with explicit round, wrap and saturate helpers. The RTL must match it word for word, and the DDC and beam unit vectors and the expected beams of the top-level cases carry that comparison. The figures below come from the report run recorded in the Model results document.

Structure
---------

Each stage of the chain is one function that takes whole arrays of elements and samples:

- ``ddc.ddc`` takes element samples ``x[e, n]`` from a first processing period ``n0`` and returns ``y[e, m]`` with the specification's indexing, so output ``m`` uses samples up to ``n = 40m + 39``. The state is zero at ``n0``, which is the same as a ``clk_dsp`` reset followed by zero input.
- ``beam.beamform`` forms range samples of one sector and ping from the DDC outputs, the steering registers, ``M``, ``t_int``, ``T_lead`` and the sync output period. ``beam.requantize`` gives the 16-bit words.
- ``system.run_case`` reads a top-level case, builds the front-end samples with their events and returns the expected beams of every compared ping.

The CIC integrators are running sums modulo 2^29, which equal the specification's per-sample updates because the wrap is modular. The tests compare each vectorized stage with a per-sample transcription of its definition in Python integers, and the 8b/10b tables with known code words and a full round trip.

FIR design
----------

We design the FIR by linear programming at the 120 kS/s FIR input rate. The amplitude of the symmetric FIR times the CIC droop must stay within 0.0075 of unity from 0 to 10 kHz and equal unity at 0 Hz, must not exceed 1.0075 from 10 to 20 kHz, and the program minimizes its peak from 20 to 60 kHz. The 0.0075 (about 0.065 dB) leaves room for coefficient quantization under the ±0.08 dB target.

The stopband starts at 20 kHz because the neighbouring sector's band starts there and folds onto the passband at 30 kS/s. Other sectors' bands and all mixer images except one land in the same stopband after the CIC fold. The exception is the image at 600 kHz (255 + 345 and 285 + 315 kHz), which the CIC null removes.

The tap count is the smallest whose quantized chain meets both targets, a cross-sector rejection of at least 72 dB for the worst tone and ±0.08 dB of passband ripple:

.. list-table::
   :header-rows: 1

   * - Taps
     - Design stopband
     - Worst rejection, quantized chain
     - Ripple
   * - 38
     - -68.0 dB
     - not quantized
     -
   * - 39
     - -70.3 dB
     - 70.21 dB
     - +0.065/-0.066 dB
   * - 40
     - -72.9 dB
     - 72.79 dB
     - +0.065/-0.065 dB

The quantized coefficients are scaled so that the DDC output noise is 10 LSB rms for the assumed front-end floor, and ``S_fir`` is the largest shift for which every coefficient fits 18 bits. The result is 40 taps, ``S_fir`` = 18 and a coefficient sum of 402,856 (a DC gain of 1.537 in the FIR). The taps are symmetric, ``h[t] = h[39 - t]``:

.. list-table::
   :header-rows: 1

   * - t
     - h[t]
     - t
     - h[t]
     - t
     - h[t]
     - t
     - h[t]
   * - 0
     - 204
     - 5
     - -2,217
     - 10
     - 5,719
     - 15
     - -5,963
   * - 1
     - 152
     - 6
     - -1,392
     - 11
     - 184
     - 16
     - 17,238
   * - 2
     - -101
     - 7
     - 1,049
     - 12
     - -8,538
     - 17
     - 47,914
   * - 3
     - -846
     - 8
     - 4,393
     - 13
     - -16,184
     - 18
     - 77,013
   * - 4
     - -1,751
     - 9
     - 6,716
     - 14
     - -16,890
     - 19
     - 94,728

``python3 -m mbes_model fir-design`` repeats the design and writes the coefficients into ``rtl/ddc/fir_coefficients.vh`` and the model's JSON file. The RTL must not edit the include file.

A symmetric pre-add halves the products to 20 per output, element and component. Per lane that is 48 x 20 x 2 = 1,920 multiplies in an output period of 3,200 clocks, so one multiplier per lane suffices.

Derivations
-----------

Gain and clip level
~~~~~~~~~~~~~~~~~~~

The mixer scales by 131,071 / 2^14 and keeps half of a real tone in each sideband, the CIC gains 1,000, the FIR input drops 8 bits and the FIR gains 402,856 / 2^18. An in-band tone of amplitude ``A`` ADC LSB therefore leaves the DDC with a complex amplitude of::

    A x 4.0 x 1,000 / 256 x 1.537 = 24.01 A

The 18-bit output saturates above 131,071, which is 5,459 LSB or -15.57 dBFS at the center and -15.63 dBFS at the passband peak. The noise rule alone, at exactly 9.13 LSB, would allow -14.78 dBFS. We spend 0.8 dB of clip level on a 10 LSB noise target, so that the 0.1 % rule holds with margin.

Noise
~~~~~

White noise of 2.0 LSB rms at the ADC is 2.0 x 8 / sqrt(2) = 11.3 LSB per component at the mixer output. The CIC's noise gain of sqrt(55,252) and the 8 dropped bits give 10.4 LSB at the FIR input. The FIR's noise gain is the norm of the whole chain's impulse response, so that the CIC's shaping of the noise is included, which gives 9.99 LSB at the DDC output. A beam adds 96 independent elements with weights of magnitude 131,071, so shift 20 leaves 9.99 x 131,071 x sqrt(96) / 2^20 = 12.2 LSB. Shift 21 would leave 6.1 LSB and break the rule, so 20 is the largest shift that keeps the noise floor. Every point was also measured on the bit-exact chain (Model results, Requantization noise).

Transmit lead
~~~~~~~~~~~~~

Output ``y[m]`` uses processing periods ``40m + 22 - 10N`` to ``40m + 39``. Range sample 0 of a sector with ``t_int = 0`` reads ``y[m_s + T_lead - d]``, and the ping's first sample is processed in period ``n_s + L``. Every sample that feeds the ping is taken after its own sync when::

    40 (T_lead - d_max) >= 10 N - 22 + L

With N = 40 and L = 24 this is ``T_lead >= 11 + d_max``. The delay ``d`` of a far-field beam of the 96-element array is at most 2 output samples (end-fire, 48 elements from the reference), so the least transmit lead is 13 output periods. A model test shows 13 to be clean and 12 to leak the previous ping. The specification's 24 covers steering delays up to 13 output samples.

Range reference
~~~~~~~~~~~~~~~

The center of the chain's impulse response lies 208.5 input samples behind the newest sample of ``y[m]``: 13.5 in the CIC and 195 in the FIR. Range sample ``r`` is therefore centered on a two-way time of ``40 r - 169.5 - L`` input samples after the sector's transmit, which is 148 us before ``40 r`` at ``L`` = 8. The host must subtract this offset.

DDC memories
~~~~~~~~~~~~

The CIC integrators move 3 x 2 x 29 = 174 bits each way per clock and lane when the lane takes one element per clock for 48 clocks. An EBR in 512 x 36 mode reads and writes 36 bits per clock, so a lane needs 5 and a sector 10. Spreading the integrator updates over all 80 clocks of the sample period lowers this to 3 per lane, at the cost of a small input buffer. The FIR history holds 96 x 40 x 2 x 21 = 161,280 bits, which is 9 EBRs at full packing and 10 with room for the 4 samples that arrive while an output is computed. The comb state fits 1 EBR. A sector needs about 20 EBRs (16 with the spread schedule), not the requirements' 14.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below.

- ``tau`` "held in 36 bits" wraps modulo 2^36, as the lane accumulators do. No slope and rate reach the wrap within a window of 14,000 range samples (the step stays under 2^29.2 and 48 steps under 2^35), so the reading matters only for longer windows. The phase ``p`` does not depend on the wrap.
- ``C[p]`` and ``S[p]`` round ties away from zero, like the LO tables. No entry of either table is a tie, so the choice does not change a value.
- DDC saturations are counted per word, I and Q separately.
- A ``link_stop`` at front-end index ``Q`` stops the forwarded clock after the last bit of frame ``Q - 1``, which the stop cuts off before its CRC is checked. The model zeroes the board from sample ``Q - 1`` to the end of the ping in which the clock returns, as the specification's rule for a stopped clock gives. The case parser refuses a clock that returns less than 16 sample periods before a sync, because the ping at which the link rejoins would then depend on the testbench's timing. The model takes no timing from the testbench.
- A ``reset link<k>`` zeroes the board from the event's index to the end of its ping. The RTL takes the board off the bus in the clock in which the host's restart arrives, which the model cannot place to the sample, so no case puts a link reset inside a compared filter history.
- A beam packet always holds 5 range samples. The model does not define a last packet for a window that is not a multiple of 5, and every case uses a multiple of 5.

Open points
-----------

These are reported to the specification's owners and not decided by the model:

- The specification does not yet state the DDC clip level. It is -15.6 dBFS with these coefficients.
- With the default window of 14,000 and ping period of 14,400, a link lost 0.2 ms before a sync falls after the earlier ping's last range sample, so that ping stays valid under the specification's rule. Only the ping after the sync is flagged.
- The samples-missing flag is ambiguous for the first ``L`` reads after a sync, which still return the previous ping's samples. The register ``LINK_MISSING`` counts missing samples only while the link is in use, while the alignment buffer section counts them also when the link is out of use.
- Whether the DDC saturation flag is per sector or shared by all sectors is not stated.
- The band-edge loss of steered beams reaches 2.16 dB near 19 degrees for the 96-element array, more than the 1.65 dB of the design review's DR-8, because the fractional delays gather near half an output sample there.
- The range offset above is not removed by the specification.
