Reference model
===============

The reference model (model/ssbd_model/) gives the block's results for a
sequence of windows, packets and resets, as seen at the ports. It works at the
level of transactions. Each candidate is taken from the FIFO in order and runs
through one function per unit: the capture read and rotator, the FFT for each
symbol, the channel estimate with equalization into the tone buffer, and the
combiner's back end with the SSS detector and the DMRS tester. The model is not
cycle-accurate, so a test fixes the order of events by its script, and the
model applies them in that order.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - nr.py
     - PSS, SSS, the Gold sequence, PBCH DMRS and the SS/PBCH block mapping,
       after 3GPP TS 38.211 "NR; Physical channels and modulation" (sections
       5.2.1, 7.4.1.4, 7.4.2.2, 7.4.2.3, 7.4.3.1)
   * - channel.py
     - received windows: the SSB at 30 kHz spacing in a 256-point FFT at 7.68
       Msps, multipath within the CP, noise, CFO, level, 16-bit quantization
       and the sample-bus beats
   * - packets.py
     - candidate and configuration packets, candidate and status results
   * - block.py
     - candidate FIFO and its overflow, configuration copies, window
       numbering, lost and bad rules, the track, and the datapath calls
   * - capture.py, fft.py, chest.py, combiner.py, sss.py, dmrs.py
     - the bit-accurate unit models, each kept with its unit's RTL
   * - gen_cases.py
     - the bench runs in tests/cases/
   * - check_model.py
     - the decision check

Running
-------

``make model`` runs both scripts from the project's root:

.. code-block:: sh

   PYTHONPATH=model python3 model/gen_cases.py
   PYTHONPATH=model python3 model/check_model.py

The generator rewrites every run folder in tests/cases/ and prints which unit
models it used. The check rebuilds the runs in memory and fails if a result's
N_ID(1) or SSB index differs from the cell and beam that the generator sent, if
a candidate returns a different kind of result than the script intends (result,
lost, bad or none), if a tracked residual CFO misses the true offset by more
than 75 Hz (or 15% of the offset, where that is larger) on the occasions marked
for it, if the levels run does not drive the combiner's accumulators into
saturation, if the nid_mod4 run does not put the channel estimate's phase-slope
sum into the second and the third quadrant, or if any file in a run folder
differs from what the model gives now. The quadrant check needs the
bit-accurate channel estimate and is skipped while it is a stand-in. Either
script takes ``--stand-in`` with a list of units (for example ``--stand-in
capture,fft``) to run with stand-ins in place of those units.

The check also measures the DMRS sum outside the PSS span (80 of the 144
tones, which rely on the extended phase slope of the channel estimate) with a
timing error of -2, -1, +1 and +2 samples on twelve clean windows. It fails if
any of them loses 0.5 dB or more against no timing error. With the slope
extension taken out of the stand-in, the loss is about 4 dB at one sample.

The rules by which the scripts fix the order of events, and the coverage of
each run, are in the note in tests/cases/.

What is bit-accurate
--------------------

Every unit model is bit-accurate with its RTL, and block.py adds no arithmetic
of its own, so every field of every result is exact when all six are present.
A unit whose model is missing is replaced by a floating-point stand-in behind
the same call. The stand-ins reach the same decisions at the SNRs that the runs
use, but not the same metrics or residual CFO, so the generator then masks
those fields (beat 1 of a candidate result) and writes them as zero. Beat 0
holds only decisions, flags and counts, and is always compared.

The sequence generators in nr.py and the window generator in channel.py are
floating-point references of the standard and of the air interface. Their only
fixed-point step is the final rounding of each sample to 16 bits with
saturation.

Windows
-------

A window holds one SSB, placed so that symbol 0's FFT window (after its CP)
starts at the chosen timing, with noise over the whole 1,536 samples. The SNR
is set per resource element. The level is the RMS of the SSB span against a
full scale of 32,768, so peaks of a -3 dBFS window clip. PBCH data elements
are random QPSK. The CFO is applied
with a random start phase, and each window gets its own channel of three
Rayleigh taps within 8 samples.

Readings of the interface note
------------------------------

Where the interface note leaves room, the model takes these readings:

- A detect-only result has new_combination and dmrs_restart set and one
  occasion, because its sums start from its own tones.
- A lost or bad result has occasions as the track had them before the
  candidate, zero after rst_n.
- The status count of accepted candidates counts candidate packets (type 0)
  only, not configuration packets or packets of types 2 and 3.
- After rst_n, a candidate for the window in progress is lost until the next
  accepted marker. The runs send the next window before waiting for that lost
  result, so they do not depend on whether it leaves the FIFO before then.
- The track is not ended by fe_rst_n alone. The runs start a new combination
  after every fe_rst_n, so they do not depend on this reading.
- The model keeps no credit count, so it drops a packet sent without a credit
  when its FIFO holds four packets. The runs send one only into a FIFO that
  nothing can leave, where the two rules agree.
- A candidate that is lost during its read gives the same result as one lost in
  the FIFO, and leaves the channel estimate's held exponent and its valid bit
  as they were (specification, Channel estimate, Exponent). The runs of the
  released bench make such candidates only without new_combination, because
  the released RTL holds a lost candidate's exponent. The held_exponent runs
  (cr1_held_exponent, cr2_held_exponent) make them with new_combination and
  as the first candidate after rst_n.

Change CR-1
-----------

The model of change CR-1 (discarded results in the status result) is kept as
eco/cr1/model.patch, because model/ stays with the released design. ``make
cr1-model`` applies it to a copy in build/cr1/model, writes the cr1_* run
folders with the patched generator and runs the patched check on them. The
patch changes block.py, packets.py, the generator and the check:

- A bad result counts in the lost counter, as a lost one does, and either
  sets discard_seen, which the next status result reports in beat 1, bit 54
  and clears.
- A status result without a window since fe_rst_n has window 15, the window
  bits of the pointer's reset value. The released model gives 0 there, which
  no released run reads, since every status read in them follows a window.
  cr1_discard reads status before the first window and after fe_rst_n, and
  the RTL gives 15 in both.
- The generator names its runs cr1_* and adds cr1_discard. A status read in
  that run carries the lost count and bit 54 that the interface note's rules
  give, and the check fails where the model's status result differs.

Change CR-2
-----------

The model of change CR-2 (result sequence numbers) is eco/cr2/model.patch,
applied after CR-1's to the copy in build/cr2/model by ``make cr2-model``,
which writes the cr2_* run folders and runs the patched check on them. The
block numbers each result as it leaves the model's FIFO, candidate and status
results alike, and clears the count with rst_n. The generator names its runs
cr2_* and adds cr2_sequence, whose packets carry the numbers that the
interface note's rules give. The check compares the number in every result
with the count of results before it since the last rst_n of the script, and
in cr2_sequence also with the generator's figure.
