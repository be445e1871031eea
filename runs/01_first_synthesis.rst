========================================
Run 01: first synthesis and N_MATCH
========================================

Synthesis at the slow corner (RVT, LVT and SLVT, registers kept by name and
polarity) of the first complete RTL, commit ``44feb6a``, in
``build/synth`` and ``build/exp``.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, macros included)
   * - ``N_MATCH`` = 12, enable multiplexers
     - 113,403
     - 27,203
     - 73,968
   * - ``N_MATCH`` = 12, inferred clock gates
     - 104,777
     - 27,231
     - 73,352
   * - ``N_MATCH`` = 3, enable multiplexers
     - 87,719
     - 21,840
     - 70,520
   * - ``N_MATCH`` = 4, inferred clock gates
     - 82,106
     - 22,439
     - 70,237
   * - ``N_MATCH`` = 5, inferred clock gates
     - 84,766
     - 23,038
     - 70,592

The first count at the planned 12 matchers was 29% over the 88,000 cells
that the requirements estimate. About a quarter of all cells are inverters
behind the flops, because every ASAP7 flop with a scan twin has only a QN
output and the registers keep their polarity for the equivalence checks.

Clock gates inferred for register groups (``set_clock_gating``, ICGx1, four
bits and more) replaced 8,600 enable multiplexers, and the requirements ask
for clock gating throughout, so they stay. Each matcher then costs about
2,660 cells (its compare trees and its 512 pattern and mask flops in the
register file). Six matchers give about 87,400 cells, nearest the planned
88,000, so ``N_MATCH`` was set to 6 (commit ``654d1cc``). The synthesis of
that RTL gave 87,219 cells.

The estimate's worst slack of -695 to -880 ps with clock gates came from
unbuffered fanout nets (an ``INVx1`` driving 145 loads with a 1.7 ns slew),
which placement repair buffers; placement is the first figure that counts.
