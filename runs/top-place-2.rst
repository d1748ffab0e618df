top-place-2: top placement with the return registers
====================================================

After the return registers went in, the worst paths moved to the far bank's
links:

.. code-block:: text

   u_sequencer.g_launch[3].group_q[3] -> u_link.g_bank[3].g_outbound_relay.u_probe_relay.out_data[57]   -71.4
   u_link.g_bank[3].g_outbound_relay.u_config_relay.out_data[15] -> u_bank3                           -55.6
   u_link.g_bank[3].response_head[49] -> u_sequencer.g_capture[3].context_q[26]                       -54.4

These are placement faults, not logic: the outbound relay of bank 3 must sit
halfway along the band and its return register at the head end, and the
placer had not been told so. The next run constrains the link registers by
instance name to their places in the band.
