handoff-1: hand-off views, power and IR on the routed baseline
==============================================================

``make handoff`` ran for the first time on the routed baseline of commit
16e80ff, whose layout is that of commit f6fdf49, after
``make check-power-ratios`` had written the three dumps. It wrote the views of
both levels, the abstract comparison, the power tables and the drop
estimate in 10 minutes on 3 cores. Sign-off's power and ir checks ran beside
it (``signoff run --only power,ir``) as ``mfib_bank`` and ``handoff_top_ir2``.

Results
-------

The views of the partition came out equal, by checksum, to those that the top
was built with. The top's abstract reads the port paths within 12.4 ps of the
routed top::

    res_valid        SS     setup   -1049.3   -1061.7      -12.4
    req_group[31]    SS     hold    -1040.5   -1051.7      -11.2
    largest difference 12.4 ps over 56 paths, 0 timed in one model only

The drop at full load, with the macros at the specification's figures, puts
the partition over its share::

    mfib_bank  VDD    3.08  0.441    0.551    0.4      0.159   10.96  clock_feed_u_table_g_way_6__u_way_u_sram_u_icg_u_cell (87.6, 27.3)
    mfib       VSS    9.32  1.331    1.664    2.0      1.453   45.73  clock_macro_drive26350 (263.1, 88.0)
    both levels, VSS: 2.210% at 1.25 times full load (limit 3.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's power
     - Full load, macros at the specification's figures
   * - Partition power
     - 10.96 mW
     - 14.15 mW (``u_bank2``)
   * - Partition drop, VDD
     - 0.159%
     - 0.441%
   * - Top drop, VSS
     - 1.458% (``top_full4``, 89.56 mW)
     - 1.331% (97.21 mW)
   * - Both levels at 1.25 times, worse rail
     - not measured
     - 2.21% (limit 3%)

Cause
-----

Sign-off averages the power over the whole workload run, which starts with
resets, the BIST and the table fill, so its standard-cell power is about half
that of the measuring window. At the partition's worst point, the clock feed
of the table ways, the feed buffer draws 19.4 uW at full load against 8.4 uW
in sign-off. The macros draw about as much in both, since the kit's Liberty
over the whole run comes near the specification's figures at full load.

Open and unchecked
------------------

* The partition's share is listed in ``signoff/pending`` (``ir-full-load``).
  No fix was tried.
* Our drop session was not correlated with sign-off's at equal power.
* Sign-off's top run with ``--only`` counted the partitions at 0 mW, so the
  top's sign-off figure is taken from the whole run ``top_full4``.
* A dry run of ``make signoff`` (``make -n``) carries out its recipe, since
  the recipe calls make, and so started whole sign-off runs by mistake. The
  partition's run (``mfib_bank``, on the baseline) gave SIGNOFF PASS with the
  figures of ``bank_full7``, its gate-level runs and memory BIST included.
  The top's run that followed was cut off and left no report.
* The memory BIST on the top's final netlist and the scan shift were not run
  again. Their figures are those of ``top_full4`` and of the own checks on
  the layout of commit f6fdf49.
