bank-route-2: slew and port buffers
===================================

The partition's routed stages again, from the unchanged stitched placement,
with one full sign-off run on ``final.def`` and ``final.gds``. The run
closes the two electrical failures of `bank-route-1 <bank-route-1.rst>`_.

Cause
-----

Slew. The eight pins over the limit were all outputs of hold cells
(HB1xp67 and HB2xp67) added by hold repair at global route. Each drove a
long wire to a table macro's ``wd_in`` or ``addr_in`` pin, up to 18 fF
(``hold7555`` stood at x = 217 um and drove way 5 and way 6 at x = 144 and
162 um). The flow's own timing at global route already read 563 ps there,
but no step checked slew after hold repair.

Port buffers. Before the tree, 157 ports meet logic directly. Repair later
puts a buffer on most of them, and six were left: ``bist_busy``,
``bist_start``, ``cfg_valid``, ``probe_valid``, ``wake`` and
``scan_out[1]``.

Fix
---

* Hold repair in the clock tree and global route stages is now one
  procedure. After each repair, every hold cell whose net reads over
  256 ps at SS gets a BUFx4 beside it that drives the wire, and hold is
  repaired again. New hold cells can land on long wires too, so the fourth
  round buffers without a further repair. Global route took 51, 13, 16 and
  1 buffers in its rounds, and the tree stage 63 and 22.
* Global route puts a BUFx4 beside the pin of each port whose net still
  meets a gate or register, before its repairs, and checks again after
  them. The clock and the ports under case analysis are left out. Exactly
  the six ports above were buffered, and the check after repair found none.

Stages 1 to 6 are unchanged, and their outputs were rebuilt byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-1
     - bank-route-2
   * - Setup SS, sign-off (ps)
     - +52.6
     - +18.9
   * - Hold SS, sign-off (ps)
     - +17.4
     - +20.4
   * - Hold FF, sign-off (ps)
     - +6.6
     - +9.1
   * - Worst slew SS (ns, limit 0.32)
     - 0.422
     - 0.315
   * - Ports without a buffer
     - 6
     - 0
   * - Hold cells
     - 3,671
     - 4,648
   * - Cell area (um²)
     - 14,135
     - 14,195
   * - Router violations
     - 0
     - 0

From the sign-off report::

    slew/func/SS pass 0 pins over; worst hold9843/A 0.3154 ns (at most 0.32)
    port_buffers pass 0 ports meet logic with no buffer or pad between
    SIGNOFF FAIL mfib_bank (not signed off): 26 passed; failed: rtl

Setup lost 34 ps. The worst path now runs from ``in_group[22]`` through the
hash logic and six hold cells into an ``addr_in`` pin of way 5, where hold
and setup both bind. The extra hold rounds added about 1,000 hold cells.

Open items
----------

* rtl still fails. The reference read of ``mfib_hash_pkg.sv`` stops with a
  syntax error, as in the last run.
* The worst slew is within 5 ps of the limit, at the input of a hold cell.
  The target of 256 ps is met at global route, and extraction can still
  read up to 6% worse.
* The setup loss was not traced further, and no run without the hold
  rounds was made to separate it from the port buffers.
* The sign-off figures were written to ``runs/signoff.csv`` by this run.
