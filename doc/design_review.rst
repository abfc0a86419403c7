Design review
=============

The plan was reviewed against the requirements before design work started, by
readers who had no part in it and who worked concrete cases through it. A
second reading of the plan added cases S1 to S4, which were fixed in the
specification before the affected unit was written. Findings S5 to S8 came
later, from the first synthesis and the testbench. S9 and S10 came from a
review of the S5 fix by a reader who had only the requirements and the
specification and who worked the cases on a bit-level model of the cascade
written from the specification. A review of the S9 and S10 fix from the
specification alone worked the slot's loop and staleness count, the S9 and S10
cases, 120 random sets of three off-bin carriers and the edge cases on a model
of the specification's equations, and found S11 and S12. With every carrier on
an active slot, the own carrier turns by the same angle in error and
regressor, and no case went wrong. The S9 case ended 77 dB or more down per
carrier, the 4,000, 2,000 and 1,000 case 78 dB, the worst of 24 phase sets at
bins 0, 128 and 256 was 60 dB and the worst random set 40 dB. A downstream
slot loaded at an epoch boundary or released after its carrier had gone, a
slot loaded while downstream carriers are strong, and two pins on the same or
neighbouring bins all settled again within the epoch after the change. No
residual saturated, even with a 7,000-count carrier opposite slot 0's bin
(largest difference 14,698). The widths of the new products were recomputed
for any table contents, and nothing wraps. Reset and the inactive slot were
checked against the equations only (zero histories and coefficients, and ``e``
equal to ``x``). The latency of 3 + 2 x ``SLOTS`` is unchanged, because the
error sections are off the sample path. Input gaps, the frame path and
allocator (slots were loaded directly), other values of ``SLOTS``, the gate
timing of the subtraction cycle and a ``STEP`` change on an active slot were
not worked. The new floorplan was reviewed from the specification alone. The
band areas of both revisions, the longest wire hops, the west channel and the
memory pin edges were worked on the macro sizes of the kit, and S13 was found.
The longest hop, the bin stream from the FFT engine round the rows to the
tracker, is about 3.6 mm through the channel. With the kit's wire resistance
and a repeated buffer at the slow corner, that is roughly 1.1 ns of the 8.08 ns
that the period leaves. The channel has about 790 tracks on Metal2 and Metal4
for about 200 nets that must cross it, and every memory has its pins towards
the logic that reads it, so no fault was shown there.

The slot change of release 1.1 (two seeds, the tap window and one error
section) was reviewed twice from the requirements and the specification
alone, each time by a reader who had no part in it and who worked the cases
on a bit-level model of the cascade written from the specification. The
first reading worked a slot whose carrier leaves, pairs of slots on bins 100
and 101 and on 100 and 103 with carriers on, between and beside the bins,
the loop and tap ages, the widths of the window for any table contents, the
three S11 cases, off-bin and full-scale carriers, bins 0, 128, 256 and 384,
and 200 random scenes with a carrier without a slot. It found S14 to S19,
and the window was narrowed from 2^-6 to 2^-8 for S14. The second reading
worked the same classes on the narrowed window with 400 random scenes and
every ``STEP`` from 0 to 15, and found S20 and S21. At ``STEP`` 8 no scene
missed ``A(v)``, ``R(v)`` or 20 dB, the worst owned carrier ended 27.6 dB
down, a carrier whose slot stays active after it leaves changed the other
carriers by under 0.05 dB, and the neighbouring pairs ended 51.9 to 92.8 dB
down. Neither reading modelled the RTL, input gaps, ``SLOTS`` other than 3,
the tracker and allocator, or runs longer than ten epochs.

S7's harm and S22 were found in tracking cases of release 1.1 with one
strong carrier in low noise.

