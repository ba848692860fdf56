Reference model and test cases
==============================

The reference model is a Python package (``model/``) that decodes a stream the way the block must, and
produces the coefficient beats and records that the block must send. Beside it, an encoder writes random but
valid H.264 CAVLC and MPEG-2 streams from random syntax decisions and knows the results it put in. The
testbench reads the cases that the encoder writes into ``tests/cases/``. The model uses Python 3.11 and its
standard library only.

The model follows ITU-T H.264 (clauses 7, 8.3.1.1, 8.4.1 and 9.2) and ISO/IEC 13818-2 (clauses 6 and 7 and
Annex B), and the stream and result formats in the document "Stream and result formats". Every table was typed
in from the standards.

Organisation
------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``bitstream.py``
     - bit reader (zeros and an overrun flag past the end of a unit, ``more_rbsp_data``), bit writer,
       ``ue``, ``se``, ``te``, prefix code tables
   * - ``h264_tables.py``
     - ``coeff_token`` (Table 9-5), ``total_zeros`` (Tables 9-7, 9-8, 9-9), ``run_before`` (Table 9-10),
       ``coded_block_pattern`` mapping (Table 9-4)
   * - ``h264.py``
     - H.264 decoder: NAL header, SPS, PPS, slice header, CAVLC slice data, Intra 4x4 mode derivation,
       motion vector prediction, ``nC``, residual placement
   * - ``mpeg2_tables.py``
     - Tables B.1, B.2, B.3, B.9, B.10, B.12, B.13, B.14 and B.15
   * - ``mpeg2.py``
     - MPEG-2 decoder: sequence header and extension, picture header and coding extension, slices,
       macroblocks of I and P frame pictures, vectors, DC prediction, blocks
   * - ``outputs.py``
     - record and beat packing, hex file writing and reading
   * - ``decode.py``, ``__main__.py``
     - stream decoding and the command line
   * - ``h264_encoder.py``, ``h264_plans.py``
     - H.264 encoder and its random macroblock decisions
   * - ``mpeg2_encoder.py``
     - MPEG-2 encoder
   * - ``streamgen.py``
     - the cases, their seeds, and the writer of ``tests/cases/``

The encoder does not share the decoder's neighbour code. It keeps picture-wide grids of 4x4 blocks and finds
neighbours by sample position, while the decoder follows the standard's macroblock address and block index
derivations. A round trip therefore checks one against the other.

Coverage
--------

H.264 covers profiles 66, 77 and 100 (4:2:0, 8-bit), picture order count types 0, 1 and 2, I and P slices of
CAVLC frame pictures, reference list modification and reference marking syntax, weighted prediction tables,
and the macroblock types I_NxN (4x4), I_16x16, P_L0_16x16, P_L0_L0_16x8 and P_Skip. MPEG-2 covers I and P
frame pictures in 4:2:0, 4:2:2 and 4:4:4, both DCT tables, escapes, ``macroblock_escape``, skipped
macroblocks, ``frame_pred_frame_dct`` 0 and 1, and ``slice_vertical_position_extension``.

Rules we fixed
--------------

The formats leave some points open. The model decides them as follows, and the firmware must match.

- An MPEG-2 unit is a start code with everything up to the next sequence, picture or slice start code, so a
  sequence header unit holds its extension and any user data, and a picture unit holds its coding extension.
- The unit-end record of an MPEG-2 unit carries the start code value, and that of an H.264 unit the NAL
  header byte.
- A macroblock with status 1 or 2 sends only its header record, with ``mb_x``, ``mb_y``, the format, the
  intra flag and ``mb_type`` when decoded (otherwise 0), ``QP_Y`` or ``quantiser_scale_code`` as predicted
  (before any ``mb_qp_delta``), and other fields zero. It sends no coefficient beats and is not counted in the
  unit-end record.
- Every coded macroblock drains 48 beats (4:2:0), also when its pattern is zero, as the formats say. Only
  skipped macroblocks send no beats.
- A read past the end of a unit makes the current macroblock (or the unit) a syntax error. Looking ahead
  (``nextbits``, ``more_rbsp_data``) never counts as a read.
- H.264 NAL unit types 2, 3, 4, 14, 15, 20 and 21 end with status 1. Types 0, 6, 9, 10, 11 and 12 are not
  parsed and end with status 0. An SPS whose ``vui_parameters_present_flag`` is 1 is accepted, since no field
  after the flag is needed.
- An SPS with another chroma format or bit depth, an SPS wider or taller than 512 macroblocks, a PPS with
  CABAC, slice groups or ``transform_8x8_mode_flag``, a slice of type B, SP or SI, and a P slice with more
  than four active references all end their unit with status 1. A slice that refers to such a parameter set
  also ends with status 1, and one that refers to a missing set with status 2.
