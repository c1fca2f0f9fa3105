====================
Clock offset table
====================

The clk_core tree of Drava-TRG is built without scheduled offsets. Every
register and SRAM clock pin is balanced to the same arrival, so the skew
limit of the specification applies to all sinks alike, and the table of
offsets is empty.

An offset is scheduled only where placed slack shows a path that needs one.
The plan names two candidates, the ring group (SRAM clock pins and the pair
registers beside the banks) and the port registers. At placement, with ideal
clocks at SS, neither had a path near the limit:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Paths
     - Worst setup slack
     - Offset
   * - Pair registers to ring bank pins (address, enables, write data)
     - +651 ps
     - none
   * - Ring bank read data to the engine registers
     - +499 ps
     - none
   * - Extrema memory address and enables
     - +204 ps
     - none
   * - Extrema memory read data to the search registers
     - +179 ps
     - none
   * - Worst path of the block (retirement holdoff counter)
     - +97 ps
     - not served by any offset

The SRAM clock pins are detached before the tree is built and connected to
the nearest leaf of the register tree afterwards, so that the macros are
clocked with their pair registers instead of on a separate macro tree. Hold
into the SRAM inputs (50 ps in their timing view) is met with hold cells.

If you add an offset, list it in this table with its value, the paths it
serves and its realized value in the routed tree, which must lie within
20 ps of the value. The clock tree check reads scheduled offsets from
``flow/clock_offsets.txt`` (instance pattern, offset in ps, paths), and that
file does not exist while the table is empty.
