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
     - MPEG-2 decoder: sequence header and extension, picture header and its extensions, quantiser
       matrices, slices, macroblocks of I and P frame pictures, vectors, DC prediction, blocks, in the
       firmware's and the block decoder's order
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
   * - ``damage.py``
     - damaged streams for the ``damaged_h264``, ``damaged_h264_extra`` and ``damaged_mpeg2`` cases

The encoder does not share the decoder's neighbour code. It keeps picture-wide grids of 4x4 blocks and finds
neighbours by sample position, while the decoder follows the standard's macroblock address and block index
derivations. A round trip therefore checks one against the other.

Coverage
--------

H.264 covers profiles 66, 77 and 100 (4:2:0, 8-bit), picture order count types 0, 1 and 2, I and P slices of
CAVLC frame pictures, reference list modification and reference marking syntax, weighted prediction tables,
and the macroblock types I_NxN (4x4), I_16x16, P_L0_16x16, P_L0_L0_16x8 and P_Skip. MPEG-2 covers I and P
frame pictures in 4:2:0, 4:2:2 and 4:4:4, both DCT tables, escapes, ``macroblock_escape``, skipped
macroblocks, ``frame_pred_frame_dct`` 0 and 1, ``dct_type``, ``slice_vertical_position_extension``,
quantiser matrices in the sequence header and in quant matrix extensions, and interlaced sequences.

Rules we fixed
--------------

The formats leave some points open. The model decides them as follows, and the firmware must match.

- An MPEG-2 unit is a start code with everything up to the next start code that is not an extension or user
  data start code, so a sequence header unit holds its extensions and any user data, and a picture unit holds
  its extensions.
- The unit-end record of an MPEG-2 unit carries the start code value, and that of an H.264 unit the NAL
  header byte.
- A macroblock with status 1 or 2 sends only its header record, with ``mb_x``, ``mb_y``, the format, the
  intra flag and ``mb_type`` when decoded (otherwise 0), ``QP_Y`` or ``quantiser_scale_code`` as predicted
  (before any ``mb_qp_delta``), and other fields zero. It sends no coefficient beats and is not counted in the
  unit-end record.
- Every coded macroblock drains 48 beats (4:2:0), also when its pattern is zero, as the formats say. Only
  skipped macroblocks send no beats.
- A read past the end of a unit makes the current macroblock (or the unit) a syntax error, also when the value
  read there is unsupported syntax. Looking ahead (``nextbits``, ``more_rbsp_data``) never counts as a read.
- H.264 NAL unit types 2, 3, 4, 14, 15, 20 and 21 end with status 1. Types 0, 6, 9, 10, 11 and 12 are not
  parsed and end with status 0. An SPS whose ``vui_parameters_present_flag`` is 1 is accepted, since no field
  after the flag is needed.
- The H.264 syntax outside support that the formats list (scaling matrices, weighted prediction, reference
  list modification, adaptive marking, long-term and redundant slices among them) ends its unit with status 1.
  A slice that refers to such a parameter set also ends with status 1, and one that refers to a missing set
  with status 2. ``profile_idc`` 66, 77 and 88 have no ``chroma_format_idc``, and every other value is parsed as
  a high profile. The bound of 15 on ``level_prefix`` for profiles 66, 77 and 88 is not checked, as in the block.
- Each H.264 slice whose header ends with status 0 sends its parameter record before its first macroblock.
- H.264 Exp-Golomb codes follow the block's decoder: a prefix of 31 zeros or more is 31 zeros and a 32-bit code,
  so no code is a fault in itself. A ``coded_block_pattern`` code number above 47 gives pattern 0,
  ``intra_chroma_pred_mode`` keeps its two low bits, and ``QP_Y`` after an ``mb_qp_delta`` out of range is
  wrapped by one step of 52, all as the formats give them.
- A read past the end of an H.264 slice inside a macroblock sends that macroblock's header with its fields as
  decoded (``coded_block_pattern``, ``QP_Y`` after ``mb_qp_delta``, the chroma mode of an intra macroblock)
  and status 2, as the block's ``MBEND`` does. A CAVLC code that reaches past the end counts as that read: an
  invalid ``coeff_token`` moves the position by 16 bits, as the block does. A read past the end in
  ``mb_skip_run``, and a macroblock address beyond the picture, send no header record.