- One SPS is kept, the last received, and the PPS with identifiers 0 to 3. A PPS with a larger identifier
  ends with status 1, as does a slice that names one. A slice whose PPS names another SPS identifier than the
  kept one's ends with status 2.
- An MPEG-2 sequence header with a horizontal or vertical size of 0 ends with status 2. The MPEG-1 stuffing
  code is a syntax error.
- A vector sum is kept in 16 bits and wraps. Valid streams never wrap.
- MPEG-2 skipped macroblocks in an I picture, ``coded_block_pattern`` 0 in 4:2:0, escape levels 0 and -2048,
  and a DC value outside its precision's range are syntax errors. Field pictures, B pictures, concealment
  vectors and field or dual-prime motion are unsupported (status 1).

Cases
-----

Every case directory holds ``stream.hex``, ``coef.hex``, ``rec.hex`` and ``info.txt``. The hex files have no
header, and ``info.txt`` names the generator and the seed in its first lines. The H.264 and MPEG-2 counts
below are from the current generator.

.. list-table::
   :header-rows: 1

   * - case
     - contents
     - macroblocks
     - stream bits
   * - ``workload``
     - SPS, PPS, three IDR I slices of a 60 x 5 picture, 92% I_NxN, 128.7 stream bits a macroblock
     - 300
     - 38,608
   * - ``h264_p``
     - one I slice of 12 macroblocks, then P slices across a 480 x 2 picture: 832 P_Skip, 86 P_L0_16x16,
       37 P_L0_L0_16x8, 13 intra, one to four references, 30 vectors with a component beyond 8,192 quarter
       samples, both rows' last columns, and a P_L0_L0_8x16 macroblock that ends the last unit with status 1
     - 981
     - 22,896
   * - ``dc_after_dense``
     - DC-only Intra 16x16 macroblocks two coded macroblocks after dense ones (every coefficient nonzero),
       in an I slice and in a P slice with skips between
     - 22
     - 16,944
   * - ``drain``
     - I_16x16 with a pattern of 0 and one to three DC levels, 27 bits a macroblock
     - 100
     - 2,880
   * - ``short``
     - SPS, PPS and an IDR slice of four macroblocks, for wake and reset runs
     - 4
     - 728
   * - ``mpeg2``
     - sequence header, an I picture (table one, 10-bit DC, quantiser changes, ``intra_slice_flag``) and a
       P picture (``frame_pred_frame_dct`` 0, ``f_code`` 7 and 5, long skip runs, escapes)
     - 197
     - 40,504
   * - ``mpeg2_chroma``
     - 4:2:2 and 4:4:4 sequences 3,008 lines tall (so slices carry the vertical position extension), I
       and P pictures, quantiser matrices in the 4:4:4 sequence header
     - 24
     - 9,824
   * - ``fl_rate``
     - one unit of 1,200 random words, read as 32-bit fields
     -
     - 153,600
   * - ``eg_rate``
     - one unit of 28,160 ``ue`` codes of 5 bits (1,100 words)
     -
     - 140,800
   * - ``vlc_rate``
     - one unit of 28,800 codes of 4 bits from the prefix code in ``table.txt`` (900 words)
     -
     - 115,200

The rate streams fill their unit exactly, so their firmware can read fields until the unit ends. Their
``coef.hex`` is empty and their ``rec.hex`` holds the one unit-end record that every unit sends.

Regenerating and checking
-------------------------

Regenerate every case, byte for byte::

    python3 -m model.streamgen --all

The generator decodes each stream with the model and stops if the result differs from the encoder's own
decisions. Decode a stream, or check a case against its expected files::

    python3 -m model decode tests/cases/workload/stream.hex --records
    python3 -m model check tests/cases/workload
    python3 -m model check tests/cases/workload --flip-bit 3000

The last command inverts one bit of slice data and must fail. The self-test runs the table checks, two
published CAVLC blocks with their bit strings, three short streams assembled by hand from the syntax tables
(an H.264 Intra 16x16 slice, an H.264 P slice and an MPEG-2 intra macroblock), the regeneration of every case
compared with the committed files, the committed outputs against a fresh decode, the rate streams, the
flipped bit, and decodes of corrupted streams, which must end every unit without an exception::

    python3 -m unittest discover -s tests -p test_model.py

What is not covered
-------------------

We have no independent decoder on the machine, so the tables rest on the standards as typed, on
prefix-freeness and code-space checks, on the published CAVLC examples and on the hand-assembled streams. An
error that the encoder and the decoder share is invisible to the round trip, which is why the hand-assembled
streams list every field from the syntax tables. The encoder never writes I_PCM, P_8x8, B slices, CABAC or
field syntax, so the model's handling of those is only what the rules above say. The MPEG-2 encoder writes no
quantiser matrix extension or GOP header.
