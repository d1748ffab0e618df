Constraints
===========

Each level has one SDC file for each mode, in ps and fF:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Mode
   * - ``constraints/mfib.func.sdc``
     - Top, functional
   * - ``constraints/mfib.shift.sdc``
     - Top, scan shift
   * - ``constraints/mfib_bank.func.sdc``
     - Bank partition, functional
   * - ``constraints/mfib_bank.shift.sdc``
     - Bank partition, scan shift

The flow reads the functional file of its level. Sign-off reads both.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 840 ps
     - 10,000 ps
     - Both levels.
   * - ``pclk``
     - 10,000 ps
     - 10,000 ps
     - Top only, asynchronous to ``clk``.

Uncertainty is 25 ps for setup and 8 ps for hold. Cells and nets take 5%
derates early and late, and the macros, which have only a typical view, take
10%. In ``func`` the scan enable and test mode are held at 0 by case analysis,
and in ``shift`` at 1.

Every input is driven by a BUFx4 and every output loads 10 fF at the top and
4 fF at the partition, which is one repeater's input and its wire.

Top ports
---------

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``), so they hold after the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - Request inputs and ``res_credit``
     - ``clk``
     - 340 ps
     - 4,000 ps
   * - Result outputs and ``req_ready``
     - ``clk``
     - 420 ps
     - 4,000 ps
   * - APB inputs and outputs
     - ``pclk``
     - 5,000 ps
     - 5,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 340 and 420 ps
     - 4,000 ps

In ``shift`` the tester gives every port of the core domain 40% of the period
each way.

Sign-off takes the reference register's arrival on the same side as the
data: late for setup and early for hold, with no credit for the clock path
that it shares with the port register. An output therefore meets hold by its
clock-to-output delay as long as its register stays within the port skew
limit of the mean, and an input loses about 12% of the insertion delay from
its window, about 100 ps at FF and 150 ps at SS. The router's timer reads
the reference the other way round, which made the flow put about 90 ps of
hold cells at FF on every result path. The top's flow therefore leaves the
outputs out of hold repair up to routing (the reports still time them), and
its ECO stage gives the result outputs hold for the router's reading with a
3 ps margin, which flat timing shares (run record top-eco-2). It times the
request and scan inputs with a minimum input delay of -5 ps, since it read
their hold better than sign-off. The margin was 9 ps while the latency was
1.27 ns at SS on the first outline, and came down with the shorter trunk
(run record top-trace-1) and the 8:1 outline (run record outline-1). Most
of that gap is the extraction. Sign-off's own gives each routed segment
between two vias one resistor with its coupling capacitance at the far node,
and so reads the trunk's stages slower and every clock latency about 60 ps
longer at FF. That leaves more derate without CRPR credit on an input. These
settings live in the flow's settings of the top, not in the SDC, which
sign-off reads as it is.
The top's hold cells are the SLVT ones, whose delay at FF is a larger share
of their delay at SS, so that hold costs less setup. Hold repair still takes
plain buffers as well: of the 8,231 cells that it put in the ECO run, 133
are SLVT hold cells and most of the rest are RVT buffers. The ECO stage's
round for the port paths takes the hold buffers of the request and scan
inputs to SLVT while their hold allows, and gives the result outputs hold
against the late reference with SLVT hold cells (Floorplan, Repair after
routing; run record top-eco-2).

Partition ports
---------------

Every port of the bank is registered at the bank, and the top carries each
link through the band between a register at the head, or a relay, and the
bank's pin. We give the top 0.45 of the period on each side of the pin:

* Inputs arrive 0.45 x 840 = 378 ps after the mean clock arrival, which leaves
  462 ps for the pin's buffer and the input register's setup.
* Outputs must leave by 0.45 x 840 = 378 ps, so the output delay is
  0.55 x 840 = 462 ps, which the top's wire to the next register uses.

On the top's side, 378 ps covers a register's clock-to-output at SS (about
70 ps), the 25 ps uncertainty and about 280 ps of buffered wire, enough for
the longest link segment of about 470 um. The ``shift`` mode keeps the same
shares at 10,000 ps (4,500 and 5,500 ps). The scan ports take the same
budgets as the link, since the chains start and end beside their pins.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Exception
     - Level
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - Held low in ``func`` and high in ``shift``.
   * - ``set_max_delay 840 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n`` and ``presetn``
     - top
     - Asynchronous resets that enter through synchronizers. They must reach
       the first stage within one core period.
   * - ``set_max_delay 840 -ignore_clock_latency`` and ``set_false_path -hold``
       between ``clk`` and ``pclk``, both ways
     - top
     - The APB handshake synchronizes its request and acknowledge and holds
       address, data and error stable while they cross.
   * - ``set_false_path -setup`` from ``scan_in[7:0]`` and to
       ``scan_out[7:0]`` in ``func``, hold still checked
     - top
     - The scan ports carry data only while ``scan_en`` is high, and the
       ``shift`` mode times them. The chains run through the partitions and
       may end far from the west edge.