- Inside the data, an invalid CAVLC code, ``TotalCoeff`` or ``TotalCoeff + total_zeros`` beyond the block,
  a ``run_before`` beyond the zeros left, a ``level_prefix`` of 20 or more and one of 19 whose level lies outside
  -32,768 to 32,767 (release 1.0: a ``level_prefix`` of 18 or more) end the macroblock as a read past
  the end does, with its header as decoded and status 2, as the block decoder flags them. The model stops the
  macroblock at the code, where the block decodes on to its end and sends nothing more.
- One SPS is kept, the last received, and the PPS with identifiers 0 to 3. A PPS with a larger identifier
  ends with status 1, as does a slice that names one. A slice whose PPS names another SPS identifier than the
  kept one's ends with status 2. An unsupported SPS or PPS is kept as such, unless it has read past its end,
  which drops it.
- An MPEG-2 sequence header with a horizontal or vertical size of 0 ends with status 2. The MPEG-1 stuffing
  code is a syntax error. The MPEG-2 header state, the slice's single row and the parameter and quantiser
  matrix records follow "Stream and result formats".
- A vector sum is kept in 16 bits and wraps. Valid streams never wrap.
- MPEG-2 skipped macroblocks in an I picture and ``coded_block_pattern`` 0 in 4:2:0 are syntax errors. Field
  pictures, B pictures, concealment vectors and field or dual-prime motion are unsupported (status 1).
- An MPEG-2 DC value out of its precision's range, an escape level of 0 or -2048, a coefficient beyond the
  block and a DCT code of twelve zeros are faults of the macroblock, as the block decoder flags them. B.15's
  missing codes decode as in B.14, and codes that B.10 or B.9 lack read as 0, as the formats give them. Those
  bit counts come from the MPEG-2 image's tables, and the simulator's walk of the built tables checks them on
  ``mpeg2_truncated`` and ``damaged_mpeg2``.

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
   * - ``mpeg2_truncated``
     - cut slices and header units, quant matrix extensions in a P and a B picture, and the MPEG-2 state and
       block faults that the formats give results for. Its expected results are the model's decode
     - 79
     - 17,296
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
   * - ``damaged_h264``
     - 234 units of fourteen H.264 groups and a clean one, 123 of them damaged and 13 extra (see Damaged
       streams)
     - 702
     - 106,056
   * - ``damaged_mpeg2``
     - 274 units of nine MPEG-2 sequences and a clean one, 140 of them damaged and 15 extra
     - 498
     - 217,904
   * - ``damaged_h264_extra``
     - 215 units of fourteen H.264 groups and a clean one from seed 8001, 124 of them damaged and 14 extra
     - 703
     - 96,944

The rate streams fill their unit exactly, so their firmware can read fields until the unit ends. Their
``coef.hex`` is empty and their ``rec.hex`` holds the one unit-end record that every unit sends.

Damaged streams
---------------

The cases ``damaged_h264``, ``damaged_mpeg2`` and ``damaged_h264_extra`` are valid streams that ``damage.py``
damages unit by unit, from the seed of the case. Their expected results are the model's decode of the damaged
stream, so they show that the block and the model agree on bad data, and that the block keeps going. Each case
has a ``units.txt`` that lists every unit with its first four bytes and what was done to it.

The valid streams are small pictures, so that a few hundred units decode in a few seconds of simulation:

- H.264: fourteen groups of an SPS (profile 66, 77 or 100, 3 to 14 macroblocks wide and 2 to 5 tall), a PPS,
  an IDR picture and two P pictures, in slices of 3 to 10 macroblocks over the first three rows.
- MPEG-2: nine sequences in 4:2:0, 4:2:2 and 4:4:4, one of them 3,008 lines tall so that its slices carry
  ``slice_vertical_position_extension``. Each has an I picture and two P pictures with slices across every
  row, and the sequence header comes again before every picture. In three P macroblocks of ten that have a
  forward vector, one component equals its prediction, so that its ``motion_code`` is 0 and the other's is not.

