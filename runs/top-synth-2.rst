top-synth-2: top after the sequencer's area reduction
=====================================================

The sequencer was restructured without changing what it does at its ports:
a slot now walks its candidates lowest first, so no next-step plan is stored
in every slot, the group candidates' pass bits and banks ride in the spare
bits of the key copies, and the transfers between slots and ports are
narrower.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-synth-1
     - top-synth-2
   * - top standard cells
     - 64,922
     - 55,452
   * - sequencer alone, flat
     - 48,001
     - 37,498
   * - flops per slot
     - 119
     - 86
   * - top flops, share behind clock gates
     - 12,471, 98.97%
     - 10,279, 98.58%
   * - estimate slack (ps)
     - +4.5
     - +7.9

The synthesis result moves by about 2% between draws of the tool, so we
compared four draws of each design: their means differ by 10,321 cells. A
trace of every sequencer output in every clock was identical for the old and
the new RTL over six seeds and several credit settings, and the top bench
passes all twelve runs.

A variant that found a group hit's first source candidate ahead of the
capture register saved about 1,300 cells more but lengthened the path that
already failed placement in top-place-2, so we left it out.
