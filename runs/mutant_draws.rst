Mutant draws with the instruction-set run
=========================================

The mutant check draws 30 mutants over all modules and 20 more in control logic. The default draw comes from
each expression's own text, and ``--seed N`` gives another. CI keeps the default draw (``signoff-ci``). The
bars are 26 of 30 over all (85%) and 14 of 20 in control logic (70%).

We ran the other draws with ``signoff run signoff/vld.toml --only mutants --seed N -j 4`` on a copy of the
working tree that holds the merged ``rates`` run and the new ``isa`` run. In that copy the ``damaged`` run and
the truncated MPEG-2 case of run ``mpeg2`` were left out, because both still failed with no mutant on, and the
one-component MPEG-2 vector of the ``isa`` program was preceded by a predictor reset (see below).

.. list-table::
   :header-rows: 1

   * - seed
     - caught over all
     - caught in control
     - survivors
   * - 2 (before the ``isa`` run)
     - 24 of 30
     - 18 of 20
     - 9, 12, 22, 24, 25, 26; control 93, 111
   * - 2
     - 24 of 30
     - 19 of 20
     - 9, 12, 22, 24, 25, 26; control 93
   * - 5
     - 26 of 30
     - 15 of 20
     - 1, 2, 8, 26; control 91, 97, 99, 101, 108

Draws 1, 3 and 4 and the default draw were not completed with the ``isa`` run in the bench, so they are not
in the table. The survivors of draw 5 have not been analysed yet.

Draw 2 stays below the bar over all. The report names the ``isa`` run as the one that caught 8 of the drawn
mutants, but the count is the same as without it. The survivors and the test that each needs:

- 9, ``vld_coef.sv`` line 267, the store half chosen for a second write inverted. Not analysed yet.
- 12, ``vld_aon.sv`` line 151, clamp 45 never enabled. Clamp 45 holds bit 7 of the microcode address into
  the macros. It needs a sleep in which the sequencer waits at an address of 128 or more, followed by an
  access that the unclamped bit would disturb. No port shows the address directly.
- 22, ``vld_seq_alu.sv`` line 28, the ADD arm selected for every function. Only ALU functions 14 and 15 show
  it, and the specification leaves them undefined. The RTL gives 0, while the instruction-set simulator stops
  on them and the assembler has no mnemonic for them. Once the three agree, the ``isa`` program can use them.
- 24, ``vld_seq_loops.sv`` line 63, bit 2 of the outer count stuck at 0 when the inner loop ends on the
  outer loop's last address. We added a loop pair that ends on one address with an outer count of 8, but a
  direct run of mutant 24 still passes. The cause was not found.
- 25, ``vld_table.sv`` line 52, bit 90 of the cleared staging register. Bit 90 falls in bits 11:9 of entry 5
  of a row, which a node entry does not use. It shows only when a later ``TWRITE`` skips slot 1 and entry 5
  is read as a leaf. We found no program that does this, so the mutant may be equivalent in function.
- 26, ``vld_clock_gate.sv`` line 9, the test enable of the root clock gate inverted. This keeps the switched
  clock running in sleep, which no port shows.
- 93, ``vld_mv.sv`` line 664, every M2MV written to the vertical component. It needs a horizontal M2MV alone
  while the vertical predictor is not 0. In that case the RTL sends 0 for the vertical component, and the
  instruction-set simulator sends the predictor. The ``isa`` run fails on this until the specification
  settles which is right.
- 111 (before the ``isa`` run only), the clamp on scan chain 7 always enabled. Only a scan shift shows it.