Each slice unit is given one damage, or none, with these shares:

.. list-table::
   :header-rows: 1

   * - damage
     - share
     - what is done
   * - flipped bits
     - 26%
     - one to four bits inverted. One flip in ten may hit the NAL header byte or the start code.
   * - cut
     - 26%
     - the unit ends at a random bit, and the rest of its last byte reads as zero. Two cuts in ten fall in the
       first 48 bits and two more in the first 80 (the headers), the others anywhere (mostly inside a
       macroblock). One cut in ten may fall in the NAL header byte or the start code.
   * - stray
     - 12%
     - H.264: a start code prefix and a NAL header byte inside the payload, or (one in three)
       ``first_mb_in_slice`` beyond the picture. MPEG-2: a start code inside the unit, a slice row beyond the
       picture, or ``macroblock_escape`` codes that put the first macroblock beyond its row.
   * - flipped and cut
     - 6%
     - both
   * - none
     - 30%
     -

Header units (sequence headers, picture units, SPS and PPS) take damage at a fifth of these shares, and at
most two sequence headers or SPS in a case are damaged, because a damaged header takes the slices after it
out of the slice path. After about one unit in fourteen comes an extra unit: a bare start code or NAL header
byte, in half of them followed by up to 12 random bytes, or a start code prefix cut short. Extra MPEG-2 units
never carry the sequence or picture start code. The first unit of each case is left intact, so that the case
keeps its format, and each case ends with a clean group (a sequence or SPS and PPS, an I picture and a P
picture), so that the bench sees the block decode again after the damage.

The bench run ``damaged`` decodes ``damaged_h264``, ``damaged_mpeg2`` and ``damaged_h264_extra`` in turn, each
from its own reset with its format's image. The stream has gaps in 20% of cycles for H.264 and 10% for MPEG-2,
and both outputs are ready in 70% and 60% of cycles. Besides comparing every beat and record with the model
and checking ``MB_COUNT`` and ``UNIT_COUNT``, it checks the following from the ports:

- Every unit sends its unit-end record within 20,000 cycles of its last beat (or of the unit-end record before
  it, if that is later), and no stream port stands still for 5,000 cycles while outputs are due.
- Every header record's ``mb_x`` lies inside the picture of the parameter record sent ahead of it in its
  unit, and so does its ``mb_y`` when the macroblock decoded (status 0). A decoded macroblock with no
  parameter record ahead of it fails, once the case's expected records hold parameter records.
- Every coded macroblock drains 48, 64 or 96 beats, as the chroma format of its parameter record gives.
- ``UNSUPPORTED`` and ``SYNTAX_ERROR`` are read and cleared about every 100 cycles while the case runs. Each
  read must show the events of the units that ended since the last read (allowing 32 cycles for an event to
  reach the register), and no event that none of the units around the read gives in its records.
- After the last unit, the sequencer stops within 2,000 cycles once ``FW_VALID`` is cleared, so it waits at a
  unit boundary.

The case ``damaged_h264_extra`` is there for the events check. Its unit 89 is a P slice cut at bit 47, whose
macroblock (4,0) reads an unsupported ``mb_type`` from beyond the end. The macroblock and the unit are sent
with status 2, so ``UNSUPPORTED`` must stay clear. The two other cases hold no such unit, and a block that
raised ``UNSUPPORTED`` from the firmware's flag rather than from the status as sent passed them.

The case ``bad_damaged_stall`` holds three valid H.264 units whose expected records end with one header
record more than the model gives. ``tb/run.sh --faults`` runs ``damaged`` on it and must see the stall.

The ports cannot show a write into the coefficient store or a context memory outside the current
macroblock or column that is overwritten before it is read, nor a table read beyond its table that happens to
return a valid entry. Such accesses show only where they change a later output, which the comparison with
the model then catches. ``OVERRUN`` is not checked, since the model does not say which units read past their
end. Units that end within one read, or within 32 cycles before it, share their window with their
neighbours, so an event missing in one of them can be hidden by the same event of another.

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
GOP header.
