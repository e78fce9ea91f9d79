r05 and r06: read registers at the SRAM faces
=============================================

The floorplan check measured how far each map SRAM's read register lies
from its dout1 pin, as the design review asks. In r04 the placer had put
them up to 779 um away, beside the logic that reads them, and the sample
SRAMs' registers up to 760 um away. Timing was met, but the plan wants the
register at the pin, since the read data arrives only after the falling
edge.

.. code-block:: text

   FAIL read_regs    map SRAM read registers at most 779 um from their dout1 pins (limit 150), 0 pins without one

The fix (r05) finds each SRAM's read registers by tracing its data pins and
holds them in a 20 um band along the face that carries those pins, just
past the keep-out; the scan swap keeps each rebuilt flop in its band. The
placement stage also gained a stop on any path from an input port to an
output port (none found).

Sign-off then found one SRAM address pin (``u_fine_map_1.u_macro/addr0[1]``)
at 0.780 ns, over the 0.75 ns limit, after extraction. r06 raised the slew
margin of every repair from 25% to 30%.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05 (bands)
     - r06 (margin 30%)
   * - read registers across from dout1 (map SRAMs)
     - up to 779 um
     - up to 24 um
     - up to 24 um
   * - setup WNS at placement (estimate, ss)
     - +0.148 ns
     - +0.292 ns
     - +0.272 ns
   * - setup slack, sign-off (ss, func)
     - +0.435 ns
     - +0.777 ns
     - +0.713 ns
   * - hold slack, sign-off (ff)
     - +0.110 ns
     - +0.095 ns
     - +0.091 ns
   * - slew violations at ss
     - 0
     - 1
     - 0
   * - clock latency, sign-off
     - 6.27 ns
     - -
     - 4.72 ns
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0

Keeping the registers at the faces also helped setup, because the read data
no longer crossed the die before its register. Equivalence of the routed
netlist with the RTL passed after each run. Not run: drc, lvs, power and IR
drop.
