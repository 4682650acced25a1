Trial synthesis and the aperture radius
=======================================

The RTL was synthesized at both allowed radii with the project's synthesis script at the slow
corner (ss_100C_1v60, SRAM views typical), 12.2 ns, at commit 4b7252e. RADIUS 2 was run in a
scratch copy with only the package's RADIUS changed.

.. list-table::
   :header-rows: 1

   * - RADIUS
     - Streams
     - Macros
     - Cells
     - Registers
     - Cell area (um²)
     - Estimated slack (ns)
   * - 3
     - 29
     - 10 (8 banks, 2 tables)
     - 38,954
     - 10,834
     - 424,251
     - +0.005
   * - 2
     - 13
     - 7 (6 banks, 1 table)
     - 19,808
     - 5,938
     - 223,772
     - +0.06

The specification sets the radius to come nearest 36,000 cells with ten macros. Only RADIUS 3 has
ten macros, and its 38,954 cells lie 8% above the plan's 36,000, against 45% below at RADIUS 2.
RADIUS stays at 3.

The cell count rose over the plan's estimate mainly in the stream fetch. Its flops alone are
about 7,500 against the 3,700 buffer flops of the estimate, because each of the 116 slots keeps a
tag and a state beside its 32 data bits, and each stream has its own request register. Every
register is kept as written (the synthesis script keeps registers so that the sign-off comparison
with the RTL can follow them), which adds about 5%.

The estimated slack comes from the synthesis tool's own layout estimate, which trades spare time
for area, so a figure near zero is expected. Placed timing is in the placed trial record.
