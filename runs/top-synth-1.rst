top-synth-1: first synthesis of the top
=======================================

The top was synthesized with the partition as a black box from its placed
timing view.

.. code-block:: text

   standard_cells 64922
   vt_R 54829 84.5%
   vt_L 10093 15.5%
   flops 12471
   estimate_slack_ps 4.491

The sequencer alone is about 51,000 of these cells: 64 slots of about 574
cells (119 flops) each, where most of the logic is the choice among the four
return ports of the 58 bits that a response writes into its slot, and about
8,000 cells of 64-way selects. The size check allows 1.5 times the planned
40,000 cells of the top, 60,000 without buffers and ties, so the top is over
that bar. We started an area reduction of the sequencer that keeps its
function, its ports and its cycle behaviour.

The slack is the synthesis tool's estimate of the layout, not a placed
figure.
