=====================================
r01 First synthesis and SAMPLE_BITS
=====================================

The full RTL (commit 32101f1, SAMPLE_BITS = 2) was synthesized flat on the
approved list with two Yosys recipes of the flow. The specification plans about
37,000 standard cells and lets SAMPLE_BITS move from 1 to 3 to come nearest it.

.. list-table:: Synthesis at SAMPLE_BITS = 2
   :header-rows: 1

   * - Recipe
     - Cells
     - Area with SRAMs (um2)
     - Unplaced WNS at ss (ns)
   * - Stock (full-adder map, area script)
     - 46,994
     - 2,193,761
     - -16.9
   * - Delay (ABC_AREA = 1, no adder map, -noabc)
     - 93,653
     - 2,266,651
     - +1.69

The stock recipe builds the 17- to 40-bit adders of the detector and the search
as ripple chains, which is where its 16.9 ns come from. The delay recipe meets the
period before placement but maps most logic to two-input NAND and inverters, which
doubles the count. Unit syntheses gave the correlator 10,898 cells at
SAMPLE_BITS = 1 and 19,214 at 2 (Yosys with abc -D 12000), so SAMPLE_BITS = 1
takes about 8,300 cells off any recipe.

Decision: SAMPLE_BITS = 1. At either recipe it is the setting nearest 37,000. The
reference model meets every case at SAMPLE_BITS = 1 with strobe latencies of 11 to
13 cycles, and the seed ratio of a clean preamble is 6.0 to 11.1 against at most
3.9 on noise, so the seed threshold default becomes 8.

Not run: placement of the stock recipe, and any recipe at SAMPLE_BITS = 3.
