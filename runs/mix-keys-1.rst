mix-keys-1: the probe mix over 160 key sets
===========================================

The integration notes gave the rate of one- and six-probe mixes from the
mix bench at seeds 1 to 5, as a range. Each seed draws its own key set (24
groups of each kind and 16 sources, placed on the banks that the hashes
give), and the rate depends on how those keys spread over the banks. Five
key sets do not bound it, so the bench ran over 160 key sets at both shares.

Runs
----

The RTL of commit 30473be, the RTL of release 1.4, with the mix bench as
committed. Six windows of 8,192 clocks after the warm-up, each seed a key set
of its own:

.. code-block:: text

   make bench-mix MIX_SEEDS="1 ... 64" MIX_SIX_PROBES=228 MIX_WINDOWS=6
   make bench-mix MIX_SEEDS="1 ... 64" MIX_SIX_PROBES=300 MIX_WINDOWS=6
   make bench-mix MIX_SEEDS="65 ... 160" MIX_SIX_PROBES=228 MIX_WINDOWS=6
   make bench-mix MIX_SEEDS="65 ... 160" MIX_SIX_PROBES=300 MIX_WINDOWS=6

Every run passed its checks: results matched the model, and every window's
six-probe share stood within the bench's tolerance of the draw.

Results
-------

Lookups per 1,000 clocks, one figure a window:

.. list-table::
   :header-rows: 1

   * - Mix
     - Windows
     - Lowest
     - Windows at each rate
     - Seeds 1 to 5
   * - 2.14 probes (22.8% six-probe)
     - 960
     - 997
     - 997: 8, 998: 66, 999: 518, 1000: 368
     - 999 to 1000
   * - 2.5 probes (30% six-probe)
     - 960
     - 984
     - 984 to 989: 11, 990 to 992: 71, 993 to 995: 402, 996 to 999: 476
     - 993 to 999

At 2.14 eight key sets have a window of 997 (seeds 24, 37, 44, 46, 95,
101, 124 and 157). At 2.5 the same key sets read 984 to 991 at their lowest,
where the median key set's lowest window is 994, so the loss follows the
key set. The lowest windows at 2.5 are 984 (seed 124), 987 (seed 71) and 988
(seeds 24 and 101), and 42 of the 160 key sets have a window under 993, the
lowest figure that seeds 1 to 5 gave.

The figures are the lowest windows seen, not bounds. The integration notes'
known limits now give them as such.

Not run
-------

- Key sets built in other ways than the bench's, such as one random group
  and source for each flow.
- Mixes whose one-probe lookups all end as (\*,G). The bench draws half of
  each kind as (\*,G) and has no setting for another share.
- Mixes without table writes. The bench's ``+no_writes`` setting was not
  run, and ``make bench-mix`` does not pass it.
- Windows on the routed netlists.
