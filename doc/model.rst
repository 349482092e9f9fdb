Reference model
===============

The reference model computes the record of a track exactly as the tile must,
bit for bit. It follows the arithmetic of the Mulhouse-TXP specification step
by step with Python integers: the same 18-bit operands, 36-bit products,
40-bit sums, half-up rounding, saturation, square-root table and bin mask. It
has no notion of timing, so it serves both the tile and the top testbenches
through the vector files that it generates.

The model needs Python 3.11 and nothing outside the standard library. Every
command below runs from the repository root.

Using the model
---------------

``model/txp_model.py`` is a module. You give it a track and a 128-word table
image and it returns the record together with every intermediate result.

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import txp_model as model

   image = model.table_image([
       model.bin_words(j0=(3277, 16384, 0, 0, -1638), j1=(0, 0, 16217, -1200, 0),
                       noise=(220, -18, 40), offset=(0, 0), edge=2048)])
   track = model.decode_track(0x1234 << 16)
   result = model.transport(track, image)
   print(result.record, result.s, result.h_phi)

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``decode_track(word)``, ``encode_track(track)``
     - a ``Track`` (x0 to x4, the 15 covariance terms, tag) from a 336-bit
       integer, and back
   * - ``decode_record(word)``, ``encode_record(record)``
     - a ``Record`` from a 144-bit integer, and back
   * - ``bin_words(j0, j1, noise, offset, edge)``
     - the 16 words of one bin
   * - ``table_image(bins)``
     - the 128-word tile table of up to six bins, with bins 6 and 7 zero
   * - ``select_bin(image, x2)``
     - the \|eta\| bin of a track and whether it lies beyond every edge
   * - ``hw(v)``
     - the 3-sigma half-width of a variance
   * - ``bin_mask(face_phi, face_eta, h_phi, h_eta)``
     - the 32-bit mask of the correlator bins that a box touches
   * - ``transport(track, image)``
     - a ``Transport`` with the bin, P, w, Q, M, S, the clamp flags of each,
       both half-widths and the record
   * - ``record_word(track_word, image)``
     - the 144-bit record of a 336-bit track

Signed table words are accepted as negative numbers or as their 16-bit
patterns. The model raises an exception when an operand does not fit 18 bits
or a sum does not fit 40 bits, which the specification rules out.

Self-checks
-----------

Run the self-checks with::

   python3 model/test_txp_model.py

Each check prints its name and ``ok`` or the first difference it found. The
run ends with a line ``N passed, M failed`` and exits non-zero when a check
fails. The checks compare the model with the values given in the
specification (T(i), hw, the largest half-width), with hand-worked tracks,
and with a second formulation of the arithmetic in exact fractions on 2,000
random tracks and 40 random tables. Directed checks cover rounding at exact
halves, saturation at both rails and one LSB beyond, the \|eta\| bin rule
around every edge, phi wrap at the seam, the bin edges and each status bit.

Generating the vectors
----------------------

Write the vectors with::

   python3 model/gen_vectors.py

The generator uses a fixed seed, so two runs give the same files. It prints
the case numbers of each group, writes the files to ``tests/cases/vectors/``,
reads them back and recomputes every record. Every directed case is checked
for the condition it was built for, and the generator stops with an error if
one misses. After a change to the model or the generator, regenerate the files
and commit them together with the change.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--out DIR``
     - writes to ``DIR`` instead of ``tests/cases/vectors/``
   * - ``--check``
     - writes nothing, recomputes every record of the existing files and
       exits non-zero on a mismatch
   * - ``--show CASE``
     - prints the group, the track and every intermediate result of one case,
       which helps when a testbench reports a mismatch

Vector layout
-------------

Every file starts with one ``//`` comment line, which ``$readmemh`` skips.
The cases are grouped by table, all cases of table 0 first. A testbench loads
the image of a case's table, feeds the tracks in file order and compares each
record with the line of the same case.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Line content
   * - ``tables.hex``
     - 128 for each table, 512 in all
     - one table word, 4 hex digits, at tile address ``{bin[2:0], word[3:0]}``
       of image ``line / 128``
   * - ``table_index.hex``
     - one for each case
     - the table image of the case, 2 hex digits
   * - ``tracks.hex``
     - one for each case
     - the 336-bit track, 84 hex digits, bit 335 first
   * - ``records.hex``
     - one for each case
     - the expected 144-bit record, 36 hex digits, bit 143 first
   * - ``count.hex``
     - one
     - the number of cases, 8 hex digits

.. list-table::
   :header-rows: 1

   * - Table
     - Content
     - Edges
   * - 0
     - a realistic table with J01 = 1.0, a small bend term in J00 and one eta
       slope a bin. The top-level testbench loads it into every tile.
     - 2048, 4096, 6144, 9216, 12288, 18432
   * - 1
     - J01 = J13 = 1.0 and J03 = J11 = 0 in every bin, so that x1 and x3 place
       the face position exactly. Bin 4 has a strong J1 row and bin 5 a strong
       J0 row and noise coefficients of 1.0, to reach the rails.
     - 1024, 4096, 8192, 12288, 20480, 32767
   * - 2
     - extreme words: J rows at -2^15 and 2^15 - 1, a bin of ones, a bin of
       zeros
     - 255, 1023, 4095, 16383, 32767, 32768
   * - 3
     - random moderate words with edges that do not increase, so bins 1 and 3
       are never used
     - 6000, 3000, 12000, 9000, 30000, 20000

The groups of cases, in file order:

.. list-table::
   :header-rows: 1

   * - Table
     - Group
   * - 0
     - realistic random tracks, consecutive cases in different \|eta\| bins,
       phi wrap near +/-pi, \|cot theta\| at each edge and one LSB either side
   * - 1
     - phi bin edges and eta bin edges (distance equal to the limit and one LSB
       beyond, with half-widths of 0, random and 1,081), boxes at the phi seam,
       each status bit, \|cot theta\| at the edges, rounding at exact halves,
       P, M, S and w exactly at each rail and one LSB beyond, random tracks
   * - 2
     - extreme multiplier operands (M at -2^17 and 2^17 - 1 against J at -2^15
       and 2^15 - 1, w at 2^17 - 1 against m at -2^15, 1 x 1 at a rounding
       half, 0 x full scale), saturation at both rails, random extreme operands
   * - 3
     - \|cot theta\| at unordered edges, consecutive cases in different bins,
       random tracks

Some combinations cannot occur, so the vectors do not contain them. Status bit
0 never comes alone, because a clamped P0 is outside 16 bits (bit 3) and a
clamped P1 is outside every eta bin (bit 5). w is a square, so it never
reaches the low rail. Every product has one operand that is a 16-bit word, so
the largest products are -2^17 x -2^15 and (2^17 - 1) x -2^15.
