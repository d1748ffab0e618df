bank-route-3: grid pitch and scan enable tree
=============================================

The partition was rebuilt from synthesis with a denser M5 grid and a repair
of the scan enable net at global route, and signed off on ``final.def`` and
``final.gds``. The run before it failed ir and electrical, and gatesim on an
assertion in the top's link that the RTL has since fixed.

Cause
-----

IR drop. The worst point on both rails was the root of the clock tree::

    fail drop/VDD: 0.63843 % (at most 0.4), 4.47 mV at clkbuf_4_1__f__04669_ (127.413, 27.27)
    fail drop/VSS: 0.58857 % (at most 0.4), 4.12 mV at clkbuf_4_1__f__04669_ (127.413, 27.54)

Seven clock buffers stood at the west end of the rows in the channel between
ways 4 and 5, where the rows start at the macro halo. The nearest VDD stack
from the rails to M5 was at x = 131.17 um, with the strap at 125.77 um inside
the halo. The buffers drew 53 uA over one single-cut stack (46 ohm) and up to
4 um of rail. The average drop over the net was 30 uV, so the figure rested
on where the tree put its root (0.363% in the run before the last rebuild).

Slew. Functional mode holds ``scan_en`` at 0 by case analysis, so the flow's
timing saw no slew on its net (57 ps) and repair left it alone. With the
constant lifted, one INVx1 (``rebuffer179``) drove 28 fF to four
``u_issue.read_probe`` flops and the BIST's register file march, at 455 ps.
The placement estimate read 90 ps there, and the global routes 476 ps.

Fix
---

* The M5 straps now come every 2.7 um instead of every 5.4 um, with the same
  width and spacing. ``doc/floorplan.rst`` gives the derivation, about 2.0 mV
  in the worst case against the 2.1 mV that we aim at.
* The global route stage runs ``repair_design -slew_margin 20`` with the case
  on ``scan_en`` lifted, and sets it again before the other repairs. The same
  repair at the clock tree stage, on placement estimates, had not seen the
  net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (last rebuild)
     - bank-route-3
   * - Drop VDD, sign-off (limit 0.4%)
     - 0.638% (4.47 mV)
     - 0.140% (0.98 mV)
   * - Drop VSS, sign-off
     - 0.589% (4.12 mV)
     - 0.124% (0.87 mV)
   * - Worst slew SS (ns, limit 0.32)
     - 0.432, ``read_probe[3]/SE``
     - 0.278, ``hold8550/A``
   * - Setup SS, sign-off (ps)
     - +27.5
     - +3.6
   * - Hold FF, sign-off (ps)
     - +8.3
     - +9.5
   * - Cell area (um²)
     - 2,575
     - 2,648
   * - Router violations
     - 0
     - 0

From the sign-off report::

    drop/VDD 0.14014 % (at most 0.4), 0.981 mV at _14450_ (86.859, 27.27)
    slew/func/SS 0 pins over; worst hold8550/A 0.2781 ns (at most 0.32)
    SIGNOFF PASS mfib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The floorplan check, its test, and both equivalence runs pass on the new
stitched netlist.

Open items
----------

* Setup fell from +27.5 to +3.6 ps. The flow's own timing after routing reads
  -11.8 ps, on paths from the BIST registers into the address pins of way 6,
  so the denser M5 grid probably lengthens the channel wires. This was not
  traced further.
* Sign-off takes the macros' power from Liberty (9.5 mW), not from the
  specification's figures (10.2 mW). Their current enters M5 over the macros
  and does not set the worst point.