S6 and S13 stand as accepted and fixed below, and S15, S19, S20 and S21 are
accepted as limits that the specification and the integration notes state.
The last column names the testbench run (``+test=NAME``) or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block floating point scaled only after a stage passed half range, but
       a radix-2 butterfly grows a part by up to 1 + sqrt(2). Three carriers
       at bins 350.625, 224.75 and 362.75 overflowed at stage 8.
     - serious
     - Shift every stage's inputs by 0, 1 or 2 bits to below a quarter of full
       range, count the bits in the block exponent, saturate as a backstop,
       flag saturation in ``STATUS.FFT_SATURATED``.
     - ``fft_fullscale``: bin-by-bin comparison with the model, flag stays 0; passes
   * - R2
     - Resets cleared the held fields of the APB crossing while the other side
       captured them, so a write could land as zero at address zero, and a
       read could return a cleared value without error.
     - serious
     - Held address, data, strobes, direction and read data take no reset.
       Resets clear only the request and acknowledge levels and the state
       machines. The core acts on a request only after seeing it low.
     - ``resets``: each reset in every cycle of a read and a write; passes
   * - R3
     - A carrier at bin 100.5 passed the threshold in four bins and took all
       four slots, so a second carrier was never cancelled.
     - serious
     - Only a local maximum of the median is a candidate, and bins within two
       of an assigned bin count as assigned.
     - ``offbin``: one slot per carrier holds; passes
   * - R4
     - A released slot kept its last prediction, so the output never again
       equalled the input.
     - serious
     - An inactive slot feeds zero to its subtractor and clears its taps. Only
       the tap and update registers are gated.
     - ``release``; passes
   * - R5
     - The frame band under ``fft0`` and ``fft1`` was 151 um and would reach
       73 to 80% density after scan, clock tree and repair.
     - serious
     - The middle row moves 35 um south for a band of 186 um, and rows are
       placed from the core edges.
     - revision A placement, band densities in runs 001 to 003 (36 to 50%)
   * - R6
     - Ports had budgets in one mode only, so sign-off found unconstrained
       endpoints in both modes.
     - serious
     - Every port is constrained in both modes.
     - ``signoff run --early`` in both modes; passes in run 002
   * - R7
     - The 512-word SRAMs read in 6.1 to 6.7 ns, which leaves about 1 ns after
       a 5% derate.
     - minor
     - The first flop sits at the macro pin, all update logic follows it, and
       the clock tree may clock these macros early.
     - placed timing of the SRAM read paths, 0.62 ns left in run 002
   * - R8
     - A seed read for a pinned slot and an APB table write could meet on the
       single table port while the engine was disabled.
     - minor
     - APB table access only while ``STOPPED``, which includes a pass that is
       due, otherwise PSLVERR.
     - ``registers``; passes
   * - R9
     - With a long input gap, frame B's load read ``cap1`` before capture had
       written it.
     - minor
     - A load starts only once its frame's last sample is captured.
     - ``cadence``: gap of several thousand cycles inside frame B; passes
   * - R10
     - The macro coordinates fitted only a core 1,045 um tall. A 4% smaller
       cell area pushed the north row outside.
     - minor
     - Rows are placed from the core edges. Revision B is held at 2,340 um
       wide if the area would make it narrower.
     - floorplan script on the first synthesis's area, run 001
   * - R11
     - At a table scale of 32,768, entry 128 holds -1.0 and its negation
       wraps, so bin 128 was seeded with -j.
     - minor
     - Scale 32,767 and saturating negation.
     - ``seeds``: bins 0, 128 and 256 match the model exactly; passes
   * - R12
     - The 3% IR-drop figure covers only the block, while the chip's drop to
       the TopMetal2 crossings adds to it.
     - minor
     - The block keeps 3% from its own feed points. The integration notes give
       the block's drop.
     - sign-off ``ir`` with the crossings as sources; not run yet, since the
       block is not routed
   * - R13
     - The frame path analyses 768 of every 4,096 samples, so the 50% overlap
       holds only within a pair.
     - minor
     - Stated in the specification. It is the rate that the requirements set.
     - throughput figure of ``workload``; passes
   * - S1
     - Three carriers (2,500, 2,500 and 2,400 counts) fit 14 bits, but slots 0
       and 1, seeded for the first two, roughly double the third to 9,580,
       and a 14-bit cascade clips it before slot 2.
     - serious
     - One guard bit per slot along the cascade. Only the output stage
       saturates to 14 bits. Latency is unchanged.
     - ``guard``; passes
   * - S2
     - Tap format and overflow were undefined. Two carriers at bins 40 and
       472 drive ``w0`` towards 1.76, and a 16-bit tap would wrap at 1.0.
     - serious
     - Taps of 34 bits with a range of plus or minus 4.0, an LSB at the
       smallest step, saturating accumulation and seeds at the table's scale.
     - ``taps``: bins 40 and 472, and a carrier at bin 0; passes
   * - S3
     - A pin written before the table was loaded either blocked every table
       write or seeded the slot from random data.
     - serious
     - A pin waits for the next pass, which runs only after a processed epoch,
       so no seed read is pending while the engine is disabled.
     - ``registers``: pin before table load; passes
   * - S4
     - A carrier midway between two bins gives two equal medians, and a strict
       peak rule takes neither.
     - serious
     - A peak is above its lower neighbour and not below its upper one, with
       neighbours and exclusion taken modulo 512.
     - ``offbin``: carriers at 100.5 and between bins 511 and 0 each take one
       slot
   * - S5
     - Every slot adapts on its whole input, not on its own carrier. Equal
       carriers at bins 0, 128, 256 and 384 have no correlation at lags 1 and
       2, so the best two-tap predictor of slot 0 is zero, and its seeded
       ``w0`` decays to zero in about 9,000 samples. Three carriers in
       ``offbin`` settle at 14 to 19 dB of suppression, where one carrier
       alone reaches 42 to 52 dB.
     - serious
     - Each slot updates on a regressor, its input passed through one
       first-order notch (1 - V z^-1) per downstream slot, with V that slot's
       seed at 12 bits. The products are formed off the loop from registered
       values, and prediction, loop and latency are unchanged. The final
       error was ruled out because it breaks the five-cycle loop bound. The
       notch turns the own carrier's regressor by arg(1 - V e^(-jw)), near 90
       degrees for a downstream carrier within a few bins, which slows
       convergence there. No phase correction is made.
       The sections add about 10,500 cells to the three slots (35,400 to
       45,900 in a synthesis of the slot alone).
     - ``seeds`` 49.5 dB, ``offbin`` 43.0 dB, ``guard`` 47.3 dB, ``taps``
       peak Re(w0) 1.80; pass
   * - S6
     - The plan's 4,500 cells per slot assumed cheap multipliers. Eight
       18-bit products take about 10,000 cells, and a slot synthesizes to
       about 14,000, so four slots alone exceed the 32,000 cells planned for
       the block.
     - serious
     - ``SLOTS`` is 3, the count nearest the plan, and the planned size is
       corrected to the synthesized one. Sharing the multipliers between the
       two cycles of a sample would save about a third of a slot but puts a
       mux in the loop, which the plan rejected.
     - run 001 and the unit counts of later runs
   * - S7
     - With a 5,000-count carrier the block exponent is 7, so noise of a few
       counts sits at the FFT's LSB and a noise bin reads a log power of 0 or
       32. That step exceeds the default detection threshold of 27, and
       isolated noise bins became persistent peaks that took a spare slot.
     - serious
     - The log power floors the power at 32 LSB^2 before the logarithm, so
       every bin below that reads the same at any block exponent, and a bin
       must reach about 330 LSB^2 to pass the reset threshold. A spare slot
       on a noise bin did harm once slots kept a tap window (release 1.1): it
       raised other carriers by up to 4.1 dB and held a slot that a real
       carrier needed, up to 14 epochs late.
     - ``offbin`` with four slots, where the fourth slot took noise bins;
       ``log_floor``: a 7,000-count carrier at bin 140 in noise of 2
       counts leaves every other slot free after 12 epochs, and a
       150-count carrier at bin 396 then has its slot from the seventh
       epoch and ends 45.8 dB down. Before the floor the same run held
       three slots (bins 140, 285 and 274) and left bin 396 7.7 dB up
   * - S8
     - The tracker's busy fell one cycle before the allocator saw its done
       pulse, so ``STOPPED`` could read high, and a table or bin access be
       accepted, in that cycle.
     - minor
     - The tracker stays busy in the cycle of its done pulse.
     - ``registers``: ``FRAME_PAIRS`` checked whenever ``STOPPED`` is seen
   * - S9
     - With the S5 fix, the notch sections turn a slot's own carrier in its
       regressor by the sum of their angles, and two downstream carriers on
       the same side of it take that past 90 degrees. Carriers of 3,000,
       2,500 and 2,000 at bins 100, 150 and 230: slot 0 starts at 59 dB and
       falls to 21 dB by epoch 37 as its update turns against it. Slot 0 is
       past 90 degrees in a quarter of random three-carrier cases.
     - serious
     - Fixed. The update takes its sign from the difference passed through
       the same sections as the regressor, so the own carrier is turned by
       the same angle in both and the correlation goes with
       ``|1 - V e^(-jw)|^2``. Each section adds one product on the
       difference history, with the operand cut to its top bits and a one
       appended (12 to 14 bits). The products are formed from registered
       values in the cycle after the subtraction, the sum and its sign lie
       in the subtraction cycle, and the loop stays at four cycles with taps
       two samples stale. The error holds differences up to two samples
       older. The slots grow from 53,177 to 63,477 cells in synthesis.
     - ``carriers``: this case 46.4 to 46.8 dB from epoch 3 to 22, each
       carrier 70.7 dB or more down; ``seeds`` 48.7 dB, ``offbin`` 43.9 dB,
       ``guard`` 47.3 dB; pass
   * - S10
     - The residual's sign still holds the downstream carriers, and its
       intermodulation products (such as 2 f_b - f_c) land on the slot's own
       carrier for equally spaced carriers. At bins 0, 128 and 256, 5 of 24
       random phase sets leave a carrier at 11 to 12 dB in epoch 3.
       Carriers of 4,000, 2,000 and 1,000 at bins 100, 150 and 200 drive
       slot 0's taps to -4.0 and its residual into saturation, and the
       output ends far above the input.
     - serious
     - Fixed with S9. The downstream carriers and their products are
       notched out of the difference before its sign is taken.
     - ``carriers``: the 4,000, 2,000 and 1,000 case 50.9 to 51.2 dB from
       epoch 3 to 12, and eight random phase sets at bins 0, 128 and 256
       48.4 to 48.6 dB in epoch 3; pass
   * - S11
     - A carrier without an active slot stays in every slot's error and
       regressor, so the slots still converge to the joint predictor that S5
       describes. Carriers of 2,500 at bins 0, 128 and 256, with only slot 0
       loaded while the other two wait to become persistent: slot 0's own
       carrier is 13 dB down in its first epoch, 3.4 dB in the second and 2.5
       dB after. Five carriers for three slots (3,000, 1,500 and 1,000 at bins
       100, 150 and 200 on slots, 1,500 at bins 300 and 400 without): the
       assigned carriers end 20, 6.5 and 3.3 dB down. In the S9 case, a
       hold-off of slot 1 with its carrier still present takes slots 0 and 2
       from 77 dB or more to 14 and 17 dB. Worked at ``STEP`` 8 with noise
       of 4 counts rms per part.
     - serious
     - Fixed in release 1.1. Each tap part stays within 2^-8 of its seed,
       so no carrier can pull a slot off its own, and the seeds are
       ``e^(jw)/2`` and ``e^(j2w)/2``, a second zero opposite the own
       carrier that lowers the slot's peak gain at other frequencies from
       2.0 to 1.59. With one seed of ``e^(jw)``, three slots raised the
       carrier at bin 400 by 17 dB and it clipped the output. The
       specification bounds the raise of a carrier without a slot
       (``R(v)``) and the level of an owned one (``A(v)``).
     - ``lone_slot``, ``five_carriers``, ``held_slot`` (release 1.0: 3.0,
       0.4 and 14.4 dB, all fail; release 1.1: 42.0, 39.7 and 36.0 dB,
       every carrier within its bound); pass
   * - S12
     - The update of sample ``n`` takes its sign from ``f[n]``, which holds
       ``d[n-2]`` through two products, and ``d[n-2]`` was predicted with the
       taps after the update of sample ``n-4``. In slot 0 at ``SLOTS = 3`` a
       tap change therefore steers an update eight cycles later (``p[n-2]``,
       ``e[n-2]``, ``QE_1[n-1]``, ``v_1[n-1]``, ``QE_2[n]``, sign of
       ``f[n]``), with taps four samples old, against the five cycles and
       three samples stale that the specification's bound allows.
     - minor
     - Fixed in release 1.1. The error takes only the first section, so its
       older term is ``d[n-1]``, three samples old, and the tap window keeps
       the carrier two slots downstream from pulling slot 0. The slot timing
       table gives the age of every term.
     - every run: the model records the taps behind each term and the bench
       fails on an age over three (``FIGURE term_age_max`` 3; a model that
       also counted ``d[n-2]`` failed with 4); pass
   * - S13
     - The specification's rule gives a frame band of 177 to 201 um on the
       table's areas. At 186 um, revision B's slot band has 1.63 mm² free
       outside the macros, the halos and the channel. The table's unit areas
       put 0.96 mm² of cells in it, 59% at placement and 68 to 71% after 15
       to 20% growth, against 49% and 57 to 59% in revision A. With the
       synthesis buffers taken out in proportion, B is at 50.5% and 58 to 61%.
       The frame band meanwhile stays at 33 to 47%, because its height is set
       over the bank pairs alone and the 0.09 mm² under the capture buffers
       is not counted.
     - minor
     - Fixed. The band is sized over its whole free width and stands at
       its 150 um floor, and the band check reports each band's density
       without the synthesis buffers. At placement revision B's slot band
       is at 52.4% and A's at 46.9%. A band sized over the banks alone
       (209 um) drew slot 0 into the frame band and was dropped.
     - Runs 010 and 013
   * - S14
     - With a window of 2^-6, a carrier without a slot holds a slot's taps at
       a window corner, and the upstream slots' gains then raise the owned
       carrier. Slots on bins 62, 338 and 200, carriers of 2,000 at 62, 338
       and 199 and 1,500 at 248 without a slot: bin 199 ends 16.6 dB down.
       8 of 200 random scenes ended between 18.7 and 20.0 dB.
     - serious
     - Fixed. The window is 2^-8, so an owned carrier within one bin of its
       slot's bin ends at least 22.4 dB down with three slots, and the
       specification states that bound at the output.
     - ``five_carriers``, ``held_slot`` hold every owned carrier to ``A(v)``;
       the second review's 400 random scenes; pass
   * - S15
     - A carrier without a slot still clips the output once the cascade
       raises it past full scale, and the clipping's products land on owned
       carriers. Slots on 89, 325 and 147 with carriers of 1,000 and a free
       carrier at 463: bin 147 is 27.9 dB down at 2,600 counts and 9.0 dB at
       3,000.
     - serious
     - Accepted. The slot is a predictor whose prediction is subtracted, so
       some frequencies are raised, and the two-zero seed keeps that to 4.09
       dB a slot. The specification gives the clipping level (1,991 counts
       at worst with three slots), and the integration notes repeat it. A
       carrier that strong normally becomes persistent and takes a slot.
     - none; the limit is documented
   * - S16
     - The unit interfaces still gave a 34-bit command with one seed.
     - minor
     - Fixed. The specification gives the 1.1 command layout.
     - ``seeds``: both seeds of every slot after a load; pass
   * - S17
     - The gain peak was placed at 138 degrees, where ``G`` is 1.33. It lies
       at 97 degrees, 138 bins away.
     - minor
     - Fixed in the specification. The bounds were right.
     - none needed
   * - S18
     - ``V = seed >>> 4`` reaches a magnitude of 1.0006 on 245 bins, so one
       section can turn the own carrier past 90 degrees within about three
       bins of the slot two places downstream.
     - minor
     - The statement is corrected. The section's gain there is below -29 dB,
       and slots on one bin or one bin apart still ended 63.6 to 81.7 dB
       down in the review's model.
     - ``offbin``, ``seeds``; pass
   * - S19
     - Below ``STEP`` 8 the taps cross the window in a few updates and raise
       the broadband floor, by 20 dB at ``STEP`` 4 and 30 dB at 0 (window of
       2^-6).
     - minor
     - Accepted and stated with S20.
     - none
   * - S20
     - The carrier bounds assume slow taps. At ``STEP`` 2, beside an owned
       carrier of 7,000 at bin 100 on slot 2, owned carriers of 30 counts at
       bins 238 and 474 end only 7.3 and 15.0 dB down against ``A(v)`` of
       -34.4 dB. 3 or 4 of 200 random scenes miss at ``STEP`` 0 to 4, none
       from 6 up.
     - serious
     - Accepted. The specification states that the bounds hold for
       ``STEP`` 6 to 15 and that lower values spread strong carriers onto
       the others. The reset value is 8.
     - ``carriers`` at ``STEP`` 6 and the three S11 runs at 8; pass
   * - S21
     - At a load, a slot downstream of one that starts or stops cancelling a
       carrier predicts from inputs that still held it, so the residual of
       the first samples can exceed its steady level and saturate. The five
       carriers at 200 random phase sets saturated at ``N0`` or ``N0+2`` in
       40 of them.
     - minor
     - Accepted. The specification and the interface give the excursion
       (the first ``2 * (SLOTS - 1)`` samples after a load).
     - none
   * - S22
     - The standard table held ``sin^2(pi * n / 512)``, and with the load's
       mirror at ``511 - n`` that is a 513-point Hann window with its middle
       sample taken out. A carrier on a bin centre leaked into the bins two
       away at 57.7 dB below its peak (a symmetric Hann window: 63.7 dB), and
       beside a carrier at bin 140 bins 138 and 142 stayed persistent.
     - minor
     - The table holds ``sin^2(pi * n / 511)``, which with the same mirror
       is the symmetric 512-point Hann window. The RTL is unchanged.
     - none in the testbench, whose model builds the same table; the
       leakage figures come from the window's transform
